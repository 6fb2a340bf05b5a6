// Shifts a random pattern through every scan chain of the netlist and checks it at scan_out.
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 128;
  localparam int MAX_LENGTH = 4096;
  localparam realtime HALF_PERIOD = 5.0;

  // DESIGN
  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic [127:0]  est_tdata;
  logic [31:0]   apb_prdata;
  logic          re_tready;
  logic          est_tvalid;
  logic          est_tlast;
  logic          tap_tready;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          irq;

  prse dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .re_tdata    (32'd0),
    .re_tvalid   (1'b0),
    .re_tready   (re_tready),
    .re_tlast    (1'b0),
    .re_tuser    (1'b0),
    .est_tdata   (est_tdata),
    .est_tvalid  (est_tvalid),
    .est_tready  (1'b0),
    .est_tlast   (est_tlast),
    .tap_tdata   (32'd0),
    .tap_tvalid  (1'b0),
    .tap_tready  (tap_tready),
    .tap_tlast   (1'b0),
    .tap_tuser   (1'b0),
    .apb_paddr   (13'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + PATTERN];
  int errors [CHAINS];
  int failures = 0;
  int seed = 1;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, chain_length, chain_inverted) != 3 || index != chain) begin
        $display("ERROR %s has no line for chain %0d", path, chain);
        $finish;
      end
      if (chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("ERROR chain %0d has length %0d", chain, chain_length);
        $finish;
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(file);
  endtask

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge. After rising edge k
  // (from 1) a chain of length L shows the bit that was shifted in at edge k - L + 1.
  task automatic shift(input string name, input bit [CHAINS-1:0] selected, input bit use_clk, input bit use_pclk);
    int longest;
    int shifts;
    int pass_errors;
    int random_word;
    longest = 0;
    pass_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      if (selected[chain] && length[chain] > longest) begin
        longest = length[chain];
      end
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN; bit_index++) begin
        random_word = $random(seed);
        pattern[chain][bit_index] = random_word[16];
      end
    end
    shifts = longest + PATTERN;

    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #(HALF_PERIOD);
      clk = use_clk;
      pclk = use_pclk;
      #(HALF_PERIOD);
      clk = 1'b0;
      pclk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = edge_index + 1 - length[chain];
        if (!selected[chain] || position < 0 || position >= PATTERN) begin
          continue;
        end
        expected = pattern[chain][position] ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3) begin
            $display("ERROR %s: chain %0d bit %0d is %b, expected %b", name, chain, position, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (selected[chain]) begin
        $display("%-9s chain %2d  %4d flops  %0d of %0d bits wrong", name, chain, length[chain], errors[chain], PATTERN);
        pass_errors += errors[chain];
      end
    end
    failures += pass_errors;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    read_chains();

    // Each clock alone, so that a flop on the other clock breaks its chain
    shift("clk only", 16'h7fff, 1'b1, 1'b0);
    shift("pclk only", 16'h8000, 1'b0, 1'b1);

    // Shift mode with both clocks at 100 MHz
    shift("both", 16'hffff, 1'b1, 1'b1);

    if (failures == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL %0d wrong bits", failures);
    end
    $finish;
  end

endmodule
