module pjc_gcf
  import pjc_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      scan_en,
  input  logic signed [ERROR_W-1:0] cdr_pd_error,
  input  logic                      fe_enable,
  output logic [2:0]                slot,
  output logic signed [ERROR_W-1:0] dec_error
);

  localparam int STAGES = 3;
  localparam int SUM_W = ERROR_W + 6;

  // stage i loads when (slot & mask) == phase, one edge after its input
  // takes the second sample of a pair
  localparam logic [2:0] PHASE [STAGES] = '{3'd0, 3'd1, 3'd2};
  localparam logic [2:0] MASK [STAGES] = '{3'd1, 3'd3, 3'd7};

  typedef logic signed [ERROR_W-1:0] sample_t;
  typedef logic signed [SUM_W-1:0] sum_t;

  // one stage of (1 + z^-1)(1 + c z^-1 + z^-2), decimating by two
  function automatic sample_t decimate(input sample_t newest, input sample_t [2:0] older, input int stage);
    sum_t odd;
    sum_t even;
    sum_t earlier;
    sum_t rotated;
    odd = sum_t'(newest) + sum_t'(older[0]);
    even = sum_t'(older[0]) + sum_t'(older[1]);
    earlier = sum_t'(older[1]) + sum_t'(older[2]);
    case (stage)
      0: rotated = (even <<< 1) - (even >>> 8);
      1: rotated = (even <<< 1) - (even >>> 6) - (even >>> 8);
      default: rotated = (even <<< 1) - (even >>> 4) - (even >>> 6);
    endcase
    return ERROR_W'((odd + rotated + earlier) >>> 3);
  endfunction

  logic local_rst;
  logic gated_clk;
  sample_t error_pin;
  sample_t error_transport;
  sample_t [STAGES-1:0] stage_out;
  sample_t [STAGES-1:0][2:0] history;
  logic [STAGES-1:0] load;
  sample_t [STAGES-1:0] stage_in;

  always_ff @(posedge clk) begin
    local_rst <= core_rst;
  end

  // slot counter on the free clock
  // The slot reads n mod 8 after functional edge n. The edge that takes
  // x[8j+7] ends slot 6, and context c is read at the edge that ends slot c.
  always_ff @(posedge clk) begin
    if (local_rst) begin
      slot <= 3'd7;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  pjc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fe_enable | local_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign stage_in[0] = error_transport;
  assign stage_in[1] = stage_out[0];
  assign stage_in[2] = stage_out[1];

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      load[i] = (slot & MASK[i]) == PHASE[i];
    end
  end

  // pin, transport and decimation stages
  always_ff @(posedge gated_clk) begin
    if (local_rst) begin
      error_pin <= '0;
      error_transport <= '0;
      stage_out <= '0;
      history <= '0;
    end else begin
      error_pin <= cdr_pd_error;
      error_transport <= error_pin;
      history[0] <= {history[0][1:0], error_transport};
      for (int i = 1; i < STAGES; i++) begin
        if (load[i-1]) begin
          history[i] <= {history[i][1:0], stage_out[i-1]};
        end
      end
      for (int i = 0; i < STAGES; i++) begin
        if (load[i]) begin
          stage_out[i] <= decimate(stage_in[i], history[i], i);
        end
      end
    end
  end

  assign dec_error = stage_out[STAGES-1];

`ifndef SYNTHESIS
  a_reset_opens_gate: assert property (@(posedge clk) local_rst |-> u_clock_gate.enable)
    else $error("front end: clock gate closed during the local reset");
`endif

endmodule
