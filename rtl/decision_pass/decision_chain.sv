module decision_chain #(
  parameter int CO_HALF = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic record_valid,
  input  logic record_first,
  input  logic [15:0] record_symbol,
  input  logic [5:0] record_position,
  input  logic [3:0] record_order_a,
  input  logic [3:0] record_order_b,
  input  logic [1:0] record_state_a,
  input  logic [1:0] record_state_b,
  input  logic record_blanked_a,
  input  logic record_blanked_b,
  input  logic record_erased_a,
  input  logic record_erased_b,
  input  logic record_filler,
  input  logic signed [16:0] record_gain_a_i,
  input  logic signed [16:0] record_gain_a_q,
  input  logic signed [16:0] record_gain_b_i,
  input  logic signed [16:0] record_gain_b_q,
  input  logic signed [15:0] record_y_a_i,
  input  logic signed [15:0] record_y_a_q,
  input  logic signed [15:0] record_y_b_i,
  input  logic signed [15:0] record_y_b_q,
  input  logic signed [16:0] record_w_aa_i,
  input  logic signed [16:0] record_w_aa_q,
  input  logic signed [16:0] record_w_ab_i,
  input  logic signed [16:0] record_w_ab_q,
  input  logic signed [16:0] record_w_ba_i,
  input  logic signed [16:0] record_w_ba_q,
  input  logic signed [16:0] record_w_bb_i,
  input  logic signed [16:0] record_w_bb_q,
  input  logic [15:0] record_llr_a,
  input  logic [15:0] record_llr_b,
  output logic eq_valid,
  output logic eq_first,
  output logic eq_stream,
  output logic signed [15:0] eq_i,
  output logic signed [15:0] eq_q,
  output logic [15:0] eq_scale,
  output logic [3:0] eq_order,
  output logic eq_erase,
  output logic [15:0] eq_symbol,
  output logic [15:0] saturations [3]
);
  // records between the passes
  logic second_valid;
  logic second_first;
  logic [15:0] second_symbol;
  logic [5:0] second_position;
  logic [3:0] second_order_a;
  logic [3:0] second_order_b;
  logic [1:0] second_state_a;
  logic [1:0] second_state_b;
  logic second_blanked_a;
  logic second_blanked_b;
  logic second_erased_a;
  logic second_erased_b;
  logic second_filler;
  logic signed [16:0] second_gain_a_i;
  logic signed [16:0] second_gain_a_q;
  logic signed [16:0] second_gain_b_i;
  logic signed [16:0] second_gain_b_q;
  logic signed [15:0] second_s_a_i;
  logic signed [15:0] second_s_a_q;
  logic signed [15:0] second_s_b_i;
  logic signed [15:0] second_s_b_q;
  logic signed [9:0] second_x_a_i;
  logic signed [9:0] second_x_a_q;
  logic signed [9:0] second_x_b_i;
  logic signed [9:0] second_x_b_q;
  logic [15:0] second_llr_a;
  logic [15:0] second_llr_b;
  logic third_valid;
  logic third_first;
  logic [15:0] third_symbol;
  logic [5:0] third_position;
  logic [3:0] third_order_a;
  logic [3:0] third_order_b;
  logic [1:0] third_state_a;
  logic [1:0] third_state_b;
  logic third_blanked_a;
  logic third_blanked_b;
  logic third_erased_a;
  logic third_erased_b;
  logic third_filler;
  logic signed [16:0] third_gain_a_i;
  logic signed [16:0] third_gain_a_q;
  logic signed [16:0] third_gain_b_i;
  logic signed [16:0] third_gain_b_q;
  logic signed [15:0] third_s_a_i;
  logic signed [15:0] third_s_a_q;
  logic signed [15:0] third_s_b_i;
  logic signed [15:0] third_s_b_q;
  logic signed [9:0] third_x_a_i;
  logic signed [9:0] third_x_a_q;
  logic signed [9:0] third_x_b_i;
  logic signed [9:0] third_x_b_q;
  logic [15:0] third_llr_a;
  logic [15:0] third_llr_b;

  // one reset stage per pass, chained so that yosys keeps them apart
  logic [2:0] pass_reset;

  always_ff @(posedge clk) pass_reset <= {pass_reset[1:0], rst};

  // pass 1 separates and corrects the common phases
  decision_pass #(.PASS(1), .CO_HALF(CO_HALF)) pass_1 (
    .clk(clk),
    .rst(pass_reset[0]),
    .in_valid(record_valid),
    .in_first(record_first),
    .in_symbol(record_symbol),
    .in_position(record_position),
    .in_order_a(record_order_a),
    .in_order_b(record_order_b),
    .in_state_a(record_state_a),
    .in_state_b(record_state_b),
    .in_blanked_a(record_blanked_a),
    .in_blanked_b(record_blanked_b),
    .in_erased_a(record_erased_a),
    .in_erased_b(record_erased_b),
    .in_filler(record_filler),
    .in_gain_a_i(record_gain_a_i),
    .in_gain_a_q(record_gain_a_q),
    .in_gain_b_i(record_gain_b_i),
    .in_gain_b_q(record_gain_b_q),
    .in_y_a_i(record_y_a_i),
    .in_y_a_q(record_y_a_q),
    .in_y_b_i(record_y_b_i),
    .in_y_b_q(record_y_b_q),
    .in_w_aa_i(record_w_aa_i),
    .in_w_aa_q(record_w_aa_q),
    .in_w_ab_i(record_w_ab_i),
    .in_w_ab_q(record_w_ab_q),
    .in_w_ba_i(record_w_ba_i),
    .in_w_ba_q(record_w_ba_q),
    .in_w_bb_i(record_w_bb_i),
    .in_w_bb_q(record_w_bb_q),
    .in_s_a_i('0),
    .in_s_a_q('0),
    .in_s_b_i('0),
    .in_s_b_q('0),
    .in_x_a_i('0),
    .in_x_a_q('0),
    .in_x_b_i('0),
    .in_x_b_q('0),
    .in_llr_a(record_llr_a),
    .in_llr_b(record_llr_b),
    .out_valid(second_valid),
    .out_first(second_first),
    .out_symbol(second_symbol),
    .out_position(second_position),
    .out_order_a(second_order_a),
    .out_order_b(second_order_b),
    .out_state_a(second_state_a),
    .out_state_b(second_state_b),
    .out_blanked_a(second_blanked_a),
    .out_blanked_b(second_blanked_b),
    .out_erased_a(second_erased_a),
    .out_erased_b(second_erased_b),
    .out_filler(second_filler),
    .out_gain_a_i(second_gain_a_i),
    .out_gain_a_q(second_gain_a_q),
    .out_gain_b_i(second_gain_b_i),
    .out_gain_b_q(second_gain_b_q),
    .out_s_a_i(second_s_a_i),
    .out_s_a_q(second_s_a_q),
    .out_s_b_i(second_s_b_i),
    .out_s_b_q(second_s_b_q),
    .out_x_a_i(second_x_a_i),
    .out_x_a_q(second_x_a_q),
    .out_x_b_i(second_x_b_i),
    .out_x_b_q(second_x_b_q),
    .out_llr_a(second_llr_a),
    .out_llr_b(second_llr_b),
    .out_z_a_i(),
    .out_z_a_q(),
    .out_z_b_i(),
    .out_z_b_q(),
    .eq_valid(),
    .eq_first(),
    .eq_stream(),
    .eq_i(),
    .eq_q(),
    .eq_scale(),
    .eq_order(),
    .eq_erase(),
    .eq_symbol(),
    .saturations(saturations[0])
  );

  // passes 2 and 3 remove the four kernels
  decision_pass #(.PASS(2), .CO_HALF(CO_HALF)) pass_2 (
    .clk(clk),
    .rst(pass_reset[1]),
    .in_valid(second_valid),
    .in_first(second_first),
    .in_symbol(second_symbol),
    .in_position(second_position),
    .in_order_a(second_order_a),
    .in_order_b(second_order_b),
    .in_state_a(second_state_a),
    .in_state_b(second_state_b),
    .in_blanked_a(second_blanked_a),
    .in_blanked_b(second_blanked_b),
    .in_erased_a(second_erased_a),
    .in_erased_b(second_erased_b),
    .in_filler(second_filler),
    .in_gain_a_i(second_gain_a_i),
    .in_gain_a_q(second_gain_a_q),
    .in_gain_b_i(second_gain_b_i),
    .in_gain_b_q(second_gain_b_q),
    .in_y_a_i('0),
    .in_y_a_q('0),
    .in_y_b_i('0),
    .in_y_b_q('0),
    .in_w_aa_i('0),
    .in_w_aa_q('0),
    .in_w_ab_i('0),
    .in_w_ab_q('0),
    .in_w_ba_i('0),
    .in_w_ba_q('0),
    .in_w_bb_i('0),
    .in_w_bb_q('0),
    .in_s_a_i(second_s_a_i),
    .in_s_a_q(second_s_a_q),
    .in_s_b_i(second_s_b_i),
    .in_s_b_q(second_s_b_q),
    .in_x_a_i(second_x_a_i),
    .in_x_a_q(second_x_a_q),
    .in_x_b_i(second_x_b_i),
    .in_x_b_q(second_x_b_q),
    .in_llr_a(second_llr_a),
    .in_llr_b(second_llr_b),
    .out_valid(third_valid),
    .out_first(third_first),
    .out_symbol(third_symbol),
    .out_position(third_position),
    .out_order_a(third_order_a),
    .out_order_b(third_order_b),
    .out_state_a(third_state_a),
    .out_state_b(third_state_b),
    .out_blanked_a(third_blanked_a),
    .out_blanked_b(third_blanked_b),
    .out_erased_a(third_erased_a),
    .out_erased_b(third_erased_b),
    .out_filler(third_filler),
    .out_gain_a_i(third_gain_a_i),
    .out_gain_a_q(third_gain_a_q),
    .out_gain_b_i(third_gain_b_i),
    .out_gain_b_q(third_gain_b_q),
    .out_s_a_i(third_s_a_i),
    .out_s_a_q(third_s_a_q),
    .out_s_b_i(third_s_b_i),
    .out_s_b_q(third_s_b_q),
    .out_x_a_i(third_x_a_i),
    .out_x_a_q(third_x_a_q),
    .out_x_b_i(third_x_b_i),
    .out_x_b_q(third_x_b_q),
    .out_llr_a(third_llr_a),
    .out_llr_b(third_llr_b),
    .out_z_a_i(),
    .out_z_a_q(),
    .out_z_b_i(),
    .out_z_b_q(),
    .eq_valid(),
    .eq_first(),
    .eq_stream(),
    .eq_i(),
    .eq_q(),
    .eq_scale(),
    .eq_order(),
    .eq_erase(),
    .eq_symbol(),
    .saturations(saturations[1])
  );

  decision_pass #(.PASS(3), .CO_HALF(CO_HALF)) pass_3 (
    .clk(clk),
    .rst(pass_reset[2]),
    .in_valid(third_valid),
    .in_first(third_first),
    .in_symbol(third_symbol),
    .in_position(third_position),
    .in_order_a(third_order_a),
    .in_order_b(third_order_b),
    .in_state_a(third_state_a),
    .in_state_b(third_state_b),
    .in_blanked_a(third_blanked_a),
    .in_blanked_b(third_blanked_b),
    .in_erased_a(third_erased_a),
    .in_erased_b(third_erased_b),
    .in_filler(third_filler),
    .in_gain_a_i(third_gain_a_i),
    .in_gain_a_q(third_gain_a_q),
    .in_gain_b_i(third_gain_b_i),
    .in_gain_b_q(third_gain_b_q),
    .in_y_a_i('0),
    .in_y_a_q('0),
    .in_y_b_i('0),
    .in_y_b_q('0),
    .in_w_aa_i('0),
    .in_w_aa_q('0),
    .in_w_ab_i('0),
    .in_w_ab_q('0),
    .in_w_ba_i('0),
    .in_w_ba_q('0),
    .in_w_bb_i('0),
    .in_w_bb_q('0),
    .in_s_a_i(third_s_a_i),
    .in_s_a_q(third_s_a_q),
    .in_s_b_i(third_s_b_i),
    .in_s_b_q(third_s_b_q),
    .in_x_a_i(third_x_a_i),
    .in_x_a_q(third_x_a_q),
    .in_x_b_i(third_x_b_i),
    .in_x_b_q(third_x_b_q),
    .in_llr_a(third_llr_a),
    .in_llr_b(third_llr_b),
    .out_valid(),
    .out_first(),
    .out_symbol(),
    .out_position(),
    .out_order_a(),
    .out_order_b(),
    .out_state_a(),
    .out_state_b(),
    .out_blanked_a(),
    .out_blanked_b(),
    .out_erased_a(),
    .out_erased_b(),
    .out_filler(),
    .out_gain_a_i(),
    .out_gain_a_q(),
    .out_gain_b_i(),
    .out_gain_b_q(),
    .out_s_a_i(),
    .out_s_a_q(),
    .out_s_b_i(),
    .out_s_b_q(),
    .out_x_a_i(),
    .out_x_a_q(),
    .out_x_b_i(),
    .out_x_b_q(),
    .out_llr_a(),
    .out_llr_b(),
    .out_z_a_i(),
    .out_z_a_q(),
    .out_z_b_i(),
    .out_z_b_q(),
    .eq_valid(eq_valid),
    .eq_first(eq_first),
    .eq_stream(eq_stream),
    .eq_i(eq_i),
    .eq_q(eq_q),
    .eq_scale(eq_scale),
    .eq_order(eq_order),
    .eq_erase(eq_erase),
    .eq_symbol(eq_symbol),
    .saturations(saturations[2])
  );

endmodule
