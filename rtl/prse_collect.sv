// In-order collection of lane results, rounded to 16-bit estimates and written to the estimate store.
module prse_collect
  import prse_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // FROM THE LANES
  input  logic [LANES-1:0]                   result_valid,
  input  logic [LANES-1:0][8:0]              result_index,
  input  logic [LANES-1:0]                   result_last,
  input  logic [LANES-1:0]                   result_pivot,
  input  logic [LANES-1:0][3:0][1:0][18:0]   result_q,

  // TO THE ESTIMATE STORE
  output logic                               store_write,
  output logic [8:0]                         store_tone,
  output logic [127:0]                       store_data,
  output logic                               store_last,
  output logic                               pivot_event
);

  localparam int POINTER_WIDTH = (LANES > 2) ? 2 : 1;

  // LANE POINTER
  // Follows dispatch's pointer: lanes finish in the order in which they were loaded.
  logic [POINTER_WIDTH-1:0] pointer;
  logic                     take;

  assign take = result_valid[pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (take) begin
      if (32'(pointer) == LANES - 1) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // ESTIMATES
  // The lanes keep two fraction bits, so a single rounding gives the estimate: (q + 1) / 4, saturated.
  function automatic logic [15:0] estimate(input logic [18:0] q);
    logic signed [19:0] rounded;
    rounded = (20'(signed'(q)) + 20'sd1) >>> 2;
    if (rounded > 20'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  logic [127:0] data;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      data[32*c +: 16] = estimate(result_q[pointer][c][0]);
      data[32*c+16 +: 16] = estimate(result_q[pointer][c][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      pivot_event <= 1'b0;
    end else begin
      store_write <= take;
      pivot_event <= take & result_pivot[pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      store_tone <= result_index[pointer];
      store_last <= result_last[pointer];
      store_data <= data;
    end
  end

  // A lane that finishes out of turn would be lost.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((result_valid & ~(LANES'(take) << pointer)) == '0);
    end
  end

endmodule
