// Four-state check: no control output of the top is unknown after reset
`timescale 1ns/1ps
module sct_top_xprop_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic lki_valid = 1'b0;
  logic lki_ready;
  logic lki_last = 1'b0;
  logic [255:0] lki_data = '0;
  logic lko_valid;
  // Held low through reset, because an unknown reset taken as false by an if
  // statement would otherwise let lko_ready clear an unreset lko_valid.
  logic lko_ready = 1'b0;
  logic lko_last;
  logic [255:0] lko_data;
  logic chl_valid = 1'b0;
  logic [7:0] chl_tag = '0;
  logic [30:0] chl_data = '0;
  logic rsum_valid;
  logic [7:0] rsum_tag;
  logic [3:0] rsum_round;
  logic [30:0] rsum_e0;
  logic [30:0] rsum_e2;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  sct_top dut (.*);

  always #0.5 clk = !clk;
  always #2.0 ring_clk = !ring_clk;

  int unknown = 0;
  int checked = 0;
  bit watching = 1'b0;

  // control outputs, sampled on the core clock
  always @(negedge clk) begin
    if (watching) begin
      checked = checked + 1;
      if ($isunknown({lki_ready, lko_valid, rsum_valid, scan_out})) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown core control output at %0t: lki_ready=%b lko_valid=%b rsum_valid=%b scan_out=%b",
                   $time, lki_ready, lko_valid, rsum_valid, scan_out);
      end
      if (lko_valid === 1'b1 && $isunknown(lko_last)) begin
        unknown = unknown + 1;
        $display("unknown lko_last with lko_valid at %0t", $time);
      end
    end
  end

  // ring output, sampled on the ring clock
  always @(negedge ring_clk) begin
    if (watching) begin
      if ($isunknown(ring_out_valid)) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown ring_out_valid at %0t", $time);
      end
    end
  end

  // Outputs are watched from the second half of the reset on, because the
  // resets reach the logic through synchronisers and distribution registers.
  initial begin
    #32;
    watching = 1'b1;
    #32;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #100;
    lko_ready = 1'b1;
    #200;
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= 8'h10;
    @(posedge ring_clk);
    ring_in_data <= 8'h00;
    repeat (4) @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    #400;
    $display("checked %0d core cycles, %0d unknown control outputs", checked, unknown);
    if (unknown == 0 && checked > 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
