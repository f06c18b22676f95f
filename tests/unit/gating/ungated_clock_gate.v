module ungated_exc_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    assign gated_clock = clock;

endmodule
