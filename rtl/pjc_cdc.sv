module pjc_cdc
  import pjc_pkg::*;
#(
  parameter int DATA_W
) (
  input  logic clk,
  input  logic core_rst,
  input  logic hclk,
  input  logic [2:0] slot,

  // fabric side
  input  logic request,
  input  logic request_config,
  input  logic request_bank,
  input  logic request_write,
  input  logic [9:0] request_address,
  input  logic [DATA_W-1:0] request_data,
  output logic fabric_acknowledge,
  output logic fabric_core_resetting,
  output logic response_error,
  output logic [ROW_W-1:0] response_data,

  // configuration
  output logic cfg_run,
  output logic [TONES-1:0] cfg_tone_enable,
  output logic [SHIFT_W-1:0] cfg_ka,
  output logic [SHIFT_W-1:0] cfg_kg,

  // tone access
  output logic [ENGINES-1:0] tone_request,
  output logic tone_write,
  output logic tone_gain,
  output logic [2:0] tone_context,
  output logic [LOOP_W-1:0] tone_wdata,
  input  logic [ENGINES-1:0] tone_done,
  input  logic [ENGINES-1:0][LOOP_W-1:0] tone_rdata,

  // bank access
  output logic bank_request,
  output logic bank_write,
  output logic [3:0] bank_select,
  output logic [INDEX_W-1:0] bank_row,
  output logic [ROW_W-1:0] bank_wdata,
  input  logic bank_done,
  input  logic [ROW_W-1:0] bank_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    APPLY,
    SERVE,
    FINISH
  } server_t;

  logic local_rst;
  logic reset_flag;
  logic [3:0] hold_count;
  logic core_request;
  logic acknowledge;
  server_t state;

  logic copy_config;
  logic copy_bank;
  logic copy_write;
  logic [9:0] copy_address;
  logic [DATA_W-1:0] copy_data;

  logic [4:0] tone_index;
  logic [31:0] enabled;
  logic refused;
  logic tone_finished;
  logic [LOOP_W-1:0] tone_result;

  // crossings
  pjc_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request),
    .q(core_request)
  );

  pjc_sync #(
    .WIDTH(2)
  ) u_answer_sync (
    .clk(hclk),
    .rst(1'b0),
    .d({reset_flag, acknowledge}),
    .q({fabric_core_resetting, fabric_acknowledge})
  );

  always_ff @(posedge clk) begin
    local_rst <= core_rst;
  end

  // reset flag, held for 16 cycles after the local reset
  always_ff @(posedge clk) begin
    if (local_rst) begin
      reset_flag <= 1'b1;
      hold_count <= '0;
    end else if (reset_flag) begin
      reset_flag <= hold_count != 4'd15;
      hold_count <= hold_count + 4'd1;
    end
  end

  // own copy of the request
  always_ff @(posedge clk) begin
    if (state == IDLE && core_request) begin
      copy_config <= request_config;
      copy_bank <= request_bank;
      copy_write <= request_write;
      copy_address <= request_address;
      copy_data <= request_data;
    end
  end

  // checks against the core's own configuration
  assign tone_index = copy_address[5:1];
  assign enabled = 32'(cfg_tone_enable);
  assign refused = copy_bank ? cfg_run : {1'b0, tone_index} >= 6'(TONES) || (copy_write && enabled[tone_index]);

  always_comb begin
    tone_finished = 1'b0;
    tone_result = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (tone_request[e] && tone_done[e]) begin
        tone_finished = 1'b1;
        tone_result = tone_rdata[e];
      end
    end
  end

  // server
  // the reset flag holds it too, so that a request raised before the fabric saw the flag is never served.
  // the answer is read only with the acknowledge and has no reset.
  always_ff @(posedge clk) begin
    if (local_rst || reset_flag) begin
      state <= FINISH;
      acknowledge <= 1'b0;
      tone_request <= '0;
      bank_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_request) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (copy_config) begin
            state <= APPLY;
          end else if (refused) begin
            state <= FINISH;
            acknowledge <= 1'b1;
            response_error <= 1'b1;
          end else begin
            state <= SERVE;
            bank_request <= copy_bank;
            for (int e = 0; e < ENGINES; e++) begin
              tone_request[e] <= !copy_bank && tone_index[4:3] == 2'(e);
            end
          end
        end
        APPLY: begin
          if (slot == 3'd7) begin
            state <= FINISH;
            acknowledge <= 1'b1;
            response_error <= 1'b0;
          end
        end
        SERVE: begin
          if (tone_finished || (bank_request && bank_done)) begin
            state <= FINISH;
            acknowledge <= 1'b1;
            response_error <= 1'b0;
            response_data <= bank_request ? bank_rdata : ROW_W'(tone_result);
            tone_request <= '0;
            bank_request <= 1'b0;
          end
        end
        default: begin
          if (!core_request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // configuration, taken at the frame boundary
  always_ff @(posedge clk) begin
    if (local_rst) begin
      cfg_run <= 1'b0;
      cfg_tone_enable <= '0;
      cfg_ka <= '0;
      cfg_kg <= '0;
    end else if (state == APPLY && slot == 3'd7) begin
      cfg_run <= copy_address[0];
      cfg_ka <= copy_address[4:1];
      cfg_kg <= copy_address[8:5];
      cfg_tone_enable <= copy_data[TONES-1:0];
    end
  end

  // access fields
  assign tone_write = copy_write;
  assign tone_gain = copy_address[0];
  assign tone_context = tone_index[2:0];
  assign tone_wdata = copy_data[LOOP_W-1:0];
  assign bank_write = copy_write;
  assign bank_select = copy_address[9:6];
  assign bank_row = copy_address[5:0];
  assign bank_wdata = copy_data[ROW_W-1:0];

endmodule
