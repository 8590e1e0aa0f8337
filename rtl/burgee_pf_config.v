// ============================================================================
// burgee_pf_config.v : registers, statistic counters and status port
// ============================================================================

module burgee_pf_config #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         rst_sync_n,

  // register packets from ingress
  input  wire         config_valid,
  input  wire         config_write,
  input  wire [7:0]   config_address,
  input  wire [63:0]  config_data,

  // status port
  output wire         stat_free,
  output reg          stat_valid,
  input  wire         stat_ready,
  output reg  [63:0]  stat_data,

  // settings
  output reg          enable,
  output reg  [3:0]   degree,
  output reg  [1:0]   confidence,
  output reg  [3:0]   usefulness,
  output reg          usefulness_write,
  output reg  [5:0]   sample_select,
  input  wire [255:0] useful_counters,

  // events
  input  wire         count_observations,
  input  wire         count_dropped_packets,
  input  wire         count_training_updates,
  input  wire         count_pairs,
  input  wire         count_insertions,
  input  wire         count_drop_usefulness,
  input  wire         count_drop_queue_full,
  input  wire         count_drop_base_full,
  input  wire         count_drop_set_busy,
  input  wire         count_base_writes,
  input  wire         count_chain_starts,
  input  wire         count_chain_drops,
  input  wire [3:0]   count_lookups,
  input  wire [3:0]   count_lookup_hits,
  input  wire [3:0]   count_filtered,
  input  wire [1:0]   count_candidates,
  input  wire [1:0]   count_sampler_records,
  input  wire [1:0]   count_sampler_drops,
  input  wire         count_feedback_useful,
  input  wire         count_feedback_useless
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam [7:0] ADDRESS_ENABLE        = 8'h00;
  localparam [7:0] ADDRESS_DEGREE        = 8'h01;
  localparam [7:0] ADDRESS_CONFIDENCE    = 8'h02;
  localparam [7:0] ADDRESS_USEFULNESS    = 8'h03;
  localparam [7:0] ADDRESS_SAMPLE_SELECT = 8'h04;
  localparam [7:0] ADDRESS_COUNTER_CLEAR = 8'h05;
  localparam [7:0] ADDRESS_LANES         = 8'h06;
  localparam [7:0] ADDRESS_COUNTERS      = 8'h10;

  localparam COUNTERS = 20;

  assign stat_free = !stat_valid || stat_ready;

  wire write = config_valid && config_write;
  wire read  = config_valid && !config_write && stat_free;

  // ==========================================================================
  // Settings
  // ==========================================================================

  always @(posedge clk) begin
    if (reset) begin
      enable        <= 1'b1;
      degree        <= 4'd4;
      confidence    <= 2'd1;
      usefulness    <= 4'd8;
      sample_select <= 6'd0;
    end else if (write) begin
      if (config_address == ADDRESS_ENABLE)
        enable <= config_data[0];
      if (config_address == ADDRESS_DEGREE)
        degree <= config_data[3:0];
      if (config_address == ADDRESS_CONFIDENCE)
        confidence <= config_data[1:0];
      if (config_address == ADDRESS_USEFULNESS)
        usefulness <= config_data[3:0];
      if (config_address == ADDRESS_SAMPLE_SELECT)
        sample_select <= config_data[5:0];
    end
  end

  // The sampler loads its counters one cycle after the write, once
  // usefulness holds the new threshold.
  always @(posedge clk) begin
    if (reset)
      usefulness_write <= 1'b0;
    else
      usefulness_write <= write && config_address == ADDRESS_USEFULNESS;
  end

  wire counter_clear = write && config_address == ADDRESS_COUNTER_CLEAR;

  // ==========================================================================
  // Event registers
  // ==========================================================================

  reg       observations;
  reg       dropped_packets;
  reg       training_updates;
  reg       pairs;
  reg       insertions;
  reg       drop_usefulness;
  reg       drop_queue_full;
  reg       drop_base_full;
  reg       drop_set_busy;
  reg       base_writes;
  reg       chain_starts;
  reg       chain_drops;
  reg [3:0] lookups;
  reg [3:0] lookup_hits;
  reg [3:0] filtered;
  reg [1:0] candidates;
  reg [1:0] sampler_records;
  reg [1:0] sampler_drops;
  reg       feedback_useful;
  reg       feedback_useless;

  always @(posedge clk) begin
    if (reset) begin
      observations     <= 1'b0;
      dropped_packets  <= 1'b0;
      training_updates <= 1'b0;
      pairs            <= 1'b0;
      insertions       <= 1'b0;
      drop_usefulness  <= 1'b0;
      drop_queue_full  <= 1'b0;
      drop_base_full   <= 1'b0;
      drop_set_busy    <= 1'b0;
      base_writes      <= 1'b0;
      chain_starts     <= 1'b0;
      chain_drops      <= 1'b0;
      lookups          <= 4'd0;
      lookup_hits      <= 4'd0;
      filtered         <= 4'd0;
      candidates       <= 2'd0;
      sampler_records  <= 2'd0;
      sampler_drops    <= 2'd0;
      feedback_useful  <= 1'b0;
      feedback_useless <= 1'b0;
    end else begin
      observations     <= count_observations;
      dropped_packets  <= count_dropped_packets;
      training_updates <= count_training_updates;
      pairs            <= count_pairs;
      insertions       <= count_insertions;
      drop_usefulness  <= count_drop_usefulness;
      drop_queue_full  <= count_drop_queue_full;
      drop_base_full   <= count_drop_base_full;
      drop_set_busy    <= count_drop_set_busy;
      base_writes      <= count_base_writes;
      chain_starts     <= count_chain_starts;
      chain_drops      <= count_chain_drops;
      lookups          <= count_lookups;
      lookup_hits      <= count_lookup_hits;
      filtered         <= count_filtered;
      candidates       <= count_candidates;
      sampler_records  <= count_sampler_records;
      sampler_drops    <= count_sampler_drops;
      feedback_useful  <= count_feedback_useful;
      feedback_useless <= count_feedback_useless;
    end
  end

  // Increment of counter i in bits 4i+3:4i, in address order
  wire [4*COUNTERS-1:0] increments = {
    {3'd0, feedback_useless},
    {3'd0, feedback_useful},
    {2'd0, sampler_drops},
    {2'd0, sampler_records},
    {2'd0, candidates},
    filtered,
    lookup_hits,
    lookups,
    {3'd0, chain_drops},
    {3'd0, chain_starts},
    {3'd0, base_writes},
    {3'd0, drop_set_busy},
    {3'd0, drop_base_full},
    {3'd0, drop_queue_full},
    {3'd0, drop_usefulness},
    {3'd0, insertions},
    {3'd0, pairs},
    {3'd0, training_updates},
    {3'd0, dropped_packets},
    {3'd0, observations}
  };

  // ==========================================================================
  // Statistic counters
  // ==========================================================================

  wire [32*COUNTERS-1:0] counter_values;
  wire [COUNTERS-1:0]    counter_selected;

  genvar i;
  generate
    for (i = 0; i < COUNTERS; i = i + 1) begin : gen_counter
      localparam [7:0] ADDRESS = ADDRESS_COUNTERS + i;

      reg  [31:0] value;
      wire [32:0] sum = {1'b0, value} + {29'd0, increments[4*i+3:4*i]};
      wire        counter_write = write && counter_selected[i];

      assign counter_selected[i] = config_address == ADDRESS;

      // A write or clear wins over the events counted at the same edge.
      always @(posedge clk) begin
        if (reset || counter_clear)
          value <= 32'd0;
        else if (counter_write)
          value <= config_data[31:0];
        else if (sum[32])
          value <= 32'hFFFF_FFFF;
        else
          value <= sum[31:0];
      end

      assign counter_values[32*i+31:32*i] = value;
    end
  endgenerate

  // ==========================================================================
  // Read data
  // ==========================================================================

  wire       useful_read = config_address[7:6] == 2'b01;
  wire [3:0] lanes_value = LANES[3:0];

  reg [63:0] read_data;
  integer    n;

  always @(*) begin
    read_data = 64'd0;
    case (config_address)
      ADDRESS_ENABLE        : read_data[0]   = enable;
      ADDRESS_DEGREE        : read_data[3:0] = degree;
      ADDRESS_CONFIDENCE    : read_data[1:0] = confidence;
      ADDRESS_USEFULNESS    : read_data[3:0] = usefulness;
      ADDRESS_SAMPLE_SELECT : read_data[5:0] = sample_select;
      ADDRESS_LANES         : read_data[3:0] = lanes_value;
      default               : read_data      = 64'd0;
    endcase
    for (n = 0; n < COUNTERS; n = n + 1) begin
      if (counter_selected[n])
        read_data[31:0] = counter_values[32*n +: 32];
    end
    // The counters take a threshold write one cycle late, so a read in
    // that cycle returns the threshold that they are about to take.
    if (useful_read)
      read_data[3:0] = usefulness_write ? usefulness : useful_counters[4*config_address[5:0] +: 4];
  end

  // ==========================================================================
  // Status register
  // ==========================================================================

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      stat_valid <= 1'b0;
    else if (read)
      stat_valid <= 1'b1;
    else if (stat_ready)
      stat_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (read)
      stat_data <= read_data;
  end

endmodule
