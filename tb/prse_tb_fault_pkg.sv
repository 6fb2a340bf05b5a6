package prse_tb_fault_pkg;

  // GRID FAULT MODES
  localparam int GRID_CLEAN = 0;
  localparam int GRID_SINGLE = 1;            // one flipped bit on every read
  localparam int GRID_DOUBLE_SELECTED = 2;   // two bits on selected words, one bit on the rest

  int unsigned grid_fault_mode = GRID_CLEAN;
  longint unsigned grid_reads = 0;
  longint unsigned grid_single_faults = 0;
  longint unsigned grid_double_faults = 0;
  longint unsigned grid_early_reads = 0;

  // ACCESS COUNTS
  // Kept by the macro models and never cleared, so a run takes differences.
  longint unsigned grid_writes = 0;
  longint unsigned grid_read_total = 0;
  longint unsigned estimate_writes = 0;
  longint unsigned estimate_reads = 0;
  longint unsigned profile_memory_writes = 0;
  longint unsigned profile_memory_reads = 0;

  // The vector generator zeroes the same words, because an uncorrectable word reads as zero.
  function automatic bit double_selected(input logic [10:0] address);
    int tone;
    int observation;
    tone = int'(address[10:3]);
    observation = int'(address[2:0]);
    return ((tone * 3 + observation) % 7) == 2;
  endfunction

  // The flipped bit walks over all 39 positions, check bits included.
  function automatic logic [38:0] grid_read_mask(input logic [10:0] address);
    logic [38:0] mask;
    int position;
    mask = '0;
    position = int'(grid_reads % 39);
    grid_reads++;
    if (grid_fault_mode == GRID_SINGLE) begin
      mask[position] = 1'b1;
      grid_single_faults++;
    end
    else if (grid_fault_mode == GRID_DOUBLE_SELECTED) begin
      mask[position] = 1'b1;
      if (double_selected(address)) begin
        mask[(position + 17) % 39] = 1'b1;
        grid_double_faults++;
      end
      else begin
        grid_single_faults++;
      end
    end
    return mask;
  endfunction

endpackage
