// ============================================================================
// burgee_pf_output.v : candidate slots and sampler records
// ============================================================================

module burgee_pf_output #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                rst_sync_n,

  input  wire [LANES-1:0]    queue_valid,
  input  wire [6*LANES-1:0]  queue_core,
  input  wire [42*LANES-1:0] queue_line,
  input  wire [6*LANES-1:0]  queue_class,
  output wire [LANES-1:0]    queue_pop,

  input  wire [5:0]          sample_select,

  output reg  [1:0]          cand_valid,
  output reg  [95:0]         cand_data,
  input  wire [1:0]          cand_ready,

  output reg  [1:0]          record_valid,
  output wire [83:0]         record_line,
  output reg  [11:0]         record_class,

  output wire [1:0]          count_candidates
);

  localparam PRIORITY_WIDTH = LANES;
  `include "burgee_pf_functions.vh"

  genvar g;

  reg [LANES-1:0] pointer;
  reg [LANES-1:0] slot_zero_lane;
  reg [LANES-1:0] slot_one_lane;

  // ==========================================================================
  // Lane scan
  // ==========================================================================

  // A lane that still holds a candidate in a slot is skipped, so that its
  // next candidate cannot be taken on the other slot ahead of it.
  wire [LANES-1:0] holding  = (cand_valid[0] ? slot_zero_lane : {LANES{1'b0}}) |
                              (cand_valid[1] ? slot_one_lane : {LANES{1'b0}});
  wire [LANES-1:0] eligible = queue_valid & ~holding;

  // first and second eligible lanes from the pointer
  wire [LANES-1:0] above  = at_or_above(pointer);
  wire [LANES-1:0] first  = |(eligible & above) ? lowest_one(eligible & above) : lowest_one(eligible);
  wire [LANES-1:0] rest   = eligible & ~first;
  wire [LANES-1:0] second = |(rest & above) ? lowest_one(rest & above) : lowest_one(rest);

  reg [47:0] first_data;
  reg [5:0]  first_class;
  reg [47:0] second_data;
  reg [5:0]  second_class;
  integer    l;

  always @(*) begin
    first_data   = 48'd0;
    first_class  = 6'd0;
    second_data  = 48'd0;
    second_class = 6'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (first[l]) begin
        first_data  = first_data | {queue_core[6*l +: 6], queue_line[42*l +: 42]};
        first_class = first_class | queue_class[6*l +: 6];
      end
      if (second[l]) begin
        second_data  = second_data | {queue_core[6*l +: 6], queue_line[42*l +: 42]};
        second_class = second_class | queue_class[6*l +: 6];
      end
    end
  end

  // sampled check on every lane, ahead of the selection
  wire [LANES-1:0] lane_sampled;

  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_sampled
      assign lane_sampled[g] = queue_line[42*g+6 +: 6] == sample_select;
    end
  endgenerate

  wire first_found    = |eligible;
  wire second_found   = |rest;
  wire first_sampled  = |(first & lane_sampled);
  wire second_sampled = |(second & lane_sampled);

  // ==========================================================================
  // Slot loading
  // ==========================================================================

  // The scan above does not depend on cand_ready, which arrives late from the
  // port and only steers the first lane to slot 0 or slot 1.
  wire [1:0] loadable = ~cand_valid | cand_ready;

  wire load_zero = loadable[0] && first_found;
  wire load_one  = loadable[1] && (loadable[0] ? second_found : first_found);
  wire take_two  = &loadable && second_found;

  wire [47:0]      slot_one_data    = loadable[0] ? second_data : first_data;
  wire [5:0]       slot_one_class   = loadable[0] ? second_class : first_class;
  wire             slot_one_sampled = loadable[0] ? second_sampled : first_sampled;
  wire [LANES-1:0] slot_one_source  = loadable[0] ? second : first;

  assign queue_pop = (|loadable ? first : {LANES{1'b0}}) | (take_two ? second : {LANES{1'b0}});

  // Only these valids are cleared by rst_sync_n, so that no candidate is
  // offered from the moment rst_n falls.
  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      cand_valid <= 2'b00;
    else
      cand_valid <= {load_one, load_zero} | (cand_valid & ~cand_ready);
  end

  always @(posedge clk) begin
    if (load_zero) begin
      cand_data[47:0] <= first_data;
      slot_zero_lane  <= first;
    end
    if (load_one) begin
      cand_data[95:48] <= slot_one_data;
      slot_one_lane    <= slot_one_source;
    end
  end

  // round robin pointer, past the last lane served
  always @(posedge clk) begin
    if (reset)
      pointer <= {{(LANES-1){1'b0}}, 1'b1};
    else if (take_two)
      pointer <= {second[LANES-2:0], second[LANES-1]};
    else if (|loadable && first_found)
      pointer <= {first[LANES-2:0], first[LANES-1]};
  end

  // ==========================================================================
  // Sampler records
  // ==========================================================================

  // A record's line is the line just loaded into its slot, so the slot
  // register serves as the record line.
  always @(posedge clk) begin
    if (reset)
      record_valid <= 2'b00;
    else
      record_valid <= {load_one && slot_one_sampled, load_zero && first_sampled};
  end

  always @(posedge clk) begin
    record_class[5:0]  <= first_class;
    record_class[11:6] <= slot_one_class;
  end

  assign record_line = {cand_data[89:48], cand_data[41:0]};

  // ==========================================================================
  // Transfers
  // ==========================================================================

  wire [1:0] transfer = cand_valid & cand_ready;

  assign count_candidates = {1'b0, transfer[0]} + {1'b0, transfer[1]};

endmodule
