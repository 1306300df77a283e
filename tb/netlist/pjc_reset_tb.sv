`timescale 1ns/1ps

module pjc_reset_tb;
  import pjc_pkg::*;

  localparam int TAKES_EFFECT = 4;
  localparam int FUNCTIONAL_EDGE = 6;
  localparam int HELD_EDGES = 12;
  localparam int RUN_EDGES = 300;

  `include "pjc_ports.svh"

  // functional periods
  always #0.339 clk = ~clk;
  initial begin
    #0.93;
    forever #1.25 hclk = ~hclk;
  end

  // edges since each reset fell, and since it rose (edge 1 is the first)
  int core_held = 0;
  int core_edge = 0;
  int fabric_held = 0;
  int fabric_edge = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_held++;
    if (rst_n === 1'b1 && core_held > 0) core_edge++;
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) fabric_held++;
    if (hresetn === 1'b1 && fabric_held > 0) fabric_edge++;
  end

  // Outputs are judged once the reset has reached the registers. eq_data has no reset and holds its last word, so
  // only its valid bit is judged. The netlist's scan_out is the last stage of a chain, which may be a datapath
  // register with no reset, so scan_out is judged only where +scan_out_known says it is a constant (the RTL).
  int errors = 0;
  int core_checks = 0;
  int fabric_checks = 0;
  bit scan_out_known = 1'b0;

  function automatic void miss(input string what);
    if (errors < 20) $display("%0.0f ps: %s", $realtime * 1000.0, what);
    errors++;
  endfunction

  always @(negedge clk) begin
    if (core_held >= TAKES_EFFECT) begin
      core_checks++;
      if (eq_valid !== 1'b0) miss($sformatf("eq_valid is %b, expected 0", eq_valid));
      if (cdr_pred_phase !== '0) miss($sformatf("cdr_pred_phase is %h, expected 000", cdr_pred_phase));
      if (scan_out_known && $isunknown(scan_out)) miss($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (fabric_held >= TAKES_EFFECT) begin
      fabric_checks++;
      if ($isunknown({hreadyout, hresp, hrdata}))
        miss($sformatf("hreadyout %b, hresp %b, hrdata %h", hreadyout, hresp, hrdata));
      else if (fabric_edge < FUNCTIONAL_EDGE && hreadyout !== 1'b0)
        miss("hreadyout high while the fabric is in reset");
      else if (fabric_edge >= FUNCTIONAL_EDGE && {hreadyout, hresp, hrdata} !== {1'b1, 1'b0, 32'h0})
        miss($sformatf("idle bus: hreadyout %b, hresp %b, hrdata %h, expected 1 0 0", hreadyout, hresp, hrdata));
    end
  end

  // Both resets start unknown with every register, are asserted together and released fabric first.
  initial begin
    rst_n = 1'bx;
    hresetn = 1'bx;
    scan_out_known = $test$plusargs("scan_out_known");
    #2.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait (fabric_held == HELD_EDGES);
    @(negedge hclk);
    hresetn = 1'b1;
    wait (core_held >= HELD_EDGES && fabric_edge >= FUNCTIONAL_EDGE);
    @(negedge clk);
    rst_n = 1'b1;
    wait (core_edge == RUN_EDGES);
    @(negedge clk);
    $display("checked: %0d core cycles (eq_valid, cdr_pred_phase%s), %0d fabric cycles (hreadyout, hresp, hrdata)",
             core_checks, scan_out_known ? ", scan_out" : "", fabric_checks);
    if (errors) begin
      $error("%0d unknown or wrong control outputs after reset", errors);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
