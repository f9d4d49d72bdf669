// FMA lane

module ldl_fma #(
    parameter int NE = 12,
    parameter int TAGW = 16
) (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            in_valid,
    input  logic [31:0]     in_x,
    input  logic [31:0]     in_y,
    input  logic [31:0]     in_z,
    input  logic            in_x_acc,
    input  logic            in_z_acc,
    input  logic            in_set,
    input  logic [4:0]      in_entry,
    input  logic            in_write,
    input  logic [TAGW-1:0] in_tag,

    output logic            out_valid,
    output logic [31:0]     out_result,
    output logic            out_set,
    output logic [4:0]      out_entry,
    output logic [TAGW-1:0] out_tag
);

    // The sum is formed modulo 2^76 and the magnitude fits in 75 bits.
    localparam int SW = 76;
    localparam int MW = 75;

    // Booth sign-extension constant, -sum(2^(25+2i)) for i = 0..11, modulo 2^76
    localparam logic [SW-1:0] BOOTH_CONSTANT = 76'hFFF_FFFF_5555_5600_0000;

    logic [31:0] acc [2][NE];

    logic [4:0]      valid;
    logic            set_pipe [5];
    logic [4:0]      entry_pipe [5];
    logic            write_pipe [5];
    logic [TAGW-1:0] tag_pipe [5];

    // Operand registers

    logic [31:0] acc_read;
    logic [31:0] operand_x;
    logic [31:0] operand_y;
    logic [31:0] operand_z;

    // Read the accumulator entry
    always_comb begin
        acc_read = '0;
        for (int e = 0; e < NE; e++) begin
            if (in_entry == 5'(e)) begin
                acc_read = acc[in_set][e];
            end
        end
    end

    // Capture the operands
    always_ff @(posedge clk) begin
        operand_x <= in_x_acc ? acc_read : in_x;
        operand_y <= in_y;
        operand_z <= in_z_acc ? acc_read : in_z;
    end

    // Advance the valid bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[3:0], in_valid};
        end
    end

    // Carry the entry and tag along
    always_ff @(posedge clk) begin
        set_pipe[0] <= in_set;
        entry_pipe[0] <= in_entry;
        write_pipe[0] <= in_write;
        tag_pipe[0] <= in_tag;
        for (int i = 1; i < 5; i++) begin
            set_pipe[i] <= set_pipe[i-1];
            entry_pipe[i] <= entry_pipe[i-1];
            write_pipe[i] <= write_pipe[i-1];
            tag_pipe[i] <= tag_pipe[i-1];
        end
    end

    // Stage 1: Booth recoding, counter tree and alignment

    logic       sign_x;
    logic       sign_y;
    logic       sign_z;
    logic [7:0] exp_x;
    logic [7:0] exp_y;
    logic [7:0] exp_z;
    logic       zero_x;
    logic       zero_y;
    logic       zero_z;
    logic       inf_x;
    logic       inf_y;
    logic       inf_z;
    logic       nan_x;
    logic       nan_y;
    logic       nan_z;
    logic       product_sign;
    logic       product_zero;

    // Classify the operands
    assign sign_x = operand_x[31];
    assign sign_y = operand_y[31];
    assign sign_z = operand_z[31];
    assign exp_x = operand_x[30:23];
    assign exp_y = operand_y[30:23];
    assign exp_z = operand_z[30:23];
    assign zero_x = exp_x == 8'h00;
    assign zero_y = exp_y == 8'h00;
    assign zero_z = exp_z == 8'h00;
    assign inf_x = exp_x == 8'hFF && operand_x[22:0] == '0;
    assign inf_y = exp_y == 8'hFF && operand_y[22:0] == '0;
    assign inf_z = exp_z == 8'hFF && operand_z[22:0] == '0;
    assign nan_x = exp_x == 8'hFF && operand_x[22:0] != '0;
    assign nan_y = exp_y == 8'hFF && operand_y[22:0] != '0;
    assign nan_z = exp_z == 8'hFF && operand_z[22:0] != '0;
    assign product_sign = sign_x ^ sign_y;
    assign product_zero = zero_x | zero_y;

    logic special_nan;
    logic special_inf;
    logic special_sign;
    logic zero_sign;

    // Resolve NaN and infinite results
    assign special_nan = nan_x | nan_y | nan_z | (inf_x & zero_y) | (inf_y & zero_x) | ((inf_x | inf_y) & inf_z & (product_sign ^ sign_z));
    assign special_inf = inf_x | inf_y | inf_z;
    assign special_sign = (inf_x | inf_y) ? product_sign : sign_z;
    assign zero_sign = product_zero & zero_z & product_sign & sign_z;

    logic [23:0] mantissa_x;
    logic [26:0] booth_bits;
    logic [24:0] multiple_one;
    logic [24:0] multiple_two;
    logic [12:0] digit_one;
    logic [12:0] digit_two;
    logic [12:0] digit_neg;

    // Recode the multiplier
    // The hidden bits are taken as set. A zero factor clears the tree output
    // instead, to keep the zero test off the Booth select lines.
    assign mantissa_x = {1'b1, operand_x[22:0]};
    assign booth_bits = {2'b00, 1'b1, operand_y[22:0], 1'b0};
    assign multiple_one = {1'b0, mantissa_x};
    assign multiple_two = {mantissa_x, 1'b0};

    always_comb begin
        for (int i = 0; i < 13; i++) begin
            digit_one[i] = booth_bits[2*i+1] ^ booth_bits[2*i];
            digit_two[i] = (booth_bits[2*i+2] & ~booth_bits[2*i+1] & ~booth_bits[2*i]) | (~booth_bits[2*i+2] & booth_bits[2*i+1] & booth_bits[2*i]);
            digit_neg[i] = booth_bits[2*i+2];
        end
    end

    logic [24:0]   partial [13];
    logic [SW-1:0] row [13];

    // Select the partial products
    always_comb begin
        for (int i = 0; i < 13; i++) begin
            partial[i] = {25{digit_neg[i]}} ^ (({25{digit_one[i]}} & multiple_one) | ({25{digit_two[i]}} & multiple_two));
        end
    end

    // Place the rows with their sign bits
    // Row 0 carries the sign-extension constant, and each negative row adds its
    // increment in the free column of the row above it.
    always_comb begin
        row[0] = {digit_neg[0] ? BOOTH_CONSTANT[SW-1:25] : BOOTH_CONSTANT[SW-1:25] + 51'd1, partial[0]};
        for (int i = 1; i < 12; i++) begin
            row[i] = ({50'd0, ~digit_neg[i], partial[i]} << (2 * i)) | (SW'(digit_neg[i-1]) << (2 * i - 2));
        end
        row[12] = ({51'd0, partial[12]} << 24) | (SW'(digit_neg[11]) << 22);
    end

    function automatic logic [2*SW-1:0] compress_3to2(input logic [SW-1:0] a, input logic [SW-1:0] b, input logic [SW-1:0] c);
        logic [SW-1:0] sum;
        logic [SW-1:0] carry;
        sum = a ^ b ^ c;
        carry = (a & b) | (a & c) | (b & c);
        return {carry[SW-2:0], 1'b0, sum};
    endfunction

    function automatic logic [2*SW-1:0] compress_4to2(input logic [SW-1:0] a, input logic [SW-1:0] b, input logic [SW-1:0] c, input logic [SW-1:0] d);
        logic [SW-1:0] pair_ab;
        logic [SW-1:0] pair_cd;
        logic [SW-1:0] parity;
        logic [SW-1:0] lateral_out;
        logic [SW-1:0] lateral_in;
        logic [SW-1:0] sum;
        logic [SW-1:0] carry;
        pair_ab = a ^ b;
        pair_cd = c ^ d;
        parity = pair_ab ^ pair_cd;
        for (int k = 0; k < SW; k++) begin
            lateral_out[k] = pair_ab[k] ? c[k] : a[k];
        end
        lateral_in = {lateral_out[SW-2:0], 1'b0};
        sum = parity ^ lateral_in;
        for (int k = 0; k < SW; k++) begin
            carry[k] = parity[k] ? lateral_in[k] : d[k];
        end
        return {carry[SW-2:0], 1'b0, sum};
    endfunction

    logic [SW-1:0] level1 [7];
    logic [SW-1:0] level2 [4];
    logic [SW-1:0] tree_sum;
    logic [SW-1:0] tree_carry;

    // Reduce 13 rows to 7, 4 and 2
    always_comb begin
        {level1[1], level1[0]} = compress_4to2(row[0], row[1], row[2], row[3]);
        {level1[3], level1[2]} = compress_4to2(row[4], row[5], row[6], row[7]);
        {level1[5], level1[4]} = compress_4to2(row[8], row[9], row[10], row[11]);
        level1[6] = row[12];
        {level2[1], level2[0]} = compress_4to2(level1[0], level1[1], level1[2], level1[3]);
        {level2[3], level2[2]} = compress_3to2(level1[4], level1[5], level1[6]);
        {tree_carry, tree_sum} = compress_4to2(level2[0], level2[1], level2[2], level2[3]);
    end

    logic [9:0]  shift_raw;
    logic        addend_leads;
    logic [6:0]  shift;
    logic [23:0] mantissa_z;
    logic [97:0] aligned;
    logic [9:0]  exp_base;

    // Align the addend
    // The addend starts 26 bits above the product. When it leads, the
    // product stays in place below its round bit and only sets the sticky bit.
    assign shift_raw = {2'b00, exp_x} + {2'b00, exp_y} - {2'b00, exp_z} - 10'd100;
    assign addend_leads = product_zero | shift_raw[9] | shift_raw == 10'd0;
    assign shift = addend_leads ? 7'd0 : (shift_raw[8:0] >= 9'd74) ? 7'd74 : shift_raw[6:0];
    assign mantissa_z = zero_z ? 24'd0 : {1'b1, operand_z[22:0]};
    assign aligned = {mantissa_z, 74'd0} >> shift;

    // Take the exponent of window bit 0
    assign exp_base = addend_leads ? {2'b00, exp_z} - 10'd73 : {2'b00, exp_x} + {2'b00, exp_y} - 10'd173;

    logic [46:0]   s1_sum;
    logic [47:0]   s1_carry;
    logic [73:0]   s1_addend;
    logic          s1_tail;
    logic          s1_subtract;
    logic          s1_sign;
    logic [9:0]    s1_exp;
    logic          s1_nan;
    logic          s1_inf;
    logic          s1_special_sign;
    logic          s1_zero_sign;

    // Register the low bits of the product
    // Bits 75:47 of the tree sum and 75:48 of its carry are the same for every
    // operand (11..10 and 00..01), so stage 2 restores them as constants. A zero
    // product clears only the low bits, which leaves a sum of 2^76.
    always_ff @(posedge clk) begin
        s1_sum <= product_zero ? '0 : tree_sum[46:0];
        s1_carry <= product_zero ? '0 : tree_carry[47:0];
        s1_addend <= aligned[97:24] ^ {74{product_sign ^ sign_z}};
        s1_tail <= aligned[23:0] != '0;
        s1_subtract <= product_sign ^ sign_z;
        s1_sign <= product_sign;
        s1_exp <= exp_base;
        s1_nan <= special_nan;
        s1_inf <= special_inf;
        s1_special_sign <= special_sign;
        s1_zero_sign <= zero_sign;
    end

    // Stage 2: merge, compound add and leading-zero anticipation

    logic [SW-1:0] product_sum;
    logic [SW-1:0] product_carry;
    logic [SW-1:0] addend;
    logic [SW-1:0] merge_sum;
    logic [SW-1:0] merge_carry;

    // Restore the constant upper bits of the product
    assign product_sum = {28'hFFF_FFFF, 1'b0, s1_sum};
    assign product_carry = {27'd0, 1'b1, s1_carry};

    // Merge the addend into the product
    // A subtracted addend arrives inverted without the +1, which the compound
    // adder supplies when no bits were shifted out.
    assign addend = {{2{s1_subtract}}, s1_addend};
    assign {merge_carry, merge_sum} = compress_3to2(product_sum, product_carry, addend);

    logic [SW-1:0] propagate;
    logic [SW-1:0] generate_bit;
    logic [SW-1:0] group_generate;
    logic [SW-1:0] group_propagate;
    logic [SW-1:0] sum_plain;
    logic [SW-1:0] sum_plus_one;

    // Add with a Kogge-Stone prefix tree
    always_comb begin
        logic [SW-1:0] g;
        logic [SW-1:0] p;
        propagate = merge_sum ^ merge_carry;
        generate_bit = merge_sum & merge_carry;
        g = generate_bit;
        p = propagate;
        for (int span = 1; span < SW; span = span * 2) begin
            for (int k = SW - 1; k >= span; k--) begin
                g[k] = g[k] | (p[k] & g[k-span]);
                p[k] = p[k] & p[k-span];
            end
        end
        group_generate = g;
        group_propagate = p;
        sum_plain = propagate ^ {group_generate[SW-2:0], 1'b0};
        sum_plus_one = propagate ^ {group_generate[SW-2:0] | group_propagate[SW-2:0], 1'b1};
    end

    logic          sum_negative;
    logic [MW-1:0] magnitude;

    // Select the magnitude
    assign sum_negative = sum_plain[SW-1];
    assign magnitude = sum_negative ? ~sum_plain[MW-1:0] : (s1_subtract & ~s1_tail) ? sum_plus_one[MW-1:0] : sum_plain[MW-1:0];

    logic [SW-1:0] kill;
    logic [127:0]  lza_marks;

    // Mark the leading digit
    // The mark is exact or one place high, and the +1 of the compound adder
    // can move the digit one place up, so stage 3 picks among three places.
    always_comb begin
        kill = ~(merge_sum | merge_carry);
        lza_marks = '0;
        for (int k = 0; k < MW; k++) begin
            logic g_below;
            logic z_below;
            g_below = (k == 0) ? 1'b0 : generate_bit[k-1];
            z_below = (k == 0) ? 1'b1 : kill[k-1];
            lza_marks[53+k] = (propagate[k+1] & ((generate_bit[k] & ~z_below) | (kill[k] & ~g_below))) | (~propagate[k+1] & ((kill[k] & ~z_below) | (generate_bit[k] & ~g_below)));
        end
        lza_marks[52] = 1'b1;
    end

    logic [6:0] lza_count;

    // Count the leading zeros with a tree
    always_comb begin
        logic [127:0] empty;
        logic [6:0]   count [128];
        for (int k = 0; k < 128; k++) begin
            empty[k] = ~lza_marks[k];
            count[k] = 7'd0;
        end
        for (int level = 1; level <= 7; level++) begin
            for (int k = 0; k < (128 >> level); k++) begin
                logic       upper_empty;
                logic [6:0] upper_count;
                logic [6:0] lower_count;
                upper_empty = empty[2*k+1];
                upper_count = count[2*k+1];
                lower_count = count[2*k];
                empty[k] = empty[2*k+1] & empty[2*k];
                count[k] = upper_empty ? (lower_count | (7'd1 << (level - 1))) : upper_count;
            end
        end
        lza_count = count[0];
    end

    logic [MW-1:0] s2_magnitude;
    logic          s2_sticky;
    logic [6:0]    s2_count;
    logic          s2_sign;
    logic [9:0]    s2_exp;
    logic          s2_nan;
    logic          s2_inf;
    logic          s2_special_sign;
    logic          s2_zero_sign;

    // Register the magnitude and its count
    always_ff @(posedge clk) begin
        s2_magnitude <= magnitude;
        s2_sticky <= s1_tail;
        s2_count <= lza_count;
        s2_sign <= s1_sign ^ sum_negative;
        s2_exp <= s1_exp + 10'd74;
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
        s2_special_sign <= s1_special_sign;
        s2_zero_sign <= s1_zero_sign;
    end

    // Stage 3: normalization

    logic [SW-1:0] normalized;
    logic [9:0]    exp_low;
    logic [9:0]    exp_middle;
    logic [9:0]    exp_high;
    logic [9:0]    exp_top;

    // Shift by the anticipated count
    assign normalized = {1'b0, s2_magnitude} << s2_count;

    // Form every exponent the fine shift and the rounding carry can need
    assign exp_low = s2_exp - {3'b000, s2_count} - 10'd1;
    assign exp_middle = s2_exp - {3'b000, s2_count};
    assign exp_high = s2_exp - {3'b000, s2_count} + 10'd1;
    assign exp_top = s2_exp - {3'b000, s2_count} + 10'd2;

    function automatic logic [1:0] exp_range(input logic [9:0] exponent);
        logic underflow;
        logic overflow;
        underflow = exponent[9] | exponent == 10'd0;
        overflow = ~exponent[9] & (exponent[8] | exponent[7:0] == 8'hFF);
        return {overflow, underflow};
    endfunction

    logic [23:0] significand;
    logic        round_bit;
    logic        sticky;
    logic        result_zero;
    logic [7:0]  exp_fine;
    logic [7:0]  exp_carry;
    logic [1:0]  range_fine;
    logic [1:0]  range_carry;

    // Correct by one place either way
    always_comb begin
        if (normalized[75]) begin
            significand = normalized[75:52];
            round_bit = normalized[51];
            sticky = s2_sticky | normalized[50:0] != '0;
            exp_fine = exp_high[7:0];
            exp_carry = exp_top[7:0];
        end else if (normalized[74]) begin
            significand = normalized[74:51];
            round_bit = normalized[50];
            sticky = s2_sticky | normalized[49:0] != '0;
            exp_fine = exp_middle[7:0];
            exp_carry = exp_high[7:0];
        end else begin
            significand = normalized[73:50];
            round_bit = normalized[49];
            sticky = s2_sticky | normalized[48:0] != '0;
            exp_fine = exp_low[7:0];
            exp_carry = exp_middle[7:0];
        end
    end
    assign result_zero = normalized[75:73] == 3'b000;
    assign range_fine = normalized[75] ? exp_range(exp_high) : normalized[74] ? exp_range(exp_middle) : exp_range(exp_low);
    assign range_carry = normalized[75] ? exp_range(exp_top) : normalized[74] ? exp_range(exp_high) : exp_range(exp_middle);

    logic [23:0] s3_significand;
    logic        s3_round_bit;
    logic        s3_sticky;
    logic        s3_zero;
    logic        s3_sign;
    logic [7:0]  s3_exp;
    logic [7:0]  s3_exp_carry;
    logic        s3_underflow;
    logic        s3_underflow_carry;
    logic        s3_overflow;
    logic        s3_overflow_carry;
    logic        s3_nan;
    logic        s3_inf;
    logic        s3_special_sign;
    logic        s3_zero_sign;

    // Register the significand and both exponents
    always_ff @(posedge clk) begin
        s3_significand <= significand;
        s3_round_bit <= round_bit;
        s3_sticky <= sticky;
        s3_zero <= result_zero;
        s3_sign <= s2_sign;
        s3_exp <= exp_fine;
        s3_exp_carry <= exp_carry;
        s3_underflow <= range_fine[0];
        s3_underflow_carry <= range_carry[0];
        s3_overflow <= range_fine[1];
        s3_overflow_carry <= range_carry[1];
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
        s3_special_sign <= s2_special_sign;
        s3_zero_sign <= s2_zero_sign;
    end

    // Stage 4: rounding and packing

    logic        round_up;
    logic        round_carry;
    logic [22:0] fraction;
    logic [7:0]  exp_final;
    logic        underflow_final;
    logic        overflow_final;
    logic [31:0] result;

    // Round to nearest even
    assign round_up = s3_round_bit & (s3_sticky | s3_significand[0]);
    assign round_carry = round_up & (&s3_significand);
    assign fraction = s3_significand[22:0] + {22'd0, round_up};
    assign exp_final = round_carry ? s3_exp_carry : s3_exp;
    assign underflow_final = round_carry ? s3_underflow_carry : s3_underflow;
    assign overflow_final = round_carry ? s3_overflow_carry : s3_overflow;

    // Pack the result
    always_comb begin
        if (s3_nan) begin
            result = 32'h7FC0_0000;
        end else if (s3_inf) begin
            result = {s3_special_sign, 8'hFF, 23'd0};
        end else if (s3_zero) begin
            result = {s3_zero_sign, 31'd0};
        end else if (underflow_final) begin
            result = {s3_sign, 31'd0};
        end else if (overflow_final) begin
            result = {s3_sign, 8'hFF, 23'd0};
        end else begin
            result = {s3_sign, exp_final, fraction};
        end
    end

    // Register the result
    always_ff @(posedge clk) begin
        out_result <= result;
    end

    // Write the accumulator
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            for (int e = 0; e < NE; e++) begin
                if (valid[3] && write_pipe[3] && set_pipe[3] == 1'(s) && entry_pipe[3] == 5'(e)) begin
                    acc[s][e] <= result;
                end
            end
        end
    end

    assign out_valid = valid[4];
    assign out_set = set_pipe[4];
    assign out_entry = entry_pipe[4];
    assign out_tag = tag_pipe[4];

endmodule
