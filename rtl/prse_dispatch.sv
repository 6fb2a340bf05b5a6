// Tone dispatch: eliminates column 0 of each tone with r_0 and hands the tone to the lanes in turn.
module prse_dispatch
  import prse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // FROM THE CORRELATOR
  input  logic                         tone_valid,
  input  logic [8:0]                   tone_index,
  input  logic                         tone_last,
  input  occasion_cfg_t                tone_cfg,
  input  logic [5:0][1:0][5:0]         tone_gram,
  input  logic [3:0][1:0][20:0]        tone_mf,

  // TO THE LANES
  output logic [LANES-1:0]             lane_load,
  output logic [8:0]                   load_index,
  output logic                         load_last,
  output logic                         load_pivot,
  output logic [17:0]                  load_r0_mantissa,
  output logic [4:0]                   load_r0_exponent,
  output logic [1:0][17:0]             load_u10,
  output logic [1:0][17:0]             load_u20,
  output logic [1:0][17:0]             load_u30,
  output logic [1:0][17:0]             load_w0,
  output logic [26:0]                  load_d1,
  output logic [1:0][17:0]             load_u21,
  output logic [1:0][17:0]             load_u31,
  output logic [1:0][17:0]             load_c32,
  output logic [26:0]                  load_d2,
  output logic [26:0]                  load_d3,
  output logic [1:0][17:0]             load_w1,
  output logic [1:0][17:0]             load_z2,
  output logic [1:0][17:0]             load_z3
);

  localparam int POINTER_WIDTH = (LANES > 2) ? 2 : 1;

  // TONE STEPS
  // step[n] is high in cycle T0+n+1 of a tone. Tones are never less than six cycles apart, so every resource
  // below is used by a tone within six cycles, and every record is read only in the six cycles after its write.
  logic [13:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[12:0], tone_valid};
    end
  end

  // LANE POINTER
  // Runs on across occasions, because 512 tones are not a multiple of every lane count.
  logic [POINTER_WIDTH-1:0] pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (tone_valid) begin
      if (32'(pointer) == LANES - 1) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // FORMATS
  function automatic logic [17:0] saturate18(input logic [23:0] value);
    if (value[23:17] == {7{value[23]}}) begin
      return value[17:0];
    end else begin
      return {value[23], {17{~value[23]}}};
    end
  endfunction

  // z 2^(1-k), rounded half up
  function automatic logic [17:0] scale_mf(input logic [20:0] value, input logic [1:0] shift);
    logic signed [23:0] wide;
    logic signed [23:0] scaled;
    wide = 24'(signed'(value));
    case (shift)
      2'd0:    scaled = wide <<< 1;
      2'd1:    scaled = wide;
      2'd2:    scaled = (wide + 24'sd1) >>> 1;
      default: scaled = (wide + 24'sd2) >>> 2;
    endcase
    return saturate18(scaled);
  endfunction

  // Gram term in s2.15 at scale 2^-k
  function automatic logic [17:0] gram_term(input logic [5:0] value, input logic [1:0] shift);
    logic [23:0] wide;
    wide = 24'(signed'(value));
    case (shift)
      2'd0:    return saturate18(wide << 15);
      2'd1:    return saturate18(wide << 14);
      2'd2:    return saturate18(wide << 13);
      default: return saturate18(wide << 12);
    endcase
  endfunction

  function automatic logic [1:0][17:0] gram_pair(input logic [1:0][5:0] value, input logic [1:0] shift);
    return {gram_term(value[1], shift), gram_term(value[0], shift)};
  endfunction

  // Diagonal in the pivot format from its compact form (2 N_obs + lambda) 2^8, or 2^(8+k) for a disabled cell
  function automatic logic [26:0] diagonal(input logic [16:0] value, input logic [1:0] shift);
    case (shift)
      2'd0:    return 27'(value) << 8;
      2'd1:    return 27'(value) << 7;
      2'd2:    return 27'(value) << 6;
      default: return 27'(value) << 5;
    endcase
  endfunction

  // INPUT STAGE
  logic [1:0]               k;
  logic [3:0]               enable;
  logic [5:0][1:0][5:0]     gram;
  logic [3:0][1:0][17:0]    z_scaled;
  logic [3:0][16:0]         diagonal_compact;

  always_comb begin
    case (tone_cfg.obs_count)
      4'd0, 4'd1: k = 2'd0;
      4'd2:       k = 2'd1;
      4'd3, 4'd4: k = 2'd2;
      default:    k = 2'd3;
    endcase
  end

  assign enable = tone_cfg.cell_enable;

  // Gram terms of pairs (1,0), (2,0), (2,1), (3,0), (3,1), (3,2)
  assign gram[0] = (enable[1] & enable[0]) ? tone_gram[0] : '0;
  assign gram[1] = (enable[2] & enable[0]) ? tone_gram[1] : '0;
  assign gram[2] = (enable[2] & enable[1]) ? tone_gram[2] : '0;
  assign gram[3] = (enable[3] & enable[0]) ? tone_gram[3] : '0;
  assign gram[4] = (enable[3] & enable[1]) ? tone_gram[4] : '0;
  assign gram[5] = (enable[3] & enable[2]) ? tone_gram[5] : '0;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int part = 0; part < 2; part++) begin
        z_scaled[c][part] = enable[c] ? scale_mf(tone_mf[c][part], k) : 18'd0;
      end
      if (enable[c]) begin
        diagonal_compact[c] = 17'({tone_cfg.obs_count, 9'd0}) + 17'(tone_cfg.weight[c]);
      end else begin
        diagonal_compact[c] = 17'd1 << (4'd8 + 4'(k));
      end
    end
  end

  // RECORD, T0+1 TO T0+6
  logic [8:0]               s0_index;
  logic                     s0_last;
  logic [POINTER_WIDTH-1:0] s0_lane;
  logic [1:0]               s0_k;
  logic [26:0]              s0_d0;
  logic [3:1][16:0]         s0_diagonal;
  logic [5:0][1:0][5:0]     s0_gram;
  logic [3:0][1:0][17:0]    s0_z;

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      s0_index <= tone_index;
      s0_last <= tone_last;
      s0_lane <= pointer;
      s0_k <= k;
      s0_d0 <= diagonal(diagonal_compact[0], k);
      s0_diagonal <= diagonal_compact[3:1];
      s0_gram <= gram;
      s0_z <= z_scaled;
    end
  end

  // RECORD, T0+7 TO T0+12
  logic [8:0]               s1_index;
  logic                     s1_last;
  logic [POINTER_WIDTH-1:0] s1_lane;
  logic [1:0]               s1_k;
  logic [3:1][16:0]         s1_diagonal;
  logic [5:0][1:0][5:0]     s1_gram;
  logic [3:0][1:0][17:0]    s1_z;

  always_ff @(posedge clk) begin
    if (step[5]) begin
      s1_index <= s0_index;
      s1_last <= s0_last;
      s1_lane <= s0_lane;
      s1_k <= s0_k;
      s1_diagonal <= s0_diagonal;
      s1_gram <= s0_gram;
      s1_z <= s0_z;
    end
  end

  // RECORD FOR T0+13
  logic [1:0]               s2_k;
  logic [16:0]              s2_diagonal3;

  always_ff @(posedge clk) begin
    if (step[11]) begin
      s2_k <= s1_k;
      s2_diagonal3 <= s1_diagonal[3];
    end
  end

  // RECIPROCAL OF THE FIRST PIVOT
  // r_0 is valid from T0+6 to T0+11. Its multiplier is free after the Newton-Raphson step and forms
  // z_0 r_0 for v_0, issued at T0+6 and T0+7 and read at T0+8 and T0+9.
  logic [17:0] r0_mantissa;
  logic [4:0]  r0_exponent;
  logic        r0_saturated;
  logic [39:0] r0_product;

  prse_reciprocal u_reciprocal (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (step[0]),
    .d             (29'(signed'(s0_d0))),
    .product_load  (step[4] | step[5]),
    .product_x     (step[4] ? s0_z[0][0] : s0_z[0][1]),
    .product       (r0_product),
    .r_mantissa    (r0_mantissa),
    .r_exponent    (r0_exponent),
    .r_scale       (),
    .r_saturated   (r0_saturated)
  );

  // SMALL PRODUCTS
  // One complex product x conj(y) of Gram terms per cycle gives the next operand of each multiplier with r_0.
  // The pair is selected a cycle ahead: (a_10, a_10) at T0+4, (a_20, a_10), (a_30, a_10), (a_30, a_20),
  // (a_20, a_20) and (a_30, a_30) at T0+5 to T0+9.
  logic [1:0][5:0]    small_x;
  logic [1:0][5:0]    small_y;
  logic               small_square;
  logic [10:0]        small_re;
  logic [10:0]        small_im;
  logic signed [11:0] operand_re;
  logic signed [11:0] operand_im;

  always_ff @(posedge clk) begin
    if (step[3]) begin
      small_x <= s0_gram[0];
      small_y <= s0_gram[0];
    end else if (step[4]) begin
      small_x <= s0_gram[1];
      small_y <= s0_gram[0];
    end else if (step[5]) begin
      small_x <= s0_gram[3];
      small_y <= s0_gram[0];
    end else if (step[6]) begin
      small_x <= s1_gram[3];
      small_y <= s1_gram[1];
    end else if (step[7]) begin
      small_x <= s1_gram[1];
      small_y <= s1_gram[1];
    end else begin
      small_x <= s1_gram[3];
      small_y <= s1_gram[3];
    end
    small_square <= step[3] | step[7] | step[8];
  end

  // The operands are read from the registers directly, so that synthesis keeps the registers' names.
  assign small_re = 11'(signed'(small_x[0]) * signed'(small_y[0])) + 11'(signed'(small_x[1]) * signed'(small_y[1]));
  assign small_im = 11'(signed'(small_x[1]) * signed'(small_y[0])) - 11'(signed'(small_x[0]) * signed'(small_y[1]));

  // A square is unsigned, a column product signed.
  always_ff @(posedge clk) begin
    operand_re <= small_square ? signed'({1'b0, small_re}) : signed'({small_re[10], small_re});
    operand_im <= signed'({small_im[10], small_im});
  end

  // SHIFT OF THE PRODUCTS WITH r_0
  // 2k - 6 + e_0 truncates a pivot term; a column term is shifted one bit less and rounded at the subtraction.
  logic [4:0] pivot_shift;

  always_ff @(posedge clk) begin
    if (step[6]) begin
      pivot_shift <= {2'd0, s1_k, 1'b0} + r0_exponent - 5'd6;
    end
  end

  // PRODUCTS WITH r_0
  // First stage of a 12x18 product: radix-4 Booth rows of the small signed operand a and a carry-save tree.
  // Each row is a 20-bit two's complement value with its sign bit inverted; the constant row takes back
  // 2^19 for every row and holds the +1 of every negated row. Seven rows reduce to two in four levels.
  function automatic logic [1:0][29:0] booth_tree(input logic [11:0] a, input logic [17:0] b);
    logic [12:0] a_ext;
    logic [19:0] b_ext;
    logic [29:0] rows [6];
    logic [29:0] constant_row;
    logic [29:0] level1 [4];
    logic [29:0] level2 [2];
    logic [29:0] level3 [2];
    logic [29:0] sum;
    logic [29:0] carry;

    a_ext = {a, 1'b0};
    b_ext = {2'b00, b};
    constant_row = '0;
    for (int i = 0; i < 6; i++) begin
      logic [2:0]  bits;
      logic        one;
      logic        two;
      logic [19:0] magnitude;
      logic [19:0] row;

      bits = a_ext[2*i +: 3];
      one = bits[1] ^ bits[0];
      two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      magnitude = one ? b_ext : (two ? {b_ext[18:0], 1'b0} : 20'd0);
      row = magnitude ^ {20{bits[2]}};
      rows[i] = 30'({~row[19], row[18:0]}) << (2 * i);
      constant_row = constant_row - (30'(1) << (19 + 2 * i)) + (30'(bits[2]) << (2 * i));
    end

    level1[0] = rows[0] ^ rows[1] ^ rows[2];
    level1[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    level1[2] = rows[3] ^ rows[4] ^ rows[5];
    level1[3] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
    level3[0] = level2[0] ^ level2[1] ^ level1[3];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level1[3]) | (level2[1] & level1[3])) << 1;
    sum = level3[0] ^ level3[1] ^ constant_row;
    carry = ((level3[0] & level3[1]) | (level3[0] & constant_row) | (level3[1] & constant_row)) << 1;
    return {carry, sum};
  endfunction

  // Multiplier 0 issues d_1, u_21, u_31, c_32 (real parts), d_2 and d_3 at T0+6 to T0+11, multiplier 1 the
  // imaginary parts at T0+7 to T0+9. Each result is ready four cycles after issue.
  logic [1:0][11:0] issue_a;
  logic [1:0][29:0] tree_sum;
  logic [1:0][29:0] tree_carry;
  logic [1:0][29:0] stage_sum;
  logic [1:0][29:0] stage_carry;
  logic [1:0][29:0] product;
  logic [1:0][29:0] shifted;
  logic [1:0][27:0] base;

  assign issue_a = {operand_im, operand_re};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      {tree_carry[m], tree_sum[m]} = booth_tree(issue_a[m], r0_mantissa);
    end
  end

  always_ff @(posedge clk) begin
    stage_sum <= tree_sum;
    stage_carry <= tree_carry;
    for (int m = 0; m < 2; m++) begin
      product[m] <= stage_sum[m] + stage_carry[m];
      shifted[m] <= 30'(signed'(product[m]) >>> pivot_shift);
    end
  end

  // Bases: a pivot's diagonal, or twice a column's Gram term, selected in the shift cycle
  function automatic logic [27:0] pivot_base(input logic [16:0] value, input logic [1:0] shift);
    return 28'(diagonal(value, shift));
  endfunction

  function automatic logic [27:0] column_base(input logic [5:0] value, input logic [1:0] shift);
    logic [17:0] term;
    term = gram_term(value, shift);
    return {{9{term[17]}}, term, 1'b0};
  endfunction

  always_ff @(posedge clk) begin
    base[0] <= ({28{step[7]}} & pivot_base(s1_diagonal[1], s1_k))
             | ({28{step[8]}} & column_base(s1_gram[2][0], s1_k))
             | ({28{step[9]}} & column_base(s1_gram[4][0], s1_k))
             | ({28{step[10]}} & column_base(s1_gram[5][0], s1_k))
             | ({28{step[11]}} & pivot_base(s1_diagonal[2], s1_k))
             | ({28{step[12]}} & pivot_base(s2_diagonal3, s2_k));
    base[1] <= ({28{step[8]}} & column_base(s1_gram[2][1], s1_k))
             | ({28{step[9]}} & column_base(s1_gram[4][1], s1_k))
             | ({28{step[10]}} & column_base(s1_gram[5][1], s1_k));
  end

  // RESULTS
  // With P = floor(x m_0 / 2^s), a pivot is sat27(d - P), and a column term a - round(g m_0 / 2^(s+1)) equals
  // floor((2a - P) / 2), so it needs no rounding constant.
  function automatic logic [26:0] saturate27(input logic [29:0] value);
    if (value[29:26] == {4{value[29]}}) begin
      return value[26:0];
    end else begin
      return {value[29], {26{~value[29]}}};
    end
  endfunction

  function automatic logic [17:0] saturate18_half(input logic [29:1] value);
    if (value[29:18] == {12{value[29]}}) begin
      return value[18:1];
    end else begin
      return {value[29], {17{~value[29]}}};
    end
  endfunction

  logic [1:0][29:0] difference;
  logic [26:0]      pivot;
  logic [1:0][17:0] column;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      difference[m] = 30'(signed'(base[m])) - shifted[m];
    end
  end

  // One register holds d_1, d_2 and d_3 in turn, and one holds u_21, u_31 and c_32, each until the lane has
  // picked it up.
  always_ff @(posedge clk) begin
    if (step[8] | step[12] | step[13]) begin
      pivot <= saturate27(difference[0]);
    end
    if (step[9] | step[10] | step[11]) begin
      column[0] <= saturate18_half(difference[0][29:1]);
      column[1] <= saturate18_half(difference[1][29:1]);
    end
  end

  // v_0 = r_0 w_0
  // The reciprocal's multiplier takes its operand as unsigned, so m_0 2^18 is taken back for a negative w_0.
  // The product rule's rounding to s16.1 is folded into one constant 2^(9+e_0) and a shift by 10 + e_0.
  logic               w0_negative;
  logic signed [39:0] v0_product;
  logic signed [39:0] v0_shifted;
  logic [1:0][17:0]   v0;

  function automatic logic [17:0] saturate18_wide(input logic [39:0] value);
    if (value[39:17] == {23{value[39]}}) begin
      return value[17:0];
    end else begin
      return {value[39], {17{~value[39]}}};
    end
  endfunction

  assign w0_negative = step[7] ? s1_z[0][0][17] : s1_z[0][1][17];
  assign v0_shifted = v0_product >>> (5'd10 + r0_exponent);

  always_ff @(posedge clk) begin
    v0_product <= signed'(r0_product) - (w0_negative ? signed'({4'd0, r0_mantissa, 18'd0}) : 40'sd0)
                + signed'(40'd1 << (5'd9 + r0_exponent));
    if (step[8]) begin
      v0[0] <= saturate18_wide(v0_shifted);
    end
    if (step[9]) begin
      v0[1] <= saturate18_wide(v0_shifted);
    end
  end

  // RIGHT-HAND SIDE
  // (z_j 2^k + 2^(k-1) - a_j0 v_0) / 2^k for j = 1, 2, 3: operands and base at T0+10 to T0+12, products in
  // carry-save form in the next cycle, then added, shifted and saturated in the third.
  // Radix-4 Booth rows of two 6x18 products, each negated or not, with the base as the addend row.
  function automatic logic [1:0][26:0] rhs_tree(input logic [5:0] a_first, input logic [17:0] v_first,
                                                input logic negate_first, input logic [5:0] a_second,
                                                input logic [17:0] v_second, input logic negate_second,
                                                input logic [26:0] addend);
    logic [6:0]  a_ext [2];
    logic [19:0] v_ext [2];
    logic        negate [2];
    logic [26:0] rows [6];
    logic [26:0] constant_row;
    logic [26:0] level1 [4];
    logic [26:0] level2 [4];
    logic [26:0] level3 [2];
    logic [26:0] sum;
    logic [26:0] carry;

    a_ext[0] = {a_first, 1'b0};
    a_ext[1] = {a_second, 1'b0};
    v_ext[0] = 20'(signed'(v_first));
    v_ext[1] = 20'(signed'(v_second));
    negate[0] = negate_first;
    negate[1] = negate_second;
    constant_row = '0;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 3; i++) begin
        logic [2:0]  bits;
        logic        one;
        logic        two;
        logic        negative;
        logic [19:0] magnitude;
        logic [19:0] row;

        bits = a_ext[p][2*i +: 3];
        one = bits[1] ^ bits[0];
        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        negative = bits[2] ^ negate[p];
        magnitude = one ? v_ext[p] : (two ? {v_ext[p][18:0], 1'b0} : 20'd0);
        row = magnitude ^ {20{negative}};
        rows[3*p+i] = 27'({~row[19], row[18:0]}) << (2 * i);
        constant_row = constant_row - (27'(1) << (19 + 2 * i)) + (27'(negative) << (2 * i));
      end
    end

    level1[0] = rows[0] ^ rows[1] ^ rows[2];
    level1[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    level1[2] = rows[3] ^ rows[4] ^ rows[5];
    level1[3] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
    level2[2] = level1[3] ^ constant_row ^ addend;
    level2[3] = ((level1[3] & constant_row) | (level1[3] & addend) | (constant_row & addend)) << 1;
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    sum = level3[0] ^ level3[1] ^ level2[3];
    carry = ((level3[0] & level3[1]) | (level3[0] & level2[3]) | (level3[1] & level2[3])) << 1;
    return {carry, sum};
  endfunction

  logic [1:0][5:0]         rhs_a;
  logic [1:0][26:0]        rhs_addend;
  logic [1:0]              rhs_k;
  logic [1:0]              rhs_total_k;
  logic [1:0][17:0]        rhs_z;
  logic [26:0]             rhs_round;
  logic [1:0][26:0]        rhs_sum;
  logic [1:0][26:0]        rhs_carry;
  logic signed [1:0][26:0] rhs_total;
  logic [1:0][17:0]        rhs_value;
  logic [1:0][17:0]        w1;
  logic [1:0][17:0]        z2;
  logic [1:0][17:0]        z3;

  always_comb begin
    if (step[9]) begin
      rhs_z = s1_z[1];
    end else if (step[10]) begin
      rhs_z = s1_z[2];
    end else begin
      rhs_z = s1_z[3];
    end
  end

  assign rhs_round = (s1_k == 2'd0) ? 27'd0 : 27'd1 << (s1_k - 2'd1);

  always_ff @(posedge clk) begin
    if (step[9]) begin
      rhs_a <= s1_gram[0];
    end else if (step[10]) begin
      rhs_a <= s1_gram[1];
    end else begin
      rhs_a <= s1_gram[3];
    end
    for (int part = 0; part < 2; part++) begin
      rhs_addend[part] <= (27'(signed'(rhs_z[part])) << s1_k) | rhs_round;
    end
    rhs_k <= s1_k;
    rhs_total_k <= rhs_k;
  end

  // Real part -a_r v_r + a_i v_i, imaginary part -a_r v_i - a_i v_r.
  always_ff @(posedge clk) begin
    {rhs_carry[0], rhs_sum[0]} <= rhs_tree(rhs_a[0], v0[0], 1'b1, rhs_a[1], v0[1], 1'b0, rhs_addend[0]);
    {rhs_carry[1], rhs_sum[1]} <= rhs_tree(rhs_a[0], v0[1], 1'b1, rhs_a[1], v0[0], 1'b1, rhs_addend[1]);
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      rhs_total[part] = signed'(rhs_sum[part] + rhs_carry[part]);
      rhs_value[part] = saturate18(24'(rhs_total[part] >>> rhs_total_k));
    end
  end

  always_ff @(posedge clk) begin
    if (step[11]) begin
      w1 <= rhs_value;
    end
    if (step[12]) begin
      z2 <= rhs_value;
    end
    if (step[13]) begin
      z3 <= rhs_value;
    end
  end

  // LANE HAND-OFF
  // The lane is loaded at T0+10 (L-1) and picks up each later field at a fixed cycle: u21 at L, u31 at L+1,
  // c32 and d2 at L+3, d3 at L+4, w1 at L+5, z2 at L+6, z3 at L+7. Each is written at most three cycles
  // ahead and held until then, so d1, d2 and d3 share a register, as do u21, u31 and c32.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load[lane] = step[9] & (32'(s1_lane) == lane);
    end
  end

  assign load_index = s1_index;
  assign load_last = s1_last;
  assign load_pivot = r0_saturated;
  assign load_r0_mantissa = r0_mantissa;
  assign load_r0_exponent = r0_exponent;
  assign load_u10 = gram_pair(s1_gram[0], s1_k);
  assign load_u20 = gram_pair(s1_gram[1], s1_k);
  assign load_u30 = gram_pair(s1_gram[3], s1_k);
  assign load_w0 = s1_z[0];
  assign load_d1 = pivot;
  assign load_u21 = column;
  assign load_u31 = column;
  assign load_c32 = column;
  assign load_d2 = pivot;
  assign load_d3 = pivot;
  assign load_w1 = w1;
  assign load_z2 = z2;
  assign load_z3 = z3;

endmodule
