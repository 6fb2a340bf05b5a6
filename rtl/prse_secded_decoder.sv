// Single-error correction and double-error detection of a grid word.
module prse_secded_decoder (
  input  logic [38:0] word,
  output logic [31:0] data,          // with a single error corrected
  output logic        corrected,
  output logic        uncorrectable
);

  // PARITY-CHECK MATRIX
  localparam logic [6:0][31:0] ROW = '{
    32'hDA692910,
    32'hF5541488,
    32'hACB2B244,
    32'h638E4E22,
    32'h1F81C1E1,
    32'h007FC01F,
    32'h00003FFF
  };

  localparam logic [31:0][6:0] COLUMN = '{
    7'h70, 7'h68, 7'h38, 7'h64, 7'h54, 7'h34, 7'h4C, 7'h2C,
    7'h1C, 7'h62, 7'h52, 7'h32, 7'h4A, 7'h2A, 7'h1A, 7'h46,
    7'h16, 7'h0E, 7'h51, 7'h31, 7'h49, 7'h29, 7'h19, 7'h45,
    7'h25, 7'h15, 7'h0D, 7'h43, 7'h23, 7'h13, 7'h0B, 7'h07
  };

  logic [6:0]  syndrome;
  logic [31:0] data_flip;
  logic [6:0]  check_hit;
  logic        single;

  // SYNDROME
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      syndrome[k] = ^(word[31:0] & ROW[k]) ^ word[32 + k];
    end
  end

  // SINGLE-ERROR MATCH
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_flip[i] = (syndrome == COLUMN[i]);
    end
    for (int k = 0; k < 7; k++) begin
      check_hit[k] = (syndrome == 7'(1 << k));
    end
  end

  assign single = |data_flip | |check_hit;
  assign corrected = single;
  assign uncorrectable = (syndrome != 7'd0) && !single;
  assign data = word[31:0] ^ data_flip;

endmodule
