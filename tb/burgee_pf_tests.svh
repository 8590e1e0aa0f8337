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
    reset_into_queues();
  endtask

  // Each queue and table is left full or holding entries when rst_n falls,
  // and the block must then behave as after its first reset.
  task automatic reset_into_queues();
    burgee_pf_key key;
    bit [28:0]    base;
    bit [41:0]    sampled[$];
    bit [41:0]    lines[$];
    bit [41:0]    starts[$];
    bit [41:0]    line;
    bit [41:0]    remembered;

    // insertion queue full
    model.go_loose("insertion queue filled for a reset");
    write_register(ADDRESS_DEGREE, 0);
    key  = new_key();
    base = region(30);
    for (int i = 0; i < 40; i++)
      post(observation(3'd0, key, burgee_pf_hash::line_in_region(base, 13'h1000 | 13'(i << 3))));
    step(25 + random.below(10));
    reset_mid_traffic();
    probe_after_reset("reset with the insertion queue full");

    // base-write queue full
    model.go_loose("base-write queue filled for a reset");
    write_register(ADDRESS_DEGREE, 0);
    key = new_key();
    for (int i = 0; i < 40; i++)
      post(observation(3'd0, key, new_line(region(40 + i))));
    step(15 + random.below(10));
    reset_mid_traffic();
    probe_after_reset("reset with the base-write queue full");

    // every chain slot and lane queue full behind a stalled output
    write_register(ADDRESS_DEGREE, 0);
    for (int c = 0; c < 4 * model.lanes; c++) begin
      new_sequence(region(24), 8, lines);
      starts.push_back(lines[0]);
      train(new_key(), lines, 1);
    end
    wait_sent();
    drain(SET_BUSY_CLEAR + 6);
    model.go_loose("chains stalled for a reset");
    write_register(ADDRESS_DEGREE, 15);
    cand_ready_percent[0] = 0;
    cand_ready_percent[1] = 0;
    foreach (starts[c])
      void'(start_chain(starts[c], c % model.lanes));
    wait_sent();
    step(40 + random.below(20));
    reset_mid_traffic();
    probe_after_reset("reset with every chain slot busy");

    // sampler records and a last-address entry held across a reset
    write_register(ADDRESS_DEGREE, 0);
    write_register(ADDRESS_SAMPLE_SELECT, 0);
    key = new_key();
    lines.delete();
    lines.push_back(new_line(region(1)));
    for (int i = 0; i < 4; i++) begin
      line = new_line(region(80 + i), 1);
      sampled.push_back(line);
      lines.push_back(line);
    end
    train(new_key(), lines, 2);
    wait_sent();
    drain(SET_BUSY_CLEAR + 6);
    write_register(ADDRESS_DEGREE, 4);
    void'(start_chain(lines[0]));
    remembered = new_line(region(1));
    post(observation(3'd0, key, remembered), 2);
    wait_sent();
    drain(40);
    draw_phases();
    #(period_ns * reset_fraction);
    reset_now();
    write_register(ADDRESS_DEGREE, 0);
    foreach (sampled[i])
      post(observation(3'd1, new_key(), sampled[i]), 2);
    post(observation(3'd0, key, new_line(region(1))), 2);
    post(register_write(ADDRESS_DEGREE, 4));
    wait_sent();
    drain(30);
    probe_after_reset("reset with sampler records and a trained key");
  endtask

  // rst_n falls at a random point of the cycle, with the packets not yet
  // offered withdrawn.
  task automatic reset_mid_traffic();
    draw_phases();
    #(period_ns * reset_fraction);
    tx_queue.delete();
    reset_now();
    wait_sent();
  endtask

  // Register and counter reset values, then one trained chain on every lane,
  // all predicted exactly.
  task automatic probe_after_reset(string where);
    bit [41:0] lines[$];
    bit [41:0] starts[$];
    bit        taken[int];
    check_defaults(where, 1);
    write_register(ADDRESS_DEGREE, 0);
    for (int l = 0; l < model.lanes; l++) begin
      // Lines of two regions can share a metadata set, so every line takes
      // a set of its own.
      lines.delete();
      for (int i = 0; i < 5; i++)
        lines.push_back(line_on_free_set(region(5 + l), taken));
      starts.push_back(lines[0]);
      train(new_key(), lines, 2);
    end
    wait_sent();
    drain(SET_BUSY_CLEAR + 6);
    write_register(ADDRESS_DEGREE, 4);
    for (int l = 0; l < model.lanes; l++)
      void'(start_chain(starts[l], l));
    wait_sent();
    drain(40);
    void'(finish_chains(where));
    check_counters(where);
    expect_exact(where);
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
    every_way();
    confidence_matrix();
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
  // confidence with every replacement bit set. A bank of -1 takes any.
  task automatic replacement_rules(int bank = -1);
    bit [41:0] triggers[9];
    bit [41:0] successors[9];
    bit [20:0] h;
    int        order[$];
    write_register(ADDRESS_DEGREE, 0);
    h = 21'(random.next());
    if (bank >= 0)
      h[2:0] = 3'(bank);
    for (int i = 0; i < 9; i++) begin
      h[20:11]      = 10'(random.next());
      triggers[i]   = burgee_pf_hash::line_with_index(21'(random.next()), h);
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
    insertion_bursts();
    insertion_queue_positions();
    set_busy_window();
    lane_filters();
    recent_bases();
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
      a = burgee_pf_hash::line_with_index(21'(random.next()), h);
      h[20:11] = 10'(random.next());
      b = burgee_pf_hash::line_with_index(21'(random.next()), h);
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
      post(observation(3'd0, key, burgee_pf_hash::line_in_region(base, 13'h1000 | 13'(i << 3))));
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
    usefulness_walk();
  endtask

  // Two cores interleave on one PC hash, and each core's lines pair with its
  // own, never with the other core's.
  task automatic two_cores_one_pc();
    burgee_pf_key    three;
    burgee_pf_key    nine;
    bit [41:0]       own[$];
    bit [41:0]       other[$];
    bit [15:0]       pc;
    bit              taken[int];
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
    for (int i = 0; i < 5; i++) begin
      own.push_back(line_on_free_set(region(1), taken));
      other.push_back(line_on_free_set(region(2), taken));
    end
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

    // An even length would put the same line of every stream on one metadata
    // bank, so that training and chains of all streams queue at that bank in
    // turn. An odd length spreads consecutive streams over the eight banks.
    if (length % 2 == 0)
      length++;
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

    // Training must keep pace with one pair per cycle, or the chains below
    // end early. Base-write drops are expected where the streams cross many regions.
    read_counters(counters);
    if (counters[COUNT_DROP_QUEUE_FULL] != 0 || counters[COUNT_DROP_SET_BUSY] != 0)
      fail($sformatf("sustained training dropped %0d of %0d pairs on a full insertion queue and %0d at a busy set",
                     counters[COUNT_DROP_QUEUE_FULL], counters[COUNT_PAIRS], counters[COUNT_DROP_SET_BUSY]));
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
      position = stream_position(loose[i].line);
      if ((position % length) % 3 == 1)
        continue;
      previous = stream_line(region_count, position / length, position % length - 1, length);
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

  // Positions run through the streams in turn, and the region moves every
  // fourth line over region_count regions. A position is the low 13 bits of
  // its line's {tag, set, bank}, so consecutive positions take consecutive
  // banks, and a candidate gives its position back.
  function bit [41:0] stream_line(int region_count, int s, int i, int length);
    int position;
    position = s * length + i;
    return burgee_pf_hash::line_in_region(region(100 + (position / 4) % region_count), 13'(position));
  endfunction

  function int stream_position(bit [41:0] line);
    bit [20:0] index;
    index = burgee_pf_hash::index(line);
    return int'(index[12:0]);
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
    bank_arbitration();
    slot_pairs();
    lookups_beside_insertions();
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

  // Chains on every lane walk a ring of four lines in one set while the same
  // pairs are trained again, so that insertions reach the bank beside
  // lookups of their set. Only an insertion in flight makes a set busy.
  task automatic lookups_beside_insertions();
    burgee_pf_key    trainer;
    bit [41:0]       ring[4];
    int              set;
    longint unsigned counters[COUNTER_TOTAL];
    restart("lookups beside insertions");
    for (int bank = 0; bank < 8; bank++) begin
      set = random.below(256);
      for (int t = 0; t < 4; t++)
        ring[t] = hashed_line(region(24), bank, set, t);
      trainer = new_key();
      write_register(ADDRESS_DEGREE, 0);
      write_register(ADDRESS_COUNTER_CLEAR, 0);
      for (int i = 0; i < 9; i++)
        post(observation(3'd0, trainer, ring[i % 4]), SET_BUSY_CLEAR + 6);
      wait_sent();
      drain(SET_BUSY_CLEAR + 10);
      write_register(ADDRESS_DEGREE, 15);
      for (int lane = 0; lane < model.lanes; lane++)
        void'(start_chain(ring[0], lane));
      post(register_write(ADDRESS_DEGREE, 0));
      for (int i = 0; i < 8; i++)
        post(observation(3'd0, trainer, ring[(i + 1) % 4]), SET_BUSY_CLEAR + 6);
      wait_sent();
      settle();
      read_counters(counters);
      check_identities(counters, $sformatf("lookups beside insertions, bank %0d", bank));
      expect_exact($sformatf("lookups beside insertions, bank %0d", bank));
      if (counters[COUNT_DROP_SET_BUSY] != 0)
        fail($sformatf("bank %0d dropped %0d insertions at a set with only lookups in flight", bank,
                       counters[COUNT_DROP_SET_BUSY]));
      void'(finish_chains($sformatf("lookups beside insertions, bank %0d", bank)));
    end
  endtask

  // ==========================================================================
  // One bank at its worst case
  // ==========================================================================

  // Line of the region whose metadata hash has the given bank, set and low
  // two tag bits. The high tag bits follow from the region.
  function bit [41:0] hashed_line(bit [28:0] base, int bank, int set, int tag_low);
    bit [20:0] index;
    index = {base[7:0] ^ base[28:21], 2'(tag_low), 8'(set), 3'(bank)};
    return burgee_pf_hash::line_with_index(base[28:8], index);
  endfunction

  // Four chains of degree 15 on every lane look up one bank only, while a
  // training stream at one pair per cycle keeps the insertion queue full of
  // pairs for the same bank. Bank waits and chain steps are read from the
  // candidate load edges.
  task automatic test_banks();
    int              bank;
    int              chain_total;
    int              wait_bound;
    int              step_bound;
    burgee_pf_key    pressure;
    bit [41:0]       chain_lines[$][$];
    bit [41:0]       lines[$];
    burgee_pf_chain  given[$];
    burgee_pf_chain  check;
    longint unsigned counters[COUNTER_TOTAL];
    int              pressure_count;

    bank        = random.below(8);
    chain_total = 4 * model.lanes;
    wait_bound  = model.lanes + 1;
    step_bound  = 9 + 4 * (model.lanes + 1) + 3 + 7;

    // chain lines, each lookup on the bank and on a set of its own per region
    for (int c = 0; c < chain_total; c++) begin
      lines.delete();
      for (int j = 0; j < 15; j++)
        lines.push_back(hashed_line(region(10 + c / 16), bank, (c % 16) * 15 + j, 0));
      lines.push_back(hashed_line(region(10 + c / 16), bank, (c % 16) * 15 + 14, 1));
      foreach (lines[j])
        if (burgee_pf_hash::bank(lines[j]) != 3'(bank))
          fail($sformatf("chain line 0x%011h is not on bank %0d", lines[j], bank));
      chain_lines.push_back(lines);
    end

    // two passes of training, with a gap that the bank can follow
    write_register(ADDRESS_DEGREE, 0);
    for (int pass = 0; pass < 2; pass++)
      for (int c = 0; c < chain_total; c++)
        train(new_key(), chain_lines[c], 2);
    wait_sent();
    settle();
    read_counters(counters);
    check_identities(counters, "bank worst case, training");
    if (counters[COUNT_INSERTIONS] != counters[COUNT_PAIRS] || counters[COUNT_DROP_SET_BUSY] != 0)
      fail($sformatf("bank worst case: training inserted %0d of %0d pairs, %0d dropped at a busy set",
                     counters[COUNT_INSERTIONS], counters[COUNT_PAIRS], counters[COUNT_DROP_SET_BUSY]));
    expect_exact("bank worst case, training");

    // The insertion stream uses the last sets and a region of its own, so
    // that its new entries never displace a chain's way.
    model.go_loose("insertions and lookups on one bank");
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    pressure       = new_key();
    pressure_count = 0;
    for (int i = 0; i < 64; i++)
      post(observation(3'd0, pressure, pressure_line(bank, pressure_count++)));

    // four chains for each lane, lanes in turn
    post(register_write(ADDRESS_DEGREE, 15));
    for (int c = 0; c < chain_total; c++) begin
      check       = new();
      check.id    = model.chain_count++;
      check.given = 1;
      check.lane  = c % model.lanes;
      for (int j = 1; j < chain_lines[c].size(); j++)
        check.lines.push_back(chain_lines[c][j]);
      given.push_back(check);
      void'(send_checked(observation(3'd0, new_key(c % model.lanes), chain_lines[c][0]), 0, check));
    end
    post(register_write(ADDRESS_DEGREE, 0));
    for (int i = 0; i < 16 * step_bound; i++)
      post(observation(3'd0, pressure, pressure_line(bank, pressure_count++)));
    wait_sent();
    settle();
    read_counters(counters);
    check_identities(counters, "bank worst case");
    measure_bank(given, wait_bound, step_bound);
    void'(finish_chains("bank worst case"));
    $display("MEASURE bank_pressure pairs %0d inserted %0d dropped on a full queue %0d at a busy set %0d",
             counters[COUNT_PAIRS], counters[COUNT_INSERTIONS], counters[COUNT_DROP_QUEUE_FULL],
             counters[COUNT_DROP_SET_BUSY]);
    if (counters[COUNT_DROP_QUEUE_FULL] == 0)
      fail("bank worst case: the insertion queue never filled, so training did not compete");

    stride_chains();
  endtask

  // Pressure lines cycle over 16 sets and four tags of their own region.
  function bit [41:0] pressure_line(int bank, int i);
    return hashed_line(region(20), bank, 240 + i % 16, (i / 16) % 4);
  endfunction

  // Every lookup of these chains hits and nothing waits behind the output,
  // so a candidate is loaded exactly 7 cycles after its bank grant. A lane
  // loads its request register at the grant of its previous request, or
  // when the chain is ready: 3 cycles after the start's acceptance, or 8
  // after the chain's previous grant. The wait is what remains up to the
  // grant, less the crossbar cycle.
  task automatic measure_bank(burgee_pf_chain given[$], int wait_bound, int step_bound);
    longint grant[$];
    int     owner[$];
    int     order[$];
    int     next_of[$];
    longint previous_grant;
    longint ready;
    longint request;
    longint wait_cycles;
    longint worst_wait;
    longint worst_step;
    longint wait_total;
    int     wait_count;
    int     at_bound;
    int     doubles;
    int     chain;
    int     k;
    bit     seen[longint];

    worst_wait = 0;
    worst_step = 0;
    wait_total = 0;
    wait_count = 0;
    at_bound   = 0;
    doubles    = 0;
    foreach (given[c]) begin
      if (!given[c].complete()) begin
        fail($sformatf("bank worst case: chain %0d gave %0d of %0d candidates, so no figure", given[c].id,
                       given[c].taken, given[c].lines.size()));
        return;
      end
      for (int j = 0; j < given[c].load_edges.size(); j++) begin
        if (seen.exists(given[c].load_edges[j]))
          doubles++;
        seen[given[c].load_edges[j]] = 1;
        if (j > 0 && given[c].load_edges[j] - given[c].load_edges[j - 1] > worst_step)
          worst_step = given[c].load_edges[j] - given[c].load_edges[j - 1];
      end
    end
    if (doubles != 0)
      fail($sformatf("bank worst case: %0d candidates loaded at the edge of another, so no grant edges",
                     doubles));

    for (int lane = 0; lane < model.lanes; lane++) begin
      // the lane's grants in time order, across its chains
      grant.delete();
      owner.delete();
      foreach (given[c])
        if (given[c].lane == lane)
          for (int j = 0; j < given[c].load_edges.size(); j++) begin
            grant.push_back(given[c].load_edges[j] - 7);
            owner.push_back(c);
          end
      order.delete();
      foreach (grant[i])
        order.push_back(i);
      order.sort() with (grant[item]);
      next_of.delete();
      foreach (given[c])
        next_of.push_back(0);

      previous_grant = -1;
      foreach (order[n]) begin
        chain = owner[order[n]];
        k     = next_of[chain]++;
        ready = k == 0 ? given[chain].accept_edge + 3 : given[chain].load_edges[k - 1] - 7 + 8;
        request     = previous_grant > ready ? previous_grant : ready;
        wait_cycles = grant[order[n]] - request - 1;
        if (wait_cycles < 0)
          fail($sformatf("bank worst case: lane %0d lookup %0d of chain %0d granted %0d cycles before its request",
                         lane, k + 1, given[chain].id, -wait_cycles));
        if (wait_cycles > worst_wait)
          worst_wait = wait_cycles;
        if (wait_cycles >= wait_bound)
          at_bound++;
        wait_total += wait_cycles;
        wait_count++;
        previous_grant = grant[order[n]];
      end
    end

    $display("FIGURE bank_worst_wait %0d", worst_wait);
    $display("MEASURE bank_wait_bound %0d (LANES + 1)", wait_bound);
    $display("FIGURE chain_worst_step %0d", worst_step);
    $display("MEASURE chain_step_bound %0d (9 + 4 x (LANES + 1) + 3 + 7)", step_bound);
    $display("MEASURE bank_average_wait %0.2f over %0d lookups, %0d at the bound",
             real'(wait_total) / real'(wait_count), wait_count, at_bound);
    if (worst_wait > wait_bound)
      fail($sformatf("a lookup waited %0d cycles at its bank, bound %0d", worst_wait, wait_bound));
    if (worst_step > step_bound)
      fail($sformatf("a chain step took %0d cycles, bound %0d", worst_step, step_bound));

    // With every lane at the bank, round robin makes each lookup wait for
    // the other lanes. Less means the contention never arose.
    if (worst_wait < model.lanes - 1 || worst_step < 3 * model.lanes)
      fail($sformatf("bank worst case: worst wait %0d and step %0d, so the lanes never all met at the bank",
                     worst_wait, worst_step));
  endtask

  // ==========================================================================
  // Chains on a 4 KB stride
  // ==========================================================================

  // Chain c walks the 16 consecutive 4 KB pages from 16c, so every line is
  // a multiple of 64 and the lines share their bits 41:21. Four chains of
  // degree 15 run on every lane with both cand_ready high, and the candidate
  // rate is counted at the ports over a window in which every lane is busy.
  task automatic stride_chains();
    int              chain_total;
    int              first_page;
    int              warm;
    int              window;
    int              bank_use[8];
    int              banks_used;
    bit [41:0]       chain_lines[$][$];
    bit [41:0]       lines[$];
    longint          window_start;
    longint          candidates;
    longint          rate;
    longint unsigned counters[COUNTER_TOTAL];

    restart("bank worst case");
    chain_total = 4 * model.lanes;
    first_page  = 512 * random.below(64);
    warm        = 16;
    window      = 160;

    foreach (bank_use[b])
      bank_use[b] = 0;
    for (int c = 0; c < chain_total; c++) begin
      lines.delete();
      for (int j = 0; j < 16; j++)
        lines.push_back({region_upper, 21'((first_page + 16 * c + j) << 6)});
      for (int j = 0; j < 15; j++)
        bank_use[burgee_pf_hash::bank(lines[j])]++;
      chain_lines.push_back(lines);
    end

    // stimulus check, on the model's hash
    banks_used = 0;
    foreach (bank_use[b])
      if (bank_use[b] > 0)
        banks_used++;
    $display("MEASURE stride_lookups_per_bank %0d %0d %0d %0d %0d %0d %0d %0d", bank_use[0], bank_use[1],
             bank_use[2], bank_use[3], bank_use[4], bank_use[5], bank_use[6], bank_use[7]);
    if (banks_used != 8)
      fail($sformatf("stride chains: the lines look up only %0d of the 8 banks", banks_used));

    // training, one key per chain
    write_register(ADDRESS_DEGREE, 0);
    foreach (chain_lines[c])
      train(new_key(), chain_lines[c], 2);
    wait_sent();
    settle();
    read_counters(counters);
    check_identities(counters, "stride chains, training");
    if (counters[COUNT_INSERTIONS] != counters[COUNT_PAIRS] || counters[COUNT_PAIRS] != 15 * chain_total)
      fail($sformatf("stride chains: training inserted %0d of %0d pairs, %0d expected", counters[COUNT_INSERTIONS],
                     counters[COUNT_PAIRS], 15 * chain_total));
    expect_exact("stride chains, training");

    // four chains on every lane, started back to back
    write_register(ADDRESS_COUNTER_CLEAR, 0);
    write_register(ADDRESS_DEGREE, 15);
    cand_ready_percent[0] = 100;
    cand_ready_percent[1] = 100;
    transfer_edges.delete();
    for (int c = 0; c < chain_total; c++)
      void'(start_chain(chain_lines[c][0], c % model.lanes));
    wait_sent();
    settle();
    read_counters(counters);
    check_identities(counters, "stride chains");
    expect_exact("stride chains");
    void'(finish_chains("stride chains"));

    // rate over the window
    if (transfer_edges.size() == 0) begin
      fail("stride chains: no candidate at the ports");
      return;
    end
    window_start = transfer_edges[0] + warm;
    candidates   = 0;
    foreach (transfer_edges[i])
      if (transfer_edges[i] >= window_start && transfer_edges[i] < window_start + window)
        candidates++;
    rate = candidates * 1000 / window;
    $display("FIGURE stride_candidates_per_kcycle %0d", rate);
    $display("MEASURE stride_window %0d candidates in %0d cycles from edge %0d, %0d in all over %0d cycles",
             candidates, window, window_start, transfer_edges.size(),
             transfer_edges[transfer_edges.size() - 1] - transfer_edges[0] + 1);
    $display("MEASURE stride_lookups %0d hits %0d", counters[COUNT_LOOKUPS], counters[COUNT_LOOKUP_HITS]);

    // One bank serves one lookup per cycle and the output two, so 1.5 tells a spread from one bank.
    if (2 * candidates < 3 * window)
      fail($sformatf("stride chains: %0d candidates per 1000 cycles, at least 1500 expected", rate));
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
    for (int i = 0; i < 40; i++) begin
      gap  = random.below(2);
      kind = 3'(random.below(3));
      post(observation(kind, key, lines[random.below(6)]), gap);
    end
    post(register_read(ADDRESS_COUNTERS + COUNT_CANDIDATES));
    wait_sent();
    settle();
    void'(finish_chains("four-state traffic"));
  endtask

  // ==========================================================================
  // Helpers of the per-instance sub-tests
  // ==========================================================================

  // A reset between sub-tests empties the metadata, the filters and the key
  // pool, so that each starts from known tables.
  task automatic restart(string where);
    wait_sent();
    drain(20);
    void'(finish_chains(where));
    draw_phases();
    pulse_reset(16, reset_fraction, release_fraction);
    recent_sets.delete();
  endtask

  // Metadata sets of the latest triggers, so that a new trigger keeps clear
  // of an update still in flight on its set.
  bit [10:0] recent_sets[$];

  function bit set_is_recent(bit [41:0] line);
    bit [10:0] set_key;
    set_key = {burgee_pf_hash::bank(line), burgee_pf_hash::metadata_set(line)};
    foreach (recent_sets[i])
      if (recent_sets[i] == set_key)
        return 1;
    return 0;
  endfunction

  function void note_set(bit [41:0] line);
    recent_sets.push_back({burgee_pf_hash::bank(line), burgee_pf_hash::metadata_set(line)});
    if (recent_sets.size() > 12)
      void'(recent_sets.pop_front());
  endfunction

  function bit [41:0] spaced_line(bit [28:0] base);
    bit [41:0] line;
    for (int attempt = 0; attempt < 64; attempt++) begin
      line = new_line(base);
      if (!set_is_recent(line))
        break;
    end
    note_set(line);
    return line;
  endfunction

  // Next line of the region on a metadata bank and set that no line in taken
  // holds, for trigger lists that must not meet on a set.
  function automatic bit [41:0] line_on_free_set(bit [28:0] base, ref bit taken[int]);
    bit [41:0] line;
    int        set_key;
    for (int attempt = 0; attempt < 256; attempt++) begin
      line    = new_line(base);
      set_key = {burgee_pf_hash::bank(line), burgee_pf_hash::metadata_set(line)};
      if (!taken.exists(set_key)) begin
        taken[set_key] = 1;
        return line;
      end
    end
    fail("no line of the region on a free metadata set");
    return line;
  endfunction

  // A trigger line on the given metadata bank and set, with a random tag.
  function bit [41:0] line_on_set(int bank, int set);
    bit [20:0] h;
    h       = 21'(random.next());
    h[2:0]  = 3'(bank);
    h[10:3] = 8'(set);
    return burgee_pf_hash::line_with_index(21'(random.next()), h);
  endfunction

  function int start_chain_with(burgee_pf_key key, bit [41:0] line, int gap = 0);
    burgee_pf_chain check;
    check = new();
    return send_checked(observation(3'd0, key, line), gap, check);
  endfunction

  function int start_chain_at(bit [41:0] line, int lane, longint accept_edge, bit timed);
    int id;
    id = start_chain(line, lane, timed);
    tx_queue[tx_queue.size() - 1].offer_after = accept_edge - 1;
    return id;
  endfunction

  // Chains from the given lines on the given lanes, at most four to a lane
  // at a time, so that every start finds a free slot on its lane.
  task automatic readout_batches(bit [41:0] triggers[$], int lanes[$]);
    int per_lane[8];
    int waiting[$];
    int later[$];
    foreach (triggers[i])
      waiting.push_back(i);
    while (waiting.size() > 0) begin
      foreach (per_lane[l])
        per_lane[l] = 0;
      later.delete();
      foreach (waiting[n]) begin
        if (per_lane[lanes[waiting[n]]] < 4) begin
          void'(start_chain(triggers[waiting[n]], lanes[waiting[n]]));
          per_lane[lanes[waiting[n]]]++;
        end else begin
          later.push_back(waiting[n]);
        end
      end
      wait_sent();
      drain(20);
      waiting = later;
    end
  endtask

  // ==========================================================================
  // Every way of every bank
  // ==========================================================================

  task automatic every_way();
    for (int bank = 0; bank < 8; bank++) begin
      if (bank % 4 == 0)
        restart($sformatf("ways before bank %0d", bank));
      ways_of_bank(bank);
      replacement_rules(bank);
    end
    check_counters("every way of every bank");
    expect_exact("every way of every bank");
  endtask

  // Four tags fill one set of the bank, and each way is hit, reinforced,
  // weakened and given a new target, read back after each step from a lane
  // that has not offered that line before. A fifth tag then takes way 0.
  task automatic ways_of_bank(int bank);
    bit [41:0] triggers[5];
    bit [41:0] first[5];
    bit [41:0] second[5];
    int        set;
    int        round;
    bit        clash;
    set = random.below(256);
    for (int i = 0; i < 5; i++) begin
      do begin
        triggers[i] = line_on_set(bank, set);
        clash       = 0;
        for (int j = 0; j < i; j++)
          if (burgee_pf_hash::tag(triggers[j]) == burgee_pf_hash::tag(triggers[i]))
            clash = 1;
      end while (clash);
      first[i]  = new_line(region(1 + random.below(255)));
      second[i] = new_line(region(1 + random.below(255)));
    end
    round = 0;
    write_register(ADDRESS_CONFIDENCE, 1);

    // new entries in ways 0 to 3, confidence 1
    write_register(ADDRESS_DEGREE, 0);
    for (int i = 0; i < 4; i++)
      observe_pair(new_key(), triggers[i], first[i]);
    way_readouts(triggers, 4, round++);

    // same target, confidence 2
    write_register(ADDRESS_DEGREE, 0);
    for (int i = 0; i < 4; i++)
      observe_pair(new_key(), triggers[i], first[i]);
    write_register(ADDRESS_CONFIDENCE, 2);
    way_readouts(triggers, 4, round++);

    // other target, back to confidence 1 with the old target
    write_register(ADDRESS_DEGREE, 0);
    for (int i = 0; i < 4; i++)
      observe_pair(new_key(), triggers[i], second[i]);
    way_readouts(triggers, 4, round++);
    write_register(ADDRESS_CONFIDENCE, 1);
    way_readouts(triggers, 4, round++);

    // other target at confidence 1 takes the new target
    write_register(ADDRESS_DEGREE, 0);
    for (int i = 0; i < 4; i++)
      observe_pair(new_key(), triggers[i], second[i]);
    way_readouts(triggers, 4, round++);

    // a fifth tag replaces way 0
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(new_key(), triggers[4], first[4]);
    way_readouts(triggers, 5, round++);
    void'(finish_chains($sformatf("ways of bank %0d", bank)));
  endtask

  task automatic way_readouts(bit [41:0] triggers[5], int count, int round);
    bit [41:0] starts[$];
    int        lanes[$];
    write_register(ADDRESS_DEGREE, 1);
    for (int i = 0; i < count; i++) begin
      starts.push_back(triggers[i]);
      lanes.push_back((i + round) % model.lanes);
    end
    readout_batches(starts, lanes);
  endtask

  // ==========================================================================
  // Confidence from every bank to every lane
  // ==========================================================================

  // Hits of confidence 1, 2 and 3 on every bank are looked up from every
  // lane under CONFIDENCE 3, 2 and 1, so each lane sees each confidence end
  // a chain or let it go on.
  task automatic confidence_matrix();
    bit [41:0]    triggers[8][4];
    bit [41:0]    successors[8][4];
    bit [41:0]    starts[$];
    int           lanes[$];
    burgee_pf_key key;
    restart("confidence matrix");
    write_register(ADDRESS_DEGREE, 0);
    for (int b = 0; b < 8; b++)
      for (int c = 1; c < 4; c++) begin
        triggers[b][c]   = line_on_set(b, 40 * c + b);
        successors[b][c] = new_line(region(32 + 4 * b + c));
      end

    // trigger (b, c) is trained c times
    for (int round = 1; round < 4; round++) begin
      for (int b = 0; b < 8; b++)
        for (int c = round; c < 4; c++) begin
          key = new_key();
          post(observation(3'd0, key, triggers[b][c]), 2);
          post(observation(3'd0, key, successors[b][c]), 2);
        end
      wait_sent();
      drain(SET_BUSY_CLEAR + 6);
    end

    write_register(ADDRESS_DEGREE, 1);
    for (int threshold = 3; threshold > 0; threshold--) begin
      write_register(ADDRESS_CONFIDENCE, threshold);
      starts.delete();
      lanes.delete();
      for (int l = 0; l < model.lanes; l++)
        for (int b = 0; b < 8; b++)
          for (int c = threshold - 1; c <= threshold; c++)
            if (c > 0) begin
              starts.push_back(triggers[b][c]);
              lanes.push_back(l);
            end
      readout_batches(starts, lanes);
    end
    write_register(ADDRESS_CONFIDENCE, 1);
    void'(finish_chains("confidence matrix"));
    check_counters("confidence matrix");
    expect_exact("confidence matrix");
  endtask

  // ==========================================================================
  // Insertion bursts on every bank
  // ==========================================================================

  // Pairs at one per cycle whose triggers all fall on one bank, on different
  // sets, so that each insertion waits behind the one before. The chain
  // through them shows that none was lost.
  task automatic insertion_bursts();
    bit [41:0] lines[$];
    bit [41:0] line;
    bit        used[int];
    restart("insertion bursts");
    for (int bank = 0; bank < 8; bank++) begin
      lines.delete();
      used.delete();
      while (lines.size() < 8) begin
        line = bank_line(region(50 + bank), bank);
        if (!used.exists(int'(burgee_pf_hash::metadata_set(line)))) begin
          used[int'(burgee_pf_hash::metadata_set(line))] = 1;
          lines.push_back(line);
        end
      end
      write_register(ADDRESS_DEGREE, 0);
      train(new_key(), lines, 0);
      wait_sent();
      drain(SET_BUSY_CLEAR + 6);
      write_register(ADDRESS_DEGREE, 7);
      void'(start_chain(lines[0], bank % model.lanes));
      wait_sent();
      drain(30);
    end
    void'(finish_chains("insertion bursts"));
    check_counters("insertion bursts");
    expect_exact("insertion bursts");
  endtask

  // ==========================================================================
  // Filters of every lane
  // ==========================================================================

  // Each lane's filter is filled with the sixteen lines of one chain, which a
  // replay then finds in every entry, until one new line starts pushing them
  // out in turn. A second round takes the complement of every line, so that
  // each entry compares every address bit at both values. After a reset no
  // lane may still hold them.
  task automatic lane_filters();
    bit [41:0] lines[$];
    bit [41:0] others[$];
    restart("lane filters");
    random_lines(17, 90, lines);
    random_lines(2, 110, others);
    filter_round(lines, others, "lane filters");
    foreach (lines[i])
      lines[i] = ~lines[i];
    foreach (others[i])
      others[i] = ~others[i];
    restart("lane filters, first round");
    filter_round(lines, others, "lane filters, complemented lines");

    // every filter holds the sixteen lines across the reset
    restart("lane filters before the reset");
    write_register(ADDRESS_DEGREE, 0);
    train(new_key(), lines, 2);
    wait_sent();
    drain(SET_BUSY_CLEAR + 6);
    for (int lane = 0; lane < model.lanes; lane++)
      replay(lines[0], 15, lane);
    void'(finish_chains("lane filters after the reset"));
    check_counters("lane filters after the reset");
    expect_exact("lane filters");
  endtask

  task automatic filter_round(bit [41:0] lines[$], bit [41:0] others[$], string where);
    longint unsigned earlier[COUNTER_TOTAL];
    longint unsigned later[COUNTER_TOTAL];
    write_register(ADDRESS_DEGREE, 0);
    train(new_key(), lines, 2);
    train(new_key(), others, 2);
    wait_sent();
    settle();
    read_counters(earlier);
    for (int lane = 0; lane < model.lanes; lane++) begin
      fill_filter(lines, lane);
      fill_filter(lines, lane);
      replay(others[0], 1, lane);
      replay(lines[0], 15, lane);
    end
    void'(finish_chains(where));
    settle();
    read_counters(later);
    if (later[COUNT_FILTERED] - earlier[COUNT_FILTERED] != 16 * model.lanes)
      fail($sformatf("%s: %0d lines filtered on %0d lanes, expected 16 on each", where,
                     later[COUNT_FILTERED] - earlier[COUNT_FILTERED], model.lanes));
    expect_exact(where);
  endtask

  task automatic fill_filter(bit [41:0] lines[$], int lane);
    replay(lines[0], 15, lane);
    replay(lines[15], 1, lane);
  endtask

  task automatic replay(bit [41:0] line, int degree, int lane);
    write_register(ADDRESS_DEGREE, degree);
    void'(start_chain(line, lane));
    wait_sent();
    drain(30);
  endtask

  // ==========================================================================
  // Set-busy window
  // ==========================================================================

  // Two pairs on one set, the second formed 1 to 20 cycles after the first,
  // on every bank. The second may be dropped while the first is in flight,
  // but the first is never lost, and every second pair missing is counted in
  // DROP_SET_BUSY. The banks are alike, so each must drop at the same gaps.
  string busy_window[8];

  task automatic set_busy_window();
    int missing;
    missing = 0;
    foreach (busy_window[b])
      busy_window[b] = "";
    for (int gap = 1; gap <= 20; gap += 10)
      set_busy_gaps(gap, gap + 9, missing);
    note($sformatf("second pairs dropped on a busy set at gaps 1 to 20: %s", busy_window[0]));
    for (int b = 1; b < 8; b++)
      if (busy_window[b] != busy_window[0])
        fail($sformatf("bank %0d drops the second pair on a busy set at gaps %s, bank 0 at %s", b, busy_window[b],
                       busy_window[0]));
    if (missing == 0)
      fail("no pair was dropped on a busy set, so the window was not reached");
  endtask

  task automatic set_busy_gaps(int first_gap, int last_gap, inout int dropped);
    burgee_pf_key    first;
    burgee_pf_key    second;
    bit [41:0]       a;
    bit [41:0]       b;
    bit [41:0]       a_next;
    bit [41:0]       b_next;
    int              set;
    int              missing;
    longint unsigned earlier[COUNTER_TOTAL];
    longint unsigned later[COUNTER_TOTAL];
    restart("set busy window");
    model.go_loose("insertions on one set a few cycles apart");
    write_register(ADDRESS_DEGREE, 0);
    observe_pair(new_key(), new_line(region(2)), new_line(region(1)));
    settle();
    read_counters(earlier);
    set     = 0;
    missing = 0;
    for (int gap = first_gap; gap <= last_gap; gap++)
      for (int bank = 0; bank < 8; bank++) begin
        a = line_on_set(bank, set);
        do
          b = line_on_set(bank, set);
        while (burgee_pf_hash::tag(b) == burgee_pf_hash::tag(a));
        set    = (set + 1) % 256;
        a_next = new_line(region(1));
        b_next = new_line(region(1));
        first  = new_key();
        second = new_key();
        post(observation(3'd0, first, a), 2);
        post(observation(3'd0, second, b));
        post(observation(3'd0, first, a_next), 2);
        post(observation(3'd0, second, b_next), gap - 1);
        wait_sent();
        drain(SET_BUSY_CLEAR + 6);
        write_register(ADDRESS_DEGREE, 1);
        void'(start_chain(a, 0));
        void'(start_chain(b, 1 % model.lanes));
        wait_sent();
        drain(20);
        write_register(ADDRESS_DEGREE, 0);
        if (!was_offered(a_next))
          fail($sformatf("bank %0d: a pair was lost behind one formed %0d cycles later on its set", bank, gap));
        if (!was_offered(b_next))
          missing++;
        busy_window[bank] = {busy_window[bank], was_offered(b_next) ? "0" : "1"};
        void'(finish_chains($sformatf("two pairs on one set %0d cycles apart", gap)));
      end
    settle();
    read_counters(later);
    if (later[COUNT_DROP_SET_BUSY] - earlier[COUNT_DROP_SET_BUSY] != missing)
      fail($sformatf("%0d second pairs missing from their sets, but DROP_SET_BUSY rose by %0d", missing,
                     later[COUNT_DROP_SET_BUSY] - earlier[COUNT_DROP_SET_BUSY]));
    dropped += missing;
  endtask

  // Whether a candidate without an expected chain carried the line.
  function bit was_offered(bit [41:0] line);
    foreach (loose[i])
      if (loose[i].line == line)
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Insertion queue positions
  // ==========================================================================

  // The same traffic after a reset must insert the same pairs, whatever
  // short burst came first to move the insertion queue's internal position.
  // A burst of pairs on bank 3 meets lookups from every lane on that bank,
  // so the queue stays full while the bank serves lookups, and one lookup of
  // every trigger shows which pairs were inserted. Lines and keys are the
  // same in every round.
  bit [41:0]    queue_burst[$];
  bit [41:0]    queue_ahead[$];
  bit [41:0]    queue_pressure[8][$];
  burgee_pf_key queue_keys[$];

  task automatic insertion_queue_positions();
    bit [41:0] starts[$];
    bit [41:0] lines[$];
    int        lanes[$];
    bit        used[int];
    string     pattern;
    string     reference;
    for (int shift = 0; shift < 10; shift++) begin
      restart($sformatf("insertion queue position %0d", shift));
      model.go_loose("pairs dropped on a full insertion queue");
      if (shift == 0) begin
        used.delete();
        burst_lines(30, used, queue_burst);
        burst_lines(10, used, queue_ahead);
        for (int l = 0; l < model.lanes; l++) begin
          burst_lines(16, used, lines);
          queue_pressure[l] = lines;
        end
        queue_keys.delete();
        for (int k = 0; k < model.lanes; k++)
          queue_keys.push_back(new_key(k));
        for (int k = 0; k < model.lanes + 2; k++)
          queue_keys.push_back(new_key());
      end else begin
        foreach (queue_keys[k])
          key_index_used[burgee_pf_hash::training_index(queue_keys[k].core, queue_keys[k].pc)] = 1;
      end

      write_register(ADDRESS_DEGREE, 0);
      for (int l = 0; l < model.lanes; l++)
        train(queue_keys[model.lanes + 2 + l], queue_pressure[l], 2);
      wait_sent();
      drain(SET_BUSY_CLEAR + 6);
      for (int i = 0; i <= shift; i++)
        post(observation(3'd0, queue_keys[model.lanes], queue_ahead[i]));
      wait_sent();
      drain(SET_BUSY_CLEAR + 6);
      write_register(ADDRESS_DEGREE, 15);
      for (int l = 0; l < model.lanes; l++)
        void'(start_chain_with(queue_keys[l], queue_pressure[l][0]));
      post(register_write(ADDRESS_DEGREE, 0));
      train(queue_keys[model.lanes + 1], queue_burst, 0);
      wait_sent();
      drain(SET_BUSY_CLEAR + 6);

      starts.delete();
      lanes.delete();
      for (int i = 0; i + 1 < queue_burst.size(); i++) begin
        starts.push_back(queue_burst[i]);
        lanes.push_back(i % model.lanes);
      end
      write_register(ADDRESS_DEGREE, 1);
      readout_batches(starts, lanes);
      pattern = "";
      for (int i = 1; i < queue_burst.size(); i++)
        pattern = {pattern, was_offered(queue_burst[i]) ? "1" : "0"};
      if (shift == 0)
        reference = pattern;
      else if (pattern != reference)
        fail($sformatf("the burst after %0d pairs ahead inserted %s, after none %s", shift, pattern, reference));
    end
    note($sformatf("a burst of 29 pairs on one bank under lookups inserted %s", reference));
    if (reference.len() == 0 || reference == {29{"1"}})
      fail($sformatf("the burst filled no insertion queue: %s", reference));
  endtask

  // Lines of one region on bank 3, each on a set of its own.
  task automatic burst_lines(int count, ref bit used[int], ref bit [41:0] lines[$]);
    bit [41:0] line;
    lines.delete();
    while (lines.size() < count) begin
      line = bank_line(region(52), 3);
      if (!used.exists(int'(burgee_pf_hash::metadata_set(line)))) begin
        used[int'(burgee_pf_hash::metadata_set(line))] = 1;
        lines.push_back(line);
      end
    end
  endtask

  // Random lines, each in a base of its own region index from first_index
  // on. Neither a line nor its complement is sampled.
  function void random_lines(int count, int first_index, ref bit [41:0] lines[$]);
    bit [28:0] base;
    bit [41:0] line;
    lines.delete();
    for (int i = 0; i < count; i++) begin
      base = burgee_pf_hash::base_with_index(21'(random.next()), 8'(first_index + i));
      for (int attempt = 0; attempt < 64; attempt++) begin
        line = {base, 13'(random.next())};
        if (!set_is_recent(line) && !burgee_pf_hash::sampled(line, model.sample_select)
            && !burgee_pf_hash::sampled(~line, model.sample_select))
          break;
      end
      note_set(line);
      lines.push_back(line);
    end
  endfunction

  // ==========================================================================
  // Recent-base table
  // ==========================================================================

  // Sixteen new bases fill the recent-base table, so that pairs into those
  // regions need no write until later bases replace them in turn. After a
  // reset every base is written again.
  task automatic recent_bases();
    bit [41:0] lines[$];
    bit [41:0] again[$];
    bit [41:0] mixed[$];
    int        order[$];
    bit        taken[int];
    restart("recent bases");
    write_register(ADDRESS_DEGREE, 0);
    lines.push_back(line_on_free_set(region(1), taken));
    again.push_back(line_on_free_set(region(1), taken));
    mixed.push_back(line_on_free_set(region(1), taken));
    for (int r = 0; r < 16; r++) begin
      lines.push_back(line_on_free_set(region(140 + r), taken));
      again.push_back(line_on_free_set(region(140 + r), taken));
    end
    order = '{16, 0, 2, 1, 3, 5, 17, 16, 9, 13, 4, 18, 15, 14, 6};
    foreach (order[i])
      mixed.push_back(line_on_free_set(region(140 + order[i]), taken));
    train(new_key(), lines, 2);
    train(new_key(), again, 2);
    train(new_key(), mixed, 2);
    wait_sent();
    drain(SET_BUSY_CLEAR + 6);
    replay(lines[0], 15, 0);
    replay(again[0], 15, 1 % model.lanes);
    replay(mixed[0], 15, 2 % model.lanes);
    check_counters("recent bases");

    restart("recent bases before the reset");
    write_register(ADDRESS_DEGREE, 0);
    train(new_key(), again, 2);
    wait_sent();
    drain(SET_BUSY_CLEAR + 6);
    replay(again[0], 15, 3 % model.lanes);
    void'(finish_chains("recent bases after the reset"));
    check_counters("recent bases after the reset");
    expect_exact("recent bases");
  endtask

  // ==========================================================================
  // Bank round robin
  // ==========================================================================

  // Two lanes' lookups arrive at one bank in the same cycle, after a single
  // lookup from a third lane has moved that bank's round robin. On every
  // bank, lane 0 meets every other lane with the pointer above both, and
  // lane 1 meets the higher lanes with the pointer at lane 1.
  task automatic bank_arbitration();
    for (int bank = 0; bank < 8; bank++) begin
      if (bank % 4 == 0)
        restart($sformatf("bank round robin before bank %0d", bank));
      for (int k = 1; k < model.lanes; k++) begin
        meeting(bank, k, 0, k);
        if (k > 1)
          meeting(bank, 0, 1, k);
      end
    end
    void'(finish_chains("bank round robin"));
    check_counters("bank round robin");
    expect_exact("bank round robin");
  endtask

  // Lane last makes one lookup at the bank. Then lane early starts a chain
  // whose second lookup is on the bank, and lane late starts one nine cycles
  // later whose first lookup is there, so both arrive together.
  task automatic meeting(int bank, int last, int early, int late);
    bit [41:0] single[$];
    bit [41:0] first[$];
    bit [41:0] second[$];
    bit [28:0] base;
    int        id;
    base = region(64 + bank);
    single.push_back(bank_line(base, bank));
    single.push_back(bank_line(base, (bank + 5) % 8));
    first.push_back(bank_line(base, (bank + 1) % 8));
    first.push_back(bank_line(base, bank));
    first.push_back(bank_line(base, (bank + 2) % 8));
    second.push_back(bank_line(base, bank));
    second.push_back(bank_line(base, (bank + 3) % 8));
    second.push_back(bank_line(base, (bank + 4) % 8));
    write_register(ADDRESS_DEGREE, 0);
    train(new_key(), single, 2);
    train(new_key(), first, 2);
    train(new_key(), second, 2);
    wait_sent();
    drain(SET_BUSY_CLEAR + 6);
    replay(single[0], 1, last);
    write_register(ADDRESS_DEGREE, 2);
    id = start_chain(first[0], early);
    wait_accepted(id);
    void'(start_chain_at(second[0], late, accept_edge_of[id] + 9, 0));
    wait_sent();
    drain(30);
  endtask

  // ==========================================================================
  // Output slot pairings
  // ==========================================================================

  // Lane a's chain starts nine cycles ahead of lane b's, so a's candidate
  // k + 1 and b's candidate k are due at the same edge three times over, and
  // both slots must load at once. Every ordered pair of lanes.
  task automatic slot_pairs();
    restart("slot pairs");
    for (int a = 0; a < model.lanes; a++)
      for (int b = 0; b < model.lanes; b++)
        if (a != b)
          slot_pair(a, b);
    check_counters("slot pairs");
    expect_exact("slot pairs");
  endtask

  task automatic slot_pair(int a, int b);
    bit [41:0] first[$];
    bit [41:0] second[$];
    bit [28:0] base;
    int        id;
    base = region(110 + a);
    for (int i = 0; i < 5; i++)
      first.push_back(bank_line(base, i % 4));
    for (int i = 0; i < 4; i++)
      second.push_back(bank_line(base, 4 + i));
    write_register(ADDRESS_DEGREE, 0);
    train(new_key(), first, 2);
    train(new_key(), second, 2);
    wait_sent();
    drain(SET_BUSY_CLEAR + 6);
    write_register(ADDRESS_DEGREE, 4);
    id = start_chain(first[0], a, 1);
    post(register_write(ADDRESS_DEGREE, 3));
    wait_accepted(id);
    void'(start_chain_at(second[0], b, accept_edge_of[id] + 9, 1));
    wait_sent();
    drain(30);
    void'(finish_chains($sformatf("lanes %0d and %0d offering together", a, b)));
  endtask

  // ==========================================================================
  // Usefulness counters
  // ==========================================================================

  // Chain j, of class j, offers four sampled lines whose sampler bank is
  // their place in the chain and whose sampler row is j, so the 64 chains
  // fill the 256 records exactly once per round. Each pair of lines shares a
  // base of its own region index, whose upper bits are drawn so that the
  // lines spread over the metadata sets.
  bit [41:0]    walk_triggers[64];
  bit [41:0]    walk_lines[64][4];
  burgee_pf_key walk_starts[64];
  burgee_pf_key walk_hit_keys[64][4];

  // Every usefulness counter goes from 0 down once, up to 15 and once past
  // it, then down to 0 and once past it, and all 64 are read after every
  // step. A hit uses a key of its own line, so that it forms no pair.
  task automatic usefulness_walk();
    bit [2:0]     plan[$];
    int           progress[64];
    bit [41:0]    chain_lines[$];
    bit [3:0]     useful[64];
    bit [5:0]     select;
    bit [28:0]    base;
    bit [20:0]    upper;
    bit [7:0]     low;
    bit [7:0]     index;
    bit [41:0]    line;
    burgee_pf_key evict_key;
    bit [2:0]     kind;
    int           rounds;
    int           incomplete;

    restart("usefulness walk");
    select = 6'd45;
    write_register(ADDRESS_DEGREE, 0);
    write_register(ADDRESS_SAMPLE_SELECT, select);
    write_register(ADDRESS_USEFULNESS, 0);
    plan.push_back(3'd2);
    for (int i = 0; i < 16; i++)
      plan.push_back(3'd1);
    for (int i = 0; i < 16; i++)
      plan.push_back(3'd2);

    // lines and keys
    for (int j = 0; j < 64; j++) begin
      walk_triggers[j] = spaced_line(region(200));
      for (int p = 0; p < 4; p++) begin
        if (p % 2 == 0) begin
          index      = 8'(2 * j + p / 2);
          low        = {1'b0, 6'(j), 1'(p / 2)};
          upper      = 21'(random.next());
          upper[7:0] = index ^ low ^ upper[15:8] ^ {3'b0, upper[20:16]};
          base       = {upper, low};
          if (burgee_pf_hash::region_index(base) != index)
            fail($sformatf("walk base 0x%0h has region index %0d, not %0d", base, burgee_pf_hash::region_index(base),
                           index));
        end
        for (int offset = 0; offset < 64; offset++) begin
          line = {base, 1'(p % 2), select, 6'(offset)};
          if (!set_is_recent(line))
            break;
        end
        note_set(line);
        walk_lines[j][p]    = line;
        walk_hit_keys[j][p] = new_key();
      end
      walk_starts[j] = new_key(j % model.lanes, j);
      progress[j]    = 0;
    end
    evict_key = new_key();

    // each chain trained once
    for (int j = 0; j < 64; j++) begin
      chain_lines.delete();
      chain_lines.push_back(walk_triggers[j]);
      for (int p = 0; p < 4; p++)
        chain_lines.push_back(walk_lines[j][p]);
      train(new_key(), chain_lines, 2);
    end
    wait_sent();
    drain(SET_BUSY_CLEAR + 6);

    rounds     = 0;
    incomplete = 64;
    while (incomplete > 0 && rounds < 20) begin
      walk_records();
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 64; j++) begin
          if (progress[j] >= plan.size() || !record_holds(walk_lines[j][p], j))
            continue;
          kind = plan[progress[j]];
          post(observation(kind, kind == 3'd1 ? walk_hit_keys[j][p] : evict_key, walk_lines[j][p]));
          progress[j]++;
        end
        wait_sent();
        step(20);
        read_useful(useful);
        foreach (useful[c])
          if (useful[c] != model.useful[c])
            fail($sformatf("USEFUL[%0d] reads %0d after %0d feedback steps, expected %0d", c, useful[c],
                           progress[c], model.useful[c]));
      end
      incomplete = 0;
      foreach (progress[j])
        if (progress[j] < plan.size())
          incomplete++;
      rounds++;
    end
    foreach (progress[j])
      if (progress[j] < plan.size())
        fail($sformatf("USEFUL[%0d] made %0d of the %0d walk steps in %0d rounds", j, progress[j], plan.size(),
                       rounds));
    note($sformatf("usefulness walk took %0d rounds", rounds));
    write_register(ADDRESS_SAMPLE_SELECT, 0);
    write_register(ADDRESS_USEFULNESS, 8);
    check_counters("usefulness walk");
    expect_exact("usefulness walk");
  endtask

  // Every chain once, at most four to a lane at a time. The order and
  // spacing of the starts are drawn anew each round, so that two sampled
  // loads on one sampler bank, which drop a record, do not recur.
  task automatic walk_records();
    int waves;
    int order[$];
    int pick;
    int held;
    waves = ((64 + model.lanes - 1) / model.lanes + 3) / 4;
    write_register(ADDRESS_DEGREE, 4);
    for (int w = 0; w < waves; w++) begin
      order.delete();
      for (int j = 0; j < 64; j++)
        if ((j / model.lanes) / 4 == w)
          order.push_back(j);
      for (int i = order.size() - 1; i > 0; i--) begin
        pick        = random.below(i + 1);
        held        = order[i];
        order[i]    = order[pick];
        order[pick] = held;
      end
      foreach (order[i])
        void'(start_chain_with(walk_starts[order[i]], walk_triggers[order[i]], random.below(3)));
      wait_sent();
      drain(20);
    end
    void'(finish_chains("usefulness records"));
    write_register(ADDRESS_DEGREE, 0);
  endtask

  function bit record_holds(bit [41:0] line, int record_class);
    bit [1:0] b;
    bit [5:0] r;
    b = burgee_pf_hash::sampler_bank(line);
    r = burgee_pf_hash::sampler_row(line);
    return model.record_valid[b][r] && model.record_tag[b][r] == burgee_pf_hash::sampler_tag(line)
           && model.record_class[b][r] == record_class;
  endfunction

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
      "chains":     begin watchdog_edges = 60000;  test_chains();     end
      "queues":     begin watchdog_edges = 100000; test_queues();     end
      "training":   begin watchdog_edges = 40000;  test_training();   end
      "regions":    begin watchdog_edges = 20000;  test_regions();    end
      "contention": begin watchdog_edges = 50000;  test_contention(); end
      "banks":      begin watchdog_edges = 20000;  test_banks();      end
      "workload":   begin watchdog_edges = 30000;  test_workload();   end
      "random":     begin watchdog_edges = 120000; test_random();     end
      "xcheck":     begin watchdog_edges = 5000;   test_xcheck();     end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
