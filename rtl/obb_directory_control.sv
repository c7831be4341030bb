module obb_directory_control #(
  parameter int STEER_DEPTH = 12
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            axi_phase,
  input  logic            cmd_valid,
  input  logic            cmd_book_clear,
  input  logic [31:0]     cmd_id,
  input  logic            cmd_entry_valid,
  input  logic [1:0]      cmd_slice,
  input  logic [8:0]      cmd_row,
  input  logic [1:0]      cmd_place,
  input  logic [2:0]      cmd_stash,
  input  logic            cmd_clear_row,
  input  logic            cmd_drain,
  output logic            cmd_take,
  output logic            status_sweep_busy,
  output logic            status_clear_busy,
  output logic            status_cmd_busy,
  output logic            status_drained,
  input  logic            head_valid,
  input  logic [1:0]      head_quote_valid,
  input  logic            accept,
  input  logic [1:0]      ingress_occupancy,
  output logic            open_next,
  output logic            advance,
  input  logic [1:0]      result_valid,
  input  logic [1:0][1:0] result_slice,
  input  logic [3:0][3:0] steer_occupancy,
  input  logic [3:0]      steer_idle,
  input  logic [3:0]      clear_busy,
  input  logic [1:0]      marker_left,
  output logic [1:0]      write_enable,
  output logic [10:0]     write_index,
  output logic [38:0]     write_word,
  output logic            stash_write,
  output logic [2:0]      stash_slot,
  output logic            stash_entry_valid,
  output logic [31:0]     stash_entry_id,
  output logic [1:0]      stash_entry_slice,
  output logic [8:0]      stash_entry_row,
  output logic [1:0]      lane_valid,
  output logic [1:0]      lane_clear,
  output logic [1:0]      lane_marker,
  output logic [1:0]      lane_slice,
  output logic [8:0]      lane_row,
  output logic            slice_clear,
  input  logic         checks_on
);

  // Settle covers an entry issued just before its credit came back, ignore
  // covers the clear pulse and clear_busy crossing both spine stations and
  // the busy register.
  localparam int SETTLE_CYCLES = 4;
  localparam int IGNORE_CYCLES = 8;

  typedef enum logic [2:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_SETTLE,
    CLEAR_PULSE,
    CLEAR_IGNORE,
    CLEAR_WAIT
  } clear_state_t;

  // command hash, one cycle behind cmd_id
  // cmd_id is stable for at least one core cycle before the axi_phase cycle
  // in which it can be taken, so the registered hash is always current then.
  logic [31:0] cmd_mix0;
  logic [31:0] cmd_mix1;
  logic [31:0] hash0_q;
  logic [31:0] hash1_q;

  obb_mix #(.WAY(0)) u_cmd_mix0 (
    .id(cmd_id),
    .mix(cmd_mix0)
  );

  obb_mix #(.WAY(1)) u_cmd_mix1 (
    .id(cmd_id),
    .mix(cmd_mix1)
  );

  always_ff @(posedge clk) begin
    hash0_q <= cmd_mix0;
    hash1_q <= cmd_mix1;
  end

  // sweep and book clear state
  logic         sweep_active;
  logic         startup_wait;
  logic         startup_wait_next;
  logic [3:0]   clear_busy_q;
  logic [10:0]  sweep_index;
  clear_state_t clear_state;
  clear_state_t clear_state_next;
  logic [3:0]   clear_timer;
  logic         cmd_busy;
  logic         pipeline_empty;

  // take a command
  logic free;
  logic take_commit;
  logic take_clear;

  assign free = ~startup_wait & (clear_state == CLEAR_IDLE) & ~cmd_busy;
  assign cmd_take = cmd_valid & axi_phase & free;
  assign take_commit = cmd_take & ~cmd_book_clear;
  assign take_clear = cmd_take & cmd_book_clear;

  // commit registers
  logic        commit_pending;
  logic [1:0]  commit_ahead;
  logic [1:0]  commit_place;
  logic [2:0]  commit_stash;
  logic        commit_entry_valid;
  logic [31:0] commit_id;
  logic [1:0]  commit_slice;
  logic [8:0]  commit_row;
  logic [10:0] commit_index;
  logic [20:0] commit_tag;
  logic        commit_clear_row;
  logic        commit_drain;
  logic [1:0]  commit_lanes;

  always_ff @(posedge clk) begin
    if (take_commit) begin
      commit_place <= cmd_place;
      commit_stash <= cmd_stash;
      commit_entry_valid <= cmd_entry_valid;
      commit_id <= cmd_id;
      commit_slice <= cmd_slice;
      commit_row <= cmd_row;
      commit_index <= cmd_place[0] ? hash1_q[10:0] : hash0_q[10:0];
      commit_tag <= cmd_place[0] ? hash1_q[31:11] : hash0_q[31:11];
      commit_clear_row <= cmd_clear_row;
      commit_drain <= cmd_drain;
    end
  end

  assign commit_lanes = {1'b0, commit_clear_row} + {1'b0, commit_drain};

  // steer room for the slot
  // Entries in stage 3 are counted at their own slice, quotes in stage 2 and
  // the head pair at every slice, because their slice is not known yet.
  logic [1:0]      s2_quote_count;
  logic [1:0]      s3_quote_count;
  logic            s2_commit;
  logic            s3_commit;
  logic [1:0]      s2_lanes;
  logic [1:0]      s2_lane_slice;
  logic [1:0]      head_count;
  logic [3:0][4:0] steer_base;
  logic [3:0]      quote_room;
  logic [3:0]      commit_room;

  assign head_count = {1'b0, head_quote_valid[0]} + {1'b0, head_quote_valid[1]};

  for (genvar s = 0; s < 4; s++) begin : g_room
    logic [1:0] stage3_count;
    logic [1:0] stage2_count;

    assign stage3_count = {1'b0, result_valid[0] && result_slice[0] == 2'(s)}
                        + {1'b0, result_valid[1] && result_slice[1] == 2'(s)}
                        + {1'b0, lane_valid[0] && lane_slice == 2'(s)}
                        + {1'b0, lane_valid[1] && lane_slice == 2'(s)};
    assign stage2_count = s2_quote_count + ((s2_commit && s2_lane_slice == 2'(s)) ? s2_lanes : 2'd0);
    assign steer_base[s] = {1'b0, steer_occupancy[s]} + {3'd0, stage3_count} + {3'd0, stage2_count};
    assign quote_room[s] = steer_base[s] + {3'd0, head_count} <= 5'(STEER_DEPTH);
    assign commit_room[s] = (commit_slice != 2'(s)) || (steer_base[s] + {3'd0, commit_lanes} <= 5'(STEER_DEPTH));
  end

  // slot owner, the sweep, then a commit, then the head pair
  logic commit_turn;
  logic commit_go;

  assign commit_turn = commit_pending & (commit_ahead == 2'd0);
  assign commit_go = commit_turn & (&commit_room);
  assign advance = head_valid & ~sweep_active & ~commit_turn & (&quote_room);

  always_comb begin
    write_enable = 2'b00;
    if (sweep_active) begin
      write_enable = 2'b11;
    end
    else if (commit_go && commit_place == 2'd0) begin
      write_enable = 2'b01;
    end
    else if (commit_go && commit_place == 2'd1) begin
      write_enable = 2'b10;
    end
  end

  assign write_index = sweep_active ? sweep_index : commit_index;
  assign write_word = sweep_active ? 39'd0 : {6'd0, commit_row, commit_slice, commit_tag, commit_entry_valid};

  assign stash_write = commit_go & (commit_place == 2'd2);
  assign stash_slot = commit_stash;
  assign stash_entry_valid = commit_entry_valid;
  assign stash_entry_id = commit_id;
  assign stash_entry_slice = commit_slice;
  assign stash_entry_row = commit_row;

  // commit sequence
  logic [1:0] ahead_after_take;
  logic       s2_clear_row;
  logic       s2_drain;
  logic       s3_clear_row;
  logic       s3_drain;
  logic [1:0] s3_lane_slice;
  logic [8:0] s2_lane_row;

  assign ahead_after_take = ingress_occupancy + {1'b0, accept} - {1'b0, advance};
  assign s2_lanes = {1'b0, s2_clear_row} + {1'b0, s2_drain};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_ahead <= 2'd0;
      cmd_busy <= 1'b0;
      s2_commit <= 1'b0;
      s3_commit <= 1'b0;
      s2_quote_count <= 2'd0;
      s3_quote_count <= 2'd0;
    end
    else begin
      if (take_commit) begin
        commit_pending <= 1'b1;
        commit_ahead <= ahead_after_take;
      end
      else if (commit_go) begin
        commit_pending <= 1'b0;
      end
      else if (commit_pending && advance) begin
        commit_ahead <= commit_ahead - 2'd1;
      end

      if (take_commit) begin
        cmd_busy <= 1'b1;
      end
      else if (s3_commit) begin
        cmd_busy <= 1'b0;
      end

      s2_commit <= commit_go;
      s3_commit <= s2_commit;
      s2_quote_count <= advance ? head_count : 2'd0;
      s3_quote_count <= s2_quote_count;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_go) begin
      s2_clear_row <= commit_clear_row;
      s2_drain <= commit_drain;
      s2_lane_slice <= commit_slice;
      s2_lane_row <= commit_row;
    end
    if (s2_commit) begin
      s3_clear_row <= s2_clear_row;
      s3_drain <= s2_drain;
      s3_lane_slice <= s2_lane_slice;
      lane_row <= s2_lane_row;
    end
  end

  // lane entries of a commit, the row clear ahead of the marker
  assign lane_valid[0] = s3_commit & (s3_clear_row | s3_drain);
  assign lane_clear[0] = s3_clear_row;
  assign lane_marker[0] = ~s3_clear_row;
  assign lane_valid[1] = s3_commit & s3_clear_row & s3_drain;
  assign lane_clear[1] = 1'b0;
  assign lane_marker[1] = 1'b1;
  assign lane_slice = s3_lane_slice;

  // markers in flight
  logic [5:0] marker_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_count <= 6'd0;
    end
    else begin
      marker_count <= marker_count + {5'd0, take_commit & cmd_drain} - {5'd0, marker_left[0]} - {5'd0, marker_left[1]};
    end
  end

  assign status_drained = marker_count == 6'd0;

  // The slices' busy bits are registered where they enter, because the south
  // slices' pins lie about 300 um up the spine from the state machine's other
  // inputs, and the slice takes most of the cycle to drive them. Busy is
  // assumed during reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy_q <= 4'b1111;
    end
    else begin
      clear_busy_q <= clear_busy;
    end
  end

  // post-reset sweep, then the slices' own ladder clear
  assign startup_wait_next = startup_wait & (sweep_active | (clear_busy_q != 4'b0000));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      startup_wait <= 1'b1;
      sweep_index <= 11'd0;
    end
    else begin
      if (sweep_active) begin
        sweep_index <= sweep_index + 11'd1;
      end
      if (sweep_index == 11'd2047) begin
        sweep_active <= 1'b0;
      end
      startup_wait <= startup_wait_next;
    end
  end

  // book clear
  assign pipeline_empty = (ingress_occupancy == 2'd0) & (s2_quote_count == 2'd0) & (s3_quote_count == 2'd0) & ~s2_commit & ~s3_commit & (&steer_idle);

  always_comb begin
    clear_state_next = clear_state;
    case (clear_state)
      CLEAR_IDLE: begin
        if (take_clear) begin
          clear_state_next = CLEAR_DRAIN;
        end
      end
      CLEAR_DRAIN: begin
        if (pipeline_empty) begin
          clear_state_next = CLEAR_SETTLE;
        end
      end
      CLEAR_SETTLE: begin
        if (clear_timer == 4'(SETTLE_CYCLES - 1)) begin
          clear_state_next = CLEAR_PULSE;
        end
      end
      CLEAR_PULSE: begin
        clear_state_next = CLEAR_IGNORE;
      end
      CLEAR_IGNORE: begin
        if (clear_timer == 4'(IGNORE_CYCLES - 1)) begin
          clear_state_next = CLEAR_WAIT;
        end
      end
      default: begin
        if (clear_busy_q == 4'b0000) begin
          clear_state_next = CLEAR_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_state <= CLEAR_IDLE;
      clear_timer <= 4'd0;
      slice_clear <= 1'b0;
    end
    else begin
      clear_state <= clear_state_next;
      if (clear_state_next != clear_state) begin
        clear_timer <= 4'd0;
      end
      else if (clear_state == CLEAR_SETTLE || clear_state == CLEAR_IGNORE) begin
        clear_timer <= clear_timer + 4'd1;
      end
      slice_clear <= clear_state_next == CLEAR_PULSE;
    end
  end

  // ingress opens after the sweep and outside a book clear
  assign open_next = ~startup_wait_next & (clear_state_next == CLEAR_IDLE);

  assign status_sweep_busy = startup_wait;
  assign status_clear_busy = clear_state != CLEAR_IDLE;
  assign status_cmd_busy = cmd_busy;

  // stage 3 never holds, so the steer queues always take it
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int s = 0; s < 4; s++) begin
        assert (steer_base[s] <= 5'(STEER_DEPTH));
      end
      assert (!(take_commit && cmd_drain && marker_count == 6'd63));
    end
  end

endmodule
