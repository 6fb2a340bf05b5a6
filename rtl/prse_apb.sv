// APB register file and the pclk side of the start and readout handshakes.
module prse_apb
  import prse_pkg::*;
(
  input  logic          pclk,
  input  logic          rst_n,                // APB reset
  input  logic          core_rst_n,           // core reset as seen in the pclk domain
  input  logic          scan_en,

  // APB
  // The transfer is decoded in its setup phase and answered by registered outputs, so apb_penable
  // is never needed, and the byte offset apb_paddr[1:0] is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          irq,

  // START HANDSHAKE
  output logic          start_request,        // toggle
  output occasion_cfg_t start_cfg,            // held while a start is outstanding
  output seed_set_t     start_seeds,
  input  logic          start_acknowledge,    // toggle, clk domain
  input  logic          start_refused,        // held, clk domain

  // READOUT HANDSHAKE
  output logic          readout_request,      // toggle
  output logic          readout_profile,      // held while a readout is outstanding
  output logic [9:0]    readout_index,
  output logic          readout_write,
  output logic [5:0]    readout_wdata,        // FLAGS bits to clear
  input  logic          readout_acknowledge,  // toggle, clk domain
  input  logic [31:0]   readout_data,         // held, clk domain

  // FLAGS
  input  logic [5:0]    core_flags            // clk domain
);

  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    START_WAIT,
    READOUT_WAIT
  } state_t;

  state_t state;

  // CORE RESET VIEW
  // The view is asserted asynchronously, so one flop samples it and every decision below uses that
  // flop, never the view itself.
  logic core_active;
  logic handshake_rst_n;

  always_ff @(posedge pclk) begin
    core_active <= core_rst_n;
  end

  assign handshake_rst_n = rst_n & core_active;

  // ACKNOWLEDGE RECEIVERS
  logic start_sync;
  logic start_stable;
  logic readout_sync;
  logic readout_stable;

  prse_toggle_receiver u_start_receiver (
    .clk           (pclk),
    .rst_n         (handshake_rst_n),
    .toggle_in     (start_acknowledge),
    .toggle_sync   (start_sync),
    .toggle_stable (start_stable)
  );

  prse_toggle_receiver u_readout_receiver (
    .clk           (pclk),
    .rst_n         (handshake_rst_n),
    .toggle_in     (readout_acknowledge),
    .toggle_sync   (readout_sync),
    .toggle_stable (readout_stable)
  );

  // DECODE
  logic [10:0] word;
  logic        access;
  logic        is_ctrl;
  logic        is_obs_count;
  logic        is_cell_enable;
  logic        is_irq_enable;
  logic        is_irq_status;
  logic        is_weight;
  logic        is_seed;
  logic        is_core_register;
  logic        is_profile;
  logic        obs_count_valid;
  logic        local_read;
  logic        local_write;
  logic        local_ok;
  logic        start;
  logic        core_access;
  logic        write_strobe;

  assign word = apb_paddr[12:2];
  assign access = (state == IDLE) & apb_psel;

  assign is_ctrl = word == 11'd0;
  assign is_obs_count = word == 11'd1;
  assign is_cell_enable = word == 11'd2;
  assign is_irq_enable = word == 11'd3;
  assign is_irq_status = word == 11'd4;
  assign is_weight = word[10:2] == 9'd2;
  assign is_seed = word[10:5] == 6'd1;
  assign is_core_register = word[10:3] == 8'd8;
  assign is_profile = word[10];

  assign obs_count_valid = (apb_pwdata >= 32'd1) & (apb_pwdata <= 32'd8);

  assign local_read = !apb_pwrite
                    & (is_ctrl | is_obs_count | is_cell_enable | is_irq_enable | is_irq_status
                       | is_weight | is_seed);
  assign local_write = apb_pwrite
                     & (is_ctrl | (is_obs_count & obs_count_valid) | is_cell_enable | is_irq_enable
                        | is_weight | is_seed);
  assign start = apb_pwrite & is_ctrl & apb_pwdata[0];
  assign local_ok = local_read | (local_write & !start);

  // STATUS is read-only, so only words 0x104 to 0x11C take writes.
  assign core_access = (is_core_register & (!apb_pwrite | (word[2:0] != 3'd0)))
                     | (is_profile & !apb_pwrite);

  assign write_strobe = access & local_write;

  // REGISTERS
  logic [3:0]  obs_count;
  logic [3:0]  cell_enable;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_status;
  logic        start_restart;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      obs_count <= 4'd8;
      cell_enable <= 4'hF;
      irq_enable <= '0;
    end else begin
      if (write_strobe & is_obs_count) begin
        obs_count <= apb_pwdata[3:0];
      end
      if (write_strobe & is_cell_enable) begin
        cell_enable <= apb_pwdata[3:0];
      end
      if (write_strobe & is_irq_enable) begin
        irq_enable <= apb_pwdata[5:0];
      end
    end
  end

  // Weights and seeds are clocked only when written, which saves an enable mux on each of their
  // 1,056 bits. The gate also opens in reset so that the synchronous reset reaches them.
  wire [CELLS-1:0][WEIGHT_WIDTH-1:0] weight;   // one driver for each register
  wire seed_set_t                     seed;

  for (genvar c = 0; c < CELLS; c++) begin : g_weight
    logic weight_clk;
    logic [WEIGHT_WIDTH-1:0] value;

    prse_clock_gate u_gate (
      .clk         (pclk),
      .enable      (!rst_n | (write_strobe & is_weight & (word[1:0] == 2'(c)))),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= apb_pwdata[WEIGHT_WIDTH-1:0];
      end
    end

    assign weight[c] = value;
  end

  for (genvar k = 0; k < SEEDS; k++) begin : g_seed
    logic seed_clk;
    logic [SEED_WIDTH-1:0] value;

    prse_clock_gate u_gate (
      .clk         (pclk),
      .enable      (!rst_n | (write_strobe & is_seed & (word[4:0] == 5'(k)))),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= apb_pwdata[SEED_WIDTH-1:0];
      end
    end

    assign seed[k] = value;
  end

  assign start_cfg.profile_restart = start_restart;
  assign start_cfg.obs_count = obs_count;
  assign start_cfg.cell_enable = cell_enable;
  assign start_cfg.weight = weight;
  assign start_seeds = seed;

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_obs_count) begin
      read_value[3:0] = obs_count;
    end
    if (is_cell_enable) begin
      read_value[3:0] = cell_enable;
    end
    if (is_irq_enable) begin
      read_value[5:0] = irq_enable;
    end
    if (is_irq_status) begin
      read_value[5:0] = irq_status;
    end
    if (is_weight) begin
      read_value[WEIGHT_WIDTH-1:0] = weight[word[1:0]];
    end
    if (is_seed) begin
      read_value[SEED_WIDTH-1:0] = seed[word[4:0]];
    end
  end

  // TRANSFER CONTROL
  logic start_done;
  logic readout_done;

  assign start_done = start_stable & (start_sync == start_request);
  assign readout_done = readout_stable & (readout_sync == readout_request);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (start & core_active) begin
              state <= START_WAIT;
            end else if (core_access & core_active) begin
              state <= READOUT_WAIT;
            end else begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= !local_ok;
            end
          end
        end

        RESPOND: begin
          state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end

        START_WAIT: begin
          if (!core_active) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start_done) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= start_refused;
          end
        end

        READOUT_WAIT: begin
          if (!core_active) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (readout_done) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

  // Core read data is taken only once its acknowledge has been stable for two cycles.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else if (access) begin
      apb_prdata <= local_read ? read_value : '0;
    end else if ((state == READOUT_WAIT) & core_active & readout_done & !readout_write) begin
      apb_prdata <= readout_data;
    end else if (state == RESPOND) begin
      apb_prdata <= '0;
    end
  end

  // REQUEST TOGGLES
  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      start_request <= 1'b0;
      readout_request <= 1'b0;
    end else if (access) begin
      if (start) begin
        start_request <= !start_request;
      end
      if (core_access) begin
        readout_request <= !readout_request;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      start_restart <= 1'b0;
    end else if (access & start & core_active) begin
      start_restart <= apb_pwdata[1];
    end
  end

  // READOUT REQUEST
  logic request_clk;

  prse_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (access & core_access & core_active),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    readout_profile <= is_profile;
    readout_index <= word[9:0];
    readout_write <= apb_pwrite;
    readout_wdata <= apb_pwdata[5:0];
  end

  // INTERRUPT
  for (genvar i = 0; i < 6; i++) begin : g_flag_sync
    prse_sync u_sync (
      .clk      (pclk),
      .rst_n    (rst_n),
      .async_in (core_flags[i]),
      .sync_out (irq_status[i])
    );
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
