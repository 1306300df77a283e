module pjc_regs
  import pjc_pkg::*;
#(
  parameter int DATA_W
) (
  input  logic hclk,
  input  logic fabric_rst,

  // ahb-lite slave
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // request towards the core
  output logic request,
  output logic request_config,
  output logic request_bank,
  output logic request_write,
  output logic [9:0] request_address,
  output logic [DATA_W-1:0] request_data,

  // answer from the core, acknowledge and reset flag synchronized
  input  logic acknowledge,
  input  logic core_resetting,
  input  logic response_error,
  input  logic [ROW_W-1:0] response_data
);

  typedef enum logic [1:0] {
    READY,
    CORE,
    ERROR
  } phase_t;

  logic local_rst;
  phase_t state;

  logic ctrl_run;
  logic [SHIFT_W-1:0] ctrl_ka;
  logic [SHIFT_W-1:0] ctrl_kg;
  logic [TONES-1:0] tone_enable;
  logic tone_enable_write;
  logic [TONES-1:0] tone_enable_next;

  logic config_due;
  logic core_ready;
  logic resending;
  logic [5:0] guard_count;
  logic guard_done;

  logic phase_config;
  logic phase_bank;
  logic phase_write;
  logic [9:0] phase_address;

  logic transfer;
  logic legal;
  logic local_space;
  logic tone_space;
  logic bank_space;
  logic [3:0] bank_number;
  logic [31:0] local_data;
  logic [31:0] core_data;

  logic channel_free;
  logic resend_start;
  logic access_start;
  logic channel_done;

  always_ff @(posedge hclk) begin
    local_rst <= fabric_rst;
  end

  // address phase decode
  assign transfer = hsel && hready && htrans inside {2'b10, 2'b11};
  assign legal = hsize == 3'd2 && haddr[1:0] == 2'd0;
  assign local_space = haddr[11:8] == 4'h0;
  assign tone_space = haddr[11:8] == 4'h1;
  assign bank_space = haddr[11:8] >= 4'h4 && haddr[11:8] <= 4'hc;
  assign bank_number = haddr[11:8] - 4'h4;

  // zero-wait read data
  assign tone_enable_next = tone_enable_write ? hwdata[TONES-1:0] : tone_enable;

  always_comb begin
    local_data = '0;
    case (haddr[7:2])
      6'd0: begin
        local_data[0] = ctrl_run;
        local_data[11:8] = ctrl_ka;
        local_data[15:12] = ctrl_kg;
      end
      6'd1: local_data[TONES-1:0] = tone_enable_next;
      6'd2: begin
        local_data[0] = core_ready;
        local_data[1] = config_due && !core_resetting;
        local_data[19:16] = 4'(ENGINES);
      end
      default: local_data = '0;
    endcase
  end

  // read data from the core, tone coefficients are signed
  always_comb begin
    core_data = 32'(response_data);
    if (!phase_bank) begin
      core_data = 32'(signed'(response_data[LOOP_W-1:0]));
    end
  end

  // no request for 32 cycles after reset
  assign guard_done = guard_count[5];

  always_ff @(posedge hclk) begin
    if (local_rst) begin
      guard_count <= '0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 6'd1;
    end
  end

  // four-phase channel
  assign channel_free = !local_rst && !request && !acknowledge && guard_done && !core_resetting;
  assign resend_start = channel_free && config_due;
  assign access_start = channel_free && !config_due && state == CORE;
  assign channel_done = request && acknowledge && !core_resetting;

  always_ff @(posedge hclk) begin
    if (local_rst) begin
      request <= 1'b0;
      resending <= 1'b0;
    end else if (core_resetting || channel_done) begin
      request <= 1'b0;
      resending <= 1'b0;
    end else if (resend_start || access_start) begin
      request <= 1'b1;
      resending <= resend_start;
    end
  end

  // the core may still work on these after a fabric reset, so they have none
  always_ff @(posedge hclk) begin
    if (resend_start || access_start) begin
      request_config <= resend_start || phase_config;
      request_bank <= access_start && phase_bank;
      request_write <= resend_start || phase_write;
      if (resend_start) begin
        request_address <= {1'b0, ctrl_kg, ctrl_ka, ctrl_run};
      end else if (phase_config) begin
        request_address <= {1'b0, hwdata[15:12], hwdata[11:8], hwdata[0]};
      end else begin
        request_address <= phase_address;
      end
      if (resend_start || phase_config) begin
        request_data <= DATA_W'(tone_enable);
      end else begin
        request_data <= hwdata[DATA_W-1:0];
      end
    end
  end

  // configuration state towards the core
  always_ff @(posedge hclk) begin
    if (local_rst) begin
      config_due <= 1'b0;
      core_ready <= 1'b0;
    end else if (core_resetting) begin
      config_due <= 1'b1;
      core_ready <= 1'b0;
    end else if (channel_done && request_config && !response_error) begin
      config_due <= 1'b0;
      core_ready <= 1'b1;
    end
  end

  // fabric registers
  always_ff @(posedge hclk) begin
    if (local_rst) begin
      ctrl_run <= 1'b0;
      ctrl_ka <= '0;
      ctrl_kg <= '0;
      tone_enable <= '0;
    end else begin
      tone_enable <= tone_enable_next;
      if (channel_done && request_config && !response_error) begin
        ctrl_run <= request_address[0];
        ctrl_ka <= request_address[4:1];
        ctrl_kg <= request_address[8:5];
      end
    end
  end

  // data phase of a core access
  always_ff @(posedge hclk) begin
    if (state == READY && transfer) begin
      phase_config <= local_space;
      phase_bank <= bank_space;
      phase_write <= hwrite;
      phase_address <= {bank_number, haddr[7:2]};
    end
  end

  // responses
  always_ff @(posedge hclk) begin
    if (local_rst) begin
      state <= READY;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      hrdata <= '0;
      tone_enable_write <= 1'b0;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      tone_enable_write <= 1'b0;
      case (state)
        READY: begin
          if (transfer) begin
            if (!legal || !(local_space || tone_space || bank_space)) begin
              state <= ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (tone_space || bank_space || (local_space && hwrite && haddr[7:2] == 6'd0)) begin
              state <= CORE;
              hreadyout <= 1'b0;
            end else if (hwrite) begin
              tone_enable_write <= haddr[7:2] == 6'd1;
            end else begin
              hrdata <= local_data;
            end
          end
        end
        CORE: begin
          if (core_resetting || (channel_done && !resending && response_error)) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (channel_done && !resending) begin
            state <= READY;
            if (!phase_write) begin
              hrdata <= core_data;
            end
          end else begin
            hreadyout <= 1'b0;
          end
        end
        default: begin
          state <= READY;
          hresp <= 1'b1;
        end
      endcase
    end
  end

endmodule
