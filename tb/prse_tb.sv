module prse_tb;

  // REGISTER MAP
  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] OBS_COUNT = 13'h004;
  localparam logic [12:0] CELL_ENABLE = 13'h008;
  localparam logic [12:0] IRQ_ENABLE = 13'h00C;
  localparam logic [12:0] IRQ_STATUS = 13'h010;
  localparam logic [12:0] WEIGHT = 13'h020;
  localparam logic [12:0] SEED = 13'h080;
  localparam logic [12:0] STATUS = 13'h100;
  localparam logic [12:0] FLAGS = 13'h104;
  localparam logic [12:0] CORRECTED_COUNT = 13'h108;
  localparam logic [12:0] UNCORRECTABLE_COUNT = 13'h10C;
  localparam logic [12:0] INGRESS_FRAMING_COUNT = 13'h110;
  localparam logic [12:0] TAP_FRAMING_COUNT = 13'h114;
  localparam logic [12:0] PIVOT_COUNT = 13'h118;
  localparam logic [12:0] OCCASION_COUNT = 13'h11C;
  localparam logic [12:0] PROFILE = 13'h1000;

  localparam int FLAG_CORRECTED = 0;
  localparam int FLAG_UNCORRECTABLE = 1;
  localparam int FLAG_INGRESS_FRAMING = 2;
  localparam int FLAG_TAP_FRAMING = 3;
  localparam int FLAG_PIVOT = 4;
  localparam int FLAG_DONE = 5;

  localparam int STATUS_PENDING = 0;

  // APB OUTCOMES
  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABANDONED = 2;
  localparam int APB_TIMEOUT = 3;

  // VECTOR STORE
  localparam int CFG_WORDS = 4096;
  localparam int CFG_HEADER = 16;
  localparam int CFG_RECORD = 64;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_TONES = 16384;
  localparam int VECTOR_MAGIC = 32'h5052_5345;   // "PRSE"

  // record fields
  localparam int REC_OBS = 0;
  localparam int REC_ENABLE = 1;
  localparam int REC_RESTART = 2;
  localparam int REC_PIVOTS = 3;
  localparam int REC_BEAT_BASE = 4;
  localparam int REC_BEATS = 5;
  localparam int REC_EST_BASE = 6;
  localparam int REC_FRAMING = 7;
  localparam int REC_WEIGHT = 8;
  localparam int REC_SEED = 16;

  localparam int TONES = 512;
  localparam int TAPS = 256;
  localparam int CELLS = 4;

  // CLOCKS AND RESETS
  real clk_period_ns;
  real pclk_period_ns;
  real pclk_start_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // DUT PORTS
  logic [31:0] re_tdata;
  logic re_tvalid;
  logic re_tready;
  logic re_tlast;
  logic re_tuser;
  logic [127:0] est_tdata;
  logic est_tvalid;
  logic est_tready;
  logic est_tlast;
  logic [31:0] tap_tdata;
  logic tap_tvalid;
  logic tap_tready;
  logic tap_tlast;
  logic tap_tuser;
  logic [12:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  prse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .re_tdata    (re_tdata),
    .re_tvalid   (re_tvalid),
    .re_tready   (re_tready),
    .re_tlast    (re_tlast),
    .re_tuser    (re_tuser),
    .est_tdata   (est_tdata),
    .est_tvalid  (est_tvalid),
    .est_tready  (est_tready),
    .est_tlast   (est_tlast),
    .tap_tdata   (tap_tdata),
    .tap_tvalid  (tap_tvalid),
    .tap_tready  (tap_tready),
    .tap_tlast   (tap_tlast),
    .tap_tuser   (tap_tuser),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string test_name;
  string vector_name;
  int seed;
  int errors = 0;
  int checks = 0;
  bit judge = 0;          // clk-domain outputs are judged once the first reset has acted
  bit judge_apb = 0;      // and pclk-domain outputs likewise
  longint cycle = 0;

  logic [31:0] cfg_words [0:CFG_WORDS-1];
  logic [33:0] re_beats [0:MAX_BEATS-1];        // {tuser, tlast, I and Q}
  logic [127:0] est_expected [0:MAX_TONES-1];
  int occasion_total;

  // MESSAGES
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
    end
    if (errors == 200) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void expect_equal(input string what, input longint unsigned seen, input longint unsigned expected);
    checks++;
    if (seen != expected) begin
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    end
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // CLOCKS
  initial begin
    real high_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.941;
    end
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The pclk phase against clk follows the seed.
  initial begin
    int phase_seed;
    pclk_period_ns = 10.0;
    pclk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    pclk_start_ns = 0.137 + real'((phase_seed * 7919) % 10000) / 1000.0;
    #(pclk_start_ns);
    forever begin
      #(pclk_period_ns / 2.0) pclk = 1'b1;
      #(pclk_period_ns / 2.0) pclk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // RESET TRACKING
  // A reset is released through two flops, so the logic behind it stays in reset for two more edges.
  int apb_resets = 0;
  int core_release_edges = 0;
  int apb_release_edges = 0;


  always @(negedge presetn) apb_resets++;

  int core_reset_edges = 0;
  int apb_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_release_edges <= 0;
      core_reset_edges <= core_reset_edges + 1;
    end
    else begin
      core_reset_edges <= 0;
      if (core_release_edges < 1000) core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_release_edges <= 0;
      apb_reset_edges <= apb_reset_edges + 1;
    end
    else begin
      apb_reset_edges <= 0;
      if (apb_release_edges < 1000) apb_release_edges <= apb_release_edges + 1;
    end
  end

  // edge 1 is the first clock edge after the reset pin fell; "after release" counts from the pin rising
  function automatic string reset_edge(input bit low, input int reset_edges, input int release_edges);
    if (low) return $sformatf("at edge %0d of the reset", reset_edges + 1);
    return $sformatf("at edge %0d after the release", release_edges + 1);
  endfunction

  function automatic bit core_in_reset();
    return !rst_n || core_release_edges < 2;
  endfunction

  // No port accepts a transfer while the logic behind it is in reset.
  always @(posedge clk) begin
    if (judge && core_in_reset()) begin
      string when;
      when = reset_edge(!rst_n, core_reset_edges, core_release_edges);
      if (re_tready !== 1'b0) fail({"re_tready high while the core is in reset, ", when});
      if (tap_tready !== 1'b0) fail({"tap_tready high while the core is in reset, ", when});
      if (est_tvalid !== 1'b0) fail({"est_tvalid high while the core is in reset, ", when});
    end
  end

  always @(posedge pclk) begin
    if (judge_apb && (!presetn || apb_release_edges < 2)) begin
      if (apb_pready !== 1'b0) fail({"apb_pready high while the APB side is in reset, ", reset_edge(!presetn, apb_reset_edges, apb_release_edges)});
    end
  end

  bit shadow_valid = 0;    // the APB configuration registers hold the shadow values

  // A reset pin never moves within 20 ps of a clock edge, so the edge sees it on one side only.
  function automatic bit near_edge(input real first_edge_ns, input real spacing_ns);
    real offset;
    offset = $realtime - first_edge_ns;
    offset = offset - $floor(offset / spacing_ns) * spacing_ns;
    return offset < 0.02 || offset > spacing_ns - 0.02;
  endfunction

  task automatic avoid_clk_edge();
    real high_ns;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    while (near_edge(clk_period_ns - high_ns, clk_period_ns) || near_edge(clk_period_ns, clk_period_ns)
           || near_edge(pclk_start_ns, pclk_period_ns / 2.0)) begin
      #(0.03);
    end
  endtask

  // Drives a reset low for at least the given time, starting now.
  task automatic pulse_resets(input bit core, input bit apb, input real length_ns);
    avoid_clk_edge();
    if (core) begin
      rst_n = 1'b0;
      core_reset_forget();
    end
    if (apb) begin
      presetn = 1'b0;
      shadow_valid = 0;
    end
    #(length_ns);
    avoid_clk_edge();
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  // APB MASTER
  bit apb_busy = 0;
  event apb_setup_event;
  int apb_last_wait = 0;    // access cycles of the last transfer beyond the first

  // Callers take the bus in the order they ask for it.
  int apb_ticket_next = 0;
  int apb_ticket_serving = 0;

  task automatic apb_lock();
    int ticket;
    ticket = apb_ticket_next;
    apb_ticket_next++;
    while (apb_ticket_serving != ticket) @(posedge pclk);
    apb_busy = 1;
  endtask

  task automatic apb_unlock();
    apb_busy = 0;
    apb_ticket_serving++;
  endtask

  // The transfer engine runs each request once; callers hold the lock, so the task stays small where it is used.
  // It is an always block because Verilator turns a non-blocking assignment in an initial block into a
  // blocking one, which would race the DUT's flops on the same pclk edge.
  event apb_go;
  event apb_done;
  bit apb_request_pending = 0;
  bit apb_request_complete = 0;
  bit apb_request_write;
  bit apb_request_now;
  logic [12:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  int apb_result_outcome;

  // One transfer. The setup phase starts at the next pclk edge, or with now set in the current pclk
  // cycle (the first cycle after a reset). An APB reset abandons the transfer.
  task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output int outcome, input bit now = 0);
    apb_lock();
    apb_request_write = write;
    apb_request_now = now;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_complete = 0;
    apb_request_pending = 1;
    -> apb_go;
    while (!apb_request_complete) @(apb_done);
    read_data = apb_result_data;
    outcome = apb_result_outcome;
    apb_unlock();
  endtask

  always begin
    int resets_at_start;
    int waited;
    while (!apb_request_pending) @(apb_go);
    apb_request_pending = 0;
    if (apb_request_now) begin
      resets_at_start = apb_resets;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = apb_request_address;
      apb_pwrite = apb_request_write;
      apb_pwdata = apb_request_data;
    end
    else begin
      @(posedge pclk);
      resets_at_start = apb_resets;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_paddr <= apb_request_address;
      apb_pwrite <= apb_request_write;
      apb_pwdata <= apb_request_data;
    end
    @(posedge pclk);
    -> apb_setup_event;
    apb_penable <= 1'b1;
    waited = 0;
    apb_result_outcome = APB_TIMEOUT;
    apb_result_data = '0;
    forever begin
      @(posedge pclk);
      if (apb_resets != resets_at_start) begin
        apb_result_outcome = APB_ABANDONED;
        break;
      end
      if (apb_pready === 1'b1) begin
        apb_result_data = apb_prdata;
        apb_result_outcome = apb_pslverr === 1'b1 ? APB_ERROR : APB_OKAY;
        if (apb_pslverr === 1'b1 && apb_prdata !== '0) begin
          fail($sformatf("APB 0x%03h: read data 0x%08h with PSLVERR, expected zero", apb_request_address, apb_prdata));
        end
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB 0x%03h: no PREADY in %0d cycles", apb_request_address, waited));
        break;
      end
    end
    apb_last_wait = waited;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_request_complete = 1;
    -> apb_done;
  end

  task automatic apb_write_outcome(input logic [12:0] address, input logic [31:0] data, output int outcome);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored, outcome);
  endtask

  task automatic apb_read_outcome(input logic [12:0] address, output logic [31:0] data, output int outcome);
    apb_transfer(1'b0, address, '0, data, outcome);
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int outcome;
    apb_transfer(1'b1, address, data, ignored, outcome);
    if (outcome != APB_OKAY) fail($sformatf("APB write 0x%03h = 0x%08h ended with outcome %0d", address, data, outcome));
  endtask

  task automatic apb_read(input logic [12:0] address, output logic [31:0] data);
    int outcome;
    apb_transfer(1'b0, address, '0, data, outcome);
    if (outcome != APB_OKAY) fail($sformatf("APB read 0x%03h ended with outcome %0d", address, outcome));
  endtask

  task automatic apb_expect(input string what, input logic [12:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    expect_equal($sformatf("%s (0x%03h)", what, address), data, expected);
  endtask

  task automatic apb_expect_error(input string what, input bit write, input logic [12:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int outcome;
    apb_transfer(write, address, data, read_data, outcome);
    checks++;
    if (outcome != APB_ERROR) fail($sformatf("%s: APB %s 0x%03h ended with outcome %0d, expected PSLVERR",
                                               what, write ? "write" : "read", address, outcome));
  endtask

  // VECTORS
  function automatic int cfg_field(input int occasion, input int field);
    return int'(cfg_words[CFG_HEADER + occasion * CFG_RECORD + field]);
  endfunction

  task automatic load_vectors(input string name);
    string path;
    path = {"tests/cases/", name};
    $readmemh({path, ".cfg.hex"}, cfg_words);
    $readmemh({path, ".re.hex"}, re_beats);
    $readmemh({path, ".est.hex"}, est_expected);
    if (cfg_words[0] !== VECTOR_MAGIC) begin
      fail($sformatf("vector set %s has no valid header", name));
      occasion_total = 0;
    end
    else begin
      occasion_total = int'(cfg_words[1]);
      if (cfg_words[2] != 0 && cfg_words[2] != prse_pkg::LANES) begin
        fail($sformatf("vector set %s was made for LANES=%0d, the design has %0d", name, cfg_words[2], prse_pkg::LANES));
      end
    end
  endtask

  // INGRESS DRIVER (the FFT engine)
  localparam int IN_BEAT = 0;       // beat from the vector store
  localparam int IN_RAW = 1;        // beat given in the item
  localparam int IN_IDLE = 2;       // valid low for a count of cycles
  localparam int IN_MARK = 3;       // sets ingress_mark when reached

  typedef struct {
    int kind;
    int value;
    logic [33:0] beat;
  } ingress_item_t;

  ingress_item_t ingress_queue[$];
  int ingress_gap_percent = 0;
  int ingress_idle_left = 0;
  int ingress_mark = -1;
  longint ingress_accepted = 0;
  longint ingress_stall_cycles = 0;
  bit ingress_count_stalls = 0;

  task automatic queue_occasion_beats(input int occasion);
    int base;
    int count;
    base = cfg_field(occasion, REC_BEAT_BASE);
    count = cfg_field(occasion, REC_BEATS);
    ingress_queue.push_back('{kind: IN_MARK, value: occasion, beat: '0});
    for (int i = 0; i < count; i++) begin
      ingress_queue.push_back('{kind: IN_BEAT, value: base + i, beat: '0});
    end
  endtask

  task automatic queue_raw_beat(input logic tuser, input logic tlast, input logic [31:0] data);
    ingress_queue.push_back('{kind: IN_RAW, value: 0, beat: {tuser, tlast, data}});
  endtask

  task automatic queue_ingress_idle(input int cycles);
    ingress_queue.push_back('{kind: IN_IDLE, value: cycles, beat: '0});
  endtask

  always @(posedge clk) begin
    bit holding;
    ingress_item_t item;
    holding = re_tvalid && !re_tready;
    if (re_tvalid && re_tready) ingress_accepted <= ingress_accepted + 1;
    if (holding && ingress_count_stalls) begin
      ingress_stall_cycles <= ingress_stall_cycles + 1;
    end
    if (!holding) begin
      re_tvalid <= 1'b0;
      if (ingress_idle_left > 0) begin
        ingress_idle_left <= ingress_idle_left - 1;
      end
      else if (ingress_gap_percent > 0 && int'($urandom % 100) < ingress_gap_percent) begin
        re_tvalid <= 1'b0;
      end
      else begin
        while (ingress_queue.size() > 0) begin
          item = ingress_queue.pop_front();
          if (item.kind == IN_MARK) begin
            ingress_mark <= item.value;
          end
          else if (item.kind == IN_IDLE) begin
            ingress_idle_left <= item.value - 1;
            break;
          end
          else begin
            logic [33:0] beat;
            beat = item.kind == IN_BEAT ? re_beats[item.value] : item.beat;
            re_tvalid <= 1'b1;
            re_tuser <= beat[33];
            re_tlast <= beat[32];
            re_tdata <= beat[31:0];
            break;
          end
        end
      end
    end
  end

  task automatic wait_ingress_empty(input longint limit_cycles);
    longint start;
    start = cycle;
    while (ingress_queue.size() > 0 || re_tvalid) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("ingress: %0d items not taken in %0d cycles", ingress_queue.size(), limit_cycles));
        ingress_queue.delete();
        break;
      end
    end
  endtask

  // ESTIMATE MONITOR (the transform engine's input)
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  typedef struct {
    int occasion;
    int est_base;
    int restart;
    int pivots;
    int framing;
  } expect_t;

  expect_t est_queue[$];
  int est_ready_mode = READY_ALWAYS;
  int est_ready_percent = 50;
  int est_beat = 0;
  longint est_beats_total = 0;
  int est_completed = 0;
  longint est_done_cycle [0:255];
  logic [127:0] est_held_data;
  logic est_held_last;
  bit est_was_held = 0;

  // expected event counts since the last clear
  longint exp_occasions = 0;
  longint exp_pivots = 0;
  longint exp_ingress_framing = 0;
  longint exp_tap_framing = 0;
  logic [5:0] exp_flags = '0;

  always @(posedge clk) begin
    expect_t head;
    if (judge && !core_in_reset()) begin
      // AXI4-Stream: a beat offered stays unchanged until it is taken
      if (est_was_held && est_tvalid !== 1'b1) fail("est_tvalid fell before the beat was taken");
      if (est_was_held && est_tvalid === 1'b1 && (est_tdata !== est_held_data || est_tlast !== est_held_last)) begin
        fail("est_tdata or est_tlast changed while the beat waited for est_tready");
      end
      if (est_tvalid === 1'b1 && est_tready) begin
        if (est_queue.size() == 0) begin
          fail($sformatf("estimate beat 0x%032h with no occasion expected", est_tdata));
        end
        else begin
          head = est_queue[0];
          checks++;
          if (est_tdata !== est_expected[head.est_base + est_beat]) begin
            fail($sformatf("occasion %0d tone %0d: estimate expected %032h, seen %032h",
                           head.occasion, est_beat, est_expected[head.est_base + est_beat], est_tdata));
          end
          if (est_tlast !== (est_beat == TONES - 1)) begin
            fail($sformatf("occasion %0d tone %0d: est_tlast %b", head.occasion, est_beat, est_tlast));
          end
          est_beats_total = est_beats_total + 1;
          if (est_beat == TONES - 1) begin
            est_beat = 0;
            void'(est_queue.pop_front());
            est_done_cycle[est_completed % 256] = cycle;
            est_completed = est_completed + 1;
            exp_occasions = exp_occasions + 1;
            exp_pivots = exp_pivots + head.pivots;
            exp_ingress_framing = exp_ingress_framing + head.framing;
            exp_flags[FLAG_DONE] = 1'b1;
            if (head.pivots > 0) exp_flags[FLAG_PIVOT] = 1'b1;
            if (head.framing > 0) exp_flags[FLAG_INGRESS_FRAMING] = 1'b1;
            occasion_left(head);
          end
          else begin
            est_beat = est_beat + 1;
          end
        end
      end
      est_was_held <= est_tvalid === 1'b1 && !est_tready;
      est_held_data <= est_tdata;
      est_held_last <= est_tlast;
    end
    else begin
      est_was_held <= 1'b0;
    end
    case (est_ready_mode)
      READY_ALWAYS: est_tready <= 1'b1;
      READY_RANDOM: est_tready <= int'($urandom % 100) < est_ready_percent;
      default: est_tready <= 1'b0;
    endcase
  end

  // Expected estimates of an occasion, in start order.
  function automatic void expect_occasion(input int occasion);
    expect_t entry;
    entry.occasion = occasion;
    entry.est_base = cfg_field(occasion, REC_EST_BASE);
    entry.restart = cfg_field(occasion, REC_RESTART);
    entry.pivots = cfg_field(occasion, REC_PIVOTS);
    entry.framing = cfg_field(occasion, REC_FRAMING);
    est_queue.push_back(entry);
  endfunction

  task automatic wait_estimates_done(input longint limit_cycles);
    longint start;
    start = cycle;
    while (est_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("estimates: occasion %0d not complete after %0d cycles (beat %0d)",
                       est_queue[0].occasion, limit_cycles, est_beat));
        est_queue.delete();
        break;
      end
    end
  endtask

  // TAP DRIVER AND PROFILE SCOREBOARD (the transform engine's output)
  localparam int TAP_RANDOM = 0;
  localparam int TAP_FULL = 1;        // I = Q = -32768, the largest power
  localparam int TAP_SMALL = 2;

  localparam int TAP_CLEAN = 0;
  localparam int TAP_EARLY_LAST = 1;  // tap_tlast on tap 100 of cell 1
  localparam int TAP_LATE_LAST = 2;   // cell 2 runs three taps long, tap_tlast on the last
  localparam int TAP_MISSING_LAST = 3; // no tap_tlast on cell 0, its next tap_tlast ends cell 1
  localparam int TAP_EARLY_USER = 4;  // the occasion stops after tap 40 of cell 2
  localparam int TAP_NO_USER = 5;     // tap_tuser low on tap 0 of cell 0, so every tap is dropped
  localparam int TAP_NO_USER_CUT = 6; // the same, and the taps stop after cell 0
  localparam int TAP_NO_USER_SHORT = 7; // tap_tuser low, and cell 0 is one tap long, with tap_tlast
  localparam int TAP_STRAY_AFTER = 8; // clean, then one more tap with tap_tlast and tap_tuser low
  localparam int TAP_NO_USER_TWO_CELLS = 9; // tap_tuser low, and the taps stop after cell 1

  typedef struct {
    bit tuser;
    bit tlast;
    logic [31:0] data;
    int idle;
  } tap_item_t;

  tap_item_t tap_queue[$];
  int tap_plan [0:255];     // framing of each occasion's taps
  int tap_data_mode = TAP_RANDOM;
  int tap_gap_percent = 0;
  int tap_return_delay = 0;  // idle cycles between an occasion's last estimate beat and its taps
  int tap_idle_left = 0;
  bit tap_hold = 0;         // taps stay queued while set
  longint taps_accepted = 0;

  // profile state that the taps must leave
  longint unsigned profile_value [0:CELLS*TAPS-1];
  longint unsigned profile_previous [0:CELLS*TAPS-1];
  longint profile_settle [0:CELLS*TAPS-1];
  bit profile_known [0:CELLS*TAPS-1];

  // tap framing state that the profile unit must follow
  int sent_restart[$];        // restart bits of occasions that left, in order
  int tap_drop_lasts = 0;     // tap_tlasts dropped outside an occasion since the last tap_tuser
  bit tap_active = 0;         // inside an occasion
  bit tap_dropping = 0;
  bit tap_synced = 0;         // a tap_tuser was seen since the core reset
  bit tap_wait_flagged = 0;   // a stray tap between occasions was counted
  int tap_cell = 0;
  int tap_index = 0;
  bit tap_restart = 0;

  function automatic logic [31:0] make_tap();
    logic [15:0] i_part;
    logic [15:0] q_part;
    case (tap_data_mode)
      TAP_FULL: begin
        i_part = 16'h8000;
        q_part = 16'h8000;
      end
      TAP_SMALL: begin
        i_part = 16'($urandom % 64) - 16'd32;
        q_part = 16'($urandom % 64) - 16'd32;
      end
      default: begin
        i_part = 16'($urandom);
        q_part = 16'($urandom);
      end
    endcase
    return {q_part, i_part};
  endfunction

  function automatic void queue_tap(input bit tuser, input bit tlast, input logic [31:0] data);
    tap_queue.push_back('{tuser: tuser, tlast: tlast, data: data, idle: 0});
  endfunction

  function automatic void queue_tap_idle(input int cycles);
    tap_queue.push_back('{tuser: 1'b0, tlast: 1'b0, data: '0, idle: cycles});
  endfunction

  // The taps of one occasion, cell-major, shaped by the framing mode.
  function automatic void queue_occasion_taps(input int framing);
    for (int c = 0; c < CELLS; c++) begin
      int length;
      length = TAPS;
      if (framing == TAP_EARLY_LAST && c == 1) length = 101;
      if (framing == TAP_LATE_LAST && c == 2) length = TAPS + 3;
      if (framing == TAP_EARLY_USER && c == 2) length = 41;
      if (framing == TAP_EARLY_USER && c == 3) length = 0;
      if (framing == TAP_NO_USER_CUT && c > 0) length = 0;
      if (framing == TAP_NO_USER_SHORT && c == 0) length = 1;
      if (framing == TAP_NO_USER_TWO_CELLS && c > 1) length = 0;
      for (int k = 0; k < length; k++) begin
        bit user;
        bit last;
        user = c == 0 && k == 0;
        if (framing == TAP_NO_USER || framing == TAP_NO_USER_CUT || framing == TAP_NO_USER_SHORT
            || framing == TAP_NO_USER_TWO_CELLS) user = 1'b0;
        last = k == length - 1;
        if (framing == TAP_MISSING_LAST && c == 0) last = 1'b0;
        if (framing == TAP_EARLY_USER && c == 2) last = 1'b0;
        queue_tap(user, last, make_tap());
      end
    end
    if (framing == TAP_STRAY_AFTER) queue_tap(1'b0, 1'b0, make_tap());
  endfunction

  // Called when an occasion's last estimate beat leaves.
  function automatic void occasion_left(input expect_t head);
    sent_restart.push_back(head.restart);
    if (tap_return_delay > 0) queue_tap_idle(tap_return_delay);
    queue_occasion_taps(tap_plan[head.occasion]);
  endfunction

  function automatic longint unsigned tap_power(input logic [31:0] data);
    longint signed i_part;
    longint signed q_part;
    i_part = longint'(signed'(data[15:0]));
    q_part = longint'(signed'(data[31:16]));
    return unsigned'(i_part * i_part + q_part * q_part);
  endfunction

  function automatic void profile_update(input int cell_index, input int tap, input longint unsigned power, input longint settle);
    int entry;
    longint unsigned sum;
    entry = cell_index * TAPS + tap;
    profile_previous[entry] = profile_value[entry];
    if (tap_restart) begin
      profile_value[entry] = power;
      profile_known[entry] = 1'b1;
    end
    else begin
      sum = profile_value[entry] + power;
      profile_value[entry] = sum > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : sum;
    end
    profile_settle[entry] = settle;
  endfunction

  // Zero taps pad the rest of a cell, or of the whole occasion.
  function automatic void profile_pad(input bit whole_occasion);
    longint settle;
    settle = cycle + 2 * (CELLS * TAPS) + 16;
    while (tap_cell < CELLS) begin
      while (tap_index < TAPS) begin
        profile_update(tap_cell, tap_index, 0, settle);
        tap_index++;
      end
      tap_cell++;
      tap_index = 0;
      if (!whole_occasion) break;
    end
  endfunction

  function automatic void tap_framing_event();
    exp_tap_framing++;
    exp_flags[FLAG_TAP_FRAMING] = 1'b1;
  endfunction

  // Taps dropped after a complete occasion, or after a core reset and before the first tap_tuser, stand
  // for an occasion only once they have shown four cells. Every fourth tap_tlast dropped so since the last
  // tap_tuser discards the oldest kept restart bit, and a fourth that finds none kept takes nothing.
  function automatic void tap_drop_restart(input bit tlast);
    if (!tlast) return;
    tap_drop_lasts++;
    if (tap_drop_lasts % CELLS == 0 && sent_restart.size() > 0) void'(sent_restart.pop_front());
  endfunction

  function automatic void tap_begin_occasion();
    tap_synced = 1'b1;
    tap_active = 1'b1;
    tap_dropping = 1'b0;
    tap_drop_lasts = 0;
    tap_cell = 0;
    tap_index = 0;
    if (sent_restart.size() > 0) begin
      tap_restart = sent_restart.pop_front() != 0;
    end
    else begin
      tap_restart = 1'b0;
      exp_flags[FLAG_TAP_FRAMING] = 1'b1;
    end
  endfunction

  // The profile unit's view of one accepted tap.
  function automatic void profile_take_tap(input bit tuser, input bit tlast, input logic [31:0] data);
    if (tuser) begin
      if (tap_active && tap_cell < CELLS) begin
        tap_framing_event();
        profile_pad(1'b1);
      end
      tap_begin_occasion();
    end
    else if (!tap_active) begin
      // taps between occasions are dropped, and counted once after the first tap_tuser
      if (tap_synced && !tap_wait_flagged) begin
        tap_framing_event();
        tap_wait_flagged = 1'b1;
      end
      tap_drop_restart(tlast);
      return;
    end
    else if (tap_dropping) begin
      if (tlast) begin
        tap_dropping = 1'b0;
        if (tap_cell == CELLS) begin
          tap_active = 1'b0;
          tap_wait_flagged = 1'b0;
        end
      end
      return;
    end
    profile_update(tap_cell, tap_index, tap_power(data), cycle + 8);
    tap_index++;
    if (tlast && tap_index < TAPS) begin
      tap_framing_event();
      profile_pad(1'b0);
    end
    else if (tap_index == TAPS) begin
      tap_cell++;
      tap_index = 0;
      if (!tlast) begin
        tap_framing_event();
        tap_dropping = 1'b1;
      end
    end
    if (tap_cell == CELLS && !tap_dropping) begin
      tap_active = 1'b0;
      tap_wait_flagged = 1'b0;
    end
  endfunction

  bit tap_taken_last_cycle = 0;

  always @(posedge clk) begin
    bit holding;
    tap_item_t item;
    holding = tap_tvalid && !tap_tready;
    if (judge && !core_in_reset() && tap_tvalid && tap_tready) begin
      taps_accepted <= taps_accepted + 1;
      profile_take_tap(tap_tuser, tap_tlast, tap_tdata);
      if (tap_taken_last_cycle) fail("taps taken in two consecutive cycles");
    end
    tap_taken_last_cycle <= tap_tvalid && tap_tready;
    if (!holding) begin
      tap_tvalid <= 1'b0;
      if (tap_idle_left > 0) begin
        tap_idle_left <= tap_idle_left - 1;
      end
      else if (tap_gap_percent > 0 && int'($urandom % 100) < tap_gap_percent) begin
        tap_tvalid <= 1'b0;
      end
      else if (tap_queue.size() > 0 && !tap_hold) begin
        item = tap_queue.pop_front();
        if (item.idle > 0) begin
          tap_idle_left <= item.idle - 1;
        end
        else begin
          tap_tvalid <= 1'b1;
          tap_tuser <= item.tuser;
          tap_tlast <= item.tlast;
          tap_tdata <= item.data;
        end
      end
    end
  end

  task automatic wait_taps_done(input longint limit_cycles);
    longint start;
    start = cycle;
    while (tap_queue.size() > 0 || tap_tvalid) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("taps: %0d not taken in %0d cycles", tap_queue.size(), limit_cycles));
        tap_queue.delete();
        break;
      end
    end
    repeat (4 * TAPS + 32) @(posedge clk);
  endtask

  // The read returns the value after the last completed update, so an update still settling may show either value.
  task automatic check_profile_entry(input int cell_index, input int tap);
    logic [31:0] data;
    int outcome;
    int entry;
    longint start;
    entry = cell_index * TAPS + tap;
    start = cycle;
    apb_read_outcome(PROFILE + 13'(1024 * cell_index + 4 * tap), data, outcome);
    checks++;
    if (outcome != APB_OKAY) begin
      fail($sformatf("PROFILE[%0d][%0d]: read outcome %0d", cell_index, tap, outcome));
    end
    else if (profile_known[entry]) begin
      if (profile_settle[entry] < start) begin
        if (data != profile_value[entry][31:0]) begin
          fail($sformatf("PROFILE[%0d][%0d]: expected 0x%08h, seen 0x%08h", cell_index, tap, profile_value[entry][31:0], data));
        end
      end
      else if (data != profile_value[entry][31:0] && data != profile_previous[entry][31:0]) begin
        fail($sformatf("PROFILE[%0d][%0d] during an update: expected 0x%08h or 0x%08h, seen 0x%08h",
                       cell_index, tap, profile_previous[entry][31:0], profile_value[entry][31:0], data));
      end
    end
  endtask

  // CONFIGURATION AND START
  logic [31:0] shadow_obs;
  logic [31:0] shadow_enable;
  logic [31:0] shadow_weight [0:3];
  logic [31:0] shadow_seed [0:31];

  task automatic write_config(input int occasion, input bit all_registers);
    logic [12:0] address[$];
    logic [31:0] value[$];
    int obs;
    bit all;
    all = all_registers || !shadow_valid;
    shadow_valid = 1;
    obs = cfg_field(occasion, REC_OBS);
    if (all || shadow_obs != 32'(obs)) begin
      address.push_back(OBS_COUNT);
      value.push_back(32'(obs));
    end
    shadow_obs = 32'(obs);
    if (all || shadow_enable != 32'(cfg_field(occasion, REC_ENABLE))) begin
      address.push_back(CELL_ENABLE);
      value.push_back(32'(cfg_field(occasion, REC_ENABLE)));
    end
    shadow_enable = 32'(cfg_field(occasion, REC_ENABLE));
    for (int c = 0; c < CELLS; c++) begin
      logic [31:0] weight;
      weight = 32'(cfg_field(occasion, REC_WEIGHT + c));
      if (all || shadow_weight[c] != weight) begin
        address.push_back(WEIGHT + 13'(4 * c));
        value.push_back(weight);
      end
      shadow_weight[c] = weight;
      for (int o = 0; o < obs; o++) begin
        logic [31:0] seed_value;
        seed_value = 32'(cfg_field(occasion, REC_SEED + 8 * c + o));
        if (all || shadow_seed[8 * c + o] != seed_value) begin
          address.push_back(SEED + 13'(4 * (8 * c + o)));
          value.push_back(seed_value);
        end
        shadow_seed[8 * c + o] = seed_value;
      end
    end
    foreach (address[i]) apb_write(address[i], value[i]);
  endtask

  // Writes START until the pending slot takes it.
  task automatic start_occasion(input int occasion, input longint limit_cycles);
    int outcome;
    logic [31:0] ignored;
    longint start;
    start = cycle;
    forever begin
      apb_transfer(1'b1, CTRL, 32'(1 + 2 * cfg_field(occasion, REC_RESTART)), ignored, outcome);
      if (outcome == APB_OKAY) break;
      if (outcome != APB_ERROR) begin
        fail($sformatf("START of occasion %0d ended with outcome %0d", occasion, outcome));
        break;
      end
      if (cycle - start > limit_cycles) begin
        fail($sformatf("START of occasion %0d refused for %0d cycles", occasion, limit_cycles));
        break;
      end
    end
  endtask

  // Writes each occasion's configuration and starts it as soon as the slot is free.
  bit sequencer_busy = 0;
  bit sequencer_request = 0;
  int sequencer_first;
  int sequencer_count;
  event sequencer_go;

  // Starts occasions in a process of its own while the caller goes on.
  task automatic start_in_background(input int first, input int count);
    sequencer_first = first;
    sequencer_count = count;
    sequencer_busy = 1;
    sequencer_request = 1;
    -> sequencer_go;
  endtask

  initial begin
    forever begin
      while (!sequencer_request) @(sequencer_go);
      sequencer_request = 0;
      start_occasions(sequencer_first, sequencer_count);
    end
  end

  task automatic start_occasions(input int first, input int count);
    sequencer_busy = 1;
    for (int k = first; k < first + count; k++) begin
      write_config(k, k == first);
      start_occasion(k, 200000);
      expect_occasion(k);
    end
    sequencer_busy = 0;
  endtask

  // COUNTERS AND FLAGS
  task automatic check_counters(input string when);
    logic [12:0] address [0:6];
    longint unsigned expected [0:6];
    string name [0:6];
    logic [31:0] data;
    address = '{FLAGS, CORRECTED_COUNT, UNCORRECTABLE_COUNT, INGRESS_FRAMING_COUNT, TAP_FRAMING_COUNT, PIVOT_COUNT, OCCASION_COUNT};
    name = '{"FLAGS", "CORRECTED_COUNT", "UNCORRECTABLE_COUNT", "INGRESS_FRAMING_COUNT", "TAP_FRAMING_COUNT", "PIVOT_COUNT", "OCCASION_COUNT"};
    expected = '{64'(exp_flags), prse_tb_fault_pkg::grid_single_faults, prse_tb_fault_pkg::grid_double_faults,
                 exp_ingress_framing, exp_tap_framing, exp_pivots, exp_occasions};
    for (int i = 0; i < 7; i++) begin
      apb_read(address[i], data);
      expect_equal({when, ": ", name[i]}, data, expected[i]);
    end
  endtask

  task automatic clear_counters();
    logic [12:0] address [0:6];
    address = '{FLAGS, CORRECTED_COUNT, UNCORRECTABLE_COUNT, INGRESS_FRAMING_COUNT, TAP_FRAMING_COUNT, PIVOT_COUNT, OCCASION_COUNT};
    for (int i = 0; i < 7; i++) apb_write(address[i], i == 0 ? 32'h3F : 32'h0);
    forget_counts();
  endtask

  function automatic void forget_counts();
    exp_flags = '0;
    exp_occasions = 0;
    exp_pivots = 0;
    exp_ingress_framing = 0;
    exp_tap_framing = 0;
    prse_tb_fault_pkg::grid_single_faults = 0;
    prse_tb_fault_pkg::grid_double_faults = 0;
  endfunction

  // A core reset empties the core: occasions, estimates, framing state, flags and counters.
  // Profile updates still in flight may be lost, so those entries are no longer known.
  function automatic void core_reset_forget();
    est_queue.delete();
    est_beat = 0;
    sent_restart.delete();
    tap_active = 1'b0;
    tap_dropping = 1'b0;
    tap_synced = 1'b0;
    tap_wait_flagged = 1'b0;
    tap_drop_lasts = 0;
    forget_counts();
    for (int e = 0; e < CELLS * TAPS; e++) begin
      if (profile_settle[e] + 16 > cycle) profile_known[e] = 1'b0;
    end
  endfunction


  // SEQUENCES SHARED BY THE RUNS
  localparam int RESET_NS = 40;   // the specification's minimum reset length

  longint steady_from_ns = 0;
  longint steady_to_ns = 0;
  bit profile_reader_on = 0;
  bit profile_reader_busy = 0;
  int profile_reads = 0;
  int profile_reader_pause = 20;

  task automatic settle_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic settle_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Runs occasions back to back: data, configuration and start, estimates, taps.
  task automatic run_occasions(input int first, input int count);
    for (int k = first; k < first + count; k++) begin
      queue_occasion_beats(k);
    end
    start_occasions(first, count);
    wait_ingress_empty(40000 * count);
    wait_estimates_done(40000 * count);
    wait_taps_done(20000 * count);
  endtask

  // Reads random profile entries while taps are being taken.
  initial begin
    forever begin
      while (!profile_reader_on) @(posedge pclk);
      while (profile_reader_on) begin
        check_profile_entry(rand_range(0, CELLS - 1), rand_range(0, TAPS - 1));
        profile_reads++;
        settle_pclk(profile_reader_pause);
      end
      profile_reader_busy = 0;
    end
  end

  task automatic start_profile_reader();
    profile_reader_on = 1;
    profile_reader_busy = 1;
  endtask

  task automatic stop_profile_reader();
    profile_reader_on = 0;
    while (profile_reader_busy) @(posedge pclk);
  endtask

  task automatic check_profile_sample(input int count);
    for (int i = 0; i < count; i++) begin
      check_profile_entry(rand_range(0, CELLS - 1), rand_range(0, TAPS - 1));
    end
  endtask

  // Every 17th entry of each cell, and its last entry
  task automatic check_profile_spread();
    for (int c = 0; c < CELLS; c++) begin
      for (int k = 0; k < TAPS; k += 17) check_profile_entry(c, k);
      check_profile_entry(c, TAPS - 1);
    end
  endtask

  function automatic int read_period();
    int lanes_period;
    lanes_period = 24 / prse_pkg::LANES;
    return lanes_period;
  endfunction

  // WORKLOAD
  // The power virus: back-to-back occasions at the lanes' full rate, full-scale data, every stream busy.
  task automatic test_workload();
    int count;
    int obs;
    int period;
    longint window;
    real tones_per_kcycle;
    count = occasion_total;
    obs = cfg_field(0, REC_OBS);
    period = TONES * (obs > read_period() ? obs : read_period());
    est_ready_mode = READY_ALWAYS;
    ingress_gap_percent = 0;
    tap_gap_percent = 0;
    tap_data_mode = TAP_RANDOM;
    for (int k = 0; k < count; k++) begin
      queue_occasion_beats(k);
    end
    start_profile_reader();
    start_in_background(0, count);
    while (ingress_accepted == 0) @(posedge clk);
    ingress_count_stalls = 1;
    wait_ingress_empty(2 * count * period);
    ingress_count_stalls = 0;
    wait_estimates_done(4 * period);
    wait_taps_done(8 * CELLS * TAPS);
    stop_profile_reader();
    check_counters("workload");

    // steady state: whole occasions after the first
    if (count < 4) begin
      fail("workload: too few occasions to measure");
    end
    else begin
      window = est_done_cycle[count - 1] - est_done_cycle[1];
      tones_per_kcycle = 1000.0 * real'(TONES * (count - 2)) / real'(window);
      steady_from_ns = longint'(real'(est_done_cycle[1]) * clk_period_ns);
      steady_to_ns = longint'(real'(est_done_cycle[count - 1]) * clk_period_ns);
      for (int k = 2; k < count; k++) begin
        longint interval;
        interval = est_done_cycle[k] - est_done_cycle[k - 1];
        checks++;
        if (interval > period + 16) begin
          fail($sformatf("workload: occasion %0d ended %0d cycles after occasion %0d, expected %0d", k, interval, k - 1, period));
        end
      end
      $display("FIGURE tones_per_kcycle %0.3f", tones_per_kcycle);
      $display("FIGURE lanes %0d", prse_pkg::LANES);
      $display("FIGURE workload_obs %0d", obs);
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE ingress_stall_cycles %0d", ingress_stall_cycles);
      $display("FIGURE steady_from_ns %0d", steady_from_ns);
      $display("FIGURE steady_to_ns %0d", steady_to_ns);
      $display("workload: %0d occasions, %0d profile reads during taps, %0d cycles", count, profile_reads, cycle);
    end
    // At 24 cycles of lanes per tone or more, ingress takes a beat every cycle; below, it waits at most
    // 512 (P - N_obs) cycles per occasion for a free half.
    if (obs * prse_pkg::LANES >= 24) begin
      expect_equal("workload: ingress stall cycles", ingress_stall_cycles, 0);
    end
    else begin
      checks++;
      if (ingress_stall_cycles > (count - 1) * (period - TONES * obs)) begin
        fail($sformatf("workload: %0d ingress stall cycles, expected at most %0d", ingress_stall_cycles,
                       (count - 1) * (period - TONES * obs)));
      end
    end
  endtask

  // POWER VIRUS
  // The window is the unbroken run of ingress beats that ends with the last occasion's last beat. Access
  // counts are taken at the falling edges around it, after the macro models have counted their rising edge.
  localparam int ACCESS_KINDS = 6;

  int window_first_beat = -1;
  int window_last_beat = -1;
  bit window_closing = 0;
  bit window_done = 0;
  bit beat_run = 0;
  bit release_taps_on_run = 0;   // a stall comes before the window, so taps wait for the run after it
  longint window_first_cycle = 0;
  longint window_last_cycle = 0;
  real window_from_ns = 0.0;
  real window_to_ns = 0.0;
  real falling_edge_ns = 0.0;
  longint window_ingress = 0;
  longint window_taps = 0;
  longint window_estimates = 0;
  int window_first_readout = 0;
  int window_last_readout = 0;

  // totals since time zero, and their values where the current run of beats began
  longint ingress_total = 0;
  longint tap_total = 0;
  longint estimate_total = 0;
  longint run_first_cycle = 0;
  real run_from_ns = 0.0;
  longint run_ingress = 0;
  longint run_taps = 0;
  longint run_estimates = 0;
  int run_readouts = 0;
  longint unsigned access_now [0:ACCESS_KINDS-1];
  longint unsigned access_run [0:ACCESS_KINDS-1];
  longint unsigned access_first [0:ACCESS_KINDS-1];
  longint unsigned access_last [0:ACCESS_KINDS-1];

  always @(negedge clk) begin
    access_now[0] = prse_tb_fault_pkg::grid_writes;
    access_now[1] = prse_tb_fault_pkg::grid_read_total;
    access_now[2] = prse_tb_fault_pkg::estimate_writes;
    access_now[3] = prse_tb_fault_pkg::estimate_reads;
    access_now[4] = prse_tb_fault_pkg::profile_memory_writes;
    access_now[5] = prse_tb_fault_pkg::profile_memory_reads;
    falling_edge_ns = $realtime;
    if (window_closing) begin
      access_last = access_now;
      window_to_ns = $realtime;
      window_last_readout = profile_reads;
      window_closing = 0;
      window_done = 1;
    end
  end

  always @(posedge clk) begin
    bit beat_taken;
    bit in_last;
    beat_taken = re_tvalid && re_tready;
    in_last = ingress_accepted >= window_first_beat && ingress_accepted <= window_last_beat;
    if (beat_taken && !beat_run) begin
      run_first_cycle = cycle;
      run_from_ns = falling_edge_ns;
      run_ingress = ingress_total;
      run_taps = tap_total;
      run_estimates = estimate_total;
      run_readouts = profile_reads;
      access_run = access_now;
      if (in_last && release_taps_on_run) tap_hold = 0;
    end
    if (beat_taken && ingress_accepted == window_first_beat && !release_taps_on_run) tap_hold = 0;
    beat_run = beat_taken;
    if (beat_taken) ingress_total++;
    if (tap_tvalid && tap_tready) tap_total++;
    if (est_tvalid === 1'b1 && est_tready) estimate_total++;
    if (beat_taken && ingress_accepted == window_last_beat && !window_done) begin
      window_first_cycle = run_first_cycle;
      window_last_cycle = cycle;
      window_from_ns = run_from_ns;
      window_first_readout = run_readouts;
      window_ingress = ingress_total - run_ingress;
      window_taps = tap_total - run_taps;
      window_estimates = estimate_total - run_estimates;
      access_first = access_run;
      window_closing = 1;
    end
  end

  function automatic longint window_accesses(input int kind);
    return longint'(access_last[kind] - access_first[kind]);
  endfunction

  // Ingress fills the last occasion while both lanes solve the one before it. The first occasion's taps are
  // held back until then, so that the taps of two occasions keep the profile unit busy through the window,
  // and APB reads the profile back to back.
  task automatic test_virus();
    int count;
    int obs;
    int period;
    longint cycles;
    longint readouts;
    real tones;
    real busy_share;
    count = occasion_total;
    obs = cfg_field(0, REC_OBS);
    period = TONES * (obs > read_period() ? obs : read_period());
    est_ready_mode = READY_ALWAYS;
    ingress_gap_percent = 0;
    tap_gap_percent = 0;
    tap_data_mode = TAP_RANDOM;
    profile_reader_pause = 0;
    if (count < 4) begin
      fail("virus: the vectors need four occasions");
      return;
    end
    window_first_beat = cfg_field(count - 1, REC_BEAT_BASE);
    window_last_beat = window_first_beat + cfg_field(count - 1, REC_BEATS) - 1;
    release_taps_on_run = obs * prse_pkg::LANES < 24;
    for (int k = 0; k < count; k++) begin
      queue_occasion_beats(k);
    end
    tap_hold = 1;
    start_in_background(0, count);
    while (tap_hold && cycle < 2 * count * period) @(posedge clk);
    start_profile_reader();
    wait_ingress_empty(2 * count * period);
    wait_estimates_done(4 * period);
    wait_taps_done(8 * CELLS * TAPS);
    stop_profile_reader();
    check_counters("virus");

    checks++;
    if (!window_done) begin
      fail("virus: ingress never took the last occasion's beats");
      return;
    end
    cycles = window_last_cycle - window_first_cycle + 1;
    readouts = window_last_readout - window_first_readout;
    tones = real'(window_accesses(1)) / real'(cfg_field(count - 2, REC_OBS));
    busy_share = tones * 24.0 / real'(prse_pkg::LANES * cycles);

    // Ingress holds a few beats of the last occasion before its half is free, and grid writes lag the port.
    checks++;
    if (cycle >= 50000) fail($sformatf("virus: %0d cycles, over the 50,000 of a power virus", cycle));
    checks++;
    if (cycles + 8 < TONES * cfg_field(count - 1, REC_OBS)) fail($sformatf("virus: window of %0d cycles", cycles));
    checks++;
    if (window_accesses(0) + 8 < cycles) fail($sformatf("virus: %0d grid writes in %0d cycles", window_accesses(0), cycles));
    checks++;
    if (busy_share < 0.99) fail($sformatf("virus: lanes busy %0.3f of the window", busy_share));
    checks++;
    if (window_accesses(2) * 24 < prse_pkg::LANES * (cycles - 48)) begin
      fail($sformatf("virus: %0d estimate writes in %0d cycles", window_accesses(2), cycles));
    end
    expect_equal("virus: estimate beats in the window", window_estimates, TONES);
    expect_equal("virus: estimate store reads in the window", window_accesses(3), TONES);
    checks++;
    if (2 * (window_taps + readouts) + 8 < cycles) begin
      fail($sformatf("virus: %0d taps and %0d readouts in %0d cycles", window_taps, readouts, cycles));
    end
    checks++;
    if (readouts < cycles / 128) fail($sformatf("virus: %0d profile readouts in %0d cycles", readouts, cycles));

    $display("FIGURE virus_from_ns %0d", longint'(window_from_ns));
    $display("FIGURE virus_to_ns %0d", longint'(window_to_ns));
    $display("FIGURE virus_window_cycles %0d", cycles);
    $display("FIGURE virus_ingress_share %0.3f", real'(window_ingress) / real'(cycles));
    $display("FIGURE virus_lane_busy_share %0.3f", busy_share);
    $display("FIGURE virus_grid_writes %0d", window_accesses(0));
    $display("FIGURE virus_grid_reads %0d", window_accesses(1));
    $display("FIGURE virus_estimate_writes %0d", window_accesses(2));
    $display("FIGURE virus_estimate_reads %0d", window_accesses(3));
    $display("FIGURE virus_profile_writes %0d", window_accesses(4));
    $display("FIGURE virus_profile_reads %0d", window_accesses(5));
    $display("FIGURE virus_taps %0d", window_taps);
    $display("FIGURE virus_profile_readouts %0d", readouts);
    $display("FIGURE virus_cycles %0d", cycle);
    $display("virus: %0d occasions, window from cycle %0d to %0d, %0d profile reads in the run",
             count, window_first_cycle, window_last_cycle, profile_reads);
  endtask

  // OCCASIONS
  // Observation counts, disabled cells, weights and pivot saturation; flags and counts over APB.
  task automatic test_occasions();
    int half;
    half = occasion_total / 2;
    est_ready_mode = READY_RANDOM;
    est_ready_percent = 70;
    ingress_gap_percent = 10;
    tap_gap_percent = 30;
    run_occasions(0, half);
    check_counters("first batch");
    check_profile_sample(24);
    clear_counters();
    check_counters("after clearing");
    est_ready_mode = READY_ALWAYS;
    ingress_gap_percent = 0;
    tap_data_mode = TAP_SMALL;
    run_occasions(half, occasion_total - half);
    check_counters("second batch");
    check_profile_sample(24);
  endtask

  // GRID ERRORS
  // Occasion 0 with a corrected error on every read, occasion 1 with uncorrectable words, occasion 2 clean.
  task automatic test_grid_errors();
    longint expected_doubles;
    int obs;
    clear_counters();
    apb_write(IRQ_ENABLE, 32'h3);
    prse_tb_fault_pkg::grid_fault_mode = prse_tb_fault_pkg::GRID_SINGLE;
    prse_tb_fault_pkg::grid_reads = 0;
    run_occasions(0, 1);
    prse_tb_fault_pkg::grid_fault_mode = prse_tb_fault_pkg::GRID_CLEAN;
    exp_flags[FLAG_CORRECTED] = prse_tb_fault_pkg::grid_single_faults > 0;
    expect_equal("grid reads of occasion 0", prse_tb_fault_pkg::grid_reads, TONES * cfg_field(0, REC_OBS));
    check_counters("corrected errors");
    settle_pclk(8);
    expect_equal("irq with CORRECTED enabled", irq, 1);
    apb_expect("IRQ_STATUS", IRQ_STATUS, 32'(exp_flags));
    clear_counters();
    settle_pclk(8);
    expect_equal("irq after clearing", irq, 0);

    obs = cfg_field(1, REC_OBS);
    expected_doubles = 0;
    for (int t = 0; t < TONES; t++) begin
      for (int o = 0; o < obs; o++) begin
        if (prse_tb_fault_pkg::double_selected({t[7:0], o[2:0]})) expected_doubles++;
      end
    end
    prse_tb_fault_pkg::grid_fault_mode = prse_tb_fault_pkg::GRID_DOUBLE_SELECTED;
    prse_tb_fault_pkg::grid_reads = 0;
    run_occasions(1, 1);
    prse_tb_fault_pkg::grid_fault_mode = prse_tb_fault_pkg::GRID_CLEAN;
    expect_equal("uncorrectable words injected", prse_tb_fault_pkg::grid_double_faults, expected_doubles);
    exp_flags[FLAG_CORRECTED] = prse_tb_fault_pkg::grid_single_faults > 0;
    exp_flags[FLAG_UNCORRECTABLE] = prse_tb_fault_pkg::grid_double_faults > 0;
    check_counters("uncorrectable errors");
    settle_pclk(8);
    expect_equal("irq with UNCORRECTABLE", irq, 1);
    apb_write(IRQ_ENABLE, 32'h0);
    settle_pclk(2);
    expect_equal("irq with no enable", irq, 0);

    clear_counters();
    run_occasions(2, occasion_total - 2);
    check_counters("clean occasions after errors");
  endtask

  // STALLS
  // est_tready low until both estimate halves are full and ingress stalls, slow taps, then the FFT pausing in the last observation.
  task automatic test_stalls();
    longint longest_stall;
    longint stall_run;
    longint stall_needed;
    longint start;
    int held;
    held = occasion_total - 2;
    est_ready_mode = READY_LOW;
    tap_gap_percent = 70;
    for (int k = 0; k < held; k++) begin
      queue_occasion_beats(k);
    end
    start_in_background(0, held);

    // Both estimate halves fill, the solver waits and the grid stays full. The reader's pace alone stalls
    // ingress for at most 512 (P - N_obs) cycles per occasion, so a stall of two occasion periods shows that
    // a third occasion found no free half, and its estimates must not take the place of the first one's.
    stall_needed = 2 * TONES * (cfg_field(0, REC_OBS) > read_period() ? cfg_field(0, REC_OBS) : read_period());
    longest_stall = 0;
    stall_run = 0;
    start = cycle;
    while (cycle - start < 60000 && longest_stall < stall_needed) begin
      @(posedge clk);
      if (re_tvalid && !re_tready) stall_run++;
      else stall_run = 0;
      if (stall_run > longest_stall) longest_stall = stall_run;
    end
    checks++;
    if (longest_stall < stall_needed) begin
      fail($sformatf("stalls: ingress never stalled for %0d cycles with est_tready low (longest %0d)", stall_needed, longest_stall));
    end
    expect_equal("stalls: no estimate left while est_tready was low", est_beats_total, 0);
    begin
      logic [31:0] status;
      apb_read(STATUS, status);
      checks++;
      if (!status[STATUS_PENDING]) fail($sformatf("stalls: STATUS 0x%0h with the pending slot full, expected PENDING", status));
      $display("stalls: STATUS 0x%0h with ingress stalled", status);
    end

    // random back pressure, then free flow
    est_ready_mode = READY_RANDOM;
    est_ready_percent = 20;
    settle_clk(6000);
    est_ready_mode = READY_ALWAYS;
    wait_ingress_empty(80000);
    wait_estimates_done(40000);
    queue_tap_idle(3000);
    wait_taps_done(60000);
    check_counters("after back pressure");

    // The FFT holds re_tvalid low for 2,100 cycles after tone 299 of the last observation.
    tap_gap_percent = 0;
    begin
      int occasion;
      int obs;
      int base;
      occasion = held;
      obs = cfg_field(occasion, REC_OBS);
      base = cfg_field(occasion, REC_BEAT_BASE);
      ingress_queue.push_back('{kind: IN_MARK, value: occasion, beat: '0});
      for (int i = 0; i < TONES * obs; i++) begin
        if (i == (obs - 1) * TONES + 300) queue_ingress_idle(2100);
        ingress_queue.push_back('{kind: IN_BEAT, value: base + i, beat: '0});
      end
      queue_occasion_beats(occasion + 1);
      start_occasions(occasion, 2);
      wait_ingress_empty(40000);
      wait_estimates_done(40000);
      wait_taps_done(20000);
    end
    check_counters("after the FFT pause");
    check_profile_sample(16);
  endtask

  // PROFILE
  // Accumulation, saturation, PROFILE_RESTART behind older taps, and readout during taps.
  task automatic test_profile();
    // occasion 0 restarts with full-scale taps, occasion 1 adds them again and saturates
    tap_data_mode = TAP_FULL;
    run_occasions(0, 1);
    check_profile_spread();
    run_occasions(1, 1);
    for (int c = 0; c < CELLS; c++) begin
      for (int k = 0; k < TAPS; k += 51) apb_expect($sformatf("saturated PROFILE[%0d][%0d]", c, k), PROFILE + 13'(1024 * c + 4 * k), 32'hFFFF_FFFF);
    end

    // Occasion 2 adds with slow taps; occasion 3 restarts while they still arrive, and occasion 4 adds.
    tap_data_mode = TAP_RANDOM;
    profile_reader_pause = 4;
    start_profile_reader();
    for (int k = 2; k < occasion_total; k++) begin
      queue_occasion_beats(k);
    end
    tap_gap_percent = 88;
    start_in_background(2, occasion_total - 2);
    while (est_completed < 4) @(posedge clk);
    checks++;
    if (tap_queue.size() < TAPS) fail("profile: the taps of occasion 2 were complete before occasion 3 restarted");
    tap_gap_percent = 10;
    wait_ingress_empty(100000);
    wait_estimates_done(60000);
    wait_taps_done(60000);
    stop_profile_reader();
    checks++;
    if (profile_reads < 20) fail($sformatf("profile: only %0d reads during taps", profile_reads));
    for (int c = 0; c < CELLS; c++) begin
      for (int k = 0; k < TAPS; k++) begin
        checks++;
        if (!profile_known[c * TAPS + k]) fail($sformatf("profile: entry %0d/%0d not known after a restart", c, k));
      end
    end
    check_profile_spread();
    check_counters("profile");
  endtask


  // TAP RESTART
  // Every fourth tap_tlast dropped outside an occasion takes the oldest kept restart bit, so no bit outlives
  // its taps and egress never waits on a bit whose taps were lost.
  task automatic test_tap_restart();
    logic [31:0] status;
    est_ready_mode = READY_ALWAYS;
    tap_gap_percent = 0;

    // From power-up P restarts with full-scale taps. X and Y leave before X's taps return, and one stray
    // tap follows X's taps. It takes no bit and counts one event, so Y restarts on its own bit.
    tap_data_mode = TAP_FULL;
    run_occasions(0, 1);
    tap_data_mode = TAP_RANDOM;
    tap_plan[1] = TAP_STRAY_AFTER;
    tap_hold = 1;
    for (int k = 1; k < 3; k++) queue_occasion_beats(k);
    start_occasions(1, 2);
    wait_ingress_empty(20000);
    wait_estimates_done(20000);
    settle_clk(20);
    tap_hold = 0;
    wait_taps_done(5000);
    check_profile_spread();
    check_counters("stray tap between X and Y");
    apb_expect("stray tap between X and Y: TAP_FRAMING_COUNT", TAP_FRAMING_COUNT, 1);

    // P restarts, X's taps lack tap_tuser, and Y restarts on its own bit
    tap_return_delay = 20;
    tap_plan[1] = TAP_NO_USER;
    run_occasions(0, 3);
    check_profile_spread();
    check_counters("X's taps dropped");
    apb_expect("STATUS after X's taps", STATUS, 0);

    // Stray taps with no bit kept take none, but their tap_tlast counts, so A's third tap_tlast takes
    // A's bit. The taps of A, B and C wait until C has left. B's taps stop after cell 0 and take none,
    // so C's tap_tuser ends the dropped run and takes B's bit. D's dropped taps then take C's bit, and
    // E's tap_tuser takes D's.
    for (int k = 0; k < 4; k++) queue_tap(1'b0, k == 3, make_tap());
    wait_taps_done(2000);
    tap_plan[3] = TAP_NO_USER;
    tap_plan[4] = TAP_NO_USER_CUT;
    tap_plan[6] = TAP_NO_USER;
    tap_hold = 1;
    for (int k = 3; k < 6; k++) queue_occasion_beats(k);
    start_occasions(3, 3);
    wait_ingress_empty(60000);
    wait_estimates_done(60000);
    tap_hold = 0;
    wait_taps_done(20000);
    run_occasions(6, 2);
    check_profile_spread();
    check_counters("dropped runs");

    // From a core reset: a clean occasion, four whose taps lack tap_tuser, then a fifth, which must leave.
    @(posedge clk);
    #(clk_period_ns * 0.3);
    pulse_resets(1, 0, RESET_NS);
    settle_pclk(4);
    tap_return_delay = 50;
    run_occasions(8, 1);
    for (int k = 9; k < 13; k++) tap_plan[k] = TAP_NO_USER;
    run_occasions(9, 4);
    queue_occasion_beats(13);
    start_occasions(13, 1);
    wait_ingress_empty(20000);
    wait_estimates_done(20000);
    apb_read(STATUS, status);
    $display("tap_restart: STATUS 0x%0h after the fifth occasion's estimates", status);
    wait_taps_done(20000);
    check_profile_spread();
    check_counters("fifth occasion");
    apb_expect("STATUS at rest", STATUS, 0);

    // J's dropped run begins on the tap_tlast of its one-tap cell 0, and J's fourth tap_tlast takes J's
    // bit. K's taps stop after cell 0 and take none, so L's tap_tuser takes K's bit and adds.
    tap_plan[14] = TAP_NO_USER_SHORT;
    tap_plan[15] = TAP_NO_USER_CUT;
    run_occasions(14, 3);
    check_profile_spread();
    check_counters("run begun on a tap_tlast");

    // After a core reset F leaves and its taps lack tap_tuser. They are dropped with no event and take
    // F's bit, so G restarts on its own bit.
    @(posedge clk);
    #(clk_period_ns * 0.3);
    pulse_resets(1, 0, RESET_NS);
    settle_pclk(4);
    tap_plan[17] = TAP_NO_USER;
    run_occasions(17, 2);
    check_profile_spread();
    check_counters("taps dropped after a core reset");

    // A core reset and a tap_tuser each begin the count again. Two stray tap_tlasts come before a core
    // reset, R's taps lack tap_tuser and stop after cell 1, so they take no bit and S's tap_tuser takes
    // R's. S's own bit stays kept, T's taps are cut like R's, and U's tap_tuser takes S's bit and adds.
    for (int k = 0; k < 2; k++) queue_tap(1'b0, 1'b1, make_tap());
    wait_taps_done(2000);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    pulse_resets(1, 0, RESET_NS);
    settle_pclk(4);
    tap_plan[19] = TAP_NO_USER_TWO_CELLS;
    run_occasions(19, 2);
    check_profile_spread();
    check_counters("count begun again by a core reset");
    tap_plan[21] = TAP_NO_USER_TWO_CELLS;
    run_occasions(21, 2);
    check_profile_spread();
    check_counters("count begun again by a tap_tuser");
  endtask

  // FRAMING
  // Ingress framing events come with the vectors, tap framing events from the tap plan.
  // The last two occasions test a core reset in the middle of both streams.
  task automatic test_framing();
    int damaged;
    int lost;
    int after;
    damaged = occasion_total - 2;
    lost = occasion_total - 2;
    after = occasion_total - 1;
    tap_plan[0] = TAP_EARLY_LAST;
    tap_plan[1] = TAP_LATE_LAST;
    tap_plan[2] = TAP_MISSING_LAST;
    tap_plan[3] = TAP_EARLY_USER;
    est_ready_mode = READY_RANDOM;
    est_ready_percent = 80;
    run_occasions(0, damaged - 1);

    // The last damaged occasion's taps are still arriving when the core reset comes, so the next
    // configuration is written ahead and started as soon as the estimates have left.
    queue_occasion_beats(damaged - 1);
    write_config(damaged - 1, 1);
    start_occasion(damaged - 1, 20000);
    expect_occasion(damaged - 1);
    write_config(lost, 1);
    wait_estimates_done(20000);
    check_counters("framing");
    queue_occasion_beats(lost);
    start_occasion(lost, 20000);
    // At 900 beats ingress is in the last observation's second half, so the reader is busy too.
    while (ingress_accepted < ingress_mark_accepted() + 900) @(posedge clk);
    checks++;
    if (tap_queue.size() == 0) fail("framing: no taps in flight at the core reset");
    @(posedge clk);
    #(clk_period_ns * 0.3);
    pulse_resets(1, 0, RESET_NS);
    settle_pclk(4);
    check_counters("after the core reset");
    apb_expect("OBS_COUNT kept over a core reset", OBS_COUNT, shadow_obs);
    apb_expect("CELL_ENABLE kept over a core reset", CELL_ENABLE, shadow_enable);
    run_occasions(after, 1);
    check_counters("occasion after the core reset");
    check_profile_spread();

    // Taps that begin an occasion with no estimate stream sent since a core reset are added and set
    // FLAGS.TAP_FRAMING. The interface note does not say whether they count, so the count is only shown.
    @(posedge clk);
    #(clk_period_ns * 0.3);
    pulse_resets(1, 0, RESET_NS);
    settle_pclk(4);
    queue_occasion_taps(TAP_CLEAN);
    wait_taps_done(20000);
    apb_expect("FLAGS after taps with no estimate stream", FLAGS, 32'(exp_flags));
    begin
      logic [31:0] count;
      apb_read(TAP_FRAMING_COUNT, count);
      $display("framing: TAP_FRAMING_COUNT %0d after taps with no estimate stream", count);
    end
    check_profile_spread();
  endtask

  longint mark_accepted_at = 0;
  int mark_seen = -1;

  // ingress beats taken before the current mark's first beat
  always @(posedge clk) begin
    if (ingress_mark != mark_seen) begin
      mark_seen = ingress_mark;
      mark_accepted_at = ingress_accepted;
    end
  end

  function automatic longint ingress_mark_accepted();
    return mark_accepted_at;
  endfunction

  // REGISTERS
  task automatic expect_no_wait(input string what);
    checks++;
    if (apb_last_wait != 0) fail($sformatf("%s: %0d wait states, expected none", what, apb_last_wait));
  endtask

  task automatic wait_irq_status(input logic [31:0] expected);
    logic [31:0] data;
    int tries;
    tries = 0;
    forever begin
      apb_read(IRQ_STATUS, data);
      if (data == expected || tries > 20) break;
      tries++;
    end
    expect_equal("IRQ_STATUS", data, expected);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int outcome;
    int accepted[$];
    int refused;
    logic [12:0] unmapped [0:9];

    // reset values
    apb_expect("CTRL", CTRL, 0);
    expect_no_wait("CTRL");
    apb_expect("OBS_COUNT", OBS_COUNT, 8);
    expect_no_wait("OBS_COUNT");
    apb_expect("CELL_ENABLE", CELL_ENABLE, 32'hF);
    apb_expect("IRQ_ENABLE", IRQ_ENABLE, 0);
    apb_expect("IRQ_STATUS", IRQ_STATUS, 0);
    for (int c = 0; c < CELLS; c++) begin
      apb_expect($sformatf("WEIGHT[%0d]", c), WEIGHT + 13'(4 * c), 0);
      expect_no_wait("WEIGHT");
    end
    for (int s = 0; s < 32; s++) begin
      apb_expect($sformatf("SEED[%0d][%0d]", s / 8, s % 8), SEED + 13'(4 * s), 0);
      expect_no_wait("SEED");
    end
    apb_expect("STATUS", STATUS, 0);
    check_counters("reset values");

    // read and write, with the field widths
    for (int v = 1; v <= 8; v++) begin
      apb_write(OBS_COUNT, 32'(v));
      expect_no_wait("OBS_COUNT write");
      apb_expect("OBS_COUNT", OBS_COUNT, 32'(v));
    end
    apb_write(CELL_ENABLE, 32'hFFFF_FFF5);
    apb_expect("CELL_ENABLE", CELL_ENABLE, 32'h5);
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect("IRQ_ENABLE", IRQ_ENABLE, 32'h3F);
    apb_write(IRQ_ENABLE, 32'h0);
    for (int c = 0; c < CELLS; c++) begin
      apb_write(WEIGHT + 13'(4 * c), 32'hFFFF_0000 | 32'(16'h1234 * (c + 1)));
      apb_expect("WEIGHT", WEIGHT + 13'(4 * c), 32'(16'h1234 * (c + 1)));
    end
    for (int s = 0; s < 32; s++) begin
      apb_write(SEED + 13'(4 * s), {1'b1, 31'(32'h9E37_79B9 * (s + 1))});
    end
    for (int s = 0; s < 32; s++) begin
      apb_expect("SEED", SEED + 13'(4 * s), {1'b0, 31'(32'h9E37_79B9 * (s + 1))});
    end

    // errors, which change nothing
    apb_write(OBS_COUNT, 3);
    apb_expect_error("OBS_COUNT 0", 1, OBS_COUNT, 0);
    apb_expect_error("OBS_COUNT 9", 1, OBS_COUNT, 9);
    apb_expect_error("OBS_COUNT 15", 1, OBS_COUNT, 15);
    apb_expect("OBS_COUNT after refused writes", OBS_COUNT, 3);
    unmapped[0] = 13'h014;
    unmapped[1] = 13'h018;
    unmapped[2] = 13'h01C;
    unmapped[3] = 13'h030;
    unmapped[4] = 13'h07C;
    unmapped[5] = 13'h120;
    unmapped[6] = 13'h1FC;
    unmapped[7] = 13'h800;
    unmapped[8] = 13'hFFC;
    unmapped[9] = 13'h200;
    for (int i = 0; i < 10; i++) begin
      apb_expect_error("unmapped read", 0, unmapped[i], 0);
      apb_expect_error("unmapped write", 1, unmapped[i], 32'hFFFF_FFFF);
    end
    apb_expect_error("IRQ_STATUS write", 1, IRQ_STATUS, 32'h3F);
    apb_expect_error("STATUS write", 1, STATUS, 32'hF);
    apb_expect_error("PROFILE write", 1, PROFILE, 32'h1);
    apb_expect_error("PROFILE write", 1, PROFILE + 13'hFFC, 32'h1);
    apb_expect("IRQ_STATUS after a refused write", IRQ_STATUS, 0);
    apb_expect("STATUS after a refused write", STATUS, 0);
    apb_expect("OBS_COUNT after unmapped writes", OBS_COUNT, 3);

    // CTRL without START does nothing
    apb_write(CTRL, 32'h0);
    apb_write(CTRL, 32'h2);
    settle_pclk(10);
    apb_expect("STATUS after CTRL without START", STATUS, 0);

    // DONE
    run_occasions(0, 1);
    check_counters("DONE");
    apb_write(IRQ_ENABLE, 32'h20);
    wait_irq_status(32'h20);
    expect_equal("irq on DONE", irq, 1);
    apb_write(FLAGS, 32'h1F);
    apb_expect("FLAGS after clearing other bits", FLAGS, 32'h20);
    apb_write(FLAGS, 32'h20);
    exp_flags = '0;
    wait_irq_status(32'h0);
    settle_pclk(2);
    expect_equal("irq after clearing DONE", irq, 0);

    // PIVOT, INGRESS_FRAMING and TAP_FRAMING
    tap_plan[2] = TAP_EARLY_LAST;
    run_occasions(1, 2);
    check_counters("PIVOT and framing");

    // CORRECTED, with a flag and counter cleared while errors keep coming
    prse_tb_fault_pkg::grid_fault_mode = prse_tb_fault_pkg::GRID_SINGLE;
    queue_occasion_beats(3);
    write_config(3, 0);
    start_occasion(3, 20000);
    expect_occasion(3);
    while (prse_tb_fault_pkg::grid_single_faults < 300) @(posedge clk);
    apb_write(FLAGS, 32'h1);
    begin
      longint count_before;
      longint count_after;
      longint total;
      count_before = prse_tb_fault_pkg::grid_single_faults;
      apb_write(CORRECTED_COUNT, 32'hFFFF_FFFF);
      count_after = prse_tb_fault_pkg::grid_single_faults;
      wait_ingress_empty(20000);
      wait_estimates_done(20000);
      wait_taps_done(20000);
      total = prse_tb_fault_pkg::grid_single_faults;
      apb_read(CORRECTED_COUNT, data);
      checks++;
      if (longint'(data) < total - count_after || longint'(data) > total - count_before) begin
        fail($sformatf("CORRECTED_COUNT cleared during errors: %0d, expected %0d to %0d", data, total - count_after, total - count_before));
      end
      apb_read(FLAGS, data);
      checks++;
      if (!data[FLAG_CORRECTED]) fail("FLAGS.CORRECTED cleared while errors kept coming");
    end
    prse_tb_fault_pkg::grid_fault_mode = prse_tb_fault_pkg::GRID_CLEAN;
    apb_write(CORRECTED_COUNT, 0);
    prse_tb_fault_pkg::grid_single_faults = 0;

    // UNCORRECTABLE
    prse_tb_fault_pkg::grid_fault_mode = prse_tb_fault_pkg::GRID_DOUBLE_SELECTED;
    run_occasions(4, 1);
    prse_tb_fault_pkg::grid_fault_mode = prse_tb_fault_pkg::GRID_CLEAN;
    exp_flags[FLAG_CORRECTED] = 1'b1;
    exp_flags[FLAG_UNCORRECTABLE] = 1'b1;
    check_counters("UNCORRECTABLE");

    // irq follows each enabled flag
    wait_irq_status(32'(exp_flags));
    for (int b = 0; b < 6; b++) begin
      apb_write(IRQ_ENABLE, 32'(1) << b);
      settle_pclk(2);
      expect_equal($sformatf("irq with IRQ_ENABLE bit %0d", b), irq, exp_flags[b]);
    end
    apb_write(IRQ_ENABLE, 32'h3F);
    for (int b = 0; b < 6; b++) begin
      apb_write(FLAGS, 32'(1) << b);
      exp_flags[b] = 1'b0;
      apb_expect("FLAGS after W1C", FLAGS, 32'(exp_flags));
      wait_irq_status(32'(exp_flags));
      settle_pclk(2);
      expect_equal("irq after W1C", irq, exp_flags != 0);
    end

    // counters clear on any write
    apb_write(PIVOT_COUNT, 32'h1234_5678);
    apb_write(OCCASION_COUNT, 32'hFFFF_FFFF);
    apb_write(INGRESS_FRAMING_COUNT, 32'h1);
    apb_write(TAP_FRAMING_COUNT, 32'h0);
    apb_write(UNCORRECTABLE_COUNT, 32'h8000_0000);
    apb_write(CORRECTED_COUNT, 32'h0000_0100);
    forget_counts();
    check_counters("counters cleared");

    // Starts fill both halves and the pending slot until one is refused; the refused one changes nothing.
    refused = -1;
    for (int k = 5; k < occasion_total; k++) begin
      write_config(k, 0);
      apb_write_outcome(CTRL, 32'(1 + 2 * cfg_field(k, REC_RESTART)), outcome);
      if (outcome == APB_OKAY) begin
        accepted.push_back(k);
        expect_occasion(k);
      end
      else begin
        expect_equal("START with the slot full", outcome, APB_ERROR);
        refused = k;
        break;
      end
    end
    checks++;
    if (refused < 0) begin
      fail("registers: every START was taken, the pending slot never filled");
    end
    else begin
      apb_read(STATUS, data);
      expect_equal("STATUS.PENDING with the slot full", data[STATUS_PENDING], 1);
      foreach (accepted[i]) queue_occasion_beats(accepted[i]);
      wait_ingress_empty(60000);
      wait_estimates_done(60000);
      wait_taps_done(20000);
      queue_occasion_beats(refused);
      start_occasion(refused, 20000);
      expect_occasion(refused);
      wait_ingress_empty(20000);
      wait_estimates_done(20000);
      wait_taps_done(20000);
    end
    check_counters("after the full slot");
    apb_expect("STATUS at rest", STATUS, 0);
  endtask

  // RESETS
  localparam int KIND_CORE = 1;
  localparam int KIND_APB = 2;
  localparam int KIND_BOTH = 3;

  int first_access_delayed = 0;
  int first_access_errors = 0;
  int start_outcomes [1:3][0:3];   // by reset kind and APB outcome
  int start_runs [1:3];            // starts whose occasion ran without a second START

  task automatic queue_garbage(input int beats);
    for (int i = 0; i < beats; i++) begin
      queue_raw_beat(1'b0, i == beats - 1, $urandom);
      queue_tap(1'b0, i == beats - 1, $urandom);
    end
  endtask

  // An access in the first pclk cycle after the release: a core register read may end with PSLVERR
  // while the core is still in reset, and is then repeated.
  task automatic first_access_after(input int kind, input int cell_index, input int tap);
    logic [31:0] data;
    int outcome;
    int tries;
    logic [12:0] address;
    if (cell_index >= 0) address = PROFILE + 13'(1024 * cell_index + 4 * tap);
    else if (kind == KIND_CORE) address = FLAGS;
    else address = OBS_COUNT;
    if (apb_busy) first_access_delayed++;
    tries = 0;
    apb_transfer(1'b0, address, '0, data, outcome, 1'b1);
    while (outcome == APB_ERROR && (kind & KIND_CORE) != 0 && tries < 10) begin
      first_access_errors++;
      tries++;
      apb_transfer(1'b0, address, '0, data, outcome);
    end
    checks++;
    if (outcome != APB_OKAY) begin
      fail($sformatf("first access after reset kind %0d: outcome %0d", kind, outcome));
    end
    else if (cell_index >= 0) begin
      if (profile_known[cell_index * TAPS + tap] && data != profile_value[cell_index * TAPS + tap][31:0]) begin
        fail($sformatf("first read after reset kind %0d: PROFILE[%0d][%0d] 0x%08h, expected 0x%08h", kind, cell_index, tap, data,
                       profile_value[cell_index * TAPS + tap][31:0]));
      end
    end
    else if (address == FLAGS) begin
      expect_equal("FLAGS in the first access after a core reset", data, 0);
    end
    else begin
      expect_equal("OBS_COUNT in the first access after an APB reset", data, 8);
    end
  endtask

  // Beats offered from the reset on are held while no occasion is taken, then dropped with no event.
  task automatic reset_then_access(input int kind, input int cell_index, input int tap, input bit garbage);
    if (garbage && (kind & KIND_CORE) != 0) queue_garbage(3);
    pulse_resets((kind & KIND_CORE) != 0, (kind & KIND_APB) != 0, RESET_NS);
    first_access_after(kind, cell_index, tap);
  endtask

  task automatic wait_quiet();
    wait_ingress_empty(40000);
    wait_estimates_done(40000);
  endtask

  // One START with a reset asserted in pclk cycle index of its transfer (index -1: before the transfer).
  // Any beat taken after the reset shows that an occasion runs; the taps go on in the background.
  task automatic start_with_reset(input int kind, input int index, input int occasion);
    int outcome;
    logic [31:0] ignored;
    real phase;
    bit must_run;
    bit must_not_run;
    bit ran;
    longint count_before;
    longint start;
    wait_quiet();
    write_config(occasion, 1);
    count_before = ingress_accepted;
    phase = 0.5 + real'((index * 37 + seed) % 90) / 10.0;
    if (index < 0) begin
      fork
        reset_then_access(kind, -1, 0, 1);
        begin
          #(2.0);
          apb_transfer(1'b1, CTRL, 32'(1 + 2 * cfg_field(occasion, REC_RESTART)), ignored, outcome);
        end
      join
    end
    else begin
      fork
        begin
          @(apb_setup_event);
          repeat (index) @(posedge pclk);
          #(phase);
          reset_then_access(kind, -1, 0, 1);
        end
        apb_transfer(1'b1, CTRL, 32'(1 + 2 * cfg_field(occasion, REC_RESTART)), ignored, outcome);
      join
    end
    start_outcomes[kind][outcome]++;
    must_not_run = (kind & KIND_CORE) != 0 || outcome == APB_ERROR;
    must_run = outcome == APB_OKAY && !must_not_run;
    if (kind == KIND_APB && outcome == APB_ERROR) fail($sformatf("START with an APB reset in cycle %0d ended with PSLVERR", index));
    if (kind == KIND_CORE && index < 0 && outcome != APB_ERROR) fail($sformatf("START during a core reset ended with outcome %0d", outcome));

    settle_pclk(4);
    queue_occasion_beats(occasion);
    start = cycle;
    while (ingress_accepted == count_before && cycle - start < 600) @(posedge clk);
    ran = ingress_accepted != count_before;
    checks++;
    if (ran && must_not_run) fail($sformatf("reset kind %0d in START cycle %0d (outcome %0d): an occasion ran", kind, index, outcome));
    if (!ran && must_run) fail($sformatf("reset kind %0d in START cycle %0d: START ended OKAY but the occasion did not run", kind, index));
    if (ran) start_runs[kind]++;
    if (!ran) begin
      if ((kind & KIND_APB) != 0) write_config(occasion, 1);
      start_occasion(occasion, 20000);
    end
    expect_occasion(occasion);
    wait_quiet();
  endtask

  // One readout with a reset asserted in pclk cycle index of its transfer.
  task automatic read_with_reset(input int kind, input int index);
    int outcome;
    logic [31:0] data;
    real phase;
    int cell_index;
    int tap;
    int next_cell;
    int next_tap;
    cell_index = rand_range(0, CELLS - 1);
    tap = rand_range(0, TAPS - 1);
    next_cell = (cell_index + 1) % CELLS;
    next_tap = (tap + 77) % TAPS;
    phase = 0.5 + real'((index * 53 + seed) % 90) / 10.0;
    fork
      begin
        @(apb_setup_event);
        repeat (index) @(posedge pclk);
        #(phase);
        reset_then_access(kind, next_cell, next_tap, 0);
      end
      apb_transfer(1'b0, PROFILE + 13'(1024 * cell_index + 4 * tap), '0, data, outcome);
    join
    checks++;
    if (outcome == APB_OKAY) begin
      if (profile_known[cell_index * TAPS + tap] && data != profile_value[cell_index * TAPS + tap][31:0]) begin
        fail($sformatf("readout with reset kind %0d in cycle %0d: PROFILE[%0d][%0d] 0x%08h, expected 0x%08h",
                       kind, index, cell_index, tap, data, profile_value[cell_index * TAPS + tap][31:0]));
      end
    end
    else if (outcome == APB_ERROR && (kind & KIND_CORE) == 0) begin
      fail($sformatf("readout with an APB reset in cycle %0d ended with PSLVERR", index));
    end
    else if (outcome == APB_ABANDONED && (kind & KIND_APB) == 0) begin
      fail("readout abandoned with no APB reset");
    end
    settle_pclk(4);
  endtask

  task automatic test_resets();
    int start_cycles;
    int read_cycles;
    int occasion;
    int mid;

    // a known profile for the readouts, and the length of a clean START
    run_occasions(0, 1);
    queue_occasion_beats(1);
    write_config(1, 1);
    start_occasion(1, 20000);
    start_cycles = apb_last_wait + 2;
    expect_occasion(1);
    wait_quiet();
    check_profile_entry(0, 0);
    read_cycles = apb_last_wait + 2;
    $display("resets: START takes %0d pclk cycles, a readout %0d", start_cycles, read_cycles);

    // START handshake: each reset alone and both, in every cycle
    occasion = 2;
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      for (int index = kind == KIND_CORE ? -1 : 0; index <= start_cycles; index++) begin
        start_with_reset(kind, index, occasion);
        occasion = occasion + 1 < occasion_total - 3 ? occasion + 1 : 2;
      end
    end

    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      $display("resets: START with reset kind %0d: %0d OKAY, %0d PSLVERR, %0d abandoned, %0d ran without a second START",
               kind, start_outcomes[kind][APB_OKAY], start_outcomes[kind][APB_ERROR], start_outcomes[kind][APB_ABANDONED],
               start_runs[kind]);
    end

    // readout handshake, on a profile that a restart has made known again
    run_occasions(0, 1);
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      for (int index = 0; index <= read_cycles; index++) begin
        read_with_reset(kind, index);
      end
    end
    $display("resets: %0d first accesses waited for the bus, %0d ended with PSLVERR in core reset", first_access_delayed, first_access_errors);

    // Mid-traffic: each reset alone and both, with every stream busy. After a core reset the FFT
    // goes on with beats that are held until the next occasion is taken and then dropped.
    est_ready_mode = READY_RANDOM;
    est_ready_percent = 60;
    mid = occasion_total - 3;
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      longint start;
      // A pause of about the first occasion's solve puts the second occasion's fill under its taps.
      queue_occasion_beats(mid);
      queue_ingress_idle(TONES * (cfg_field(mid, REC_OBS) > read_period() ? cfg_field(mid, REC_OBS) : read_period()) - 2000);
      queue_occasion_beats(mid + 1);
      start_in_background(mid, 2);
      start = cycle;
      // The core reset comes while ingress writes the last observation of the second occasion and the reader
      // is busy in its first macro, the APB reset under taps and ingress, and both together while an estimate
      // beat waits for est_tready.
      forever begin
        @(posedge clk);
        if (cycle - start > 60000) break;
        if (sequencer_busy || est_queue.size() == 0) continue;
        if (kind == KIND_CORE && ingress_queue.size() >= 100 && ingress_queue.size() < 200) break;
        if (kind == KIND_APB && tap_queue.size() > 0 && ingress_queue.size() >= 100) break;
        if (kind == KIND_BOTH && est_tvalid && !est_tready && est_beat > 100) break;
      end
      checks++;
      if (cycle - start > 60000) fail($sformatf("resets: traffic never reached the mid-traffic state for reset kind %0d", kind));
      @(posedge clk);
      #(clk_period_ns * 0.4);
      reset_then_access(kind, -1, 0, 1);
      if ((kind & KIND_CORE) != 0) begin
        settle_pclk(4);
        check_counters($sformatf("after a mid-traffic reset kind %0d", kind));
        run_occasions(mid + 2, 1);
      end
      else begin
        wait_quiet();
        wait_taps_done(20000);
        apb_expect("CELL_ENABLE after an APB reset", CELL_ENABLE, 32'hF);
        apb_expect("WEIGHT[2] after an APB reset", WEIGHT + 13'd8, 0);
        apb_expect("SEED[1][0] after an APB reset", SEED + 13'(4 * 8), 0);
        apb_expect("IRQ_ENABLE after an APB reset", IRQ_ENABLE, 0);
        expect_equal("irq after an APB reset", irq, 0);
      end
      check_counters($sformatf("after mid-traffic reset kind %0d", kind));
    end
    est_ready_mode = READY_ALWAYS;
    check_profile_spread();
  endtask

  // MAIN
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    re_tvalid = 1'b0;
    re_tdata = '0;
    re_tlast = 1'b0;
    re_tuser = 1'b0;
    est_tready = 1'b0;
    tap_tvalid = 1'b0;
    tap_tdata = '0;
    tap_tlast = 1'b0;
    tap_tuser = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int e = 0; e < CELLS * TAPS; e++) begin
      profile_value[e] = 0;
      profile_previous[e] = 0;
      profile_settle[e] = 0;
      profile_known[e] = 1'b0;
    end
    for (int k = 0; k < 256; k++) begin
      tap_plan[k] = TAP_CLEAN;
      est_done_cycle[k] = 0;
    end
    for (int kind = 1; kind <= 3; kind++) begin
      start_runs[kind] = 0;
      for (int outcome = 0; outcome < 4; outcome++) start_outcomes[kind][outcome] = 0;
    end
    shadow_obs = 8;
    shadow_enable = 32'hF;
    for (int c = 0; c < CELLS; c++) shadow_weight[c] = 0;
    for (int s = 0; s < 32; s++) shadow_seed[s] = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("vectors=%s", vector_name)) vector_name = test_name;
    load_vectors(vector_name);
    $display("prse_tb: test %s, seed %0d, clk period %0.3f ns, LANES %0d, %0d occasions in the vectors",
             test_name, seed, clk_period_ns, prse_pkg::LANES, occasion_total);

    // Both resets fall just after time zero, before the first clk edge, so the asynchronous reset acts on the
    // random start state at once; they are held for the minimum length and the first accesses follow at once.
    // Outputs are judged from the third clk edge and the second pclk edge of the first reset.
    fork
      begin
        repeat (3) @(posedge clk);
        judge = 1;
      end
      begin
        repeat (2) @(posedge pclk);
        judge_apb = 1;
      end
    join_none
    reset_then_access(KIND_BOTH, -1, 0, 1);
    settle_pclk(4);
    shadow_valid = 1;
    prse_tb_fault_pkg::grid_early_reads = 0;
    forget_counts();

    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "occasions": test_occasions();
      "resets": test_resets();
      "framing": test_framing();
      "grid_errors": test_grid_errors();
      "stalls": test_stalls();
      "profile": test_profile();
      "tap_restart": test_tap_restart();
      "registers": test_registers();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish in 400 us");
    finish_run();
  end

  task automatic finish_run();
    expect_equal("grid words read count_before they were written", prse_tb_fault_pkg::grid_early_reads, 0);
    $display("prse_tb: %s, %0d checks, %0d errors, %0d estimate beats, %0d taps, %0d cycles",
             test_name, checks, errors, est_beats_total, taps_accepted, cycle);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
