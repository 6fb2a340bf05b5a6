// Estimate store: two halves of two 256x128 macros, reserved in solve order and sent in the same order.
module prse_estimate_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // RESERVATION
  input  logic          solve_begin,
  input  logic          solve_restart,
  output logic          store_free,

  // COLLECT
  input  logic          store_write,
  input  logic [8:0]    store_tone,
  input  logic [127:0]  store_data,
  input  logic          store_last,

  // EGRESS
  output logic          send_ready,           // the next half to send is complete
  output logic          send_restart,         // its profile-restart bit
  input  logic          send_done,            // pulse: the half has been read out
  input  logic          read_enable,
  input  logic [8:0]    read_tone,
  output logic [127:0]  read_data             // of the macro read last, held until its next access
);

  // HALF STATE
  logic [1:0] reserved;
  logic [1:0] full;
  logic [1:0] restart;
  logic       reserve_half;
  logic       fill_half;
  logic       send_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      full <= '0;
      restart <= '0;
      reserve_half <= 1'b0;
      fill_half <= 1'b0;
      send_half <= 1'b0;
    end else begin
      if (solve_begin) begin
        reserved[reserve_half] <= 1'b1;
        restart[reserve_half] <= solve_restart;
        reserve_half <= !reserve_half;
      end
      if (store_write & store_last) begin
        full[fill_half] <= 1'b1;
        fill_half <= !fill_half;
      end
      if (send_done) begin
        reserved[send_half] <= 1'b0;
        full[send_half] <= 1'b0;
        send_half <= !send_half;
      end
    end
  end

  assign store_free = !reserved[reserve_half];
  assign send_ready = full[send_half];
  assign send_restart = restart[send_half];

  // MACROS
  // Half h is macros 2h and 2h+1, and tone bit 8 picks the macro. Collect and egress never share a
  // half, so a macro sees at most one of them in a cycle.
  logic [127:0] macro_data [4];
  logic [1:0]   read_macro;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic HALF = 1'(m / 2);
    localparam logic SIDE = 1'(m % 2);

    logic write_here;
    logic read_here;

    assign write_here = store_write & (fill_half == HALF) & (store_tone[8] == SIDE);
    assign read_here = read_enable & (send_half == HALF) & (read_tone[8] == SIDE);

    prse_sram_256x128 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (write_here | read_here),
      .write      (write_here),
      .address    (write_here ? store_tone[7:0] : read_tone[7:0]),
      .write_data (store_data),
      .read_data  (macro_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_macro <= {send_half, read_tone[8]};
    end
  end

  assign read_data = macro_data[read_macro];

endmodule
