// Two 18x18 multipliers that form either one part of a complex product with an accumulator, or two products with a reciprocal.
module prse_lane_mac (
  input  logic               clk,
  input  logic               rst_n,

  // ISSUE
  input  logic               issue,
  input  logic               dot,            // sum both products into an accumulator, else keep them apart
  input  logic signed [18:0] a0,             // 18-bit signed values
  input  logic signed [18:0] b0,
  input  logic signed [18:0] a1,
  input  logic signed [18:0] b1,
  input  logic               negate0,
  input  logic               negate1,
  input  logic [37:0]        addend0,        // base or rounding constant
  input  logic [37:0]        addend1,
  input  logic [5:0]         shift,          // right shift of both products, 6 to 36
  input  logic               imaginary,      // part of a dot issue
  input  logic               keep_sum,       // a dot issue whose rounded sum is kept in dot_re or dot_im

  // ACCUMULATORS AND FINAL SUMS, SECOND STAGE
  output logic signed [17:0] dot_re,         // last final sum of each part, rounded by its base to s16.1, saturated
  output logic signed [17:0] dot_im,
  output logic signed [37:0] acc_re,         // last partial sum of each part
  output logic signed [37:0] acc_im,

  // PRODUCTS, THIRD STAGE, TWO CYCLES AFTER THE ISSUE
  output logic signed [18:0] q0,
  output logic signed [18:0] q1,

  // NORMALIZED ACCUMULATOR, THIRD STAGE
  output logic [17:0]        square_mantissa,
  output logic [5:0]         square_bits,
  output logic signed [17:0] pair_re,
  output logic signed [17:0] pair_im,
  output logic [4:0]         pair_shift
);

  // Every sum and product is below 2^37 in magnitude, so the rows and sums are 38 bits wide.
  localparam int WIDTH = 38;

  // FIRST STAGE
  logic [WIDTH-1:0] tree0_sum;
  logic [WIDTH-1:0] tree0_carry;
  logic [WIDTH-1:0] tree1_sum;
  logic [WIDTH-1:0] tree1_carry;

  prse_lane_multiplier #(.WIDTH(WIDTH), .SIGNED_A(1'b1)) u_multiplier0 (
    .a      (a0),
    .b      (b0),
    .negate (negate0),
    .addend (addend0),
    .sum    (tree0_sum),
    .carry  (tree0_carry)
  );

  prse_lane_multiplier #(.WIDTH(WIDTH), .SIGNED_A(1'b1)) u_multiplier1 (
    .a      (a1),
    .b      (b1),
    .negate (negate1),
    .addend (addend1),
    .sum    (tree1_sum),
    .carry  (tree1_carry)
  );

  logic [WIDTH-1:0] stage_sum0;
  logic [WIDTH-1:0] stage_carry0;
  logic [WIDTH-1:0] stage_sum1;
  logic [WIDTH-1:0] stage_carry1;
  logic        stage_valid;
  logic        stage_dot;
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

  // The stage is loaded in every cycle, and only stage_valid lets it write a result.
  always_ff @(posedge clk) begin
    stage_sum0 <= tree0_sum;
    stage_carry0 <= tree0_carry;
    stage_sum1 <= tree1_sum;
    stage_carry1 <= tree1_carry;
    stage_dot <= dot;
    stage_imaginary <= imaginary;
    stage_final <= keep_sum;
    stage_shift <= shift;
  end

  // SECOND STAGE
  // A dot issue compresses its four rows to two for the first adder. Products kept apart use that adder for the
  // first product, with the rows of the second gated off, and a second adder for the second product.
  logic [WIDTH-1:0] rows_sum1;
  logic [WIDTH-1:0] rows_carry1;
  logic [WIDTH-1:0] merge_sum;
  logic [WIDTH-1:0] merge_carry;
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:0] final_carry;
  logic [WIDTH-1:0] dot_sum;
  logic [WIDTH-1:0] adder1_sum;

  assign rows_sum1 = stage_sum1 & {WIDTH{stage_dot}};
  assign rows_carry1 = stage_carry1 & {WIDTH{stage_dot}};
  assign merge_sum = stage_sum0 ^ stage_carry0 ^ rows_sum1;
  assign merge_carry = ((stage_sum0 & stage_carry0) | (stage_sum0 & rows_sum1) | (stage_carry0 & rows_sum1)) << 1;
  assign final_sum = merge_sum ^ merge_carry ^ rows_carry1;
  assign final_carry = ((merge_sum & merge_carry) | (merge_sum & rows_carry1) | (merge_carry & rows_carry1)) << 1;

  prse_lane_adder #(.WIDTH(WIDTH)) u_dot_adder (
    .x        (final_sum),
    .y        (final_carry),
    .carry_in (1'b0),
    .sum      (dot_sum)
  );

  prse_lane_adder #(.WIDTH(WIDTH)) u_adder1 (
    .x        (stage_sum1),
    .y        (stage_carry1),
    .carry_in (1'b0),
    .sum      (adder1_sum)
  );

  // Rounded sum: the base carries the half LSB, so dropping 15 bits rounds.
  logic signed [22:0] dot_high;
  logic signed [17:0] dot_value;

  assign dot_high = dot_sum[37:15];

  always_comb begin
    if (dot_high > 23'sd131071) begin
      dot_value = 18'sd131071;
    end else if (dot_high < -23'sd131072) begin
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

  // Only partial sums are kept: every accumulator is read before the next partial sum of its part.
  always_ff @(posedge clk) begin
    if (stage_valid & stage_dot & ~stage_final) begin
      if (stage_imaginary) begin
        acc_im <= dot_sum;
      end else begin
        acc_re <= dot_sum;
      end
    end
  end

  // A product with r is below 2^35 in magnitude, and its rounding constant below 2^27, so bit 36 is the sign.
  // Every shift is at least 6, so the six low bits are never used.
  // The products are loaded in every cycle, so q0 and q1 are valid only two cycles after their issue.
  logic signed [30:0] product0;
  logic signed [30:0] product1;
  logic [4:0]         product_shift;

  always_ff @(posedge clk) begin
    product0 <= dot_sum[36:6];
    product1 <= adder1_sum[36:6];
    product_shift <= 5'(stage_shift - 6'd6);
  end

  // THIRD STAGE: PRODUCTS
  logic signed [30:0] shifted0;
  logic signed [30:0] shifted1;

  assign shifted0 = product0 >>> product_shift;
  assign shifted1 = product1 >>> product_shift;

  function automatic logic signed [18:0] saturate19(input logic signed [30:0] value);
    if (value > 31'sd262143) begin
      return 19'sd262143;
    end else if (value < -31'sd262144) begin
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
  logic [35:0] pair_magnitude;

  assign square = acc_re[35:0];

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

  assign pair_magnitude = (acc_re[35:0] ^ {36{acc_re[37]}}) | (acc_im[35:0] ^ {36{acc_im[37]}});

  // The shift is decoded from a one-hot leading bit, which avoids a priority chain.
  logic [35:0] pair_higher;        // a magnitude bit above bit i is set
  logic [35:0] pair_lead;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 35; i >= 0; i--) begin
      pair_higher[i] = seen;
      seen = seen | pair_magnitude[i];
    end
  end

  assign pair_lead = pair_magnitude & ~pair_higher;

  always_comb begin
    pair_shift = 5'd0;
    for (int i = 17; i < 36; i++) begin
      pair_shift = pair_shift | ({5{pair_lead[i]}} & 5'(i - 16));
    end
  end
  assign pair_re = 18'(acc_re >>> pair_shift);
  assign pair_im = 18'(acc_im >>> pair_shift);

endmodule
