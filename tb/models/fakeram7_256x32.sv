module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // The four-state bench builds this model with Icarus, which reaches package variables only through an import.
  import prse_tb_fault_pkg::*;

  logic [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
        profile_memory_writes++;
      end
      else begin
        profile_memory_reads++;
      end
    end
  end

endmodule
