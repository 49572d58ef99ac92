// Load word staging and its lane pairs for the two write ports
module sct_tile_load
  import sct_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 load_accept,
  input  logic                 load_active,
  input  logic [1:0]           load_step,
  input  logic                 ld_table,
  input  logic [4:0]           ld_slot,
  input  logic [1:0]           ld_lanes,
  input  logic [247:0]         ld_data,

  output logic                 write0_valid,
  output logic                 write1_valid,
  output logic                 write_table,
  output logic [SLOT_BITS-1:0] write0_slot,
  output logic [SLOT_BITS-1:0] write1_slot,
  output logic [30:0]          write0_data,
  output logic [30:0]          write1_data
);

  logic staging_clk;
  logic staged_table;
  logic [SLOT_BITS-1:0] staged_slot;
  logic [1:0] staged_lanes;
  logic [247:0] staged_data;
  logic [3:0] lane_count;
  logic [3:0] even_lane;
  logic [SLOT_BITS-1:0] step_offset;

  sct_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (load_accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_table <= ld_table;
    staged_slot <= ld_slot[SLOT_BITS-1:0];
    staged_lanes <= ld_lanes;
    staged_data <= ld_data;
  end

  // lanes 2i and 2i + 1 at step i
  assign lane_count = 4'd1 << staged_lanes;
  assign even_lane = {1'b0, load_step, 1'b0};
  assign step_offset = SLOT_BITS'({load_step, 1'b0});

  assign write0_valid = load_active && even_lane < lane_count;
  assign write1_valid = load_active && even_lane + 4'd1 < lane_count;
  assign write_table = staged_table;
  assign write0_slot = staged_slot + step_offset;
  assign write1_slot = staged_slot + step_offset + 1'b1;
  assign write0_data = staged_data[62 * load_step +: 31];
  assign write1_data = staged_data[62 * load_step + 31 +: 31];

endmodule
