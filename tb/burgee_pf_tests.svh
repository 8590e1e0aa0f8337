// ============================================================================
// burgee_pf_tests.svh : directed and random runs of the testbench
// ============================================================================

  // ==========================================================================
  // Common checks
  // ==========================================================================

  // Reset values typed in from the register map, beside the model's own.
  task automatic check_defaults(string where, bit all_useful);
    bit [63:0]       value;
    longint unsigned counters[COUNTER_TOTAL];
    bit [3:0]        useful[64];
    bit [63:0]       expected[5];
    expected = '{64'd1, 64'd4, 64'd1, 64'd8, 64'd0};
    for (int address = 0; address < 5; address++) begin
      read_register(8'(address), value);
      if (value != expected[address])
        fail($sformatf("%s: register 0x%02h reads 0x%0h, reset value 0x%0h", where, address, value,
                       expected[address]));
    end
    read_register(ADDRESS_COUNTER_CLEAR, value);
    read_register(ADDRESS_LANES, value);
    if (value != 64'(model.lanes))
      fail($sformatf("%s: LANES reads %0d, earlier %0d", where, value, model.lanes));
    read_counters(counters);
    foreach (counters[i])
      if (counters[i] != 0 && model.counter_value(i) == 0)
        fail($sformatf("%s: counter 0x%02h reads %0d after reset", where, ADDRESS_COUNTERS + i, counters[i]));
    if (all_useful) begin
      read_useful(useful);
      foreach (useful[c])
        if (useful[c] != 8)
          fail($sformatf("%s: USEFUL[%0d] reads %0d, reset value 8", where, c, useful[c]));
    end
  endtask

  task automatic check_counters(string where);
    longint unsigned counters[COUNTER_TOTAL];
    settle();
    read_counters(counters);
    check_identities(counters, where);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  real reset_fraction;
  real release_fraction;

  task automatic draw_phases();
    reset_fraction   = 0.05 + 0.9 * real'(random.below(1000)) / 1000.0;
    release_fraction = 0.05 + 0.9 * real'(random.below(1000)) / 1000.0;
  endtask

  // Polls just after a falling edge, when every process of that edge is
  // done, for at most 400 cycles.
  task automatic poll(int what, string description);
    #(period_ns * 0.1);
    for (int cycle = 0; cycle < 400; cycle++) begin
      case (what)
        0:       if (obs_valid && !obs_ready) return;
        1:       if (obs_valid && obs_ready) return;
        2:       if (stat_valid) return;
        3:       if (cand_valid != 0) return;
        default: if (cand_valid == 2'b11) return;
      endcase
      @(negedge clk);
      #(period_ns * 0.1);
    end
    fail($sformatf("waited 400 cycles for %s", description));
  endtask

  task automatic wait_for_obs_waiting();
    poll(0, "obs_valid waiting on obs_ready");
  endtask

  task automatic wait_for_obs_offer();
    poll(1, "obs_valid and obs_ready together");
  endtask

  task automatic wait_for_stat_valid();
    poll(2, "stat_valid");
  endtask

  task automatic wait_for_candidate();
    poll(3, "a candidate");
  endtask

  task automatic wait_for_both_slots();
    poll(4, "candidates in both slots");
  endtask

  // rst_n falls now, is held for 16 rising edges and released at a random
  // point of a cycle.
  task automatic reset_now();
    rst_n = 0;
    stat_ready_percent    = 100;
    cand_ready_percent[0] = 100;
    cand_ready_percent[1] = 100;
    release_reset(16, release_fraction);
  endtask

  // A trained chain of three candidates from a fresh key, for the cand_ phases.
  function int trained_chain_start();
    burgee_pf_key key;
    bit [41:0]    lines[$];
    new_sequence(region(3), 4, lines);
    key = new_key();
    post(register_write(ADDRESS_DEGREE, 0));
    train(key, lines, 2);
    post(register_write(ADDRESS_DEGREE, 3), 12);
    return start_chain(lines[0]);
  endfunction

  task automatic test_reset();
    bit [2:0]        kind;
    int              first;
    int              second;
    burgee_pf_key    key;
    bit [41:0]       lines[$];
    longint unsigned counters[COUNTER_TOTAL];

    // ------------------------------------------------------------------------
    // Minimum reset from the start state, then the reset values
    // ------------------------------------------------------------------------
    check_defaults("first reset", 1);

    // ------------------------------------------------------------------------
    // Reset alone
    // ------------------------------------------------------------------------
    post(register_write(ADDRESS_DEGREE, 11));
    post(register_write(ADDRESS_SAMPLE_SELECT, 5));
    post(observation(3'd0, new_key(), new_line(region(1))));
    settle();
    draw_phases();
    pulse_reset(16, reset_fraction, release_fraction);
    check_defaults("reset alone", 0);

    // ------------------------------------------------------------------------
    // Traffic offered across a reset, with a read accepted at edge 261 and
    // an observation at 262
    // ------------------------------------------------------------------------
    post(register_write(ADDRESS_DEGREE, 13));
    wait_sent();
    draw_phases();
    @(posedge clk);
    #(period_ns * reset_fraction);
    rst_n  = 0;
    first  = send(register_read(ADDRESS_DEGREE));
    second = send(observation(3'd0, new_key(), new_line(region(1))));
    release_reset(16, release_fraction);
    wait_sent();
    step(4);
    if (!accept_edge_of.exists(first) || accept_edge_of[first] != release_edge + 260)
      fail($sformatf("read offered across reset accepted at edge %0d after release, expected 261",
                     accept_edge_of.exists(first) ? accept_edge_of[first] - release_edge + 1 : -1));
    if (!accept_edge_of.exists(second) || accept_edge_of[second] != release_edge + 261)
      fail("observation behind it not accepted at edge 262");
    if (!read_value.exists(first) || read_value[first] != 4)
      fail("first read after initialization did not return the reset DEGREE");
    check_counters("traffic across reset");

    // ------------------------------------------------------------------------
    // Reset in mid-traffic from a state of trained chains and queued packets
    // ------------------------------------------------------------------------
    key = new_key();
    new_sequence(region(2), 8, lines);
    post(register_write(ADDRESS_DEGREE, 0));
    train(key, lines, 2);
    wait_sent();
    drain(40);
    post(register_write(ADDRESS_DEGREE, 6));
    post(register_write(ADDRESS_CONFIDENCE, 0));
    post(register_write(ADDRESS_USEFULNESS, 3));
    stat_ready_percent    = 40;
    cand_ready_percent[0] = 50;
    cand_ready_percent[1] = 30;
    for (int i = 0; i < 40; i++) begin
      kind = 3'(random.below(3));
      post(observation(kind, key, lines[random.below(8)]));
      if (random.chance(20))
        post(register_read(8'(random.below(8))));
    end
    step(25 + random.below(20));
    draw_phases();
    #(period_ns * reset_fraction);
    tx_queue.delete();
    reset_now();
    wait_sent();
    check_defaults("reset in mid-traffic", 1);
    void'(start_chain(lines[0]));
    drain(80);
    read_counters(counters);
    if (counters[COUNT_LOOKUP_HITS] != 0)
      fail("metadata trained before the reset still hits after it");

    // ------------------------------------------------------------------------
    // Reset in each phase of a transfer on each port
    // ------------------------------------------------------------------------
    for (int round = 0; round < 2; round++)
      for (int port = 0; port < 3; port++)
        for (int phase = 0; phase < 3; phase++) begin
          draw_phases();
          reset_in_phase(port, phase);
          settle();
          read_counters(counters);
          check_identities(counters, $sformatf("reset on port %0d phase %0d", port, phase));
        end
  endtask

  // Ports are numbered obs_ 0, stat_ 1 and cand_ 2. Phase 0 has a valid
  // waiting on its ready, phase 1 has both high before the edge, and phase 2
  // is the cycle after a transfer.
  task automatic reset_in_phase(int port, int phase);
    int           id;
    burgee_pf_key key;
    key = new_key();
    case (port)
      0: begin
        case (phase)
          0: begin
            stat_ready_percent = 0;
            post(register_read(ADDRESS_ENABLE));
            post(register_read(ADDRESS_DEGREE));
            post(observation(3'd0, key, new_line(region(1))));
            post(observation(3'd2, key, new_line(region(1))));
            wait_for_obs_waiting();
          end
          1: begin
            post(register_write(ADDRESS_DEGREE, 7));
            wait_for_obs_offer();
          end
          default: begin
            id = send(observation(3'd0, key, new_line(region(1))));
            wait_accepted(id);
          end
        endcase
      end
      1: begin
        stat_ready_percent = 0;
        id = send(register_read(ADDRESS_USEFULNESS));
        case (phase)
          0:
            wait_for_stat_valid();
          1: begin
            wait_for_stat_valid();
            stat_ready = 1;
          end
          default: begin
            stat_ready_percent = 100;
            wait_accepted(id);
          end
        endcase
      end
      default: begin
        case (phase)
          0: begin
            cand_ready_percent[0] = 0;
            cand_ready_percent[1] = 0;
            void'(trained_chain_start());
            wait_for_candidate();
          end
          1: begin
            cand_ready_percent[0] = 0;
            cand_ready_percent[1] = 0;
            void'(trained_chain_start());
            wait_for_candidate();
            cand_ready = 2'b11;
          end
          default: begin
            id = trained_chain_start();
            wait_accepted(id);
            step(5);
          end
        endcase
      end
    endcase
    #(period_ns * reset_fraction * 0.3);
    reset_now();
    wait_sent();
    drain(60);
  endtask

  // ==========================================================================
  // Registers, packet kinds and counters
  // ==========================================================================

  task automatic test_registers();
    bit [63:0]       value;
    bit [63:0]       written;
    bit [3:0]        useful[64];
    longint unsigned counters[COUNTER_TOTAL];
    burgee_pf_key    key;
    int              unmapped[$];

    check_defaults("registers at reset", 1);

    // ------------------------------------------------------------------------
    // Unmapped addresses read 0 and ignore writes
    // ------------------------------------------------------------------------
    for (int a = 'h07; a < 'h10; a++)
      unmapped.push_back(a);
    for (int a = 'h24; a < 'h40; a++)
      unmapped.push_back(a);
    for (int a = 'h80; a < 'h100; a += 1 + random.below(6))
      unmapped.push_back(a);
    unmapped.push_back('hFF);
    foreach (unmapped[i])
      post(register_write(8'(unmapped[i]), 64'hFFFF_FFFF_FFFF_FFFF));
    post(register_write(ADDRESS_LANES, 64'hFFFF_FFFF_FFFF_FFFF));
    post(register_write(ADDRESS_USEFUL + 5, 64'h0));
    post(register_write(ADDRESS_USEFUL + 63, 64'h0));
    foreach (unmapped[i]) begin
      read_register(8'(unmapped[i]), value);
      if (value != 0)
        fail($sformatf("unmapped address 0x%02h reads 0x%0h", unmapped[i], value));
    end
    check_defaults("after unmapped writes", 1);

    // ------------------------------------------------------------------------
    // Writes and read-back, a read right behind each write
    // ------------------------------------------------------------------------
    for (int round = 0; round < 6; round++)
      for (int a = 0; a < 5; a++) begin
        written = round == 0 ? 64'hFFFF_FFFF_FFFF_FFFF : random.next();
        if (a == ADDRESS_ENABLE)
          written[0] = 1;
        post(register_write(8'(a), written));
        read_register(8'(a), value);
      end
    write_register(ADDRESS_USEFULNESS, 64'hABCD_0000_0000_0006);
    read_useful(useful);
    foreach (useful[c])
      if (useful[c] != 6)
        fail($sformatf("USEFUL[%0d] reads %0d after USEFULNESS was written with 6", c, useful[c]));
    write_register(ADDRESS_USEFULNESS, 8);
    write_register(ADDRESS_DEGREE, 4);
    write_register(ADDRESS_CONFIDENCE, 1);
    write_register(ADDRESS_SAMPLE_SELECT, 0);

    // counter writes, then COUNTER_CLEAR
    for (int i = 0; i < COUNTER_TOTAL; i++) begin
      written = random.next();
      post(register_write(8'(ADDRESS_COUNTERS + i), written));
      read_register(8'(ADDRESS_COUNTERS + i), value);
      if (value != {32'b0, written[31:0]})
        fail($sformatf("counter 0x%02h reads 0x%0h after a write of 0x%0h", ADDRESS_COUNTERS + i, value,
                       written[31:0]));
    end
    write_register(ADDRESS_COUNTER_CLEAR, random.next());
    read_counters(counters);
    foreach (counters[i])
      if (counters[i] != 0)
        fail($sformatf("counter 0x%02h reads %0d after COUNTER_CLEAR", ADDRESS_COUNTERS + i, counters[i]));

    // ------------------------------------------------------------------------
    // Every packet kind, with noise in the ignored bits
    // ------------------------------------------------------------------------
    key = new_key();
    post(observation(3'd0, key, new_line(region(1))));
    post(observation(3'd1, key, new_line(region(1))));
    post(observation(3'd2, key, new_line(region(1))));
    post(observation(3'd3, key, new_line(region(1))));
    post(register_write(ADDRESS_CONFIDENCE, 2));
    post(register_read(ADDRESS_CONFIDENCE));
    post(observation(3'd6, key, new_line(region(1))));
    post(observation(3'd7, key, new_line(region(1))));
    settle();
    read_counters(counters);
    if (counters[COUNT_OBSERVATIONS] != 3 || counters[COUNT_DROPPED_PACKETS] != 3)
      fail($sformatf("kinds 0 to 7 counted as %0d observations and %0d dropped, expected 3 and 3",
                     counters[COUNT_OBSERVATIONS], counters[COUNT_DROPPED_PACKETS]));
    check_identities(counters, "packet kinds");
    write_register(ADDRESS_CONFIDENCE, 1);

    // ------------------------------------------------------------------------
    // Saturation by single events and by several in one cycle
    // ------------------------------------------------------------------------
    saturate_rounds();
    for (int i = 0; i < COUNTER_TOTAL; i++)
      post(register_write(8'(ADDRESS_COUNTERS + i), 64'h0000_0000_FFFF_FFFF));
    wait_sent();
    saturate_events();
    settle();
    read_counters(counters);
    foreach (counters[i])
      if (counters[i] != COUNTER_MAXIMUM)
        fail($sformatf("counter 0x%02h left 0xFFFFFFFF: 0x%0h", ADDRESS_COUNTERS + i, counters[i]));
    expect_exact("registers");
  endtask

  // Two chains on two lanes, each with a plain candidate then a sampled one
  // on its own sampler bank. Both slots hold the first candidates until
  // both readies rise at once, so two transfers, two sampled loads and two
  // sampler records fall in one cycle each.
  task automatic double_events(bit [63:0] preset);
    burgee_pf_key keys[2];
    bit [41:0]    lines[2][$];
    bit [41:0]    line;
    post(register_write(ADDRESS_DEGREE, 0));
    post(register_write(ADDRESS_SAMPLE_SELECT, 9));
    wait_sent();
    for (int c = 0; c < 2; c++) begin
      keys[c] = new_key(c);
      lines[c].delete();
      lines[c].push_back(new_line(region(1)));
      lines[c].push_back(new_line(region(1)));
      line = new_line(region(4 + 2 * c), 1);
      line[12] = 1'b0;
      lines[c].push_back(line);
      train(keys[c], lines[c], 3);
    end
    drain(40);
    post(register_write(ADDRESS_COUNTERS + COUNT_CANDIDATES, preset));
    post(register_write(ADDRESS_COUNTERS + COUNT_LOOKUPS, preset));
    post(register_write(ADDRESS_COUNTERS + COUNT_LOOKUP_HITS, preset));
    post(register_write(ADDRESS_COUNTERS + COUNT_SAMPLER_RECORDS, preset));
    post(register_write(ADDRESS_DEGREE, 2));
    cand_ready_percent[0] = 0;
    cand_ready_percent[1] = 0;
    void'(start_chain(lines[0][0], 0));
    void'(start_chain(lines[1][0], 1));
    wait_sent();
    wait_for_both_slots();
    step(30);
    #(period_ns * 0.1);
    cand_ready = 2'b11;
    cand_ready_percent[0] = 100;
    cand_ready_percent[1] = 100;
    drain(30);
  endtask

    task automatic saturate_rounds();
    longint unsigned counters[COUNTER_TOTAL];
    bit [63:0]       presets[3];
    presets = '{64'hFFFF_FFFA, 64'hFFFF_FFFD, 64'hFFFF_FFFE};
    foreach (presets[p]) begin
      double_events(presets[p]);
      settle();
      read_counters(counters);
    end
  endtask

  // Events of every counter's kind while all counters stand at 0xFFFFFFFF.
  task automatic saturate_events();
    burgee_pf_key key;
    bit [41:0]    lines[$];
    bit [41:0]    line;
    post(register_write(ADDRESS_SAMPLE_SELECT, 9));
    post(register_write(ADDRESS_DEGREE, 0));
    key = new_key();
    new_sequence(region(5), 5, lines);
    line = new_line(region(5), 1);
    lines.push_back(line);
    train(key, lines, 3);
    post(register_write(ADDRESS_DEGREE, 5));
    for (int kind = 3; kind < 8; kind++)
      if (kind != 4 && kind != 5)
        post(observation(3'(kind), key, lines[0]));
    wait_sent();
    drain(30);
    void'(start_chain(lines[0]));
    drain(80);
    void'(start_chain(lines[1], lane_of(key)));
    drain(80);
    post(observation(3'd2, new_key(), line), 10);
    wait_sent();
    drain(30);
  endtask

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  task automatic test_handshake();
    int              gap;
    bit [2:0]        kind;
    int              read_first;
    int              read_second;
    int              blocked;
    burgee_pf_key    key;
    burgee_pf_key    keys[$];
    bit [41:0]       lines[$];
    bit [41:0]       starts[$];

    // ------------------------------------------------------------------------
    // stat_ready low with reads arriving, the ingress full only behind the
    // second read, and responses in order
    // ------------------------------------------------------------------------
    post(register_write(ADDRESS_ENABLE, 0));
    wait_sent();
    key = new_key();
    stat_ready_percent = 0;
    post(observation(3'd0, key, new_line(region(1))));
    read_first = send(register_read(ADDRESS_ENABLE));
    post(observation(3'd0, key, new_line(region(1))));
    post(observation(3'd1, key, new_line(region(1))));
    read_second = send(register_read(ADDRESS_DEGREE));
    post(observation(3'd2, key, new_line(region(1))));
    blocked = send(observation(3'd0, key, new_line(region(1))));
    step(30);
    if (accept_edge_of.exists(blocked))
      fail("a packet was accepted behind a waiting read and a second packet");
    if (obs_ready)
      fail("obs_ready high with a read waiting and a packet behind it");
    stat_ready_percent = 100;
    wait_sent();
    step(5);
    if (!read_value.exists(read_first) || read_value[read_first] != 0
        || !read_value.exists(read_second) || read_value[read_second] != 4)
      fail("read responses lost or out of order");

    // random stat_ready under a random mix of reads and observations
    stat_ready_percent = 30;
    for (int i = 0; i < 300; i++) begin
      if (random.chance(40)) begin
        gap = random.chance(70) ? 0 : random.below(3);
        post(register_read(8'(random.below(8))), gap);
      end else begin
        gap  = random.chance(80) ? 0 : 1;
        kind = 3'(random.below(8));
        post(observation(kind, key, new_line(region(1), -1)), gap);
      end
    end
    wait_sent();
    stat_ready_percent = 100;
    post(register_write(ADDRESS_ENABLE, 1));
    check_counters("stat_ready backpressure");

    // ------------------------------------------------------------------------
    // A read right behind observations is not held and does not hold them
    // ------------------------------------------------------------------------
    post(register_write(ADDRESS_DEGREE, 0));
    for (int i = 0; i < 12; i++)
      post(observation(3'd0, key, new_line(region(1))));
    post(register_read(ADDRESS_COUNTERS + COUNT_OBSERVATIONS));
    for (int i = 0; i < 12; i++)
      post(observation(3'd0, key, new_line(region(1))));
    wait_sent();
    check_counters("read behind observations");

    // ------------------------------------------------------------------------
    // cand_ready low on one slot, the other, both, then random
    // ------------------------------------------------------------------------
    post(register_write(ADDRESS_DEGREE, 0));
    for (int c = 0; c < 2 * model.lanes; c++) begin
      keys.push_back(new_key());
      new_sequence(region(2), 9, lines);
      starts.push_back(lines[0]);
      train(keys[c], lines, 2);
    end
    drain(40);
    post(register_write(ADDRESS_DEGREE, 8));
    cand_ready_percent[0] = 0;
    cand_ready_percent[1] = 100;
    for (int c = 0; c < model.lanes; c++)
      void'(start_chain(starts[c], c));
    wait_sent();
    step(60);
    cand_ready_percent[0] = 100;
    cand_ready_percent[1] = 0;
    step(60);
    cand_ready_percent[0] = 0;
    step(60);
    cand_ready_percent[0] = 100;
    cand_ready_percent[1] = 100;
    drain(40);
    void'(finish_chains("one slot and both slots stalled"));

    cand_ready_percent[0] = 60;
    cand_ready_percent[1] = 40;
    for (int c = model.lanes; c < 2 * model.lanes; c++)
      void'(start_chain(starts[c], c - model.lanes));
    wait_sent();
    step(150);
    drain(40);
    void'(finish_chains("random candidate readiness"));
    check_counters("candidate backpressure");
    expect_exact("handshake");
  endtask

  // ==========================================================================
  // Chains
  // ==========================================================================

  task automatic test_chains();
    bit [41:0]       long_lines[$];
    bit [41:0]       short_lines[$];
    bit [41:0]       lines[$];
    bit [41:0]       starts[$];
    bit [41:0]       filler[$];
    int              lane;
    longint unsigned counters[COUNTER_TOTAL];

    post(register_write(ADDRESS_DEGREE, 0));

    // ------------------------------------------------------------------------
    // Degree 1 and 15 at the exact step timing
    // ------------------------------------------------------------------------
    new_sequence(region(1), 16, long_lines);
    new_sequence(region(1), 2, short_lines);
    train(new_key(), long_lines, 2);
    train(new_key(), short_lines, 2);
    wait_sent();
    drain(40);
    write_register(ADDRESS_DEGREE, 1);
    void'(start_chain(short_lines[0], 0, 1));
    drain(40);
    write_register(ADDRESS_DEGREE, 15);
    void'(start_chain(long_lines[0], 1 % model.lanes, 1));
    drain(60);
    void'(finish_chains("degree 1 and 15"));
    check_counters("degree 1 and 15");

    // ------------------------------------------------------------------------
    // Several chains on one lane and on others, in chain order
    // ------------------------------------------------------------------------
    write_register(ADDRESS_DEGREE, 0);
    starts.delete();
    for (int c = 0; c < 8; c++) begin
      new_sequence(region(2), 6, lines);
      starts.push_back(lines[0]);
      train(new_key(), lines, 2);
    end
    wait_sent();
    drain(40);
    write_register(ADDRESS_DEGREE, 5);
    for (int c = 0; c < 8; c++)
      void'(start_chain(starts[c], c < 5 ? 0 : 1));
    drain(60);
    void'(finish_chains("interleaved chains"));
    check_counters("interleaved chains");

    // ------------------------------------------------------------------------
    // Recent-prefetch filter: a repeat on one lane is filtered until 16
    // other candidates have passed
    // ------------------------------------------------------------------------
    write_register(ADDRESS_DEGREE, 0);
    lane = 2 % model.lanes;
    new_sequence(region(3), 4, lines);
    new_sequence(region(3), 17, filler);
    train(new_key(), lines, 2);
    train(new_key(), filler, 2);
    wait_sent();
    drain(40);
    write_register(ADDRESS_DEGREE, 3);
    void'(start_chain(lines[0], lane));
    drain(60);
    void'(start_chain(lines[0], lane));
    drain(60);
    write_register(ADDRESS_DEGREE, 15);
    void'(start_chain(filler[0], lane));
    drain(60);
    write_register(ADDRESS_DEGREE, 1);
    void'(start_chain(filler[15], lane));
    drain(40);
    write_register(ADDRESS_DEGREE, 3);
    void'(start_chain(lines[0], lane));
    drain(60);
    void'(finish_chains("filter"));

    // probes after 13 and 14 other candidates, where part of the repeat is
    // still held and the probe's own candidates push out the rest
    for (int others = 13; others < 16; others++) begin
      write_register(ADDRESS_DEGREE, 0);
      new_sequence(region(3), others + 1, filler);
      train(new_key(), filler, 2);
      wait_sent();
      drain(40);
      write_register(ADDRESS_DEGREE, others);
      void'(start_chain(filler[0], lane));
      drain(60);
      write_register(ADDRESS_DEGREE, 3);
      void'(start_chain(lines[0], lane));
      drain(60);
      void'(finish_chains($sformatf("filter after %0d others", others)));
    end
    settle();
    read_counters(counters);
    if (counters[COUNT_FILTERED] < 3)
      fail($sformatf("FILTERED reads %0d after a repeated chain of three, at least 3 expected", counters[COUNT_FILTERED]));
    check_identities(counters, "filter");

    // ------------------------------------------------------------------------
    // Confidence threshold and the metadata update rules
    // ------------------------------------------------------------------------
    metadata_rules();
    replacement_rules();
    check_counters("metadata rules");
    expect_exact("chains");

    // ------------------------------------------------------------------------
    // Register writes among chains in flight
    // ------------------------------------------------------------------------
    degree_write_in_flight();
    sample_select_write_in_flight();
    check_counters("DEGREE and SAMPLE_SELECT in flight");
    expect_exact("chains");
    enable_write_in_flight();
    confidence_write_in_flight();
  endtask

  // One lookup from a fresh key, rotating over the lanes, shows the target.
  int readout_lane;

  task automatic readout(bit [41:0] trigger);
    void'(start_chain(trigger, readout_lane));
    readout_lane = (readout_lane + 1) % model.lanes;
    drain(30);
  endtask

  task automatic observe_pair(burgee_pf_key key, bit [41:0] trigger, bit [41:0] successor);
    post(observation(3'd0, key, trigger), 2);
    post(observation(3'd0, key, successor), 2);
    wait_sent();
    drain(SET_BUSY_CLEAR + 6);
  endtask

  task automatic metadata_rules();
    burgee_pf_key key;
    bit [41:0]    a;
    bit [41:0]    b;
    bit [41:0]    x;
    bit [41:0]    p;
    bit [41:0]    q;

    write_register(ADDRESS_DEGREE, 0);
    key = new_key();
    a   = new_line(region(6));
    b   = new_line(region(6));
    x   = new_line(region(7));
    p   = new_line(region(6));
    q   = new_line(region(7));

    // a lookup hit under CONFIDENCE ends the chain without a candidate
    observe_pair(new_key(), p, q);
    write_register(ADDRESS_CONFIDENCE, 2);
    write_register(ADDRESS_DEGREE, 1);
    readout(p);
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(new_key(), p, q);
    write_register(ADDRESS_DEGREE, 1);
    readout(p);
    write_register(ADDRESS_CONFIDENCE, 0);
    readout(p);
    write_register(ADDRESS_CONFIDENCE, 1);

    // same target, other target at each confidence, new entry
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(key, a, b);
    observe_pair(key, a, b);
    observe_pair(key, a, x);
    write_register(ADDRESS_DEGREE, 1);
    readout(a);
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(key, a, x);
    write_register(ADDRESS_DEGREE, 1);
    readout(a);
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(key, a, x);
    observe_pair(key, a, x);
    observe_pair(key, a, x);
    write_register(ADDRESS_CONFIDENCE, 3);
    write_register(ADDRESS_DEGREE, 1);
    readout(a);
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(key, a, b);
    write_register(ADDRESS_DEGREE, 1);
    readout(a);
    write_register(ADDRESS_CONFIDENCE, 2);
    readout(a);
    write_register(ADDRESS_CONFIDENCE, 1);
  endtask

  // Nine triggers on one metadata set, each with its own successor, taken
  // through every victim choice: empty way, replacement bit 0, and lowest
  // confidence with every replacement bit set.
  task automatic replacement_rules();
    bit [41:0] triggers[9];
    bit [41:0] successors[9];
    bit [20:0] h;
    int        order[$];
    write_register(ADDRESS_DEGREE, 0);
    h = 21'(random.next());
    for (int i = 0; i < 9; i++) begin
      h[20:11]      = 10'(random.next());
      triggers[i]   = burgee_pf_hash::line_with_fold(21'(random.next()), h);
      successors[i] = new_line(region(8));
    end
    order = '{0, 1, 2, 3, 1, 0, 0, 4, 5, 3, 4, 5, 6, 6, 7, 7, 7, 6, 3, 8};
    foreach (order[i])
      observe_pair(new_key(), triggers[order[i]], successors[order[i]]);
    write_register(ADDRESS_DEGREE, 1);
    write_register(ADDRESS_CONFIDENCE, 1);
    for (int i = 0; i < 9; i++)
      readout(triggers[i]);
  endtask

  // DEGREE is taken when a chain starts, so a write right behind the start
  // leaves that chain at the old degree.
  task automatic degree_write_in_flight();
    bit [41:0] first[$];
    bit [41:0] second[$];
    write_register(ADDRESS_DEGREE, 0);
    new_sequence(region(9), 10, first);
    new_sequence(region(9), 5, second);
    train(new_key(), first, 2);
    train(new_key(), second, 2);
    wait_sent();
    drain(40);
    write_register(ADDRESS_DEGREE, 8);
    void'(start_chain(first[0], 0, 1));
    post(register_write(ADDRESS_DEGREE, 2));
    wait_sent();
    step(20);
    void'(start_chain(second[0], 1 % model.lanes, 1));
    drain(100);
    void'(finish_chains("DEGREE written behind a chain start"));
  endtask

  // A SAMPLE_SELECT write falls between two candidate loads of one chain.
  // Loads before it are recorded by the old set, loads after it by the new.
  task automatic sample_select_write_in_flight();
    bit [41:0]    lines[$];
    bit [41:0]    line;
    int           id;
    longint       start_edge;
    write_register(ADDRESS_DEGREE, 0);
    write_register(ADDRESS_SAMPLE_SELECT, 17);
    lines.delete();
    lines.push_back(new_line(region(10)));
    for (int i = 0; i < 6; i++) begin
      line = new_line(region(10 + i), 1);
      line[11:6] = i % 2 == 0 ? 6'd17 : 6'd33;
      lines.push_back(line);
    end
    train(new_key(), lines, 2);
    wait_sent();
    drain(40);
    write_register(ADDRESS_DEGREE, 6);
    id = start_chain(lines[0], 3 % model.lanes, 1);
    wait_accepted(id);
    start_edge = accept_edge_of[id];
    void'(send_at(register_write(ADDRESS_SAMPLE_SELECT, 33), start_edge + 11 + 9 * 2 + 3));
    drain(80);
    void'(finish_chains("SAMPLE_SELECT written in flight"));
    for (int i = 1; i < 7; i++)
      post(observation(3'd2, new_key(), lines[i]), 8);
    wait_sent();
    drain(30);
    write_register(ADDRESS_SAMPLE_SELECT, 0);
    write_register(ADDRESS_USEFULNESS, 8);
  endtask

  // With ENABLE at 0 an observation is counted and does nothing else, and a
  // chain in flight ends at its next lookup issue.
  task automatic enable_write_in_flight();
    bit [41:0]       lines[$];
    burgee_pf_key    key;
    int              id;
    longint          start_edge;
    burgee_pf_chain  check;
    write_register(ADDRESS_DEGREE, 0);
    new_sequence(region(11), 12, lines);
    key = new_key();
    train(key, lines, 2);
    wait_sent();
    drain(40);
    write_register(ADDRESS_DEGREE, 10);
    write_register(ADDRESS_ENABLE, 0);
    for (int kind = 0; kind < 3; kind++)
      post(observation(3'(kind), key, lines[kind]), 3);
    void'(start_chain(lines[0]));
    wait_sent();
    write_register(ADDRESS_ENABLE, 1);
    check_counters("observations with ENABLE at 0");
    expect_exact("ENABLE at 0");

    // lookup k issues at E + 3 + 9k, and the write acts 4 cycles earlier
    check         = new();
    check.minimum = 4;
    check.maximum = 4;
    id = send_checked(observation(3'd0, new_key(), lines[0]), 0, check);
    wait_accepted(id);
    start_edge = accept_edge_of[id];
    void'(send_at(register_write(ADDRESS_ENABLE, 0), start_edge + 3 + 9 * 4 - 5));
    drain(120);
    void'(finish_chains("ENABLE cleared in flight"));
    model.go_loose("a chain cut short by an ENABLE write");
    write_register(ADDRESS_ENABLE, 1);
    draw_phases();
    pulse_reset(16, reset_fraction, release_fraction);
  endtask

  // CONFIDENCE applies to every response after the write. Written midway
  // between the responses of lookups k - 1 and k, it leaves k candidates.
  task automatic confidence_write_in_flight();
    bit [41:0]      lines[$];
    int             id;
    longint         start_edge;
    burgee_pf_chain check;
    write_register(ADDRESS_DEGREE, 0);
    new_sequence(region(12), 12, lines);
    train(new_key(), lines, 2);
    wait_sent();
    drain(40);
    write_register(ADDRESS_DEGREE, 10);
    check         = new();
    check.minimum = 3;
    check.maximum = 3;
    id = send_checked(observation(3'd0, new_key(), lines[0]), 0, check);
    wait_accepted(id);
    start_edge = accept_edge_of[id];
    void'(send_at(register_write(ADDRESS_CONFIDENCE, 2), start_edge + 3 + 9 * 3 - 1));
    drain(120);
    void'(finish_chains("CONFIDENCE raised in flight"));
    model.go_loose("a chain cut short by a CONFIDENCE write");
    write_register(ADDRESS_CONFIDENCE, 1);
  endtask

  // ==========================================================================
  // Queues
  // ==========================================================================

  task automatic test_queues();
    set_busy();
    sampler_conflict();
    chain_slots_full();
    check_counters("set busy, sampler conflict and chain slots");
    expect_exact("queues");
    insertion_queue_full();
    base_queue_full();
  endtask

  task automatic set_busy();
    burgee_pf_key    first;
    burgee_pf_key    second;
    bit [41:0]       a;
    bit [41:0]       b;
    bit [20:0]       h;
    longint unsigned counters[COUNTER_TOTAL];
    write_register(ADDRESS_DEGREE, 0);
    h = 21'(random.next());
    for (int round = 0; round < 2; round++) begin
      first  = new_key();
      second = new_key();
      h[20:11] = 10'(random.next());
      a = burgee_pf_hash::line_with_fold(21'(random.next()), h);
      h[20:11] = 10'(random.next());
      b = burgee_pf_hash::line_with_fold(21'(random.next()), h);
      post(observation(3'd0, first, a), 2);
      post(observation(3'd0, second, b), 2);
      post(observation(3'd0, first, new_line(region(1))), SET_BUSY_CLEAR + 10);
      post(observation(3'd0, second, new_line(region(1))), round == 0 ? 0 : SET_BUSY_CLEAR + 10);
      wait_sent();
      drain(SET_BUSY_CLEAR + 10);
      write_register(ADDRESS_DEGREE, 1);
      readout(a);
      readout(b);
      write_register(ADDRESS_DEGREE, 0);
    end
    settle();
    read_counters(counters);
    if (counters[COUNT_DROP_SET_BUSY] != 1)
      fail($sformatf("DROP_SET_BUSY reads %0d after one insertion right behind another on its set",
                     counters[COUNT_DROP_SET_BUSY]));
  endtask

  task automatic sampler_conflict();
    burgee_pf_key    keys[2];
    bit [41:0]       lines[2][$];
    bit [41:0]       line;
    longint unsigned counters[COUNTER_TOTAL];
    write_register(ADDRESS_DEGREE, 0);
    write_register(ADDRESS_SAMPLE_SELECT, 21);
    for (int c = 0; c < 2; c++) begin
      keys[c] = new_key(c);
      lines[c].delete();
      lines[c].push_back(new_line(region(1)));
      lines[c].push_back(new_line(region(1)));
      line = new_line(region(20 + 2 * c), 1);
      line[12] = 1'b1;
      lines[c].push_back(line);
      train(keys[c], lines[c], 3);
    end
    if (burgee_pf_hash::sampler_bank(lines[0][2]) != burgee_pf_hash::sampler_bank(lines[1][2]))
      fail("sampler conflict lines on different banks");
    wait_sent();
    drain(40);
    write_register(ADDRESS_DEGREE, 2);
    cand_ready_percent[0] = 0;
    cand_ready_percent[1] = 0;
    void'(start_chain(lines[0][0], 0));
    void'(start_chain(lines[1][0], 1));
    wait_sent();
    wait_for_both_slots();
    step(30);
    #(period_ns * 0.1);
    cand_ready = 2'b11;
    drain(30);
    void'(finish_chains("sampler conflict"));
    for (int c = 0; c < 2; c++)
      post(observation(3'd2, new_key(), lines[c][2]), 10);
    wait_sent();
    settle();
    read_counters(counters);
    if (counters[COUNT_SAMPLER_DROPS] != 1 || counters[COUNT_SAMPLER_RECORDS] != 1)
      fail($sformatf("two sampled loads on one bank gave %0d records and %0d drops, expected 1 and 1",
                     counters[COUNT_SAMPLER_RECORDS], counters[COUNT_SAMPLER_DROPS]));
    write_register(ADDRESS_SAMPLE_SELECT, 0);
    write_register(ADDRESS_USEFULNESS, 8);
  endtask

  // With cand_ready low every lane's chains stay in their slots. Four per
  // lane start, the rest are dropped, and all started chains finish later.
  task automatic chain_slots_full();
    bit [41:0]       lines[$];
    bit [41:0]       starts[$];
    longint unsigned earlier[COUNTER_TOTAL];
    longint unsigned later[COUNTER_TOTAL];
    write_register(ADDRESS_DEGREE, 0);
    for (int c = 0; c < 4 * model.lanes + 3; c++) begin
      new_sequence(region(24), 6, lines);
      starts.push_back(lines[0]);
      train(new_key(), lines, 1);
    end
    wait_sent();
    settle();
    read_counters(earlier);
    write_register(ADDRESS_DEGREE, 15);
    cand_ready_percent[0] = 0;
    cand_ready_percent[1] = 0;
    foreach (starts[c])
      void'(start_chain(starts[c], c % model.lanes));
    wait_sent();
    step(60);
    cand_ready_percent[0] = 100;
    cand_ready_percent[1] = 100;
    drain(60);
    void'(finish_chains("every chain slot busy"));
    settle();
    read_counters(later);
    if (later[COUNT_CHAIN_DROPS] - earlier[COUNT_CHAIN_DROPS] != 3)
      fail($sformatf("%0d chain starts dropped with every slot busy, expected 3",
                     later[COUNT_CHAIN_DROPS] - earlier[COUNT_CHAIN_DROPS]));
  endtask

  // Pairs at one per cycle, every trigger on bank 0.
  task automatic insertion_queue_full();
    burgee_pf_key    key;
    bit [28:0]       base;
    longint unsigned counters[COUNTER_TOTAL];
    model.go_loose("insertion queue overflow");
    write_register(ADDRESS_DEGREE, 0);
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    key  = new_key();
    base = region(30);
    for (int i = 0; i < 200; i++)
      post(observation(3'd0, key, {base, 13'(i << 3) ^ 13'(base[10:8]) ^ 13'h1000}));
    wait_sent();
    settle();
    read_counters(counters);
    check_identities(counters, "insertion queue overflow");
    note($sformatf("one bank at one pair per cycle: %0d pairs, %0d inserted, %0d dropped on a full queue, %0d at a busy set",
                   counters[COUNT_PAIRS], counters[COUNT_INSERTIONS], counters[COUNT_DROP_QUEUE_FULL],
                   counters[COUNT_DROP_SET_BUSY]));
    if (counters[COUNT_DROP_QUEUE_FULL] == 0)
      fail("no DROP_QUEUE_FULL with 199 pairs on one bank at one per cycle");
    if (counters[COUNT_DROP_BASE_FULL] != 0 || counters[COUNT_DROP_USEFULNESS] != 0)
      fail("pairs of one region dropped for a base write or usefulness");
  endtask

  // Pairs at one per cycle, every successor in a region of its own.
  task automatic base_queue_full();
    burgee_pf_key    key;
    longint unsigned counters[COUNTER_TOTAL];
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    key = new_key();
    for (int i = 0; i < 120; i++)
      post(observation(3'd0, key, new_line(region(40 + i))));
    wait_sent();
    settle();
    read_counters(counters);
    check_identities(counters, "base-write queue overflow");
    if (counters[COUNT_DROP_BASE_FULL] == 0)
      fail("no DROP_BASE_FULL with a new region in every pair at one per cycle");
    if (counters[COUNT_BASE_WRITES] == 0)
      fail("no BASE_WRITES with a new region in every pair");
  endtask

  // ==========================================================================
  // Training
  // ==========================================================================

  task automatic test_training();
    common_training_index();
    enable_behind_observation();
    two_cores_one_pc();
    prefetch_hits_keep_chains();
    check_counters("two cores and prefetch hits");
    expect_exact("training");
    usefulness_recovery();
    check_counters("usefulness recovery");
    expect_exact("usefulness");
  endtask

  // Two cores interleave on one PC hash, and each core's lines pair with its
  // own, never with the other core's.
  task automatic two_cores_one_pc();
    burgee_pf_key    three;
    burgee_pf_key    nine;
    bit [41:0]       own[$];
    bit [41:0]       other[$];
    bit [15:0]       pc;
    longint unsigned counters[COUNTER_TOTAL];
    write_register(ADDRESS_DEGREE, 0);
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      pc = 16'(random.next());
      three.core = 3;
      three.pc   = pc;
      nine.core  = 9;
      nine.pc    = pc;
      if (!key_index_used[burgee_pf_hash::training_index(3, pc)]
          && !key_index_used[burgee_pf_hash::training_index(9, pc)]
          && burgee_pf_hash::training_index(3, pc) != burgee_pf_hash::training_index(9, pc))
        break;
    end
    key_index_used[burgee_pf_hash::training_index(3, pc)] = 1;
    key_index_used[burgee_pf_hash::training_index(9, pc)] = 1;
    new_sequence(region(1), 5, own);
    new_sequence(region(2), 5, other);
    for (int i = 0; i < 5; i++) begin
      post(observation(3'd0, three, own[i]), 2);
      post(observation(3'd0, nine, other[i]), 2);
    end
    wait_sent();
    settle();
    read_counters(counters);
    if (counters[COUNT_PAIRS] != 8)
      fail($sformatf("two interleaved cores formed %0d pairs, expected 8", counters[COUNT_PAIRS]));
    write_register(ADDRESS_DEGREE, 4);
    void'(start_chain(own[0], 0));
    void'(start_chain(other[0], 1 % model.lanes));
    drain(80);
    void'(finish_chains("two cores on one PC"));
  endtask

  // ENABLE at 0 right behind an observation leaves that observation's
  // training and pair alone and stops the observation behind it.
  task automatic enable_behind_observation();
    burgee_pf_key    key;
    longint unsigned counters[COUNTER_TOTAL];
    write_register(ADDRESS_DEGREE, 0);
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    key = new_key();
    post(observation(3'd0, key, new_line(region(1))), 3);
    wait_sent();
    drain(20);
    post(observation(3'd0, key, new_line(region(1))));
    post(register_write(ADDRESS_ENABLE, 0));
    post(observation(3'd0, key, new_line(region(1))));
    post(register_write(ADDRESS_ENABLE, 1));
    wait_sent();
    settle();
    read_counters(counters);
    if (counters[COUNT_TRAINING_UPDATES] != 2 || counters[COUNT_INSERTIONS] != 1)
      fail($sformatf("ENABLE cleared right behind an observation: %0d updates and %0d insertions, expected 2 and 1",
                     counters[COUNT_TRAINING_UPDATES], counters[COUNT_INSERTIONS]));
  endtask

  // Two keys share one training index. Each observation replaces the other
  // key's entry, and only a key's own entry forms a pair.
  task automatic common_training_index();
    burgee_pf_key    first;
    burgee_pf_key    second;
    bit [63:0]       draw;
    longint unsigned earlier[COUNTER_TOTAL];
    longint unsigned later[COUNTER_TOTAL];
    write_register(ADDRESS_DEGREE, 0);
    first = new_key();
    for (int attempt = 0; attempt < 100000; attempt++) begin
      draw        = random.next();
      second.core = draw[5:0];
      second.pc   = draw[21:6];
      if (burgee_pf_hash::training_index(second.core, second.pc) == burgee_pf_hash::training_index(first.core, first.pc)
          && burgee_pf_hash::training_tag(second.core, second.pc) != burgee_pf_hash::training_tag(first.core, first.pc))
        break;
    end
    settle();
    read_counters(earlier);
    for (int i = 0; i < 3; i++) begin
      post(observation(3'd0, first, new_line(region(1))), 2);
      post(observation(3'd0, second, new_line(region(1))), 2);
    end
    post(observation(3'd0, first, new_line(region(1))), 2);
    post(observation(3'd0, first, new_line(region(1))), 2);
    wait_sent();
    settle();
    read_counters(later);
    if (later[COUNT_PAIRS] - earlier[COUNT_PAIRS] != 1)
      fail($sformatf("two keys on one training index formed %0d pairs, expected 1",
                     later[COUNT_PAIRS] - earlier[COUNT_PAIRS]));
  endtask

  // A stream A, B, C, D repeats on one PC with B and C coming back as
  // prefetch hits, and the chain keeps training up to confidence 3.
  task automatic prefetch_hits_keep_chains();
    burgee_pf_key key;
    bit [41:0]    lines[$];
    bit [2:0]     kind;
    key = new_key(0);
    new_sequence(region(3), 4, lines);
    write_register(ADDRESS_DEGREE, 3);
    for (int pass = 0; pass < 4; pass++)
      for (int i = 0; i < 4; i++) begin
        kind = pass > 0 && (i == 1 || i == 2) ? 3'd1 : 3'd0;
        post(observation(kind, key, lines[i]), 60);
      end
    wait_sent();
    drain(80);
    write_register(ADDRESS_CONFIDENCE, 3);
    void'(start_chain(lines[0], 1 % model.lanes));
    drain(80);
    void'(finish_chains("prefetch hits keep the chain"));
    write_register(ADDRESS_CONFIDENCE, 1);
  endtask

  // A class driven under USEFULNESS by unused evictions drops its pairs,
  // still inserts pairs with sampled successors, and recovers through
  // prefetch hits on them.
  task automatic usefulness_recovery();
    int              useful_class;
    bit [63:0]       value;
    burgee_pf_key    key;
    longint unsigned counters[COUNTER_TOTAL];

    useful_class = 13;
    write_register(ADDRESS_DEGREE, 0);
    write_register(ADDRESS_SAMPLE_SELECT, 21);
    write_register(ADDRESS_USEFULNESS, 9);

    // two unused evictions, 9 to 7
    for (int i = 0; i < 2; i++) begin
      sampled_useless_record(useful_class, 3'd2, 30 + i);
      drain(20);
    end
    read_register(ADDRESS_USEFUL + useful_class, value);
    if (value != 7)
      fail($sformatf("USEFUL[%0d] reads %0d after two unused evictions from 9", useful_class, value));

    // plain pair dropped, sampled pair inserted
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    key = new_key(-1, useful_class);
    post(observation(3'd0, key, new_line(region(1))), 3);
    post(observation(3'd0, key, new_line(region(1))), 3);
    post(observation(3'd0, key, new_line(region(32), 1)), 3);
    wait_sent();
    settle();
    read_counters(counters);
    if (counters[COUNT_DROP_USEFULNESS] != 1 || counters[COUNT_INSERTIONS] != 1)
      fail($sformatf("class under the threshold: %0d dropped for usefulness and %0d inserted, expected 1 and 1",
                     counters[COUNT_DROP_USEFULNESS], counters[COUNT_INSERTIONS]));

    // two prefetch hits, back to 9
    for (int i = 0; i < 2; i++) begin
      sampled_useless_record(useful_class, 3'd1, 34 + i);
      drain(20);
    end
    read_register(ADDRESS_USEFUL + useful_class, value);
    if (value != 9)
      fail($sformatf("USEFUL[%0d] reads %0d after two prefetch hits from 7", useful_class, value));
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    key = new_key(-1, useful_class);
    post(observation(3'd0, key, new_line(region(1))), 3);
    post(observation(3'd0, key, new_line(region(1))), 3);
    wait_sent();
    settle();
    read_counters(counters);
    if (counters[COUNT_INSERTIONS] != 1 || counters[COUNT_DROP_USEFULNESS] != 0)
      fail("the recovered class does not insert its plain pairs");

    // SAMPLE_SELECT, then USEFULNESS, written right behind an observation
    sampled_useless_record(useful_class, 3'd2, 36);
    drain(20);
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    key = new_key(-1, useful_class);
    post(observation(3'd0, key, new_line(region(1))), 3);
    wait_sent();
    drain(20);
    post(observation(3'd0, key, new_line(region(37), 1)));
    post(register_write(ADDRESS_SAMPLE_SELECT, 22));
    wait_sent();
    settle();
    read_counters(counters);
    if (counters[COUNT_INSERTIONS] != 1)
      fail("a SAMPLE_SELECT write acted on the pair of the observation in front of it");
    write_register(ADDRESS_SAMPLE_SELECT, 21);
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    key = new_key(-1, useful_class);
    post(observation(3'd0, key, new_line(region(1))), 3);
    wait_sent();
    drain(20);
    post(observation(3'd0, key, new_line(region(1))));
    post(register_write(ADDRESS_USEFULNESS, 8));
    wait_sent();
    settle();
    read_counters(counters);
    if (counters[COUNT_DROP_USEFULNESS] != 1)
      fail("a USEFULNESS write acted on the pair of the observation in front of it");
    write_register(ADDRESS_SAMPLE_SELECT, 0);
    write_register(ADDRESS_USEFULNESS, 8);
  endtask

  // Trains a pair of the class onto a sampled successor, lets a chain of the
  // class offer it, and sends the given feedback kind for it.
  task automatic sampled_useless_record(int useful_class, bit [2:0] kind, int region_number);
    burgee_pf_key key;
    bit [41:0]    trigger;
    bit [41:0]    successor;
    key       = new_key(-1, useful_class);
    trigger   = new_line(region(1));
    successor = new_line(region(region_number), 1);
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(key, trigger, successor);
    write_register(ADDRESS_DEGREE, 1);
    post(observation(3'd0, new_key(-1, useful_class), trigger));
    wait_sent();
    drain(30);
    write_register(ADDRESS_DEGREE, 0);
    post(observation(kind, new_key(), successor), 4);
    wait_sent();
  endtask

  // ==========================================================================
  // Region bases
  // ==========================================================================

  task automatic test_regions();
    two_bases_one_index();
    check_counters("two bases on one region index");
    expect_exact("regions");
    sixty_four_regions();
  endtask

  task automatic two_bases_one_index();
    bit [28:0] first_base;
    bit [28:0] second_base;
    bit [41:0] p;
    bit [41:0] q;
    bit [41:0] r;
    bit [41:0] x1;
    bit [41:0] x3;
    bit [41:0] y2;
    longint unsigned earlier[COUNTER_TOTAL];
    longint unsigned later[COUNTER_TOTAL];
    first_base  = region(40);
    second_base = burgee_pf_hash::base_with_index(region_upper ^ 21'h10101, 8'd40);
    p  = new_line(region(1));
    q  = new_line(region(1));
    r  = new_line(region(1));
    x1 = new_line(first_base);
    x3 = new_line(first_base);
    y2 = new_line(second_base);
    settle();
    read_counters(earlier);
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(new_key(), p, x1);
    write_register(ADDRESS_DEGREE, 1);
    readout(p);
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(new_key(), q, y2);
    write_register(ADDRESS_DEGREE, 1);
    readout(p);
    readout(q);
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(new_key(), r, x3);
    write_register(ADDRESS_DEGREE, 1);
    readout(p);
    readout(q);
    readout(r);
    void'(finish_chains("two bases on one region index"));
    settle();
    read_counters(later);
    if (later[COUNT_BASE_WRITES] - earlier[COUNT_BASE_WRITES] != 3)
      fail($sformatf("%0d base writes for three bases that displace each other, expected 3",
                     later[COUNT_BASE_WRITES] - earlier[COUNT_BASE_WRITES]));
  endtask

  task automatic sixty_four_regions();
    longint candidates;
    longint updates;
    longint duplicates;
    real    step_average;
    sustained(64, 32, 500, candidates, updates, duplicates, step_average);
    note($sformatf("successors over 64 regions: %0d candidates and %0d updates per 1000 cycles, %0d duplicates, average step %0.1f",
                   candidates * 1000 / 500, updates, duplicates, step_average));
    $display("MEASURE regions64_candidates_per_kcycle %0d", candidates * 1000 / 500);
    if (candidates * 1000 / 500 <= 1500)
      fail($sformatf("successors over 64 regions gave %0d candidates per 1000 cycles, at most the 1500 of the unfixed plan",
                     candidates * 1000 / 500));
  endtask

  // ==========================================================================
  // Sustained streams
  // ==========================================================================

  // Streams of lines, trained twice at one observation per cycle, then
  // observed at every third line, back to back, with chains of degree 3.
  // Each chain offers the two lines after its observation and the next
  // observed one, so no two chains predict the same line. Lines of one
  // stream change region every fourth line over region_count regions.
  task automatic sustained(int region_count, int warm, int window, output longint candidates,
                           output longint updates, output longint duplicates, output real step_average);
    int              streams;
    int              per_stream;
    int              length;
    int              total;
    int              ids[$];
    burgee_pf_key    keys[$];
    longint          first_edge;
    longint          window_start;
    longint          span;
    longint          load_of[bit [41:0]];
    int              seen[bit [41:0]];
    longint          step_total;
    longint          step_count;
    int              indirect;
    int              position;
    bit [41:0]       previous;
    longint unsigned counters[COUNTER_TOTAL];

    streams    = 2 * model.lanes;
    total      = warm + window;
    per_stream = (total + streams - 1) / streams + 1;
    length     = 3 * per_stream + 4;
    if (streams * length > 8192)
      fail("sustained streams do not fit one region's offsets");
    for (int s = 0; s < streams; s++)
      keys.push_back(new_key(s % model.lanes));
    model.go_loose("sustained streams");
    write_register(ADDRESS_DEGREE, 0);
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < length; i++)
        for (int s = 0; s < streams; s++)
          post(observation(3'd0, keys[s], stream_line(region_count, s, i, length)));
    wait_sent();
    settle();
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    write_register(ADDRESS_DEGREE, 3);
    transfer_edges.delete();
    for (int k = 0; k < per_stream; k++)
      for (int s = 0; s < streams; s++)
        ids.push_back(send(observation(k == 0 ? 3'd0 : 3'd1, keys[s], stream_line(region_count, s, 3 * k, length))));
    wait_sent();

    first_edge = accept_edge_of[ids[0]];
    foreach (ids[j])
      if (accept_edge_of[ids[j]] != first_edge + j) begin
        fail($sformatf("sustained observations not back to back at observation %0d", j));
        break;
      end
    window_start = accept_edge_of[ids[warm]];
    span         = accept_edge_of[ids[ids.size() - 1]] - first_edge + 1;
    settle();
    read_counters(counters);
    check_identities(counters, "sustained streams");

    candidates = 0;
    foreach (transfer_edges[i])
      if (transfer_edges[i] >= window_start && transfer_edges[i] < window_start + window)
        candidates++;
    updates = longint'(counters[COUNT_TRAINING_UPDATES]) * 1000 / span;

    // duplicates, and the step between consecutive candidates of one chain
    duplicates = 0;
    step_total = 0;
    step_count = 0;
    foreach (loose[i]) begin
      if (seen.exists(loose[i].line))
        duplicates++;
      seen[loose[i].line] = 1;
      load_of[loose[i].line] = loose[i].load_edge;
    end
    foreach (loose[i]) begin
      position = (int'(loose[i].line[12:0]) % length) % 3;
      if (position == 1)
        continue;
      previous = {loose[i].line[41:13], loose[i].line[12:0] - 13'd1};
      if (region_count > 1)
        previous = stream_line(region_count, int'(loose[i].line[12:0]) / length,
                               int'(loose[i].line[12:0]) % length - 1, length);
      if (load_of.exists(previous) && load_of[previous] < loose[i].load_edge) begin
        step_total += loose[i].load_edge - load_of[previous];
        step_count++;
      end
    end
    step_average = step_count > 0 ? real'(step_total) / real'(step_count) : 0.0;
    indirect = finish_chains("sustained streams");
    if (indirect != 0)
      fail($sformatf("%0d sustained candidates reached only through another core's candidate", indirect));
    if (candidates == 0)
      fail("no candidate in the sustained window");

    $display("MEASURE lookups_per_cycle %0.3f", real'(counters[COUNT_LOOKUPS]) / real'(span));
    $display("MEASURE insertions_per_cycle %0.3f", real'(counters[COUNT_INSERTIONS]) / real'(span));
    $display("MEASURE bank_occupancy %0.3f",
             (real'(counters[COUNT_LOOKUPS]) + 2.0 * real'(counters[COUNT_INSERTIONS])) / (8.0 * real'(span)));
    $display("MEASURE slot_cycles_per_lookup %0.2f",
             4.0 * real'(model.lanes) * real'(span) / real'(counters[COUNT_LOOKUPS] + 1));
    $display("MEASURE chain_drops %0d of %0d starts", counters[COUNT_CHAIN_DROPS],
             counters[COUNT_CHAIN_STARTS] + counters[COUNT_CHAIN_DROPS]);
    $display("MEASURE drops usefulness %0d queue %0d base %0d set %0d", counters[COUNT_DROP_USEFULNESS],
             counters[COUNT_DROP_QUEUE_FULL], counters[COUNT_DROP_BASE_FULL], counters[COUNT_DROP_SET_BUSY]);
  endtask

  // Offsets run through the streams in turn, and the region moves every
  // fourth line over region_count regions.
  function bit [41:0] stream_line(int region_count, int s, int i, int length);
    int offset;
    offset = s * length + i;
    return {region(100 + (offset / 4) % region_count), 13'(offset)};
  endfunction

  task automatic test_workload();
    longint candidates;
    longint updates;
    longint duplicates;
    real    step_average;
    sustained(1, 64, 1000, candidates, updates, duplicates, step_average);
    $display("FIGURE candidates_per_kcycle %0d", candidates);
    $display("FIGURE updates_per_kcycle %0d", updates);
    $display("FIGURE duplicate_candidates %0d", duplicates);
    $display("MEASURE average_step_cycles %0.2f", step_average);
  endtask

  // ==========================================================================
  // Contention
  // ==========================================================================

  task automatic test_contention();
    four_base_writes();
    check_counters("base writes against four responses");
    expect_exact("base writes against four responses");
    one_bank_pressure();
  endtask

  // Four chains of one lane start back to back from observations that each
  // queue a base write, so the base writes meet the four responses at the
  // region copy. Lookups avoid bank 0, where the insertions go.
  task automatic four_base_writes();
    burgee_pf_key   keys[4];
    bit [41:0]      triggers[4];
    bit [41:0]      heads[4];
    bit [41:0]      lines[$];
    burgee_pf_chain check;
    int             lane;
    for (int round = 0; round < 4; round++) begin
      lane = round % model.lanes;
      write_register(ADDRESS_DEGREE, 0);
      for (int i = 0; i < 4; i++) begin
        keys[i]     = new_key(lane);
        triggers[i] = bank_line(region(1), 0);
        heads[i]    = bank_line(region(60 + 4 * round + i), 1 + random.below(7));
        lines.delete();
        lines.push_back(heads[i]);
        for (int j = 0; j < 3; j++)
          lines.push_back(bank_line(region(2), 1 + random.below(7)));
        train(new_key(), lines, 2);
        post(observation(3'd0, keys[i], triggers[i]), 2);
      end
      wait_sent();
      drain(SET_BUSY_CLEAR + 10);
      write_register(ADDRESS_DEGREE, 3);
      for (int i = 0; i < 4; i++) begin
        check             = new();
        check.first_limit = 11 + 3 + 7;
        check.step_limit  = 9 + 3 + 7;
        void'(send_checked(observation(3'd0, keys[i], heads[i]), round, check));
      end
      wait_sent();
      drain(80);
      void'(finish_chains($sformatf("base writes against four responses, gap %0d", round)));
    end
  endtask

  // Next line of the region whose metadata bank is the given one.
  function bit [41:0] bank_line(bit [28:0] base, int bank);
    bit [41:0] line;
    for (int attempt = 0; attempt < 64; attempt++) begin
      line = new_line(base);
      if (burgee_pf_hash::bank(line) == 3'(bank))
        return line;
    end
    fail("no line on the asked bank");
    return line;
  endfunction

  // The given chain's lines after its first, within the worst-case step
  // plus the wait for an output slot behind the other lanes.
  function burgee_pf_chain bounded_chain(bit [41:0] lines[$], int bound);
    burgee_pf_chain check;
    check             = new();
    check.id          = model.chain_count++;
    check.given       = 1;
    check.first_limit = bound + 3 + model.lanes;
    check.step_limit  = bound + model.lanes;
    for (int j = 1; j < lines.size(); j++)
      check.lines.push_back(lines[j]);
    return check;
  endfunction

  // Every insertion on bank 0 at one per cycle while directed chains, whose
  // lookups also go to bank 0, run on every lane: each chain must finish
  // within the worst-case step of the interface.
  task automatic one_bank_pressure();
    burgee_pf_key    pressure;
    bit [41:0]       chain_lines[$][$];
    bit [41:0]       lines[$];
    int              bound;
    longint unsigned counters[COUNTER_TOTAL];
    bound = 9 + 4 * (model.lanes + 1) + 3 + 7;
    write_register(ADDRESS_DEGREE, 0);
    for (int c = 0; c < 2 * model.lanes; c++) begin
      lines.delete();
      for (int j = 0; j < 7; j++)
        lines.push_back(bank_line(region(3), 0));
      chain_lines.push_back(lines);
      train(new_key(), lines, 2);
    end
    wait_sent();
    settle();
    model.go_loose("insertions on one bank at one per cycle");
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    // Every lane starts a chain during the pressure: first in consecutive
    // cycles, then nine cycles apart, so that later steps of all lanes reach
    // bank 0 in the same cycle.
    pressure = new_key();
    for (int i = 0; i < 320; i++) begin
      post(observation(3'd0, pressure, bank_line(region(4), 0)));
      if (i == 80) begin
        post(register_write(ADDRESS_DEGREE, 6));
        for (int c = 0; c < model.lanes; c++)
          void'(send_checked(observation(3'd0, new_key(c), chain_lines[c][0]), 0,
                             bounded_chain(chain_lines[c], bound)));
        post(register_write(ADDRESS_DEGREE, 0));
      end
      if (i == 200)
        for (int c = 0; c < model.lanes; c++) begin
          post(register_write(ADDRESS_DEGREE, 6));
          void'(send_checked(observation(3'd0, new_key(c), chain_lines[model.lanes + c][0]), 0,
                             bounded_chain(chain_lines[model.lanes + c], bound)));
          post(register_write(ADDRESS_DEGREE, 0));
          for (int j = 0; j < 6; j++)
            post(observation(3'd0, pressure, bank_line(region(4), 0)));
        end
    end
    wait_sent();
    settle();
    void'(finish_chains("one bank under insertions"));
    read_counters(counters);
    check_identities(counters, "one bank under insertions");
    if (counters[COUNT_DROP_QUEUE_FULL] == 0)
      fail("insertions on one bank never filled the insertion queue, so the pressure did not arise");
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic test_random();
    burgee_pf_key    keys[8];
    bit [41:0]       pool[$];
    int              walk[8];
    int              choice;
    int              reset_at;
    bit [2:0]        kind;
    bit [7:0]        address;
    int              gap;
    longint unsigned counters[COUNTER_TOTAL];

    // pool lines eight offsets apart, so that a corrupted low bit leaves it
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 24; i++) begin
        pool.push_back(new_line(region(70 + r), -1));
        next_offset = (next_offset + 7) % 8192;
      end
    foreach (keys[k]) begin
      keys[k] = new_key();
      walk[k] = random.below(pool.size());
    end
    model.go_loose("random traffic");
    reset_at = 3000 + random.below(3000);
    for (int n = 0; n < 12000; n++) begin
      choice = random.below(100);
      if (n == 9000) begin
        wait_sent();
        settle();
        read_counters(counters);
        check_identities(counters, "random traffic before the reset");
        void'(finish_chains("random traffic before the reset"));
        post(register_write(ADDRESS_COUNTER_CLEAR, 0));
      end
      if (n == reset_at) begin
        wait_sent();
        step(random.below(30));
        draw_phases();
        #(period_ns * reset_fraction);
        tx_queue.delete();
        reset_now();
        model.go_loose("random traffic after reset");
        foreach (keys[k])
          keys[k] = new_key();
      end
      if (n % 200 == 0) begin
        stat_ready_percent    = 50 + random.below(51);
        cand_ready_percent[0] = 40 + random.below(61);
        cand_ready_percent[1] = 40 + random.below(61);
      end
      if (choice < 75) begin
        kind = random.below(20) < 12 ? 3'd0 : (random.below(8) < 5 ? 3'd1 : (random.below(4) < 3 ? 3'd2 : 3'(3 + 3 * random.below(2))));
        choice = random.below(8);
        walk[choice] = random.chance(75) ? (walk[choice] + 1) % pool.size() : random.below(pool.size());
        gap = random.chance(85) ? 0 : random.below(3);
        post(observation(kind, keys[choice], pool[walk[choice]]), gap);
      end else if (choice < 85) begin
        case (random.below(6))
          0:       post(register_write(ADDRESS_DEGREE, random.below(16)));
          1:       post(register_write(ADDRESS_CONFIDENCE, random.below(4)));
          2:       post(register_write(ADDRESS_SAMPLE_SELECT, random.below(4)));
          3:       post(register_write(ADDRESS_USEFULNESS, 6 + random.below(5)));
          4:       post(register_write(ADDRESS_ENABLE, random.chance(85)));
          default: begin
            address = 8'(random.below(256)) | 8'h80;
            post(register_write(address, random.next()));
          end
        endcase
      end else begin
        case (random.below(4))
          0:       address = 8'(random.below(7));
          1:       address = 8'(ADDRESS_COUNTERS + random.below(COUNTER_TOTAL));
          2:       address = 8'(ADDRESS_USEFUL + random.below(64));
          default: address = 8'(random.below(256));
        endcase
        gap = random.chance(85) ? 0 : random.below(3);
        post(register_read(address), gap);
      end
      if (tx_queue.size() > 16)
        wait_sent();
    end
    wait_sent();
    post(register_write(ADDRESS_ENABLE, 1));
    settle();
    read_counters(counters);
    check_identities(counters, "random traffic");
    void'(finish_chains("random traffic"));
    note($sformatf("random traffic: %0d candidates, %0d lookups, %0d pairs", counters[COUNT_CANDIDATES],
                   counters[COUNT_LOOKUPS], counters[COUNT_PAIRS]));
  endtask

  // ==========================================================================
  // Four-state check
  // ==========================================================================

  // A short run through every unit; the monitor rejects an unknown control
  // output, or unknown data under a valid, from the first reset on.
  task automatic test_xcheck();
    burgee_pf_key key;
    bit [41:0]    lines[$];
    bit [2:0]     kind;
    int           gap;
    check_defaults("four-state", 0);
    key = new_key();
    new_sequence(region(1), 6, lines);
    write_register(ADDRESS_DEGREE, 0);
    write_register(ADDRESS_SAMPLE_SELECT, 1);
    train(key, lines, 2);
    wait_sent();
    drain(30);
    write_register(ADDRESS_DEGREE, 5);
    cand_ready_percent[0] = 50;
    cand_ready_percent[1] = 50;
    stat_ready_percent    = 50;
    void'(start_chain(lines[0]));
    wait_sent();
    step(80);
    drain(20);
    void'(finish_chains("four-state chain"));
    model.go_loose("four-state traffic");
    cand_ready_percent[0] = 50;
    cand_ready_percent[1] = 50;
    for (int i = 0; i < 40; i++)
      gap  = random.below(2);
      kind = 3'(random.below(3));
      post(observation(kind, key, lines[random.below(6)]), gap);
    post(register_read(ADDRESS_COUNTERS + COUNT_CANDIDATES));
    wait_sent();
    settle();
    void'(finish_chains("four-state traffic"));
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  task automatic run_test();
    read_lanes();
    readout_lane = 0;
    case (test_name)
      "reset":      begin watchdog_edges = 60000;  test_reset();      end
      "registers":  begin watchdog_edges = 20000;  test_registers();  end
      "handshake":  begin watchdog_edges = 20000;  test_handshake();  end
      "chains":     begin watchdog_edges = 30000;  test_chains();     end
      "queues":     begin watchdog_edges = 20000;  test_queues();     end
      "training":   begin watchdog_edges = 20000;  test_training();   end
      "regions":    begin watchdog_edges = 20000;  test_regions();    end
      "contention": begin watchdog_edges = 20000;  test_contention(); end
      "workload":   begin watchdog_edges = 30000;  test_workload();   end
      "random":     begin watchdog_edges = 120000; test_random();     end
      "xcheck":     begin watchdog_edges = 5000;   test_xcheck();     end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
