// ============================================================================
// burgee_pf_reset.v : reset release and SRAM initialization sweep
// ============================================================================

module burgee_pf_reset (
  input  wire       clk,
  input  wire       rst_n,
  output wire       rst_sync_n,
  output reg        reset,
  output reg        sweep_active,
  output reg  [7:0] sweep_address,
  output wire       init_done
);

  burgee_pf_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // registered synchronous reset for every other register
  always @(posedge clk)
    reset <= !rst_sync_n;

  // sweep of every SRAM row
  always @(posedge clk) begin
    if (reset) begin
      sweep_active  <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255)
        sweep_active <= 1'b0;
    end
  end

  assign init_done = !sweep_active && !reset;

endmodule
