// Ring node 16 and the top's control and status registers
//
// The node forwards the ring stream through one ring_clk register and answers
// packets that name node 16. ERRORS, JOBS and SCRATCH live in the clk domain:
// the ring side reads copies that one handshake refreshes continuously, and
// writes to ERRORS and SCRATCH cross by a second handshake, one at a time.
module sct_top_ring_node
  import sct_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // ring stream
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // clk-domain events
  input  logic [ERR_BITS-1:0] error_set,
  input  logic merged_sent
);

  localparam logic [31:0] ID_VALUE = 32'h5343_0000 + 32'(ENTRIES);

  // clk domain: ERRORS, JOBS, SCRATCH
  logic [ERR_BITS-1:0] errors;
  logic [15:0] jobs;
  logic [31:0] scratch;
  logic write_valid;
  logic [32:0] write_word;
  logic write_scratch;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
      jobs <= 16'd0;
      scratch <= 32'd0;
    end else begin
      if (write_valid && !write_scratch) begin
        errors <= (errors & ~write_data[ERR_BITS-1:0]) | error_set;
      end else begin
        errors <= errors | error_set;
      end
      if (merged_sent) begin
        jobs <= jobs + 16'd1;
      end
      if (write_valid && write_scratch) begin
        scratch <= write_data;
      end
    end
  end

  // register copies to the ring domain, sent again as soon as one has crossed
  logic [ERR_BITS+47:0] copy;
  logic copy_arrived;

  /* verilator lint_off PINCONNECTEMPTY */
  sct_handshake #(
    .WIDTH(ERR_BITS + 48)
  ) copy_crossing (
    .src_clk(clk),
    .src_rst_n(rst_n),
    .src_valid(1'b1),
    .src_data({scratch, jobs, errors}),
    .src_busy(),
    .src_dropped(),
    .dst_clk(ring_clk),
    .dst_rst_n(ring_rst_n),
    .dst_valid(copy_arrived),
    .dst_data(copy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // While rst_n holds the clk side, its registers are zero but no copy can
  // cross, so reads return zero until the first copy taken after the reset.
  // After ring_rst_n the node serves no packet until a copy taken after the
  // ring reset has crossed, or while the clk side is in reset.
  logic core_running;
  logic copy_valid;
  logic copy_fresh;
  logic [ERR_BITS+47:0] shown;

  sct_sync core_reset_seen (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_running)
  );

  always_ff @(posedge ring_clk) begin
    if (!core_running) begin
      copy_valid <= 1'b0;
    end else if (copy_arrived) begin
      copy_valid <= 1'b1;
    end
  end

  assign shown = copy_valid ? copy : '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_fresh <= 1'b0;
    end else if (copy_arrived || !core_running) begin
      copy_fresh <= 1'b1;
    end
  end

  // ring stream
  logic [2:0] beat;
  logic head;
  logic named;
  logic answering;
  logic writing;
  logic [7:0] register_addr;
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic [1:0] byte_index;
  logic [31:0] data;
  logic [1:0] ringstat;
  logic crossing_busy;
  logic crossing_dropped;
  logic bounce;
  logic complete;
  logic cross_start;
  logic to_scratch;

  // beat count, restarted by every gap in the stream and by nothing else, so
  // that the node leaves its reset in step with the host's packets
  always_ff @(posedge ring_clk) begin
    if (!ring_in_valid) begin
      beat <= 3'd0;
    end else if (beat == 3'd5) begin
      beat <= 3'd0;
    end else begin
      beat <= beat + 3'd1;
    end
  end

  // The done bit leaves with beat 0, before the address is known, so a write
  // that finds the crossing busy is turned away whatever register it names.
  // A packet right behind a write meets that write as it starts to cross.
  assign head = ring_in_valid && beat == 3'd0;
  assign named = head && copy_fresh && ring_in_data[4:0] == TOP_NODE && !ring_in_data[6];
  assign bounce = named && ring_in_data[7] && (crossing_busy || cross_start);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answering <= 1'b0;
      writing <= 1'b0;
    end else if (head) begin
      answering <= named && !bounce;
      writing <= named && !bounce && ring_in_data[7];
    end
  end

  always_comb begin
    case (ring_in_data)
      REG_ID: register_value = ID_VALUE;
      REG_ERRORS: register_value = {{(32 - ERR_BITS){1'b0}}, shown[ERR_BITS-1:0]};
      REG_JOBS: register_value = {16'd0, shown[ERR_BITS+15:ERR_BITS]};
      REG_SCRATCH: register_value = shown[ERR_BITS+47:ERR_BITS+16];
      REG_RINGSTAT: register_value = {30'd0, ringstat};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && beat == 3'd1) begin
      register_addr <= ring_in_data;
      read_value <= register_value;
    end
  end

  // write data, complete with beat 5
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && beat >= 3'd2) begin
      data <= {ring_in_data, data[31:8]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= writing && ring_in_valid && beat == 3'd5;
    end
  end

  assign to_scratch = register_addr == REG_SCRATCH;
  assign cross_start = complete && (register_addr == REG_ERRORS || to_scratch);

  // RINGSTAT: RINGDROP and XFERDROP, write 1 to clear. A write turned away
  // because rst_n holds the clk side is not a RINGDROP.
  logic ring_drop;

  assign ring_drop = bounce && core_running;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ringstat <= 2'b00;
    end else begin
      if (complete && register_addr == REG_RINGSTAT) begin
        ringstat <= (ringstat & ~data[1:0]) | {crossing_dropped, ring_drop};
      end else begin
        ringstat <= ringstat | {crossing_dropped || (cross_start && crossing_busy), ring_drop};
      end
    end
  end

  // writes to the clk domain
  sct_handshake #(
    .WIDTH(33)
  ) write_crossing (
    .src_clk(ring_clk),
    .src_rst_n(ring_rst_n),
    .src_valid(cross_start),
    .src_data({to_scratch, data}),
    .src_busy(crossing_busy),
    .src_dropped(crossing_dropped),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_valid(write_valid),
    .dst_data(write_word)
  );

  assign write_scratch = write_word[32];
  assign write_data = write_word[31:0];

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
    if (named && !bounce) begin
      ring_out_data <= ring_in_data | 8'h40;
    end else if (answering && !writing && beat >= 3'd2) begin
      ring_out_data <= read_value[8*byte_index+:8];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
