// ============================================================================
// burgee_pf_training_bases.v : recent-base table of sixteen entries
// ============================================================================

module burgee_pf_training_bases (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // successor of the pair check cycle
  input  wire [7:0]  lookup_index,
  input  wire [28:0] lookup_base,

  // pair of the decision cycle
  input  wire [7:0]  write_index,
  input  wire [28:0] write_base,
  output wire        hit,
  input  wire        write
);

  localparam ENTRIES = 16;

  wire [ENTRIES-1:0] entry_write;
  wire [ENTRIES-1:0] base_seen;
  wire [ENTRIES-1:0] index_seen;
  reg  [3:0]         replace_pointer;

  // ==========================================================================
  // Entries
  // ==========================================================================

  genvar j;
  generate
    for (j = 0; j < ENTRIES; j = j + 1) begin : gen_entry
      wire        entry_clock;
      reg         valid;
      reg  [7:0]  index;
      reg  [28:0] base;

      burgee_pf_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write[j]),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always @(posedge entry_clock) begin
        index <= write_index;
        base  <= write_base;
      end

      always @(posedge clk) begin
        if (reset)
          valid <= 1'b0;
        else if (entry_write[j])
          valid <= 1'b1;
      end

      assign base_seen[j]   = valid && base == lookup_base;
      assign index_seen[j]  = valid && index == lookup_index;
    end
  endgenerate

  // ==========================================================================
  // Compare
  // ==========================================================================

  // The sixteen compares run a cycle ahead of the decision, on the successor
  // of the pair check cycle. The entry written at the edge between the two
  // cycles is then taken from the pair that wrote it.
  reg [ENTRIES-1:0] base_seen_before;
  reg [ENTRIES-1:0] index_seen_before;
  reg [ENTRIES-1:0] written;
  reg               same_base;
  reg               same_index;

  always @(posedge clk) begin
    base_seen_before  <= base_seen;
    index_seen_before <= index_seen;
    written           <= entry_write;
    same_base         <= lookup_base == write_base;
    same_index        <= lookup_index == write_index;
  end

  wire [ENTRIES-1:0] base_match  = (base_seen_before & ~written) | (written & {ENTRIES{same_base}});
  wire [ENTRIES-1:0] index_match = (index_seen_before & ~written) | (written & {ENTRIES{same_index}});
  wire               index_found = |index_match;

  assign hit = |base_match;

  // ==========================================================================
  // Replacement
  // ==========================================================================

  // A base takes the entry that holds its index, or else the next entry in
  // turn. The pointer moves only when it was used.
  generate
    for (j = 0; j < ENTRIES; j = j + 1) begin : gen_write
      assign entry_write[j] = write && (index_found ? index_match[j] : replace_pointer == j);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      replace_pointer <= 4'd0;
    else if (write && !index_found)
      replace_pointer <= replace_pointer + 4'd1;
  end

endmodule
