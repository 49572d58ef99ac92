// Link output: DATA and MERGED frames in request order
//
// READ headers and finished merges queue their requests here. The frame engine
// sends a request's header and then reads its words from the buffer in the
// cycles that the buffer has left over. Headers and read words pass through the
// same two-stage pipeline into a skid FIFO, and a read is only started when the
// FIFO has room for everything in flight, so lko_ready can drop at any time.
module sct_top_link_out
  import sct_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // link port
  output logic lko_valid,
  input  logic lko_ready,
  output logic lko_last,
  output logic [255:0] lko_data,

  // READ requests
  input  logic read_push,
  input  logic [7:0] read_tag,
  input  logic [7:0] read_addr,
  input  logic [8:0] read_length,
  output logic read_full,

  // MERGED requests
  input  logic merged_push,
  input  logic merged_slot,
  input  logic [7:0] merged_tag,
  input  logic [7:0] merged_addr,
  input  logic [8:0] merged_length,
  input  logic [3:0] merged_log_size,
  input  logic [1:0] merged_log_group,

  // frame sent
  output logic release_valid,
  output logic release_slot,
  output logic merged_sent,

  // buffer reads
  output logic buffer_want,
  output logic [7:0] buffer_addr,
  input  logic buffer_go,
  input  logic [255:0] buffer_data
);

  localparam int READ_QUEUE = 4;
  localparam int FIFO_DEPTH = 4;

  // every READ place plus one MERGED request for each job slot
  localparam int REQUESTS = READ_QUEUE + 2;

  typedef struct packed {
    logic merged;
    logic slot;
    logic [7:0] tag;
    logic [7:0] addr;
    logic [8:0] length;
    logic [3:0] log_size;
    logic [1:0] log_group;
  } request_t;

  // request queue, two writes a cycle
  function automatic logic [2:0] advance(logic [2:0] index, logic [1:0] count);
    logic [3:0] sum;
    sum = {1'b0, index} + {2'b00, count};
    return sum >= 4'(REQUESTS) ? 3'(sum - 4'(REQUESTS)) : sum[2:0];
  endfunction

  request_t [REQUESTS-1:0] queue;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic queue_pop;
  request_t read_request;
  request_t merged_request;
  request_t head;

  always_comb begin
    read_request.merged = 1'b0;
    read_request.slot = 1'b0;
    read_request.tag = read_tag;
    read_request.addr = read_addr;
    read_request.length = read_length;
    read_request.log_size = 4'd0;
    read_request.log_group = 2'd0;

    merged_request.merged = 1'b1;
    merged_request.slot = merged_slot;
    merged_request.tag = merged_tag;
    merged_request.addr = merged_addr;
    merged_request.length = merged_length;
    merged_request.log_size = merged_log_size;
    merged_request.log_group = merged_log_group;
  end

  assign head = queue[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_head <= advance(queue_head, {1'b0, queue_pop});
      queue_tail <= advance(queue_tail, 2'(read_push) + 2'(merged_push));
      queue_count <= queue_count + 4'(read_push) + 4'(merged_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      queue[queue_tail] <= read_request;
    end
    if (merged_push) begin
      queue[advance(queue_tail, {1'b0, read_push})] <= merged_request;
    end
  end

  // frame engine
  typedef struct packed {
    logic header;
    logic last;
    logic merged;
    logic slot;
    logic [73:0] fields;
  } item_t;

  logic reading;
  logic [7:0] word_addr;
  logic [8:0] words_left;
  logic frame_merged;
  logic frame_slot;
  logic [2:0] in_flight;
  logic [2:0] fifo_count;
  logic room;
  logic send_header;
  item_t issue;

  assign room = 3'(in_flight) + fifo_count < 3'(FIFO_DEPTH);
  assign send_header = !reading && queue_count != 4'd0 && room;
  assign queue_pop = send_header;
  assign buffer_want = reading && room;
  assign buffer_addr = word_addr;

  always_comb begin
    issue.header = send_header;
    issue.last = !send_header && words_left == 9'd1;
    issue.merged = send_header ? head.merged : frame_merged;
    issue.slot = send_header ? head.slot : frame_slot;
    issue.fields = {head.log_group, head.log_size, 3'b000, head.length, head.addr, head.tag,
                    head.merged ? OP_MERGED : OP_DATA, MARKER};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (send_header) begin
      reading <= 1'b1;
    end else if (buffer_go && words_left == 9'd1) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      word_addr <= head.addr;
      words_left <= head.length;
      frame_merged <= head.merged;
      frame_slot <= head.slot;
    end else if (buffer_go) begin
      word_addr <= word_addr + 8'd1;
      words_left <= words_left - 9'd1;
    end
  end

  // pipeline alongside the buffer read
  logic [1:0] pipe_valid;
  item_t [1:0] pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 2'b00;
    end else begin
      pipe_valid <= {pipe_valid[0], send_header || buffer_go};
    end
  end

  always_ff @(posedge clk) begin
    pipe <= {pipe[0], issue};
  end

  assign in_flight = 3'(pipe_valid[0]) + 3'(pipe_valid[1]);

  // skid FIFO
  logic [FIFO_DEPTH-1:0][255:0] fifo_data;
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [FIFO_DEPTH-1:0] fifo_merged;
  logic [FIFO_DEPTH-1:0] fifo_slot;
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic fifo_push;
  logic fifo_pop;
  logic [255:0] push_data;
  logic output_merged;
  logic output_slot;
  logic accepted;

  assign fifo_push = pipe_valid[1];
  assign push_data = pipe[1].header ? {182'd0, pipe[1].fields} : buffer_data;
  assign accepted = lko_valid && lko_ready;
  assign fifo_pop = fifo_count != 3'd0 && (!lko_valid || lko_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_head <= fifo_head + 2'(fifo_pop);
      fifo_tail <= fifo_tail + 2'(fifo_push);
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [255:0] entry_data;
    logic entry_last;
    logic entry_merged;
    logic entry_slot;

    sct_clock_gate entry_gate (
      .clk(clk),
      .enable(fifo_push && fifo_tail == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
      entry_last <= pipe[1].last;
      entry_merged <= pipe[1].merged;
      entry_slot <= pipe[1].slot;
    end

    assign fifo_data[i] = entry_data;
    assign fifo_last[i] = entry_last;
    assign fifo_merged[i] = entry_merged;
    assign fifo_slot[i] = entry_slot;
  end

  // output register
  logic output_clk;

  sct_clock_gate output_gate (
    .clk(clk),
    .enable(fifo_pop),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lko_valid <= 1'b0;
      lko_last <= 1'b0;
    end else if (fifo_pop) begin
      lko_valid <= 1'b1;
      lko_last <= fifo_last[fifo_head];
    end else if (lko_ready) begin
      lko_valid <= 1'b0;
    end
  end

  always_ff @(posedge output_clk) begin
    lko_data <= fifo_data[fifo_head];
    output_merged <= fifo_merged[fifo_head];
    output_slot <= fifo_slot[fifo_head];
  end

  // frame ends: READ places and job slots come free
  logic [2:0] read_count;
  logic read_done;

  assign read_done = accepted && lko_last && !output_merged;
  assign read_full = read_count == 3'(READ_QUEUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= 3'd0;
      release_valid <= 1'b0;
      merged_sent <= 1'b0;
    end else begin
      read_count <= read_count + 3'(read_push) - 3'(read_done);
      release_valid <= accepted && lko_last && output_merged;
      merged_sent <= accepted && lko_last && output_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted && lko_last) begin
      release_slot <= output_slot;
    end
  end

endmodule
