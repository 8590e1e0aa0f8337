// ============================================================================
// burgee_pf_lane_queue.v : lane candidate queue of four entries
// ============================================================================

module burgee_pf_lane_queue (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        tail_write,
  input  wire        push,
  input  wire [5:0]  push_core,
  input  wire [41:0] push_line,
  input  wire [5:0]  push_class,

  output wire        head_valid,
  output wire [5:0]  head_core,
  output wire [41:0] head_line,
  output wire [5:0]  head_class,
  input  wire        pop,
  output reg  [2:0]  entry_count
);

  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;
  wire [215:0] entry_flat;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The entry at the write pointer is written in every cycle that the filter
  // stage holds a line, and the pointer moves only for a candidate. That
  // entry is free whenever the stage holds a line, because the line has a
  // place reserved, so the extra write is harmless and keeps the filter
  // compare off the clock gate enables.
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : gen_entry
      wire       entry_clk;
      reg [53:0] entry;

      burgee_pf_clock_gate u_gate (
        .clk       (clk),
        .enable    (tail_write && write_pointer == e),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= {push_core, push_line, push_class};

      assign entry_flat[54*e +: 54] = entry;
    end
  endgenerate

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      entry_count   <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      entry_count <= entry_count + {2'b00, push} - {2'b00, pop};
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  assign head_valid = entry_count != 3'd0;
  assign head_core  = entry_flat[54*read_pointer + 48 +: 6];
  assign head_line  = entry_flat[54*read_pointer + 6 +: 42];
  assign head_class = entry_flat[54*read_pointer +: 6];

endmodule
