`timescale 1ns / 1ps

module registers_tb #(
    parameter FIR_TAPS = 6
);

    localparam OPCODE_WRITE = 8'h01;
    localparam OPCODE_READ = 8'h02;
    localparam OPCODE_NONE = 8'hFF;

    localparam RESULT_DONE = 8'h00;
    localparam RESULT_BAD_OPCODE = 8'h01;
    localparam RESULT_NO_REGISTER = 8'h02;
    localparam RESULT_BUSY = 8'h03;

    localparam ACCESS_NONE = 0;
    localparam ACCESS_RO = 1;
    localparam ACCESS_RW = 2;
    localparam ACCESS_WO = 3;
    localparam ACCESS_RW1C = 4;

    localparam ID_VALUE = 32'h4352_4B01;
    localparam STATUS_FIELDS = 32'hFFFF_FF1F;
    localparam RESPONSE_LIMIT = 16;
    localparam COMMAND_SPACING = 8;
    localparam QUEUE_DEPTH = 64;
    localparam DETAIL_LIMIT = 100;

    reg clock;
    reg reset_n;
    integer cycle;

    initial begin
        clock = 1'b0;
        forever #5 clock = ~clock;
    end

    always @(posedge clock) begin
        cycle <= cycle + 1;
    end

    // command port
    reg         command_valid;
    reg  [7:0]  command_opcode;
    reg  [15:0] command_register;
    reg  [31:0] command_data;
    wire        response_valid;
    wire [63:0] response_data;

    // units around the register file
    reg         count_null_slots_increment;
    reg         count_discarded_increment;
    reg         count_truncated_increment;
    reg         count_register_packets_increment;
    reg         count_dropped_responses_increment;
    reg         solver_busy;
    reg         solver_problem;
    reg  [5:0]  solver_flag_set;
    reg  [7:0]  solver_lag;
    reg  [15:0] solver_fraction;
    reg         solver_count_increment;
    reg         fir_active_bank;
    reg         pd_active_page;
    reg         pd_bypass;
    wire [3:0]  fir_tap_read_index;
    wire [31:0] fir_tap_read_data;
    reg         adc_overflow;
    reg         adc_underflow;
    reg  [31:0] fir_tap [0:15];

    assign fir_tap_read_data = fir_tap[fir_tap_read_index];

    // configuration towards the core
    wire        adapt_run;
    wire        fir_swap_enable;
    wire        pd_swap_enable;
    wire        single_select;
    wire        spectral_invert;
    wire        solve_request;
    wire        restore_request;
    wire [8:0]  loop_delay;
    wire [31:0] feedback_power_min;
    wire [31:0] correlation_min;
    wire [31:0] pivot_min_linear;
    wire [31:0] pivot_min_nonlinear;
    wire [31:0] diagonal_load;
    wire [31:0] reference_min;
    wire [31:0] reference_max;
    wire [31:0] energy_max;

    exc_reg_access #(
        .FIR_TAPS (FIR_TAPS)
    ) dut (
        .clock                             (clock),
        .reset_n                           (reset_n),
        .command_valid                     (command_valid),
        .command_opcode                    (command_opcode),
        .command_register                  (command_register),
        .command_data                      (command_data),
        .response_valid                    (response_valid),
        .response_data                     (response_data),
        .count_null_slots_increment        (count_null_slots_increment),
        .count_discarded_increment         (count_discarded_increment),
        .count_truncated_increment         (count_truncated_increment),
        .count_register_packets_increment  (count_register_packets_increment),
        .count_dropped_responses_increment (count_dropped_responses_increment),
        .solver_busy                       (solver_busy),
        .solver_problem                    (solver_problem),
        .solver_flag_set                   (solver_flag_set),
        .solver_lag                        (solver_lag),
        .solver_fraction                   (solver_fraction),
        .solver_count_increment            (solver_count_increment),
        .fir_active_bank                   (fir_active_bank),
        .pd_active_page                    (pd_active_page),
        .pd_bypass                         (pd_bypass),
        .fir_tap_read_index                (fir_tap_read_index),
        .fir_tap_read_data                 (fir_tap_read_data),
        .adc_overflow                      (adc_overflow),
        .adc_underflow                     (adc_underflow),
        .adapt_run                         (adapt_run),
        .fir_swap_enable                   (fir_swap_enable),
        .pd_swap_enable                    (pd_swap_enable),
        .single_select                     (single_select),
        .spectral_invert                   (spectral_invert),
        .solve_request                     (solve_request),
        .restore_request                   (restore_request),
        .loop_delay                        (loop_delay),
        .feedback_power_min                (feedback_power_min),
        .correlation_min                   (correlation_min),
        .pivot_min_linear                  (pivot_min_linear),
        .pivot_min_nonlinear               (pivot_min_nonlinear),
        .diagonal_load                     (diagonal_load),
        .reference_min                     (reference_min),
        .reference_max                     (reference_max),
        .energy_max                        (energy_max)
    );

    // register map (interface specification, Register map)
    integer    map_access [0:31];
    string     map_name [0:31];
    reg [31:0] map_reset [0:31];

    // bits outside a register's fields read 0 and ignore writes
    reg [31:0] map_fields [0:31];

    task automatic map_entry(input [4:0] number, input string name, input integer access, input [31:0] reset_value,
            input [31:0] fields);
        begin
            map_name[number] = name;
            map_access[number] = access;
            map_reset[number] = reset_value;
            map_fields[number] = fields;
        end
    endtask

    task automatic define_map;
        integer number;
        begin
            for (number = 0; number < 32; number = number + 1)
                map_entry(number, "", ACCESS_NONE, 32'h0000_0000, 32'h0000_0000);
            map_entry(5'h00, "ID", ACCESS_RO, ID_VALUE, 32'hFFFF_FFFF);
            map_entry(5'h01, "CONTROL", ACCESS_RW, 32'h0000_0000, 32'h0000_001F);
            map_entry(5'h02, "COMMAND", ACCESS_WO, 32'h0000_0000, 32'h0000_0003);
            map_entry(5'h03, "STATUS", ACCESS_RO, 32'h0000_0010, STATUS_FIELDS);
            map_entry(5'h04, "FLAGS", ACCESS_RW1C, 32'h0000_0000, 32'h0000_00FF);
            map_entry(5'h05, "LOOP_DELAY", ACCESS_RW, 32'h0000_0010, 32'h0000_01FF);
            map_entry(5'h06, "FEEDBACK_POWER_MIN", ACCESS_RW, 32'h0010_0000, 32'hFFFF_FFFF);
            map_entry(5'h07, "CORRELATION_MIN", ACCESS_RW, 32'h0001_0000, 32'hFFFF_FFFF);
            map_entry(5'h08, "PIVOT_MIN_LINEAR", ACCESS_RW, 32'h0010_0000, 32'hFFFF_FFFF);
            map_entry(5'h09, "PIVOT_MIN_NONLINEAR", ACCESS_RW, 32'h0010_0000, 32'hFFFF_FFFF);
            map_entry(5'h0A, "DIAGONAL_LOAD", ACCESS_RW, 32'h0040_0000, 32'hFFFF_FFFF);
            map_entry(5'h0B, "REFERENCE_MIN", ACCESS_RW, 32'h0000_2000, 32'hFFFF_FFFF);
            map_entry(5'h0C, "REFERENCE_MAX", ACCESS_RW, 32'h0000_6000, 32'hFFFF_FFFF);
            map_entry(5'h0D, "ENERGY_MAX", ACCESS_RW, 32'h4000_0000, 32'hFFFF_FFFF);
            map_entry(5'h0E, "SOLVE_COUNT", ACCESS_RO, 32'h0000_0000, 32'hFFFF_FFFF);
            map_entry(5'h10, "COUNT_NULL_SLOTS", ACCESS_RO, 32'h0000_0000, 32'hFFFF_FFFF);
            map_entry(5'h11, "COUNT_DISCARDED", ACCESS_RO, 32'h0000_0000, 32'hFFFF_FFFF);
            map_entry(5'h12, "COUNT_TRUNCATED", ACCESS_RO, 32'h0000_0000, 32'hFFFF_FFFF);
            map_entry(5'h13, "COUNT_DROPPED_RESPONSES", ACCESS_RO, 32'h0000_0000, 32'hFFFF_FFFF);
            map_entry(5'h14, "COUNT_REGISTER_PACKETS", ACCESS_RO, 32'h0000_0000, 32'hFFFF_FFFF);
        end
    endtask

    function automatic integer access_of(input [15:0] number);
        if (number < 16'h0020)
            access_of = map_access[number[4:0]];
        else if (number < 16'h0020 + FIR_TAPS)
            access_of = ACCESS_RO;
        else
            access_of = ACCESS_NONE;
    endfunction

    function automatic string name_of(input [15:0] number);
        if (access_of(number) == ACCESS_NONE)
            name_of = $sformatf("register 0x%04h", number);
        else if (number < 16'h0020)
            name_of = map_name[number[4:0]];
        else
            name_of = $sformatf("FIR_TAP[%0d]", number - 16'h0020);
    endfunction

    // fir taps reset to the impulse at tap 2
    function automatic [31:0] reset_of(input [15:0] number);
        if (number < 16'h0020)
            reset_of = map_reset[number[4:0]];
        else
            reset_of = (number == 16'h0022) ? 32'h4000_0000 : 32'h0000_0000;
    endfunction

    function automatic [31:0] fields_of(input [15:0] number);
        fields_of = (number < 16'h0020) ? map_fields[number[4:0]] : 32'hFFFF_FFFF;
    endfunction

    // the port that carries each bit of a writable register
    function automatic [31:0] port_of(input [15:0] number);
        case (number)
            16'h0001: port_of = {27'd0, spectral_invert, single_select, pd_swap_enable, fir_swap_enable, adapt_run};
            16'h0005: port_of = {23'd0, loop_delay};
            16'h0006: port_of = feedback_power_min;
            16'h0007: port_of = correlation_min;
            16'h0008: port_of = pivot_min_linear;
            16'h0009: port_of = pivot_min_nonlinear;
            16'h000A: port_of = diagonal_load;
            16'h000B: port_of = reference_min;
            16'h000C: port_of = reference_max;
            16'h000D: port_of = energy_max;
            default: port_of = 32'd0;
        endcase
    endfunction

    function automatic string port_name(input [15:0] number, input integer bit_index);
        case (number)
            16'h0001: begin
                case (bit_index)
                    0: port_name = "adapt_run";
                    1: port_name = "fir_swap_enable";
                    2: port_name = "pd_swap_enable";
                    3: port_name = "single_select";
                    4: port_name = "spectral_invert";
                    default: port_name = "none";
                endcase
            end
            16'h0005: port_name = $sformatf("loop_delay[%0d]", bit_index);
            16'h0006: port_name = $sformatf("feedback_power_min[%0d]", bit_index);
            16'h0007: port_name = $sformatf("correlation_min[%0d]", bit_index);
            16'h0008: port_name = $sformatf("pivot_min_linear[%0d]", bit_index);
            16'h0009: port_name = $sformatf("pivot_min_nonlinear[%0d]", bit_index);
            16'h000A: port_name = $sformatf("diagonal_load[%0d]", bit_index);
            16'h000B: port_name = $sformatf("reference_min[%0d]", bit_index);
            16'h000C: port_name = $sformatf("reference_max[%0d]", bit_index);
            16'h000D: port_name = $sformatf("energy_max[%0d]", bit_index);
            default: port_name = "none";
        endcase
    endfunction

    // expected state
    reg [31:0] held [0:15];
    reg [31:0] counted [0:31];
    integer    solves_seen;
    integer    restores_seen;
    integer    errors;
    integer    details;
    integer    commands;
    integer    responses;

    function automatic [31:0] status_inputs;
        status_inputs = {solver_fraction, solver_lag, 3'd0, pd_bypass, pd_active_page, fir_active_bank, solver_problem,
            solver_busy};
    endfunction

    function automatic [31:0] expected_value(input [15:0] number);
        case (access_of(number))
            ACCESS_RW, ACCESS_RW1C: expected_value = held[number[3:0]];
            ACCESS_RO: begin
                if (number == 16'h0000)
                    expected_value = ID_VALUE;
                else if (number == 16'h0003)
                    expected_value = status_inputs();
                else if (number[15:4] == 12'h002)
                    expected_value = fir_tap[number[3:0]];
                else
                    expected_value = counted[number[4:0]];
            end
            default: expected_value = 32'd0;
        endcase
    endfunction

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (details < DETAIL_LIMIT)
                $display("FAIL %s", message);
            details = details + 1;
        end
    endtask

    task automatic clear_model;
        integer index;
        begin
            for (index = 0; index < 16; index = index + 1)
                held[index] = reset_of(index);
            for (index = 0; index < 32; index = index + 1)
                counted[index] = 32'd0;
        end
    endtask

    // every writable register's port against the model, in the middle of each clock phase. A bit is reported
    // once for each value that the model expects.
    string     port_context;
    reg        ports_unsettled;
    reg [31:0] reported_value [0:15];
    reg [31:0] reported_bits [0:15];

    always @(clock) begin : port_monitor
        integer    number;
        integer    bit_index;
        reg [31:0] differ;
        #4;
        for (number = 1; number < 16; number = number + 1) begin
            if (access_of(number) == ACCESS_RW && !ports_unsettled) begin
                if (reported_value[number] !== held[number]) begin
                    reported_value[number] = held[number];
                    reported_bits[number] = 32'd0;
                end
                differ = (port_of(number) ^ held[number]) & ~reported_bits[number];
                reported_bits[number] = reported_bits[number] | differ;

                // the bits are walked by a loop on the data, since verilator unrolls a counted loop into one copy of
                // the message for every bit
                bit_index = 0;
                while (differ !== 32'd0) begin
                    if (differ[0] !== 1'b0)
                        fail($sformatf("%s bit %0d: port %s is %0b, expected %0b, %s", name_of(number), bit_index,
                            port_name(number, bit_index), port_of(number) >> bit_index & 32'd1,
                            held[number][bit_index], port_context));
                    differ = differ >> 1;
                    bit_index = bit_index + 1;
                end
            end
        end
    end

    // responses expected, in command order
    reg [63:0] queue_response [0:QUEUE_DEPTH-1];
    integer    queue_cycle [0:QUEUE_DEPTH-1];
    integer    queue_head;
    integer    queue_tail;

    task automatic expect_response(input [7:0] opcode, input [15:0] number, input [7:0] result, input [31:0] data);
        begin
            queue_response[queue_tail % QUEUE_DEPTH] = {opcode, number, result, data};
            queue_cycle[queue_tail % QUEUE_DEPTH] = cycle;
            queue_tail = queue_tail + 1;
        end
    endtask

    always @(negedge clock) begin : response_monitor
        reg [63:0] wanted;
        reg [31:0] differ;
        integer    bit_index;
        if (reset_n === 1'b0 && response_valid !== 1'b0)
            fail($sformatf("response_valid is %b in reset", response_valid));
        if (reset_n === 1'b1 && response_valid === 1'b1) begin
            responses = responses + 1;
            if (queue_head == queue_tail) begin
                fail($sformatf("response 0x%h with no command waiting for one", response_data));
            end else begin
                wanted = queue_response[queue_head % QUEUE_DEPTH];
                if (cycle - queue_cycle[queue_head % QUEUE_DEPTH] > RESPONSE_LIMIT)
                    fail($sformatf("response to 0x%h arrived %0d cycles after its command", wanted[63:32],
                        cycle - queue_cycle[queue_head % QUEUE_DEPTH]));
                if (response_data[63:32] !== wanted[63:32]) begin
                    fail($sformatf("response header 0x%h, expected 0x%h (opcode, register, result)",
                        response_data[63:32], wanted[63:32]));
                end else if (response_data[31:0] !== wanted[31:0]) begin
                    if (wanted[63:56] == OPCODE_READ && wanted[39:32] == RESULT_DONE) begin
                        differ = response_data[31:0] ^ wanted[31:0];
                        bit_index = 0;
                        while (differ !== 32'd0) begin
                            if (differ[0] !== 1'b0)
                                fail($sformatf("%s bit %0d: read %b, expected %b (read 0x%h, expected 0x%h)",
                                    name_of(wanted[55:40]), bit_index, response_data[bit_index], wanted[bit_index],
                                    response_data[31:0], wanted[31:0]));
                            differ = differ >> 1;
                            bit_index = bit_index + 1;
                        end
                    end else begin
                        fail($sformatf("response data 0x%h, expected 0x%h, to opcode 0x%h on %s", response_data[31:0],
                            wanted[31:0], wanted[63:56], name_of(wanted[55:40])));
                    end
                end
                queue_head = queue_head + 1;
            end
        end
    end

    always @(negedge clock) begin
        if (reset_n === 1'b1 && solve_request === 1'b1)
            solves_seen = solves_seen + 1;
        if (reset_n === 1'b1 && restore_request === 1'b1)
            restores_seen = restores_seen + 1;
    end

    // one command a symbol at most, since every command executes at phase 7 of its symbol
    reg [7:0] events_with_command;

    task automatic command(input [7:0] opcode, input [15:0] number, input [31:0] data);
        integer    access;
        integer    solves_wanted;
        integer    restores_wanted;
        reg [7:0]  result;
        reg [31:0] value;
        string     after;
        begin
            if (solves_seen != 0 || restores_seen != 0)
                fail($sformatf("COMMAND: solve_request high in %0d and restore_request in %0d cycles with no command",
                    solves_seen, restores_seen));
            solves_seen = 0;
            restores_seen = 0;
            solves_wanted = 0;
            restores_wanted = 0;
            access = access_of(number);
            value = data;
            result = RESULT_DONE;
            if (opcode == OPCODE_READ) begin
                if (access == ACCESS_NONE || access == ACCESS_WO) begin
                    result = RESULT_NO_REGISTER;
                    value = 32'd0;
                end else begin
                    value = expected_value(number);
                end
            end else if (opcode == OPCODE_WRITE) begin
                if (access == ACCESS_NONE || access == ACCESS_RO)
                    result = RESULT_NO_REGISTER;
                else if (access == ACCESS_WO && data[0] && solver_busy)
                    result = RESULT_BUSY;
            end else if (opcode != OPCODE_NONE) begin
                result = RESULT_BAD_OPCODE;
            end
            if (opcode != OPCODE_NONE)
                expect_response(opcode, number, result, value);
            commands = commands + 1;

            if (opcode == OPCODE_WRITE)
                after = $sformatf("writing 0x%h to %s", data, name_of(number));
            else
                after = $sformatf("opcode 0x%h on %s", opcode, name_of(number));
            command_valid = 1'b1;
            command_opcode = opcode;
            command_register = number;
            command_data = data;
            {solver_flag_set, adc_underflow, adc_overflow} = events_with_command;
            port_context = {"in the cycle of ", after};

            // the ports change only at the edge that ends the command's cycle
            @(posedge clock);
            if (opcode == OPCODE_WRITE && result == RESULT_DONE) begin
                if (access == ACCESS_RW)
                    held[number[3:0]] = data & fields_of(number);
                else if (access == ACCESS_RW1C)
                    held[number[3:0]] = held[number[3:0]] & ~(data & fields_of(number));
                else if (data[1])
                    restores_wanted = 1;
                else if (data[0])
                    solves_wanted = 1;
            end
            held[4] = held[4] | events_with_command;
            events_with_command = 8'd0;
            port_context = {"after ", after};

            @(negedge clock);
            command_valid = 1'b0;
            command_opcode = 8'h00;
            command_register = 16'h0000;
            command_data = 32'h0000_0000;
            {solver_flag_set, adc_underflow, adc_overflow} = 8'd0;

            repeat (COMMAND_SPACING - 1) @(negedge clock);
            if (solves_seen != solves_wanted)
                fail($sformatf("COMMAND: solve_request high in %0d cycles, expected %0d, after %s", solves_seen,
                    solves_wanted, after));
            if (restores_seen != restores_wanted)
                fail($sformatf("COMMAND: restore_request high in %0d cycles, expected %0d, after %s", restores_seen,
                    restores_wanted, after));
            solves_seen = 0;
            restores_seen = 0;
        end
    endtask

    // flag events, one cycle each, with no command
    task automatic flag_events(input [7:0] flag_bits);
        begin
            {solver_flag_set, adc_underflow, adc_overflow} = flag_bits;
            @(negedge clock);
            {solver_flag_set, adc_underflow, adc_overflow} = 8'd0;
            held[4] = held[4] | flag_bits;
            @(negedge clock);
        end
    endtask

    task automatic count_events(input [15:0] number, input integer events);
        integer event_index;
        begin
            for (event_index = 0; event_index < events; event_index = event_index + 1) begin
                case (number)
                    16'h000E: solver_count_increment = 1'b1;
                    16'h0010: count_null_slots_increment = 1'b1;
                    16'h0011: count_discarded_increment = 1'b1;
                    16'h0012: count_truncated_increment = 1'b1;
                    16'h0013: count_dropped_responses_increment = 1'b1;
                    16'h0014: count_register_packets_increment = 1'b1;
                    default: ;
                endcase
                @(negedge clock);
                solver_count_increment = 1'b0;
                count_null_slots_increment = 1'b0;
                count_discarded_increment = 1'b0;
                count_truncated_increment = 1'b0;
                count_dropped_responses_increment = 1'b0;
                count_register_packets_increment = 1'b0;
                if (event_index % 3 == 1)
                    @(negedge clock);
            end
            counted[number[4:0]] = counted[number[4:0]] + events;
        end
    endtask

    task automatic set_status(input [31:0] pattern);
        begin
            solver_busy = pattern[0];
            solver_problem = pattern[1];
            fir_active_bank = pattern[2];
            pd_active_page = pattern[3];
            pd_bypass = pattern[4];
            solver_lag = pattern[15:8];
            solver_fraction = pattern[31:16];
        end
    endtask

    task automatic reset_taps;
        integer tap;
        begin
            for (tap = 0; tap < 16; tap = tap + 1)
                fir_tap[tap] = (tap == 2) ? 32'h4000_0000 : 32'h0000_0000;
        end
    endtask

    // group results
    integer group_errors;
    integer group_commands;

    task automatic group_start;
        begin
            group_errors = errors;
            group_commands = commands;
        end
    endtask

    task automatic group_end(input string name);
        begin
            if (errors == group_errors)
                $display("PASS %s: %0d commands", name, commands - group_commands);
            else
                $display("FAIL %s: %0d errors in %0d commands", name, errors - group_errors, commands - group_commands);
        end
    endtask

    // every number of the map, read
    task automatic read_map(input [31:0] read_data);
        integer number;
        begin
            for (number = 0; number < 16'h0030; number = number + 1)
                command(OPCODE_READ, number, read_data);
        end
    endtask

    task automatic check_reset_values(input string name);
        integer number;
        begin
            group_start();
            for (number = 0; number < 16'h0030; number = number + 1) begin
                if (access_of(number) != ACCESS_NONE && access_of(number) != ACCESS_WO &&
                        expected_value(number) !== reset_of(number))
                    fail($sformatf("%s: the testbench expects 0x%h from %s", name, expected_value(number),
                        name_of(number)));
            end
            read_map(32'hFFFF_FFFF);
            group_end(name);
        end
    endtask

    // a core reset asserted in the middle of a cycle, a given number of cycles after a read executes. A response
    // that has not left by then is lost.
    task automatic core_reset(input integer delay);
        integer number;
        begin
            for (number = 1; number < 16; number = number + 1) begin
                if (access_of(number) == ACCESS_RW)
                    command(OPCODE_WRITE, number, ~reset_of(number) ^ (32'h0101_0101 << (number + delay) % 4));
            end
            flag_events(8'hA5);
            count_events(16'h0011, 2);

            command_valid = 1'b1;
            command_opcode = OPCODE_READ;
            command_register = 16'h0006;
            command_data = 32'h0000_0000;
            commands = commands + 1;
            expect_response(OPCODE_READ, 16'h0006, RESULT_DONE, held[6]);
            @(negedge clock);
            command_valid = 1'b0;
            repeat (delay) @(negedge clock);
            #2;
            reset_n = 1'b0;
            queue_head = queue_tail;
            ports_unsettled = 1'b1;
            @(posedge clock);
            clear_model();
            port_context = "in reset";
            ports_unsettled = 1'b0;

            @(negedge clock);
            command_valid = 1'b1;
            command_opcode = OPCODE_WRITE;
            command_register = 16'h0006;
            command_data = 32'hFFFF_FFFF;
            commands = commands + 1;
            @(negedge clock);
            command_valid = 1'b0;
            port_context = "after a write in reset";
            repeat (2) @(negedge clock);

            reset_n = 1'b1;
            command(OPCODE_WRITE, 16'h0006, 32'h0000_0002 << delay);
            command(OPCODE_READ, 16'h0006, 32'h0000_0000);
            read_map(32'h0000_0000);
            command(OPCODE_WRITE, 16'h0006, reset_of(16'h0006));
        end
    endtask

    integer number;
    integer bit_index;
    reg [31:0] pattern;

    initial begin
        cycle = 0;
        errors = 0;
        details = 0;
        commands = 0;
        responses = 0;
        queue_head = 0;
        queue_tail = 0;
        solves_seen = 0;
        restores_seen = 0;
        events_with_command = 8'd0;
        ports_unsettled = 1'b1;
        command_valid = 1'b0;
        command_opcode = 8'h00;
        command_register = 16'h0000;
        command_data = 32'h0000_0000;
        count_null_slots_increment = 1'b0;
        count_discarded_increment = 1'b0;
        count_truncated_increment = 1'b0;
        count_register_packets_increment = 1'b0;
        count_dropped_responses_increment = 1'b0;
        solver_count_increment = 1'b0;
        solver_flag_set = 6'd0;
        adc_overflow = 1'b0;
        adc_underflow = 1'b0;
        define_map();
        set_status(32'h0000_0010);
        reset_taps();
        clear_model();

        port_context = "in reset";
        reset_n = 1'b0;
        @(posedge clock);
        ports_unsettled = 1'b0;
        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        port_context = "after reset";
        @(negedge clock);

        // reset values
        check_reset_values("reset values");

        // walking ones and zeros through every writable register
        for (number = 1; number < 16; number = number + 1) begin
            if (access_of(number) == ACCESS_RW) begin
                group_start();
                for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                    pattern = 32'd1 << bit_index;
                    command(OPCODE_WRITE, number, pattern);
                    command(OPCODE_READ, number, ~pattern);
                    command(OPCODE_WRITE, number, ~pattern);
                    command(OPCODE_READ, number, pattern);
                end
                command(OPCODE_WRITE, number, 32'h0000_0000);
                command(OPCODE_READ, number, 32'hFFFF_FFFF);
                command(OPCODE_WRITE, number, 32'hFFFF_FFFF);
                command(OPCODE_READ, number, 32'h0000_0000);
                group_end($sformatf("walk %s", name_of(number)));
            end
        end

        // a value of its own in each register, then every one read
        group_start();
        for (number = 1; number < 16; number = number + 1) begin
            if (access_of(number) == ACCESS_RW)
                command(OPCODE_WRITE, number, 32'h9E37_79B9 * number ^ 32'h0F1E_2D3C);
        end
        read_map(32'h0000_0000);
        group_end("distinct values");

        // numbers that differ from a register's in one bit
        group_start();
        for (number = 1; number < 16'h000E; number = number + 1) begin
            for (bit_index = 4; bit_index < 16; bit_index = bit_index + 1) begin
                command(OPCODE_WRITE, number ^ (16'd1 << bit_index), ~expected_value(number) | 32'd3);
                command(OPCODE_READ, number ^ (16'd1 << bit_index), 32'h5A5A_A5A5);
            end
        end
        for (number = 16'h000E; number < 16'h0040; number = number + 1)
            command(OPCODE_READ, number, 32'h1234_5678);
        command(OPCODE_READ, 16'hFFFF, 32'h0000_0000);
        command(OPCODE_WRITE, 16'hFFFF, 32'hFFFF_FFFF);
        read_map(32'h0000_0000);
        group_end("unmapped numbers");

        // opcodes other than read and write
        group_start();
        for (number = 0; number < 16'h000E; number = number + 1) begin
            command(8'h00, number, ~expected_value(number));
            command(8'h03, number, ~expected_value(number));
            command(8'h81, number, ~expected_value(number));
            command(8'hFE, number, ~expected_value(number));
            command(OPCODE_NONE, number, ~expected_value(number));
        end
        read_map(32'h0000_0000);
        group_end("bad opcodes and no-ops");

        // read-only registers ignore writes
        group_start();
        for (number = 0; number < 16'h0030; number = number + 1) begin
            if (access_of(number) == ACCESS_RO) begin
                command(OPCODE_WRITE, number, 32'hFFFF_FFFF);
                command(OPCODE_WRITE, number, 32'h0000_0000);
                command(OPCODE_READ, number, 32'h0000_0000);
            end
        end
        group_end("read-only registers");

        // status fields from their units
        group_start();
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            set_status(32'd1 << bit_index);
            command(OPCODE_READ, 16'h0003, 32'h0000_0000);
            set_status(~(32'd1 << bit_index));
            command(OPCODE_READ, 16'h0003, 32'h0000_0000);
        end
        set_status(32'h0000_0010);
        command(OPCODE_READ, 16'h0003, 32'h0000_0000);
        group_end("STATUS");

        // sticky flags, cleared by writing 1
        group_start();
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            flag_events(8'd1 << bit_index);
            command(OPCODE_READ, 16'h0004, 32'h0000_0000);
            command(OPCODE_WRITE, 16'h0004, ~(32'd1 << bit_index));
            command(OPCODE_READ, 16'h0004, 32'h0000_0000);
            command(OPCODE_WRITE, 16'h0004, 32'h0000_0000);
            command(OPCODE_READ, 16'h0004, 32'h0000_0000);
            command(OPCODE_WRITE, 16'h0004, 32'd1 << bit_index);
            command(OPCODE_READ, 16'h0004, 32'h0000_0000);
        end
        flag_events(8'hFF);
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            command(OPCODE_WRITE, 16'h0004, 32'd1 << bit_index);
            command(OPCODE_READ, 16'h0004, 32'h0000_0000);
        end
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            flag_events(8'd1 << bit_index);
            events_with_command = 8'd1 << bit_index;
            command(OPCODE_WRITE, 16'h0004, 32'hFFFF_FFFF);
            command(OPCODE_READ, 16'h0004, 32'h0000_0000);
            command(OPCODE_WRITE, 16'h0004, 32'hFFFF_FFFF);
            command(OPCODE_READ, 16'h0004, 32'h0000_0000);
        end
        group_end("FLAGS");

        // solve and restore requests
        group_start();
        command(OPCODE_READ, 16'h0002, 32'h0000_0000);
        command(OPCODE_WRITE, 16'h0002, 32'h0000_0000);
        command(OPCODE_WRITE, 16'h0002, 32'h0000_0001);
        command(OPCODE_WRITE, 16'h0002, 32'h0000_0002);
        command(OPCODE_WRITE, 16'h0002, 32'h0000_0003);
        command(OPCODE_WRITE, 16'h0002, 32'hFFFF_FFFC);
        command(OPCODE_WRITE, 16'h0002, 32'hFFFF_FFFD);
        command(OPCODE_WRITE, 16'h0002, 32'hFFFF_FFFE);
        set_status(32'h0000_0011);
        command(OPCODE_WRITE, 16'h0002, 32'h0000_0001);
        command(OPCODE_WRITE, 16'h0002, 32'h0000_0003);
        command(OPCODE_WRITE, 16'h0002, 32'h0000_0002);
        command(OPCODE_WRITE, 16'h0002, 32'h0000_0000);
        command(OPCODE_WRITE, 16'h0002, 32'hFFFF_FFFD);
        command(OPCODE_READ, 16'h0002, 32'h0000_0000);
        for (number = 1; number < 16'h000E; number = number + 1) begin
            if (access_of(number) == ACCESS_RW) begin
                command(OPCODE_WRITE, number, 32'hC001_D00D ^ number);
                command(OPCODE_READ, number, 32'h0000_0000);
            end
        end
        set_status(32'h0000_0010);
        group_end("COMMAND, and writes while the solver is busy");

        // counters, a different count each
        group_start();
        count_events(16'h000E, 3);
        count_events(16'h0010, 5);
        count_events(16'h0011, 7);
        count_events(16'h0012, 11);
        count_events(16'h0013, 13);
        count_events(16'h0014, 17);
        read_map(32'h0000_0000);
        group_end("counters");

        // fir taps, each its own value
        group_start();
        for (number = 0; number < 16; number = number + 1)
            fir_tap[number] = {4'h1, number[3:0], 8'hC3 ^ number[7:0], 4'h7, ~number[3:0], 8'h20 + number[7:0]};
        for (number = 16'h0020; number < 16'h0030; number = number + 1)
            command(OPCODE_READ, number, 32'h0000_0000);
        reset_taps();
        group_end("FIR_TAP");

        // core reset with a response in flight at each stage, a command in reset and an access in cycle 0
        group_start();
        for (number = 0; number < 4; number = number + 1)
            core_reset(number);
        group_end("core reset");
        check_reset_values("reset values after a core reset in traffic");

        repeat (4 * RESPONSE_LIMIT) @(negedge clock);
        if (queue_head != queue_tail)
            fail($sformatf("%0d responses never arrived", queue_tail - queue_head));
        if (details > DETAIL_LIMIT)
            $display("... %0d more failures not shown", details - DETAIL_LIMIT);
        $display("registers: FIR_TAPS %0d, %0d commands, %0d responses, %0d errors", FIR_TAPS, commands, responses,
            errors);
        $finish;
    end

endmodule
