// Buffer controller and the four SRAM slices
//
// The buffer takes one access a cycle in the order job load, merge write, link
// write, link read. Load and merge claim their edge at the macro four cycles
// ahead, which is when the link input decides lki_ready, so a WRITE beat that is
// accepted always finds the buffer free. Link reads fill whatever is left.
module sct_top_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // claims four edges ahead of the macro
  input  logic load_want,
  input  logic [7:0] load_addr,
  input  logic merge_want,
  input  logic [7:0] merge_addr,
  input  logic merge_table,
  output logic merge_grant,
  output logic slot_free,

  // merged words, held until written
  input  logic [255:0] merge_word_a,
  input  logic [255:0] merge_word_b,

  // link write from the input parser
  input  logic write_valid,
  input  logic [7:0] write_addr,
  input  logic [255:0] write_data,

  // link read for the output frames
  input  logic read_want,
  input  logic [7:0] read_addr,
  output logic read_go,

  output logic [255:0] read_data
);

  // Three claim stages match the link input: lki_ready raised at edge x lets a
  // beat in at x + 1, which is parsed at x + 2 and written to the macro at x + 4.
  localparam int LEAD = 3;

  logic [LEAD-1:0] claim_valid;
  logic [LEAD-1:0] claim_merge;
  logic [LEAD-1:0] claim_table;
  logic [LEAD-1:0][7:0] claim_addr;

  assign merge_grant = merge_want && !load_want;
  assign slot_free = !load_want && !merge_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= '0;
    end else begin
      claim_valid <= {claim_valid[LEAD-2:0], load_want || merge_want};
    end
  end

  always_ff @(posedge clk) begin
    claim_merge <= {claim_merge[LEAD-2:0], !load_want};
    claim_table <= {claim_table[LEAD-2:0], merge_table};
    claim_addr <= {claim_addr[LEAD-2:0], load_want ? load_addr : merge_addr};
  end

  logic claim_now;
  logic claim_write;

  assign claim_now = claim_valid[LEAD-1];
  assign claim_write = claim_now && claim_merge[LEAD-1];
  assign read_go = read_want && !claim_now && !write_valid;

  // macro command registers
  logic enable;
  logic write;
  logic [7:0] addr;
  logic [255:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= claim_now || write_valid || read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_now) begin
      write <= claim_write;
      addr <= claim_addr[LEAD-1];
    end else if (write_valid) begin
      write <= 1'b1;
      addr <= write_addr;
    end else if (read_go) begin
      write <= 1'b0;
      addr <= read_addr;
    end
  end

  logic data_clk;

  sct_clock_gate data_gate (
    .clk(clk),
    .enable(claim_write || write_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (claim_now) begin
      data <= claim_table[LEAD-1] ? merge_word_b : merge_word_a;
    end else begin
      data <= write_data;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slice
    sct_sram slice (
      .clk(clk),
      .enable(enable),
      .write(write),
      .addr(addr),
      .write_data(data[64*i+:64]),
      .read_data(read_data[64*i+:64])
    );
  end

  // one access an edge
`ifndef SYNTHESIS
  // The checks start once the reset has been seen: from power-up the
  // registers hold any value until the first reset reaches them.
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(claim_now && write_valid));
    end
  end
`endif

endmodule
