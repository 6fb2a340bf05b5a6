// Unit bench of dispatch, the lanes and collect against the lane model's vectors.
module prse_lane_tb;
  import prse_pkg::*;

  localparam int LATENCY = 54;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.47ns clk = ~clk;

  // DUT
  logic                        tone_valid;
  logic [8:0]                  tone_index;
  logic                        tone_last;
  occasion_cfg_t               tone_cfg;
  logic [5:0][1:0][5:0]        tone_gram;
  logic [3:0][1:0][20:0]       tone_mf;

  logic [LANES-1:0]            lane_load;
  logic [8:0]                  load_index;
  logic                        load_last;
  logic                        load_pivot;
  logic [17:0]                 load_r0_mantissa;
  logic [4:0]                  load_r0_exponent;
  logic [1:0][17:0]            load_u10;
  logic [1:0][17:0]            load_u20;
  logic [1:0][17:0]            load_u30;
  logic [1:0][17:0]            load_w0;
  logic [26:0]                 load_d1;
  logic [1:0][17:0]            load_u21;
  logic [1:0][17:0]            load_u31;
  logic [1:0][17:0]            load_c32;
  logic [26:0]                 load_d2;
  logic [26:0]                 load_d3;
  logic [1:0][17:0]            load_w1;
  logic [1:0][17:0]            load_z2;
  logic [1:0][17:0]            load_z3;

  logic [LANES-1:0]                  result_valid;
  logic [LANES-1:0][8:0]             result_index;
  logic [LANES-1:0]                  result_last;
  logic [LANES-1:0]                  result_pivot;
  logic [LANES-1:0][3:0][1:0][18:0]  result_q;

  logic                        store_write;
  logic [8:0]                  store_tone;
  logic [127:0]                store_data;
  logic                        store_last;
  logic                        pivot_event;

  prse_dispatch u_dispatch (.*);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    prse_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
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

  prse_collect u_collect (.*);

  // EXPECTED RESULTS
  longint      now = 0;
  longint      due [$];
  logic [8:0]  expect_tone [$];
  logic        expect_last [$];
  logic        expect_pivot [$];
  logic [127:0] expect_data [$];
  int          errors = 0;
  int          checked = 0;
  int          pivots = 0;

  always @(posedge clk) begin
    now <= now + 1;
    if (rst_n && store_write) begin
      if (due.size() == 0) begin
        $error("store_write with no tone outstanding");
        errors++;
      end else begin
        if (now != due[0]) begin
          $error("tone %0d written at cycle %0d, expected %0d", expect_tone[0], now, due[0]);
          errors++;
        end
        if (store_tone != expect_tone[0] || store_last != expect_last[0] || pivot_event != expect_pivot[0]
            || store_data != expect_data[0]) begin
          if (errors < 10) begin
            $display("MISMATCH tone %0d: data %h expected %h, pivot %b/%b, last %b/%b", expect_tone[0],
                     store_data, expect_data[0], pivot_event, expect_pivot[0], store_last, expect_last[0]);
          end
          errors++;
        end
        pivots += int'(pivot_event);
        checked++;
        void'(due.pop_front());
        void'(expect_tone.pop_front());
        void'(expect_last.pop_front());
        void'(expect_pivot.pop_front());
        void'(expect_data.pop_front());
      end
    end else if (rst_n && pivot_event) begin
      $error("pivot_event without store_write");
      errors++;
    end
    if (due.size() != 0 && now > due[0]) begin
      $error("tone %0d not written", expect_tone[0]);
      errors++;
      void'(due.pop_front());
      void'(expect_tone.pop_front());
      void'(expect_last.pop_front());
      void'(expect_pivot.pop_front());
      void'(expect_data.pop_front());
    end
  end

  // STIMULUS
  initial begin
    string  path;
    int     file;
    int     gap;
    int     obs;
    int     enable;
    int     weight [4];
    int     gram [12];
    int     mf [8];
    int     index;
    int     last;
    int     pivot;
    logic [127:0] word;
    int     tones = 0;

    tone_valid = 1'b0;
    tone_index = '0;
    tone_last = 1'b0;
    tone_cfg = '0;
    tone_gram = '0;
    tone_mf = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    while ($fscanf(file, "%d %d %d %d %d %d %d", gap, obs, enable, weight[0], weight[1], weight[2], weight[3]) == 7) begin
      for (int i = 0; i < 12; i++) begin
        void'($fscanf(file, "%d", gram[i]));
      end
      for (int i = 0; i < 8; i++) begin
        void'($fscanf(file, "%d", mf[i]));
      end
      void'($fscanf(file, "%d %d %d %h", index, last, pivot, word));
      repeat (gap - 1) @(posedge clk);
      tone_valid <= 1'b1;
      tone_index <= 9'(index);
      tone_last <= last[0];
      tone_cfg.profile_restart <= 1'b0;
      tone_cfg.obs_count <= 4'(obs);
      tone_cfg.cell_enable <= 4'(enable);
      for (int c = 0; c < 4; c++) begin
        tone_cfg.weight[c] <= 16'(weight[c]);
      end
      for (int k = 0; k < 6; k++) begin
        tone_gram[k][0] <= 6'(gram[2*k]);
        tone_gram[k][1] <= 6'(gram[2*k+1]);
      end
      for (int c = 0; c < 4; c++) begin
        tone_mf[c][0] <= 21'(mf[2*c]);
        tone_mf[c][1] <= 21'(mf[2*c+1]);
      end
      due.push_back(now + LATENCY);
      expect_tone.push_back(9'(index));
      expect_last.push_back(last[0]);
      expect_pivot.push_back(pivot[0]);
      expect_data.push_back(word);
      tones++;
      @(posedge clk);
      tone_valid <= 1'b0;
    end
    $fclose(file);
    repeat (LATENCY + 10) @(posedge clk);
    $display("FIGURE lane_latency_cycles %0d", LATENCY);
    $display("%0d tones sent, %0d checked, %0d with pivot_event, %0d errors", tones, checked, pivots, errors);
    if (errors == 0 && checked == tones && due.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
