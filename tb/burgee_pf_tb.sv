// ============================================================================
// burgee_pf_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

`include "burgee_pf_model.svh"

typedef struct {
  bit [95:0] data;
  int        gap;
  longint    offer_after;
  int        id;
  longint    accept_edge;
} burgee_pf_packet;

typedef struct {
  bit [5:0]  core;
  bit [15:0] pc;
} burgee_pf_key;

typedef struct {
  bit [5:0]  core;
  bit [41:0] line;
  longint    load_edge;
} burgee_pf_candidate;

module burgee_pf_tb;

  // ==========================================================================
  // Design
  // ==========================================================================

  // clk is two-state, so that its start at 0 is no falling edge in any
  // simulator
  bit         clk;
  reg         rst_n;
  reg         obs_valid;
  wire        obs_ready;
  reg  [95:0] obs_data;
  wire        stat_valid;
  reg         stat_ready;
  wire [63:0] stat_data;
  wire [1:0]  cand_valid;
  reg  [1:0]  cand_ready;
  wire [95:0] cand_data;
  reg         scan_en;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  burgee_pf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .obs_valid  (obs_valid),
    .obs_ready  (obs_ready),
    .obs_data   (obs_data),
    .stat_valid (stat_valid),
    .stat_ready (stat_ready),
    .stat_data  (stat_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings and bench state
  // ==========================================================================

  real             period_ns;
  string           test_name;
  int              seed;
  longint          watchdog_edges;
  int              errors;
  bit              trace;
  bit              finishing;

  burgee_pf_model  model;
  burgee_pf_random random;
  burgee_pf_random ready_random;

  // port history
  longint          edge_count;
  longint          release_edge;
  bit              in_reset;
  bit              model_was_exact;
  bit              reset_seen;
  int              first_reset_edges;
  longint          last_activity_edge;
  longint          last_feedback_edge;

  // packet source
  burgee_pf_packet tx_queue[$];
  burgee_pf_packet offered;
  bit              offered_taken;
  int              next_id;
  longint          accept_edge_of[int];

  // ready policies, percent of cycles high
  int              stat_ready_percent;
  int              cand_ready_percent[2];

  // ingress queue and status register as the interface defines them
  burgee_pf_packet ingress[$];
  bit              obs_ready_expect;
  bit              stat_expect_valid;
  bit [63:0]       stat_expect_data;
  int              stat_expect_rule;
  int              stat_expect_id;
  bit [7:0]        stat_expect_address;
  bit [63:0]       read_value[int];
  int              reset_count;

  localparam int RULE_EXACT   = 0;
  localparam int RULE_AT_MOST = 1;
  localparam int RULE_LOW     = 2;
  localparam int RULE_LANES   = 3;

  // candidate slots
  bit [1:0]        last_cand_valid;
  bit [1:0]        last_cand_ready;
  bit [95:0]       last_cand_data;
  longint          transfer_edges[$];

  // expected chains and candidates without one
  burgee_pf_chain     chains[$];
  burgee_pf_chain     packet_checks[int];
  burgee_pf_candidate loose[$];

  // counts of checks made, for the closing note
  int              checked_exact_reads;
  int              checked_bounded_reads;
  int              checked_chain_candidates;
  int              checked_timed_candidates;
  int              checked_loose_candidates;

  // stimulus allocation
  bit              key_index_used[512];
  int              next_offset;
  bit [6:0]        next_sampled;
  bit [20:0]       region_upper;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function void fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
  endfunction

  function void note(string message);
    $display("NOTE %s", message);
  endfunction

  task automatic finish_run();
    finishing = 1;
    $display("NOTE checked: %0d exact reads, %0d bounded reads, %0d candidates in chain order (%0d timed), %0d against the metadata",
             checked_exact_reads, checked_bounded_reads, checked_chain_candidates, checked_timed_candidates,
             checked_loose_candidates);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Packet source and ready policies
  // ==========================================================================

  // Inputs change just after the falling edge, half a cycle from every
  // sample. The small delay puts the source behind test code woken by the
  // same edge, so that a packet posted there is offered in the same cycle in
  // every simulator.
  always @(negedge clk) begin
    #(period_ns * 0.05);
    if (obs_valid && offered_taken) begin
      obs_valid     = 0;
      offered_taken = 0;
    end
    if (!obs_valid && tx_queue.size() > 0) begin
      if (tx_queue[0].gap > 0) begin
        tx_queue[0].gap = tx_queue[0].gap - 1;
      end else if (tx_queue[0].offer_after <= edge_count) begin
        offered   = tx_queue.pop_front();
        obs_valid = 1;
        obs_data  = offered.data;
      end
    end
    stat_ready    = ready_random.chance(stat_ready_percent);
    cand_ready[0] = ready_random.chance(cand_ready_percent[0]);
    cand_ready[1] = ready_random.chance(cand_ready_percent[1]);
  end

  // Every output comes from a register, so none may follow the inputs, which
  // move between these two samples.
  always @(negedge clk) begin
    logic        early_obs_ready;
    logic        early_stat_valid;
    logic [63:0] early_stat_data;
    logic [1:0]  early_cand_valid;
    logic [95:0] early_cand_data;
    int          resets;
    #(period_ns * 0.01);
    early_obs_ready  = obs_ready;
    early_stat_valid = stat_valid;
    early_stat_data  = stat_data;
    early_cand_valid = cand_valid;
    early_cand_data  = cand_data;
    resets           = reset_count;
    #(period_ns * 0.4);
    if (reset_seen && rst_n && resets == reset_count && !finishing
        && (obs_ready !== early_obs_ready || stat_valid !== early_stat_valid || stat_data !== early_stat_data
            || cand_valid !== early_cand_valid || cand_data !== early_cand_data))
      fail($sformatf({"an output changed between clock edges after the inputs moved: obs_ready %b to %b, ",
                      "stat_valid %b to %b, cand_valid %b to %b, stat_data %h to %h, cand_data %h to %h"},
                     early_obs_ready, obs_ready, early_stat_valid, stat_valid, early_cand_valid, cand_valid,
                     early_stat_data, stat_data, early_cand_data, cand_data));
  end

  // ==========================================================================
  // Reset assertion
  // ==========================================================================

  always @(negedge rst_n) begin
    bit judged;
    judged            = reset_seen;
    in_reset          = 1;
    reset_count++;
    ingress.delete();
    stat_expect_valid = 0;
    obs_ready_expect  = 0;
    last_cand_valid   = 0;
    last_cand_ready   = 0;
    model.reset();
    chains.delete();
    loose.delete();
    packet_checks.delete();
    foreach (key_index_used[i])
      key_index_used[i] = 0;
    last_activity_edge  = edge_count - 1000;
    last_feedback_edge  = edge_count - 1000;

    // The handshake outputs clear at once, without a clock edge. The first
    // reset is judged only from its second rising edge on, because a
    // two-state start may hold the synchronizer low already, and then no
    // clearing event reaches the registers before a clock edge.
    #0.001;
    if (judged && (obs_ready !== 1'b0 || stat_valid !== 1'b0 || cand_valid !== 2'b00))
      fail($sformatf("handshake outputs not cleared by rst_n: obs_ready %b stat_valid %b cand_valid %b",
                     obs_ready, stat_valid, cand_valid));
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Samples are taken on the rising edge before it acts. A transfer happens
  // at this edge, and the outputs show the state after the previous one.
  always @(posedge clk) begin
    bit        sample_reset_n;
    bit        sample_obs_valid;
    bit        sample_obs_ready;
    bit        sample_stat_valid;
    bit        sample_stat_ready;
    bit [63:0] sample_stat_data;
    bit [1:0]  sample_cand_valid;
    bit [1:0]  sample_cand_ready;
    bit [95:0] sample_cand_data;
    bit [1:0]  loaded;
    int        load_class[2];
    int        load_lane[2];
    bit        popped_read;
    burgee_pf_packet head;

    edge_count++;
    if (model_was_exact && !model.exact)
      note($sformatf("edge %0d: the model stops exact prediction: %s", edge_count, model.loose_reason));
    model_was_exact = model.exact;

    // unknown values, from the first reset on
    if (reset_seen && !finishing) begin
      if ($isunknown(obs_ready) || $isunknown(stat_valid) || $isunknown(cand_valid))
        fail($sformatf("unknown control output: obs_ready %b stat_valid %b cand_valid %b",
                       obs_ready, stat_valid, cand_valid));
      if (stat_valid === 1'b1 && $isunknown(stat_data))
        fail($sformatf("unknown stat_data while stat_valid: %h", stat_data));
      if (cand_valid[0] === 1'b1 && $isunknown(cand_data[47:0]))
        fail($sformatf("unknown slot 0 candidate while valid: %h", cand_data[47:0]));
      if (cand_valid[1] === 1'b1 && $isunknown(cand_data[95:48]))
        fail($sformatf("unknown slot 1 candidate while valid: %h", cand_data[95:48]));
    end

    sample_reset_n    = rst_n;
    sample_obs_valid  = obs_valid;
    sample_obs_ready  = obs_ready;
    sample_stat_valid = stat_valid;
    sample_stat_ready = stat_ready;
    sample_stat_data  = stat_data;
    sample_cand_valid = cand_valid;
    sample_cand_ready = cand_ready;
    sample_cand_data  = cand_data;

    if (!sample_reset_n && !reset_seen) begin
      first_reset_edges++;
      if (first_reset_edges >= 2)
        reset_seen = 1;
    end
    if (!reset_seen || finishing) begin
      // nothing is judged before the first reset has acted
    end else if (!sample_reset_n) begin
      if (sample_obs_ready || sample_stat_valid || sample_cand_valid != 0)
        fail("handshake output high in reset");
      in_reset = 1;
    end else begin
      if (in_reset) begin
        in_reset     = 0;
        release_edge = edge_count;
      end

      // ----------------------------------------------------------------------
      // State after the previous edge
      // ----------------------------------------------------------------------
      if (sample_obs_ready != obs_ready_expect)
        fail($sformatf("obs_ready %b, expected %b (ingress holds %0d, edge %0d after release)",
                       sample_obs_ready, obs_ready_expect, ingress.size(), edge_count - release_edge));
      if (sample_stat_valid != stat_expect_valid)
        fail($sformatf("stat_valid %b, expected %b", sample_stat_valid, stat_expect_valid));
      else if (sample_stat_valid)
        check_status(sample_stat_data);

      for (int slot = 0; slot < 2; slot++) begin
        if (last_cand_valid[slot] && !last_cand_ready[slot]) begin
          if (!sample_cand_valid[slot])
            fail($sformatf("slot %0d withdrew its candidate before the transfer", slot));
          else if (sample_cand_data[48 * slot +: 48] != last_cand_data[48 * slot +: 48])
            fail($sformatf("slot %0d changed its candidate before the transfer", slot));
        end
        loaded[slot] = sample_cand_valid[slot] && (!last_cand_valid[slot] || last_cand_ready[slot]);
      end
      load_class[0] = -1;
      load_class[1] = -1;
      load_lane[0]  = -1;
      load_lane[1]  = -1;
      for (int slot = 0; slot < 2; slot++)
        if (loaded[slot])
          match_candidate(sample_cand_data[48 * slot + 42 +: 6], sample_cand_data[48 * slot +: 42],
                          edge_count - 1, load_class[slot], load_lane[slot]);
      if (loaded == 2'b11 && load_lane[0] >= 0 && load_lane[0] == load_lane[1])
        fail($sformatf("both slots loaded from lane %0d at one edge", load_lane[0]));
      if (loaded != 0) begin
        model.slots_loaded(edge_count - 1, loaded, sample_cand_data[41:0], sample_cand_data[89:48],
                           load_class[0], load_class[1]);
        last_activity_edge = edge_count;
      end

      // ----------------------------------------------------------------------
      // Transfers at this edge
      // ----------------------------------------------------------------------
      if (sample_stat_valid && sample_stat_ready) begin
        read_value[stat_expect_id] = sample_stat_data;
        if (stat_expect_rule == RULE_LANES && model.lanes == 0)
          model.lanes = int'(sample_stat_data[3:0]);
      end
      for (int slot = 0; slot < 2; slot++)
        if (sample_cand_valid[slot] && sample_cand_ready[slot]) begin
          transfer_edges.push_back(edge_count);
          model.add(COUNT_CANDIDATES, 1);
          last_activity_edge = edge_count;
        end

      // ingress pop, held for a read while the status register is full
      popped_read = 0;
      if (ingress.size() > 0) begin
        head = ingress[0];
        if (head.data[95:93] != 3'd5 || !sample_stat_valid || sample_stat_ready) begin
          void'(ingress.pop_front());
          popped_read = head.data[95:93] == 3'd5;
          apply_packet(head, sample_cand_valid);
        end
      end
      if (!popped_read && sample_stat_valid && sample_stat_ready)
        stat_expect_valid = 0;

      // ingress push
      if (sample_obs_valid && sample_obs_ready) begin
        offered.accept_edge = edge_count;
        accept_edge_of[offered.id] = edge_count;
        if (trace)
          $display("TRACE edge %0d: packet %0d accepted, 0x%024h", edge_count, offered.id, offered.data);
        ingress.push_back(offered);
        offered_taken = 1;
      end

      obs_ready_expect = edge_count >= release_edge + 259 && ingress.size() <= 1;
    end

    last_cand_valid = sample_reset_n ? sample_cand_valid : 2'b00;
    last_cand_ready = sample_cand_ready;
    last_cand_data  = sample_cand_data;
  end

  // ==========================================================================
  // Packet effects, in the order in which packets leave the ingress queue
  // ==========================================================================

  function void apply_packet(burgee_pf_packet packet, bit [1:0] cand_valid_now);
    bit [2:0]       kind;
    bit [7:0]       address;
    bit [63:0]      value;
    bit             known;
    bit             quiet;
    burgee_pf_chain chain;
    burgee_pf_chain check;

    kind    = packet.data[95:93];
    address = packet.data[71:64];
    quiet   = edge_count - last_activity_edge >= 400 && cand_valid_now == 0;
    case (kind)
      3'd0, 3'd1, 3'd2: begin
        chain = model.observe(kind, packet.data[63:58], packet.data[57:42], packet.data[41:0],
                              packet.accept_edge, edge_count);
        if (packet_checks.exists(packet.id)) begin
          check = packet_checks[packet.id];
          if (check.given) begin
            check.core        = packet.data[63:58];
            check.accept_edge = packet.accept_edge;
            chain             = check;
          end else if (chain != null) begin
            chain.timed       = check.timed;
            chain.first_limit = check.first_limit;
            chain.step_limit  = check.step_limit;
            chain.minimum     = check.minimum;
            if (check.minimum > chain.lines.size())
              fail($sformatf("the model gives chain %0d only %0d candidates, fewer than the test's minimum %0d",
                             chain.id, chain.lines.size(), check.minimum));
            while (check.maximum >= 0 && chain.lines.size() > check.maximum)
              void'(chain.lines.pop_back());
          end
        end
        if (chain != null)
          chains.push_back(chain);
        if (trace && chain != null)
          $display("TRACE edge %0d: chain %0d core %0d lane %0d from 0x%011h, %0d candidates, %0d lookups, ends near %0d",
                   edge_count, chain.id, chain.core, chain.lane, packet.data[41:0], chain.lines.size(),
                   chain.lookups, chain.end_edge);
        last_activity_edge = edge_count;
        if (kind != 3'd0)
          last_feedback_edge = edge_count;
      end
      3'd4: begin
        model.write_register(address, packet.data[63:0], edge_count);
        last_activity_edge = edge_count;
      end
      3'd5: begin
        value = model.read_register(address, known);
        stat_expect_valid   = 1;
        stat_expect_id      = packet.id;
        stat_expect_address = address;
        stat_expect_data    = value;
        stat_expect_rule    = RULE_EXACT;
        if (int'(address) == ADDRESS_LANES && !known)
          stat_expect_rule = RULE_LANES;
        else if (model.is_counter(address))
          stat_expect_rule = known ? (quiet ? RULE_EXACT : RULE_AT_MOST) : RULE_LOW;
        else if (model.is_useful(address))
          stat_expect_rule = known && edge_count - last_feedback_edge >= 16 ? RULE_EXACT : RULE_LOW;
      end
      default: begin
        model.dropped_packet();
        last_activity_edge = edge_count;
      end
    endcase
  endfunction

  function void check_status(bit [63:0] data);
    string name;
    name = $sformatf("read of 0x%02h", stat_expect_address);
    if (stat_expect_rule == RULE_EXACT)
      checked_exact_reads++;
    else
      checked_bounded_reads++;
    case (stat_expect_rule)
      RULE_EXACT:
        if (data != stat_expect_data)
          fail($sformatf("%s returned 0x%0h, expected 0x%0h", name, data, stat_expect_data));
      RULE_AT_MOST:
        if (data[63:32] != 0 || data > stat_expect_data)
          fail($sformatf("%s returned 0x%0h, above the events so far (0x%0h)", name, data, stat_expect_data));
      RULE_LOW: begin
        if (model.is_counter(stat_expect_address) && data[63:32] != 0)
          fail($sformatf("%s returned 0x%0h, wider than 32 bits", name, data));
        if (model.is_useful(stat_expect_address) && data[63:4] != 0)
          fail($sformatf("%s returned 0x%0h, wider than 4 bits", name, data));
      end
      RULE_LANES:
        if (data < 2 || data > 8)
          fail($sformatf("%s returned %0d lanes, outside 2 to 8", name, data));
      default:
        fail("unknown status rule");
    endcase
  endfunction

  // ==========================================================================
  // Candidate scoreboard
  // ==========================================================================

  function void match_candidate(bit [5:0] core, bit [41:0] line, longint load_edge,
                                output int chain_class, output int chain_lane);
    burgee_pf_chain     chain;
    burgee_pf_candidate candidate;
    int                 k;
    chain_class = -1;
    chain_lane  = -1;
    model.candidate_seen(core, line);
    foreach (chains[i]) begin
      chain = chains[i];
      if (chain.complete() || chain.core != core || chain.lines[chain.taken] != line)
        continue;
      k = chain.taken;
      if (chain.timed && load_edge != chain.accept_edge + 11 + 9 * k)
        fail($sformatf("chain %0d candidate %0d offered from edge E+%0d, expected E+%0d",
                       chain.id, k + 1, load_edge - chain.accept_edge, 11 + 9 * k));
      if (chain.first_limit > 0 && k == 0 && load_edge - chain.accept_edge > chain.first_limit)
        fail($sformatf("chain %0d first candidate after %0d cycles, bound %0d",
                       chain.id, load_edge - chain.accept_edge, chain.first_limit));
      if (chain.step_limit > 0 && k > 0 && load_edge - chain.load_edges[k - 1] > chain.step_limit)
        fail($sformatf("chain %0d step %0d took %0d cycles, bound %0d",
                       chain.id, k + 1, load_edge - chain.load_edges[k - 1], chain.step_limit));
      chain.load_edges.push_back(load_edge);
      chain.taken++;
      checked_chain_candidates++;
      if (chain.timed)
        checked_timed_candidates++;
      if (trace)
        $display("TRACE edge %0d: chain %0d candidate %0d core %0d line 0x%011h", load_edge, chain.id, k + 1,
                 core, line);
      model.candidate_loaded(chain, load_edge);
      chain_class = chain.given ? -1 : int'(chain.pc_class);
      chain_lane  = chain.lane;
      return;
    end
    if (model.exact) begin
      fail($sformatf("unexpected candidate core %0d line 0x%011h", core, line));
      return;
    end
    if (trace)
      $display("TRACE edge %0d: candidate core %0d line 0x%011h without an expected chain", load_edge, core, line);
    candidate.core      = core;
    candidate.line      = line;
    candidate.load_edge = load_edge;
    loose.push_back(candidate);
  endfunction

  // Every expected chain must be complete, or at least as long as its
  // minimum, and every candidate without one must be a line that a chain of
  // its core could have predicted. Returns the count of indirect matches.
  function int finish_chains(string where);
    int     indirect;
    int     verdict;
    longint worst_first;
    longint worst_step;
    bit     bounded;
    indirect    = 0;
    worst_first = 0;
    worst_step  = 0;
    bounded     = 0;
    foreach (chains[i]) begin
      if (chains[i].first_limit > 0 && chains[i].load_edges.size() > 0) begin
        bounded = 1;
        if (chains[i].load_edges[0] - chains[i].accept_edge > worst_first)
          worst_first = chains[i].load_edges[0] - chains[i].accept_edge;
        for (int k = 1; k < chains[i].load_edges.size(); k++)
          if (chains[i].load_edges[k] - chains[i].load_edges[k - 1] > worst_step)
            worst_step = chains[i].load_edges[k] - chains[i].load_edges[k - 1];
      end
      if (chains[i].minimum < 0 && !chains[i].complete())
        fail($sformatf("%s: chain %0d (core %0d) gave %0d of %0d candidates, next 0x%011h",
                       where, chains[i].id, chains[i].core, chains[i].taken, chains[i].lines.size(),
                       chains[i].lines[chains[i].taken]));
      if (chains[i].minimum >= 0 && chains[i].taken < chains[i].minimum)
        fail($sformatf("%s: chain %0d gave %0d candidates, at least %0d expected",
                       where, chains[i].id, chains[i].taken, chains[i].minimum));
    end
    foreach (loose[i]) begin
      checked_loose_candidates++;
      verdict = model.plausible(loose[i].core, loose[i].line);
      if (verdict == 0)
        fail($sformatf("%s: candidate core %0d line 0x%011h at edge %0d could not have been predicted",
                       where, loose[i].core, loose[i].line, loose[i].load_edge));
      else if (verdict == 1)
        indirect++;
    end
    if (bounded)
      $display("MEASURE %s: first candidate at most E+%0d, step at most %0d cycles", where, worst_first, worst_step);
    chains.delete();
    loose.delete();
    return indirect;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function bit [95:0] observation(bit [2:0] kind, burgee_pf_key key, bit [41:0] line);
    bit [63:0] noise;
    noise = random.next();
    return {kind, noise[20:0], noise[28:21], key.core, key.pc, line};
  endfunction

  function bit [95:0] register_write(int address, bit [63:0] value);
    bit [63:0] noise;
    noise = random.next();
    return {3'd4, noise[20:0], 8'(address), value};
  endfunction

  function bit [95:0] register_read(int address);
    bit [63:0] noise;
    noise = random.next();
    return {3'd5, noise[20:0], 8'(address), random.next()};
  endfunction

  function int send(bit [95:0] data, int gap = 0);
    burgee_pf_packet packet;
    packet.data        = data;
    packet.gap         = gap;
    packet.offer_after = 0;
    packet.id          = next_id++;
    packet.accept_edge = -1;
    tx_queue.push_back(packet);
    return packet.id;
  endfunction

  function void post(bit [95:0] data, int gap = 0);
    void'(send(data, gap));
  endfunction

  // Offered after the given edge, so accepted at the next one while
  // obs_ready is high.
  function int send_at(bit [95:0] data, longint accept_edge);
    int id;
    id = send(data);
    tx_queue[tx_queue.size() - 1].offer_after = accept_edge - 1;
    return id;
  endfunction

  function int send_checked(bit [95:0] data, int gap, burgee_pf_chain check);
    int id;
    id = send(data, gap);
    packet_checks[id] = check;
    return id;
  endfunction

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (tx_queue.size() > 0 || obs_valid)
      @(negedge clk);
  endtask

  task automatic wait_accepted(int id);
    while (!accept_edge_of.exists(id))
      @(negedge clk);
  endtask

  // Waits until nothing has moved on the ports for the given number of
  // cycles, with every candidate taken.
  task automatic drain(int cycles);
    cand_ready_percent[0] = 100;
    cand_ready_percent[1] = 100;
    wait_sent();
    while (ingress.size() > 0 || edge_count - last_activity_edge < cycles || cand_valid != 0)
      @(negedge clk);
  endtask

  // Every packet sent, then 401 cycles with both cand_ready bits high and
  // no packet taken or candidate loaded or sent.
  task automatic settle();
    drain(401);
  endtask

  // A reset discards a read that has not been answered.
  task automatic read_register(int address, output bit [63:0] value);
    int id;
    int resets;
    if (stat_ready_percent == 0)
      stat_ready_percent = 100;
    resets = reset_count;
    id = send(register_read(address));
    while (!read_value.exists(id) && reset_count == resets)
      @(negedge clk);
    value = read_value.exists(id) ? read_value[id] : 64'hDEAD_DEAD_DEAD_DEAD;
  endtask

  task automatic write_register(int address, bit [63:0] value);
    post(register_write(address, value));
    wait_sent();
  endtask

  // All counters back to back. The monitor compares each with the model.
  task automatic read_counters(output longint unsigned value[COUNTER_TOTAL]);
    int id[COUNTER_TOTAL];
    int resets;
    if (stat_ready_percent == 0)
      stat_ready_percent = 100;
    resets = reset_count;
    for (int i = 0; i < COUNTER_TOTAL; i++)
      id[i] = send(register_read(8'(ADDRESS_COUNTERS + i)));
    for (int i = 0; i < COUNTER_TOTAL; i++) begin
      while (!read_value.exists(id[i]) && reset_count == resets)
        @(negedge clk);
      value[i] = read_value.exists(id[i]) ? read_value[id[i]] : 0;
    end
  endtask

  task automatic read_useful(output bit [3:0] value[64]);
    int        id[64];
    int        resets;
    bit [63:0] data;
    if (stat_ready_percent == 0)
      stat_ready_percent = 100;
    resets = reset_count;
    for (int c = 0; c < 64; c++)
      id[c] = send(register_read(8'(ADDRESS_USEFUL + c)));
    for (int c = 0; c < 64; c++) begin
      while (!read_value.exists(id[c]) && reset_count == resets)
        @(negedge clk);
      data     = read_value.exists(id[c]) ? read_value[id[c]] : 0;
      value[c] = data[3:0];
    end
  endtask

  function void expect_exact(string where);
    if (!model.exact)
      fail($sformatf("%s: the model lost exact prediction (%s), so its checks did not run",
                     where, model.loose_reason));
    if (!model.sampler_exact)
      fail($sformatf("%s: the model lost exact sampler prediction (%s)", where, model.loose_reason));
  endfunction

  // ==========================================================================
  // Keys and lines
  // ==========================================================================

  // A key of its own training index, on the given home lane and of the given
  // PC class, where -1 takes any.
  function burgee_pf_key new_key(int lane = -1, int pc_class = -1);
    burgee_pf_key key;
    bit [8:0]     index;
    bit [63:0]    draw;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      draw     = random.next();
      key.core = draw[5:0];
      key.pc   = draw[21:6];
      if (pc_class >= 0)
        key.pc[5:0] = 6'(pc_class) ^ key.pc[11:6] ^ {2'b0, key.pc[15:12]};
      index = burgee_pf_hash::training_index(key.core, key.pc);
      if (key_index_used[index])
        continue;
      if (lane >= 0 && burgee_pf_hash::home_lane(key.core, burgee_pf_hash::pc_class(key.pc), model.lanes) != lane)
        continue;
      key_index_used[index] = 1;
      return key;
    end
    fail("no free training index left for a new key");
    return key;
  endfunction

  function int lane_of(burgee_pf_key key);
    return burgee_pf_hash::home_lane(key.core, burgee_pf_hash::pc_class(key.pc), model.lanes);
  endfunction

  // Region number k has region index k; all such regions share their upper
  // base bits, so a line's metadata set follows its offset alone.
  function bit [28:0] region(int k);
    return burgee_pf_hash::base_with_index(region_upper, 8'(k));
  endfunction

  // Next free offset in the region. A sampled argument of -1 takes any line,
  // and 0 or 1 asks for that state under the current SAMPLE_SELECT. Sampled
  // lines come from their own count, so that they do not move plain lines
  // onto the metadata sets of earlier ones.
  function bit [41:0] new_line(bit [28:0] base, int sampled = 0);
    bit [41:0] line;
    if (sampled == 1) begin
      line        = {base, next_sampled[6], model.sample_select, next_sampled[5:0]};
      next_sampled = next_sampled + 1;
      return line;
    end
    for (int attempt = 0; attempt < 8192; attempt++) begin
      line        = {base, 13'(next_offset)};
      next_offset = (next_offset + 1) % 8192;
      if (sampled < 0 || !burgee_pf_hash::sampled(line, model.sample_select))
        return line;
    end
    fail("no plain line left");
    return line;
  endfunction

  function void new_sequence(bit [28:0] base, int length, ref bit [41:0] lines[$]);
    lines.delete();
    for (int i = 0; i < length; i++)
      lines.push_back(new_line(base));
  endfunction

  // Kind-0 observations of one key, pairing lines[i] with lines[i + 1].
  function void train(burgee_pf_key key, bit [41:0] lines[$], int gap);
    foreach (lines[i])
      post(observation(3'd0, key, lines[i]), gap);
  endfunction

  // A chain start from a key without history, so that it forms no pair.
  function int start_chain(bit [41:0] line, int lane = -1, bit timed = 0);
    burgee_pf_chain check;
    burgee_pf_key   key;
    key         = new_key(lane);
    check       = new();
    check.timed = timed;
    return send_checked(observation(3'd0, key, line), 0, check);
  endfunction

  // ==========================================================================
  // Reset and initialization
  // ==========================================================================

  // With rst_n low, it rises the given fraction of a cycle after the given
  // number of rising edges, and the task returns when obs_ready is due.
  task automatic release_reset(int cycles, real release_fraction);
    repeat (cycles) @(posedge clk);
    #(period_ns * release_fraction);
    rst_n = 1;
    while (in_reset)
      @(negedge clk);
    while (edge_count < release_edge + 259)
      @(negedge clk);
  endtask

  // rst_n falls the given fraction of a cycle after a rising edge and is low
  // for exactly the given number of rising edges.
  task automatic pulse_reset(int cycles, real fraction, real release_fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 0;
    release_reset(cycles, release_fraction);
  endtask

  task automatic read_lanes();
    bit [63:0] value;
    model.lanes = 0;
    read_register(ADDRESS_LANES, value);
    if (model.lanes < 2 || model.lanes > 8) begin
      fail($sformatf("LANES reads %0d", value));
      model.lanes = 2;
    end
  endtask

  // ==========================================================================
  // Counter identities after a settle
  // ==========================================================================

  function void check_identities(longint unsigned value[COUNTER_TOTAL], string where);
    longint unsigned dropped_pairs;
    if (model.counters_written)
      return;
    dropped_pairs = value[COUNT_DROP_USEFULNESS] + value[COUNT_DROP_QUEUE_FULL] + value[COUNT_DROP_BASE_FULL];
    if (value[COUNT_OBSERVATIONS] != model.counter_value(COUNT_OBSERVATIONS))
      fail($sformatf("%s: OBSERVATIONS %0d, bench sent %0d", where, value[COUNT_OBSERVATIONS],
                     model.counter_value(COUNT_OBSERVATIONS)));
    if (value[COUNT_DROPPED_PACKETS] != model.counter_value(COUNT_DROPPED_PACKETS))
      fail($sformatf("%s: DROPPED_PACKETS %0d, bench sent %0d", where, value[COUNT_DROPPED_PACKETS],
                     model.counter_value(COUNT_DROPPED_PACKETS)));
    if (value[COUNT_TRAINING_UPDATES] != model.counter_value(COUNT_TRAINING_UPDATES))
      fail($sformatf("%s: TRAINING_UPDATES %0d, model %0d", where, value[COUNT_TRAINING_UPDATES],
                     model.counter_value(COUNT_TRAINING_UPDATES)));
    if (value[COUNT_PAIRS] != model.counter_value(COUNT_PAIRS))
      fail($sformatf("%s: PAIRS %0d, model %0d", where, value[COUNT_PAIRS], model.counter_value(COUNT_PAIRS)));
    if (value[COUNT_PAIRS] != value[COUNT_INSERTIONS] + dropped_pairs)
      fail($sformatf("%s: PAIRS %0d is not INSERTIONS %0d plus the three pair drops %0d",
                     where, value[COUNT_PAIRS], value[COUNT_INSERTIONS], dropped_pairs));
    if (value[COUNT_DROP_SET_BUSY] > value[COUNT_INSERTIONS])
      fail($sformatf("%s: DROP_SET_BUSY %0d above INSERTIONS %0d", where, value[COUNT_DROP_SET_BUSY],
                     value[COUNT_INSERTIONS]));
    if (value[COUNT_BASE_WRITES] > value[COUNT_INSERTIONS])
      fail($sformatf("%s: BASE_WRITES %0d above INSERTIONS %0d", where, value[COUNT_BASE_WRITES],
                     value[COUNT_INSERTIONS]));
    if (value[COUNT_CHAIN_STARTS] + value[COUNT_CHAIN_DROPS] != model.chain_attempts)
      fail($sformatf("%s: CHAIN_STARTS %0d plus CHAIN_DROPS %0d, expected %0d chain starts", where,
                     value[COUNT_CHAIN_STARTS], value[COUNT_CHAIN_DROPS], model.chain_attempts));
    if (value[COUNT_LOOKUPS] > model.degree_sum)
      fail($sformatf("%s: LOOKUPS %0d above the sum of chain degrees %0d", where, value[COUNT_LOOKUPS],
                     model.degree_sum));
    if (!model.enable_toggled && value[COUNT_LOOKUPS] < value[COUNT_CHAIN_STARTS])
      fail($sformatf("%s: LOOKUPS %0d below CHAIN_STARTS %0d", where, value[COUNT_LOOKUPS],
                     value[COUNT_CHAIN_STARTS]));
    if (value[COUNT_LOOKUP_HITS] > value[COUNT_LOOKUPS])
      fail($sformatf("%s: LOOKUP_HITS %0d above LOOKUPS %0d", where, value[COUNT_LOOKUP_HITS],
                     value[COUNT_LOOKUPS]));
    if (value[COUNT_CANDIDATES] != model.counter_value(COUNT_CANDIDATES))
      fail($sformatf("%s: CANDIDATES %0d, bench saw %0d transfers", where, value[COUNT_CANDIDATES],
                     model.counter_value(COUNT_CANDIDATES)));
    if (value[COUNT_CANDIDATES] + value[COUNT_FILTERED] > value[COUNT_LOOKUP_HITS])
      fail($sformatf("%s: CANDIDATES %0d plus FILTERED %0d above LOOKUP_HITS %0d", where,
                     value[COUNT_CANDIDATES], value[COUNT_FILTERED], value[COUNT_LOOKUP_HITS]));
    if (value[COUNT_SAMPLER_RECORDS] + value[COUNT_SAMPLER_DROPS] != model.sampled_loads)
      fail($sformatf("%s: SAMPLER_RECORDS %0d plus SAMPLER_DROPS %0d, bench saw %0d sampled loads", where,
                     value[COUNT_SAMPLER_RECORDS], value[COUNT_SAMPLER_DROPS], model.sampled_loads));
    if (value[COUNT_FEEDBACK_USEFUL] > model.sampled_hits)
      fail($sformatf("%s: FEEDBACK_USEFUL %0d above the sampled prefetch hits %0d", where,
                     value[COUNT_FEEDBACK_USEFUL], model.sampled_hits));
    if (value[COUNT_FEEDBACK_USELESS] > model.sampled_evictions)
      fail($sformatf("%s: FEEDBACK_USELESS %0d above the sampled evictions %0d", where,
                     value[COUNT_FEEDBACK_USELESS], model.sampled_evictions));
    if (value[COUNT_FEEDBACK_USEFUL] + value[COUNT_FEEDBACK_USELESS] > value[COUNT_SAMPLER_RECORDS])
      fail($sformatf("%s: feedback matches %0d above SAMPLER_RECORDS %0d", where,
                     value[COUNT_FEEDBACK_USEFUL] + value[COUNT_FEEDBACK_USELESS], value[COUNT_SAMPLER_RECORDS]));
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "burgee_pf_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================

  always @(posedge clk)
    if (edge_count > watchdog_edges && !finishing) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_edges));
      finish_run();
    end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace  = $test$plusargs("trace");
    random       = new(longint'(seed));
    ready_random = new(longint'(seed) + 1000);
    model  = new();

    // every variable starts defined, also where a netlist run fills the
    // bench's variables with random values
    errors              = 0;
    finishing           = 0;
    checked_exact_reads      = 0;
    checked_bounded_reads    = 0;
    checked_chain_candidates = 0;
    checked_timed_candidates = 0;
    checked_loose_candidates = 0;
    model_was_exact     = 1;
    offered_taken       = 0;
    obs_ready_expect    = 0;
    stat_expect_valid   = 0;
    stat_expect_data    = 0;
    stat_expect_rule    = RULE_EXACT;
    stat_expect_id      = -1;
    stat_expect_address = 0;
    last_cand_valid     = 0;
    last_cand_ready     = 0;
    last_cand_data      = 0;
    readout_lane        = 0;
    reset_fraction      = 0.5;
    release_fraction    = 0.5;
    foreach (key_index_used[i])
      key_index_used[i] = 0;
    edge_count          = 0;
    release_edge        = 0;
    in_reset            = 0;
    reset_seen          = 0;
    first_reset_edges   = 0;
    last_activity_edge  = 0;
    last_feedback_edge  = 0;
    reset_count         = 0;
    next_id             = 0;
    next_offset         = 64;
    next_sampled        = 0;
    region_upper        = 21'h0A5C3;
    stat_ready_percent  = 100;
    cand_ready_percent[0] = 100;
    cand_ready_percent[1] = 100;
    watchdog_edges      = 20000;

    rst_n      = 1;
    obs_valid  = 0;
    obs_data   = 0;
    stat_ready = 1;
    cand_ready = 2'b11;
    scan_en    = 0;
    scan_in    = 0;

    // first reset from the unknown start state, held for its minimum length
    #(period_ns * 0.1);
    rst_n = 0;
    release_reset(16, 0.3);

    $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_run();
  end

endmodule
