// Reset synchronisers and registered reset distribution for both clocks
module sct_top_reset
  import sct_pkg::*;
#(
  parameter int CORE_COPIES = 4
) (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  output logic [CORE_COPIES-1:0] core_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic node_ring_rst_n,
  output logic [TILES-1:0] tile_ring_rst_n
);

  // clk domain
  logic core_sync_n;
  logic core_root_n;

  sct_reset_sync core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_root_n <= core_sync_n;
  end

  // Every region and every tile gets a reset flop of its own, placed beside
  // it. The copies carry keep so that synthesis does not merge them back into
  // one flop that drives the whole die.
  for (genvar i = 0; i < CORE_COPIES; i++) begin : g_core_copy
    (* keep *)
    always_ff @(posedge clk) begin
      core_rst_n[i] <= core_root_n;
    end
  end

  for (genvar i = 0; i < TILES; i++) begin : g_tile_copy
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[i] <= core_root_n;
    end
  end

  // ring domain
  logic ring_sync_n;
  logic ring_root_n;

  sct_reset_sync ring_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_sync_n(ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_root_n <= ring_sync_n;
    node_ring_rst_n <= ring_root_n;
  end

  for (genvar i = 0; i < TILES; i++) begin : g_tile_ring_copy
    (* keep *)
    always_ff @(posedge ring_clk) begin
      tile_ring_rst_n[i] <= ring_root_n;
    end
  end

endmodule
