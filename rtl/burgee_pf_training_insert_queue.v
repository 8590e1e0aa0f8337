// ============================================================================
// burgee_pf_training_insert_queue.v : insertion queue with a head register
// ============================================================================

module burgee_pf_training_insert_queue (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        push,
  input  wire [41:0] push_data,
  output wire        full,

  output reg         head_valid,
  output reg  [41:0] head_data,
  input  wire        pop
);

  // The head register and seven slots behind it make the eight entries. The
  // head drives the banks straight from a register, and the late pop only
  // reaches the pointers, the count and the head's clock gate.
  localparam SLOTS = 7;

  // ==========================================================================
  // Control
  // ==========================================================================

  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [2:0] count;

  wire slots_valid = count != 3'd0;
  wire head_free   = !head_valid || pop;
  wire head_load   = head_free && (slots_valid || push);
  wire slot_push   = push && !(head_free && !slots_valid);
  wire slot_pop    = head_free && slots_valid;

  assign full = count == SLOTS;

  always @(posedge clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 3'd0;
    end else begin
      head_valid <= head_load || !head_free;
      if (slot_push)
        write_pointer <= write_pointer == SLOTS - 1 ? 3'd0 : write_pointer + 3'd1;
      if (slot_pop)
        read_pointer <= read_pointer == SLOTS - 1 ? 3'd0 : read_pointer + 3'd1;
      if (slot_push && !slot_pop)
        count <= count + 3'd1;
      else if (slot_pop && !slot_push)
        count <= count - 3'd1;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  wire [42*SLOTS-1:0] slots;
  wire [SLOTS-1:0]    slot_selected;

  genvar j;
  generate
    for (j = 0; j < SLOTS; j = j + 1) begin : gen_slot
      wire        slot_clock;
      reg  [41:0] data;

      // A pushed entry is written to the slot at the write pointer even when
      // it goes straight to the head. The pointer does not move then, so the
      // copy is never read, and the gate stays clear of the pop.
      burgee_pf_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_pointer == j),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always @(posedge slot_clock)
        data <= push_data;

      assign slots[42*j+41:42*j] = data;
      assign slot_selected[j]    = read_pointer == j;
    end
  endgenerate

  // ==========================================================================
  // Head
  // ==========================================================================

  wire head_clock;

  burgee_pf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  reg [41:0] slot_head;
  integer    n;

  always @(*) begin
    slot_head = push_data;
    for (n = 0; n < SLOTS; n = n + 1) begin
      if (slots_valid && slot_selected[n])
        slot_head = slots[42*n +: 42];
    end
  end

  always @(posedge head_clock)
    head_data <= slot_head;

endmodule
