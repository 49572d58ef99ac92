// Tile register file: tables A and B of ENTRIES words each in flip-flops, four read ports and two
// write ports. Every entry has its own clock gate, open only at an edge that writes it. The write
// ports are steered onto one data bus per table and slot parity, so an entry needs no data
// multiplexer. This relies on the two ports never writing the same table and parity at one edge,
// which holds for loads (adjacent slots) and for fold write-back (one slot in each table).
module sct_tile_regfile
  import sct_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [SLOT_BITS-1:0] read_a0_slot,
  input  logic [SLOT_BITS-1:0] read_a1_slot,
  input  logic [SLOT_BITS-1:0] read_b0_slot,
  input  logic [SLOT_BITS-1:0] read_b1_slot,
  output logic [30:0]          read_a0,
  output logic [30:0]          read_a1,
  output logic [30:0]          read_b0,
  output logic [30:0]          read_b1,
  output logic [30:0]          entry_a0,
  output logic [30:0]          entry_b0,

  input  logic                 write0_valid,
  input  logic                 write0_table,
  input  logic [SLOT_BITS-1:0] write0_slot,
  input  logic [30:0]          write0_data,
  input  logic                 write1_valid,
  input  logic                 write1_table,
  input  logic [SLOT_BITS-1:0] write1_slot,
  input  logic [30:0]          write1_data
);

  logic [ENTRIES-1:0][30:0] table_a;
  logic [ENTRIES-1:0][30:0] table_b;
  logic [1:0][1:0][30:0] bus;

  // write data buses, indexed by table and slot parity
  for (genvar table_index = 0; table_index < 2; table_index++) begin : buses
    for (genvar parity = 0; parity < 2; parity++) begin : parities
      logic from_port0;

      assign from_port0 = write0_valid && write0_table == table_index[0] && write0_slot[0] == parity[0];
      assign bus[table_index][parity] = from_port0 ? write0_data : write1_data;
    end
  end

  // entries
  for (genvar table_index = 0; table_index < 2; table_index++) begin : tables
    for (genvar slot = 0; slot < ENTRIES; slot++) begin : entries
      logic written;
      logic entry_clk;
      logic [30:0] value;

      assign written = (write0_valid && write0_table == table_index[0] && write0_slot == SLOT_BITS'(slot))
                     || (write1_valid && write1_table == table_index[0] && write1_slot == SLOT_BITS'(slot));

      sct_clock_gate u_gate (
        .clk         (clk),
        .enable      (written | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= bus[table_index][slot % 2];
      end

      if (table_index == 0) begin : in_a
        assign table_a[slot] = value;
      end else begin : in_b
        assign table_b[slot] = value;
      end
    end
  end

  // read ports
  sct_tile_read_port u_read_a0 (.entries(table_a), .slot(read_a0_slot), .data(read_a0));
  sct_tile_read_port u_read_a1 (.entries(table_a), .slot(read_a1_slot), .data(read_a1));
  sct_tile_read_port u_read_b0 (.entries(table_b), .slot(read_b0_slot), .data(read_b0));
  sct_tile_read_port u_read_b1 (.entries(table_b), .slot(read_b1_slot), .data(read_b1));

  assign entry_a0 = table_a[0];
  assign entry_b0 = table_b[0];

  // checks
`ifndef SYNTHESIS
  // The checks start once the reset has been seen: from power-up the
  // registers hold any value until the first reset reaches them.
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(write0_valid && write1_valid && write0_table == write1_table && write0_slot[0] == write1_slot[0]));
    end
  end
`endif

endmodule
