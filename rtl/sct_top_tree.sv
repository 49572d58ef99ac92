// Adder tree over the tiles' partial sums, and the rsum_ port register
//
// Each of e0 and e2 has 15 modular adders in four registered levels, followed by
// a trunk register that carries the sums to the south band. The inputs are masked
// here, by the job's active tiles for a round sum and by one tile a cycle for the
// merge, because the ps_ outputs of idle tiles keep whatever an older job left.
module sct_top_tree
  import sct_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [TILES-1:0][30:0] ps_e0,
  input  logic [TILES-1:0][30:0] ps_e2,

  // input mask
  input  logic [TILES-1:0] active,
  input  logic select_valid,
  input  logic [TILES-1:0] select,

  output logic [30:0] trunk_e0,
  output logic [30:0] trunk_e2,

  // round sum port
  input  logic fire,
  input  logic [7:0] tag,
  input  logic [3:0] round,
  output logic rsum_valid,
  output logic [7:0] rsum_tag,
  output logic [3:0] rsum_round,
  output logic [30:0] rsum_e0,
  output logic [30:0] rsum_e2
);

  logic [TILES-1:0] mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else begin
      mask <= select_valid ? select : active;
    end
  end

  logic [TILES-1:0][30:0] masked_e0;
  logic [TILES-1:0][30:0] masked_e2;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      masked_e0[t] = mask[t] ? ps_e0[t] : 31'd0;
      masked_e2[t] = mask[t] ? ps_e2[t] : 31'd0;
    end
  end

  // Nodes are numbered as a heap: the masked inputs are 0 to 15, and adder i
  // adds nodes 2i and 2i + 1 into register 16 + i, so the levels follow in turn.
  logic [TILES-2:0][30:0] level_e0;
  logic [TILES-2:0][30:0] level_e2;
  logic [2*TILES-3:0][30:0] node_e0;
  logic [2*TILES-3:0][30:0] node_e2;
  logic [TILES-2:0][30:0] sum_e0;
  logic [TILES-2:0][30:0] sum_e2;

  assign node_e0 = {level_e0[TILES-3:0], masked_e0};
  assign node_e2 = {level_e2[TILES-3:0], masked_e2};

  for (genvar i = 0; i < TILES - 1; i++) begin : g_adder
    sct_mod_add add_e0 (
      .a(node_e0[2*i]),
      .b(node_e0[2*i+1]),
      .sum(sum_e0[i])
    );

    sct_mod_add add_e2 (
      .a(node_e2[2*i]),
      .b(node_e2[2*i+1]),
      .sum(sum_e2[i])
    );
  end

  always_ff @(posedge clk) begin
    level_e0 <= sum_e0;
    level_e2 <= sum_e2;
  end

  // trunk register to the south band
  always_ff @(posedge clk) begin
    trunk_e0 <= level_e0[TILES-2];
    trunk_e2 <= level_e2[TILES-2];
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsum_valid <= 1'b0;
    end else begin
      rsum_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      rsum_tag <= tag;
      rsum_round <= round;
      rsum_e0 <= trunk_e0;
      rsum_e2 <= trunk_e2;
    end
  end

endmodule
