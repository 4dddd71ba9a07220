// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains::*;

  localparam realtime PERIOD = 40ns;
  localparam int PATTERN_BITS = 256;
  localparam int REPORT_LIMIT = 5;

  function automatic int longest_chain();
    int longest = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + PATTERN_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [IN_WIDTH-1:0] scan_in = '0;
  logic [OUT_WIDTH-1:0] scan_out;

  scan_dut dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // stimulus
  // Each chain gets alternating bits, a walking one and a walking zero with
  // gaps of 1 to 8, then a pseudo-random tail from an LFSR seeded by the chain
  // number, so two chains that were swapped do not match.
  bit stream [CHAINS][SHIFTS];

  function automatic void build_stream(int chain);
    int position = 0;
    logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h3b5);
    for (int i = 0; i < 16; i++)
      stream[chain][position++] = i[0];
    for (int gap = 1; gap <= 8; gap++) begin
      stream[chain][position++] = 1'b1;
      repeat (gap) stream[chain][position++] = 1'b0;
    end
    for (int gap = 1; gap <= 8; gap++) begin
      stream[chain][position++] = 1'b0;
      repeat (gap) stream[chain][position++] = 1'b1;
    end
    while (position < SHIFTS) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      stream[chain][position++] = lfsr[0];
    end
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int seen [CHAINS][3];

  // Samples every chain end before a shift edge and compares it with the bit
  // that entered the chain LENGTH edges earlier.
  task automatic compare(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      logic actual;
      if (LENGTH[chain] == 0) begin
        // untraced chain: count what its own output shows
        if (chain < OUT_WIDTH)
          seen[chain][$isunknown(scan_out[chain]) ? 2 : scan_out[chain]]++;
        continue;
      end
      if (shift < LENGTH[chain])
        continue;
      expected = stream[chain][shift - LENGTH[chain]] ^ INVERT[chain];
      actual = scan_out[OUT_BIT[chain]];
      compared[chain]++;
      if ($isunknown(actual)) begin
        unknowns[chain]++;
        if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT)
          $display("chain %0d: scan_out[%0d] is %b after %0d shifts", chain, OUT_BIT[chain],
                   actual, shift);
      end else if (actual !== expected) begin
        mismatches[chain]++;
        if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT)
          $display("chain %0d: scan_out[%0d] is %b after %0d shifts, expected %b", chain,
                   OUT_BIT[chain], actual, shift, expected);
      end
    end
  endtask

  initial begin
    automatic int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      build_stream(chain);

    // reset as in shift mode
    // With test_mode high the pin reaches the flops directly, so the reset
    // is asynchronous and released between edges.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // shift
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      compare(shift);
      if (shift < SHIFTS)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = stream[chain][shift];
      @(negedge clk);
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0) begin
        $display("chain %0d: FAIL, not traced, scan_out[%0d] read 0 in %0d cycles, 1 in %0d, unknown in %0d",
                 chain, chain, seen[chain][0], seen[chain][1], seen[chain][2]);
        failed++;
      end else if (mismatches[chain] || unknowns[chain] || compared[chain] < PATTERN_BITS) begin
        $display("chain %0d: FAIL, length %0d, %0d bits compared, %0d wrong, %0d unknown",
                 chain, LENGTH[chain], compared[chain], mismatches[chain], unknowns[chain]);
        failed++;
      end else begin
        $display("chain %0d: pass, length %0d, %0d bits compared", chain, LENGTH[chain],
                 compared[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
