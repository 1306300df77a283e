// frozen slots in the power revision
// The checker keeps its own copy of each slot's tone, FREEZE and tone write from R to R+6, taken at the edges that
// pass the engine's clock gate, and from it the coefficient write at R+7 and the registers that a held slot leaves
// (the a pipeline with the fraction pipelines of a and g after R+1, the loop products' operands and registers, and
// the coefficient write data).
module pjc_hold_check #(
  parameter int LOOP_W = 18,
  parameter int FRAC_W = 5,
  parameter int OPERANDS_W = 102,
  parameter int PRODUCTS_W = 216,
  parameter int WRITE_W = 92,
  parameter int WORD_W = 46
) (
  input logic clk,
  input logic local_rst,
  input logic edge_passes,
  input logic slot_read,
  input logic freeze,
  input logic write_taken,
  input logic coef_write_enable,
  input logic signed [LOOP_W-1:0] carried [2:4],
  input logic [FRAC_W-1:0] carried_a_frac [2:4],
  input logic [FRAC_W-1:0] carried_g_frac [2:4],
  input logic [OPERANDS_W-1:0] operands,
  input logic [PRODUCTS_W-1:0] products,
  input logic [WRITE_W-1:0] write_data,
  input logic [WORD_W-1:0] write_mask
);

  localparam int STAGES = 6;

  logic reset_seen = 1'b0;
  logic [STAGES-1:0] tone_stage;
  logic [STAGES-1:0] frozen_stage;
  logic [STAGES-1:0] write_stage;
  logic [STAGES-1:0] held;
  logic expected_write;

  assign held = tone_stage & frozen_stage & ~write_stage;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // slot stages, as the engine's slot_enable
  always_ff @(posedge clk) begin
    if (local_rst) begin
      tone_stage <= '0;
      frozen_stage <= '0;
      write_stage <= '0;
      expected_write <= 1'b0;
    end else if (edge_passes) begin
      tone_stage <= {tone_stage[STAGES-2:0], slot_read};
      frozen_stage <= {frozen_stage[STAGES-2:0], freeze};
      write_stage <= {write_stage[STAGES-2:0], write_taken};
      expected_write <= (tone_stage[STAGES-1] & ~held[STAGES-1]) | write_stage[STAGES-1];
    end
  end

  // the coefficient write of every slot but a held one, and of every tone write
  a_coef_write: assert property (@(posedge clk) reset_seen && !local_rst |-> coef_write_enable === expected_write)
    else $error("%m: coefficient write enable %b, expected %b", $sampled(coef_write_enable), $sampled(expected_write));

  // registers that a held slot leaves as they are
  for (genvar n = 2; n < 5; n++) begin : g_carried
    a_carried_held: assert property (@(posedge clk) reset_seen && !local_rst && edge_passes && held[n-1]
                                     |=> $stable(carried[n]) && $stable(carried_a_frac[n]) && $stable(carried_g_frac[n]))
      else $error("%m: a[%0d] or a fraction at %0d took a new value in a held slot", n, n);
  end

  a_operands_held: assert property (@(posedge clk) reset_seen && !local_rst && edge_passes && held[3]
                                    |=> $stable(operands))
    else $error("%m: loop product operands took a new value in a held slot");

  a_products_held: assert property (@(posedge clk) reset_seen && !local_rst && edge_passes && held[4]
                                    |=> $stable(products))
    else $error("%m: loop product registers took a new value in a held slot");

  a_write_data_held: assert property (@(posedge clk) reset_seen && !local_rst && edge_passes && held[5]
                                      |=> $stable(write_data))
    else $error("%m: coefficient write data took a new value in a held slot");

  // a tone slot that carries a tone write is never held: its a pipeline moves and it writes the whole word
  for (genvar n = 3; n < 5; n++) begin : g_carried_written
    a_carried_written: assert property (@(posedge clk) reset_seen && !local_rst && edge_passes
                                        && tone_stage[n-1] && write_stage[n-1]
                                        |=> carried[n] === $past(carried[n-1])
                                            && carried_a_frac[n] === $past(carried_a_frac[n-1])
                                            && carried_g_frac[n] === $past(carried_g_frac[n-1]))
      else $error("%m: a[%0d] or a fraction at %0d did not move on in a slot with a tone write", n, n);
  end

  a_word_written: assert property (@(posedge clk) reset_seen && !local_rst && edge_passes
                                   && tone_stage[STAGES-1] && write_stage[STAGES-1]
                                   |=> write_mask === '1)
    else $error("%m: a tone slot with a tone write wrote a part of its word (mask %h)", $sampled(write_mask));

  // counts for the log
  int slots = 0;
  int held_slots = 0;
  int written_frozen = 0;

  always_ff @(posedge clk) begin
    if (reset_seen && !local_rst && edge_passes) begin
      slots <= slots + int'(tone_stage[STAGES-1] === 1'b1);
      held_slots <= held_slots + int'(held[STAGES-1] === 1'b1);
      written_frozen <= written_frozen + int'((tone_stage & frozen_stage & write_stage) >> (STAGES - 1) === 1'b1);
    end
  end

  final $display("%m: %0d slots checked, %0d held, %0d frozen slots with a tone write", slots, held_slots, written_frozen);

endmodule

bind pjc_engine pjc_hold_check #(
  .LOOP_W(LOOP_W),
  .FRAC_W(FRAC_W),
  .OPERANDS_W(2 * STATE_W + 2 * MULTIPLICAND_W),
  .PRODUCTS_W(4 * PRODUCT_W),
  .WRITE_W(2 * WORD_W),
  .WORD_W(WORD_W)
) u_hold_check (
  .clk(clk),
  .local_rst(local_rst),
  .edge_passes(u_clock_gate.enable),
  .slot_read(state_read_enable),
  .freeze(freeze),
  .write_taken(take && access_write),
  .coef_write_enable(coef_write_enable),
  .carried(a[2:4]),
  .carried_a_frac(a_frac[2:4]),
  .carried_g_frac(g_frac[2:4]),
  .operands({s1_loop, s_loop, error_a, error_g}),
  .products({a_sum, a_carry, g_sum, g_carry}),
  .write_data({coef_write_data, coef_write_mask}),
  .write_mask(coef_write_mask)
);
