`timescale 1ns/1ps

module pjc_power_tb;

  pjc_tb tb ();

  // the window runs from the arming of the case to the end of its last line
  longint from_ps = -1;
  longint to_ps = -1;
  bit measure = 1'b0;

  initial begin
    measure = $value$plusargs("window_from_ps=%d", from_ps);
    if (measure != $value$plusargs("window_to_ps=%d", to_ps))
      $fatal(1, "window: give both +window_from_ps and +window_to_ps, or neither");
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  always @(posedge tb.case_armed) begin
    $display("WINDOW from_ps %0d", now_ps());
    if (measure && now_ps() != from_ps)
      $fatal(1, "window: the case was armed at %0d ps, not at %0d ps as in the first run", now_ps(), from_ps);
  end

  always @(posedge tb.case_done) begin
    $display("WINDOW to_ps %0d", now_ps());
    if (measure) begin
      if (now_ps() != to_ps)
        $fatal(1, "window: the case ended at %0d ps, not at %0d ps as in the first run", now_ps(), to_ps);
      $display("WINDOW PASS");
      $finish;
    end
  end

endmodule
