// Core side of the start and readout handshakes, the pending occasion, status, flags and counters.
module prse_core_control
  import prse_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,                // core reset
  input  logic          apb_rst_n,            // APB reset as seen in the clk domain
  input  logic          scan_en,

  // START HANDSHAKE
  input  logic          start_request,        // toggle, pclk domain
  input  occasion_cfg_t start_cfg,            // held, pclk domain
  input  seed_set_t     start_seeds,
  output logic          start_acknowledge,    // toggle
  output logic          start_refused,        // held until the next start

  // READOUT HANDSHAKE
  input  logic          readout_request,      // toggle, pclk domain
  input  logic          readout_profile,      // held, pclk domain
  input  logic [9:0]    readout_index,
  input  logic          readout_write,
  input  logic [5:0]    readout_wdata,        // FLAGS bits to clear
  output logic          readout_acknowledge,  // toggle
  output logic [31:0]   readout_data,         // held until the next readout
  output logic [5:0]    flags,

  // PENDING OCCASION
  output logic          pending_valid,
  output occasion_cfg_t pending_cfg,
  output seed_set_t     pending_seeds,
  input  logic          pending_take,

  // EVENTS AND STATUS
  input  logic          ecc_corrected,
  input  logic          ecc_uncorrectable,
  input  logic          ingress_framing,
  input  logic          tap_framing,
  input  logic          pivot_event,
  input  logic          occasion_sent,
  input  logic          status_filling,
  input  logic          status_solving,
  input  logic          status_sending,

  // PROFILE READOUT
  output logic          profile_read,         // pulse
  output logic [9:0]    profile_address,      // held until the next readout
  input  logic          profile_read_valid,
  input  logic [31:0]   profile_read_data
);

  // APB RESET VIEW
  // The view is asserted asynchronously, so one flop samples it and every decision below uses that
  // flop, never the view itself.
  logic apb_active;
  logic handshake_rst_n;

  always_ff @(posedge clk) begin
    apb_active <= apb_rst_n;
  end

  assign handshake_rst_n = rst_n & apb_active;

  // REQUEST RECEIVERS
  logic start_sync;
  logic start_stable;
  logic readout_sync;
  logic readout_stable;

  prse_toggle_receiver u_start_receiver (
    .clk           (clk),
    .rst_n         (handshake_rst_n),
    .toggle_in     (start_request),
    .toggle_sync   (start_sync),
    .toggle_stable (start_stable)
  );

  prse_toggle_receiver u_readout_receiver (
    .clk           (clk),
    .rst_n         (handshake_rst_n),
    .toggle_in     (readout_request),
    .toggle_sync   (readout_sync),
    .toggle_stable (readout_stable)
  );

  // START
  // The configuration is copied in the first cycle, and the copy is committed two cycles later only
  // if the APB side stayed out of reset, because an APB reset clears the registers being copied.
  logic start_copied;
  logic start_checked;
  logic start_new;
  logic start_capture;
  logic start_commit;

  assign start_new = start_stable & (start_sync != start_acknowledge) & !start_copied & !start_checked;
  assign start_capture = start_new & !pending_valid;
  assign start_commit = start_checked & apb_active;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      start_copied <= 1'b0;
      start_checked <= 1'b0;
      start_acknowledge <= 1'b0;
    end else begin
      start_copied <= start_capture;
      start_checked <= start_copied;
      if ((start_new & pending_valid) | start_commit) begin
        start_acknowledge <= start_sync;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_new) begin
      start_refused <= pending_valid;
    end
  end

  // PENDING SLOT
  logic pending_clk;

  prse_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (start_capture),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_cfg <= start_cfg;
    pending_seeds <= start_seeds;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (start_commit) begin
      pending_valid <= 1'b1;
    end else if (pending_take) begin
      pending_valid <= 1'b0;
    end
  end

  // READOUT
  // A write to FLAGS or a counter acts only after the same check as a start, so an APB reset never
  // lets a half-cleared request reach them.
  logic        readout_copied;
  logic        readout_checked;
  logic        readout_waiting;
  logic        readout_new;
  logic        readout_access;
  logic        register_access;
  logic        profile_done;
  logic        request_clk;
  logic        request_profile;
  logic [9:0]  request_index;
  logic        request_write;
  logic [5:0]  request_wdata;

  assign readout_new = readout_stable & (readout_sync != readout_acknowledge)
                     & !readout_copied & !readout_checked & !readout_waiting;
  assign readout_access = readout_checked & apb_active;
  assign register_access = readout_access & !request_profile;
  assign profile_done = readout_waiting & profile_read_valid;

  prse_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (readout_new),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_profile <= readout_profile;
    request_index <= readout_index;
    request_write <= readout_write;
    request_wdata <= readout_wdata;
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      readout_copied <= 1'b0;
      readout_checked <= 1'b0;
      readout_waiting <= 1'b0;
      readout_acknowledge <= 1'b0;
    end else begin
      readout_copied <= readout_new;
      readout_checked <= readout_copied;
      if (readout_access & request_profile) begin
        readout_waiting <= 1'b1;
      end else if (profile_done) begin
        readout_waiting <= 1'b0;
      end
      if (register_access | profile_done) begin
        readout_acknowledge <= readout_sync;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_read <= 1'b0;
    end else begin
      profile_read <= readout_access & request_profile;
    end
  end

  assign profile_address = request_index;

  // EVENTS AND STATUS
  logic [5:0] event_pulse;   // bit i: flag i and counter i
  logic [2:0] status;        // sending, solving, filling

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
      status <= '0;
    end else begin
      event_pulse <= {occasion_sent, pivot_event, tap_framing, ingress_framing, ecc_uncorrectable,
                      ecc_corrected};
      status <= {status_sending, status_solving, status_filling};
    end
  end

  // FLAGS
  logic [5:0] flag_clear;

  assign flag_clear = (register_access & request_write & (request_index[2:0] == 3'd1))
                    ? request_wdata : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | event_pulse;
    end
  end

  // COUNTERS
  logic [5:0][31:0] count;   // packed, so that synthesis keeps one register per bit

  for (genvar i = 0; i < 6; i++) begin : g_counter
    logic clear;

    assign clear = register_access & request_write & (request_index[2:0] == 3'(i + 2));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (clear) begin
        count[i] <= {31'd0, event_pulse[i]};
      end else if (event_pulse[i] & !(&count[i])) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] register_value;
  logic        result_clk;

  always_comb begin
    case (request_index[2:0])
      3'd0: register_value = {28'd0, status, pending_valid};
      3'd1: register_value = {26'd0, flags};
      3'd2: register_value = count[0];
      3'd3: register_value = count[1];
      3'd4: register_value = count[2];
      3'd5: register_value = count[3];
      3'd6: register_value = count[4];
      default: register_value = count[5];
    endcase
  end

  prse_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (register_access | profile_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    readout_data <= profile_done ? profile_read_data : register_value;
  end

endmodule
