module pjc
  import pjc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // sample path
  input  logic adc_valid,
  input  logic [SAMPLES*SAMPLE_W-1:0] adc_data,
  output logic eq_valid,
  output logic [SAMPLES*OUT_W-1:0] eq_data,

  // error and prediction
  input  logic [ERROR_W-1:0] cdr_pd_error,
  output logic [PHASE_W-1:0] cdr_pred_phase,

  // ahb-lite slave
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // test
  input  logic scan_en,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // request data carries a bank row or the tone enables
  localparam int DATA_W = TONES > ROW_W ? TONES : ROW_W;

  logic core_rst_n_async;
  logic core_rst_n_sync;
  logic core_rst;
  logic fabric_rst_n_async;
  logic fabric_rst_n_sync;
  logic fabric_rst;

  logic cfg_run;
  logic [TONES-1:0] cfg_tone_enable;
  logic [SHIFT_W-1:0] cfg_ka;
  logic [SHIFT_W-1:0] cfg_kg;

  logic [2:0] slot;
  logic signed [ERROR_W-1:0] dec_error;

  logic [ENGINES-1:0] tone_request;
  logic tone_write;
  logic tone_gain;
  logic [2:0] tone_context;
  logic [LOOP_W-1:0] tone_wdata;
  logic [ENGINES-1:0] tone_done;
  logic [ENGINES-1:0][LOOP_W-1:0] tone_rdata;

  logic [ENGINES-1:0] result_valid;
  logic [ENGINES-1:0] result_enable;
  logic [ENGINES-1:0][2:0] result_context;
  logic [ENGINES-1:0][TONE_W-1:0] result_value;

  logic [PAIRS-1:0][INDEX_W-1:0] phase_index;

  logic bank_request;
  logic bank_write;
  logic [3:0] bank_select;
  logic [INDEX_W-1:0] bank_row;
  logic [ROW_W-1:0] bank_wdata;
  logic bank_done;
  logic [ROW_W-1:0] bank_rdata;

  logic request;
  logic request_config;
  logic request_bank;
  logic request_write;
  logic [9:0] request_address;
  logic [DATA_W-1:0] request_data;
  logic acknowledge;
  logic core_resetting;
  logic response_error;
  logic [ROW_W-1:0] response_data;

  // core reset chain
  // the second stage takes the assertion through plain flip-flops too, so that no asynchronous edge
  // reaches the units' local reset registers
  pjc_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_rst_n_async)
  );

  pjc_sync u_core_reset_stage (
    .clk(clk),
    .rst(1'b0),
    .d(core_rst_n_async),
    .q(core_rst_n_sync)
  );

  // test-mode selection of the reset port, in kit cells that keep rst_n off the mission-mode path
  pjc_reset_select u_core_reset_select (
    .scan_mode(scan_mode),
    .port_rst_n(rst_n),
    .sync_rst_n(core_rst_n_sync),
    .rst(core_rst)
  );

  // fabric reset chain
  pjc_reset_sync u_fabric_reset_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .scan_mode(scan_mode),
    .rst_n_sync(fabric_rst_n_async)
  );

  pjc_sync u_fabric_reset_stage (
    .clk(hclk),
    .rst(1'b0),
    .d(fabric_rst_n_async),
    .q(fabric_rst_n_sync)
  );

  pjc_reset_select u_fabric_reset_select (
    .scan_mode(scan_mode),
    .port_rst_n(hresetn),
    .sync_rst_n(fabric_rst_n_sync),
    .rst(fabric_rst)
  );

  // error path
  pjc_gcf u_gcf (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .cdr_pd_error(cdr_pd_error),
    .fe_enable(|cfg_tone_enable),
    .slot(slot),
    .dec_error(dec_error)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    pjc_engine #(
      .INDEX(e)
    ) u_engine (
      .clk(clk),
      .core_rst(core_rst),
      .scan_en(scan_en),
      .slot(slot),
      .dec_error(dec_error),
      .tone_enable(cfg_tone_enable[CONTEXTS*e +: CONTEXTS]),
      .ka(cfg_ka),
      .kg(cfg_kg),
      .access_request(tone_request[e]),
      .access_write(tone_write),
      .access_gain(tone_gain),
      .access_context(tone_context),
      .access_wdata(tone_wdata),
      .access_done(tone_done[e]),
      .access_rdata(tone_rdata[e]),
      .result_valid(result_valid[e]),
      .result_enable(result_enable[e]),
      .result_context(result_context[e]),
      .result_value(result_value[e])
    );
  end

  pjc_summer u_summer (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .tone_enable(cfg_tone_enable),
    .result_valid(result_valid),
    .result_enable(result_enable),
    .result_context(result_context),
    .result_value(result_value),
    .cdr_pred_phase(cdr_pred_phase),
    .phase_index(phase_index)
  );

  // sample path
  pjc_interp u_interp (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .run(cfg_run),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .phase_index(phase_index),
    .access_request(bank_request),
    .access_write(bank_write),
    .access_bank(bank_select),
    .access_row(bank_row),
    .access_wdata(bank_wdata),
    .access_done(bank_done),
    .access_rdata(bank_rdata),
    .eq_valid(eq_valid),
    .eq_data(eq_data)
  );

  // register block and crossings
  pjc_regs #(
    .DATA_W(DATA_W)
  ) u_regs (
    .hclk(hclk),
    .fabric_rst(fabric_rst),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .request(request),
    .request_config(request_config),
    .request_bank(request_bank),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .core_resetting(core_resetting),
    .response_error(response_error),
    .response_data(response_data)
  );

  pjc_cdc #(
    .DATA_W(DATA_W)
  ) u_cdc (
    .clk(clk),
    .core_rst(core_rst),
    .hclk(hclk),
    .slot(slot),
    .request(request),
    .request_config(request_config),
    .request_bank(request_bank),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .fabric_acknowledge(acknowledge),
    .fabric_core_resetting(core_resetting),
    .response_error(response_error),
    .response_data(response_data),
    .cfg_run(cfg_run),
    .cfg_tone_enable(cfg_tone_enable),
    .cfg_ka(cfg_ka),
    .cfg_kg(cfg_kg),
    .tone_request(tone_request),
    .tone_write(tone_write),
    .tone_gain(tone_gain),
    .tone_context(tone_context),
    .tone_wdata(tone_wdata),
    .tone_done(tone_done),
    .tone_rdata(tone_rdata),
    .bank_request(bank_request),
    .bank_write(bank_write),
    .bank_select(bank_select),
    .bank_row(bank_row),
    .bank_wdata(bank_wdata),
    .bank_done(bank_done),
    .bank_rdata(bank_rdata)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
