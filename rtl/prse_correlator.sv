// Gram terms and matched-filter outputs of each tone, summed over its observations.
module prse_correlator
  import prse_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // READ COMMAND AND REFERENCE, IN THE ADDRESS CYCLE
  input  logic                                      read_enable,
  input  logic                                      read_first,
  input  logic                                      read_last,
  input  logic                                      read_occasion_first,
  input  logic [CELLS-1:0]                          symbol_enable,
  input  logic [CELLS-1:0][1:0]                     symbol_bits,
  input  occasion_cfg_t                             read_cfg,

  // CORRECTED GRID WORD, THREE CYCLES LATER
  input  logic [31:0]                               read_data,
  input  logic                                      read_uncorrectable,

  // TONE
  output logic                                      tone_valid,
  output logic [8:0]                                tone_index,
  output logic                                      tone_last,
  output occasion_cfg_t                             tone_cfg,
  output logic [5:0][1:0][GRAM_WIDTH-1:0]           tone_gram,
  output logic [CELLS-1:0][1:0][MF_WIDTH-1:0]       tone_mf
);

  // Gram pairs (i, j) in the order of tone_gram.
  localparam int PAIR_I [6] = '{1, 2, 2, 3, 3, 3};
  localparam int PAIR_J [6] = '{0, 0, 1, 0, 1, 2};

  // ALIGNMENT WITH THE GRID
  logic [2:0]                         align_valid;
  logic [2:0]                         align_first;
  logic [2:0]                         align_last;
  logic [2:0]                         align_occasion;
  logic [2:0][CELLS-1:0]              align_enable;
  logic [2:0][CELLS-1:0][1:0]         align_bits;

  // WORD STAGE
  logic                               word_valid;
  logic                               word_first;
  logic                               word_last;
  logic                               word_occasion;
  logic [MF_WIDTH-1:0]                y_re;
  logic [MF_WIDTH-1:0]                y_im;
  logic [CELLS-1:0][1:0][MF_WIDTH-1:0] mf_sum;       // carry-save matched filter
  logic [CELLS-1:0][1:0][MF_WIDTH-1:0] mf_carry;
  logic [5:0][1:0][1:0]               gram_sign;     // [1] nonzero, [0] negative: a product of two symbols is 0 or +-2

  // TONE SUMS
  logic [5:0][1:0][GRAM_WIDTH-2:0]    gram_half;     // half of each Gram term

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= '0;
    end
    else begin
      align_valid <= {align_valid[1:0], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    align_first <= {align_first[1:0], read_first};
    align_last <= {align_last[1:0], read_last};
    align_occasion <= {align_occasion[1:0], read_occasion_first};
    align_enable <= {align_enable[1:0], symbol_enable};
    align_bits <= {align_bits[1:0], symbol_bits};
  end

  // MATCHED FILTER, CARRY-SAVE
  // conj(s) * y with s = (1 - 2 c0) + j (1 - 2 c1) adds +-yI and +-yQ. Each word enters the
  // sum and carry vectors through two rows of full adders, with a negation as an inversion
  // and a one in the free low bit of each carry row, and the tone end resolves them in one add.
  // An uncorrectable word counts as zero here, which keeps the zeroing out of the correct stage.
  // The sums need no enable, because the words of a tone arrive in consecutive cycles and the
  // first word of each tone clears them.
  assign y_re = MF_WIDTH'(signed'(read_data[15:0]));
  assign y_im = MF_WIDTH'(signed'(read_data[31:16]));

  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      for (int part = 0; part < 2; part++) begin
        logic [MF_WIDTH-1:0] a;
        logic [MF_WIDTH-1:0] b;
        logic [MF_WIDTH-1:0] x;
        logic [MF_WIDTH-1:0] y;
        logic                negate_x;
        logic                negate_y;
        logic [MF_WIDTH-1:0] row_sum;
        logic [MF_WIDTH-1:0] row_carry;
        logic [MF_WIDTH-2:0] majority;        // carries out of the top bit are dropped

        // real a yI + b yQ, imaginary a yQ - b yI
        negate_x = align_bits[2][c][0];
        negate_y = (part == 0) ? align_bits[2][c][1] : !align_bits[2][c][1];
        x = (part == 0) ? y_re : y_im;
        y = (part == 0) ? y_im : y_re;
        if (!align_enable[2][c] || read_uncorrectable) begin
          negate_x = 1'b0;
          negate_y = 1'b0;
          x = '0;
          y = '0;
        end
        x = x ^ {MF_WIDTH{negate_x}};
        y = y ^ {MF_WIDTH{negate_y}};

        a = align_first[2] ? '0 : mf_sum[c][part];
        b = align_first[2] ? '0 : mf_carry[c][part];
        row_sum = a ^ b ^ x;
        majority = (a[MF_WIDTH-2:0] & b[MF_WIDTH-2:0]) | (a[MF_WIDTH-2:0] & x[MF_WIDTH-2:0])
                 | (b[MF_WIDTH-2:0] & x[MF_WIDTH-2:0]);
        row_carry = {majority, negate_x};
        mf_sum[c][part] <= row_sum ^ row_carry ^ y;
        majority = (row_sum[MF_WIDTH-2:0] & row_carry[MF_WIDTH-2:0]) | (row_sum[MF_WIDTH-2:0] & y[MF_WIDTH-2:0])
                 | (row_carry[MF_WIDTH-2:0] & y[MF_WIDTH-2:0]);
        mf_carry[c][part] <= {majority, negate_y};
      end
    end
  end

  // GRAM SIGNS
  // Real a_i a_j + b_i b_j and imaginary a_i b_j - b_i a_j of two QPSK symbols.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      logic [1:0] bits_i;
      logic [1:0] bits_j;
      logic       both;
      bits_i = align_bits[2][PAIR_I[k]];
      bits_j = align_bits[2][PAIR_J[k]];
      both = align_enable[2][PAIR_I[k]] && align_enable[2][PAIR_J[k]];
      gram_sign[k][0] <= {both && ((bits_i[0] ^ bits_j[0]) == (bits_i[1] ^ bits_j[1])),
                          bits_i[0] ^ bits_j[0]};
      gram_sign[k][1] <= {both && ((bits_i[0] ^ bits_j[1]) != (bits_i[1] ^ bits_j[0])),
                          bits_i[0] ^ bits_j[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end
    else begin
      word_valid <= align_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    word_first <= align_first[2];
    word_last <= align_last[2];
    word_occasion <= align_occasion[2];
  end

  // TONE SUMS
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      for (int part = 0; part < 2; part++) begin
        logic [GRAM_WIDTH-2:0] step;
        step = !gram_sign[k][part][1] ? '0 : (gram_sign[k][part][0] ? '1 : (GRAM_WIDTH-1)'(1));
        if (word_first) begin
          gram_half[k][part] <= step;
        end
        else begin
          gram_half[k][part] <= gram_half[k][part] + step;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int part = 0; part < 2; part++) begin
        tone_gram[k][part] = {gram_half[k][part], 1'b0};
      end
    end
  end

  // Resolved every cycle, and valid in the cycle of tone_valid.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      for (int part = 0; part < 2; part++) begin
        tone_mf[c][part] <= mf_sum[c][part] + mf_carry[c][part];
      end
    end
  end

  // TONE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      tone_index <= '0;
    end
    else begin
      tone_valid <= word_valid && word_last;
      if (word_valid && word_first) begin
        tone_index <= word_occasion ? 9'd0 : tone_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_occasion) begin
      tone_cfg <= read_cfg;
    end
  end

  assign tone_last = (tone_index == 9'd511);

endmodule
