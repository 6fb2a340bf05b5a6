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
  input  logic [1:0][17:0]       load_w1,          // at L+4
  input  logic [1:0][17:0]       load_z2,          // at L+5
  input  logic [1:0][17:0]       load_z3,          // at L+6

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
  function automatic logic [39:0] round_constant(input logic [17:0] scale);
    return 40'({scale, 9'd0});
  endfunction

  // An s16.1 base aligned with the 16 fraction bits of a product, plus half an LSB of s16.1.
  function automatic logic [39:0] base(input logic [17:0] value);
    return {{7{value[17]}}, value, 1'b1, 14'd0};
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
  logic [1:0][17:0]  front_u10;
  logic [1:0][17:0]  front_u20;
  logic [1:0][17:0]  front_u30;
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
      front_u10 <= load_u10;
      front_u20 <= load_u20;
      front_u30 <= load_u30;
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
      w1 <= load_w1;
    end
    if (cycle[5]) begin
      z2 <= load_z2;
    end
    if (cycle[6]) begin
      z3 <= load_z3;
    end
  end

  // LOOP
  // Pass j starts at L + 8(j-1); products |u|^2 r issue at L+5, L+7 and L+13 and update a pivot two cycles later.
  logic [26:0]  d;
  logic [26:0]  d3_second;
  logic         loop_start;
  logic         loop_issue;
  logic [17:0]  loop_x;
  logic [39:0]  loop_product;
  logic [17:0]  r_mantissa;
  logic [4:0]   r_exponent;
  logic [17:0]  r_scale;
  logic         r_saturated;
  logic [17:0]  x21_mantissa;
  logic [5:0]   x21_bits;
  logic [17:0]  x31_mantissa;
  logic [5:0]   x31_bits;
  logic [17:0]  x32_mantissa;
  logic [5:0]   x32_bits;
  logic [5:0]   x_bits;
  logic [5:0]   update_shift;
  logic [26:0]  update_partial;
  logic [26:0]  update_pivot;

  assign loop_start = cycle[0] | cycle[8] | cycle[16];
  assign loop_issue = cycle[5] | cycle[7] | cycle[13];

  always_comb begin
    if (cycle[5]) begin
      loop_x = x21_mantissa;
    end else if (cycle[7]) begin
      loop_x = x31_mantissa;
    end else begin
      loop_x = x32_mantissa;
    end
  end

  prse_reciprocal u_reciprocal (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (loop_start),
    .d             (d),
    .product_issue (loop_issue),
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
    end else if (cycle[8]) begin
      x_bits = x31_bits;
    end else begin
      x_bits = x32_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle[6] | cycle[8] | cycle[14]) begin
      if (7'd42 + 7'(r_exponent) >= 7'd36 + 7'(x_bits)) begin
        update_shift <= 6'd36;
      end else begin
        update_shift <= 6'(7'd42 + 7'(r_exponent) - 7'(x_bits));
      end
    end
  end

  always_comb begin
    if (cycle[7]) begin
      update_partial = d2_partial;
    end else if (cycle[9]) begin
      update_partial = d3_partial;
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
      d <= load_d1;
    end else if (cycle[7] | cycle[15]) begin
      d <= update_pivot;
    end
    if (cycle[9]) begin
      d3_second <= update_pivot;
    end
  end

  // UNIT A: FACTOR AND FORWARD SUBSTITUTION
  logic               a_issue;
  logic               a_dot;
  logic signed [18:0] a_a0;
  logic signed [18:0] a_b0;
  logic signed [18:0] a_a1;
  logic signed [18:0] a_b1;
  logic               a_negate0;
  logic               a_negate1;
  logic [39:0]        a_addend0;
  logic [39:0]        a_addend1;
  logic [5:0]         a_shift;
  logic               a_imaginary;
  logic signed [17:0] a_dot_value;
  logic signed [39:0] a_acc_re;
  logic signed [39:0] a_acc_im;
  logic signed [18:0] a_q0;
  logic signed [18:0] a_q1;
  logic [17:0]        a_square_mantissa;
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
  logic [1:0][17:0]   w3;
  logic [6:0]         p_r1_exact_shift;
  logic [5:0]         p_r1_next_shift;
  logic [5:0]         p_r1_shift;
  logic [39:0]        p_r1_round;

  // Shift and rounding constant of p r1, found with p: 25 + e - s, at most 36.
  assign p_r1_exact_shift = 7'd25 + 7'(r_exponent) - 7'(a_pair_shift);
  assign p_r1_next_shift = (p_r1_exact_shift > 7'd36) ? 6'd36 : p_r1_exact_shift[5:0];

  assign a_issue = cycle[1] | cycle[2] | cycle[3] | cycle[4] | cycle[5] | cycle[6] | cycle[8] | cycle[9]
                 | cycle[10] | cycle[11] | cycle[12] | cycle[13] | cycle[16] | cycle[17];

  always_comb begin
    a_dot = 1'b1;
    a_a0 = signed19(u21[0]);
    a_b0 = signed19(u21[0]);
    a_a1 = signed19(u21[1]);
    a_b1 = signed19(u21[1]);
    a_negate0 = 1'b0;
    a_negate1 = 1'b0;
    a_addend0 = 40'd0;
    a_addend1 = 40'd0;
    a_shift = 6'd9 + 6'(r_exponent);
    a_imaginary = 1'b0;
    case (1'b1)
      // |u21|^2
      cycle[1]: begin
      end
      // u31 conj(u21), real part
      cycle[2]: begin
        a_a0 = signed19(u31[0]);
        a_a1 = signed19(u31[1]);
      end
      // u31 conj(u21), imaginary part
      cycle[3]: begin
        a_a0 = signed19(u31[1]);
        a_a1 = signed19(u31[0]);
        a_negate1 = 1'b1;
        a_imaginary = 1'b1;
      end
      // |u31|^2
      cycle[4]: begin
        a_a0 = signed19(u31[0]);
        a_b0 = signed19(u31[0]);
        a_a1 = signed19(u31[1]);
        a_b1 = signed19(u31[1]);
      end
      // v1 = r1 w1
      cycle[5]: begin
        a_dot = 1'b0;
        a_a0 = signed19(w1[0]);
        a_b0 = unsigned19(r_mantissa);
        a_a1 = signed19(w1[1]);
        a_b1 = unsigned19(r_mantissa);
        a_addend0 = round_constant(r_scale);
        a_addend1 = round_constant(r_scale);
      end
      // p r1, rounded
      cycle[6]: begin
        a_dot = 1'b0;
        a_a0 = signed19(p[0]);
        a_b0 = unsigned19(r_mantissa);
        a_a1 = signed19(p[1]);
        a_b1 = unsigned19(r_mantissa);
        a_shift = p_r1_shift;
        a_addend0 = p_r1_round;
        a_addend1 = p_r1_round;
      end
      // w2 = z2 - u21 v1
      cycle[8]: begin
        a_b0 = signed19(v1[0]);
        a_b1 = signed19(v1[1]);
        a_negate0 = 1'b1;
        a_addend0 = base(z2[0]);
      end
      cycle[9]: begin
        a_b0 = signed19(v1[1]);
        a_b1 = signed19(v1[0]);
        a_negate0 = 1'b1;
        a_negate1 = 1'b1;
        a_addend0 = base(z2[1]);
        a_imaginary = 1'b1;
      end
      // |u32|^2
      cycle[10]: begin
        a_a0 = signed19(u32[0]);
        a_b0 = signed19(u32[0]);
        a_a1 = signed19(u32[1]);
        a_b1 = signed19(u32[1]);
      end
      // z3 - u31 v1
      cycle[11]: begin
        a_a0 = signed19(u31[0]);
        a_b0 = signed19(v1[0]);
        a_a1 = signed19(u31[1]);
        a_b1 = signed19(v1[1]);
        a_negate0 = 1'b1;
        a_addend0 = base(z3[0]);
      end
      cycle[12]: begin
        a_a0 = signed19(u31[0]);
        a_b0 = signed19(v1[1]);
        a_a1 = signed19(u31[1]);
        a_b1 = signed19(v1[0]);
        a_negate0 = 1'b1;
        a_negate1 = 1'b1;
        a_addend0 = base(z3[1]);
        a_imaginary = 1'b1;
      end
      // v2 = r2 w2
      cycle[13]: begin
        a_dot = 1'b0;
        a_a0 = signed19(w2[0]);
        a_b0 = unsigned19(r_mantissa);
        a_a1 = signed19(w2[1]);
        a_b1 = unsigned19(r_mantissa);
        a_addend0 = round_constant(r_scale);
        a_addend1 = round_constant(r_scale);
      end
      // w3 = (z3 - u31 v1) - u32 v2
      cycle[16]: begin
        a_a0 = signed19(u32[0]);
        a_b0 = signed19(v2[0]);
        a_a1 = signed19(u32[1]);
        a_b1 = signed19(v2[1]);
        a_negate0 = 1'b1;
        a_addend0 = a_acc_re;
      end
      cycle[17]: begin
        a_a0 = signed19(u32[0]);
        a_b0 = signed19(v2[1]);
        a_a1 = signed19(u32[1]);
        a_b1 = signed19(v2[0]);
        a_negate0 = 1'b1;
        a_negate1 = 1'b1;
        a_addend0 = a_acc_im;
        a_imaginary = 1'b1;
      end
      default: begin
      end
    endcase
  end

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
    .accumulator     (1'b0),
    .imaginary       (a_imaginary),
    .dot_value       (a_dot_value),
    .acc0_re         (a_acc_re),
    .acc0_im         (a_acc_im),
    .acc1_re         (),
    .acc1_im         (),
    .q0              (a_q0),
    .q1              (a_q1),
    .square_mantissa (a_square_mantissa),
    .square_bits     (a_square_bits),
    .pair_re         (a_pair_re),
    .pair_im         (a_pair_im),
    .pair_shift      (a_pair_shift)
  );

  // Unit A results, written in the last stage of each issue.
  always_ff @(posedge clk) begin
    if (cycle[3]) begin
      x21_mantissa <= a_square_mantissa;
      x21_bits <= a_square_bits;
    end
    if (cycle[5]) begin
      p[0] <= a_pair_re;
      p[1] <= a_pair_im;
      p_r1_shift <= p_r1_next_shift;
      p_r1_round <= 40'd1 << (p_r1_next_shift - 6'd1);
    end
    if (cycle[6]) begin
      x31_mantissa <= a_square_mantissa;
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
      w2[0] <= a_dot_value;
    end
    if (cycle[10]) begin
      w2[1] <= a_dot_value;
    end
    if (cycle[12]) begin
      x32_mantissa <= a_square_mantissa;
      x32_bits <= a_square_bits;
    end
    if (cycle[15]) begin
      v2[0] <= a_q0[18:1];
      v2[1] <= a_q1[18:1];
    end
    if (cycle[17]) begin
      w3[0] <= a_dot_value;
    end
    if (cycle[18]) begin
      w3[1] <= a_dot_value;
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
  logic [17:0]       r0_scale;
  logic [17:0]       r1_mantissa;
  logic [4:0]        r1_exponent;
  logic [17:0]       r1_scale;
  logic [17:0]       r2_mantissa;
  logic [4:0]        r2_exponent;
  logic [17:0]       r2_scale;
  logic [1:0][17:0]  u10;
  logic [1:0][17:0]  u20;
  logic [1:0][17:0]  u30;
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
      r1_scale <= r_scale;
    end
    if (cycle[20]) begin
      back_index <= front_index;
      back_last <= front_last;
      r0_mantissa <= front_r0_mantissa;
      r0_exponent <= front_r0_exponent;
      r0_scale <= 18'd1 << front_r0_exponent;
      r2_mantissa <= r_mantissa;
      r2_exponent <= r_exponent;
      r2_scale <= r_scale;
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
  logic [39:0]        b_addend0;
  logic [39:0]        b_addend1;
  logic [5:0]         b_shift;
  logic               b_accumulator;
  logic               b_imaginary;
  logic signed [17:0] b_dot_value;
  logic signed [39:0] b_acc0_re;
  logic signed [39:0] b_acc0_im;
  logic signed [39:0] b_acc1_re;
  logic signed [39:0] b_acc1_im;
  logic signed [18:0] b_q0;
  logic signed [18:0] b_q1;

  logic [1:0][18:0]   q3;
  logic [1:0][18:0]   q2;
  logic [1:0][18:0]   q1;
  logic [1:0][18:0]   q0;
  logic [1:0][17:0]   h3;
  logic [1:0][17:0]   h2;
  logic [1:0][17:0]   h1;
  logic [1:0][17:0]   t2;
  logic [1:0][17:0]   t1;
  logic [1:0][17:0]   t0;

  assign h3 = {q3[1][18:1], q3[0][18:1]};
  assign h2 = {q2[1][18:1], q2[0][18:1]};
  assign h1 = {q1[1][18:1], q1[0][18:1]};

  assign b_issue = cycle[21] | cycle[24] | cycle[25] | cycle[26] | cycle[27] | cycle[28] | cycle[29] | cycle[30]
                 | cycle[31] | cycle[32] | cycle[33] | cycle[34] | cycle[35] | cycle[36] | cycle[37] | cycle[39];

  // Real part of conj(u) h is ur hr + ui hi, imaginary part ur hi - ui hr.
  always_comb begin
    b_dot = 1'b1;
    b_a0 = signed19(u32[0]);
    b_b0 = signed19(h3[0]);
    b_a1 = signed19(u32[1]);
    b_b1 = signed19(h3[1]);
    b_negate0 = 1'b1;
    b_negate1 = 1'b1;
    b_addend0 = 40'd0;
    b_addend1 = 40'd0;
    b_shift = 6'd9 + 6'(r_exponent);
    b_accumulator = 1'b0;
    b_imaginary = 1'b0;
    case (1'b1)
      // h3 = r3 w3
      cycle[21]: begin
        b_dot = 1'b0;
        b_a0 = signed19(w3[0]);
        b_b0 = unsigned19(r_mantissa);
        b_a1 = signed19(w3[1]);
        b_b1 = unsigned19(r_mantissa);
        b_negate0 = 1'b0;
        b_negate1 = 1'b0;
        b_addend0 = round_constant(r_scale);
        b_addend1 = round_constant(r_scale);
      end
      // t2 = w2 - conj(u32) h3
      cycle[24]: begin
        b_addend0 = base(w2[0]);
      end
      cycle[25]: begin
        b_b0 = signed19(h3[1]);
        b_b1 = signed19(h3[0]);
        b_negate1 = 1'b0;
        b_addend0 = base(w2[1]);
        b_imaginary = 1'b1;
      end
      // w1 - conj(u31) h3
      cycle[26]: begin
        b_a0 = signed19(back_u31[0]);
        b_a1 = signed19(back_u31[1]);
        b_addend0 = base(w1[0]);
      end
      // h2 = r2 t2
      cycle[27]: begin
        b_dot = 1'b0;
        b_a0 = signed19(t2[0]);
        b_b0 = unsigned19(r2_mantissa);
        b_a1 = signed19(t2[1]);
        b_b1 = unsigned19(r2_mantissa);
        b_negate0 = 1'b0;
        b_negate1 = 1'b0;
        b_shift = 6'd9 + 6'(r2_exponent);
        b_addend0 = round_constant(r2_scale);
        b_addend1 = round_constant(r2_scale);
      end
      cycle[28]: begin
        b_a0 = signed19(back_u31[0]);
        b_b0 = signed19(h3[1]);
        b_a1 = signed19(back_u31[1]);
        b_b1 = signed19(h3[0]);
        b_negate1 = 1'b0;
        b_addend0 = base(w1[1]);
        b_imaginary = 1'b1;
      end
      // w0 - conj(u30) h3
      cycle[29]: begin
        b_a0 = signed19(u30[0]);
        b_a1 = signed19(u30[1]);
        b_addend0 = base(w0[0]);
        b_accumulator = 1'b1;
      end
      // t1 = (w1 - conj(u31) h3) - conj(u21) h2
      cycle[30]: begin
        b_a0 = signed19(back_u21[0]);
        b_b0 = signed19(h2[0]);
        b_a1 = signed19(back_u21[1]);
        b_b1 = signed19(h2[1]);
        b_addend0 = b_acc0_re;
      end
      cycle[31]: begin
        b_a0 = signed19(back_u21[0]);
        b_b0 = signed19(h2[1]);
        b_a1 = signed19(back_u21[1]);
        b_b1 = signed19(h2[0]);
        b_negate1 = 1'b0;
        b_addend0 = b_acc0_im;
        b_imaginary = 1'b1;
      end
      cycle[32]: begin
        b_a0 = signed19(u30[0]);
        b_b0 = signed19(h3[1]);
        b_a1 = signed19(u30[1]);
        b_b1 = signed19(h3[0]);
        b_negate1 = 1'b0;
        b_addend0 = base(w0[1]);
        b_accumulator = 1'b1;
        b_imaginary = 1'b1;
      end
      // h1 = r1 t1
      cycle[33]: begin
        b_dot = 1'b0;
        b_a0 = signed19(t1[0]);
        b_b0 = unsigned19(r1_mantissa);
        b_a1 = signed19(t1[1]);
        b_b1 = unsigned19(r1_mantissa);
        b_negate0 = 1'b0;
        b_negate1 = 1'b0;
        b_shift = 6'd9 + 6'(r1_exponent);
        b_addend0 = round_constant(r1_scale);
        b_addend1 = round_constant(r1_scale);
      end
      // less conj(u20) h2
      cycle[34]: begin
        b_a0 = signed19(u20[0]);
        b_b0 = signed19(h2[0]);
        b_a1 = signed19(u20[1]);
        b_b1 = signed19(h2[1]);
        b_addend0 = b_acc1_re;
        b_accumulator = 1'b1;
      end
      cycle[35]: begin
        b_a0 = signed19(u20[0]);
        b_b0 = signed19(h2[1]);
        b_a1 = signed19(u20[1]);
        b_b1 = signed19(h2[0]);
        b_negate1 = 1'b0;
        b_addend0 = b_acc1_im;
        b_accumulator = 1'b1;
        b_imaginary = 1'b1;
      end
      // t0 = ... - conj(u10) h1
      cycle[36]: begin
        b_a0 = signed19(u10[0]);
        b_b0 = signed19(h1[0]);
        b_a1 = signed19(u10[1]);
        b_b1 = signed19(h1[1]);
        b_addend0 = b_acc1_re;
        b_accumulator = 1'b1;
      end
      cycle[37]: begin
        b_a0 = signed19(u10[0]);
        b_b0 = signed19(h1[1]);
        b_a1 = signed19(u10[1]);
        b_b1 = signed19(h1[0]);
        b_negate1 = 1'b0;
        b_addend0 = b_acc1_im;
        b_accumulator = 1'b1;
        b_imaginary = 1'b1;
      end
      // h0 = r0 t0
      cycle[39]: begin
        b_dot = 1'b0;
        b_a0 = signed19(t0[0]);
        b_b0 = unsigned19(r0_mantissa);
        b_a1 = signed19(t0[1]);
        b_b1 = unsigned19(r0_mantissa);
        b_negate0 = 1'b0;
        b_negate1 = 1'b0;
        b_shift = 6'd9 + 6'(r0_exponent);
        b_addend0 = round_constant(r0_scale);
        b_addend1 = round_constant(r0_scale);
      end
      default: begin
      end
    endcase
  end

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
    .accumulator     (b_accumulator),
    .imaginary       (b_imaginary),
    .dot_value       (b_dot_value),
    .acc0_re         (b_acc0_re),
    .acc0_im         (b_acc0_im),
    .acc1_re         (b_acc1_re),
    .acc1_im         (b_acc1_im),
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
    if (cycle[25]) begin
      t2[0] <= b_dot_value;
    end
    if (cycle[26]) begin
      t2[1] <= b_dot_value;
    end
    if (cycle[29]) begin
      q2 <= {b_q1, b_q0};
    end
    if (cycle[31]) begin
      t1[0] <= b_dot_value;
    end
    if (cycle[32]) begin
      t1[1] <= b_dot_value;
    end
    if (cycle[35]) begin
      q1 <= {b_q1, b_q0};
    end
    if (cycle[37]) begin
      t0[0] <= b_dot_value;
    end
    if (cycle[38]) begin
      t0[1] <= b_dot_value;
    end
    if (cycle[41]) begin
      q0 <= {b_q1, b_q0};
    end
  end

  // RESULT
  assign result_valid = cycle[42];
  assign result_index = back_index;
  assign result_last = back_last;
  assign result_pivot = back_pivot;
  assign result_q = {q3, q2, q1, q0};

endmodule
