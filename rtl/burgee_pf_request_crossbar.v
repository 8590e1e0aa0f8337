// ============================================================================
// burgee_pf_request_crossbar.v : lanes and training to the eight banks
// ============================================================================

module burgee_pf_request_crossbar #(
  parameter LANES = 8
) (
  input  wire [LANES-1:0]   request_valid,
  input  wire [3*LANES-1:0] request_bank,
  output wire [LANES-1:0]   request_grant,

  input  wire               insert_valid,
  input  wire [2:0]         insert_bank,
  output wire               insert_grant,
  output wire               insert_drop,

  output wire [8*LANES-1:0] bank_lane_valid,
  output wire [7:0]         bank_insert_valid,
  input  wire [8*LANES-1:0] bank_lane_grant,
  input  wire [7:0]         bank_insert_grant,
  input  wire [7:0]         bank_insert_drop
);

  genvar b;
  genvar l;

  // bank decode
  generate
    for (b = 0; b < 8; b = b + 1) begin : gen_bank
      for (l = 0; l < LANES; l = l + 1) begin : gen_lane
        assign bank_lane_valid[b*LANES+l] = request_valid[l] && request_bank[3*l +: 3] == b;
      end

      assign bank_insert_valid[b] = insert_valid && insert_bank == b;
    end
  endgenerate

  // grants back to the requesters
  generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_grant
      wire [7:0] lane_grants;

      for (b = 0; b < 8; b = b + 1) begin : gen_bank
        assign lane_grants[b] = bank_lane_grant[b*LANES+l];
      end

      assign request_grant[l] = |lane_grants;
    end
  endgenerate

  assign insert_grant = |bank_insert_grant;
  assign insert_drop  = |bank_insert_drop;

endmodule
