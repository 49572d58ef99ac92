// Tile ring node: forwards the ring stream through one register stage and answers the packets
// that name it. The clk-domain registers are read from copies that a handshake refreshes.
// The register value is taken at beat 1, so a copy that changes during the packet never tears it.
// After ring_rst_n the node serves no packet until a status copy taken after the reset has crossed,
// and it keeps counting beats through the reset, so that it leaves the reset in step with the host.
module sct_tile_ring
  import sct_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_id,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        copy_arrived,
  input  logic [2:0]  copy_state,
  input  logic [15:0] copy_passes
);

  logic [2:0] beat;
  logic named;
  logic answering;
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic [1:0] byte_index;
  logic copy_fresh;

  // beat count, restarted by every gap in the stream and by nothing else
  always_ff @(posedge ring_clk) begin
    if (!ring_in_valid) begin
      beat <= '0;
    end else if (beat == 3'd5) begin
      beat <= '0;
    end else begin
      beat <= beat + 3'd1;
    end
  end

  // set once a copy taken after the ring reset has crossed
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_fresh <= 1'b0;
    end else if (copy_arrived) begin
      copy_fresh <= 1'b1;
    end
  end

  assign named = copy_fresh && ring_in_valid && beat == 3'd0 && ring_in_data[4:0] == {1'b0, ring_id} && !ring_in_data[6];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answering <= 1'b0;
    end else if (ring_in_valid && beat == 3'd0) begin
      answering <= named && !ring_in_data[7];
    end
  end

  // The tile has no ring-writable clk-domain register, so RINGSTAT can never be set and reads as zero.
  always_comb begin
    case (ring_in_data)
      REG_STATUS: register_value = {29'd0, copy_state};
      REG_PASSES: register_value = {16'd0, copy_passes};
      default: register_value = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && beat == 3'd1) begin
      read_value <= register_value;
    end
  end

  // output stage; after the reset the stream restarts at a beat 0
  assign byte_index = 2'(beat - 3'd2);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid && (ring_out_valid || beat == 3'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (named) begin
      ring_out_data <= ring_in_data | 8'h40;
    end else if (answering && beat >= 3'd2) begin
      ring_out_data <= read_value[8 * byte_index +: 8];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
