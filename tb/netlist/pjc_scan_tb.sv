`timescale 1ns/1ps

module pjc_scan_tb;
  import pjc_pkg::*;

  localparam int CHAINS = 16;
  localparam int FABRIC_CHAIN = 15;
  localparam real PERIOD_NS = 10.0;

  `include "pjc_ports.svh"

  // shift mode, with both clocks at 10 ns and in phase
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
  end

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) hclk = ~hclk;

  // chain table of the layout
  int length [CHAINS];
  bit parity [CHAINS];
  string clock_of [CHAINS];
  int longest = 0;
  int errors = 0;

  task automatic read_chains(input string path);
    int fd;
    int found;
    int index;
    int stages;
    int inversion;
    string clock;
    string line;
    bit seen [CHAINS];
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open chain table %s", path);
    found = 0;
    while ($fgets(line, fd)) begin
      if (line.len() < 2 || line.substr(0, 4) == "chain") continue;
      if ($sscanf(line, "%d %s %d %d", index, clock, stages, inversion) != 4)
        $fatal(1, "%s: unreadable line: %s", path, line);
      if (index < 0 || index >= CHAINS || seen[index]) $fatal(1, "%s: chain %0d out of range or twice", path, index);
      if (stages < 1 || !(inversion inside {0, 1})) $fatal(1, "%s: chain %0d has length %0d and parity %0d", path, index,
                                                           stages, inversion);
      seen[index] = 1'b1;
      length[index] = stages;
      parity[index] = 1'(inversion);
      clock_of[index] = clock;
      if (stages > longest) longest = stages;
      found++;
    end
    $fclose(fd);
    if (found != CHAINS) $fatal(1, "%s: %0d chains, expected %0d", path, found, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++)
      if (clock_of[chain] != (chain == FABRIC_CHAIN ? "hclk" : "clk"))
        $fatal(1, "%s: chain %0d is on %s", path, chain, clock_of[chain]);
  endtask

  // The pattern is twice the longest chain, so every stage carries both values and every chain is compared over
  // at least one full length of new data.
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int first_miss [CHAINS];

  initial begin
    string path;
    int seed;
    int cycles;
    int edges;
    bit expected;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=PATH given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(path);
    void'($urandom(seed));
    cycles = 2 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles + longest; bit_index++) pattern[chain].push_back(1'($urandom));
      first_miss[chain] = -1;
    end

    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    while (edges < cycles + longest) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && edges - length[chain] < cycles) begin
          compared[chain]++;
          expected = pattern[chain][edges - length[chain]] ^ parity[chain];
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            if (first_miss[chain] < 0) begin
              first_miss[chain] = edges;
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b (bit %0d of the pattern)", chain, edges,
                       scan_out[chain], expected, edges - length[chain]);
            end
            errors++;
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d on %s: %4d stages, parity %0d, %5d bits compared, %s", chain, clock_of[chain], length[chain],
               parity[chain], compared[chain], first_miss[chain] < 0 ? "match" : "MISMATCH");
    if (errors) begin
      $error("%0d scan_out bits wrong or unknown", errors);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
