// ports, with every input idle
logic clk = 1'b0;
logic hclk = 1'b0;
logic rst_n = 1'b1;
logic hresetn = 1'b1;
logic adc_valid = 1'b0;
logic [SAMPLES*SAMPLE_W-1:0] adc_data = '0;
logic eq_valid;
logic [SAMPLES*OUT_W-1:0] eq_data;
logic [ERROR_W-1:0] cdr_pd_error = '0;
logic [PHASE_W-1:0] cdr_pred_phase;
logic hsel = 1'b0;
logic [11:0] haddr = '0;
logic [1:0] htrans = 2'b00;
logic hwrite = 1'b0;
logic [2:0] hsize = 3'd2;
logic [31:0] hwdata = '0;
logic hready = 1'b1;
logic [31:0] hrdata;
logic hreadyout;
logic hresp;
logic scan_en = 1'b0;
logic scan_mode = 1'b0;
logic [15:0] scan_in = '0;
logic [15:0] scan_out;

pjc dut (.*);
