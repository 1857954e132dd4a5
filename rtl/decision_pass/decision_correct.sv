module decision_correct #(
  parameter int PASS = 2,
  parameter int CO_HALF = 1,
  parameter int CROSS_HALF = 1,
  localparam int PAIRS = 2 * (2 * CO_HALF + 1) + 2 * (2 * CROSS_HALF + 1),
  localparam int PAIR_WIDTH = $clog2(PAIRS)
) (
  input  logic                   clk,
  input  logic                   rst,

  // pass 1 has no taps and pass 3 does not slice
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   tap_valid,
  input  logic [PAIR_WIDTH-1:0]  tap_index,
  input  logic signed [11:0]     tap_i,
  input  logic signed [11:0]     tap_q,

  input  logic                   start,
  input  logic signed [16:0]     gain_a_i,
  input  logic signed [16:0]     gain_a_q,
  input  logic signed [16:0]     gain_b_i,
  input  logic signed [16:0]     gain_b_q,
  input  logic [5:0]             position,
  input  logic [1:0]             state_a,
  input  logic [1:0]             state_b,
  input  logic [3:0]             order_a,
  input  logic [3:0]             order_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   blanked_a,
  input  logic                   blanked_b,

  output logic                   read_valid,
  output logic [8:0]             read_address,
  input  logic signed [15:0]     read_s_a_i,
  input  logic signed [15:0]     read_s_a_q,
  input  logic signed [15:0]     read_s_b_i,
  input  logic signed [15:0]     read_s_b_q,
  input  logic signed [9:0]      read_x_a_i,
  input  logic signed [9:0]      read_x_a_q,
  input  logic signed [9:0]      read_x_b_i,
  input  logic signed [9:0]      read_x_b_q,
  input  logic [15:0]            read_llr_a,
  input  logic [15:0]            read_llr_b,

  output logic                   busy,

  output logic                   out_valid,
  output logic                   out_first,
  output logic                   out_data,
  output logic signed [15:0]     out_s_a_i,
  output logic signed [15:0]     out_s_a_q,
  output logic signed [15:0]     out_s_b_i,
  output logic signed [15:0]     out_s_b_q,
  output logic signed [9:0]      out_x_a_i,
  output logic signed [9:0]      out_x_a_q,
  output logic signed [9:0]      out_x_b_i,
  output logic signed [9:0]      out_x_b_q,
  output logic [15:0]            out_llr_a,
  output logic [15:0]            out_llr_b,
  output logic signed [15:0]     out_z_a_i,
  output logic signed [15:0]     out_z_a_q,
  output logic signed [15:0]     out_z_b_i,
  output logic signed [15:0]     out_z_b_q,

  output logic [3:0]             saturated
);

  localparam int HALF = PASS == 1 ? 0 : CO_HALF > CROSS_HALF ? CO_HALF : CROSS_HALF;
  localparam int SPAN = 2 * HALF + 1;
  localparam int CO_TAPS = 2 * CO_HALF + 1;
  localparam int CROSS_TAPS = 2 * CROSS_HALF + 1;
  localparam int TERMS = PASS == 1 ? 0 : 2 * (CO_TAPS + CROSS_TAPS - 1);
  localparam int GRID = 433;
  localparam int DC = 216;
  localparam int STEPS = GRID + HALF;

  // term n of a centre: the pairs of stream a then of stream b, centres left out
  function automatic int term_pair(input int n);
    int per_stream;
    int index;
    per_stream = CO_TAPS + CROSS_TAPS - 1;
    index = n < per_stream ? n : n - per_stream;
    if (n < per_stream) return index < CO_HALF ? index : index + 1;
    return per_stream + 1 + (index < CROSS_TAPS + CO_HALF ? index : index + 1);
  endfunction

  function automatic int pair_reference(input int pair);
    if (pair < CO_TAPS) return 0;
    if (pair < CO_TAPS + CROSS_TAPS) return 1;
    if (pair < CO_TAPS + 2 * CROSS_TAPS) return 0;
    return 1;
  endfunction

  function automatic int pair_offset(input int pair);
    if (pair < CO_TAPS) return pair - CO_HALF;
    if (pair < CO_TAPS + CROSS_TAPS) return pair - CO_TAPS - CROSS_HALF;
    if (pair < CO_TAPS + 2 * CROSS_TAPS) return pair - CO_TAPS - CROSS_TAPS - CROSS_HALF;
    return pair - CO_TAPS - 2 * CROSS_TAPS - CO_HALF;
  endfunction

  // grid walk at one bin every three cycles: address, data, window
  logic running, pipeline_busy;
  logic [1:0] phase;
  logic [9:0] step;
  logic issued, issued_real;
  logic [9:0] issued_step;
  logic fetched, fetched_real;
  logic [9:0] fetched_step;
  logic [8:0] role_u;

  assign busy = running || pipeline_busy;

  always_ff @(posedge clk) begin
    read_valid <= 1'b0;
    issued <= 1'b0;
    fetched <= issued;
    fetched_real <= issued_real;
    fetched_step <= issued_step;
    if (start && !running) begin
      running <= 1'b1;
      phase <= 2'd0;
      step <= '0;
    end else if (running) begin
      phase <= phase == 2'd2 ? 2'd0 : phase + 1'b1;
      if (phase == 2'd0) begin
        read_valid <= int'(step) < GRID && int'(step) != DC;
        read_address <= int'(step) < DC ? 9'(step) : 9'(step - 1'b1);
        issued <= 1'b1;
        issued_real <= int'(step) < GRID && int'(step) != DC;
        issued_step <= step;
      end
      if (phase == 2'd2) begin
        step <= step + 1'b1;
        if (int'(step) == STEPS - 1) running <= 1'b0;
      end
    end
    if (rst) begin
      running <= 1'b0;
      read_valid <= 1'b0;
      issued <= 1'b0;
      fetched <= 1'b0;
    end
  end

  // the roles answer three cycles after their address and the RAM two. the roles' address is
  // registered, so it is formed in the second cycle of the step before.
  logic [9:0] next_step;

  assign next_step = step + 1'b1;

  always_ff @(posedge clk) begin
    if (!running) role_u <= '0;
    else if (phase == 2'd1) role_u <= int'(next_step) < DC ? 9'(next_step) : 9'(step);
  end

  // roles of the bin just read
  logic role_data;
  logic signed [9:0] pilot_a_i, pilot_a_q, pilot_b_i, pilot_b_q;

  decision_roles roles (.clk, .u(role_u), .position, .state_a, .state_b, .data(role_data),
                        .pilot_a_i, .pilot_a_q, .pilot_b_i, .pilot_b_q);

  // the centre's own words
  localparam int WORD_WIDTH = 1 + 1 + 1 + 64 + 32 + 40 + 40;
  localparam int FIRST = 178;
  localparam int REAL = 177;
  localparam int DATA = 176;

  logic [WORD_WIDTH-1:0] centre_delay [HALF+1];
  logic centre_ready;

  always_ff @(posedge clk) begin
    centre_ready <= 1'b0;
    if (fetched) begin
      for (int k = HALF; k > 0; k--) centre_delay[k] <= centre_delay[k-1];
      centre_delay[0] <= {int'(fetched_step) == 0, fetched_real, fetched_real && role_data,
                          read_s_b_q, read_s_b_i, read_s_a_q, read_s_a_i, read_llr_b, read_llr_a,
                          pilot_b_q, pilot_b_i, pilot_a_q, pilot_a_i,
                          read_x_b_q, read_x_b_i, read_x_a_q, read_x_a_i};
      centre_ready <= int'(fetched_step) >= HALF;
    end
  end

  // at[n] marks the n-th cycle after a centre became ready
  localparam int PER_STREAM = TERMS > 0 ? TERMS / 2 : 1;
  localparam int LEVELS = PER_STREAM > 1 ? $clog2(PER_STREAM) : 1;
  localparam int SUMMED = LEVELS + 5;
  localparam int CORRECTED = SUMMED + 1;
  localparam int EQUALIZED = CORRECTED + 6;
  localparam int SLICED = EQUALIZED + 8;

  logic [SLICED:0] at;
  logic [SLICED:1] at_chain;

  assign pipeline_busy = at != '0;

  always_ff @(posedge clk) begin
    at_chain <= {at_chain[SLICED-1:1], centre_ready};
    if (rst) at_chain <= '0;
  end

  assign at = {at_chain, centre_ready};

  // pulses of at in one phase of the three
  function automatic logic [SLICED:0] phase_mask(input int remainder);
    logic [SLICED:0] mask;
    for (int n = 0; n <= SLICED; n++) mask[n] = n % 3 == remainder;
    return mask;
  endfunction

  // the centres' words move one place every three cycles, so at at[n] a word is in place (n - 1) / 3
  localparam int PLACES = (SLICED - 1) / 3 + 1;

  logic [WORD_WIDTH-1:0] words [PLACES];
  logic [WORD_WIDTH-1:0] word_equalized, word_sliced;

  always_ff @(posedge clk) begin
    if ((at & phase_mask(0)) != '0) begin
      words[0] <= centre_delay[HALF];
      for (int place = 1; place < PLACES; place++) words[place] <= words[place-1];
    end
  end

  assign word_equalized = words[(EQUALIZED - 1) / 3];
  assign word_sliced = words[(SLICED - 1) / 3];

  // interference sums, a multiplier per term
  localparam int SUM_WIDTH = 28;

  logic signed [SUM_WIDTH-1:0] sum_a_i, sum_a_q, sum_b_i, sum_b_q;

  if (TERMS == 0) begin : no_terms

    assign sum_a_i = '0;
    assign sum_a_q = '0;
    assign sum_b_i = '0;
    assign sum_b_q = '0;

  end else begin : terms

    // taps of each term, with the sum of both parts
    logic tap_load;
    logic [PAIR_WIDTH-1:0] tap_pair;
    logic signed [11:0] tap_part_i, tap_part_q;
    logic signed [12:0] tap_part_sum;
    logic signed [12:0] kappa_sum [TERMS];
    logic signed [11:0] kappa_i [TERMS], kappa_q [TERMS];

    always_ff @(posedge clk) begin
      tap_load <= tap_valid;
      tap_pair <= tap_index;
      tap_part_i <= tap_i;
      tap_part_q <= tap_q;
      tap_part_sum <= 13'(tap_i) + 13'(tap_q);
      for (int n = 0; n < TERMS; n++) begin
        if (tap_load && int'(tap_pair) == term_pair(n)) begin
          kappa_sum[n] <= tap_part_sum;
          kappa_i[n] <= tap_part_i;
          kappa_q[n] <= tap_part_q;
        end
      end
      if (rst) tap_load <= 1'b0;
    end

    // operands x_i, x_q - x_i and x_i + x_q of each reference bin enter a shift register one a cycle, so
    // that the operand of the bin m places from the newest sits 3 m stages in and no term needs a mux.
    // the read word is registered first, because the block RAM's output alone takes half the period.
    localparam int OPERANDS = 3 * SPAN - 2;

    logic [2:0] push;
    logic signed [9:0] newest_i [2], newest_q [2];
    logic signed [10:0] operand_x [2][OPERANDS];

    always_ff @(posedge clk) begin
      newest_i[0] <= fetched_real ? read_x_a_i : '0;
      newest_q[0] <= fetched_real ? read_x_a_q : '0;
      newest_i[1] <= fetched_real ? read_x_b_i : '0;
      newest_q[1] <= fetched_real ? read_x_b_q : '0;
    end

    always_ff @(posedge clk) begin
      push <= {push[1:0], fetched};
      if (push != '0) begin
        for (int v = 0; v < 2; v++) begin
          for (int k = OPERANDS - 1; k > 0; k--) operand_x[v][k] <= operand_x[v][k-1];
          operand_x[v][0] <= push[0] ? 11'(newest_i[v])
                           : push[1] ? 11'(newest_q[v]) - 11'(newest_i[v])
                           : 11'(newest_i[v]) + 11'(newest_q[v]);
        end
      end
      if (start && !running) begin
        for (int v = 0; v < 2; v++) begin
          for (int k = 0; k < OPERANDS; k++) operand_x[v][k] <= '0;
        end
      end
      if (rst) push <= '0;
    end

    // (k_i + k_q) x_i, k_i (x_q - x_i) and k_q (x_i + x_q) in the cycles at[1] to at[3]
    localparam int PADDED = 1 << LEVELS;
    localparam int WIDE = 27;

    logic signed [WIDE-1:0] leaves [2][PADDED];
    logic signed [WIDE-1:0] tree [2][LEVELS][PADDED / 2];

    for (genvar n = 0; n < TERMS; n++) begin : products
      localparam int PAIR = term_pair(n);
      localparam int REFERENCE = pair_reference(PAIR);
      localparam int DEPTH = 3 * (HALF + pair_offset(PAIR));

      logic signed [12:0] operand_kappa;
      logic signed [23:0] product;

      always_ff @(posedge clk) operand_kappa <= push[0] ? kappa_sum[n] : push[1] ? 13'(kappa_i[n]) : 13'(kappa_q[n]);

      dsp_product #(.A_WIDTH(13), .B_WIDTH(11), .P_WIDTH(24)) multiplier (
        .clk, .a(operand_kappa), .b(operand_x[REFERENCE][DEPTH]), .product(product));

      assign leaves[n / PER_STREAM][n % PER_STREAM] = WIDE'(product);
    end

    for (genvar t = 0; t < 2; t++) begin : streams
      for (genvar k = PER_STREAM; k < PADDED; k++) begin : padding
        assign leaves[t][k] = '0;
      end
    end

    // products of a cycle summed by stream over a registered tree
    always_ff @(posedge clk) begin
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < PADDED / 2; k++) tree[t][0][k] <= leaves[t][2*k] + leaves[t][2*k+1];
        for (int level = 1; level < LEVELS; level++) begin
          for (int k = 0; k < PADDED / 4; k++) begin
            if (k < (PADDED >> (level + 1))) tree[t][level][k] <= tree[t][level-1][2*k] + tree[t][level-1][2*k+1];
          end
        end
      end
    end

    // imaginary and real parts
    logic signed [WIDE-1:0] common_a, common_b;

    always_ff @(posedge clk) begin
      if (at[LEVELS+2]) begin
        common_a <= tree[0][LEVELS-1][0];
        common_b <= tree[1][LEVELS-1][0];
      end
      if (at[LEVELS+3]) begin
        sum_a_q <= SUM_WIDTH'(common_a) + SUM_WIDTH'(tree[0][LEVELS-1][0]);
        sum_b_q <= SUM_WIDTH'(common_b) + SUM_WIDTH'(tree[1][LEVELS-1][0]);
      end
      if (at[LEVELS+4]) begin
        sum_a_i <= SUM_WIDTH'(common_a) - SUM_WIDTH'(tree[0][LEVELS-1][0]);
        sum_b_i <= SUM_WIDTH'(common_b) - SUM_WIDTH'(tree[1][LEVELS-1][0]);
      end
    end

  end

  // removal, d = sat16(s - rnd(sum, 9)), on every grid bin including dc. s - rnd(sum, 9) is taken as
  // s + ~(sum >>> 9) + !sum[8], one adder.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [19:0] removed(input logic signed [15:0] s,
                                                 input logic signed [SUM_WIDTH-1:0] sum);
    return 20'(s) + ~20'(sum >>> 9) + 20'(!sum[8]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic over16(input logic [4:0] high);
    return high != '0 && high != '1;
  endfunction

  function automatic logic signed [15:0] clip16(input logic signed [19:0] value);
    return over16(value[19:15]) ? {value[19], {15{!value[19]}}} : value[15:0];
  endfunction

  logic signed [19:0] removed_a_i, removed_a_q, removed_b_i, removed_b_q;
  logic signed [15:0] d_a_i, d_a_q, d_b_i, d_b_q;
  logic [2:0] removal_over;
  logic equalize_valid;

  // the centre's words are taken a cycle early
  logic [WORD_WIDTH-1:0] word_early;
  logic [64:0] summed;

  assign word_early = words[(SUMMED - 2) / 3];

  always_ff @(posedge clk) summed <= {word_early[REAL], word_early[175:112]};

  assign removed_a_i = removed(summed[15:0], sum_a_i);
  assign removed_a_q = removed(summed[31:16], sum_a_q);
  assign removed_b_i = removed(summed[47:32], sum_b_i);
  assign removed_b_q = removed(summed[63:48], sum_b_q);

  always_ff @(posedge clk) begin
    d_a_i <= clip16(removed_a_i);
    d_a_q <= clip16(removed_a_q);
    d_b_i <= clip16(removed_b_i);
    d_b_q <= clip16(removed_b_q);
    removal_over <= at[SUMMED] ? 3'(over16(removed_a_i[19:15])) + 3'(over16(removed_a_q[19:15])) +
                                 3'(over16(removed_b_i[19:15])) + 3'(over16(removed_b_q[19:15])) : 3'd0;
    equalize_valid <= at[SUMMED] && summed[64];
  end

  // equalization z = sat16(rnd(g d, 15)) on the used bins
  logic signed [33:0] product_a_i, product_a_q, product_b_i, product_b_q;

  decision_serial_mult #(.A_WIDTH(17), .B_WIDTH(16)) equalize_a (
    .clk, .rst, .in_valid(equalize_valid), .in_a_i(gain_a_i), .in_a_q(gain_a_q), .in_b_i(d_a_i), .in_b_q(d_a_q),
    .out_valid(), .out_i(product_a_i), .out_q(product_a_q));

  decision_serial_mult #(.A_WIDTH(17), .B_WIDTH(16)) equalize_b (
    .clk, .rst, .in_valid(equalize_valid), .in_a_i(gain_b_i), .in_a_q(gain_b_q), .in_b_i(d_b_i), .in_b_q(d_b_q),
    .out_valid(), .out_i(product_b_i), .out_q(product_b_q));

  function automatic logic signed [19:0] round15(input logic signed [33:0] value);
    return 20'(value >>> 15) + 20'(value[14]);
  endfunction

  logic signed [19:0] equalized_a_i, equalized_a_q, equalized_b_i, equalized_b_q;
  logic signed [15:0] z_a_i, z_a_q, z_b_i, z_b_q;
  logic [2:0] equalize_over;

  assign equalized_a_i = round15(product_a_i);
  assign equalized_a_q = round15(product_a_q);
  assign equalized_b_i = round15(product_b_i);
  assign equalized_b_q = round15(product_b_q);
  logic [63:0] z_places [(SLICED - EQUALIZED - 2) / 3 + 1];

  always_ff @(posedge clk) begin
    z_a_i <= clip16(equalized_a_i);
    z_a_q <= clip16(equalized_a_q);
    z_b_i <= clip16(equalized_b_i);
    z_b_q <= clip16(equalized_b_q);
    equalize_over <= at[EQUALIZED] && word_equalized[REAL] ?
                     3'(over16(equalized_a_i[19:15])) + 3'(over16(equalized_a_q[19:15])) +
                     3'(over16(equalized_b_i[19:15])) + 3'(over16(equalized_b_q[19:15])) : 3'd0;
    if ((at & phase_mask((EQUALIZED + 1) % 3)) != '0) begin
      z_places[0] <= {z_b_q, z_b_i, z_a_q, z_a_i};
      for (int place = 1; place <= (SLICED - EQUALIZED - 2) / 3; place++) z_places[place] <= z_places[place-1];
    end
  end

  // decisions for the next pass, stream a then stream b through one slicer
  logic signed [9:0] value_i, value_q, decision_a_i, decision_a_q;

  if (PASS == 3) begin : no_slicer
    assign value_i = '0;
    assign value_q = '0;
  end else begin : slicer
    logic equalized, slice_valid, equalized_1;
    logic [3:0] slice_order;
    logic signed [15:0] slice_i, slice_q, held_b_i, held_b_q;

    always_ff @(posedge clk) begin
      equalized <= at[EQUALIZED] && word_equalized[REAL];
      equalized_1 <= equalized;
      slice_valid <= equalized || equalized_1;
      slice_order <= equalized ? order_a : order_b;
      slice_i <= equalized ? z_a_i : held_b_i;
      slice_q <= equalized ? z_a_q : held_b_q;
      if (equalized) begin
        held_b_i <= z_b_i;
        held_b_q <= z_b_q;
      end
      if (rst) slice_valid <= 1'b0;
    end

    decision_slicer #(.TAG_WIDTH(1)) slicer (
      .clk, .rst, .in_valid(slice_valid), .in_order(slice_order), .in_i(slice_i), .in_q(slice_q), .in_tag(1'b0),
      .out_valid(), .out_level_i(), .out_level_q(), .out_value_i(value_i), .out_value_q(value_q),
      .out_error_i(), .out_error_q(), .out_tag());
  end

  // record of the next pass once stream b's decision is out
  always_ff @(posedge clk) begin
    if (at[SLICED-1]) begin
      decision_a_i <= value_i;
      decision_a_q <= value_q;
    end

    out_valid <= at[SLICED] && word_sliced[REAL];
    out_first <= word_sliced[FIRST];
    out_data <= word_sliced[DATA];
    {out_s_b_q, out_s_b_i, out_s_a_q, out_s_a_i} <= word_sliced[175:112];
    {out_llr_b, out_llr_a} <= word_sliced[111:80];
    {out_z_b_q, out_z_b_i, out_z_a_q, out_z_a_i} <= z_places[(SLICED - EQUALIZED - 2) / 3];
    if (PASS == 3) begin
      {out_x_b_q, out_x_b_i, out_x_a_q, out_x_a_i} <= word_sliced[39:0];
    end else if (word_sliced[DATA]) begin
      out_x_a_i <= blanked_a ? '0 : decision_a_i;
      out_x_a_q <= blanked_a ? '0 : decision_a_q;
      out_x_b_i <= blanked_b ? '0 : value_i;
      out_x_b_q <= blanked_b ? '0 : value_q;
    end else begin
      {out_x_b_q, out_x_b_i, out_x_a_q, out_x_a_i} <= word_sliced[79:40];
    end
    saturated <= 4'(removal_over) + 4'(equalize_over);
    if (rst) out_valid <= 1'b0;
  end

endmodule
