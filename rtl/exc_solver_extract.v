module exc_solver_extract (
    input  wire        clock,
    input  wire        solve_clock,
    input  wire        reset_n,
    input  wire        issue,
    input  wire [79:0] value,
    input  wire        normalize,
    input  wire        even,
    input  wire        real_only,
    input  wire [5:0]  fixed_shift,
    input  wire [4:0]  shift_min,
    output wire [35:0] result,
    output wire [5:0]  result_shift
);

    // value and instruction held for the whole extraction, on the free-running clock, where synthesis gates them by
    // the issue
    reg [39:0] held_i;
    reg [39:0] held_q;
    reg        held_normalize;
    reg        held_even;
    reg [5:0]  held_fixed_shift;
    reg [4:0]  held_shift_min;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            held_i <= 40'd0;
            held_q <= 40'd0;
            held_normalize <= 1'b0;
            held_even <= 1'b0;
            held_fixed_shift <= 6'd0;
            held_shift_min <= 5'd0;
        end else if (issue) begin
            held_i <= value[79:40];
            held_q <= real_only ? 40'd0 : value[39:0];
            held_normalize <= normalize;
            held_even <= even;
            held_fixed_shift <= fixed_shift;
            held_shift_min <= shift_min;
        end
    end

    // leading position of the larger part
    wire [63:0] ones;

    assign ones = {24'd0, (held_i ^ {40{held_i[39]}}) | (held_q ^ {40{held_q[39]}})};

    wire        upper32;
    wire [31:0] half32;
    wire        upper16;
    wire [15:0] half16;
    wire        upper8;
    wire [7:0]  half8;
    wire        upper4;
    wire [3:0]  half4;
    wire        upper2;
    wire [1:0]  half2;
    wire        upper1;

    assign upper32 = |ones[63:32];
    assign half32 = upper32 ? ones[63:32] : ones[31:0];
    assign upper16 = |half32[31:16];
    assign half16 = upper16 ? half32[31:16] : half32[15:0];
    assign upper8 = |half16[15:8];
    assign half8 = upper8 ? half16[15:8] : half16[7:0];
    assign upper4 = |half8[7:4];
    assign half4 = upper4 ? half8[7:4] : half8[3:0];
    assign upper2 = |half4[3:2];
    assign half2 = upper2 ? half4[3:2] : half4[1:0];
    assign upper1 = half2[1];

    reg [5:0] leading;

    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            leading <= 6'd0;
        end else begin
            leading <= {upper32, upper16, upper8, upper4, upper2, upper1};
        end
    end

    // shift amount
    wire [5:0] normal_shift;
    wire [5:0] bounded_shift;

    assign normal_shift = (leading > 6'd15) ? (leading - 6'd15) : 6'd0;
    assign bounded_shift = (normal_shift > {1'b0, held_shift_min}) ? normal_shift : {1'b0, held_shift_min};

    reg [5:0] chosen_shift;

    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            chosen_shift <= 6'd0;
        end else if (held_normalize) begin
            chosen_shift <= bounded_shift + {5'd0, held_even & bounded_shift[0]};
        end else begin
            chosen_shift <= held_fixed_shift;
        end
    end

    // shift, then round and saturate in the following cycle
    wire signed [40:0] doubled_i;
    wire signed [40:0] doubled_q;

    assign doubled_i = {held_i, 1'b0};
    assign doubled_q = {held_q, 1'b0};

    reg signed [40:0] shifted_i;
    reg signed [40:0] shifted_q;
    reg [5:0]         shifted_shift;

    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            shifted_i <= 41'sd0;
            shifted_q <= 41'sd0;
            shifted_shift <= 6'd0;
        end else begin
            shifted_i <= doubled_i >>> chosen_shift;
            shifted_q <= doubled_q >>> chosen_shift;
            shifted_shift <= chosen_shift;
        end
    end

    wire signed [40:0] rounded_i;
    wire signed [40:0] rounded_q;

    assign rounded_i = (shifted_i + 41'sd1) >>> 1;
    assign rounded_q = (shifted_q + 41'sd1) >>> 1;

    function automatic [17:0] saturate;
        input signed [40:0] wide;
        begin
            if (wide > 41'sd131071) begin
                saturate = 18'h1ffff;
            end else if (wide < -41'sd131072) begin
                saturate = 18'h20000;
            end else begin
                saturate = wide[17:0];
            end
        end
    endfunction

    assign result = {saturate(rounded_i), saturate(rounded_q)};
    assign result_shift = shifted_shift;

endmodule
