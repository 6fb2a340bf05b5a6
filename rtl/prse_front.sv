// Front of the data path: ingress, grid, reference and correlator.
module prse_front
  import prse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // INGRESS STREAM
  input  logic [31:0]            re_tdata,
  input  logic                   re_tvalid,
  output logic                   re_tready,
  input  logic                   re_tlast,
  input  logic                   re_tuser,

  // PENDING OCCASION
  input  logic                   pending_valid,
  input  occasion_cfg_t          pending_cfg,
  input  seed_set_t              pending_seeds,
  output logic                   pending_take,

  // ESTIMATE STORE
  input  logic                   store_free,
  output logic                   solve_begin,
  output logic                   solve_restart,

  // TONES TO DISPATCH
  output logic                   tone_valid,
  output logic [8:0]             tone_index,
  output logic                   tone_last,
  output occasion_cfg_t          tone_cfg,
  output logic [5:0][1:0][5:0]   tone_gram,
  output logic [3:0][1:0][20:0]  tone_mf,

  // EVENTS AND STATUS
  output logic                   ecc_corrected,
  output logic                   ecc_uncorrectable,
  output logic                   ingress_framing,
  output logic                   status_filling,
  output logic                   status_solving
);

  // INGRESS
  logic          next_ready;
  logic [3:0]    next_obs_count;
  logic          next_half;
  logic          ingress_start;
  logic          ingress_active;
  logic          ingress_half;
  logic          ingress_upper_last;
  logic [8:0]    ingress_tone;
  logic [2:0]    ingress_obs;
  logic          write_enable;
  logic [1:0]    write_macro;
  logic [10:0]   write_address;
  logic [38:0]   write_data;
  logic          write_last;

  // READER
  logic          jump_busy;
  logic          commit;
  logic          load_select;
  logic          issue;
  logic [2:0]    issue_obs;
  logic          issue_tone_end;
  occasion_cfg_t read_cfg;
  logic          read_enable;
  logic [1:0]    read_macro;
  logic [10:0]   read_address;
  logic          read_first;
  logic          read_last;
  logic          read_occasion_first;
  logic [1:0]    half_done;

  // DATA
  logic [31:0]            read_data;
  logic [CELLS-1:0]       symbol_enable;
  logic [CELLS-1:0][1:0]  symbol_bits;

  prse_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .re_tdata       (re_tdata),
    .re_tvalid      (re_tvalid),
    .re_tready      (re_tready),
    .re_tlast       (re_tlast),
    .re_tuser       (re_tuser),
    .next_ready     (next_ready),
    .next_obs_count (next_obs_count),
    .next_half      (next_half),
    .start          (ingress_start),
    .active         (ingress_active),
    .half           (ingress_half),
    .upper_last     (ingress_upper_last),
    .tone           (ingress_tone),
    .obs            (ingress_obs),
    .write_enable   (write_enable),
    .write_macro    (write_macro),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_last     (write_last),
    .framing        (ingress_framing),
    .status_filling (status_filling)
  );

  prse_grid_reader u_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pending_valid       (pending_valid),
    .pending_cfg         (pending_cfg),
    .pending_take        (pending_take),
    .jump_busy           (jump_busy),
    .next_ready          (next_ready),
    .next_obs_count      (next_obs_count),
    .next_half           (next_half),
    .ingress_start       (ingress_start),
    .ingress_active      (ingress_active),
    .ingress_half        (ingress_half),
    .ingress_upper_last  (ingress_upper_last),
    .write_enable        (write_enable),
    .write_last          (write_last),
    .write_half          (write_macro[1]),
    .store_free          (store_free),
    .solve_begin         (solve_begin),
    .solve_restart       (solve_restart),
    .read_enable         (read_enable),
    .read_macro          (read_macro),
    .read_address        (read_address),
    .read_first          (read_first),
    .read_last           (read_last),
    .read_occasion_first (read_occasion_first),
    .commit              (commit),
    .load_select         (load_select),
    .issue               (issue),
    .issue_obs           (issue_obs),
    .issue_tone_end      (issue_tone_end),
    .read_cfg            (read_cfg),
    .half_done           (half_done),
    .status_solving      (status_solving)
  );

  prse_grid u_grid (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_enable      (write_enable),
    .write_macro       (write_macro),
    .write_address     (write_address),
    .write_data        (write_data),
    .read_enable       (read_enable),
    .read_macro        (read_macro),
    .read_address      (read_address),
    .read_data         (read_data),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  prse_reference u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .take           (pending_take),
    .seeds          (pending_seeds),
    .jump_busy      (jump_busy),
    .commit         (commit),
    .load_select    (load_select),
    .issue          (issue),
    .issue_obs      (issue_obs),
    .issue_tone_end (issue_tone_end),
    .cell_enable    (read_cfg.cell_enable),
    .symbol_enable  (symbol_enable),
    .symbol_bits    (symbol_bits)
  );

  prse_correlator u_correlator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .read_enable         (read_enable),
    .read_first          (read_first),
    .read_last           (read_last),
    .read_occasion_first (read_occasion_first),
    .symbol_enable       (symbol_enable),
    .symbol_bits         (symbol_bits),
    .read_cfg            (read_cfg),
    .read_data           (read_data),
    .read_uncorrectable  (ecc_uncorrectable),
    .tone_valid          (tone_valid),
    .tone_index          (tone_index),
    .tone_last           (tone_last),
    .tone_cfg            (tone_cfg),
    .tone_gram           (tone_gram),
    .tone_mf             (tone_mf)
  );

  // ACCESS RULES
  // A word is read only after its write: in the cycle before the read the half was complete
  // or held its last word in the write register, or ingress had already passed the word in
  // observation-major order.
  a_written_before_read : assert property (@(posedge clk) disable iff (!rst_n)
    read_enable |-> (($past(half_done) & (2'b01 << read_macro[1])) != 2'b00
                     || ($past(write_enable && write_last) && ($past(write_macro[1]) == read_macro[1]))
                     || ($past(ingress_active) && ($past(ingress_half) == read_macro[1])
                         && ({$past(ingress_obs), $past(ingress_tone)}
                             > {read_address[2:0], read_macro[0], read_address[10:3]}))));

endmodule
