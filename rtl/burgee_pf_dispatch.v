// ============================================================================
// burgee_pf_dispatch.v : lane choice for each chain start
// ============================================================================

module burgee_pf_dispatch #(
  parameter LANES = 8
) (
  input  wire             observation_valid,
  input  wire [1:0]       observation_kind,
  input  wire [41:0]      observation_line,
  input  wire [15:0]      observation_pc,
  input  wire [5:0]       observation_core,

  input  wire             enable,
  input  wire [3:0]       degree,

  input  wire [LANES-1:0] lane_free,
  output wire [LANES-1:0] start_valid,
  output wire [2:0]       start_bank,
  output wire [7:0]       start_set,
  output wire [9:0]       start_tag,
  output wire [5:0]       start_core,
  output wire [5:0]       start_class,
  output wire [3:0]       start_degree,

  output wire             count_chain_starts,
  output wire             count_chain_drops
);

  localparam PRIORITY_WIDTH = LANES;
  `include "burgee_pf_functions.vh"

  genvar l;

  // start condition
  wire trigger = observation_kind == 2'd0 || observation_kind == 2'd1;
  wire start   = observation_valid && trigger && enable && degree != 4'd0;

  // metadata hash
  wire [20:0] fold = metadata_index(observation_line);

  assign start_bank   = fold[2:0];
  assign start_set    = fold[10:3];
  assign start_tag    = fold[20:11];
  assign start_core   = observation_core;
  assign start_class  = class_of(observation_pc);
  assign start_degree = degree;

  // home lane or the next free lane above it, wrapping
  wire [5:0]  group  = observation_core ^ start_class;
  wire [31:0] scaled = group * LANES;

  wire [LANES-1:0] upper;
  wire [LANES-1:0] choice;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_upper
      assign upper[l] = lane_free[l] && (scaled >> 6) <= l;
    end
  endgenerate

  assign choice      = |upper ? lowest_one(upper) : lowest_one(lane_free);
  assign start_valid = start ? choice : {LANES{1'b0}};

  assign count_chain_starts = start && |lane_free;
  assign count_chain_drops  = start && !(|lane_free);

endmodule
