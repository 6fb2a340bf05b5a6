// Back end of the core: estimate store, estimate stream and tap power profile.
module prse_back (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // RESERVATION
  input  logic          solve_begin,
  input  logic          solve_restart,
  output logic          store_free,

  // COLLECT
  input  logic          store_write,
  input  logic [8:0]    store_tone,
  input  logic [127:0]  store_data,
  input  logic          store_last,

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

  // PROFILE READOUT
  input  logic          profile_read,
  input  logic [9:0]    profile_address,
  output logic          profile_read_valid,
  output logic [31:0]   profile_read_data,

  // EVENTS AND STATUS
  output logic          tap_framing,
  output logic          occasion_sent,
  output logic          status_sending
);

  logic         send_ready;
  logic         send_restart;
  logic         send_done;
  logic         read_enable;
  logic [8:0]   read_tone;
  logic [127:0] read_data;
  logic         restart_space;
  logic         restart_push;
  logic         restart_bit;

  prse_estimate_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .solve_begin   (solve_begin),
    .solve_restart (solve_restart),
    .store_free    (store_free),
    .store_write   (store_write),
    .store_tone    (store_tone),
    .store_data    (store_data),
    .store_last    (store_last),
    .send_ready    (send_ready),
    .send_restart  (send_restart),
    .send_done     (send_done),
    .read_enable   (read_enable),
    .read_tone     (read_tone),
    .read_data     (read_data)
  );

  prse_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .est_tdata      (est_tdata),
    .est_tvalid     (est_tvalid),
    .est_tready     (est_tready),
    .est_tlast      (est_tlast),
    .send_ready     (send_ready),
    .send_restart   (send_restart),
    .send_done      (send_done),
    .read_enable    (read_enable),
    .read_tone      (read_tone),
    .read_data      (read_data),
    .restart_space  (restart_space),
    .restart_push   (restart_push),
    .restart_bit    (restart_bit),
    .occasion_sent  (occasion_sent),
    .status_sending (status_sending)
  );

  prse_profile u_profile (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tap_tdata          (tap_tdata),
    .tap_tvalid         (tap_tvalid),
    .tap_tready         (tap_tready),
    .tap_tlast          (tap_tlast),
    .tap_tuser          (tap_tuser),
    .restart_push       (restart_push),
    .restart_bit        (restart_bit),
    .restart_space      (restart_space),
    .profile_read       (profile_read),
    .profile_address    (profile_address),
    .profile_read_valid (profile_read_valid),
    .profile_read_data  (profile_read_data),
    .tap_framing        (tap_framing)
  );

endmodule
