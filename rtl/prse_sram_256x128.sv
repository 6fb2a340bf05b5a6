// Single-port 256x128 SRAM whose clock runs only on an access.
module prse_sram_256x128 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,          // read or write this cycle
  input  logic        write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data  // valid the cycle after a read, held until the next access
);

  logic macro_clk;

  // Gating by the access enable keeps the macro's per-edge clock energy off idle cycles.
  prse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
