// ============================================================================
// burgee_pf_lane_filter.v : recent-prefetch filter, 16 lines in turn
// ============================================================================

module burgee_pf_lane_filter (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [41:0] line,
  input  wire        insert,
  output wire        hit
);

  reg  [15:0] insert_select;
  reg  [15:0] entry_valid;
  wire [15:0] entry_match;

  // ==========================================================================
  // Entries and compare
  // ==========================================================================

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : gen_entry
      wire       entry_clk;
      reg [41:0] entry_line;

      burgee_pf_clock_gate u_gate (
        .clk       (clk),
        .enable    (insert && insert_select[e]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        entry_line <= line;

      assign entry_match[e] = entry_valid[e] && entry_line == line;
    end
  endgenerate

  assign hit = |entry_match;

  // ==========================================================================
  // Replacement in turn
  // ==========================================================================

  // The entry to replace is held one-hot, because the compare result reaches
  // the clock gate enables late in the cycle and leaves no time for a decode.
  always @(posedge clk) begin
    if (reset) begin
      insert_select <= 16'd1;
      entry_valid   <= 16'd0;
    end else if (insert) begin
      insert_select <= {insert_select[14:0], insert_select[15]};
      entry_valid   <= entry_valid | insert_select;
    end
  end

endmodule
