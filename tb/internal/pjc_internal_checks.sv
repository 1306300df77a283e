// engine clock gate
module pjc_gate_check
  import pjc_pkg::*;
(
  input logic clk,
  input logic core_rst,
  input logic [CONTEXTS-1:0] tone_enable,
  input logic access_request,
  input logic gate_enable
);

  localparam int DRAIN_CYCLES = 16;

  // A copy of the local reset that starts low, so that a random start state cannot open the checks early.
  logic local_rst = 1'b0;
  logic reset_seen = 1'b0;
  logic checking;
  logic [DRAIN_CYCLES-1:0] enabled_before;
  logic requested_before;
  logic expected;

  always_ff @(posedge clk) begin
    local_rst <= core_rst;
    if (local_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // tone enables of the last 16 cycles
  always_ff @(posedge clk) begin
    if (local_rst) begin
      enabled_before <= '0;
      requested_before <= 1'b0;
    end else begin
      enabled_before <= {enabled_before[DRAIN_CYCLES-2:0], |tone_enable};
      requested_before <= access_request;
    end
  end

  // The engine clears its served flag at the first edge after the request falls, so that edge must pass the gate
  // too. A request falls only once it was served, or in the local reset, which clears the flag at once.
  assign checking = reset_seen || local_rst === 1'b1;
  assign expected = |tone_enable || |enabled_before || access_request || requested_before || local_rst;

  a_gate_enable: assert property (@(posedge clk) checking |-> gate_enable === expected)
    else $error("%m: clock gate enable %b, expected %b (tones %b, window %b, request %b and %b before, reset %b)",
                $sampled(gate_enable), $sampled(expected), $sampled(tone_enable), $sampled(|enabled_before),
                $sampled(access_request), $sampled(requested_before), $sampled(local_rst));

  // counts for the log
  int checked = 0;
  int drained = 0;
  int closed = 0;

  always_ff @(posedge clk) begin
    if (checking) begin
      checked <= checked + 1;
      drained <= drained + int'(expected && !(|tone_enable || access_request || requested_before || local_rst));
      closed <= closed + int'(!expected);
    end
  end

  final $display("%m: %0d cycles checked, %0d held open by the 16-cycle window alone, %0d with the gate closed",
                 checked, drained, closed);

endmodule

// the core's copy of the fabric's request
module pjc_copy_check #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic core_rst,
  input logic take,
  input logic [WIDTH-1:0] request,
  input logic [WIDTH-1:0] copy
);

  logic local_rst = 1'b0;
  logic reset_seen = 1'b0;
  logic took;
  logic [WIDTH-1:0] request_taken;
  logic [WIDTH-1:0] copy_before;

  always_ff @(posedge clk) begin
    local_rst <= core_rst;
    if (local_rst) begin
      reset_seen <= 1'b1;
    end
    took <= take;
    request_taken <= request;
    copy_before <= copy;
  end

  // The registers have no reset, so the copy is compared with ===, and an unknown value that stays is no change.
  a_copy_taken: assert property (@(posedge clk) reset_seen && took |-> copy === request_taken)
    else $error("%m: copy of the request %h after the edge that took it, the request registers held %h",
                $sampled(copy), $sampled(request_taken));

  a_copy_held: assert property (@(posedge clk) reset_seen && !took |-> copy === copy_before)
    else $error("%m: copy of the request changed from %h to %h at an edge that did not take it",
                $sampled(copy_before), $sampled(copy));

  // counts for the log
  int checked = 0;
  int taken = 0;
  int changed = 0;

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      checked <= checked + 1;
      taken <= taken + int'(took === 1'b1);
      changed <= changed + int'(took === 1'b1 && copy !== copy_before);
    end
  end

  final $display("%m: %0d cycles checked, %0d requests taken, %0d of them with a new value", checked, taken, changed);

endmodule

bind pjc_engine pjc_gate_check u_gate_check (
  .clk(clk),
  .core_rst(core_rst),
  .tone_enable(tone_enable),
  .access_request(access_request),
  .gate_enable(u_clock_gate.enable)
);

// copy and request fields in the order config, bank, write, address, data
bind pjc_cdc pjc_copy_check #(
  .WIDTH(13 + DATA_W)
) u_copy_check (
  .clk(clk),
  .core_rst(core_rst),
  .take(state == IDLE && core_request),
  .request({request_config, request_bank, request_write, request_address, request_data}),
  .copy({copy_config, copy_bank, copy_write, copy_address, copy_data})
);
