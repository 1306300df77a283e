module pjc_interp_pair
  import pjc_pkg::*;
#(
  localparam int TAPS = ROW_W / COEF_W
) (
  input  logic clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic run,
  input  logic [INDEX_W-1:0] phase_index,
  input  logic word_valid,
  input  logic [(TAPS+1)*SAMPLE_W-1:0] window,
  input  logic access_select,
  input  logic access_write,
  input  logic [$clog2(ROWS)-1:0] access_row,
  input  logic [ROW_W-1:0] access_wdata,
  output logic [ROW_W-1:0] bank_rdata,
  output logic [2*OUT_W-1:0] result
);

  localparam int SHIFT = 5;
  localparam int SUM_W = SAMPLE_W + COEF_W + $clog2(TAPS);
  localparam int TREE_ROWS = TAPS * COEF_W + 1;
  localparam int MIDDLE_LEVELS = 4;

  // Baugh-Wooley corrections of the four products and the rounding half
  localparam int BIAS = TAPS * ((1 << (SAMPLE_W - 1)) + (1 << (COEF_W - 1)) - (1 << (SAMPLE_W + COEF_W - 1)))
                        + (1 << (SHIFT - 1));

  typedef logic [TREE_ROWS-1:0][SUM_W-1:0] rows_t;

  typedef struct packed {
    rows_t variable;
    rows_t value;
  } shape_t;

  function automatic int row_count(input int levels);
    int count;
    count = TREE_ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (row_count(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int MIDDLE_ROWS = row_count(MIDDLE_LEVELS);

  // one level of 3:2 compressors, leftover rows pass through
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t next;
    int groups;
    next = '0;
    groups = count / 3;
    for (int group = 0; group < groups; group++) begin
      next[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      next[2*group+1] = ((rows[3*group] & rows[3*group+1])
                         | (rows[3*group] & rows[3*group+2])
                         | (rows[3*group+1] & rows[3*group+2])) << 1;
    end
    for (int row = 3 * groups; row < count; row++) begin
      next[row-groups] = rows[row];
    end
    return next;
  endfunction

  function automatic rows_t reduce(input rows_t rows, input int first, input int last);
    rows_t next;
    next = rows;
    for (int level = first; level < last; level++) begin
      next = compress(next, row_count(level));
    end
    return next;
  endfunction

  // Tracks which tree bits depend on data and the value of the others.
  // Pipeline registers are built only for the data bits, so no flip-flop
  // holds a constant.
  function automatic shape_t tree_shape(input int levels);
    shape_t shape;
    rows_t variable;
    int count;
    logic [2:0][SUM_W-1:0] data;
    logic [2:0][SUM_W-1:0] fixed;
    shape = '0;
    for (int row = 0; row < TREE_ROWS - 1; row++) begin
      shape.variable[row] = SUM_W'((1 << SAMPLE_W) - 1) << (row % COEF_W);
    end
    shape.value[TREE_ROWS-1] = SUM_W'(BIAS);
    for (int level = 0; level < levels; level++) begin
      count = row_count(level);
      variable = compress(shape.variable, count);
      for (int group = 0; group < count / 3; group++) begin
        data = shape.variable[3*group +: 3];
        fixed = shape.value[3*group +: 3];
        variable[2*group] = data[0] | data[1] | data[2];
        // a carry with one data input is still data when the other two differ
        variable[2*group+1] = ((data[0] & data[1]) | (data[0] & data[2]) | (data[1] & data[2])
                               | (data[0] & (fixed[1] ^ fixed[2]))
                               | (data[1] & (fixed[0] ^ fixed[2]))
                               | (data[2] & (fixed[0] ^ fixed[1]))) << 1;
      end
      shape.variable = variable;
      shape.value = compress(shape.value, count);
    end
    return shape;
  endfunction

  localparam shape_t MIDDLE_SHAPE = tree_shape(MIDDLE_LEVELS);
  localparam shape_t FINAL_SHAPE = tree_shape(LEVELS);

  // Final bits below the first column where both rows can be 1 never carry
  // into the kept bits, so they get no register.
  function automatic int carry_start();
    logic [SUM_W-1:0] both;
    both = (FINAL_SHAPE.variable[0] | FINAL_SHAPE.value[0]) & (FINAL_SHAPE.variable[1] | FINAL_SHAPE.value[1]);
    for (int column = 0; column < SHIFT; column++) begin
      if (both[column]) begin
        return column;
      end
    end
    return SHIFT;
  endfunction

  localparam int CARRY_START = carry_start();

  function automatic rows_t register_mask(input rows_t variable, input int rows, input int low);
    rows_t mask;
    mask = '0;
    for (int row = 0; row < rows; row++) begin
      mask[row] = variable[row] & ~SUM_W'((1 << low) - 1);
    end
    return mask;
  endfunction

  // registers after T+2 and after T+3
  localparam shape_t [1:0] STAGE_SHAPE = {FINAL_SHAPE, MIDDLE_SHAPE};
  localparam rows_t [1:0] STAGE_MASK = {register_mask(FINAL_SHAPE.variable, 2, CARRY_START),
                                        register_mask(MIDDLE_SHAPE.variable, MIDDLE_ROWS, 0)};

  // partial products of all four taps and the bias, in Baugh-Wooley form
  function automatic rows_t partial_products(input logic [TAPS-1:0][SAMPLE_W-1:0] samples,
                                             input logic [TAPS-1:0][COEF_W-1:0] coefs);
    rows_t rows;
    logic [SAMPLE_W-1:0] field;
    rows = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int bit_index = 0; bit_index < COEF_W; bit_index++) begin
        field = samples[tap] & {SAMPLE_W{coefs[tap][bit_index]}};
        if (bit_index == COEF_W - 1) begin
          field = field ^ SAMPLE_W'((1 << (SAMPLE_W - 1)) - 1);
        end else begin
          field = field ^ SAMPLE_W'(1 << (SAMPLE_W - 1));
        end
        rows[COEF_W*tap+bit_index] = SUM_W'(field) << bit_index;
      end
    end
    rows[TREE_ROWS-1] = SUM_W'(BIAS);
    return rows;
  endfunction

  function automatic logic [OUT_W-1:0] saturate(input logic [SUM_W-1:0] sum);
    logic signed [SUM_W-1:0] scaled;
    scaled = $signed(sum) >>> SHIFT;
    if (scaled > (1 <<< (OUT_W - 1)) - 1) begin
      return {1'b0, {(OUT_W-1){1'b1}}};
    end
    if (scaled < -(1 <<< (OUT_W - 1))) begin
      return {1'b1, {(OUT_W-1){1'b0}}};
    end
    return scaled[OUT_W-1:0];
  endfunction

  logic local_rst;
  logic [INDEX_W-1:0] index_q;
  logic bank_clk;
  logic pair_clk;
  logic bank_enable;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic [TAPS:0][SAMPLE_W-1:0] window_q;
  logic [TAPS-1:0][COEF_W-1:0] coef_q;
  logic [1:0] tree_valid;

  always_ff @(posedge clk) begin
    local_rst <= core_rst;
  end

  // phase index transport
  // Left on the ungated clock, so the first read after RUN rises already
  // has the current index.
  always_ff @(posedge clk) begin
    index_q <= phase_index;
  end

  // coefficient bank
  assign bank_enable = run | access_select;

  pjc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable | local_rst),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  pjc_sram_64x28 u_bank (
    .clk          (bank_clk),
    .enable       (bank_enable),
    .write_enable (access_select & access_write),
    .addr         (run ? index_q : access_row),
    .write_data   (access_wdata),
    .read_data    (bank_rdata)
  );

  // pair pipeline clock
  pjc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (word_valid | valid_1 | valid_2 | valid_3 | local_rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (local_rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= word_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // window and coefficients
  always_ff @(posedge pair_clk) begin
    if (word_valid) begin
      window_q <= window;
      coef_q <= bank_rdata;
    end
  end

  // carry-save tree
  assign tree_valid = {valid_2, valid_1};

  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic [TAPS-1:0][SAMPLE_W-1:0] taps;
    rows_t [1:0] tree_d;
    rows_t [1:0] tree_q;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign taps[tap] = window_q[sample+TAPS-1-tap];
    end

    assign tree_d[0] = reduce(partial_products(taps, coef_q), 0, MIDDLE_LEVELS);
    assign tree_d[1] = reduce(tree_q[0], MIDDLE_LEVELS, LEVELS);

    for (genvar stage = 0; stage < 2; stage++) begin : g_stage
      for (genvar row = 0; row < TREE_ROWS; row++) begin : g_row
        for (genvar column = 0; column < SUM_W; column++) begin : g_column
          if (STAGE_MASK[stage][row][column]) begin : g_register
            logic bit_q;
            always_ff @(posedge pair_clk) begin
              if (tree_valid[stage]) begin
                bit_q <= tree_d[stage][row][column];
              end
            end
            assign tree_q[stage][row][column] = bit_q;
          end else begin : g_constant
            assign tree_q[stage][row][column] = STAGE_SHAPE[stage].value[row][column];
          end
        end
      end
    end

    // carry-propagate add, round and saturate
    always_ff @(posedge pair_clk) begin
      if (valid_3) begin
        result[OUT_W*sample +: OUT_W] <= saturate(tree_q[1][0] + tree_q[1][1]);
      end
    end
  end

`ifndef SYNTHESIS
  a_reset_opens_gates: assert property (@(posedge clk) local_rst |-> u_bank_gate.enable && u_pair_gate.enable)
    else $error("slice pair: clock gate closed during the local reset");
`endif

endmodule
