// Pivot update: a partial pivot less a truncated, shifted and clamped product.
module prse_lane_pivot (
  input  logic [35:0]        product,      // |u|^2 mantissa times reciprocal mantissa, never negative
  input  logic [5:0]         shift,        // 36 or more gives a zero term
  input  logic signed [28:0] partial,      // 27-bit partial, or once updated
  output logic signed [28:0] pivot         // two updates of a 27-bit partial always fit
);

  logic [35:0]        shifted;
  logic               term_large;
  logic [25:0]        term;

  assign shifted = (shift >= 6'd36) ? 36'd0 : product >> shift;

  // TERM CLAMP
  assign term_large = |shifted[35:26];
  assign term = term_large ? {26{1'b1}} : shifted[25:0];

  assign pivot = partial - 29'(term);

endmodule
