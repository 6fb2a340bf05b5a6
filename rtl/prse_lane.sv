// Solver lane: LDL^H factorization from column 1 on, and the forward and back substitutions of one tone every 24 cycles.
module prse_lane (
  input  logic                   clk,
  input  logic                   rst_n,

  // FROM DISPATCH
  input  logic                   lane_load,        // cycle L-1 of a tone for this lane
  input  logic [8:0]             load_index,       // picked up at L-1
  input  logic                   load_last,
  input  logic                   load_pivot,
  input  logic [17:0]            load_r0_mantissa,
  input  logic [4:0]             load_r0_exponent,
  input  logic [1:0][17:0]       load_u10,
  input  logic [1:0][17:0]       load_u20,
  input  logic [1:0][17:0]       load_u30,
  input  logic [1:0][17:0]       load_w0,
  input  logic [26:0]            load_d1,
  input  logic [1:0][17:0]       load_u21,         // picked up at L
  input  logic [1:0][17:0]       load_u31,         // at L+1
  input  logic [1:0][17:0]       load_c32,         // at L+3
  input  logic [26:0]            load_d2,          // at L+3
  input  logic [26:0]            load_d3,          // at L+4
  input  logic [1:0][17:0]       load_w1,          // at L+5, and used as it arrives
  input  logic [1:0][17:0]       load_z2,          // at L+6
  input  logic [1:0][17:0]       load_z3,          // at L+7

  // TO COLLECT
  output logic                   result_valid,     // cycle L+42
  output logic [8:0]             result_index,
  output logic                   result_last,
  output logic                   result_pivot,
  output logic [3:0][1:0][18:0]  result_q          // cell, part; 2 fraction bits
);

  function automatic logic signed [18:0] signed19(input logic [17:0] value);
    return {value[17], value};
  endfunction

  function automatic logic signed [18:0] unsigned19(input logic [17:0] value);
    return {1'b0, value};
  endfunction

  // Rounding constant of a product with r: half an LSB of s16.1, 2^(9 + e).
  function automatic logic [37:0] round_constant(input logic [17:0] scale);
    return 38'({scale, 9'd0});
  endfunction

  // A column 0 term is a Gram integer shifted left by 12 or more, or saturated to 2^17 - 1, so only its
  // bits 17:11 are kept and bit 11 fills the bits below.
  function automatic logic [17:0] gram_term(input logic [6:0] high);
    return {high, {11{high[0]}}};
  endfunction

  // An s16.1 base aligned with the 16 fraction bits of a product, plus half an LSB of s16.1.
  function automatic logic [37:0] base(input logic [17:0] value);
    return {{5{value[17]}}, value, 1'b1, 14'd0};
  endfunction

  // TONE TIMING
  // cycle[n] is high in cycle L+n of a tone; two tones are never less than 24 cycles apart.
  logic [42:0] cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= {cycle[41:0], lane_load};
    end
  end

  // FRONT REGISTERS
  logic [8:0]        front_index;
  logic              front_last;
  logic              front_pivot;
  logic [17:0]       front_r0_mantissa;
  logic [4:0]        front_r0_exponent;
  logic [1:0][6:0]   front_u10;        // bits 17:11
  logic [1:0][6:0]   front_u20;
  logic [1:0][6:0]   front_u30;
  logic [1:0][17:0]  front_w0;
  logic [1:0][17:0]  u21;
  logic [1:0][17:0]  u31;
  logic [1:0][17:0]  c32;
  logic [26:0]       d2_partial;
  logic [26:0]       d3_partial;
  logic [1:0][17:0]  w1;
  logic [1:0][17:0]  z2;
  logic [1:0][17:0]  z3;

  always_ff @(posedge clk) begin
    if (lane_load) begin
      front_index <= load_index;
      front_last <= load_last;
      front_r0_mantissa <= load_r0_mantissa;
      front_r0_exponent <= load_r0_exponent;
      front_u10 <= {load_u10[1][17:11], load_u10[0][17:11]};
      front_u20 <= {load_u20[1][17:11], load_u20[0][17:11]};
      front_u30 <= {load_u30[1][17:11], load_u30[0][17:11]};
      front_w0 <= load_w0;
    end
    if (cycle[0]) begin
      u21 <= load_u21;
    end
    if (cycle[1]) begin
      u31 <= load_u31;
    end
    if (cycle[3]) begin
      c32 <= load_c32;
      d2_partial <= load_d2;
    end
    if (cycle[4]) begin
      d3_partial <= load_d3;
    end
    if (cycle[5]) begin
      w1 <= load_w1;
    end
    if (cycle[6]) begin
      z2 <= load_z2;
    end
    if (cycle[7]) begin
      z3 <= load_z3;
    end
  end

  // Dispatch sends column 0 terms that gram_term restores exactly.
  always_ff @(posedge clk) begin
    if (rst_n & lane_load) begin
      for (int p = 0; p < 2; p++) begin
        assert (load_u10[p] == gram_term(load_u10[p][17:11]));
        assert (load_u20[p] == gram_term(load_u20[p][17:11]));
        assert (load_u30[p] == gram_term(load_u30[p][17:11]));
      end
    end
  end

  // LOOP
  // Pass j starts at L + 8(j-1). Products |u|^2 r issue at L+5, L+8 and L+13 (x loaded the cycle before)
  // and update a pivot two cycles later.
  logic [28:0]  d;
  logic [28:0]  d3_second;
  logic         loop_start;
  logic         loop_load;
  logic [17:0]  loop_x;
  logic [39:0]  loop_product;
  logic [17:0]  r_mantissa;
  logic [4:0]   r_exponent;
  logic [17:0]  r_scale;
  logic         r_saturated;
  logic [17:0]  square_last;             // unit A normalizer, one cycle later
  logic [5:0]   x21_bits;
  logic [5:0]   x31_bits;
  logic [5:0]   x32_bits;
  logic [17:0]  a_square_mantissa;       // unit A normalizer, third stage
  logic [5:0]   x_bits;
  logic [5:0]   update_shift;
  logic [28:0]  update_partial;
  logic [28:0]  update_pivot;

  assign loop_start = cycle[0] | cycle[8] | cycle[16];
  assign loop_load = cycle[4] | cycle[7] | cycle[12];

  // |u21|^2 and |u31|^2 are loaded a cycle after their normalization, |u32|^2 straight from unit A's normalizer.
  assign loop_x = (cycle[4] | cycle[7]) ? square_last : a_square_mantissa;

  prse_reciprocal u_reciprocal (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (loop_start),
    .d             (d),
    .product_load  (loop_load),
    .product_x     (loop_x),
    .product       (loop_product),
    .r_mantissa    (r_mantissa),
    .r_exponent    (r_exponent),
    .r_scale       (r_scale),
    .r_saturated   (r_saturated)
  );

  // Shift of the update, found while the product is in its second stage: 42 + e - n, at most 36.
  always_comb begin
    if (cycle[6]) begin
      x_bits = x21_bits;
    end else if (cycle[9]) begin
      x_bits = x31_bits;
    end else begin
      x_bits = x32_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (7'd42 + 7'(r_exponent) >= 7'd36 + 7'(x_bits)) begin
      update_shift <= 6'd36;
    end else begin
      update_shift <= 6'(7'd42 + 7'(r_exponent) - 7'(x_bits));
    end
  end

  always_comb begin
    if (cycle[7]) begin
      update_partial = 29'(signed'(d2_partial));
    end else if (cycle[10]) begin
      update_partial = 29'(signed'(d3_partial));
    end else begin
      update_partial = d3_second;
    end
  end

  prse_lane_pivot u_pivot (
    .product (loop_product[35:0]),
    .shift   (update_shift),
    .partial (update_partial),
    .pivot   (update_pivot)
  );

  always_ff @(posedge clk) begin
    if (lane_load) begin
      d <= 29'(signed'(load_d1));
    end else if (cycle[7] | cycle[15]) begin
      d <= update_pivot;
    end
    if (cycle[10]) begin
      d3_second <= update_pivot;
    end
  end

  // UNIT A: FACTOR AND FORWARD SUBSTITUTION
  logic               a_issue;          // registered, like the selects below
  logic               a_dot;
  logic signed [18:0] a_a0;
  logic signed [18:0] a_b0;
  logic signed [18:0] a_a1;
  logic signed [18:0] a_b1;
  logic               a_negate0;
  logic               a_negate1;
  logic [37:0]        a_addend0;
  logic [37:0]        a_addend1;
  logic [5:0]         a_shift;
  logic               a_imaginary;
  logic               a_final;
  logic signed [17:0] a_dot_re;
  logic signed [17:0] a_dot_im;
  logic signed [37:0] a_acc_re;
  logic signed [37:0] a_acc_im;
  logic signed [18:0] a_q0;
  logic signed [18:0] a_q1;
  logic [5:0]         a_square_bits;
  logic signed [17:0] a_pair_re;
  logic signed [17:0] a_pair_im;
  logic [4:0]         a_pair_shift;

  logic [1:0][17:0]   p;
  logic [1:0][17:0]   v1;
  logic [1:0][18:0]   p_r1;
  logic [1:0][17:0]   u32;
  logic [1:0][17:0]   w2;
  logic [1:0][17:0]   v2;
  logic [4:0]         p_shift;
  logic [6:0]         p_r1_exact_shift;
  logic [5:0]         p_r1_shift;

  // Shift of p r1: 25 + e - s, at most 36.
  assign p_r1_exact_shift = 7'd25 + 7'(r_exponent) - 7'(p_shift);
  assign p_r1_shift = (p_r1_exact_shift > 7'd36) ? 6'd36 : p_r1_exact_shift[5:0];

  // UNIT A SCHEDULE
  // One select per operand source, registered in the cycle before its issues, so that each operand is one AND-OR level.
  logic a_u21;          // a: u21 at L+1, L+8, L+9
  logic a_u31;          // a: u31 at L+2, L+4, L+11, L+12
  logic a_u31_swap;     // a: u31 with parts swapped at L+3
  logic a_w1;           // a: w1 at L+5, from dispatch
  logic a_p;            // a: p at L+6
  logic a_u32;          // a: u32 at L+10, L+16, L+17
  logic a_w2;           // a: w2 at L+13
  logic b_u21;          // b: u21 at L+1 to L+3
  logic b_u31;          // b: u31 at L+4
  logic b_r;            // b: r at L+5, L+6, L+13
  logic b_v1;           // b: v1 at L+8, L+11
  logic b_v1_swap;      // b: v1 swapped at L+9, L+12
  logic b_u32;          // b: u32 at L+10
  logic b_v2;           // b: v2 at L+16
  logic b_v2_swap;      // b: v2 swapped at L+17
  logic add_round;      // rounding of r1 w1 and r2 w2 at L+5, L+13
  logic add_p_r1;       // shift of p r1 at L+6, whose product is truncated
  logic add_z2_re;      // bases at L+8, L+9, L+11, L+12
  logic add_z2_im;
  logic add_z3_re;
  logic add_z3_im;
  logic add_acc_re;     // accumulator at L+16, L+17
  logic add_acc_im;
  logic a_product;      // products kept apart at L+5, L+6, L+13
  logic a_negate_first; // less the first product at L+8, L+9, L+11, L+12, L+16, L+17
  logic a_negate_second;
  logic a_imaginary_part;
  logic a_final_sum;    // w2 and w3 at L+8, L+9, L+16, L+17

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_issue <= 1'b0;
      a_final_sum <= 1'b0;
      a_u21 <= 1'b0;
      a_u31 <= 1'b0;
      a_u31_swap <= 1'b0;
      a_w1 <= 1'b0;
      a_p <= 1'b0;
      a_u32 <= 1'b0;
      a_w2 <= 1'b0;
      b_u21 <= 1'b0;
      b_u31 <= 1'b0;
      b_r <= 1'b0;
      b_v1 <= 1'b0;
      b_v1_swap <= 1'b0;
      b_u32 <= 1'b0;
      b_v2 <= 1'b0;
      b_v2_swap <= 1'b0;
      add_round <= 1'b0;
      add_p_r1 <= 1'b0;
      add_z2_re <= 1'b0;
      add_z2_im <= 1'b0;
      add_z3_re <= 1'b0;
      add_z3_im <= 1'b0;
      add_acc_re <= 1'b0;
      add_acc_im <= 1'b0;
      a_product <= 1'b0;
      a_negate_first <= 1'b0;
      a_negate_second <= 1'b0;
      a_imaginary_part <= 1'b0;
    end else begin
      a_issue <= |cycle[16:0] & ~cycle[6] & ~cycle[13] & ~cycle[14];
      a_u21 <= cycle[0] | cycle[7] | cycle[8];
      a_u31 <= cycle[1] | cycle[3] | cycle[10] | cycle[11];
      a_u31_swap <= cycle[2];
      a_w1 <= cycle[4];
      a_p <= cycle[5];
      a_u32 <= cycle[9] | cycle[15] | cycle[16];
      a_w2 <= cycle[12];
      b_u21 <= cycle[0] | cycle[1] | cycle[2];
      b_u31 <= cycle[3];
      b_r <= cycle[4] | cycle[5] | cycle[12];
      b_v1 <= cycle[7] | cycle[10];
      b_v1_swap <= cycle[8] | cycle[11];
      b_u32 <= cycle[9];
      b_v2 <= cycle[15];
      b_v2_swap <= cycle[16];
      add_round <= cycle[4] | cycle[12];
      add_p_r1 <= cycle[5];
      add_z2_re <= cycle[7];
      add_z2_im <= cycle[8];
      add_z3_re <= cycle[10];
      add_z3_im <= cycle[11];
      add_acc_re <= cycle[15];
      add_acc_im <= cycle[16];
      a_product <= cycle[4] | cycle[5] | cycle[12];
      a_negate_first <= cycle[7] | cycle[8] | cycle[10] | cycle[11] | cycle[15] | cycle[16];
      a_negate_second <= cycle[2] | cycle[8] | cycle[11] | cycle[16];
      a_imaginary_part <= cycle[2] | cycle[8] | cycle[11] | cycle[16];
      a_final_sum <= cycle[7] | cycle[8] | cycle[15] | cycle[16];
    end
  end

  // UNIT A OPERANDS
  assign a_a0 = ({19{a_u21}} & signed19(u21[0]))
              | ({19{a_u31}} & signed19(u31[0]))
              | ({19{a_u31_swap}} & signed19(u31[1]))
              | ({19{a_w1}} & signed19(load_w1[0]))
              | ({19{a_p}} & signed19(p[0]))
              | ({19{a_u32}} & signed19(u32[0]))
              | ({19{a_w2}} & signed19(a_dot_re));
  assign a_a1 = ({19{a_u21}} & signed19(u21[1]))
              | ({19{a_u31}} & signed19(u31[1]))
              | ({19{a_u31_swap}} & signed19(u31[0]))
              | ({19{a_w1}} & signed19(load_w1[1]))
              | ({19{a_p}} & signed19(p[1]))
              | ({19{a_u32}} & signed19(u32[1]))
              | ({19{a_w2}} & signed19(a_dot_im));
  assign a_b0 = ({19{b_u21}} & signed19(u21[0]))
              | ({19{b_u31}} & signed19(u31[0]))
              | ({19{b_r}} & unsigned19(r_mantissa))
              | ({19{b_v1}} & signed19(v1[0]))
              | ({19{b_v1_swap}} & signed19(v1[1]))
              | ({19{b_u32}} & signed19(u32[0]))
              | ({19{b_v2}} & signed19(v2[0]))
              | ({19{b_v2_swap}} & signed19(v2[1]));
  assign a_b1 = ({19{b_u21}} & signed19(u21[1]))
              | ({19{b_u31}} & signed19(u31[1]))
              | ({19{b_r}} & unsigned19(r_mantissa))
              | ({19{b_v1}} & signed19(v1[1]))
              | ({19{b_v1_swap}} & signed19(v1[0]))
              | ({19{b_u32}} & signed19(u32[1]))
              | ({19{b_v2}} & signed19(v2[1]))
              | ({19{b_v2_swap}} & signed19(v2[0]));
  assign a_addend0 = ({38{add_round}} & round_constant(r_scale))
                   | ({38{add_z2_re}} & base(z2[0]))
                   | ({38{add_z2_im}} & base(z2[1]))
                   | ({38{add_z3_re}} & base(z3[0]))
                   | ({38{add_z3_im}} & base(z3[1]))
                   | ({38{add_acc_re}} & a_acc_re)
                   | ({38{add_acc_im}} & a_acc_im);
  assign a_addend1 = {38{add_round}} & round_constant(r_scale);
  assign a_dot = ~a_product;
  assign a_negate0 = a_negate_first;
  assign a_negate1 = a_negate_second;
  assign a_imaginary = a_imaginary_part;
  assign a_final = a_final_sum;
  assign a_shift = add_p_r1 ? p_r1_shift : 6'd9 + 6'(r_exponent);

  prse_lane_mac u_unit_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue           (a_issue),
    .dot             (a_dot),
    .a0              (a_a0),
    .b0              (a_b0),
    .a1              (a_a1),
    .b1              (a_b1),
    .negate0         (a_negate0),
    .negate1         (a_negate1),
    .addend0         (a_addend0),
    .addend1         (a_addend1),
    .shift           (a_shift),
    .imaginary       (a_imaginary),
    .keep_sum        (a_final),
    .dot_re          (a_dot_re),
    .dot_im          (a_dot_im),
    .acc_re          (a_acc_re),
    .acc_im          (a_acc_im),
    .q0              (a_q0),
    .q1              (a_q1),
    .square_mantissa (a_square_mantissa),
    .square_bits     (a_square_bits),
    .pair_re         (a_pair_re),
    .pair_im         (a_pair_im),
    .pair_shift      (a_pair_shift)
  );

  // Unit A results, written in the last stage of each issue.
  // square_last and p are loaded in every cycle, because they are read only in the cycle after their normalization.
  always_ff @(posedge clk) begin
    square_last <= a_square_mantissa;
    p[0] <= a_pair_re;
    p[1] <= a_pair_im;
    p_shift <= a_pair_shift;
  end

  always_ff @(posedge clk) begin
    if (cycle[3]) begin
      x21_bits <= a_square_bits;
    end
    if (cycle[6]) begin
      x31_bits <= a_square_bits;
    end
    if (cycle[7]) begin
      v1[0] <= a_q0[18:1];
      v1[1] <= a_q1[18:1];
    end
    if (cycle[8]) begin
      p_r1[0] <= a_q0;
      p_r1[1] <= a_q1;
    end
    if (cycle[9]) begin
      u32[0] <= saturate18(20'(signed'(c32[0])) - 20'(signed'(p_r1[0])));
      u32[1] <= saturate18(20'(signed'(c32[1])) - 20'(signed'(p_r1[1])));
    end
    if (cycle[12]) begin
      x32_bits <= a_square_bits;
      w2[0] <= a_dot_re;
      w2[1] <= a_dot_im;
    end
    if (cycle[15]) begin
      v2[0] <= a_q0[18:1];
      v2[1] <= a_q1[18:1];
    end
  end

  function automatic logic [17:0] saturate18(input logic signed [19:0] value);
    if (value > 20'sd131071) begin
      return 18'h1FFFF;
    end else if (value < -20'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  // BACK REGISTERS
  // Copied at L+20 (r1 at L+12), because the next tone's front overwrites their sources before the back substitution ends.
  logic [8:0]        back_index;
  logic              back_last;
  logic              back_pivot;
  logic [17:0]       r0_mantissa;
  logic [4:0]        r0_exponent;
  logic [17:0]       r1_mantissa;
  logic [4:0]        r1_exponent;
  logic [17:0]       r2_mantissa;
  logic [4:0]        r2_exponent;
  logic [1:0][6:0]   u10;
  logic [1:0][6:0]   u20;
  logic [1:0][6:0]   u30;
  logic [1:0][17:0]  back_u21;
  logic [1:0][17:0]  back_u31;
  logic [1:0][17:0]  w0;

  always_ff @(posedge clk) begin
    if (lane_load) begin
      front_pivot <= load_pivot;
    end else if (cycle[5] | cycle[13]) begin
      front_pivot <= front_pivot | r_saturated;
    end
    if (cycle[12]) begin
      r1_mantissa <= r_mantissa;
      r1_exponent <= r_exponent;
    end
    if (cycle[20]) begin
      back_index <= front_index;
      back_last <= front_last;
      r0_mantissa <= front_r0_mantissa;
      r0_exponent <= front_r0_exponent;
      r2_mantissa <= r_mantissa;
      r2_exponent <= r_exponent;
      u10 <= front_u10;
      u20 <= front_u20;
      u30 <= front_u30;
      back_u21 <= u21;
      back_u31 <= u31;
      w0 <= front_w0;
    end
    if (cycle[20]) begin
      back_pivot <= front_pivot;
    end else if (cycle[21]) begin
      back_pivot <= back_pivot | r_saturated;
    end
  end

  // UNIT B: BACK SUBSTITUTION
  logic               b_issue;
  logic               b_dot;
  logic signed [18:0] b_a0;
  logic signed [18:0] b_b0;
  logic signed [18:0] b_a1;
  logic signed [18:0] b_b1;
  logic               b_negate0;
  logic               b_negate1;
  logic [37:0]        b_addend0;
  logic [37:0]        b_addend1;
  logic [5:0]         b_shift;
  logic               b_imaginary;
  logic               b_final;
  logic signed [17:0] b_dot_re;
  logic signed [17:0] b_dot_im;
  logic signed [37:0] b_acc_re;
  logic signed [37:0] b_acc_im;
  logic signed [18:0] b_q0;
  logic signed [18:0] b_q1;

  logic [1:0][18:0]   q3;
  logic [1:0][18:0]   q2;
  logic [1:0][18:0]   q1;
  logic [1:0][18:0]   q0;
  logic [1:0][17:0]   h3;
  logic [1:0][17:0]   h2;
  logic [1:0][17:0]   h1;

  assign h3 = {q3[1][18:1], q3[0][18:1]};
  assign h2 = {q2[1][18:1], q2[0][18:1]};
  assign h1 = {q1[1][18:1], q1[0][18:1]};

  // UNIT B SCHEDULE
  // As for unit A. The real part of conj(u) h is ur hr + ui hi, the imaginary part ur hi - ui hr.
  logic c_w3;           // a: w3 at L+21
  logic c_u32;          // a: u32 at L+24, L+25
  logic c_u31;          // a: u31 at L+26, L+28
  logic c_t;            // a: t2, t1, t0 at L+27, L+33, L+39
  logic c_u30;          // a: u30 at L+29, L+32
  logic c_u21;          // a: u21 at L+30, L+31
  logic c_u20;          // a: u20 at L+34, L+35
  logic c_u10;          // a: u10 at L+36, L+37
  logic d_r3;           // b: r3 at L+21
  logic d_h3;           // b: h3 at L+24, L+26, L+29
  logic d_h3_swap;      // b: h3 swapped at L+25, L+28, L+32
  logic d_r2;           // b: r2 at L+27
  logic d_h2;           // b: h2 at L+30, L+34
  logic d_h2_swap;      // b: h2 swapped at L+31, L+35
  logic d_r1;           // b: r1 at L+33
  logic d_h1;           // b: h1 at L+36
  logic d_h1_swap;      // b: h1 swapped at L+37
  logic d_r0;           // b: r0 at L+39
  logic d_round;        // rounding constant of r2, r1 or r0
  logic e_w2_re;        // bases
  logic e_w2_im;
  logic e_w1_re;
  logic e_w1_im;
  logic e_w0_re;
  logic e_w0_im;
  logic e_acc_re;       // partial sums at L+30, L+34, L+36 and L+31, L+35, L+37
  logic e_acc_im;
  logic b_product;      // products kept apart at L+21, L+27, L+33, L+39
  logic b_negate_second;
  logic b_imaginary_part;
  logic b_final_sum;    // t2, t1, t0 at L+24, L+25, L+30, L+31, L+36, L+37

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_issue <= 1'b0;
      c_w3 <= 1'b0;
      c_u32 <= 1'b0;
      c_u31 <= 1'b0;
      c_t <= 1'b0;
      c_u30 <= 1'b0;
      c_u21 <= 1'b0;
      c_u20 <= 1'b0;
      c_u10 <= 1'b0;
      d_r3 <= 1'b0;
      d_h3 <= 1'b0;
      d_h3_swap <= 1'b0;
      d_r2 <= 1'b0;
      d_h2 <= 1'b0;
      d_h2_swap <= 1'b0;
      d_r1 <= 1'b0;
      d_h1 <= 1'b0;
      d_h1_swap <= 1'b0;
      d_r0 <= 1'b0;
      d_round <= 1'b0;
      e_w2_re <= 1'b0;
      e_w2_im <= 1'b0;
      e_w1_re <= 1'b0;
      e_w1_im <= 1'b0;
      e_w0_re <= 1'b0;
      e_w0_im <= 1'b0;
      e_acc_re <= 1'b0;
      e_acc_im <= 1'b0;
      b_product <= 1'b0;
      b_negate_second <= 1'b0;
      b_imaginary_part <= 1'b0;
      b_final_sum <= 1'b0;
    end else begin
      b_issue <= cycle[20] | (|cycle[36:23]) | cycle[38];
      c_w3 <= cycle[20];
      c_u32 <= cycle[23] | cycle[24];
      c_u31 <= cycle[25] | cycle[27];
      c_t <= cycle[26] | cycle[32] | cycle[38];
      c_u30 <= cycle[28] | cycle[31];
      c_u21 <= cycle[29] | cycle[30];
      c_u20 <= cycle[33] | cycle[34];
      c_u10 <= cycle[35] | cycle[36];
      d_r3 <= cycle[20];
      d_h3 <= cycle[23] | cycle[25] | cycle[28];
      d_h3_swap <= cycle[24] | cycle[27] | cycle[31];
      d_r2 <= cycle[26];
      d_h2 <= cycle[29] | cycle[33];
      d_h2_swap <= cycle[30] | cycle[34];
      d_r1 <= cycle[32];
      d_h1 <= cycle[35];
      d_h1_swap <= cycle[36];
      d_r0 <= cycle[38];
      d_round <= cycle[26] | cycle[32] | cycle[38];
      e_w2_re <= cycle[23];
      e_w2_im <= cycle[24];
      e_w1_re <= cycle[25];
      e_w1_im <= cycle[27];
      e_w0_re <= cycle[28];
      e_w0_im <= cycle[31];
      e_acc_re <= cycle[29] | cycle[33] | cycle[35];
      e_acc_im <= cycle[30] | cycle[34] | cycle[36];
      b_product <= cycle[20] | cycle[26] | cycle[32] | cycle[38];
      b_negate_second <= cycle[23] | cycle[25] | cycle[28] | cycle[29] | cycle[33] | cycle[35];
      b_imaginary_part <= cycle[24] | cycle[27] | cycle[30] | cycle[31] | cycle[34] | cycle[36];
      b_final_sum <= cycle[23] | cycle[24] | cycle[29] | cycle[30] | cycle[35] | cycle[36];
    end
  end

  // Exponent and rounding constant of the next product with r2, r1 or r0, loaded in the cycle before its issue.
  // r3 is ready only in the cycle of its issue and is taken from the loop.
  logic [4:0]  round_exponent;
  logic [17:0] round_scale;
  logic [4:0]  next_exponent;

  always_comb begin
    if (cycle[26]) begin
      next_exponent = r2_exponent;
    end else if (cycle[32]) begin
      next_exponent = r1_exponent;
    end else begin
      next_exponent = r0_exponent;
    end
  end

  always_ff @(posedge clk) begin
    round_exponent <= next_exponent;
    round_scale <= 18'd1 << next_exponent;
  end

  // UNIT B OPERANDS
  assign b_a0 = ({19{c_w3}} & signed19(a_dot_re))
              | ({19{c_u32}} & signed19(u32[0]))
              | ({19{c_u31}} & signed19(back_u31[0]))
              | ({19{c_t}} & signed19(b_dot_re))
              | ({19{c_u30}} & signed19(gram_term(u30[0])))
              | ({19{c_u21}} & signed19(back_u21[0]))
              | ({19{c_u20}} & signed19(gram_term(u20[0])))
              | ({19{c_u10}} & signed19(gram_term(u10[0])));

  assign b_a1 = ({19{c_w3}} & signed19(a_dot_im))
              | ({19{c_u32}} & signed19(u32[1]))
              | ({19{c_u31}} & signed19(back_u31[1]))
              | ({19{c_t}} & signed19(b_dot_im))
              | ({19{c_u30}} & signed19(gram_term(u30[1])))
              | ({19{c_u21}} & signed19(back_u21[1]))
              | ({19{c_u20}} & signed19(gram_term(u20[1])))
              | ({19{c_u10}} & signed19(gram_term(u10[1])));

  assign b_b0 = ({19{d_r3}} & unsigned19(r_mantissa))
              | ({19{d_h3}} & signed19(h3[0]))
              | ({19{d_h3_swap}} & signed19(h3[1]))
              | ({19{d_r2}} & unsigned19(r2_mantissa))
              | ({19{d_h2}} & signed19(h2[0]))
              | ({19{d_h2_swap}} & signed19(h2[1]))
              | ({19{d_r1}} & unsigned19(r1_mantissa))
              | ({19{d_h1}} & signed19(h1[0]))
              | ({19{d_h1_swap}} & signed19(h1[1]))
              | ({19{d_r0}} & unsigned19(r0_mantissa));
  assign b_b1 = ({19{d_r3}} & unsigned19(r_mantissa))
              | ({19{d_h3}} & signed19(h3[1]))
              | ({19{d_h3_swap}} & signed19(h3[0]))
              | ({19{d_r2}} & unsigned19(r2_mantissa))
              | ({19{d_h2}} & signed19(h2[1]))
              | ({19{d_h2_swap}} & signed19(h2[0]))
              | ({19{d_r1}} & unsigned19(r1_mantissa))
              | ({19{d_h1}} & signed19(h1[1]))
              | ({19{d_h1_swap}} & signed19(h1[0]))
              | ({19{d_r0}} & unsigned19(r0_mantissa));
  assign b_addend0 = ({38{d_r3}} & round_constant(r_scale))
                   | ({38{d_round}} & round_constant(round_scale))
                   | ({38{e_w2_re}} & base(w2[0]))
                   | ({38{e_w2_im}} & base(w2[1]))
                   | ({38{e_w1_re}} & base(w1[0]))
                   | ({38{e_w1_im}} & base(w1[1]))
                   | ({38{e_w0_re}} & base(w0[0]))
                   | ({38{e_w0_im}} & base(w0[1]))
                   | ({38{e_acc_re}} & b_acc_re)
                   | ({38{e_acc_im}} & b_acc_im);
  assign b_addend1 = ({38{d_r3}} & round_constant(r_scale))
                   | ({38{d_round}} & round_constant(round_scale));
  assign b_dot = ~b_product;
  assign b_negate0 = ~b_product;
  assign b_negate1 = b_negate_second;
  assign b_imaginary = b_imaginary_part;
  assign b_final = b_final_sum;

  assign b_shift = 6'd9 + 6'(d_r3 ? r_exponent : round_exponent);

  prse_lane_mac u_unit_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue           (b_issue),
    .dot             (b_dot),
    .a0              (b_a0),
    .b0              (b_b0),
    .a1              (b_a1),
    .b1              (b_b1),
    .negate0         (b_negate0),
    .negate1         (b_negate1),
    .addend0         (b_addend0),
    .addend1         (b_addend1),
    .shift           (b_shift),
    .imaginary       (b_imaginary),
    .keep_sum        (b_final),
    .dot_re          (b_dot_re),
    .dot_im          (b_dot_im),
    .acc_re          (b_acc_re),
    .acc_im          (b_acc_im),
    .q0              (b_q0),
    .q1              (b_q1),
    .square_mantissa (),
    .square_bits     (),
    .pair_re         (),
    .pair_im         (),
    .pair_shift      ()
  );

  always_ff @(posedge clk) begin
    if (cycle[23]) begin
      q3 <= {b_q1, b_q0};
    end
    if (cycle[29]) begin
      q2 <= {b_q1, b_q0};
    end
    if (cycle[35]) begin
      q1 <= {b_q1, b_q0};
    end
  end

  // q0 is loaded in every cycle, because the result is read only at L+42.
  always_ff @(posedge clk) begin
    q0 <= {b_q1, b_q0};
  end

  // RESULT
  assign result_valid = cycle[42];
  assign result_index = back_index;
  assign result_last = back_last;
  assign result_pivot = back_pivot;
  assign result_q = {q3, q2, q1, q0};

endmodule
