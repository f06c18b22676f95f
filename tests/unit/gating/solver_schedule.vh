    // phase gate, open in cycle t when reset_n is 0, the sequencer works in any of the cycles t - 8 to t,
    // restore_request is 1, a start is requested in S_IDLE, a capture ends in S_CAPTURE_WAIT, or the stream settles in
    // S_SETTLE_WAIT
    integer schedule_failures = 0;
    integer phase_edges = 0;
    integer phase_open_cycles = 0;
    reg     phase_open = 1'bx;
    reg     working;
    reg [7:0] worked = 8'd0;

    always @(posedge gated.u_phase_gate.gated_clock) begin
        phase_edges = phase_edges + 1;
    end

    // sampled at the rising edge that ends the cycle, before any register takes its new value
    always @(posedge clock) begin
        working = (gated.state != gated.S_IDLE) && (gated.state != gated.S_CAPTURE_WAIT) &&
                  (gated.state != gated.S_SETTLE_WAIT);
        phase_open <= test_enable || !reset_n || working || (worked != 8'd0) || restore_request ||
                      ((gated.state == gated.S_IDLE) && (adapt_run || solve_request)) ||
                      ((gated.state == gated.S_CAPTURE_WAIT) && capture_done) ||
                      ((gated.state == gated.S_SETTLE_WAIT) && gated.stream_settled);
        worked <= {worked[6:0], working};
    end

    always @(negedge clock) begin
        if (phase_open === 1'b1 || phase_open === 1'b0) begin
            phase_open_cycles = phase_open_cycles + phase_open;
            if (phase_edges != phase_open) begin
                schedule_failures = schedule_failures + 1;
                if (schedule_failures <= 10) begin
                    $display("FAIL schedule u_phase_gate: cycle %0d, %0d rising edges, expected %0d", register_cycle,
                             phase_edges, phase_open);
                end
            end
        end
        phase_edges = 0;
    end
