// Sumcheck tile: register file, two modular multipliers in an eight-stage pipeline, and a ring node.
// The sequencer sends EVAL and MERGE commands and load words, and a challenge in the wait state
// starts the fold pass without a further command. STATUS and PASSES reach the ring domain as
// copies that a handshake refreshes continuously.
module sct_tile
  import sct_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [4:0]   cmd_pairs,

  input  logic         chl_valid,
  input  logic [30:0]  chl_data,

  input  logic         ld_valid,
  input  logic         ld_table,
  input  logic [4:0]   ld_slot,
  input  logic [1:0]   ld_lanes,
  input  logic [247:0] ld_data,

  output logic [30:0]  ps_e0,
  output logic [30:0]  ps_e2,

  input  logic [3:0]   ring_id,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic load_accept;
  logic challenge_accept;
  logic load_active;
  logic [1:0] load_step;
  logic fold;
  logic advance;
  logic restart;
  logic issue_valid;
  logic [SLOT_BITS-2:0] issue_pair;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic partial_load;
  logic merge_load;
  logic fold_write;
  logic [SLOT_BITS-1:0] write_slot;
  logic [2:0] status_state;
  logic [15:0] passes;

  logic [SLOT_BITS-1:0] read_a0_slot;
  logic [SLOT_BITS-1:0] read_a1_slot;
  logic [SLOT_BITS-1:0] read_b0_slot;
  logic [SLOT_BITS-1:0] read_b1_slot;
  logic [30:0] read_a0;
  logic [30:0] read_a1;
  logic [30:0] read_b0;
  logic [30:0] read_b1;
  logic [30:0] entry_a0;
  logic [30:0] entry_b0;
  logic [30:0] sum_a;
  logic [30:0] sum_b;

  logic load0_valid;
  logic load1_valid;
  logic load_table;
  logic [SLOT_BITS-1:0] load0_slot;
  logic [SLOT_BITS-1:0] load1_slot;
  logic [30:0] load0_data;
  logic [30:0] load1_data;
  logic write0_valid;
  logic write0_table;
  logic [SLOT_BITS-1:0] write0_slot;
  logic [30:0] write0_data;
  logic write1_valid;
  logic write1_table;
  logic [SLOT_BITS-1:0] write1_slot;
  logic [30:0] write1_data;

  logic [18:0] copy;
  logic copy_arrived;

  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] pending_set;
  logic [ENTRIES-1:0] pending_clear;

  // Reset distribution register. The top's reset registers sit at the spine,
  // so the tile takes rst_n through one flop of its own to keep the fan-out to
  // every flip-flop inside one tile cycle.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  sct_tile_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_pairs        (cmd_pairs),
    .ld_valid         (ld_valid),
    .chl_valid        (chl_valid),
    .load_accept      (load_accept),
    .challenge_accept (challenge_accept),
    .load_active      (load_active),
    .load_step        (load_step),
    .fold             (fold),
    .advance          (advance),
    .restart          (restart),
    .issue_valid      (issue_valid),
    .issue_pair       (issue_pair),
    .valid2           (valid2),
    .valid3           (valid3),
    .valid4           (valid4),
    .valid5           (valid5),
    .partial_load     (partial_load),
    .merge_load       (merge_load),
    .fold_write       (fold_write),
    .write_slot       (write_slot),
    .status_state     (status_state),
    .passes           (passes)
  );

  sct_tile_load u_load (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .load_accept  (load_accept),
    .load_active  (load_active),
    .load_step    (load_step),
    .ld_table     (ld_table),
    .ld_slot      (ld_slot),
    .ld_lanes     (ld_lanes),
    .ld_data      (ld_data),
    .write0_valid (load0_valid),
    .write1_valid (load1_valid),
    .write_table  (load_table),
    .write0_slot  (load0_slot),
    .write1_slot  (load1_slot),
    .write0_data  (load0_data),
    .write1_data  (load1_data)
  );

  // write ports: fold write-back puts A on port 0 and B on port 1
  assign write0_valid = fold_write | load0_valid;
  assign write0_table = fold_write ? 1'b0 : load_table;
  assign write0_slot = fold_write ? write_slot : load0_slot;
  assign write0_data = fold_write ? sum_a : load0_data;
  assign write1_valid = fold_write | load1_valid;
  assign write1_table = fold_write ? 1'b1 : load_table;
  assign write1_slot = fold_write ? write_slot : load1_slot;
  assign write1_data = fold_write ? sum_b : load1_data;

  sct_tile_regfile u_regfile (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_a0_slot (read_a0_slot),
    .read_a1_slot (read_a1_slot),
    .read_b0_slot (read_b0_slot),
    .read_b1_slot (read_b1_slot),
    .read_a0      (read_a0),
    .read_a1      (read_a1),
    .read_b0      (read_b0),
    .read_b1      (read_b1),
    .entry_a0     (entry_a0),
    .entry_b0     (entry_b0),
    .write0_valid (write0_valid),
    .write0_table (write0_table),
    .write0_slot  (write0_slot),
    .write0_data  (write0_data),
    .write1_valid (write1_valid),
    .write1_table (write1_table),
    .write1_slot  (write1_slot),
    .write1_data  (write1_data)
  );

  sct_tile_datapath u_datapath (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fold             (fold),
    .advance          (advance),
    .restart          (restart),
    .issue_valid      (issue_valid),
    .issue_pair       (issue_pair),
    .valid2           (valid2),
    .valid3           (valid3),
    .valid4           (valid4),
    .valid5           (valid5),
    .partial_load     (partial_load),
    .merge_load       (merge_load),
    .challenge_accept (challenge_accept),
    .chl_data         (chl_data),
    .read_a0_slot     (read_a0_slot),
    .read_a1_slot     (read_a1_slot),
    .read_b0_slot     (read_b0_slot),
    .read_b1_slot     (read_b1_slot),
    .read_a0          (read_a0),
    .read_a1          (read_a1),
    .read_b0          (read_b0),
    .read_b1          (read_b1),
    .entry_a0         (entry_a0),
    .entry_b0         (entry_b0),
    .sum_a            (sum_a),
    .sum_b            (sum_b),
    .ps_e0            (ps_e0),
    .ps_e2            (ps_e2)
  );

  // status copies for the ring, sent again as soon as the previous one has crossed
  sct_handshake #(
    .WIDTH (19)
  ) u_status_crossing (
    .src_clk     (clk),
    .src_rst_n   (core_rst_n),
    .src_valid   (1'b1),
    .src_data    ({passes, status_state}),
    .src_busy    (),
    .src_dropped (),
    .dst_clk     (ring_clk),
    .dst_rst_n   (ring_rst_n),
    .dst_valid   (copy_arrived),
    .dst_data    (copy)
  );

  sct_tile_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .copy_arrived   (copy_arrived),
    .copy_state     (copy[2:0]),
    .copy_passes    (copy[18:3])
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // Fold write-back must never overtake a read: a slot whose write is pending is not read again.
  assign pending_set = (issue_valid && fold) ? ENTRIES'(1) << issue_pair : '0;
  assign pending_clear = fold_write ? ENTRIES'(1) << write_slot : '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending | pending_set) & ~pending_clear;
    end
  end

`ifndef SYNTHESIS
  // The checks start once the reset has been seen: from power-up the
  // registers hold any value until the first reset reaches them.
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!core_rst_n) checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on && core_rst_n && fold && advance) begin
      assert (!pending[read_a0_slot] && !pending[read_a1_slot]);
    end
    if (checks_on && core_rst_n && fold_write) begin
      assert (pending[write_slot]);
    end
  end
`endif

endmodule
