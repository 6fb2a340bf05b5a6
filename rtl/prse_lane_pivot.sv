// Pivot update: a partial pivot less a truncated, shifted product, saturated to the pivot format.
module prse_lane_pivot (
  input  logic [35:0]        product,      // |u|^2 mantissa times reciprocal mantissa, never negative
  input  logic [5:0]         shift,        // 36 or more gives a zero term
  input  logic signed [26:0] partial,
  output logic signed [26:0] pivot
);

  logic [35:0]        shifted;
  logic               term_large;
  logic [25:0]        term;
  logic signed [27:0] difference;

  assign shifted = (shift >= 6'd36) ? 36'd0 : product >> shift;

  // TERM CLAMP
  assign term_large = |shifted[35:26];
  assign term = term_large ? {26{1'b1}} : shifted[25:0];

  // SATURATING SUBTRACT
  assign difference = 28'(partial) - 28'(signed'({2'b00, term}));

  always_comb begin
    if (difference[27] != difference[26]) begin
      pivot = difference[27] ? {1'b1, 26'd0} : {1'b0, {26{1'b1}}};
    end else begin
      pivot = difference[26:0];
    end
  end

endmodule
