// Job loader: table words from the buffer to the tiles
//
// The loader walks the job's words tile by tile, so tile t gets its next word
// max(T, 4) cycles after its last one. With fewer than four tiles the unused
// phases are left to the link. Each word read from the buffer is registered,
// reduced mod p lane by lane, and sent along the spine with a valid for its tile.
module sct_top_loader
  import sct_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // job
  input  logic start,
  input  logic [7:0] job_addr,
  input  logic [3:0] log_size,
  input  logic [1:0] log_group,
  output logic done,

  // buffer
  output logic want,
  output logic [7:0] addr,
  input  logic [255:0] read_data,

  // tiles
  output logic [TILES-1:0] ld_valid,
  output logic ld_table,
  output logic [SLOT_BITS-1:0] ld_slot,
  output logic [1:0] ld_lanes,
  output logic [8*31-1:0] ld_data,

  output logic [ERR_BITS-1:0] errors
);

  localparam int TILE_BITS = $clog2(TILES);

  // from the claim to read data at the macro output
  localparam int READ_DELAY = 5;

  // from the last claim until the tiles may take a command
  localparam int DRAIN = 10;

  // job shape
  logic [3:0] log_entries;
  logic [3:0] log_tiles;
  logic [3:0] log_stride;

  assign log_entries = log_size > 4'(SLOT_BITS) ? 4'(SLOT_BITS) : log_size;
  assign log_tiles = log_size - log_entries;
  assign log_stride = log_entries - {2'b00, log_group};

  // walk state
  logic running;
  logic [TILE_BITS:0] tiles;
  logic [TILE_BITS-1:0] last_phase;
  logic [7:0] stride;
  logic [SLOT_BITS-1:0] last_row;
  logic [7:0] table_b;
  logic [1:0] group_log;
  logic [TILE_BITS-1:0] phase;
  logic [7:0] tile_offset;
  logic [SLOT_BITS-1:0] row;
  logic [7:0] row_addr;
  logic second_table;
  logic [3:0] drain;

  logic phase_end;
  logic row_end;

  assign want = running && {1'b0, phase} < tiles;
  assign addr = row_addr + tile_offset;
  assign phase_end = phase == last_phase;
  assign row_end = row == last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      drain <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= drain == 4'd1;
      if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      if (start) begin
        running <= 1'b1;
      end else if (running && phase_end && row_end && second_table) begin
        running <= 1'b0;
        drain <= 4'(DRAIN);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tiles <= (TILE_BITS + 1)'(1) << log_tiles;
      last_phase <= log_tiles < 4'd2 ? TILE_BITS'(3) : TILE_BITS'((32'd1 << log_tiles) - 1);
      stride <= 8'd1 << log_stride;
      last_row <= SLOT_BITS'((32'd1 << log_stride) - 1);
      table_b <= job_addr + (8'd1 << (log_size - {2'b00, log_group}));
      group_log <= log_group;
      phase <= '0;
      tile_offset <= 8'd0;
      row <= '0;
      row_addr <= job_addr;
      second_table <= 1'b0;
    end else if (running) begin
      if (phase_end) begin
        phase <= '0;
        tile_offset <= 8'd0;
        if (row_end) begin
          row <= '0;
          row_addr <= table_b;
          second_table <= 1'b1;
        end else begin
          row <= row + SLOT_BITS'(1);
          row_addr <= row_addr + 8'd1;
        end
      end else begin
        phase <= phase + TILE_BITS'(1);
        tile_offset <= tile_offset + stride;
      end
    end
  end

  // word description, carried alongside the buffer read
  logic [READ_DELAY-1:0] pipe_valid;
  logic [READ_DELAY-1:0][TILE_BITS-1:0] pipe_tile;
  logic [READ_DELAY-1:0] pipe_table;
  logic [READ_DELAY-1:0][SLOT_BITS-1:0] pipe_slot;
  logic [READ_DELAY-1:0][1:0] pipe_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_DELAY-2:0], want};
    end
  end

  always_ff @(posedge clk) begin
    pipe_tile <= {pipe_tile[READ_DELAY-2:0], phase};
    pipe_table <= {pipe_table[READ_DELAY-2:0], second_table};
    pipe_slot <= {pipe_slot[READ_DELAY-2:0], row << group_log};
    pipe_lanes <= {pipe_lanes[READ_DELAY-2:0], group_log};
  end

  // read data register
  logic raw_valid;
  logic [TILE_BITS-1:0] raw_tile;
  logic raw_table;
  logic [SLOT_BITS-1:0] raw_slot;
  logic [1:0] raw_lanes;
  logic [255:0] raw_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= pipe_valid[READ_DELAY-1];
    end
  end

  logic raw_clk;

  sct_clock_gate raw_gate (
    .clk(clk),
    .enable(pipe_valid[READ_DELAY-1]),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_tile <= pipe_tile[READ_DELAY-1];
    raw_table <= pipe_table[READ_DELAY-1];
    raw_slot <= pipe_slot[READ_DELAY-1];
    raw_lanes <= pipe_lanes[READ_DELAY-1];
    raw_data <= read_data;
  end

  // lane reduction mod p: a lane is its low 31 bits plus bit 31, because
  // 2^31 = 1 mod p, and the modular adder also takes a low part equal to p
  logic [7:0][30:0] reduced;
  logic [7:0] lane_noncanon;
  logic [7:0] lane_used;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    sct_mod_add reduce (
      .a(raw_data[32*i+:31]),
      .b({30'd0, raw_data[32*i+31]}),
      .sum(reduced[i])
    );

    assign lane_noncanon[i] = raw_data[32*i+31] || &raw_data[32*i+:31];
    assign lane_used[i] = i < (1 << raw_lanes);
  end

  // reduced word register
  logic word_valid;
  logic [TILE_BITS-1:0] word_tile;
  logic word_table;
  logic [SLOT_BITS-1:0] word_slot;
  logic [1:0] word_lanes;
  logic [8*31-1:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      errors <= '0;
    end else begin
      word_valid <= raw_valid;
      errors[ERR_NONCANON] <= raw_valid && |(lane_noncanon & lane_used);
    end
  end

  always_ff @(posedge clk) begin
    word_tile <= raw_tile;
    word_table <= raw_table;
    word_slot <= raw_slot;
    word_lanes <= raw_lanes;
    word_data <= reduced;
  end

  // spine register, one valid per tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        ld_valid[t] <= word_valid && word_tile == TILE_BITS'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    ld_table <= word_table;
    ld_slot <= word_slot;
    ld_lanes <= word_lanes;
    ld_data <= word_data;
  end

endmodule
