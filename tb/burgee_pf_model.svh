// ============================================================================
// burgee_pf_model.svh : transaction-level reference model of the prefetcher
// ============================================================================

// ============================================================================
// Register map
// ============================================================================

localparam int ADDRESS_ENABLE        = 'h00;
localparam int ADDRESS_DEGREE        = 'h01;
localparam int ADDRESS_CONFIDENCE    = 'h02;
localparam int ADDRESS_USEFULNESS    = 'h03;
localparam int ADDRESS_SAMPLE_SELECT = 'h04;
localparam int ADDRESS_COUNTER_CLEAR = 'h05;
localparam int ADDRESS_LANES         = 'h06;
localparam int ADDRESS_COUNTERS      = 'h10;
localparam int ADDRESS_USEFUL        = 'h40;

localparam int COUNT_OBSERVATIONS     = 0;
localparam int COUNT_DROPPED_PACKETS  = 1;
localparam int COUNT_TRAINING_UPDATES = 2;
localparam int COUNT_PAIRS            = 3;
localparam int COUNT_INSERTIONS       = 4;
localparam int COUNT_DROP_USEFULNESS  = 5;
localparam int COUNT_DROP_QUEUE_FULL  = 6;
localparam int COUNT_DROP_BASE_FULL   = 7;
localparam int COUNT_DROP_SET_BUSY    = 8;
localparam int COUNT_BASE_WRITES      = 9;
localparam int COUNT_CHAIN_STARTS     = 10;
localparam int COUNT_CHAIN_DROPS      = 11;
localparam int COUNT_LOOKUPS          = 12;
localparam int COUNT_LOOKUP_HITS      = 13;
localparam int COUNT_FILTERED         = 14;
localparam int COUNT_CANDIDATES       = 15;
localparam int COUNT_SAMPLER_RECORDS  = 16;
localparam int COUNT_SAMPLER_DROPS    = 17;
localparam int COUNT_FEEDBACK_USEFUL  = 18;
localparam int COUNT_FEEDBACK_USELESS = 19;
localparam int COUNTER_TOTAL          = 20;

localparam longint unsigned COUNTER_MAXIMUM = 64'hFFFF_FFFF;

// Set-busy window: an insertion one cycle behind another on its set is
// surely dropped, one this far behind surely is not.
localparam longint SET_BUSY_CERTAIN = 1;
localparam longint SET_BUSY_CLEAR   = 24;

// ============================================================================
// Random numbers
// ============================================================================

