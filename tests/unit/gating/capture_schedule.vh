    // window gate, open in cycle t when reset_n is 0 or capture_start, running or capture_done is 1
    integer schedule_failures = 0;
    integer window_edges = 0;
    integer window_open_cycles = 0;
    reg     window_open = 1'bx;

    always @(posedge gated.u_phase_gate.gated_clock) begin
        window_edges = window_edges + 1;
    end

    // sampled at the rising edge that ends the cycle, before any register takes its new value
    always @(posedge clock) begin
        window_open <= test_enable || !reset_n || capture_start || gated.running || gated.capture_done;
    end

    always @(negedge clock) begin
        if (window_open === 1'b1 || window_open === 1'b0) begin
            window_open_cycles = window_open_cycles + window_open;
            if (window_edges != window_open) begin
                schedule_failures = schedule_failures + 1;
                if (schedule_failures <= 10) begin
                    $display("FAIL schedule u_phase_gate: cycle %0d, %0d rising edges, expected %0d", register_cycle,
                             window_edges, window_open);
                end
            end
        end
        window_edges = 0;
    end
