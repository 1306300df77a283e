module pjc_summer
  import pjc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_rst,
  input  logic                                   scan_en,
  input  logic [TONES-1:0]                       tone_enable,
  input  logic [ENGINES-1:0]                     result_valid,
  input  logic [ENGINES-1:0]                     result_enable,
  input  logic [ENGINES-1:0][2:0]                result_context,
  input  logic [ENGINES-1:0][TONE_W-1:0]         result_value,
  output logic signed [PHASE_W-1:0]              cdr_pred_phase,
  output logic [PAIRS-1:0][INDEX_W-1:0]          phase_index
);

  localparam int HOLD = 24;
  localparam int GROUP = 4;
  localparam int GROUPS = TONES / GROUP;
  localparam int GROUP_W = TONE_W + 2;
  localparam int TOTAL_W = TONE_W + 5;
  localparam int DELTA_W = PHASE_W + 1;
  localparam int RAMP_SUM_W = DELTA_W + 6;
  localparam int WEIGHT [PAIRS] = '{2, 4, 5, 7, 9, 11, 12, 14, 16};

  localparam logic signed [TOTAL_W-1:0] PHASE_MAX = TOTAL_W'((1 << (PHASE_W - 1)) - 1);
  localparam logic signed [RAMP_SUM_W-1:0] RAMP_MAX = RAMP_SUM_W'((1 << (RAMP_W - 1)) - 1);

  logic local_rst;
  logic gated_clk;
  logic any_enabled;
  logic [4:0] hold;

  logic signed [TONE_W-1:0] tone_output [TONES];
  logic signed [GROUP_W-1:0] group_sum [GROUPS];
  logic signed [GROUP_W-1:0] group_next [GROUPS];
  logic signed [TOTAL_W-1:0] total;
  logic signed [TOTAL_W-1:0] total_next;
  logic signed [PHASE_W-1:0] phase;
  logic signed [PHASE_W-1:0] phase_last;
  logic signed [DELTA_W-1:0] delta;
  logic signed [PHASE_W-1:0] base;
  logic [PAIRS-1:0][INDEX_W-1:0] index_next;

  always_ff @(posedge clk) begin
    local_rst <= core_rst;
  end

  assign any_enabled = |tone_enable;

  pjc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (any_enabled | (hold != '0) | local_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (local_rst) begin
      hold <= '0;
    end else if (any_enabled) begin
      hold <= 5'(HOLD);
    end else if (hold != '0) begin
      hold <= hold - 5'd1;
    end
  end

  // tone registers, written at R+7
  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (local_rst) begin
          tone_output[CONTEXTS*e+c] <= '0;
        end else if (result_valid[e] && result_context[e] == 3'(c)) begin
          tone_output[CONTEXTS*e+c] <= result_enable[e] ? result_value[e] : '0;
        end
      end
    end
  end

  // two-stage adder tree over the enabled tones
  always_comb begin
    for (int k = 0; k < GROUPS; k++) begin
      group_next[k] = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (tone_enable[GROUP*k+i]) begin
          group_next[k] = group_next[k] + GROUP_W'(tone_output[GROUP*k+i]);
        end
      end
    end
    total_next = '0;
    for (int k = 0; k < GROUPS; k++) begin
      total_next = total_next + TOTAL_W'(group_sum[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (local_rst) begin
      for (int k = 0; k < GROUPS; k++) begin
        group_sum[k] <= '0;
      end
      total <= '0;
    end else begin
      for (int k = 0; k < GROUPS; k++) begin
        group_sum[k] <= group_next[k];
      end
      total <= total_next;
    end
  end

  assign phase = (total > PHASE_MAX) ? PHASE_W'(PHASE_MAX) : (total < ~PHASE_MAX) ? PHASE_W'(~PHASE_MAX) : PHASE_W'(total);

  // pin register and ramp
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      logic signed [RAMP_SUM_W-1:0] ramp;
      ramp = RAMP_SUM_W'(base) + ((RAMP_SUM_W'(delta) * RAMP_SUM_W'(WEIGHT[k])) >>> 4);
      if (ramp > RAMP_MAX) begin
        ramp = RAMP_MAX;
      end else if (ramp < ~RAMP_MAX) begin
        ramp = ~RAMP_MAX;
      end
      index_next[k] = INDEX_W'(ramp >>> (RAMP_W - INDEX_W));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (local_rst) begin
      cdr_pred_phase <= '0;
      phase_last <= '0;
      delta <= '0;
      base <= '0;
      phase_index <= '0;
    end else begin
      cdr_pred_phase <= phase;
      phase_last <= phase;
      delta <= DELTA_W'(phase) - DELTA_W'(phase_last);
      base <= phase_last;
      phase_index <= index_next;
    end
  end

`ifndef SYNTHESIS
  a_reset_opens_gate: assert property (@(posedge clk) local_rst |-> u_clock_gate.enable)
    else $error("summer: clock gate closed during the local reset");

  // a tone that is enabled again starts from zero in the sum
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar k = 0; k < TONES; k++) begin : g_restart
    a_restart_from_zero: assert property (@(posedge clk) disable iff (local_rst || !reset_seen)
      $rose(tone_enable[k]) |-> tone_output[k] == '0)
      else $error("summer: tone %0d enabled while its register holds %0d", k, tone_output[k]);
  end
`endif

endmodule