// Own generator, so that a seed gives the same stimulus in every simulator.
class burgee_pf_random;

  bit [63:0] state;

  function new(longint unsigned seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
    if (state == 0)
      state = 1;
  endfunction

  function bit [63:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function int below(int limit);
    longint unsigned value;
    longint unsigned bound;
    // the top bit stays clear, so that signed and unsigned remainders agree
    value = next() >> 1;
    bound = longint'(limit);
    return int'(value % bound);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

endclass

// ============================================================================
// Hashes
// ============================================================================

class burgee_pf_hash;

  static function bit [20:0] fold(bit [41:0] line);
    return line[20:0] ^ line[41:21];
  endfunction

  // {tag, set, bank} of a fold
  static function bit [20:0] index_of_fold(bit [20:0] h);
    bit [20:0] i;
    i[2:0]   = h[2:0] ^ h[5:3] ^ h[8:6] ^ h[11:9] ^ h[14:12] ^ h[17:15] ^ h[20:18];
    i[10:3]  = h[10:3] ^ h[20:13];
    i[20:11] = h[20:11];
    return i;
  endfunction

  // The fold whose {tag, set, bank} is i
  static function bit [20:0] fold_of_index(bit [20:0] i);
    bit [20:0] h;
    h[20:11] = i[20:11];
    h[10:3]  = i[10:3] ^ h[20:13];
    h[2:0]   = i[2:0] ^ h[5:3] ^ h[8:6] ^ h[11:9] ^ h[14:12] ^ h[17:15] ^ h[20:18];
    return h;
  endfunction

  static function bit [20:0] index(bit [41:0] line);
    return index_of_fold(fold(line));
  endfunction

  static function bit [2:0] bank(bit [41:0] line);
    bit [20:0] i;
    i = index(line);
    return i[2:0];
  endfunction

  static function bit [7:0] metadata_set(bit [41:0] line);
    bit [20:0] i;
    i = index(line);
    return i[10:3];
  endfunction

  static function bit [9:0] tag(bit [41:0] line);
    bit [20:0] i;
    i = index(line);
    return i[20:11];
  endfunction

  static function bit [28:0] base(bit [41:0] line);
    return line[41:13];
  endfunction

  static function bit [12:0] offset(bit [41:0] line);
    return line[12:0];
  endfunction

  static function bit [7:0] region_index(bit [28:0] region_base);
    return region_base[7:0] ^ region_base[15:8] ^ region_base[23:16] ^ {3'b0, region_base[28:24]};
  endfunction

  static function bit [20:0] target(bit [41:0] line);
    return {region_index(line[41:13]), line[12:0]};
  endfunction

  static function bit [8:0] training_index(bit [5:0] core, bit [15:0] pc);
    bit [21:0] k;
    k = {core, pc};
    return k[8:0] ^ k[17:9] ^ {5'b0, k[21:18]};
  endfunction

  static function bit [12:0] training_tag(bit [5:0] core, bit [15:0] pc);
    bit [21:0] k;
    k = {core, pc};
    return k[21:9];
  endfunction

  static function bit [5:0] pc_class(bit [15:0] pc);
    return pc[5:0] ^ pc[11:6] ^ {2'b0, pc[15:12]};
  endfunction

  static function int home_lane(bit [5:0] core, bit [5:0] pc_class_value, int lanes);
    bit [5:0] g;
    g = core ^ pc_class_value;
    return (int'(g) * lanes) >> 6;
  endfunction

  static function bit sampled(bit [41:0] line, bit [5:0] select);
    return line[11:6] == select;
  endfunction

  static function bit [1:0] sampler_bank(bit [41:0] line);
    return line[13:12];
  endfunction

  static function bit [5:0] sampler_row(bit [41:0] line);
    return line[19:14];
  endfunction

  static function bit [20:0] sampler_tag(bit [41:0] line);
    return line[40:20];
  endfunction

  // Base with the given upper bits [28:8] whose region index is index.
  static function bit [28:0] base_with_index(bit [20:0] upper, bit [7:0] index);
    bit [28:0] value;
    value = {upper, 8'h00};
    value[7:0] = index ^ value[15:8] ^ value[23:16] ^ {3'b0, value[28:24]};
    return value;
  endfunction

  // Line with upper bits [41:21] whose metadata fold is h.
  static function bit [41:0] line_with_fold(bit [20:0] upper, bit [20:0] h);
    return {upper, h ^ upper};
  endfunction

  // Line with upper bits [41:21] whose {tag, set, bank} is i.
  static function bit [41:0] line_with_index(bit [20:0] upper, bit [20:0] i);
    return line_with_fold(upper, fold_of_index(i));
  endfunction

  // Line of the region whose {tag, set, bank} ends in the given 13 bits.
  // The tag's upper bits follow from the region, and index(line)[12:0]
  // gives the 13 bits back.
  static function bit [41:0] line_in_region(bit [28:0] region_base, bit [12:0] low);
    bit [20:0] i;
    i       = index({region_base, 13'h0000});
    i[12:0] = low;
    return line_with_index(region_base[28:8], i);
  endfunction

endclass

// ============================================================================
// Expected chain
// ============================================================================

class burgee_pf_chain;

  int        id;
  bit [5:0]  core;
  bit [5:0]  pc_class;
  int        lane;
  bit [41:0] lines[$];
  int        lookups;
  int        tail_lookups;
  int        taken;
  longint    accept_edge;
  longint    end_edge;
  longint    load_edges[$];

  // Checks beyond content and order. A given chain is one that the bench
  // sets up itself where the model no longer predicts chains.
  bit        given;
  bit        timed;
  int        first_limit;
  int        step_limit;
  int        minimum;
  int        maximum;

  function new();
    lane        = -1;
    taken       = 0;
    given       = 0;
    timed       = 0;
    first_limit = 0;
    step_limit  = 0;
    minimum     = -1;
    maximum     = -1;
  endfunction

  function bit complete();
    return taken >= lines.size();
  endfunction

endclass

// ============================================================================
// Model
// ============================================================================

class burgee_pf_model;

  int               lanes;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  bit               enable;
  bit [3:0]         degree;
  bit [1:0]         confidence;
  bit [3:0]         usefulness;
  bit [5:0]         sample_select;
  bit [5:0]         sample_select_before;
  longint           sample_select_edge;

  // --------------------------------------------------------------------------
  // Statistic counters and the facts that hold without exact prediction
  // --------------------------------------------------------------------------
  longint unsigned  count[COUNTER_TOTAL];
  bit               count_known[COUNTER_TOTAL];
  longint unsigned  chain_attempts;
  longint unsigned  degree_sum;
  longint unsigned  sampled_loads;
  longint unsigned  sampled_hits;
  longint unsigned  sampled_evictions;
  bit               counters_written;
  bit               enable_toggled;
  bit [3:0]         useful[64];
  bit               useful_known;
  int               feedback_class;
  bit [3:0]         feedback_previous;

  // whether outcomes, and sampler records, can still be predicted
  bit               exact;
  bit               sampler_exact;
  string            loose_reason;

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  bit               table_valid[512];
  bit [12:0]        table_tag[512];
  bit [41:0]        table_line[512];

  bit               recent_valid[16];
  bit [7:0]         recent_index[16];
  bit [28:0]        recent_base[16];
  int               recent_pointer;

  bit [9:0]         way_tag[8][256][4];
  bit [20:0]        way_target[8][256][4];
  bit [1:0]         way_confidence[8][256][4];
  bit               way_replace[8][256][4];
  longint           set_update_edge[bit [10:0]];

  bit               region_valid[256];
  bit [28:0]        region_base[256];

  bit [41:0]        filter_line[8][16];
  bit               filter_valid[8][16];
  int               filter_pointer[8];

  bit               record_valid[4][64];
  bit [20:0]        record_tag[4][64];
  int               record_class[4][64];
  longint           feedback_edge[4];
  longint           record_edge[4];

  burgee_pf_chain   lane_chains[8][$];
  int               chain_count;

  // --------------------------------------------------------------------------
  // What any chain could have predicted, for the checks under contention
  // --------------------------------------------------------------------------
  bit [20:0]        target_triggers[bit [20:0]][$];
  bit               base_at_index[bit [36:0]];
  bit               observed_fold[bit [26:0]];
  bit               candidate_fold[bit [26:0]];
  bit               any_candidate_fold[bit [20:0]];
  bit               core_started[64];

  function new();
    lanes = 0;
    reset();
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  function void reset();
    enable               = 1;
    degree               = 4;
    confidence           = 1;
    usefulness           = 8;
    sample_select        = 0;
    sample_select_before = 0;
    sample_select_edge   = -10;
    exact                = 1;
    sampler_exact        = 1;
    loose_reason         = "";
    clear_counters();
    enable_toggled       = 0;
    foreach (useful[c])
      useful[c] = 8;
    useful_known  = 1;

    foreach (table_valid[i])
      table_valid[i] = 0;
    foreach (recent_valid[i])
      recent_valid[i] = 0;
    recent_pointer = 0;
    for (int b = 0; b < 8; b++)
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 4; w++) begin
          way_tag[b][s][w]        = 0;
          way_target[b][s][w]     = 0;
          way_confidence[b][s][w] = 0;
          way_replace[b][s][w]    = 0;
        end
    set_update_edge.delete();
    foreach (region_valid[r])
      region_valid[r] = 0;
    for (int l = 0; l < 8; l++) begin
      for (int e = 0; e < 16; e++)
        filter_valid[l][e] = 0;
      filter_pointer[l] = 0;
      lane_chains[l].delete();
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 64; r++)
        record_valid[b][r] = 0;
      feedback_edge[b] = -100;
      record_edge[b]   = -100;
    end
    chain_count = 0;

    target_triggers.delete();
    base_at_index.delete();
    observed_fold.delete();
    candidate_fold.delete();
    any_candidate_fold.delete();
    foreach (core_started[c])
      core_started[c] = 0;
  endfunction

  function void clear_counters();
    for (int i = 0; i < COUNTER_TOTAL; i++) begin
      count[i]       = 0;
      count_known[i] = 1;
    end
    chain_attempts    = 0;
    degree_sum        = 0;
    sampled_loads     = 0;
    sampled_hits      = 0;
    sampled_evictions = 0;
    counters_written  = 0;
    mark_unknown();
  endfunction

  // ==========================================================================
  // Loss of exactness
  // ==========================================================================

  // Training outcomes depend on queue timing from here on, so which pairs
  // reach the metadata, and with them every chain, is no longer predicted.
  function void go_loose(string reason);
    if (exact)
      loose_reason = reason;
    exact = 0;
    mark_unknown();
  endfunction

  function void sampler_loose(string reason);
    if (sampler_exact && loose_reason == "")
      loose_reason = reason;
    sampler_exact = 0;
    useful_known  = 0;
    if (exact)
      go_loose(reason);
    mark_unknown();
  endfunction

  // Counters that the model no longer follows. A clear or a write makes the
  // others exact again, never these.
  function void mark_unknown();
    if (!exact) begin
      count_known[COUNT_INSERTIONS]      = 0;
      count_known[COUNT_DROP_QUEUE_FULL] = 0;
      count_known[COUNT_DROP_BASE_FULL]  = 0;
      count_known[COUNT_DROP_SET_BUSY]   = 0;
      count_known[COUNT_BASE_WRITES]     = 0;
      count_known[COUNT_CHAIN_STARTS]    = 0;
      count_known[COUNT_CHAIN_DROPS]     = 0;
      count_known[COUNT_LOOKUPS]         = 0;
      count_known[COUNT_LOOKUP_HITS]     = 0;
      count_known[COUNT_FILTERED]        = 0;
    end
    if (!sampler_exact) begin
      count_known[COUNT_SAMPLER_RECORDS]  = 0;
      count_known[COUNT_SAMPLER_DROPS]    = 0;
      count_known[COUNT_FEEDBACK_USEFUL]  = 0;
      count_known[COUNT_FEEDBACK_USELESS] = 0;
      count_known[COUNT_DROP_USEFULNESS]  = 0;
    end
  endfunction

  function void add(int index, longint unsigned amount);
    count[index] += amount;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  function void write_register(bit [7:0] address, bit [63:0] data, longint edge_number);
    case (int'(address))
      ADDRESS_ENABLE: begin
        if (enable != data[0])
          enable_toggled = 1;
        enable = data[0];
      end
      ADDRESS_DEGREE:
        degree = data[3:0];
      ADDRESS_CONFIDENCE:
        confidence = data[1:0];
      ADDRESS_USEFULNESS: begin
        usefulness = data[3:0];
        foreach (useful[c])
          useful[c] = data[3:0];
        useful_known = 1;
      end
      ADDRESS_SAMPLE_SELECT: begin
        sample_select_before = sample_select;
        sample_select        = data[5:0];
        sample_select_edge   = edge_number;
      end
      ADDRESS_COUNTER_CLEAR:
        clear_counters();
      default: begin
        if (is_counter(address)) begin
          count[int'(address) - ADDRESS_COUNTERS]       = {32'b0, data[31:0]};
          count_known[int'(address) - ADDRESS_COUNTERS] = 1;
          counters_written = 1;
          mark_unknown();
        end
      end
    endcase
  endfunction

  function bit is_counter(bit [7:0] address);
    return int'(address) >= ADDRESS_COUNTERS && int'(address) < ADDRESS_COUNTERS + COUNTER_TOTAL;
  endfunction

  function bit is_useful(bit [7:0] address);
    return int'(address) >= ADDRESS_USEFUL && int'(address) < ADDRESS_USEFUL + 64;
  endfunction

  function longint unsigned counter_value(int index);
    return count[index] > COUNTER_MAXIMUM ? COUNTER_MAXIMUM : count[index];
  endfunction

  // Value of a register read, with known at 0 where the model cannot tell it.
  function bit [63:0] read_register(bit [7:0] address, output bit known);
    known = 1;
    case (int'(address))
      ADDRESS_ENABLE:        return {63'b0, enable};
      ADDRESS_DEGREE:        return {60'b0, degree};
      ADDRESS_CONFIDENCE:    return {62'b0, confidence};
      ADDRESS_USEFULNESS:    return {60'b0, usefulness};
      ADDRESS_SAMPLE_SELECT: return {58'b0, sample_select};
      ADDRESS_LANES: begin
        known = lanes != 0;
        return 64'(lanes);
      end
      default: begin
        if (is_counter(address)) begin
          known = count_known[int'(address) - ADDRESS_COUNTERS];
          return counter_value(int'(address) - ADDRESS_COUNTERS);
        end
        if (is_useful(address)) begin
          known = useful_known;
          return {60'b0, useful[int'(address) - ADDRESS_USEFUL]};
        end
        return 0;
      end
    endcase
  endfunction

  // SAMPLE_SELECT as seen by a slot load at this edge. It is ambiguous at
  // the edges next to a write, where the bench cannot tell which one acts.
  function bit [5:0] select_at(longint edge_number, output bit ambiguous);
    ambiguous = edge_number == sample_select_edge || edge_number == sample_select_edge + 1;
    if (edge_number <= sample_select_edge)
      return sample_select_before;
    return sample_select;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  function void dropped_packet();
    add(COUNT_DROPPED_PACKETS, 1);
  endfunction

  // An observation leaving the ingress queue. Returns the chain that it
  // starts, or null.
  function burgee_pf_chain observe(bit [2:0] kind, bit [5:0] core, bit [15:0] pc, bit [41:0] line,
                                   longint accept_edge, longint pop_edge);
    burgee_pf_chain chain;
    chain = null;
    add(COUNT_OBSERVATIONS, 1);
    feedback_class = -1;
    if (!enable)
      return null;
    if (kind == 1 || kind == 2)
      feedback(kind, line, pop_edge);
    if (kind == 0 || kind == 1) begin
      train(core, pc, line, pop_edge);
      chain = start_chain(core, pc, line, accept_edge, pop_edge);
    end
    return chain;
  endfunction

  // ==========================================================================
  // Training
  // ==========================================================================

  function void train(bit [5:0] core, bit [15:0] pc, bit [41:0] line, longint pop_edge);
    bit [8:0]  index;
    bit [12:0] tag;
    bit        old_valid;
    bit [12:0] old_tag;
    bit [41:0] old_line;
    index     = burgee_pf_hash::training_index(core, pc);
    tag       = burgee_pf_hash::training_tag(core, pc);
    old_valid = table_valid[index];
    old_tag   = table_tag[index];
    old_line  = table_line[index];
    table_valid[index] = 1;
    table_tag[index]   = tag;
    table_line[index]  = line;
    add(COUNT_TRAINING_UPDATES, 1);
    if (old_valid && old_tag == tag && old_line != line)
      form_pair(old_line, line, burgee_pf_hash::pc_class(pc), pop_edge);
  endfunction

  function void form_pair(bit [41:0] trigger, bit [41:0] successor, bit [5:0] pair_class, longint pop_edge);
    bit [20:0] target;
    bit [28:0] base;
    bit [7:0]  index;
    bit        passes;
    bit [10:0] set_key;
    bit        needs_write;
    int        entry;

    add(COUNT_PAIRS, 1);
    target = burgee_pf_hash::target(successor);
    base   = burgee_pf_hash::base(successor);
    index  = burgee_pf_hash::region_index(base);
    target_triggers[target].push_back(burgee_pf_hash::fold(trigger));
    base_at_index[{index, base}] = 1;

    // usefulness
    if (!useful_known && !burgee_pf_hash::sampled(successor, sample_select)) begin
      count_known[COUNT_DROP_USEFULNESS] = 0;
      go_loose("a pair met a usefulness counter of unknown value");
      return;
    end
    passes = useful[pair_class] >= usefulness || burgee_pf_hash::sampled(successor, sample_select);

    // the observation's own feedback moved this class across the threshold
    if (feedback_class == int'(pair_class) && !burgee_pf_hash::sampled(successor, sample_select)
        && (feedback_previous >= usefulness) != passes) begin
      sampler_loose("a prefetch hit moved its own pair's class across the threshold");
      return;
    end
    if (!passes) begin
      add(COUNT_DROP_USEFULNESS, 1);
      return;
    end
    if (!exact)
      return;

    // queues, with room assumed while exact
    add(COUNT_INSERTIONS, 1);
    needs_write = 1;
    for (int i = 0; i < 16; i++)
      if (recent_valid[i] && recent_index[i] == index && recent_base[i] == base)
        needs_write = 0;
    if (needs_write) begin
      entry = -1;
      for (int i = 0; i < 16; i++)
        if (recent_valid[i] && recent_index[i] == index)
          entry = i;
      if (entry < 0) begin
        entry          = recent_pointer;
        recent_pointer = (recent_pointer + 1) % 16;
      end
      recent_valid[entry] = 1;
      recent_index[entry] = index;
      recent_base[entry]  = base;
      region_valid[index] = 1;
      region_base[index]  = base;
      add(COUNT_BASE_WRITES, 1);
    end

    // metadata set busy
    set_key = {burgee_pf_hash::bank(trigger), burgee_pf_hash::metadata_set(trigger)};
    if (set_update_edge.exists(set_key)) begin
      if (pop_edge - set_update_edge[set_key] <= SET_BUSY_CERTAIN) begin
        add(COUNT_DROP_SET_BUSY, 1);
        return;
      end
      if (pop_edge - set_update_edge[set_key] < SET_BUSY_CLEAR) begin
        go_loose($sformatf("two insertions on bank %0d set %0d %0d cycles apart", set_key[10:8], set_key[7:0],
                           pop_edge - set_update_edge[set_key]));
        return;
      end
    end
    set_update_edge[set_key] = pop_edge;
    update_metadata(trigger, target);
  endfunction

  function void update_metadata(bit [41:0] trigger, bit [20:0] target);
    bit [2:0] b;
    bit [7:0] s;
    bit [9:0] t;
    int       way;
    int       lowest;
    b = burgee_pf_hash::bank(trigger);
    s = burgee_pf_hash::metadata_set(trigger);
    t = burgee_pf_hash::tag(trigger);

    way = find_way(b, s, t);
    if (way >= 0) begin
      if (way_target[b][s][way] == target) begin
        if (way_confidence[b][s][way] != 3)
          way_confidence[b][s][way] += 1;
        way_replace[b][s][way] = 1;
      end else if (way_confidence[b][s][way] == 1) begin
        way_target[b][s][way]  = target;
        way_replace[b][s][way] = 0;
      end else begin
        way_confidence[b][s][way] -= 1;
        way_replace[b][s][way]     = 0;
      end
      return;
    end

    // new entry in the empty way, else replacement bit 0, else lowest confidence
    way = -1;
    for (int w = 3; w >= 0; w--)
      if (way_confidence[b][s][w] == 0)
        way = w;
    if (way < 0)
      for (int w = 3; w >= 0; w--)
        if (!way_replace[b][s][w])
          way = w;
    if (way < 0) begin
      lowest = 4;
      for (int w = 0; w < 4; w++)
        if (way_confidence[b][s][w] < lowest) begin
          lowest = way_confidence[b][s][w];
          way    = w;
        end
    end
    way_tag[b][s][way]        = t;
    way_target[b][s][way]     = target;
    way_confidence[b][s][way] = 1;
    way_replace[b][s][way]    = 0;
  endfunction

  function int find_way(bit [2:0] b, bit [7:0] s, bit [9:0] t);
    for (int w = 0; w < 4; w++)
      if (way_confidence[b][s][w] != 0 && way_tag[b][s][w] == t)
        return w;
    return -1;
  endfunction

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Slots of a lane that are surely busy, and those that free within a few
  // cycles of now, where the bench cannot tell the edge.
  function void lane_load(int lane, longint now, output int busy, output int doubtful);
    busy     = 0;
    doubtful = 0;
    foreach (lane_chains[lane][i]) begin
      if (!lane_chains[lane][i].complete() || now < lane_chains[lane][i].end_edge - 4)
        busy++;
      else if (now < lane_chains[lane][i].end_edge + 4)
        doubtful++;
    end
  endfunction

  function void prune_chains(longint now);
    for (int l = 0; l < 8; l++)
      for (int i = lane_chains[l].size() - 1; i >= 0; i--)
        if (lane_chains[l][i].complete() && now >= lane_chains[l][i].end_edge + 4)
          lane_chains[l].delete(i);
  endfunction

  function burgee_pf_chain start_chain(bit [5:0] core, bit [15:0] pc, bit [41:0] line,
                                       longint accept_edge, longint pop_edge);
    burgee_pf_chain chain;
    bit [5:0]       chain_class;
    int             home;
    int             lane;
    bit [41:0]      current;
    bit [2:0]       b;
    bit [7:0]       s;
    int             way;
    bit [7:0]       index;
    bit [41:0]      predicted;
    bit             filtered;
    int             busy;
    int             doubtful;

    if (degree == 0)
      return null;
    chain_attempts++;
    degree_sum += 64'(degree);
    chain_class = burgee_pf_hash::pc_class(pc);
    core_started[core] = 1;
    observed_fold[{core, burgee_pf_hash::fold(line)}] = 1;
    if (!exact)
      return null;

    // home lane, else the next with a free slot
    prune_chains(pop_edge);
    home = burgee_pf_hash::home_lane(core, chain_class, lanes);
    lane = -1;
    for (int i = 0; i < lanes && lane < 0; i++) begin
      lane_load((home + i) % lanes, pop_edge, busy, doubtful);
      if (busy + doubtful < 4) begin
        lane = (home + i) % lanes;
      end else if (busy < 4) begin
        go_loose($sformatf("a chain start at edge %0d met a slot of lane %0d that frees at an undecided edge",
                           pop_edge, (home + i) % lanes));
        return null;
      end
    end
    if (lane < 0) begin
      add(COUNT_CHAIN_DROPS, 1);
      return null;
    end
    add(COUNT_CHAIN_STARTS, 1);

    chain             = new();
    chain.id          = chain_count++;
    chain.core        = core;
    chain.pc_class    = chain_class;
    chain.lane        = lane;
    chain.accept_edge = accept_edge;
    chain.lookups     = 0;
    chain.tail_lookups = 0;

    current = line;
    for (int step = 0; step < degree; step++) begin
      chain.lookups++;
      chain.tail_lookups++;
      add(COUNT_LOOKUPS, 1);
      b   = burgee_pf_hash::bank(current);
      s   = burgee_pf_hash::metadata_set(current);
      way = find_way(b, s, burgee_pf_hash::tag(current));
      if (way < 0)
        break;
      add(COUNT_LOOKUP_HITS, 1);
      if (way_confidence[b][s][way] < confidence)
        break;
      index = way_target[b][s][way][20:13];
      if (!region_valid[index])
        break;
      predicted = {region_base[index], way_target[b][s][way][12:0]};
      filtered  = 0;
      for (int e = 0; e < 16; e++)
        if (filter_valid[lane][e] && filter_line[lane][e] == predicted)
          filtered = 1;
      if (filtered) begin
        add(COUNT_FILTERED, 1);
      end else begin
        chain.lines.push_back(predicted);
        chain.tail_lookups = 0;
        filter_line[lane][filter_pointer[lane]]  = predicted;
        filter_valid[lane][filter_pointer[lane]] = 1;
        filter_pointer[lane] = (filter_pointer[lane] + 1) % 16;
      end
      current = predicted;
    end
    // The slot frees after the last response at E + 9n - 1, or after the last
    // filter stage at E + 9n + 2.
    chain.end_edge = accept_edge + 9 * chain.lookups + 1;
    lane_chains[lane].push_back(chain);
    return chain;
  endfunction

  // Slot freeing follows the last candidate, later for a stalled output.
  function void candidate_loaded(burgee_pf_chain chain, longint edge_number);
    longint last;
    if (!chain.complete())
      return;
    last = edge_number + 9 * chain.tail_lookups;
    if (last > chain.end_edge)
      chain.end_edge = last;
  endfunction

  // ==========================================================================
  // Usefulness sampler
  // ==========================================================================

  function void feedback(bit [2:0] kind, bit [41:0] line, longint pop_edge);
    bit [1:0]  b;
    bit [5:0]  r;
    int        record;
    if (!burgee_pf_hash::sampled(line, sample_select))
      return;
    if (kind == 1)
      sampled_hits++;
    else
      sampled_evictions++;
    b = burgee_pf_hash::sampler_bank(line);
    r = burgee_pf_hash::sampler_row(line);
    if (pop_edge - record_edge[b] <= 4 && pop_edge - record_edge[b] >= -4)
      sampler_loose("feedback and a record met on one sampler bank");
    feedback_edge[b] = pop_edge;
    if (!sampler_exact) begin
      useful_known = 0;
      return;
    end
    if (record_valid[b][r] && record_tag[b][r] == burgee_pf_hash::sampler_tag(line)) begin
      record = record_class[b][r];
      if (record < 0) begin
        sampler_loose("feedback matched a record of unknown class");
      end else if (kind == 1) begin
        feedback_class    = record;
        feedback_previous = useful[record];
        add(COUNT_FEEDBACK_USEFUL, 1);
        if (useful[record] != 15)
          useful[record] += 1;
      end else begin
        add(COUNT_FEEDBACK_USELESS, 1);
        if (useful[record] != 0)
          useful[record] -= 1;
      end
    end
    record_valid[b][r] = 0;
  endfunction

  // Slot loads of one edge, slot 0 first. chain_class is -1 where unknown.
  function void slots_loaded(longint edge_number, bit [1:0] loaded, bit [41:0] line0, bit [41:0] line1,
                             int class0, int class1);
    bit        taken[4];
    bit [41:0] line;
    int        record_class_value;
    bit [5:0]  select;
    bit        ambiguous;
    bit [1:0]  b;
    bit [5:0]  r;
    foreach (taken[i])
      taken[i] = 0;
    for (int slot = 0; slot < 2; slot++) begin
      if (!loaded[slot])
        continue;
      line               = slot == 0 ? line0 : line1;
      record_class_value = slot == 0 ? class0 : class1;
      select = select_at(edge_number, ambiguous);
      if (ambiguous && burgee_pf_hash::sampled(line, sample_select) != burgee_pf_hash::sampled(line, sample_select_before))
        sampler_loose("a slot load met a SAMPLE_SELECT write");
      if (!burgee_pf_hash::sampled(line, select))
        continue;
      sampled_loads++;
      b = burgee_pf_hash::sampler_bank(line);
      r = burgee_pf_hash::sampler_row(line);
      if (edge_number - feedback_edge[b] <= 4 && edge_number - feedback_edge[b] >= -4)
        sampler_loose("a record and feedback met on one sampler bank");
      record_edge[b] = edge_number;
      if (taken[b]) begin
        add(COUNT_SAMPLER_DROPS, 1);
        continue;
      end
      taken[b] = 1;
      add(COUNT_SAMPLER_RECORDS, 1);
      record_valid[b][r] = 1;
      record_tag[b][r]   = burgee_pf_hash::sampler_tag(line);
      record_class[b][r] = record_class_value;
    end
  endfunction

  // ==========================================================================
  // Plausibility under contention
  // ==========================================================================

  function void candidate_seen(bit [5:0] core, bit [41:0] line);
    candidate_fold[{core, burgee_pf_hash::fold(line)}] = 1;
    any_candidate_fold[burgee_pf_hash::fold(line)]     = 1;
  endfunction

  // Returns 2 where a chain of this core could have predicted the line from
  // its own observations or candidates, 1 where only a line that another
  // core's candidate left in a filter leads to it, and 0 where no chain could
  // have predicted it.
  function int plausible(bit [5:0] core, bit [41:0] line);
    bit [20:0] target;
    bit [20:0] trigger;
    int        best;
    if (!core_started[core])
      return 0;
    if (!base_at_index[{burgee_pf_hash::region_index(line[41:13]), line[41:13]}])
      return 0;
    target = burgee_pf_hash::target(line);
    if (!target_triggers.exists(target))
      return 0;
    best = 0;
    foreach (target_triggers[target][i]) begin
      trigger = target_triggers[target][i];
      if (observed_fold.exists({core, trigger}) || candidate_fold.exists({core, trigger}))
        return 2;
      if (any_candidate_fold.exists(trigger))
        best = 1;
    end
    return best;
  endfunction

endclass
