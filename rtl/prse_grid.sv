// Occasion grid of four 2048x39 macros with one write port and one corrected read port.
module prse_grid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WRITE PORT
  input  logic        write_enable,
  input  logic [1:0]  write_macro,
  input  logic [10:0] write_address,
  input  logic [38:0] write_data,

  // READ PORT
  input  logic        read_enable,
  input  logic [1:0]  read_macro,
  input  logic [10:0] read_address,
  output logic [31:0] read_data,        // three cycles after the read
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable // with read_data, which the reader of the port must then take as zero
);

  logic [3:0][38:0] macro_data;
  logic [1:0]       macro_select;
  logic             macro_valid;
  logic [38:0]      raw_data;
  logic             raw_valid;
  logic [31:0]      decoded;
  logic             corrected;
  logic             uncorrectable;

  // MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic write_hit;
    logic read_hit;

    assign write_hit = write_enable && (write_macro == 2'(m));
    assign read_hit = read_enable && (read_macro == 2'(m));

    prse_sram_2048x39 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (write_hit || read_hit),
      .write      (write_hit),
      .address    (write_hit ? write_address : read_address),
      .write_data (write_data),
      .read_data  (macro_data[m])
    );
  end

  // OUTPUT REGISTER AT THE MACROS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      raw_valid <= 1'b0;
    end
    else begin
      macro_valid <= read_enable;
      raw_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_select <= read_macro;
    raw_data <= macro_data[macro_select];
  end

  // CORRECT
  prse_secded_decoder u_decoder (
    .word          (raw_data),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  always_ff @(posedge clk) begin
    read_data <= decoded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end
    else begin
      ecc_corrected <= raw_valid && corrected;
      ecc_uncorrectable <= raw_valid && uncorrectable;
    end
  end

  // ACCESS RULES
  // The read sequence keeps the reader and ingress on different macros.
  a_one_port_per_macro : assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable && read_enable && (write_macro == read_macro)));

endmodule
