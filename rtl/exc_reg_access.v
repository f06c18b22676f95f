module exc_reg_access #(
    parameter FIR_TAPS = 8
) (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        command_valid,
    input  wire [7:0]  command_opcode,
    input  wire [15:0] command_register,
    input  wire [31:0] command_data,
    output reg         response_valid,
    output wire [63:0] response_data,

    input  wire        count_null_slots_increment,
    input  wire        count_discarded_increment,
    input  wire        count_truncated_increment,
    input  wire        count_register_packets_increment,
    input  wire        count_dropped_responses_increment,

    input  wire        solver_busy,
    input  wire        solver_problem,
    input  wire [5:0]  solver_flag_set,
    input  wire [7:0]  solver_lag,
    input  wire [15:0] solver_fraction,
    input  wire        solver_count_increment,
    input  wire        fir_active_bank,
    input  wire        pd_active_page,
    input  wire        pd_bypass,
    output reg  [3:0]  fir_tap_read_index,
    input  wire [31:0] fir_tap_read_data,
    input  wire        adc_overflow,
    input  wire        adc_underflow,

    output wire        adapt_run,
    output wire        fir_swap_enable,
    output wire        pd_swap_enable,
    output wire        single_select,
    output wire        spectral_invert,
    output reg         solve_request,
    output reg         restore_request,
    output reg  [8:0]  loop_delay,
    output reg  [31:0] feedback_power_min,
    output reg  [31:0] correlation_min,
    output reg  [31:0] pivot_min_linear,
    output reg  [31:0] pivot_min_nonlinear,
    output reg  [31:0] diagonal_load,
    output reg  [31:0] reference_min,
    output reg  [31:0] reference_max,
    output reg  [31:0] energy_max
);

    localparam OPCODE_WRITE = 8'h01;
    localparam OPCODE_READ = 8'h02;
    localparam OPCODE_NONE = 8'hFF;

    localparam RESULT_OK = 2'd0;
    localparam RESULT_BAD_OPCODE = 2'd1;
    localparam RESULT_NO_REGISTER = 2'd2;
    localparam RESULT_BUSY = 2'd3;

    localparam ID_VALUE = 32'h4352_4B01;
    localparam [4:0] TAP_COUNT = FIR_TAPS[4:0];

    // solver thresholds after reset
    localparam LOOP_DELAY_RESET = 9'd16;
    localparam FEEDBACK_POWER_MIN_RESET = 32'h0010_0000;
    localparam CORRELATION_MIN_RESET = 32'h0001_0000;
    localparam PIVOT_MIN_LINEAR_RESET = 32'h0010_0000;
    localparam PIVOT_MIN_NONLINEAR_RESET = 32'h0010_0000;
    localparam DIAGONAL_LOAD_RESET = 32'h0040_0000;
    localparam REFERENCE_MIN_RESET = 32'h0000_2000;
    localparam REFERENCE_MAX_RESET = 32'h0000_6000;
    localparam ENERGY_MAX_RESET = 32'h4000_0000;

    // read selections
    localparam SELECT_ECHO = 5'd0;
    localparam SELECT_ZERO = 5'd1;
    localparam SELECT_ID = 5'd2;
    localparam SELECT_CONTROL = 5'd3;
    localparam SELECT_STATUS = 5'd4;
    localparam SELECT_FLAGS = 5'd5;
    localparam SELECT_LOOP_DELAY = 5'd6;
    localparam SELECT_FEEDBACK_POWER_MIN = 5'd7;
    localparam SELECT_CORRELATION_MIN = 5'd8;
    localparam SELECT_PIVOT_MIN_LINEAR = 5'd9;
    localparam SELECT_PIVOT_MIN_NONLINEAR = 5'd10;
    localparam SELECT_DIAGONAL_LOAD = 5'd11;
    localparam SELECT_REFERENCE_MIN = 5'd12;
    localparam SELECT_REFERENCE_MAX = 5'd13;
    localparam SELECT_ENERGY_MAX = 5'd14;
    localparam SELECT_SOLVE_COUNT = 5'd15;
    localparam SELECT_NULL_SLOTS = 5'd16;
    localparam SELECT_DISCARDED = 5'd17;
    localparam SELECT_TRUNCATED = 5'd18;
    localparam SELECT_DROPPED_RESPONSES = 5'd19;
    localparam SELECT_REGISTER_PACKETS = 5'd20;
    localparam SELECT_FIR_TAP = 5'd21;

    reg  [4:0]  control;
    reg  [7:0]  flags;

    wire [31:0] solve_count;
    wire [31:0] count_null_slots;
    wire [31:0] count_discarded;
    wire [31:0] count_truncated;
    wire [31:0] count_dropped_responses;
    wire [31:0] count_register_packets;

    reg        request_valid;
    reg        request_delayed;
    reg [7:0]  request_opcode;
    reg [15:0] request_register;
    reg [1:0]  request_result;
    reg [4:0]  request_select;
    reg [31:0] request_data;
    reg [31:0] tap_data;
    reg [31:0] response_value;

    // command decode
    reg [4:0] register_select;
    reg       register_readable;
    reg       register_writable;
    reg [4:0] decoded_select;
    reg [1:0] decoded_result;
    reg [31:0] selected_value;

    wire is_write;
    wire is_read;
    wire write_accept;
    wire start_refused;
    wire write_control;
    wire write_command;
    wire write_flags;
    wire write_loop_delay;
    wire write_feedback_power_min;
    wire write_correlation_min;
    wire write_pivot_min_linear;
    wire write_pivot_min_nonlinear;
    wire write_diagonal_load;
    wire write_reference_min;
    wire write_reference_max;
    wire write_energy_max;
    wire [7:0] flag_set;

    assign is_write = (command_opcode == OPCODE_WRITE);
    assign is_read = (command_opcode == OPCODE_READ);

    always @(*) begin
        register_select = SELECT_ZERO;
        register_readable = 1'b1;
        register_writable = 1'b0;
        case (command_register)
            16'h0000: register_select = SELECT_ID;
            16'h0001: begin
                register_select = SELECT_CONTROL;
                register_writable = 1'b1;
            end
            16'h0002: begin
                register_readable = 1'b0;
                register_writable = 1'b1;
            end
            16'h0003: register_select = SELECT_STATUS;
            16'h0004: begin
                register_select = SELECT_FLAGS;
                register_writable = 1'b1;
            end
            16'h0005: begin
                register_select = SELECT_LOOP_DELAY;
                register_writable = 1'b1;
            end
            16'h0006: begin
                register_select = SELECT_FEEDBACK_POWER_MIN;
                register_writable = 1'b1;
            end
            16'h0007: begin
                register_select = SELECT_CORRELATION_MIN;
                register_writable = 1'b1;
            end
            16'h0008: begin
                register_select = SELECT_PIVOT_MIN_LINEAR;
                register_writable = 1'b1;
            end
            16'h0009: begin
                register_select = SELECT_PIVOT_MIN_NONLINEAR;
                register_writable = 1'b1;
            end
            16'h000A: begin
                register_select = SELECT_DIAGONAL_LOAD;
                register_writable = 1'b1;
            end
            16'h000B: begin
                register_select = SELECT_REFERENCE_MIN;
                register_writable = 1'b1;
            end
            16'h000C: begin
                register_select = SELECT_REFERENCE_MAX;
                register_writable = 1'b1;
            end
            16'h000D: begin
                register_select = SELECT_ENERGY_MAX;
                register_writable = 1'b1;
            end
            16'h000E: register_select = SELECT_SOLVE_COUNT;
            16'h0010: register_select = SELECT_NULL_SLOTS;
            16'h0011: register_select = SELECT_DISCARDED;
            16'h0012: register_select = SELECT_TRUNCATED;
            16'h0013: register_select = SELECT_DROPPED_RESPONSES;
            16'h0014: register_select = SELECT_REGISTER_PACKETS;
            default: begin
                if ((command_register[15:4] == 12'h002) & ({1'b0, command_register[3:0]} < TAP_COUNT))
                    register_select = SELECT_FIR_TAP;
                else
                    register_readable = 1'b0;
            end
        endcase
    end

    // a start while the solver runs refuses the whole command write, and a restore overrides a start
    assign start_refused = (command_register == 16'h0002) & command_data[0] & solver_busy;

    always @(*) begin
        decoded_select = SELECT_ECHO;
        decoded_result = RESULT_OK;
        if (is_read) begin
            if (register_readable)
                decoded_select = register_select;
            else begin
                decoded_select = SELECT_ZERO;
                decoded_result = RESULT_NO_REGISTER;
            end
        end else if (is_write) begin
            if (!register_writable)
                decoded_result = RESULT_NO_REGISTER;
            else if (start_refused)
                decoded_result = RESULT_BUSY;
        end else begin
            decoded_result = RESULT_BAD_OPCODE;
        end
    end

    // register writes
    assign write_accept = command_valid & is_write & ~start_refused;
    assign write_control = write_accept & (command_register == 16'h0001);
    assign write_command = write_accept & (command_register == 16'h0002);
    assign write_flags = write_accept & (command_register == 16'h0004);
    assign write_loop_delay = write_accept & (command_register == 16'h0005);
    assign write_feedback_power_min = write_accept & (command_register == 16'h0006);
    assign write_correlation_min = write_accept & (command_register == 16'h0007);
    assign write_pivot_min_linear = write_accept & (command_register == 16'h0008);
    assign write_pivot_min_nonlinear = write_accept & (command_register == 16'h0009);
    assign write_diagonal_load = write_accept & (command_register == 16'h000A);
    assign write_reference_min = write_accept & (command_register == 16'h000B);
    assign write_reference_max = write_accept & (command_register == 16'h000C);
    assign write_energy_max = write_accept & (command_register == 16'h000D);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            control <= 5'd0;
            loop_delay <= LOOP_DELAY_RESET;
            feedback_power_min <= FEEDBACK_POWER_MIN_RESET;
            correlation_min <= CORRELATION_MIN_RESET;
            pivot_min_linear <= PIVOT_MIN_LINEAR_RESET;
            pivot_min_nonlinear <= PIVOT_MIN_NONLINEAR_RESET;
            diagonal_load <= DIAGONAL_LOAD_RESET;
            reference_min <= REFERENCE_MIN_RESET;
            reference_max <= REFERENCE_MAX_RESET;
            energy_max <= ENERGY_MAX_RESET;
            solve_request <= 1'b0;
            restore_request <= 1'b0;
        end else begin
            solve_request <= write_command & command_data[0] & ~command_data[1];
            restore_request <= write_command & command_data[1];
            if (write_control)
                control <= command_data[4:0];
            if (write_loop_delay)
                loop_delay <= command_data[8:0];
            if (write_feedback_power_min)
                feedback_power_min <= command_data;
            if (write_correlation_min)
                correlation_min <= command_data;
            if (write_pivot_min_linear)
                pivot_min_linear <= command_data;
            if (write_pivot_min_nonlinear)
                pivot_min_nonlinear <= command_data;
            if (write_diagonal_load)
                diagonal_load <= command_data;
            if (write_reference_min)
                reference_min <= command_data;
            if (write_reference_max)
                reference_max <= command_data;
            if (write_energy_max)
                energy_max <= command_data;
        end
    end

    assign adapt_run = control[0];
    assign fir_swap_enable = control[1];
    assign pd_swap_enable = control[2];
    assign single_select = control[3];
    assign spectral_invert = control[4];

    // flags, a set pulse wins over a clear in the same cycle
    assign flag_set = {solver_flag_set, adc_underflow, adc_overflow};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            flags <= 8'd0;
        else if (write_flags)
            flags <= (flags & ~command_data[7:0]) | flag_set;
        else
            flags <= flags | flag_set;
    end

    // saturating counters
    exc_reg_access_counter u_solve_count (
        .clock     (clock),
        .reset_n   (reset_n),
        .increment (solver_count_increment),
        .value     (solve_count)
    );

    exc_reg_access_counter u_count_null_slots (
        .clock     (clock),
        .reset_n   (reset_n),
        .increment (count_null_slots_increment),
        .value     (count_null_slots)
    );

    exc_reg_access_counter u_count_discarded (
        .clock     (clock),
        .reset_n   (reset_n),
        .increment (count_discarded_increment),
        .value     (count_discarded)
    );

    exc_reg_access_counter u_count_truncated (
        .clock     (clock),
        .reset_n   (reset_n),
        .increment (count_truncated_increment),
        .value     (count_truncated)
    );

    exc_reg_access_counter u_count_dropped_responses (
        .clock     (clock),
        .reset_n   (reset_n),
        .increment (count_dropped_responses_increment),
        .value     (count_dropped_responses)
    );

    exc_reg_access_counter u_count_register_packets (
        .clock     (clock),
        .reset_n   (reset_n),
        .increment (count_register_packets_increment),
        .value     (count_register_packets)
    );

    // response pipeline
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
            request_delayed <= 1'b0;
            request_opcode <= 8'd0;
            request_register <= 16'd0;
            request_result <= 2'd0;
            request_select <= SELECT_ECHO;
            request_data <= 32'd0;
            fir_tap_read_index <= 4'd0;
            tap_data <= 32'd0;
            response_valid <= 1'b0;
            response_value <= 32'd0;
        end else begin
            request_valid <= command_valid & (command_opcode != OPCODE_NONE);
            request_delayed <= request_valid;
            response_valid <= request_delayed;
            if (command_valid) begin
                request_opcode <= command_opcode;
                request_register <= command_register;
                request_result <= decoded_result;
                request_select <= decoded_select;
                request_data <= command_data;
                fir_tap_read_index <= command_register[3:0];
            end
            if (request_valid)
                tap_data <= fir_tap_read_data;
            if (request_delayed)
                response_value <= selected_value;
        end
    end

    always @(*) begin
        case (request_select)
            SELECT_ECHO:                selected_value = request_data;
            SELECT_ID:                  selected_value = ID_VALUE;
            SELECT_CONTROL:             selected_value = {27'd0, control};
            SELECT_STATUS:              selected_value = {solver_fraction, solver_lag, 3'd0, pd_bypass, pd_active_page, fir_active_bank, solver_problem, solver_busy};
            SELECT_FLAGS:               selected_value = {24'd0, flags};
            SELECT_LOOP_DELAY:          selected_value = {23'd0, loop_delay};
            SELECT_FEEDBACK_POWER_MIN:  selected_value = feedback_power_min;
            SELECT_CORRELATION_MIN:     selected_value = correlation_min;
            SELECT_PIVOT_MIN_LINEAR:    selected_value = pivot_min_linear;
            SELECT_PIVOT_MIN_NONLINEAR: selected_value = pivot_min_nonlinear;
            SELECT_DIAGONAL_LOAD:       selected_value = diagonal_load;
            SELECT_REFERENCE_MIN:       selected_value = reference_min;
            SELECT_REFERENCE_MAX:       selected_value = reference_max;
            SELECT_ENERGY_MAX:          selected_value = energy_max;
            SELECT_SOLVE_COUNT:         selected_value = solve_count;
            SELECT_NULL_SLOTS:          selected_value = count_null_slots;
            SELECT_DISCARDED:           selected_value = count_discarded;
            SELECT_TRUNCATED:           selected_value = count_truncated;
            SELECT_DROPPED_RESPONSES:   selected_value = count_dropped_responses;
            SELECT_REGISTER_PACKETS:    selected_value = count_register_packets;
            SELECT_FIR_TAP:             selected_value = tap_data;
            default:                    selected_value = 32'd0;
        endcase
    end

    assign response_data = {request_opcode, request_register, 6'd0, request_result, response_value};

endmodule
