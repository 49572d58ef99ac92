// Challenge port register and spine root
module sct_top_challenge
  import sct_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic chl_valid,
  input  logic [7:0] chl_tag,
  input  logic [30:0] chl_data,

  // round sequencer
  input  logic waiting,
  input  logic [7:0] job_tag,
  output logic accept,

  // tiles
  output logic tile_valid,
  output logic [30:0] tile_data,

  output logic [ERR_BITS-1:0] errors
);

  // port register
  logic port_valid;
  logic [7:0] port_tag;
  logic [30:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= chl_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_tag <= chl_tag;
    port_data <= chl_data;
  end

  // spine root: tag and wait-state check, then every tile's challenge input
  logic port_is_p;

  assign accept = port_valid && waiting && port_tag == job_tag;
  assign port_is_p = port_data == MODULUS;

  logic [ERR_BITS-1:0] error_set;

  always_comb begin
    error_set = '0;
    error_set[ERR_CHALLENGE] = port_valid && !accept;
    error_set[ERR_NONCANON] = accept && port_is_p;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      errors <= '0;
    end else begin
      tile_valid <= accept;
      errors <= error_set;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tile_data <= port_is_p ? 31'd0 : port_data;
    end
  end

endmodule
