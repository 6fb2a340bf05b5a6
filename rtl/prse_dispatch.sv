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
  // step[n] is high in cycle T0+n+1 of a tone; tones are never less than six cycles apart.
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

  // INPUT STAGE
  logic [1:0]               k;
  logic [3:0]               enable;
  logic [5:0][1:0][5:0]     gram;
  logic [3:0][1:0][17:0]    z_scaled;
  logic [3:0][26:0]         diagonal;

  always_comb begin
    case (tone_cfg.obs_count)
      4'd0, 4'd1: k = 2'd0;
      4'd2:       k = 2'd1;
      4'd3, 4'd4: k = 2'd2;
      default:    k = 2'd3;
    endcase
  end

  assign enable = tone_cfg.cell_enable;

  // Gram terms of pairs (1,0), (2,0), (2,1), (3,0), (3,1), (3,2).
  assign gram[0] = (enable[1] & enable[0]) ? tone_gram[0] : '0;
  assign gram[1] = (enable[2] & enable[0]) ? tone_gram[1] : '0;
  assign gram[2] = (enable[2] & enable[1]) ? tone_gram[2] : '0;
  assign gram[3] = (enable[3] & enable[0]) ? tone_gram[3] : '0;
  assign gram[4] = (enable[3] & enable[1]) ? tone_gram[4] : '0;
  assign gram[5] = (enable[3] & enable[2]) ? tone_gram[5] : '0;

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

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int part = 0; part < 2; part++) begin
        z_scaled[c][part] = enable[c] ? scale_mf(tone_mf[c][part], k) : 18'd0;
      end
      if (enable[c]) begin
        case (k)
          2'd0:    diagonal[c] = 27'({4'(tone_cfg.obs_count), 9'd0} + 17'(tone_cfg.weight[c])) << 8;
          2'd1:    diagonal[c] = 27'({4'(tone_cfg.obs_count), 9'd0} + 17'(tone_cfg.weight[c])) << 7;
          2'd2:    diagonal[c] = 27'({4'(tone_cfg.obs_count), 9'd0} + 17'(tone_cfg.weight[c])) << 6;
          default: diagonal[c] = 27'({4'(tone_cfg.obs_count), 9'd0} + 17'(tone_cfg.weight[c])) << 5;
        endcase
      end else begin
        diagonal[c] = 27'd1 << 16;
      end
    end
  end

  // Small exact products of column 0: |a_j0|^2 and g_ij = a_i0 conj(a_j0).
  function automatic logic [10:0] square(input logic [1:0][5:0] value);
    logic signed [5:0] re;
    logic signed [5:0] im;
    re = signed'(value[0]);
    im = signed'(value[1]);
    return 11'(re * re) + 11'(im * im);
  endfunction

  function automatic logic [1:0][10:0] times_conj(input logic [1:0][5:0] x, input logic [1:0][5:0] y);
    logic signed [5:0] xr;
    logic signed [5:0] xi;
    logic signed [5:0] yr;
    logic signed [5:0] yi;
    xr = signed'(x[0]);
    xi = signed'(x[1]);
    yr = signed'(y[0]);
    yi = signed'(y[1]);
    return {11'(xi * yr) - 11'(xr * yi), 11'(xr * yr) + 11'(xi * yi)};
  endfunction

  // Gram term in s2.15 at scale 2^-k.
  function automatic logic [1:0][17:0] gram_u(input logic [1:0][5:0] value, input logic [1:0] shift);
    logic [1:0][17:0] result;
    logic [23:0]      wide;
    for (int part = 0; part < 2; part++) begin
      wide = 24'(signed'(value[part]));
      case (shift)
        2'd0:    result[part] = saturate18(wide << 15);
        2'd1:    result[part] = saturate18(wide << 14);
        2'd2:    result[part] = saturate18(wide << 13);
        default: result[part] = saturate18(wide << 12);
      endcase
    end
    return result;
  endfunction

  logic [8:0]               s0_index;
  logic                     s0_last;
  logic [POINTER_WIDTH-1:0] s0_lane;
  logic [1:0]               s0_k;
  logic [26:0]              s0_d0;
  logic [3:1][26:0]         s0_diagonal;
  logic [3:1][10:0]         s0_square;
  logic [1:0][10:0]         s0_g21;
  logic [1:0][10:0]         s0_g31;
  logic [1:0][10:0]         s0_g32;
  logic [5:0][1:0][17:0]    s0_u;
  logic [2:0][1:0][5:0]     s0_a0;
  logic [3:0][1:0][17:0]    s0_z;

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      s0_index <= tone_index;
      s0_last <= tone_last;
      s0_lane <= pointer;
      s0_k <= k;
      s0_d0 <= diagonal[0];
      s0_diagonal <= diagonal[3:1];
      s0_square[1] <= square(gram[0]);
      s0_square[2] <= square(gram[1]);
      s0_square[3] <= square(gram[3]);
      s0_g21 <= times_conj(gram[1], gram[0]);
      s0_g31 <= times_conj(gram[3], gram[0]);
      s0_g32 <= times_conj(gram[3], gram[1]);
      for (int i = 0; i < 6; i++) begin
        s0_u[i] <= gram_u(gram[i], k);
      end
      s0_a0 <= {gram[3], gram[1], gram[0]};
      s0_z <= z_scaled;
    end
  end

  // RECIPROCAL OF THE FIRST PIVOT
  logic [17:0] r0_mantissa;
  logic [4:0]  r0_exponent;
  logic        r0_saturated;

  prse_reciprocal u_reciprocal (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (step[0]),
    .d             (29'(signed'(s0_d0))),
    .product_load  (1'b0),
    .product_x     (18'd0),
    .product       (),
    .r_mantissa    (r0_mantissa),
    .r_exponent    (r0_exponent),
    .r_scale       (),
    .r_saturated   (r0_saturated)
  );

  // Exponent of r_0, found from d_0 ahead of the reciprocal: d_0 is at least 1.0, so it never saturates.
  logic [4:0] d0_lead;
  logic [4:0] s0_exponent;

  always_comb begin
    d0_lead = 5'd16;
    for (int i = 16; i < 26; i++) begin
      if (s0_d0[i]) begin
        d0_lead = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      s0_exponent <= d0_lead - 5'd8;
    end
  end

  // COLUMN STAGE RECORD (T0+6 to T0+11)
  logic [8:0]               s1_index;
  logic                     s1_last;
  logic [POINTER_WIDTH-1:0] s1_lane;
  logic [1:0]               s1_k;
  logic [3:1][26:0]         s1_diagonal;
  logic [3:1][10:0]         s1_square;
  logic [1:0][10:0]         s1_g21;
  logic [1:0][10:0]         s1_g31;
  logic [1:0][10:0]         s1_g32;
  logic [5:0][1:0][17:0]    s1_u;
  logic [2:0][1:0][5:0]     s1_a0;
  logic [3:0][1:0][17:0]    s1_z;
  logic [4:0]               s1_pivot_shift;      // 2k - 6 + e0
  logic [4:0]               s1_column_shift;     // 2k - 5 + e0
  logic [4:0]               s1_product_shift;    // 9 + e0
  logic [39:0]              s1_column_round;     // 2^(column shift - 1)
  logic [39:0]              s1_product_round;    // 2^(product shift)

  always_ff @(posedge clk) begin
    if (step[4]) begin
      s1_index <= s0_index;
      s1_last <= s0_last;
      s1_lane <= s0_lane;
      s1_k <= s0_k;
      s1_diagonal <= s0_diagonal;
      s1_square <= s0_square;
      s1_g21 <= s0_g21;
      s1_g31 <= s0_g31;
      s1_g32 <= s0_g32;
      s1_u <= s0_u;
      s1_a0 <= s0_a0;
      s1_z <= s0_z;
      s1_pivot_shift <= {2'd0, s0_k, 1'b0} + s0_exponent - 5'd6;
      s1_column_shift <= {2'd0, s0_k, 1'b0} + s0_exponent - 5'd5;
      s1_product_shift <= 5'd9 + s0_exponent;
      s1_column_round <= 40'd1 << ({2'd0, s0_k, 1'b0} + s0_exponent - 5'd6);
      s1_product_round <= 40'd1 << (5'd9 + s0_exponent);
    end
  end

  // PRODUCTS WITH r_0
  // Two multipliers, one issue each per cycle from T0+6, results written in the third cycle.
  // Pivot d_j - trunc(|a_j0|^2 r0), column term a_ij - round(g_ij r0), and v0 = r0 w0.
  localparam logic [3:0] FIELD_NONE = 4'd0;
  localparam logic [3:0] FIELD_D1 = 4'd1;
  localparam logic [3:0] FIELD_D2 = 4'd2;
  localparam logic [3:0] FIELD_D3 = 4'd3;
  localparam logic [3:0] FIELD_U21_RE = 4'd4;
  localparam logic [3:0] FIELD_U21_IM = 4'd5;
  localparam logic [3:0] FIELD_U31_RE = 4'd6;
  localparam logic [3:0] FIELD_U31_IM = 4'd7;
  localparam logic [3:0] FIELD_C32_RE = 4'd8;
  localparam logic [3:0] FIELD_C32_IM = 4'd9;
  localparam logic [3:0] FIELD_V0_RE = 4'd10;
  localparam logic [3:0] FIELD_V0_IM = 4'd11;

  logic [1:0][18:0]        issue_a;
  logic [1:0][39:0]        issue_addend;
  logic [1:0][26:0]        issue_base;
  logic [1:0][4:0]         issue_shift;
  logic [1:0][3:0]         issue_field;
  logic                    pivot0;
  logic                    pivot1;
  logic                    column0;
  logic                    column1;
  logic                    product0;
  logic                    product1;

  function automatic logic [18:0] column_product(input logic [10:0] value);
    return 19'(signed'(value));
  endfunction

  assign pivot0 = step[5] | step[10];
  assign pivot1 = step[9];
  assign column0 = step[6] | step[7] | step[9];
  assign column1 = step[5] | step[6] | step[8];
  assign product0 = step[8];
  assign product1 = step[7];

  assign issue_a[0] = ({19{step[5]}} & 19'(s1_square[1]))
                    | ({19{step[6]}} & column_product(s1_g21[1]))
                    | ({19{step[7]}} & column_product(s1_g31[1]))
                    | ({19{step[8]}} & 19'(signed'(s1_z[0][1])))
                    | ({19{step[9]}} & column_product(s1_g32[1]))
                    | ({19{step[10]}} & 19'(s1_square[3]));
  assign issue_a[1] = ({19{step[5]}} & column_product(s1_g21[0]))
                    | ({19{step[6]}} & column_product(s1_g31[0]))
                    | ({19{step[7]}} & 19'(signed'(s1_z[0][0])))
                    | ({19{step[8]}} & column_product(s1_g32[0]))
                    | ({19{step[9]}} & 19'(s1_square[2]));
  assign issue_base[0] = ({27{step[5]}} & s1_diagonal[1])
                       | ({27{step[6]}} & 27'(signed'(s1_u[2][1])))
                       | ({27{step[7]}} & 27'(signed'(s1_u[4][1])))
                       | ({27{step[9]}} & 27'(signed'(s1_u[5][1])))
                       | ({27{step[10]}} & s1_diagonal[3]);
  assign issue_base[1] = ({27{step[5]}} & 27'(signed'(s1_u[2][0])))
                       | ({27{step[6]}} & 27'(signed'(s1_u[4][0])))
                       | ({27{step[8]}} & 27'(signed'(s1_u[5][0])))
                       | ({27{step[9]}} & s1_diagonal[2]);
  assign issue_addend[0] = ({40{column0}} & s1_column_round) | ({40{product0}} & s1_product_round);
  assign issue_addend[1] = ({40{column1}} & s1_column_round) | ({40{product1}} & s1_product_round);
  assign issue_shift[0] = ({5{pivot0}} & s1_pivot_shift) | ({5{column0}} & s1_column_shift) | ({5{product0}} & s1_product_shift);
  assign issue_shift[1] = ({5{pivot1}} & s1_pivot_shift) | ({5{column1}} & s1_column_shift) | ({5{product1}} & s1_product_shift);

  always_comb begin
    issue_field = {FIELD_NONE, FIELD_NONE};
    case (1'b1)
      step[5]: issue_field = {FIELD_U21_RE, FIELD_D1};
      step[6]: issue_field = {FIELD_U31_RE, FIELD_U21_IM};
      step[7]: issue_field = {FIELD_V0_RE, FIELD_U31_IM};
      step[8]: issue_field = {FIELD_C32_RE, FIELD_V0_IM};
      step[9]: issue_field = {FIELD_D2, FIELD_C32_IM};
      step[10]: issue_field = {FIELD_NONE, FIELD_D3};
      default: issue_field = {FIELD_NONE, FIELD_NONE};
    endcase
  end

  logic [1:0][39:0] tree_sum;
  logic [1:0][39:0] tree_carry;
  logic [1:0][39:0] stage_sum;
  logic [1:0][39:0] stage_carry;
  logic [1:0][26:0] stage_base;
  logic [1:0][4:0]  stage_shift;
  logic [1:0][3:0]  stage_field;
  logic [1:0][39:0] adder_sum;
  logic [1:0][39:0] result;
  logic [1:0][26:0] result_base;
  logic [1:0][4:0]  result_shift;
  logic [1:0][3:0]  result_field;

  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    prse_lane_multiplier #(.WIDTH(40)) u_multiplier (
      .a      (issue_a[m]),
      .b      (19'({1'b0, r0_mantissa})),
      .negate (1'b0),
      .addend (issue_addend[m]),
      .sum    (tree_sum[m]),
      .carry  (tree_carry[m])
    );

    prse_lane_adder #(.WIDTH(40)) u_adder (
      .x        (stage_sum[m]),
      .y        (stage_carry[m]),
      .carry_in (1'b0),
      .sum      (adder_sum[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_field <= '0;
      result_field <= '0;
    end else begin
      stage_field <= issue_field;
      result_field <= stage_field;
    end
  end

  always_ff @(posedge clk) begin
    stage_sum <= tree_sum;
    stage_carry <= tree_carry;
    stage_base <= issue_base;
    stage_shift <= issue_shift;
    result <= adder_sum;
    result_base <= stage_base;
    result_shift <= stage_shift;
  end

  // RESULTS
  logic [26:0]      d1;
  logic [26:0]      d2;
  logic [26:0]      d3;
  logic [1:0][17:0] u21;
  logic [1:0][17:0] u31;
  logic [1:0][17:0] c32;
  logic [1:0][17:0] v0;

  function automatic logic [26:0] saturate27(input logic [40:0] value);
    if (value[40:26] == {15{value[40]}}) begin
      return value[26:0];
    end else begin
      return {value[40], {26{~value[40]}}};
    end
  endfunction

  function automatic logic [17:0] saturate18_wide(input logic [40:0] value);
    if (value[40:17] == {24{value[40]}}) begin
      return value[17:0];
    end else begin
      return {value[40], {17{~value[40]}}};
    end
  endfunction

  function automatic logic [18:0] saturate19(input logic [40:0] value);
    if (value[40:18] == {23{value[40]}}) begin
      return value[18:0];
    end else begin
      return {value[40], {18{~value[40]}}};
    end
  endfunction

  logic signed [1:0][40:0] shifted;
  logic signed [1:0][40:0] difference;
  logic [1:0][26:0]        result_pivot;
  logic [1:0][17:0]        result_column;
  logic [1:0][18:0]        result_product;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      shifted[m] = 41'(signed'(result[m]) >>> result_shift[m]);
      difference[m] = 41'(signed'(result_base[m])) - shifted[m];
      result_pivot[m] = saturate27(difference[m]);
      result_column[m] = saturate18_wide(difference[m]);
      result_product[m] = saturate19(shifted[m]);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      case (result_field[m])
        FIELD_D1:     d1 <= result_pivot[m];
        FIELD_D2:     d2 <= result_pivot[m];
        FIELD_D3:     d3 <= result_pivot[m];
        FIELD_U21_RE: u21[0] <= result_column[m];
        FIELD_U21_IM: u21[1] <= result_column[m];
        FIELD_U31_RE: u31[0] <= result_column[m];
        FIELD_U31_IM: u31[1] <= result_column[m];
        FIELD_C32_RE: c32[0] <= result_column[m];
        FIELD_C32_IM: c32[1] <= result_column[m];
        FIELD_V0_RE:  v0[0] <= result_product[m][18:1];
        FIELD_V0_IM:  v0[1] <= result_product[m][18:1];
        default: begin
        end
      endcase
    end
  end

  // RIGHT-HAND SIDE STAGE RECORD (T0+12 to T0+17)
  logic [1:0]            s2_k;
  logic [2:0][1:0][5:0]  s2_a0;
  logic [3:1][1:0][17:0] s2_z;

  always_ff @(posedge clk) begin
    if (step[10]) begin
      s2_k <= s1_k;
      s2_a0 <= s1_a0;
      s2_z <= s1_z[3:1];
    end
  end

  // RIGHT-HAND SIDE
  // z_j - a_j0 v0 for j = 1, 2, 3 selected at T0+12, T0+13, T0+14, multiplied in the next cycle,
  // then rounded half up to s16.1 in the third.
  logic [1:0]             rhs_select;
  logic [1:0]             rhs_field;
  logic [1:0]             rhs_result_field;
  logic signed [5:0]      rhs_a_re;
  logic signed [5:0]      rhs_a_im;
  logic [1:0][17:0]       rhs_z;
  logic signed [23:0]     rhs_rr;
  logic signed [23:0]     rhs_ii;
  logic signed [23:0]     rhs_ri;
  logic signed [23:0]     rhs_ir;
  logic [1:0][17:0]       rhs_base;
  logic [1:0][17:0]       w1;
  logic [1:0][17:0]       z2;
  logic [1:0][17:0]       z3;

  always_comb begin
    if (step[11]) begin
      rhs_select = 2'd1;
    end else if (step[12]) begin
      rhs_select = 2'd2;
    end else if (step[13]) begin
      rhs_select = 2'd3;
    end else begin
      rhs_select = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rhs_field <= 2'd0;
      rhs_result_field <= 2'd0;
    end else begin
      rhs_field <= rhs_select;
      rhs_result_field <= rhs_field;
    end
  end

  always_ff @(posedge clk) begin
    if (rhs_select != 2'd0) begin
      rhs_a_re <= signed'(s2_a0[rhs_select - 2'd1][0]);
      rhs_a_im <= signed'(s2_a0[rhs_select - 2'd1][1]);
      rhs_z <= s2_z[rhs_select];
    end
  end

  logic signed [17:0] v0_re;
  logic signed [17:0] v0_im;

  assign v0_re = signed'(v0[0]);
  assign v0_im = signed'(v0[1]);

  always_ff @(posedge clk) begin
    if (rhs_field != 2'd0) begin
      rhs_rr <= 24'(rhs_a_re * v0_re);
      rhs_ii <= 24'(rhs_a_im * v0_im);
      rhs_ri <= 24'(rhs_a_re * v0_im);
      rhs_ir <= 24'(rhs_a_im * v0_re);
      rhs_base <= rhs_z;
    end
  end

  logic signed [26:0] rhs_round;
  logic signed [26:0] rhs_re;
  logic signed [26:0] rhs_im;
  logic [1:0][17:0]   rhs_value;

  assign rhs_round = (s2_k == 2'd0) ? 27'sd0 : 27'sd1 <<< (s2_k - 2'd1);
  assign rhs_re = (27'(signed'(rhs_base[0])) <<< s2_k) + rhs_round - (27'(rhs_rr) - 27'(rhs_ii));
  assign rhs_im = (27'(signed'(rhs_base[1])) <<< s2_k) + rhs_round - (27'(rhs_ri) + 27'(rhs_ir));
  assign rhs_value[0] = saturate18(24'(rhs_re >>> s2_k));
  assign rhs_value[1] = saturate18(24'(rhs_im >>> s2_k));

  always_ff @(posedge clk) begin
    case (rhs_result_field)
      2'd1:    w1 <= rhs_value;
      2'd2:    z2 <= rhs_value;
      2'd3:    z3 <= rhs_value;
      default: begin
      end
    endcase
  end

  // LANE HAND-OFF
  // The lane picks up each register below at a fixed cycle after lane_load, before the next tone overwrites it:
  // d1 and the record at L-1, u21 at L, u31 at L+1, c32 and d2 at L+3, d3 at L+4, w1 at L+5, z2 at L+6, z3 at L+7.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load[lane] = step[8] & (32'(s1_lane) == lane);
    end
  end

  assign load_index = s1_index;
  assign load_last = s1_last;
  assign load_pivot = r0_saturated;
  assign load_r0_mantissa = r0_mantissa;
  assign load_r0_exponent = r0_exponent;
  assign load_u10 = s1_u[0];
  assign load_u20 = s1_u[1];
  assign load_u30 = s1_u[3];
  assign load_w0 = s1_z[0];
  assign load_d1 = d1;
  assign load_u21 = u21;
  assign load_u31 = u31;
  assign load_c32 = c32;
  assign load_d2 = d2;
  assign load_d3 = d3;
  assign load_w1 = w1;
  assign load_z2 = z2;
  assign load_z3 = z3;

endmodule
