// Self-checking testbench of sct_tile, driven by the tile vectors
module sct_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sct_pkg::*;

  localparam int DRIVE_DEPTH = 4096;
  localparam int CHECK_DEPTH = 1024;
  localparam int HISTORY = 16384;
  localparam int MAX_EDGES = 400000;
  localparam int RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;
  localparam int FOREVER = 32'h7fff_ffff;

  // first edge after a reset at which the tile must take an input
  localparam int FIRST_TAKEN = 3;

  // states as STATUS reports them
  localparam int ST_IDLE = 0;
  localparam int ST_LOAD = 1;
  localparam int ST_EVAL = 2;
  localparam int ST_WAIT = 3;
  localparam int ST_FOLD = 4;
  localparam logic [4:0] ANY_STATE = 5'b11111;

  // retiming modes
  localparam int RETIME_NONE = 0;
  localparam int RETIME_GAPS = 1;
  localparam int RETIME_LONG = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // tile inputs
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_op = '0;
  logic [4:0] cmd_pairs = '0;
  logic chl_valid = 1'b0;
  logic [30:0] chl_data = '0;
  logic ld_valid = 1'b0;
  logic ld_table = 1'b0;
  logic [SLOT_BITS-1:0] ld_slot = '0;
  logic [1:0] ld_lanes = '0;
  logic [247:0] ld_data = '0;
  logic [3:0] ring_id = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  // tile outputs
  logic [30:0] ps_e0;
  logic [30:0] ps_e2;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;

  sct_tile dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_pairs(cmd_pairs),
    .chl_valid(chl_valid),
    .chl_data(chl_data),
    .ld_valid(ld_valid),
    .ld_table(ld_table),
    .ld_slot(ld_slot),
    .ld_lanes(ld_lanes),
    .ld_data(ld_data),
    .ps_e0(ps_e0),
    .ps_e2(ps_e2),
    .ring_id(ring_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  real ring_period_ns = 4.0;
  real ring_offset_ns = 1.37;
  bit with_clk_resets = 1'b0;
  bit ring_resets = 1'b0;
  bit stray_loads = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    with_clk_resets = (test == "reset") || (test == "ringreset");
    ring_resets = (test == "ringreset");
    stray_loads = test != "workload";

    // Offset the ring clock by an odd fraction of a clk period, and in reset
    // runs stretch its period by a few ps so that its edges sweep every phase
    // of clk.
    ring_offset_ns = 0.37 + 0.0731 * real'(seed % 41);
    if (with_clk_resets) ring_period_ns = 4.0 + 0.001 * real'(1 + seed % 23);
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
  end

  // clocks
  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    #(ring_offset_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // error count
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // pseudo-random numbers, independent of the simulator's own generator
  longint unsigned main_random = 64'h9e37_79b9_7f4a_7c15;
  longint unsigned ring_random = 64'hd1b5_4a32_d192_ed03;

  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(ref longint unsigned state, input int limit);
    return int'(next_random(state) % longint'(limit));
  endfunction

  // clk edge count and watchdog
  int clk_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (clk_edges > MAX_EDGES) begin
      $display("ERROR watchdog: no end after %0d clk edges", MAX_EDGES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Vectors

  logic [383:0] drive_mem [DRIVE_DEPTH];
  logic [191:0] check_mem [CHECK_DEPTH];

  int drive_count = 0;
  int check_count = 0;

  int drive_at [DRIVE_DEPTH];
  bit drive_accepted [DRIVE_DEPTH];
  int drive_pairs [DRIVE_DEPTH];
  int drive_new_at [DRIVE_DEPTH];

  int check_command [CHECK_DEPTH];
  int check_first [CHECK_DEPTH];
  int check_last [CHECK_DEPTH];
  int check_kind [CHECK_DEPTH];
  int check_pairs [CHECK_DEPTH];
  int check_figure [CHECK_DEPTH];
  logic [30:0] check_e0 [CHECK_DEPTH];
  logic [30:0] check_e2 [CHECK_DEPTH];
  int check_new_command [CHECK_DEPTH];
  int check_new_first [CHECK_DEPTH];
  int check_new_last [CHECK_DEPTH];

  function automatic logic [2:0] record_valid(input int i);
    return drive_mem[i][346:344];
  endfunction

  task automatic read_vectors();
    for (int i = 0; i < DRIVE_DEPTH; i++) drive_mem[i] = '1;
    for (int i = 0; i < CHECK_DEPTH; i++) check_mem[i] = '1;
    $readmemh("tests/cases/tile/drive.hex", drive_mem);
    $readmemh("tests/cases/tile/check.hex", check_mem);

    drive_count = 0;
    while (drive_count < DRIVE_DEPTH && drive_mem[drive_count][383:352] !== 32'hffff_ffff)
      drive_count++;
    check_count = 0;
    while (check_count < CHECK_DEPTH && check_mem[check_count][191:160] !== 32'hffff_ffff)
      check_count++;
    if (drive_count == 0 || drive_count == DRIVE_DEPTH || check_count == 0 || check_count == CHECK_DEPTH)
      fail($sformatf("tile vectors missing or without terminator (%0d drive, %0d check records)",
                     drive_count, check_count));

    for (int i = 0; i < drive_count; i++) begin
      drive_at[i] = int'(drive_mem[i][383:352]);
      drive_pairs[i] = int'(drive_mem[i][332:328]);
      if ($countones(record_valid(i)) != 1)
        fail($sformatf("drive record %0d has valid bits %b", i, record_valid(i)));
      if (i > 0 && drive_at[i] <= drive_at[i-1])
        fail($sformatf("drive record %0d is not in edge order", i));
    end

    for (int i = 0; i < check_count; i++) begin
      check_command[i] = int'(check_mem[i][191:160]);
      check_first[i] = int'(check_mem[i][159:128]);
      check_last[i] = int'(check_mem[i][127:96]);
      check_kind[i] = int'(check_mem[i][95:88]);
      check_pairs[i] = int'(check_mem[i][87:80]);
      check_figure[i] = int'(check_mem[i][79:72]);
      check_e0[i] = check_mem[i][62:32];
      check_e2[i] = check_mem[i][30:0];
    end
  endtask

  // Classify every drive record by the tile's state at its edge, as the
  // interface gives it, and hold the result against the check records.
  task automatic classify();
    int idle_from;
    int wait_from;
    int pairs;
    bit waiting;
    int command_index;
    int at;
    logic [2:0] valid;

    idle_from = 0;
    wait_from = 0;
    pairs = 0;
    waiting = 1'b0;
    command_index = 0;
    for (int i = 0; i < drive_count; i++) begin
      at = drive_at[i];
      valid = record_valid(i);
      drive_accepted[i] = 1'b0;
      if (valid[0]) begin
        drive_accepted[i] = !waiting && at >= idle_from;
        if (drive_accepted[i]) idle_from = at + 4;
      end else if (valid[1]) begin
        drive_accepted[i] = !waiting && at >= idle_from && drive_mem[i][337:336] <= 2'd1;
        if (drive_accepted[i]) begin
          if (command_index >= check_count ||
              check_command[command_index] != at ||
              check_kind[command_index] != int'(drive_mem[i][337:336]) + 1 ||
              (check_kind[command_index] == 1 && check_pairs[command_index] != drive_pairs[i]))
            fail($sformatf("drive record %0d (edge %0d) is a command that the tile takes, but check record %0d does not match it",
                           i, at, command_index));
          command_index++;
          if (drive_mem[i][337:336] == 2'd0) begin
            pairs = drive_pairs[i];
            waiting = 1'b1;
            wait_from = at + 8 + pairs;
            if (pairs < 1 || pairs > ENTRIES / 2)
              fail($sformatf("drive record %0d: EVAL with %0d pairs", i, pairs));
          end
        end
      end else if (valid[2]) begin
        drive_accepted[i] = waiting && at >= wait_from;
        if (drive_accepted[i]) begin
          waiting = 1'b0;
          idle_from = at + 6 + pairs;
          drive_pairs[i] = pairs;
        end
      end
    end
    if (command_index != check_count)
      fail($sformatf("%0d commands are taken by the interface's rules, but check.hex has %0d records",
                     command_index, check_count));
  endtask

  // Retiming

  int accepted_count = 0;
  int accepted_at [DRIVE_DEPTH];
  int accepted_shift [DRIVE_DEPTH];
  int pass_end = 0;

  // total delay inserted at accepted records up to the original edge
  function automatic int shift_at(input int at);
    int low;
    int high;
    int middle;
    if (accepted_count == 0 || at < accepted_at[0]) return 0;
    low = 0;
    high = accepted_count - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (accepted_at[middle] <= at) low = middle;
      else high = middle - 1;
    end
    return accepted_shift[low];
  endfunction

  function automatic int pick_delay(input int mode, input logic [2:0] valid);
    int roll;
    if (mode == RETIME_NONE) return 0;
    roll = below(main_random, 100);
    if (mode == RETIME_LONG) begin
      if (valid[2]) return 150 + below(main_random, 250);
      if (roll < 30) return 100 + below(main_random, 150);
      return below(main_random, 4);
    end
    if (roll < 50) return 0;
    if (roll < 80) return 1 + below(main_random, 3);
    if (roll < 95) return 4 + below(main_random, 17);
    return 21 + below(main_random, 60);
  endfunction

  task automatic retime(input int mode, input int base);
    int total;
    int delay;
    int last_edge;
    total = base;
    accepted_count = 0;
    last_edge = 0;
    for (int i = 0; i < drive_count; i++) begin
      if (drive_accepted[i]) begin
        delay = pick_delay(mode, record_valid(i));
        total += delay;
        accepted_at[accepted_count] = drive_at[i];
        accepted_shift[accepted_count] = total;
        accepted_count++;
      end
      drive_new_at[i] = drive_at[i] + total;
      if (drive_new_at[i] > last_edge) last_edge = drive_new_at[i];
    end
    for (int r = 0; r < check_count; r++) begin
      check_new_command[r] = check_command[r] + shift_at(check_command[r]);
      check_new_first[r] = check_new_command[r] + (check_first[r] - check_command[r]);
      if (check_kind[r] == 2) check_new_last[r] = check_last[r] + shift_at(check_last[r] + 1);
      else check_new_last[r] = check_last[r] + shift_at(check_last[r]);
      if (check_new_last[r] > last_edge) last_edge = check_new_last[r];
    end

    // MERGE shows a snapshot, so it must hold until the next EVAL or MERGE
    // even where the vectors stop checking at the next load word.
    for (int r = 0; r < check_count; r++) begin
      if (check_kind[r] != 2) continue;
      if (r + 1 < check_count) check_new_last[r] = check_new_command[r + 1];
      else check_new_last[r] = last_edge + 15;
    end
    pass_end = last_edge + 16;
  endtask

  // pick an edge strictly inside a state of the given kind, or -1
  function automatic int pick_cut(input int state);
    int candidates;
    int first_edge [DRIVE_DEPTH];
    int last_edge [DRIVE_DEPTH];
    int chosen;
    int wait_start;
    candidates = 0;
    wait_start = -1;
    for (int i = 0; i < drive_count; i++) begin
      if (!drive_accepted[i]) continue;
      if (record_valid(i)[0] && state == ST_LOAD) begin
        first_edge[candidates] = drive_new_at[i] + 1;
        last_edge[candidates] = drive_new_at[i] + 3;
        candidates++;
      end
      if (record_valid(i)[1] && drive_mem[i][337:336] == 2'd0) begin
        if (state == ST_EVAL) begin
          first_edge[candidates] = drive_new_at[i] + 1;
          last_edge[candidates] = drive_new_at[i] + 7 + drive_pairs[i];
          candidates++;
        end
        wait_start = drive_new_at[i] + 8 + drive_pairs[i];
      end
      if (record_valid(i)[2]) begin
        if (state == ST_WAIT && wait_start >= 0 && drive_new_at[i] - 1 >= wait_start + 1) begin
          first_edge[candidates] = wait_start + 1;
          last_edge[candidates] = drive_new_at[i] - 1;
          candidates++;
        end
        if (state == ST_FOLD) begin
          first_edge[candidates] = drive_new_at[i] + 1;
          last_edge[candidates] = drive_new_at[i] + 5 + drive_pairs[i];
          candidates++;
        end
      end
    end
    if (candidates == 0) return -1;
    chosen = below(main_random, candidates);
    return first_edge[chosen] + below(main_random, last_edge[chosen] - first_edge[chosen] + 1);
  endfunction

  // Nominal state and pass counts, kept for every clk edge so that ring reads
  // of STATUS and PASSES can be judged against the copy's permitted age.

  logic [4:0] history_states [HISTORY];
  int history_passes_low [HISTORY];
  int history_passes_high [HISTORY];

  logic [4:0] nominal_states = ANY_STATE;
  int nominal_passes_low = 0;
  int nominal_passes_high = 0;

  // slot n holds what the tile should show after clk edge n
  always @(posedge clk) begin
    history_states[(clk_edges + 1) % HISTORY] <= nominal_states;
    history_passes_low[(clk_edges + 1) % HISTORY] <= nominal_passes_low;
    history_passes_high[(clk_edges + 1) % HISTORY] <= nominal_passes_high;
  end

  // Vector pass

  logic [30:0] seen_e0 = '0;
  logic [30:0] seen_e2 = '0;
  logic [30:0] held_e0 [CHECK_DEPTH];
  logic [30:0] held_e2 [CHECK_DEPTH];
  bit early_reported [CHECK_DEPTH];
  int measured [CHECK_DEPTH];

  task automatic drive_idle();
    ld_valid <= 1'b0;
    cmd_valid <= 1'b0;
    chl_valid <= 1'b0;
  endtask

  task automatic check_outputs(input int at, input int first_record);
    logic [30:0] e0;
    logic [30:0] e2;
    e0 = ps_e0;
    e2 = ps_e2;
    for (int r = first_record; r < check_count && check_new_command[r] <= at; r++) begin
      if (at == check_new_command[r]) begin
        held_e0[r] = seen_e0;
        held_e2[r] = seen_e2;
      end
      if (measured[r] < 0 && e0 === check_e0[r] && e2 === check_e2[r])
        measured[r] = at - check_new_command[r];
      if (at < check_new_first[r]) begin
        if (e0 === check_e0[r] && e2 === check_e2[r] &&
            !(held_e0[r] === check_e0[r] && held_e2[r] === check_e2[r]) && !early_reported[r]) begin
          early_reported[r] = 1'b1;
          fail($sformatf("check %0d (%s at edge %0d): ps_ shows the result after edge %0d, expected first after edge %0d",
                         r, check_kind[r] == 1 ? "EVAL" : "MERGE", check_new_command[r], at, check_new_first[r]));
        end
      end else if (at <= check_new_last[r]) begin
        if (e0 !== check_e0[r] || e2 !== check_e2[r])
          fail($sformatf("check %0d (%s at edge %0d, M %0d): after edge %0d ps_e0 %h ps_e2 %h, expected %h %h (edges %0d to %0d)",
                         r, check_kind[r] == 1 ? "EVAL" : "MERGE", check_new_command[r], check_pairs[r], at,
                         e0, e2, check_e0[r], check_e2[r], check_new_first[r], check_new_last[r]));
      end
    end
    seen_e0 = e0;
    seen_e2 = e2;
  endtask

  // A load word at the edge of a command that the tile takes must be ignored.
  // It writes eight new lanes from slot 0, which every EVAL reads as pair 0
  // one edge after lanes 0 and 1 would land, so taking it changes the result.
  int stray_count = 0;

  task automatic drive_stray_load();
    logic [30:0] lane;
    ld_valid <= 1'b1;
    ld_table <= 1'(below(main_random, 2));
    ld_slot <= '0;
    ld_lanes <= 2'd3;
    for (int i = 0; i < 8; i++) begin
      lane = 31'(next_random(main_random));
      if (lane == MODULUS) lane = '0;
      ld_data[31*i +: 31] <= lane;
    end
    stray_count++;
  endtask

  // Runs one pass over the vectors. It starts at a clk falling edge and
  // releases rst_n there, so edge 0 is the next rising edge. With cut >= 0 it
  // stops after edge cut and returns with rst_n still high.
  task automatic run_pass(input int cut);
    int base;
    int at;
    int next_record;
    int first_record;
    int state;
    int state_until;
    int next_state;
    int pairs;

    for (int r = 0; r < check_count; r++) begin
      measured[r] = -1;
      early_reported[r] = 1'b0;
      held_e0[r] = seen_e0;
      held_e2[r] = seen_e2;
    end
    base = clk_edges + 1;
    rst_n <= 1'b1;
    next_record = 0;
    first_record = 0;
    state = ST_IDLE;
    state_until = FOREVER;
    next_state = ST_IDLE;
    pairs = 0;
    nominal_states = 5'b00001;
    nominal_passes_low = 0;
    nominal_passes_high = 0;
    at = -1;

    while (at < pass_end) begin
      if (at >= 0) begin
        check_outputs(at, first_record);
        while (first_record < check_count && check_new_last[first_record] < at &&
               check_new_command[first_record] < at)
          first_record++;
      end
      if (cut >= 0 && at == cut) break;

      // inputs for the next edge
      drive_idle();
      if (state_until == at + 1) begin
        if (next_state == ST_WAIT || state == ST_FOLD) nominal_passes_low++;
        state = next_state;
        state_until = FOREVER;
      end
      if (next_record < drive_count && drive_new_at[next_record] == at + 1) begin
        logic [383:0] record;
        record = drive_mem[next_record];
        if (record[344]) begin
          ld_valid <= 1'b1;
          ld_table <= record[320];
          ld_slot <= record[312 +: SLOT_BITS];
          ld_lanes <= record[305:304];
          for (int lane = 0; lane < 8; lane++) ld_data[31*lane +: 31] <= record[32*lane +: 31];
        end
        if (record[345]) begin
          cmd_valid <= 1'b1;
          cmd_op <= record[337:336];
          cmd_pairs <= record[332:328];
          if (stray_loads && drive_accepted[next_record] && below(main_random, 2) == 0) drive_stray_load();
        end
        if (record[346]) begin
          chl_valid <= 1'b1;
          chl_data <= record[286:256];
        end
        if (drive_accepted[next_record]) begin
          if (record[344]) begin
            state = ST_LOAD;
            state_until = at + 5;
            next_state = ST_IDLE;
          end else if (record[345] && record[337:336] == 2'd0) begin
            pairs = drive_pairs[next_record];
            state = ST_EVAL;
            state_until = at + 9 + pairs;
            next_state = ST_WAIT;
            nominal_passes_high++;
          end else if (record[346]) begin
            state = ST_FOLD;
            state_until = at + 7 + pairs;
            next_state = ST_IDLE;
            nominal_passes_high++;
          end
        end
        next_record++;
      end
      nominal_states = 5'b00001 << state;

      @(negedge clk);
      at = clk_edges - base;
    end
    drive_idle();
  endtask

  // Holds rst_n low for exactly RESET_CYCLES rising edges of clk, from a
  // falling edge, and returns at the falling edge before the first high one.
  task automatic clk_reset();
    rst_n <= 1'b0;
    drive_idle();
    nominal_states = ANY_STATE;
    nominal_passes_low = 0;
    for (int i = 0; i < RESET_CYCLES; i++) @(negedge clk);
    nominal_passes_high = 0;
  endtask

  // Ring

  bit ring_stop = 1'b0;
  bit ring_done = 1'b0;
  bit both_request = 1'b0;
  bit clk_writes_allowed = 1'b1;
  int ring_light = 0;
  int reads_checked [3];
  int writes_checked = 0;
  int ring_resets_done = 0;
  int passing_checked = 0;

  task automatic ring_idle(input int cycles);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
    for (int i = 0; i < cycles && !both_request; i++) @(negedge ring_clk);
  endtask

  // Ring reset of exactly RING_RESET_CYCLES edges, started at a falling edge
  // of ring_clk with the remaining beats of a cut packet, and ended with a
  // packet whose first beat is sampled at the first edge out of reset.
  task automatic ring_reset(input logic [7:0] lost [6], input int lost_count);
    logic [7:0] beats [6];
    ring_rst_n <= 1'b0;
    for (int i = 0; i < RING_RESET_CYCLES - 1; i++) begin
      ring_in_valid <= i < lost_count;
      ring_in_data <= i < lost_count ? lost[i] : 8'h00;
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_resets_done++;
    both_request = 1'b0;
    make_packet(beats, 1'b1, 1'b0);
    for (int i = 0; i < 6; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= beats[i];
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    repeat (3) @(negedge ring_clk);
  endtask

  // Sends the first length beats of a packet. A ring reset requested from the
  // clk side, or chosen here at cut_at, starts between two beats.
  task automatic send_packet(input logic [7:0] beats [6], input int length, input int cut_at);
    logic [7:0] lost [6];
    for (int i = 0; i < length; i++) begin
      if (both_request || i == cut_at) begin
        for (int j = 0; j < 6; j++) lost[j] = i + j < length ? beats[i + j] : 8'h00;
        ring_reset(lost, length - i);
        return;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= beats[i];
      @(negedge ring_clk);
    end
  endtask

  function automatic void make_packet(output logic [7:0] beats [6], input bit to_self,
                                      input bit allow_clk_write);
    int roll;
    logic [4:0] node;
    logic write;
    logic [7:0] address;
    roll = below(ring_random, 100);
    write = 1'b0;
    if (to_self) begin
      node = {1'b0, ring_id};
      roll = below(ring_random, 100);
      if (roll < 35) address = 8'h00;
      else if (roll < 70) address = 8'h01;
      else if (roll < 85) address = 8'h04;
      else address = 8'(2 + below(ring_random, 254));
      if (address == 8'h04) write = below(ring_random, 3) == 0;
      else if (allow_clk_write) write = 1'b1;
    end else begin
      if (roll < 50) node = 5'(below(ring_random, 16));
      else if (roll < 70) node = 5'd16;
      else if (roll < 85) node = {1'b1, ring_id};
      else node = 5'(17 + below(ring_random, 15));
      if (node == {1'b0, ring_id}) node = node ^ 5'd1;
      write = below(ring_random, 2) == 1;
      address = 8'(below(ring_random, 8));
    end
    beats[0] = {write, 1'b0, 1'b0, node};
    if (!to_self && below(ring_random, 4) == 0) beats[0][6] = 1'b1;
    beats[1] = address;
    for (int i = 2; i < 6; i++) beats[i] = 8'(next_random(ring_random));
  endfunction

  // packets addressed to this tile with the done bit set pass unchanged
  function automatic void make_done_packet(output logic [7:0] beats [6]);
    beats[0] = {1'(below(ring_random, 2)), 1'b1, 1'b0, 1'b0, ring_id};
    beats[1] = 8'(below(ring_random, 6));
    for (int i = 2; i < 6; i++) beats[i] = 8'(next_random(ring_random));
  endfunction

  initial begin : ring_driver
    logic [7:0] beats [6];
    int since_clk_write;
    int since_ring_reset;
    int length;
    int gap;
    int roll;
    int cut_at;
    bit to_self;
    bit clk_write;

    since_clk_write = 1000;
    since_ring_reset = 0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_rst_n = 1'b0;
    for (int i = 0; i < RING_RESET_CYCLES; i++) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_idle(2);

    while (!ring_stop) begin
      roll = below(ring_random, 100);
      to_self = roll < 40;
      clk_write = to_self && clk_writes_allowed && since_clk_write > 48 && below(ring_random, 4) == 0;
      if (roll >= 90) make_done_packet(beats);
      else make_packet(beats, to_self, clk_write);
      if (to_self && beats[0][7] && beats[1] != 8'h04) since_clk_write = 0;

      length = below(ring_random, 25) == 0 ? 1 + below(ring_random, 5) : 6;
      cut_at = -1;
      if (ring_resets && since_ring_reset > 60 && below(ring_random, 8) == 0) begin
        cut_at = 1 + below(ring_random, 5);
        length = 6;
        since_ring_reset = 0;
      end
      if (both_request) since_ring_reset = 0;
      send_packet(beats, length, cut_at);
      since_clk_write += length;
      since_ring_reset += length;

      roll = below(ring_random, 100);
      if (length < 6) gap = 1 + below(ring_random, 3);
      else if (roll < 20) gap = 0;
      else if (roll < 70) gap = 1 + below(ring_random, 4);
      else gap = 5 + below(ring_random, 12);
      gap += ring_light;
      ring_idle(gap);
      if (both_request) begin
        send_packet(beats, 6, 0);
        since_ring_reset = 0;
      end
      since_clk_write += gap;
      since_ring_reset += gap;
    end

    // final reads of every register of this tile, once nothing else moves
    ring_idle(24);
    for (int address = 0; address < 6; address++) begin
      beats[0] = {3'b000, 1'b0, ring_id};
      beats[1] = 8'(address);
      for (int i = 2; i < 6; i++) beats[i] = 8'(next_random(ring_random));
      send_packet(beats, 6, -1);
      ring_idle(2);
    end
    ring_idle(8);
    ring_done = 1'b1;
  end

  // Ring monitor. At each rising edge of ring_clk the output register holds
  // the node's answer to the beat sampled one edge earlier.

  logic previous_valid = 1'b0;
  logic [7:0] previous_data = '0;
  bit previous_in_reset = 1'b1;
  int previous_index = 0;
  int input_index = 0;
  bit ring_started = 1'b0;
  int since_release = 0;
  bit unsure = 1'b1;
  int since_clk_reset = 1000;

  logic [7:0] packet_in [6];
  logic [7:0] packet_out [6];
  int packet_count = 0;
  int packet_start_edge = 0;
  bit packet_unsure = 1'b0;
  int packet_since_clk_reset = 1000;

  function automatic void judge_packet(input int count, input int end_edge);
    bit to_self;
    bit done_out;
    logic [31:0] value;
    int low_edge;
    int high_edge;
    logic [4:0] states;
    int passes_low;
    int passes_high;
    bit clk_unsure;
    int slot;

    to_self = packet_in[0][4:0] == {1'b0, ring_id} && !packet_in[0][6];
    done_out = packet_out[0][6];
    clk_unsure = packet_since_clk_reset <= 24;

    if (count > 1 && packet_out[1] !== packet_in[1])
      fail($sformatf("ring: beat 1 of a packet came out as %h, sent %h", packet_out[1], packet_in[1]));
    if ({packet_out[0][7], packet_out[0][5:0]} !== {packet_in[0][7], packet_in[0][5:0]})
      fail($sformatf("ring: beat 0 came out as %h, sent %h", packet_out[0], packet_in[0]));
    if (!to_self && packet_out[0][6] !== packet_in[0][6])
      fail($sformatf("ring: packet %h %h for another node came out with beat 0 %h", packet_in[0],
                     packet_in[1], packet_out[0]));

    // a cut packet: only the first two beats are judged
    if (count < 6) begin
      passing_checked++;
      return;
    end

    if (!to_self || !done_out || packet_in[0][7]) begin
      for (int i = 2; i < 6; i++)
        if (packet_out[i] !== packet_in[i])
          fail($sformatf("ring: beat %0d of packet %h %h came out as %h, sent %h", i, packet_in[0],
                         packet_in[1], packet_out[i], packet_in[i]));
    end
    if (!to_self) begin
      passing_checked++;
      return;
    end
    if (!done_out) begin
      if (!clk_unsure)
        fail($sformatf("ring: packet %h %h to this tile came out with the done bit clear", packet_in[0],
                       packet_in[1]));
      return;
    end
    if (packet_in[0][7]) begin
      writes_checked++;
      return;
    end

    // a read: judge the value against the nominal history
    // While rst_n holds the clk side, the copy is not refreshed, so near a
    // reset the window also reaches back over the reset.
    value = {packet_out[5], packet_out[4], packet_out[3], packet_out[2]};
    high_edge = end_edge;
    low_edge = packet_start_edge - int'($ceil(17.0 * ring_period_ns / period_ns)) - 3;
    if (clk_unsure) low_edge -= RESET_CYCLES + int'($ceil(42.0 * ring_period_ns / period_ns));
    if (low_edge < 0) low_edge = 0;
    if (high_edge - low_edge >= HISTORY - 4) low_edge = high_edge - HISTORY + 4;
    states = '0;
    passes_low = FOREVER;
    passes_high = 0;
    for (int n = low_edge; n <= high_edge; n++) begin
      slot = n % HISTORY;
      states |= history_states[slot];
      if (history_passes_low[slot] < passes_low) passes_low = history_passes_low[slot];
      if (history_passes_high[slot] > passes_high) passes_high = history_passes_high[slot];
    end
    case (packet_in[1])
      8'h00: begin
        if (value[31:3] !== '0 || value[2:0] > 3'd4 || !states[value[2:0]])
          fail($sformatf("ring: STATUS read %h, the tile's states in the window were %b", value, states));
        reads_checked[0]++;
      end
      8'h01: begin
        if (value[31:16] !== '0 || int'(value[15:0]) < passes_low || int'(value[15:0]) > passes_high)
          fail($sformatf("ring: PASSES read %0d, expected %0d to %0d", value, passes_low, passes_high));
        reads_checked[1]++;
      end
      8'h04: begin
        if (value !== '0) fail($sformatf("ring: RINGSTAT read %h, expected 0", value));
        reads_checked[2]++;
      end
      default: begin
        if (value !== '0)
          fail($sformatf("ring: register %h read %h, expected 0", packet_in[1], value));
      end
    endcase
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    logic in_valid;
    logic [7:0] in_data;
    logic in_reset;
    in_valid = ring_in_valid;
    in_data = ring_in_data;
    in_reset = !ring_rst_n;

    if (!rst_n) since_clk_reset = 0;
    else if (since_clk_reset < 1000) since_clk_reset++;

    if (ring_started) begin
      if (previous_in_reset) begin
        if (ring_out_valid !== 1'b0)
          fail("ring: ring_out_valid high after an edge in ring reset");
      end else if (!unsure) begin
        if (ring_out_valid !== previous_valid)
          fail($sformatf("ring: ring_out_valid %b one edge after ring_in_valid %b", ring_out_valid,
                         previous_valid));
        else if (previous_valid) begin
          if (previous_index == 0) begin
            packet_start_edge = clk_edges;
            packet_since_clk_reset = since_clk_reset;
          end
          if (since_clk_reset < packet_since_clk_reset) packet_since_clk_reset = since_clk_reset;
          packet_in[previous_index] = previous_data;
          packet_out[previous_index] = ring_out_data;
          packet_count = previous_index + 1;
          if (previous_index == 5) begin
            judge_packet(6, clk_edges);
            packet_count = 0;
          end
        end else if (packet_count > 0) begin
          judge_packet(packet_count, clk_edges);
          packet_count = 0;
        end
      end
    end

    // input framing
    if (in_reset) begin
      input_index = 0;
      since_release = 0;
      unsure = 1'b1;
      packet_count = 0;
      ring_started = 1'b1;
    end else begin
      if (since_release < 1000) since_release++;
      if (unsure && since_release > 4 && !in_valid) unsure = 1'b0;
    end
    previous_index = (in_valid && previous_valid && !previous_in_reset) ? (input_index + 1) % 6 : 0;
    input_index = previous_index;
    previous_valid = in_valid && !in_reset;
    previous_data = in_data;
    previous_in_reset = in_reset;
  end

  // Main sequence

  task automatic figure();
    int long_index;
    int short_index;
    long_index = -1;
    short_index = -1;
    for (int r = 0; r < check_count; r++) begin
      if (check_figure[r] == 1) long_index = r;
      if (check_figure[r] == 2) short_index = r;
    end
    if (long_index < 0 || short_index < 0 || measured[long_index] < 0 || measured[short_index] < 0) begin
      fail("pair_cycles: the two figure passes were not measured");
      return;
    end
    $display("pass lengths: M %0d in %0d cycles, M %0d in %0d cycles", check_pairs[long_index],
             measured[long_index], check_pairs[short_index], measured[short_index]);
    $display("FIGURE pair_cycles %0.3f",
             real'(measured[long_index] - measured[short_index]) /
             real'(check_pairs[long_index] - check_pairs[short_index]));
  endtask

  task automatic finish_run();
    ring_stop = 1'b1;
    wait (ring_done);
    repeat (8) @(negedge clk);
    if (stray_loads && stray_count == 0) fail("no load word was sent at the edge of a command");
    if (stray_loads) $display("%0d load words sent at the edge of a command", stray_count);
    if (reads_checked[0] == 0 || reads_checked[1] == 0 || reads_checked[2] == 0)
      fail($sformatf("ring: too few reads judged (STATUS %0d, PASSES %0d, RINGSTAT %0d)", reads_checked[0],
                     reads_checked[1], reads_checked[2]));
    $display("ring: %0d STATUS, %0d PASSES, %0d RINGSTAT reads and %0d writes judged, %0d packets passed on, %0d ring resets",
             reads_checked[0], reads_checked[1], reads_checked[2], writes_checked, passing_checked,
             ring_resets_done);
    $display("run %s seed %0d: %0d clk edges, %0d errors", test, seed, clk_edges, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    int cut;
    int order [4];
    int swap;
    int other;

    reads_checked = '{0, 0, 0};
    for (int n = 0; n < HISTORY; n++) begin
      history_states[n] = ANY_STATE;
      history_passes_low[n] = 0;
      history_passes_high[n] = FOREVER;
    end
    #0.002;
    main_random ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    ring_random ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    void'(next_random(main_random));
    void'(next_random(ring_random));
    ring_id = test == "workload" ? 4'd5 : 4'(below(main_random, 16));
    clk_writes_allowed = !with_clk_resets;
    ring_light = test == "workload" ? 20 : 0;

    read_vectors();
    classify();
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    $display("tile vectors: %0d drive and %0d check records, ring_id %0d", drive_count, check_count, ring_id);

    // power-up reset
    @(negedge clk);
    clk_reset();

    if (test == "workload") begin
      retime(RETIME_NONE, 0);
      run_pass(-1);
      figure();
    end else if (test == "gaps") begin
      retime(RETIME_GAPS, 0);
      run_pass(-1);
    end else if (test == "status") begin
      retime(RETIME_LONG, 0);
      run_pass(-1);
    end else if (test == "reset" || test == "ringreset") begin
      // a cut in each state, in random order, each restarted at edge 0
      order = '{ST_LOAD, ST_EVAL, ST_WAIT, ST_FOLD};
      for (int i = 3; i > 0; i--) begin
        other = below(main_random, i + 1);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      for (int i = 0; i < 4; i++) begin
        retime(RETIME_GAPS, i == 0 ? 0 : FIRST_TAKEN - drive_at[0]);
        cut = pick_cut(order[i]);
        if (cut < 0) begin
          fail($sformatf("no state %0d in the vectors to cut", order[i]));
          continue;
        end
        $display("pass %0d: reset after edge %0d, in state %0d", i, cut, order[i]);
        run_pass(cut);
        if (test == "ringreset") both_request = 1'b1;
        clk_reset();
      end
      retime(RETIME_GAPS, FIRST_TAKEN - drive_at[0]);
      run_pass(-1);
      if (test == "ringreset" && ring_resets_done < 6)
        fail($sformatf("only %0d ring resets were made", ring_resets_done));
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    finish_run();
  end

  initial begin
    #5ms;
    $display("ERROR watchdog: simulation time limit");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
