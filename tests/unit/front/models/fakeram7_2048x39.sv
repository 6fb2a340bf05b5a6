// Grid macro of the unit bench: writes replace the word, reads may carry injected bit errors.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [0:2047];
  logic [2047:0] written;
  int unsigned inject;
  int unsigned macro_id;
  string path;

  initial begin
    written = '0;
    if (!$value$plusargs("inject=%d", inject)) inject = 0;
    path = $sformatf("%m");
    macro_id = 0;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "g_macro[") macro_id = int'(path.getc(i + 8)) - 48;
    end
  end

  // The model computes the same mask from the macro, the address and the stored data.
  function automatic logic [38:0] error_mask(input logic [10:0] address, input logic [38:0] data);
    logic [31:0] h;
    logic [38:0] mask;
    logic [5:0] first;
    logic [5:0] second;
    h = 32'(address) * 32'h9E3779B1 ^ 32'(macro_id) * 32'h85EBCA77 ^ data[31:0] ^ 32'(data[38:32]) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    mask = '0;
    first = 6'(32'(h[15:8]) % 39);
    second = 6'((32'(first) + 1 + 32'(h[23:16]) % 38) % 39);
    if (inject != 0 && h[3:0] == 4'd0) mask[first] = 1'b1;
    if (inject != 0 && h[3:0] == 4'd1) begin
      mask[first] = 1'b1;
      mask[second] = 1'b1;
    end
    return mask;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        written[addr_in] <= 1'b1;
      end
      else begin
        rd_out <= memory[addr_in] ^ error_mask(addr_in, memory[addr_in]);
        if (!written[addr_in]) begin
          $error("grid macro %0d read before write at %h", macro_id, addr_in);
        end
        written[addr_in] <= 1'b0;
      end
    end
  end

endmodule
