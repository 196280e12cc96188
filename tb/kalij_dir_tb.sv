`timescale 1ns/1ps
module kalij_dir_tb;
  import kalij_dir_ref::*;

  // CLOCKS AND RESETS
  real period_ns = 1.111;
  real ring_period_ns = 10.0;        // changed only while the ring is idle
  bit clk;
  bit ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // DUT PORTS
  logic req_valid;
  logic [111:0] req_data;
  logic req_ready;
  logic rsp_valid;
  logic [79:0] rsp_data;
  logic rsp_ready;
  logic mem_cmd_valid;
  logic [63:0] mem_cmd_data;
  logic mem_cmd_ready;
  logic snp0_valid;
  logic [71:0] snp0_data;
  logic snp0_ready;
  logic snp1_valid;
  logic [71:0] snp1_data;
  logic snp1_ready;
  logic ack0_valid;
  logic [23:0] ack0_data;
  logic ack0_ready;
  logic ack1_valid;
  logic [23:0] ack1_data;
  logic ack1_ready;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic ring_out_ready;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  kalij_dir dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .mem_cmd_valid(mem_cmd_valid),
    .mem_cmd_data(mem_cmd_data),
    .mem_cmd_ready(mem_cmd_ready),
    .snp0_valid(snp0_valid),
    .snp0_data(snp0_data),
    .snp0_ready(snp0_ready),
    .snp1_valid(snp1_valid),
    .snp1_data(snp1_data),
    .snp1_ready(snp1_ready),
    .ack0_valid(ack0_valid),
    .ack0_data(ack0_data),
    .ack0_ready(ack0_ready),
    .ack1_valid(ack1_valid),
    .ack1_data(ack1_data),
    .ack1_ready(ack1_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  bit trace = $test$plusargs("trace");
  int seed = 1;
  int core_reset_periods = 22;       // a shorter pulse, to see the minimum-width checks fail
  int ring_reset_periods = 2;        // 0 gives a third of a period that no edge samples
  longint cycle_limit = 400000;
  int checks = 0;
  int errors = 0;
  reference_model model;
  int banks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_equal(longint seen, longint expected, string what);
    checks++;
    if (seen != expected) fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  function automatic void expect_true(bit condition, string what);
    checks++;
    if (!condition) fail(what);
  endfunction

  int count_opcode[16] = '{default: 0};
  int count_status[16] = '{default: 0};
  int count_snoop_kind[4] = '{default: 0};
  int count_evictions = 0;
  int count_proto = 0;
  int count_deferred = 0;
  int count_waits = 0;
  int count_empty_upgrades = 0;

  task automatic finish_run();
    $display("requests %0d: GntShared %0d GntExcl %0d GntUpgrade %0d WbAck %0d EvictAck %0d Nack %0d", accepted,
             count_opcode[0], count_opcode[1], count_opcode[2], count_opcode[3], count_opcode[4], count_opcode[5]);
    $display("status bits: check %0d format %0d no way %0d directory error %0d", count_status[0], count_status[1],
             count_status[2], count_status[3]);
    $display("snoops: SnpInv %0d SnpDown %0d SnpBackInv %0d, evictions %0d, completions %0d, dropped acks %0d",
             count_snoop_kind[0], count_snoop_kind[1], count_snoop_kind[2], count_evictions, count_deferred, count_proto);
    $display("requests that waited for a held line %0d, GntUpgrade after the copy was given up %0d", count_waits,
             count_empty_upgrades);
    $display("CHECKS %0d ERRORS %0d", checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCK GENERATION
  // Both clocks are built from whole picoseconds, so that a period is exactly the one asked for and edges can be
  // placed against each other to the picosecond
  function automatic longint picoseconds(real ns);
    return longint'(ns * 1000.0);
  endfunction

  function automatic longint high_phase_ps(real ns);
    return (picoseconds(ns) + 1) / 2;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_reset_periods=%d", core_reset_periods));
    void'($value$plusargs("ring_reset_periods=%d", ring_reset_periods));
    forever begin
      #((picoseconds(period_ns) - high_phase_ps(period_ns)) / 1000.0) clk = 1'b1;
      #(high_phase_ps(period_ns) / 1000.0) clk = 1'b0;
    end
  end

  // ring_clk stops low while ring_clock_stop is set. ring_stretch_ps lengthens the next low phase once.
  bit ring_clock_stop = 0;
  longint ring_stretch_ps = 0;
  initial forever begin
    longint phase_ps;
    phase_ps = high_phase_ps(ring_period_ns);
    if (!ring_clk) begin
      phase_ps = picoseconds(ring_period_ns) - phase_ps + ring_stretch_ps;
      ring_stretch_ps = 0;
    end
    #(phase_ps / 1000.0);
    if (!ring_clock_stop || ring_clk) ring_clk = ~ring_clk;
  end

  // Moves the ring clock so that one of its rising edges falls at edge_time, by stretching the low phase after the
  // next rising edge. The edges around edge_time must not include the stretched period, so it has to lie three ring
  // periods ahead.
  task automatic ring_clock_align(realtime edge_time);
    longint period_ps = picoseconds(ring_period_ns);
    longint ahead_ps;
    @(posedge ring_clk);
    ahead_ps = picoseconds(edge_time - $realtime);
    checks++;
    if (ahead_ps < 3 * period_ps) fail($sformatf("ring edge asked for %0d ps ahead, under three periods", ahead_ps));
    else ring_stretch_ps = ahead_ps % period_ps;
  endtask

  initial begin
    #2ms;
    fail("watchdog: simulated time ran out");
    finish_run();
  end

  // CORE-SIDE STATE
  longint cycle = 0;
  longint accepted = 0;
  longint accept_cycles[$];
  int tag_counter = 0;
  dir_transaction by_tag[int];
  dir_transaction outstanding[$];
  dir_transaction hold_of_line[bit [29:0]];
  bit [111:0] req_queue[$];
  bit random_traffic = 0;
  int malformed_percent = 0;
  bit [29:0] line_pool[$];
  int socket_pool[$];
  int responses_seen = 0;
  bit log_responses = 0;
  longint response_log[$];
  longint reset_fall_cycle = -1;
  bit core_reset_window = 0;
  bit req_fired_last_edge = 0;
  bit ring_fired_last_edge = 0;
  bit tags_before_reset[int];
  longint first_req_ready_cycle = -1;
  longint first_ack_ready_cycle = -1;
  longint first_ack1_ready_cycle = -1;
  longint first_req_accept_cycle = -1;
  longint first_ack_accept_cycle = -1;
  longint first_ack1_accept_cycle = -1;
  longint reset_release_cycle = -1;
  bit reset_checks_on = 0;
  bit ready_at_fall[3] = '{default: 0};      // req, ack0, ack1 high when rst_n fell
  bit offered_at_release[3] = '{default: 0};
  bit hold_after_reset = 0;
  longint ready_fall_edge = -1;
  longint last_rise_from_release = -1;

  // REGISTER HANDSHAKE SEEN FROM THE RING PORTS
  // Core cycle counts at ring edges: an access for this node taken, answered and its request dropped, and a
  // ring reset that emptied the node
  bit node_open = 0;
  longint node_taken_cycle = -1;
  realtime node_taken_time = -1;
  int node_taken_id = -1;
  longint node_answer_cycle = -1;
  longint node_drop_cycle = -1;
  longint node_taken_ring = -1;
  longint node_drop_ring = -1;
  longint ring_clear_cycle = -1;

  // TSB entries as seen from the snoops
  bit entry_active[32] = '{default: 0};
  int entry_count[32] = '{default: 0};
  bit [29:0] entry_line[32] = '{default: 0};
  dir_transaction entry_owner[32];

  // SOCKET MODELS
  localparam longint NOT_ACCEPTED = 64'h7FFF_FFFF_FFFF_FFFF;
  typedef struct {
    longint due;
    bit [23:0] data;
    int channel;
    longint key;
    bit [1:0] kind;
    bit effect;
    int epoch;
  } ack_plan_t;
  typedef struct {
    longint key;
    bit [71:0] snoop;
  } deferred_snoop_t;

  bit [1:0] holding[longint];
  int grant_epoch[longint];
  longint pending_seq[longint];
  bit upgrade_pending[longint];
  bit invalidated[longint];          // copy given up to a snoop while the socket's own request is pending
  ack_plan_t ack_current[2];
  deferred_snoop_t deferred[$];
  ack_plan_t ack_plan[$];
  ack_plan_t held_acks[$];
  bit socket_hold[32] = '{default: 0};
  int ack_latency_min = 4;
  int ack_latency_max = 4;
  int ack_channel_mode = 0;

  // READY CONTROL: rsp, mem_cmd, snp0, snp1, ring_out
  int ready_percent[5] = '{100, 100, 100, 100, 100};
  bit ready_force_low[5] = '{default: 0};
  bit rsp_ready_pattern = 0;         // rsp_ready high three cycles in four

  function automatic longint socket_key(int socket, bit [29:0] line);
    return (longint'(socket) << 30) | longint'(line);
  endfunction

  function automatic bit [1:0] held_state(int socket, bit [29:0] line);
    longint key = socket_key(socket, line);
    return holding.exists(key) ? holding[key] : 2'd0;
  endfunction

  function automatic void set_held(int socket, bit [29:0] line, bit [1:0] value);
    longint key = socket_key(socket, line);
    if (value == 0) begin
      if (holding.exists(key)) holding.delete(key);
    end else holding[key] = value;
  endfunction

  function automatic int next_tag();
    for (int i = 0; i < 4096; i++) begin
      tag_counter = (tag_counter + 1) & 12'hFFF;
      if (!by_tag.exists(tag_counter)) return tag_counter;
    end
    return tag_counter;
  endfunction

  function automatic bit [111:0] make_request(bit [3:0] opcode, int socket, bit [29:0] line);
    request_t q = '0;
    q.opcode = opcode;
    q.socket = 5'(socket);
    q.tag = 12'(next_tag());
    q.line = line;
    q.vnet = 2'($urandom);
    q.qos = 3'($urandom);
    q.buffer = 8'($urandom);
    q.requester_context = 12'($urandom);
    return seal_request(q);
  endfunction

  // ACK SCHEDULING
  function automatic void schedule_ack(bit [71:0] raw, bit effect = 1'b1);
    snoop_t s = raw;
    ack_t a;
    ack_plan_t plan;
    a.entry = s.entry;
    a.socket = s.target;
    a.line = s.line[13:0];
    plan.data = a;
    plan.key = socket_key(s.target, s.line);
    plan.kind = s.kind;
    plan.effect = effect;
    plan.epoch = grant_epoch.exists(plan.key) ? grant_epoch[plan.key] : 0;
    plan.due = cycle + ack_latency_min + (ack_latency_max > ack_latency_min ?
               longint'($urandom_range(ack_latency_max - ack_latency_min)) : 0);
    case (ack_channel_mode)
      0: plan.channel = s.target[0];
      1: plan.channel = $urandom_range(1);
      2: plan.channel = 1;
      default: plan.channel = 0;
    endcase
    if (socket_hold[s.target]) held_acks.push_back(plan);
    else ack_plan.push_back(plan);
  endfunction

  function automatic void apply_snoop(bit [71:0] raw);
    schedule_ack(raw);
  endfunction

  // The copy goes when the ack is sent, unless a newer grant for the line has arrived since
  function automatic void ack_sent(ack_plan_t plan);
    int epoch = grant_epoch.exists(plan.key) ? grant_epoch[plan.key] : 0;
    if (!plan.effect || epoch != plan.epoch) return;
    if (plan.kind == SNP_DOWN) begin
      if (holding.exists(plan.key) && holding[plan.key] == 2) holding[plan.key] = 1;
    end else if (holding.exists(plan.key)) holding.delete(plan.key);
  endfunction

  // A snoop that was generated after this socket's own pending request on the line is held until that
  // request's response arrives, because the response can still be queued behind back-pressure. The
  // exception is an invalidation that finds the shared copy of a pending Upgrade still in place: the
  // socket answers it at once and drops the copy, since it cannot tell which was served first.
  function automatic void socket_snoop(bit [71:0] raw, dir_transaction cause);
    snoop_t s = raw;
    longint key = socket_key(s.target, s.line);
    bit pending = pending_seq.exists(key);
    bit upgrading = upgrade_pending.exists(key) && !invalidated.exists(key) && held_state(s.target, s.line) == 1;
    if (upgrading && s.kind != SNP_DOWN) begin
      invalidated[key] = 1'b1;
      set_held(s.target, s.line, 0);
      schedule_ack(raw, 1'b0);
    end else if (pending && pending_seq[key] < cause.seq) begin
      deferred_snoop_t d;
      d.key = key;
      d.snoop = raw;
      deferred.push_back(d);
    end else begin
      if (pending && s.kind != SNP_DOWN) invalidated[key] = 1'b1;
      apply_snoop(raw);
    end
  endfunction

  function automatic void socket_response(dir_transaction t);
    int r = t.request.socket;
    bit [29:0] line = t.request.line;
    bit [3:0] opcode = t.response[3:0];
    longint key = socket_key(r, line);
    int conflicts = 0;
    bit grants_nothing = opcode == GNT_UPGRADE && invalidated.exists(key);
    count_empty_upgrades += grants_nothing;
    foreach (socket_pool[i]) begin
      int s = socket_pool[i];
      bit [1:0] other = held_state(s, line);
      if (s == r || grants_nothing) continue;
      if (opcode == GNT_SHARED && other == 2) conflicts++;
      if ((opcode == GNT_EXCL || opcode == GNT_UPGRADE) && other != 0) conflicts++;
    end
    checks++;
    if (conflicts != 0)
      fail($sformatf("grant %0d of line 0x%0h to socket %0d while %0d other sockets hold a conflicting copy",
                     opcode, line, r, conflicts));
    if (opcode <= GNT_UPGRADE) grant_epoch[key] = (grant_epoch.exists(key) ? grant_epoch[key] : 0) + 1;
    case (opcode)
      GNT_SHARED: set_held(r, line, 1);
      GNT_EXCL: set_held(r, line, 2);
      GNT_UPGRADE: if (!grants_nothing) begin
        checks++;
        if (held_state(r, line) == 0) fail($sformatf("GntUpgrade of line 0x%0h to socket %0d that holds no copy", line, r));
        set_held(r, line, 2);
      end
      default: ;
    endcase
    if (pending_seq.exists(key) && pending_seq[key] == t.seq) begin
      pending_seq.delete(key);
      if (upgrade_pending.exists(key)) upgrade_pending.delete(key);
      if (invalidated.exists(key)) invalidated.delete(key);
      for (int i = 0; i < deferred.size(); i++) begin
        if (deferred[i].key == key) begin
          apply_snoop(deferred[i].snoop);
          deferred.delete(i);
          i--;
        end
      end
    end
  endfunction

  // REQUEST ACCEPTANCE
  function automatic void accept_request(bit [111:0] raw);
    request_t q = raw;
    dir_transaction t = model.process(raw, accepted, cycle);
    longint key = socket_key(q.socket, q.line);
    accepted++;
    accept_cycles.push_back(cycle);
    if (trace) $display("%0d accept seq %0d op %0d socket %0d tag 0x%0h line 0x%0h bank %0d way %0d victim 0x%0h snoops %0d",
                        cycle, t.seq, q.opcode, q.socket, q.tag, q.line, t.bank, t.way, t.evicts ? t.victim_line : 0,
                        t.snoops.size());
    if (t.unpredictable) fail($sformatf("stimulus sent line 0x%0h into a set with four busy ways", q.line));
    checks++;
    if (by_tag.exists(q.tag)) fail($sformatf("bench reused tag 0x%0h", q.tag));
    by_tag[q.tag] = t;
    outstanding.push_back(t);
    if (hold_of_line.exists(q.line) && !hold_of_line[q.line].acks_done()) begin
      t.depends_on = hold_of_line[q.line];
      count_waits++;
    end
    if (t.deferred) hold_of_line[q.line] = t;
    if (t.evicts) hold_of_line[t.victim_line] = t;
    pending_seq[key] = t.seq;
    if (!t.nack && q.opcode == UPGRADE) upgrade_pending[key] = 1'b1;
    if (!t.nack && (q.opcode == WB_DIRTY || q.opcode == EVICT_CLEAN)) set_held(q.socket, q.line, 0);
  endfunction

  // ORDERING CHECKS
  function automatic void check_dependency(dir_transaction t, string what);
    checks++;
    if (t.depends_on != null && !t.depends_on.acks_done())
      fail($sformatf("%s of tag 0x%0h left while line 0x%0h was still held for acknowledgments", what,
                     t.request.tag, t.request.line));
  endfunction

  function automatic void retire(dir_transaction t);
    if (t.finished() && by_tag.exists(t.request.tag) && by_tag[t.request.tag] == t) by_tag.delete(t.request.tag);
  endfunction

  function automatic void observe_response(bit [79:0] raw);
    response_t r = raw;
    dir_transaction t;
    responses_seen++;
    if (log_responses) response_log.push_back(cycle);
    if (trace) $display("%0d rsp 0x%020h", cycle, raw);
    checks++;
    if (!by_tag.exists(r.tag)) begin
      fail($sformatf("response 0x%0h with no request outstanding", raw));
      return;
    end
    t = by_tag[r.tag];
    if (t.response_seen) begin
      fail($sformatf("second response for tag 0x%0h: 0x%0h", r.tag, raw));
      return;
    end
    checks++;
    if (raw != t.response)
      fail($sformatf("response for tag 0x%0h line 0x%0h: expected 0x%020h, seen 0x%020h", r.tag, t.request.line,
                     t.response, raw));
    foreach (outstanding[i]) begin
      dir_transaction u = outstanding[i];
      if (u.seq >= t.seq) break;
      if (u.response_seen) continue;
      if (!t.deferred && !u.deferred)
        fail($sformatf("response for tag 0x%0h overtook the earlier response for tag 0x%0h", r.tag, u.request.tag));
      else if (u.request.line == t.request.line)
        fail($sformatf("response for line 0x%0h tag 0x%0h overtook the earlier one for tag 0x%0h", t.request.line,
                       r.tag, u.request.tag));
    end
    if (t.deferred) begin
      checks++;
      if (!t.acks_done()) fail($sformatf("completion for tag 0x%0h before its last acknowledgment", r.tag));
      model.complete(t.seq);
    end
    check_dependency(t, "response");
    t.response_seen = 1'b1;
    t.response_cycle = cycle;
    count_opcode[r.opcode]++;
    for (int b = 0; b < 4; b++) count_status[b] += r.status[b];
    count_deferred += t.deferred;
    socket_response(t);
    retire(t);
  endfunction

  function automatic void observe_mem(bit [63:0] raw);
    mem_command_t m = raw;
    dir_transaction t;
    if (trace) $display("%0d mem 0x%016h", cycle, raw);
    checks++;
    if (!by_tag.exists(m.tag) || !by_tag[m.tag].has_mem || by_tag[m.tag].mem_seen) begin
      fail($sformatf("memory command 0x%0h not expected", raw));
      return;
    end
    t = by_tag[m.tag];
    checks++;
    if (raw != t.mem_command)
      fail($sformatf("memory command for tag 0x%0h: expected 0x%016h, seen 0x%016h", m.tag, t.mem_command, raw));
    foreach (outstanding[i]) begin
      dir_transaction u = outstanding[i];
      if (u.seq >= t.seq) break;
      if (!u.has_mem || u.mem_seen) continue;
      if ((!t.deferred && !u.deferred) || u.request.line == t.request.line)
        fail($sformatf("memory command for tag 0x%0h overtook the earlier one for tag 0x%0h", m.tag, u.request.tag));
    end
    if (t.deferred) begin
      checks++;
      if (!t.acks_done()) fail($sformatf("memory command for tag 0x%0h before its last acknowledgment", m.tag));
    end
    check_dependency(t, "memory command");
    t.mem_seen = 1'b1;
    t.mem_cycle = cycle;
    retire(t);
  endfunction

  function automatic void observe_snoop(bit [71:0] raw, int channel);
    snoop_t s = raw;
    snoop_t expected;
    dir_transaction t;
    int index = -1;
    if (trace) $display("%0d snp%0d 0x%018h", cycle, channel, raw);
    checks++;
    if (s.target[0] != channel[0]) fail($sformatf("snoop to socket %0d on snp%0d", s.target, channel));
    if (!by_tag.exists(s.tag)) begin
      fail($sformatf("snoop 0x%0h with no request outstanding", raw));
      return;
    end
    t = by_tag[s.tag];
    foreach (t.snoops[i]) begin
      snoop_t candidate = t.snoops[i];
      if (candidate.target == s.target && !t.targets_seen[s.target]) index = i;
    end
    if (index < 0) begin
      fail($sformatf("snoop 0x%0h for tag 0x%0h not expected", raw, s.tag));
      return;
    end
    expected = t.snoops[index];
    expected.entry = s.entry;
    expected = seal_snoop(expected);
    checks++;
    if (raw != expected) fail($sformatf("snoop for tag 0x%0h: expected 0x%018h, seen 0x%018h", s.tag, expected, raw));
    checks++;
    if (t.entry < 0) begin
      if (entry_active[s.entry]) fail($sformatf("snoop for tag 0x%0h uses entry %0d, which is still waiting for tag 0x%0h",
                                                s.tag, s.entry, entry_owner[s.entry].request.tag));
      t.entry = s.entry;
      entry_active[s.entry] = 1'b1;
      entry_count[s.entry] = t.snoops.size();
      entry_line[s.entry] = s.line;
      entry_owner[s.entry] = t;
    end else if (t.entry != s.entry) fail($sformatf("snoops of tag 0x%0h carry entries %0d and %0d", s.tag, t.entry, s.entry));
    foreach (outstanding[i]) begin
      dir_transaction u = outstanding[i];
      if (u.seq >= t.seq) break;
      if (u.snoop_targets[s.target] && !u.targets_seen[s.target])
        fail($sformatf("snoop to socket %0d for tag 0x%0h overtook the earlier one for tag 0x%0h", s.target, s.tag,
                       u.request.tag));
    end
    for (int y = channel; y < s.target; y += 2)
      if (t.snoop_targets[y] && !t.targets_seen[y])
        fail($sformatf("snoop of tag 0x%0h to socket %0d left before the one to socket %0d", s.tag, s.target, y));
    check_dependency(t, "snoop");
    if (t.snoop_cycle < 0) t.snoop_cycle = cycle;
    t.targets_seen[s.target] = 1'b1;
    t.snoops_seen++;
    count_snoop_kind[s.kind]++;
    if (t.snoops_seen == 1 && t.evicts) count_evictions++;
    socket_snoop(raw, t);
    retire(t);
  endfunction

  // ACK DELIVERY: ack0 is counted first, so ack1 is the one dropped below zero
  function automatic int deliver_ack(bit [23:0] raw, int freed_this_cycle);
    ack_t a = raw;
    int e = a.entry;
    if (trace) $display("%0d ack entry %0d socket %0d line 0x%0h", cycle, a.entry, a.socket, a.line);
    if (!entry_active[e] || a.line != entry_line[e][13:0] || e == freed_this_cycle) count_proto++;
    if (e == freed_this_cycle && a.line == entry_line[e][13:0]) begin
      model.proto_event(e, a.socket, 2);
      return -1;
    end
    if (!entry_active[e]) begin
      model.proto_event(e, a.socket, 0);
      return -1;
    end
    if (a.line != entry_line[e][13:0]) begin
      model.proto_event(e, a.socket, 1);
      return -1;
    end
    entry_count[e]--;
    entry_owner[e].acks_delivered++;
    if (entry_count[e] == 0) begin
      entry_owner[e].last_ack_cycle = cycle;
      entry_active[e] = 1'b0;
      retire(entry_owner[e]);
      return e;
    end
    return -1;
  endfunction

  function automatic void clear_core_scoreboard();
    by_tag.delete();
    outstanding.delete();
    hold_of_line.delete();
    holding.delete();
    pending_seq.delete();
    upgrade_pending.delete();
    invalidated.delete();
    deferred.delete();
    ack_plan.delete();
    held_acks.delete();
    grant_epoch.delete();
    for (int e = 0; e < 32; e++) entry_active[e] = 1'b0;
    model.core_reset();
  endfunction

  function automatic bit core_idle();
    foreach (outstanding[i]) if (!outstanding[i].finished()) return 1'b0;
    return req_queue.size() == 0 && !req_valid && ack_plan.size() == 0 && held_acks.size() == 0 && !ack0_valid &&
           !ack1_valid && deferred.size() == 0;
  endfunction

  // RANDOM STIMULUS
  // Sockets send Upgrade only for a copy they hold. After a WbDirty crosses a SnpDown the directory still
  // lists the writer as a sharer, and an Upgrade from it would then be granted without data.

  // A miss that needs a victim is not sent into a set with a busy way until the owner's completion is
  // seen, so that the victim choice never depends on when the design frees an entry.
  function automatic bit random_request(output bit [111:0] raw);
    for (int attempt = 0; attempt < 6; attempt++) begin
      int socket = socket_pool[$urandom_range(socket_pool.size() - 1)];
      bit [29:0] line = line_pool[$urandom_range(line_pool.size() - 1)];
      longint key = socket_key(socket, line);
      bit [1:0] now_held = held_state(socket, line);
      int pick = $urandom_range(99);
      bit [3:0] opcode;
      request_t q;
      if (pending_seq.exists(key)) continue;
      case (now_held)
        2'd0: opcode = (pick < 55) ? RD_SHARED : RD_EXCL;
        2'd1: opcode = (pick < 35) ? UPGRADE : (pick < 75) ? EVICT_CLEAN : (pick < 90) ? RD_SHARED : RD_EXCL;
        default: opcode = (pick < 55) ? WB_DIRTY : (pick < 85) ? EVICT_CLEAN : (pick < 93) ? RD_SHARED : UPGRADE;
      endcase
      if (opcode <= UPGRADE && model.set_busy(line) && model.needs_victim(line)) continue;
      raw = make_request(opcode, socket, line);
      if ($urandom_range(99) < malformed_percent) begin
        q = raw;
        case ($urandom_range(3))
          0: q.check = q.check ^ (8'b1 << $urandom_range(7));
          1: q.requester_context = q.requester_context ^ (12'b1 << $urandom_range(11));
          2: begin
            q.opcode = 4'($urandom_range(15, 5));
            q = seal_request(q);
          end
          default: begin
            q.reserved = q.reserved | (28'b1 << $urandom_range(27));
            q = seal_request(q);
            if ($urandom_range(1) == 1) q.check ^= 8'h10;
          end
        endcase
        raw = q;
      end
      pending_seq[key] = NOT_ACCEPTED;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit ready_draw(int channel);
    if (ready_force_low[channel]) return 1'b0;
    if (ready_percent[channel] >= 100) return 1'b1;
    return $urandom_range(99) < ready_percent[channel];
  endfunction

  // First due acknowledgment that may use this channel
  function automatic bit next_ack(int channel);
    foreach (ack_plan[i]) begin
      if (ack_plan[i].due <= cycle && ack_plan[i].channel != 1 - channel) begin
        ack_current[channel] = ack_plan[i];
        ack_plan.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The check field sits right above the bits it covers
  function automatic void check_lanes(bit valid, bit [127:0] data, int width, int lanes, string name);
    bit [7:0] check_field;
    if (!valid) return;
    checks++;
    check_field = 8'(data >> width) & 8'((1 << lanes) - 1);
    if (check_field != lane_parity(data, width, lanes)) fail($sformatf("%s lane parity wrong: 0x%0h", name, data));
  endfunction

  // READIES MOVE ONLY ON THEIR OWN CLOCK EDGE
  realtime clk_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge ring_clk) ring_edge_time = $realtime;

  always @(req_ready or ack0_ready or ack1_ready) begin
    if (reset_checks_on) begin
      checks++;
      if ($realtime != clk_edge_time)
        fail($sformatf("a core ready changed at %0.3f ns, between clk edges (rst_n %b)", $realtime, rst_n));
    end
  end

  always @(ring_in_ready or ring_out_valid) begin
    if (reset_checks_on) begin
      checks++;
      if ($realtime != ring_edge_time)
        fail($sformatf("ring_in_ready or ring_out_valid changed at %0.3f ns, between ring_clk edges (ring_rst_n %b)",
                       $realtime, ring_rst_n));
    end
  end

  // CORE CYCLE: sample every handshake, then drive the next cycle
  bit [79:0] last_rsp = '0;
  bit [63:0] last_mem = '0;
  bit [71:0] last_snp0 = '0;
  bit [71:0] last_snp1 = '0;
  bit last_rsp_stall = 0;
  bit last_mem_stall = 0;
  bit last_snp0_stall = 0;
  bit last_snp1_stall = 0;

  function automatic void check_held(bit stalled, bit valid_now, bit [127:0] data_now, bit [127:0] data_then, string name);
    if (!stalled || core_reset_window || !rst_n) return;
    checks++;
    if (!valid_now || data_now != data_then) fail($sformatf("%s dropped or changed a message before its transfer", name));
  endfunction

  // Values sampled here were set by the previous edge, cycle - 1
  always @(posedge clk) begin
    bit req_fire;
    bit ack0_fire;
    bit ack1_fire;
    bit [23:0] ack0_now;
    bit [23:0] ack1_now;
    bit core_lost;
    longint since_fall;
    longint since_release;
    int freed;
    cycle++;
    if (cycle > cycle_limit) begin
      fail("watchdog: the run did not finish in time");
      finish_run();
    end

    // RESET WINDOW
    since_fall = cycle - 1 - reset_fall_cycle;
    since_release = cycle - 1 - reset_release_cycle;
    if (core_reset_window && since_fall >= 5) begin
      core_reset_window = 1'b0;
      tags_before_reset.delete();
    end
    if (!rst_n && reset_checks_on && since_fall <= 2) begin
      checks++;
      if ((ready_at_fall[0] && req_ready !== 1'b1) || (ready_at_fall[1] && ack0_ready !== 1'b1) ||
          (ready_at_fall[2] && ack1_ready !== 1'b1))
        fail($sformatf("a core ready fell %0d edges after rst_n fell, before the third", since_fall));
    end
    if ((!rst_n || core_reset_window) && ready_fall_edge < 0 && ack0_ready === 1'b0) ready_fall_edge = since_fall;
    if (since_fall >= 4 && (!rst_n || since_fall == 4)) begin
      checks++;
      if (req_ready || ack0_ready || ack1_ready) fail($sformatf("a core input is ready %0d edges after rst_n fell", since_fall));
    end
    if (!rst_n && since_fall >= 5) begin
      checks++;
      if (rsp_valid || mem_cmd_valid || snp0_valid || snp1_valid) fail("a core output is still valid five cycles after rst_n fell");
    end
    // A pulse shorter than the synchronizer's delay ends before the readies fall, so the rise is judged from the fall
    if (rst_n && reset_checks_on && since_release <= 3 && since_fall >= 4) begin
      checks++;
      if (req_ready || ack0_ready || ack1_ready)
        fail($sformatf("a core ready rose %0d edges after rst_n rose, before the fourth", since_release));
    end
    if (rst_n && req_ready && first_req_ready_cycle < 0 && since_fall >= 4) first_req_ready_cycle = cycle;
    checks++;
    if (scan_out !== '0) fail($sformatf("scan_out is 0x%0h in functional operation", scan_out));
    // Until its readies first rise, the core may be held in reset by the ring node's request, which
    // check_ack_rise judges from the node's answer
    if (rst_n && reset_release_cycle >= 0 && since_release >= 5 && (first_ack_ready_cycle >= 0 || !node_may_hold())) begin
      checks++;
      if (ack0_ready !== 1'b1 || ack1_ready !== 1'b1) fail("an ack ready is low outside core reset");
    end
    if (rst_n && ack0_ready && first_ack_ready_cycle < 0 && since_fall >= 4) first_ack_ready_cycle = cycle;
    if (rst_n && ack1_ready && first_ack1_ready_cycle < 0 && since_fall >= 4) first_ack1_ready_cycle = cycle;
    if (hold_after_reset && rst_n && !core_reset_window) begin
      checks++;
      if (rsp_valid || mem_cmd_valid || snp0_valid || snp1_valid) begin
        fail("a request issued after core reset while CONTROL.hold was still 1");
        hold_after_reset = 1'b0;
      end
    end

    // OUTPUTS
    check_held(last_rsp_stall, rsp_valid, rsp_data, last_rsp, "rsp");
    check_held(last_mem_stall, mem_cmd_valid, mem_cmd_data, last_mem, "mem_cmd");
    check_held(last_snp0_stall, snp0_valid, snp0_data, last_snp0, "snp0");
    check_held(last_snp1_stall, snp1_valid, snp1_data, last_snp1, "snp1");
    if (rst_n || core_reset_window) begin
      check_lanes(rsp_valid, rsp_data, 72, 8, "rsp");
      check_lanes(mem_cmd_valid, mem_cmd_data, 57, 7, "mem_cmd");
      check_lanes(snp0_valid, snp0_data, 64, 8, "snp0");
      check_lanes(snp1_valid, snp1_data, 64, 8, "snp1");
    end
    if (core_reset_window) begin
      checks++;
      if (rsp_valid && rsp_ready && !tags_before_reset.exists(rsp_data[20:9]))
        fail($sformatf("response 0x%0h left during core reset for no request", rsp_data));
      if (mem_cmd_valid && mem_cmd_ready && !tags_before_reset.exists(mem_cmd_data[48:37]))
        fail($sformatf("memory command 0x%0h left during core reset for no request", mem_cmd_data));
      if (snp0_valid && snp0_ready && !tags_before_reset.exists(snp0_data[58:47]))
        fail($sformatf("snoop 0x%0h left during core reset for no request", snp0_data));
      if (snp1_valid && snp1_ready && !tags_before_reset.exists(snp1_data[58:47]))
        fail($sformatf("snoop 0x%0h left during core reset for no request", snp1_data));
    end
    if (!core_reset_window && rst_n !== 1'b0) begin
      if (rsp_valid && rsp_ready) observe_response(rsp_data);
      if (mem_cmd_valid && mem_cmd_ready) observe_mem(mem_cmd_data);
      if (snp0_valid && snp0_ready) observe_snoop(snp0_data, 0);
      if (snp1_valid && snp1_ready) observe_snoop(snp1_data, 1);
    end
    last_rsp_stall = rsp_valid && !rsp_ready;
    last_mem_stall = mem_cmd_valid && !mem_cmd_ready;
    last_snp0_stall = snp0_valid && !snp0_ready;
    last_snp1_stall = snp1_valid && !snp1_ready;
    last_rsp = rsp_data;
    last_mem = mem_cmd_data;
    last_snp0 = snp0_data;
    last_snp1 = snp1_data;

    // ACKNOWLEDGMENTS
    // Transfers taken after rst_n fell and before the readies did are lost with the reset
    core_lost = core_reset_window || rst_n !== 1'b1;
    ack0_fire = ack0_valid && ack0_ready;
    ack1_fire = ack1_valid && ack1_ready;
    ack0_now = ack0_data;
    ack1_now = ack1_data;
    freed = -1;
    if (ack0_fire) begin
      if (!core_lost) begin
        if (first_ack_accept_cycle < 0) first_ack_accept_cycle = cycle;
        freed = deliver_ack(ack0_now, -1);
      end
      ack_sent(ack_current[0]);
    end
    if (ack1_fire) begin
      if (!core_lost) begin
        if (first_ack1_accept_cycle < 0) first_ack1_accept_cycle = cycle;
        void'(deliver_ack(ack1_now, freed));
      end
      ack_sent(ack_current[1]);
    end

    // REQUEST
    req_fire = req_valid && req_ready;
    if (since_fall >= 4 && (!rst_n || first_ack_ready_cycle < 0)) begin
      checks++;
      if (req_fire || ack0_fire || ack1_fire)
        fail($sformatf("a core port took a transfer in core reset, %0d edges after rst_n fell", since_fall));
    end
    req_fired_last_edge = req_fire;
    if (req_fire && core_lost) tags_before_reset[req_data[20:9]] = 1'b1;
    else if (req_fire) begin
      if (first_req_accept_cycle < 0) first_req_accept_cycle = cycle;
      accept_request(req_data);
    end

    // NEXT REQUEST
    if (!req_valid || req_fire) begin
      bit [111:0] raw;
      if (req_queue.size() > 0) begin
        req_valid <= 1'b1;
        req_data <= req_queue.pop_front();
      end else if (random_traffic && random_request(raw)) begin
        req_valid <= 1'b1;
        req_data <= raw;
      end else begin
        req_valid <= 1'b0;
      end
    end

    // NEXT ACKNOWLEDGMENTS
    if (!ack0_valid || ack0_fire) ack0_valid <= next_ack(0);
    if (!ack1_valid || ack1_fire) ack1_valid <= next_ack(1);
    ack0_data <= ack_current[0].data;
    ack1_data <= ack_current[1].data;

    // NEXT READIES
    rsp_ready <= (rsp_ready_pattern && !ready_force_low[0]) ? (cycle & 3) != 0 : ready_draw(0);
    mem_cmd_ready <= ready_draw(1);
    snp0_ready <= ready_draw(2);
    snp1_ready <= ready_draw(3);

    if ((cycle & 63) == 0) begin
      dir_transaction open[$];
      open.delete();
      foreach (outstanding[i]) if (!outstanding[i].finished()) open.push_back(outstanding[i]);
      outstanding = open;
    end
  end

  // RING SIDE
  typedef struct {
    bit [47:0] value;
    bit [47:0] mask;
    int id;
  } ring_expect_t;

  longint ring_cycle = 0;
  bit ring_debug = $test$plusargs("ring_debug");
  bit [47:0] ring_queue[$];
  int ring_queue_id[$];
  int ring_current_id = 0;
  ring_expect_t ring_expect[$];
  bit [47:0] ring_results[int];
  int ring_next_id = 1;
  bit ring_random = 0;
  longint first_ring_ready_cycle = -1;
  longint first_ring_accept_cycle = -1;
  int ring_edges_released = 0;
  longint ring_fall_cycle = -1;
  longint ring_release_cycle = -1;
  bit ring_reset_window = 0;
  bit ring_quiet_fall = 0;
  bit ring_in_ready_at_fall = 0;
  longint ring_fall_edge = -1;
  bit [47:0] last_ring_out = '0;
  bit last_ring_stall = 0;
  longint ring_last_edge_cycle = -1;
  longint ring_edge_before_cycle = -1;
  bit ring_count_stalls = 0;
  int ring_stalls = 0;

  function automatic bit [47:0] random_ring_packet();
    ring_packet_t p;
    p = 48'({$urandom, $urandom});
    p.kind = 2'($urandom_range(3));
    if (p.kind <= RING_WRITE) p.hops = 4'($urandom_range(15, 1));
    return p;
  endfunction

  function automatic void ring_accept(bit [47:0] raw, int id);
    ring_packet_t p = raw;
    ring_expect_t e;
    e.id = 0;
    e.mask = '1;
    e.value = raw;
    if (p.kind <= RING_WRITE && p.hops != 0) begin
      p.hops = p.hops - 4'd1;
      e.value = p;
    end else if (p.kind <= RING_WRITE) begin
      ring_packet_t r = '0;
      node_open = 1'b1;
      node_taken_cycle = cycle;
      node_taken_time = $realtime;
      node_taken_ring = ring_cycle;
      node_taken_id = id;
      r.kind = RING_RESPONSE;
      r.address = p.address;
      e.value = r;
      e.mask = 48'h0000_0000_3FFF;
      e.id = id;
    end
    ring_expect.push_back(e);
  endfunction

  always @(posedge ring_clk) begin
    bit fire;
    longint since_fall;
    ring_cycle++;
    if (ring_debug && (ring_cycle < 200 || !ring_rst_n))
      $display("ring %0d rst %b in v%b r%b d%h out v%b r%b d%h", ring_cycle, ring_rst_n, ring_in_valid, ring_in_ready,
               ring_in_data, ring_out_valid, ring_out_ready, ring_out_data);

    // RESET WINDOW: packets still inside when the node enters reset are lost
    since_fall = ring_cycle - 1 - ring_fall_cycle;
    if (ring_reset_window && since_fall >= 4) begin
      ring_reset_window = 1'b0;
      ring_expect.delete();
      node_open = 1'b0;
      ring_clear_cycle = cycle;
    end
    if (!ring_rst_n && ring_quiet_fall && since_fall <= 2) begin
      checks++;
      if (ring_in_ready !== ring_in_ready_at_fall)
        fail($sformatf("ring_in_ready changed %0d ring edges after ring_rst_n fell, before the third", since_fall));
    end
    if ((!ring_rst_n || ring_reset_window) && ring_fall_edge < 0 && ring_in_ready === 1'b0 && ring_out_valid === 1'b0)
      ring_fall_edge = since_fall;
    if (since_fall >= 4 && (!ring_rst_n || since_fall == 4)) begin
      checks++;
      if (ring_in_ready || ring_out_valid)
        fail($sformatf("ring_in_ready or ring_out_valid is high %0d ring edges after ring_rst_n fell", since_fall));
    end

    // The synchronizer holds the node in reset for two more edges after the pin rises
    if (!ring_rst_n) ring_edges_released = 0;
    else if (ring_edges_released < 100) ring_edges_released++;
    if (ring_rst_n && ring_edges_released <= 2 && since_fall >= 4) begin
      checks++;
      if (ring_in_ready || ring_out_valid)
        fail($sformatf("ring_in_ready or ring_out_valid is high %0d ring edges after ring_rst_n rose", ring_edges_released));
    end
    if (ring_rst_n && ring_in_ready && first_ring_ready_cycle < 0 && since_fall >= 4) first_ring_ready_cycle = ring_cycle;

    // OUTPUT
    if (last_ring_stall && ((ring_rst_n && !ring_reset_window) || (ring_reset_window && since_fall <= 2))) begin
      checks++;
      if (!ring_out_valid || ring_out_data != last_ring_out) fail("ring_out dropped or changed a packet before its transfer");
    end
    if (ring_out_valid && ring_out_ready && ring_rst_n && !ring_reset_window) begin
      checks++;
      if (ring_expect.size() == 0) fail($sformatf("ring packet 0x%0h not expected", ring_out_data));
      else begin
        ring_expect_t e;
        e = ring_expect.pop_front();
        if ((ring_out_data & e.mask) != (e.value & e.mask))
          fail($sformatf("ring packet: expected 0x%012h under mask 0x%012h, seen 0x%012h", e.value, e.mask, ring_out_data));
        // An answer that did not wait for ring_out_ready was put out at the previous ring edge, and the node
        // dropped its request one edge before that
        if (e.id != 0) begin
          ring_results[e.id] = ring_out_data;
          node_open = 1'b0;
          node_answer_cycle = last_ring_stall ? cycle : ring_last_edge_cycle;
          node_drop_cycle = last_ring_stall ? -1 : ring_edge_before_cycle;
          node_drop_ring = last_ring_stall ? -1 : ring_cycle - 2;
        end
      end
    end
    last_ring_stall = ring_out_valid && !ring_out_ready;
    last_ring_out = ring_out_data;

    // INPUT
    fire = ring_in_valid && ring_in_ready;
    ring_fired_last_edge = fire;
    if (ring_count_stalls && ring_in_valid && !ring_in_ready) ring_stalls++;
    if (fire && ring_rst_n && !ring_reset_window) begin
      if (first_ring_accept_cycle < 0) first_ring_accept_cycle = ring_cycle;
      ring_accept(ring_in_data, ring_current_id);
    end
    if (!ring_in_valid || fire) begin
      if (ring_queue.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_queue.pop_front();
        ring_current_id = ring_queue_id.pop_front();
      end else if (ring_random && $urandom_range(3) == 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= random_ring_packet();
        ring_current_id = 0;
      end else ring_in_valid <= 1'b0;
    end
    ring_out_ready <= ready_draw(4);
    ring_edge_before_cycle = ring_last_edge_cycle;
    ring_last_edge_cycle = cycle;
  end

  // The core may stay in reset while an access for this node is open, or for a few edges after the node
  // answered or a ring reset emptied it, or while ring_clk is stopped
  function automatic bit node_may_hold();
    return node_open || ring_clock_stop || (node_answer_cycle >= 0 && cycle - node_answer_cycle <= 12) ||
           (ring_clear_cycle >= 0 && cycle - ring_clear_cycle <= 12) || ring_reset_window || !ring_rst_n;
  endfunction

  // REGISTER ACCESS OVER THE RING
  function automatic int ring_post(bit [1:0] kind, bit [7:0] address, bit [31:0] data);
    ring_packet_t p = '0;
    int id = ring_next_id++;
    p.kind = kind;
    p.address = address;
    p.data = (kind == RING_WRITE) ? data : 32'h0;
    ring_queue.push_back(p);
    ring_queue_id.push_back(id);
    return id;
  endfunction

  task automatic ring_access(bit [1:0] kind, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data,
                             output bit [1:0] status);
    ring_collect(ring_post(kind, address, data), kind, address, read_data, status);
  endtask

  task automatic ring_collect(int id, bit [1:0] kind, bit [7:0] address, output bit [31:0] read_data,
                              output bit [1:0] status);
    ring_packet_t p;
    int waited = 0;
    while (!ring_results.exists(id) && waited < 4000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ring_results.exists(id)) begin
      fail($sformatf("no ring response for register 0x%0h", address));
      read_data = '0;
      status = 2'd3;
      return;
    end
    p = ring_results[id];
    ring_results.delete(id);
    read_data = p.data;
    status = p.status;
    checks++;
    if (kind == RING_WRITE && p.data != 0) fail($sformatf("ring write response to 0x%0h carries data 0x%0h", address, p.data));
    if (status != 0 && p.data != 0) fail($sformatf("ring response to 0x%0h with status %0d carries data", address, status));
  endtask

  task automatic check_register(bit [7:0] address, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    bit [1:0] status;
    bit [1:0] expected_status;
    bit [31:0] expected = model.read_register(address, expected_status);
    ring_access(RING_READ, address, 0, data, status);
    expect_equal(status, expected_status, $sformatf("ring status of register 0x%0h", address));
    expect_equal(data & mask, expected & mask, $sformatf("register 0x%0h", address));
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit [1:0] status;
    ring_access(RING_WRITE, address, data, ignored, status);
    expect_equal(status, (address <= REG_REQ_ERR_COUNT) ? 0 : 2, $sformatf("ring status of write to 0x%0h", address));
    model.write_register(address, data);
  endtask

  // SEQUENCING HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    while (!core_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!core_idle()) begin
      int open = 0;
      foreach (outstanding[i]) if (!outstanding[i].finished()) begin
        open++;
        if (open <= 4)
          fail($sformatf("tag 0x%0h line 0x%0h never finished: response %0d memory %0d/%0d snoops %0d/%0d acks %0d", 
                         outstanding[i].request.tag, outstanding[i].request.line, outstanding[i].response_seen,
                         outstanding[i].mem_seen, outstanding[i].has_mem, outstanding[i].snoops_seen,
                         outstanding[i].snoop_count(), outstanding[i].acks_delivered));
      end
      fail($sformatf("core did not go idle: %0d transactions open", open));
    end
    cycles(20);
  endtask

  task automatic send(bit [3:0] opcode, int socket, bit [29:0] line);
    req_queue.push_back(make_request(opcode, socket, line));
  endtask

  task automatic send_wait(bit [3:0] opcode, int socket, bit [29:0] line);
    send(opcode, socket, line);
    wait_idle();
  endtask

  task automatic release_socket(int socket);
    socket_hold[socket] = 1'b0;
    for (int i = 0; i < held_acks.size(); i++) begin
      ack_t a = held_acks[i].data;
      if (a.socket == socket) begin
        held_acks[i].due = cycle + ack_latency_min;
        ack_plan.push_back(held_acks[i]);
        held_acks.delete(i);
        i--;
      end
    end
  endtask

  task automatic wait_snoops(dir_transaction t, int limit = 2000);
    int waited = 0;
    while (t.snoops_seen < t.snoop_count() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (t.snoops_seen < t.snoop_count()) fail($sformatf("snoops of tag 0x%0h never left", t.request.tag));
  endtask

  function automatic dir_transaction last_transaction();
    return outstanding[outstanding.size() - 1];
  endfunction

  task automatic wait_accepted(longint count, int limit = 5000);
    int waited = 0;
    while (accepted < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (accepted < count) fail("a request was never accepted");
  endtask

  // Line of a given tag and set, and the tag stride that keeps a line in the same bank
  function automatic bit [29:0] line_at(int tag, int set);
    return {22'(tag), 8'(set)};
  endfunction

  function automatic bit [29:0] same_bank_line(int base_tag, int set, int k);
    return line_at(base_tag + k * banks, set);
  endfunction

  // RESET SEQUENCES
  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    ack0_valid = 1'b0;
    ack0_data = '0;
    ack1_valid = 1'b0;
    ack1_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    rsp_ready = 1'b1;
    mem_cmd_ready = 1'b1;
    snp0_ready = 1'b1;
    snp1_ready = 1'b1;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    reset_fall_cycle = 0;
    ring_fall_cycle = 0;

    // Long enough for the ring synchronizer to clear its readies, which takes up to four ring edges
    #83.3;
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    #11.1;
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    hold_after_reset = 1'b1;
  endtask

  task automatic release_hold();
    hold_after_reset = 1'b0;
    write_register(REG_CONTROL, 0);
  endtask

  task automatic learn_banks();
    bit [31:0] id;
    bit [1:0] status;
    ring_access(RING_READ, REG_ID, 0, id, status);
    banks = id[3:0];
    checks++;
    if (status != 0 || id[31:16] != 16'h4B44 || id[15:8] != 8'h01 || id[7:4] != 0 || banks < 6 || banks > 10) begin
      fail($sformatf("ID register reads 0x%08h with status %0d", id, status));
      if (banks < 6 || banks > 10) banks = 8;
    end
    model = new(banks);
    $display("NUM_BANKS %0d", banks);
  endtask

  task automatic wait_ready(int limit = 3000);
    int waited = 0;
    while (!(rst_n && req_ready && first_req_ready_cycle >= 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (!req_ready) fail("req_ready never rose after reset");
  endtask

  task automatic drain_and_check_registers();
    random_traffic = 1'b0;
    for (int i = 0; i < 32; i++) release_socket(i);
    wait_idle(40000);
    expect_equal(accepted > 0, 1, "requests were accepted");
    check_register(REG_STATUS);
    check_register(REG_REQ_ERR_COUNT);
    check_register(REG_PROTO_COUNT);
    check_register(REG_PROTO_LOG);
    check_register(REG_CE_COUNT);
    check_register(REG_UE_COUNT);
    check_register(REG_CE_LOG);
    check_register(REG_UE_LOG);
  endtask

  // STIMULUS POOLS
  task automatic use_sockets(int first, int last);
    socket_pool.delete();
    for (int s = first; s <= last; s++) socket_pool.push_back(s);
  endtask

  task automatic setup_random_pools();
    socket_pool = '{0, 1, 2, 3, 6, 9, 30, 31};
    line_pool.delete();
    for (int i = 0; i < 3; i++) begin
      int set = $urandom_range(255);
      int tag = $urandom_range(50000, 1000);
      for (int k = 0; k < 6; k++) line_pool.push_back(same_bank_line(tag, set, k));
      line_pool.push_back(line_at(tag + 1, set));
      line_pool.push_back(line_at(tag, set + 1));
    end
  endtask

  task automatic ring_idle(int limit = 20000);
    int waited = 0;
    while ((ring_queue.size() != 0 || ring_expect.size() != 0 || ring_in_valid) && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    checks++;
    if (ring_expect.size() != 0) fail($sformatf("%0d ring packets never came out", ring_expect.size()));
  endtask

  function automatic void ack_raw(int channel, int entry, int socket, bit [13:0] line);
    ack_plan_t plan;
    ack_t a;
    a.entry = 5'(entry);
    a.socket = 5'(socket);
    a.line = line;
    plan.data = a;
    plan.due = cycle;
    plan.channel = channel;
    plan.effect = 1'b0;
    ack_plan.push_back(plan);
  endfunction

  function automatic int free_entry(int after);
    for (int i = 1; i <= 32; i++) if (!entry_active[(after + i) % 32]) return (after + i) % 32;
    return -1;
  endfunction

  task automatic wait_finished(dir_transaction t, int limit = 4000);
    int waited = 0;
    while (!t.finished() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (!t.finished()) fail($sformatf("tag 0x%0h line 0x%0h never finished", t.request.tag, t.request.line));
  endtask

  task automatic send_last(bit [3:0] opcode, int socket, bit [29:0] line, output dir_transaction t);
    longint target = accepted + req_queue.size() + (req_valid ? 1 : 0) + 1;
    send(opcode, socket, line);
    wait_accepted(target);
    t = last_transaction();
  endtask

  task automatic inject(int bank, int way, int first, int second);
    write_register(REG_ECC_INJECT, {13'b0, 6'(second), 6'(first), 2'(way), 4'(bank), 1'b1});
  endtask

  function automatic longint accepted_between(longint from_cycle, longint to_cycle);
    longint count = 0;
    foreach (accept_cycles[i]) if (accept_cycles[i] >= from_cycle && accept_cycles[i] < to_cycle) count++;
    return count;
  endfunction

  task automatic check_tsb_in_use(int expected);
    bit [31:0] data;
    bit [1:0] status;
    ring_access(RING_READ, REG_STATUS, 0, data, status);
    expect_equal(status, 0, "STATUS read status");
    expect_equal(data[6:0], {6'(expected), 1'b1}, "STATUS entries in use and initialized");
  endtask

  // WORKLOAD: interleaved traffic, a miss pass into invalid ways and a hit pass
  task automatic test_workload();
    int lines = 1536;
    bit [29:0] base = 30'h0004_56A0;
    longint window_start;
    longint measured;
    int steps = 0;
    socket_pool = '{1, 2};
    for (int i = 0; i < lines + 5; i++) begin
      bit [29:0] line = base + 30'(i);
      int bank = bank_of(line, banks);
      checks++;
      if (bank == bank_of(line + 30'd1, banks) || bank == bank_of(line + 30'd5, banks))
        fail($sformatf("hash puts lines 0x%0h and 0x%0h or 0x%0h in one bank", line, line + 1, line + 5));
    end
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < lines; i++) send(RD_SHARED, pass + 1, base + 30'(i));
    wait_accepted(256);
    window_start = accept_cycles[255];
    cycles(1010);
    measured = accepted_between(window_start, window_start + 1000);
    for (int i = 0; i < 1000; i++) if (base[7:0] + 8'(255 + i) == 8'hFF) steps++;
    $display("window from cycle %0d, lines 0x%0h to 0x%0h, %0d tag steps inside", window_start, base + 255,
             base + 1255, steps);
    $display("FIGURE requests_per_kilocycle %0d", measured);
    expect_equal(measured, 1000, "requests accepted in 1000 cycles of interleaved traffic");
    drain_and_check_registers();
  endtask

  // DIRECTED: registers, ring forwarding, CONTROL.hold, the eviction hazard and busy ways
  task automatic registers_after_reset();
    bit [31:0] data;
    bit [1:0] status;
    bit [7:0] unknown[4] = '{8'h0B, 8'h10, 8'h80, 8'hFF};
    for (int a = 0; a <= 10; a++) check_register(8'(a));
    foreach (unknown[i]) begin
      bit [7:0] address = unknown[i];
      ring_access(RING_READ, address, 0, data, status);
      expect_equal(status, 2, $sformatf("status of unknown register 0x%0h", address));
      expect_equal(data, 0, $sformatf("data of unknown register 0x%0h", address));
    end
    ring_access(RING_WRITE, 8'h0C, 32'hFFFF_FFFF, data, status);
    expect_equal(status, 2, "status of a write to an unknown register");
    write_register(REG_ECC_INJECT, 32'hFFFF_FFFE);
    check_register(REG_ECC_INJECT);
    write_register(REG_ECC_INJECT, 0);
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    check_register(REG_CONTROL);
    write_register(REG_ID, 32'h1234_5678);
    check_register(REG_ID);
  endtask

  task automatic ring_forwarding();
    bit [31:0] data;
    bit [1:0] status;
    ready_percent[4] = 40;
    for (int i = 0; i < 60; i++) begin
      ring_queue.push_back(random_ring_packet());
      ring_queue_id.push_back(0);
    end
    check_register(REG_ID);
    for (int i = 0; i < 20; i++) begin
      ring_queue.push_back(random_ring_packet());
      ring_queue_id.push_back(0);
    end
    check_register(REG_CONTROL);
    ring_idle();
    ready_percent[4] = 100;
  endtask

  // With ring_out always ready, nothing fills ring_out, so packets that are not for this node must be taken
  // at every ring edge. Responses and kind 3 packets with hops 0 are included on purpose.
  task automatic ring_pass_through();
    ring_idle();
    repeat (4) @(posedge ring_clk);
    for (int i = 0; i < 48; i++) begin
      ring_packet_t p = 48'({$urandom, $urandom});
      p.kind = 2'(i % 4);
      if (p.kind <= RING_WRITE) p.hops = 4'(i % 15 + 1);
      else if (i % 8 < 4) p.hops = 4'd0;
      ring_queue.push_back(p);
      ring_queue_id.push_back(0);
    end
    ring_stalls = 0;
    ring_count_stalls = 1'b1;
    ring_idle();
    ring_count_stalls = 1'b0;
    expect_equal(ring_stalls, 0, "ring edges with a passing packet offered and ring_in_ready low");
  endtask

  task automatic control_hold();
    int seen_before;
    write_register(REG_CONTROL, 1);
    check_register(REG_CONTROL);
    seen_before = responses_seen;
    for (int i = 0; i < 4; i++) send(RD_SHARED, 1 + i, line_at(7000 + i, 8'h90 + i));
    cycles(300);
    expect_equal(responses_seen - seen_before, 0, "responses while CONTROL.hold is set");
    write_register(REG_CONTROL, 0);
    wait_idle();
    expect_equal(responses_seen - seen_before, 4, "responses after CONTROL.hold is cleared");
  endtask

  // Fill a set of one bank with four lines, each shared by two sockets
  task automatic fill_set(int base_tag, int set, int first_socket);
    for (int j = 0; j < 4; j++) begin
      send(RD_SHARED, first_socket + j, same_bank_line(base_tag, set, j));
      send(RD_SHARED, first_socket + 10 + j, same_bank_line(base_tag, set, j));
    end
    wait_idle();
  endtask

  task automatic dr1_sweep();
    for (int k = 0; k < 8; k++) begin
      int set = 8'h40 + 3 * k;
      int base_tag = 100;
      bit [29:0] a = same_bank_line(base_tag, set, 4);
      int bank = bank_of(a, banks);
      int pointer;
      bit [29:0] victim;
      int fillers = 0;
      fill_set(base_tag, set, 10);
      pointer = model.victim_pointer[bank];
      victim = {model.line_tag[bank][set][pointer], 8'(set)};
      send(RD_SHARED, 1, a);
      for (int n = 0; fillers < k; n++) begin
        bit [29:0] filler = line_at(3000 + k, 8'h10 + n);
        if (bank_of(filler, banks) == bank) continue;
        send(RD_SHARED, 3, filler);
        fillers++;
      end
      send(RD_EXCL, 2, victim);
      wait_idle();
    end
  endtask

  task automatic dr2_busy_way();
    int set = 8'h70;
    int base_tag = 200;
    bit [29:0] y[4];
    int bank = bank_of(line_at(base_tag, set), banks);
    int pointer;
    dir_transaction owner;
    dir_transaction miss;
    for (int j = 0; j < 4; j++) y[j] = same_bank_line(base_tag, set, j);
    fill_set(base_tag, set, 10);
    pointer = model.victim_pointer[bank];
    socket_hold[10 + pointer] = 1'b1;
    socket_hold[20 + pointer] = 1'b1;
    send_last(RD_EXCL, 7, y[pointer], owner);
    wait_snoops(owner);
    cycles(20);
    for (int k = 4; k < 6; k++) begin
      send_last(RD_SHARED, 8 + k, same_bank_line(base_tag, set, k), miss);
      checks++;
      if (miss.victim_way == pointer) fail("reference model chose the busy way");
      wait_finished(miss);
    end
    release_socket(10 + pointer);
    release_socket(20 + pointer);
    wait_idle();
    send_wait(RD_EXCL, 9, y[pointer]);
  endtask

  // Idle apart from entries whose acks are held by the sockets
  function automatic bit settled();
    foreach (outstanding[i]) begin
      dir_transaction t = outstanding[i];
      if (t.finished()) continue;
      if (t.snoops_seen < t.snoop_count() || t.acks_done()) return 1'b0;
      if (!t.deferred && !(t.response_seen && (t.mem_seen || !t.has_mem))) return 1'b0;
    end
    return req_queue.size() == 0 && !req_valid && ack_plan.size() == 0 && !ack0_valid && !ack1_valid &&
           deferred.size() == 0;
  endfunction

  task automatic wait_settled(int limit = 4000);
    int waited = 0;
    while (!settled() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (!settled()) fail("requests did not settle while acknowledgments were held");
    cycles(10);
  endtask

  // Two requests presented back to back
  task automatic send_pair(bit [3:0] first_opcode, int first_socket, bit [29:0] first_line, bit [3:0] second_opcode,
                           int second_socket, bit [29:0] second_line, output dir_transaction first,
                           output dir_transaction second);
    longint target = accepted + req_queue.size() + (req_valid ? 1 : 0) + 2;
    send(first_opcode, first_socket, first_line);
    send(second_opcode, second_socket, second_line);
    wait_accepted(target);
    first = outstanding[outstanding.size() - 2];
    second = outstanding[outstanding.size() - 1];
  endtask

  function automatic int base_tag_in_bank(int start, int set, int bank);
    int tag = start;
    while (bank_of(line_at(tag, set), banks) != bank) tag++;
    return tag;
  endfunction

  // A line of another bank, so that the request behind a miss has a different busy mask
  function automatic bit [29:0] line_elsewhere(int start, int set, int bank);
    int tag = start;
    while (bank_of(line_at(tag, set), banks) == bank) tag++;
    return line_at(tag, set);
  endfunction

  // In every bank the way under the victim pointer is busy, and the miss must skip it
  task automatic busy_pointer_way_every_bank();
    int set = 8'hA0;
    for (int b = 0; b < banks; b++) begin
      int base = base_tag_in_bank(6000, set, b);
      int pointer;
      bit [31:0] map;
      bit [29:0] busy_line;
      dir_transaction owner;
      dir_transaction miss;
      dir_transaction behind;
      for (int j = 0; j < 4; j++) begin
        send(RD_SHARED, 8 + j, same_bank_line(base, set, j));
        send(RD_SHARED, 12 + j, same_bank_line(base, set, j));
      end
      wait_idle();
      pointer = model.victim_pointer[b];
      map = model.sharers[b][set][pointer];
      busy_line = {model.line_tag[b][set][pointer], 8'(set)};
      for (int k = 0; k < 32; k++) if (map[k]) socket_hold[k] = 1'b1;
      send_last(RD_EXCL, 2, busy_line, owner);
      wait_snoops(owner);
      cycles(8);
      send_pair(RD_SHARED, 3, same_bank_line(base, set, 4), RD_SHARED, 4, line_elsewhere(6100 + 7 * b, 8'hA1 + b, b),
                miss, behind);
      expect_true(miss.evicts && miss.victim_way != pointer && miss.victim_line != busy_line,
                  $sformatf("reference model evicts the busy way %0d of bank %0d", pointer, b));
      wait_finished(miss);
      expect_true(!owner.response_seen, "owner completed while its acknowledgments were held");
      for (int k = 0; k < 32; k++) if (map[k]) release_socket(k);
      wait_idle();
    end
  endtask

  // Three busy ways leave way 0 as the only victim. The busy entries accumulate, so every entry number
  // up to 29 marks a busy way once.
  task automatic three_busy_ways_every_bank();
    int used = 0;
    int round = 0;
    socket_hold[16] = 1'b1;
    socket_hold[17] = 1'b1;
    while (used + 3 <= 30) begin
      for (int b = 0; b < banks && used + 3 <= 30; b++) begin
        int set = 8'hB0 + round;
        int base = base_tag_in_bank(6300 + 50 * round, set, b);
        dir_transaction miss;
        dir_transaction behind;
        send(RD_SHARED, 5, same_bank_line(base, set, 0));
        send(RD_SHARED, 6, same_bank_line(base, set, 0));
        for (int j = 1; j < 4; j++) begin
          send(RD_SHARED, 16, same_bank_line(base, set, j));
          send(RD_SHARED, 17, same_bank_line(base, set, j));
        end
        wait_settled();
        for (int j = 1; j < 4; j++) send(RD_EXCL, 7, same_bank_line(base, set, j));
        wait_settled();
        send_pair(RD_SHARED, 3, same_bank_line(base, set, 4), RD_SHARED, 4, line_elsewhere(6600 + 7 * b, 8'hB8 + round, b),
                  miss, behind);
        wait_settled();
        expect_true(miss.evicts && miss.victim_way == 0, $sformatf("reference model takes way %0d with ways 1 to 3 busy",
                                                                   miss.victim_way));
        checks++;
        if (miss.response_cycle < 0 || miss.response_cycle - miss.accept_cycle > 40)
          fail($sformatf("miss in bank %0d with three busy ways waited %0d cycles", b,
                         miss.response_cycle - miss.accept_cycle));
        used += 3;
      end
      round++;
    end
    check_tsb_in_use(used);
    release_socket(16);
    release_socket(17);
    wait_idle();
  endtask

  // Invalidation sets with odd sockets only, even sockets only and both, back to back under snoop back-pressure
  task automatic snoop_channels();
    bit [31:0] maps[8] = '{32'h0000_00AA, 32'h0000_0055, 32'h0000_0F3C, 32'hAAAA_0000, 32'h5555_5554,
                           32'h8000_0001, 32'hFFFF_FFFE, 32'h0000_0002};
    bit [29:0] lines[8];
    int owners[8];
    foreach (maps[i]) begin
      lines[i] = line_at(6800 + i, 8'hC8 + i);
      for (int k = 0; k < 32; k++) if (maps[i][k]) send(RD_SHARED, k, lines[i]);
      owners[i] = 0;
      while (maps[i][owners[i]]) owners[i]++;
    end
    wait_idle();
    ready_percent[2] = 35;
    ready_percent[3] = 35;
    foreach (maps[i]) send(RD_EXCL, owners[i], lines[i]);
    foreach (maps[i]) send(RD_SHARED, (owners[i] + 1 + i) % 32, lines[i]);
    foreach (maps[i]) send(RD_EXCL, (owners[i] + 2 + 3 * i) % 32, lines[i]);
    wait_idle();
    ready_percent[2] = 100;
    ready_percent[3] = 100;
  endtask

  // Each invalidation slot in turn holds two targets a channel, so that the first snoop of a channel leaves
  // while the slot still holds the second (sockets 12 and 13 behind 2 and 3)
  task automatic snoop_every_slot();
    int sharers[4] = '{2, 3, 12, 13};
    for (int i = 0; i < 16; i++) begin
      bit [29:0] line = line_at(9600 + i, 8'h10 + i);
      foreach (sharers[k]) send(RD_SHARED, sharers[k], line);
      wait_idle();
      send_wait(RD_EXCL, 5, line);
    end
  endtask

  // Lines of one set with consecutive tags fall in consecutive banks, so no two within six issues share a bank
  // and none of the issue waits applies. Their responses must leave one a cycle.
  task automatic one_set_every_bank();
    int set = 8'h60;
    int count = 4 * banks;
    int gaps = 0;
    bit empty = 1'b0;
    while (!empty) begin
      empty = 1'b1;
      for (int b = 0; b < banks; b++)
        for (int w = 0; w < 4; w++) if (model.state[b][set][w] != INVALID) empty = 1'b0;
      if (!empty) set = (set + 1) % 256;
    end
    wait_idle();
    response_log.delete();
    log_responses = 1'b1;
    for (int i = 0; i < count; i++) send(RD_SHARED, 1 + i % 8, line_at(9400 + i, set));
    wait_idle();
    log_responses = 1'b0;
    expect_equal(response_log.size(), count, "responses to one set over every bank");
    for (int i = 1; i < response_log.size(); i++) if (response_log[i] != response_log[i - 1] + 1) gaps++;
    expect_equal(gaps, 0, $sformatf("gaps between responses to set 0x%0h over every bank", set));
  endtask

  task automatic test_directed();
    use_sockets(0, 23);
    ack_latency_min = 40;
    ack_latency_max = 40;
    registers_after_reset();
    ring_forwarding();
    ring_pass_through();
    control_hold();
    dr1_sweep();
    dr2_busy_way();
    busy_pointer_way_every_bank();
    three_busy_ways_every_bank();
    snoop_channels();
    snoop_every_slot();
    one_set_every_bank();
    drain_and_check_registers();
  endtask

  // ECC: 1-bit and 2-bit errors through ECC_INJECT
  // Every bit of the code word is flipped once in an owned line, and the next RdExcl shows through its
  // snoops whether the corrected way still holds the right tag, state and sharers.
  task automatic sweep_way(bit [29:0] line, int way);
    int bank = bank_of(line, banks);
    int owner = 1;
    send_wait(RD_EXCL, owner, line);
    for (int b = 0; b < 64; b++) begin
      int reader = 2 + (b % 13);
      int next_owner = 16 + (b % 15);
      if (reader == owner) reader++;
      inject(bank, way, b, b);
      send_wait(RD_SHARED, reader, line);
      send_wait(RD_EXCL, next_owner, line);
      owner = next_owner;
    end
    check_register(REG_CE_COUNT);
  endtask

  // Every way of every bank, so that each decoder sees an error at every code position
  task automatic test_ecc_sweep();
    use_sockets(0, 31);
    ack_latency_min = 1;
    ack_latency_max = 1;
    for (int b = 0; b < banks; b++) begin
      bit [29:0] lines[$];
      for (int t = 2000; lines.size() < 4; t++) if (bank_of(line_at(t, 8'h5A), banks) == b) lines.push_back(line_at(t, 8'h5A));
      foreach (lines[w]) send_wait(RD_EXCL, 1, lines[w]);
      foreach (lines[w]) sweep_way(lines[w], w);
    end
    drain_and_check_registers();
  endtask

  task automatic sweep_code_bits();
    bit [29:0] line = line_at(900, 8'h66);
    int bank = bank_of(line, banks);
    sweep_way(line, 0);
    for (int first = 0; first < 64; first += 9) begin
      int second = (first * 7 + 5) % 64;
      if (second == first) continue;
      inject(bank, 1, first, second);
      send_wait(RD_SHARED, 2 + first % 13, line);
      check_register(REG_ECC_INJECT);
      send_wait(RD_SHARED, 3 + first % 13, line);
      check_register(REG_UE_COUNT);
      check_register(REG_UE_LOG);
      write_register(REG_UE_LOG, 0);
    end
  endtask

  // Injection, arm clearing and correction in every bank
  task automatic sweep_banks();
    for (int b = 0; b < banks; b++) begin
      bit [29:0] line;
      for (int t = 1000; t < 1100; t++) begin
        line = line_at(t, 8'h77);
        if (bank_of(line, banks) == b) break;
      end
      send_wait(RD_SHARED, 1, line);
      inject(b, 0, 3 + b, 3 + b);
      check_register(REG_ECC_INJECT);
      send_wait(RD_SHARED, 2, line);
      check_register(REG_ECC_INJECT);
      send_wait(RD_EXCL, 3, line);
      check_register(REG_CE_LOG);
      write_register(REG_CE_LOG, 0);
    end
    check_register(REG_CE_COUNT);
  endtask

  task automatic test_ecc();
    int set = 8'h21;
    int base_tag = 300;
    bit [29:0] l[8];
    int bank;
    dir_transaction t;
    dir_transaction busy[$];
    use_sockets(0, 31);
    ack_latency_min = 12;
    ack_latency_max = 12;
    for (int k = 0; k < 8; k++) l[k] = same_bank_line(base_tag, set, k);
    bank = bank_of(l[0], banks);

    // correctable error in the hit way
    send_wait(RD_SHARED, 1, l[0]);
    send_wait(RD_SHARED, 2, l[1]);
    inject(bank, 0, 35, 35);
    check_register(REG_ECC_INJECT);
    send_wait(RD_SHARED, 3, l[0]);
    check_register(REG_ECC_INJECT);
    send_wait(RD_EXCL, 4, l[0]);
    check_register(REG_CE_COUNT);
    check_register(REG_CE_LOG);
    send_wait(RD_SHARED, 5, l[1]);
    check_register(REG_CE_COUNT);

    // check bit and overall parity bit
    inject(bank, 1, 60, 60);
    send_wait(EVICT_CLEAN, 5, l[1]);
    send_wait(RD_SHARED, 6, l[1]);
    inject(bank, 0, 63, 63);
    send_wait(RD_SHARED, 7, l[1]);
    send_wait(RD_SHARED, 8, l[0]);
    check_register(REG_CE_COUNT);
    check_register(REG_CE_LOG);
    write_register(REG_CE_LOG, 32'h1);
    write_register(REG_CE_COUNT, 32'h0);
    check_register(REG_CE_LOG);
    check_register(REG_CE_COUNT);

    // two correctable ways in one lookup count once and log the lower way
    inject(bank, 0, 5, 5);
    send_wait(RD_SHARED, 17, l[0]);
    inject(bank, 2, 50, 50);
    send_wait(RD_SHARED, 18, l[2]);
    send_wait(RD_SHARED, 19, l[1]);
    check_register(REG_CE_COUNT);
    check_register(REG_CE_LOG);

    // writes to unknown addresses clear nothing
    for (int a = 0; a <= 10; a++)
      for (int k = 4; k < 8; k++) write_register(8'(a) | (8'b1 << k), 32'hFFFF_FFFF);
    for (int a = 0; a <= 10; a++) check_register(8'(a));

    // uncorrectable error in the partner way; a write of the other SRAM leaves it armed
    inject(bank, 1, 30, 40);
    send_wait(RD_SHARED, 9, l[2]);
    check_register(REG_ECC_INJECT);
    send_wait(RD_SHARED, 10, l[0]);
    check_register(REG_ECC_INJECT);
    send_wait(RD_SHARED, 11, l[1]);
    check_register(REG_UE_COUNT);
    check_register(REG_UE_LOG);
    send_wait(RD_SHARED, 12, l[0]);
    send_wait(RD_SHARED, 13, l[0]);
    check_register(REG_UE_COUNT);
    check_register(REG_UE_LOG);

    // victims skip the unreadable way
    send_wait(RD_SHARED, 14, l[3]);
    send_wait(RD_SHARED, 15, l[4]);
    send_wait(RD_SHARED, 16, l[5]);
    check_register(REG_UE_COUNT);

    // no way: every readable way busy
    for (int w = 0; w < 4; w++) begin
      bit [29:0] line = {model.line_tag[bank][set][w], 8'(set)};
      bit [31:0] map = model.sharers[bank][set][w];
      if (model.way_uncorrectable(bank, set, w)) continue;
      for (int s = 0; s < 32; s++) if (map[s]) socket_hold[s] = 1'b1;
      send_last(RD_EXCL, 24 + w, line, t);
      busy.push_back(t);
      wait_snoops(t);
    end
    cycles(10);
    check_tsb_in_use(busy.size());
    send_last(RD_SHARED, 28, l[6], t);
    checks++;
    if (!t.nack) fail("reference model did not predict a Nack for a set with no way to give");
    wait_finished(t);
    for (int s = 0; s < 32; s++) release_socket(s);
    wait_idle();
    send_wait(RD_SHARED, 29, l[6]);
    check_register(REG_ECC_INJECT);
    drain_and_check_registers();
    write_register(REG_UE_LOG, 0);
    write_register(REG_UE_COUNT, 0);
    check_register(REG_UE_LOG);
    check_register(REG_UE_COUNT);
    sweep_banks();
    sweep_code_bits();
    drain_and_check_registers();
  endtask

  // ECC_INJECT WRITE AGAINST THE ARM CLEAR
  // Each trial arms a flip of way 0, lets a hit write its row, and offers a second ECC_INJECT (way 1) over the ring
  // a swept number of core cycles after a ring edge. The sweep crosses the cycle in which the first flip is applied
  // and the cycles after it. The flips go straight over the ring and not through the reference model, because
  // the model moves ECC_INJECT only when the ring response returns. Single-bit flips leave every response as predicted.
  function automatic bit [31:0] inject_value(int bank, int way, int position);
    return {13'b0, 6'(position), 6'(position), 2'(way), 4'(bank), 1'b1};
  endfunction

  function automatic bit [31:0] ce_log_value(int bank, int set, int way, int position);
    bit [63:0] flip = 64'b1 << position;
    return {9'b0, 1'b0, syndrome_of(flip), 2'(way), 8'(set), 4'(bank), 1'b1};
  endfunction

  task automatic ring_read(bit [7:0] address, output bit [31:0] data);
    bit [1:0] status;
    ring_access(RING_READ, address, 0, data, status);
    expect_equal(status, 0, $sformatf("ring status of register 0x%0h", address));
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit [1:0] status;
    ring_access(RING_WRITE, address, data, ignored, status);
    expect_equal(status, 0, $sformatf("ring status of write to 0x%0h", address));
  endtask

  // Lookup that hits way 0 and writes its row, then the CE_LOG it leaves (cleared again) and ECC_INJECT after it
  task automatic hit_and_read(int socket, bit [29:0] line, output bit [31:0] log, output bit [31:0] armed);
    send_wait(RD_SHARED, socket, line);
    ring_read(REG_CE_LOG, log);
    ring_write(REG_CE_LOG, 0);
    ring_read(REG_ECC_INJECT, armed);
  endtask

  task automatic inject_race_trial(int delay, int bank, int set, output bit first_applied);
    int first_position = 10 + delay % 40;
    int second_position = 11 + delay % 40;
    bit [29:0] line = line_at(base_tag_in_bank(7000, set, bank), set);
    bit [31:0] first = inject_value(bank, 0, first_position);
    bit [31:0] second = inject_value(bank, 1, second_position);
    bit [31:0] first_ce = ce_log_value(bank, set, 0, first_position);
    bit [31:0] second_ce = ce_log_value(bank, set, 1, second_position);
    bit [31:0] after_race;
    bit [31:0] after_hit;
    bit [31:0] after_check;
    bit [31:0] log_hit;
    bit [31:0] log_check;
    bit [31:0] count;
    bit [31:0] ignored;
    bit [1:0] status;
    string where;
    int id;
    longint race_cycle;
    realtime race_time;

    // line in way 0, shared by two sockets so that a later hit needs no snoop
    send_wait(RD_SHARED, 1, line);
    send_wait(RD_SHARED, 2, line);
    ring_write(REG_CE_LOG, 0);
    ring_write(REG_CE_COUNT, 0);
    ring_write(REG_ECC_INJECT, first);

    // race
    @(posedge ring_clk);
    id = ring_post(RING_WRITE, REG_ECC_INJECT, second);
    repeat (delay) @(posedge clk);
    race_cycle = cycle;
    race_time = $realtime;
    send(RD_SHARED, 3, line);
    ring_collect(id, RING_WRITE, REG_ECC_INJECT, ignored, status);
    expect_equal(status, 0, "ring status of the racing ECC_INJECT write");
    wait_idle();
    ring_read(REG_ECC_INJECT, after_race);
    first_applied = after_race[0];

    // two more hits on the row
    hit_and_read(4, line, log_hit, after_hit);
    hit_and_read(5, line, log_check, after_check);
    ring_read(REG_CE_COUNT, count);
    where = $sformatf("delay %0d (request queued at cycle %0d, %0.3f ns)", delay, race_cycle, race_time);
    $display("inject_race %s: ECC_INJECT 0x%0h then 0x%0h then 0x%0h, CE_LOG 0x%0h then 0x%0h, CE_COUNT %0d", where,
             after_race, after_hit, after_check, log_hit, log_check, count);

    // The second write landed ahead of the race's directory write, so that write applied it and the first is lost.
    if (!after_race[0]) begin
      expect_equal(log_hit, second_ce, {"CE_LOG after the second flip took the race write, ", where});
      expect_equal(log_check, 0, {"CE_LOG of the following hit, ", where});
      expect_equal(count, 1, {"CE_COUNT, ", where});
    end else begin
      expect_equal(after_race, second, {"ECC_INJECT after the race write applied the first flip, ", where});
      expect_equal(log_hit, first_ce, {"CE_LOG of the hit after the first flip, ", where});
      expect_equal(after_hit, second & ~32'h1, {"ECC_INJECT arm after the next write to the bank, ", where});
      expect_equal(log_check, second_ce, {"CE_LOG of the hit after the second flip, ", where});
      expect_equal(count, 2, {"CE_COUNT, ", where});
    end
    expect_equal(after_check[0], 0, {"ECC_INJECT arm at the end of the trial, ", where});

    // disarm and drop the counters for the next trial
    ring_write(REG_ECC_INJECT, 0);
    ring_write(REG_CE_COUNT, 0);
  endtask

  task automatic test_inject_race();
    int bank = 0;
    int last_first = -1;
    bit first_applied;
    use_sockets(0, 31);
    ack_latency_min = 4;
    ack_latency_max = 4;
    for (int delay = 0; delay < 64; delay++) begin
      inject_race_trial(delay, (bank + delay) % banks, 8'h40 + delay, first_applied);
      if (first_applied) last_first = delay;
    end

    // The cycle in which the ring write lands moves by one with the phase of ring_clk, which drifts from trial to
    // trial. The two delays around the change of outcome are run again so that some trial puts the write in the
    // cycle of the first flip itself, when the flag arrives one cycle after the new value was written.
    expect_true(last_first >= 0 && last_first < 63, "the race sweep sees both outcomes");
    for (int repeat_index = 0; repeat_index < 6; repeat_index++)
      for (int step = 0; step < 2; step++) begin
        int delay = last_first + step;
        inject_race_trial(delay, (bank + delay) % banks, 8'h80 + 2 * repeat_index + step, first_applied);
      end
    drain_and_check_registers();
  endtask

  // EVICTIONS WITH SHARERS
  task automatic test_evict();
    int sets = 32;
    int latency = 60;
    longint start;
    longint window_start;
    longint measured;
    real estimate;
    use_sockets(0, 7);
    ack_latency_min = latency;
    ack_latency_max = latency;
    for (int t = 0; t < 4 * banks; t++)
      for (int s = 0; s < sets; s++) send(RD_SHARED, t % 8, line_at(16 + t, s));
    wait_idle();
    start = accepted;
    for (int t = 4 * banks; t < 4 * banks + 16; t++)
      for (int s = 0; s < sets; s++) send(RD_SHARED, t % 8, line_at(16 + t, s));
    wait_accepted(start + 64);
    window_start = accept_cycles[start + 63];
    cycles(1010);
    measured = accepted_between(window_start, window_start + 1000);
    estimate = 30000.0 / (13.0 + latency);
    $display("FIGURE eviction_requests_per_kilocycle %0d", measured);
    $display("eviction estimate 30/(13+R) at R = %0d cycles: %0.1f requests per kilocycle", latency, estimate);
    checks++;
    if (real'(measured) > estimate * 1.05)
      fail($sformatf("eviction rate %0d is over 5%% above the estimate %0.1f", measured, estimate));
    checks++;
    if (real'(measured) < estimate * 0.5)
      fail($sformatf("eviction rate %0d is below half the estimate %0.1f", measured, estimate));
    drain_and_check_registers();
  endtask

  // RESETS ALONE IN MID-TRAFFIC
  // Each reset falls in a cycle whose input transfer has just been offered. The readies only fall at the
  // third or fourth edge, so whatever is taken until then is lost with the reset.
  task automatic core_reset_fall(bit quiet = 1'b0);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    ready_fall_edge = -1;
    core_reset_window = 1'b1;
    ready_at_fall = '{quiet && req_ready === 1'b1, ack0_ready === 1'b1, ack1_ready === 1'b1};
    last_rsp_stall = 1'b0;
    last_mem_stall = 1'b0;
    last_snp0_stall = 1'b0;
    last_snp1_stall = 1'b0;
    foreach (by_tag[tag]) tags_before_reset[tag] = 1'b1;
    clear_core_scoreboard();
    for (int i = 0; i < 32; i++) socket_hold[i] = 1'b0;
    first_req_ready_cycle = -1;
    first_ack_ready_cycle = -1;
    first_ack1_ready_cycle = -1;
    first_req_accept_cycle = -1;
    first_ack_accept_cycle = -1;
    first_ack1_accept_cycle = -1;
  endtask

  // With the handshake at rest the readies rise at the fourth or fifth edge after rst_n rose. A request that the
  // node held across the release moves that to the fourth or fifth edge after the node dropped it, which the
  // bench takes as the ring edge before the one that put the answer out. An access that the node took once it saw
  // the reset is put out two ring edges after the take with no request, and leaves the readies alone. A ring reset
  // in the core reset clears the request by its fifth ring edge at the latest, and the readies then rise by the fifth
  // edge after that.
  function automatic void check_ack_rise();
    longint rises[2] = '{first_ack_ready_cycle, first_ack1_ready_cycle};
    longint earliest = reset_release_cycle + 4;
    longint latest = reset_release_cycle + 5;
    if (node_drop_cycle > reset_fall_cycle && node_taken_cycle < reset_release_cycle && node_drop_ring - node_taken_ring >= 2 &&
        node_drop_cycle + 4 > earliest) begin
      earliest = node_drop_cycle + 4;
      latest = node_drop_cycle + 5;
    end
    if (ring_clear_cycle > reset_fall_cycle && ring_clear_cycle + 5 > latest) latest = ring_clear_cycle + 5;
    last_rise_from_release = first_ack_ready_cycle - 1 - reset_release_cycle;
    foreach (rises[k]) begin
      checks++;
      if (rises[k] < 0) fail($sformatf("ack%0d_ready never rose after the core reset", k));
      else if (rises[k] - 1 < earliest || rises[k] - 1 > latest)
        fail($sformatf("ack%0d_ready rose at edge %0d after rst_n rose, not from %0d to %0d", k,
                       rises[k] - 1 - reset_release_cycle, earliest - reset_release_cycle, latest - reset_release_cycle));
    end
  endfunction

  // Requests and acks offered at the release must be taken in the first ready cycle. A request waits
  // under CONTROL.hold, which is read back as 1 and then cleared unless the caller keeps it.
  task automatic core_reset_rise(bit offered, real phase = 0.4, bit clear_hold = 1'b1);
    @(posedge clk);
    #(period_ns * phase);
    core_reset_release(offered, clear_hold);
  endtask

  task automatic core_reset_release(bit offered, bit clear_hold);
    release_rst_n();
    core_reset_finish(offered, clear_hold);
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    hold_after_reset = 1'b1;
    offered_at_release = '{req_valid === 1'b1, ack0_valid === 1'b1, ack1_valid === 1'b1};
  endtask

  task automatic core_reset_finish(bit offered, bit clear_hold);
    wait_ready();
    cycles(2);
    checks++;
    if (first_req_ready_cycle - reset_release_cycle < 256)
      fail($sformatf("req_ready rose %0d cycles after reset, before the 256-cycle initialization",
                     first_req_ready_cycle - reset_release_cycle));
    check_ack_rise();
    if (offered) expect_true(offered_at_release[0] && offered_at_release[1], "a request and an ack offered at the release");
    if (offered_at_release[0])
      expect_equal(first_req_accept_cycle, first_req_ready_cycle, "cycle of the first request after core reset");
    if (offered_at_release[1])
      expect_equal(first_ack_accept_cycle, first_ack_ready_cycle, "cycle of the first ack0 transfer after core reset");
    if (offered_at_release[2])
      expect_equal(first_ack1_accept_cycle, first_ack1_ready_cycle, "cycle of the first ack1 transfer after core reset");
    if (clear_hold) begin
      cycles(30);
      check_register(REG_CONTROL);
      release_hold();
    end
  endtask

  task automatic core_reset_quiet();
    @(negedge clk);
    core_reset_fall(1'b1);
    cycles(20);
    core_reset_rise(1'b0);
  endtask

  task automatic core_reset_mid_traffic();
    bit [31:0] data;
    bit [1:0] status;
    int waited = 0;

    // entries left waiting for held acks must be gone after the reset
    foreach (socket_pool[i]) socket_hold[socket_pool[i]] = 1'b1;
    cycles(200);
    do begin
      @(negedge clk);
      waited++;
    end while (!(req_fired_last_edge && req_valid) && waited < 5000);
    #(period_ns * 0.1);
    core_reset_fall();

    // The stray ack goes out once the readies are low, so that it waits for the first ready cycle
    cycles(5);
    if (!ack0_valid) ack_raw(0, 9, 2, 14'h0123);
    cycles(15);
    ring_access(RING_READ, REG_CONTROL, 0, data, status);
    expect_equal(status, 1, "ring read status in core reset");
    expect_equal(data, 0, "ring read data in core reset");
    ring_access(RING_WRITE, REG_CONTROL, 1, data, status);
    expect_equal(status, 1, "ring write status in core reset");
    cycles(20);
    core_reset_rise(1'b1);
  endtask

  // Every TSB entry but one waits for held acks when the core reset falls. Afterwards the old lines must be
  // served with no same-line wait, and every stale ack is dropped as "entry not waiting".
  task automatic reset_full_tsb(bit with_victim);
    int held = 20;
    int requests = with_victim ? 30 : 31;
    bit [29:0] lines[$];
    bit [29:0] victim_set[5];
    ack_plan_t stale[$];
    dir_transaction after[$];
    for (int i = 0; i < requests; i++) lines.push_back(line_at(5200 + i, 8'hC0 + i));
    for (int j = 0; j < 5; j++) victim_set[j] = same_bank_line(5400, 8'hE8, j);
    foreach (lines[i]) send(RD_SHARED, held, lines[i]);
    if (with_victim) for (int j = 0; j < 4; j++) send(RD_SHARED, held, victim_set[j]);
    wait_idle();

    socket_hold[held] = 1'b1;
    foreach (lines[i]) send(RD_EXCL, held + 1, lines[i]);
    if (with_victim) begin
      dir_transaction miss;
      send_last(RD_SHARED, held + 2, victim_set[4], miss);
      expect_true(miss.evicts, "the last request before the core reset evicts");
      lines.push_back(miss.victim_line);
    end
    for (int waited = 0; held_acks.size() < 31 && waited < 3000; waited++) @(posedge clk);
    expect_equal(held_acks.size(), 31, "acknowledgments held before the core reset");
    cycles(10);
    check_tsb_in_use(31);
    stale = held_acks;

    @(negedge clk);
    core_reset_fall();
    cycles(20);
    core_reset_rise(1'b0);
    check_tsb_in_use(0);

    foreach (lines[i]) begin
      dir_transaction t;
      send_last(RD_SHARED, held + 3, lines[i], t);
      after.push_back(t);
    end
    wait_idle(2000);
    foreach (after[i]) begin
      checks++;
      if (after[i].response_cycle < 0 || after[i].response_cycle - after[i].accept_cycle > 40)
        fail($sformatf("line 0x%0h held before the core reset waited %0d cycles after it", after[i].request.line,
                       after[i].response_cycle - after[i].accept_cycle));
    end

    foreach (stale[i]) begin
      ack_t a = stale[i].data;
      ack_raw(i % 2, a.entry, a.socket, a.line);
    end
    cycles(60);
    check_register(REG_PROTO_COUNT);
    check_register(REG_PROTO_LOG);
    check_register(REG_STATUS);
  endtask

  // Snoops still in the first invalidation slot when a short core reset falls must never be sent. The
  // reset is kept to a few cycles because the expander keeps emptying its slots while it is held.
  task automatic reset_with_snoops_queued();
    bit [29:0] line = line_at(5600, 8'hE0);
    dir_transaction t;
    core_reset_quiet();
    for (int k = 0; k < 32; k++) if (k != 22) send(RD_SHARED, k, line);
    wait_idle();
    ready_force_low[2] = 1'b1;
    ready_force_low[3] = 1'b1;
    send_last(RD_EXCL, 22, line, t);
    cycles(40);
    expect_equal(t.snoops_seen, 0, "snoops sent with snp0_ready and snp1_ready low");
    @(negedge clk);
    core_reset_fall();
    cycles(3);
    ready_force_low[2] = 1'b0;
    ready_force_low[3] = 1'b0;
    core_reset_rise(1'b0);
    cycles(100);
    send_wait(RD_EXCL, 22, line);
  endtask

  task automatic core_reset_directed();
    use_sockets(0, 31);
    ack_latency_min = 4;
    ack_latency_max = 12;
    ack_channel_mode = 1;
    reset_with_snoops_queued();
    reset_full_tsb(1'b0);
    reset_full_tsb(1'b1);
  endtask

  task automatic ring_reset_fall(bit quiet = 1'b0);
    ring_rst_n = 1'b0;
    ring_fall_cycle = ring_cycle;
    ring_fall_edge = -1;
    ring_reset_window = 1'b1;
    ring_quiet_fall = quiet;
    ring_in_ready_at_fall = ring_in_ready === 1'b1;
    first_ring_ready_cycle = -1;
    first_ring_accept_cycle = -1;
  endtask

  task automatic ring_reset_rise(real delay_ns = 4.0);
    @(posedge ring_clk);
    #(delay_ns);
    ring_reset_release();
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  // The node leaves reset two edges after the pin at the earliest, and the ready follows one edge later
  // (one more where the first stage resolves late)
  function automatic void check_ring_rise();
    longint edge_index = first_ring_ready_cycle - 1 - ring_release_cycle;
    checks++;
    if (first_ring_ready_cycle < 0 || edge_index < 3 || edge_index > 5)
      fail($sformatf("ring_in_ready rose at ring edge %0d after ring_rst_n rose, not the third to fifth", edge_index));
  endfunction

  // A register access that the node holds when the ring reset falls is lost. ring_out_ready is held low
  // so that a response already made cannot leave before the reset.
  task automatic ring_reset_lost_access(int delay, bit out_blocked);
    ring_packet_t p = '0;
    int id = ring_next_id++;
    p.kind = RING_READ;
    p.address = REG_CE_COUNT;
    ring_idle();
    if (out_blocked) ready_force_low[4] = 1'b1;
    ring_queue.push_back(p);
    ring_queue_id.push_back(id);
    do @(negedge ring_clk); while (!ring_fired_last_edge);
    repeat (delay) @(negedge ring_clk);
    #1.0;
    ring_reset_fall();
    repeat (5) @(posedge ring_clk);
    ring_reset_rise();
    ready_force_low[4] = 1'b0;
    repeat (80) @(posedge ring_clk);
    checks++;
    if (ring_results.exists(id)) fail($sformatf("ring read taken %0d cycles before the ring reset was answered", delay));
    check_ring_rise();
    check_register(REG_CE_COUNT);
  endtask

  task automatic ring_reset_mid_traffic();
    write_register(REG_ECC_INJECT, 32'h0005_A5B4);
    ring_random = 1'b1;
    repeat (20) @(posedge ring_clk);
    do @(negedge ring_clk); while (!(ring_fired_last_edge && ring_in_valid));
    #1.0;
    ring_reset_fall();
    repeat (5) @(posedge ring_clk);
    ring_reset_rise();
    repeat (40) @(posedge ring_clk);
    checks++;
    if (first_ring_ready_cycle < 0) fail("ring_in_ready never rose after ring reset");
    check_ring_rise();
    expect_equal(first_ring_accept_cycle, first_ring_ready_cycle, "ring cycle of the first packet after ring reset");
    ring_random = 1'b0;
    ring_idle();
    check_register(REG_ECC_INJECT);
  endtask

  task automatic test_reset(bit core);
    setup_random_pools();
    ack_latency_min = 3;
    ack_latency_max = 30;
    ack_channel_mode = 1;
    random_traffic = 1'b1;
    ring_random = 1'b1;
    cycles(1500);
    if (core) begin
      core_reset_mid_traffic();
      cycles(1500);
      core_reset_mid_traffic();
    end else begin
      ring_reset_mid_traffic();
      cycles(1500);
      ring_reset_mid_traffic();
    end
    cycles(1500);
    ring_random = 1'b0;
    ring_idle();
    drain_and_check_registers();
    if (core) core_reset_directed();
    else begin
      int delays[6] = '{0, 1, 3, 8, 20, 1};
      foreach (delays[i]) ring_reset_lost_access(delays[i], i < 5);
    end
    drain_and_check_registers();
  endtask

  // RESETS OF THE MINIMUM WIDTH
  // Each pin is held low for exactly its minimum, in clock periods, falling in mid-traffic.

  // A ring write of 0 to CONTROL is still in its handshake when rst_n falls. Whether the core took it before the
  // reset or not, the reset must leave the hold at 1, so the write may be answered with status 0 or 1 but must
  // never be carried out after the reset. A request and a stray ack are offered at the release.
  task automatic core_reset_min_trial(int delay);
    int id;
    bit [31:0] data;
    bit [1:0] status;
    realtime fall_time;
    realtime rest;
    ring_idle();
    foreach (socket_pool[i]) socket_hold[socket_pool[i]] = 1'b1;
    cycles(300);
    id = ring_post(RING_WRITE, REG_CONTROL, 0);
    do @(negedge ring_clk); while (!ring_fired_last_edge);
    repeat (delay) @(negedge clk);
    #(period_ns * 0.1);
    fall_time = $realtime;
    core_reset_fall();
    if (core_reset_periods > 6) begin
      cycles(5);
      if (!ack0_valid) ack_raw(0, 9, 2, 14'h0123);
    end
    rest = fall_time + (core_reset_periods > 0 ? core_reset_periods : 0.3) * period_ns - $realtime;
    #(rest);
    core_reset_release(core_reset_periods > 6, 1'b1);
    ring_collect(id, RING_WRITE, REG_CONTROL, data, status);
    expect_true(status <= 1, $sformatf("status %0d of the CONTROL write caught by a core reset", status));
    $display("core reset of %0d periods %0d cycles after the node took a CONTROL write: write status %0d",
             core_reset_periods, delay, status);
  endtask

  // A CONTROL write of 0 is taken by the node at ring edge r0, r1 or r2 of the reset. rst_n falls 0.1 period after
  // clk edge e0, and r0 is placed lead_ps before e3, the edge at which the core's reset register rises, so the
  // node's synchronizer still reads the core out of reset at r1 and r2 reads it in reset. A write taken at r1
  // raises the last request that the pulse must cover, close to two ring periods after e3. The ring clock is moved
  // for each trial, and a trial whose edges did not come out where they were placed fails.
  task automatic core_reset_early_write_trial(int lead_ps, int take_edge);
    int id;
    bit [31:0] data;
    bit [1:0] status;
    longint clock_ps = picoseconds(period_ns);
    longint ring_ps = picoseconds(ring_period_ns);
    longint taken_ps;
    int taken_edge = -1;
    longint lead_edges;
    realtime first_edge;
    realtime ring_edge;
    realtime fall_edge = -1;
    realtime third_edge = -1;
    realtime fall_time;
    realtime write_taken_time;
    ring_idle();
    foreach (socket_pool[i]) socket_hold[socket_pool[i]] = 1'b1;
    cycles(300);

    // EDGE PLACEMENT
    lead_edges = 5 * ring_ps / clock_ps + 1;
    @(posedge clk);
    first_edge = $realtime + lead_edges * clock_ps / 1000.0;
    ring_edge = first_edge + (3 * clock_ps - lead_ps) / 1000.0;
    ring_clock_align(ring_edge);
    node_taken_time = -1;

    // WRITE AND RESET
    fork
      begin
        wait_until(ring_edge + (take_edge - 1.5) * ring_period_ns);
        id = ring_post(RING_WRITE, REG_CONTROL, 0);
        for (int waited = 0; node_taken_id != id && waited < 6; waited++) @(negedge ring_clk);
        write_taken_time = node_taken_id == id ? node_taken_time : -1;
      end
      begin
        wait_until(first_edge - period_ns / 2);
        @(posedge clk);
        fall_edge = $realtime;
        #(period_ns * 0.1);
        fall_time = $realtime;
        core_reset_fall();
        cycles(3);
        third_edge = $realtime;
        cycles(2);
        if (!ack0_valid) ack_raw(0, 9, 2, 14'h0123);
      end
    join
    wait_until(fall_time + core_reset_periods * period_ns);
    core_reset_release(1'b1, 1'b1);
    ring_collect(id, RING_WRITE, REG_CONTROL, data, status);

    // OUTCOME
    taken_ps = picoseconds(write_taken_time - ring_edge);
    if (taken_ps >= 0 && taken_ps % ring_ps == 0) taken_edge = int'(taken_ps / ring_ps);
    checks++;
    if (picoseconds(fall_edge - first_edge) != 0 || picoseconds(third_edge - ring_edge) != lead_ps ||
        taken_edge != take_edge)
      fail($sformatf("write meant for r%0d at a lead of %0d ps: e0 %0d ps off, e3 %0d ps after r0, taken %0d ps after r0",
                     take_edge, lead_ps, picoseconds(fall_edge - first_edge), picoseconds(third_edge - ring_edge),
                     taken_ps));
    expect_true(status <= 1, $sformatf("status %0d of a CONTROL write taken at r%0d", status, take_edge));
    $display("core reset of %0d periods, ring_clk %0.2f ns, r0 %0d ps before e3: write taken at r%0d, status %0d",
             core_reset_periods, ring_period_ns, lead_ps, taken_edge, status);
  endtask

  task automatic test_core_reset_min();
    int delays[7] = '{0, 4, 6, 8, 12, 16, 24};
    real ring_periods[2] = '{10.0, 10.55};
    int leads[5] = '{1, 2, 3, 300, 1100};
    real nominal_ring_ns = ring_period_ns;
    setup_random_pools();
    ack_latency_min = 3;
    ack_latency_max = 30;
    ack_channel_mode = 1;
    random_traffic = 1'b1;
    foreach (delays[i]) begin
      cycles(500);
      core_reset_min_trial(delays[i]);
    end

    // writes taken early in the reset, at the nominal and the slowest ring clock
    foreach (ring_periods[p]) begin
      ring_idle();
      ring_period_ns = ring_periods[p];
      foreach (leads[i])
        for (int take_edge = 0; take_edge < 3; take_edge++) core_reset_early_write_trial(leads[i], take_edge);
    end
    ring_idle();
    ring_period_ns = nominal_ring_ns;
    drain_and_check_registers();
  endtask

  // ring_rst_n falls after a packet has been taken, while another is offered, at three offsets in the period. A
  // packet is offered once the ready has fallen, to be taken in the first ready cycle.
  task automatic ring_reset_min_trial(real offset_ns);
    realtime fall_time;
    write_register(REG_ECC_INJECT, 32'h0005_A5B4);
    ring_random = 1'b1;
    repeat (20) @(posedge ring_clk);
    do @(negedge ring_clk); while (!(ring_fired_last_edge && ring_in_valid));
    #(offset_ns);
    fall_time = $realtime;
    ring_reset_fall();
    #(fall_time + (ring_reset_periods > 0 ? ring_reset_periods * ring_period_ns : 3.0) - $realtime);
    ring_reset_release();
    for (int waited = 0; ring_in_ready !== 1'b0 && waited < 8; waited++) @(posedge ring_clk);
    ring_queue.push_back(random_ring_packet());
    ring_queue_id.push_back(0);
    repeat (40) @(posedge ring_clk);
    checks++;
    if (first_ring_ready_cycle < 0) fail("ring_in_ready never rose after ring reset");
    check_ring_rise();
    expect_equal(first_ring_accept_cycle, first_ring_ready_cycle, "ring cycle of the first packet after ring reset");
    ring_random = 1'b0;
    ring_idle();
    check_register(REG_ECC_INJECT);
    $display("ring reset of %0d periods from %0.1f ns after the edge: low from edge %0d, ring_in_ready high from edge %0d",
             ring_reset_periods, high_phase_ps(ring_period_ns) / 1000.0 + offset_ns, ring_fall_edge, first_ring_ready_cycle - 1 - ring_release_cycle);
  endtask

  task automatic test_ring_reset_min();
    real offsets[3] = '{1.0, 3.5, 7.0};
    setup_random_pools();
    random_traffic = 1'b1;
    cycles(500);
    foreach (offsets[i]) ring_reset_min_trial(offsets[i]);
    drain_and_check_registers();
  endtask

  // ACKNOWLEDGMENT ERRORS
  task automatic release_together(int first_socket, int second_socket, bit duplicate);
    ack_plan_t pair[$];
    for (int i = 0; i < held_acks.size(); i++) begin
      ack_t a = held_acks[i].data;
      if (a.socket == first_socket || a.socket == second_socket) begin
        pair.push_back(held_acks[i]);
        held_acks.delete(i);
        i--;
      end
    end
    socket_hold[first_socket] = 1'b0;
    socket_hold[second_socket] = 1'b0;
    checks++;
    if (pair.size() != (duplicate ? 1 : 2)) fail("held acknowledgments are not the expected ones");
    if (duplicate && pair.size() == 1) begin
      pair.push_back(pair[0]);
      pair[1].effect = 1'b0;
    end
    while (ack0_valid || ack1_valid || ack_plan.size() != 0) @(posedge clk);
    foreach (pair[i]) begin
      pair[i].due = cycle;
      pair[i].channel = i;
      ack_plan.push_back(pair[i]);
    end
  endtask

  task automatic test_acks();
    bit [29:0] x = line_at(400, 8'h31);
    bit [29:0] y = line_at(401, 8'h32);
    dir_transaction t;
    int e;
    int f;
    use_sockets(0, 9);
    ack_latency_min = 10;
    ack_latency_max = 10;
    send_wait(RD_SHARED, 2, x);
    send_wait(RD_SHARED, 4, x);
    socket_hold[2] = 1'b1;
    socket_hold[4] = 1'b1;
    send_last(RD_EXCL, 6, x, t);
    wait_snoops(t);
    cycles(10);
    e = t.entry;
    check_tsb_in_use(1);
    ack_raw(0, e, 2, x[13:0] ^ 14'h0001);
    cycles(10);
    f = free_entry(e);
    ack_raw(1, f, 3, 14'h0055);
    cycles(10);
    check_register(REG_PROTO_COUNT);
    check_register(REG_PROTO_LOG);

    // two in one cycle, both counted
    release_together(2, 4, 1'b0);
    wait_idle();

    // two in one cycle below zero
    send_wait(RD_SHARED, 3, y);
    socket_hold[3] = 1'b1;
    send_last(RD_EXCL, 5, y, t);
    wait_snoops(t);
    cycles(10);
    release_together(3, 3, 1'b1);
    wait_idle();
    check_register(REG_PROTO_COUNT);
    check_register(REG_PROTO_LOG);

    // late ack after completion, then logs cleared and refilled
    ack_raw(1, t.entry, 3, y[13:0]);
    cycles(10);
    check_register(REG_PROTO_COUNT);
    write_register(REG_PROTO_LOG, 32'hFFFF_FFFF);
    write_register(REG_PROTO_COUNT, 32'hFFFF_FFFF);
    check_register(REG_PROTO_LOG);
    check_register(REG_PROTO_COUNT);
    ack_raw(0, free_entry(3), 8, 14'h3FFF);
    cycles(10);
    check_register(REG_PROTO_LOG);
    check_register(REG_PROTO_COUNT);

    // PROTO_COUNT saturates at 0xFFFF, two stray acks a cycle
    for (int i = 0; i < 32800; i++) ack_raw(i % 2, free_entry(3), 9, 14'h1555);
    while (ack_plan.size() != 0 || ack0_valid || ack1_valid) @(posedge clk);
    cycles(10);
    check_register(REG_PROTO_COUNT);
    check_register(REG_PROTO_LOG);
    write_register(REG_PROTO_COUNT, 0);
    check_register(REG_PROTO_COUNT);

    same_line_every_entry();
    two_free_entries_sweep();
    stale_entry_way();

    // random traffic with acks spread over both channels
    setup_random_pools();
    ack_latency_min = 1;
    ack_latency_max = 6;
    ack_channel_mode = 1;
    random_traffic = 1'b1;
    cycles(3000);
    drain_and_check_registers();
  endtask

  // TSB ENTRY SWEEPS
  // The owner's acks are held so that each line keeps the entry of its RdExcl, taken one at a time in entry order
  bit [29:0] entry_lines[$];
  dir_transaction entry_holder[32];

  task automatic release_entry(int entry);
    for (int i = 0; i < held_acks.size(); i++) begin
      ack_t a = held_acks[i].data;
      if (a.entry == entry) begin
        held_acks[i].due = cycle + ack_latency_min;
        ack_plan.push_back(held_acks[i]);
        held_acks.delete(i);
        i--;
      end
    end
  endtask

  task automatic hold_entries(int count, int owner, int requester);
    socket_hold[owner] = 1'b1;
    for (int i = 0; i < count; i++) begin
      dir_transaction t;
      send_last(RD_EXCL, requester, entry_lines[i], t);
      wait_snoops(t);
      cycles(4);
      expect_equal(t.entry, i, "TSB entry of a RdExcl waiting for a held acknowledgment");
      entry_holder[i] = t;
    end
  endtask

  // Lines are all ones but for five bits that spread them over 32 sets
  task automatic make_entry_lines(int first_socket);
    entry_lines.delete();
    for (int e = 0; e < 32; e++) begin
      bit [4:0] k = 5'(e);
      entry_lines.push_back({22'h3F_FFFF, 2'b11, k[4:3], 1'b1, k[2:0]});
    end
    foreach (entry_lines[i]) send(RD_SHARED, first_socket, entry_lines[i]);
    wait_idle();
  endtask

  // A request to a line held in any entry waits until that entry is freed
  task automatic same_line_every_entry();
    make_entry_lines(20);
    hold_entries(30, 20, 23);
    for (int e = 0; e < 30; e++) begin
      dir_transaction t;
      send_last(RD_SHARED, 26, entry_lines[e], t);
      cycles(60);
      expect_true(!t.response_seen && t.snoops_seen == 0, $sformatf("a request waits while entry %0d holds its line", e));
      release_entry(e);
      wait_finished(t);
    end
    release_socket(20);
    wait_idle();
  endtask

  // Issue needs two free entries and no more. All entries but one are held, by RdExcl requests and an eviction
  // in the last one, and a request that needs neither snoop nor victim must wait. Freeing a second entry must
  // let it issue, with the two free entries split at each node of the entry order in turn.
  task automatic two_free_trial(int free_low, int free_high, int round);
    int owner = (round % 2 == 0) ? 26 : 23;
    int requester = (round % 2 == 0) ? 23 : 26;
    bit [29:0] miss_line = same_bank_line(9200, 8'h70, 4 + round);
    int bank = bank_of(miss_line, banks);
    bit [29:0] probe_line = line_at(9300 + round, 8'h80 + round);
    dir_transaction miss;
    dir_transaction probe;
    bit [31:0] map;
    longint freed_cycle;
    hold_entries(31, owner, requester);
    if (free_high != 31) begin
      release_entry(free_high);
      wait_finished(entry_holder[free_high]);
      map = model.sharers[bank][8'h70][model.victim_pointer[bank]];
      hold_sharers(map, 1'b1);
      send_last(RD_SHARED, 24, miss_line, miss);
      wait_snoops(miss);
      expect_true(miss.evicts && miss.entry == 31, "the eviction holds entry 31");
    end
    send_last(RD_SHARED, 25, probe_line, probe);
    cycles(60);
    expect_true(!probe.response_seen, $sformatf("a request waits with only entry %0d free", free_high));
    release_entry(free_low);
    wait_finished(entry_holder[free_low]);
    freed_cycle = cycle;
    for (int waited = 0; !probe.response_seen && waited < 200; waited++) @(posedge clk);
    checks++;
    if (!probe.response_seen || probe.response_cycle - freed_cycle > 30)
      fail($sformatf("with entries %0d and %0d free a request was not served within 30 cycles", free_low, free_high));
    hold_sharers(map, 1'b0);
    release_socket(owner);
    wait_idle();
  endtask

  task automatic two_free_entries_sweep();
    int round = 0;
    send_wait(RD_EXCL, 26, entry_lines[30]);
    for (int j = 0; j < 4; j++) begin
      send(RD_SHARED, 10 + j, same_bank_line(9200, 8'h70, j));
      send(RD_SHARED, 14 + j, same_bank_line(9200, 8'h70, j));
    end
    wait_idle();
    for (int level = 1; level <= 5; level++)
      for (int node = 0; node < (32 >> level); node++) begin
        two_free_trial(node << level, (node << level) + (1 << (level - 1)), round);
        round++;
      end
  endtask

  // A freed entry keeps its set and way. Misses into that set must still find the way free while the pointer
  // passes over it. Entries 0 and 1 are taken by the misses themselves.
  task automatic stale_entry_way();
    for (int e = 30; e >= 2; e--) begin
      bit [29:0] line = entry_lines[e];
      for (int k = 1; k <= 7; k++) send_wait(RD_SHARED, 27, line_at(int'(line[29:8]) - k * banks, int'(line[7:0])));
    end
  endtask

  // BACK-PRESSURE ON EVERY OUTPUT
  task automatic test_backpressure();
    setup_random_pools();
    ack_latency_min = 2;
    ack_latency_max = 30;
    ack_channel_mode = 1;
    malformed_percent = 2;
    random_traffic = 1'b1;
    ring_random = 1'b1;
    for (int c = 0; c < 5; c++) ready_percent[c] = $urandom_range(90, 40);
    cycles(40000);
    for (int c = 0; c < 5; c++) begin
      ready_force_low[c] = 1'b1;
      cycles(500);
      ready_force_low[c] = 1'b0;
      cycles(300);
    end
    for (int c = 0; c < 5; c++) ready_percent[c] = 100;
    ring_random = 1'b0;
    ring_idle();
    drain_and_check_registers();
  endtask

  // RANDOM MIXED TRAFFIC
  task automatic test_random();
    setup_random_pools();
    ack_latency_min = 1;
    ack_latency_max = (seed % 2 == 1) ? 40 : 90;
    ack_channel_mode = (seed % 2 == 1) ? 1 : 0;
    malformed_percent = 2;
    random_traffic = 1'b1;
    cycles(100000);
    drain_and_check_registers();
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  // Sockets A, B and C are 1, 2 and 4, so the snoops use both channels. Each case has a set of its own.
  localparam int SOCKET_A = 1;
  localparam int SOCKET_B = 2;
  localparam int SOCKET_C = 4;

  function automatic bit rsp_waiting_for(dir_transaction t);
    return rsp_valid && !rsp_ready && rsp_data == t.response;
  endfunction

  function automatic void expect_after(longint later, longint earlier, string what);
    checks++;
    if (later < 0 || earlier < 0 || later <= earlier)
      fail($sformatf("%s: cycle %0d is not after cycle %0d", what, later, earlier));
  endfunction

  // Fill a set with one sharer a line, then drop the line under the victim pointer so that the next miss
  // takes the last invalid way while the pointer is on it
  task automatic grant_overtaken_by_back_invalidation(int set);
    int base = 7000;
    int bank = bank_of(line_at(base, set), banks);
    bit [29:0] x = same_bank_line(base, set, 0);
    bit [29:0] y = same_bank_line(base, set, 1);
    int pointer;
    dir_transaction a;
    dir_transaction b;
    dir_transaction c;
    for (int j = 2; j < 6; j++) send(RD_SHARED, 10 + j, same_bank_line(base, set, j));
    wait_idle();
    pointer = model.victim_pointer[bank];
    send_wait(EVICT_CLEAN, 10 + 2 + pointer, {model.line_tag[bank][set][pointer], 8'(set)});

    ready_force_low[0] = 1'b1;
    send_last(RD_SHARED, SOCKET_A, x, a);
    cycles(30);
    expect_true(a.way == pointer, "RdShared X takes the way under the victim pointer");
    expect_true(rsp_waiting_for(a) && a.mem_seen, "GntShared X to A is waiting at the port and its Read has left");

    send_last(RD_SHARED, SOCKET_B, y, b);
    wait_snoops(b);
    expect_true(b.evicts && b.victim_line == x && b.snoop_targets == (32'b1 << SOCKET_A),
                "RdShared Y evicts X with a SnpBackInv to A");
    cycles(20);
    expect_true(b.mem_seen, "B's Read left at once");

    send_last(RD_EXCL, SOCKET_C, x, c);
    cycles(100);
    expect_true(!c.response_seen && !c.mem_seen && b.acks_delivered == 0,
                "C is not served and A holds the SnpBackInv while its grant waits");

    ready_force_low[0] = 1'b0;
    wait_finished(c);
    wait_idle();
    expect_after(b.last_ack_cycle, a.response_cycle, "A acknowledges only after its GntShared");
    expect_after(c.response_cycle, b.last_ack_cycle, "C's GntExcl follows A's acknowledgment");
    expect_after(c.mem_cycle, b.last_ack_cycle, "C's Read follows A's acknowledgment");
    expect_equal(c.response[3:0], GNT_EXCL, "C's response opcode");
  endtask

  // A reads X while A's grant waits at the port. A must hold the SnpDown until that grant arrives.
  task automatic down_held_until_grant(bit [29:0] x, int reader, dir_transaction grant, string grant_name,
                                       output dir_transaction t);
    send_last(RD_SHARED, reader, x, t);
    wait_snoops(t);
    expect_true(t.snoop_targets == (32'b1 << SOCKET_A) && t.snoops[0][1:0] == SNP_DOWN, "SnpDown X to A");
    cycles(80);
    expect_true(t.acks_delivered == 0 && !t.mem_seen, $sformatf("A holds the SnpDown until its %s", grant_name));
    ready_force_low[0] = 1'b0;
    wait_finished(t);
    wait_idle();
    expect_after(t.last_ack_cycle, grant.response_cycle, $sformatf("A acknowledges only after its %s", grant_name));
    expect_after(t.response_cycle, t.last_ack_cycle, "GntShared follows A's acknowledgment");
    expect_after(t.mem_cycle, t.last_ack_cycle, "the Read follows A's acknowledgment");
  endtask

  task automatic upgrade_overtaken_by_down(int set);
    bit [29:0] x = line_at(7100, set);
    dir_transaction up;
    dir_transaction b;
    send_wait(RD_SHARED, SOCKET_A, x);
    ready_force_low[0] = 1'b1;
    send_last(UPGRADE, SOCKET_A, x, up);
    cycles(30);
    expect_true(rsp_waiting_for(up) && up.response[3:0] == GNT_UPGRADE && !up.has_mem,
                "GntUpgrade to A at once with no Read");
    down_held_until_grant(x, SOCKET_B, up, "GntUpgrade", b);
  endtask

  task automatic upgrade_loses_copy(int set);
    bit [29:0] x = line_at(7200, set);
    dir_transaction b;
    dir_transaction up;
    dir_transaction c;
    int waited = 0;
    send_wait(RD_SHARED, SOCKET_A, x);
    socket_hold[SOCKET_A] = 1'b1;
    send_last(RD_EXCL, SOCKET_B, x, b);
    wait_snoops(b);
    send_last(UPGRADE, SOCKET_A, x, up);
    cycles(10);
    release_socket(SOCKET_A);

    while (!b.response_seen && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    ready_force_low[0] = 1'b1;
    expect_true(b.response_seen && b.mem_seen, "B's GntExcl and Read after A answered the SnpInv");
    expect_true(up.response[3:0] == GNT_EXCL && up.has_mem && up.snoop_targets == (32'b1 << SOCKET_B),
                "A's Upgrade is served as a read for ownership with a SnpInv to B");
    wait_snoops(up);
    for (waited = 0; !up.acks_done() && waited < 2000; waited++) @(posedge clk);
    cycles(20);
    expect_true(up.acks_done() && rsp_waiting_for(up), "A's GntExcl waits at the port after B's acknowledgment");
    down_held_until_grant(x, SOCKET_C, up, "GntExcl", c);
  endtask

  task automatic writeback_crosses_down(int set);
    bit [29:0] x = line_at(7300, set);
    dir_transaction b;
    dir_transaction wb;
    dir_transaction up;
    send_wait(RD_EXCL, SOCKET_A, x);
    send_pair(RD_SHARED, SOCKET_B, x, WB_DIRTY, SOCKET_A, x, b, wb);
    wait_idle();
    expect_true(b.snoop_targets == (32'b1 << SOCKET_A) && b.snoops[0][1:0] == SNP_DOWN, "SnpDown X to A");
    expect_after(b.response_cycle, b.last_ack_cycle, "B's GntShared follows A's acknowledgment");
    expect_true(wb.response[3:0] == WB_ACK && !wb.has_mem && wb.snoop_count() == 0, "WbAck to A and no Write");

    send_last(UPGRADE, SOCKET_B, x, up);
    wait_finished(up);
    expect_true(up.response[3:0] == GNT_UPGRADE && up.snoop_count() == 0, "GntUpgrade to B with no snoop to A");
    wait_idle();
  endtask

  // Fill a set with two sharers a line, then hold the acks of the sharers under the victim pointer
  task automatic fill_and_hold_pointer_way(int base, int set, output int pointer, output bit [29:0] line,
                                           output bit [31:0] map);
    int bank = bank_of(line_at(base, set), banks);
    for (int j = 0; j < 4; j++) begin
      send(RD_SHARED, 10 + j, same_bank_line(base, set, j));
      send(RD_SHARED, 14 + j, same_bank_line(base, set, j));
    end
    wait_idle();
    pointer = model.victim_pointer[bank];
    line = {model.line_tag[bank][set][pointer], 8'(set)};
    map = model.sharers[bank][set][pointer];
    hold_sharers(map, 1'b1);
  endtask

  task automatic hold_sharers(bit [31:0] map, bit hold);
    for (int k = 0; k < 32; k++) if (map[k]) begin
      if (hold) socket_hold[k] = 1'b1;
      else release_socket(k);
    end
  endtask

  task automatic victim_line_requested(int set);
    int base = 7400;
    int pointer;
    bit [29:0] victim;
    bit [31:0] map;
    dir_transaction a;
    dir_transaction c;
    fill_and_hold_pointer_way(base, set, pointer, victim, map);
    send_pair(RD_SHARED, SOCKET_A, same_bank_line(base, set, 4), RD_SHARED, SOCKET_C, victim, a, c);
    wait_snoops(a);
    expect_true(a.evicts && a.victim_line == victim, "A's miss evicts V");
    cycles(150);
    expect_true(a.response_seen && !c.response_seen && !c.mem_seen, "C waits while V's back-invalidation is open");
    hold_sharers(map, 1'b0);
    wait_finished(c);
    wait_idle();
    expect_after(c.response_cycle, a.last_ack_cycle, "GntShared V follows the last acknowledgment for V");
    expect_after(c.mem_cycle, a.last_ack_cycle, "the Read for V follows the last acknowledgment for V");
  endtask

  task automatic busy_way_behind_hit(int set, bit later);
    int base = later ? 7600 : 7500;
    int pointer;
    bit [29:0] y;
    bit [31:0] map;
    dir_transaction b;
    dir_transaction m;
    fill_and_hold_pointer_way(base, set, pointer, y, map);
    if (later) begin
      send_last(RD_EXCL, SOCKET_B, y, b);
      wait_snoops(b);
      cycles(40);
      send_last(RD_SHARED, SOCKET_C, same_bank_line(base, set, 4), m);
    end else send_pair(RD_EXCL, SOCKET_B, y, RD_SHARED, SOCKET_C, same_bank_line(base, set, 4), b, m);
    wait_finished(m);
    expect_true(m.evicts && m.victim_way != pointer && m.victim_line != y, "the miss evicts a way other than Y's");
    expect_true(!b.response_seen, "B is not served before its acknowledgments");
    hold_sharers(map, 1'b0);
    wait_finished(b);
    wait_idle();
    expect_after(b.response_cycle, b.last_ack_cycle, "B's GntExcl follows its acknowledgments");
  endtask

  // Every way busy: the miss waits at issue until one way is freed, then takes that way
  task automatic all_ways_busy(int set);
    int base = 7700;
    int bank = bank_of(line_at(base, set), banks);
    int freed_way = 2;
    dir_transaction owners[4];
    dir_transaction m;
    for (int j = 0; j < 4; j++) send(RD_SHARED, 16 + j, same_bank_line(base, set, j));
    wait_idle();
    for (int j = 0; j < 4; j++) socket_hold[16 + j] = 1'b1;
    for (int j = 0; j < 4; j++) send_last(RD_EXCL, 7, same_bank_line(base, set, j), owners[j]);
    wait_settled();

    // The model decides the victim at acceptance, so it is told now which way will be freed first
    model.complete(owners[freed_way].seq);
    send_last(RD_SHARED, SOCKET_C, same_bank_line(base, set, 4), m);
    cycles(150);
    expect_true(!m.response_seen && !m.mem_seen, "a miss into a set with four busy ways waits at issue");
    release_socket(16 + freed_way);
    wait_finished(m);
    expect_true(m.evicts && m.victim_way == freed_way, "the miss takes the way that was freed");
    expect_after(m.response_cycle, owners[freed_way].response_cycle, "the miss is served after the way is freed");
    for (int j = 0; j < 4; j++) release_socket(16 + j);
    wait_idle();
  endtask

  // An ack for an entry whose counter is zero while its completion waits for queue room
  task automatic ack_while_completion_waits(int set);
    bit [29:0] d = line_at(7800, set);
    dir_transaction t;
    send_wait(RD_SHARED, 5, d);
    socket_hold[5] = 1'b1;
    send_last(RD_EXCL, 6, d, t);
    wait_snoops(t);
    ready_force_low[0] = 1'b1;
    for (int i = 0; i < 8; i++) send(RD_SHARED, 8 + i, line_at(7900 + i, set + 1 + i));
    cycles(80);
    release_socket(5);
    for (int waited = 0; !t.acks_done() && waited < 1000; waited++) @(posedge clk);
    cycles(10);
    expect_true(!t.response_seen, "completion left while rsp_ready was low");
    ack_raw(1, t.entry, 5, d[13:0]);
    cycles(20);
    check_register(REG_PROTO_COUNT);
    check_register(REG_PROTO_LOG);
    ready_force_low[0] = 1'b0;
    wait_idle();
    write_register(REG_PROTO_LOG, 0);
    write_register(REG_PROTO_COUNT, 0);
  endtask

  task automatic test_protocol();
    use_sockets(0, 31);
    ack_latency_min = 8;
    ack_latency_max = 8;
    ack_channel_mode = 1;
    grant_overtaken_by_back_invalidation(8'h31);
    upgrade_overtaken_by_down(8'h32);
    upgrade_loses_copy(8'h33);
    writeback_crosses_down(8'h34);
    victim_line_requested(8'h35);
    busy_way_behind_hit(8'h36, 1'b0);
    busy_way_behind_hit(8'h37, 1'b1);
    all_ways_busy(8'h38);
    ack_while_completion_waits(8'h40);
    drain_and_check_registers();
  endtask


  // UPGRADE AGAINST A LATER RDEXCL, IN BOTH ORDERS
  // Socket 3 shares the line alone and asks to upgrade, socket 4 asks for ownership. Socket 3 answers the
  // SnpInv at once in both orders.
  task automatic upgrade_served_first(bit [29:0] line);
    dir_transaction up;
    dir_transaction excl;
    dir_transaction reader;
    send_wait(RD_SHARED, 3, line);
    ready_force_low[0] = 1'b1;
    send_last(UPGRADE, 3, line, up);
    cycles(30);
    expect_true(rsp_waiting_for(up) && up.response[3:0] == GNT_UPGRADE && !up.has_mem,
                "GntUpgrade to socket 3 waits in the response queue");
    send_last(RD_EXCL, 4, line, excl);
    wait_snoops(excl);
    expect_true(excl.snoop_targets == (32'b1 << 3) && excl.snoops[0][1:0] == SNP_INV,
                "socket 4's RdExcl snoops socket 3 as the owner with SnpInv");
    expect_true(!up.response_seen, "the SnpInv reaches socket 3 before its GntUpgrade");
    for (int waited = 0; !excl.acks_done() && waited < 200; waited++) @(posedge clk);
    expect_true(excl.acks_done() && !up.response_seen, "socket 3 answers the SnpInv while its GntUpgrade is still queued");

    ready_force_low[0] = 1'b0;
    wait_finished(excl);
    wait_finished(up);
    expect_after(excl.response_cycle, up.response_cycle, "socket 4's GntExcl follows socket 3's GntUpgrade");
    expect_after(excl.response_cycle, excl.last_ack_cycle, "socket 4's GntExcl follows socket 3's acknowledgment");
    expect_after(excl.mem_cycle, excl.last_ack_cycle, "socket 4's Read follows socket 3's acknowledgment");
    expect_equal(excl.response[3:0], GNT_EXCL, "socket 4's response opcode");
    expect_equal(held_state(3, line), 0, "the late GntUpgrade leaves socket 3 without a copy");
    expect_equal(held_state(4, line), 2, "socket 4 owns the line");

    // The directory must list socket 4 alone as the owner
    send_last(RD_SHARED, 5, line, reader);
    wait_finished(reader);
    expect_true(reader.snoop_targets == (32'b1 << 4) && reader.snoops[0][1:0] == SNP_DOWN,
                "RdShared from socket 5 sends SnpDown to socket 4 and no snoop to socket 3");
    expect_after(reader.response_cycle, reader.last_ack_cycle, "socket 5's GntShared follows socket 4's acknowledgment");
    wait_idle();
  endtask

  task automatic excl_served_first(bit [29:0] line);
    dir_transaction up;
    dir_transaction excl;
    send_wait(RD_SHARED, 3, line);
    send_pair(RD_EXCL, 4, line, UPGRADE, 3, line, excl, up);
    wait_snoops(excl);
    expect_true(excl.snoop_targets == (32'b1 << 3) && excl.snoops[0][1:0] == SNP_INV,
                "socket 4's RdExcl snoops socket 3 as a sharer with SnpInv");
    expect_after(excl.snoop_cycle, up.accept_cycle, "the SnpInv reaches socket 3 while its Upgrade is outstanding");
    wait_finished(excl);
    wait_finished(up);
    wait_idle();
    expect_equal(up.response[3:0], GNT_EXCL, "socket 3's Upgrade, no longer listed, is answered with GntExcl");
    expect_true(up.has_mem && up.mem_command[1:0] == MEM_READ && up.mem_seen, "socket 3's Upgrade sends a Read");
    expect_after(up.response_cycle, excl.last_ack_cycle, "socket 3's GntExcl follows its own acknowledgment");
    expect_equal(held_state(3, line), 2, "socket 3 owns the line");
    expect_equal(held_state(4, line), 0, "socket 4 gave the line up");
  endtask

  task automatic test_snoop_order();
    use_sockets(0, 31);
    ack_latency_min = 1;
    ack_latency_max = 1;
    upgrade_served_first(line_at(7950, 8'h51));
    excl_served_first(line_at(7951, 8'h52));
    drain_and_check_registers();
  endtask

  // INVALIDATION QUEUE FULL
  // snp0 is held low while more invalidations for sockets 0 and 2 wait than the queue has slots, so that
  // every slot holds the same targets when the channel starts again.
  task automatic test_snoop_queue();
    int invalidations = count_snoop_kind[SNP_INV];
    use_sockets(0, 7);
    for (int i = 0; i < 12; i++) begin
      send(RD_SHARED, 0, line_at(6100 + i, 8'h40 + i));
      send(RD_SHARED, 2, line_at(6100 + i, 8'h40 + i));
    end
    wait_idle();

    ready_force_low[2] = 1'b1;
    for (int i = 0; i < 12; i++) send(RD_EXCL, 5, line_at(6100 + i, 8'h40 + i));
    cycles(400);
    expect_true(snp0_valid && req_queue.size() > 0, "snp0 held until the request port stalls");
    ready_force_low[2] = 1'b0;
    drain_and_check_registers();
    expect_equal(count_snoop_kind[SNP_INV] - invalidations, 24, "SnpInv sent after snp0 was held");
  endtask

  // STALE ACKNOWLEDGMENTS AFTER A CORE RESET
  // A RdExcl waits for two held acks when the core reset falls in the middle of other traffic. The acks
  // arrive after the initialization while CONTROL.hold is still 1, with requests waiting at the input.
  task automatic test_core_reset_acks();
    bit [29:0] line = line_at(5700, 8'h21);
    bit [31:0] data;
    bit [1:0] status;
    ack_plan_t stale[$];
    int responses_before;
    dir_transaction t;
    use_sockets(0, 31);
    ack_latency_min = 6;
    ack_latency_max = 6;
    send_wait(RD_SHARED, 2, line);
    send_wait(RD_SHARED, 5, line);
    socket_hold[2] = 1'b1;
    socket_hold[5] = 1'b1;
    send_last(RD_EXCL, 6, line, t);
    wait_snoops(t);
    for (int waited = 0; held_acks.size() < 2 && waited < 200; waited++) @(posedge clk);
    expect_equal(held_acks.size(), 2, "acknowledgments held before the core reset");
    stale = held_acks;

    for (int i = 0; i < 40; i++) send(RD_SHARED, 8 + i % 8, line_at(5710 + i, 8'h60 + i));
    cycles(12);
    @(negedge clk);
    core_reset_fall();
    cycles(20);
    responses_before = responses_seen;
    core_reset_rise(1'b0, 0.4, 1'b0);
    expect_true(req_valid, "requests are offered while CONTROL.hold is 1");

    // Both on ack0, so that the log sees them in a known order
    foreach (stale[i]) begin
      ack_t a = stale[i].data;
      ack_raw(0, a.entry, a.socket, a.line);
    end
    for (int waited = 0; (ack_plan.size() != 0 || ack0_valid) && waited < 200; waited++) @(posedge clk);
    expect_true(ack_plan.size() == 0 && !ack0_valid, "the old acknowledgments are taken while CONTROL.hold is 1");
    cycles(10);
    expect_equal(model.proto_count, 2, "old acknowledgments counted as protocol errors by the reference model");
    check_register(REG_CONTROL);
    check_register(REG_PROTO_COUNT);
    check_register(REG_PROTO_LOG);
    ring_access(RING_READ, REG_STATUS, 0, data, status);
    expect_equal(data[6:0], 7'h01, "STATUS under CONTROL.hold: initialized, no TSB entry in use");
    expect_equal(responses_seen - responses_before, 0, "responses after the core reset while CONTROL.hold is 1");

    release_hold();
    wait_idle();
    expect_true(responses_seen > responses_before, "requests waiting under CONTROL.hold are served once it is cleared");
    send_wait(RD_SHARED, 2, line);
    send_last(RD_EXCL, 6, line, t);
    wait_finished(t);
    expect_true(t.snoop_targets == (32'b1 << 2) && t.response[3:0] == GNT_EXCL,
                "RdExcl after the reset snoops socket 2 alone");
    expect_after(t.response_cycle, t.last_ack_cycle, "GntExcl after the reset follows its acknowledgment");
    drain_and_check_registers();
  endtask

  // A miss to another bank and a miss that evicts the line victim issue back to back, and a copy of the
  // back-invalidation's acknowledgment for the given entry is sent delay cycles later (none for a negative delay).
  task automatic evict_with_stray_ack(bit [29:0] other, bit [29:0] evicting, bit [29:0] victim, int entry, int delay,
                                      output dir_transaction miss);
    dir_transaction first;
    longint target;
    @(posedge clk);
    target = accepted + 2;
    send(RD_SHARED, 4, other);
    send(RD_SHARED, 4, evicting);
    if (delay >= 0) begin
      ack_raw(0, entry, 2, victim[13:0]);
      ack_plan[ack_plan.size() - 1].due = cycle + delay;
    end
    wait_accepted(target);
    first = outstanding[outstanding.size() - 2];
    miss = outstanding[outstanding.size() - 1];
    expect_equal(miss.accept_cycle - first.accept_cycle, 1, "cycles between the two misses");
    expect_true(miss.evicts && miss.victim_line == victim && miss.snoop_targets == (32'b1 << 2),
                "the second miss evicts a line shared by socket 2 alone");
  endtask

  // Exactly one of the real acknowledgment and its copy is counted, and the other is logged.
  task automatic check_stray_ack_outcome(int delay);
    expect_equal(model.proto_count, delay >= 0 ? 1 : 0, "acknowledgments logged by the reference model");
    check_register(REG_PROTO_COUNT);
    check_register(REG_PROTO_LOG);
    check_register(REG_STATUS);
  endtask

  // EARLY ACKNOWLEDGMENT FOR AN EVICTION
  // After a core reset a set is filled one line at a time, and a miss to another bank and a miss that evicts
  // then issue back to back, so that the eviction gets a TSB entry that no request has used since the reset.
  // A copy of the back-invalidation's acknowledgment is sent delay cycles after the pair is queued, ahead of
  // the real one. Whenever the copy arrives, exactly one of the two must be counted and the other logged.
  task automatic early_victim_ack_trial(int delay, inout int entry);
    int set = 8'h2B;
    bit [29:0] lines[5];
    bit [29:0] victim;
    int bank;
    dir_transaction miss;
    for (int j = 0; j < 5; j++) lines[j] = same_bank_line(6400, set, j);
    bank = bank_of(lines[0], banks);
    core_reset_quiet();
    for (int j = 0; j < 4; j++) send_wait(RD_SHARED, 2, lines[j]);
    victim = {model.line_tag[bank][set][model.victim_pointer[bank]], 8'(set)};

    evict_with_stray_ack(line_elsewhere(6500, set, bank), lines[4], victim, entry, delay, miss);
    wait_idle();

    if (delay < 0) entry = miss.entry;
    else expect_equal(miss.entry, entry, "TSB entry of the eviction");
    $display("early_victim_ack delay %0d: eviction entry %0d, copy taken %0d cycles after the miss", delay, miss.entry,
             first_ack_accept_cycle - miss.accept_cycle);
    check_stray_ack_outcome(delay);
  endtask

  task automatic test_early_victim_ack();
    int entry = 0;
    use_sockets(0, 7);
    ack_latency_min = 40;
    ack_latency_max = 40;
    early_victim_ack_trial(-1, entry);
    for (int delay = 0; delay < 24; delay++) early_victim_ack_trial(delay, entry);
    fresh_victim_entries(1'b0);
    fresh_victim_entries(1'b1);
    drain_and_check_registers();
  endtask

  // EVICTION INTO EVERY FRESH ENTRY
  // As in stale_count_victim, RdExcl holders below the target and the back-to-back pair put the eviction into an
  // entry that has not been the lowest free entry since the reset, here for every target from 3 to 31. The copy of
  // the acknowledgment is sent 9 cycles after the pair is queued, the delay at which early_victim_ack lands it
  // between the eviction's directory write and the load of its count.
  // With held_counts, each target's core reset falls while entries 0 to 29 each hold a RdExcl waiting for one held
  // acknowledgment, so that each of those counts is 1 when the logic enters reset. Issue stops with fewer than 2
  // entries free and unreserved, so 30 is the most that can wait, and the targets run from 3 to 29. A count that the
  // reset leaves standing is then still there when the eviction takes its entry.
  task automatic fresh_victim_entries(bit held_counts);
    int delay = 9;
    int set = 8'h2B;
    int last = held_counts ? 29 : 31;
    for (int target = 3; target <= last; target++) begin
      int below = target - 3;
      bit [29:0] lines[5];
      bit [29:0] victim;
      int bank;
      dir_transaction waiting;
      dir_transaction miss;
      for (int j = 0; j < 5; j++) lines[j] = same_bank_line(6400, set, j);
      bank = bank_of(lines[0], banks);
      if (held_counts) hold_every_count();
      core_reset_quiet();
      for (int j = 0; j < 4; j++) send_wait(RD_SHARED, 2, lines[j]);
      for (int j = 0; j < below; j++) send_wait(RD_SHARED, 5, line_at(8100 + j, 8'h80 + j));
      victim = {model.line_tag[bank][set][model.victim_pointer[bank]], 8'(set)};
      socket_hold[5] = 1'b1;
      for (int j = 0; j < below; j++) begin
        send_last(RD_EXCL, 6, line_at(8100 + j, 8'h80 + j), waiting);
        wait_snoops(waiting);
        expect_equal(waiting.entry, j, "TSB entry of a RdExcl waiting below the target");
      end
      evict_with_stray_ack(line_elsewhere(6500, set, bank), lines[4], victim, target, delay, miss);
      wait_snoops(miss);
      expect_equal(miss.entry, target, "TSB entry of the eviction");
      wait_finished(miss);
      release_socket(5);
      wait_idle();
      $display("fresh victim entry %0d%s: copy taken %0d cycles after the miss", target,
               held_counts ? " after a reset with counts held" : "", first_ack_accept_cycle - miss.accept_cycle);
      check_stray_ack_outcome(delay);
    end
  endtask

  // Entries 0 to 29 each take a RdExcl that snoops socket 5 alone, whose acknowledgment is held, so that each
  // entry's count stands at 1. The core reset that follows drops them.
  task automatic hold_every_count();
    dir_transaction waiting;
    for (int j = 0; j < 30; j++) send_wait(RD_SHARED, 5, line_at(8300 + j, 8'hC0 + j));
    socket_hold[5] = 1'b1;
    for (int j = 0; j < 30; j++) begin
      send_last(RD_EXCL, 6, line_at(8300 + j, 8'hC0 + j), waiting);
      wait_snoops(waiting);
      expect_equal(waiting.entry, j, "TSB entry of a RdExcl waiting for a held acknowledgment");
    end
  endtask

  // EARLY ACKNOWLEDGMENT AFTER A CORE RESET WITH COUNTS IN FLIGHT
  // A stream of RdExcl, each snooping one sharer whose acknowledgment is held, is offered one a cycle. The core
  // reset falls once the stream's first snoop has left, and the stream stays offered until req_ready falls, so an
  // acknowledgment count is on its way to the TSB when the logic enters reset. The pin stays low for the given
  // number of periods with the ring handshake at rest. After the reset the entries below the target are taken one
  // at a time by RdExcl waiting for held acks, and the back-to-back pair of early_victim_ack then puts its eviction
  // into the target entry, which has not been the lowest free entry since the reset. The copy of the
  // back-invalidation's acknowledgment is swept as there.
  task automatic stale_count_victim_trial(int target, int delay, int round, int periods);
    int stream = 24;
    int below = target - 3;
    int set = 8'h3C;
    bit [29:0] stream_base = line_at(7000 + 4 * round, 8'h50);
    bit [29:0] waiting_base = line_at(7001 + 4 * round, 8'h70);
    bit [29:0] lines[5];
    bit [29:0] victim;
    int bank;
    int snoops_before;
    int waited = 0;
    longint first_stream;
    int taken;
    int taken_in_reset = 0;
    int edges = 0;
    bit one_a_cycle = 1'b1;
    bit ring_quiet;
    realtime fall_time;
    realtime low_time;
    dir_transaction waiting;
    dir_transaction miss;

    // QUIET RING
    // The node lowers its request some ring cycles after the response has left, so the trial waits past that.
    ring_idle();
    repeat (8) @(posedge ring_clk);

    // RDEXCL STREAM
    for (int i = 0; i < stream; i++) send(RD_SHARED, 5, stream_base + 30'(i));
    wait_idle();
    socket_hold[5] = 1'b1;
    snoops_before = count_snoop_kind[SNP_INV];
    first_stream = accepted;
    for (int i = 0; i < stream; i++) send(RD_EXCL, 6, stream_base + 30'(i));
    do begin
      @(negedge clk);
      waited++;
    end while (count_snoop_kind[SNP_INV] == snoops_before && req_queue.size() > 0 && waited < 400);

    // STATE AT THE FALL
    taken = int'(accepted - first_stream);
    for (int i = 1; i < taken; i++)
      if (accept_cycles[first_stream + i] != accept_cycles[first_stream + i - 1] + 1) one_a_cycle = 1'b0;
    expect_true(count_snoop_kind[SNP_INV] > snoops_before, "the first snoop of the RdExcl stream leaves before rst_n falls");
    expect_true(taken > 0 && one_a_cycle && accept_cycles[first_stream + taken - 1] == cycle && req_valid === 1'b1 &&
                req_queue.size() > 0, "the RdExcl stream is taken one a cycle and still offered when rst_n falls");
    ring_quiet = !ring_random && ring_queue.size() == 0 && ring_expect.size() == 0 && ring_in_valid !== 1'b1;

    // CORE RESET
    // The stream is dropped once req_ready has fallen. A request still offered then is served after the reset.
    fall_time = $realtime;
    core_reset_fall();
    fork
      begin
        do begin
          @(negedge clk);
          edges++;
          taken_in_reset += req_fired_last_edge;
        end while (req_ready === 1'b1 && edges < 8);
        req_queue.delete();
      end
      begin
        #(fall_time + periods * period_ns - $realtime);
        low_time = $realtime - fall_time;
        ring_quiet &= ring_queue.size() == 0 && ring_expect.size() == 0 && ring_in_valid !== 1'b1;
        core_reset_release(1'b0, 1'b1);
      end
    join
    expect_true(taken_in_reset == edges && edges >= 3 && edges <= 4,
                "the RdExcl stream is taken at every edge until req_ready falls");
    expect_true(ring_quiet, "no register access in the ring handshake while rst_n is low");
    wait_idle();

    // ENTRIES BELOW THE TARGET
    for (int j = 0; j < 5; j++) lines[j] = same_bank_line(6800, set, j);
    bank = bank_of(lines[0], banks);
    for (int j = 0; j < 4; j++) send_wait(RD_SHARED, 2, lines[j]);
    for (int j = 0; j < below; j++) send_wait(RD_SHARED, 5, waiting_base + 30'(j));
    victim = {model.line_tag[bank][set][model.victim_pointer[bank]], 8'(set)};
    socket_hold[5] = 1'b1;
    for (int j = 0; j < below; j++) begin
      send_last(RD_EXCL, 6, waiting_base + 30'(j), waiting);
      wait_snoops(waiting);
      expect_equal(waiting.entry, j, "TSB entry of a RdExcl waiting below the target");
    end

    // EVICTION INTO THE TARGET
    evict_with_stray_ack(line_elsewhere(6900, set, bank), lines[4], victim, target, delay, miss);
    wait_snoops(miss);
    expect_equal(miss.entry, target, "TSB entry of the eviction");
    for (int j = 0; j < below; j++)
      expect_true(entry_active[j], "entries below the target still wait when the eviction's snoop leaves");
    wait_finished(miss);
    release_socket(5);
    wait_idle();

    $display("stale_count_victim entry %0d delay %0d: rst_n low %0.1f periods from %0d cycles after the stream began, %s",
             target, delay, low_time / period_ns, reset_fall_cycle - accept_cycles[first_stream],
             $sformatf("%0d taken before the fall and %0d after it; copy taken %0d cycles after the miss", taken,
                       taken_in_reset, delay < 0 ? -1 : first_ack_accept_cycle - miss.accept_cycle));
    check_stray_ack_outcome(delay);
  endtask

  // The sweep runs with the minimum pulse and again with a pulse of two periods, the shortest that resets the core
  // domain completely. Only the short pulse leaves a count in the protocol stage when the logic leaves reset.
  // +stale_periods, +stale_target and +stale_delay run one point, with the lines that it uses in the full run.
  task automatic test_stale_count_victim();
    int targets[3] = '{5, 9, 14};
    int pulses[2] = '{core_reset_periods, 2};
    int only_periods = -1;
    int only_target = -1;
    int only_delay = -2;
    int trials = 0;
    void'($value$plusargs("stale_periods=%d", only_periods));
    void'($value$plusargs("stale_target=%d", only_target));
    void'($value$plusargs("stale_delay=%d", only_delay));
    use_sockets(0, 7);
    ack_latency_min = 40;
    ack_latency_max = 40;
    foreach (pulses[p])
      foreach (targets[i])
        for (int delay = -1; delay < 24; delay++)
          if ((only_periods < 0 || only_periods == pulses[p]) && (only_target < 0 || only_target == targets[i]) &&
              (only_delay < -1 || only_delay == delay)) begin
            stale_count_victim_trial(targets[i], delay, 75 * p + 25 * i + delay + 1, pulses[p]);
            trials++;
          end
    expect_true(trials > 0, "a point of the stale_count_victim sweep was chosen");
    drain_and_check_registers();
  endtask

  // COMPLETION UNDER A STEADY REQUEST STREAM
  // One request a cycle to lines of their own, rsp_ready high three cycles in four, and one RdExcl that
  // snoops a single sharer in the middle of the stream
  task automatic test_completion_starve();
    bit [29:0] line = line_at(5850, 8'h0F);
    bit [29:0] base = 30'h0006_1000;
    bit [111:0] raw;
    int capacity;
    int stream = 700;
    int ahead = 100;
    longint first_seq;
    longint bound;
    dir_transaction t;
    use_sockets(0, 31);
    ack_latency_min = 2;
    ack_latency_max = 2;

    // requests the block takes while rsp_ready is low
    ready_force_low[0] = 1'b1;
    first_seq = accepted;
    for (int i = 0; i < 64; i++) send(RD_SHARED, 20, base + 30'(i));
    cycles(200);
    capacity = int'(accepted - first_seq);
    ready_force_low[0] = 1'b0;
    wait_idle();
    $display("requests taken with rsp_ready low: %0d", capacity);

    send_wait(RD_SHARED, 2, line);
    rsp_ready_pattern = 1'b1;
    first_seq = accepted;
    for (int i = 0; i < stream; i++) begin
      if (i == ahead) begin
        raw = make_request(RD_EXCL, 6, line);
        req_queue.push_back(raw);
      end
      send(RD_SHARED, 21 + i % 8, base + 30'(64 + i));
    end
    wait_accepted(first_seq + ahead + 1);
    t = by_tag[int'(raw[20:9])];
    wait_finished(t, 4 * stream);
    wait_idle();
    rsp_ready_pattern = 1'b0;

    // Bound, from the cycle in which the last acknowledgment is taken:
    // - the completion may wait 16 cycles for room, after which no request issues
    // - every request issued by then is ahead of it, and there are at most as many as the block takes
    //   with rsp_ready low (capacity, measured above)
    // - with rsp_ready high three cycles in four those responses leave within ceil(4 * capacity / 3) cycles
    // - 8 cycles cover the counting of the ack, the completion's own way to the port and the ready pattern
    bound = 16 + (4 * capacity + 2) / 3 + 8;
    checks++;
    if (t.response_cycle < 0 || t.response_cycle - t.last_ack_cycle > bound)
      fail($sformatf("completion starved: GntExcl of tag 0x%0h left %0d cycles after its last acknowledgment, bound %0d",
                     t.request.tag, t.response_cycle - t.last_ack_cycle, bound));
    checks++;
    if (t.mem_cycle < 0 || t.mem_cycle - t.last_ack_cycle > bound)
      fail($sformatf("completion starved: Read of tag 0x%0h left %0d cycles after its last acknowledgment, bound %0d",
                     t.request.tag, t.mem_cycle - t.last_ack_cycle, bound));
    expect_true(accepted_between(t.response_cycle, t.response_cycle + 100) > 50,
                "the request stream was still running when the completion left");
    $display("completion %0d cycles after its last acknowledgment, bound %0d (16 + %0d requests at 3 in 4 + 8)",
             t.response_cycle - t.last_ack_cycle, bound, capacity);
    drain_and_check_registers();
  endtask

  // READY TIMING AT SEVERAL PHASES OF EACH RESET PIN
  // A request and one stray ack on each channel are offered while the core is in reset. Both acks name
  // the same entry, socket and line, so that the log reads the same whichever is taken first.
  task automatic core_reset_at_phase(real fall_phase, real rise_phase, int index);
    wait_idle();
    @(posedge clk);
    #(period_ns * fall_phase);
    core_reset_fall(1'b1);
    expect_true(ready_at_fall[0] && ready_at_fall[1] && ready_at_fall[2], "core readies high before the core reset");
    cycles(6);
    send(RD_SHARED, 3 + index, line_at(5960 + index, 8'h74));
    ack_raw(0, 17, 9, 14'h0ABC);
    ack_raw(1, 17, 9, 14'h0ABC);
    cycles(10);
    core_reset_rise(1'b1, rise_phase);
    $display("core reset at %0.2f and %0.2f of the period: readies low from edge %0d, ack0_ready from edge %0d, %s %0d",
             fall_phase, rise_phase, ready_fall_edge, first_ack_ready_cycle - 1 - reset_release_cycle,
             "req_ready from edge", first_req_ready_cycle - 1 - reset_release_cycle);
    wait_idle();
    check_register(REG_PROTO_COUNT);
    check_register(REG_PROTO_LOG);
  endtask

  // With with_packet, a forwarded packet waits on ring_out when the pin falls, and is lost
  task automatic ring_reset_at_phase(real fall_ns, real rise_ns, bit with_packet);
    ring_packet_t p = '0;
    int id = ring_next_id++;
    string note = with_packet ? ", packet waiting" : "";
    bit [31:0] expected;
    bit [1:0] expected_status;
    ring_idle();
    if (with_packet) begin
      ready_force_low[4] = 1'b1;
      p.kind = RING_WRITE;
      p.hops = 4'd3;
      p.address = 8'h55;
      p.data = 32'h1234_5678;
      ring_queue.push_back(p);
      ring_queue_id.push_back(0);
      for (int waited = 0; !last_ring_stall && waited < 20; waited++) @(posedge ring_clk);
      expect_true(last_ring_stall, "a forwarded packet waits on ring_out");
    end
    @(posedge ring_clk);
    #(fall_ns);
    ring_reset_fall(1'b1);
    repeat (6) @(posedge ring_clk);
    ready_force_low[4] = 1'b0;
    p = '0;
    p.kind = RING_READ;
    p.address = REG_ID;
    ring_queue.push_back(p);
    ring_queue_id.push_back(id);
    repeat (3) @(posedge ring_clk);
    ring_reset_rise(rise_ns);
    for (int waited = 0; !ring_results.exists(id) && waited < 200; waited++) @(posedge ring_clk);
    $display("ring reset at %0.1f and %0.1f ns after the edge%s: low from edge %0d, ring_in_ready high from edge %0d",
             fall_ns, rise_ns, note, ring_fall_edge, first_ring_ready_cycle - 1 - ring_release_cycle);
    check_ring_rise();
    expect_equal(first_ring_accept_cycle, first_ring_ready_cycle, "ring cycle of the first packet after ring reset");
    expected = model.read_register(REG_ID, expected_status);
    checks++;
    if (!ring_results.exists(id)) fail("the read offered during ring reset was never answered");
    else begin
      ring_packet_t r = ring_results[id];
      ring_results.delete(id);
      expect_equal(r.status, expected_status, "status of the read offered during ring reset");
      expect_equal(r.data, expected, "data of the read offered during ring reset");
    end
  endtask

  task automatic test_reset_ready();
    real core_phases[5] = '{0.02, 0.31, 0.5, 0.74, 0.98};
    real ring_phases[5] = '{0.2, 2.6, 5.0, 7.7, 9.9};
    use_sockets(0, 31);
    check_ack_rise();
    foreach (core_phases[i]) core_reset_at_phase(core_phases[i], core_phases[(i + 2) % 5], i);
    foreach (ring_phases[i]) ring_reset_at_phase(ring_phases[i], ring_phases[(i + 3) % 5], i % 2 == 0);
    drain_and_check_registers();
  endtask

  // CORE RESET AGAINST THE REGISTER HANDSHAKE
  // The node takes a CONTROL access while CONTROL is 0, and rst_n falls at an offset from the taking ring edge
  // that is swept from before the take until after the answer, so that every phase of the handshake is hit.
  // A write of 0 must never clear the hold that the reset set, and a read answered with status 0 must return
  // the value from before the reset. The request leaves the node two ring periods after the take at the latest,
  // so a core that is in reset 6.7 ns after rst_n falls has seen it in reset when rst_n fell within 3 ns of
  // the take, and the answer must then have status 1.
  int handshake_answers[2][4] = '{default: '{default: 0}};   // by read or write and status
  int handshake_index = 0;
  int handshake_held = 0;
  realtime handshake_ns = 0;

  task automatic wait_until(realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic take_access(bit [1:0] kind, output int id, output realtime take_time);
    id = ring_post(kind, REG_CONTROL, 0);
    do @(negedge ring_clk); while (!(ring_in_valid && ring_in_ready && ring_current_id == id));
    take_time = $realtime + (picoseconds(ring_period_ns) - high_phase_ps(ring_period_ns)) / 1000.0;
  endtask

  // A request and a stray ack on each channel wait in core reset, to be taken in the first ready cycle
  task automatic offer_in_reset();
    send(RD_SHARED, 3 + handshake_index % 24, line_at(6200 + handshake_index, 8'(handshake_index)));
    ack_raw(0, 17, 9, 14'h0ABC);
    ack_raw(1, 17, 9, 14'h0ABC);
    handshake_index++;
  endtask

  task automatic check_answer(int id, bit write, real offset_ns, longint fall_cycle, string what, output bit [1:0] status);
    bit [31:0] data;
    bit answered_before = ring_results.exists(id) && node_answer_cycle < fall_cycle;
    ring_collect(id, write ? RING_WRITE : RING_READ, REG_CONTROL, data, status);
    checks++;
    if (status > 1) fail($sformatf("%s: CONTROL access answered with status %0d", what, status));
    if (answered_before) expect_equal(status, 0, $sformatf("%s: status of an access answered before rst_n fell", what));
    if (offset_ns <= 3.0)
      expect_equal(status, 1, $sformatf("%s: status of an access whose request the core saw in reset", what));
    if (!write && status == 0)
      expect_equal(data, 0, $sformatf("%s: data of a CONTROL read answered with status 0", what));
    handshake_answers[write][status]++;
  endtask

  // Answer time of a plain access, which bounds the sweep
  task automatic measure_handshake();
    int id;
    realtime take_time;
    bit [31:0] data;
    bit [1:0] status;
    ring_idle();
    take_access(RING_READ, id, take_time);
    ring_collect(id, RING_READ, REG_CONTROL, data, status);
    expect_equal(status, 0, "status of a CONTROL read outside reset");
    handshake_ns = (node_answer_cycle - node_taken_cycle) * period_ns + ring_period_ns;
    $display("register handshake: answer put out %0d core cycles after the node took the access", 
             node_answer_cycle - node_taken_cycle);
  endtask

  task automatic held_access_trial(bit write, int periods, real offset_ns);
    int id;
    realtime take_time;
    realtime fall_time;
    bit [1:0] status;
    string what = $sformatf("%0s, %0d periods, rst_n %0.2f ns after the take", write ? "write" : "read", periods,
                            offset_ns);
    wait_idle();
    ring_idle();
    take_access(write ? RING_WRITE : RING_READ, id, take_time);
    wait_until(take_time + offset_ns);
    fall_time = $realtime;
    core_reset_fall(1'b1);
    cycles(6);
    offer_in_reset();
    wait_until(fall_time + periods * period_ns);
    core_reset_release(1'b1, 1'b0);
    check_answer(id, write, offset_ns, reset_fall_cycle, what, status);
    if (last_rise_from_release > 5) handshake_held++;
    if (trace)
      $display("%s: status %0d, answer at edge %0d of the reset, readies up at edge %0d after rst_n rose", what,
               status, node_answer_cycle - reset_fall_cycle, last_rise_from_release);
    cycles(30);
    check_register(REG_CONTROL);
    release_hold();
  endtask

  task automatic test_core_reset_handshake();
    int pulses[4] = '{core_reset_periods, 24, 29, 38};
    use_sockets(0, 31);
    measure_handshake();
    foreach (pulses[p]) begin
      for (real offset = -3.0 + 0.45 * p; offset < handshake_ns + 12.0; offset += 1.9) begin
        held_access_trial(1'b1, pulses[p], offset);
        held_access_trial(1'b0, pulses[p], offset);
      end
    end
    foreach (handshake_answers[k]) begin
      $display("%0s answers: status 0 %0d, status 1 %0d", k ? "write" : "read", handshake_answers[k][0],
               handshake_answers[k][1]);
      expect_true(handshake_answers[k][0] > 0 && handshake_answers[k][1] > 0,
                  $sformatf("%0s answers with both status 0 and status 1 over the sweep", k ? "write" : "read"));
    end
    $display("trials whose core stayed in reset after rst_n: %0d", handshake_held);
    expect_true(handshake_held > 0, "a core reset extended by the node's request");
    drain_and_check_registers();
  endtask

  // RING CLOCK STOPPED IN CORE RESET
  // With the handshake at rest the reset, the rise of the readies and the initialization need no ring edge
  task automatic ring_clock_stopped_at_rest(int periods);
    realtime fall_time;
    longint edges;
    wait_idle();
    ring_idle();
    @(posedge ring_clk);
    #1.0;
    ring_clock_stop = 1'b1;
    edges = ring_cycle;
    @(negedge clk);
    fall_time = $realtime;
    core_reset_fall(1'b1);
    cycles(6);
    offer_in_reset();
    wait_until(fall_time + periods * period_ns);
    core_reset_release(1'b1, 1'b0);
    expect_equal(ring_cycle, edges, "ring edges while ring_clk was stopped");
    ring_clock_stop = 1'b0;
    cycles(30);
    check_register(REG_CONTROL);
    release_hold();
  endtask

  // rst_n falls just after the node took a CONTROL write of 0, and ring_clk stops low after the second ring edge,
  // by which the node has raised its request. Unless the node answered before that edge, the core must stay in
  // reset for as long as ring_clk is stopped, and leave it after ring_clk runs again.
  int ring_stop_held = 0;

  task automatic ring_clock_stopped_held(real offset_ns, int periods);
    int id;
    realtime take_time;
    realtime fall_time;
    longint edges;
    longint restart_cycle;
    bit answered;
    bit [1:0] status;
    ring_packet_t out;
    string what = $sformatf("ring_clk stopped, rst_n %0.2f ns after the take", offset_ns);
    wait_idle();
    ring_idle();
    take_access(RING_WRITE, id, take_time);
    wait_until(take_time + offset_ns);
    fall_time = $realtime;
    core_reset_fall(1'b1);
    #(take_time + 2 * ring_period_ns + 1.0 - $realtime);
    ring_clock_stop = 1'b1;
    edges = ring_cycle;
    out = ring_out_data;
    answered = ring_results.exists(id) || (ring_out_valid && out.kind == RING_RESPONSE);
    offer_in_reset();
    wait_until(fall_time + periods * period_ns);
    release_rst_n();
    cycles(200);
    if (!answered) begin
      ring_stop_held++;
      checks++;
      if (first_ack_ready_cycle >= 0 || first_ack1_ready_cycle >= 0 || req_ready !== 1'b0 || ack0_ready !== 1'b0 ||
          ack1_ready !== 1'b0)
        fail($sformatf("%s: the core left reset with the node's request held and ring_clk stopped", what));
    end
    expect_equal(ring_cycle, edges, "ring edges while ring_clk was stopped");
    restart_cycle = cycle;
    ring_clock_stop = 1'b0;
    core_reset_finish(1'b1, 1'b0);
    if (!answered) expect_true(first_ack_ready_cycle > restart_cycle, $sformatf("%s: readies rose after ring_clk ran", what));
    check_answer(id, 1'b1, offset_ns, reset_fall_cycle, what, status);
    $display("%s: %0s, status %0d, readies up at edge %0d after rst_n rose and %0d after ring_clk ran", what,
             answered ? "answered before the stop" : "request held", status, last_rise_from_release,
             first_ack_ready_cycle - 1 - restart_cycle);
    cycles(30);
    check_register(REG_CONTROL);
    release_hold();
  endtask

  task automatic test_core_reset_ring_clock();
    real offsets[6] = '{0.3, 1.5, 2.8, 5.5, 8.0, 11.5};
    use_sockets(0, 31);
    ring_clock_stopped_at_rest(core_reset_periods);
    ring_clock_stopped_at_rest(38);
    foreach (offsets[i]) ring_clock_stopped_held(offsets[i], i % 2 == 0 ? core_reset_periods : 38);
    expect_true(ring_stop_held > 0, "ring_clk stopped with the node's request held");
    drain_and_check_registers();
  endtask

  // RING RESET INSIDE A CORE RESET
  // A CONTROL write of 0 is taken just before rst_n falls. ring_rst_n falls and rises at the given times after
  // rst_n fell, and the ring reset loses the access unless the node answered it first.
  task automatic ring_reset_in_core_reset(int periods, real ring_fall_ns, real ring_rise_ns);
    int id;
    realtime take_time;
    realtime fall_time;
    string what = $sformatf("ring reset %0.1f to %0.1f ns into a core reset of %0d periods", ring_fall_ns, ring_rise_ns,
                            periods);
    wait_idle();
    ring_idle();
    take_access(RING_WRITE, id, take_time);
    #(take_time + 0.5 - $realtime);
    fall_time = $realtime;
    core_reset_fall(1'b1);
    fork
      begin
        #(ring_fall_ns);
        ring_reset_fall();
        #(ring_rise_ns - ring_fall_ns);
        ring_reset_release();
      end
      begin
        cycles(6);
        offer_in_reset();
      end
      begin
        #(periods * period_ns);
        release_rst_n();
      end
    join
    core_reset_finish(1'b1, 1'b0);
    for (int waited = 0; first_ring_ready_cycle < 0 && waited < 40; waited++) @(posedge ring_clk);
    checks++;
    if (first_ring_ready_cycle < 0) fail($sformatf("%s: ring_in_ready never rose", what));
    check_ring_rise();
    if (ring_results.exists(id)) begin
      ring_packet_t r = ring_results[id];
      ring_results.delete(id);
      expect_equal(r.status, 1, $sformatf("%s: status of a CONTROL write whose request the core saw in reset", what));
    end
    $display("%s: readies up at edge %0d after rst_n rose", what, last_rise_from_release);
    cycles(30);
    check_register(REG_CONTROL);
    release_hold();
  endtask

  task automatic test_core_reset_ring_reset();
    use_sockets(0, 31);
    ring_reset_in_core_reset(38, 2.0, 30.0);
    ring_reset_in_core_reset(29, 1.0, 26.0);
    ring_reset_in_core_reset(core_reset_periods, 2.0, 60.0);
    ring_reset_in_core_reset(core_reset_periods, 10.0, 35.0);
    ring_reset_in_core_reset(core_reset_periods, 19.0, 45.0);
    drain_and_check_registers();
  endtask

  // TWO CORE RESETS IN A ROW
  // The second rst_n falls a few edges after the first rose, some of them while the node's request still holds
  // the core in reset
  int second_in_extension = 0;

  task automatic core_reset_twice(real offset_ns, int gap);
    int id;
    realtime take_time;
    realtime fall_time;
    bit [1:0] status;
    longint first_fall_cycle;
    string what = $sformatf("two core resets %0d edges apart, rst_n %0.2f ns after the take", gap, offset_ns);
    wait_idle();
    ring_idle();
    take_access(RING_WRITE, id, take_time);
    wait_until(take_time + offset_ns);
    fall_time = $realtime;
    core_reset_fall(1'b1);
    first_fall_cycle = reset_fall_cycle;
    cycles(6);
    offer_in_reset();
    wait_until(fall_time + core_reset_periods * period_ns);
    release_rst_n();
    cycles(gap);
    #(period_ns * 0.3);
    if (gap >= 5 && ack0_ready === 1'b0) second_in_extension++;
    fall_time = $realtime;
    core_reset_fall(1'b1);
    cycles(6);
    if (!ack0_valid) ack_raw(0, 17, 9, 14'h0ABC);
    if (!ack1_valid) ack_raw(1, 17, 9, 14'h0ABC);
    wait_until(fall_time + core_reset_periods * period_ns);
    core_reset_release(1'b1, 1'b0);
    check_answer(id, 1'b1, offset_ns, first_fall_cycle, what, status);
    $display("%s: status %0d, readies up at edge %0d after the second release", what, status, last_rise_from_release);
    cycles(30);
    check_register(REG_CONTROL);
    release_hold();
  endtask

  task automatic test_core_reset_twice();
    int gaps[6] = '{1, 3, 6, 9, 14, 30};
    real offsets[3] = '{0.4, 2.5, 7.0};
    use_sockets(0, 31);
    foreach (offsets[j]) foreach (gaps[i]) core_reset_twice(offsets[j], gaps[i]);
    $display("second core reset inside the first one's extension: %0d times", second_in_extension);
    expect_true(second_in_extension > 0, "a second core reset while the node's request held the core in reset");
    drain_and_check_registers();
  endtask

  // MAIN
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "directed": test_directed();
      "ecc": test_ecc();
      "ecc_sweep": test_ecc_sweep();
      "inject_race": test_inject_race();
      "evict": test_evict();
      "core_reset": test_reset(1'b1);
      "ring_reset": test_reset(1'b0);
      "acks": test_acks();
      "backpressure": test_backpressure();
      "random": test_random();
      "protocol": test_protocol();
      "snoop_order": test_snoop_order();
      "core_reset_acks": test_core_reset_acks();
      "early_victim_ack": test_early_victim_ack();
      "stale_count_victim": test_stale_count_victim();
      "completion_starve": test_completion_starve();
      "reset_ready": test_reset_ready();
      "core_reset_min": test_core_reset_min();
      "ring_reset_min": test_ring_reset_min();
      "snoop_queue": test_snoop_queue();
      "core_reset_handshake": test_core_reset_handshake();
      "core_reset_ring_clock": test_core_reset_ring_clock();
      "core_reset_ring_reset": test_core_reset_ring_reset();
      "core_reset_twice": test_core_reset_twice();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A later test of a comma-separated list starts from a core reset with the bench at its defaults
  task automatic restart_core();
    random_traffic = 1'b0;
    ring_random = 1'b0;
    malformed_percent = 0;
    rsp_ready_pattern = 1'b0;
    ready_percent = '{100, 100, 100, 100, 100};
    ready_force_low = '{5{1'b0}};
    ack_latency_min = 4;
    ack_latency_max = 4;
    ack_channel_mode = 0;
    wait_idle();
    ring_idle();
    core_reset_quiet();
  endtask

  initial begin
    string tests[$];
    int start = 0;
    power_on();
    learn_banks();
    wait_ready();
    cycles(1);
    checks++;
    if (first_req_ready_cycle - reset_release_cycle < 256)
      fail($sformatf("req_ready rose %0d cycles after power-on reset", first_req_ready_cycle - reset_release_cycle));
    reset_checks_on = 1'b1;
    release_hold();
    $display("TEST %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    void'($urandom(seed));
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (tests[i]) begin
      if (i > 0) restart_core();
      run_test(tests[i]);
    end
    finish_run();
  end

endmodule
