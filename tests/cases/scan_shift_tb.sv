`timescale 1ns / 1ps

`ifndef SCAN_TOP
`define SCAN_TOP ibc_lane
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_SHIFTS = 65536;

  // functional inputs stay unconnected, so that the shift is seen not to depend on them
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_AXI_CLK
  `SCAN_TOP dut (
    .clk     (clk),
    .axi_clk (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`else
  `SCAN_TOP dut (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clk = !clk;

  // chain lengths and inversions from the netlist
  int length [CHAINS];
  int invert [CHAINS];
  int segment;
  int shifts;
  bit stream [CHAINS][0:MAX_SHIFTS-1];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int early [CHAINS];

  initial begin
    int longest;
    int chains;
    int failed;
    int value;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN SHIFT FAIL: +chains missing or not %0d", CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end

    // a walking one, an alternating pattern and a random one, each longer than the longest chain
    segment = longest + 8;
    shifts = 3 * segment;
    if (shifts > MAX_SHIFTS || longest == 0) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops do not fit the bench", longest);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      early[chain] = 0;
      for (int shift = 0; shift < shifts; shift++) begin
        if (shift < segment) stream[chain][shift] = shift == chain;
        else if (shift < 2 * segment) stream[chain][shift] = (shift + chain) % 2;
        else stream[chain][shift] = $urandom % 2;
      end
    end

    // shift, then look at scan_out after every edge
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][shift];
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift + 1 == length[chain] - 1 && !$isunknown(scan_out[chain])) begin
          early[chain] = 1;
        end
        if (shift + 1 >= length[chain]
            && scan_out[chain] !== (stream[chain][shift + 1 - length[chain]] ^ invert[chain])) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = shift + 1;
          mismatches[chain]++;
        end
      end
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || early[chain] != 0) failed++;
      $display("chain %0d: %0d flops, inversion %0d, %0d shifts, %0d mismatches, first after shift %0d, %s",
               chain, length[chain], invert[chain], shifts, mismatches[chain], first_mismatch[chain],
               early[chain] ? "known before its last flop was loaded" : "unknown until its last flop was loaded");
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
