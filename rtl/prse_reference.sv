// Gold-sequence QPSK reference bits of four cells in up to eight observations.
module prse_reference
  import prse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // NEXT OCCASION
  input  logic                    take,             // copy the seeds into the next bank
  input  seed_set_t               seeds,
  output logic                    jump_busy,

  // CURRENT OCCASION
  input  logic                    commit,           // next bank becomes current
  input  logic                    load_select,      // registered: a clocked current bank loads the next bank
  input  logic                    issue,            // a grid read is issued this cycle
  input  logic [2:0]              issue_obs,
  input  logic                    issue_tone_end,   // last word of its tone
  input  logic [CELLS-1:0]        cell_enable,
  output logic [CELLS-1:0]        symbol_enable,    // registered, for the issued word
  output logic [CELLS-1:0][1:0]   symbol_bits       // c(2t) in bit 0, c(2t+1) in bit 1
);

  localparam logic [30:0] X1_START = 31'h5E485840;   // x1 after 1,600 steps

  // ROWS OF THE 1,600-STEP JUMP OF x2
  localparam logic [30:0][30:0] JUMP = '{
    31'h0383FFAD, 31'h41C1FFD1, 31'h60E0FFEF, 31'h70707FF0, 31'h38383FF8, 31'h1C1C1FFC,
    31'h0E0E0FFE, 31'h070707FF, 31'h438383F8, 31'h21C1C1FC, 31'h10E0E0FE, 31'h0870707F,
    31'h44383838, 31'h221C1C1C, 31'h110E0E0E, 31'h08870707, 31'h44438384, 31'h2221C1C2,
    31'h1110E0E1, 31'h48887077, 31'h6444383C, 31'h32221C1E, 31'h19110E0F, 31'h4C888700,
    31'h26444380, 31'h132221C0, 31'h099110E0, 31'h04C88870, 31'h02644438, 31'h0132221C,
    31'h0099110E
  };

  logic [SEEDS-1:0][30:0] next_bank;
  logic [SEEDS-1:0][30:0] current_bank;
  logic [30:0]            x1;
  logic [30:0]            jumped;
  logic [5:0]             jump_count;
  logic                   advance;
  logic                   next_clk;
  logic                   current_clk;

  // NEXT BANK
  // The bank rotates through the jump network, one seed per cycle, so that after 32 cycles
  // every seed is jumped and back in its own place. Its clock runs only while it loads or rotates.
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      jumped[i] = ^(next_bank[0] & JUMP[i]);
    end
  end

  prse_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (take || jump_busy),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!jump_busy) begin
      next_bank <= seeds;
    end
    else begin
      next_bank <= {jumped, next_bank[SEEDS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jump_count <= '0;
    end
    else if (take) begin
      jump_count <= 6'd32;
    end
    else if (jump_busy) begin
      jump_count <= jump_count - 6'd1;
    end
  end

  assign jump_busy = (jump_count != 6'd0);

  // CURRENT BANK
  // Both generators step twice after the last word of each tone. The bank's input select is a
  // register of the reader, set on the last tone and while idle, because a load at the end of
  // an occasion's last tone is never used, and commit itself would drive a thousand selects.
  assign advance = issue && issue_tone_end;

  prse_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (commit || advance),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (load_select) begin
      current_bank <= next_bank;
      x1 <= X1_START;
    end
    else begin
      for (int s = 0; s < SEEDS; s++) begin
        current_bank[s] <= {current_bank[s][4] ^ current_bank[s][3] ^ current_bank[s][2] ^ current_bank[s][1],
                            current_bank[s][3] ^ current_bank[s][2] ^ current_bank[s][1] ^ current_bank[s][0],
                            current_bank[s][30:2]};
      end
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
    end
  end

  // SYMBOLS OF THE ISSUED WORD
  always_ff @(posedge clk) begin
    if (issue) begin
      for (int c = 0; c < CELLS; c++) begin
        symbol_enable[c] <= cell_enable[c];
        symbol_bits[c] <= current_bank[8 * c + int'(issue_obs)][1:0] ^ x1[1:0];
      end
    end
  end

endmodule
