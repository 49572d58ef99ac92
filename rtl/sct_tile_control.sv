// Tile sequencing: command, load and challenge acceptance, pass counters and pipeline valid bits.
// A request is accepted at an edge when the tile will be in the matching state after that edge,
// so a command can follow the last load write or fold write-back without a gap. The front end
// (t0 to t2) advances only while a pass issues pairs, and the valid bits of t2 to t6 then follow
// on the ungated clock. After an evaluation pass the front end reads fold pairs 0 and 1 ahead and stops.
module sct_tile_control
  import sct_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_op,
  input  logic [4:0]           cmd_pairs,
  input  logic                 ld_valid,
  input  logic                 chl_valid,

  output logic                 load_accept,
  output logic                 challenge_accept,
  output logic                 load_active,
  output logic [1:0]           load_step,

  output logic                 fold,
  output logic                 advance,
  output logic                 restart,
  output logic                 issue_valid,
  output logic [SLOT_BITS-2:0] issue_pair,
  output logic                 valid2,
  output logic                 valid3,
  output logic                 valid4,
  output logic                 valid5,
  output logic                 partial_load,
  output logic                 merge_load,
  output logic                 fold_write,
  output logic [SLOT_BITS-1:0] write_slot,

  output logic [2:0]           status_state,
  output logic [15:0]          passes
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    LOAD = 3'd1,
    EVAL = 3'd2,
    WAIT = 3'd3,
    FOLD = 3'd4
  } state_t;

  state_t state;
  state_t state_next;
  logic [4:0] pass_pairs;
  logic [5:0] issue_count;
  logic [5:0] issue_limit;
  logic valid6;
  logic pipeline_busy;
  logic load_done;
  logic eval_done;
  logic fold_done;
  logic idle_next;
  logic wait_next;
  logic command_accept;
  logic eval_accept;
  logic merge_accept;

  // pass progress
  assign pipeline_busy = valid2 | valid3 | valid4 | valid5 | valid6;
  assign issue_limit = fold ? {1'b0, pass_pairs} : {1'b0, pass_pairs} + 6'd2;
  assign advance = (state == EVAL || state == FOLD) && issue_count != issue_limit;
  assign restart = issue_count == 6'd0 || issue_count == {1'b0, pass_pairs};

  assign load_done = state == LOAD && load_step == 2'd3;
  assign eval_done = state == EVAL && issue_count == issue_limit && !pipeline_busy;
  assign fold_done = state == FOLD && issue_count == issue_limit && !pipeline_busy;

  // acceptance, judged against the state after this edge
  assign idle_next = state == IDLE || load_done || fold_done;
  assign wait_next = state == WAIT || eval_done;

  assign command_accept = cmd_valid & idle_next & (cmd_op == CMD_EVAL || cmd_op == CMD_MERGE);
  assign eval_accept = command_accept & (cmd_op == CMD_EVAL);
  assign merge_accept = command_accept & (cmd_op == CMD_MERGE);
  assign load_accept = ld_valid & idle_next & !command_accept;
  assign challenge_accept = chl_valid & wait_next;

  always_comb begin
    state_next = state;
    case (state)
      LOAD: if (load_done) state_next = IDLE;
      EVAL: if (eval_done) state_next = WAIT;
      FOLD: if (fold_done) state_next = IDLE;
      default: state_next = state;
    endcase
    if (eval_accept) state_next = EVAL;
    if (load_accept) state_next = LOAD;
    if (challenge_accept) state_next = FOLD;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The fold flag has its own register because it selects operands across the datapath.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold <= 1'b0;
    end else begin
      fold <= state_next == FOLD;
    end
  end

  assign load_active = state == LOAD;
  assign status_state = state;

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pairs <= '0;
      issue_count <= '0;
      load_step <= '0;
      write_slot <= '0;
      passes <= '0;
    end else begin
      if (eval_accept) begin
        pass_pairs <= cmd_pairs;
      end

      if (eval_accept || challenge_accept) begin
        issue_count <= '0;
      end else if (advance) begin
        issue_count <= issue_count + 6'd1;
      end

      if (load_accept) begin
        load_step <= '0;
      end else if (load_active) begin
        load_step <= load_step + 2'd1;
      end

      if (challenge_accept) begin
        write_slot <= '0;
      end else if (fold_write) begin
        write_slot <= write_slot + 1'b1;
      end

      if (eval_done || fold_done) begin
        passes <= passes + 16'd1;
      end
    end
  end

  // Evaluation pairs reach t2 from the third advance on, because the first two fill t0 and t1.
  assign issue_valid = advance & (fold | issue_count > 6'd1);
  assign issue_pair = fold ? issue_count[SLOT_BITS-2:0] : issue_count[SLOT_BITS-2:0] - (SLOT_BITS-1)'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      merge_load <= 1'b0;
    end else begin
      valid2 <= issue_valid;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      merge_load <= merge_accept;
    end
  end

  assign partial_load = state == EVAL && valid6 && !valid5;
  assign fold_write = fold & valid6;

  // checks
`ifndef SYNTHESIS
  // The checks start once the reset has been seen: from power-up the
  // registers hold any value until the first reset reaches them.
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(partial_load && merge_load));
      assert (!(fold_write && load_active));
    end
  end
`endif

endmodule
