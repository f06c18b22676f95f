module counter_tb;

    localparam integer STEPS = 3 * 65536 + 1000;

    reg         clock;
    reg         reset_n;
    reg         increment;
    wire [31:0] value;

    exc_reg_access_counter dut (
        .clock     (clock),
        .reset_n   (reset_n),
        .increment (increment),
        .value     (value)
    );

    initial begin
        clock = 1'b0;
        forever #5 clock = ~clock;
    end

    // the count carries into the high half three times, with idle cycles between increments
    integer expected;
    integer errors;
    integer step;

    initial begin
        expected = 0;
        errors = 0;
        increment = 1'b0;
        reset_n = 1'b0;
        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        for (step = 0; step < STEPS; step = step + 1) begin
            @(negedge clock);
            if (value !== expected) begin
                errors = errors + 1;
                if (errors <= 5) begin
                    $display("counter %h after %0d increments", value, expected);
                end
            end
            increment = (step % 5) != 2;
            if (increment) begin
                expected = expected + 1;
            end
        end
        @(negedge clock);
        $display("counter: %0d increments, value %h, %0d errors", expected, value, errors);
        $finish;
    end

endmodule
