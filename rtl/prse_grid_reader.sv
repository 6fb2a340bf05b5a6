// Occasion slots of the two grid halves and the tone-major read sequence.
module prse_grid_reader
  import prse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // PENDING OCCASION
  input  logic                 pending_valid,
  input  occasion_cfg_t        pending_cfg,
  output logic                 pending_take,
  input  logic                 jump_busy,

  // INGRESS
  output logic                 next_ready,          // a taken occasion waits for its first beat
  output logic [3:0]           next_obs_count,
  output logic                 next_half,
  input  logic                 ingress_start,
  input  logic                 ingress_active,
  input  logic                 ingress_half,
  input  logic                 ingress_upper_last,  // ingress is in the second macro of the last observation
  input  logic                 write_enable,
  input  logic                 write_last,
  input  logic                 write_half,

  // ESTIMATE STORE
  input  logic                 store_free,
  output logic                 solve_begin,
  output logic                 solve_restart,

  // READ COMMAND, REGISTERED FOR THE MACRO
  output logic                 read_enable,
  output logic [1:0]           read_macro,
  output logic [10:0]          read_address,
  output logic                 read_first,          // word 0 of a tone
  output logic                 read_last,           // last word of a tone
  output logic                 read_occasion_first, // tone 0, word 0

  // ISSUE, FOR THE REFERENCE
  output logic                 commit,
  output logic                 load_select,         // the reference's current bank loads when clocked
  output logic                 issue,
  output logic [2:0]           issue_obs,
  output logic                 issue_tone_end,
  output occasion_cfg_t        read_cfg,

  output logic [1:0]           half_done,
  output logic                 status_solving
);

  localparam int LANE_PACE = TONE_PERIOD / LANES;

  // NEXT OCCASION
  logic          next_valid;
  logic          next_started;
  occasion_cfg_t next_cfg;
  logic          commit_ready;
  logic          next_written;

  // READER
  logic          busy;
  logic          read_half;
  logic [8:0]    tone;
  logic [2:0]    word;
  logic          in_tone;
  logic [3:0]    pace;
  logic [2:0]    obs_last;
  logic          tone_start;
  logic          last_issue;

  // TAKE
  // A taken occasion stays in the next slot until the reader commits to it, so with the slot
  // empty only the reader's occasion holds a half and the other half is free.
  assign pending_take = pending_valid && !next_valid;
  assign next_ready = next_valid && !next_started;
  assign next_obs_count = next_cfg.obs_count;

  always_ff @(posedge clk) begin
    if (pending_take) begin
      next_cfg <= pending_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_started <= 1'b0;
      next_half <= 1'b0;
    end
    else if (commit) begin
      next_valid <= 1'b0;
      next_started <= 1'b0;
      next_half <= !next_half;
    end
    else begin
      if (pending_take) begin
        next_valid <= 1'b1;
      end
      if (ingress_start) begin
        next_started <= 1'b1;
      end
    end
  end

  // HALF WRITTEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_done <= 2'b00;
    end
    else begin
      for (int h = 0; h < 2; h++) begin
        if (write_enable && write_last && (write_half == h[0])) begin
          half_done[h] <= 1'b1;
        end
        else if (last_issue && (read_half == h[0])) begin
          half_done[h] <= 1'b0;
        end
      end
    end
  end

  // COMMIT
  // The reader starts a half once ingress is in its second macro in the last observation,
  // so every word of the first macro is already written.
  assign next_written = half_done[next_half]
                     || (ingress_active && (ingress_half == next_half) && ingress_upper_last);
  assign commit_ready = next_valid && next_started && !jump_busy && store_free && next_written;
  assign commit = commit_ready && (!busy || last_issue);

  always_ff @(posedge clk) begin
    if (commit) begin
      read_cfg <= next_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_begin <= 1'b0;
      solve_restart <= 1'b0;
    end
    else begin
      solve_begin <= commit;
      solve_restart <= commit && next_cfg.profile_restart;
    end
  end

  // PACE
  // The last words of consecutive tones are issued at least 24/LANES cycles apart, which gives
  // a tone every max(obs_count, 24/LANES) cycles and keeps the tone outputs that far apart
  // when the observation count changes between occasions. The second macro of a half is read
  // only after ingress has written the half's last word.
  assign obs_last = 3'(read_cfg.obs_count - 4'd1);
  assign tone_start = busy && !in_tone && (pace <= {1'b0, obs_last}) && (!tone[8] || half_done[read_half]);
  assign issue = in_tone || tone_start;
  assign issue_obs = word;
  assign issue_tone_end = (word == obs_last);
  assign last_issue = issue && issue_tone_end && (tone == 9'd511);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= '0;
    end
    else if (issue && issue_tone_end) begin
      pace <= 4'(LANE_PACE - 1);
    end
    else if (pace != 4'd0) begin
      pace <= pace - 4'd1;
    end
  end

  // READ SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_half <= 1'b0;
      tone <= '0;
      word <= '0;
      in_tone <= 1'b0;
    end
    else begin
      if (issue) begin
        word <= issue_tone_end ? 3'd0 : word + 3'd1;
        in_tone <= !issue_tone_end;
        if (issue_tone_end) begin
          tone <= tone + 9'd1;
        end
      end
      if (commit) begin
        busy <= 1'b1;
        read_half <= next_half;
      end
      else if (last_issue) begin
        busy <= 1'b0;
      end
    end
  end

  // The current bank may load on the last tone and while idle, but never after a commit,
  // when the new occasion's first tone can end in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_select <= 1'b1;
    end
    else begin
      load_select <= !commit && (!busy || (tone == 9'd511));
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end
    else begin
      read_enable <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= {read_half, tone[8]};
    read_address <= {tone[7:0], word};
    read_first <= (word == 3'd0);
    read_last <= issue_tone_end;
    read_occasion_first <= (word == 3'd0) && (tone == 9'd0);
  end

  assign status_solving = busy;

endmodule
