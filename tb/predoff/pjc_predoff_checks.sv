// PRED_OFF registers in reset
// Both copies of PRED_OFF clear with their unit's local reset. The core's copy is visible at the ports only while
// the tones run, so a lost reset of it would pass the bench.
module pjc_predoff_check (
  input logic clk,
  input logic local_rst,
  input logic pred_off
);

  int resets = 0;

  always_ff @(posedge clk) begin
    resets <= resets + int'(local_rst === 1'b1);
  end

  assert property (@(posedge clk) local_rst === 1'b1 |=> pred_off === 1'b0)
    else $error("%m: PRED_OFF %b after a cycle of local reset", $sampled(pred_off));

  final $display("%m: %0d cycles of local reset checked", resets);

endmodule

bind pjc_cdc pjc_predoff_check u_predoff_check (
  .clk(clk),
  .local_rst(local_rst),
  .pred_off(cfg_pred_off)
);

bind pjc_regs pjc_predoff_check u_predoff_check (
  .clk(hclk),
  .local_rst(local_rst),
  .pred_off(ctrl_pred_off)
);
