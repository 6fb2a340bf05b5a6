// Carry-propagate adder with a Kogge-Stone carry tree, for the second stage of a product.
module prse_lane_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_p [LEVELS+1];
  logic [WIDTH-1:0] group_g [LEVELS+1];
  logic [WIDTH-1:0] carry;

  assign propagate = x ^ y;
  assign generate_bit = x & y;

  // The carry-in enters as the generate term of bit 0.
  assign group_p[0] = propagate;
  assign group_g[0] = {generate_bit[WIDTH-1:1], generate_bit[0] | (propagate[0] & carry_in)};

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign group_g[level+1][i] = group_g[level][i] | (group_p[level][i] & group_g[level][i-SPAN]);
        assign group_p[level+1][i] = group_p[level][i] & group_p[level][i-SPAN];
      end else begin : g_pass
        assign group_g[level+1][i] = group_g[level][i];
        assign group_p[level+1][i] = group_p[level][i];
      end
    end
  end

  assign carry = {group_g[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate ^ carry;

endmodule
