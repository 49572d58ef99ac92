// Link input: port registers, header checks and the WRITE data path
//
// Every accepted beat is registered at the west edge (stage A), where its header
// fields and range sums are decoded whether or not it turns out to be a header.
// Stage B holds the parser. It checks headers against the job slots and the READ
// queue, hands READ and RUN requests on, and presents WRITE data to the buffer
// controller, which kept the buffer free for this beat when it raised lki_ready.
module sct_top_link_in
  import sct_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // link port
  input  logic lki_valid,
  output logic lki_ready,
  input  logic lki_last,
  input  logic [255:0] lki_data,

  // buffer
  input  logic slot_free,
  output logic write_valid,
  output logic [7:0] write_addr,
  output logic [255:0] write_data,

  // READ requests
  input  logic read_full,
  output logic read_push,
  output logic [7:0] read_tag,
  output logic [7:0] read_addr,
  output logic [8:0] read_length,

  // RUN requests and held job ranges
  input  logic slot_available,
  input  logic [1:0] slot_held,
  input  logic [1:0][7:0] slot_first,
  input  logic [1:0][7:0] slot_last,
  output logic run_push,
  output logic [7:0] run_tag,
  output logic [7:0] run_addr,
  output logic [3:0] run_log_size,
  output logic [1:0] run_log_group,
  output logic [7:0] run_last,

  output logic [ERR_BITS-1:0] errors
);

  localparam int MAX_LOG_SIZE = $clog2(TILES * ENTRIES);

  typedef enum logic [1:0] {
    SEARCH,
    HEADER,
    WRITE,
    DROP
  } parse_state_t;

  // stage A: port registers
  logic a_valid;
  logic a_last;
  logic [255:0] a_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lki_ready <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      lki_ready <= slot_free;
      a_valid <= lki_valid && lki_ready;
    end
  end

  always_ff @(posedge clk) begin
    a_last <= lki_last;
    a_data <= lki_data;
  end

  // stage A: header decode
  logic [7:0] a_opcode;
  logic [7:0] a_addr;
  logic [8:0] a_length;
  logic [3:0] a_log_size;
  logic [1:0] a_log_group;
  logic a_marker_ok;
  logic a_write;
  logic a_read;
  logic a_run;
  logic [9:0] a_write_end;
  logic a_length_bad;
  logic [7:0] a_write_last;
  logic a_size_bad;
  logic [4:0] a_span_log;
  logic [10:0] a_span;
  logic [10:0] a_run_end;
  logic a_run_over;
  logic [7:0] a_run_last;

  assign a_opcode = a_data[39:32];
  assign a_addr = a_data[55:48];
  assign a_length = a_data[64:56];
  assign a_log_size = a_data[71:68];
  assign a_log_group = a_data[73:72];

  assign a_marker_ok = a_data[31:0] == MARKER;
  assign a_write = a_opcode == OP_WRITE;
  assign a_read = a_opcode == OP_READ;
  assign a_run = a_opcode == OP_RUN;

  // WRITE and READ range
  assign a_write_end = {2'b00, a_addr} + {1'b0, a_length};
  assign a_length_bad = a_length == 9'd0 || a_write_end > 10'd256;
  assign a_write_last = a_addr + a_length[7:0] - 8'd1;

  // RUN size and range, 2N/G words
  assign a_size_bad = a_log_size == 4'd0 || a_log_size > 4'(MAX_LOG_SIZE)
                      || {2'b00, a_log_group} > a_log_size;
  assign a_span_log = {1'b0, a_log_size} + 5'd1 - {3'b000, a_log_group};
  assign a_span = 11'd1 << a_span_log;
  assign a_run_end = {3'b000, a_addr} + a_span;
  assign a_run_over = a_run_end > 11'd256;
  assign a_run_last = a_addr + a_span[7:0] - 8'd1;

  // stage B registers
  logic b_valid;
  logic b_last;
  logic [255:0] b_data;
  logic b_marker_ok;
  logic b_write;
  logic b_read;
  logic b_run;
  logic b_length_bad;
  logic [7:0] b_write_last;
  logic b_size_bad;
  logic b_run_over;
  logic [7:0] b_run_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_last <= a_last;
    b_data <= a_data;
    b_marker_ok <= a_marker_ok;
    b_write <= a_write;
    b_read <= a_read;
    b_run <= a_run;
    b_length_bad <= a_length_bad;
    b_write_last <= a_write_last;
    b_size_bad <= a_size_bad;
    b_run_over <= a_run_over;
    b_run_last <= a_run_last;
  end

  logic [7:0] b_tag;
  logic [7:0] b_addr;
  logic [8:0] b_length;
  logic b_known;

  assign b_tag = b_data[47:40];
  assign b_addr = b_data[55:48];
  assign b_length = b_data[64:56];
  assign b_known = b_write || b_read || b_run;

  // WRITE overlap with a held job range
  logic [1:0] overlap;
  logic conflict;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      overlap[s] = slot_held[s] && b_addr <= slot_last[s] && slot_first[s] <= b_write_last;
    end
  end

  assign conflict = |overlap;

  // field checks in the order of the interface
  logic [ERR_BITS-1:0] field_error;

  always_comb begin
    field_error = '0;
    if (b_run) begin
      if (b_size_bad) begin
        field_error[ERR_SIZE] = 1'b1;
      end else if (b_run_over) begin
        field_error[ERR_RANGE] = 1'b1;
      end else if (!b_last) begin
        field_error[ERR_LENGTH] = 1'b1;
      end else if (!slot_available) begin
        field_error[ERR_OVERFLOW] = 1'b1;
      end
    end else begin
      if (b_length_bad) begin
        field_error[ERR_RANGE] = 1'b1;
      end else if ((b_write && b_last) || (b_read && !b_last)) begin
        field_error[ERR_LENGTH] = 1'b1;
      end else if (b_write && conflict) begin
        field_error[ERR_CONFLICT] = 1'b1;
      end else if (b_read && read_full) begin
        field_error[ERR_OVERFLOW] = 1'b1;
      end
    end
  end

  // parser
  parse_state_t state;
  parse_state_t state_next;
  logic [7:0] word_addr;
  logic [8:0] words_left;
  logic start_write;
  logic reject;
  logic [ERR_BITS-1:0] error_set;

  always_comb begin
    state_next = state;
    write_valid = 1'b0;
    read_push = 1'b0;
    run_push = 1'b0;
    start_write = 1'b0;
    reject = 1'b0;
    error_set = '0;

    if (b_valid) begin
      case (state)
        DROP: begin
          if (b_last) begin
            state_next = HEADER;
          end
        end

        WRITE: begin
          if (words_left != 9'd0) begin
            write_valid = 1'b1;
            if (b_last) begin
              state_next = HEADER;
              error_set[ERR_LENGTH] = words_left != 9'd1;
            end
          end else begin
            error_set[ERR_LENGTH] = 1'b1;
            reject = 1'b1;
          end
        end

        default: begin
          if (state == SEARCH && !(b_marker_ok && b_known)) begin
            if (b_last) begin
              state_next = HEADER;
            end
          end else if (!b_marker_ok) begin
            error_set[ERR_HEADER] = 1'b1;
            reject = 1'b1;
          end else if (!b_known) begin
            error_set[ERR_OPCODE] = 1'b1;
            reject = 1'b1;
          end else if (field_error != '0) begin
            error_set = field_error;
            reject = 1'b1;
          end else if (b_write) begin
            start_write = 1'b1;
            state_next = WRITE;
          end else begin
            read_push = b_read;
            run_push = b_run;
            state_next = HEADER;
          end
        end
      endcase
    end

    // a rejected frame is dropped through its last beat
    if (reject) begin
      if (b_last) begin
        state_next = HEADER;
      end else begin
        state_next = DROP;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      words_left <= 9'd0;
      errors <= '0;
    end else begin
      state <= state_next;
      errors <= error_set;
      if (start_write) begin
        words_left <= b_length;
      end else if (write_valid) begin
        words_left <= words_left - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_write) begin
      word_addr <= b_addr;
    end else if (write_valid) begin
      word_addr <= word_addr + 8'd1;
    end
  end

  assign write_addr = word_addr;
  assign write_data = b_data;

  assign read_tag = b_tag;
  assign read_addr = b_addr;
  assign read_length = b_length;

  assign run_tag = b_tag;
  assign run_addr = b_addr;
  assign run_log_size = b_data[71:68];
  assign run_log_group = b_data[73:72];
  assign run_last = b_run_last;

endmodule
