// ============================================================================
// burgee_pf_ingress.v : packet queue and observation register
// ============================================================================

module burgee_pf_ingress (
  input  wire        clk,
  input  wire        reset,
  input  wire        rst_sync_n,
  input  wire        init_done,

  // observation port
  input  wire        obs_valid,
  output reg         obs_ready,
  input  wire [95:0] obs_data,

  // register packets
  input  wire        stat_free,
  output wire        config_valid,
  output wire        config_write,
  output wire [7:0]  config_address,
  output wire [63:0] config_data,

  // observation register
  output reg         observation_valid,
  output reg  [1:0]  observation_kind,
  output reg  [41:0] observation_line,
  output reg  [15:0] observation_pc,
  output reg  [5:0]  observation_core,

  // events
  output wire        count_observations,
  output wire        count_dropped_packets
);

  // ==========================================================================
  // Packet queue
  // ==========================================================================

  // Bits 92:72 of a packet are never used, so an entry holds the kind and
  // bits 71:0 only.
  wire [74:0] packet = {obs_data[95:93], obs_data[71:0]};

  reg        head_valid;
  reg        tail_valid;
  reg [74:0] head_packet;
  reg [74:0] tail_packet;

  wire [2:0] head_kind  = head_packet[74:72];
  wire       head_read  = head_kind == 3'd5;
  wire       head_write = head_kind == 3'd4;
  wire       head_observation = !head_kind[2] && (head_kind[1:0] != 2'd3);

  wire push = obs_valid && obs_ready;
  wire pop  = head_valid && (!head_read || stat_free);

  wire head_load = pop ? tail_valid || push : !head_valid && push;
  wire tail_load = push && head_valid && (tail_valid || !pop);

  wire next_head_valid = head_valid ? tail_valid || push || !pop : push;
  wire next_tail_valid = tail_valid ? !pop || push : tail_load;

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= next_head_valid;
      tail_valid <= next_tail_valid;
    end
  end

  always @(posedge clk) begin
    if (head_load)
      head_packet <= tail_valid ? tail_packet : packet;
  end

  always @(posedge clk) begin
    if (tail_load)
      tail_packet <= packet;
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The tail holds a packet only when the queue is full, so ready is raised
  // for the cycle after any edge that leaves the tail empty.
  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      obs_ready <= 1'b0;
    else
      obs_ready <= init_done && !next_tail_valid;
  end

  // ==========================================================================
  // Register packets
  // ==========================================================================

  // A register packet is offered while it stands at the head. A write pops
  // at once, and the configuration unit takes a read only with stat_free, as
  // the queue does, so that writes never wait on the status port's timing.
  assign config_valid   = head_valid && (head_read || head_write);
  assign config_write   = head_write;
  assign config_address = head_packet[71:64];
  assign config_data    = head_packet[63:0];

  // ==========================================================================
  // Observation register
  // ==========================================================================

  always @(posedge clk) begin
    if (reset)
      observation_valid <= 1'b0;
    else
      observation_valid <= head_valid && head_observation;
  end

  // The fields follow the head every cycle and are read only under
  // observation_valid.
  always @(posedge clk) begin
    observation_kind <= head_kind[1:0];
    observation_core <= head_packet[63:58];
    observation_pc   <= head_packet[57:42];
    observation_line <= head_packet[41:0];
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  assign count_observations    = head_valid && head_observation;
  assign count_dropped_packets = head_valid && !head_observation && !head_read && !head_write;

endmodule
