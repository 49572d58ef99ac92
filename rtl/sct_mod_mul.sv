// Pipelined multiplier modulo 2^31 - 1 with three register stages.
// Because 2^31 = 1 mod p, the partial product for bit i of b is a rotated left by i bits,
// and a carry out of bit 30 wraps into bit 0. The 31 rotated rows are summed by a tree of
// end-around carry-save adders that stays 31 bits wide: five levels before the first register,
// three before the second, then one end-around carry add and the canonical correction.
module sct_mod_mul (
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] product
);

  localparam int LEVELS = 8;
  localparam int FIRST_LEVELS = 5;

  function automatic int tree_rows(input int level);
    int rows;
    rows = 31;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // carry-save add with the carry rotated into bit 0; returns {carry, sum}
  function automatic logic [61:0] compress(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z);
    logic [30:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[29:0], majority[30], x ^ y ^ z};
  endfunction

  localparam int FIRST_ROWS = tree_rows(FIRST_LEVELS);

  logic [60:0] doubled;
  logic [30:0][30:0] partial;
  logic [FIRST_ROWS-1:0][30:0] first_rows_q;
  logic [30:0] sum_row_q;
  logic [30:0] carry_row_q;
  logic [30:0] plain;
  logic [31:0] plus_one;
  logic both_full;

  // partial products
  assign doubled = {a, a[30:1]};

  for (genvar bit_index = 0; bit_index < 31; bit_index++) begin : rows
    assign partial[bit_index] = {31{b[bit_index]}} & doubled[60 - bit_index -: 31];
  end

  // reduction tree
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int IN_ROWS = tree_rows(level);
    localparam int OUT_ROWS = tree_rows(level + 1);
    localparam int GROUPS = IN_ROWS / 3;

    logic [IN_ROWS-1:0][30:0] rows_in;
    logic [OUT_ROWS-1:0][30:0] rows_out;

    if (level == 0) begin : from_partial
      assign rows_in = partial;
    end else if (level == FIRST_LEVELS) begin : from_register
      assign rows_in = first_rows_q;
    end else begin : from_level
      assign rows_in = reduce[level - 1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : adders
      assign rows_out[2 * group + 1 -: 2] = compress(rows_in[3 * group], rows_in[3 * group + 1], rows_in[3 * group + 2]);
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : passes
      assign rows_out[row - GROUPS] = rows_in[row];
    end
  end

  // t3 and t4
  always_ff @(posedge clk) begin
    first_rows_q <= reduce[FIRST_LEVELS - 1].rows_out;
    sum_row_q <= reduce[LEVELS - 1].rows_out[0];
    carry_row_q <= reduce[LEVELS - 1].rows_out[1];
  end

  // t5: end-around carry add of the two rows
  assign plain = sum_row_q + carry_row_q;
  assign plus_one = {1'b0, sum_row_q} + {1'b0, carry_row_q} + 32'd1;

  // Two all-ones rows give 2p, which the compare below alone would leave at p.
  assign both_full = (&sum_row_q) & (&carry_row_q);

  always_ff @(posedge clk) begin
    if (both_full) begin
      product <= '0;
    end else if (plus_one[31]) begin
      product <= plus_one[30:0];
    end else begin
      product <= plain[30:0];
    end
  end

endmodule
