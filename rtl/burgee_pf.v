// ============================================================================
// burgee_pf.v : sampled temporal prefetcher of one LLC slice
// ============================================================================

module burgee_pf #(
  parameter LANES = 6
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

endmodule
