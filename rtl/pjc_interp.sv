module pjc_interp
  import pjc_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic run,
  input  logic adc_valid,
  input  logic [SAMPLES*SAMPLE_W-1:0] adc_data,
  input  logic [PAIRS-1:0][INDEX_W-1:0] phase_index,
  input  logic access_request,
  input  logic access_write,
  input  logic [$clog2(PAIRS)-1:0] access_bank,
  input  logic [$clog2(ROWS)-1:0] access_row,
  input  logic [ROW_W-1:0] access_wdata,
  output logic access_done,
  output logic [ROW_W-1:0] access_rdata,
  output logic eq_valid,
  output logic [SAMPLES*OUT_W-1:0] eq_data
);

  localparam int KEPT = 3;
  localparam int WINDOW = KEPT + 2;
  localparam int BANK_W = $clog2(PAIRS);

  logic local_rst;
  logic run_q;
  logic run_rise;
  logic adc_take;
  logic word_valid;
  logic [SAMPLES*SAMPLE_W-1:0] word;
  logic window_clk;
  logic [KEPT*SAMPLE_W-1:0] kept_q;
  logic [(KEPT+SAMPLES)*SAMPLE_W-1:0] samples;
  logic [4:1] valid_delay;
  logic access_taken;
  logic access_wait;
  logic access_fire;
  logic [ROW_W-1:0] access_selected;
  logic [PAIRS-1:0][ROW_W-1:0] bank_rdata;
  logic [PAIRS-1:0][2*OUT_W-1:0] results;

  always_ff @(posedge clk) begin
    local_rst <= core_rst;
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  assign run_rise = run & ~run_q;

  // adc pin register
  // The valid bit takes the same RUN that enables the bank reads at this
  // edge, so a word is never registered without its coefficients.
  assign adc_take = adc_valid & run;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= adc_take;
    end
  end

  always_ff @(posedge clk) begin
    if (adc_take) begin
      word <= adc_data;
    end
  end

  // kept samples
  // The window gate opens only for a valid word, a reset or a RUN rise, so
  // the register needs no enable of its own.
  pjc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (word_valid | run_rise | local_rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (local_rst || run_rise) begin
      kept_q <= '0;
    end else begin
      kept_q <= word[SAMPLES*SAMPLE_W-1 -: KEPT*SAMPLE_W];
    end
  end

  assign samples = {word, kept_q};

  // bank access, served while RUN is low
  assign access_wait = access_request & ~access_taken & ~run;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      access_taken <= 1'b0;
      access_fire <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_taken <= access_request & (access_taken | access_wait);
      access_fire <= access_wait;
      access_done <= access_fire;
    end
  end

  always_comb begin
    access_selected = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (access_bank == BANK_W'(pair)) begin
        access_selected = bank_rdata[pair];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_fire) begin
      access_rdata <= access_selected;
    end
  end

  // slice pairs
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    pjc_interp_pair u_pair (
      .clk           (clk),
      .core_rst      (core_rst),
      .scan_en       (scan_en),
      .run           (run),
      .phase_index   (phase_index[pair]),
      .word_valid    (word_valid),
      .window        (samples[2*pair*SAMPLE_W +: WINDOW*SAMPLE_W]),
      .access_select (access_wait && access_bank == BANK_W'(pair)),
      .access_write  (access_write),
      .access_row    (access_row),
      .access_wdata  (access_wdata),
      .bank_rdata    (bank_rdata[pair]),
      .result        (results[pair])
    );
  end

  // equalizer pin register
  always_ff @(posedge clk) begin
    if (local_rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[3:1], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= valid_delay[4];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_delay[4] && !local_rst) begin
      eq_data <= results;
    end
  end

`ifndef SYNTHESIS
  // the kept samples are cleared on a core reset and at the edge after RUN rises
  a_clear_opens_gate: assert property (@(posedge clk) local_rst || run_rise |-> u_window_gate.enable)
    else $error("interpolator: window gate closed at a clearing edge");
`endif

endmodule
