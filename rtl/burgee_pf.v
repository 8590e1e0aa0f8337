// ============================================================================
// burgee_pf.v : sampled temporal prefetcher of one LLC slice
// ============================================================================

module burgee_pf #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  // observation and configuration packets
  input  wire        obs_valid,
  output wire        obs_ready,
  input  wire [95:0] obs_data,

  // register read responses
  output wire        stat_valid,
  input  wire        stat_ready,
  output wire [63:0] stat_data,

  // prefetch candidates, two slots
  output wire [1:0]  cand_valid,
  input  wire [1:0]  cand_ready,
  output wire [95:0] cand_data,

  // scan
  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // reset and sweep
  wire                 rst_sync_n;
  wire                 reset;
  wire                 sweep_active;
  wire [7:0]           sweep_address;
  wire                 init_done;

  // configuration packets
  wire                 config_valid;
  wire                 config_write;
  wire [7:0]           config_address;
  wire [63:0]          config_data;
  wire                 stat_free;

  // observation register
  wire                 observation_valid;
  wire [1:0]           observation_kind;
  wire [41:0]          observation_line;
  wire [15:0]          observation_pc;
  wire [5:0]           observation_core;

  // configuration registers
  wire                 enable;
  wire [3:0]           degree;
  wire [1:0]           confidence;
  wire [3:0]           usefulness;
  wire                 usefulness_write;
  wire [5:0]           sample_select;
  wire [255:0]         useful_counters;

  // insertion requests
  wire                 insert_valid;
  wire [2:0]           insert_bank;
  wire [7:0]           insert_set;
  wire [9:0]           insert_tag;
  wire [20:0]          insert_target;
  wire                 insert_grant;
  wire                 insert_drop;

  // region-base writes
  wire                 base_write_valid;
  wire [7:0]           base_write_index;
  wire [28:0]          base_write_base;

  // chain starts
  wire [LANES-1:0]     lane_free;
  wire [LANES-1:0]     start_valid;
  wire [2:0]           start_bank;
  wire [7:0]           start_set;
  wire [9:0]           start_tag;
  wire [5:0]           start_core;
  wire [5:0]           start_class;
  wire [3:0]           start_degree;

  // lane requests
  wire [LANES-1:0]     request_valid;
  wire [3*LANES-1:0]   request_bank;
  wire [8*LANES-1:0]   request_set;
  wire [10*LANES-1:0]  request_tag;
  wire [2*LANES-1:0]   request_slot;
  wire [LANES-1:0]     request_grant;

  // bank side of the request crossbar
  wire [8*LANES-1:0]   bank_lane_valid;
  wire [8*LANES-1:0]   bank_lane_grant;
  wire [7:0]           bank_insert_valid;
  wire [7:0]           bank_insert_grant;
  wire [7:0]           bank_insert_drop;

  // bank responses
  wire [7:0]           bank_response_valid;
  wire [23:0]          bank_response_lane;
  wire [15:0]          bank_response_slot;
  wire [7:0]           bank_response_hit;
  wire [167:0]         bank_response_target;
  wire [15:0]          bank_response_confidence;

  // lane responses
  wire [LANES-1:0]     response_valid;
  wire [2*LANES-1:0]   response_slot;
  wire [LANES-1:0]     response_hit;
  wire [21*LANES-1:0]  response_target;
  wire [2*LANES-1:0]   response_confidence;

  // candidate queues
  wire [LANES-1:0]     queue_valid;
  wire [6*LANES-1:0]   queue_core;
  wire [42*LANES-1:0]  queue_line;
  wire [6*LANES-1:0]   queue_class;
  wire [LANES-1:0]     queue_pop;

  // sampler records
  wire [1:0]           record_valid;
  wire [83:0]          record_line;
  wire [11:0]          record_class;

  // statistic events
  wire                 count_observations;
  wire                 count_dropped_packets;
  wire                 count_training_updates;
  wire                 count_pairs;
  wire                 count_insertions;
  wire                 count_drop_usefulness;
  wire                 count_drop_queue_full;
  wire                 count_drop_base_full;
  wire                 count_base_writes;
  wire                 count_chain_starts;
  wire                 count_chain_drops;
  wire [1:0]           count_sampler_records;
  wire [1:0]           count_sampler_drops;
  wire                 count_feedback_useful;
  wire                 count_feedback_useless;
  wire [1:0]           count_candidates;
  wire [LANES-1:0]     lane_lookups;
  wire [LANES-1:0]     lane_lookup_hits;
  wire [LANES-1:0]     lane_filtered;
  reg  [3:0]           count_lookups;
  reg  [3:0]           count_lookup_hits;
  reg  [3:0]           count_filtered;

  // ==========================================================================
  // Reset and sweep
  // ==========================================================================

  burgee_pf_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_sync_n    (rst_sync_n),
    .reset         (reset),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .init_done     (init_done)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  burgee_pf_ingress u_ingress (
    .clk                   (clk),
    .reset                 (reset),
    .rst_sync_n            (rst_sync_n),
    .init_done             (init_done),
    .obs_valid             (obs_valid),
    .obs_ready             (obs_ready),
    .obs_data              (obs_data),
    .stat_free             (stat_free),
    .config_valid          (config_valid),
    .config_write          (config_write),
    .config_address        (config_address),
    .config_data           (config_data),
    .observation_valid     (observation_valid),
    .observation_kind      (observation_kind),
    .observation_line      (observation_line),
    .observation_pc        (observation_pc),
    .observation_core      (observation_core),
    .count_observations    (count_observations),
    .count_dropped_packets (count_dropped_packets)
  );

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  burgee_pf_config #(
    .LANES (LANES)
  ) u_config (
    .clk                    (clk),
    .reset                  (reset),
    .rst_sync_n             (rst_sync_n),
    .config_valid           (config_valid),
    .config_write           (config_write),
    .config_address         (config_address),
    .config_data            (config_data),
    .stat_free              (stat_free),
    .stat_valid             (stat_valid),
    .stat_ready             (stat_ready),
    .stat_data              (stat_data),
    .enable                 (enable),
    .degree                 (degree),
    .confidence             (confidence),
    .usefulness             (usefulness),
    .usefulness_write       (usefulness_write),
    .sample_select          (sample_select),
    .useful_counters        (useful_counters),
    .count_observations     (count_observations),
    .count_dropped_packets  (count_dropped_packets),
    .count_training_updates (count_training_updates),
    .count_pairs            (count_pairs),
    .count_insertions       (count_insertions),
    .count_drop_usefulness  (count_drop_usefulness),
    .count_drop_queue_full  (count_drop_queue_full),
    .count_drop_base_full   (count_drop_base_full),
    .count_drop_set_busy    (insert_drop),
    .count_base_writes      (count_base_writes),
    .count_chain_starts     (count_chain_starts),
    .count_chain_drops      (count_chain_drops),
    .count_lookups          (count_lookups),
    .count_lookup_hits      (count_lookup_hits),
    .count_filtered         (count_filtered),
    .count_candidates       (count_candidates),
    .count_sampler_records  (count_sampler_records),
    .count_sampler_drops    (count_sampler_drops),
    .count_feedback_useful  (count_feedback_useful),
    .count_feedback_useless (count_feedback_useless)
  );

  // ==========================================================================
  // Training
  // ==========================================================================

  burgee_pf_training u_training (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .sweep_active           (sweep_active),
    .sweep_address          (sweep_address),
    .observation_valid      (observation_valid),
    .observation_kind       (observation_kind),
    .observation_line       (observation_line),
    .observation_pc         (observation_pc),
    .observation_core       (observation_core),
    .enable                 (enable),
    .usefulness             (usefulness),
    .sample_select          (sample_select),
    .useful_counters        (useful_counters),
    .insert_valid           (insert_valid),
    .insert_bank            (insert_bank),
    .insert_set             (insert_set),
    .insert_tag             (insert_tag),
    .insert_target          (insert_target),
    .insert_grant           (insert_grant),
    .insert_drop            (insert_drop),
    .base_write_valid       (base_write_valid),
    .base_write_index       (base_write_index),
    .base_write_base        (base_write_base),
    .count_training_updates (count_training_updates),
    .count_pairs            (count_pairs),
    .count_insertions       (count_insertions),
    .count_drop_usefulness  (count_drop_usefulness),
    .count_drop_queue_full  (count_drop_queue_full),
    .count_drop_base_full   (count_drop_base_full),
    .count_base_writes      (count_base_writes)
  );

  // ==========================================================================
  // Usefulness sampler
  // ==========================================================================

  burgee_pf_sampler u_sampler (
    .clk                    (clk),
    .reset                  (reset),
    .sweep_active           (sweep_active),
    .sweep_address          (sweep_address),
    .observation_valid      (observation_valid),
    .observation_kind       (observation_kind),
    .observation_line       (observation_line),
    .enable                 (enable),
    .sample_select          (sample_select),
    .usefulness             (usefulness),
    .usefulness_write       (usefulness_write),
    .record_valid           (record_valid),
    .record_line            (record_line),
    .record_class           (record_class),
    .useful_counters        (useful_counters),
    .count_sampler_records  (count_sampler_records),
    .count_sampler_drops    (count_sampler_drops),
    .count_feedback_useful  (count_feedback_useful),
    .count_feedback_useless (count_feedback_useless)
  );

  // ==========================================================================
  // Chain dispatcher
  // ==========================================================================

  burgee_pf_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .observation_valid  (observation_valid),
    .observation_kind   (observation_kind),
    .observation_line   (observation_line),
    .observation_pc     (observation_pc),
    .observation_core   (observation_core),
    .enable             (enable),
    .degree             (degree),
    .lane_free          (lane_free),
    .start_valid        (start_valid),
    .start_bank         (start_bank),
    .start_set          (start_set),
    .start_tag          (start_tag),
    .start_core         (start_core),
    .start_class        (start_class),
    .start_degree       (start_degree),
    .count_chain_starts (count_chain_starts),
    .count_chain_drops  (count_chain_drops)
  );

  // ==========================================================================
  // Lookahead lanes
  // ==========================================================================

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      burgee_pf_lane u_lane (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .sweep_active        (sweep_active),
        .sweep_address       (sweep_address),
        .enable              (enable),
        .confidence          (confidence),
        .start_valid         (start_valid[lane]),
        .start_bank          (start_bank),
        .start_set           (start_set),
        .start_tag           (start_tag),
        .start_core          (start_core),
        .start_class         (start_class),
        .start_degree        (start_degree),
        .lane_free           (lane_free[lane]),
        .request_valid       (request_valid[lane]),
        .request_bank        (request_bank[3*lane +: 3]),
        .request_set         (request_set[8*lane +: 8]),
        .request_tag         (request_tag[10*lane +: 10]),
        .request_slot        (request_slot[2*lane +: 2]),
        .request_grant       (request_grant[lane]),
        .response_valid      (response_valid[lane]),
        .response_slot       (response_slot[2*lane +: 2]),
        .response_hit        (response_hit[lane]),
        .response_target     (response_target[21*lane +: 21]),
        .response_confidence (response_confidence[2*lane +: 2]),
        .base_write_valid    (base_write_valid),
        .base_write_index    (base_write_index),
        .base_write_base     (base_write_base),
        .queue_valid         (queue_valid[lane]),
        .queue_core          (queue_core[6*lane +: 6]),
        .queue_line          (queue_line[42*lane +: 42]),
        .queue_class         (queue_class[6*lane +: 6]),
        .queue_pop           (queue_pop[lane]),
        .count_lookups       (lane_lookups[lane]),
        .count_lookup_hits   (lane_lookup_hits[lane]),
        .count_filtered      (lane_filtered[lane])
      );
    end
  endgenerate

  // lane event sums
  integer index;
  always @(*) begin
    count_lookups     = 4'd0;
    count_lookup_hits = 4'd0;
    count_filtered    = 4'd0;
    for (index = 0; index < LANES; index = index + 1) begin
      count_lookups     = count_lookups + {3'd0, lane_lookups[index]};
      count_lookup_hits = count_lookup_hits + {3'd0, lane_lookup_hits[index]};
      count_filtered    = count_filtered + {3'd0, lane_filtered[index]};
    end
  end

  // ==========================================================================
  // Request crossbar
  // ==========================================================================

  burgee_pf_request_crossbar #(
    .LANES (LANES)
  ) u_request_crossbar (
    .request_valid     (request_valid),
    .request_bank      (request_bank),
    .request_grant     (request_grant),
    .insert_valid      (insert_valid),
    .insert_bank       (insert_bank),
    .insert_grant      (insert_grant),
    .insert_drop       (insert_drop),
    .bank_lane_valid   (bank_lane_valid),
    .bank_lane_grant   (bank_lane_grant),
    .bank_insert_valid (bank_insert_valid),
    .bank_insert_grant (bank_insert_grant),
    .bank_insert_drop  (bank_insert_drop)
  );

  // ==========================================================================
  // Metadata banks
  // ==========================================================================

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
      burgee_pf_bank #(
        .LANES (LANES)
      ) u_bank (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .sweep_active        (sweep_active),
        .sweep_address       (sweep_address),
        .lane_valid          (bank_lane_valid[LANES*bank +: LANES]),
        .lane_set            (request_set),
        .lane_tag            (request_tag),
        .lane_slot           (request_slot),
        .lane_grant          (bank_lane_grant[LANES*bank +: LANES]),
        .insert_valid        (bank_insert_valid[bank]),
        .insert_set          (insert_set),
        .insert_tag          (insert_tag),
        .insert_target       (insert_target),
        .insert_grant        (bank_insert_grant[bank]),
        .insert_drop         (bank_insert_drop[bank]),
        .response_valid      (bank_response_valid[bank]),
        .response_lane       (bank_response_lane[3*bank +: 3]),
        .response_slot       (bank_response_slot[2*bank +: 2]),
        .response_hit        (bank_response_hit[bank]),
        .response_target     (bank_response_target[21*bank +: 21]),
        .response_confidence (bank_response_confidence[2*bank +: 2])
      );
    end
  endgenerate

  // ==========================================================================
  // Response crossbar
  // ==========================================================================

  burgee_pf_response_crossbar #(
    .LANES (LANES)
  ) u_response_crossbar (
    .bank_response_valid      (bank_response_valid),
    .bank_response_lane       (bank_response_lane),
    .bank_response_slot       (bank_response_slot),
    .bank_response_hit        (bank_response_hit),
    .bank_response_target     (bank_response_target),
    .bank_response_confidence (bank_response_confidence),
    .response_valid           (response_valid),
    .response_slot            (response_slot),
    .response_hit             (response_hit),
    .response_target          (response_target),
    .response_confidence      (response_confidence)
  );

  // ==========================================================================
  // Candidate output
  // ==========================================================================

  burgee_pf_output #(
    .LANES (LANES)
  ) u_output (
    .clk              (clk),
    .reset            (reset),
    .rst_sync_n       (rst_sync_n),
    .queue_valid      (queue_valid),
    .queue_core       (queue_core),
    .queue_line       (queue_line),
    .queue_class      (queue_class),
    .queue_pop        (queue_pop),
    .sample_select    (sample_select),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_data        (cand_data),
    .record_valid     (record_valid),
    .record_line      (record_line),
    .record_class     (record_class),
    .count_candidates (count_candidates)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
