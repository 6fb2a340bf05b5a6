// Holds both resets with the clocks running and checks that no control output is unknown.
`timescale 1ns/1ps
module four_state_tb;

  localparam realtime CLK_HALF = 0.4705;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_PHASE = 3.3;
  localparam realtime RESET_LENGTH = 40.0;   // four pclk cycles
  localparam realtime RESET_SETTLE = 20.0;   // two pclk edges into the reset
  localparam int CHECK_CYCLES = 400;         // pclk cycles after release

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // DESIGN
  logic [31:0]  re_tdata;
  logic         re_tvalid;
  logic         re_tready;
  logic         re_tlast;
  logic         re_tuser;
  logic [127:0] est_tdata;
  logic         est_tvalid;
  logic         est_tready;
  logic         est_tlast;
  logic [31:0]  tap_tdata;
  logic         tap_tvalid;
  logic         tap_tready;
  logic         tap_tlast;
  logic         tap_tuser;
  logic [12:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  prse dut (.*);

  // INPUTS
  // With +data=x every data and sideband input is unknown and only the valid and
  // enable inputs are driven, low.
  bit unknown_data;

  initial begin
    unknown_data = $test$plusargs("data=x");
    re_tvalid = 1'b0;
    tap_tvalid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (unknown_data) begin
      re_tdata = 'x;
      re_tlast = 1'bx;
      re_tuser = 1'bx;
      tap_tdata = 'x;
      tap_tlast = 1'bx;
      tap_tuser = 1'bx;
      apb_paddr = 'x;
      apb_pwrite = 1'bx;
      apb_pwdata = 'x;
      scan_in = 'x;
      est_tready = 1'b0;
    end
    else begin
      re_tdata = 32'h1234_5678;
      re_tlast = 1'b0;
      re_tuser = 1'b0;
      tap_tdata = 32'h0badcafe;
      tap_tlast = 1'b0;
      tap_tuser = 1'b0;
      apb_paddr = '0;
      apb_pwrite = 1'b0;
      apb_pwdata = '0;
      scan_in = '0;
      est_tready = 1'b1;
    end
  end

  // CHECKS
  localparam int CONTROLS = 23;

  function automatic string control_name(input int index);
    case (index)
      0: return "re_tready";
      1: return "est_tvalid";
      2: return "est_tlast";
      3: return "tap_tready";
      4: return "apb_pready";
      5: return "apb_pslverr";
      6: return "irq";
      default: return $sformatf("scan_out[%0d]", index - 7);
    endcase
  endfunction

  logic [CONTROLS-1:0] controls;
  assign controls = {scan_out, irq, apb_pslverr, apb_pready, tap_tready, est_tlast, est_tvalid, re_tready};

  string phase = "start";
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples [CONTROLS];
  int data_unknown_qualified = 0;
  int est_data_unknown_idle = 0;
  int apb_data_unknown_idle = 0;
  int reported = 0;

  task automatic sample();
    if (!checking) begin
      return;
    end
    samples++;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if ($isunknown(controls[bit_index])) begin
        if (unknown_samples[bit_index] == 0) begin
          $display("ERROR %0.3f ns, %s: %s is %b", $realtime, phase, control_name(bit_index), controls[bit_index]);
        end
        unknown_samples[bit_index]++;
      end
    end

    if ($isunknown(est_tdata)) begin
      if (est_tvalid === 1'b1) begin
        data_unknown_qualified++;
        if (reported++ < 5) begin
          $display("ERROR %0.3f ns, %s: est_tdata unknown with est_tvalid", $realtime, phase);
        end
      end
      else begin
        est_data_unknown_idle++;
      end
    end
    if ($isunknown(apb_prdata)) begin
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        data_unknown_qualified++;
        if (reported++ < 5) begin
          $display("ERROR %0.3f ns, %s: apb_prdata unknown in a read from 0x%03h", $realtime, phase, apb_paddr);
        end
      end
      else begin
        apb_data_unknown_idle++;
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge pclk) sample();

  // APB READS
  int apb_timeouts = 0;

  task automatic apb_read(input logic [12:0] address);
    int waits;
    waits = 0;
    @(posedge pclk);
    #1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 20);
    if (apb_pready !== 1'b1) begin
      $display("ERROR read 0x%03h: no apb_pready after 20 cycles", address);
      apb_timeouts++;
    end
    $display("read 0x%03h: prdata %h pslverr %b", address, apb_prdata, apb_pslverr);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int errors;

    // Both resets from time zero, each held for the specified minimum
    #(RESET_SETTLE);
    phase = "in reset";
    checking = 1'b1;
    #(RESET_LENGTH - RESET_SETTLE);
    rst_n = 1'b1;
    presetn = 1'b1;
    phase = "after release";
    #0.001;
    sample();

    repeat (10) @(posedge pclk);
    if (!unknown_data) begin
      apb_read(13'h004);
      apb_read(13'h008);
      apb_read(13'h010);
      apb_read(13'h080);
      apb_read(13'h100);
      apb_read(13'h104);
      apb_read(13'h108);
    end
    repeat (CHECK_CYCLES - 10) @(posedge pclk);

    errors = data_unknown_qualified + apb_timeouts;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (unknown_samples[bit_index] > 0) begin
        $display("%-12s unknown in %0d of %0d samples", control_name(bit_index), unknown_samples[bit_index], samples);
        errors += unknown_samples[bit_index];
      end
    end
    $display("%0d samples, data %s", samples, unknown_data ? "unknown" : "known");
    $display("est_tdata unknown while idle in %0d samples, apb_prdata in %0d", est_data_unknown_idle, apb_data_unknown_idle);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end
    else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
