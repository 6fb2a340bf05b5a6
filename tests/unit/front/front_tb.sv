// Unit bench of prse_front: drives a generated case and logs every tone for comparison with the model.
module front_tb;
  import prse_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 200000;
  localparam int MAX_OCCASIONS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [31:0]            re_tdata;
  logic                   re_tvalid;
  logic                   re_tready;
  logic                   re_tlast;
  logic                   re_tuser;
  logic                   pending_valid;
  occasion_cfg_t          pending_cfg;
  seed_set_t              pending_seeds;
  logic                   pending_take;
  logic                   store_free;
  logic                   solve_begin;
  logic                   solve_restart;
  logic                   tone_valid;
  logic [8:0]             tone_index;
  logic                   tone_last;
  occasion_cfg_t          tone_cfg;
  logic [5:0][1:0][5:0]   tone_gram;
  logic [3:0][1:0][20:0]  tone_mf;
  logic                   ecc_corrected;
  logic                   ecc_uncorrectable;
  logic                   ingress_framing;
  logic                   status_filling;
  logic                   status_solving;

  prse_front dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .re_tdata          (re_tdata),
    .re_tvalid         (re_tvalid),
    .re_tready         (re_tready),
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

  always #0.4705 clk = !clk;

  // CASE
  int                     occasion_total;
  int                     beat_total;
  occasion_cfg_t          cfg_list [MAX_OCCASIONS];
  seed_set_t              seed_list [MAX_OCCASIONS];
  logic [31:0]            beat_gap [MAX_BEATS];
  logic [31:0]            beat_data [MAX_BEATS];
  logic                   beat_last [MAX_BEATS];
  logic                   beat_user [MAX_BEATS];

  task automatic load_case(input string path);
    int file;
    int fields;
    int value [7];
    logic [31:0] seed;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    fields = $fscanf(file, "%d %d", occasion_total, beat_total);
    for (int k = 0; k < occasion_total; k++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
      cfg_list[k].profile_restart = value[0][0];
      cfg_list[k].obs_count = value[1][3:0];
      cfg_list[k].cell_enable = value[2][3:0];
      for (int c = 0; c < 4; c++) cfg_list[k].weight[c] = value[3 + c][15:0];
      for (int s = 0; s < SEEDS; s++) begin
        fields = $fscanf(file, "%h", seed);
        seed_list[k][s] = seed[30:0];
      end
    end
    for (int b = 0; b < beat_total; b++) begin
      fields = $fscanf(file, "%h %h %d %d", beat_gap[b], beat_data[b], beat_last[b], beat_user[b]);
    end
    $fclose(file);
  endtask

  // KNOBS
  int expected_tones;
  int pending_gap;
  int store_delay;
  int steady;
  int cycle;
  int log_file;

  // PENDING SLOT
  int taken;
  int pending_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 0;
      pending_wait <= 0;
    end
    else if (pending_take) begin
      taken <= taken + 1;
      pending_wait <= pending_gap;
    end
    else if (pending_wait > 0) begin
      pending_wait <= pending_wait - 1;
    end
  end

  // The slot is refreshed on the falling edge, because a combinational read of the case arrays
  // would not see the values loaded at time zero.
  always @(negedge clk) begin
    pending_valid = rst_n && (taken < occasion_total) && (pending_wait == 0);
    pending_cfg = cfg_list[taken < MAX_OCCASIONS ? taken : 0];
    pending_seeds = seed_list[taken < MAX_OCCASIONS ? taken : 0];
  end

  // ESTIMATE STORE: two halves, each freed store_delay cycles after its last tone
  int reserved;
  int release_at [$];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 0;
    end
    else begin
      int next;
      next = reserved;
      if (solve_begin) next++;
      if (tone_valid && tone_last) release_at.push_back(cycle + store_delay);
      if (release_at.size() > 0 && release_at[0] <= cycle) begin
        void'(release_at.pop_front());
        next--;
      end
      reserved <= next;
    end
  end

  assign store_free = (reserved < 2) && !solve_begin;

  // STREAM
  int beat;
  int gap_left;

  initial begin
    re_tvalid = 1'b0;
    re_tdata = '0;
    re_tlast = 1'b0;
    re_tuser = 1'b0;
  end

  // Beats change on the falling edge, and a beat is taken at the rising edge if re_tready
  // was high before it.
  task automatic drive_stream();
    logic ready;
    for (beat = 0; beat < beat_total; beat++) begin
      if (beat_gap[beat] != 0) begin
        re_tvalid = 1'b0;
        repeat (beat_gap[beat]) @(negedge clk);
      end
      re_tvalid = 1'b1;
      re_tdata = beat_data[beat];
      re_tlast = beat_last[beat];
      re_tuser = beat_user[beat];
      forever begin
        ready = re_tready;
        @(negedge clk);
        if (ready) break;
      end
    end
    re_tvalid = 1'b0;
  endtask

  // CHECKS
  int tones_seen;
  int errors;
  int count_framing;
  int count_corrected;
  int count_uncorrectable;
  int first_reads [$];
  int last_tone_cycle;
  int late_tones;
  int wide_gaps;
  int stall_cycles;
  logic streaming;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (dut.read_enable && dut.read_first) first_reads.push_back(cycle);
      if (ingress_framing) count_framing++;
      if (ecc_corrected) count_corrected++;
      if (ecc_uncorrectable) count_uncorrectable++;
      if (re_tvalid && re_tready && re_tuser) streaming <= 1'b1;
      if (streaming && re_tvalid && !re_tready && beat < beat_total - 1) stall_cycles++;
      if (tone_valid) begin
        int started;
        int period;
        started = first_reads.pop_front();
        if (cycle - started > 12) begin
          $display("tone %0d: %0d cycles after its first read", tone_index, cycle - started);
          late_tones++;
        end
        period = (int'(tone_cfg.obs_count) > TONE_PERIOD / LANES) ? int'(tone_cfg.obs_count) : TONE_PERIOD / LANES;
        if (tones_seen > 0 && cycle - last_tone_cycle < TONE_PERIOD / LANES) begin
          $display("tone %0d: %0d cycles after the previous tone", tone_index, cycle - last_tone_cycle);
          errors++;
        end
        if (tones_seen > 0 && tone_index != 0 && cycle - last_tone_cycle < period) begin
          $display("tone %0d: %0d cycles after the previous tone, pace %0d",
                   tone_index, cycle - last_tone_cycle, period);
          errors++;
        end
        if (tones_seen > 0 && cycle - last_tone_cycle > period) wide_gaps++;
        last_tone_cycle <= cycle;
        tones_seen <= tones_seen + 1;
        $fwrite(log_file, "tone %03x %0d %0d %0x %0x %04x %04x %04x %04x", tone_index, tone_last,
                tone_cfg.profile_restart, tone_cfg.obs_count, tone_cfg.cell_enable,
                tone_cfg.weight[0], tone_cfg.weight[1], tone_cfg.weight[2], tone_cfg.weight[3]);
        for (int k = 0; k < 6; k++) $fwrite(log_file, " %02x %02x", tone_gram[k][0], tone_gram[k][1]);
        for (int c = 0; c < 4; c++) $fwrite(log_file, " %06x %06x", tone_mf[c][0], tone_mf[c][1]);
        $fwrite(log_file, "\n");
      end
    end
  end

  initial begin
    string stimulus;
    string output_path;
    cycle = 0;
    tones_seen = 0;
    errors = 0;
    late_tones = 0;
    wide_gaps = 0;
    stall_cycles = 0;
    streaming = 1'b0;
    count_framing = 0;
    count_corrected = 0;
    count_uncorrectable = 0;
    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("output=%s", output_path)) $fatal(1, "no +output");
    if (!$value$plusargs("tones=%d", expected_tones)) $fatal(1, "no +tones");
    if (!$value$plusargs("pending_gap=%d", pending_gap)) pending_gap = 0;
    if (!$value$plusargs("store_delay=%d", store_delay)) store_delay = 0;
    if (!$value$plusargs("steady=%d", steady)) steady = 0;
    load_case(stimulus);
    log_file = $fopen(output_path, "w");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    fork
      drive_stream();
      begin
        int watchdog;
        watchdog = 0;
        while (tones_seen < expected_tones && watchdog < 4000000) begin
          @(posedge clk);
          watchdog++;
        end
      end
    join_any
    while (tones_seen < expected_tones && cycle < 4000000) @(posedge clk);
    repeat (20) @(posedge clk);
    $fwrite(log_file, "count framing %0d\n", count_framing);
    $fwrite(log_file, "count corrected %0d\n", count_corrected);
    $fwrite(log_file, "count uncorrectable %0d\n", count_uncorrectable);
    $fclose(log_file);
    $display("LANES %0d tones %0d of %0d, cycles %0d, wide gaps %0d, ingress stall cycles %0d, late tones %0d",
             LANES, tones_seen, expected_tones, cycle, wide_gaps, stall_cycles, late_tones);
    if (steady != 0 && (wide_gaps != 0 || stall_cycles != 0)) errors++;
    if (tones_seen != expected_tones || late_tones != 0) errors++;
    if (errors == 0) $display("FRONT PASS");
    else $display("FRONT FAIL %0d", errors);
    $finish;
  end

endmodule
