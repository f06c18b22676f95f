module exc_predistorter (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    output reg         out_valid,
    output reg  [15:0] out_i,
    output reg  [15:0] out_q,
    input  wire        table_write,
    input  wire [7:0]  table_write_address,
    input  wire [31:0] table_write_data,
    input  wire        swap_request,
    output reg         active_page,
    output reg         bypass,
    output reg         swap_done,
    input  wire        restore_request
);

    localparam SUM_WIDTH = 35;
    localparam [SUM_WIDTH-1:0] ROUNDING = 35'd8192;

    // lookup slots
    // slot 2 is the cycle of in_valid and waits there for the first sample after reset
    // slot 3 looks up memory tap 0 with the bin of the sample that has just arrived
    reg  [1:0] slot;
    wire       boundary = (slot == 2'd3);
    wire       issue = (slot != 2'd2) || in_valid;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot <= 2'd2;
        end else if (in_valid) begin
            slot <= 2'd3;
        end else if (slot != 2'd2) begin
            slot <= slot + 2'd1;
        end
    end

    // sample history
    reg [31:0] line0;
    reg [31:0] line1;
    reg [31:0] line2;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line0 <= 32'd0;
            line1 <= 32'd0;
            line2 <= 32'd0;
        end else if (in_valid) begin
            line0 <= {in_i, in_q};
            line1 <= line0;
            line2 <= line1;
        end
    end

    // magnitude bin of the arriving sample
    reg  [15:0] magnitude_i;
    reg  [15:0] magnitude_q;

    always @(posedge clock) begin
        magnitude_i <= in_i[15] ? 16'd0 - in_i : in_i;
        magnitude_q <= in_q[15] ? 16'd0 - in_q : in_q;
    end

    // both orderings are summed beside the comparison to keep the bin inside one cycle
    wire        i_larger = (magnitude_i >= magnitude_q);
    wire [16:0] estimate_i = {1'b0, magnitude_i} + {3'd0, magnitude_q[15:2]} + {4'd0, magnitude_q[15:3]};
    wire [16:0] estimate_q = {1'b0, magnitude_q} + {3'd0, magnitude_i[15:2]} + {4'd0, magnitude_i[15:3]};
    wire [16:0] estimate = i_larger ? estimate_i : estimate_q;
    wire [5:0]  fresh_bin = (estimate > 17'd32767) ? 6'd63 : estimate[14:9];

    reg  [5:0]  bin0;
    reg  [5:0]  bin1;
    reg  [5:0]  bin2;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bin0 <= 6'd0;
            bin1 <= 6'd0;
            bin2 <= 6'd0;
        end else if (boundary) begin
            bin0 <= fresh_bin;
            bin1 <= bin0;
            bin2 <= bin1;
        end
    end

    // page and bypass change between two samples
    reg  swap_pending;
    reg  restore_pending;
    wire restore_now = restore_pending || restore_request;
    wire swap_now = swap_pending || swap_request;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            active_page <= 1'b0;
            bypass <= 1'b1;
            swap_pending <= 1'b0;
            restore_pending <= 1'b0;
            swap_done <= 1'b0;
        end else begin
            swap_done <= boundary && swap_now && !restore_now;
            if (boundary) begin
                swap_pending <= 1'b0;
                restore_pending <= 1'b0;
                if (restore_now) begin
                    bypass <= 1'b1;
                end else if (swap_now) begin
                    active_page <= !active_page;
                    bypass <= 1'b0;
                end
            end else begin
                swap_pending <= swap_now;
                restore_pending <= restore_now;
            end
        end
    end

    // lookup address, memory taps 3, 2, 1 and 0 in slots 0 to 3
    reg  [5:0] lookup_bin;
    reg        lookup_select;
    reg  [8:0] lookup_address;

    always @(*) begin
        case (slot)
            2'd0: lookup_bin = bin2;
            2'd1: lookup_bin = bin1;
            2'd2: lookup_bin = bin0;
            default: lookup_bin = fresh_bin;
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lookup_select <= 1'b0;
            lookup_address <= 9'd0;
        end else begin
            lookup_select <= issue && !bypass;
            lookup_address <= {active_page, 2'd3 - slot, lookup_bin};
        end
    end

    // table writes go to the inactive page
    reg        write_select;
    reg [8:0]  write_address;
    reg [31:0] write_data;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_select <= 1'b0;
        end else begin
            write_select <= table_write;
        end
    end

    always @(posedge clock) begin
        write_address <= {!active_page, table_write_address};
        write_data <= table_write_data;
    end

    wire [31:0] table_data;
    wire [31:0] table_unused;

    exc_sram_512x32 #(
        .USE_PORT1 (1)
    ) u_table (
        .clock       (clock),
        .test_enable (test_enable),
        .select0     (write_select),
        .write0      (1'b1),
        .address0    (write_address),
        .write_data0 (write_data),
        .read_data0  (table_unused),
        .select1     (lookup_select),
        .address1    (lookup_address),
        .read_data1  (table_data)
    );

    // tags from the address register to the accumulator
    reg [3:0] tag_issue;
    reg [3:0] tag_last;
    reg [3:0] tag_bypass;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            tag_issue <= 4'd0;
            tag_last <= 4'd0;
            tag_bypass <= 4'd0;
        end else begin
            tag_issue <= {tag_issue[2:0], issue};
            tag_last <= {tag_last[2:0], boundary};
            tag_bypass <= {tag_bypass[2:0], bypass};
        end
    end

    // sample operand, loaded two cycles after its address
    // in bypass and in a slot that waits for in_valid it is zero, so the product is zero whatever the table holds;
    // the table operand is zeroed there as well, because an unread port is unknown in simulation and gates do not
    // reduce an unknown times zero to zero
    reg [31:0] sample_operand;
    reg        table_live;

    always @(posedge clock) begin
        table_live <= !(tag_bypass[1] || !tag_issue[1]);
        if (tag_bypass[1] || !tag_issue[1]) begin
            sample_operand <= 32'd0;
        end else begin
            case (slot)
                2'd0: sample_operand <= line1;
                2'd1: sample_operand <= line0;
                default: sample_operand <= line2;
            endcase
        end
    end

    wire [SUM_WIDTH-1:0] product_i_sum;
    wire [SUM_WIDTH-1:0] product_i_carry;
    wire [SUM_WIDTH-1:0] product_q_sum;
    wire [SUM_WIDTH-1:0] product_q_carry;

    exc_complex_multiplier #(
        .WIDTH (SUM_WIDTH)
    ) u_multiplier (
        .clock           (clock),
        .a_i             (table_data[31:16] & {16{table_live}}),
        .a_q             (table_data[15:0] & {16{table_live}}),
        .b_i             (sample_operand[31:16]),
        .b_q             (sample_operand[15:0]),
        .real_sum        (product_i_sum),
        .real_carry      (product_i_carry),
        .imaginary_sum   (product_q_sum),
        .imaginary_carry (product_q_carry)
    );

    // accumulate in carry-save form over the four lookups of a sample
    // a bypassed sample starts from x(n-1) in place of the rounding constant, which gives x(n-1) at the lookup depth
    function [2*SUM_WIDTH-1:0] compress4;
        input [SUM_WIDTH-1:0] w;
        input [SUM_WIDTH-1:0] x;
        input [SUM_WIDTH-1:0] y;
        input [SUM_WIDTH-1:0] z;
        reg   [SUM_WIDTH-1:0] sum;
        reg   [SUM_WIDTH-1:0] carry;
        begin
            sum = w ^ x ^ y;
            carry = ((w & x) | (w & y) | (x & y)) << 1;
            compress4 = {((sum & carry) | (sum & z) | (carry & z)) << 1, sum ^ carry ^ z};
        end
    endfunction

    reg                  restart;
    reg                  result_valid;
    reg  [SUM_WIDTH-1:0] accumulator_i_sum;
    reg  [SUM_WIDTH-1:0] accumulator_i_carry;
    reg  [SUM_WIDTH-1:0] accumulator_q_sum;
    reg  [SUM_WIDTH-1:0] accumulator_q_carry;
    wire [SUM_WIDTH-1:0] start_i = tag_bypass[3] ? {{5{line1[31]}}, line1[31:16], 14'h2000} : ROUNDING;
    wire [SUM_WIDTH-1:0] start_q = tag_bypass[3] ? {{5{line1[15]}}, line1[15:0], 14'h2000} : ROUNDING;
    wire [SUM_WIDTH-1:0] base_i_sum = restart ? start_i : accumulator_i_sum;
    wire [SUM_WIDTH-1:0] base_i_carry = restart ? {SUM_WIDTH{1'b0}} : accumulator_i_carry;
    wire [SUM_WIDTH-1:0] base_q_sum = restart ? start_q : accumulator_q_sum;
    wire [SUM_WIDTH-1:0] base_q_carry = restart ? {SUM_WIDTH{1'b0}} : accumulator_q_carry;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            restart <= 1'b1;
            result_valid <= 1'b0;
        end else begin
            result_valid <= tag_issue[3] && tag_last[3];
            if (tag_issue[3]) begin
                restart <= tag_last[3];
            end
        end
    end

    always @(posedge clock) begin
        {accumulator_i_carry, accumulator_i_sum} <= compress4(base_i_sum, base_i_carry, product_i_sum, product_i_carry);
        {accumulator_q_carry, accumulator_q_sum} <= compress4(base_q_sum, base_q_carry, product_q_sum, product_q_carry);
    end

    // carry-propagate sum, keeping the bits above the rounding point
    localparam ROUNDED_WIDTH = SUM_WIDTH - 14;

    reg                     rounded_valid;
    reg [ROUNDED_WIDTH-1:0] rounded_i;
    reg [ROUNDED_WIDTH-1:0] rounded_q;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SUM_WIDTH-1:0]    result_i = accumulator_i_sum + accumulator_i_carry;
    wire [SUM_WIDTH-1:0]    result_q = accumulator_q_sum + accumulator_q_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rounded_valid <= 1'b0;
        end else begin
            rounded_valid <= result_valid;
        end
    end

    always @(posedge clock) begin
        rounded_i <= result_i[SUM_WIDTH-1:14];
        rounded_q <= result_q[SUM_WIDTH-1:14];
    end

    // saturate
    function [15:0] saturate;
        input [ROUNDED_WIDTH-1:0] value;
        begin
            if (value[ROUNDED_WIDTH-1:15] == {(ROUNDED_WIDTH-15){1'b0}} || value[ROUNDED_WIDTH-1:15] == {(ROUNDED_WIDTH-15){1'b1}}) begin
                saturate = value[15:0];
            end else if (value[ROUNDED_WIDTH-1]) begin
                saturate = 16'h8000;
            end else begin
                saturate = 16'h7fff;
            end
        end
    endfunction

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_i <= 16'd0;
            out_q <= 16'd0;
        end else begin
            out_valid <= rounded_valid;
            if (rounded_valid) begin
                out_i <= saturate(rounded_i);
                out_q <= saturate(rounded_q);
            end
        end
    end

endmodule
