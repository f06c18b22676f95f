module exc_spectral_invert (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        invert,
    input  wire [15:0] in_q,
    output wire [15:0] out_q
);

    // copy of the control bit beside the filter, free-running, since the fir reads its input only in the
    // cycle of in_valid and so sees each sample either wholly inverted or not
    reg invert_sample;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            invert_sample <= 1'b0;
        end else begin
            invert_sample <= invert;
        end
    end

    // the filter's output lies within -32767 to 32767, so the negation cannot overflow
    assign out_q = invert_sample ? 16'd0 - in_q : in_q;

endmodule
