// Unit testbench of the APB register file and the core control, with both clocks and both resets.
module control_tb;
  timeunit 1ps;
  timeprecision 100fs;

  import prse_pkg::*;

  localparam realtime CLK_HALF = 470.5;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime RESET_LENGTH = 40000.0;     // the specification's minimum
  localparam realtime DRIVE_DELAY = 1000.0;       // APB inputs change this long after pclk rises

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_rst_n_in_clk;
  logic core_rst_n_in_pclk;

  int unsigned seed = 1;
  int errors = 0;

  always #(CLK_HALF) clk = !clk;

  initial begin
    realtime phase;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    phase = real'($urandom_range(0, 9999)) + 0.3;
    #(phase);
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  prse_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (core_rst_n)
  );

  prse_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (1'b0),
    .sync_rst_n  (apb_rst_n)
  );

  prse_reset_sync u_apb_reset_in_clk (
    .clk         (clk),
    .async_rst_n (presetn),
    .test_mode   (1'b0),
    .sync_rst_n  (apb_rst_n_in_clk)
  );

  prse_reset_sync u_core_reset_in_pclk (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (core_rst_n_in_pclk)
  );

  // DEVICE UNDER TEST
  logic [12:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          irq;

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

  logic          pending_valid;
  occasion_cfg_t pending_cfg;
  seed_set_t     pending_seeds;
  logic          pending_take = 1'b0;

  logic [5:0]    event_in = '0;                   // corrected, uncorrectable, ingress, tap, pivot, sent
  logic [2:0]    status_in = '0;                  // filling, solving, sending
  logic          profile_read;
  logic [9:0]    profile_address;
  logic          profile_read_valid = 1'b0;
  logic [31:0]   profile_read_data = '0;

  prse_apb u_apb (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .core_rst_n          (core_rst_n_in_pclk),
    .scan_en             (1'b0),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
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

  prse_core_control u_core (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .apb_rst_n           (apb_rst_n_in_clk),
    .scan_en             (1'b0),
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
    .ecc_corrected       (event_in[0]),
    .ecc_uncorrectable   (event_in[1]),
    .ingress_framing     (event_in[2]),
    .tap_framing         (event_in[3]),
    .pivot_event         (event_in[4]),
    .occasion_sent       (event_in[5]),
    .status_filling      (status_in[0]),
    .status_solving      (status_in[1]),
    .status_sending      (status_in[2]),
    .profile_read        (profile_read),
    .profile_address     (profile_address),
    .profile_read_valid  (profile_read_valid),
    .profile_read_data   (profile_read_data)
  );

  task automatic fail(input string message);
    $display("ERROR at %0t ps: %s", $realtime, message);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // RESET LOG
  realtime core_reset_begin [$];
  realtime core_reset_end [$];
  int apb_reset_count = 0;

  task automatic core_reset(input realtime length);
    rst_n = 1'b0;
    core_reset_begin.push_back($realtime);
    #(length);
    rst_n = 1'b1;
    core_reset_end.push_back($realtime);
  endtask

  task automatic apb_reset(input realtime length);
    presetn = 1'b0;
    apb_reset_count++;
    #(length);
    presetn = 1'b1;
  endtask

  task automatic both_resets(input realtime length);
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_reset_count++;
    core_reset_begin.push_back($realtime);
    #(length);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_reset_end.push_back($realtime);
  endtask

  // True when a core reset was asserted in [from, to], or was still seen by the APB side then.
  function automatic bit core_reset_between(input realtime from, input realtime to);
    for (int i = 0; i < core_reset_begin.size(); i++) begin
      realtime seen_until;
      seen_until = (i < core_reset_end.size()) ? core_reset_end[i] + 3.0 * PCLK_PERIOD : to;
      if ((core_reset_begin[i] <= to) && (seen_until >= from)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // APB MASTER
  typedef enum {OKAY, SLVERR, ABANDONED} result_t;

  realtime setup_edge;     // the pclk edge that ends the last transfer's setup phase
  realtime end_edge;       // the pclk edge at which it ended
  bit      check_waits = 1'b0;

  // Access cycles of a transfer away from any reset: one for the pclk registers and for errors,
  // five for a start and for 0x100 to 0x11C, and six for PROFILE.
  function automatic int expected_cycles(input logic [12:0] address, input result_t result);
    if (address[12] && (result == OKAY)) begin
      return 6;
    end else if ((address == 13'h000) && apb_pwdata[0] && apb_pwrite) begin
      return 5;
    end else if ((address >= 13'h100) && (result == OKAY)) begin
      return 5;
    end
    return 1;
  endfunction

  task automatic apb_transfer(input logic write, input logic [12:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output result_t result);
    int resets;
    resets = apb_reset_count;
    read_data = '0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    setup_edge = $realtime;
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if ((apb_reset_count != resets) || !presetn) begin
        result = ABANDONED;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        result = apb_pslverr ? SLVERR : OKAY;
        end_edge = $realtime;
        if (apb_pslverr && (apb_prdata != '0)) begin
          fail("read data is not zero on PSLVERR");
        end
        if (check_waits && (int'((end_edge - setup_edge) / PCLK_PERIOD) != expected_cycles(address, result))) begin
          fail($sformatf("transfer at 0x%03h took %0d cycles", address,
                         int'((end_edge - setup_edge) / PCLK_PERIOD)));
        end
        break;
      end
      if ($realtime - setup_edge > 100.0 * PCLK_PERIOD) begin
        fail("APB transfer does not end");
        result = ABANDONED;
        break;
      end
    end
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data, input result_t expected);
    logic [31:0] unused;
    result_t result;
    apb_transfer(1'b1, address, data, unused, result);
    if (result != expected) begin
      fail($sformatf("write 0x%03h: %s, expected %s", address, result.name(), expected.name()));
    end
  endtask

  task automatic apb_read(input logic [12:0] address, input logic [31:0] expected_data, input result_t expected);
    logic [31:0] data;
    result_t result;
    apb_transfer(1'b0, address, '0, data, result);
    if (result != expected) begin
      fail($sformatf("read 0x%03h: %s, expected %s", address, result.name(), expected.name()));
    end else if ((result == OKAY) && (data != expected_data)) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, expected_data));
    end
  endtask

  task automatic apb_read_value(input logic [12:0] address, output logic [31:0] data);
    result_t result;
    apb_transfer(1'b0, address, '0, data, result);
    if (result != OKAY) begin
      fail($sformatf("read 0x%03h: %s", address, result.name()));
    end
  endtask

  // REGISTER MODEL
  occasion_cfg_t written_cfg;      // as software wrote it; profile_restart comes with CTRL
  seed_set_t     written_seeds;
  logic [5:0]    written_irq_enable;

  task automatic model_apb_reset();
    written_cfg.obs_count = 4'd8;
    written_cfg.cell_enable = 4'hF;
    written_cfg.weight = '0;
    written_cfg.profile_restart = 1'b0;
    written_seeds = '0;
    written_irq_enable = '0;
  endtask

  // Writes part of the configuration with fresh random values, so every start is unique.
  task automatic write_random_config(input bit full);
    logic [3:0] obs;
    obs = 4'($urandom_range(1, 8));
    apb_write(13'h004, {28'd0, obs}, OKAY);
    written_cfg.obs_count = obs;
    for (int c = 0; c < CELLS; c++) begin
      if (full || (c == 0)) begin
        logic [15:0] weight;
        weight = 16'($urandom);
        apb_write(13'(12'h020 + 4 * c), {16'd0, weight}, OKAY);
        written_cfg.weight[c] = weight;
      end
    end
    for (int k = 0; k < SEEDS; k++) begin
      if (full || (k == int'($urandom_range(0, SEEDS - 1))) || (k == 5)) begin
        logic [30:0] value;
        value = 31'($urandom);
        apb_write(13'(12'h080 + 4 * k), {1'b0, value}, OKAY);
        written_seeds[k] = value;
      end
    end
  endtask

  // FRONT MODEL
  // Takes the pending occasion after a random delay unless held.
  bit front_hold = 1'b0;
  occasion_cfg_t take_cfg [$];
  seed_set_t     take_seeds [$];
  realtime       take_time [$];

  always @(posedge clk) begin
    if (pending_take) begin
      take_cfg.push_back(pending_cfg);
      take_seeds.push_back(pending_seeds);
      take_time.push_back($realtime);
      if (!pending_valid) begin
        fail("pending_take while the slot is empty");
      end
    end
    pending_take <= pending_valid & !pending_take & !front_hold & core_rst_n
                  & ($urandom_range(0, 15) == 0);
  end

  // START LOG
  typedef struct {
    occasion_cfg_t cfg;
    seed_set_t     seeds;
    result_t       result;
    realtime       setup;
    realtime       finish;
    bit            slot_full;     // the slot was full when it was requested
    bit            cancel;        // an APB reset fell while the core copied it
    int            takes;
  } start_t;

  bit expect_cancel = 1'b0;

  start_t starts [$];

  task automatic start_occasion(input bit restart, output result_t result);
    logic [31:0] unused;
    start_t entry;
    entry.cfg = written_cfg;
    entry.cfg.profile_restart = restart;
    entry.seeds = written_seeds;
    entry.slot_full = pending_valid & front_hold;
    entry.takes = 0;
    apb_transfer(1'b1, 13'h000, {30'd0, restart, 1'b1}, unused, result);
    entry.result = result;
    entry.cancel = expect_cancel;
    entry.setup = setup_edge;
    entry.finish = (result == ABANDONED) ? $realtime : end_edge;
    starts.push_back(entry);
  endtask

  // Matches each take to its start by content and checks the outcome of every start.
  task automatic check_starts();
    for (int t = 0; t < take_cfg.size(); t++) begin
      int found;
      found = -1;
      for (int s = starts.size() - 1; s >= 0; s--) begin
        if ((starts[s].cfg == take_cfg[t]) && (starts[s].seeds == take_seeds[t])
            && (starts[s].setup < take_time[t])) begin
          found = s;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("occasion taken at %0t ps matches no start as written", take_time[t]));
        continue;
      end
      starts[found].takes++;
      if (starts[found].result == SLVERR) begin
        // It may have been copied before a core reset ended the write, and is then lost with the core.
        if (!core_reset_between(take_time[t], starts[found].finish)) begin
          fail($sformatf("start refused at %0t ps ran", starts[found].finish));
        end
      end
    end
    for (int s = 0; s < starts.size(); s++) begin
      case (starts[s].result)
        OKAY: begin
          if (core_reset_between(starts[s].setup, starts[s].finish - 2.0 * PCLK_PERIOD)) begin
            fail($sformatf("start ended OKAY at %0t ps across a core reset", starts[s].finish));
          end
          if (starts[s].takes > 1) begin
            fail($sformatf("start ended at %0t ps ran %0d times", starts[s].finish, starts[s].takes));
          end
          if ((starts[s].takes == 0)
              && !core_reset_between(starts[s].finish - 2.0 * PCLK_PERIOD, $realtime)) begin
            fail($sformatf("start ended OKAY at %0t ps never ran", starts[s].finish));
          end
        end
        SLVERR: begin
          if (!starts[s].slot_full && !core_reset_between(starts[s].setup - 6.0 * PCLK_PERIOD,
                                                          starts[s].finish)) begin
            fail($sformatf("start refused at %0t ps with the slot empty and no core reset",
                           starts[s].finish));
          end
        end
        default: begin
          if (starts[s].takes > 1) begin
            fail($sformatf("abandoned start at %0t ps ran %0d times", starts[s].setup, starts[s].takes));
          end
          if (starts[s].cancel && (starts[s].takes != 0)) begin
            fail($sformatf("start at %0t ps ran after an APB reset during its copy", starts[s].setup));
          end
        end
      endcase
    end
    starts.delete();
    take_cfg.delete();
    take_seeds.delete();
    take_time.delete();
  endtask

  // PROFILE MODEL
  // Answers a read after a random delay with a value derived from the address.
  function automatic logic [31:0] profile_value(input logic [9:0] address);
    return {address, 12'hA5C, address} ^ 32'h1234_5678;
  endfunction

  int profile_delay = -1;

  always @(posedge clk) begin
    profile_read_valid <= 1'b0;
    if (!core_rst_n) begin
      profile_delay = -1;
    end else if (profile_read) begin
      if (profile_delay >= 0) begin
        fail("profile read while one is outstanding");
      end
      profile_delay = $urandom_range(4, 6);     // the profile unit's range
    end else if (profile_delay == 0) begin
      profile_read_valid <= 1'b1;
      profile_read_data <= profile_value(profile_address);
      profile_delay = -1;
    end else if (profile_delay > 0) begin
      profile_delay--;
    end
  end

  // EVENTS
  bit          noise = 1'b0;
  logic [5:0]  inject = '0;        // pulse in step with a readout access
  logic [5:0]  manual_event = '0;

  always @(posedge clk) begin
    logic [5:0] next_event;
    next_event = manual_event;
    if (noise) begin
      for (int i = 0; i < 6; i++) begin
        next_event[i] = ($urandom_range(0, 3) == 0);
      end
    end
    if (u_core.readout_new) begin
      next_event = next_event | inject;
    end
    event_in <= next_event;
  end

  task automatic pulse_events(input int counts [6]);
    for (int i = 0; i < 6; i++) begin
      for (int n = 0; n < counts[i]; n++) begin
        @(posedge clk);
        #1;
        manual_event[i] = 1'b1;
        @(posedge clk);
        #1;
        manual_event[i] = 1'b0;
        if ($urandom_range(0, 1) == 0) begin
          @(posedge clk);
        end
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // PCLK EDGES
  realtime pclk_edges [$];

  always @(posedge pclk) begin
    pclk_edges.push_back($realtime);
    if (pclk_edges.size() > 32) begin
      void'(pclk_edges.pop_front());
    end
  end

  function automatic realtime third_edge_after(input realtime moment);
    for (int i = 0; i < pclk_edges.size(); i++) begin
      if (pclk_edges[i] > moment) begin
        return pclk_edges[i] + 2.0 * PCLK_PERIOD;
      end
    end
    return moment + 3.0 * PCLK_PERIOD;
  endfunction

  // CHECKS IN EVERY CYCLE
  // Registers take the reset at the first edge after it is asserted, so the checks start one edge later.
  logic apb_rst_n_previous = 1'b0;
  logic core_rst_n_previous = 1'b0;

  always @(posedge pclk) begin
    if (!apb_rst_n && !apb_rst_n_previous && apb_pready) begin
      fail("apb_pready high while the APB side is in reset");
    end
    apb_rst_n_previous <= apb_rst_n;
  end

  always @(posedge clk) begin
    if (!core_rst_n && !core_rst_n_previous && pending_valid) begin
      fail("pending_valid high while the core is in reset");
    end
    core_rst_n_previous <= core_rst_n;
  end

  // TESTS
  task automatic test_registers();
    logic [31:0] data;
    $display("test: registers");
    check_waits = 1'b1;
    write_random_config(1'b1);
    apb_read(13'h004, {28'd0, written_cfg.obs_count}, OKAY);
    for (int c = 0; c < CELLS; c++) begin
      apb_read(13'(12'h020 + 4 * c), {16'd0, written_cfg.weight[c]}, OKAY);
    end
    for (int k = 0; k < SEEDS; k++) begin
      apb_read(13'(12'h080 + 4 * k), {1'b0, written_seeds[k]}, OKAY);
    end
    apb_write(13'h008, 32'h0000_0005, OKAY);
    written_cfg.cell_enable = 4'h5;
    apb_read(13'h008, 32'h0000_0005, OKAY);
    apb_write(13'h00C, 32'hFFFF_FFE5, OKAY);
    written_irq_enable = 6'h25;
    apb_read(13'h00C, 32'h0000_0025, OKAY);
    apb_read(13'h000, 32'h0, OKAY);
    apb_write(13'h000, 32'h0000_0002, OKAY);

    // errors change nothing
    apb_write(13'h004, 32'h0000_0000, SLVERR);
    apb_write(13'h004, 32'h0000_0009, SLVERR);
    apb_write(13'h004, 32'h0000_0013, SLVERR);
    apb_read(13'h004, {28'd0, written_cfg.obs_count}, OKAY);
    apb_write(13'h010, 32'h0000_003F, SLVERR);
    apb_read(13'h014, 32'h0, SLVERR);
    apb_write(13'h01C, 32'h1, SLVERR);
    apb_read(13'h030, 32'h0, SLVERR);
    apb_read(13'h07C, 32'h0, SLVERR);
    apb_read(13'h120, 32'h0, SLVERR);
    apb_read(13'h0FFC, 32'h0, SLVERR);
    apb_write(13'h100, 32'h1, SLVERR);
    apb_write(13'h1000, 32'h1, SLVERR);
    apb_write(13'h1FFC, 32'h1, SLVERR);
    apb_read_value(13'h0A0, data);
    if (data != {1'b0, written_seeds[8]}) begin
      fail("a refused write changed a seed");
    end
  endtask

  task automatic test_start_slot();
    result_t result;
    $display("test: start with the slot empty and full");
    front_hold = 1'b1;
    write_random_config(1'b0);
    start_occasion(1'b1, result);
    if (result != OKAY) begin
      fail("start with the slot empty did not end OKAY");
    end
    if (!pending_valid) begin
      fail("the slot is empty after a start ended OKAY");
    end
    apb_read(13'h100, 32'h1, OKAY);
    write_random_config(1'b0);
    start_occasion(1'b0, result);
    if (result != SLVERR) begin
      fail("start with the slot full did not end with PSLVERR");
    end
    write_random_config(1'b0);
    front_hold = 1'b0;
    wait (!pending_valid);
    start_occasion(1'b0, result);
    if (result != OKAY) begin
      fail("start after the take did not end OKAY");
    end
    wait (!pending_valid);
    apb_read(13'h100, 32'h0, OKAY);
    #(PCLK_PERIOD);
    check_starts();
  endtask

  task automatic test_start_in_core_reset();
    result_t result;
    $display("test: start while the core is in reset");
    check_waits = 1'b0;
    write_random_config(1'b0);
    fork
      core_reset(RESET_LENGTH);
      begin
        #(PCLK_PERIOD);
        start_occasion(1'b0, result);
        if (result != SLVERR) begin
          fail("start during a core reset did not end with PSLVERR");
        end
        apb_read(13'h100, 32'h0, SLVERR);
      end
    join
    first_access_after_core_reset();
    #(2.0 * PCLK_PERIOD);
    check_starts();
  endtask

  // A core access right after a core reset ends with PSLVERR while the APB side still sees the
  // reset, which is for setup phases ending at the first three pclk edges after rst_n rises.
  task automatic first_access_after_core_reset();
    realtime third_edge;
    result_t result;
    logic [31:0] data;
    forever begin
      logic [9:0] address;
      address = 10'($urandom);
      apb_transfer(1'b0, 13'h1000 + {1'b0, address, 2'b00}, '0, data, result);
      third_edge = third_edge_after(core_reset_end[core_reset_end.size() - 1]);
      if (setup_edge <= third_edge + 1.0) begin
        if (result != SLVERR) begin
          fail("core access at the end of a core reset did not end with PSLVERR");
        end
      end else begin
        if (result != OKAY) begin
          fail($sformatf("first core access after a core reset: %s", result.name()));
        end else if (data != profile_value(address)) begin
          fail("first PROFILE read after a core reset returned wrong data");
        end
        break;
      end
    end
  endtask

  task automatic test_counters();
    int counts [6];
    logic [31:0] data;
    $display("test: flags, counters, status and interrupt");
    check_waits = 1'b1;
    noise = 1'b0;
    repeat (10) @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      apb_write(13'(12'h108 + 4 * i), 32'h0, OKAY);
    end
    apb_write(13'h104, 32'h3F, OKAY);
    apb_read(13'h104, 32'h0, OKAY);
    counts = '{5, 7, 1, 0, 9, 2};
    pulse_events(counts);
    for (int i = 0; i < 6; i++) begin
      apb_read(13'(12'h108 + 4 * i), counts[i], OKAY);
    end
    apb_read(13'h104, 32'h37, OKAY);
    #(3.0 * PCLK_PERIOD);
    apb_read(13'h010, 32'h37, OKAY);
    apb_write(13'h00C, 32'h08, OKAY);
    #(2.0 * PCLK_PERIOD);
    if (irq) begin
      fail("irq with no enabled flag set");
    end
    apb_write(13'h00C, 32'h10, OKAY);
    #(2.0 * PCLK_PERIOD);
    if (!irq) begin
      fail("irq low with an enabled flag set");
    end
    apb_write(13'h104, 32'h10, OKAY);
    apb_read(13'h104, 32'h27, OKAY);
    #(4.0 * PCLK_PERIOD);
    if (irq) begin
      fail("irq stays high after its flag was cleared");
    end
    apb_read(13'h010, 32'h27, OKAY);
    apb_write(13'h10C, 32'hFFFF_FFFF, OKAY);
    apb_read(13'h10C, 32'h0, OKAY);
    apb_read(13'h108, 32'h5, OKAY);

    // a clear and an event in one cycle
    inject = 6'b00_0001;
    apb_write(13'h108, 32'h0, OKAY);
    inject = '0;
    apb_read(13'h108, 32'h1, OKAY);
    apb_write(13'h104, 32'h3F, OKAY);
    inject = 6'b00_0100;
    apb_write(13'h104, 32'h04, OKAY);
    inject = '0;
    apb_read(13'h104, 32'h04, OKAY);

    // saturation
    force u_core.count[4] = 32'hFFFF_FFFD;
    @(posedge clk);
    release u_core.count[4];
    counts = '{0, 0, 0, 0, 5, 0};
    pulse_events(counts);
    apb_read(13'h118, 32'hFFFF_FFFF, OKAY);
    apb_write(13'h118, 32'h0, OKAY);
    apb_read(13'h118, 32'h0, OKAY);

    // status
    status_in = 3'b101;
    front_hold = 1'b1;
    write_random_config(1'b0);
    begin
      result_t result;
      start_occasion(1'b0, result);
    end
    apb_read(13'h100, 32'hB, OKAY);
    status_in = 3'b010;
    front_hold = 1'b0;
    wait (!pending_valid);
    repeat (4) @(posedge clk);
    apb_read(13'h100, 32'h4, OKAY);
    status_in = 3'b000;
    check_starts();

    // PROFILE reads
    for (int i = 0; i < 8; i++) begin
      logic [9:0] address;
      address = 10'($urandom);
      apb_read(13'h1000 + {1'b0, address, 2'b00}, profile_value(address), OKAY);
    end
    apb_read_value(13'h11C, data);
    check_waits = 1'b0;
  endtask

  // One transfer between clocks with a reset of the given kind asserted at the given offset.
  // kind 0 core, 1 APB, 2 both; transfer 0 start, 1 PROFILE read, 2 counter clear.
  task automatic reset_in_transfer(input int kind, input int transfer, input realtime offset);
    result_t result;
    logic [31:0] data;
    logic [9:0] address;
    realtime reset_time;
    address = 10'($urandom);
    write_random_config(1'b0);
    noise = 1'b1;
    reset_time = 0.0;
    fork
      begin
        case (transfer)
          0: begin
            start_occasion(1'($urandom_range(0, 1)), result);
          end
          1: begin
            apb_transfer(1'b0, 13'h1000 + {1'b0, address, 2'b00}, '0, data, result);
            if ((result == OKAY) && (data != profile_value(address))) begin
              fail("PROFILE read across a reset returned wrong data");
            end
          end
          default: begin
            apb_transfer(1'b1, 13'h110, 32'h0, data, result);
          end
        endcase
      end
      begin
        #(offset);
        reset_time = $realtime;
        case (kind)
          0: core_reset(RESET_LENGTH);
          1: apb_reset(RESET_LENGTH);
          default: both_resets(RESET_LENGTH);
        endcase
      end
    join
    noise = 1'b0;

    // outcome of the transfer
    if ((kind == 0) && (result == ABANDONED)) begin
      fail("transfer abandoned with no APB reset");
    end
    if ((kind != 0) && (result != ABANDONED) && (end_edge > reset_time)) begin
      fail("transfer ended across an APB reset");
    end
    if ((transfer != 0) && (result == OKAY)
        && core_reset_between(setup_edge, end_edge - 2.0 * PCLK_PERIOD)) begin
      fail("core access ended OKAY across a core reset");
    end
    if ((transfer != 0) && (result == SLVERR)
        && !core_reset_between(setup_edge - 6.0 * PCLK_PERIOD, end_edge)) begin
      fail("core access refused with no core reset");
    end
    if (kind != 0) begin
      model_apb_reset();
    end

    // first access after the reset ends
    if (kind == 1) begin
      case ($urandom_range(0, 2))
        0: begin
          start_occasion(1'b0, result);
          if (result != OKAY) begin
            fail($sformatf("first start after an APB reset: %s", result.name()));
          end
        end
        1: begin
          address = 10'($urandom);
          apb_read(13'h1000 + {1'b0, address, 2'b00}, profile_value(address), OKAY);
        end
        default: begin
          apb_read(13'h004, 32'h8, OKAY);
        end
      endcase
    end else begin
      if (kind == 2) begin
        apb_read(13'h008, 32'hF, OKAY);
      end
      first_access_after_core_reset();
      start_occasion(1'b0, result);
      if (result != OKAY) begin
        fail($sformatf("start after a core reset: %s", result.name()));
      end
    end
    wait (!pending_valid);
    #(2.0 * PCLK_PERIOD);
    check_starts();
  endtask

  task automatic test_reset_sweeps(input int rounds);
    $display("test: resets of 40 ns in every pclk cycle of a start and of a readout");
    for (int round = 0; round < rounds; round++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int transfer = 0; transfer < 3; transfer++) begin
          for (int cycle = 0; cycle < 12; cycle++) begin
            realtime offset;
            offset = real'(cycle) * PCLK_PERIOD + real'($urandom_range(0, 9999)) + 0.1;
            reset_in_transfer(kind, transfer, offset);
          end
        end
      end
    end
  endtask

  // Back-to-back starts and readouts with random resets, to reach states the sweeps miss.
  // The core commits a copy two cycles after making it, and an APB reset before then cancels it.
  task automatic test_reset_at_copy(input int count);
    $display("test: APB reset while the core copies a configuration");
    for (int attempt = 0; attempt < count; attempt++) begin
      result_t result;
      write_random_config(1'b0);
      fork
        start_occasion(1'b0, result);
        begin
          wait (u_core.start_new);
          expect_cancel = 1'b1;
          #(real'($urandom_range(50, 1800)));
          apb_reset(RESET_LENGTH);
        end
      join
      expect_cancel = 1'b0;
      if (result != ABANDONED) begin
        fail("start not abandoned by an APB reset");
      end
      model_apb_reset();
      #(10.0 * PCLK_PERIOD);
      check_starts();
    end
  endtask

  // A counter clear that an APB reset meets while the core copies the request must not act.
  task automatic test_reset_at_readout_copy(input int count);
    $display("test: APB reset while the core copies a counter clear");
    noise = 1'b0;
    for (int attempt = 0; attempt < count; attempt++) begin
      int counts [6];
      logic [31:0] count_before;
      logic [31:0] unused;
      result_t result;
      counts = '{0, 0, 1 + attempt, 0, 0, 0};
      pulse_events(counts);
      apb_read_value(13'h110, count_before);
      fork
        apb_transfer(1'b1, 13'h110, 32'h0, unused, result);
        begin
          wait (u_core.readout_new);
          #(real'($urandom_range(50, 1800)));
          apb_reset(RESET_LENGTH);
        end
      join
      model_apb_reset();
      if (result != ABANDONED) begin
        fail("counter clear not abandoned by an APB reset");
      end
      apb_read(13'h110, count_before, OKAY);
    end
  endtask

  task automatic test_random_traffic(input int steps);
    $display("test: random traffic with random resets");
    for (int step = 0; step < steps; step++) begin
      reset_in_transfer($urandom_range(0, 2), $urandom_range(0, 2),
                        real'($urandom_range(0, 120000)) + 0.2);
    end
  endtask

  initial begin
    model_apb_reset();
    #(100000.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_reset_begin.push_back(0.0);
    core_reset_end.push_back($realtime);
    #(5.0 * PCLK_PERIOD);

    test_registers();
    test_start_slot();
    test_start_in_core_reset();
    test_counters();
    test_reset_sweeps(2);
    test_reset_at_copy(6);
    test_reset_at_readout_copy(6);
    test_random_traffic(60);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
