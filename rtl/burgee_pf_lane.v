// ============================================================================
// burgee_pf_lane.v : lookahead lane with four interleaved chain slots
// ============================================================================

module burgee_pf_lane (
  input  wire        clk,
  input  wire        reset,
  input  wire        sweep_active,
  input  wire [7:0]  sweep_address,
  input  wire        scan_en,

  // configuration
  input  wire        enable,
  input  wire [1:0]  confidence,

  // chain start
  input  wire        start_valid,
  input  wire [2:0]  start_bank,
  input  wire [7:0]  start_set,
  input  wire [9:0]  start_tag,
  input  wire [5:0]  start_core,
  input  wire [5:0]  start_class,
  input  wire [3:0]  start_degree,
  output wire        lane_free,

  // lookup request
  output reg         request_valid,
  output reg  [2:0]  request_bank,
  output reg  [7:0]  request_set,
  output reg  [9:0]  request_tag,
  output reg  [1:0]  request_slot,
  input  wire        request_grant,

  // lookup response
  input  wire        response_valid,
  input  wire [1:0]  response_slot,
  input  wire        response_hit,
  input  wire [20:0] response_target,
  input  wire [1:0]  response_confidence,

  // region base write
  input  wire        base_write_valid,
  input  wire [7:0]  base_write_index,
  input  wire [28:0] base_write_base,

  // candidate queue head
  output wire        queue_valid,
  output wire [5:0]  queue_core,
  output wire [41:0] queue_line,
  output wire [5:0]  queue_class,
  input  wire        queue_pop,

  // statistic events
  output reg         count_lookups,
  output reg         count_lookup_hits,
  output reg         count_filtered
);

  // Slot 3 is taken when none of slots 0 to 2 is, so each slot choice sets
  // bit 3 of the vector that it searches.
  localparam PRIORITY_WIDTH = 4;
  `include "burgee_pf_functions.vh"

  // slot state, slot 0 in the low bits
  wire [3:0]  slot_busy;
  wire [3:0]  slot_ready;
  wire [3:0]  slot_pending;
  wire [3:0]  slot_hashing;
  wire [15:0] slot_remaining;
  wire [23:0] slot_core;
  wire [23:0] slot_class;
  wire [11:0] slot_bank;
  wire [31:0] slot_set;
  wire [39:0] slot_tag;
  wire [83:0] slot_target;

  // ==========================================================================
  // Chain start
  // ==========================================================================

  wire [1:0] start_slot;

  assign lane_free  = !(&slot_busy);
  assign start_slot = lowest_index({1'b1, ~slot_busy[2:0]});

  // ==========================================================================
  // Issue, cycle 1
  // ==========================================================================

  reg  [1:0] issue_pointer;
  wire [7:0] ready_twice;
  wire [2:0] ready_rotated;
  wire [1:0] issue_slot;
  wire [3:0] slot_reserved;
  wire [2:0] reservation_count;
  wire [2:0] queue_entries;
  wire [3:0] queue_claims;
  wire       queue_room;
  wire       issue_possible;
  wire       request_open;
  wire       issue;

  // A slot holds a place in the candidate queue from its issue to its filter
  // stage, so the slots in flight are the reservations. Room comes from
  // registers alone, which keeps the late grant off the sum.
  assign slot_reserved     = slot_busy & ~slot_ready & ~slot_hashing;
  assign reservation_count = {2'b00, slot_reserved[0]} + {2'b00, slot_reserved[1]} +
                             {2'b00, slot_reserved[2]} + {2'b00, slot_reserved[3]};
  assign queue_claims      = {1'b0, queue_entries} + {1'b0, reservation_count};
  assign queue_room        = queue_claims < 4'd4;

  assign ready_twice   = {slot_ready, slot_ready};
  assign ready_rotated = ready_twice[{1'b0, issue_pointer} +: 3];
  assign issue_slot    = issue_pointer + lowest_index({1'b1, ready_rotated});

  assign issue_possible = enable && |slot_ready && queue_room;
  assign request_open   = !request_valid || request_grant;
  assign issue          = issue_possible && request_open;

  always @(posedge clk) begin
    if (reset)
      issue_pointer <= 2'd0;
    else if (issue)
      issue_pointer <= issue_slot + 2'd1;
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  always @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else if (request_open)
      request_valid <= issue_possible;
  end

  always @(posedge clk) begin
    if (request_open) begin
      request_bank <= slot_bank[3*issue_slot +: 3];
      request_set  <= slot_set[8*issue_slot +: 8];
      request_tag  <= slot_tag[10*issue_slot +: 10];
      request_slot <= issue_slot;
    end
  end

  // ==========================================================================
  // Response, cycle 5
  // ==========================================================================

  wire response_follow;

  assign response_follow = response_hit && response_confidence >= confidence;

  // ==========================================================================
  // Region read, cycle 6
  // ==========================================================================

  // The copy takes the sweep's zero words, then base writes, which go ahead
  // of the pending responses.
  wire [1:0]  read_choice;
  wire        region_read;
  wire        region_enable;
  wire        region_write;
  wire [7:0]  region_address;
  wire [31:0] region_write_data;
  wire [31:0] region_read_data;
  reg         read_valid;
  reg  [1:0]  read_slot;

  assign read_choice = lowest_index({1'b1, slot_pending[2:0]});
  assign region_read = |slot_pending && !base_write_valid;

  assign region_enable = sweep_active || base_write_valid || region_read;
  assign region_write  = sweep_active || base_write_valid;

  assign region_address = sweep_active     ? sweep_address    :
                          base_write_valid ? base_write_index :
                                             slot_target[21*read_choice + 13 +: 8];

  assign region_write_data = sweep_active ? 32'd0 : {1'b1, 2'b00, base_write_base};

  burgee_pf_sram_256x32 u_region (
    .clk        (clk),
    .enable     (region_enable),
    .write      (region_write),
    .address    (region_address),
    .write_data (region_write_data),
    .read_data  (region_read_data)
  );

  always @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= region_read;
  end

  always @(posedge clk)
    read_slot <= read_choice;

  // ==========================================================================
  // Expansion, cycle 7
  // ==========================================================================

  reg        expand_valid;
  reg  [1:0] expand_slot;
  reg        expand_base_valid;
  reg [41:0] expand_line;

  always @(posedge clk) begin
    if (reset)
      expand_valid <= 1'b0;
    else
      expand_valid <= read_valid;
  end

  always @(posedge clk) begin
    expand_slot       <= read_slot;
    expand_base_valid <= region_read_data[31];
    expand_line       <= {region_read_data[28:0], slot_target[21*read_slot +: 13]};
  end

  // ==========================================================================
  // Filter stage, cycle 8
  // ==========================================================================

  wire       filter_hit;
  wire       stage_expanded;
  wire       stage_candidate;
  wire       stage_continue;
  wire [3:0] stage_remaining;

  assign stage_remaining = slot_remaining[4*expand_slot +: 4];
  assign stage_expanded  = expand_valid && expand_base_valid;
  assign stage_candidate = stage_expanded && !filter_hit;
  assign stage_continue  = stage_expanded && stage_remaining != 4'd0;

  burgee_pf_lane_filter u_filter (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .line    (expand_line),
    .insert  (stage_candidate),
    .hit     (filter_hit)
  );

  burgee_pf_lane_queue u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .tail_write  (expand_valid),
    .push        (stage_candidate),
    .push_core   (slot_core[6*expand_slot +: 6]),
    .push_line   (expand_line),
    .push_class  (slot_class[6*expand_slot +: 6]),
    .head_valid  (queue_valid),
    .head_core   (queue_core),
    .head_line   (queue_line),
    .head_class  (queue_class),
    .pop         (queue_pop),
    .entry_count (queue_entries)
  );

  // ==========================================================================
  // Next hash, cycle 9
  // ==========================================================================

  reg         next_valid;
  reg  [1:0]  next_slot;
  reg  [41:0] next_line;
  wire [20:0] next_fold;

  always @(posedge clk) begin
    if (reset)
      next_valid <= 1'b0;
    else
      next_valid <= stage_continue;
  end

  always @(posedge clk) begin
    next_slot <= expand_slot;
    next_line <= expand_line;
  end

  assign next_fold = metadata_index(next_line);

  // ==========================================================================
  // Chain slots
  // ==========================================================================

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_slot
      reg        busy;
      reg        ready;
      reg        pending;
      reg [3:0]  remaining;
      reg [5:0]  chain_core;
      reg [5:0]  chain_class;
      reg [2:0]  bank;
      reg [7:0]  set;
      reg [9:0]  tag;
      reg [20:0] target;
      wire       start_here;
      wire       issue_here;
      wire       response_here;
      wire       stage_here;
      wire       hash_here;
      wire       chain_end;

      assign start_here    = start_valid && start_slot == s;
      assign issue_here    = issue && issue_slot == s;
      assign response_here = response_valid && response_slot == s;
      assign stage_here    = expand_valid && expand_slot == s;
      assign hash_here     = next_valid && next_slot == s;

      // A ready slot ends its chain when the lane is disabled, in place of
      // its next issue.
      assign chain_end = (ready && !enable) ||
                         (response_here && !response_follow) ||
                         (stage_here && !stage_continue);

      always @(posedge clk) begin
        if (reset) begin
          busy    <= 1'b0;
          ready   <= 1'b0;
          pending <= 1'b0;
        end else begin
          if (start_here)
            busy <= 1'b1;
          else if (chain_end)
            busy <= 1'b0;

          if (start_here || hash_here)
            ready <= 1'b1;
          else if (issue_here || !enable)
            ready <= 1'b0;

          if (response_here && response_follow)
            pending <= 1'b1;
          else if (region_read && read_choice == s)
            pending <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (start_here) begin
          remaining   <= start_degree;
          chain_core  <= start_core;
          chain_class <= start_class;
        end else if (issue_here) begin
          remaining <= remaining - 4'd1;
        end
      end

      always @(posedge clk) begin
        if (start_here) begin
          bank <= start_bank;
          set  <= start_set;
          tag  <= start_tag;
        end else if (hash_here) begin
          bank <= next_fold[2:0];
          set  <= next_fold[10:3];
          tag  <= next_fold[20:11];
        end
      end

      always @(posedge clk) begin
        if (response_here)
          target <= response_target;
      end

      assign slot_busy[s]             = busy;
      assign slot_ready[s]            = ready;
      assign slot_pending[s]          = pending;
      assign slot_hashing[s]          = hash_here;
      assign slot_remaining[4*s +: 4] = remaining;
      assign slot_core[6*s +: 6]      = chain_core;
      assign slot_class[6*s +: 6]     = chain_class;
      assign slot_bank[3*s +: 3]      = bank;
      assign slot_set[8*s +: 8]       = set;
      assign slot_tag[10*s +: 10]     = tag;
      assign slot_target[21*s +: 21]  = target;
    end
  endgenerate

  // ==========================================================================
  // Statistic events
  // ==========================================================================

  // Events are registered here so that the sum over the lanes starts from
  // flops and not from the bank grant or the response crossbar.
  always @(posedge clk) begin
    if (reset) begin
      count_lookups     <= 1'b0;
      count_lookup_hits <= 1'b0;
      count_filtered    <= 1'b0;
    end else begin
      count_lookups     <= issue;
      count_lookup_hits <= response_valid && response_hit;
      count_filtered    <= stage_expanded && filter_hit;
    end
  end

endmodule
