// ==============================================================================
// combiner_bench.svh : stimulus, ring master and checks of both benches
// ==============================================================================

// ------------------------------------------------------------------------------
// Case storage
// ------------------------------------------------------------------------------
// Record layouts are those written by model/make_cases.py.

localparam int CORE_DEPTH     = 106496;
localparam int RING_DEPTH     = 20480;
localparam int PACKET_DEPTH   = 1024;
localparam int MISMATCH_LIMIT = 10;
localparam real RING_PHASE_NS = 13.0;
localparam real RING_HALF_NS  = 20.0;
localparam real EDGE_GUARD_NS = 0.1;

logic [159:0] core_case   [CORE_DEPTH];
logic [59:0]  ring_case   [RING_DEPTH];
logic [367:0] packet_case [PACKET_DEPTH];
logic [31:0]  info        [16];

string test_name = "workload";
real   period_ns = 7.52;
int    core_cycles = 0;
int    ring_cycles = 0;
int    packet_count = 0;
int    return_delay = 0;
int    mismatches = 0;

// ------------------------------------------------------------------------------
// Design ports
// ------------------------------------------------------------------------------

// Both reset pins start high and fall at time 0, once the design has settled,
// and test_mode is high for the first 100 ps so that the synchronized resets
// follow the pins. A simulator applies an asynchronous clear only on an edge,
// which a synchronizer that starts at zero would not give.
logic        core_clk = 1'b0;
logic        core_rst_n = 1'b1;
logic        ring_clk = 1'b0;
logic        ring_rst_n = 1'b1;
logic        test_mode = 1'b1;
logic        scan_en = 1'b0;
logic [7:0]  scan_in = 8'd0;
logic [7:0]  scan_out;
logic        up_frame = 1'b0;
logic [11:0] up_i [5] = '{default: 12'd0};
logic [11:0] up_q [5] = '{default: 12'd0};
logic        up_valid [5] = '{default: 1'b0};
logic        up_sof [5] = '{default: 1'b0};
logic [11:0] dn_i;
logic [11:0] dn_q;
logic        dn_valid;
logic        dn_sof;
logic [15:0] ring_in_data = 16'd0;
logic        ring_in_valid = 1'b0;
logic        ring_in_sop = 1'b0;
logic [15:0] ring_out_data;
logic        ring_out_valid;
logic        ring_out_sop;

initial
  #(EDGE_GUARD_NS) test_mode = 1'b0;

// ------------------------------------------------------------------------------
// Clocks
// ------------------------------------------------------------------------------

initial begin
  if (!$value$plusargs("period_ns=%f", period_ns))
    period_ns = 7.52;
  forever #(period_ns / 2.0) core_clk = ~core_clk;
end

initial begin
  #(RING_PHASE_NS) ring_clk = 1'b1;
  forever #(RING_HALF_NS) ring_clk = ~ring_clk;
end

// ------------------------------------------------------------------------------
// Reporting
// ------------------------------------------------------------------------------

task automatic mismatch(input string message);
  mismatches++;
  if (mismatches <= MISMATCH_LIMIT)
    $display("BENCH FAIL %s: %s", test_name, message);
  if (mismatches == MISMATCH_LIMIT)
    $display("BENCH FAIL %s: further mismatches not shown", test_name);
endtask

function automatic real next_edge(input real now, input real first, input real period);
  return first + period * real'($rtoi((now - first) / period) + 1);
endfunction

// ------------------------------------------------------------------------------
// Core side
// ------------------------------------------------------------------------------
// Inputs of cycle c are driven at the falling edge inside cycle c, so the
// design registers them at edge c + 1. Outputs of cycle c are read at that
// falling edge, before the new inputs are driven. test_mode comes with the
// inputs from the first falling edge on.

int  last_frame = -1000000;
int  frame_samples = 0;
bit  in_frame = 1'b0;
int  min_frame_samples = 1000000;
int  max_latency = -1;
int  full_frames = 0;
logic [26:0] compare_store [4096];
logic        dn_valid_seen;

