module exc_solver_mac (
    input  wire        clock,
    input  wire        solve_clock,
    input  wire        reset_n,
    input  wire        issue,
    input  wire [35:0] operand_a,
    input  wire [35:0] operand_b,
    input  wire        conjugate,
    input  wire        subtract,
    input  wire [1:0]  base_select,
    input  wire [4:0]  shift,
    input  wire [79:0] base_hold,
    input  wire [79:0] base_entry,
    output reg  [79:0] accumulator
);

    localparam BASE_ZERO = 2'd0;
    localparam BASE_ACCUMULATOR = 2'd1;
    localparam BASE_HOLD = 2'd2;
    localparam BASE_ENTRY = 2'd3;

    // radix-4 booth rows of one real product, reduced to a carry-save pair modulo 2^37
    // each row carries an inverted sign bit in place of its sign extension, and the
    // constant that this leaves out joins the row of negation ones
    localparam [36:0] SIGN_CONSTANT = 37'h1555580000;

    function automatic [73:0] carry_save_product;
        input [17:0] multiplicand;
        input [17:0] multiplier;
        reg   [18:0] single;
        reg   [18:0] double;
        reg   [18:0] magnitude;
        reg   [19:0] partial;
        reg   [36:0] corrections;
        reg   [36:0] row0;
        reg   [36:0] row1;
        reg   [36:0] row2;
        reg   [36:0] row3;
        reg   [36:0] row4;
        reg   [36:0] row5;
        reg   [36:0] row6;
        reg   [36:0] row7;
        reg   [36:0] row8;
        reg   [36:0] row;
        reg   [2:0]  triple;
        reg   [18:0] extended;
        reg   [73:0] level1a;
        reg   [73:0] level1b;
        reg   [73:0] level1c;
        reg   [73:0] level2a;
        reg   [73:0] level2b;
        reg   [73:0] level3;
        reg   [73:0] level4;
        reg   [73:0] level5;
        integer digit;
        begin
            single = {multiplicand[17], multiplicand};
            double = {multiplicand, 1'b0};
            extended = {multiplier, 1'b0};
            corrections = SIGN_CONSTANT;
            row0 = 37'd0;
            row1 = 37'd0;
            row2 = 37'd0;
            row3 = 37'd0;
            row4 = 37'd0;
            row5 = 37'd0;
            row6 = 37'd0;
            row7 = 37'd0;
            row8 = 37'd0;
            for (digit = 0; digit < 9; digit = digit + 1) begin
                triple = extended[2 * digit +: 3];
                case (triple)
                    3'b001, 3'b010, 3'b101, 3'b110: magnitude = single;
                    3'b011, 3'b100: magnitude = double;
                    default: magnitude = 19'd0;
                endcase
                if (triple[2]) begin
                    partial = ~{magnitude[18], magnitude};
                    corrections[2 * digit] = 1'b1;
                end else begin
                    partial = {magnitude[18], magnitude};
                end
                row = {17'd0, ~partial[19], partial[18:0]} << (2 * digit);
                case (digit)
                    0: row0 = row;
                    1: row1 = row;
                    2: row2 = row;
                    3: row3 = row;
                    4: row4 = row;
                    5: row5 = row;
                    6: row6 = row;
                    7: row7 = row;
                    default: row8 = row;
                endcase
            end
            level1a = compress(row0, row1, row2);
            level1b = compress(row3, row4, row5);
            level1c = compress(row6, row7, row8);
            level2a = compress(level1a[73:37], level1a[36:0], level1b[73:37]);
            level2b = compress(level1b[36:0], level1c[73:37], level1c[36:0]);
            level3 = compress(level2a[73:37], level2a[36:0], level2b[73:37]);
            level4 = compress(level3[73:37], level3[36:0], level2b[36:0]);
            level5 = compress(level4[73:37], level4[36:0], corrections);
            carry_save_product = level5;
        end
    endfunction

    // three rows to a sum and a shifted carry
    function automatic [73:0] compress;
        input [36:0] first;
        input [36:0] second;
        input [36:0] third;
        reg   [36:0] carry;
        begin
            carry = (first & second) | (first & third) | (second & third);
            compress = {first ^ second ^ third, carry[35:0], 1'b0};
        end
    endfunction

    // operand registers
    // loaded only at an issue, so they stay on the free-running clock, where synthesis gates them by it
    reg               operand_valid;
    reg [17:0]        a_i;
    reg [17:0]        a_q;
    reg [17:0]        b_i;
    reg [17:0]        b_q;
    reg               operand_conjugate;
    reg               operand_subtract;
    reg [1:0]         operand_base;
    reg [4:0]         operand_shift;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            a_i <= 18'd0;
            a_q <= 18'd0;
            b_i <= 18'd0;
            b_q <= 18'd0;
            operand_conjugate <= 1'b0;
            operand_subtract <= 1'b0;
            operand_base <= BASE_ZERO;
            operand_shift <= 5'd0;
        end else if (issue) begin
            a_i <= operand_a[35:18];
            a_q <= operand_a[17:0];
            b_i <= operand_b[35:18];
            b_q <= operand_b[17:0];
            operand_conjugate <= conjugate;
            operand_subtract <= subtract;
            operand_base <= base_select;
            operand_shift <= shift;
        end
    end

    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= issue;
        end
    end

    // four real products in carry-save form
    // they reset to the pair that the reset operands give, 0 x 0 in carry-save form, so that the first edges after
    // reset, which the solver's phase gate does not pass, leave them as a free-running clock would
    localparam [73:0] ZERO_PRODUCT = {37'h1ffff00000, 37'h0000100000};

    reg        partial_valid;
    reg [73:0] partial_ii;
    reg [73:0] partial_qq;
    reg [73:0] partial_iq;
    reg [73:0] partial_qi;
    reg        partial_conjugate;
    reg        partial_subtract;
    reg [1:0]  partial_base;
    reg [4:0]  partial_shift;

    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            partial_valid <= 1'b0;
            partial_ii <= ZERO_PRODUCT;
            partial_qq <= ZERO_PRODUCT;
            partial_iq <= ZERO_PRODUCT;
            partial_qi <= ZERO_PRODUCT;
            partial_conjugate <= 1'b0;
            partial_subtract <= 1'b0;
            partial_base <= BASE_ZERO;
            partial_shift <= 5'd0;
        end else begin
            partial_valid <= operand_valid;
            partial_ii <= carry_save_product(a_i, b_i);
            partial_qq <= carry_save_product(a_q, b_q);
            partial_iq <= carry_save_product(a_i, b_q);
            partial_qi <= carry_save_product(a_q, b_i);
            partial_conjugate <= operand_conjugate;
            partial_subtract <= operand_subtract;
            partial_base <= operand_base;
            partial_shift <= operand_shift;
        end
    end

    // complex product; a subtracted pair is inverted and its two ones enter as carry inputs
    wire [36:0] minus_qq_sum;
    wire [36:0] minus_qq_carry;
    wire [36:0] minus_qi_sum;
    wire [36:0] minus_qi_carry;
    wire [36:0] real_third;
    wire [36:0] real_fourth;
    wire [36:0] imaginary_third;
    wire [36:0] imaginary_fourth;
    wire [36:0] real_carry_in;
    wire [36:0] imaginary_carry_in;
    wire [73:0] real_first;
    wire [73:0] imaginary_first;
    wire [73:0] real_second;
    wire [73:0] imaginary_second;

    assign minus_qq_sum = ~partial_qq[73:37];
    assign minus_qq_carry = ~partial_qq[36:0];
    assign minus_qi_sum = ~partial_qi[73:37];
    assign minus_qi_carry = ~partial_qi[36:0];
    assign real_third = partial_conjugate ? partial_qq[73:37] : minus_qq_sum;
    assign real_fourth = partial_conjugate ? partial_qq[36:0] : minus_qq_carry;
    assign imaginary_third = partial_conjugate ? minus_qi_sum : partial_qi[73:37];
    assign imaginary_fourth = partial_conjugate ? minus_qi_carry : partial_qi[36:0];
    assign real_carry_in = {36'd0, ~partial_conjugate};
    assign imaginary_carry_in = {36'd0, partial_conjugate};
    assign real_first = compress(partial_ii[73:37], partial_ii[36:0], real_third);
    assign imaginary_first = compress(partial_iq[73:37], partial_iq[36:0], imaginary_third);
    assign real_second = compress(real_first[73:37], real_first[36:0] | real_carry_in, real_fourth);
    assign imaginary_second = compress(imaginary_first[73:37], imaginary_first[36:0] | imaginary_carry_in, imaginary_fourth);

    reg        product_valid;
    reg [36:0] product_i;
    reg [36:0] product_q;
    reg        product_subtract;
    reg [1:0]  product_base;
    reg [4:0]  product_shift;

    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
            product_i <= 37'd0;
            product_q <= 37'd0;
            product_subtract <= 1'b0;
            product_base <= BASE_ZERO;
            product_shift <= 5'd0;
        end else begin
            product_valid <= partial_valid;
            product_i <= real_second[73:37] + (real_second[36:0] | real_carry_in);
            product_q <= imaginary_second[73:37] + (imaginary_second[36:0] | imaginary_carry_in);
            product_subtract <= partial_subtract;
            product_base <= partial_base;
            product_shift <= partial_shift;
        end
    end

    // alignment and inversion, the increment follows a cycle later
    wire [39:0] aligned_i;
    wire [39:0] aligned_q;

    assign aligned_i = {{3{product_i[36]}}, product_i} << product_shift;
    assign aligned_q = {{3{product_q[36]}}, product_q} << product_shift;

    reg        addend_valid;
    reg [39:0] addend_i;
    reg [39:0] addend_q;
    reg        addend_negate;
    reg [1:0]  addend_base;

    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            addend_valid <= 1'b0;
            addend_i <= 40'd0;
            addend_q <= 40'd0;
            addend_negate <= 1'b0;
            addend_base <= BASE_ZERO;
        end else begin
            addend_valid <= product_valid;
            addend_i <= product_subtract ? ~aligned_i : aligned_i;
            addend_q <= product_subtract ? ~aligned_q : aligned_q;
            addend_negate <= product_subtract;
            addend_base <= product_base;
        end
    end

    // base selection a cycle ahead, so the loop holds one mux and the adder
    reg        sum_use_accumulator;
    reg [79:0] sum_base;
    reg [39:0] sum_addend_i;
    reg [39:0] sum_addend_q;

    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_use_accumulator <= 1'b1;
            sum_base <= 80'd0;
            sum_addend_i <= 40'd0;
            sum_addend_q <= 40'd0;
        end else begin
            sum_use_accumulator <= !addend_valid || (addend_base == BASE_ACCUMULATOR);
            case (addend_base)
                BASE_HOLD: sum_base <= base_hold;
                BASE_ENTRY: sum_base <= base_entry;
                default: sum_base <= 80'd0;
            endcase
            sum_addend_i <= addend_valid ? (addend_i + {39'd0, addend_negate}) : 40'd0;
            sum_addend_q <= addend_valid ? (addend_q + {39'd0, addend_negate}) : 40'd0;
        end
    end

    // accumulator, the one single-cycle loop
    wire [79:0] base;

    assign base = sum_use_accumulator ? accumulator : sum_base;

    always @(posedge solve_clock or negedge reset_n) begin
        if (!reset_n) begin
            accumulator <= 80'd0;
        end else begin
            accumulator[79:40] <= base[79:40] + sum_addend_i;
            accumulator[39:0] <= base[39:0] + sum_addend_q;
        end
    end

endmodule
