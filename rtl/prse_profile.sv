// Tap power profile: framing of the tap stream, I^2+Q^2 and a saturating update of four 256x32 macros.
module prse_profile (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // TAP STREAM
  input  logic [31:0]   tap_tdata,
  input  logic          tap_tvalid,
  output logic          tap_tready,
  input  logic          tap_tlast,
  input  logic          tap_tuser,

  // RESTART BITS OF SENT OCCASIONS
  input  logic          restart_push,
  input  logic          restart_bit,
  output logic          restart_space,

  // READOUT
  input  logic          profile_read,         // pulse
  input  logic [9:0]    profile_address,      // cell in [9:8], tap in [7:0], held until the data returns
  output logic          profile_read_valid,
  output logic [31:0]   profile_read_data,

  output logic          tap_framing           // pulse
);

  typedef enum logic [1:0] {
    WAIT,    // for the tap with tap_tuser that begins an occasion
    RUN,
    PAD,     // zero taps to the end of the cell, or of the occasion
    DROP     // through the next tap_tlast
  } mode_t;

  // INPUT REGISTER
  // A tap waits here until the unit takes it. After an early tap_tuser it waits through the padding
  // of the interrupted occasion and then begins the next one.
  logic        accept;
  logic        consume;
  logic        held_valid;
  logic        held_valid_next;
  logic [31:0] held_data;
  logic        held_user;
  logic        held_last;
  logic        held_counted;    // its framing event has been counted
  logic        mark_counted;
  mode_t       mode;
  mode_t       mode_next;

  assign accept = tap_tvalid & tap_tready;
  assign held_valid_next = accept | (held_valid & !consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_counted <= 1'b0;
      tap_tready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      held_counted <= !accept & (held_counted | mark_counted);
      tap_tready <= !held_valid_next & (mode_next != PAD);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_data <= tap_tdata;
      held_user <= tap_tuser;
      held_last <= tap_tlast;
    end
  end

  // RESTART FIFO
  // Egress starts an occasion only while there is room for its bit, so a push never finds it full.
  logic [3:0] fifo_bits;
  logic [2:0] fifo_count;
  logic       fifo_empty;
  logic       pop;

  assign fifo_empty = fifo_count == 3'd0;
  assign restart_space = fifo_count != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + {2'd0, restart_push} - {2'd0, pop};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (pop) begin
        if (restart_push & (fifo_count == 3'(i + 1))) begin
          fifo_bits[i] <= restart_bit;
        end else if (i < 3) begin
          fifo_bits[i] <= fifo_bits[(i + 1) % 4];
        end
      end else if (restart_push & (fifo_count == 3'(i))) begin
        fifo_bits[i] <= restart_bit;
      end
    end
  end

  // SLOTS
  // A tap launched in cycle i is read from its macro in cycle i+3 and written in cycle i+6, with a
  // register on the read data and one on the write data, so reads fall in the cycles of one parity
  // and writes in the other while taps come every other cycle. A tap is therefore never launched one
  // or three cycles after another. A readout takes a slot of its own and reads in cycle i+3 too.
  logic launch;
  logic launched_one_ago;
  logic launched_three_ago;
  logic readout_pending;
  logic readout_go;
  logic slot;

  assign readout_go = readout_pending & !launched_three_ago;
  assign slot = !launched_one_ago & !launched_three_ago & !readout_pending;

  // FRAMING
  logic [1:0] current_cell;
  logic [1:0] current_cell_next;
  logic [7:0] current_tap;
  logic [7:0] current_tap_next;
  logic       pad_to_end;
  logic       pad_to_end_next;
  logic       quiet;            // drops raise no event
  logic       quiet_next;
  logic       occasion_restart;
  logic       occasion_restart_next;
  logic [1:0] drop_lasts;       // tap_tlasts dropped between occasions since the last tap_tuser, mod 4
  logic [1:0] drop_lasts_next;
  logic       launch_zero;
  logic       launch_restart;
  logic [1:0] launch_cell;
  logic [7:0] launch_tap;
  logic       framing_event;

  always_comb begin
    mode_next = mode;
    current_cell_next = current_cell;
    current_tap_next = current_tap;
    pad_to_end_next = pad_to_end;
    quiet_next = quiet;
    occasion_restart_next = occasion_restart;
    drop_lasts_next = drop_lasts;
    consume = 1'b0;
    launch = 1'b0;
    launch_zero = 1'b0;
    launch_restart = occasion_restart;
    launch_cell = current_cell;
    launch_tap = current_tap;
    framing_event = 1'b0;
    mark_counted = 1'b0;
    pop = 1'b0;

    if (slot) begin
      case (mode)
        PAD: begin
          launch = 1'b1;
          launch_zero = 1'b1;
          if (current_tap != 8'd255) begin
            current_tap_next = current_tap + 8'd1;
          end else if (current_cell == 2'd3) begin
            mode_next = WAIT;
            quiet_next = 1'b0;
          end else begin
            current_cell_next = current_cell + 2'd1;
            current_tap_next = 8'd0;
            if (!pad_to_end) begin
              mode_next = RUN;
            end
          end
        end

        WAIT: begin
          if (held_valid) begin
            consume = 1'b1;
            if (held_user) begin
              pop = !fifo_empty;
              launch = 1'b1;
              launch_restart = !fifo_empty & fifo_bits[0];
              launch_cell = 2'd0;
              launch_tap = 8'd0;
              occasion_restart_next = !fifo_empty & fifo_bits[0];
              drop_lasts_next = '0;
              framing_event = (fifo_empty | held_last) & !held_counted;
              current_cell_next = 2'd0;
              current_tap_next = 8'd1;
              mode_next = RUN;
              pad_to_end_next = 1'b0;
              if (held_last) begin
                mode_next = PAD;
              end
            end else begin
              framing_event = !quiet;
              quiet_next = 1'b1;
              // Dropped taps stand for a whole occasion only once they have shown its four cells: the
              // fourth tap_tlast dropped since the last tap_tuser takes the oldest kept restart bit,
              // and none while none is kept.
              if (held_last) begin
                drop_lasts_next = drop_lasts + 2'd1;
                pop = (drop_lasts == 2'd3) & !fifo_empty;
              end
            end
          end
        end

        RUN: begin
          if (held_valid) begin
            if (held_user) begin
              framing_event = 1'b1;
              mark_counted = 1'b1;
              mode_next = PAD;
              pad_to_end_next = 1'b1;
            end else begin
              consume = 1'b1;
              launch = 1'b1;
              framing_event = held_last != (current_tap == 8'd255);
              if (current_tap != 8'd255) begin
                current_tap_next = current_tap + 8'd1;
                if (held_last) begin
                  mode_next = PAD;
                  pad_to_end_next = 1'b0;
                end
              end else if (!held_last) begin
                mode_next = DROP;
              end else if (current_cell == 2'd3) begin
                mode_next = WAIT;
                quiet_next = 1'b0;
              end else begin
                current_cell_next = current_cell + 2'd1;
                current_tap_next = 8'd0;
              end
            end
          end
        end

        DROP: begin
          if (held_valid) begin
            if (held_user) begin
              if (current_cell == 2'd3) begin
                mode_next = WAIT;
                quiet_next = 1'b0;
              end else begin
                framing_event = 1'b1;
                mark_counted = 1'b1;
                current_cell_next = current_cell + 2'd1;
                current_tap_next = 8'd0;
                mode_next = PAD;
                pad_to_end_next = 1'b1;
              end
            end else begin
              consume = 1'b1;
              if (held_last) begin
                if (current_cell == 2'd3) begin
                  mode_next = WAIT;
                  quiet_next = 1'b0;
                end else begin
                  current_cell_next = current_cell + 2'd1;
                  current_tap_next = 8'd0;
                  mode_next = RUN;
                end
              end
            end
          end
        end
      endcase
    end
  end

  // After a core reset the unit waits quietly for the first tap_tuser.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= WAIT;
      current_cell <= '0;
      current_tap <= '0;
      pad_to_end <= 1'b0;
      quiet <= 1'b1;
      occasion_restart <= 1'b0;
      drop_lasts <= '0;
      tap_framing <= 1'b0;
    end else begin
      mode <= mode_next;
      current_cell <= current_cell_next;
      current_tap <= current_tap_next;
      pad_to_end <= pad_to_end_next;
      quiet <= quiet_next;
      occasion_restart <= occasion_restart_next;
      drop_lasts <= drop_lasts_next;
      tap_framing <= framing_event;
    end
  end

  // LAUNCHED TAPS
  // Bit s of each shift register belongs to the tap launched s cycles ago.
  logic [5:1]       launched_valid;
  logic [4:1]       launched_zero;
  logic [5:1]       launched_restart;
  logic [5:1][1:0]  launched_cell;
  logic [5:1][7:0]  launched_tap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched_valid <= '0;
    end else begin
      launched_valid <= {launched_valid[4:1], launch};
    end
  end

  always_ff @(posedge clk) begin
    launched_zero <= {launched_zero[3:1], launch_zero};
    launched_restart <= {launched_restart[4:1], launch_restart};
    launched_cell <= {launched_cell[4:1], launch_cell};
    launched_tap <= {launched_tap[4:1], launch_tap};
  end

  assign launched_one_ago = launched_valid[1];
  assign launched_three_ago = launched_valid[3];

  // POWER
  // One squarer serves I in the launch cycle and Q in the next, which a tap every other cycle allows.
  // The magnitude is split into bytes, |x|^2 = 2^16 high^2 + 2^9 high*low + low^2, and the cross
  // product into two 8x4 products so that no stage holds a full 8x8 multiplier. The two squares
  // do not overlap, so they are joined rather than added.
  logic [15:0] component;
  logic [15:0] magnitude;
  logic [14:0] high_square;
  logic [11:0] cross_upper;      // high times the upper half of low
  logic [11:0] cross_lower;
  logic [15:0] low_square;
  logic [30:0] square;
  logic [30:0] first_square;
  logic [31:0] power;

  function automatic logic [15:0] byte_square(input logic [7:0] value);
    logic [15:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result + (16'(value[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++) begin
        result = result + (16'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return result;
  endfunction

  assign component = launched_one_ago ? held_data[31:16] : held_data[15:0];

  always_ff @(posedge clk) begin
    magnitude <= component[15] ? 16'(-component) : component;
    high_square <= 15'(byte_square(magnitude[15:8]));
    cross_upper <= magnitude[15:8] * magnitude[7:4];
    cross_lower <= magnitude[15:8] * magnitude[3:0];
    low_square <= byte_square(magnitude[7:0]);
    square <= {high_square, low_square} + {6'd0, cross_upper, 13'd0} + {10'd0, cross_lower, 9'd0};
    first_square <= square;
    power <= launched_zero[4] ? 32'd0 : ({1'b0, first_square} + {1'b0, square});
  end

  // READOUT
  logic [4:1] readout_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
      readout_stage <= '0;
      profile_read_valid <= 1'b0;
    end else begin
      if (profile_read) begin
        readout_pending <= 1'b1;
      end else if (readout_go) begin
        readout_pending <= 1'b0;
      end
      readout_stage <= {readout_stage[3:1], readout_go};
      profile_read_valid <= readout_stage[4];
    end
  end

  // MACROS
  // One access a cycle for all four: a tap's read, a tap's write or a readout read.
  logic [3:0]  memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_data [4];
  logic [1:0]  read_cell;
  logic [31:0] accumulated;
  logic [32:0] total;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= '0;
      memory_write <= 1'b0;
      if (launched_valid[2]) begin
        memory_enable[launched_cell[2]] <= 1'b1;
      end else if (launched_valid[5]) begin
        memory_enable[launched_cell[5]] <= 1'b1;
        memory_write <= 1'b1;
      end else if (readout_stage[2]) begin
        memory_enable[profile_address[9:8]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launched_valid[2]) begin
      memory_address <= launched_tap[2];
    end else if (launched_valid[5]) begin
      memory_address <= launched_tap[5];
    end else begin
      memory_address <= profile_address[7:0];
    end
  end

  // A readout returns its data through the same read register, in the cycle of profile_read_valid.
  assign read_cell = launched_valid[4] ? launched_cell[4] : profile_address[9:8];
  assign total = {1'b0, accumulated} + {1'b0, power};

  always_ff @(posedge clk) begin
    accumulated <= memory_data[read_cell];
    write_data <= launched_restart[5] ? power : (total[32] ? 32'hFFFF_FFFF : total[31:0]);
  end

  assign profile_read_data = accumulated;

  for (genvar c = 0; c < 4; c++) begin : g_macro
    prse_sram_256x32 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (memory_enable[c]),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (write_data),
      .read_data  (memory_data[c])
    );
  end

endmodule
