// ============================================================================
// burgee_pf_training.v : last-address table, pairs and insertion queues
// ============================================================================

module burgee_pf_training (
  input  wire         clk,
  input  wire         reset,
  input  wire         sweep_active,
  input  wire [7:0]   sweep_address,
  input  wire         scan_en,

  // observation register
  input  wire         observation_valid,
  input  wire [1:0]   observation_kind,
  input  wire [41:0]  observation_line,
  input  wire [15:0]  observation_pc,
  input  wire [5:0]   observation_core,

  // settings and usefulness
  input  wire         enable,
  input  wire [3:0]   usefulness,
  input  wire [5:0]   sample_select,
  input  wire [255:0] useful_counters,

  // insertion queue head
  output wire         insert_valid,
  output wire [2:0]   insert_bank,
  output wire [7:0]   insert_set,
  output wire [9:0]   insert_tag,
  output wire [20:0]  insert_target,
  input  wire         insert_grant,
  input  wire         insert_drop,

  // region-base writes
  output reg          base_write_valid,
  output reg  [7:0]   base_write_index,
  output reg  [28:0]  base_write_base,

  // events
  output wire         count_training_updates,
  output wire         count_pairs,
  output wire         count_insertions,
  output wire         count_drop_usefulness,
  output wire         count_drop_queue_full,
  output wire         count_drop_base_full,
  output wire         count_base_writes
);

  // No priority function is used here, but the header needs its width.
  localparam PRIORITY_WIDTH = 4;
  `include "burgee_pf_functions.vh"

  function [7:0] region_index;
    input [28:0] base;
    begin
      region_index = base[7:0] ^ base[15:8] ^ base[23:16] ^ {3'b000, base[28:24]};
    end
  endfunction

  // ==========================================================================
  // Table access
  // ==========================================================================

  wire [21:0] key          = {observation_core, observation_pc};
  wire [8:0]  table_index  = key[8:0] ^ key[17:9] ^ {5'b00000, key[21:18]};
  wire [12:0] table_tag    = key[21:9];
  wire [5:0]  pc_class     = class_of(observation_pc);
  wire        table_access = observation_valid && !observation_kind[1] && enable;

  wire [63:0] table_word = {1'b1, table_tag, observation_line, 8'd0};

  // The usefulness check is made against the settings as they stand when the
  // observation arrives, so that a register write behind it cannot reach it.
  wire [3:0] class_counter = useful_counters[4*pc_class +: 4];
  wire       sampled       = observation_line[11:6] == sample_select;
  wire       useful_now    = class_counter >= usefulness || sampled;

  // The sweep writes a zero word to every row, which marks the entry empty.
  wire [6:0]  table_row        = sweep_active ? sweep_address[6:0] : table_index[6:0];
  wire [63:0] table_write_data = sweep_active ? 64'd0 : table_word;

  wire [255:0] table_read_data;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_table
      burgee_pf_sram_128x64 u_sram (
        .clk        (clk),
        .enable     (sweep_active || (table_access && table_index[8:7] == t)),
        .write      (1'b1),
        .address    (table_row),
        .write_data (table_write_data),
        .read_data  (table_read_data[64*t+63:64*t])
      );
    end
  endgenerate

  // ==========================================================================
  // Pair check
  // ==========================================================================

  reg        read_valid;
  reg [1:0]  read_select;
  reg [12:0] read_tag;
  reg [41:0] read_line;
  reg        read_useful;

  always @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= table_access;
  end

  always @(posedge clk) begin
    read_select <= table_index[8:7];
    read_tag    <= table_tag;
    read_line   <= observation_line;
    read_useful <= useful_now;
  end

  wire [63:0] old_word  = table_read_data[64*read_select +: 64];
  wire        old_valid = old_word[63];
  wire [12:0] old_tag   = old_word[62:50];
  wire [41:0] old_line  = old_word[49:8];

  wire pair_found = read_valid && old_valid && old_tag == read_tag && old_line != read_line;

  // Trigger hash and successor compression
  wire [20:0] trigger_fold  = metadata_index(old_line);
  wire [28:0] successor_base = read_line[41:13];
  wire [20:0] successor_target = {region_index(successor_base), read_line[12:0]};

  reg        pair_valid;
  reg [2:0]  pair_bank;
  reg [7:0]  pair_set;
  reg [9:0]  pair_tag;
  reg [20:0] pair_target;
  reg [28:0] pair_base;
  reg        pair_useful;

  always @(posedge clk) begin
    if (reset)
      pair_valid <= 1'b0;
    else
      pair_valid <= pair_found;
  end

  always @(posedge clk) begin
    pair_bank   <= trigger_fold[2:0];
    pair_set    <= trigger_fold[10:3];
    pair_tag    <= trigger_fold[20:11];
    pair_target <= successor_target;
    pair_base   <= successor_base;
    pair_useful <= read_useful;
  end

  // ==========================================================================
  // Insertion rules
  // ==========================================================================

  wire       useful        = pair_useful;

  wire insert_full;
  wire base_full;
  wire base_hit;

  assign count_drop_usefulness = pair_valid && !useful;
  assign count_drop_queue_full = pair_valid && useful && insert_full;
  assign count_drop_base_full  = pair_valid && useful && !insert_full && !base_hit && base_full;
  assign count_insertions      = pair_valid && useful && !insert_full && (base_hit || !base_full);

  wire base_queue_push = count_insertions && !base_hit;

  // ==========================================================================
  // Recent bases
  // ==========================================================================

  burgee_pf_training_bases u_bases (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lookup_index (successor_target[20:13]),
    .lookup_base  (successor_base),
    .write_index  (pair_target[20:13]),
    .write_base   (pair_base),
    .hit          (base_hit),
    .write        (base_queue_push)
  );

  // ==========================================================================
  // Insertion queue
  // ==========================================================================

  burgee_pf_training_insert_queue u_insert_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (count_insertions),
    .push_data  ({pair_bank, pair_set, pair_tag, pair_target}),
    .full       (insert_full),
    .head_valid (insert_valid),
    .head_data  ({insert_bank, insert_set, insert_tag, insert_target}),
    .pop        (insert_grant || insert_drop)
  );

  // ==========================================================================
  // Base-write queue
  // ==========================================================================

  wire        base_queue_valid;
  wire [28:0] base_queue_head;

  // A base leaves the queue only after a cycle without a write, so the lanes'
  // region reads lose at most every second cycle.
  wire base_queue_pop = base_queue_valid && !base_write_valid;

  burgee_pf_training_queue #(
    .POINTER_BITS (2),
    .WIDTH        (29)
  ) u_base_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (base_queue_push),
    .push_data  (pair_base),
    .pop        (base_queue_pop),
    .head_valid (base_queue_valid),
    .full       (base_full),
    .head_data  (base_queue_head)
  );

  always @(posedge clk) begin
    if (reset)
      base_write_valid <= 1'b0;
    else
      base_write_valid <= base_queue_pop;
  end

  always @(posedge clk) begin
    base_write_index <= region_index(base_queue_head);
    base_write_base  <= base_queue_head;
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  assign count_training_updates = read_valid;
  assign count_pairs            = pair_valid;
  assign count_base_writes      = base_write_valid;

endmodule
