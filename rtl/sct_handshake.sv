// Four-phase request and acknowledge crossing of a held data word.
// The source loads its data register when a request starts and holds it until both the request
// and the acknowledge are back at zero, and the destination loads its copy once it sees the request.
// Each side is cleared by its own reset and by the other side's reset, synchronised here, so a
// transfer in flight is dropped and never repeated. The source reports such a drop with a pulse on
// src_dropped unless it was itself in reset.
module sct_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_dropped,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic dst_reset_seen_n;
  logic src_active;
  logic request;
  logic acknowledge_seen;
  logic start;
  logic [WIDTH-1:0] held_data;

  logic src_reset_seen_n;
  logic dst_active;
  logic request_seen;
  logic acknowledge;
  logic capture;

  // source side
  sct_sync u_dst_reset_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_rst_n),
    .q     (dst_reset_seen_n)
  );

  assign src_active = src_rst_n & dst_reset_seen_n;

  sct_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_active),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign src_busy = !src_active | request | acknowledge_seen;
  assign start = src_valid & !src_busy;

  always_ff @(posedge src_clk) begin
    if (!src_active) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (start) begin
      held_data <= src_data;
    end
  end

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_dropped <= 1'b0;
    end else begin
      src_dropped <= !dst_reset_seen_n & request & !acknowledge_seen;
    end
  end

  // destination side
  sct_sync u_src_reset_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_rst_n),
    .q     (src_reset_seen_n)
  );

  assign dst_active = dst_rst_n & src_reset_seen_n;

  sct_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_active),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen & !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_active) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      dst_valid <= capture;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (capture) begin
      dst_data <= held_data;
    end
  end

endmodule
