module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [0:2047];
  logic [2047:0] written;   // written since its last read

  initial written = '0;

  // A read of a word that has not been written since its last read is an early read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rd_out <= memory[addr_in];
        memory[addr_in] <= wd_in;
        written[addr_in] <= 1'b1;
        prse_tb_fault_pkg::grid_writes++;
      end
      else begin
        rd_out <= memory[addr_in] ^ prse_tb_fault_pkg::grid_read_mask(addr_in);
        if (!written[addr_in]) begin
          prse_tb_fault_pkg::grid_early_reads++;
        end
        written[addr_in] <= 1'b0;
        prse_tb_fault_pkg::grid_read_total++;
      end
    end
  end

endmodule
