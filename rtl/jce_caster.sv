// Number caster: JSON number text to a correctly rounded float64.
// The front end checks the grammar, turns up to 19 significant digits into a
// 64-bit significand w and finds the decimal exponent q. The 128-bit entry for
// 5^q is read from the shared table, w times the entry is formed in four
// passes of a 64x32 radix-4 carry-save array, and the product is rounded as
// compute_float does. A number may enter every four cycles, so a register
// loaded once per number can be read for up to four cycles after loading.
module jce_caster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         in_valid,
  input  logic [255:0] in_text,
  input  logic [5:0]   in_length,
  input  logic         in_long,
  input  logic [5:0]   in_tag,
  input  logic [5:0]   in_column,

  input  logic         table_ready,
  output logic         tbl_strobe,
  output logic [9:0]   tbl_index,
  input  logic [127:0] tbl_data,

  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic [5:0]   out_tag,
  output logic [5:0]   out_column,
  output logic [1:0]   out_status,

  output logic         busy
);

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_NULL     = 2'd1;
  localparam logic [1:0] STATUS_SOFTWARE = 2'd2;

  localparam logic [2:0] CLASS_NULL     = 3'd0;
  localparam logic [2:0] CLASS_SOFTWARE = 3'd1;
  localparam logic [2:0] CLASS_ZERO     = 3'd2;
  localparam logic [2:0] CLASS_INFINITY = 3'd3;
  localparam logic [2:0] CLASS_TABLE    = 3'd4;

  // Rows of the multiply array: 16 radix-4 partial products and the two
  // halves of the carry-save accumulator
  localparam int ROWS   = 18;
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [4:0] onehot_index(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      if (onehot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [5:0] count;
    count = '0;
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        count = 6'(63 - i);
      end
    end
    return count;
  endfunction

  // Pipeline valid
  logic [12:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[11:1], in_valid};
    end
  end

  assign busy      = |stage_valid;
  assign out_valid = stage_valid[12];

  // The multiply array serves a number for four cycles, and the table entry
  // arrives in a fixed cycle, so inputs must be at least four cycles apart.
  always_ff @(posedge clk) begin
    if (rst_n && !test_en) begin
      assert (!(in_valid && |stage_valid[3:1]))
        else $error("jce_caster: input within three cycles of the previous one");
    end
  end

  // Cycle 0: byte classes and grammar
  //
  // Classes and the first 'e' and '.' come from the bytes alone, and the
  // length masks them late, because in_length arrives with the text.
  logic [31:0] in_range;
  logic [31:0] is_digit;
  logic [31:0] is_dot;
  logic [31:0] is_exp;
  logic [31:0] is_minus;
  logic [31:0] is_sign;
  logic [31:0] is_zero_char;
  logic [31:0] exp_seen;
  logic [31:0] dot_seen;
  logic [31:0] first_exp;
  logic [31:0] mantissa_dot;
  logic [31:0] byte_ok;
  logic [31:0] dot_ok;
  logic [31:0] exp_ok;
  logic [31:0] mantissa_digit;
  logic [31:0] exp_high_digit;
  logic [127:0] mantissa_nibbles;

  for (genvar i = 0; i < 32; i++) begin : g_byte
    logic [7:0] char;
    logic       allowed;

    assign char            = in_text[8*i +: 8];
    assign in_range[i]     = 6'(i) < in_length;
    assign is_digit[i]     = char >= 8'h30 && char <= 8'h39;
    assign is_dot[i]       = char == 8'h2e;
    assign is_exp[i]       = char == 8'h65 || char == 8'h45;
    assign is_minus[i]     = char == 8'h2d;
    assign is_sign[i]      = is_minus[i] || char == 8'h2b;
    assign is_zero_char[i] = char == 8'h30;

    assign exp_seen[i] = |is_exp[i:0];
    assign dot_seen[i] = |is_dot[i:0];

    if (i == 0) begin : g_first
      assign first_exp[i]    = is_exp[i];
      assign mantissa_dot[i] = is_dot[i];
      assign allowed         = is_digit[i] || is_minus[i] || is_dot[i] || is_exp[i];
    end else begin : g_rest
      assign first_exp[i]    = is_exp[i] && !exp_seen[i-1];
      assign mantissa_dot[i] = is_dot[i] && !dot_seen[i-1] && !exp_seen[i];
      assign allowed         = is_digit[i] || mantissa_dot[i] || first_exp[i] || (first_exp[i-1] && is_sign[i]);
    end

    assign byte_ok[i] = !in_range[i] || allowed;

    if (i < 30) begin : g_ahead2
      assign dot_ok[i] = !(in_range[i] && mantissa_dot[i]) || (in_range[i+1] && is_digit[i+1]);
      assign exp_ok[i] = !(in_range[i] && first_exp[i]) || (in_range[i+1] && is_digit[i+1]) ||
                         (in_range[i+2] && is_sign[i+1] && is_digit[i+2]);
    end else if (i == 30) begin : g_ahead1
      assign dot_ok[i] = !(in_range[i] && mantissa_dot[i]) || (in_range[i+1] && is_digit[i+1]);
      assign exp_ok[i] = !(in_range[i] && first_exp[i]) || (in_range[i+1] && is_digit[i+1]);
    end else begin : g_last
      assign dot_ok[i] = !(in_range[i] && mantissa_dot[i]);
      assign exp_ok[i] = !(in_range[i] && first_exp[i]);
    end

    assign mantissa_digit[i]          = in_range[i] && is_digit[i] && !exp_seen[i];
    assign exp_high_digit[i]          = is_digit[i] && !is_zero_char[i] && exp_seen[i] && 6'(i) + 6'd6 <= in_length;
    assign mantissa_nibbles[4*i +: 4] = mantissa_digit[i] ? char[3:0] : 4'd0;
  end

  // The grammar is reduced to a word per eight bytes here and finished in
  // cycle 1
  logic       negative;
  logic       lead_ok;
  logic [3:0] bytes_ok;

  assign negative = in_range[0] && is_minus[0];
  assign lead_ok  = negative ? in_range[1] && is_digit[1] && !(in_range[2] && is_zero_char[1] && is_digit[2])
                             : in_range[0] && is_digit[0] && !(in_range[1] && is_zero_char[0] && is_digit[1]);

  for (genvar j = 0; j < 4; j++) begin : g_bytes_ok
    assign bytes_ok[j] = &byte_ok[8*j +: 8] && &dot_ok[8*j +: 8] && &exp_ok[8*j +: 8];
  end

  // Exponent digits: the last six bytes of the text, right-aligned by the
  // length. Which of them belong to the exponent is decided in cycle 1 from
  // the position of the 'e'.
  logic [255:0] text_reversed;
  logic [255:0] text_aligned;
  logic [19:0]  tail_nibbles;
  logic [5:0]   tail_digit;

  for (genvar i = 0; i < 32; i++) begin : g_text_reverse
    assign text_reversed[8*(31-i) +: 8] = in_text[8*i +: 8];
  end

  assign text_aligned = text_reversed >> {6'd32 - in_length, 3'b000};

  for (genvar k = 0; k < 6; k++) begin : g_tail
    assign tail_digit[k] = text_aligned[8*k +: 8] >= 8'h30 && text_aligned[8*k +: 8] <= 8'h39;
  end

  for (genvar k = 0; k < 5; k++) begin : g_tail_nibble
    assign tail_nibbles[4*k +: 4] = text_aligned[8*k +: 4];
  end

  // Stage 1 registers
  logic [127:0] s1_nibbles;
  logic [5:0]   s1_length;
  logic [4:0]   s1_exp_pos;
  logic         s1_has_exp;
  logic [4:0]   s1_dot_pos;
  logic         s1_has_dot;
  logic [19:0]  s1_tail_nibbles;
  logic [5:0]   s1_tail_digit;
  logic         s1_exp_big;
  logic         s1_exp_negative;
  logic [3:0]   s1_bytes_ok;
  logic         s1_lead_ok;
  logic         s1_long;
  logic         s1_negative;
  logic         s1_table_ready;
  logic [5:0]   s1_tag;
  logic [5:0]   s1_column;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_nibbles      <= mantissa_nibbles;
      s1_length       <= in_length;
      s1_exp_pos      <= onehot_index(first_exp);
      s1_has_exp      <= |(first_exp & in_range);
      s1_dot_pos      <= onehot_index(mantissa_dot);
      s1_has_dot      <= |(mantissa_dot & in_range);
      s1_tail_nibbles <= tail_nibbles;
      s1_tail_digit   <= tail_digit;
      s1_exp_big      <= |exp_high_digit;
      s1_exp_negative <= |(is_minus[31:1] & in_range[31:1]);
      s1_bytes_ok     <= bytes_ok;
      s1_lead_ok      <= lead_ok;
      s1_long         <= in_long;
      s1_negative     <= negative;
      s1_table_ready  <= table_ready;
      s1_tag          <= in_tag;
      s1_column       <= in_column;
    end
  end

  // Cycle 1: align the significant digits, count them, exponent value
  logic [5:0] mantissa_end;
  logic [4:0] frac_digits;

  assign mantissa_end = s1_has_exp ? {1'b0, s1_exp_pos} : s1_length;
  assign frac_digits  = s1_has_dot ? 5'(mantissa_end - 6'd1 - {1'b0, s1_dot_pos}) : 5'd0;

  // Digit k is the k-th from the end of the mantissa. Nibbles are reversed
  // so that one right shift by 32 minus the mantissa end aligns them.
  logic [127:0] nibbles_reversed;
  logic [127:0] nibbles_aligned;
  logic [3:0]   digit [19];

  for (genvar i = 0; i < 32; i++) begin : g_reverse
    assign nibbles_reversed[4*(31-i) +: 4] = s1_nibbles[4*i +: 4];
  end

  assign nibbles_aligned = nibbles_reversed >> {6'd32 - mantissa_end, 2'b00};

  // Skip the dot, which sits at aligned position frac_digits
  for (genvar k = 0; k < 19; k++) begin : g_digit
    assign digit[k] = (s1_has_dot && 5'(k) >= frac_digits) ? nibbles_aligned[4*(k+1) +: 4]
                                                              : nibbles_aligned[4*k +: 4];
  end

  // Significant digit count
  logic [31:0] nonzero_below;
  logic [31:0] first_nonzero;
  logic [4:0]  first_nonzero_pos;
  logic        has_nonzero;
  logic [5:0]  significant;
  logic        too_many;
  logic [31:0] nonzero;

  for (genvar i = 0; i < 32; i++) begin : g_nonzero_digit
    assign nonzero[i] = s1_nibbles[4*i +: 4] != 4'd0;
  end

  assign nonzero_below[0] = 1'b0;
  for (genvar i = 1; i < 32; i++) begin : g_nonzero
    assign nonzero_below[i] = |nonzero[i-1:0];
  end

  assign first_nonzero     = nonzero & ~nonzero_below;
  assign first_nonzero_pos = onehot_index(first_nonzero);
  assign has_nonzero       = |nonzero;
  assign significant       = mantissa_end - {1'b0, first_nonzero_pos} -
                             6'(s1_has_dot && first_nonzero_pos < s1_dot_pos);
  assign too_many          = has_nonzero && significant > 6'd19;

  // Exponent value. Tail byte k is an exponent digit when it is a digit
  // behind the 'e'. A non-zero digit sixth or further from the end makes
  // the exponent at least 100,000, which is taken as 99,999.
  logic [5:0]  exp_digit_valid;
  logic [19:0] exp_digits;
  logic [16:0] exp_value;
  logic        grammar_ok;

  for (genvar k = 0; k < 6; k++) begin : g_exp_digit
    assign exp_digit_valid[k] = s1_has_exp && s1_tail_digit[k] && s1_length > 6'(k) + {1'b0, s1_exp_pos} + 6'd1;
  end

  for (genvar k = 0; k < 5; k++) begin : g_exp_nibble
    assign exp_digits[4*k +: 4] = exp_digit_valid[k] ? s1_tail_nibbles[4*k +: 4] : 4'd0;
  end

  assign exp_value = s1_exp_big ? 17'd99999 :
                     17'(exp_digits[19:16]) * 17'd10000 +
                     17'(exp_digits[15:12]) * 17'd1000 +
                     17'(exp_digits[11:8]) * 17'd100 +
                     17'(exp_digits[7:4]) * 17'd10 +
                     17'(exp_digits[3:0]);

  assign grammar_ok = &s1_bytes_ok && s1_lead_ok;

  // Stage 2 registers
  logic [75:0] s2_digits;
  logic [16:0] s2_exp_value;
  logic        s2_exp_negative;
  logic [4:0]  s2_frac_digits;
  logic        s2_has_nonzero;
  logic        s2_too_many;
  logic        s2_grammar_ok;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      for (int k = 0; k < 19; k++) begin
        s2_digits[4*k +: 4] <= digit[k];
      end
      s2_exp_value    <= exp_value;
      s2_exp_negative <= s1_exp_negative;
      s2_frac_digits  <= frac_digits;
      s2_has_nonzero  <= has_nonzero;
      s2_too_many     <= too_many;
      s2_grammar_ok   <= grammar_ok;
    end
  end

  // Cycle 2: decimal exponent, class, table strobe, digit groups

  logic signed [17:0] exp_signed;
  logic signed [17:0] q_full;
  logic [2:0]         number_class;

  assign exp_signed = s2_exp_negative ? -$signed({1'b0, s2_exp_value}) : $signed({1'b0, s2_exp_value});
  assign q_full     = exp_signed - $signed({13'd0, s2_frac_digits});

  always_comb begin
    if (s1_long) begin
      number_class = CLASS_SOFTWARE;
    end else if (!s2_grammar_ok) begin
      number_class = CLASS_NULL;
    end else if (s2_too_many || !s1_table_ready) begin
      number_class = CLASS_SOFTWARE;
    end else if (!s2_has_nonzero || q_full < -18'sd342) begin
      number_class = CLASS_ZERO;
    end else if (q_full > 18'sd308) begin
      number_class = CLASS_INFINITY;
    end else begin
      number_class = CLASS_TABLE;
    end
  end

  // Groups of two, four and eight digits
  logic [6:0]  pair [9];
  logic [13:0] quad [4];
  logic [26:0] octet_low;
  logic [26:0] octet_mid;
  logic [9:0]  top_digits;

  for (genvar j = 0; j < 9; j++) begin : g_pair
    assign pair[j] = 7'(s2_digits[4*(2*j+1) +: 4]) * 7'd10 + 7'(s2_digits[4*(2*j) +: 4]);
  end

  for (genvar j = 0; j < 4; j++) begin : g_quad
    assign quad[j] = 14'(pair[2*j+1]) * 14'd100 + 14'(pair[2*j]);
  end

  assign octet_low  = 27'(quad[1]) * 27'd10000 + 27'(quad[0]);
  assign octet_mid  = 27'(quad[3]) * 27'd10000 + 27'(quad[2]);
  assign top_digits = 10'(s2_digits[75:72]) * 10'd100 + 10'(pair[8]);

  // Stage 3 registers
  logic [2:0]        s3_class;
  logic signed [9:0] s3_q;
  logic [26:0]       s3_octet_low;
  logic [26:0]       s3_octet_mid;
  logic [9:0]        s3_top_digits;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      s3_class      <= number_class;
      s3_q          <= q_full[9:0];
      s3_octet_low  <= octet_low;
      s3_octet_mid  <= octet_mid;
      s3_top_digits <= top_digits;
    end
  end

  // Table read strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_strobe <= 1'b0;
    end else begin
      tbl_strobe <= stage_valid[2] && number_class == CLASS_TABLE;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      tbl_index <= q_full[9:0] + 10'd342;
    end
  end

  // Cycle 3: significand and binary exponent estimate
  logic [63:0]        significand;
  logic signed [31:0] q_scaled;
  logic signed [12:0] power;

  assign significand = 64'(s3_top_digits) * 64'd10000000000000000 +
                       64'(s3_octet_mid) * 64'd100000000 +
                       64'(s3_octet_low);

  // floor(217706 q / 65536) + 63 + 1023
  assign q_scaled = 32'(s3_q) * 32'sd217706;
  assign power    = 13'(q_scaled >>> 16) + 13'sd1086;

  logic [63:0]        s4_significand;
  logic signed [12:0] s4_power;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      s4_significand <= significand;
      s4_power       <= power;
    end
  end

  // Cycle 4: leading zeros, q ranges, and the fields move on
  logic [5:0] s5_shift;
  logic       s5_round_even;
  logic       s5_unsafe;
  logic [2:0] s5_class;
  logic       s5_negative;
  logic [5:0] s5_tag;
  logic [5:0] s5_column;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      s5_shift      <= leading_zeros(s4_significand);
      s5_round_even <= s3_q >= -10'sd4 && s3_q <= 10'sd23;
      s5_unsafe     <= s3_q < -10'sd27 || s3_q > 10'sd55;
      s5_class      <= s3_class;
      s5_negative   <= s1_negative;
      s5_tag        <= s1_tag;
      s5_column     <= s1_column;
    end
  end

  // Cycle 5: normalize, and three times w for the radix-4 digits
  logic [63:0]        normalized;
  logic [63:0]        s6_multiplier;
  logic [65:0]        s6_triple;
  logic signed [12:0] s6_exponent;

  assign normalized = s4_significand << s5_shift;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      s6_multiplier <= normalized;
      s6_triple     <= {2'b00, normalized} + {1'b0, normalized, 1'b0};
      s6_exponent   <= s4_power - $signed({7'd0, s5_shift});
    end
  end

  // Cycles 6 to 9: product in four passes of 32 entry bits
  //
  // Passes 0 and 1 form w x T_lo, passes 2 and 3 form w x T_hi. Every pass
  // places its partial products 32 bits up, and the second pass of each pair
  // adds the accumulator shifted down by 32. The accumulator keeps bits 127
  // to 32 as a carry-save pair and bits 31 to 0 resolved. The second pass
  // resolves the bits that the shift moves below bit 32 beside the array and
  // passes their carry in at bit 32, so the final add is 96 bits wide.
  // The table holds its read data until this caster's next entry arrives, in
  // cycle 9 at the earliest, so each pass takes its digits from tbl_data one
  // cycle ahead and no copy of the entry is kept.
  logic [31:0] next_slice;
  logic [15:0] digit_one;
  logic [15:0] digit_two;
  logic [15:0] digit_three;
  logic        second_pass;

  always_comb begin
    if (stage_valid[5]) begin
      next_slice = tbl_data[31:0];
    end else if (stage_valid[6]) begin
      next_slice = tbl_data[63:32];
    end else if (stage_valid[7]) begin
      next_slice = tbl_data[95:64];
    end else begin
      next_slice = tbl_data[127:96];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      digit_one[k]   <= next_slice[2*k +: 2] == 2'd1;
      digit_two[k]   <= next_slice[2*k +: 2] == 2'd2;
      digit_three[k] <= next_slice[2*k +: 2] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pass <= 1'b0;
    end else begin
      second_pass <= stage_valid[6] || stage_valid[8];
    end
  end

  // Radix-4 partial products with digits 0 to 3 and a stored 3w. We avoid
  // Booth digits because a negative row would let the carry-save pair wrap
  // past 2^128, and the shift down by 32 would then lose that carry.
  // Rows hold product bits 127 to 32.
  logic [95:0]    tree [LEVELS+1][ROWS];
  logic [127:32]  acc_sum;
  logic [127:32]  acc_carry;
  logic [31:0]    acc_low;
  logic [32:0]    shifted_low;

  assign shifted_low = {1'b0, acc_sum[63:32]} + {1'b0, acc_carry[63:32]};

  for (genvar k = 0; k < 16; k++) begin : g_partial
    logic [65:0] partial;

    assign partial = ({2'b00, s6_multiplier} & {66{digit_one[k]}}) |
                     ({1'b0, s6_multiplier, 1'b0} & {66{digit_two[k]}}) |
                     (s6_triple & {66{digit_three[k]}});

    // Row 1 starts at bit 34, so bit 32 takes the carry of the shifted low
    // bits
    if (k == 1) begin : g_carry_in
      assign tree[0][k] = {28'd0, partial, 1'b0, second_pass && shifted_low[32]};
    end else begin : g_row
      assign tree[0][k] = {30'd0, partial} << (2 * k);
    end
  end

  assign tree[0][16] = second_pass ? {32'd0, acc_sum[127:64]} : 96'd0;
  assign tree[0][17] = second_pass ? {32'd0, acc_carry[127:64]} : 96'd0;

  // Carry-save reduction, three rows into two per level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [95:0] a;
      logic [95:0] b;
      logic [95:0] c;

      assign a = tree[l][3*g];
      assign b = tree[l][3*g+1];
      assign c = tree[l][3*g+2];
      assign tree[l+1][2*g]   = a ^ b ^ c;
      assign tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign tree[l+1][2*GROUPS+r] = tree[l][3*GROUPS+r];
    end
  end

  always_ff @(posedge clk) begin
    if (|stage_valid[9:6]) begin
      acc_sum   <= tree[LEVELS][0];
      acc_carry <= tree[LEVELS][1];
      acc_low   <= second_pass ? shifted_low[31:0] : 32'd0;
    end
  end

  // Final add of bits 127 to 32. In cycle 8 its upper half is that of
  // w x T_lo, and in cycle 10 it gives hi and the upper half of lo.
  logic [95:0] plain_sum;
  logic [63:0] low_upper;

  assign plain_sum = acc_sum + acc_carry;

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      low_upper <= plain_sum[95:32];
    end
  end

  // Cycle 8: fields for rounding
  logic               s9_round_even;
  logic               s9_unsafe;
  logic [2:0]         s9_class;
  logic               s9_negative;
  logic signed [12:0] s9_exponent;
  logic               s9_sub_if_even;
  logic               s9_sub_if_odd;
  logic               s9_zero_if_even;
  logic               s9_zero_if_odd;
  logic [5:0]         s9_sub_shift;

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      s9_round_even   <= s5_round_even;
      s9_unsafe       <= s5_unsafe;
      s9_class        <= s5_class;
      s9_negative     <= s5_negative;
      out_tag         <= s5_tag;
      out_column      <= s5_column;
      s9_exponent     <= s6_exponent;
      s9_sub_if_even  <= s6_exponent <= 13'sd0;
      s9_sub_if_odd   <= s6_exponent <= -13'sd1;
      s9_zero_if_even <= s6_exponent <= -13'sd63;
      s9_zero_if_odd  <= s6_exponent <= -13'sd64;
      s9_sub_shift    <= 6'(-s6_exponent);
    end
  end

  // Cycle 10: the second product when the low 9 bits of hi are ones. Its
  // upper half adds to lo, and the carry makes hi one larger. hi then ends
  // in nine ones, so only bits 63 to 9 count up.
  logic [63:0] plain_hi;
  logic [63:0] plain_lo;
  logic [64:0] fixed_lo;
  logic        needs_low;
  logic [63:0] hi_bumped;

  assign plain_hi  = plain_sum[95:32];
  assign plain_lo  = {plain_sum[31:0], acc_low};
  assign fixed_lo  = {1'b0, plain_lo} + {1'b0, low_upper};
  assign needs_low = &plain_hi[8:0];
  assign hi_bumped = {plain_hi[63:9] + 55'd1, 9'd0};

  logic [63:0] s11_hi;
  logic        s11_lo_ones;
  logic        s11_lo_small;

  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      if (needs_low) begin
        s11_hi       <= fixed_lo[64] ? hi_bumped : plain_hi;
        s11_lo_ones  <= &fixed_lo[63:0];
        s11_lo_small <= fixed_lo[63:1] == 63'd0;
      end else begin
        s11_hi       <= plain_hi;
        s11_lo_ones  <= &plain_lo;
        s11_lo_small <= plain_lo[63:1] == 63'd0;
      end
    end
  end

  // Cycle 11: round and pack
  logic               upper;
  logic [53:0]        mantissa;
  logic               low_clear;
  logic               tie;
  logic               subnormal;
  logic               underflow;
  logic [53:0]        subnormal_mantissa;
  logic [53:0]        round_in;
  logic [53:0]        rounded;
  logic signed [12:0] exponent;
  logic signed [12:0] exponent_rounded;

  assign upper     = s11_hi[63];
  assign mantissa  = upper ? s11_hi[63:10] : s11_hi[62:9];
  assign low_clear = upper ? s11_hi[9:0] == 10'd0 : s11_hi[8:0] == 9'd0;
  assign tie       = s11_lo_small && s9_round_even && mantissa[1:0] == 2'b01 && low_clear;
  assign subnormal = upper ? s9_sub_if_odd : s9_sub_if_even;
  assign underflow = upper ? s9_zero_if_odd : s9_zero_if_even;

  // A subnormal shift of 1 - e on hi >> (u + 9) is hi >> (10 - e0), which
  // does not depend on u
  assign subnormal_mantissa = s11_hi[63:10] >> s9_sub_shift;

  assign round_in = subnormal ? subnormal_mantissa : {mantissa[53:1], mantissa[0] && !tie};
  assign rounded  = {1'b0, round_in[53:1]} + 54'(round_in[0]);

  assign exponent         = s9_exponent + 13'(upper);
  assign exponent_rounded = exponent + 13'(rounded[53]);

  logic [63:0] result_data;
  logic [1:0]  result_status;

  always_comb begin
    result_status = STATUS_OK;
    result_data   = {s9_negative, 63'd0};
    case (s9_class)
      CLASS_NULL: begin
        result_status = STATUS_NULL;
        result_data   = 64'd0;
      end
      CLASS_SOFTWARE: begin
        result_status = STATUS_SOFTWARE;
        result_data   = 64'd0;
      end
      CLASS_INFINITY: begin
        result_data = {s9_negative, 11'h7ff, 52'd0};
      end
      CLASS_TABLE: begin
        if (s11_lo_ones && s9_unsafe) begin
          result_status = STATUS_SOFTWARE;
          result_data   = 64'd0;
        end else if (subnormal) begin
          if (!underflow) begin
            result_data = {s9_negative, 10'd0, rounded[52], rounded[51:0]};
          end
        end else if (exponent_rounded >= 13'sd2047) begin
          result_data = {s9_negative, 11'h7ff, 52'd0};
        end else begin
          result_data = {s9_negative, exponent_rounded[10:0], rounded[53] ? 52'd0 : rounded[51:0]};
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage_valid[11]) begin
      out_data   <= result_data;
      out_status <= result_status;
    end
  end

endmodule
