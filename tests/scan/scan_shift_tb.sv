// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  MARGIN       = 16;
  localparam int  RESET_CYCLES = 20;
  localparam int  SETTLE       = 4;
  localparam int  MAX_LENGTH   = 4096;
  localparam real PERIOD       = 10.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               obs_ready;
  wire               stat_valid;
  wire  [63:0]       stat_data;
  wire  [1:0]        cand_valid;
  wire  [95:0]       cand_data;

  always #(PERIOD / 2) clk = ~clk;

  burgee_pf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .obs_valid  (1'b0),
    .obs_data   (96'b0),
    .obs_ready  (obs_ready),
    .stat_valid (stat_valid),
    .stat_data  (stat_data),
    .stat_ready (1'b0),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (2'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;

  task automatic read_table();
    string path;
    string header;
    int    channel;
    int    chain;
    int    flops;
    int    parity;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given (+chains=FILE)");
    channel = $fopen(path, "r");
    if (channel == 0)
      $fatal(1, "cannot open chain table %s", path);
    if ($fgets(header, channel) == 0 || header.substr(0, 4) != "chain")
      $fatal(1, "chain table %s has no header line", path);

    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(channel, "%d %d %d", chain, flops, parity) != 3)
        $fatal(1, "chain table %s has %0d rows, %0d expected", path, row, CHAINS);
      if (chain < 0 || chain >= CHAINS || seen[chain])
        $fatal(1, "chain table %s row %0d names chain %0d", path, row, chain);
      if (flops < 1 || flops > MAX_LENGTH || !(parity inside {0, 1}))
        $fatal(1, "chain table %s gives chain %0d length %0d parity %0d", path, chain, flops, parity);
      seen[chain]     = 1'b1;
      length[chain]   = flops;
      inverted[chain] = parity[0];
    end
    if ($fscanf(channel, "%d", chain) != -1)
      $fatal(1, "chain table %s has more than %0d rows", path, CHAINS);
    $fclose(channel);

    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One xorshift generator per chain, so that no two chains carry the same
  // sequence. The second pass shifts the complement of the first.
  logic [31:0] state [CHAINS];
  logic        shifted [CHAINS][$];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic next_bit(int chain, int cycle, int pass_length);
    if (cycle >= pass_length)
      return ~shifted[chain][cycle - pass_length];
    state[chain] = xorshift(state[chain]);
    return state[chain][0];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int unflushed  [CHAINS];

  initial begin
    int pass_length;
    int cycles;
    int failed;

    read_table();
    pass_length = longest + MARGIN;
    cycles      = 2 * pass_length;
    foreach (state[chain])
      state[chain] = 32'h9e37_79b9 * (chain + 1);

    // Reset, then scan mode
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE) @(negedge clk);
    scan_en = 1'b1;

    // Each bit is driven at a falling edge and taken at the next rising
    // edge, so the bit driven before rising edge n leaves a chain of L
    // flops just before rising edge n + L. scan_en stays high across both
    // passes, so nothing is captured between them.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = shifted[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end else if ($isunknown(scan_out[chain])) begin
          unflushed[chain]++;
        end
        if (cycle < cycles) begin
          shifted[chain].push_back(next_bit(chain, cycle, pass_length));
          scan_in[chain] = shifted[chain][cycle];
        end
      end
      @(negedge clk);
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %4d flops  %s  %4d unknown before the flush  %4d compared  %0d mismatched  %0d unknown",
               chain, length[chain], inverted[chain] ? "inverting    " : "non-inverting",
               unflushed[chain], compared[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || compared[chain] != cycles + 1 - length[chain])
        failed++;
    end
    if (failed != 0)
      $error("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    else
      $display("PASS scan shift: %0d chains, two passes of %0d cycles", CHAINS, pass_length);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(PERIOD * (RESET_CYCLES + SETTLE + 2 * (MAX_LENGTH + MARGIN) + 100));
    $fatal(1, "FAIL scan shift: no verdict in time");
  end

endmodule
