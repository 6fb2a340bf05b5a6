// Estimate stream master: sends each complete half as 512 beats in tone order.
module prse_egress (
  input  logic          clk,
  input  logic          rst_n,

  // ESTIMATE STREAM
  output logic [127:0]  est_tdata,
  output logic          est_tvalid,
  input  logic          est_tready,
  output logic          est_tlast,

  // ESTIMATE STORE
  input  logic          send_ready,
  input  logic          send_restart,
  output logic          send_done,
  output logic          read_enable,
  output logic [8:0]    read_tone,
  input  logic [127:0]  read_data,

  // PROFILE AND STATUS
  input  logic          restart_space,        // the profile can queue one more restart bit
  output logic          restart_push,         // pulse, with the sent occasion's bit
  output logic          restart_bit,
  output logic          occasion_sent,        // pulse: the last beat has left
  output logic          status_sending
);

  // OCCASION
  // The previous occasion's restart bit reaches the profile one cycle after its last beat, so no
  // occasion begins in that cycle.
  logic       active;
  logic       active_restart;
  logic [9:0] next_tone;      // 512 once every tone has been read
  logic       leave;
  logic       finish;

  assign leave = est_tvalid & est_tready;
  assign finish = leave & est_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_restart <= 1'b0;
    end else if (!active & !restart_push & send_ready & restart_space) begin
      active <= 1'b1;
      active_restart <= send_restart;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // READS
  // A read goes out only when its data can be moved into the output or skid register in the cycle
  // it arrives, even if no beat leaves then. Until it is moved, the data is held at the macro output.
  logic pending;         // read data waits at the macro output
  logic pending_last;
  logic skid_valid;
  logic skid_last;
  logic [127:0] skid_data;
  logic take;            // the waiting data moves into a register this cycle
  logic output_free;     // the output register is empty or its beat leaves

  assign read_enable = active & !next_tone[9] & (!pending | !skid_valid);
  assign read_tone = next_tone[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tone <= '0;
    end else if (!active) begin
      next_tone <= '0;
    end else if (read_enable) begin
      next_tone <= next_tone + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_last <= 1'b0;
    end else if (read_enable) begin
      pending <= 1'b1;
      pending_last <= (next_tone[8:0] == 9'd511);
    end else if (take) begin
      pending <= 1'b0;
    end
  end

  assign send_done = take & pending_last;

  // OUTPUT AND SKID REGISTERS
  assign output_free = !est_tvalid | est_tready;
  assign take = pending & (output_free | !skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_tvalid <= 1'b0;
      est_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (output_free) begin
        est_tvalid <= skid_valid | pending;
        est_tlast <= skid_valid ? skid_last : (pending & pending_last);
        skid_valid <= skid_valid & pending;
      end else begin
        skid_valid <= skid_valid | pending;
      end
      if (take & (output_free ? skid_valid : 1'b1)) begin
        skid_last <= pending_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      est_tdata <= skid_valid ? skid_data : read_data;
    end
    if (take & (output_free ? skid_valid : 1'b1)) begin
      skid_data <= read_data;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_push <= 1'b0;
    end else begin
      restart_push <= finish;
    end
  end

  assign occasion_sent = restart_push;
  assign restart_bit = active_restart;
  assign status_sending = active;

endmodule
