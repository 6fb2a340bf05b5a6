// Dispatch's records of the Gram terms and its small products, as a case for the rtl check's random item.
module prse_small_products (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tone_valid,
  input  logic [3:0]           cell_enable,
  input  logic [5:0][1:0][5:0] tone_gram,
  output logic signed [11:0]   operand_re,
  output logic signed [11:0]   operand_im
);

  // TONE STEPS
  logic [13:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[12:0], tone_valid};
    end
  end

  // INPUT STAGE
  logic [3:0]           enable;
  logic [5:0][1:0][5:0] gram;

  assign enable = cell_enable;

  assign gram[0] = (enable[1] & enable[0]) ? tone_gram[0] : '0;
  assign gram[1] = (enable[2] & enable[0]) ? tone_gram[1] : '0;
  assign gram[2] = (enable[2] & enable[1]) ? tone_gram[2] : '0;
  assign gram[3] = (enable[3] & enable[0]) ? tone_gram[3] : '0;
  assign gram[4] = (enable[3] & enable[1]) ? tone_gram[4] : '0;
  assign gram[5] = (enable[3] & enable[2]) ? tone_gram[5] : '0;

  // RECORD, T0+1 TO T0+6
  logic [5:0][1:0][5:0] s0_gram;

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      s0_gram <= gram;
    end
  end

  // RECORD, T0+7 TO T0+12
  logic [5:0][1:0][5:0] s1_gram;

  always_ff @(posedge clk) begin
    if (step[5]) begin
      s1_gram <= s0_gram;
    end
  end

  // SMALL PRODUCTS
  logic [1:0][5:0]    small_x;
  logic [1:0][5:0]    small_y;
  logic               small_square;
  logic [10:0]        small_re;
  logic [10:0]        small_im;

  always_ff @(posedge clk) begin
    if (step[3]) begin
      small_x <= s0_gram[0];
      small_y <= s0_gram[0];
    end else if (step[4]) begin
      small_x <= s0_gram[1];
      small_y <= s0_gram[0];
    end else if (step[5]) begin
      small_x <= s0_gram[3];
      small_y <= s0_gram[0];
    end else if (step[6]) begin
      small_x <= s1_gram[3];
      small_y <= s1_gram[1];
    end else if (step[7]) begin
      small_x <= s1_gram[1];
      small_y <= s1_gram[1];
    end else begin
      small_x <= s1_gram[3];
      small_y <= s1_gram[3];
    end
    small_square <= step[3] | step[7] | step[8];
  end

  assign small_re = 11'(signed'(small_x[0]) * signed'(small_y[0])) + 11'(signed'(small_x[1]) * signed'(small_y[1]));
  assign small_im = 11'(signed'(small_x[1]) * signed'(small_y[0])) - 11'(signed'(small_x[0]) * signed'(small_y[1]));

  // A square is unsigned, a column product signed.
  always_ff @(posedge clk) begin
    operand_re <= small_square ? signed'({1'b0, small_re}) : signed'({small_re[10], small_re});
    operand_im <= signed'({small_im[10], small_im});
  end

endmodule
