// One 256 x 64 slice of the link buffer
module sct_sram (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
