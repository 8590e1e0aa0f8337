// ============================================================================
// burgee_pf_response_crossbar.v : eight bank responses to the lanes
// ============================================================================

module burgee_pf_response_crossbar #(
  parameter LANES = 8
) (
  input  wire [7:0]          bank_response_valid,
  input  wire [23:0]         bank_response_lane,
  input  wire [15:0]         bank_response_slot,
  input  wire [7:0]          bank_response_hit,
  input  wire [167:0]        bank_response_target,
  input  wire [15:0]         bank_response_confidence,

  output wire [LANES-1:0]    response_valid,
  output wire [2*LANES-1:0]  response_slot,
  output wire [LANES-1:0]    response_hit,
  output wire [21*LANES-1:0] response_target,
  output wire [2*LANES-1:0]  response_confidence
);

  genvar l;
  genvar b;

  // At most one bank answers a lane in a cycle, so the selection is an AND-OR.
  generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_lane
      wire [7:0] select;

      for (b = 0; b < 8; b = b + 1) begin : gen_bank
        assign select[b] = bank_response_valid[b] && bank_response_lane[3*b +: 3] == l;
      end

      reg [1:0]  slot;
      reg        hit;
      reg [20:0] target;
      reg [1:0]  confidence;
      integer    k;

      always @(*) begin
        slot       = 2'd0;
        hit        = 1'b0;
        target     = 21'd0;
        confidence = 2'd0;
        for (k = 0; k < 8; k = k + 1) begin
          if (select[k]) begin
            slot       = slot | bank_response_slot[2*k +: 2];
            hit        = hit | bank_response_hit[k];
            target     = target | bank_response_target[21*k +: 21];
            confidence = confidence | bank_response_confidence[2*k +: 2];
          end
        end
      end

      assign response_valid[l]             = |select;
      assign response_slot[2*l +: 2]       = slot;
      assign response_hit[l]               = hit;
      assign response_target[21*l +: 21]   = target;
      assign response_confidence[2*l +: 2] = confidence;
    end
  endgenerate

endmodule
