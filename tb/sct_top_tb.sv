// Self-checking testbench of sct_top, driven by the scenario vectors
module sct_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sct_pkg::*;

  localparam int IN_DEPTH = 4096;
  localparam int RSUM_DEPTH = 256;
  localparam int OUT_DEPTH = 2048;
  localparam int RING_HISTORY = 8192;
  localparam int CHALLENGE_SLOTS = 32;
  localparam int WAIT_LIMIT = 100000;
  localparam int MAX_CYCLES = 3000000;
  localparam real RESET_NS = 64.0;
  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_RING_CYCLES = 16;
  localparam int RING_NODES = 17;
  localparam int BURST_PACKETS = 32;
  localparam int BURST_BEATS = 6 * BURST_PACKETS;
  localparam logic [31:0] ID_VALUE = 32'h5343_0000 + ENTRIES;
  // A packet whose beat 0 is sampled at this ring_clk edge after ring_rst_n
  // rises, or later, is served (interface, Resets).
  localparam int RING_SERVE_EDGE = 12;

  // input record kinds
  localparam int KIND_END = 0;
  localparam int KIND_BEAT = 1;
  localparam int KIND_SYNC = 2;
  localparam int KIND_CHECK = 3;
  localparam int KIND_CHALLENGE = 4;
  localparam int KIND_READY = 5;
  localparam int KIND_RESET = 6;

  // reset kinds, as bits
  localparam int RESET_CLK = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_BOTH = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // link in
  logic lki_valid = 1'b0;
  logic lki_ready;
  logic lki_last = 1'b0;
  logic [255:0] lki_data = '0;

  // link out
  logic lko_valid;
  logic lko_ready = 1'b0;
  logic lko_last;
  logic [255:0] lko_data;

  // challenges and round sums
  logic chl_valid = 1'b0;
  logic [7:0] chl_tag = '0;
  logic [30:0] chl_data = '0;
  logic rsum_valid;
  logic [7:0] rsum_tag;
  logic [3:0] rsum_round;
  logic [30:0] rsum_e0;
  logic [30:0] rsum_e2;

  // ring and scan
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  sct_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .lki_valid(lki_valid),
    .lki_ready(lki_ready),
    .lki_last(lki_last),
    .lki_data(lki_data),
    .lko_valid(lko_valid),
    .lko_ready(lko_ready),
    .lko_last(lko_last),
    .lko_data(lko_data),
    .chl_valid(chl_valid),
    .chl_tag(chl_tag),
    .chl_data(chl_data),
    .rsum_valid(rsum_valid),
    .rsum_tag(rsum_tag),
    .rsum_round(rsum_round),
    .rsum_e0(rsum_e0),
    .rsum_e2(rsum_e2),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test = "vectors";
  string cases = "";
  string reset_name = "clk";
  int unsigned seed = 1;
  real period_ns = 1.0;
  real ring_period_ns = 4.0;
  real ring_offset_ns = 1.37;
  int reset_kind = RESET_CLK;
  bit stress = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "vectors";
    if (!$value$plusargs("case=%s", cases)) cases = "";
    if (!$value$plusargs("reset=%s", reset_name)) reset_name = "clk";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    reset_kind = reset_name == "ring" ? RESET_RING : reset_name == "both" ? RESET_BOTH : RESET_CLK;
    stress = test == "stress" || test == "reset";

    // An odd offset, and in reset runs a period a few ps long, so that the
    // ring clock's edges fall at every phase of clk.
    ring_offset_ns = 0.37 + 0.0731 * real'(seed % 41);
    if (test == "reset") ring_period_ns = 4.0 + 0.001 * real'(3 + seed % 19);
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    #(ring_offset_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // errors

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // pseudo-random numbers, one stream per process

  longint unsigned main_random = 64'h9e37_79b9_7f4a_7c15;
  longint unsigned clk_random = 64'hd1b5_4a32_d192_ed03;
  longint unsigned ring_random = 64'h8cb9_2ba7_2f3d_8dd7;

  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(ref longint unsigned state, input int limit);
    return int'(next_random(state) % longint'(limit));
  endfunction

  // cycle counts and watchdog

  int cycle = 0;
  int ring_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $display("ERROR watchdog: no end after %0d clk cycles", MAX_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #20ms;
    $display("ERROR watchdog: simulation time limit");
    $display("BENCH FAIL");
    $finish;
  end

  // Reset tracking. A port held low for five samples of its own clock has
  // certainly reached its logic, which must then refuse every transfer.

  int clk_low_run = 0;
  int ring_low_run = 0;
  realtime clk_low_time = -1.0e9;
  realtime ring_low_time = -1.0e9;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      clk_low_run++;
      clk_low_time = $realtime;
    end else begin
      clk_low_run = 0;
    end
    if (clk_low_run >= 5 && (lki_ready !== 1'b0 || lko_valid !== 1'b0 || rsum_valid !== 1'b0))
      fail($sformatf("lki_ready %b, lko_valid %b, rsum_valid %b while the clk logic is in reset", lki_ready,
                     lko_valid, rsum_valid));
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_low_run++;
      ring_low_time = $realtime;
    end else begin
      ring_low_run = 0;
    end
    if (ring_low_run >= 5 && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring is in reset");
  end

  // Asynchronous reset of either port or both, held for the minimum length:
  // 64 ns, or 64 clk and 16 ring_clk cycles where a run stretches a period.
  realtime reset_fall_time = -1.0e9;

  task automatic apply_reset(input int kind);
    real length;
    length = RESET_NS;
    if (real'(RESET_CLK_CYCLES) * period_ns > length) length = real'(RESET_CLK_CYCLES) * period_ns;
    if (real'(RESET_RING_CYCLES) * ring_period_ns > length) length = real'(RESET_RING_CYCLES) * ring_period_ns;
    reset_fall_time = $realtime;
    if ((kind & RESET_CLK) != 0) rst_n = 1'b0;
    if ((kind & RESET_RING) != 0) ring_rst_n = 1'b0;
    #(length);
    if ((kind & RESET_CLK) != 0) rst_n = 1'b1;
    if ((kind & RESET_RING) != 0) ring_rst_n = 1'b1;
  endtask

  // Scenario vectors

  logic [287:0] in_mem [IN_DEPTH];
  logic [255:0] rsum_mem [RSUM_DEPTH];
  logic [271:0] out_mem [OUT_DEPTH];
  int in_count = 0;
  int rsum_count = 0;
  int out_count = 0;
  bit has_reset_record = 1'b0;
  bit has_challenge_record = 1'b0;
  string scenario = "";

  // Expected PASSES of each tile at the end of a scenario. Scenarios that
  // follow each other without a reset carry the passes and JOBS on.
  int expected_passes [TILES];
  int carried_passes [TILES];
  int carried_jobs = 0;
  int scenario_jobs = 0;
  bit passes_known = 1'b0;

  function automatic logic [255:0] header(input logic [7:0] opcode, input logic [7:0] tag, input logic [7:0] address,
                                         input logic [8:0] length);
    return {182'h0, 2'b00, 4'h0, 3'b000, length, address, tag, opcode, MARKER};
  endfunction

  function automatic int in_kind(input int i);
    return int'(in_mem[i][287:280]);
  endfunction

  task automatic load_scenario(input string prefix);
    int frame_left;
    int job_rounds [RSUM_DEPTH];
    int job_tiles [RSUM_DEPTH];
    int jobs;
    int merged;
    logic [255:0] header;

    for (int i = 0; i < IN_DEPTH; i++) in_mem[i] = '0;
    for (int i = 0; i < RSUM_DEPTH; i++) rsum_mem[i] = '0;
    for (int i = 0; i < OUT_DEPTH; i++) out_mem[i] = '0;
    $readmemh({prefix, "_in.hex"}, in_mem);
    $readmemh({prefix, "_rsum.hex"}, rsum_mem);
    $readmemh({prefix, "_out.hex"}, out_mem);

    in_count = 0;
    has_reset_record = 1'b0;
    has_challenge_record = 1'b0;
    while (in_count < IN_DEPTH && in_kind(in_count) != KIND_END) begin
      if (in_kind(in_count) == KIND_RESET) has_reset_record = 1'b1;
      if (in_kind(in_count) == KIND_CHALLENGE) has_challenge_record = 1'b1;
      if (in_kind(in_count) > KIND_RESET) fail($sformatf("%s: input record %0d has kind %0d", prefix, in_count,
                                                         in_kind(in_count)));
      in_count++;
    end
    rsum_count = 0;
    while (rsum_count < RSUM_DEPTH && rsum_mem[rsum_count][255:248] == 8'd1) rsum_count++;
    out_count = 0;
    while (out_count < OUT_DEPTH && out_mem[out_count][271:264] == 8'd1) out_count++;
    if (in_count == 0 || in_count == IN_DEPTH || rsum_count == RSUM_DEPTH || out_count == OUT_DEPTH)
      fail($sformatf("%s: vector files missing or without END record", prefix));

    // Each job gives one run of round sums from round 0 and one MERGED frame,
    // in the same order, and every round is one evaluation and one fold pass
    // in each of its T tiles.
    jobs = 0;
    for (int i = 0; i < rsum_count; i++) begin
      if (rsum_mem[i][239:232] == 8'd0) begin
        job_rounds[jobs] = 0;
        jobs++;
      end
      if (jobs > 0) job_rounds[jobs - 1]++;
    end
    merged = 0;
    frame_left = 0;
    for (int i = 0; i < out_count; i++) begin
      if (frame_left == 0) begin
        header = out_mem[i][255:0];
        frame_left = int'(header[64:56]);
        if (header[39:32] == OP_MERGED && merged < RSUM_DEPTH) begin
          job_tiles[merged] = 1 << int'(header[71:68]);
          merged++;
        end
      end else begin
        frame_left--;
      end
    end
    passes_known = !has_reset_record && merged == jobs;
    scenario_jobs = merged;
    for (int t = 0; t < TILES; t++) begin
      expected_passes[t] = carried_passes[t];
      for (int j = 0; j < jobs && j < merged; j++)
        if (t < job_tiles[j]) expected_passes[t] += 2 * job_rounds[j];
    end
    scenario = prefix;
  endtask

  // Link, round-sum and challenge side. Every process here runs at the
  // falling edge of clk, where it sees the outputs of the last rising edge
  // and sets the inputs for the next one.

  bit monitor_on = 1'b0;
  bit quiet = 1'b0;
  int ready_mode = 1;
  int ready_low_run = 0;
  bit random_ready = 1'b0;
  bit random_delay = 1'b0;
  int rsum_seen = 0;
  int out_seen = 0;
  bit out_pending = 1'b0;
  logic [256:0] out_pending_beat = '0;
  bit out_in_frame = 1'b0;

  // challenge schedule
  int challenge_due [CHALLENGE_SLOTS];
  logic [7:0] challenge_tag [CHALLENGE_SLOTS];
  logic [30:0] challenge_value [CHALLENGE_SLOTS];
  bit challenge_used [CHALLENGE_SLOTS];
  bit walker_challenge = 1'b0;
  logic [7:0] walker_challenge_tag = '0;
  logic [30:0] walker_challenge_value = '0;

  // round sum times, for pair_cycles
  int rsum_edge [RSUM_DEPTH];
  int answer_edge [RSUM_DEPTH];

  function automatic void schedule_challenge(input int due, input logic [7:0] tag, input logic [30:0] value);
    for (int i = 0; i < CHALLENGE_SLOTS; i++) begin
      if (!challenge_used[i]) begin
        challenge_used[i] = 1'b1;
        challenge_due[i] = due;
        challenge_tag[i] = tag;
        challenge_value[i] = value;
        return;
      end
    end
    fail("challenge schedule full");
  endfunction

  function automatic void clear_challenges();
    for (int i = 0; i < CHALLENGE_SLOTS; i++) challenge_used[i] = 1'b0;
    walker_challenge = 1'b0;
  endfunction

  always @(negedge clk) begin : link_side
    bit ready_now;
    bit driven;
    logic [255:0] record;
    int delay;

    // lko_ready for the coming edge
    case (ready_mode)
      0: ready_now = 1'b0;
      1: ready_now = !random_ready || ready_low_run >= 3 || below(clk_random, 3) != 0;
      default: ready_now = ready_low_run >= 3 || below(clk_random, 2) == 0;
    endcase
    ready_low_run = ready_now ? 0 : ready_low_run + 1;
    lko_ready <= ready_now;

    // output beats
    if (monitor_on) begin
      if (out_pending && clk_low_run == 0 && $realtime - clk_low_time > 10.0 * period_ns &&
          (lko_valid !== 1'b1 || {lko_last, lko_data} !== out_pending_beat))
        fail($sformatf("%s: lko beat changed or dropped before it was accepted (output beat %0d)", scenario,
                       out_seen));
      if (quiet && lko_valid === 1'b1)
        fail($sformatf("%s: lko_valid after every expected beat was seen", scenario));
      if (lko_valid === 1'b1 && ready_now) begin
        if (out_seen >= out_count) begin
          fail($sformatf("%s: output beat %0d beyond the END record: last %b data %h", scenario, out_seen,
                         lko_last, lko_data));
        end else if (lko_data !== out_mem[out_seen][255:0] || lko_last !== out_mem[out_seen][256]) begin
          fail($sformatf("%s: output beat %0d is last %b data %h, expected last %b data %h", scenario, out_seen,
                         lko_last, lko_data, out_mem[out_seen][256], out_mem[out_seen][255:0]));
        end
        out_in_frame = lko_last !== 1'b1;
        out_seen++;
        out_pending = 1'b0;
      end else begin
        out_pending = lko_valid === 1'b1;
        out_pending_beat = {lko_last, lko_data};
      end
    end else begin
      out_pending = 1'b0;
    end

    // round sums, answered so that the block samples chl_valid at edge s + delay
    if (monitor_on && rsum_valid === 1'b1) begin
      if (quiet || rsum_seen >= rsum_count) begin
        fail($sformatf("%s: round sum beyond the END record: tag %0d round %0d e0 %h e2 %h", scenario, rsum_tag,
                       rsum_round, rsum_e0, rsum_e2));
      end else begin
        record = rsum_mem[rsum_seen];
        if (rsum_tag !== record[247:240] || rsum_round !== record[235:232] || rsum_e0 !== record[222:192] ||
            rsum_e2 !== record[190:160] || record[223] || record[191])
          fail($sformatf("%s: round sum %0d is tag %0d round %0d e0 %h e2 %h, expected tag %0d round %0d e0 %h e2 %h",
                         scenario, rsum_seen, rsum_tag, rsum_round, rsum_e0, rsum_e2, record[247:240],
                         record[239:232], record[223:192], record[191:160]));
        delay = int'(record[159:128]);
        if (random_delay && !has_challenge_record && delay < 100) delay += below(clk_random, 24);
        schedule_challenge(cycle + delay, record[247:240], record[126:96]);
        if (record[231:224] == 8'd1)
          schedule_challenge(cycle + int'(record[95:64]), record[39:32], record[30:0]);
        rsum_edge[rsum_seen] = cycle + 1;
        answer_edge[rsum_seen] = cycle + 1 + delay;
      end
      rsum_seen++;
    end

    // challenges: answers first, then challenges of the input records
    driven = 1'b0;
    for (int i = 0; i < CHALLENGE_SLOTS; i++) begin
      if (challenge_used[i] && challenge_due[i] == cycle && !driven) begin
        chl_valid <= 1'b1;
        chl_tag <= challenge_tag[i];
        chl_data <= challenge_value[i];
        challenge_used[i] = 1'b0;
        driven = 1'b1;
      end else if (challenge_used[i] && challenge_due[i] <= cycle) begin
        fail($sformatf("%s: two challenges due in cycle %0d", scenario, cycle));
        challenge_used[i] = 1'b0;
      end
    end
    if (!driven && walker_challenge) begin
      chl_valid <= 1'b1;
      chl_tag <= walker_challenge_tag;
      chl_data <= walker_challenge_value;
      walker_challenge = 1'b0;
      driven = 1'b1;
    end
    if (!driven) chl_valid <= 1'b0;
  end

  // Ring

  typedef logic [7:0] ring_beats_t [BURST_BEATS];

  logic [8:0] ring_in_history [RING_HISTORY];
  logic [8:0] ring_out_history [RING_HISTORY];
  bit ring_low_history [RING_HISTORY];
  bit ring_lock = 1'b0;
  bit ring_checking = 1'b0;

  // Slot n holds the input sampled at ring edge n and the output register
  // just before that edge, so beat n comes out in slot n + RING_NODES.
  always @(posedge ring_clk) begin : ring_monitor
    int slot;
    int from;
    bit disturbed;
    slot = (ring_edges + 1) % RING_HISTORY;
    ring_in_history[slot] = {ring_in_valid, ring_in_data};
    ring_out_history[slot] = {ring_out_valid, ring_out_data};
    ring_low_history[slot] = ring_rst_n !== 1'b1;
    ring_edges <= ring_edges + 1;

    // After ring_rst_n rises the nodes leave their reset within 4 edges and
    // restart the stream at the next beat 0, up to 5 beats later.
    if (ring_checking && ring_edges > RING_NODES + 12) begin
      from = ring_edges + 1 - RING_NODES;
      disturbed = 1'b0;
      for (int n = from - 10; n <= ring_edges + 1; n++) disturbed |= ring_low_history[n % RING_HISTORY];
      if (!disturbed && ring_out_history[slot][8] !== ring_in_history[from % RING_HISTORY][8])
        fail($sformatf("ring: ring_out_valid %b, %0d ring cycles after ring_in_valid %b", ring_out_history[slot][8],
                       RING_NODES, ring_in_history[from % RING_HISTORY][8]));
    end
  end

  // neither reset low for the given number of ring_clk cycles
  function automatic bit ring_settled(input int cycles);
    return $realtime - ring_low_time > real'(cycles) * ring_period_ns &&
           $realtime - clk_low_time > real'(cycles) * ring_period_ns;
  endfunction

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_acquire();
    @(negedge ring_clk);
    while (ring_lock || ring_rst_n !== 1'b1) @(negedge ring_clk);
    ring_lock = 1'b1;
  endtask

  // Sends length beats (packets back to back) from a falling edge of
  // ring_clk, and collects what comes out RING_NODES cycles later. A ring
  // reset stops the transfer, which then did not come out.
  task automatic ring_transfer(input ring_beats_t beats, input int length, input bit locked,
                               output bit came_out, output ring_beats_t outs, output realtime last_beat_time);
    int first;
    bit disturbed;
    if (!locked) ring_acquire();
    first = ring_edges + 1;
    came_out = 1'b0;
    disturbed = 1'b0;
    last_beat_time = $realtime;
    for (int i = 0; i < length; i++) begin
      if (ring_rst_n !== 1'b1) disturbed = 1'b1;
      if (disturbed) break;
      ring_in_valid <= 1'b1;
      ring_in_data <= beats[i];
      last_beat_time = $realtime + ring_period_ns / 2.0;
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
    while (!disturbed && ring_edges < first + RING_NODES + length) begin
      if (ring_rst_n !== 1'b1) disturbed = 1'b1;
      @(negedge ring_clk);
    end
    if (!disturbed) begin
      for (int n = first - 5; n <= first + RING_NODES + length; n++)
        disturbed |= ring_low_history[n % RING_HISTORY];
    end
    came_out = !disturbed;
    for (int i = 0; i < length; i++) begin
      outs[i] = ring_out_history[(first + RING_NODES + i) % RING_HISTORY][7:0];
      if (ring_out_history[(first + RING_NODES + i) % RING_HISTORY][8] !== 1'b1) came_out = 1'b0;
    end
    if (!locked) ring_lock = 1'b0;
  endtask

  function automatic void put_packet(inout ring_beats_t beats, input int base, input logic [4:0] node,
                                     input bit write, input logic [7:0] address, input logic [31:0] data);
    beats[base] = {write, 2'b00, node};
    beats[base + 1] = address;
    for (int i = 0; i < 4; i++) beats[base + 2 + i] = data[8*i +: 8];
  endfunction

  function automatic void packet_beats(output ring_beats_t beats, input logic [4:0] node, input bit write,
                                       input logic [7:0] address, input logic [31:0] data);
    beats = '{default: 8'h00};
    put_packet(beats, 0, node, write, address, data);
  endfunction

  // Checks what a node may change in a packet and returns the done bit and the
  // data beats as they came out.
  function automatic void judge_packet(input ring_beats_t beats, input ring_beats_t outs, input int base,
                                       input int length, output bit done, output logic [31:0] value);
    bit named;
    bit replaced;
    named = beats[base][4:0] <= 5'd16 && !beats[base][6];
    done = outs[base][6];
    value = {outs[base + 5], outs[base + 4], outs[base + 3], outs[base + 2]};
    if ({outs[base][7], outs[base][5:0]} !== {beats[base][7], beats[base][5:0]})
      fail($sformatf("ring: beat 0 %h came out as %h", beats[base], outs[base]));
    if (length > 1 && outs[base + 1] !== beats[base + 1])
      fail($sformatf("ring: beat 1 %h of a packet to node %0d came out as %h", beats[base + 1], beats[base][4:0],
                     outs[base + 1]));
    if (!named && outs[base][6] !== beats[base][6])
      fail($sformatf("ring: packet %h %h to no node came out with beat 0 %h", beats[base], beats[base + 1],
                     outs[base]));
    if (length < 6) return;
    replaced = named && done && !beats[base][7];
    for (int i = 2; i < 6; i++)
      if (!replaced && outs[base + i] !== beats[base + i])
        fail($sformatf("ring: beat %0d of packet %h %h came out as %h, sent %h", i, beats[base], beats[base + 1],
                       outs[base + i], beats[base + i]));
  endfunction

  int ring_reads = 0;
  int ring_writes = 0;

  // One register access. came_out is clear if a ring reset swallowed it.
  task automatic ring_access(input logic [4:0] node, input bit write, input logic [7:0] address,
                             input logic [31:0] data, output bit came_out, output bit done,
                             output logic [31:0] value);
    ring_beats_t beats;
    ring_beats_t outs;
    realtime last_beat_time;
    packet_beats(beats, node, write, address, data);
    ring_transfer(beats, 6, 1'b0, came_out, outs, last_beat_time);
    done = 1'b0;
    value = '0;
    if (came_out) judge_packet(beats, outs, 0, 6, done, value);
  endtask

  // Register read for an exact comparison: waits until no reset has acted for
  // a while, so that the copy is fresh, and repeats a read that a ring reset
  // swallowed.
  task automatic ring_read(input logic [4:0] node, input logic [7:0] address, output logic [31:0] value);
    bit came_out;
    bit done;
    for (int attempt = 0; attempt < 8; attempt++) begin
      while (!ring_settled(32)) @(negedge ring_clk);
      ring_access(node, 1'b0, address, 32'h0, came_out, done, value);
      if (!came_out) continue;
      ring_reads++;
      if (!done) fail($sformatf("ring: read of node %0d register %h came out with the done bit clear", node, address));
      return;
    end
    fail($sformatf("ring: read of node %0d register %h never came out", node, address));
  endtask

  // Register accesses in packets back to back. Waits until no reset has
  // acted for a while, so that copies are fresh, and repeats a burst that a
  // ring reset swallowed; every access must come out done.
  task automatic ring_burst(input int count, input logic [4:0] nodes [BURST_PACKETS],
                            input bit writes [BURST_PACKETS], input logic [7:0] addresses [BURST_PACKETS],
                            input logic [31:0] data [BURST_PACKETS], output logic [31:0] values [BURST_PACKETS]);
    ring_beats_t beats;
    ring_beats_t outs;
    realtime last_beat_time;
    bit came_out;
    bit done;
    beats = '{default: 8'h00};
    for (int i = 0; i < count; i++) put_packet(beats, 6 * i, nodes[i], writes[i], addresses[i], data[i]);
    for (int attempt = 0; attempt < 8; attempt++) begin
      while (!ring_settled(32)) @(negedge ring_clk);
      ring_transfer(beats, 6 * count, 1'b0, came_out, outs, last_beat_time);
      if (!came_out) continue;
      for (int i = 0; i < count; i++) begin
        judge_packet(beats, outs, 6 * i, 6, done, values[i]);
        if (writes[i]) ring_writes++;
        else ring_reads++;
        if (!done)
          fail($sformatf("ring: %s of node %0d register %h came out with the done bit clear",
                         writes[i] ? "write" : "read", nodes[i], addresses[i]));
      end
      return;
    end
    fail("ring: a burst of accesses never came out");
    abort = 1'b1;
  endtask

  task automatic ring_read_burst(input int count, input logic [4:0] nodes [BURST_PACKETS],
                                 input logic [7:0] addresses [BURST_PACKETS],
                                 output logic [31:0] values [BURST_PACKETS]);
    bit writes [BURST_PACKETS];
    logic [31:0] data [BURST_PACKETS];
    writes = '{default: 1'b0};
    data = '{default: 32'h0};
    ring_burst(count, nodes, writes, addresses, data, values);
  endtask

  task automatic ring_write(input logic [4:0] node, input logic [7:0] address, input logic [31:0] data);
    bit came_out;
    bit done;
    logic [31:0] value;
    for (int attempt = 0; attempt < 8; attempt++) begin
      while (!ring_settled(32)) @(negedge ring_clk);
      ring_access(node, 1'b1, address, data, came_out, done, value);
      if (!came_out) continue;
      ring_writes++;
      if (!done) fail($sformatf("ring: write of node %0d register %h came out with the done bit clear", node, address));
      return;
    end
    fail($sformatf("ring: write of node %0d register %h never came out", node, address));
  endtask

  task automatic expect_register(input logic [4:0] node, input logic [7:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    ring_read(node, address, value);
    if (abort) return;
    if (value !== expected)
      fail($sformatf("%s: node %0d register %h (%s) read %h, expected %h", scenario, node, address, name, value,
                     expected));
  endtask

  // Background ring traffic: reads of every node, packets to no node, packets
  // already done, cut packets and writes of tile RINGSTAT.
  bit background_on = 1'b0;
  bit background_busy = 1'b0;
  int background_packets = 0;

  initial begin : ring_background
    ring_beats_t beats;
    ring_beats_t outs;
    realtime last_beat_time;
    int roll;
    int length;
    bit came_out;
    bit done;
    bit unsure;
    logic [31:0] value;
    logic [4:0] node;
    logic [7:0] address;
    bit write;
    realtime start_time;

    forever begin
      @(negedge ring_clk);
      if (!background_on) continue;
      ring_wait(below(ring_random, 24));
      roll = below(ring_random, 100);
      write = 1'b0;
      if (roll < 45) begin
        node = 5'(below(ring_random, 17));
        address = 8'(below(ring_random, 6));
      end else if (roll < 60) begin
        node = 5'(below(ring_random, 16));
        address = 8'h04;
        write = 1'b1;
      end else if (roll < 75) begin
        node = 5'(17 + below(ring_random, 15));
        address = 8'(below(ring_random, 256));
        write = below(ring_random, 2) == 1;
      end else begin
        node = 5'(below(ring_random, 17));
        address = 8'(below(ring_random, 5));
        write = below(ring_random, 2) == 1;
      end
      packet_beats(beats, node, write, address, 32'(next_random(ring_random)));
      if (roll >= 75 && roll < 90) beats[0][6] = 1'b1;
      length = roll >= 90 ? 1 + below(ring_random, 5) : 6;
      if (roll >= 90) beats[0][7] = 1'b0;
      if (!background_on) continue;
      ring_acquire();
      background_busy = 1'b1;
      start_time = $realtime;
      ring_transfer(beats, length, 1'b1, came_out, outs, last_beat_time);
      background_busy = 1'b0;
      ring_lock = 1'b0;
      if (!came_out) continue;
      background_packets++;
      judge_packet(beats, outs, 0, length, done, value);
      if (length < 6 || beats[0][6] || node > 5'd16) continue;

      // Near a reset of the clk side a node may leave the packet undone.
      // After ring_rst_n a node turns packets away until its first fresh copy.
      unsure = $realtime - clk_low_time < 40.0 * ring_period_ns ||
               start_time - ring_low_time < real'(RING_SERVE_EDGE + 1) * ring_period_ns;
      if (!done && !unsure)
        fail($sformatf("ring: packet %h %h came out with the done bit clear", beats[0], beats[1]));
      if (!done || write) continue;
      if (node == 5'd16 && address == 8'h00 && value !== ID_VALUE)
        fail($sformatf("ring: ID read %h", value));
      if (node == 5'd16 && address == 8'h01 && value[31:ERR_BITS] !== '0)
        fail($sformatf("ring: ERRORS read %h", value));
      if (node == 5'd16 && address == 8'h02 && value[31:16] !== '0)
        fail($sformatf("ring: JOBS read %h", value));
      if (node < 5'd16 && address == 8'h00 && (value[31:3] !== '0 || value[2:0] > 3'd4))
        fail($sformatf("ring: tile %0d STATUS read %h", node, value));
      if (node < 5'd16 && address == 8'h01 && value[31:16] !== '0)
        fail($sformatf("ring: tile %0d PASSES read %h", node, value));
      if (node < 5'd16 && (address == 8'h02 || address == 8'h03 || address == 8'h05) && value !== '0)
        fail($sformatf("ring: tile %0d register %h read %h", node, address, value));
      if (node < 5'd16 && address == 8'h04 && value !== '0)
        fail($sformatf("ring: tile %0d RINGSTAT read %h", node, value));
      if (node == 5'd16 && address == 8'h05 && value !== '0)
        fail($sformatf("ring: top register 05 read %h", value));
    end
  end

  task automatic background(input bit on);
    background_on = on;
    if (!on) begin
      @(negedge ring_clk);
      while (ring_lock) @(negedge ring_clk);
    end
  endtask

  // Scenario walker

  bit abort = 1'b0;
  bit scenario_running = 1'b0;
  int frame_beat = 0;
  int frame_data_beats = 0;
  bit random_gaps = 1'b0;

  task automatic wait_cycles(input int cycles);
    for (int i = 0; i < cycles && !abort; i++) @(negedge clk);
  endtask

  task automatic wait_counts(input int rsums, input int beats, input string what);
    int waited;
    waited = 0;
    while (!abort && (rsum_seen < rsums || out_seen < beats)) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: %s waits for %0d round sums and %0d output beats, seen %0d and %0d", scenario, what,
                       rsums, beats, rsum_seen, out_seen));
        abort = 1'b1;
      end
      @(negedge clk);
    end
  endtask

  task automatic send_beat(input logic [255:0] data, input logic last);
    int waited;
    lki_valid <= 1'b1;
    lki_data <= data;
    lki_last <= last;
    waited = 0;
    while (!abort) begin
      if (lki_ready === 1'b1) begin
        @(negedge clk);
        return;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: lki_ready stays low", scenario));
        abort = 1'b1;
      end
      @(negedge clk);
    end
  endtask

  task automatic check_record(input logic [255:0] data);
    logic [4:0] nodes [BURST_PACKETS];
    logic [7:0] addresses [BURST_PACKETS];
    logic [31:0] values [BURST_PACKETS];
    wait_counts(int'(data[31:0]), int'(data[63:32]), "CHECK");
    if (abort) return;
    ring_wait(32);
    nodes = '{default: 5'd16};
    addresses[0] = REG_ERRORS;
    addresses[1] = REG_JOBS;
    ring_read_burst(2, nodes, addresses, values);
    if (abort) return;
    if (values[0] !== data[95:64])
      fail($sformatf("%s: ERRORS %h, expected %h", scenario, values[0], data[95:64]));
    if (values[1] !== data[127:96] + 32'(carried_jobs))
      fail($sformatf("%s: JOBS %0d, expected %0d", scenario, values[1], data[127:96] + 32'(carried_jobs)));
    if (data[95:64] != 0) begin
      ring_write(5'd16, REG_ERRORS, data[95:64]);
      ring_wait(32);
      expect_register(5'd16, REG_ERRORS, 32'h0, "ERRORS after clearing");
    end
  endtask

  // Walks the input records of the loaded scenario from a falling edge of clk.
  task automatic walk();
    logic [287:0] record;
    int kind;
    int gap;
    bit next_is_beat;
    int waited;

    frame_beat = 0;
    for (int i = 0; i < in_count && !abort; i++) begin
      record = in_mem[i];
      kind = int'(record[287:280]);
      gap = int'(record[271:256]);
      if (random_gaps && kind == KIND_BEAT && below(main_random, 5) == 0) gap += 1 + below(main_random, 3);
      if (gap > 0) begin
        lki_valid <= 1'b0;
        wait_cycles(gap);
      end
      if (abort) break;
      case (kind)
        KIND_BEAT: begin
          if (frame_beat == 0) frame_data_beats = int'(record[64:56]);
          send_beat(record[255:0], record[272]);
          frame_beat = record[272] ? 0 : frame_beat + 1;
          next_is_beat = i + 1 < in_count && in_kind(i + 1) == KIND_BEAT && in_mem[i + 1][271:256] == 16'd0;
          if (!next_is_beat) lki_valid <= 1'b0;
        end
        KIND_SYNC: begin
          lki_valid <= 1'b0;
          wait_counts(int'(record[31:0]), int'(record[63:32]), "SYNC");
        end
        KIND_CHECK: begin
          lki_valid <= 1'b0;
          check_record(record[255:0]);
          @(negedge clk);
        end
        KIND_CHALLENGE: begin
          lki_valid <= 1'b0;
          walker_challenge_tag = record[7:0];
          walker_challenge_value = record[62:32];
          walker_challenge = 1'b1;
          waited = 0;
          while (walker_challenge && !abort && waited < 64) begin
            waited++;
            @(negedge clk);
          end
        end
        KIND_READY: begin
          lki_valid <= 1'b0;
          ready_mode = int'(record[31:0]);
          random_ready = stress && ready_mode == 1;
        end
        KIND_RESET: begin
          lki_valid <= 1'b0;
          rst_n <= 1'b0;
          clear_challenges();
          repeat (int'(record[31:0])) @(negedge clk);
          rst_n <= 1'b1;
          @(negedge clk);
        end
        default: fail($sformatf("%s: input record %0d of kind %0d", scenario, i, kind));
      endcase
    end
    lki_valid <= 1'b0;
  endtask

  // Runs one scenario. Unless the bench has just reset the block itself, it
  // starts with both resets as the vectors expect.
  task automatic run_scenario(input string name, input bit after_reset, input bit carry = 1'b0);
    string prefix;
    int waited;
    logic [4:0] nodes [BURST_PACKETS];
    logic [7:0] addresses [BURST_PACKETS];
    logic [31:0] values [BURST_PACKETS];

    scenario_running = 1'b1;
    prefix = name;
    if (name.len() > 0 && name.substr(0, 0) != "/" && !(name.len() > 6 && name.substr(0, 5) == "tests/"))
      prefix = {"tests/cases/top/", name};
    if (!carry) begin
      carried_jobs = 0;
      carried_passes = '{default: 0};
    end
    load_scenario(prefix);
    $display("scenario %s: %0d input, %0d round sum and %0d output records", prefix, in_count, rsum_count,
             out_count);

    @(negedge clk);
    if (!after_reset) begin
      lki_valid <= 1'b0;
      apply_reset(RESET_BOTH);
      ring_checking = 1'b1;
      @(negedge clk);
    end
    clear_challenges();
    abort = 1'b0;
    quiet = 1'b0;
    rsum_seen = 0;
    out_seen = 0;
    out_in_frame = 1'b0;
    ready_mode = 1;
    random_ready = stress;
    monitor_on = 1'b1;

    walk();

    // END: every expected round sum and beat, then 500 quiet cycles
    waited = 0;
    while (!abort && (rsum_seen < rsum_count || out_seen < out_count)) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: END: %0d of %0d round sums and %0d of %0d output beats seen", scenario, rsum_seen,
                       rsum_count, out_seen, out_count));
        abort = 1'b1;
      end
      @(negedge clk);
    end
    if (!abort) begin
      quiet = 1'b1;
      wait_cycles(500);
    end

    // pass counts of every tile
    if (!abort && passes_known) begin
      for (int t = 0; t < TILES; t++) begin
        nodes[2 * t] = 5'(t);
        addresses[2 * t] = REG_PASSES;
        nodes[2 * t + 1] = 5'(t);
        addresses[2 * t + 1] = REG_STATUS;
      end
      ring_read_burst(2 * TILES, nodes, addresses, values);
      for (int t = 0; t < TILES && !abort; t++) begin
        if (values[2 * t] !== 32'(expected_passes[t]))
          fail($sformatf("%s: tile %0d PASSES %0d, expected %0d", scenario, t, values[2 * t], expected_passes[t]));
        if (values[2 * t + 1] !== 32'h0)
          fail($sformatf("%s: tile %0d STATUS %h at the end, expected idle", scenario, t, values[2 * t + 1]));
      end
    end
    quiet = 1'b0;
    monitor_on = 1'b0;
    carried_jobs += scenario_jobs;
    carried_passes = expected_passes;
    scenario_running = 1'b0;
  endtask

  // Main sequences

  string case_list [$];

  task automatic split_cases();
    int start;
    start = 0;
    for (int i = 0; i <= cases.len(); i++) begin
      if (i == cases.len() || cases[i] == ",") begin
        if (i > start) case_list.push_back(cases.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  // pair_cycles from the round times of every job with three or more rounds
  task automatic pair_cycles();
    real sum;
    int jobs;
    int first;
    int rounds;
    int long_time;
    int short_time;
    int long_pairs;
    int short_pairs;
    sum = 0.0;
    jobs = 0;
    first = 0;
    while (first < rsum_count) begin
      rounds = 1;
      while (first + rounds < rsum_count && rsum_mem[first + rounds][239:232] != 8'd0) rounds++;
      if (rounds >= 3) begin
        long_time = rsum_edge[first + 1] - answer_edge[first];
        short_time = rsum_edge[first + rounds - 1] - answer_edge[first + rounds - 2];
        long_pairs = (1 << (rounds - 1)) + (1 << (rounds - 2));
        short_pairs = 3;
        $display("job %0d: challenge to next round sum %0d cycles for %0d pairs, %0d cycles for %0d pairs, %0d cycles besides the pairs",
                 rsum_mem[first][247:240], long_time, long_pairs, short_time, short_pairs, short_time - short_pairs);
        sum += real'(long_time - short_time) / real'(long_pairs - short_pairs);
        jobs++;
      end
      first += rounds;
    end
    if (jobs == 0) fail("pair_cycles: no job with three or more rounds");
    else $display("FIGURE pair_cycles %0.3f", sum / real'(jobs));
  endtask

  // Register run: ID, SCRATCH, ERRORS, JOBS, RINGSTAT, tile registers, and
  // packets that must have no effect.
  task automatic register_run();
    ring_beats_t beats;
    ring_beats_t outs;
    realtime last_beat_time;
    bit came_out;
    bit done_first;
    bit done_second;
    logic [31:0] value;
    logic [31:0] scratch;

    scenario = "registers";
    @(negedge clk);
    apply_reset(RESET_BOTH);
    ring_checking = 1'b1;

    expect_register(5'd16, REG_ID, ID_VALUE, "ID");
    ring_write(5'd16, REG_ID, 32'h0123_4567);
    expect_register(5'd16, REG_ID, ID_VALUE, "ID after a write");
    expect_register(5'd16, REG_SCRATCH, 32'h0, "SCRATCH after reset");
    expect_register(5'd16, REG_ERRORS, 32'h0, "ERRORS after reset");
    expect_register(5'd16, REG_JOBS, 32'h0, "JOBS after reset");
    expect_register(5'd16, REG_RINGSTAT, 32'h0, "RINGSTAT after reset");
    for (int address = 5; address < 8; address++) expect_register(5'd16, 8'(address), 32'h0, "unused");
    expect_register(5'd16, 8'hff, 32'h0, "unused");

    // SCRATCH written and read back
    for (int i = 0; i < 4; i++) begin
      scratch = 32'(next_random(main_random));
      ring_write(5'd16, REG_SCRATCH, scratch);
      ring_wait(40);
      expect_register(5'd16, REG_SCRATCH, scratch, "SCRATCH");
    end

    // A second write that arrives while the first crosses is refused.
    value = scratch ^ 32'h5a5a_0001;
    packet_beats(beats, 5'd16, 1'b1, REG_SCRATCH, value);
    for (int i = 0; i < 6; i++) beats[6 + i] = beats[i];
    beats[8] = ~beats[2];
    ring_transfer(beats, 12, 1'b0, came_out, outs, last_beat_time);
    if (!came_out) fail("ring: two packets back to back did not come out");
    judge_packet(beats, outs, 0, 6, done_first, scratch);
    judge_packet(beats, outs, 6, 6, done_second, scratch);
    if (!done_first || done_second)
      fail($sformatf("ring: back-to-back SCRATCH writes came out with done %b and %b, expected 1 and 0", done_first,
                     done_second));
    ring_wait(40);
    expect_register(5'd16, REG_SCRATCH, value, "SCRATCH after a refused second write");
    expect_register(5'd16, REG_RINGSTAT, 32'h1, "RINGSTAT after a refused write");
    ring_write(5'd16, REG_RINGSTAT, 32'h1);
    expect_register(5'd16, REG_RINGSTAT, 32'h0, "RINGSTAT after clearing");

    // cut packets, packets already done and packets to no node change nothing
    for (int length = 1; length < 6; length++) begin
      packet_beats(beats, 5'd16, 1'b1, REG_SCRATCH, 32'hdead_0000 + length);
      ring_transfer(beats, length, 1'b0, came_out, outs, last_beat_time);
      if (came_out) judge_packet(beats, outs, 0, length, done_first, scratch);
    end
    packet_beats(beats, 5'd16, 1'b1, REG_SCRATCH, 32'hfeed_beef);
    beats[0][6] = 1'b1;
    ring_transfer(beats, 6, 1'b0, came_out, outs, last_beat_time);
    if (came_out) judge_packet(beats, outs, 0, 6, done_first, scratch);
    for (int node = 17; node < 32; node++) begin
      packet_beats(beats, 5'(node), 1'b1, REG_SCRATCH, 32'hbad0_0000 + node);
      ring_transfer(beats, 6, 1'b0, came_out, outs, last_beat_time);
      if (came_out) judge_packet(beats, outs, 0, 6, done_first, scratch);
    end
    ring_wait(40);
    expect_register(5'd16, REG_SCRATCH, value, "SCRATCH after packets that must not write it");

    // tile registers
    for (int t = 0; t < TILES; t++) begin
      expect_register(5'(t), REG_STATUS, 32'h0, "STATUS");
      expect_register(5'(t), REG_PASSES, 32'h0, "PASSES");
      ring_write(5'(t), REG_RINGSTAT, 32'h3);
      expect_register(5'(t), REG_RINGSTAT, 32'h0, "tile RINGSTAT");
      expect_register(5'(t), 8'h02, 32'h0, "unused");
    end

    // error bits from frames and challenges, cleared one at a time; a good
    // frame first takes the parser out of its search state
    @(negedge clk);
    send_beat(header(OP_WRITE, 8'h11, 8'd255, 9'd1), 1'b0);
    send_beat(256'h0, 1'b1);
    send_beat({224'h0, 32'h1234_5678}, 1'b1);
    lki_valid <= 1'b0;
    walker_challenge_tag = 8'h5a;
    walker_challenge_value = 31'h0000_0042;
    walker_challenge = 1'b1;
    ring_wait(40);
    expect_register(5'd16, REG_ERRORS, 32'h102, "ERRORS after a bad marker and a stray challenge");
    ring_write(5'd16, REG_ERRORS, 32'h2);
    ring_wait(40);
    expect_register(5'd16, REG_ERRORS, 32'h100, "ERRORS after clearing HEADER");
    ring_write(5'd16, REG_ERRORS, 32'h100);
    ring_wait(40);
    expect_register(5'd16, REG_ERRORS, 32'h0, "ERRORS after clearing CHALLENGE");

    // rst_n alone clears SCRATCH, ERRORS and JOBS but not RINGSTAT
    ring_write(5'd16, REG_SCRATCH, 32'h7777_1111);
    packet_beats(beats, 5'd16, 1'b1, REG_SCRATCH, 32'h1);
    for (int i = 0; i < 6; i++) beats[6 + i] = beats[i];
    ring_transfer(beats, 12, 1'b0, came_out, outs, last_beat_time);
    ring_wait(40);
    expect_register(5'd16, REG_RINGSTAT, 32'h1, "RINGSTAT after a refused write");
    @(negedge clk);
    apply_reset(RESET_CLK);
    expect_register(5'd16, REG_SCRATCH, 32'h0, "SCRATCH after rst_n");
    expect_register(5'd16, REG_RINGSTAT, 32'h1, "RINGSTAT after rst_n");

    // ring_rst_n alone clears RINGSTAT but not SCRATCH
    ring_write(5'd16, REG_SCRATCH, 32'h2222_3333);
    ring_wait(40);
    @(negedge ring_clk);
    apply_reset(RESET_RING);
    expect_register(5'd16, REG_RINGSTAT, 32'h0, "RINGSTAT after ring_rst_n");
    expect_register(5'd16, REG_SCRATCH, 32'h2222_3333, "SCRATCH after ring_rst_n");
  endtask

  // Reset runs

  int sweep_points = 48;
  int outcome_applied = 0;
  int outcome_dropped = 0;
  int outcome_refused = 0;
  int outcome_cleared = 0;

  // First access after a reset of the ring: a read of ID whose first beat is
  // sampled at the first edge after ring_rst_n rises. It may be lost, but if
  // it is answered the answer must be right.
  task automatic first_ring_packet();
    ring_beats_t beats;
    ring_beats_t outs;
    realtime last_beat_time;
    bit came_out;
    bit done;
    logic [31:0] value;
    @(negedge ring_clk);
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1'b1;
    while (ring_rst_n !== 1'b1) @(negedge ring_clk);
    packet_beats(beats, 5'd16, 1'b0, REG_ID, 32'h0);
    ring_transfer(beats, 6, 1'b1, came_out, outs, last_beat_time);
    ring_lock = 1'b0;
    if (!came_out) return;
    judge_packet(beats, outs, 0, 6, done, value);
    if (done && value !== ID_VALUE) fail($sformatf("ring: ID read %h in the first cycle after ring_rst_n", value));
  endtask

  // Resets at every clk cycle of a SCRATCH write crossing, each followed by
  // the outcome that the interface allows for that reset.
  task automatic crossing_sweep(input int kind);
    ring_beats_t beats;
    ring_beats_t outs;
    realtime last_beat_time;
    realtime first_beat_time;
    realtime offset;
    bit came_out;
    bit done;
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] written;
    logic [31:0] scratch;
    logic [31:0] ringstat;
    logic [4:0] nodes [BURST_PACKETS];
    bit writes [BURST_PACKETS];
    logic [7:0] addresses [BURST_PACKETS];
    logic [31:0] data [BURST_PACKETS];
    logic [31:0] values [BURST_PACKETS];

    scenario = "crossing sweep";
    nodes = '{default: 5'd16};
    writes = '{default: 1'b0};
    data = '{default: 32'h0};
    ring_write(5'd16, REG_RINGSTAT, 32'h3);
    scratch = '0;
    for (int point = 0; point <= sweep_points; point++) begin
      // the last outcome still holds, then a known value before the write
      earlier = 32'(next_random(main_random)) | 32'h1;
      written = 32'(next_random(main_random)) | 32'h2;
      writes[0] = 1'b0;
      addresses[0] = REG_SCRATCH;
      writes[1] = 1'b1;
      addresses[1] = REG_SCRATCH;
      data[1] = earlier;
      ring_burst(2, nodes, writes, addresses, data, values);
      if (point > 0 && values[0] !== scratch)
        fail($sformatf("crossing sweep %0d: SCRATCH changed from %h to %h long after the reset", point - 1, scratch,
                       values[0]));
      if (point == sweep_points) break;
      ring_wait(24);

      // the reset falls offset after the write's first beat is sampled
      offset = (2.0 + 12.0 * real'(point) / real'(sweep_points)) * ring_period_ns +
               0.001 * real'(below(main_random, 1000)) * period_ns;
      packet_beats(beats, 5'd16, 1'b1, REG_SCRATCH, written);
      ring_acquire();
      first_beat_time = $realtime + ring_period_ns / 2.0;
      fork
        ring_transfer(beats, 6, 1'b1, came_out, outs, last_beat_time);
        begin
          #(first_beat_time + offset - $realtime);
          if ((kind & RESET_RING) != 0) begin
            fork
              first_ring_packet();
            join_none
          end
          apply_reset(kind);
        end
      join
      ring_lock = 1'b0;
      done = 1'b0;
      if (came_out) judge_packet(beats, outs, 0, 6, done, value);

      // outcome, then RINGSTAT cleared for the next point
      writes[0] = 1'b0;
      addresses[0] = REG_SCRATCH;
      writes[1] = 1'b0;
      addresses[1] = REG_RINGSTAT;
      writes[2] = 1'b1;
      addresses[2] = REG_RINGSTAT;
      data[2] = 32'h3;
      ring_burst(3, nodes, writes, addresses, data, values);
      scratch = values[0];
      ringstat = values[1];

      case (kind)
        RESET_CLK: begin
          if (scratch !== 32'h0 && scratch !== written)
            fail($sformatf("crossing sweep %0d: SCRATCH %h after rst_n, expected 0 or the write in flight %h (before it %h)",
                           point, scratch, written, earlier));
          if (scratch === written && (!done || ringstat[1]))
            fail($sformatf("crossing sweep %0d: the write took effect, but done %b and RINGSTAT %h", point, done,
                           ringstat));
          if (ringstat[0])
            fail($sformatf("crossing sweep %0d: RINGDROP set by a single write", point));
          if (scratch === 32'h0 && done && !ringstat[1] && last_beat_time > reset_fall_time + 5.0 * period_ns)
            fail($sformatf("crossing sweep %0d: the write was taken while rst_n held the clk side, but is lost without XFERDROP",
                           point));
          if (scratch === written) outcome_applied++;
          else if (!done) outcome_refused++;
          else if (ringstat[1]) outcome_dropped++;
          else outcome_cleared++;
        end
        RESET_RING: begin
          if (scratch !== earlier && scratch !== written)
            fail($sformatf("crossing sweep %0d: SCRATCH %h after ring_rst_n, expected %h or %h", point, scratch, earlier,
                           written));
          if (ringstat !== 32'h0)
            fail($sformatf("crossing sweep %0d: RINGSTAT %h after ring_rst_n", point, ringstat));
          if (scratch === written) outcome_applied++;
          else outcome_dropped++;
        end
        default: begin
          if (scratch !== 32'h0 || ringstat !== 32'h0)
            fail($sformatf("crossing sweep %0d: SCRATCH %h and RINGSTAT %h after both resets", point, scratch, ringstat));
          outcome_cleared++;
        end
      endcase
    end
    $display("crossing sweep: %0d points, write applied %0d, refused %0d, dropped %0d, cleared by the reset %0d",
             sweep_points, outcome_applied, outcome_refused, outcome_dropped, outcome_cleared);
  endtask

  // Watches for the moment of a cut and resets there, in the middle of a frame
  // on lki, a job, a frame on lko or a ring transfer. Returns after the reset
  // has been released, or when the scenario ends without a cut.
  bit cut_done = 1'b0;

  task automatic cut_watch(input int cut, input int kind);
    int last_rsum;
    int last_out;
    int delay;
    bit armed;
    last_rsum = rsum_seen;
    last_out = out_seen;
    armed = 1'b0;
    delay = -1;
    cut_done = 1'b0;
    @(negedge clk);
    while (!cut_done && scenario_running) begin
      if (monitor_on) begin
        case (cut)
          0: armed = frame_beat >= 2 && frame_data_beats >= 4 && below(main_random, 4) == 0;
          1: begin
            if (rsum_seen != last_rsum) delay = below(main_random, 40);
            last_rsum = rsum_seen;
            if (delay == 0) armed = 1'b1;
            if (delay >= 0) delay--;
          end
          2: begin
            armed = out_seen != last_out && out_in_frame && below(main_random, 3) == 0;
            last_out = out_seen;
          end
          default: armed = background_busy && below(main_random, 8) == 0;
        endcase
      end
      if (armed) begin
        #(0.001 * real'(below(main_random, 1000)) * period_ns);
        if ((kind & RESET_CLK) != 0) begin
          abort = 1'b1;
          monitor_on = 1'b0;
          clear_challenges();
        end
        if ((kind & RESET_RING) != 0) begin
          fork
            first_ring_packet();
          join_none
        end
        cut_done = 1'b1;
        apply_reset(kind);
      end else begin
        @(negedge clk);
      end
    end
  endtask

  // Ring resets inside a stream of packets and against the register copies

  int served_earliest = 1000;
  int refused_latest = 0;

  // Judges one packet of a stream whose beat 0 was sampled at edge slot,
  // rise_slot being the first edge at which ring_rst_n was high again.
  function automatic void judge_stream_packet(input ring_beats_t beats, input int slot, input int fall_slot,
                                              input int rise_slot, input string what);
    ring_beats_t outs;
    bit whole;
    bit done;
    logic [31:0] value;
    int edge_after;
    whole = 1'b1;
    for (int i = 0; i < 6; i++) begin
      outs[i] = ring_out_history[(slot + RING_NODES + i) % RING_HISTORY][7:0];
      if (ring_out_history[(slot + RING_NODES + i) % RING_HISTORY][8] !== 1'b1) whole = 1'b0;
    end
    edge_after = slot - rise_slot + 1;
    if (slot + 5 + RING_NODES < fall_slot || edge_after >= RING_SERVE_EDGE) begin
      if (!whole) begin
        fail($sformatf("%s: packet at edge %0d after the rise did not come out whole", what, edge_after));
        return;
      end
    end
    if (!whole) return;
    judge_packet(beats, outs, 0, 6, done, value);
    if (done && beats[0][7] == 1'b0 && beats[0][4:0] == 5'd16 && beats[1] == REG_ID && value !== ID_VALUE)
      fail($sformatf("%s: ID read %h", what, value));
    if (slot >= rise_slot && done && edge_after < served_earliest) served_earliest = edge_after;
    if (slot >= rise_slot && !done && edge_after > refused_latest) refused_latest = edge_after;
    if ((slot + 5 + RING_NODES < fall_slot || edge_after >= RING_SERVE_EDGE) && !done)
      fail($sformatf("%s: packet at edge %0d after the rise came out with the done bit clear", what, edge_after));
  endfunction

  // SCRATCH is written, then 40 reads of ID are sent back to back with
  // ring_in_valid high throughout, and ring_rst_n is held low for 64 ns in
  // the middle of the stream at one phase against the packets. Every packet
  // that starts at edge RING_SERVE_EDGE after the rise or later is served as
  // the read it is, the stream leaves ring_out in whole packets, and SCRATCH
  // keeps its value.
  task automatic ring_reset_stream(input int phase);
    localparam int PACKETS = 40;
    ring_beats_t beats;
    logic [7:0] stream [6];
    int first;
    int fall_slot;
    int rise_slot;
    int slot;
    int start;
    logic [31:0] kept;
    string what;

    what = $sformatf("ring reset in a stream, phase %0d", phase);
    kept = 32'hdfea_a9af ^ (32'(phase) << 4);
    ring_write(5'd16, REG_SCRATCH, kept);
    expect_register(5'd16, REG_SCRATCH, kept, "SCRATCH before the stream");
    ring_wait(8);
    stream = '{8'h10, REG_ID, 8'h90, 8'h03, 8'haa, 8'hbb};
    packet_beats(beats, 5'd16, 1'b0, REG_ID, 32'hbbaa_0390);
    ring_acquire();
    first = ring_edges + 1;
    fall_slot = -1;
    rise_slot = -1;
    fork
      begin
        for (int i = 0; i < 6 * PACKETS; i++) begin
          ring_in_valid <= 1'b1;
          ring_in_data <= stream[i % 6];
          @(negedge ring_clk);
        end
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'h00;
      end
      begin
        // the reset falls during beat (phase) of packet 12, at a random point of the cycle
        repeat (6 * 12 + phase) @(negedge ring_clk);
        #(0.001 * real'(below(main_random, 900)) * ring_period_ns);
        fall_slot = ring_edges + 1;
        ring_rst_n = 1'b0;
        #(real'(RESET_RING_CYCLES) * ring_period_ns);
        rise_slot = ring_edges + 1;
        ring_rst_n = 1'b1;
      end
    join
    ring_wait(RING_NODES + 4);
    ring_lock = 1'b0;

    // ring_out is valid only in whole packets from the rise on
    for (int n = rise_slot; n < first + 6 * PACKETS; n++) begin
      slot = (n + RING_NODES) % RING_HISTORY;
      if (ring_out_history[slot][8] === 1'b1 && ring_out_history[(slot + RING_HISTORY - 1) % RING_HISTORY][8] !== 1'b1
          && (n - first) % 6 != 0)
        fail($sformatf("%s: ring_out_valid restarts at beat %0d of a packet", what, (n - first) % 6));
    end
    for (int p = 0; p < PACKETS; p++) begin
      start = first + 6 * p;
      if (start + 5 >= fall_slot && start < rise_slot) continue;
      judge_stream_packet(beats, start, fall_slot, rise_slot, what);
    end
    expect_register(5'd16, REG_SCRATCH, kept, "SCRATCH after a ring reset in a stream of reads");
    expect_register(5'd16, REG_RINGSTAT, 32'h0, "RINGSTAT after a ring reset in a stream of reads");
    expect_register(5'd16, REG_ERRORS, 32'h0, "ERRORS after a ring reset in a stream of reads");
  endtask

  // ring_rst_n is held low for 60 ring_clk cycles. During it, rst_n is pulsed
  // if clear_core is set, or else an OPCODE error is raised on the link (a
  // parser that rst_n has put in its search state would ignore it). One read
  // of node, address is sent whose beat 0 is sampled at edge point after
  // ring_rst_n rises, with ring_in_valid low before it.
  task automatic copy_reset_read(input int point, input logic [4:0] node, input logic [7:0] address,
                                 input bit clear_core, output bit done, output logic [31:0] value);
    ring_beats_t beats;
    ring_beats_t outs;
    realtime fall_time;
    int rise_slot;
    int first;
    bit whole;
    ring_acquire();
    fall_time = $realtime;
    ring_rst_n = 1'b0;
    ring_wait(6);
    if (clear_core) begin
      @(negedge clk);
      apply_reset(RESET_CLK);
    end
    repeat (20) @(negedge clk);
    if (!clear_core) begin
      send_beat(header(8'h3c, 8'h00, 8'h00, 9'd0), 1'b1);
      lki_valid <= 1'b0;
      lki_last <= 1'b0;
    end
    while ($realtime - fall_time < 60.0 * ring_period_ns) @(negedge ring_clk);
    #(0.001 * real'(below(main_random, 900)) * ring_period_ns);
    rise_slot = ring_edges + 1;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    while (ring_edges + 1 < rise_slot + point - 1) @(negedge ring_clk);
    packet_beats(beats, node, 1'b0, address, 32'h0);
    first = ring_edges + 1;
    for (int i = 0; i < 6; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= beats[i];
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
    ring_wait(RING_NODES + 2);
    ring_lock = 1'b0;
    if (first - rise_slot + 1 != point) fail($sformatf("copy reset read: beat 0 at edge %0d, meant %0d",
                                                       first - rise_slot + 1, point));
    whole = 1'b1;
    for (int i = 0; i < 6; i++) begin
      outs[i] = ring_out_history[(first + RING_NODES + i) % RING_HISTORY][7:0];
      if (ring_out_history[(first + RING_NODES + i) % RING_HISTORY][8] !== 1'b1) whole = 1'b0;
    end
    done = 1'b0;
    value = '0;
    if (!whole) fail($sformatf("copy reset read at edge %0d: the packet did not come out whole", point));
    else judge_packet(beats, outs, 0, 6, done, value);
    if (point >= RING_SERVE_EDGE && !done)
      fail($sformatf("copy reset read at edge %0d: node %0d register %h turned away", point, node, address));
    if (done && point < served_earliest) served_earliest = point;
    if (!done && point > refused_latest) refused_latest = point;
  endtask

  // For each edge 5 to 16 after the rise of ring_rst_n, one read of ERRORS
  // across a ring reset in which OPCODE was set, and one read of a tile's
  // PASSES across a ring reset in which rst_n cleared them: a read that is served
  // returns the register as it is after the reset, never the copy from before.
  task automatic ring_reset_copies();
    int tile;
    bit done;
    logic [31:0] value;
    int served;
    served = 0;
    for (int point = 5; point <= 16; point++) begin
      run_scenario("chip_t1", 1'b0);
      scenario = $sformatf("copy reset read at edge %0d", point);
      tile = -1;
      for (int t = 0; t < TILES && tile < 0; t++)
        if (expected_passes[(point + t) % TILES] != 0) tile = (point + t) % TILES;
      if (tile < 0) begin
        fail("copy reset read: the scenario left no tile with passes");
        return;
      end
      copy_reset_read(point, 5'd16, REG_ERRORS, 1'b0, done, value);
      if (done) served++;
      if (done && value !== 32'(1) << ERR_OPCODE)
        fail($sformatf("%s: ERRORS read %h after an opcode error during ring_rst_n", scenario, value));
      expect_register(5'd16, REG_ERRORS, 32'(1) << ERR_OPCODE, "ERRORS after an opcode error");
      copy_reset_read(point, 5'(tile), REG_PASSES, 1'b1, done, value);
      if (done) served++;
      if (done && value !== 32'h0)
        fail($sformatf("%s: tile %0d PASSES read %0d after rst_n cleared them during ring_rst_n", scenario, tile, value));
      expect_register(5'(tile), REG_PASSES, 32'h0, "PASSES after rst_n");
      expect_register(5'd16, REG_ERRORS, 32'h0, "ERRORS after rst_n");
    end
    $display("copy reset reads: %0d of 24 served", served);
  endtask

  task automatic ring_reset_run();
    @(negedge clk);
    apply_reset(RESET_BOTH);
    ring_checking = 1'b1;
    scenario = "ring reset in a stream";
    for (int phase = 0; phase < 6; phase++) ring_reset_stream(phase);
    ring_reset_copies();
    $display("ring resets: packets served from edge %0d after ring_rst_n rose, the last turned away at edge %0d",
             served_earliest, refused_latest);
  endtask

  task automatic reset_run();
    int order [4];
    int swap;
    int other;
    string names [6];
    string name;
    bit challenge_first;

    names = '{"sizes", "queued", "chip_t4", "err_length", "err_conflict", "chip_t16"};
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      other = below(main_random, i + 1);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    random_gaps = 1'b1;
    random_delay = 1'b1;

    @(negedge clk);
    apply_reset(RESET_BOTH);
    ring_checking = 1'b1;
    background(1'b1);

    if ((reset_kind & RESET_CLK) != 0) begin
      // each cut in turn; the next scenario starts in the first cycle after the reset
      challenge_first = below(main_random, 2) == 1;
      for (int i = 0; i < 4; i++) begin
        name = names[below(main_random, 6)];
        $display("cut %0d in %s by %s", order[i], name, reset_name);
        fork
          run_scenario(name, i > 0);
          cut_watch(order[i], reset_kind);
        join
        if (!cut_done) begin
          fail($sformatf("no cut of kind %0d happened in %s", order[i], name));
          apply_reset(reset_kind);
        end
        lki_valid <= 1'b0;
        abort = 1'b0;
        if (challenge_first) begin
          walker_challenge_tag = 8'(below(main_random, 256));
          walker_challenge_value = 31'(next_random(main_random));
          walker_challenge = 1'b1;
          ring_write(5'd16, REG_ERRORS, 32'h100);
          ring_wait(40);
          expect_register(5'd16, REG_ERRORS, 32'h0, "ERRORS after a challenge in the first cycle after rst_n");
        end
        challenge_first = !challenge_first;
      end
      run_scenario(names[below(main_random, 6)], 1'b1);
    end else begin
      // ring resets at random moments while scenarios run to completion
      for (int i = 0; i < 3; i++) begin
        name = names[below(main_random, 6)];
        $display("ring resets in %s", name);
        fork
          run_scenario(name, 1'b0);
          begin
            @(negedge clk);
            while (scenario_running) begin
              cut_watch(3, RESET_RING);
              repeat (200 + below(main_random, 400)) @(negedge clk);
            end
          end
        join
      end
    end

    background(1'b0);
    crossing_sweep(reset_kind);
  endtask

`ifdef LATENCY_PROBE
  // Latency probe for scripts/latency_report.sh. It reads registers inside
  // the RTL's tiles, so it is built only for that report, never at gate
  // level. At the falling edge after clk edge n it sees what edge n loaded.
  //   challenge: chl_valid sampled at edge X (edge 1) to the edge at which a
  //     tile's two multiplier operand registers both hold the value;
  //   round sum: a tile's last accumulate of a round is the edge before its
  //     ps_ registers load the round's sums (ps_ <= sum_ in the datapath, at
  //     an edge with partial_load high and merge_load low before it), and
  //     the figure runs from the latest such edge over all tiles to the edge
  //     that loads the rsum_ port register;
  //   merge: from the edge that sampled the job's last accepted challenge on
  //     chl_ (its spine register is loaded one edge later), or from the edge
  //     that accepted the last beat of the previous MERGED frame (merged_sent
  //     is registered one edge later) if that is later, to the edge at which
  //     the job's MERGED request is pushed, after its merge words are written.
  int probe_edge = 0;
  int probe_chl_edge [$];
  logic [30:0] probe_chl_value [$];
  int probe_last_accumulate = -1;
  int probe_chl_min = 1 << 30;
  int probe_chl_max = -1;
  int probe_chl_count = 0;
  int probe_rsum_min = 1 << 30;
  int probe_rsum_max = -1;
  int probe_rsum_count = 0;
  int probe_accepted_challenge = -1;
  int probe_merged_accepted = -1;
  int probe_merge_max [5] = '{default: -1};
  int probe_merge_count [5] = '{default: 0};

  always @(posedge clk) probe_edge <= probe_edge + 1;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && chl_valid === 1'b1) begin
      probe_chl_edge.push_back(probe_edge);
      probe_chl_value.push_back(chl_data);
      if (probe_chl_edge.size() > 16) begin
        void'(probe_chl_edge.pop_front());
        void'(probe_chl_value.pop_front());
      end
    end
    if (rst_n === 1'b1 && dut.tile_chl_valid === 1'b1) probe_accepted_challenge = probe_edge - 1;
    if (rst_n === 1'b1 && dut.merged_sent === 1'b1) probe_merged_accepted = probe_edge - 1;
    if (rst_n === 1'b1 && dut.merged_push === 1'b1 && probe_accepted_challenge >= 0 && dut.merged_log_size <= 4) begin
      int from;
      from = probe_accepted_challenge > probe_merged_accepted ? probe_accepted_challenge : probe_merged_accepted;
      probe_merge_count[dut.merged_log_size]++;
      if (probe_edge + 1 - from > probe_merge_max[dut.merged_log_size])
        probe_merge_max[dut.merged_log_size] = probe_edge + 1 - from;
    end
    if (rst_n === 1'b1 && rsum_valid === 1'b1 && probe_last_accumulate >= 0) begin
      probe_rsum_count++;
      if (probe_edge - probe_last_accumulate < probe_rsum_min) probe_rsum_min = probe_edge - probe_last_accumulate;
      if (probe_edge - probe_last_accumulate > probe_rsum_max) probe_rsum_max = probe_edge - probe_last_accumulate;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_probe
    logic [30:0] x0_seen = '0;
    logic [30:0] x1_seen = '0;
    logic partial_before = 1'b0;
    logic merge_before = 1'b0;

    always @(negedge clk) begin
      logic [30:0] x0;
      logic [30:0] x1;
      int latency;
      x0 = dut.g_tile[t].tile.u_datapath.mul0_x;
      x1 = dut.g_tile[t].tile.u_datapath.mul1_x;
      if (rst_n === 1'b1 && x0 === x1 && (x0 !== x0_seen || x1 !== x1_seen)) begin
        for (int i = probe_chl_value.size() - 1; i >= 0; i--) begin
          latency = probe_edge - probe_chl_edge[i] + 1;
          if (probe_chl_value[i] === x0 && latency <= 16) begin
            probe_chl_count++;
            if (latency < probe_chl_min) probe_chl_min = latency;
            if (latency > probe_chl_max) probe_chl_max = latency;
            break;
          end
        end
      end
      if (rst_n === 1'b1 && partial_before && !merge_before && probe_edge - 1 > probe_last_accumulate)
        probe_last_accumulate = probe_edge - 1;
      x0_seen = x0;
      x1_seen = x1;
      partial_before = dut.g_tile[t].tile.u_datapath.partial_load === 1'b1;
      merge_before = dut.g_tile[t].tile.u_datapath.merge_load === 1'b1;
    end
  end

  final begin
    $display("LATENCY challenge samples %0d min %0d max %0d", probe_chl_count, probe_chl_min, probe_chl_max);
    $display("LATENCY round_sum samples %0d min %0d max %0d", probe_rsum_count, probe_rsum_min, probe_rsum_max);
    for (int n = 0; n <= 4; n++)
      $display("LATENCY merge T %0d samples %0d max %0d", 1 << n, probe_merge_count[n], probe_merge_max[n]);
  end
`endif

  initial begin : main
    #0.002;
    main_random ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    clk_random ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    ring_random ^= 64'(seed) * 64'hbf58_476d_1ce4_e5b9;
    void'(next_random(main_random));
    void'(next_random(clk_random));
    void'(next_random(ring_random));
    clear_challenges();
    for (int n = 0; n < RING_HISTORY; n++) begin
      ring_low_history[n] = 1'b1;
      ring_in_history[n] = '0;
      ring_out_history[n] = '0;
    end
    if (cases == "" && test == "workload") cases = "throughput";
    split_cases();

    if (test == "registers") begin
      register_run();
      ring_reset_run();
    end else if (test == "reset") begin
      reset_run();
    end else if (test == "ring_reset") begin
      ring_reset_run();
    end else begin
      if (case_list.size() == 0) fail("no +case given");
      random_gaps = stress;
      random_delay = stress;
      // Stress runs chain their scenarios without a reset between them, so
      // each must leave the block clean for the next.
      for (int i = 0; i < case_list.size(); i++) begin
        background(stress);
        run_scenario(case_list[i], stress && i > 0, stress && i > 0);
        ring_checking = 1'b1;
        if (test == "workload") pair_cycles();
      end
      background(1'b0);
    end

    repeat (20) @(negedge clk);
    $display("ring: %0d reads, %0d writes and %0d background packets judged", ring_reads, ring_writes,
             background_packets);
    $display("run %s %s seed %0d: %0d clk cycles, %0d errors", test, test == "reset" ? reset_name : cases, seed, cycle,
             errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
