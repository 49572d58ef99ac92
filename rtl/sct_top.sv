// Markdorf-SCT control top: link, buffer, sequencer, tree and 16 tiles
module sct_top
  import sct_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic lki_valid,
  output logic lki_ready,
  input  logic lki_last,
  input  logic [255:0] lki_data,

  output logic lko_valid,
  input  logic lko_ready,
  output logic lko_last,
  output logic [255:0] lko_data,

  input  logic chl_valid,
  input  logic [7:0] chl_tag,
  input  logic [30:0] chl_data,

  output logic rsum_valid,
  output logic [7:0] rsum_tag,
  output logic [3:0] rsum_round,
  output logic [30:0] rsum_e0,
  output logic [30:0] rsum_e2,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic scan_en,
  // The flow stitches chains 8 to 11 through the top's own flip-flops, so their inputs are unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // reset copies by region
  localparam int WEST = 0;
  localparam int SPINE = 1;
  localparam int SOUTH = 2;
  localparam int STATUS = 3;

  logic [3:0] core_rst_n;
  logic [TILES-1:0] tile_rst_n;
  logic node_ring_rst_n;
  logic [TILES-1:0] tile_ring_rst_n;

  sct_top_reset #(
    .CORE_COPIES(4)
  ) resets (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .tile_rst_n(tile_rst_n),
    .node_ring_rst_n(node_ring_rst_n),
    .tile_ring_rst_n(tile_ring_rst_n)
  );

  // link input
  logic slot_free;
  logic write_valid;
  logic [7:0] write_addr;
  logic [255:0] write_data;
  logic read_full;
  logic read_push;
  logic [7:0] read_tag;
  logic [7:0] read_addr;
  logic [8:0] read_length;
  logic slot_available;
  logic [1:0] slot_held;
  logic [1:0][7:0] slot_first;
  logic [1:0][7:0] slot_last;
  logic run_push;
  logic [7:0] run_tag;
  logic [7:0] run_addr;
  logic [3:0] run_log_size;
  logic [1:0] run_log_group;
  logic [7:0] run_last;
  logic [ERR_BITS-1:0] link_errors;

  sct_top_link_in link_in (
    .clk(clk),
    .rst_n(core_rst_n[WEST]),
    .lki_valid(lki_valid),
    .lki_ready(lki_ready),
    .lki_last(lki_last),
    .lki_data(lki_data),
    .slot_free(slot_free),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_full(read_full),
    .read_push(read_push),
    .read_tag(read_tag),
    .read_addr(read_addr),
    .read_length(read_length),
    .slot_available(slot_available),
    .slot_held(slot_held),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .run_push(run_push),
    .run_tag(run_tag),
    .run_addr(run_addr),
    .run_log_size(run_log_size),
    .run_log_group(run_log_group),
    .run_last(run_last),
    .errors(link_errors)
  );

  // job slots
  logic job_ready;
  logic job_slot;
  logic [7:0] job_tag;
  logic [7:0] job_addr;
  logic [3:0] job_log_size;
  logic [1:0] job_log_group;
  logic job_start;
  logic job_merged;
  logic merged_pending;
  logic release_valid;
  logic release_slot;

  sct_top_job_slots job_slots (
    .clk(clk),
    .rst_n(core_rst_n[WEST]),
    .run_push(run_push),
    .run_tag(run_tag),
    .run_addr(run_addr),
    .run_log_size(run_log_size),
    .run_log_group(run_log_group),
    .run_last(run_last),
    .available(slot_available),
    .held(slot_held),
    .first_word(slot_first),
    .last_word(slot_last),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_tag(job_tag),
    .job_addr(job_addr),
    .job_log_size(job_log_size),
    .job_log_group(job_log_group),
    .job_start(job_start),
    .job_merged(job_merged),
    .merged_pending(merged_pending),
    .release_valid(release_valid),
    .release_slot(release_slot)
  );

  // buffer
  logic load_want;
  logic [7:0] load_addr;
  logic merge_want;
  logic [7:0] merge_addr;
  logic merge_table;
  logic merge_grant;
  logic [255:0] merge_word_a;
  logic [255:0] merge_word_b;
  logic buffer_want;
  logic [7:0] buffer_addr;
  logic buffer_go;
  logic [255:0] buffer_data;

  sct_top_buffer buffer (
    .clk(clk),
    .rst_n(core_rst_n[WEST]),
    .scan_en(scan_en),
    .load_want(load_want),
    .load_addr(load_addr),
    .merge_want(merge_want),
    .merge_addr(merge_addr),
    .merge_table(merge_table),
    .merge_grant(merge_grant),
    .slot_free(slot_free),
    .merge_word_a(merge_word_a),
    .merge_word_b(merge_word_b),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_want(buffer_want),
    .read_addr(buffer_addr),
    .read_go(buffer_go),
    .read_data(buffer_data)
  );

  // link output
  logic merged_push;
  logic merged_slot;
  logic [7:0] merged_tag;
  logic [7:0] merged_addr;
  logic [8:0] merged_length;
  logic [3:0] merged_log_size;
  logic [1:0] merged_log_group;
  logic merged_sent;

  sct_top_link_out link_out (
    .clk(clk),
    .rst_n(core_rst_n[WEST]),
    .scan_en(scan_en),
    .lko_valid(lko_valid),
    .lko_ready(lko_ready),
    .lko_last(lko_last),
    .lko_data(lko_data),
    .read_push(read_push),
    .read_tag(read_tag),
    .read_addr(read_addr),
    .read_length(read_length),
    .read_full(read_full),
    .merged_push(merged_push),
    .merged_slot(merged_slot),
    .merged_tag(merged_tag),
    .merged_addr(merged_addr),
    .merged_length(merged_length),
    .merged_log_size(merged_log_size),
    .merged_log_group(merged_log_group),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .merged_sent(merged_sent),
    .buffer_want(buffer_want),
    .buffer_addr(buffer_addr),
    .buffer_go(buffer_go),
    .buffer_data(buffer_data)
  );

  // job loader
  logic load_start;
  logic load_done;
  logic [TILES-1:0] ld_valid;
  logic ld_table;
  logic [SLOT_BITS-1:0] ld_slot;
  logic [1:0] ld_lanes;
  logic [247:0] ld_data;
  logic [ERR_BITS-1:0] load_errors;

  sct_top_loader loader (
    .clk(clk),
    .rst_n(core_rst_n[SPINE]),
    .scan_en(scan_en),
    .start(load_start),
    .job_addr(job_addr),
    .log_size(job_log_size),
    .log_group(job_log_group),
    .done(load_done),
    .want(load_want),
    .addr(load_addr),
    .read_data(buffer_data),
    .ld_valid(ld_valid),
    .ld_table(ld_table),
    .ld_slot(ld_slot),
    .ld_lanes(ld_lanes),
    .ld_data(ld_data),
    .errors(load_errors)
  );

  // round sequencer
  logic [TILES-1:0] cmd_valid;
  logic [1:0] cmd_op;
  logic [SLOT_BITS-1:0] cmd_pairs;
  logic [TILES-1:0] active;
  logic rsum_fire;
  logic [7:0] sum_tag;
  logic [3:0] sum_round;
  logic waiting;
  logic accept;
  logic merge_start;
  logic [7:0] merge_job_addr;
  logic [2:0] merge_log_tiles;
  logic merge_done;

  sct_top_sequencer sequencer (
    .clk(clk),
    .rst_n(core_rst_n[SPINE]),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_tag(job_tag),
    .job_addr(job_addr),
    .job_log_size(job_log_size),
    .job_start(job_start),
    .job_merged(job_merged),
    .merged_pending(merged_pending),
    .load_start(load_start),
    .load_done(load_done),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_pairs(cmd_pairs),
    .active(active),
    .rsum_fire(rsum_fire),
    .rsum_tag(sum_tag),
    .rsum_round(sum_round),
    .waiting(waiting),
    .accept(accept),
    .merge_start(merge_start),
    .merge_addr(merge_job_addr),
    .merge_log_tiles(merge_log_tiles),
    .merge_done(merge_done),
    .merged_push(merged_push),
    .merged_slot(merged_slot),
    .merged_tag(merged_tag),
    .merged_addr(merged_addr),
    .merged_length(merged_length),
    .merged_log_size(merged_log_size),
    .merged_log_group(merged_log_group)
  );

  // challenge broadcast
  logic tile_chl_valid;
  logic [30:0] tile_chl_data;
  logic [ERR_BITS-1:0] challenge_errors;

  sct_top_challenge challenge (
    .clk(clk),
    .rst_n(core_rst_n[SOUTH]),
    .chl_valid(chl_valid),
    .chl_tag(chl_tag),
    .chl_data(chl_data),
    .waiting(waiting),
    .job_tag(sum_tag),
    .accept(accept),
    .tile_valid(tile_chl_valid),
    .tile_data(tile_chl_data),
    .errors(challenge_errors)
  );

  // adder tree and merge path
  logic [TILES-1:0][30:0] ps_e0;
  logic [TILES-1:0][30:0] ps_e2;
  logic select_valid;
  logic [TILES-1:0] select;
  logic [30:0] trunk_e0;
  logic [30:0] trunk_e2;

  sct_top_tree tree (
    .clk(clk),
    .rst_n(core_rst_n[SOUTH]),
    .ps_e0(ps_e0),
    .ps_e2(ps_e2),
    .active(active),
    .select_valid(select_valid),
    .select(select),
    .trunk_e0(trunk_e0),
    .trunk_e2(trunk_e2),
    .fire(rsum_fire),
    .tag(sum_tag),
    .round(sum_round),
    .rsum_valid(rsum_valid),
    .rsum_tag(rsum_tag),
    .rsum_round(rsum_round),
    .rsum_e0(rsum_e0),
    .rsum_e2(rsum_e2)
  );

  sct_top_merge merge (
    .clk(clk),
    .rst_n(core_rst_n[SPINE]),
    .start(merge_start),
    .job_addr(merge_job_addr),
    .log_tiles(merge_log_tiles),
    .done(merge_done),
    .select_valid(select_valid),
    .select(select),
    .trunk_e0(trunk_e0),
    .trunk_e2(trunk_e2),
    .want(merge_want),
    .addr(merge_addr),
    .write_table(merge_table),
    .grant(merge_grant),
    .word_a(merge_word_a),
    .word_b(merge_word_b)
  );

  // ring node 16 and status registers
  logic [ERR_BITS-1:0] error_set;
  logic node_out_valid;
  logic [7:0] node_out_data;

  assign error_set = link_errors | load_errors | challenge_errors;

  sct_top_ring_node ring_node (
    .clk(clk),
    .rst_n(core_rst_n[STATUS]),
    .ring_clk(ring_clk),
    .ring_rst_n(node_ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(node_out_valid),
    .ring_out_data(node_out_data),
    .error_set(error_set),
    .merged_sent(merged_sent)
  );

  // tiles in ring order, with scan chains 0 to 7 threaded through them
  logic [TILES:0] ring_valid;
  logic [TILES:0][7:0] ring_data;
  logic [TILES:0][7:0] scan_chain;
  logic [TILES-1:0][7:0] tile_scan_in;

  assign ring_valid[0] = node_out_valid;
  assign ring_data[0] = node_out_data;
  assign scan_chain[0] = scan_in[7:0];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    sct_tile tile (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(tile_rst_n[t]),
      .ring_rst_n(tile_ring_rst_n[t]),
      .cmd_valid(cmd_valid[t]),
      .cmd_op(cmd_op),
      .cmd_pairs(cmd_pairs),
      .chl_valid(tile_chl_valid),
      .chl_data(tile_chl_data),
      .ld_valid(ld_valid[t]),
      .ld_table(ld_table),
      .ld_slot(ld_slot),
      .ld_lanes(ld_lanes),
      .ld_data(ld_data),
      .ps_e0(ps_e0[t]),
      .ps_e2(ps_e2[t]),
      .ring_id(4'(t)),
      .ring_in_valid(ring_valid[t]),
      .ring_in_data(ring_data[t]),
      .ring_out_valid(ring_valid[t+1]),
      .ring_out_data(ring_data[t+1]),
      .scan_en(scan_en),
      .scan_in(tile_scan_in[t]),
      .scan_out(scan_chain[t+1])
    );
  end

  // Chain 7 of a tile starts on clk flip-flops and ends on ring_clk ones, so
  // each hop from one tile to the next passes from ring_clk back to clk. A
  // lockup latch on ring_clk, open while it is low, holds the sending tile's
  // bit for half a ring_clk period on each hop.
  logic [TILES-2:0] scan_chain_hop;
  logic [TILES-2:0] scan_lockup_tile;

  always_latch begin
    if (!ring_clk) scan_lockup_tile = scan_chain_hop;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile_scan
    if (t == 0) begin : g_first
      assign tile_scan_in[t] = scan_chain[t];
    end else begin : g_next
      assign scan_chain_hop[t-1] = scan_chain[t][7];
      assign tile_scan_in[t] = {scan_lockup_tile[t-1], scan_chain[t][6:0]};
    end
  end

  assign ring_out_valid = ring_valid[TILES];
  assign ring_out_data = ring_data[TILES];

  // chains 8 to 11 stay low until scan insertion
  assign scan_out = {4'b0000, scan_chain[TILES]};

  // Latency checks. A challenge reaches the tiles' challenge input registers
  // two edges after the port samples it, and a round sum leaves the port
  // register 13 + M edges after the tiles sample EVAL, which is 7 edges after
  // the last accumulate.
  logic [1:0] challenge_seen;
  logic [5:0] rsum_due;

  always_ff @(posedge clk) begin
    challenge_seen <= {challenge_seen[0], chl_valid && core_rst_n[SOUTH]};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n[SPINE]) begin
      rsum_due <= '0;
    end else if (cmd_valid[0] && cmd_op == CMD_EVAL) begin
      rsum_due <= 6'(cmd_pairs) + 6'd13;
    end else if (rsum_due != '0) begin
      rsum_due <= rsum_due - 6'd1;
    end
  end

`ifndef SYNTHESIS
  // The checks start once the reset has been seen: from power-up the
  // registers hold any value until the first reset reaches them.
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!core_rst_n[SOUTH]) checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on && core_rst_n[SOUTH] && tile_chl_valid) begin
      assert (challenge_seen[1]);
    end
    if (checks_on && core_rst_n[SOUTH] && rsum_due == 6'd1) begin
      assert (rsum_fire);
    end
  end
`endif

endmodule
