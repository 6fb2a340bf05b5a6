// First stage of an 18x18 product: radix-4 Booth rows and a carry-save tree with one addend row.
module prse_lane_multiplier #(
  parameter int WIDTH = 40,
  parameter bit SIGNED_A = 1'b0            // a is 18-bit signed (a[18] = a[17]), so its ninth digit is the last
) (
  input  logic signed [18:0] a,            // Booth-recoded operand, 18-bit signed or unsigned value
  input  logic signed [18:0] b,
  input  logic               negate,       // form -a*b
  input  logic [WIDTH-1:0]   addend,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int DIGITS = SIGNED_A ? 9 : 10;

  // BOOTH ROWS
  // Each row is a 20-bit two's complement value with its sign bit inverted; the constant row takes back
  // 2^19 for every row and holds the +1 of every negated row.
  logic [20:0]             a_ext;
  logic [WIDTH-1:0]        rows [10];
  logic [WIDTH-1:0]        constant_row;
  logic signed [19:0]      b_ext;

  assign a_ext = {a[18], a, 1'b0};
  assign b_ext = {b[18], b};

  always_comb begin
    constant_row = '0;
    rows[9] = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]  bits;
      logic        one;
      logic        two;
      logic        negative;
      logic [19:0] magnitude;
      logic [19:0] row;

      bits = a_ext[2*i +: 3];
      one = bits[1] ^ bits[0];
      two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      negative = bits[2] ^ negate;
      magnitude = one ? b_ext : (two ? {b_ext[18:0], 1'b0} : 20'd0);
      row = magnitude ^ {20{negative}};
      rows[i] = WIDTH'({~row[19], row[18:0]}) << (2 * i);
      constant_row = constant_row - (WIDTH'(1) << (19 + 2 * i)) + (WIDTH'(negative) << (2 * i));
    end
  end

  // CARRY-SAVE TREE
  // Twelve rows, or eleven with nine digits, reduce to two in five levels of 3:2 compressors.
  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                               input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                 input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  assign level1[0] = csa_sum(rows[0], rows[1], rows[2]);
  assign level1[1] = csa_carry(rows[0], rows[1], rows[2]);
  assign level1[2] = csa_sum(rows[3], rows[4], rows[5]);
  assign level1[3] = csa_carry(rows[3], rows[4], rows[5]);
  assign level1[4] = csa_sum(rows[6], rows[7], rows[8]);
  assign level1[5] = csa_carry(rows[6], rows[7], rows[8]);
  if (SIGNED_A) begin : g_nine
    assign level1[6] = constant_row;
    assign level1[7] = addend;
  end else begin : g_ten
    assign level1[6] = csa_sum(rows[9], constant_row, addend);
    assign level1[7] = csa_carry(rows[9], constant_row, addend);
  end

  assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = csa_sum(level2[3], level2[4], level2[5]);
  assign level3[3] = csa_carry(level2[3], level2[4], level2[5]);

  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign sum = csa_sum(level4[0], level4[1], level4[2]);
  assign carry = csa_carry(level4[0], level4[1], level4[2]);

endmodule
