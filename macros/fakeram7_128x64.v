// ============================================================================
// fakeram7_128x64.v : behavioural model of the 128x64 SRAM macro
// ============================================================================

module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0] addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:127];

  // A write cycle returns the word held before the write. A cycle with the
  // chip enable low leaves the output unknown, so no stale word is reused.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
