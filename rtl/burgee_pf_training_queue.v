// ============================================================================
// burgee_pf_training_queue.v : training queue with clock-gated entries
// ============================================================================

module burgee_pf_training_queue #(
  parameter POINTER_BITS = 3,
  parameter WIDTH        = 42
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,

  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,

  output wire             head_valid,
  output wire             full,
  output wire [WIDTH-1:0] head_data
);

  localparam DEPTH = 1 << POINTER_BITS;

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [POINTER_BITS:0]   count;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer  <= {POINTER_BITS{1'b0}};
      count         <= {(POINTER_BITS + 1){1'b0}};
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign head_valid = count != {(POINTER_BITS + 1){1'b0}};
  assign full       = count[POINTER_BITS];

  // ==========================================================================
  // Entries
  // ==========================================================================

  wire [DEPTH*WIDTH-1:0] entries;

  genvar j;
  generate
    for (j = 0; j < DEPTH; j = j + 1) begin : gen_entry
      wire             entry_clock;
      reg  [WIDTH-1:0] data;

      burgee_pf_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_pointer == j),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always @(posedge entry_clock)
        data <= push_data;

      assign entries[WIDTH*j+WIDTH-1:WIDTH*j] = data;
    end
  endgenerate

  assign head_data = entries[WIDTH*read_pointer +: WIDTH];

endmodule