task automatic drive_core(input logic [159:0] record);
  core_rst_n = record[0];
  up_frame = record[1];
  for (int u = 0; u < 5; u++) begin
    up_i[u]     = record[2 + 26 * u +: 12];
    up_q[u]     = record[14 + 26 * u +: 12];
    up_valid[u] = record[26 + 26 * u];
    up_sof[u]   = record[27 + 26 * u];
  end
endtask

task automatic check_core(input int cycle, input logic [159:0] record);
  logic [26:0] seen;
  logic [26:0] expected;
  seen = {dn_q, dn_i, dn_sof, dn_valid, 1'b1};
  expected = {record[158:147], record[146:135], record[134], record[133], 1'b1};
  dn_valid_seen = dn_valid;
  if (record[132] && seen !== expected)
    mismatch($sformatf("core cycle %0d: dn valid %b sof %b i %0d q %0d expected valid %b sof %b i %0d q %0d",
                       cycle, dn_valid, dn_sof, $signed(dn_i), $signed(dn_q), record[133], record[134],
                       $signed(record[146:135]), $signed(record[158:147])));

  // frame alignment: the second window repeats the first
  if (info[6] != 0) begin
    if (cycle >= int'(info[4]) && cycle < int'(info[4] + info[6]))
      compare_store[cycle - int'(info[4])] = seen;
    if (cycle >= int'(info[5]) && cycle < int'(info[5] + info[6]) && compare_store[cycle - int'(info[5])] !== seen)
      mismatch($sformatf("core cycle %0d: output differs from cycle %0d after the other reset phase",
                         cycle, cycle - int'(info[5]) + int'(info[4])));
  end

  // samples per frame and slot counter to output latency
  if (dn_sof === 1'b1) begin
    if (in_frame) begin
      full_frames++;
      if (frame_samples < min_frame_samples)
        min_frame_samples = frame_samples;
    end
    in_frame = 1'b1;
    frame_samples = 0;
    if (cycle - last_frame - 2 > max_latency)
      max_latency = cycle - last_frame - 2;
  end
  if (dn_valid === 1'b1)
    frame_samples++;
endtask

// A fall of core_rst_n is first registered at the next core edge, f. dn_*
// carry the model's samples up to cycle f + 1 and are zero from cycle f + 2
// through cycle R + 1. The clear acts just after an edge, so they are judged
// as the downlink multiplexer samples them, late in each cycle: at the falling
// edge and 100 ps before the next rising edge, with no change in between.
// With test_mode at 1 the fall clears dn_* at once, so they are zero from
// 100 ps after it.
int core_holds = 0;
int core_start_samples = 0;

function automatic logic [25:0] core_expected(input logic [159:0] record);
  return {record[133], record[134], record[146:135], record[158:147]};
endfunction

// R + 1 of the reset whose pin is low in cycle c. The pin rises in cycle
// k - 1, so R + 1 = k + 2.
function automatic int core_reset_end(input int c);
  int rise;
  rise = c;
  while (rise < core_cycles && core_case[rise][0] === 1'b0)
    rise++;
  return rise + 3;
endfunction

// called at the falling edge of cycle c, or 100 ps after a fall in test mode
task automatic core_judge(input int c, input logic [25:0] expected, input string state);
  real edge_ns;
  real changed_ns;
  string moment;
  edge_ns = next_edge($realtime, period_ns / 2.0, period_ns);
  moment = edge_ns - $realtime < period_ns / 2.0 - 0.001 ? "100 ps after the pin falls" : "at the falling edge";
  if ({dn_valid, dn_sof, dn_i, dn_q} !== expected)
    mismatch($sformatf("core cycle %0d: dn valid %b sof %b i %0d q %0d %s %s, expected %b %b %0d %0d",
                       c, dn_valid, dn_sof, $signed(dn_i), $signed(dn_q), moment, state, expected[25], expected[24],
                       $signed(expected[23:12]), $signed(expected[11:0])));
  changed_ns = 0.0;
  fork
    begin
      @(dn_valid or dn_sof or dn_i or dn_q);
      changed_ns = $realtime;
    end
  join_none
  #(edge_ns - EDGE_GUARD_NS - $realtime);
  disable fork;
  if (changed_ns > 0.0)
    mismatch($sformatf("core cycle %0d: dn_* changed at %0.3f ns, %s %s", c, changed_ns, moment, state));
  if ({dn_valid, dn_sof, dn_i, dn_q} !== expected)
    mismatch($sformatf("core cycle %0d: dn valid %b sof %b i %0d q %0d before the next edge %s, expected %b %b %0d %0d",
                       c, dn_valid, dn_sof, $signed(dn_i), $signed(dn_q), state, expected[25], expected[24],
                       $signed(expected[23:12]), $signed(expected[11:0])));
  @(posedge core_clk);
  if ($realtime > edge_ns + 0.001 || $realtime < edge_ns - 0.001)
    mismatch($sformatf("core edge at %0.3f ns, the testbench expected it at %0.3f ns", $realtime, edge_ns));
endtask

// The testbench drives the pin at the falling edge of cycle k, so f = k + 1.
// In test mode the last whole sample is the one judged at that falling edge,
// before the pin falls.
task automatic core_fall();
  int k;
  int last;
  bit scan;
  k = $rtoi($realtime / period_ns + 0.5) - 1;
  last = core_reset_end(k);
  scan = test_mode === 1'b1;
  if (scan) begin
    if (dn_valid_seen === 1'b1)
      core_holds++;
    #(EDGE_GUARD_NS);
    core_judge(k, 26'd0, "in test mode");
  end
  for (int c = scan ? k + 1 : k; c <= last && c < core_cycles; c++) begin
    if (c > k)
      @(negedge core_clk);
    if (c == k + 2 && dn_valid === 1'b1 && !scan)
      core_holds++;
    if (c <= k + 2 && !scan)
      core_judge(c, core_expected(core_case[c]), "after core_rst_n falls");
    else
      core_judge(c, 26'd0, "in core reset");
  end
endtask

always @(negedge core_rst_n)
  if ($realtime > 0.0)
    core_fall();

// The fall at time 0 starts no check above. With the pin low from power-up,
// dn_* are unknown in cycles 0 and 1 and zero from cycle 2 through R + 1.
task automatic core_start();
  int last;
  @(negedge core_clk);
  last = core_reset_end(0);
  for (int c = 0; c <= last && c < core_cycles; c++) begin
    if (c > 0)
      @(negedge core_clk);
    if (c >= 2) begin
      core_judge(c, 26'd0, "in the reset from power-up");
      core_start_samples += 2;
    end
  end
endtask

initial
  core_start();

task automatic run_core();
  #0;
  drive_core(core_case[0]);
  for (int c = 0; c < core_cycles; c++) begin
    @(negedge core_clk);
    check_core(c, core_case[c]);
    test_mode = core_case[c][159];
    drive_core(core_case[c]);
    if (core_case[c][1])
      last_frame = c;
  end
endtask

// ------------------------------------------------------------------------------
// Ring master
// ------------------------------------------------------------------------------
// The master sends its packets in order. A refusal of a tracked write is seen
// a ring return delay after the header came back, and the master then resends
// that write, with resend set, and every write after it.

bit sent       [PACKET_DEPTH];
bit resend_now [PACKET_DEPTH];
int generation [PACKET_DEPTH];
int earliest   [PACKET_DEPTH];
int learn_cycle [$];
int learn_index [$];
int learn_generation [$];
int sending = -1;
int send_position = 0;
int last_header_cycle = -10;
int last_header_index = 0;
int group_state [16];
bit packet_variant = 1'b0;
int open_refused = 0;
int open_served = 0;

function automatic logic [17:0] packet_word(input int index, input int position);
  return packet_case[index][48 + 20 * position +: 18];
endfunction

function automatic bit is_write(input int index);
  logic [1:0] opcode;
  opcode = packet_word(index, 0)[12:11];
  return opcode == 2'd0 || opcode == 2'd2;
endfunction

task automatic master_step(input int m, output logic [17:0] word);
  int next;
  logic [15:0] data;

  // returned header of the packet sent one cycle earlier
  if (ring_out_valid === 1'b1 && ring_out_sop === 1'b1 && last_header_cycle == m - 1) begin
    data = ring_out_data;
    if (packet_case[last_header_index][24] && data[10] && !data[9]) begin
      learn_cycle.push_back(m + return_delay);
      learn_index.push_back(last_header_index);
      learn_generation.push_back(generation[last_header_index]);
    end
  end

  // refusals learnt this cycle
  for (int k = 0; k < learn_cycle.size(); k++) begin
    if (learn_cycle[k] == m) begin
      int index;
      index = learn_index[k];
      if (generation[index] == learn_generation[k] && sent[index]) begin
        for (int j = index; j < packet_count; j++)
          if (is_write(j) && sent[j]) begin
            sent[j] = 1'b0;
            generation[j]++;
          end
        resend_now[index] = 1'b1;
        if (m + int'(packet_case[index][47:40]) > earliest[index])
          earliest[index] = m + int'(packet_case[index][47:40]);
      end
    end
  end
  for (int k = learn_cycle.size() - 1; k >= 0; k--)
    if (learn_cycle[k] == m) begin
      learn_cycle.delete(k);
      learn_index.delete(k);
      learn_generation.delete(k);
    end

  // next word
  word = 18'd0;
  if (sending < 0) begin
    next = -1;
    for (int j = 0; j < packet_count && next < 0; j++)
      if (!sent[j])
        next = j;
    if (next >= 0 && earliest[next] <= m) begin
      sent[next] = 1'b1;
      sending = next;
      send_position = 0;
    end
  end
  if (sending >= 0) begin
    word = packet_word(sending, send_position);
    if (send_position == 0) begin
      if (resend_now[sending])
        word[8] = 1'b1;
      last_header_cycle = m;
      last_header_index = sending;
    end
    send_position++;
    if (send_position == int'(packet_case[sending][39:32]))
      sending = -1;
  end
endtask

// ------------------------------------------------------------------------------
// Ring side
// ------------------------------------------------------------------------------

logic ring_valid_seen;

task automatic check_ring(input int m, input logic [59:0] record);
  logic [15:0] expected;
  logic [15:0] other;
  int group;
  bit variant;
  ring_valid_seen = ring_out_valid;
  if (!record[19])
    return;
  if (ring_out_valid !== record[20]) begin
    mismatch($sformatf("ring cycle %0d: ring_out_valid %b expected %b", m, ring_out_valid, record[20]));
    return;
  end
  if (!record[20])
    return;
  expected = record[37:22];
  other = record[54:39];
  group = int'(record[59:56]);
  if (ring_out_sop !== record[21])
    mismatch($sformatf("ring cycle %0d: ring_out_sop %b expected %b", m, ring_out_sop, record[21]));
  if (!record[38]) begin
    if (ring_out_data !== expected)
      mismatch($sformatf("ring cycle %0d: ring_out_data %04h expected %04h", m, ring_out_data, expected));
    return;
  end

  // an outcome left open: not yet served, or served
  if (record[55]) begin
    if (ring_out_data === expected)
      variant = 1'b0;
    else if (ring_out_data === other)
      variant = 1'b1;
    else begin
      mismatch($sformatf("ring cycle %0d: ring_out_data %04h expected %04h or %04h", m, ring_out_data, expected, other));
      return;
    end
    if (int'(variant) < group_state[group])
      mismatch($sformatf("ring cycle %0d: refused after an earlier packet was served", m));
    group_state[group] = int'(variant);
    packet_variant = variant;
    if (variant)
      open_served++;
    else
      open_refused++;
  end else if (ring_out_data !== (packet_variant ? other : expected))
    mismatch($sformatf("ring cycle %0d: ring_out_data %04h expected %04h", m, ring_out_data,
                       packet_variant ? other : expected));
endtask

// A fall of ring_rst_n is first registered at the next ring edge, f.
// ring_out_* carry the words registered up to edge f and are low from cycle
// f + 1 until the ring side leaves reset. They are judged late in each ring
// cycle, as for dn_*. check_ring compares a valid word with the model, and the
// word must then hold until 100 ps before the next edge. With test_mode at 1
// the fall clears ring_out_* at once, so they are low from 100 ps after it.
int ring_holds = 0;
int ring_start_samples = 0;

// Last ring cycle in reset, for the pin low in cycle m. The ring side leaves
// reset at the second ring edge after the pin rises.
function automatic int ring_reset_end(input int m);
  int rise;
  rise = m;
  while (rise < ring_cycles && ring_case[rise][0] === 1'b0)
    rise++;
  return rise + 1;
endfunction

// called at the falling edge of ring cycle m, or 100 ps after a fall in test mode
task automatic ring_judge(input int m, input logic [17:0] expected, input string state);
  real edge_ns;
  real changed_ns;
  string moment;
  edge_ns = next_edge($realtime, RING_PHASE_NS, 2.0 * RING_HALF_NS);
  moment = edge_ns - $realtime < RING_HALF_NS - 0.001 ? "100 ps after the pin falls" : "at the falling edge";
  if ({ring_out_valid, ring_out_sop, ring_out_data} !== expected)
    mismatch($sformatf("ring cycle %0d: ring_out valid %b sop %b data %04h %s %s, expected %b %b %04h",
                       m, ring_out_valid, ring_out_sop, ring_out_data, moment, state, expected[17], expected[16],
                       expected[15:0]));
  changed_ns = 0.0;
  fork
    begin
      @(ring_out_valid or ring_out_sop or ring_out_data);
      changed_ns = $realtime;
    end
  join_none
  #(edge_ns - EDGE_GUARD_NS - $realtime);
  disable fork;
  if (changed_ns > 0.0)
    mismatch($sformatf("ring cycle %0d: ring_out_* changed at %0.3f ns, %s %s", m, changed_ns, moment, state));
  if ({ring_out_valid, ring_out_sop, ring_out_data} !== expected)
    mismatch($sformatf("ring cycle %0d: ring_out valid %b sop %b data %04h before the next edge %s, expected %b %b %04h",
                       m, ring_out_valid, ring_out_sop, ring_out_data, state, expected[17], expected[16],
                       expected[15:0]));
  @(posedge ring_clk);
  if ($realtime > edge_ns + 0.001 || $realtime < edge_ns - 0.001)
    mismatch($sformatf("ring edge at %0.3f ns, the testbench expected it at %0.3f ns", $realtime, edge_ns));
endtask

// The testbench drives the pin at the falling edge of ring cycle m, so f = m + 1.
// In test mode the last whole word is the one judged at that falling edge,
// before the pin falls.
task automatic ring_fall();
  int m;
  int last;
  bit scan;
  m = $rtoi(($realtime - RING_PHASE_NS) / (2.0 * RING_HALF_NS));
  last = ring_reset_end(m);
  scan = test_mode === 1'b1;
  if (scan) begin
    if (ring_valid_seen === 1'b1)
      ring_holds++;
    #(EDGE_GUARD_NS);
    ring_judge(m, 18'd0, "in test mode");
  end
  for (int n = scan ? m + 1 : m; n <= last && n < ring_cycles; n++) begin
    if (n > m)
      @(negedge ring_clk);
    if (n == m + 1 && ring_out_valid === 1'b1 && !scan)
      ring_holds++;
    if (n <= m + 1 && !scan)
      ring_judge(n, {ring_out_valid, ring_out_sop, ring_out_data}, "after ring_rst_n falls");
    else
      ring_judge(n, 18'd0, "in ring reset");
  end
endtask

always @(negedge ring_rst_n)
  if ($realtime > 0.0)
    ring_fall();

// With the pin low from power-up, ring_out_* are unknown in cycle 0 and low
// from cycle 1 until the ring side leaves reset.
task automatic ring_start();
  int last;
  @(negedge ring_clk);
  last = ring_reset_end(0);
  for (int m = 0; m <= last && m < ring_cycles; m++) begin
    if (m > 0)
      @(negedge ring_clk);
    if (m >= 1) begin
      ring_judge(m, 18'd0, "in the reset from power-up");
      ring_start_samples += 2;
    end
  end
endtask

initial
  ring_start();

task automatic run_ring();
  logic [17:0] word;
  #0;
  ring_rst_n = ring_case[0][0];
  for (int m = 0; m < ring_cycles; m++) begin
    @(negedge ring_clk);
    check_ring(m, ring_case[m]);
    master_step(m, word);
    if (word !== {ring_case[m][1], ring_case[m][2], ring_case[m][18:3]})
      mismatch($sformatf("ring cycle %0d: master drives %05h, the model expected %05h", m, word,
                         {ring_case[m][1], ring_case[m][2], ring_case[m][18:3]}));
    ring_rst_n = ring_case[m][0];
    ring_in_valid = word[17];
    ring_in_sop = word[16];
    ring_in_data = word[15:0];
  end
endtask

// ------------------------------------------------------------------------------
// Run
// ------------------------------------------------------------------------------

initial begin
  real limit;
  for (int k = 0; k < 16; k++) begin
    info[k] = 32'd0;
    group_state[k] = 0;
  end
  for (int j = 0; j < PACKET_DEPTH; j++) begin
    sent[j] = 1'b0;
    resend_now[j] = 1'b0;
    generation[j] = 0;
    earliest[j] = 0;
  end
  void'($value$plusargs("test=%s", test_name));
  $readmemh({"tests/cases/", test_name, ".info.hex"}, info);
  core_cycles = int'(info[0]);
  ring_cycles = int'(info[1]);
  packet_count = int'(info[2]);
  return_delay = int'(info[7]);
  if (core_cycles == 0 || core_cycles > CORE_DEPTH || ring_cycles > RING_DEPTH || packet_count > PACKET_DEPTH
      || int'(info[8]) != TERMS || info[6] > 4096)
    mismatch("case files missing or not for this bench");
  else begin
    $readmemh({"tests/cases/", test_name, ".core.hex"}, core_case, 0, core_cycles - 1);
    $readmemh({"tests/cases/", test_name, ".ring.hex"}, ring_case, 0, ring_cycles - 1);
    if (packet_count > 0)
      $readmemh({"tests/cases/", test_name, ".master.hex"}, packet_case, 0, packet_count - 1);
    for (int j = 0; j < packet_count; j++)
      earliest[j] = int'(packet_case[j][23:0]);

    // watchdog
    limit = (core_cycles + 64) * period_ns;
    fork
      begin
        fork
          run_core();
          run_ring();
        join
      end
      begin
        #(limit);
        mismatch($sformatf("watchdog after %0.0f ns", limit));
      end
    join_any
    disable fork;

    // a reset check that never met a valid word has not run
    if (ring_holds != int'(info[11]))
      mismatch($sformatf("ring_rst_n fell %0d times with ring_out_valid high in the last whole word, the case has %0d",
                         ring_holds, info[11]));
    if (core_holds != int'(info[12]))
      mismatch($sformatf("core_rst_n fell %0d times with dn_valid high in the last whole sample, the case has %0d",
                         core_holds, info[12]));
    if (core_start_samples == 0)
      mismatch("dn_* never sampled in the reset from power-up");
    if (ring_start_samples == 0)
      mismatch("ring_out_* never sampled in the reset from power-up");

    if (info[3][0]) begin
      if (full_frames == 0)
        mismatch("no full output frame seen");
      $display("FIGURE samples_per_frame %0d", min_frame_samples);
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE sustained_from_ns %0d", int'((real'(info[9]) + 0.5) * period_ns));
      $display("FIGURE sustained_to_ns %0d", int'((real'(info[10]) + 0.5) * period_ns));
    end
  end
  $display("%s: %0d core cycles, %0d ring cycles, %0d packets, %0d full frames, open outcomes %0d served %0d refused",
           test_name, core_cycles, ring_cycles, packet_count, full_frames, open_served, open_refused);
  $display("%s: falls with a valid last whole word, %0d of ring_rst_n and %0d of core_rst_n", test_name, ring_holds,
           core_holds);
  $display("%s: reset from power-up sampled %0d times on dn_* and %0d times on ring_out_*", test_name,
           core_start_samples, ring_start_samples);
  if (mismatches == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %s: %0d mismatches", test_name, mismatches);
  $finish;
end
