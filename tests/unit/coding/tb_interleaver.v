module tb_interleaver;

    parameter integer BYTES = 11000;
    parameter integer ARRIVAL_PHASE = 2;
    parameter integer SECOND_START = 10400;

    reg        clock = 1'b0;
    reg        reset_n = 1'b0;
    reg  [2:0] phase = 3'd0;
    reg        in_valid = 1'b0;
    reg  [7:0] in_data = 8'd0;
    reg  [7:0] in_index = 8'd0;
    reg        in_field_start = 1'b0;
    reg        pktbuf_write = 1'b0;
    reg  [8:0] pktbuf_write_addr = 9'd0;
    reg  [7:0] pktbuf_write_data = 8'd0;
    reg        pktbuf_read = 1'b0;
    reg  [8:0] pktbuf_read_addr = 9'd0;

    wire       out_valid;
    wire [7:0] out_data;
    wire [7:0] out_index;
    wire       out_field_start;
    wire       first_pass_done;
    wire [7:0] pktbuf_read_data;

    exc_interleaver dut (
        .clock             (clock),
        .reset_n           (reset_n),
        .test_enable       (1'b0),
        .phase             (phase),
        .in_valid          (in_valid),
        .in_data           (in_data),
        .in_index          (in_index),
        .in_field_start    (in_field_start),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_index         (out_index),
        .out_field_start   (out_field_start),
        .first_pass_done   (first_pass_done),
        .pktbuf_write      (pktbuf_write),
        .pktbuf_write_addr (pktbuf_write_addr),
        .pktbuf_write_data (pktbuf_write_data),
        .pktbuf_read       (pktbuf_read),
        .pktbuf_read_addr  (pktbuf_read_addr),
        .pktbuf_read_data  (pktbuf_read_data)
    );

    always #5 clock = ~clock;

    always @(posedge clock) begin
        if (!reset_n) begin
            phase <= 3'd0;
        end else begin
            phase <= phase + 3'd1;
        end
    end

    reg  [7:0] stimulus [0:BYTES-1];
    reg  [7:0] ring [0:511];
    reg        ring_written [0:511];
    reg  [7:0] expected;
    reg        expect_valid;
    integer    cycle;
    integer    count;
    integer    dump;
    integer    ring_reads;
    integer    ring_errors;
    integer    seed;
    integer    address;
    integer    first_pass_cycle;
    integer    first_pass_drops;
    integer    first_pass_unknown;

    initial begin
        $readmemh("interleaver.in", stimulus);
        dump = $fopen("interleaver.out", "w");
        for (address = 0; address < 512; address = address + 1) begin
            ring_written[address] = 1'b0;
        end
        seed = 7;
        ring_reads = 0;
        ring_errors = 0;
        expect_valid = 1'b0;
        first_pass_cycle = -1;
        first_pass_drops = 0;
        first_pass_unknown = 0;
        repeat (3) @(posedge clock);
        #1 reset_n = 1'b1;
        count = 0;
        for (cycle = 0; count < BYTES || cycle < 32 * BYTES + 64; cycle = cycle + 1) begin
            @(negedge clock);
            if (out_valid) $fwrite(dump, "O %0d %0d %0d %0d\n", cycle, out_data, out_index, out_field_start);
            if (first_pass_done === 1'b1 && first_pass_cycle < 0) first_pass_cycle = cycle;
            if (first_pass_done !== 1'b1 && first_pass_cycle >= 0) first_pass_drops = first_pass_drops + 1;
            if (first_pass_done !== 1'b0 && first_pass_cycle < 0) first_pass_unknown = first_pass_unknown + 1;

            // packet ring checks: data at phase 6, held at phase 7 and phase 1
            if (expect_valid && (phase == 3'd6 || phase == 3'd7 || phase == 3'd1)) begin
                if (pktbuf_read_data !== expected) ring_errors = ring_errors + 1;
            end

            // byte stream, one byte per 32 cycles
            in_valid = 1'b0;
            if (cycle % 32 == ARRIVAL_PHASE && count < BYTES) begin
                in_valid = 1'b1;
                in_data = stimulus[count];
                in_index = count % 207;
                in_field_start = (count == 0) || (count == SECOND_START);
                $fwrite(dump, "I %0d %0d\n", cycle, phase);
                count = count + 1;
            end

            // packet ring traffic on its own phases
            pktbuf_write = 1'b0;
            pktbuf_read = 1'b0;
            if ((phase == 3'd2 || phase == 3'd6) && ($random(seed) & 1)) begin
                pktbuf_write = 1'b1;
                pktbuf_write_addr = $random(seed);
                pktbuf_write_data = $random(seed);
                ring[pktbuf_write_addr] = pktbuf_write_data;
                ring_written[pktbuf_write_addr] = 1'b1;
            end
            if (phase == 3'd4) begin
                pktbuf_read_addr = $random(seed);
                if (ring_written[pktbuf_read_addr] && ($random(seed) & 1)) begin
                    pktbuf_read = 1'b1;
                    expected = ring[pktbuf_read_addr];
                    expect_valid = 1'b1;
                    ring_reads = ring_reads + 1;
                end
            end
        end
        $fwrite(dump, "F %0d %0d %0d\n", first_pass_cycle, first_pass_drops, first_pass_unknown);

        // a core reset starts the first pass again
        #1 reset_n = 1'b0;
        @(negedge clock);
        $fwrite(dump, "R %b\n", first_pass_done);
        $fwrite(dump, "P %0d %0d\n", ring_errors, ring_reads);
        $fclose(dump);
        $finish;
    end

endmodule
