// Merge path: packs each tile's last entries into merged words
//
// After MERGE every active tile shows slot 0 of A on ps_e0 and of B on ps_e2.
// We select one tile a cycle at the tree input, take its pair from the trunk six
// cycles later into lane t mod 8 of two pack registers, and write the pack
// registers to the job's range as merged A and merged B, eight tiles at a time.
module sct_top_merge
  import sct_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [7:0] job_addr,
  input  logic [2:0] log_tiles,
  output logic done,

  // tree input select
  output logic select_valid,
  output logic [TILES-1:0] select,
  input  logic [30:0] trunk_e0,
  input  logic [30:0] trunk_e2,

  // buffer writes
  output logic want,
  output logic [7:0] addr,
  output logic write_table,
  input  logic grant,
  output logic [255:0] word_a,
  output logic [255:0] word_b
);

  localparam int TILE_BITS = $clog2(TILES);

  // select register to the trunk register: mask, four levels, trunk
  localparam int TREE_DELAY = 6;

  // grant to the write at the macro
  localparam int WRITE_DELAY = 4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ISSUE,
    DRAIN,
    WRITE_A,
    WRITE_B,
    FLUSH
  } merge_state_t;

  merge_state_t state;
  logic [TILE_BITS-1:0] tile;
  logic [2:0] last_lane;
  logic last_group;
  logic [7:0] base;
  logic [7:0] width;
  logic [2:0] flush;

  logic [TREE_DELAY-1:0] lane_valid;
  logic [TREE_DELAY-1:0][2:0] lane;

  logic [7:0][30:0] pack_a;
  logic [7:0][30:0] pack_b;

  logic group_end;
  logic clear;

  assign group_end = tile[2:0] == last_lane;
  assign select_valid = state == ISSUE;
  assign want = state == WRITE_A || state == WRITE_B;
  assign write_table = state == WRITE_B;
  assign addr = state == WRITE_B ? base + width : base;
  assign clear = state == SETTLE;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      select[t] = tile == TILE_BITS'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (group_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (lane_valid == '0) begin
            state <= WRITE_A;
          end
        end
        WRITE_A: begin
          if (grant) begin
            state <= WRITE_B;
          end
        end
        WRITE_B: begin
          if (grant) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush == 3'd0 && last_group) begin
            state <= IDLE;
            done <= 1'b1;
          end else if (flush == 3'd0) begin
            state <= SETTLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tile <= '0;
      last_lane <= log_tiles > 3'd3 ? 3'd7 : 3'((4'd1 << log_tiles) - 4'd1);
      last_group <= log_tiles <= 3'd3;
      base <= job_addr;
      width <= log_tiles > 3'd3 ? 8'd2 : 8'd1;
    end else if (state == ISSUE) begin
      tile <= tile + TILE_BITS'(1);
    end else if (state == FLUSH && flush == 3'd0) begin
      last_group <= 1'b1;
      base <= base + 8'd1;
    end

    if (state == WRITE_B && grant) begin
      flush <= 3'(WRITE_DELAY - 1);
    end else if (flush != 3'd0) begin
      flush <= flush - 3'd1;
    end
  end

  // lanes in flight through the tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[TREE_DELAY-2:0], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane <= {lane[TREE_DELAY-2:0], tile[2:0]};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (clear) begin
        pack_a[i] <= 31'd0;
        pack_b[i] <= 31'd0;
      end else if (lane_valid[TREE_DELAY-1] && lane[TREE_DELAY-1] == 3'(i)) begin
        pack_a[i] <= trunk_e0;
        pack_b[i] <= trunk_e2;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_a[32*i+:32] = {1'b0, pack_a[i]};
      word_b[32*i+:32] = {1'b0, pack_b[i]};
    end
  end

endmodule
