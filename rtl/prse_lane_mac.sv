// Two 18x18 multipliers that form either one part of a complex product with an accumulator, or two products with a reciprocal.
module prse_lane_mac (
  input  logic               clk,
  input  logic               rst_n,

  // ISSUE
  input  logic               issue,
  input  logic               dot,            // sum both products into an accumulator, else keep them apart
  input  logic signed [18:0] a0,
  input  logic signed [18:0] b0,
  input  logic signed [18:0] a1,
  input  logic signed [18:0] b1,
  input  logic               negate0,
  input  logic               negate1,
  input  logic [39:0]        addend0,        // base or rounding constant
  input  logic [39:0]        addend1,
  input  logic [5:0]         shift,          // right shift of both products, at most 36
  input  logic               accumulator,    // accumulator pair of a dot issue
  input  logic               imaginary,      // part of a dot issue
  input  logic               keep_sum,       // a dot issue whose rounded sum is kept in dot_re or dot_im

  // ACCUMULATORS AND FINAL SUMS, SECOND STAGE
  output logic signed [17:0] dot_re,         // last final sum of each part, rounded by its base to s16.1, saturated
  output logic signed [17:0] dot_im,
  output logic signed [39:0] acc0_re,
  output logic signed [39:0] acc0_im,
  output logic signed [39:0] acc1_re,
  output logic signed [39:0] acc1_im,

  // PRODUCTS, THIRD STAGE
  output logic signed [18:0] q0,
  output logic signed [18:0] q1,

  // NORMALIZED ACCUMULATOR 0, THIRD STAGE
  output logic [17:0]        square_mantissa,
  output logic [5:0]         square_bits,
  output logic signed [17:0] pair_re,
  output logic signed [17:0] pair_im,
  output logic [4:0]         pair_shift
);

  // FIRST STAGE
  logic [39:0] tree0_sum;
  logic [39:0] tree0_carry;
  logic [39:0] tree1_sum;
  logic [39:0] tree1_carry;

  prse_lane_multiplier #(.WIDTH(40)) u_multiplier0 (
    .a      (a0),
    .b      (b0),
    .negate (negate0),
    .addend (addend0),
    .sum    (tree0_sum),
    .carry  (tree0_carry)
  );

  prse_lane_multiplier #(.WIDTH(40)) u_multiplier1 (
    .a      (a1),
    .b      (b1),
    .negate (negate1),
    .addend (addend1),
    .sum    (tree1_sum),
    .carry  (tree1_carry)
  );

  logic [39:0] stage_sum0;
  logic [39:0] stage_carry0;
  logic [39:0] stage_sum1;
  logic [39:0] stage_carry1;
  logic        stage_valid;
  logic        stage_dot;
  logic        stage_accumulator;
  logic        stage_imaginary;
  logic        stage_final;
  logic [5:0]  stage_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_sum0 <= tree0_sum;
      stage_carry0 <= tree0_carry;
      stage_sum1 <= tree1_sum;
      stage_carry1 <= tree1_carry;
      stage_dot <= dot;
      stage_accumulator <= accumulator;
      stage_imaginary <= imaginary;
      stage_final <= keep_sum;
      stage_shift <= shift;
    end
  end

  // SECOND STAGE
  // A dot issue compresses its four rows to two for an adder of its own, so no select precedes the adders.
  logic [39:0] merge_sum;
  logic [39:0] merge_carry;
  logic [39:0] final_sum;
  logic [39:0] final_carry;
  logic [39:0] dot_sum;
  logic [39:0] adder0_sum;
  logic [39:0] adder1_sum;

  assign merge_sum = stage_sum0 ^ stage_carry0 ^ stage_sum1;
  assign merge_carry = ((stage_sum0 & stage_carry0) | (stage_sum0 & stage_sum1) | (stage_carry0 & stage_sum1)) << 1;
  assign final_sum = merge_sum ^ merge_carry ^ stage_carry1;
  assign final_carry = ((merge_sum & merge_carry) | (merge_sum & stage_carry1) | (merge_carry & stage_carry1)) << 1;

  prse_lane_adder #(.WIDTH(40)) u_dot_adder (
    .x        (final_sum),
    .y        (final_carry),
    .carry_in (1'b0),
    .sum      (dot_sum)
  );

  prse_lane_adder #(.WIDTH(40)) u_adder0 (
    .x        (stage_sum0),
    .y        (stage_carry0),
    .carry_in (1'b0),
    .sum      (adder0_sum)
  );

  prse_lane_adder #(.WIDTH(40)) u_adder1 (
    .x        (stage_sum1),
    .y        (stage_carry1),
    .carry_in (1'b0),
    .sum      (adder1_sum)
  );

  // Rounded sum: the base carries the half LSB, so dropping 15 bits rounds.
  logic signed [24:0] dot_high;
  logic signed [17:0] dot_value;

  assign dot_high = dot_sum[39:15];

  always_comb begin
    if (dot_high > 25'sd131071) begin
      dot_value = 18'sd131071;
    end else if (dot_high < -25'sd131072) begin
      dot_value = -18'sd131072;
    end else begin
      dot_value = dot_high[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid & stage_dot & stage_final) begin
      if (stage_imaginary) begin
        dot_im <= dot_value;
      end else begin
        dot_re <= dot_value;
      end
    end
  end

  logic signed [39:0] product0;
  logic signed [39:0] product1;
  logic [5:0]         product_shift;

  always_ff @(posedge clk) begin
    if (stage_valid & stage_dot) begin
      case ({stage_accumulator, stage_imaginary})
        2'b00:   acc0_re <= dot_sum;
        2'b01:   acc0_im <= dot_sum;
        2'b10:   acc1_re <= dot_sum;
        default: acc1_im <= dot_sum;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid & ~stage_dot) begin
      product0 <= adder0_sum;
      product1 <= adder1_sum;
      product_shift <= stage_shift;
    end
  end

  // THIRD STAGE: PRODUCTS
  logic signed [39:0] shifted0;
  logic signed [39:0] shifted1;

  assign shifted0 = product0 >>> product_shift;
  assign shifted1 = product1 >>> product_shift;

  function automatic logic signed [18:0] saturate19(input logic signed [39:0] value);
    if (value > 40'sd262143) begin
      return 19'sd262143;
    end else if (value < -40'sd262144) begin
      return -19'sd262144;
    end else begin
      return value[18:0];
    end
  endfunction

  assign q0 = saturate19(shifted0);
  assign q1 = saturate19(shifted1);

  // THIRD STAGE: NORMALIZATION
  // A square is never negative and below 2^36; a pair is shifted until both parts fit 18 bits.
  logic [35:0] square;
  logic [35:0] square_normalized;
  logic [5:0]  pair_bits;
  logic [35:0] pair_magnitude;

  assign square = acc0_re[35:0];

  always_comb begin
    square_bits = 6'd0;
    for (int i = 0; i < 36; i++) begin
      if (square[i]) begin
        square_bits = 6'(i + 1);
      end
    end
  end

  assign square_normalized = square << (6'd36 - square_bits);
  assign square_mantissa = square_normalized[35:18];

  assign pair_magnitude = (acc0_re[35:0] ^ {36{acc0_re[39]}}) | (acc0_im[35:0] ^ {36{acc0_im[39]}});

  always_comb begin
    pair_bits = 6'd0;
    for (int i = 0; i < 36; i++) begin
      if (pair_magnitude[i]) begin
        pair_bits = 6'(i + 1);
      end
    end
  end

  assign pair_shift = (pair_bits > 6'd17) ? 5'(pair_bits - 6'd17) : 5'd0;
  assign pair_re = 18'(acc0_re >>> pair_shift);
  assign pair_im = 18'(acc0_im >>> pair_shift);

endmodule
