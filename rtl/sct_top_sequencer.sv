// Round sequencer
//
// The sequencer takes the next queued job, has the loader copy its tables into
// tiles 0 to T - 1, and then runs log2(E) rounds of EVAL, round sum, challenge
// and fold before it issues MERGE and hands over to the merge path. The tiles'
// timing is fixed, so every wait is a cycle count from the command or from the
// accepted challenge. Tiles outside the job get no command and stay idle.
module sct_top_sequencer
  import sct_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // job slots
  input  logic job_ready,
  input  logic job_slot,
  input  logic [7:0] job_tag,
  input  logic [7:0] job_addr,
  input  logic [3:0] job_log_size,
  output logic job_start,
  output logic job_merged,
  input  logic merged_pending,

  // loader
  output logic load_start,
  input  logic load_done,

  // tile commands
  output logic [TILES-1:0] cmd_valid,
  output logic [1:0] cmd_op,
  output logic [SLOT_BITS-1:0] cmd_pairs,

  // adder tree and round sums
  output logic [TILES-1:0] active,
  output logic rsum_fire,
  output logic [7:0] rsum_tag,
  output logic [3:0] rsum_round,

  // challenge root
  output logic waiting,
  input  logic accept,

  // merge path
  output logic merge_start,
  output logic [7:0] merge_addr,
  output logic [2:0] merge_log_tiles,
  input  logic merge_done,

  // MERGED frame request
  output logic merged_push,
  output logic merged_slot,
  output logic [7:0] merged_tag,
  output logic [7:0] merged_addr,
  output logic [8:0] merged_length,
  output logic [3:0] merged_log_size,
  output logic [1:0] merged_log_group
);

  // EVAL register to the edge before the rsum_ port register: one edge into
  // the tile, ps_ at k + 7 + M, four tree levels and the trunk
  localparam int EVAL_TO_SUM = 13;

  // accepted challenge to the edge before the next command register: one edge
  // into the tile, idle at X + 6 + M
  localparam int FOLD_TO_COMMAND = 5;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SUM,
    ARM,
    WAIT,
    FOLD,
    MERGE_HOLD,
    MERGE
  } sequencer_state_t;

  sequencer_state_t state;
  logic [5:0] timer;
  logic [3:0] round;
  logic [3:0] last_round;
  logic [SLOT_BITS-1:0] pairs;
  logic slot;
  logic [7:0] tag;
  logic [7:0] addr;
  logic [2:0] log_tiles;

  // job shape
  logic [3:0] start_log_entries;
  logic [3:0] start_log_tiles;

  assign start_log_entries = job_log_size > 4'(SLOT_BITS) ? 4'(SLOT_BITS) : job_log_size;
  assign start_log_tiles = job_log_size - start_log_entries;

  // commands
  logic issue_eval;
  logic issue_merge;
  logic [SLOT_BITS-1:0] eval_pairs;
  logic last_fold;

  assign job_start = state == IDLE && job_ready;
  assign load_start = job_start;
  assign last_fold = round == last_round;
  assign issue_eval = (state == LOAD && load_done) || (state == FOLD && timer == 6'd0 && !last_fold);
  assign issue_merge = state == MERGE_HOLD && !merged_pending;
  assign eval_pairs = state == LOAD ? pairs : pairs >> 1;
  assign rsum_fire = state == SUM && timer == 6'd0;
  assign waiting = state == WAIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_valid <= '0;
    end else begin
      cmd_valid <= issue_eval || issue_merge ? active : '0;
      case (state)
        IDLE: begin
          if (job_ready) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_done) begin
            state <= SUM;
          end
        end
        SUM: begin
          if (timer == 6'd0) begin
            state <= ARM;
          end
        end
        // A challenge sampled at the edge that raises rsum_valid is still
        // outside the wait state.
        ARM: begin
          state <= WAIT;
        end
        WAIT: begin
          if (accept) begin
            state <= FOLD;
          end
        end
        FOLD: begin
          if (timer == 6'd0 && last_fold) begin
            state <= MERGE_HOLD;
          end else if (timer == 6'd0) begin
            state <= SUM;
          end
        end
        // The other job's range may overlap ours, so its merged words must
        // have left in its MERGED frame before ours overwrite them.
        MERGE_HOLD: begin
          if (!merged_pending) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (merge_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      slot <= job_slot;
      tag <= job_tag;
      addr <= job_addr;
      log_tiles <= start_log_tiles[2:0];
      last_round <= start_log_entries - 4'd1;
      pairs <= SLOT_BITS'(1) << (start_log_entries - 4'd1);
      round <= 4'd0;
    end

    if (issue_eval) begin
      cmd_op <= CMD_EVAL;
      cmd_pairs <= eval_pairs;
      pairs <= eval_pairs;
      if (state == FOLD) begin
        round <= round + 4'd1;
      end
    end else if (issue_merge) begin
      cmd_op <= CMD_MERGE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= 6'd0;
      active <= '0;
    end else begin
      if (issue_eval) begin
        timer <= 6'(EVAL_TO_SUM) + 6'(eval_pairs);
      end else if (state == WAIT && accept) begin
        timer <= 6'(FOLD_TO_COMMAND) + 6'(pairs);
      end else if (timer != 6'd0) begin
        timer <= timer - 6'd1;
      end
      if (job_start) begin
        for (int t = 0; t < TILES; t++) begin
          active[t] <= t < (1 << start_log_tiles);
        end
      end
    end
  end

  // merge path and its frame
  assign merge_start = issue_merge;
  assign merge_addr = addr;
  assign merge_log_tiles = log_tiles;

  assign job_merged = state == MERGE && merge_done;
  assign merged_push = job_merged;
  assign merged_slot = slot;
  assign merged_tag = tag;
  assign merged_addr = addr;
  assign merged_length = log_tiles > 3'd3 ? 9'd4 : 9'd2;
  assign merged_log_size = {1'b0, log_tiles};
  assign merged_log_group = log_tiles > 3'd3 ? 2'd3 : log_tiles[1:0];

  assign rsum_tag = tag;
  assign rsum_round = round;

endmodule
