module function_bit_select;
  logic clock = 0;
  logic hold = 0;
  logic [6:0] mask_seen;
  bit enable = 0;
  int position = 0;
  bit value = 0;
  int errors = 0;

  always #5 clock = ~clock;

  function automatic logic [6:0] one_hot();
    logic [6:0] mask;
    mask = '0;
    if (enable) mask[position] = value;
    return mask;
  endfunction

  always @(posedge clock) begin
    if (hold) mask_seen <= '0;
    else mask_seen <= one_hot();
  end

  // Built by Verilator 5.032, each call writes the value of the call before, and the first writes 0.
  initial begin
    enable = 1;
    for (int call = 0; call < 4; call++) begin
      position = call;
      value = call % 2 == 0;
      @(negedge clock);
      if (mask_seen !== 7'(value) << call) begin
        $display("CASE FAIL: call %0d wrote %b at bit %0d, mask %b", call, value, call, mask_seen);
        errors++;
      end
    end
    if (errors == 0) $display("CASE PASS");
    $finish;
  end
endmodule
