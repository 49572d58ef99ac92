// One register-file read port, a balanced tree of two-input multiplexers
module sct_tile_read_port
  import sct_pkg::*;
(
  input  logic [ENTRIES-1:0][30:0] entries,
  input  logic [SLOT_BITS-1:0]     slot,
  output logic [30:0]              data
);

  // level k selects on slot bit k and halves the candidates
  for (genvar level = 0; level <= SLOT_BITS; level++) begin : tree
    localparam int WIDTH = ENTRIES >> level;

    logic [WIDTH-1:0][30:0] nodes;

    if (level == 0) begin : leaves
      assign nodes = entries;
    end else begin : muxes
      for (genvar node = 0; node < WIDTH; node++) begin : pick
        assign nodes[node] = slot[level - 1] ? tree[level - 1].nodes[2 * node + 1] : tree[level - 1].nodes[2 * node];
      end
    end
  end

  assign data = tree[SLOT_BITS].nodes[0];

endmodule
