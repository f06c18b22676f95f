module tb_chain;

    parameter integer PAYLOAD_BYTES = 58905;
    parameter integer CYCLES = 2103296;
    parameter integer SOURCE_DELAY = 3;

    reg        clock = 1'b0;
    reg        reset_n = 1'b0;
    wire [2:0] phase;
    wire       symbol_strobe;
    wire       sample_strobe;
    wire [9:0] symbol_index;
    wire [8:0] segment_index;
    wire       field_odd;
    wire       byte_strobe;
    wire [7:0] byte_index;
    wire       field_start;

    exc_frame_timing u_frame_timing (
        .clock         (clock),
        .reset_n       (reset_n),
        .phase         (phase),
        .symbol_strobe (symbol_strobe),
        .sample_strobe (sample_strobe),
        .symbol_index  (symbol_index),
        .segment_index (segment_index),
        .field_odd     (field_odd),
        .byte_strobe   (byte_strobe),
        .byte_index    (byte_index),
        .field_start   (field_start)
    );

    // payload source in place of the transport stream input
    reg  [7:0]              payload [0:PAYLOAD_BYTES-1];
    reg  [SOURCE_DELAY-1:0] source_valid;
    reg  [7:0]              source_index [0:SOURCE_DELAY-1];
    reg                     source_start [0:SOURCE_DELAY-1];
    reg  [7:0]              source_data [0:SOURCE_DELAY-1];
    integer                 count;
    integer                 stage;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            source_valid <= {SOURCE_DELAY{1'b0}};
            count <= 0;
        end else begin
            source_valid <= {source_valid[SOURCE_DELAY-2:0], byte_strobe};
            source_index[0] <= byte_index;
            source_start[0] <= field_start;
            source_data[0] <= (byte_strobe && byte_index < 8'd187) ? payload[count] : 8'h55;
            for (stage = 1; stage < SOURCE_DELAY; stage = stage + 1) begin
                source_index[stage] <= source_index[stage - 1];
                source_start[stage] <= source_start[stage - 1];
                source_data[stage] <= source_data[stage - 1];
            end
            if (byte_strobe && byte_index < 8'd187) count <= count + 1;
        end
    end

    wire       random_valid;
    wire [7:0] random_data;
    wire [7:0] random_index;
    wire       random_field_start;
    wire       rs_valid;
    wire [7:0] rs_data;
    wire [7:0] rs_index;
    wire       rs_field_start;
    wire       interleave_valid;
    wire [7:0] interleave_data;
    wire [7:0] interleave_index;
    wire       interleave_field_start;
    wire [7:0] pktbuf_read_data;
    wire       trellis_valid;
    wire [2:0] trellis_code;

    exc_randomizer u_randomizer (
        .clock           (clock),
        .reset_n         (reset_n),
        .in_valid        (source_valid[SOURCE_DELAY-1]),
        .in_data         (source_data[SOURCE_DELAY-1]),
        .in_index        (source_index[SOURCE_DELAY-1]),
        .in_field_start  (source_start[SOURCE_DELAY-1]),
        .out_valid       (random_valid),
        .out_data        (random_data),
        .out_index       (random_index),
        .out_field_start (random_field_start)
    );

    exc_rs_encoder u_rs_encoder (
        .clock           (clock),
        .reset_n         (reset_n),
        .in_valid        (random_valid),
        .in_data         (random_data),
        .in_index        (random_index),
        .in_field_start  (random_field_start),
        .out_valid       (rs_valid),
        .out_data        (rs_data),
        .out_index       (rs_index),
        .out_field_start (rs_field_start)
    );

    exc_interleaver u_interleaver (
        .clock             (clock),
        .reset_n           (reset_n),
        .test_enable       (1'b0),
        .phase             (phase),
        .in_valid          (rs_valid),
        .in_data           (rs_data),
        .in_index          (rs_index),
        .in_field_start    (rs_field_start),
        .out_valid         (interleave_valid),
        .out_data          (interleave_data),
        .out_index         (interleave_index),
        .out_field_start   (interleave_field_start),
        .pktbuf_write      (1'b0),
        .pktbuf_write_addr (9'd0),
        .pktbuf_write_data (8'd0),
        .pktbuf_read       (1'b0),
        .pktbuf_read_addr  (9'd0),
        .pktbuf_read_data  (pktbuf_read_data)
    );

    exc_trellis u_trellis (
        .clock          (clock),
        .reset_n        (reset_n),
        .phase          (phase),
        .symbol_strobe  (symbol_strobe),
        .symbol_index   (symbol_index),
        .segment_index  (segment_index),
        .in_valid       (interleave_valid),
        .in_data        (interleave_data),
        .in_index       (interleave_index),
        .in_field_start (interleave_field_start),
        .trellis_valid  (trellis_valid),
        .trellis_code   (trellis_code)
    );

    always #5 clock = ~clock;

    integer cycle;
    integer dump;
    integer trellis_input;

    initial begin
        $readmemh("chain.in", payload);
        dump = $fopen("chain.out", "w");
        trellis_input = -1;
        repeat (3) @(posedge clock);
        #1 reset_n = 1'b1;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clock);
            if (interleave_valid && trellis_input < 0) begin
                trellis_input = cycle;
                $fwrite(dump, "L %0d\n", cycle);
            end
            if (trellis_valid) $fwrite(dump, "%0d %0d %0d %0d\n", cycle, segment_index, symbol_index, trellis_code);
        end
        $fclose(dump);
        $finish;
    end

endmodule
