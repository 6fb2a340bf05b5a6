// Check bits of the (39,32) Hsiao code that protects a grid word.
module prse_secded_encoder (
  input  logic [31:0] data,
  output logic [38:0] word
);

  // PARITY-CHECK ROWS
  localparam logic [6:0][31:0] ROW = '{
    32'hDA692910,
    32'hF5541488,
    32'hACB2B244,
    32'h638E4E22,
    32'h1F81C1E1,
    32'h007FC01F,
    32'h00003FFF
  };

  always_comb begin
    word[31:0] = data;
    for (int k = 0; k < 7; k++) begin
      word[32 + k] = ^(data & ROW[k]);
    end
  end

endmodule
