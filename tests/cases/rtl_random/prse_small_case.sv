// Dispatch's small products fed by Gram terms whose least significant bit is always zero.
module prse_small_case (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tone_valid,
  input  logic [3:0]           cell_enable,
  input  logic [5:0][1:0][4:0] half_in,
  output logic signed [11:0]   operand_re,
  output logic signed [11:0]   operand_im,

  // SCAN
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  // The chain is stitched in the layout, as in the block.
  assign scan_out = '0;

  // GRAM TERMS
  logic [5:0][1:0][4:0] gram_half;
  logic [5:0][1:0][5:0] tone_gram;

  always_ff @(posedge clk) begin
    gram_half <= half_in;
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int part = 0; part < 2; part++) begin
        tone_gram[k][part] = {gram_half[k][part], 1'b0};
      end
    end
  end

  // SMALL PRODUCTS
  prse_small_products u_products (
    .clk         (clk),
    .rst_n       (rst_n),
    .tone_valid  (tone_valid),
    .cell_enable (cell_enable),
    .tone_gram   (tone_gram),
    .operand_re  (operand_re),
    .operand_im  (operand_im)
  );

endmodule
