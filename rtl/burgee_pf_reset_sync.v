// ============================================================================
// burgee_pf_reset_sync.v : reset synchronizer, asynchronous assertion
// ============================================================================

module burgee_pf_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst_sync_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = stage2;

endmodule
