// Reciprocal of a pivot by table seed and one Newton-Raphson step, with its multiplier free for products with r between steps.
module prse_reciprocal (
  input  logic               clk,
  input  logic               rst_n,

  // PIVOT
  input  logic               start,            // d is valid, the result follows five cycles later
  input  logic signed [28:0] d,                // 16 fraction bits; positive pivots are below 2^25

  // PRODUCT WITH THE CURRENT RECIPROCAL
  input  logic               product_load,     // x times r in the next cycle; never from start to two cycles after it
  input  logic [17:0]        product_x,
  output logic [39:0]        product,          // valid three cycles after product_load

  // RECIPROCAL
  output logic [17:0]        r_mantissa,       // r = r_mantissa * 2^(8 - r_exponent - 18)
  output logic [4:0]         r_exponent,
  output logic [17:0]        r_scale,          // 2^r_exponent, one-hot
  output logic               r_saturated
);

  // SEED TABLE
  // Entry i is 2^12 * 2 / (m_lo + m_hi) over the interval m in [1 + i/256, 1 + (i+1)/256), rounded.
  function automatic logic [11:0] seed_entry(input int index);
    return 12'((2 * 4096 * 512 + 513 + 2 * index) / (2 * (513 + 2 * index)));
  endfunction

  logic [11:0] seed_table [256];

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      seed_table[i] = seed_entry(i);
    end
  end

  // NORMALIZE
  logic        below_range;
  logic [4:0]  lead;
  logic [25:0] normalized;

  assign below_range = d[28] | (d[25:8] == 18'd0);

  always_comb begin
    lead = 5'd0;
    for (int i = 8; i < 26; i++) begin
      if (d[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign normalized = d[25:0] << (5'd25 - lead);

  // STEP CONTROL
  logic [3:0]  step;               // one-hot, cycles 1 to 4 after start
  logic [17:0] m;                  // u1.17
  logic [17:0] multiplicand;       // the seed, or x
  logic        product_issue;
  logic [4:0]  exponent;
  logic        saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else begin
      step <= {step[2:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_issue <= 1'b0;
    end else begin
      product_issue <= product_load;
    end
  end

  // m is read only in the cycle after a start.
  always_ff @(posedge clk) begin
    m <= normalized[25:8];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= {6'd0, seed_table[normalized[24:17]]};
      exponent <= lead - 5'd8;
      saturated <= below_range;
    end else if (product_load) begin
      multiplicand <= product_x;
    end
  end

  // MULTIPLIER, FIRST STAGE
  // Step 1 forms 2^30 + 2^11 - 1 - s*m, whose bits 29:12 are t = 2 - round(s*m); step 3 forms s*t + 2^10.
  logic signed [18:0] operand_a;
  logic signed [18:0] operand_b;
  logic               negate;
  logic [39:0]        addend;
  logic [39:0]        tree_sum;
  logic [39:0]        tree_carry;
  logic [39:0]        stage_sum;
  logic [39:0]        stage_carry;
  logic               stage_valid;

  always_comb begin
    operand_a = 19'({1'b0, multiplicand});
    if (step[0]) begin
      operand_b = 19'({1'b0, m});
      negate = 1'b1;
      addend = (40'd1 << 30) + (40'd1 << 11) - 40'd1;
    end else if (step[2]) begin
      operand_b = 19'({1'b0, product[29:12]});
      negate = 1'b0;
      addend = 40'd1 << 10;
    end else begin
      operand_b = 19'({1'b0, r_mantissa});
      negate = 1'b0;
      addend = 40'd0;
    end
  end

  prse_lane_multiplier #(.WIDTH(40)) u_multiplier (
    .a      (operand_a),
    .b      (operand_b),
    .negate (negate),
    .addend (addend),
    .sum    (tree_sum),
    .carry  (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= step[0] | step[2] | product_issue;
    end
  end

  always_ff @(posedge clk) begin
    stage_sum <= tree_sum;
    stage_carry <= tree_carry;
  end

  // MULTIPLIER, SECOND STAGE
  logic [39:0] adder_sum;

  prse_lane_adder #(.WIDTH(40)) u_adder (
    .x        (stage_sum),
    .y        (stage_carry),
    .carry_in (1'b0),
    .sum      (adder_sum)
  );

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      product <= adder_sum;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (step[3]) begin
      r_mantissa <= saturated ? {18{1'b1}} : adder_sum[28:11];
      r_exponent <= saturated ? 5'd0 : exponent;
      r_scale <= saturated ? 18'd1 : 18'd1 << exponent;
      r_saturated <= saturated;
    end
  end

endmodule
