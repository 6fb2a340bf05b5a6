// Resource-element stream into the grid, with framing checks and SEC-DED encoding.
module prse_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // STREAM
  input  logic [31:0] re_tdata,
  input  logic        re_tvalid,
  output logic        re_tready,
  input  logic        re_tlast,
  input  logic        re_tuser,

  // OCCASION
  input  logic        next_ready,
  input  logic [3:0]  next_obs_count,
  input  logic        next_half,
  output logic        start,
  output logic        active,
  output logic        half,
  output logic        upper_last,
  output logic [8:0]  tone,
  output logic [2:0]  obs,

  // GRID WRITE, REGISTERED FOR THE MACRO
  output logic        write_enable,
  output logic [1:0]  write_macro,
  output logic [10:0] write_address,
  output logic [38:0] write_data,
  output logic        write_last,      // last word of the occasion

  output logic        framing,
  output logic        status_filling
);

  typedef enum logic [1:0] {
    WAIT,     // no occasion in progress: a beat with re_tuser starts one, others are dropped
    FILL,
    DROP,     // through the next re_tlast
    PAD       // zero words, to the end of the observation or of the occasion
  } mode_t;

  // INPUT BUFFER
  logic        main_valid;
  logic [31:0] main_data;
  logic        main_last;
  logic        main_user;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        accept;
  logic        consume;
  logic        skid_valid_next;

  // FRAMING STATE
  mode_t       mode;
  mode_t       mode_next;
  logic        pad_occasion;
  logic        synced;            // a re_tuser was seen since reset
  logic        wait_flagged;      // the dropped run in WAIT is already counted
  logic [3:0]  obs_count;
  logic        last_obs;
  logic        obs_end;
  logic        occasion_end;
  logic        event_framing;

  // WORD DECISION
  logic        write;
  logic        write_zero;
  logic [38:0] encoded;

  // INPUT BUFFER
  // A skid register keeps re_tready a flop output: a beat that arrives while the buffered
  // beat waits goes into the skid register, and re_tready then falls.
  assign accept = re_tvalid && re_tready;
  assign skid_valid_next = main_valid && !consume && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      re_tready <= 1'b0;
    end
    else begin
      if (!main_valid || consume) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      re_tready <= !skid_valid_next
                && ((mode_next == FILL) || (mode_next == DROP) || ((mode_next == WAIT) && next_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || consume) begin
      if (skid_valid) begin
        main_data <= skid_data;
        main_last <= skid_last;
        main_user <= skid_user;
      end
      else begin
        main_data <= re_tdata;
        main_last <= re_tlast;
        main_user <= re_tuser;
      end
    end
    if (accept && main_valid && !consume) begin
      skid_data <= re_tdata;
      skid_last <= re_tlast;
      skid_user <= re_tuser;
    end
  end

  // FRAMING
  assign last_obs = ({1'b0, obs} == obs_count - 4'd1);
  assign obs_end = (tone == 9'd511);
  assign occasion_end = obs_end && last_obs;
  assign upper_last = last_obs && tone[8];
  assign status_filling = active;

  always_comb begin
    mode_next = mode;
    consume = 1'b0;
    write = 1'b0;
    write_zero = 1'b0;
    start = 1'b0;
    event_framing = 1'b0;
    case (mode)
      WAIT: begin
        if (main_valid && main_user) begin
          if (next_ready) begin
            start = 1'b1;
            consume = 1'b1;
            write = 1'b1;
            mode_next = main_last ? PAD : FILL;
            event_framing = main_last;
          end
        end
        else if (main_valid) begin
          consume = 1'b1;
          event_framing = synced && !wait_flagged;
        end
      end
      FILL: begin
        if (main_valid && main_user) begin
          mode_next = PAD;
          event_framing = 1'b1;
        end
        else if (main_valid) begin
          consume = 1'b1;
          write = 1'b1;
          if (obs_end) begin
            if (!main_last) begin
              mode_next = DROP;
              event_framing = 1'b1;
            end
            else if (last_obs) begin
              mode_next = WAIT;
            end
          end
          else if (main_last) begin
            mode_next = PAD;
            event_framing = 1'b1;
          end
        end
      end
      DROP: begin
        if (main_valid && main_user) begin
          mode_next = active ? PAD : WAIT;
          event_framing = active;
        end
        else if (main_valid) begin
          consume = 1'b1;
          if (main_last) begin
            mode_next = active ? FILL : WAIT;
          end
        end
      end
      default: begin
        write = 1'b1;
        write_zero = 1'b1;
        if (occasion_end) begin
          mode_next = WAIT;
        end
        else if (obs_end && !pad_occasion) begin
          mode_next = FILL;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= WAIT;
      pad_occasion <= 1'b0;
      synced <= 1'b0;
      wait_flagged <= 1'b0;
      active <= 1'b0;
      framing <= 1'b0;
    end
    else begin
      mode <= mode_next;
      framing <= event_framing;
      // A re_tuser beat that interrupts an occasion stays in the buffer, and the padding then
      // runs to the end of the occasion before the beat begins the next one.
      if (mode_next == PAD && mode != PAD) begin
        pad_occasion <= !consume;
      end
      if (start) begin
        synced <= 1'b1;
      end
      if (mode_next == WAIT && mode != WAIT) begin
        wait_flagged <= 1'b0;
      end
      else if (event_framing && mode == WAIT) begin
        wait_flagged <= 1'b1;
      end
      if (start) begin
        active <= 1'b1;
      end
      else if (write && occasion_end) begin
        active <= 1'b0;
      end
    end
  end

  // POSITION
  // A started occasion begins at tone 0 of observation 0, which the start beat itself fills.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone <= '0;
      obs <= '0;
      obs_count <= 4'd1;
      half <= 1'b0;
    end
    else if (start) begin
      tone <= 9'd1;
      obs <= '0;
      obs_count <= next_obs_count;
      half <= next_half;
    end
    else if (write) begin
      tone <= tone + 9'd1;
      if (obs_end) begin
        obs <= obs + 3'd1;
      end
    end
  end

  // ENCODE AND WRITE REGISTER
  prse_secded_encoder u_encoder (
    .data (write_zero ? 32'd0 : main_data),
    .word (encoded)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end
    else begin
      write_enable <= write;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= encoded;
    if (start) begin
      write_macro <= {next_half, 1'b0};
      write_address <= 11'd0;
      write_last <= 1'b0;
    end
    else begin
      write_macro <= {half, tone[8]};
      write_address <= {tone[7:0], obs};
      write_last <= occasion_end;
    end
  end

endmodule
