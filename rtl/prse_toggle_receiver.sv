// Receiving end of a toggle handshake: a synchronized toggle and whether it held for two cycles.
module prse_toggle_receiver (
  input  logic clk,
  input  logic rst_n,          // own reset and the sender's reset as seen in this domain
  input  logic toggle_in,      // sender's toggle, asynchronous
  output logic toggle_sync,
  output logic toggle_stable   // toggle_sync is the same as in the previous cycle
);

  logic toggle_previous;

  prse_sync u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (toggle_in),
    .sync_out (toggle_sync)
  );

  // The receiver acts only on a stable value, so a single-cycle value, such as a toggle that
  // returns to zero just as a reset is seen, is never taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_previous <= 1'b0;
    end else begin
      toggle_previous <= toggle_sync;
    end
  end

  assign toggle_stable = toggle_sync == toggle_previous;

endmodule
