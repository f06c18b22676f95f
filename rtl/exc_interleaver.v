module exc_interleaver (
    input  wire       clock,
    input  wire       reset_n,
    input  wire       test_enable,
    input  wire [2:0] phase,
    input  wire       in_valid,
    input  wire [7:0] in_data,
    input  wire [7:0] in_index,
    input  wire       in_field_start,
    output reg        out_valid,
    output reg  [7:0] out_data,
    output reg  [7:0] out_index,
    output reg        out_field_start,
    output reg        first_pass_done,
    input  wire       pktbuf_write,
    input  wire [8:0] pktbuf_write_addr,
    input  wire [7:0] pktbuf_write_data,
    input  wire       pktbuf_read,
    input  wire [8:0] pktbuf_read_addr,
    output wire [7:0] pktbuf_read_data
);

    // branch b owns cells 2b(b-1) to 2b(b+1)-1 of one linear space over the
    // banks, so the 5,304 cells end at bank 5 address 183. Each branch's
    // write pointer is kept in bank 5 at address 192 + b, and addresses
    // 512 to 1023 of bank 5 hold the packet ring.
    localparam [5:0] LAST_BRANCH = 6'd51;
    localparam [7:0] LAST_ROW = 8'd204;
    localparam [3:0] POINTER_TABLE = 4'b0011;

    reg  [5:0]  branch;
    reg  [12:0] base;
    reg  [7:0]  row;
    reg  [7:0]  pointer;

    reg  [7:0]  hold_data;
    reg  [7:0]  hold_index;
    reg         hold_field_start;
    reg  [5:0]  hold_branch;
    reg         hold_bypass;
    reg         hold_unwritten;
    reg  [12:0] hold_address;
    reg  [7:0]  hold_pointer_next;

    reg         access_due;
    reg         read_issued;
    reg         capture_due;
    reg         pointer_due;
    reg         prefetch_issued;
    reg         prefetch_wait;
    reg         prefetch_capture;
    reg         pktbuf_read_pending;
    reg         pktbuf_read_ready;
    reg  [7:0]  pktbuf_hold;

    wire [7:0]  bank_read_data [0:5];

    // the slot, address and pointer update of the next branch are worked
    // out ahead of its byte over two cycles, from state that settles long
    // before the byte arrives. While fewer than 4b rows have passed since
    // reset, branch b is on its first pass: its slot is the row count, its
    // cell was never written and reads as 0x00, and its pointer in the
    // table is not yet valid.
    reg         plan_first_pass;
    reg  [7:0]  plan_slot;
    reg         plan_unwritten;
    reg  [12:0] plan_address;
    reg  [7:0]  plan_pointer_next;
    reg  [12:0] plan_base_next;

    wire [7:0]  branch_length = {branch, 2'b00};
    wire [7:0]  plan_slot_next = plan_slot + 8'd1;
    wire        last_branch = (branch == LAST_BRANCH);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            plan_first_pass <= 1'b1;
            plan_slot <= 8'd0;
            plan_unwritten <= 1'b1;
            plan_address <= 13'd0;
            plan_pointer_next <= 8'd0;
            plan_base_next <= 13'd0;
        end else begin
            plan_first_pass <= (row < branch_length);
            plan_slot <= (row < branch_length) ? row : pointer;
            plan_unwritten <= plan_first_pass;
            plan_address <= base + {5'b00000, plan_slot};
            plan_pointer_next <= (plan_slot_next == branch_length) ? 8'd0 : plan_slot_next;
            plan_base_next <= base + {5'b00000, branch_length};
        end
    end

    // commutator
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            branch <= 6'd0;
            base <= 13'd0;
            row <= 8'd0;
        end else if (in_valid) begin
            if (in_field_start) begin
                branch <= 6'd1;
                base <= 13'd0;
            end else if (last_branch) begin
                branch <= 6'd0;
                base <= 13'd0;
                if (row != LAST_ROW) begin
                    row <= row + 8'd1;
                end
            end else begin
                branch <= branch + 6'd1;
                base <= plan_base_next;
            end
        end
    end

    // every branch is past its first pass once row reaches LAST_ROW, where it stays
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_pass_done <= 1'b0;
        end else begin
            first_pass_done <= (row == LAST_ROW);
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            hold_data <= 8'd0;
            hold_index <= 8'd0;
            hold_field_start <= 1'b0;
            hold_branch <= 6'd0;
            hold_bypass <= 1'b1;
            hold_unwritten <= 1'b1;
            hold_address <= 13'd0;
            hold_pointer_next <= 8'd0;
        end else if (in_valid) begin
            hold_data <= in_data;
            hold_index <= in_index;
            hold_field_start <= in_field_start;
            hold_branch <= branch;
            hold_bypass <= in_field_start || (branch == 6'd0);
            hold_unwritten <= plan_unwritten;
            hold_address <= plan_address;
            hold_pointer_next <= plan_pointer_next;
        end
    end

    // access sequence: slot read at phase 0, write at phase 1, pointer
    // write back at the next phase 0 and the next branch's pointer read at
    // the phase 1 after it
    wire        data_read_now = (phase == 3'd0) && access_due && !hold_bypass;
    wire        data_write_now = read_issued && !hold_bypass;
    wire        data_access = data_read_now || data_write_now;
    wire        table_write_now = (phase == 3'd0) && pointer_due && !hold_bypass;
    wire        table_read_now = prefetch_issued;
    wire        pktbuf_write_now = pktbuf_write && ((phase == 3'd2) || (phase == 3'd6));
    wire        pktbuf_read_now = pktbuf_read && (phase == 3'd4);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            access_due <= 1'b0;
            read_issued <= 1'b0;
            capture_due <= 1'b0;
            pointer_due <= 1'b0;
            prefetch_issued <= 1'b0;
            prefetch_wait <= 1'b0;
            prefetch_capture <= 1'b0;
        end else begin
            if (in_valid) begin
                access_due <= 1'b1;
            end else if (phase == 3'd0) begin
                access_due <= 1'b0;
            end
            read_issued <= (phase == 3'd0) && access_due;
            capture_due <= read_issued;
            if (capture_due) begin
                pointer_due <= 1'b1;
            end else if (phase == 3'd0) begin
                pointer_due <= 1'b0;
            end
            prefetch_issued <= (phase == 3'd0) && pointer_due && (branch != 6'd0);
            prefetch_wait <= prefetch_issued;
            prefetch_capture <= prefetch_wait;
        end
    end

    // prefetched pointer of the next branch
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pointer <= 8'd0;
        end else if (prefetch_capture) begin
            pointer <= bank_read_data[5];
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_data <= 8'd0;
            out_index <= 8'd0;
            out_field_start <= 1'b0;
        end else begin
            out_valid <= capture_due;
            if (capture_due) begin
                out_index <= hold_index;
                out_field_start <= hold_field_start;
                if (hold_bypass) begin
                    out_data <= hold_data;
                end else if (hold_unwritten) begin
                    out_data <= 8'd0;
                end else begin
                    out_data <= bank_read_data[hold_address[12:10]];
                end
            end
        end
    end

    // banks 0 to 4
    wire [2:0]  data_bank = hold_address[12:10];

    exc_sram_1024x8 u_bank0 (
        .clock       (clock),
        .test_enable (test_enable),
        .select      (data_access && (data_bank == 3'd0)),
        .write       (data_write_now),
        .address     (hold_address[9:0]),
        .write_data  (hold_data),
        .read_data   (bank_read_data[0])
    );

    exc_sram_1024x8 u_bank1 (
        .clock       (clock),
        .test_enable (test_enable),
        .select      (data_access && (data_bank == 3'd1)),
        .write       (data_write_now),
        .address     (hold_address[9:0]),
        .write_data  (hold_data),
        .read_data   (bank_read_data[1])
    );

    exc_sram_1024x8 u_bank2 (
        .clock       (clock),
        .test_enable (test_enable),
        .select      (data_access && (data_bank == 3'd2)),
        .write       (data_write_now),
        .address     (hold_address[9:0]),
        .write_data  (hold_data),
        .read_data   (bank_read_data[2])
    );

    exc_sram_1024x8 u_bank3 (
        .clock       (clock),
        .test_enable (test_enable),
        .select      (data_access && (data_bank == 3'd3)),
        .write       (data_write_now),
        .address     (hold_address[9:0]),
        .write_data  (hold_data),
        .read_data   (bank_read_data[3])
    );

    exc_sram_1024x8 u_bank4 (
        .clock       (clock),
        .test_enable (test_enable),
        .select      (data_access && (data_bank == 3'd4)),
        .write       (data_write_now),
        .address     (hold_address[9:0]),
        .write_data  (hold_data),
        .read_data   (bank_read_data[4])
    );

    // bank 5, shared by phase with the packet ring
    wire        bank5_data = data_access && (data_bank == 3'd5);
    wire        bank5_select = bank5_data || table_write_now || table_read_now || pktbuf_write_now || pktbuf_read_now;
    wire        bank5_write = (bank5_data && data_write_now) || table_write_now || pktbuf_write_now;
    reg  [9:0]  bank5_address;
    reg  [7:0]  bank5_write_data;

    always @(*) begin
        if (bank5_data) begin
            bank5_address = hold_address[9:0];
        end else if (table_write_now) begin
            bank5_address = {POINTER_TABLE, hold_branch};
        end else if (table_read_now) begin
            bank5_address = {POINTER_TABLE, branch};
        end else if (pktbuf_write_now) begin
            bank5_address = {1'b1, pktbuf_write_addr};
        end else begin
            bank5_address = {1'b1, pktbuf_read_addr};
        end
    end

    always @(*) begin
        if (bank5_data) begin
            bank5_write_data = hold_data;
        end else if (table_write_now) begin
            bank5_write_data = hold_pointer_next;
        end else begin
            bank5_write_data = pktbuf_write_data;
        end
    end

    exc_sram_1024x8 u_bank5 (
        .clock       (clock),
        .test_enable (test_enable),
        .select      (bank5_select),
        .write       (bank5_write),
        .address     (bank5_address),
        .write_data  (bank5_write_data),
        .read_data   (bank_read_data[5])
    );

    // packet ring read data, passed on at phase 6 and held until the next read
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pktbuf_read_pending <= 1'b0;
            pktbuf_read_ready <= 1'b0;
            pktbuf_hold <= 8'd0;
        end else begin
            pktbuf_read_pending <= pktbuf_read_now;
            pktbuf_read_ready <= pktbuf_read_pending;
            if (pktbuf_read_ready) begin
                pktbuf_hold <= bank_read_data[5];
            end
        end
    end

    assign pktbuf_read_data = pktbuf_read_ready ? bank_read_data[5] : pktbuf_hold;

endmodule
