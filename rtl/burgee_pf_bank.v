// ============================================================================
// burgee_pf_bank.v : metadata bank, four ways and write buffer
// ============================================================================

module burgee_pf_bank #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                sweep_active,
  input  wire [7:0]          sweep_address,
  input  wire                scan_en,

  input  wire [LANES-1:0]    lane_valid,
  input  wire [8*LANES-1:0]  lane_set,
  input  wire [10*LANES-1:0] lane_tag,
  input  wire [2*LANES-1:0]  lane_slot,
  output wire [LANES-1:0]    lane_grant,

  input  wire                insert_valid,
  input  wire [7:0]          insert_set,
  input  wire [9:0]          insert_tag,
  input  wire [20:0]         insert_target,
  output wire                insert_grant,
  output wire                insert_drop,

  output reg                 response_valid,
  output reg  [2:0]          response_lane,
  output reg  [1:0]          response_slot,
  output reg                 response_hit,
  output reg  [20:0]         response_target,
  output reg  [1:0]          response_confidence
);

  genvar w;
  genvar e;

  // ==========================================================================
  // Pipeline and buffer state
  // ==========================================================================

  reg         input_valid;
  reg         input_write;
  reg         input_insert;
  reg  [7:0]  input_set;
  reg  [9:0]  input_tag;
  reg  [20:0] input_target;
  reg  [1:0]  input_confidence;
  reg         input_replacement;
  reg  [1:0]  input_way;
  reg  [2:0]  input_lane;
  reg  [1:0]  input_slot;

  reg         read_valid;
  reg         read_insert;
  reg  [7:0]  read_set;
  reg  [9:0]  read_tag;
  reg  [20:0] read_target;
  reg  [2:0]  read_lane;
  reg  [1:0]  read_slot;

  reg  [1:0]  buffer_valid;
  reg         buffer_head;
  reg         buffer_tail;
  wire [15:0] buffer_set;
  wire [3:0]  buffer_way;
  wire [67:0] buffer_word;

  reg  [LANES-1:0] lane_pointer;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // set busy check
  // A drained write in the input register still counts, because the macro
  // takes it only at the end of that cycle.
  wire input_busy  = input_valid && (input_insert || input_write) && input_set == insert_set;
  wire read_busy   = read_valid && read_insert && read_set == insert_set;
  wire buffer_busy = (buffer_valid[0] && buffer_set[7:0] == insert_set) ||
                     (buffer_valid[1] && buffer_set[15:8] == insert_set);

  assign insert_drop = insert_valid && (input_busy || read_busy || buffer_busy);

  // write buffer room, counting insertions in flight
  wire [2:0] pending_count = {2'b00, buffer_valid[0]} +
                             {2'b00, buffer_valid[1]} +
                             {2'b00, input_valid && input_insert} +
                             {2'b00, read_valid && read_insert};
  wire       buffer_room   = pending_count < 3'd2;

  // arbitration winner
  // The write buffer's room of two, counting insertions in flight, lets an
  // insertion win at most twice in a row, so a waiting lane wins after
  // losing twice without a loss counter.
  wire insert_ready = insert_valid && !insert_drop && buffer_room;
  wire lane_waiting = |lane_valid;
  wire lane_wins    = lane_waiting && !insert_ready;
  assign insert_grant = insert_ready && !lane_wins;

  wire drain = !lane_wins && !insert_grant && buffer_valid[buffer_head];

  // lane round robin from the pointer
  wire [LANES-1:0] lane_upper;
  wire [LANES-1:0] upper_first;
  wire [LANES-1:0] any_first;
  wire [LANES-1:0] lane_choice;

  // The bank takes the priority functions at two widths, the lanes' and the
  // four ways', so each width includes them in a generate scope of its own.
  generate
    if (1) begin : gen_lane_priority
      localparam PRIORITY_WIDTH = LANES;
      `include "burgee_pf_functions.vh"

      assign lane_upper  = lane_valid & at_or_above(lane_pointer);
      assign upper_first = lowest_one(lane_upper);
      assign any_first   = lowest_one(lane_valid);
    end
  endgenerate

  assign lane_choice = |lane_upper ? upper_first : any_first;
  assign lane_grant  = lane_wins ? lane_choice : {LANES{1'b0}};

  // request multiplexer
  reg [7:0] chosen_set;
  reg [9:0] chosen_tag;
  reg [1:0] chosen_slot;
  reg [2:0] chosen_lane;
  integer   i;

  always @(*) begin
    chosen_set  = 8'd0;
    chosen_tag  = 10'd0;
    chosen_slot = 2'd0;
    chosen_lane = 3'd0;
    for (i = 0; i < LANES; i = i + 1) begin
      if (lane_choice[i]) begin
        chosen_set  = chosen_set  | lane_set[8*i +: 8];
        chosen_tag  = chosen_tag  | lane_tag[10*i +: 10];
        chosen_slot = chosen_slot | lane_slot[2*i +: 2];
        chosen_lane = chosen_lane | i[2:0];
      end
    end
  end

  always @(posedge clk) begin
    if (reset)
      lane_pointer <= {{(LANES-1){1'b0}}, 1'b1};
    else if (lane_wins)
      lane_pointer <= {lane_choice[LANES-2:0], lane_choice[LANES-1]};
  end

  // write buffer head
  wire [7:0]  head_set  = buffer_head ? buffer_set[15:8]   : buffer_set[7:0];
  wire [1:0]  head_way  = buffer_head ? buffer_way[3:2]    : buffer_way[1:0];
  wire [33:0] head_word = buffer_head ? buffer_word[67:34] : buffer_word[33:0];

  // ==========================================================================
  // Input register
  // ==========================================================================

  always @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= lane_wins || insert_grant || drain;
  end

  always @(posedge clk) begin
    input_write       <= drain;
    input_insert      <= insert_grant;
    input_set         <= lane_wins ? chosen_set : (insert_grant ? insert_set : head_set);
    input_tag         <= lane_wins ? chosen_tag : (insert_grant ? insert_tag : head_word[33:24]);
    input_target      <= insert_grant ? insert_target : head_word[23:3];
    input_confidence  <= head_word[2:1];
    input_replacement <= head_word[0];
    input_way         <= head_way;
    input_lane        <= chosen_lane;
    input_slot        <= chosen_slot;
  end

  // ==========================================================================
  // Ways
  // ==========================================================================

  wire [3:0]   way_enable;
  wire         way_write   = sweep_active || input_write;
  wire [7:0]   way_address = sweep_active ? sweep_address : input_set;
  wire [33:0]  way_data    = sweep_active ? 34'd0 : {input_tag, input_target, input_confidence, input_replacement};
  wire [135:0] way_word;

  generate
    for (w = 0; w < 4; w = w + 1) begin : gen_way
      assign way_enable[w] = sweep_active || (input_valid && (!input_write || input_way == w));

      burgee_pf_sram_256x34 u_sram (
        .clk        (clk),
        .enable     (way_enable[w]),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_data),
        .read_data  (way_word[34*w +: 34])
      );
    end
  endgenerate

  // ==========================================================================
  // Read stage
  // ==========================================================================

  always @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= input_valid && !input_write;
  end

  always @(posedge clk) begin
    read_insert <= input_insert;
    read_set    <= input_set;
    read_tag    <= input_tag;
    read_target <= input_target;
    read_lane   <= input_lane;
    read_slot   <= input_slot;
  end

  // way compare
  wire [3:0] way_empty;
  wire [3:0] way_match;
  wire [3:0] way_same_target;
  wire [3:0] way_replaced;
  wire [3:0] way_confidence_one;
  wire [3:0] way_confidence_two;

  generate
    for (w = 0; w < 4; w = w + 1) begin : gen_compare
      wire [33:0] word = way_word[34*w +: 34];

      assign way_empty[w]          = word[2:1] == 2'd0;
      assign way_match[w]          = !way_empty[w] && word[33:24] == read_tag;
      assign way_same_target[w]    = word[23:3] == read_target;
      assign way_replaced[w]       = word[0];
      assign way_confidence_one[w] = word[2:1] == 2'd1;
      assign way_confidence_two[w] = word[2:1] == 2'd2;
    end
  endgenerate

  // lowest matching way
  wire [3:0] found;
  wire [1:0] found_way;
  wire       hit = |way_match;

  reg [20:0] found_target;
  reg [1:0]  found_confidence;
  reg        found_same_target;

  always @(*) begin
    found_target      = 21'd0;
    found_confidence  = 2'd0;
    found_same_target = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
      if (found[i]) begin
        found_target      = found_target | way_word[34*i+3 +: 21];
        found_confidence  = found_confidence | way_word[34*i+1 +: 2];
        found_same_target = found_same_target | way_same_target[i];
      end
    end
  end

  // victim way
  wire [3:0] victim_candidates = |way_empty          ? way_empty :
                                 !(&way_replaced)    ? ~way_replaced :
                                 |way_confidence_one ? way_confidence_one :
                                 |way_confidence_two ? way_confidence_two :
                                                       4'b1111;
  wire [1:0] victim_way;

  generate
    if (1) begin : gen_way_priority
      localparam PRIORITY_WIDTH = 4;
      `include "burgee_pf_functions.vh"

      assign found      = lowest_one(way_match);
      assign found_way  = lowest_index(way_match);
      assign victim_way = lowest_index(victim_candidates);
    end
  endgenerate

  // insertion update
  wire        same_target    = hit && found_same_target;
  wire [1:0]  new_confidence = !hit                     ? 2'd1 :
                               same_target              ? (found_confidence == 2'd3 ? 2'd3 : found_confidence + 2'd1) :
                               found_confidence == 2'd1 ? 2'd1 :
                                                          found_confidence - 2'd1;

  // A hit of confidence 1 takes the new target even where the targets match,
  // since the word is the same, so the target compare stays off this path.
  wire [20:0] new_target = (hit && found_confidence != 2'd1) ? found_target : read_target;
  wire [33:0] new_word   = {read_tag, new_target, new_confidence, same_target};
  wire [1:0]  new_way    = hit ? found_way : victim_way;

  // ==========================================================================
  // Response register
  // ==========================================================================

  always @(posedge clk) begin
    if (reset)
      response_valid <= 1'b0;
    else
      response_valid <= read_valid && !read_insert;
  end

  always @(posedge clk) begin
    response_lane       <= read_lane;
    response_slot       <= read_slot;
    response_hit        <= hit;
    response_target     <= found_target;
    response_confidence <= found_confidence;
  end

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  wire buffer_push = read_valid && read_insert;

  always @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 2'b00;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_valid[buffer_tail] <= 1'b1;
        buffer_tail               <= !buffer_tail;
      end
      if (drain) begin
        buffer_valid[buffer_head] <= 1'b0;
        buffer_head               <= !buffer_head;
      end
    end
  end

  // gated entries
  generate
    for (e = 0; e < 2; e = e + 1) begin : gen_entry
      wire        entry_clk;
      reg  [7:0]  entry_set;
      reg  [1:0]  entry_way;
      reg  [33:0] entry_word;

      burgee_pf_clock_gate u_gate (
        .clk       (clk),
        .enable    (buffer_push && buffer_tail == e),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_set  <= read_set;
        entry_way  <= new_way;
        entry_word <= new_word;
      end

      assign buffer_set[8*e +: 8]    = entry_set;
      assign buffer_way[2*e +: 2]    = entry_way;
      assign buffer_word[34*e +: 34] = entry_word;
    end
  endgenerate

endmodule
