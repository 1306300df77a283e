module pjc_engine
  import pjc_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      scan_en,
  input  logic [2:0]                slot,
  input  logic signed [ERROR_W-1:0] dec_error,
  input  logic [CONTEXTS-1:0]       tone_enable,
  input  logic [SHIFT_W-1:0]        ka,
  input  logic [SHIFT_W-1:0]        kg,
  input  logic                      access_request,
  input  logic                      access_write,
  input  logic                      access_gain,
  input  logic [2:0]                access_context,
  input  logic [LOOP_W-1:0]         access_wdata,
  output logic                      access_done,
  output logic [LOOP_W-1:0]         access_rdata,
  output logic                      result_valid,
  output logic                      result_enable,
  output logic [2:0]                result_context,
  output logic signed [TONE_W-1:0]  result_value
);

  localparam int WORD_W = 46;
  localparam int DRAIN = 16;

  // carry-save products: a 22-bit multiplier in radix-4 digits times a
  // 29-bit multiplicand, plus an addend at bit 30 (a coefficient with its
  // fraction bits, whose integer part starts at bit 35) and a dither word
  // just below it
  localparam int DIGITS = 11;
  localparam int PARTIALS = DIGITS + 1;
  localparam int MULTIPLIER_W = 2 * DIGITS;
  localparam int PAD = MULTIPLIER_W - LOOP_W;
  localparam int SHIFT_MAX = (1 << SHIFT_W) - 1;
  localparam int MULTIPLICAND_W = ERROR_W + SHIFT_MAX;
  localparam int ADDEND_AT = 20 + SHIFT_MAX;
  localparam int PRODUCT_W = ADDEND_AT + LOOP_W + 1;
  localparam int WIDE_W = LOOP_W + FRAC_W;
  localparam int DITHER_AT = ADDEND_AT - FRAC_W - DITHER_W;
  localparam logic [DITHER_W-1:0] DITHER_SEED = 16'hACE1;
  localparam logic [DITHER_W-1:0] DITHER_TAPS = 16'hB400;
  localparam int SHORT_W = STATE_W + LOOP_W + PAD;
  localparam int P_W = SHORT_W - 16 - PAD;
  localparam int Y_W = SHORT_W - 17 - PAD;

  typedef logic [PRODUCT_W-1:0] partial_t;
  typedef partial_t [PARTIALS-1:0] rows_t;

  function automatic logic [2*PRODUCT_W-1:0] add3(input partial_t x, input partial_t y, input partial_t z);
    partial_t sum;
    partial_t carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  function automatic partial_t booth_row(input logic signed [MULTIPLICAND_W-1:0] multiplicand, input logic [2:0] bits);
    logic one;
    logic two;
    logic signed [MULTIPLICAND_W:0] magnitude;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    magnitude = '0;
    if (one) begin
      magnitude = (MULTIPLICAND_W + 1)'(multiplicand);
    end
    if (two) begin
      magnitude = {multiplicand, 1'b0};
    end
    if (bits[2]) begin
      magnitude = ~magnitude;
    end
    return partial_t'(magnitude);
  endfunction

  // radix-4 rows of the product, and a last row with the addend and the rows'
  // negation bits
  function automatic rows_t product_rows(
    input logic signed [MULTIPLICAND_W-1:0] multiplicand,
    input logic [MULTIPLIER_W-1:0] multiplier,
    input logic signed [WIDE_W-1:0] addend
  );
    logic [MULTIPLIER_W:0] window;
    rows_t rows;
    partial_t extra;
    window = {multiplier, 1'b0};
    extra = partial_t'(addend) << (ADDEND_AT - FRAC_W);
    for (int k = 0; k < DIGITS; k++) begin
      rows[k] = booth_row(multiplicand, window[2*k +: 3]) << (2 * k);
      extra[2*k] = window[2*k+2];
    end
    rows[DIGITS] = extra;
    return rows;
  endfunction

  // carry and sum add up to the exact product plus addend
  function automatic logic [2*PRODUCT_W-1:0] multiply(
    input logic signed [MULTIPLICAND_W-1:0] multiplicand,
    input logic [MULTIPLIER_W-1:0] multiplier,
    input logic signed [WIDE_W-1:0] addend
  );
    rows_t rows;
    partial_t [7:0] level1;
    partial_t [5:0] level2;
    partial_t [3:0] level3;
    partial_t [2:0] level4;
    rows = product_rows(multiplicand, multiplier, addend);
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = add3(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level2[2*i+1], level2[2*i]} = add3(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[5:4] = level1[7:6];
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = add3(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    {level4[1], level4[0]} = add3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return add3(level4[0], level4[1], level4[2]);
  endfunction

  // the same plus the dither word below the addend, as a thirteenth row that
  // takes the second level's third carry-save adder, at the same depth
  function automatic logic [2*PRODUCT_W-1:0] multiply_dithered(
    input logic signed [MULTIPLICAND_W-1:0] multiplicand,
    input logic [MULTIPLIER_W-1:0] multiplier,
    input logic signed [WIDE_W-1:0] addend,
    input logic [DITHER_W-1:0] dither
  );
    rows_t rows;
    partial_t [8:0] level1;
    partial_t [5:0] level2;
    partial_t [3:0] level3;
    partial_t [2:0] level4;
    rows = product_rows(multiplicand, multiplier, addend);
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = add3(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[8] = partial_t'(dither) << DITHER_AT;
    for (int i = 0; i < 3; i++) begin
      {level2[2*i+1], level2[2*i]} = add3(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = add3(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    {level4[1], level4[0]} = add3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return add3(level4[0], level4[1], level4[2]);
  endfunction

  function automatic logic signed [31:0] saturate(input logic signed [31:0] value, input int bits);
    logic signed [31:0] limit;
    limit = (32'sd1 <<< (bits - 1)) - 32'sd1;
    if (value > limit) begin
      return limit;
    end
    if (value < ~limit) begin
      return ~limit;
    end
    return value;
  endfunction

  logic local_rst;
  logic gated_clk;
  logic any_enabled;
  logic [4:0] drain;
  logic launch;
  logic access_served;
  logic take;
  logic slot_tone;

  logic [CONTEXTS-1:0] seen;
  logic [5:0] slot_valid;
  logic [5:0] slot_enable;
  logic [6:0] slot_write;
  logic slot_clear;
  logic [2:0] slot_context [7];
  logic [SHIFT_W-1:0] slot_ka [4];
  logic [SHIFT_W-1:0] slot_kg [4];
  logic [5:0] slot_gain;
  logic slot_read;
  logic [LOOP_W-1:0] access_hold;

  logic state_read_enable;
  logic coef_read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_W-1:0] state_read_data;
  logic [WORD_W-1:0] coef_read_data;
  logic [2*PRODUCT_W-1:0] p_product;
  logic [2*PRODUCT_W-1:0] y_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic state_write_enable;
  logic coef_write_enable;
  logic [2:0] write_context;
  logic [WORD_W-1:0] state_write_data;
  logic [WORD_W-1:0] coef_write_data;
  logic [WORD_W-1:0] coef_write_mask;

  logic signed [STATE_W-1:0] s1 [1:5];
  logic signed [STATE_W-1:0] s2 [1:3];
  logic signed [LOOP_W-1:0] a [1:4];
  logic signed [LOOP_W-1:0] g [1:4];
  logic [FRAC_W-1:0] a_frac [1:4];
  logic [FRAC_W-1:0] g_frac [1:4];
  logic [DITHER_W-1:0] dither;
  logic dither_step;
  logic [SHORT_W-1:0] p_sum;
  logic [SHORT_W-1:0] p_carry;
  logic signed [P_W-1:0] p;
  logic signed [ERROR_W-1:0] error_in;
  logic signed [STATE_W-1:0] s [4:5];
  logic signed [MULTIPLICAND_W-1:0] error_a;
  logic signed [MULTIPLICAND_W-1:0] error_g;
  logic [SHORT_W-1:0] y_sum;
  logic [SHORT_W-1:0] y_carry;
  partial_t a_sum;
  partial_t a_carry;
  partial_t g_sum;
  partial_t g_carry;

  logic [2*PRODUCT_W-1:0] a_product;
  logic [2*PRODUCT_W-1:0] g_product;
  logic signed [P_W-1:0] p_next;
  logic signed [Y_W-1:0] y_next;
  logic signed [WIDE_W:0] a_wide;
  logic signed [WIDE_W:0] g_wide;
  logic signed [WIDE_W-1:0] a_next;
  logic signed [WIDE_W-1:0] g_next;

  // local reset and clock gate
  always_ff @(posedge clk) begin
    local_rst <= core_rst;
  end

  assign any_enabled = |tone_enable;

  pjc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (any_enabled | (drain != '0) | access_request | access_served | local_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // drain and slot launch
  always_ff @(posedge gated_clk) begin
    if (local_rst) begin
      drain <= '0;
    end else if (any_enabled) begin
      drain <= 5'(DRAIN);
    end else if (drain != '0) begin
      drain <= drain - 5'd1;
    end
  end

  // new slots stop half way through the drain, so the pipeline is empty
  // before the clock stops and no stale result stays valid
  assign launch = any_enabled | (drain > 5'(DRAIN / 2));
  assign slot_tone = tone_enable[slot];
  assign take = access_request & ~access_served & (access_context == slot);

  // regfile reads at R
  assign state_read_enable = slot_tone & ~local_rst;
  assign coef_read_enable = (slot_tone | (take & ~access_write)) & ~local_rst;

  pjc_rf_32x46 u_state (
    .clk          (gated_clk),
    .read_enable  (state_read_enable),
    .read_addr    ({2'b00, slot}),
    .read_data    (state_read_data),
    .write_enable (state_write_enable),
    .write_addr   ({2'b00, write_context}),
    .write_data   (state_write_data),
    .write_mask   ({WORD_W{1'b1}})
  );

  pjc_rf_32x46 u_coef (
    .clk          (gated_clk),
    .read_enable  (coef_read_enable),
    .read_addr    ({2'b00, slot}),
    .read_data    (coef_read_data),
    .write_enable (coef_write_enable),
    .write_addr   ({2'b00, write_context}),
    .write_data   (coef_write_data),
    .write_mask   (coef_write_mask)
  );

  // slot control, R to R+6
  always_ff @(posedge gated_clk) begin
    if (local_rst) begin
      seen <= '0;
      slot_valid <= '0;
      slot_enable <= '0;
      slot_clear <= 1'b0;
      slot_read <= 1'b0;
      slot_write <= '0;
      access_served <= 1'b0;
      access_done <= 1'b0;
    end else begin
      seen[slot] <= slot_tone;
      slot_valid <= {slot_valid[4:0], launch};
      slot_enable <= {slot_enable[4:0], slot_tone};
      slot_clear <= slot_tone & ~seen[slot];
      slot_read <= take & ~access_write;
      slot_write <= {slot_write[5:0], take & access_write};
      if (take) begin
        access_served <= 1'b1;
      end else if (~access_request) begin
        access_served <= 1'b0;
      end
      access_done <= slot_read | slot_write[6];
    end
  end

  always_ff @(posedge gated_clk) begin
    slot_context[0] <= slot;
    slot_ka[0] <= ka;
    slot_kg[0] <= kg;
    slot_gain[0] <= access_gain;
    for (int n = 1; n < 7; n++) begin
      slot_context[n] <= slot_context[n-1];
    end
    for (int n = 1; n < 4; n++) begin
      slot_ka[n] <= slot_ka[n-1];
      slot_kg[n] <= slot_kg[n-1];
    end
    slot_gain[5:1] <= slot_gain[4:0];
    if (take) begin
      access_hold <= access_wdata;
    end
  end

  // regfile outputs, R+1
  always_ff @(posedge gated_clk) begin
    if (slot_enable[0]) begin
      s1[1] <= slot_clear ? '0 : state_read_data[STATE_W-1:0];
      s2[1] <= slot_clear ? '0 : state_read_data[2*STATE_W-1:STATE_W];
      a[1] <= coef_read_data[LOOP_W-1:0];
      g[1] <= coef_read_data[2*LOOP_W-1:LOOP_W];
      a_frac[1] <= coef_read_data[2*LOOP_W +: FRAC_W];
      g_frac[1] <= coef_read_data[2*LOOP_W+FRAC_W +: FRAC_W];
    end
    if (slot_read) begin
      access_rdata <= slot_gain[0] ? coef_read_data[2*LOOP_W-1:LOOP_W] : coef_read_data[LOOP_W-1:0];
    end

    // operands move only in enabled slots
    for (int n = 2; n < 6; n++) begin
      if (slot_enable[n-1]) begin
        s1[n] <= s1[n-1];
      end
    end
    for (int n = 2; n < 4; n++) begin
      if (slot_enable[n-1]) begin
        s2[n] <= s2[n-1];
      end
    end
    for (int n = 2; n < 5; n++) begin
      if (slot_enable[n-1]) begin
        a[n] <= a[n-1];
        g[n] <= g[n-1];
        a_frac[n] <= a_frac[n-1];
        g_frac[n] <= g_frac[n-1];
      end
    end
  end

  // a x s1, R+2 and R+3
  assign p_product = multiply(MULTIPLICAND_W'(s1[1]), {a[1], {PAD{1'b0}}}, '0);
  assign p_next = P_W'((p_sum + p_carry) >> (16 + PAD));

  always_ff @(posedge gated_clk) begin
    if (slot_enable[1]) begin
      p_sum <= p_product[SHORT_W-1:0];
      p_carry <= p_product[PRODUCT_W +: SHORT_W];
    end
    if (slot_enable[2]) begin
      p <= p_next;
    end
  end

  // new state and the frame's error, R+4
  always_ff @(posedge gated_clk) begin
    error_in <= dec_error;
  end

  always_ff @(posedge gated_clk) begin
    if (slot_enable[3]) begin
      s[4] <= STATE_W'(saturate(32'(p) - 32'(s2[3]) + 32'(error_in), STATE_W));
      error_a <= MULTIPLICAND_W'(error_in) <<< (SHIFT_W'(SHIFT_MAX) - slot_ka[3]);
      error_g <= MULTIPLICAND_W'(error_in) <<< (SHIFT_W'(SHIFT_MAX) - slot_kg[3]);
    end
    if (slot_enable[4]) begin
      s[5] <= s[4];
    end
  end

  // The dither word makes the truncation below the fraction bits unbiased on
  // average, so the loops do not drift. It steps after every enabled slot
  // with a non-zero error and takes its seed once the pipeline has drained
  // with no tone enabled, so the sequence restarts with the tones.
  always_ff @(posedge gated_clk) begin
    if (slot_enable[3]) begin
      dither_step <= error_in != '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (local_rst || !launch) begin
      dither <= DITHER_SEED;
    end else if (slot_enable[4] && dither_step) begin
      dither <= (dither >> 1) ^ (dither[0] ? DITHER_TAPS : '0);
    end
  end

  // tone output and loop products, R+5 and R+6
  // The error was shifted left by 15 - K at R+4, which leaves a fixed shift
  // by 35 - FRAC_W here and keeps the barrel shifter out of the product stages.
  assign y_product = multiply(MULTIPLICAND_W'(s[4]), {g[4], {PAD{1'b0}}}, '0);
  assign a_product = multiply_dithered(error_a, s1[4], {a[4], a_frac[4]}, dither);
  assign g_product = multiply_dithered(error_g, s[4], {g[4], g_frac[4]}, dither);

  always_ff @(posedge gated_clk) begin
    if (slot_enable[4]) begin
      y_sum <= y_product[SHORT_W-1:0];
      y_carry <= y_product[PRODUCT_W +: SHORT_W];
      a_sum <= a_product[PRODUCT_W-1:0];
      a_carry <= a_product[2*PRODUCT_W-1:PRODUCT_W];
      g_sum <= g_product[PRODUCT_W-1:0];
      g_carry <= g_product[2*PRODUCT_W-1:PRODUCT_W];
    end
  end

  assign y_next = Y_W'((y_sum + y_carry) >> (17 + PAD));
  // The loop updates keep FRAC_W fraction bits below a and g: the shift by
  // 35 - FRAC_W truncates the loop products and dither there, and the integer
  // parts alone are used and read.
  assign a_wide = (WIDE_W+1)'((a_sum + a_carry) >> (ADDEND_AT - FRAC_W));
  assign g_wide = (WIDE_W+1)'((g_sum + g_carry) >> (ADDEND_AT - FRAC_W));
  assign a_next = WIDE_W'(saturate(32'(a_wide), WIDE_W));
  assign g_next = WIDE_W'(saturate(32'(g_wide), WIDE_W));

  always_ff @(posedge gated_clk) begin
    if (slot_enable[5]) begin
      result_value <= TONE_W'(saturate(32'(y_next), TONE_W));
      state_write_data <= {2'b00, s1[5], s[5]};
      coef_write_data <= {g_next[FRAC_W-1:0], a_next[FRAC_W-1:0], g_next[WIDE_W-1:FRAC_W], a_next[WIDE_W-1:FRAC_W]};
      coef_write_mask <= {WORD_W{1'b1}};
    end else if (slot_write[5]) begin
      // a written field takes a zero fraction
      coef_write_data <= {{(2*FRAC_W){1'b0}}, access_hold, access_hold};
      coef_write_mask <= slot_gain[5] ? {{FRAC_W{1'b1}}, {FRAC_W{1'b0}}, {LOOP_W{1'b1}}, {LOOP_W{1'b0}}}
                                      : {{FRAC_W{1'b0}}, {FRAC_W{1'b1}}, {LOOP_W{1'b0}}, {LOOP_W{1'b1}}};
    end
    write_context <= slot_context[5];
    result_context <= slot_context[5];
  end

  // write-back and result, registered at R+6
  always_ff @(posedge gated_clk) begin
    if (local_rst) begin
      state_write_enable <= 1'b0;
      coef_write_enable <= 1'b0;
      result_valid <= 1'b0;
      result_enable <= 1'b0;
    end else begin
      state_write_enable <= slot_enable[5];
      coef_write_enable <= slot_enable[5] | slot_write[5];
      result_valid <= slot_valid[5];
      result_enable <= slot_enable[5];
    end
  end

`ifndef SYNTHESIS
  // regfile schedule, on the regfiles' own pins
  // The properties count edges of the free clock, and an edge reaches the regfiles only while the gate's enable
  // is high. Checked only after the first local reset, because a random start can hold any write enable before it.
  logic reset_seen = 1'b0;
  wire edge_passes = u_clock_gate.enable;
  wire slot_taken = edge_passes && u_state.read_enable;
  wire state_write = edge_passes && u_state.write_enable;
  wire coef_read = edge_passes && u_coef.read_enable;
  wire coef_write = edge_passes && u_coef.write_enable;
  wire access_write_taken = edge_passes && take && access_write;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // the synchronous reset reaches the gated registers
  a_reset_opens_gate: assert property (@(posedge clk) local_rst |-> u_clock_gate.enable)
    else $error("engine %0d: clock gate closed during the local reset", INDEX);

  a_state_one_port: assert property (@(posedge clk) disable iff (local_rst || !reset_seen)
    !(slot_taken && state_write && u_state.read_addr == u_state.write_addr))
    else $error("engine %0d: state word %0d read and written at one edge", INDEX, u_state.read_addr);

  a_coef_one_port: assert property (@(posedge clk) disable iff (local_rst || !reset_seen)
    !(coef_read && coef_write && u_coef.read_addr == u_coef.write_addr))
    else $error("engine %0d: coefficient word %0d read and written at one edge", INDEX, u_coef.read_addr);

  a_state_write_back: assert property (@(posedge clk) disable iff (local_rst || !reset_seen)
    state_write |-> $past(slot_taken, 7) && u_state.write_addr == $past(u_state.read_addr, 7))
    else $error("engine %0d: state write of word %0d is not at R+7 of its read", INDEX, u_state.write_addr);

  a_coef_write_back: assert property (@(posedge clk) disable iff (local_rst || !reset_seen)
    coef_write |-> ($past(slot_taken, 7) || $past(access_write_taken, 7))
                   && u_coef.write_addr == $past(u_coef.read_addr, 7))
    else $error("engine %0d: coefficient write of word %0d is not at R+7 of its slot", INDEX, u_coef.write_addr);

  // a word is read again only after the write-back of its last slot
  for (genvar n = 1; n < 8; n++) begin : g_next_read
    a_state_next_read: assert property (@(posedge clk) disable iff (local_rst || !reset_seen)
      !(slot_taken && $past(slot_taken, n) && u_state.read_addr == $past(u_state.read_addr, n)))
      else $error("engine %0d: state word %0d read again %0d edges after its slot", INDEX, u_state.read_addr, n);

    a_coef_next_read: assert property (@(posedge clk) disable iff (local_rst || !reset_seen)
      !(coef_read && $past(slot_taken, n) && u_coef.read_addr == $past(u_coef.read_addr, n)))
      else $error("engine %0d: coefficient word %0d read again %0d edges after its slot", INDEX, u_coef.read_addr, n);
  end
`endif

endmodule
