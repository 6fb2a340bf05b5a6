// Joint multi-cell PRS channel estimator.
module prse
  import prse_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // INGRESS STREAM
  input  logic [31:0]   re_tdata,
  input  logic          re_tvalid,
  output logic          re_tready,
  input  logic          re_tlast,
  input  logic          re_tuser,

  // ESTIMATE STREAM
  output logic [127:0]  est_tdata,
  output logic          est_tvalid,
  input  logic          est_tready,
  output logic          est_tlast,

  // TAP STREAM
  input  logic [31:0]   tap_tdata,
  input  logic          tap_tvalid,
  output logic          tap_tready,
  input  logic          tap_tlast,
  input  logic          tap_tuser,

  // APB
  input  logic [12:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          irq,

  // TEST
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_rst_n_in_clk;
  logic core_rst_n_in_pclk;

  prse_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  prse_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  prse_reset_sync u_apb_reset_in_clk (
    .clk         (clk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n_in_clk)
  );

  prse_reset_sync u_core_reset_in_pclk (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n_in_pclk)
  );


  // PORT HANDSHAKES IN RESET
  // The reset synchronizers assert at once, while the unit registers clear only at the next edge.
  // Gating here keeps a port from taking a transfer at that edge.
  logic re_tready_unit;
  logic est_tvalid_unit;
  logic tap_tready_unit;
  logic apb_pready_unit;

  assign re_tready = re_tready_unit & core_rst_n;
  assign est_tvalid = est_tvalid_unit & core_rst_n;
  assign tap_tready = tap_tready_unit & core_rst_n;
  assign apb_pready = apb_pready_unit & apb_rst_n;

  // APB REGISTER FILE
  logic          start_request;
  occasion_cfg_t start_cfg;
  seed_set_t     start_seeds;
  logic          start_acknowledge;
  logic          start_refused;
  logic          readout_request;
  logic          readout_profile;
  logic [9:0]    readout_index;
  logic          readout_write;
  logic [5:0]    readout_wdata;
  logic          readout_acknowledge;
  logic [31:0]   readout_data;
  logic [5:0]    core_flags;

  prse_apb u_apb (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .core_rst_n          (core_rst_n_in_pclk),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready_unit),
    .apb_pslverr         (apb_pslverr),
    .irq                 (irq),
    .start_request       (start_request),
    .start_cfg           (start_cfg),
    .start_seeds         (start_seeds),
    .start_acknowledge   (start_acknowledge),
    .start_refused       (start_refused),
    .readout_request     (readout_request),
    .readout_profile     (readout_profile),
    .readout_index       (readout_index),
    .readout_write       (readout_write),
    .readout_wdata       (readout_wdata),
    .readout_acknowledge (readout_acknowledge),
    .readout_data        (readout_data),
    .core_flags          (core_flags)
  );

  // CORE CONTROL
  logic          pending_valid;
  occasion_cfg_t pending_cfg;
  seed_set_t     pending_seeds;
  logic          pending_take;
  logic          ecc_corrected;
  logic          ecc_uncorrectable;
  logic          ingress_framing;
  logic          tap_framing;
  logic          pivot_event;
  logic          occasion_sent;
  logic          status_filling;
  logic          status_solving;
  logic          status_sending;
  logic          profile_read;
  logic [9:0]    profile_address;
  logic          profile_read_valid;
  logic [31:0]   profile_read_data;

  prse_core_control u_core_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .apb_rst_n           (apb_rst_n_in_clk),
    .scan_en             (scan_en),
    .start_request       (start_request),
    .start_cfg           (start_cfg),
    .start_seeds         (start_seeds),
    .start_acknowledge   (start_acknowledge),
    .start_refused       (start_refused),
    .readout_request     (readout_request),
    .readout_profile     (readout_profile),
    .readout_index       (readout_index),
    .readout_write       (readout_write),
    .readout_wdata       (readout_wdata),
    .readout_acknowledge (readout_acknowledge),
    .readout_data        (readout_data),
    .flags               (core_flags),
    .pending_valid       (pending_valid),
    .pending_cfg         (pending_cfg),
    .pending_seeds       (pending_seeds),
    .pending_take        (pending_take),
    .ecc_corrected       (ecc_corrected),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .ingress_framing     (ingress_framing),
    .tap_framing         (tap_framing),
    .pivot_event         (pivot_event),
    .occasion_sent       (occasion_sent),
    .status_filling      (status_filling),
    .status_solving      (status_solving),
    .status_sending      (status_sending),
    .profile_read        (profile_read),
    .profile_address     (profile_address),
    .profile_read_valid  (profile_read_valid),
    .profile_read_data   (profile_read_data)
  );

  // FRONT: INGRESS, GRID, REFERENCE, CORRELATOR
  logic                  store_free;
  logic                  solve_begin;
  logic                  solve_restart;
  logic                  tone_valid;
  logic [8:0]            tone_index;
  logic                  tone_last;
  occasion_cfg_t         tone_cfg;
  logic [5:0][1:0][5:0]  tone_gram;
  logic [3:0][1:0][20:0] tone_mf;

  prse_front u_front (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .re_tdata          (re_tdata),
    .re_tvalid         (re_tvalid),
    .re_tready         (re_tready_unit),
    .re_tlast          (re_tlast),
    .re_tuser          (re_tuser),
    .pending_valid     (pending_valid),
    .pending_cfg       (pending_cfg),
    .pending_seeds     (pending_seeds),
    .pending_take      (pending_take),
    .store_free        (store_free),
    .solve_begin       (solve_begin),
    .solve_restart     (solve_restart),
    .tone_valid        (tone_valid),
    .tone_index        (tone_index),
    .tone_last         (tone_last),
    .tone_cfg          (tone_cfg),
    .tone_gram         (tone_gram),
    .tone_mf           (tone_mf),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ingress_framing   (ingress_framing),
    .status_filling    (status_filling),
    .status_solving    (status_solving)
  );

  // SOLVER: DISPATCH, LANES, COLLECT
  logic [LANES-1:0]                 lane_load;
  logic [8:0]                       load_index;
  logic                             load_last;
  logic                             load_pivot;
  logic [17:0]                      load_r0_mantissa;
  logic [4:0]                       load_r0_exponent;
  logic [1:0][17:0]                 load_u10;
  logic [1:0][17:0]                 load_u20;
  logic [1:0][17:0]                 load_u30;
  logic [1:0][17:0]                 load_w0;
  logic [26:0]                      load_d1;
  logic [1:0][17:0]                 load_u21;
  logic [1:0][17:0]                 load_u31;
  logic [1:0][17:0]                 load_c32;
  logic [26:0]                      load_d2;
  logic [26:0]                      load_d3;
  logic [1:0][17:0]                 load_w1;
  logic [1:0][17:0]                 load_z2;
  logic [1:0][17:0]                 load_z3;
  logic [LANES-1:0]                 result_valid;
  logic [LANES-1:0][8:0]            result_index;
  logic [LANES-1:0]                 result_last;
  logic [LANES-1:0]                 result_pivot;
  logic [LANES-1:0][3:0][1:0][18:0] result_q;
  logic                             store_write;
  logic [8:0]                       store_tone;
  logic [127:0]                     store_data;
  logic                             store_last;

  prse_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .tone_valid       (tone_valid),
    .tone_index       (tone_index),
    .tone_last        (tone_last),
    .tone_cfg         (tone_cfg),
    .tone_gram        (tone_gram),
    .tone_mf          (tone_mf),
    .lane_load        (lane_load),
    .load_index       (load_index),
    .load_last        (load_last),
    .load_pivot       (load_pivot),
    .load_r0_mantissa (load_r0_mantissa),
    .load_r0_exponent (load_r0_exponent),
    .load_u10         (load_u10),
    .load_u20         (load_u20),
    .load_u30         (load_u30),
    .load_w0          (load_w0),
    .load_d1          (load_d1),
    .load_u21         (load_u21),
    .load_u31         (load_u31),
    .load_c32         (load_c32),
    .load_d2          (load_d2),
    .load_d3          (load_d3),
    .load_w1          (load_w1),
    .load_z2          (load_z2),
    .load_z3          (load_z3)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    prse_lane u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .lane_load        (lane_load[lane]),
      .load_index       (load_index),
      .load_last        (load_last),
      .load_pivot       (load_pivot),
      .load_r0_mantissa (load_r0_mantissa),
      .load_r0_exponent (load_r0_exponent),
      .load_u10         (load_u10),
      .load_u20         (load_u20),
      .load_u30         (load_u30),
      .load_w0          (load_w0),
      .load_d1          (load_d1),
      .load_u21         (load_u21),
      .load_u31         (load_u31),
      .load_c32         (load_c32),
      .load_d2          (load_d2),
      .load_d3          (load_d3),
      .load_w1          (load_w1),
      .load_z2          (load_z2),
      .load_z3          (load_z3),
      .result_valid     (result_valid[lane]),
      .result_index     (result_index[lane]),
      .result_last      (result_last[lane]),
      .result_pivot     (result_pivot[lane]),
      .result_q         (result_q[lane])
    );
  end

  prse_collect u_collect (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_last  (result_last),
    .result_pivot (result_pivot),
    .result_q     (result_q),
    .store_write  (store_write),
    .store_tone   (store_tone),
    .store_data   (store_data),
    .store_last   (store_last),
    .pivot_event  (pivot_event)
  );

  // BACK: ESTIMATE STORE, EGRESS, PROFILE
  prse_back u_back (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .solve_begin        (solve_begin),
    .solve_restart      (solve_restart),
    .store_free         (store_free),
    .store_write        (store_write),
    .store_tone         (store_tone),
    .store_data         (store_data),
    .store_last         (store_last),
    .est_tdata          (est_tdata),
    .est_tvalid         (est_tvalid_unit),
    .est_tready         (est_tready),
    .est_tlast          (est_tlast),
    .tap_tdata          (tap_tdata),
    .tap_tvalid         (tap_tvalid),
    .tap_tready         (tap_tready_unit),
    .tap_tlast          (tap_tlast),
    .tap_tuser          (tap_tuser),
    .profile_read       (profile_read),
    .profile_address    (profile_address),
    .profile_read_valid (profile_read_valid),
    .profile_read_data  (profile_read_data),
    .tap_framing        (tap_framing),
    .occasion_sent      (occasion_sent),
    .status_sending     (status_sending)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
