module exc_capture (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        fir_valid,
    input  wire [15:0] fir_i,
    input  wire [15:0] fir_q,
    input  wire        pd_valid,
    input  wire [15:0] pd_i,
    input  wire [15:0] pd_q,
    input  wire        adc_sample_valid,
    input  wire [11:0] adc_sample_i,
    input  wire [11:0] adc_sample_q,
    input  wire        adc_overflow,
    input  wire        adc_underflow,
    input  wire        stream_running,
    input  wire        capture_start,
    input  wire        capture_continue,
    input  wire        capture_select,
    input  wire [8:0]  capture_offset,
    output reg         capture_done,
    output reg         capture_bad,
    input  wire        capture_read,
    input  wire [9:0]  capture_read_addr,
    output wire [31:0] capture_read_data
);

    // adc samples come every four cycles, so a fourth empty cycle in a row means a lost sample or a stopped stream
    localparam [1:0] GAP_LIMIT = 2'd3;

    reg        running;
    reg        select;
    reg  [8:0] offset;
    reg  [9:0] transmit_count;
    reg  [9:0] feedback_count;
    reg        feedback_open;
    reg        aborted;
    reg  [1:0] gap_count;
    reg        bad;
    reg        paired;
    reg        watching;
    reg        stream_lost;

    wire transmit_full = transmit_count[9];
    wire feedback_full = feedback_count[9];
    wire transmit_valid = select ? pd_valid : fir_valid;
    wire transmit_take = running && transmit_valid && !transmit_full;
    wire window_start = transmit_take && (transmit_count[8:0] == offset);
    wire feedback_active = running && (feedback_open || window_start) && !feedback_full && !aborted;
    wire feedback_take = feedback_active && adc_sample_valid;
    wire adc_error = feedback_active && (adc_overflow || adc_underflow);
    wire gap_exceeded = feedback_active && !adc_sample_valid && (gap_count == GAP_LIMIT);
    wire finished = running && transmit_full && (feedback_full || aborted);
    wire stream_fault = watching && (!stream_running || adc_overflow || adc_underflow);
    wire pair_clear = capture_start && !capture_continue;

    // window clock, open from capture_start until capture_done has cleared, and in reset
    wire window_enable = !reset_n || capture_start || running || capture_done;
    wire window_clock;

    exc_clock_gate u_phase_gate (
        .clock       (clock),
        .enable      (window_enable),
        .test_enable (test_enable),
        .gated_clock (window_clock)
    );

    // capture settings stay on the free-running clock, as every copy of a register field does
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            select <= 1'b0;
            offset <= 9'd0;
        end else if (capture_start) begin
            select <= capture_select;
            offset <= capture_offset;
        end
    end

    // capture control
    always @(posedge window_clock or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            transmit_count <= 10'd0;
            feedback_count <= 10'd0;
            feedback_open <= 1'b0;
            aborted <= 1'b0;
            gap_count <= 2'd0;
            bad <= 1'b0;
            capture_done <= 1'b0;
            capture_bad <= 1'b0;
        end else if (capture_start) begin
            running <= 1'b1;
            transmit_count <= 10'd0;
            feedback_count <= 10'd0;
            feedback_open <= 1'b0;
            aborted <= 1'b0;
            gap_count <= 2'd0;
            bad <= 1'b0;
            capture_done <= 1'b0;
            capture_bad <= 1'b0;
        end else begin
            capture_done <= finished;
            capture_bad <= finished && (bad || (paired && stream_lost));
            if (finished) begin
                running <= 1'b0;
            end
            if (transmit_take) begin
                transmit_count <= transmit_count + 10'd1;
            end
            if (window_start) begin
                feedback_open <= 1'b1;
            end
            if (feedback_take) begin
                feedback_count <= feedback_count + 10'd1;
            end
            if (feedback_active) begin
                gap_count <= adc_sample_valid ? 2'd0 : gap_count + 2'd1;
            end
            if (gap_exceeded) begin
                aborted <= 1'b1;
            end
            if (adc_error || gap_exceeded) begin
                bad <= 1'b1;
            end
        end
    end

    // stream restarts across a capture pair
    // a fifo restart between the two captures of a solve can move the feedback delay by a whole sample with no gap
    // in either window, so a restart after the first feedback sample of a pair marks its second capture bad
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            paired <= 1'b0;
            watching <= 1'b0;
            stream_lost <= 1'b0;
        end else if (pair_clear) begin
            paired <= 1'b0;
            watching <= 1'b0;
            stream_lost <= 1'b0;
        end else begin
            if (capture_start) begin
                paired <= 1'b1;
            end
            if (feedback_take) begin
                watching <= 1'b1;
            end
            if (stream_fault) begin
                stream_lost <= 1'b1;
            end
        end
    end

    // write registers
    wire       transmit_load = transmit_take && !capture_start;
    wire       feedback_load = feedback_take && !capture_start;
    reg        transmit_write;
    reg [8:0]  transmit_address;
    reg [31:0] transmit_data;
    reg        feedback_write;
    reg [8:0]  feedback_address;
    reg [31:0] feedback_data;

    always @(posedge window_clock or negedge reset_n) begin
        if (!reset_n) begin
            transmit_write <= 1'b0;
            feedback_write <= 1'b0;
        end else begin
            transmit_write <= transmit_load;
            feedback_write <= feedback_load;
        end
    end

    // address and data load only for the word that the next edge writes, so that they and the macros' write pins
    // stand still outside a window
    // on the free-running clock synthesis gates each group by its load, while behind the window gate the load would
    // stay a multiplexer and the group would be clocked in every cycle of the window
    always @(posedge clock) begin
        if (transmit_load) begin
            transmit_address <= transmit_count[8:0];
            transmit_data <= select ? {pd_i, pd_q} : {fir_i, fir_q};
        end
    end

    always @(posedge clock) begin
        if (feedback_load) begin
            feedback_address <= feedback_count[8:0];
            feedback_data <= {{4{adc_sample_i[11]}}, adc_sample_i, {4{adc_sample_q[11]}}, adc_sample_q};
        end
    end

    // solver reads share port 0 and lose to a capture write in the same cycle
    wire        transmit_read = capture_read && !capture_read_addr[9];
    wire        feedback_read = capture_read && capture_read_addr[9];
    wire [31:0] transmit_read_data;
    wire [31:0] feedback_read_data;
    wire [31:0] transmit_unused;
    wire [31:0] feedback_unused;
    reg  [1:0]  read_bank;

    exc_sram_512x32 u_tx (
        .clock       (clock),
        .test_enable (test_enable),
        .select0     (transmit_write || transmit_read),
        .write0      (transmit_write),
        .address0    (transmit_write ? transmit_address : capture_read_addr[8:0]),
        .write_data0 (transmit_data),
        .read_data0  (transmit_read_data),
        .select1     (1'b0),
        .address1    (9'd0),
        .read_data1  (transmit_unused)
    );

    exc_sram_512x32 u_feedback (
        .clock       (clock),
        .test_enable (test_enable),
        .select0     (feedback_write || feedback_read),
        .write0      (feedback_write),
        .address0    (feedback_write ? feedback_address : capture_read_addr[8:0]),
        .write_data0 (feedback_data),
        .read_data0  (feedback_read_data),
        .select1     (1'b0),
        .address1    (9'd0),
        .read_data1  (feedback_unused)
    );

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_bank <= 2'd0;
        end else begin
            read_bank <= {read_bank[0], capture_read_addr[9]};
        end
    end

    assign capture_read_data = read_bank[1] ? feedback_read_data : transmit_read_data;

endmodule
