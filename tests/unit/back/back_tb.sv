// Unit testbench of the estimate store, the estimate stream and the tap power profile.
module back_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CLK_HALF = 470.5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;

  always #(CLK_HALF) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  prse_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (core_rst_n)
  );

  // DEVICE UNDER TEST
  logic          solve_begin = 1'b0;
  logic          solve_restart = 1'b0;
  logic          store_free;
  logic          store_write = 1'b0;
  logic [8:0]    store_tone = '0;
  logic [127:0]  store_data = '0;
  logic          store_last = 1'b0;
  logic [127:0]  est_tdata;
  logic          est_tvalid;
  logic          est_tready = 1'b0;
  logic          est_tlast;
  logic [31:0]   tap_tdata = '0;
  logic          tap_tvalid = 1'b0;
  logic          tap_tready;
  logic          tap_tlast = 1'b0;
  logic          tap_tuser = 1'b0;
  logic          profile_read = 1'b0;
  logic [9:0]    profile_address = '0;
  logic          profile_read_valid;
  logic [31:0]   profile_read_data;
  logic          tap_framing;
  logic          occasion_sent;
  logic          status_sending;

  prse_back u_back (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .solve_begin        (solve_begin),
    .solve_restart      (solve_restart),
    .store_free         (store_free),
    .store_write        (store_write),
    .store_tone         (store_tone),
    .store_data         (store_data),
    .store_last         (store_last),
    .est_tdata          (est_tdata),
    .est_tvalid         (est_tvalid),
    .est_tready         (est_tready),
    .est_tlast          (est_tlast),
    .tap_tdata          (tap_tdata),
    .tap_tvalid         (tap_tvalid),
    .tap_tready         (tap_tready),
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

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [127:0] estimate_word(input int id, input int tone);
    logic [31:0] base;
    base = 32'(id) * 32'h9E37_79B9 + 32'(tone) * 32'h85EB_CA6B;
    return {base ^ 32'hA5A5_0000, base + 32'd1, ~base, {16'(id), 7'd0, 9'(tone)}};
  endfunction

  // FRONT AND COLLECT MODEL
  // Reserves a half for each requested occasion in order, then writes its 512 tones in order.
  int  occasions_wanted = 0;      // occasions still to begin
  int  next_id = 0;
  bit  restart_plan [$];          // restart bit of each occasion still to begin
  int  reserved_id [$];
  bit  reserved_restart [$];
  int  write_gap = 0;             // idle cycles between tone writes: 0 random, else fixed
  int  collect_id = -1;
  int  collect_tone = 0;
  int  collect_wait = 0;

  always @(posedge clk) begin
    solve_begin <= 1'b0;
    store_write <= 1'b0;
    store_last <= 1'b0;
    if (!core_rst_n) begin
      reserved_id.delete();
      reserved_restart.delete();
      collect_id = -1;
    end else begin
      if (store_free && !solve_begin && (occasions_wanted > 0) && ($urandom_range(0, 3) == 0)) begin
        bit restart;
        restart = (restart_plan.size() > 0) ? restart_plan.pop_front() : 1'($urandom_range(0, 1));
        solve_begin <= 1'b1;
        solve_restart <= restart;
        reserved_id.push_back(next_id);
        reserved_restart.push_back(restart);
        next_id++;
        occasions_wanted--;
      end
      if ((collect_id < 0) && (reserved_id.size() > 0) && !solve_begin) begin
        collect_id = reserved_id.pop_front();
        void'(reserved_restart.pop_front());
        collect_tone = 0;
        collect_wait = $urandom_range(2, 20);
      end else if (collect_id >= 0) begin
        if (collect_wait > 0) begin
          collect_wait--;
        end else begin
          store_write <= 1'b1;
          store_tone <= 9'(collect_tone);
          store_data <= estimate_word(collect_id, collect_tone);
          store_last <= (collect_tone == 511);
          collect_tone++;
          collect_wait = (write_gap > 0) ? write_gap - 1 : $urandom_range(0, 2);
          if (collect_tone == 512) begin
            collect_id = -1;
          end
        end
      end
    end
  end

  // The store reserves halves in solve order, so egress must send the ids in that order.
  int  sent_order [$];
  bit  sent_restart_of [int];

  always @(posedge clk) begin
    if (solve_begin && core_rst_n) begin
      sent_order.push_back(next_id - 1);
      sent_restart_of[next_id - 1] = solve_restart;
    end
    if (!core_rst_n) begin
      sent_order.delete();
    end
  end

  // ESTIMATE SINK
  int  ready_mode = 0;            // 0 always, 1 random, 2 mostly low, 3 held low
  int  beat_tone = 0;
  int  occasions_sent = 0;
  int  sent_pulses = 0;
  bit  restart_fifo [$];          // model of the profile's restart bits
  longint first_beat_cycle = 0;
  longint last_beat_cycle = -10;
  bit  check_bubbles = 1'b0;
  logic core_rst_n_previous = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      beat_tone = 0;
      restart_fifo.delete();
    end else if (est_tvalid && est_tready) begin
      int id;
      if (sent_order.size() == 0) begin
        fail("estimate beat with no occasion begun");
      end else begin
        id = sent_order[0];
        if (est_tdata != estimate_word(id, beat_tone)) begin
          fail($sformatf("occasion %0d tone %0d: wrong estimate", id, beat_tone));
        end
        if (est_tlast != (beat_tone == 511)) begin
          fail($sformatf("occasion %0d tone %0d: est_tlast %0b", id, beat_tone, est_tlast));
        end
        if (beat_tone == 0) begin
          if (cycle - last_beat_cycle < 5) begin
            fail($sformatf("occasion %0d began %0d cycles after the last one ended", id, cycle - last_beat_cycle));
          end
          first_beat_cycle = cycle;
        end
        if (beat_tone == 511) begin
          last_beat_cycle = cycle;
        end
        if (beat_tone == 511) begin
          if (check_bubbles && (cycle - first_beat_cycle != 511)) begin
            fail($sformatf("occasion %0d took %0d cycles with est_tready high", id, cycle - first_beat_cycle + 1));
          end
          void'(sent_order.pop_front());
          restart_fifo.push_back(sent_restart_of[id]);
          occasions_sent++;
          if (restart_fifo.size() > 4) begin
            fail("egress sent a fifth occasion ahead of its taps");
          end
          beat_tone = 0;
        end else begin
          beat_tone++;
        end
      end
    end
    if (occasion_sent) begin
      sent_pulses++;
    end
    if (!core_rst_n && !core_rst_n_previous && (est_tvalid || tap_tready)) begin
      fail("est_tvalid or tap_tready high while the core is in reset");
    end
    core_rst_n_previous <= core_rst_n;
    case (ready_mode)
      0: est_tready <= 1'b1;
      1: est_tready <= $urandom_range(0, 1) == 1;
      2: est_tready <= $urandom_range(0, 15) == 0;
      default: est_tready <= 1'b0;
    endcase
  end

  // PROFILE MODEL
  // Follows the specification's framing rules on the accepted taps and keeps the expected memory.
  logic [31:0] expected [4][256];
  logic [31:0] previous [4][256];
  longint      updated_at [4][256];
  bit          known [4][256];
  int          model_events = 0;
  int          dut_events = 0;
  bit          model_waiting = 1'b1;
  bit          model_quiet = 1'b1;
  bit          model_dropping = 1'b0;
  int          model_cell = 0;
  int          model_tap = 0;
  bit          model_restart = 1'b0;

  function automatic logic [31:0] tap_power(input logic [31:0] data);
    longint i;
    longint q;
    i = longint'($signed(data[15:0]));
    q = longint'($signed(data[31:16]));
    return 32'(i * i + q * q);
  endfunction

  task automatic model_update(input int c, input int k, input logic [31:0] power);
    longint sum;
    previous[c][k] = expected[c][k];
    if (model_restart) begin
      expected[c][k] = power;
      known[c][k] = 1'b1;
    end else begin
      sum = longint'(expected[c][k]) + longint'(power);
      expected[c][k] = (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(sum);
    end
    updated_at[c][k] = cycle;
  endtask

  // Pads the current occasion from (model_cell, model_tap) to the end of the cell or the occasion.
  // Zero taps are written every other cycle with tap_tready low, so no tap is taken before they end.
  longint pad_until = 0;

  task automatic model_pad(input bit to_end);
    int last_cell;
    last_cell = to_end ? 3 : model_cell;
    pad_until = cycle + 1;
    while (model_cell <= last_cell) begin
      while (model_tap < 256) begin
        model_update(model_cell, model_tap, 32'd0);
        model_tap++;
        pad_until += 2;
      end
      model_cell++;
      model_tap = 0;
    end
  endtask

  task automatic model_next_cell();
    model_cell++;
    model_tap = 0;
    if (model_cell == 4) begin
      model_waiting = 1'b1;
      model_quiet = 1'b0;
    end
  endtask

  task automatic model_running_tap(input bit last, input logic [31:0] data, input bit counted);
    model_update(model_cell, model_tap, tap_power(data));
    if (model_tap == 255) begin
      if (!last) begin
        model_events += !counted;
        model_dropping = 1'b1;
      end else begin
        model_next_cell();
      end
    end else if (last) begin
      model_events += !counted;
      model_tap++;
      model_pad(1'b0);
      model_cell--;
      model_next_cell();
    end else begin
      model_tap++;
    end
  endtask

  task automatic model_begin(input bit last, input logic [31:0] data, input bit counted);
    bit event_seen;
    event_seen = counted;
    model_waiting = 1'b0;
    model_dropping = 1'b0;
    model_cell = 0;
    model_tap = 0;
    if (restart_fifo.size() > 0) begin
      model_restart = restart_fifo.pop_front();
    end else begin
      model_restart = 1'b0;
      if (!event_seen) begin
        model_events++;
      end
      event_seen = 1'b1;
    end
    model_running_tap(last, data, event_seen);
  endtask

  task automatic model_tap_accepted(input bit user, input bit last, input logic [31:0] data);
    if (model_waiting) begin
      if (user) begin
        model_begin(last, data, 1'b0);
      end else if (!model_quiet) begin
        model_events++;
        model_quiet = 1'b1;
      end
    end else if (model_dropping) begin
      if (user) begin
        if (model_cell == 3) begin
          model_begin(last, data, 1'b0);
        end else begin
          model_events++;
          model_cell++;
          model_tap = 0;
          model_pad(1'b1);
          model_begin(last, data, 1'b1);
        end
      end else if (last) begin
        model_dropping = 1'b0;
        model_next_cell();
      end
    end else if (user) begin
      model_events++;
      model_pad(1'b1);
      model_begin(last, data, 1'b1);
    end else begin
      model_running_tap(last, data, 1'b0);
    end
  endtask

  // TAP SOURCE
  typedef struct packed {
    logic        user;
    logic        last;
    logic [31:0] data;
  } tap_t;

  tap_t tap_queue [$];
  int   tap_gap_mode = 0;         // 0 random gaps, 1 always valid
  int   accepted_taps = 0;
  longint last_accept = -10;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      tap_tvalid <= 1'b0;
    end else begin
      if (tap_tvalid && tap_tready) begin
        if (cycle - last_accept < 2) begin
          fail("taps accepted in consecutive cycles");
        end
        if (cycle < pad_until) begin
          fail("tap accepted while the unit pads with zero taps");
        end
        model_tap_accepted(tap_tuser, tap_tlast, tap_tdata);
        accepted_taps++;
        last_accept = cycle;
        void'(tap_queue.pop_front());
      end
      if (tap_tvalid && !(tap_tready) && (tap_queue.size() > 0)) begin
        // hold the offered tap
      end else if ((tap_queue.size() > 0) && ((tap_gap_mode == 1) || ($urandom_range(0, 2) != 0))) begin
        tap_tvalid <= 1'b1;
        tap_tdata <= tap_queue[0].data;
        tap_tuser <= tap_queue[0].user;
        tap_tlast <= tap_queue[0].last;
      end else begin
        tap_tvalid <= 1'b0;
      end
    end
    if (tap_framing) begin
      dut_events++;
    end
  end

  function automatic logic [31:0] random_tap();
    case ($urandom_range(0, 7))
      0: return 32'h8000_8000;
      1: return 32'h7FFF_8001;
      2: return '0;
      default: return $urandom;
    endcase
  endfunction

  task automatic queue_occasion_taps(input logic [31:0] fixed, input bit use_fixed);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 256; k++) begin
        tap_t tap;
        tap.user = (c == 0) && (k == 0);
        tap.last = (k == 255);
        tap.data = use_fixed ? fixed : random_tap();
        tap_queue.push_back(tap);
      end
    end
  endtask

  task automatic wait_taps_done();
    while (tap_queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  // READOUT
  bit read_busy = 1'b0;

  task automatic read_entry(input int c, input int k, output logic [31:0] value);
    int waited;
    while (read_busy) begin
      @(posedge clk);
    end
    read_busy = 1'b1;
    @(posedge clk);
    profile_read <= 1'b1;
    profile_address <= {2'(c), 8'(k)};
    @(posedge clk);
    profile_read <= 1'b0;
    waited = 0;
    while (!profile_read_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 16) begin
        fail("profile readout does not return");
        break;
      end
    end
    value = profile_read_data;
    read_busy = 1'b0;
  endtask

  task automatic check_all_entries();
    if (restart_fifo.size() != 0) begin
      fail($sformatf("%0d sent occasions still wait for their taps", restart_fifo.size()));
    end
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 256; k++) begin
        logic [31:0] value;
        read_entry(c, k, value);
        if (known[c][k] && (value != expected[c][k])) begin
          fail($sformatf("PROFILE[%0d][%0d] = 0x%08h, expected 0x%08h", c, k, value, expected[c][k]));
        end
      end
    end
    if (model_events != dut_events) begin
      fail($sformatf("%0d tap framing events, expected %0d", dut_events, model_events));
    end
  endtask

  // Reads random entries while taps flow; an entry updated in the last few cycles may read either way.
  bit reading = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (reading && core_rst_n && ($urandom_range(0, 40) == 0)) begin
        int c;
        int k;
        logic [31:0] value;
        longint asked;
        c = $urandom_range(0, 3);
        k = $urandom_range(0, 255);
        asked = cycle;
        read_entry(c, k, value);
        if (known[c][k]) begin
          if ((updated_at[c][k] < asked - 12) && (value != expected[c][k])) begin
            fail($sformatf("PROFILE[%0d][%0d] read 0x%08h during traffic, expected 0x%08h",
                           c, k, value, expected[c][k]));
          end else if ((value != expected[c][k]) && (value != previous[c][k])) begin
            fail($sformatf("PROFILE[%0d][%0d] read 0x%08h during an update", c, k, value));
          end
        end
      end
    end
  end

  // Sends the taps of each occasion some time after its estimates have left.
  bit auto_taps = 1'b0;
  int taps_queued_for = 0;

  always @(posedge clk) begin
    if (auto_taps && core_rst_n && (taps_queued_for < occasions_sent) && (tap_queue.size() == 0)
        && ($urandom_range(0, 20) == 0)) begin
      queue_occasion_taps('0, 1'b0);
      taps_queued_for++;
    end
  end

  task automatic run_occasions(input int count);
    occasions_wanted += count;
    while ((occasions_wanted > 0) || (sent_order.size() > 0) || (collect_id >= 0)) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    #(40000.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // TESTS
  task automatic test_traffic();
    $display("test: occasions with random est_tready, tap gaps and readouts");
    restart_plan = '{1'b1};
    auto_taps = 1'b1;
    reading = 1'b1;
    ready_mode = 1;
    run_occasions(6);
    while (taps_queued_for < occasions_sent) @(posedge clk);
    wait_taps_done();
    reading = 1'b0;
    check_all_entries();
  endtask

  task automatic test_throughput();
    longint start;
    $display("test: no bubble with est_tready high, a tap every other cycle");
    ready_mode = 0;
    check_bubbles = 1'b1;
    write_gap = 1;
    run_occasions(3);
    check_bubbles = 1'b0;
    write_gap = 0;
    while (taps_queued_for < occasions_sent) @(posedge clk);
    wait_taps_done();
    auto_taps = 1'b0;
    run_occasions(1);
    repeat (10) @(posedge clk);
    tap_gap_mode = 1;
    queue_occasion_taps('0, 1'b0);
    taps_queued_for++;
    start = cycle;
    wait_taps_done();
    if (cycle - start - 20 > 2 * 1024 + 4) begin
      fail($sformatf("1024 taps took %0d cycles", cycle - start - 20));
    end
    tap_gap_mode = 0;
    check_all_entries();
  endtask

  task automatic test_stalls();
    $display("test: est_tready held low and mostly low");
    auto_taps = 1'b1;
    ready_mode = 3;
    occasions_wanted += 4;
    repeat (3000) @(posedge clk);
    if (store_free) begin
      fail("store_free high with both halves full");
    end
    ready_mode = 2;
    run_occasions(0);
    ready_mode = 1;
    while (taps_queued_for < occasions_sent) @(posedge clk);
    wait_taps_done();
    check_all_entries();
  endtask

  task automatic test_saturation();
    $display("test: saturation");
    auto_taps = 1'b0;
    ready_mode = 0;
    restart_plan = '{1'b1, 1'b0, 1'b0};
    run_occasions(3);
    repeat (10) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      queue_occasion_taps(32'h8000_8000, 1'b1);
      taps_queued_for++;
    end
    wait_taps_done();
    check_all_entries();
    for (int c = 0; c < 4; c++) begin
      if (expected[c][7] != 32'hFFFF_FFFF) begin
        fail("saturation was not reached");
      end
    end
  endtask

  task automatic queue_cell(input int first, input int length, input bit user, input bit last_at_end);
    for (int k = 0; k < length; k++) begin
      tap_t tap;
      tap.user = user && (k == 0);
      tap.last = last_at_end && (k == length - 1);
      tap.data = random_tap();
      tap_queue.push_back(tap);
    end
  endtask

  task automatic test_framing();
    $display("test: tap framing");
    auto_taps = 1'b0;
    ready_mode = 0;
    restart_plan = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    run_occasions(4);
    repeat (10) @(posedge clk);

    // early tap_tlast in cell 1, missing tap_tlast in cell 2, then a normal cell
    queue_cell(0, 256, 1'b1, 1'b1);
    queue_cell(0, 100, 1'b0, 1'b1);
    queue_cell(0, 256, 1'b0, 1'b0);
    queue_cell(0, 30, 1'b0, 1'b1);
    queue_cell(0, 256, 1'b0, 1'b1);
    taps_queued_for++;

    // stray taps between occasions, then an early tap_tuser in cell 2
    queue_cell(0, 5, 1'b0, 1'b0);
    queue_cell(0, 256, 1'b1, 1'b1);
    queue_cell(0, 256, 1'b0, 1'b1);
    queue_cell(0, 17, 1'b0, 1'b0);
    taps_queued_for++;

    // the interrupting occasion, complete
    queue_occasion_taps('0, 1'b0);
    taps_queued_for++;

    // tap_tlast on tap 0 of the first cell, missing tap_tlast in the last cell
    queue_cell(0, 1, 1'b1, 1'b1);
    queue_cell(0, 256, 1'b0, 1'b1);
    queue_cell(0, 256, 1'b0, 1'b1);
    queue_cell(0, 256, 1'b0, 1'b0);
    queue_cell(0, 9, 1'b0, 1'b1);
    taps_queued_for++;
    wait_taps_done();
    check_all_entries();

    // a missing tap_tlast ended by a tap_tuser, then taps of an occasion never sent
    run_occasions(1);
    repeat (10) @(posedge clk);
    queue_cell(0, 256, 1'b1, 1'b1);
    queue_cell(0, 256, 1'b0, 1'b0);
    queue_cell(0, 12, 1'b0, 1'b0);
    taps_queued_for++;
    queue_occasion_taps('0, 1'b0);
    wait_taps_done();
    check_all_entries();
  endtask

  task automatic test_restart_fifo();
    $display("test: four sent occasions wait for their taps");
    auto_taps = 1'b0;
    ready_mode = 0;
    occasions_wanted += 6;
    repeat (20000) @(posedge clk);
    if (restart_fifo.size() != 4) begin
      fail($sformatf("%0d occasions sent ahead of their taps, expected 4", restart_fifo.size()));
    end
    auto_taps = 1'b1;
    run_occasions(0);
    while (taps_queued_for < occasions_sent) @(posedge clk);
    wait_taps_done();
    check_all_entries();
  endtask

  task automatic test_core_reset();
    $display("test: core reset in mid traffic");
    auto_taps = 1'b1;
    ready_mode = 1;
    occasions_wanted += 3;
    repeat ($urandom_range(3000, 6000)) @(posedge clk);
    core_reset();

    // an update in flight may or may not land, so the profile restarts
    occasions_wanted = 0;
    tap_queue.delete();
    taps_queued_for = occasions_sent;
    model_waiting = 1'b1;
    model_quiet = 1'b1;
    model_dropping = 1'b0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 256; k++) begin
        known[c][k] = 1'b0;
      end
    end
    if (store_free !== 1'b1 || est_tvalid || status_sending) begin
      fail("estimate store or egress not empty after a core reset");
    end

    model_events = dut_events;

    // beats before the first tap_tuser are dropped with no event
    queue_cell(0, 40, 1'b0, 1'b1);
    wait_taps_done();
    restart_plan = '{1'b1};
    run_occasions(2);
    while (taps_queued_for < occasions_sent) @(posedge clk);
    wait_taps_done();
    check_all_entries();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 256; k++) begin
        expected[c][k] = '0;
        previous[c][k] = '0;
        known[c][k] = 1'b0;
        updated_at[c][k] = 0;
      end
    end
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    test_traffic();
    test_throughput();
    test_stalls();
    test_saturation();
    test_framing();
    test_restart_fifo();
    test_core_reset();

    if (sent_pulses != occasions_sent) begin
      fail($sformatf("%0d occasion_sent pulses for %0d occasions", sent_pulses, occasions_sent));
    end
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
