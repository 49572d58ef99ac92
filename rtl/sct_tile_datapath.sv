// Tile pipeline from the read address register (t0) to the sums (t6) and the partial-sum outputs.
// An evaluation pair multiplies a0 x b0 and da x db and accumulates both products, while a fold
// pair multiplies c x da and c x db and adds a0 and b0, which travel beside the multipliers.
// Each stage group has its own clock gate, open only while valid data moves into it.
module sct_tile_datapath
  import sct_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fold,
  input  logic                 advance,
  input  logic                 restart,
  input  logic                 issue_valid,
  input  logic [SLOT_BITS-2:0] issue_pair,
  input  logic                 valid2,
  input  logic                 valid3,
  input  logic                 valid4,
  input  logic                 valid5,
  input  logic                 partial_load,
  input  logic                 merge_load,
  input  logic                 challenge_accept,
  input  logic [30:0]          chl_data,

  output logic [SLOT_BITS-1:0] read_a0_slot,
  output logic [SLOT_BITS-1:0] read_a1_slot,
  output logic [SLOT_BITS-1:0] read_b0_slot,
  output logic [SLOT_BITS-1:0] read_b1_slot,
  input  logic [30:0]          read_a0,
  input  logic [30:0]          read_a1,
  input  logic [30:0]          read_b0,
  input  logic [30:0]          read_b1,
  input  logic [30:0]          entry_a0,
  input  logic [30:0]          entry_b0,

  output logic [30:0]          sum_a,
  output logic [30:0]          sum_b,
  output logic [30:0]          ps_e0,
  output logic [30:0]          ps_e2
);

  logic issue_clk;
  logic offset_clk;
  logic multiply_clk;
  logic sum_clk;
  logic partial_clk;
  logic challenge_clk;

  logic [SLOT_BITS-2:0] read_pair;
  logic [SLOT_BITS-2:0] operand_pair;
  logic [30:0] challenge;
  logic [30:0] a0;
  logic [30:0] a1;
  logic [30:0] b0;
  logic [30:0] b1;
  logic [30:0] da;
  logic [30:0] db;
  logic [30:0] mul0_x;
  logic [30:0] mul0_y;
  logic [30:0] mul1_x;
  logic [30:0] mul1_y;
  logic [3:0][30:0] offset_a;
  logic [3:0][30:0] offset_b;
  logic [30:0] offset_a_last;
  logic [30:0] offset_b_last;
  logic [30:0] product0;
  logic [30:0] product1;
  logic offset_select;
  logic accumulate;
  logic [30:0] addend0;
  logic [30:0] addend1;
  logic [30:0] sum0;
  logic [30:0] sum1;

  // clock gates
  sct_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  sct_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      ((fold & (advance | valid2 | valid3 | valid4)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  sct_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (valid2 | valid3 | valid4 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  sct_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid5 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  sct_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load | merge_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  sct_clock_gate u_challenge_gate (
    .clk         (clk),
    .enable      (challenge_accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (challenge_clk)
  );

  // challenge input register
  always_ff @(posedge challenge_clk) begin
    challenge <= chl_data;
  end

  // t0: pair address
  always_ff @(posedge issue_clk) begin
    if (restart && !fold) begin
      read_pair <= '0;
    end else begin
      read_pair <= read_pair + 1'b1;
    end
  end

  assign read_a0_slot = {read_pair, 1'b0};
  assign read_a1_slot = {read_pair, 1'b1};
  assign read_b0_slot = {read_pair, 1'b0};
  assign read_b1_slot = {read_pair, 1'b1};

  // t1: operands, one cycle after the address
  always_ff @(posedge issue_clk) begin
    operand_pair <= read_pair;
    a0 <= read_a0;
    a1 <= read_a1;
    b0 <= read_b0;
    b1 <= read_b1;
  end

  // t2: differences and operand select
  sct_mod_sub u_diff_a (.a(a1), .b(a0), .difference(da));
  sct_mod_sub u_diff_b (.a(b1), .b(b0), .difference(db));

  always_ff @(posedge issue_clk) begin
    mul0_x <= fold ? challenge : a0;
    mul0_y <= fold ? da : b0;
    mul1_x <= fold ? challenge : da;
    mul1_y <= db;
  end

  // a0 and b0 of a fold pair wait beside the multipliers
  always_ff @(posedge offset_clk) begin
    offset_a <= {offset_a[2:0], a0};
    offset_b <= {offset_b[2:0], b0};
  end

  assign offset_a_last = offset_a[3];
  assign offset_b_last = offset_b[3];

  // t3 to t5
  sct_mod_mul u_mul0 (.clk(multiply_clk), .a(mul0_x), .b(mul0_y), .product(product0));
  sct_mod_mul u_mul1 (.clk(multiply_clk), .a(mul1_x), .b(mul1_y), .product(product1));

  // t6: accumulate from zero, or add the fold offsets
  // Local copies of the mode and valid bits drive the wide addend select, so it sits beside the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_select <= 1'b0;
      accumulate <= 1'b0;
    end else begin
      offset_select <= fold;
      accumulate <= valid5 & !fold;
    end
  end

  always_comb begin
    if (offset_select) begin
      addend0 = offset_a_last;
      addend1 = offset_b_last;
    end else if (accumulate) begin
      addend0 = sum_a;
      addend1 = sum_b;
    end else begin
      addend0 = '0;
      addend1 = '0;
    end
  end

  sct_mod_add u_sum0 (.a(addend0), .b(product0), .sum(sum0));
  sct_mod_add u_sum1 (.a(addend1), .b(product1), .sum(sum1));

  always_ff @(posedge sum_clk) begin
    sum_a <= sum0;
    sum_b <= sum1;
  end

  // partial sums, or slot 0 of each table after MERGE
  always_ff @(posedge partial_clk) begin
    ps_e0 <= merge_load ? entry_a0 : sum_a;
    ps_e2 <= merge_load ? entry_b0 : sum_b;
  end

  // checks
`ifndef SYNTHESIS
  // The checks start once the reset has been seen: from power-up the
  // registers hold any value until the first reset reaches them.
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on && rst_n && issue_valid) begin
      assert (operand_pair == issue_pair);
    end
  end

  // The accepted challenge must be in both multiplier operand registers one
  // edge after the challenge input register takes it.
  logic challenge_taken;
  logic challenge_applied;

  always_ff @(posedge clk) begin
    challenge_taken <= challenge_accept && rst_n;
    challenge_applied <= challenge_taken && rst_n;
  end

  always @(posedge clk) begin
    if (checks_on && rst_n && challenge_applied) begin
      assert (mul0_x == challenge && mul1_x == challenge);
    end
  end
`endif

endmodule
