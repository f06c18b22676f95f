module exc_solver #(
    parameter FIR_TAPS = 8
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        scan_mode,
    input  wire        adapt_run,
    input  wire        fir_swap_enable,
    input  wire        pd_swap_enable,
    input  wire        single_select,
    input  wire        solve_request,
    input  wire        restore_request,
    input  wire [8:0]  loop_delay,
    input  wire [31:0] feedback_power_min,
    input  wire [31:0] correlation_min,
    input  wire [31:0] pivot_min_linear,
    input  wire [31:0] pivot_min_nonlinear,
    input  wire [31:0] diagonal_load,
    input  wire [31:0] reference_min,
    input  wire [31:0] reference_max,
    input  wire [31:0] energy_max,
    input  wire        first_pass_done,
    output wire        solver_busy,
    output reg         solver_problem,
    output reg  [5:0]  solver_flag_set,
    output reg  [7:0]  solver_lag,
    output reg  [15:0] solver_fraction,
    output reg         solver_count_increment,
    output reg         capture_start,
    output reg         capture_continue,
    output reg         capture_select,
    output reg  [8:0]  capture_offset,
    input  wire        capture_done,
    input  wire        capture_bad,
    output reg         capture_read,
    output reg  [9:0]  capture_read_addr,
    input  wire [31:0] capture_read_data,
    output reg         fir_coef_write,
    output reg  [3:0]  fir_coef_write_index,
    output reg  [31:0] fir_coef_write_data,
    output reg         fir_swap_request,
    input  wire        fir_active_bank,
    input  wire        fir_swap_done,
    output reg         pd_table_write,
    output reg  [7:0]  pd_table_write_address,
    output reg  [31:0] pd_table_write_data,
    output reg         pd_swap_request,
    input  wire        pd_active_page,
    input  wire        pd_bypass,
    input  wire        pd_swap_done
);

    localparam LINEAR_UNKNOWNS = FIR_TAPS;
    localparam NONLINEAR_UNKNOWNS = 16;
    localparam [8:0] EQUILIBRATION_BASE = 9'd478;
    localparam [8:0] RECIPROCAL_BASE = 9'd495;

    // the predistorter output follows the FIR output by 12 cycles, so the nonlinear windows open three samples earlier
    localparam [8:0] NONLINEAR_CAPTURE_ADVANCE = 9'd3;

    localparam FLAG_POWER = 6'd1;
    localparam FLAG_CORRELATION = 6'd2;
    localparam FLAG_PIVOT = 6'd4;
    localparam FLAG_REFERENCE = 6'd8;
    localparam FLAG_ENERGY = 6'd16;
    localparam FLAG_CAPTURE = 6'd32;

    // operand codes
    localparam OPERAND_ZERO = 4'd0;
    localparam OPERAND_SCRATCH = 4'd1;
    localparam OPERAND_BASIS = 4'd2;
    localparam OPERAND_PHI = 4'd3;
    localparam OPERAND_CAPTURE_LIVE = 4'd4;
    localparam OPERAND_CAPTURE_HELD = 4'd5;
    localparam OPERAND_LEVEL = 4'd6;
    localparam OPERAND_ROOT_A = 4'd7;
    localparam OPERAND_ROOT_B = 4'd8;
    localparam OPERAND_HALF_SCALE = 4'd9;
    localparam OPERAND_BIN = 4'd10;
    localparam OPERAND_GAIN = 4'd11;
    localparam OPERAND_BASIS_WORD = 4'd12;
    localparam OPERAND_SCRATCH_WORD = 4'd13;
    localparam OPERAND_POLYNOMIAL = 4'd14;
    localparam OPERAND_RESAMPLE = 4'd15;

    localparam BASE_ZERO = 2'd0;
    localparam BASE_ACCUMULATOR = 2'd1;
    localparam BASE_HOLD = 2'd2;
    localparam BASE_ENTRY = 2'd3;

    localparam SHIFT_IMMEDIATE = 2'd0;
    localparam SHIFT_CACHE = 2'd1;
    localparam SHIFT_DERIVED = 2'd2;

    localparam DEST_SCRATCH = 2'd0;
    localparam DEST_BASIS = 2'd1;
    localparam DEST_GAIN = 2'd2;
    localparam DEST_SAMPLE = 2'd3;

    localparam RECORD_NONE = 3'd0;
    localparam RECORD_ROOT = 3'd1;
    localparam RECORD_SIXTEEN = 3'd2;
    localparam RECORD_SUM_SET = 3'd3;
    localparam RECORD_SUM_ADD = 3'd4;
    localparam RECORD_HALF = 3'd5;
    localparam RECORD_FULL = 3'd6;

    localparam TOKEN_NONE = 3'd0;
    localparam TOKEN_LOAD = 3'd1;
    localparam TOKEN_BUILD = 3'd2;
    localparam TOKEN_COLUMN_A = 3'd3;
    localparam TOKEN_COLUMN_B = 3'd4;

    localparam CAPTURE_NONE = 3'd0;
    localparam CAPTURE_POWER = 3'd1;
    localparam CAPTURE_LAG_TRANSMITTED = 3'd2;
    localparam CAPTURE_LAG_FEEDBACK = 3'd3;
    localparam CAPTURE_RESAMPLE = 3'd4;
    localparam CAPTURE_TARGET = 3'd5;

    localparam SOURCE_ACCUMULATOR = 2'd0;
    localparam SOURCE_HOLD = 2'd1;
    localparam SOURCE_COLUMN = 2'd2;

    // sequencer states
    localparam S_IDLE = 7'd0;
    localparam S_CAPTURE = 7'd1;
    localparam S_CAPTURE_WAIT = 7'd2;
    localparam S_POWER = 7'd3;
    localparam S_POWER_CHECK = 7'd4;
    localparam S_LAG = 7'd5;
    localparam S_LAG_METRIC = 7'd6;
    localparam S_LAG_COMPARE = 7'd7;
    localparam S_LAG_DONE = 7'd8;
    localparam S_BUILD_SAMPLE = 7'd9;
    localparam S_BUILD_TARGET = 7'd10;
    localparam S_BUILD_BASIS = 7'd11;
    localparam S_BUILD_ORDER = 7'd12;
    localparam S_BUILD_ORDER_EXTRACT = 7'd13;
    localparam S_BUILD_SHIFT = 7'd14;
    localparam S_BUILD_STREAM = 7'd15;
    localparam S_BUILD_NEXT = 7'd16;
    localparam S_DIAGONAL_LOAD = 7'd17;
    localparam S_DIAGONAL_CHECK = 7'd18;
    localparam S_ROOT_SEED = 7'd19;
    localparam S_ROOT_PRODUCT = 7'd20;
    localparam S_ROOT_HALF = 7'd21;
    localparam S_ROOT_CONSTANT = 7'd22;
    localparam S_ROOT_ERROR = 7'd23;
    localparam S_ROOT_ERROR_EXTRACT = 7'd24;
    localparam S_ROOT_UPDATE = 7'd25;
    localparam S_ROOT_UPDATE_EXTRACT = 7'd26;
    localparam S_ROOT_STORE = 7'd27;
    localparam S_GAIN_PRODUCT = 7'd28;
    localparam S_GAIN_EXTRACT = 7'd29;
    localparam S_SCALE_ROW = 7'd30;
    localparam S_SCALE_ENTRY = 7'd31;
    localparam S_SCALE_DIAGONAL = 7'd32;
    localparam S_SCALE_LOAD = 7'd34;
    localparam S_SCALE_ALIGN = 7'd35;
    localparam S_SCALE_FIRST = 7'd36;
    localparam S_SCALE_FIRST_EXTRACT = 7'd37;
    localparam S_SCALE_SECOND = 7'd38;
    localparam S_SCALE_STORE = 7'd39;
    localparam S_FACTOR_ROW = 7'd40;
    localparam S_CACHE_COLUMN = 7'd41;
    localparam S_CACHE_LOAD = 7'd42;
    localparam S_CACHE_EXTRACT = 7'd43;
    localparam S_CACHE_PRODUCT = 7'd44;
    localparam S_CACHE_NORMAL = 7'd45;
    localparam S_FACTOR_ENTRY = 7'd46;
    localparam S_FACTOR_COPY = 7'd47;
    localparam S_FACTOR_TERM = 7'd48;
    localparam S_FACTOR_TERM_EXTRACT = 7'd49;
    localparam S_FACTOR_TERM_PRODUCT = 7'd50;
    localparam S_FACTOR_STORE = 7'd51;
    localparam S_PIVOT_CHECK = 7'd52;
    localparam S_INVERSE_SEED = 7'd53;
    localparam S_INVERSE_CONSTANT = 7'd54;
    localparam S_INVERSE_ERROR = 7'd55;
    localparam S_INVERSE_ERROR_EXTRACT = 7'd56;
    localparam S_INVERSE_UPDATE = 7'd57;
    localparam S_INVERSE_UPDATE_EXTRACT = 7'd58;
    localparam S_INVERSE_STORE = 7'd59;
    localparam S_BACK_ROW = 7'd60;
    localparam S_BACK_LOAD = 7'd61;
    localparam S_BACK_COPY = 7'd62;
    localparam S_BACK_TERM = 7'd63;
    localparam S_BACK_WEIGHT = 7'd64;
    localparam S_BACK_VALUE_LOAD = 7'd65;
    localparam S_BACK_VALUE = 7'd66;
    localparam S_BACK_PRODUCT = 7'd67;
    localparam S_BACK_SOLVE = 7'd69;
    localparam S_BACK_STORE = 7'd70;
    localparam S_OUTPUT_ROW = 7'd71;
    localparam S_OUTPUT_LOAD = 7'd72;
    localparam S_OUTPUT_VALUE = 7'd73;
    localparam S_OUTPUT_ROOT = 7'd74;
    localparam S_OUTPUT_ROOT_EXTRACT = 7'd75;
    localparam S_OUTPUT_GAIN = 7'd76;
    localparam S_OUTPUT_WORD = 7'd77;
    localparam S_PASS_START = 7'd78;
    localparam S_LINEAR_ENERGY = 7'd79;
    localparam S_ENERGY_HOLD = 7'd80;
    localparam S_LINEAR_WRITE = 7'd81;
    localparam S_TABLE_CONSTANT = 7'd82;
    localparam S_TABLE_STEP = 7'd83;
    localparam S_TABLE_EXTRACT = 7'd84;
    localparam S_TABLE_ENERGY = 7'd85;
    localparam S_TABLE_WRITE = 7'd86;
    localparam S_PASS_CHECK = 7'd87;
    localparam S_SWAP = 7'd88;
    localparam S_SWAP_WAIT = 7'd89;
    localparam S_REFUSE = 7'd90;
    localparam S_FINISH = 7'd91;
    localparam S_SETTLE_WAIT = 7'd92;
    localparam S_LAG_SUM = 7'd93;
    localparam S_LAG_ORDER = 7'd94;
    localparam S_FRACTION_DENOMINATOR = 7'd95;
    localparam S_FRACTION_CHECK = 7'd96;
    localparam S_FRACTION_NUMERATOR = 7'd97;
    localparam S_FRACTION_SCALE = 7'd98;
    localparam S_FRACTION_PRODUCT = 7'd99;
    localparam S_FRACTION_QUOTIENT = 7'd100;
    localparam S_FRACTION_CLAMP = 7'd101;
    localparam S_TAP_CONSTANT = 7'd102;
    localparam S_TAP_STEP = 7'd103;
    localparam S_TAP_EXTRACT = 7'd104;
    localparam S_TAP_STORE = 7'd105;
    localparam S_BUILD_EXTRACT = 7'd106;
    localparam S_HEADROOM_PRODUCT = 7'd107;
    localparam S_HEADROOM_EXTRACT = 7'd108;

    reg [6:0]  state;
    reg [3:0]  wait_count;
    reg        problem;
    reg        second_capture;
    reg        fraction_pass;
    reg        headroom_pass;
    reg [5:0]  refuse_flags;

    // configuration copied at the start of a solve
    reg [8:0]  held_loop_delay;
    reg [31:0] held_power_min;
    reg [31:0] held_correlation_min;
    reg [31:0] held_pivot_min;
    reg [31:0] held_diagonal_load;
    reg [31:0] held_reference_min;
    reg [31:0] held_reference_max;
    reg [31:0] held_energy_max;

    // problem shape
    reg [4:0]  unknowns;
    reg [4:0]  depth;
    reg [1:0]  lookahead;

    // loop counters
    reg [9:0]  sample;
    reg [4:0]  row;
    reg [4:0]  column;
    reg [4:0]  inner;
    reg [2:0]  iteration;
    reg        pass;
    reg        first_row;
    reg [8:0]  entry_address;
    reg signed [3:0] lag;
    reg signed [3:0] best_lag;
    reg [41:0] best_metric;
    reg [41:0] metric;
    reg [40:0] metric_larger;
    reg [40:0] metric_smaller;
    reg [1:0]  tap;
    reg [5:0]  bin;
    reg [1:0]  order;

    // working registers
    reg [35:0] scratch [0:3];
    reg [35:0] basis [0:15];
    reg [4:0]  cache_shift [0:15];
    reg [35:0] target;
    reg [31:0] sample_word;
    reg [31:0] target_word;
    reg [31:0] held_transmitted;
    reg [17:0] gain;
    reg [79:0] hold;
    reg [17:0] root_a;
    reg [5:0]  exponent_a;
    reg [17:0] root_b;
    reg [5:0]  exponent_b;
    reg [5:0]  column_exponent;
    reg [5:0]  target_exponent;
    reg [6:0]  shift_sum;
    reg [5:0]  derived_shift;
    reg [19:0] reference_sum_i;
    reg [19:0] reference_sum_q;
    reg [14:0] level;
    reg [17:0] resample_tap [0:4];

    // mac instruction
    reg        mac_issue;
    reg [3:0]  mac_a_code;
    reg [4:0]  mac_a_index;
    reg [3:0]  mac_b_code;
    reg [4:0]  mac_b_index;
    reg        mac_conjugate;
    reg        mac_subtract;
    reg [1:0]  mac_base;
    reg [1:0]  mac_shift_select;
    reg [4:0]  mac_shift;

    // extract instruction
    reg        extract_issue;
    reg        extract_from_hold;
    reg        extract_normalize;
    reg        extract_even;
    reg        extract_real;
    reg [5:0]  extract_fixed_shift;
    reg [4:0]  extract_shift_min;
    reg [1:0]  extract_dest;
    reg [3:0]  extract_index;
    reg [2:0]  extract_record;
    reg        pending_valid [0:2];
    reg [1:0]  pending_dest [0:2];
    reg [3:0]  pending_index [0:2];
    reg [2:0]  pending_record [0:2];
    reg        result_valid;
    reg [1:0]  result_dest;
    reg [3:0]  result_index;
    reg [2:0]  result_record;

    // matrix ports
    reg        port1_select;
    reg [8:0]  port1_address;
    reg [1:0]  read_remaining;
    reg        port0_select;
    reg [8:0]  port0_address;
    reg [1:0]  write_remaining;
    reg [1:0]  write_word;
    reg [1:0]  write_source;
    reg [31:0] column_word;
    reg [2:0]  token_kind [0:5];
    reg [8:0]  token_address [0:5];
    reg [31:0] read_previous;
    reg [31:0] read_earlier;

    wire [31:0] read_data1;
    wire [31:0] read_data0;
    wire [31:0] write_data0;
    wire [79:0] entry_live;
    wire [79:0] accumulator;

    // capture read tokens
    reg [2:0]  capture_token [0:2];
    reg        capture_first [0:2];
    reg [2:0]  capture_tap [0:2];

    integer index;

    assign solver_busy = (state != S_IDLE);

    // stream settle point
    // first_pass_done comes from the west end of the band, so it is registered here before use. The last predistorter
    // output that depends on an unwritten interleaver cell leaves 728 cycles after the copy rises at FIR_TAPS 12, so a
    // solve of either problem takes its first capture no sooner than 1,024 cycles after it: in the first pass the
    // stream is nearly periodic, its correlation sums at lags -1, 0 and +1 trace no parabola about the loop delay,
    // and a linear solve there would carry the fraction estimate's error into its filter as a delay.
    reg        first_pass_copy;
    reg [10:0] stream_wait_count;
    wire       stream_settled = stream_wait_count[10];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_pass_copy <= 1'b0;
            stream_wait_count <= 11'd0;
        end else begin
            first_pass_copy <= first_pass_done;
            if (first_pass_copy && !stream_settled) begin
                stream_wait_count <= stream_wait_count + 11'd1;
            end
        end
    end

    // solve clock
    // open in every cycle in which a register behind it can change: while the sequencer works and SETTLE_CYCLES
    // cycles after, because a restore in the cycle after a build step leaves a matrix write-back that ends at the
    // eighth edge after the restore; at a start, a restore and the end of a capture, which the sequencer waits for
    // with the clock stopped; and in reset, since a two-state simulation that starts with the reset low sees no edge
    localparam [3:0] SETTLE_CYCLES = 4'd8;

    reg  [3:0] settle_count;
    wire       working = (state != S_IDLE) && (state != S_CAPTURE_WAIT) && (state != S_SETTLE_WAIT);
    wire       solve_enable = !reset_n || working || (settle_count != 4'd0) || restore_request ||
                              ((state == S_IDLE) && (adapt_run || solve_request)) ||
                              ((state == S_CAPTURE_WAIT) && capture_done) ||
                              ((state == S_SETTLE_WAIT) && stream_settled);
    wire       solve_clock;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            settle_count <= 4'd0;
        end else if (working) begin
            settle_count <= SETTLE_CYCLES;
        end else if (settle_count != 4'd0) begin
            settle_count <= settle_count - 4'd1;
        end
    end

    exc_clock_gate u_phase_gate (
        .clock       (clock),
        .enable      (solve_enable),
        .test_enable (test_enable),
        .gated_clock (solve_clock)
    );

    // helpers
    function automatic [17:0] saturate_word;
        input [17:0] value;
        begin
            if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
                saturate_word = value;
            end else if (value[17]) begin
                saturate_word = 18'h38000;
            end else begin
                saturate_word = 18'h07fff;
            end
        end
    endfunction

    // resampled feedback, 13 bits sign-extended to 16
    function automatic [15:0] saturate_sample;
        input [17:0] value;
        begin
            if (value[17:12] == 6'b000000 || value[17:12] == 6'b111111) begin
                saturate_sample = value[15:0];
            end else if (value[17]) begin
                saturate_sample = 16'hf000;
            end else begin
                saturate_sample = 16'h0fff;
            end
        end
    endfunction

    // gain sum to the 16-bit word range, sign-extended to 18 bits
    function automatic [17:0] saturate_sum;
        input [19:0] value;
        begin
            if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
                saturate_sum = value[17:0];
            end else if (value[19]) begin
                saturate_sum = 18'h38000;
            end else begin
                saturate_sum = 18'h07fff;
            end
        end
    endfunction

    function automatic [5:0] clamp_shift;
        input signed [8:0] value;
        begin
            if (value < 9'sd0) begin
                clamp_shift = 6'd0;
            end else if (value > 9'sd63) begin
                clamp_shift = 6'd63;
            end else begin
                clamp_shift = value[5:0];
            end
        end
    endfunction

    // quartic lagrange taps as polynomials in the fraction, Q2.15, by tap and power 0 to 3
    function automatic [17:0] farrow;
        input [2:0] tap_index;
        input [1:0] power;
        begin
            case ({tap_index, power})
                5'b000_01: farrow = 18'd2731;
                5'b000_10: farrow = -18'd1365;
                5'b000_11: farrow = -18'd2731;
                5'b001_01: farrow = -18'd21845;
                5'b001_10: farrow = 18'd21845;
                5'b001_11: farrow = 18'd5461;
                5'b010_00: farrow = 18'd32768;
                5'b010_10: farrow = -18'd40960;
                5'b011_01: farrow = 18'd21845;
                5'b011_10: farrow = 18'd21845;
                5'b011_11: farrow = -18'd5461;
                5'b100_01: farrow = -18'd2731;
                5'b100_10: farrow = -18'd1365;
                5'b100_11: farrow = 18'd2731;
                default: farrow = 18'd0;
            endcase
        end
    endfunction

    function automatic [17:0] farrow_leading;
        input [2:0] tap_index;
        begin
            case (tap_index)
                3'd0: farrow_leading = 18'd1365;
                3'd1: farrow_leading = -18'd5461;
                3'd2: farrow_leading = 18'd8192;
                3'd3: farrow_leading = -18'd5461;
                3'd4: farrow_leading = 18'd1365;
                default: farrow_leading = 18'd0;
            endcase
        end
    endfunction

    // a resampler tap, or the fraction at index 5
    function automatic [17:0] resample_operand;
        input [2:0]  operand_index;
        input [15:0] fraction_value;
        input [89:0] taps;
        begin
            case (operand_index)
                3'd0: resample_operand = taps[17:0];
                3'd1: resample_operand = taps[35:18];
                3'd2: resample_operand = taps[53:36];
                3'd3: resample_operand = taps[71:54];
                3'd4: resample_operand = taps[89:72];
                default: resample_operand = {{2{fraction_value[15]}}, fraction_value};
            endcase
        end
    endfunction

    wire [89:0] resample_taps;

    assign resample_taps = {resample_tap[4], resample_tap[3], resample_tap[2], resample_tap[1], resample_tap[0]};

    reg  [4:0] entry_row;
    reg  [4:0] entry_column;
    wire [8:0] entry_address_shared;
    wire [4:0] root_floor;
    wire [79:0] extract_value;
    wire [35:0] extract_result;
    wire [5:0] extract_result_shift;

    assign root_floor = (exponent_a == 6'd0) ? 5'd0 : (exponent_a[4:0] - 5'd1);

    // operand selection
    wire [35:0] capture_live;
    wire [35:0] capture_held;

    assign capture_live = {{2{capture_read_data[31]}}, capture_read_data[31:16], {2{capture_read_data[15]}}, capture_read_data[15:0]};
    assign capture_held = {{2{held_transmitted[31]}}, held_transmitted[31:16], {2{held_transmitted[15]}}, held_transmitted[15:0]};

    reg [35:0] operand_a;
    reg [35:0] operand_b;

    always @(*) begin
        case (mac_a_code)
            OPERAND_SCRATCH: operand_a = scratch[mac_a_index[1:0]];
            OPERAND_BASIS: operand_a = basis[mac_a_index[3:0]];
            OPERAND_PHI: operand_a = (mac_a_index == unknowns) ? target : basis[mac_a_index[3:0]];
            OPERAND_CAPTURE_LIVE: operand_a = capture_live;
            OPERAND_CAPTURE_HELD: operand_a = capture_held;
            OPERAND_LEVEL: operand_a = {3'b000, level, 18'd0};
            OPERAND_ROOT_A: operand_a = {root_a, 18'd0};
            OPERAND_ROOT_B: operand_a = {root_b, 18'd0};
            OPERAND_HALF_SCALE: operand_a = {18'd32768, 18'd0};
            OPERAND_BIN: operand_a = {3'b000, bin, 9'd256, 18'd0};
            OPERAND_GAIN: operand_a = {gain, 18'd0};
            OPERAND_BASIS_WORD: operand_a = {saturate_word(basis[mac_a_index[3:0]][35:18]), saturate_word(basis[mac_a_index[3:0]][17:0])};
            OPERAND_SCRATCH_WORD: operand_a = {saturate_word(scratch[mac_a_index[1:0]][35:18]), saturate_word(scratch[mac_a_index[1:0]][17:0])};
            OPERAND_POLYNOMIAL: operand_a = {farrow(mac_a_index[4:2], mac_a_index[1:0]), 18'd0};
            OPERAND_RESAMPLE: operand_a = {farrow_leading(mac_a_index[2:0]), 18'd0};
            default: operand_a = 36'd0;
        endcase
    end

    always @(*) begin
        case (mac_b_code)
            OPERAND_SCRATCH: operand_b = scratch[mac_b_index[1:0]];
            OPERAND_BASIS: operand_b = basis[mac_b_index[3:0]];
            OPERAND_PHI: operand_b = (mac_b_index == unknowns) ? target : basis[mac_b_index[3:0]];
            OPERAND_CAPTURE_LIVE: operand_b = capture_live;
            OPERAND_CAPTURE_HELD: operand_b = capture_held;
            OPERAND_LEVEL: operand_b = {3'b000, level, 18'd0};
            OPERAND_ROOT_A: operand_b = {root_a, 18'd0};
            OPERAND_ROOT_B: operand_b = {root_b, 18'd0};
            OPERAND_HALF_SCALE: operand_b = {18'd32768, 18'd0};
            OPERAND_BIN: operand_b = {3'b000, bin, 9'd256, 18'd0};
            OPERAND_GAIN: operand_b = {gain, 18'd0};
            OPERAND_BASIS_WORD: operand_b = {saturate_word(basis[mac_b_index[3:0]][35:18]), saturate_word(basis[mac_b_index[3:0]][17:0])};
            OPERAND_SCRATCH_WORD: operand_b = {saturate_word(scratch[mac_b_index[1:0]][35:18]), saturate_word(scratch[mac_b_index[1:0]][17:0])};
            OPERAND_RESAMPLE: operand_b = {resample_operand(mac_b_index[2:0], solver_fraction, resample_taps), 18'd0};
            default: operand_b = 36'd0;
        endcase
    end

    // output words
    wire [17:0] coefficient_i;
    wire [17:0] coefficient_q;
    wire [17:0] table_i;
    wire [17:0] table_q;

    assign coefficient_i = saturate_word(basis[row[3:0]][35:18]);
    assign coefficient_q = saturate_word(basis[row[3:0]][17:0]);
    assign table_i = saturate_word(scratch[0][35:18]);
    assign table_q = saturate_word(scratch[0][17:0]);

    // magnitude of the new feedback sample, of an output word or of the gain sum, three stages
    wire        building;
    reg  [17:0] magnitude_source_i;
    reg  [17:0] magnitude_source_q;
    reg  [17:0] magnitude_i;
    reg  [17:0] magnitude_q;
    wire [17:0] magnitude_absolute_i;
    wire [17:0] magnitude_absolute_q;
    reg  [17:0] magnitude_larger;
    reg  [17:0] magnitude_smaller;
    wire [18:0] magnitude_total;

    assign building = ((state >= S_BUILD_SAMPLE) && (state <= S_BUILD_NEXT)) || (state == S_BUILD_EXTRACT);

    always @(*) begin
        if (building) begin
            magnitude_source_i = {sample_word[29:16], 4'd0};
            magnitude_source_q = {sample_word[13:0], 4'd0};
        end else if (state == S_PASS_CHECK) begin
            magnitude_source_i = saturate_sum(reference_sum_i);
            magnitude_source_q = saturate_sum(reference_sum_q);
        end else if (problem) begin
            magnitude_source_i = table_i;
            magnitude_source_q = table_q;
        end else begin
            magnitude_source_i = coefficient_i;
            magnitude_source_q = coefficient_q;
        end
    end

    assign magnitude_absolute_i = magnitude_i[17] ? (~magnitude_i + 18'd1) : magnitude_i;
    assign magnitude_absolute_q = magnitude_q[17] ? (~magnitude_q + 18'd1) : magnitude_q;
    assign magnitude_total = {1'b0, magnitude_larger} + {3'b000, magnitude_smaller[17:2]} + {4'b0000, magnitude_smaller[17:3]};

    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            magnitude_i <= 18'd0;
            magnitude_q <= 18'd0;
            magnitude_larger <= 18'd0;
            magnitude_smaller <= 18'd0;
            level <= 15'd0;
        end else begin
            magnitude_i <= magnitude_source_i;
            magnitude_q <= magnitude_source_q;
            magnitude_larger <= (magnitude_absolute_i > magnitude_absolute_q) ? magnitude_absolute_i : magnitude_absolute_q;
            magnitude_smaller <= (magnitude_absolute_i > magnitude_absolute_q) ? magnitude_absolute_q : magnitude_absolute_i;
            level <= (magnitude_total > 19'd32767) ? 15'h7fff : magnitude_total[14:0];
        end
    end

    // correlation magnitude, ones' complement for the sign
    wire [40:0] absolute_i;
    wire [40:0] absolute_q;

    assign absolute_i = {1'b0, hold[79:40] ^ {40{hold[79]}}};
    assign absolute_q = {1'b0, hold[39:0] ^ {40{hold[39]}}};

    // result checks
    wire        power_low;
    wire [39:0] energy;
    wire        reference_bad;
    wire        energy_bad;
    wire        above_unity;

    assign power_low = accumulator[79] || (accumulator[79:40] < {8'd0, held_power_min});
    assign energy = problem ? {{6{hold[79]}}, hold[79:46]} : hold[79:40];
    assign reference_bad = ({17'd0, level} < held_reference_min) || ({17'd0, level} > held_reference_max);
    assign above_unity = (level > 15'd16384);
    assign energy_bad = $signed(energy) > $signed({8'd0, held_energy_max});

    reg [4:0] mac_shift_value;

    always @(*) begin
        case (mac_shift_select)
            SHIFT_CACHE: mac_shift_value = cache_shift[mac_a_index[3:0]];
            SHIFT_DERIVED: mac_shift_value = derived_shift[4:0];
            default: mac_shift_value = mac_shift;
        endcase
    end

    exc_solver_mac u_mac (
        .clock       (clock),
        .solve_clock (solve_clock),
        .reset_n     (reset_n),
        .issue       (mac_issue),
        .operand_a   (operand_a),
        .operand_b   (operand_b),
        .conjugate   (mac_conjugate),
        .subtract    (mac_subtract),
        .base_select (mac_base),
        .shift       (mac_shift_value),
        .base_hold   (hold),
        .base_entry  (entry_live),
        .accumulator (accumulator)
    );

    assign extract_value = extract_from_hold ? hold : accumulator;

    exc_solver_extract u_extract (
        .clock        (clock),
        .solve_clock  (solve_clock),
        .reset_n      (reset_n),
        .issue        (extract_issue),
        .value        (extract_value),
        .normalize    (extract_normalize),
        .even         (extract_even),
        .real_only    (extract_real),
        .fixed_shift  (extract_fixed_shift),
        .shift_min    (extract_shift_min),
        .result       (extract_result),
        .result_shift (extract_result_shift)
    );

    // one entry address, its indices chosen by the sequencer state
    always @(*) begin
        case (state)
            S_DIAGONAL_LOAD: begin
                entry_row = row;
                entry_column = row;
            end
            S_CACHE_LOAD: begin
                entry_row = inner;
                entry_column = row;
            end
            S_FACTOR_TERM: begin
                entry_row = inner;
                entry_column = column;
            end
            S_BACK_LOAD, S_BACK_STORE, S_OUTPUT_LOAD: begin
                entry_row = row;
                entry_column = unknowns;
            end
            S_BACK_VALUE_LOAD: begin
                entry_row = column;
                entry_column = unknowns;
            end
            default: begin
                entry_row = row;
                entry_column = column;
            end
        endcase
    end

    // word address of the first entry of each row, for both problem sizes
    wire [8:0] linear_row_start [0:16];
    wire [8:0] nonlinear_row_start [0:16];

    genvar start_row;
    generate
        for (start_row = 0; start_row < 17; start_row = start_row + 1) begin : g_row_start
            assign linear_row_start[start_row] = (start_row > LINEAR_UNKNOWNS) ? 9'd0 : 3 * ((start_row * (2 * LINEAR_UNKNOWNS + 1 - start_row)) / 2);
            assign nonlinear_row_start[start_row] = 3 * ((start_row * (2 * NONLINEAR_UNKNOWNS + 1 - start_row)) / 2);
        end
    endgenerate

    wire [8:0] row_start;
    wire [8:0] column_offset;

    assign row_start = problem ? nonlinear_row_start[entry_row] : linear_row_start[entry_row];
    assign column_offset = {3'd0, entry_column, 1'b0} + {4'd0, entry_column};
    assign entry_address_shared = row_start + column_offset;

    // matrix memory
    assign entry_live = {read_data1[23:16], read_earlier, read_data1[31:24], read_previous};

    assign write_data0 = (write_source == SOURCE_COLUMN) ? column_word :
                         (write_source == SOURCE_HOLD) ?
                             ((write_word == 2'd0) ? hold[71:40] :
                              (write_word == 2'd1) ? hold[31:0] :
                              {hold[39:32], hold[79:72], 16'd0}) :
                             ((write_word == 2'd0) ? accumulator[71:40] :
                              (write_word == 2'd1) ? accumulator[31:0] :
                              {accumulator[39:32], accumulator[79:72], 16'd0});

    exc_sram_512x32 #(
        .USE_PORT1 (1)
    ) u_matrix (
        .clock       (clock),
        .test_enable (test_enable),
        .select0     (port0_select),
        .write0      (port0_select),
        .address0    (port0_address),
        .write_data0 (write_data0),
        .read_data0  (read_data0),
        .select1     (port1_select),
        .address1    (port1_address),
        .read_data1  (read_data1)
    );

    // matrix access spacing
    // a read-modify-write reads in one cycle and writes two cycles later, so two touches of one address closer than
    // three cycles would read a stale word; simulation stops on any such schedule
    reg       touch_select_1;
    reg       touch_select_2;
    reg [8:0] touch_address_1;
    reg [8:0] touch_address_2;
    reg       touch_read_1;
    reg       touch_read_2;
    reg [8:0] touch_read_address_1;
    reg [8:0] touch_read_address_2;

    always @(posedge clock) begin
        touch_select_1 <= port0_select && reset_n;
        touch_select_2 <= touch_select_1;
        touch_address_1 <= port0_address;
        touch_address_2 <= touch_address_1;
        touch_read_1 <= port1_select && reset_n;
        touch_read_2 <= touch_read_1;
        touch_read_address_1 <= port1_address;
        touch_read_address_2 <= touch_read_address_1;
        if (reset_n && port0_select) begin
            assert (!(touch_select_1 && touch_address_1 == port0_address));
            assert (!(touch_select_2 && touch_address_2 == port0_address));
            assert (!(touch_read_1 && touch_read_address_1 == port0_address));
            assert (!(touch_read_2 && touch_read_address_2 == port0_address));
        end
        if (reset_n && port1_select) begin
            assert (!(touch_select_1 && touch_address_1 == port1_address));
            assert (!(touch_select_2 && touch_address_2 == port1_address));
            assert (!(touch_read_1 && touch_read_address_1 == port1_address));
            assert (!(touch_read_2 && touch_read_address_2 == port1_address));
            assert (!(port0_select && port0_address == port1_address));
        end
    end

    // solve settings
    // a register written while the solver waits is taken at the next start, so the copies stay on the free-running
    // clock
    wire sequencer_step = !restore_request && (wait_count == 4'd0);
    wire solve_start = sequencer_step && (state == S_IDLE) && (adapt_run || solve_request);
    wire solve_next = sequencer_step && (state == S_FINISH) && adapt_run;
    wire next_problem = solve_next ? ~problem : (adapt_run ? 1'b0 : single_select);
    wire [8:0] window_base = problem ? (held_loop_delay - NONLINEAR_CAPTURE_ADVANCE) : held_loop_delay;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            problem <= 1'b0;
            solver_problem <= 1'b0;
            held_loop_delay <= 9'd0;
            held_power_min <= 32'd0;
            held_correlation_min <= 32'd0;
            held_pivot_min <= 32'd0;
            held_diagonal_load <= 32'd0;
            held_reference_min <= 32'd0;
            held_reference_max <= 32'd0;
            held_energy_max <= 32'd0;
            capture_select <= 1'b0;
            capture_offset <= 9'd0;
        end else begin
            if (solve_start || solve_next) begin
                problem <= next_problem;
                solver_problem <= next_problem;
                held_loop_delay <= loop_delay;
                held_power_min <= feedback_power_min;
                held_correlation_min <= correlation_min;
                held_pivot_min <= next_problem ? pivot_min_nonlinear : pivot_min_linear;
                held_diagonal_load <= diagonal_load;
                held_reference_min <= reference_min;
                held_reference_max <= reference_max;
                held_energy_max <= energy_max;
            end
            if (sequencer_step && (state == S_CAPTURE)) begin
                capture_select <= problem;
                capture_offset <= second_capture ? (window_base + {{5{best_lag[3]}}, best_lag}) : window_base;
            end
        end
    end

    // sequencer, counters and pipelines
    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= S_IDLE;
            wait_count <= 4'd0;
            second_capture <= 1'b0;
            fraction_pass <= 1'b0;
            headroom_pass <= 1'b0;
            refuse_flags <= 6'd0;
            unknowns <= 5'd0;
            depth <= 5'd0;
            lookahead <= 2'd0;
            row <= 5'd0;
            column <= 5'd0;
            inner <= 5'd0;
            iteration <= 3'd0;
            pass <= 1'b0;
            first_row <= 1'b0;
            entry_address <= 9'd0;
            lag <= 4'sd0;
            tap <= 2'd0;
            bin <= 6'd0;
            order <= 2'd0;
            for (index = 0; index < 16; index = index + 1) begin
                cache_shift[index] <= 5'd0;
            end
            column_exponent <= 6'd0;
            target_exponent <= 6'd0;
            shift_sum <= 7'd0;
            derived_shift <= 6'd0;
            mac_issue <= 1'b0;
            mac_a_code <= OPERAND_ZERO;
            mac_a_index <= 5'd0;
            mac_b_code <= OPERAND_ZERO;
            mac_b_index <= 5'd0;
            mac_conjugate <= 1'b0;
            mac_subtract <= 1'b0;
            mac_base <= BASE_ZERO;
            mac_shift_select <= SHIFT_IMMEDIATE;
            mac_shift <= 5'd0;
            extract_issue <= 1'b0;
            extract_from_hold <= 1'b0;
            extract_normalize <= 1'b0;
            extract_even <= 1'b0;
            extract_real <= 1'b0;
            extract_fixed_shift <= 6'd0;
            extract_shift_min <= 5'd0;
            extract_dest <= DEST_SCRATCH;
            extract_index <= 4'd0;
            extract_record <= RECORD_NONE;
            for (index = 0; index < 3; index = index + 1) begin
                pending_valid[index] <= 1'b0;
                pending_dest[index] <= DEST_SCRATCH;
                pending_index[index] <= 4'd0;
                pending_record[index] <= RECORD_NONE;
            end
            result_valid <= 1'b0;
            result_dest <= DEST_SCRATCH;
            result_index <= 4'd0;
            result_record <= RECORD_NONE;
            port1_select <= 1'b0;
            port1_address <= 9'd0;
            read_remaining <= 2'd0;
            port0_select <= 1'b0;
            port0_address <= 9'd0;
            write_remaining <= 2'd0;
            write_word <= 2'd0;
            write_source <= SOURCE_ACCUMULATOR;
            for (index = 0; index < 6; index = index + 1) begin
                token_kind[index] <= TOKEN_NONE;
                token_address[index] <= 9'd0;
            end
            read_previous <= 32'd0;
            read_earlier <= 32'd0;
            for (index = 0; index < 3; index = index + 1) begin
                capture_token[index] <= CAPTURE_NONE;
                capture_first[index] <= 1'b0;
                capture_tap[index] <= 3'd0;
            end
            solver_flag_set <= 6'd0;
            solver_lag <= 8'd0;
            solver_count_increment <= 1'b0;
            capture_start <= 1'b0;
            capture_continue <= 1'b0;
            capture_read <= 1'b0;
            fir_coef_write <= 1'b0;
            fir_swap_request <= 1'b0;
            pd_table_write <= 1'b0;
            pd_swap_request <= 1'b0;
        end else begin
            mac_issue <= 1'b0;
            extract_issue <= 1'b0;
            capture_read <= 1'b0;
            capture_start <= 1'b0;
            solver_flag_set <= 6'd0;
            solver_count_increment <= 1'b0;
            fir_coef_write <= 1'b0;
            fir_swap_request <= 1'b0;
            pd_table_write <= 1'b0;
            pd_swap_request <= 1'b0;

            // read history for entry assembly
            read_previous <= read_data1;
            read_earlier <= read_previous;

            // matrix read burst
            if (read_remaining != 2'd0) begin
                read_remaining <= read_remaining - 2'd1;
                port1_address <= port1_address + 9'd1;
            end else begin
                port1_select <= 1'b0;
            end

            // matrix write burst
            if (write_remaining != 2'd0) begin
                write_remaining <= write_remaining - 2'd1;
                port0_address <= port0_address + 9'd1;
                write_word <= write_word + 2'd1;
            end else begin
                port0_select <= 1'b0;
            end

            // matrix read tokens
            token_kind[0] <= TOKEN_NONE;
            for (index = 1; index < 6; index = index + 1) begin
                token_kind[index] <= token_kind[index - 1];
                token_address[index] <= token_address[index - 1];
            end
            if (token_kind[5] == TOKEN_BUILD) begin
                port0_select <= 1'b1;
                port0_address <= token_address[5];
                write_remaining <= 2'd2;
                write_word <= 2'd0;
                write_source <= SOURCE_ACCUMULATOR;
            end

            // extract results
            pending_valid[0] <= extract_issue;
            pending_dest[0] <= extract_dest;
            pending_index[0] <= extract_index;
            pending_record[0] <= extract_record;
            for (index = 1; index < 3; index = index + 1) begin
                pending_valid[index] <= pending_valid[index - 1];
                pending_dest[index] <= pending_dest[index - 1];
                pending_index[index] <= pending_index[index - 1];
                pending_record[index] <= pending_record[index - 1];
            end
            result_valid <= pending_valid[2];
            result_dest <= pending_dest[2];
            result_index <= pending_index[2];
            result_record <= pending_record[2];
            if (result_valid) begin
                case (result_record)
                    RECORD_ROOT: begin
                        derived_shift <= extract_result_shift + 6'd1 - exponent_a;
                        if (result_dest == DEST_BASIS) begin
                            cache_shift[result_index] <= extract_result_shift[4:0] + 5'd1 - exponent_a[4:0];
                        end
                    end
                    RECORD_SIXTEEN: derived_shift <= extract_result_shift - 6'd16;
                    RECORD_SUM_SET: shift_sum <= {1'b0, extract_result_shift};
                    RECORD_SUM_ADD: shift_sum <= shift_sum + {1'b0, extract_result_shift};
                    RECORD_HALF: column_exponent <= 6'd8 + {1'b0, extract_result_shift[5:1]};
                    RECORD_FULL: column_exponent <= extract_result_shift;
                    default: ;
                endcase
            end

            // capture read tokens
            capture_token[1] <= capture_token[0];
            capture_first[1] <= capture_first[0];
            capture_tap[1] <= capture_tap[0];
            capture_token[2] <= capture_token[1];
            capture_first[2] <= capture_first[1];
            capture_tap[2] <= capture_tap[1];
            capture_token[0] <= CAPTURE_NONE;

            // sequencer
            if (restore_request) begin
                state <= S_IDLE;
                wait_count <= 4'd0;
                fraction_pass <= 1'b0;
                headroom_pass <= 1'b0;
            end else if (wait_count != 4'd0) begin
                wait_count <= wait_count - 4'd1;
            end else begin
                case (state)
                    S_IDLE: begin
                        if (adapt_run || solve_request) begin
                            state <= S_CAPTURE;
                            second_capture <= 1'b0;
                        end
                    end

                    // captures
                    S_CAPTURE: begin
                        if (problem) begin
                            unknowns <= NONLINEAR_UNKNOWNS;
                            depth <= 5'd4;
                            lookahead <= 2'd1;
                        end else begin
                            unknowns <= LINEAR_UNKNOWNS;
                            depth <= LINEAR_UNKNOWNS;
                            lookahead <= 2'd2;
                        end
                        if (!stream_settled) begin
                            state <= S_SETTLE_WAIT;
                        end else begin
                            capture_start <= 1'b1;
                            capture_continue <= second_capture;
                            state <= S_CAPTURE_WAIT;
                        end
                    end

                    S_SETTLE_WAIT: begin
                        if (stream_settled) begin
                            state <= S_CAPTURE;
                        end
                    end

                    S_CAPTURE_WAIT: begin
                        if (capture_done) begin
                            if (capture_bad) begin
                                refuse_flags <= FLAG_CAPTURE;
                                state <= S_REFUSE;
                            end else if (second_capture) begin
                                fraction_pass <= 1'b1;
                                lag <= 4'sd0;
                                column <= 5'd0;
                                state <= S_LAG;
                            end else begin
                                state <= S_POWER;
                            end
                        end
                    end

                    // feedback power
                    S_POWER: begin
                        capture_read <= 1'b1;
                        capture_token[0] <= CAPTURE_POWER;
                        capture_first[0] <= (sample == 10'd0);
                        if (sample == 10'd511) begin
                            wait_count <= 4'd9;
                            state <= S_POWER_CHECK;
                        end
                    end

                    S_POWER_CHECK: begin
                        if (power_low) begin
                            refuse_flags <= FLAG_POWER;
                            state <= S_REFUSE;
                        end else begin
                            lag <= -4'sd4;
                            column <= 5'd0;
                            state <= S_LAG;
                        end
                    end

                    // lag search
                    S_LAG: begin
                        capture_read <= 1'b1;
                        if (column[0] == 1'b0) begin
                            capture_token[0] <= CAPTURE_LAG_TRANSMITTED;
                            column[0] <= 1'b1;
                        end else begin
                            capture_token[0] <= CAPTURE_LAG_FEEDBACK;
                            capture_first[0] <= (sample == 10'd4);
                            column[0] <= 1'b0;
                            if (sample == 10'd507) begin
                                wait_count <= 4'd10;
                                state <= S_LAG_METRIC;
                            end
                        end
                    end

                    S_LAG_METRIC: begin
                        if (fraction_pass) begin
                            // the sums at lags -1 and +1 take the shift that normalizes the sum at lag 0
                            extract_issue <= 1'b1;
                            extract_from_hold <= 1'b0;
                            extract_normalize <= (lag == 4'sd0);
                            extract_even <= 1'b0;
                            extract_real <= 1'b0;
                            extract_fixed_shift <= column_exponent;
                            extract_shift_min <= 5'd0;
                            extract_dest <= DEST_BASIS;
                            extract_index <= (lag == 4'sd0) ? 4'd0 : (lag == -4'sd1) ? 4'd1 : 4'd2;
                            extract_record <= (lag == 4'sd0) ? RECORD_FULL : RECORD_NONE;
                            lag <= (lag == 4'sd0) ? -4'sd1 : 4'sd1;
                            if (lag == 4'sd1) begin
                                order <= 2'd0;
                                wait_count <= 4'd5;
                                state <= S_FRACTION_DENOMINATOR;
                            end else begin
                                state <= S_LAG;
                            end
                        end else begin
                            state <= S_LAG_ORDER;
                        end
                    end

                    // fraction from the second capture, d = N / D with D = 2 (2 P(0) - P(-1) - P(+1))
                    S_FRACTION_DENOMINATOR: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_BASIS;
                        mac_a_index <= {3'd0, order};
                        mac_b_code <= OPERAND_BASIS;
                        mac_b_index <= 5'd0;
                        mac_conjugate <= 1'b1;
                        mac_subtract <= (order != 2'd0);
                        mac_base <= (order == 2'd0) ? BASE_ZERO : BASE_ACCUMULATOR;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= (order == 2'd0) ? 5'd2 : 5'd1;
                        order <= order + 2'd1;
                        if (order == 2'd2) begin
                            wait_count <= 4'd6;
                            state <= S_FRACTION_CHECK;
                        end
                    end

                    S_FRACTION_CHECK: begin
                        row <= 5'd0;
                        order <= 2'd3;
                        if (accumulator[79] || accumulator[79:40] < 40'd32768) begin
                            state <= S_TAP_CONSTANT;
                        end else begin
                            extract_issue <= 1'b1;
                            extract_from_hold <= 1'b0;
                            extract_normalize <= 1'b1;
                            extract_even <= 1'b0;
                            extract_real <= 1'b1;
                            extract_shift_min <= 5'd0;
                            extract_dest <= DEST_SCRATCH;
                            extract_index <= 4'd0;
                            extract_record <= RECORD_FULL;
                            wait_count <= 4'd5;
                            state <= S_INVERSE_SEED;
                        end
                    end

                    S_FRACTION_NUMERATOR: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_BASIS;
                        mac_a_index <= (order == 2'd0) ? 5'd2 : 5'd1;
                        mac_b_code <= OPERAND_BASIS;
                        mac_b_index <= 5'd0;
                        mac_conjugate <= 1'b1;
                        mac_subtract <= (order != 2'd0);
                        mac_base <= (order == 2'd0) ? BASE_ZERO : BASE_ACCUMULATOR;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        order <= order + 2'd1;
                        if (order == 2'd1) begin
                            wait_count <= 4'd6;
                            state <= S_FRACTION_SCALE;
                        end
                    end

                    S_FRACTION_SCALE: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b1;
                        extract_fixed_shift <= column_exponent;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        state <= S_FRACTION_PRODUCT;
                    end

                    S_FRACTION_PRODUCT: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_SCRATCH;
                        mac_b_index <= 5'd1;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_FRACTION_QUOTIENT;
                    end

                    S_FRACTION_QUOTIENT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b1;
                        extract_fixed_shift <= 6'd16;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        state <= S_FRACTION_CLAMP;
                    end

                    S_FRACTION_CLAMP: begin
                        row <= 5'd0;
                        order <= 2'd3;
                        state <= S_TAP_CONSTANT;
                    end

                    // resampler taps by horner's rule, v d + 2^15 a for each lower coefficient a
                    S_TAP_CONSTANT: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_POLYNOMIAL;
                        mac_a_index <= {row[2:0], order};
                        mac_b_code <= OPERAND_HALF_SCALE;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        state <= S_TAP_STEP;
                    end

                    S_TAP_STEP: begin
                        mac_issue <= 1'b1;
                        if (order == 2'd3) begin
                            mac_a_code <= OPERAND_RESAMPLE;
                            mac_a_index <= row;
                        end else begin
                            mac_a_code <= OPERAND_SCRATCH;
                            mac_a_index <= 5'd0;
                        end
                        mac_b_code <= OPERAND_RESAMPLE;
                        mac_b_index <= 5'd5;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ACCUMULATOR;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_TAP_EXTRACT;
                    end

                    S_TAP_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b1;
                        extract_fixed_shift <= 6'd15;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        order <= order - 2'd1;
                        state <= (order == 2'd0) ? S_TAP_STORE : S_TAP_CONSTANT;
                    end

                    S_TAP_STORE: begin
                        row <= row + 5'd1;
                        order <= 2'd3;
                        if (row == 5'd4) begin
                            fraction_pass <= 1'b0;
                            state <= S_BUILD_SAMPLE;
                        end else begin
                            state <= S_TAP_CONSTANT;
                        end
                    end

                    S_LAG_ORDER: begin
                        state <= S_LAG_SUM;
                    end

                    S_LAG_SUM: begin
                        state <= S_LAG_COMPARE;
                    end

                    S_LAG_COMPARE: begin
                        if (lag == 4'sd4) begin
                            state <= S_LAG_DONE;
                        end else begin
                            lag <= lag + 4'sd1;
                            state <= S_LAG;
                        end
                    end

                    S_LAG_DONE: begin
                        solver_lag <= {{4{best_lag[3]}}, best_lag};
                        if (best_metric < {2'b00, held_correlation_min, 8'd0}) begin
                            refuse_flags <= FLAG_CORRELATION;
                            state <= S_REFUSE;
                        end else begin
                            second_capture <= 1'b1;
                            state <= S_CAPTURE;
                        end
                    end

                    // normal matrix build, one capture row at a time
                    // resampled feedback g(n) from f(n - 2) to f(n + 2)
                    S_BUILD_SAMPLE: begin
                        capture_read <= 1'b1;
                        capture_token[0] <= CAPTURE_RESAMPLE;
                        capture_first[0] <= (inner == 5'd0);
                        capture_tap[0] <= inner[2:0];
                        inner <= inner + 5'd1;
                        if (inner == 5'd4) begin
                            inner <= 5'd0;
                            state <= S_BUILD_TARGET;
                        end
                    end

                    S_BUILD_TARGET: begin
                        capture_read <= 1'b1;
                        capture_token[0] <= CAPTURE_TARGET;
                        wait_count <= 4'd7;
                        state <= S_BUILD_EXTRACT;
                    end

                    S_BUILD_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd15;
                        extract_dest <= DEST_SAMPLE;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd6;
                        state <= S_BUILD_BASIS;
                    end

                    S_BUILD_BASIS: begin
                        if (problem) begin
                            order <= 2'd1;
                            state <= S_BUILD_ORDER;
                        end else begin
                            state <= S_BUILD_SHIFT;
                        end
                    end

                    S_BUILD_ORDER: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= {3'd0, order - 2'd1};
                        mac_b_code <= OPERAND_LEVEL;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd5;
                        state <= S_BUILD_ORDER_EXTRACT;
                    end

                    S_BUILD_ORDER_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_even <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd15;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= {2'd0, order};
                        extract_record <= RECORD_NONE;
                        wait_count <= (order == 2'd3) ? 4'd5 : 4'd4;
                        order <= order + 2'd1;
                        state <= (order == 2'd3) ? S_BUILD_SHIFT : S_BUILD_ORDER;
                    end

                    S_BUILD_SHIFT: begin
                        first_row <= (sample == {5'd0, depth + 5'd1});
                        row <= 5'd0;
                        column <= 5'd0;
                        entry_address <= 9'd0;
                        if (sample >= {5'd0, depth + 5'd1}) begin
                            state <= S_BUILD_STREAM;
                        end else begin
                            state <= S_BUILD_NEXT;
                        end
                    end

                    S_BUILD_STREAM: begin
                        port1_select <= 1'b1;
                        port1_address <= entry_address;
                        read_remaining <= 2'd2;
                        token_kind[0] <= TOKEN_BUILD;
                        token_address[0] <= entry_address;
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_PHI;
                        mac_a_index <= row;
                        mac_b_code <= OPERAND_PHI;
                        mac_b_index <= column;
                        mac_conjugate <= 1'b1;
                        mac_subtract <= 1'b0;
                        mac_base <= first_row ? BASE_ZERO : BASE_ENTRY;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        entry_address <= entry_address + 9'd3;
                        wait_count <= 4'd2;
                        if (column == unknowns) begin
                            row <= row + 5'd1;
                            column <= row + 5'd1;
                            if (row == unknowns) begin
                                state <= S_BUILD_NEXT;
                            end
                        end else begin
                            column <= column + 5'd1;
                        end
                    end

                    S_BUILD_NEXT: begin
                        if (sample == 10'd509) begin
                            row <= 5'd0;
                            wait_count <= 4'd8;
                            state <= S_DIAGONAL_LOAD;
                        end else begin
                            state <= S_BUILD_SAMPLE;
                        end
                    end

                    // column equilibration, diagonal first
                    S_DIAGONAL_LOAD: begin
                        port1_select <= 1'b1;
                        port1_address <= entry_address_shared;
                        read_remaining <= 2'd2;
                        token_kind[0] <= TOKEN_LOAD;
                        wait_count <= 4'd5;
                        state <= S_DIAGONAL_CHECK;
                    end

                    S_DIAGONAL_CHECK: begin
                        if (hold[79] || hold[79:40] < 40'd16384) begin
                            refuse_flags <= FLAG_PIVOT;
                            state <= S_REFUSE;
                        end else begin
                            extract_issue <= 1'b1;
                            extract_from_hold <= 1'b1;
                            extract_normalize <= 1'b1;
                            extract_even <= 1'b1;
                            extract_real <= 1'b1;
                            extract_shift_min <= 5'd0;
                            extract_dest <= DEST_SCRATCH;
                            extract_index <= 4'd0;
                            extract_record <= RECORD_HALF;
                            wait_count <= 4'd5;
                            state <= S_ROOT_SEED;
                        end
                    end

                    S_ROOT_SEED: begin
                        iteration <= 3'd0;
                        state <= S_ROOT_PRODUCT;
                    end

                    S_ROOT_PRODUCT: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_SCRATCH;
                        mac_b_index <= 5'd1;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_ROOT_HALF;
                    end

                    S_ROOT_HALF: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd15;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd2;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        state <= S_ROOT_CONSTANT;
                    end

                    S_ROOT_CONSTANT: begin
                        state <= S_ROOT_ERROR;
                    end

                    S_ROOT_ERROR: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd2;
                        mac_b_code <= OPERAND_SCRATCH;
                        mac_b_index <= 5'd1;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b1;
                        mac_base <= BASE_HOLD;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_ROOT_ERROR_EXTRACT;
                    end

                    S_ROOT_ERROR_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd16;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd3;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        state <= S_ROOT_UPDATE;
                    end

                    S_ROOT_UPDATE: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd1;
                        mac_b_code <= OPERAND_SCRATCH;
                        mac_b_index <= 5'd3;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_ROOT_UPDATE_EXTRACT;
                    end

                    S_ROOT_UPDATE_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd16;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd1;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        iteration <= iteration + 3'd1;
                        state <= (iteration == 3'd3) ? S_ROOT_STORE : S_ROOT_PRODUCT;
                    end

                    S_ROOT_STORE: begin
                        port0_select <= 1'b1;
                        port0_address <= EQUILIBRATION_BASE + {4'd0, row};
                        write_remaining <= 2'd0;
                        write_source <= SOURCE_COLUMN;
                        if (row == unknowns) begin
                            target_exponent <= column_exponent;
                            state <= S_GAIN_PRODUCT;
                        end else begin
                            row <= row + 5'd1;
                            state <= S_DIAGONAL_LOAD;
                        end
                    end

                    S_GAIN_PRODUCT: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_SCRATCH;
                        mac_b_index <= 5'd1;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_GAIN_EXTRACT;
                    end

                    S_GAIN_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd15;
                        extract_dest <= DEST_GAIN;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        row <= 5'd0;
                        state <= S_SCALE_ROW;
                    end

                    // column equilibration, every entry
                    S_SCALE_ROW: begin
                        port1_select <= 1'b1;
                        port1_address <= EQUILIBRATION_BASE + {4'd0, row};
                        read_remaining <= 2'd0;
                        token_kind[0] <= TOKEN_COLUMN_A;
                        column <= row;
                        wait_count <= 4'd3;
                        state <= S_SCALE_ENTRY;
                    end

                    S_SCALE_ENTRY: begin
                        if (column == row) begin
                            state <= S_SCALE_DIAGONAL;
                        end else begin
                            port1_select <= 1'b1;
                            port1_address <= EQUILIBRATION_BASE + {4'd0, column};
                            read_remaining <= 2'd0;
                            token_kind[0] <= TOKEN_COLUMN_B;
                            wait_count <= 4'd3;
                            state <= S_SCALE_LOAD;
                        end
                    end

                    S_SCALE_DIAGONAL: begin
                        port0_select <= 1'b1;
                        port0_address <= entry_address_shared;
                        write_remaining <= 2'd2;
                        write_word <= 2'd0;
                        write_source <= SOURCE_HOLD;
                        wait_count <= 4'd2;
                        state <= S_SCALE_STORE;
                    end

                    S_SCALE_LOAD: begin
                        port1_select <= 1'b1;
                        port1_address <= entry_address_shared;
                        read_remaining <= 2'd2;
                        token_kind[0] <= TOKEN_LOAD;
                        wait_count <= 4'd5;
                        state <= S_SCALE_ALIGN;
                    end

                    S_SCALE_ALIGN: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b1;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= exponent_a + exponent_b - 6'd16;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        state <= S_SCALE_FIRST;
                    end

                    S_SCALE_FIRST: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_ROOT_A;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_SCALE_FIRST_EXTRACT;
                    end

                    S_SCALE_FIRST_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd15;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        state <= S_SCALE_SECOND;
                    end

                    S_SCALE_SECOND: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_ROOT_B;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd1;
                        wait_count <= 4'd6;
                        state <= S_SCALE_STORE;
                    end

                    S_SCALE_STORE: begin
                        if (column != row) begin
                            port0_select <= 1'b1;
                            port0_address <= entry_address_shared;
                            write_remaining <= 2'd2;
                            write_word <= 2'd0;
                            write_source <= SOURCE_ACCUMULATOR;
                            wait_count <= 4'd2;
                        end
                        if (column == unknowns) begin
                            if (row == unknowns) begin
                                row <= 5'd0;
                                state <= S_FACTOR_ROW;
                            end else begin
                                row <= row + 5'd1;
                                state <= S_SCALE_ROW;
                            end
                        end else begin
                            column <= column + 5'd1;
                            state <= S_SCALE_ENTRY;
                        end
                    end

                    // factorization, one row of the upper factor at a time
                    S_FACTOR_ROW: begin
                        inner <= 5'd0;
                        column <= row;
                        state <= (row == 5'd0) ? S_FACTOR_ENTRY : S_CACHE_COLUMN;
                    end

                    S_CACHE_COLUMN: begin
                        port1_select <= 1'b1;
                        port1_address <= RECIPROCAL_BASE + {4'd0, inner};
                        read_remaining <= 2'd0;
                        token_kind[0] <= TOKEN_COLUMN_A;
                        wait_count <= 4'd3;
                        state <= S_CACHE_LOAD;
                    end

                    S_CACHE_LOAD: begin
                        port1_select <= 1'b1;
                        port1_address <= entry_address_shared;
                        read_remaining <= 2'd2;
                        token_kind[0] <= TOKEN_LOAD;
                        wait_count <= 4'd5;
                        state <= S_CACHE_EXTRACT;
                    end

                    S_CACHE_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b1;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd16;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        state <= S_CACHE_PRODUCT;
                    end

                    S_CACHE_PRODUCT: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_ROOT_A;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_CACHE_NORMAL;
                    end

                    S_CACHE_NORMAL: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b1;
                        extract_even <= 1'b0;
                        extract_real <= 1'b0;
                        extract_shift_min <= root_floor;
                        extract_dest <= DEST_BASIS;
                        extract_index <= inner[3:0];
                        extract_record <= RECORD_ROOT;
                        wait_count <= 4'd5;
                        inner <= inner + 5'd1;
                        state <= (inner + 5'd1 == row) ? S_FACTOR_ENTRY : S_CACHE_COLUMN;
                    end

                    S_FACTOR_ENTRY: begin
                        port1_select <= 1'b1;
                        port1_address <= entry_address_shared;
                        read_remaining <= 2'd2;
                        token_kind[0] <= TOKEN_LOAD;
                        wait_count <= 4'd5;
                        state <= S_FACTOR_COPY;
                    end

                    S_FACTOR_COPY: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_ZERO;
                        mac_b_code <= OPERAND_ZERO;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_HOLD;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        inner <= 5'd0;
                        state <= (row == 5'd0) ? S_FACTOR_STORE : S_FACTOR_TERM;
                    end

                    S_FACTOR_TERM: begin
                        port1_select <= 1'b1;
                        port1_address <= entry_address_shared;
                        read_remaining <= 2'd2;
                        token_kind[0] <= TOKEN_LOAD;
                        wait_count <= 4'd5;
                        state <= S_FACTOR_TERM_EXTRACT;
                    end

                    S_FACTOR_TERM_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b1;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd16;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        state <= S_FACTOR_TERM_PRODUCT;
                    end

                    S_FACTOR_TERM_PRODUCT: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_BASIS;
                        mac_a_index <= inner;
                        mac_b_code <= OPERAND_SCRATCH;
                        mac_b_index <= 5'd0;
                        mac_conjugate <= 1'b1;
                        mac_subtract <= 1'b1;
                        mac_base <= BASE_ACCUMULATOR;
                        mac_shift_select <= SHIFT_CACHE;
                        wait_count <= 4'd6;
                        inner <= inner + 5'd1;
                        state <= (inner + 5'd1 == row) ? S_FACTOR_STORE : S_FACTOR_TERM;
                    end

                    S_FACTOR_STORE: begin
                        port0_select <= 1'b1;
                        port0_address <= entry_address_shared;
                        write_remaining <= 2'd2;
                        write_word <= 2'd0;
                        write_source <= SOURCE_ACCUMULATOR;
                        wait_count <= 4'd2;
                        if (column == row) begin
                            state <= S_PIVOT_CHECK;
                        end else if (column == unknowns) begin
                            row <= row + 5'd1;
                            state <= (row + 5'd1 == unknowns) ? S_BACK_ROW : S_FACTOR_ROW;
                        end else begin
                            column <= column + 5'd1;
                            state <= S_FACTOR_ENTRY;
                        end
                    end

                    S_PIVOT_CHECK: begin
                        if (accumulator[79] || accumulator[79:40] < {8'd0, held_pivot_min} || accumulator[79:40] < 40'd32768) begin
                            refuse_flags <= FLAG_PIVOT;
                            state <= S_REFUSE;
                        end else begin
                            extract_issue <= 1'b1;
                            extract_from_hold <= 1'b0;
                            extract_normalize <= 1'b1;
                            extract_even <= 1'b0;
                            extract_real <= 1'b1;
                            extract_shift_min <= 5'd0;
                            extract_dest <= DEST_SCRATCH;
                            extract_index <= 4'd0;
                            extract_record <= RECORD_FULL;
                            wait_count <= 4'd5;
                            state <= S_INVERSE_SEED;
                        end
                    end

                    S_INVERSE_SEED: begin
                        iteration <= 3'd0;
                        state <= S_INVERSE_CONSTANT;
                    end

                    S_INVERSE_CONSTANT: begin
                        state <= S_INVERSE_ERROR;
                    end

                    S_INVERSE_ERROR: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_SCRATCH;
                        mac_b_index <= 5'd1;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b1;
                        mac_base <= BASE_HOLD;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_INVERSE_ERROR_EXTRACT;
                    end

                    S_INVERSE_ERROR_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd15;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd2;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        state <= S_INVERSE_UPDATE;
                    end

                    S_INVERSE_UPDATE: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd1;
                        mac_b_code <= OPERAND_SCRATCH;
                        mac_b_index <= 5'd2;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_INVERSE_UPDATE_EXTRACT;
                    end

                    S_INVERSE_UPDATE_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd16;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd1;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        iteration <= iteration + 3'd1;
                        order <= 2'd0;
                        if (iteration != 3'd2) begin
                            state <= S_INVERSE_CONSTANT;
                        end else if (fraction_pass) begin
                            state <= S_FRACTION_NUMERATOR;
                        end else if (headroom_pass) begin
                            state <= S_HEADROOM_PRODUCT;
                        end else begin
                            state <= S_INVERSE_STORE;
                        end
                    end

                    S_INVERSE_STORE: begin
                        port0_select <= 1'b1;
                        port0_address <= RECIPROCAL_BASE + {4'd0, row};
                        write_remaining <= 2'd0;
                        write_source <= SOURCE_COLUMN;
                        column <= column + 5'd1;
                        state <= S_FACTOR_ENTRY;
                    end

                    // back substitution in the augmented column
                    S_BACK_ROW: begin
                        row <= row - 5'd1;
                        port1_select <= 1'b1;
                        port1_address <= RECIPROCAL_BASE + {4'd0, row - 5'd1};
                        read_remaining <= 2'd0;
                        token_kind[0] <= TOKEN_COLUMN_A;
                        wait_count <= 4'd3;
                        state <= S_BACK_LOAD;
                    end

                    S_BACK_LOAD: begin
                        port1_select <= 1'b1;
                        port1_address <= entry_address_shared;
                        read_remaining <= 2'd2;
                        token_kind[0] <= TOKEN_LOAD;
                        wait_count <= 4'd5;
                        state <= S_BACK_COPY;
                    end

                    S_BACK_COPY: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_ZERO;
                        mac_b_code <= OPERAND_ZERO;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_HOLD;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        column <= row + 5'd1;
                        state <= S_BACK_TERM;
                    end

                    S_BACK_TERM: begin
                        if (column == unknowns) begin
                            extract_issue <= 1'b1;
                            extract_from_hold <= 1'b0;
                            extract_normalize <= 1'b1;
                            extract_even <= 1'b0;
                            extract_real <= 1'b0;
                            extract_shift_min <= root_floor;
                            extract_dest <= DEST_SCRATCH;
                            extract_index <= 4'd0;
                            extract_record <= RECORD_ROOT;
                            wait_count <= 4'd5;
                            state <= S_BACK_SOLVE;
                        end else begin
                            port1_select <= 1'b1;
                            port1_address <= entry_address_shared;
                            read_remaining <= 2'd2;
                            token_kind[0] <= TOKEN_LOAD;
                            wait_count <= 4'd5;
                            state <= S_BACK_WEIGHT;
                        end
                    end

                    S_BACK_WEIGHT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b1;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd16;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        state <= S_BACK_VALUE_LOAD;
                    end

                    S_BACK_VALUE_LOAD: begin
                        port1_select <= 1'b1;
                        port1_address <= entry_address_shared;
                        read_remaining <= 2'd2;
                        token_kind[0] <= TOKEN_LOAD;
                        wait_count <= 4'd5;
                        state <= S_BACK_VALUE;
                    end

                    S_BACK_VALUE: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b1;
                        extract_normalize <= 1'b1;
                        extract_even <= 1'b0;
                        extract_real <= 1'b0;
                        extract_shift_min <= 5'd16;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd1;
                        extract_record <= RECORD_SIXTEEN;
                        wait_count <= 4'd5;
                        state <= S_BACK_PRODUCT;
                    end

                    S_BACK_PRODUCT: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_SCRATCH;
                        mac_b_index <= 5'd1;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b1;
                        mac_base <= BASE_ACCUMULATOR;
                        mac_shift_select <= SHIFT_DERIVED;
                        wait_count <= 4'd6;
                        column <= column + 5'd1;
                        state <= S_BACK_TERM;
                    end

                    S_BACK_SOLVE: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_ROOT_A;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_DERIVED;
                        wait_count <= 4'd6;
                        state <= S_BACK_STORE;
                    end

                    S_BACK_STORE: begin
                        port0_select <= 1'b1;
                        port0_address <= entry_address_shared;
                        write_remaining <= 2'd2;
                        write_word <= 2'd0;
                        write_source <= SOURCE_ACCUMULATOR;
                        wait_count <= 4'd2;
                        if (row == 5'd0) begin
                            state <= S_OUTPUT_ROW;
                        end else begin
                            state <= S_BACK_ROW;
                        end
                    end

                    // coefficients in output scale
                    S_OUTPUT_ROW: begin
                        port1_select <= 1'b1;
                        port1_address <= EQUILIBRATION_BASE + {4'd0, row};
                        read_remaining <= 2'd0;
                        token_kind[0] <= TOKEN_COLUMN_A;
                        wait_count <= 4'd3;
                        state <= S_OUTPUT_LOAD;
                    end

                    S_OUTPUT_LOAD: begin
                        port1_select <= 1'b1;
                        port1_address <= entry_address_shared;
                        read_remaining <= 2'd2;
                        token_kind[0] <= TOKEN_LOAD;
                        wait_count <= 4'd5;
                        state <= S_OUTPUT_VALUE;
                    end

                    S_OUTPUT_VALUE: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b1;
                        extract_normalize <= 1'b1;
                        extract_even <= 1'b0;
                        extract_real <= 1'b0;
                        extract_shift_min <= 5'd0;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_SUM_SET;
                        wait_count <= 4'd5;
                        state <= S_OUTPUT_ROOT;
                    end

                    S_OUTPUT_ROOT: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_ROOT_A;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_OUTPUT_ROOT_EXTRACT;
                    end

                    S_OUTPUT_ROOT_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b1;
                        extract_even <= 1'b0;
                        extract_real <= 1'b0;
                        extract_shift_min <= 5'd0;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_SUM_ADD;
                        wait_count <= 4'd5;
                        state <= S_OUTPUT_GAIN;
                    end

                    S_OUTPUT_GAIN: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_GAIN;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_OUTPUT_WORD;
                    end

                    S_OUTPUT_WORD: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= clamp_shift((problem ? 9'sd49 : 9'sd52) - $signed({2'b00, shift_sum}) - $signed({3'b000, target_exponent}) + $signed({3'b000, exponent_a}));
                        extract_dest <= DEST_BASIS;
                        extract_index <= row[3:0];
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        if (row + 5'd1 == unknowns) begin
                            pass <= 1'b0;
                            state <= S_PASS_START;
                        end else begin
                            row <= row + 5'd1;
                            state <= S_OUTPUT_ROW;
                        end
                    end

                    // result check pass, then write pass
                    S_PASS_START: begin
                        row <= 5'd0;
                        tap <= 2'd0;
                        bin <= 6'd0;
                        if (problem) begin
                            state <= S_TABLE_CONSTANT;
                            order <= 2'd2;
                        end else begin
                            state <= pass ? S_LINEAR_WRITE : S_LINEAR_ENERGY;
                        end
                    end

                    S_LINEAR_ENERGY: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_BASIS_WORD;
                        mac_a_index <= row;
                        mac_b_code <= OPERAND_BASIS_WORD;
                        mac_b_index <= row;
                        mac_conjugate <= 1'b1;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_HOLD;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_ENERGY_HOLD;
                    end

                    // the magnitude stages take the gain sum once S_PASS_CHECK is entered, so its level is ready
                    // three cycles later
                    S_ENERGY_HOLD: begin
                        if (problem) begin
                            bin <= bin + 6'd1;
                            order <= 2'd2;
                            if (bin == 6'd63) begin
                                tap <= tap + 2'd1;
                            end
                            if (bin == 6'd63 && tap == 2'd3) begin
                                wait_count <= 4'd3;
                                state <= S_PASS_CHECK;
                            end else begin
                                state <= S_TABLE_CONSTANT;
                            end
                        end else begin
                            row <= row + 5'd1;
                            if (row + 5'd1 == unknowns) begin
                                wait_count <= 4'd3;
                                state <= S_PASS_CHECK;
                            end else begin
                                state <= S_LINEAR_ENERGY;
                            end
                        end
                    end

                    S_LINEAR_WRITE: begin
                        fir_coef_write <= 1'b1;
                        row <= row + 5'd1;
                        if (row + 5'd1 == unknowns) begin
                            state <= S_SWAP;
                        end
                    end

                    S_TABLE_CONSTANT: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_BASIS;
                        mac_a_index <= {1'b0, tap, order};
                        mac_b_code <= OPERAND_HALF_SCALE;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd0;
                        state <= S_TABLE_STEP;
                    end

                    S_TABLE_STEP: begin
                        mac_issue <= 1'b1;
                        if (order == 2'd2) begin
                            mac_a_code <= OPERAND_BASIS;
                            mac_a_index <= {1'b0, tap, 2'd3};
                        end else begin
                            mac_a_code <= OPERAND_SCRATCH;
                            mac_a_index <= 5'd0;
                        end
                        mac_b_code <= OPERAND_BIN;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ACCUMULATOR;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_TABLE_EXTRACT;
                    end

                    S_TABLE_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd15;
                        extract_dest <= DEST_SCRATCH;
                        extract_index <= 4'd0;
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        order <= order - 2'd1;
                        if (order == 2'd0) begin
                            state <= pass ? S_TABLE_WRITE : S_TABLE_ENERGY;
                        end else begin
                            state <= S_TABLE_CONSTANT;
                        end
                    end

                    S_TABLE_ENERGY: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_SCRATCH_WORD;
                        mac_a_index <= 5'd0;
                        mac_b_code <= OPERAND_SCRATCH_WORD;
                        mac_b_index <= 5'd0;
                        mac_conjugate <= 1'b1;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_HOLD;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_ENERGY_HOLD;
                    end

                    S_TABLE_WRITE: begin
                        pd_table_write <= 1'b1;
                        bin <= bin + 6'd1;
                        order <= 2'd2;
                        if (bin == 6'd63) begin
                            tap <= tap + 2'd1;
                        end
                        state <= (bin == 6'd63 && tap == 2'd3) ? S_SWAP : S_TABLE_CONSTANT;
                    end

                    S_PASS_CHECK: begin
                        refuse_flags <= (energy_bad ? FLAG_ENERGY : 6'd0) | (reference_bad ? FLAG_REFERENCE : 6'd0);
                        if (reference_bad || energy_bad) begin
                            state <= S_REFUSE;
                        end else if (above_unity) begin
                            headroom_pass <= 1'b1;
                            row <= 5'd0;
                            state <= S_INVERSE_SEED;
                        end else begin
                            pass <= 1'b1;
                            state <= S_PASS_START;
                        end
                    end

                    // headroom scale, every coefficient times 2^14 / level
                    S_HEADROOM_PRODUCT: begin
                        mac_issue <= 1'b1;
                        mac_a_code <= OPERAND_BASIS;
                        mac_a_index <= row;
                        mac_b_code <= OPERAND_SCRATCH;
                        mac_b_index <= 5'd1;
                        mac_conjugate <= 1'b0;
                        mac_subtract <= 1'b0;
                        mac_base <= BASE_ZERO;
                        mac_shift_select <= SHIFT_IMMEDIATE;
                        mac_shift <= 5'd0;
                        wait_count <= 4'd6;
                        state <= S_HEADROOM_EXTRACT;
                    end

                    S_HEADROOM_EXTRACT: begin
                        extract_issue <= 1'b1;
                        extract_from_hold <= 1'b0;
                        extract_normalize <= 1'b0;
                        extract_real <= 1'b0;
                        extract_fixed_shift <= 6'd16;
                        extract_dest <= DEST_BASIS;
                        extract_index <= row[3:0];
                        extract_record <= RECORD_NONE;
                        wait_count <= 4'd5;
                        if (row + 5'd1 == unknowns) begin
                            headroom_pass <= 1'b0;
                            pass <= 1'b1;
                            state <= S_PASS_START;
                        end else begin
                            row <= row + 5'd1;
                            state <= S_HEADROOM_PRODUCT;
                        end
                    end

                    // coefficient swap
                    S_SWAP: begin
                        if (problem ? pd_swap_enable : fir_swap_enable) begin
                            fir_swap_request <= ~problem;
                            pd_swap_request <= problem;
                            state <= S_SWAP_WAIT;
                        end else begin
                            state <= S_FINISH;
                        end
                    end

                    S_SWAP_WAIT: begin
                        if (problem ? pd_swap_done : fir_swap_done) begin
                            solver_count_increment <= 1'b1;
                            state <= S_FINISH;
                        end
                    end

                    S_REFUSE: begin
                        solver_flag_set <= refuse_flags;
                        wait_count <= 4'd12;
                        state <= S_FINISH;
                    end

                    S_FINISH: begin
                        if (adapt_run) begin
                            second_capture <= 1'b0;
                            state <= S_CAPTURE;
                        end else begin
                            state <= S_IDLE;
                        end
                    end

                    default: state <= S_IDLE;
                endcase
            end

            // streamed mac operations
            if (capture_token[1] == CAPTURE_POWER) begin
                mac_issue <= 1'b1;
                mac_a_code <= OPERAND_CAPTURE_LIVE;
                mac_b_code <= OPERAND_CAPTURE_LIVE;
                mac_conjugate <= 1'b1;
                mac_subtract <= 1'b0;
                mac_base <= capture_first[1] ? BASE_ZERO : BASE_ACCUMULATOR;
                mac_shift_select <= SHIFT_IMMEDIATE;
                mac_shift <= 5'd0;
            end
            if (capture_token[1] == CAPTURE_LAG_FEEDBACK) begin
                mac_issue <= 1'b1;
                mac_a_code <= OPERAND_CAPTURE_HELD;
                mac_b_code <= OPERAND_CAPTURE_LIVE;
                mac_conjugate <= 1'b1;
                mac_subtract <= 1'b0;
                mac_base <= capture_first[1] ? BASE_ZERO : BASE_ACCUMULATOR;
                mac_shift_select <= SHIFT_IMMEDIATE;
                mac_shift <= 5'd0;
            end
            if (capture_token[1] == CAPTURE_RESAMPLE) begin
                mac_issue <= 1'b1;
                mac_a_code <= OPERAND_CAPTURE_LIVE;
                mac_b_code <= OPERAND_RESAMPLE;
                mac_b_index <= {2'd0, capture_tap[1]};
                mac_conjugate <= 1'b0;
                mac_subtract <= 1'b0;
                mac_base <= capture_first[1] ? BASE_ZERO : BASE_ACCUMULATOR;
                mac_shift_select <= SHIFT_IMMEDIATE;
                mac_shift <= 5'd0;
            end
        end
    end

    // working registers
    // each of these loads only on an enable of its own and holds through most of a solve, so they stay on the
    // free-running clock, where synthesis gates them by those enables
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sample <= 10'd0;
            best_lag <= 4'sd0;
            best_metric <= 42'd0;
            metric <= 42'd0;
            metric_larger <= 41'd0;
            metric_smaller <= 41'd0;
            resample_tap[0] <= 18'd0;
            resample_tap[1] <= 18'd0;
            resample_tap[2] <= 18'd0;
            resample_tap[3] <= 18'd0;
            resample_tap[4] <= 18'd0;
            target <= 36'd0;
            sample_word <= 32'd0;
            target_word <= 32'd0;
            held_transmitted <= 32'd0;
            gain <= 18'd0;
            root_a <= 18'd0;
            exponent_a <= 6'd0;
            root_b <= 18'd0;
            exponent_b <= 6'd0;
            reference_sum_i <= 20'd0;
            reference_sum_q <= 20'd0;
            column_word <= 32'd0;
            solver_fraction <= 16'd0;
            capture_read_addr <= 10'd0;
            fir_coef_write_index <= 4'd0;
            fir_coef_write_data <= 32'd0;
            pd_table_write_address <= 8'd0;
            pd_table_write_data <= 32'd0;
        end else begin
            // matrix reads
            if (token_kind[2] == TOKEN_COLUMN_A) begin
                root_a <= read_data1[17:0];
                exponent_a <= read_data1[31:26];
            end
            if (token_kind[2] == TOKEN_COLUMN_B) begin
                root_b <= read_data1[17:0];
                exponent_b <= read_data1[31:26];
            end

            // extract results
            if (result_valid) begin
                case (result_dest)
                    DEST_GAIN: gain <= extract_result[35:18];
                    DEST_SAMPLE: sample_word <= {saturate_sample(extract_result[35:18]), saturate_sample(extract_result[17:0])};
                    default: ;
                endcase
            end

            // capture reads
            if (capture_token[2] == CAPTURE_LAG_TRANSMITTED) begin
                held_transmitted <= capture_read_data;
            end
            if (capture_token[2] == CAPTURE_TARGET) begin
                target_word <= capture_read_data;
            end

            // sequencer steps
            if (sequencer_step) begin
                case (state)
                    S_CAPTURE_WAIT: begin
                        if (capture_done && !capture_bad) begin
                            sample <= second_capture ? 10'd4 : 10'd0;
                        end
                    end

                    S_POWER: begin
                        capture_read_addr <= {1'b1, sample[8:0]};
                        sample <= sample + 10'd1;
                    end

                    S_POWER_CHECK: begin
                        if (!power_low) begin
                            sample <= 10'd4;
                        end
                    end

                    S_LAG: begin
                        if (column[0] == 1'b0) begin
                            capture_read_addr <= {1'b0, sample[8:0]};
                        end else begin
                            capture_read_addr <= {1'b1, sample[8:0] + {{5{lag[3]}}, lag}};
                            sample <= sample + 10'd1;
                        end
                    end

                    S_LAG_METRIC: begin
                        if (fraction_pass) begin
                            sample <= 10'd4;
                        end
                    end

                    S_FRACTION_CLAMP: begin
                        if ($signed(scratch[0][35:18]) > 18'sd32767) begin
                            solver_fraction <= 16'h7fff;
                        end else if ($signed(scratch[0][35:18]) < -18'sd32767) begin
                            solver_fraction <= 16'h8001;
                        end else begin
                            solver_fraction <= scratch[0][33:18];
                        end
                    end

                    S_TAP_STORE: begin
                        resample_tap[row[2:0]] <= scratch[0][35:18];
                        if (row == 5'd4) begin
                            sample <= 10'd2;
                        end
                    end

                    S_LAG_ORDER: begin
                        metric_larger <= (absolute_i > absolute_q) ? absolute_i : absolute_q;
                        metric_smaller <= (absolute_i > absolute_q) ? absolute_q : absolute_i;
                    end

                    S_LAG_SUM: begin
                        metric <= {1'b0, metric_larger} + {3'b000, metric_smaller[40:2]} + {4'b0000, metric_smaller[40:3]};
                    end

                    S_LAG_COMPARE: begin
                        if (lag == -4'sd4 || metric > best_metric) begin
                            best_metric <= metric;
                            best_lag <= lag;
                        end
                        if (lag != 4'sd4) begin
                            sample <= 10'd4;
                        end
                    end

                    S_LAG_DONE: begin
                        solver_fraction <= 16'd0;
                    end

                    S_BUILD_SAMPLE: begin
                        capture_read_addr <= {1'b1, sample[8:0] - 9'd2 + {4'd0, inner}};
                    end

                    S_BUILD_TARGET: begin
                        capture_read_addr <= {1'b0, sample[8:0] - {7'd0, lookahead}};
                    end

                    S_BUILD_BASIS: begin
                        target[35:18] <= {{3{target_word[31]}}, target_word[31:17]};
                        target[17:0] <= {{3{target_word[15]}}, target_word[15:1]};
                    end

                    S_BUILD_NEXT: begin
                        sample <= sample + 10'd1;
                    end

                    S_ROOT_STORE: begin
                        column_word <= {column_exponent, 8'd0, scratch[1][35:18]};
                    end

                    S_INVERSE_STORE: begin
                        column_word <= {column_exponent, 8'd0, scratch[1][35:18]};
                    end

                    // gain sum over every tap, or over bin 0 of every memory tap
                    S_PASS_START: begin
                        reference_sum_i <= 20'd0;
                        reference_sum_q <= 20'd0;
                    end

                    S_ENERGY_HOLD: begin
                        if (!problem || bin == 6'd0) begin
                            reference_sum_i <= reference_sum_i + {{2{magnitude_i[17]}}, magnitude_i};
                            reference_sum_q <= reference_sum_q + {{2{magnitude_q[17]}}, magnitude_q};
                        end
                    end

                    S_LINEAR_WRITE: begin
                        fir_coef_write_index <= row[3:0];
                        fir_coef_write_data <= {coefficient_i[15:0], coefficient_q[15:0]};
                    end

                    S_TABLE_WRITE: begin
                        pd_table_write_address <= {tap, bin};
                        pd_table_write_data <= {table_i[15:0], table_q[15:0]};
                    end

                    default: ;
                endcase
            end
        end
    end

    // basis and scratch words, and the held entry
    // a case arm that writes one of these under a further condition leaves synthesis no enable to find, so each is
    // written as a chain in which a sequencer step takes precedence over a matrix read or an extract result
    wire step_build_linear = sequencer_step && (state == S_BUILD_BASIS) && !problem;
    wire step_build_nonlinear = sequencer_step && (state == S_BUILD_SHIFT) && problem;
    wire scratch_result = result_valid && (result_dest == DEST_SCRATCH);

    integer word;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (word = 0; word < 16; word = word + 1) begin
                basis[word] <= 36'd0;
            end
        end else if (step_build_linear) begin
            for (word = 15; word > 0; word = word - 1) begin
                basis[word] <= basis[word - 1];
            end
            basis[0] <= {{2{sample_word[31]}}, sample_word[31:16], {2{sample_word[15]}}, sample_word[15:0]};
        end else if (step_build_nonlinear) begin
            for (word = 15; word > 3; word = word - 1) begin
                basis[word] <= basis[word - 4];
            end
            for (word = 0; word < 4; word = word + 1) begin
                basis[word] <= scratch[word];
            end
        end else if (result_valid && (result_dest == DEST_BASIS)) begin
            basis[result_index] <= extract_result;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            scratch[0] <= 36'd0;
            scratch[1] <= 36'd0;
            scratch[2] <= 36'd0;
            scratch[3] <= 36'd0;
        end else begin
            if (sequencer_step && (state == S_BUILD_BASIS) && problem) begin
                scratch[0] <= {sample_word[30:16], 3'd0, sample_word[14:0], 3'd0};
            end else if (sequencer_step && (state == S_PASS_CHECK)) begin
                scratch[0] <= {2'b00, level, 1'b0, 18'd0};
            end else if (scratch_result && (result_index[1:0] == 2'd0)) begin
                scratch[0] <= extract_result;
            end

            if (sequencer_step && (state == S_ROOT_SEED)) begin
                scratch[1] <= {18'd81920 - ((scratch[0][35:18] + {scratch[0][34:18], 1'b0}) >> 2), 18'd0};
            end else if (sequencer_step && (state == S_INVERSE_SEED)) begin
                scratch[1] <= {18'd98304 - scratch[0][35:18], 18'd0};
            end else if (scratch_result && (result_index[1:0] == 2'd1)) begin
                scratch[1] <= extract_result;
            end

            if (scratch_result && (result_index[1:0] == 2'd2)) begin
                scratch[2] <= extract_result;
            end
            if (scratch_result && (result_index[1:0] == 2'd3)) begin
                scratch[3] <= extract_result;
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            hold <= 80'd0;
        end else if (sequencer_step && (state == S_LAG_METRIC) && !fraction_pass) begin
            hold <= accumulator;
        end else if (sequencer_step && (state == S_ENERGY_HOLD)) begin
            hold <= accumulator;
        end else if (sequencer_step && (state == S_ROOT_CONSTANT)) begin
            hold <= {40'd6442450944, 40'd0};
        end else if (sequencer_step && (state == S_INVERSE_CONSTANT)) begin
            hold <= {40'd4294967296, 40'd0};
        end else if (sequencer_step && (state == S_SCALE_ENTRY) && (column == row)) begin
            hold <= {8'd1, held_diagonal_load, 40'd0};
        end else if (sequencer_step && (state == S_PASS_START)) begin
            hold <= 80'd0;
        end else if (token_kind[4] == TOKEN_LOAD) begin
            hold <= entry_live;
        end
    end

endmodule
