module decision_pass #(
  parameter int PASS = 2,
  parameter int CO_HALF = 1,
  parameter int CROSS_HALF = 1,
  parameter int SPACING = 1437
) (
  input  logic                clk,
  input  logic                rst,

  // each pass reads one group of bin words, y and w in pass 1, s and x in passes 2 and 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                in_valid,
  input  logic                in_first,
  input  logic [15:0]         in_symbol,
  input  logic [5:0]          in_position,
  input  logic [3:0]          in_order_a,
  input  logic [3:0]          in_order_b,
  input  logic [1:0]          in_state_a,
  input  logic [1:0]          in_state_b,
  input  logic                in_blanked_a,
  input  logic                in_blanked_b,
  input  logic                in_erased_a,
  input  logic                in_erased_b,
  input  logic                in_filler,
  input  logic signed [16:0]  in_gain_a_i,
  input  logic signed [16:0]  in_gain_a_q,
  input  logic signed [16:0]  in_gain_b_i,
  input  logic signed [16:0]  in_gain_b_q,
  input  logic signed [15:0]  in_y_a_i,
  input  logic signed [15:0]  in_y_a_q,
  input  logic signed [15:0]  in_y_b_i,
  input  logic signed [15:0]  in_y_b_q,
  input  logic signed [16:0]  in_w_aa_i,
  input  logic signed [16:0]  in_w_aa_q,
  input  logic signed [16:0]  in_w_ab_i,
  input  logic signed [16:0]  in_w_ab_q,
  input  logic signed [16:0]  in_w_ba_i,
  input  logic signed [16:0]  in_w_ba_q,
  input  logic signed [16:0]  in_w_bb_i,
  input  logic signed [16:0]  in_w_bb_q,
  input  logic signed [15:0]  in_s_a_i,
  input  logic signed [15:0]  in_s_a_q,
  input  logic signed [15:0]  in_s_b_i,
  input  logic signed [15:0]  in_s_b_q,
  input  logic signed [9:0]   in_x_a_i,
  input  logic signed [9:0]   in_x_a_q,
  input  logic signed [9:0]   in_x_b_i,
  input  logic signed [9:0]   in_x_b_q,
  input  logic [15:0]         in_llr_a,
  input  logic [15:0]         in_llr_b,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                out_valid,
  output logic                out_first,
  output logic [15:0]         out_symbol,
  output logic [5:0]          out_position,
  output logic [3:0]          out_order_a,
  output logic [3:0]          out_order_b,
  output logic [1:0]          out_state_a,
  output logic [1:0]          out_state_b,
  output logic                out_blanked_a,
  output logic                out_blanked_b,
  output logic                out_erased_a,
  output logic                out_erased_b,
  output logic                out_filler,
  output logic signed [16:0]  out_gain_a_i,
  output logic signed [16:0]  out_gain_a_q,
  output logic signed [16:0]  out_gain_b_i,
  output logic signed [16:0]  out_gain_b_q,
  output logic signed [15:0]  out_s_a_i,
  output logic signed [15:0]  out_s_a_q,
  output logic signed [15:0]  out_s_b_i,
  output logic signed [15:0]  out_s_b_q,
  output logic signed [9:0]   out_x_a_i,
  output logic signed [9:0]   out_x_a_q,
  output logic signed [9:0]   out_x_b_i,
  output logic signed [9:0]   out_x_b_q,
  output logic [15:0]         out_llr_a,
  output logic [15:0]         out_llr_b,
  output logic signed [15:0]  out_z_a_i,
  output logic signed [15:0]  out_z_a_q,
  output logic signed [15:0]  out_z_b_i,
  output logic signed [15:0]  out_z_b_q,

  output logic                eq_valid,
  output logic                eq_first,
  output logic                eq_stream,
  output logic signed [15:0]  eq_i,
  output logic signed [15:0]  eq_q,
  output logic [15:0]         eq_scale,
  output logic [3:0]          eq_order,
  output logic                eq_erase,
  output logic [15:0]         eq_symbol,

  output logic [15:0]         saturations
);

  localparam bit FIRST_PASS = PASS == 1;
  localparam int PAIRS = 2 * (2 * CO_HALF + 1) + 2 * (2 * CROSS_HALF + 1);
  localparam int PAIR_WIDTH = $clog2(PAIRS);

  // header of the symbol in sweep 1
  typedef struct packed {
    logic [15:0] symbol;
    logic [5:0] position;
    logic [3:0] order_a, order_b;
    logic [1:0] state_a, state_b;
    logic blanked_a, blanked_b, erased_a, erased_b, filler;
    logic signed [16:0] gain_a_i, gain_a_q, gain_b_i, gain_b_q;
  } header_t;

  header_t arriving, sweep_1, sweep_2;

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      arriving <= {in_symbol, in_position, in_order_a, in_order_b, in_state_a, in_state_b, in_blanked_a,
                   in_blanked_b, in_erased_a, in_erased_b, in_filler, in_gain_a_i, in_gain_a_q, in_gain_b_i,
                   in_gain_b_q};
    end
  end

  // bins of sweep 1, in order of u
  logic bin_valid, bin_first, bin_select;
  logic [8:0] bin_u;
  logic signed [15:0] bin_s_a_i, bin_s_a_q, bin_s_b_i, bin_s_b_q;
  logic signed [9:0] bin_x_a_i, bin_x_a_q, bin_x_b_i, bin_x_b_q;
  logic [15:0] bin_llr_a, bin_llr_b;
  logic [2:0] separation_over;

  if (FIRST_PASS) begin : separation

    // s_t = sat16(rnd(w_tA y_A + w_tB y_B, 11)), four products on four multipliers
    logic signed [33:0] product_i [4], product_q [4];
    logic signed [16:0] weight_i [4], weight_q [4];
    logic signed [15:0] received_i [4], received_q [4];

    assign weight_i = '{in_w_aa_i, in_w_ab_i, in_w_ba_i, in_w_bb_i};
    assign weight_q = '{in_w_aa_q, in_w_ab_q, in_w_ba_q, in_w_bb_q};
    assign received_i = '{in_y_a_i, in_y_b_i, in_y_a_i, in_y_b_i};
    assign received_q = '{in_y_a_q, in_y_b_q, in_y_a_q, in_y_b_q};

    for (genvar index = 0; index < 4; index++) begin : products
      decision_serial_mult #(.A_WIDTH(17), .B_WIDTH(16)) product (
        .clk, .rst, .in_valid, .in_a_i(weight_i[index]), .in_a_q(weight_q[index]), .in_b_i(received_i[index]),
        .in_b_q(received_q[index]), .out_valid(), .out_i(product_i[index]), .out_q(product_q[index]));
    end

    // rnd(total, 11) from bits 34 to 10 of the total
    function automatic logic signed [23:0] separated(input logic signed [24:0] high);
      return 24'(high >>> 1) + 24'(high[0]);
    endfunction

    function automatic logic over16(input logic [8:0] high);
      return high != '0 && high != '1;
    endfunction

    function automatic logic signed [15:0] clip16(input logic signed [23:0] value);
      return over16(value[23:15]) ? {value[23], {15{!value[23]}}} : value[15:0];
    endfunction

    // the word of the bin follows the products and their sum through seven stages, its roles through the last four
    localparam int LATENCY = 7;

    logic [LATENCY-1:0] valid;
    logic [LATENCY-1:0] first;
    logic [8:0] u, u_delay [LATENCY];
    logic [31:0] llr_delay [LATENCY];
    logic data;
    logic signed [9:0] pilot_a_i, pilot_a_q, pilot_b_i, pilot_b_q;
    logic [40:0] role_delay [LATENCY-3];
    logic signed [24:0] total_a_i, total_a_q, total_b_i, total_b_q;
    logic signed [23:0] sum_a_i, sum_a_q, sum_b_i, sum_b_q;

    decision_roles roles (.clk, .u(in_first ? 9'd0 : u), .position(in_first ? in_position : arriving.position),
                          .state_a(in_first ? in_state_a : arriving.state_a),
                          .state_b(in_first ? in_state_b : arriving.state_b), .data,
                          .pilot_a_i, .pilot_a_q, .pilot_b_i, .pilot_b_q);

    always_ff @(posedge clk) begin
      valid <= {valid[LATENCY-2:0], in_valid};
      first <= {first[LATENCY-2:0], in_first};
      if (in_valid) u <= in_first ? 9'd1 : u + 1'b1;
      u_delay[0] <= in_first ? 9'd0 : u;
      llr_delay[0] <= {in_llr_b, in_llr_a};
      role_delay[0] <= {data, pilot_b_q, pilot_b_i, pilot_a_q, pilot_a_i};
      for (int stage = 1; stage < LATENCY; stage++) begin
        u_delay[stage] <= u_delay[stage-1];
        llr_delay[stage] <= llr_delay[stage-1];
      end
      for (int stage = 1; stage < LATENCY - 3; stage++) role_delay[stage] <= role_delay[stage-1];
      if (rst) valid <= '0;
    end

    always_ff @(posedge clk) begin
      total_a_i <= 25'((35'(product_i[0]) + 35'(product_i[1])) >>> 10);
      total_a_q <= 25'((35'(product_q[0]) + 35'(product_q[1])) >>> 10);
      total_b_i <= 25'((35'(product_i[2]) + 35'(product_i[3])) >>> 10);
      total_b_q <= 25'((35'(product_q[2]) + 35'(product_q[3])) >>> 10);
    end

    assign sum_a_i = separated(total_a_i);
    assign sum_a_q = separated(total_a_q);
    assign sum_b_i = separated(total_b_i);
    assign sum_b_q = separated(total_b_q);

    always_ff @(posedge clk) begin
      bin_valid <= valid[LATENCY-1];
      bin_first <= first[LATENCY-1];
      bin_u <= u_delay[LATENCY-1];
      bin_s_a_i <= clip16(sum_a_i);
      bin_s_a_q <= clip16(sum_a_q);
      bin_s_b_i <= clip16(sum_b_i);
      bin_s_b_q <= clip16(sum_b_q);
      {bin_x_b_q, bin_x_b_i, bin_x_a_q, bin_x_a_i} <= role_delay[LATENCY-4][39:0];
      bin_select <= !role_delay[LATENCY-4][40];
      {bin_llr_b, bin_llr_a} <= llr_delay[LATENCY-1];
      separation_over <= valid[LATENCY-1] ? 3'(over16(sum_a_i[23:15])) + 3'(over16(sum_a_q[23:15])) +
                                            3'(over16(sum_b_i[23:15])) + 3'(over16(sum_b_q[23:15])) : 3'd0;
      if (rst) bin_valid <= 1'b0;
    end

  end else begin : direct

    logic [8:0] u;

    always_ff @(posedge clk) begin
      if (in_valid) u <= in_first ? 9'd1 : u + 1'b1;
      bin_valid <= in_valid;
      bin_first <= in_first;
      bin_u <= in_first ? 9'd0 : u;
      {bin_s_b_q, bin_s_b_i, bin_s_a_q, bin_s_a_i} <= {in_s_b_q, in_s_b_i, in_s_a_q, in_s_a_i};
      {bin_x_b_q, bin_x_b_i, bin_x_a_q, bin_x_a_i} <= {in_x_b_q, in_x_b_i, in_x_a_q, in_x_a_i};
      {bin_llr_b, bin_llr_a} <= {in_llr_b, in_llr_a};
      bin_select <= 1'b1;
      if (rst) bin_valid <= 1'b0;
    end

    assign separation_over = '0;

  end

  // record RAM of one symbol, each address read by sweep 2 before sweep 1 of the next symbol rewrites it
  localparam int RAM_WIDTH = FIRST_PASS ? 96 : 136;

  logic [RAM_WIDTH-1:0] ram [432];
  logic [135:0] ram_word;
  logic read_valid;
  logic [8:0] read_address;

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      if (FIRST_PASS)
        ram[bin_u] <= RAM_WIDTH'({bin_llr_b, bin_llr_a, bin_s_b_q, bin_s_b_i, bin_s_a_q, bin_s_a_i});
      else
        ram[bin_u] <= RAM_WIDTH'({bin_x_b_q, bin_x_b_i, bin_x_a_q, bin_x_a_i, bin_llr_b, bin_llr_a, bin_s_b_q,
                                  bin_s_b_i, bin_s_a_q, bin_s_a_i});
    end
    if (read_valid) ram_word <= 136'(ram[read_address]);
  end

`ifndef SYNTHESIS
  // record spacing and ram order
  int since_first;
  logic [431:0] unread;

  always @(posedge clk) begin
    if (rst) begin
      since_first <= 0;
      unread <= '0;
    end else begin
      if (in_valid && in_first) begin
        if (since_first != 0 && since_first < SPACING)
          $error("ERROR decision_pass %0d: bin 0 of symbol %0d arrived %0d cycles after the previous bin 0, %0d at least",
                 PASS, in_symbol, since_first, SPACING);
        since_first <= 1;
      end else if (since_first != 0 && since_first < SPACING) begin
        since_first <= since_first + 1;
      end

      // a write in the cycle of the read counts as too early, because the EBR does not define that collision
      if (bin_valid && unread[bin_u])
        $error("ERROR decision_pass %0d: address %0d of the record RAM rewritten before sweep 2 read it", PASS, bin_u);
      if (read_valid) unread[read_address] <= 1'b0;
      if (bin_valid) unread[bin_u] <= 1'b1;
    end
  end
`endif

  // sweep 1, then the solve
  logic kernels_done, kernels_done_1;
  logic [7:0] kernel_saturations;
  logic [PAIR_WIDTH-1:0] sum_index;
  logic signed [23:0] sum_i, sum_q;

  decision_kernels #(.COMMON_ONLY(FIRST_PASS), .CO_HALF(CO_HALF), .CROSS_HALF(CROSS_HALF)) kernels (
    .clk, .rst, .gain_a_i(arriving.gain_a_i), .gain_a_q(arriving.gain_a_q), .gain_b_i(arriving.gain_b_i),
    .gain_b_q(arriving.gain_b_q),
    .in_valid(bin_valid), .in_first(bin_first), .in_select(bin_select), .in_s_a_i(bin_s_a_i),
    .in_s_a_q(bin_s_a_q), .in_s_b_i(bin_s_b_i), .in_s_b_q(bin_s_b_q), .in_x_a_i(bin_x_a_i), .in_x_a_q(bin_x_a_q),
    .in_x_b_i(bin_x_b_i), .in_x_b_q(bin_x_b_q), .busy(), .done(kernels_done),
    .saturations(kernel_saturations), .sum_index, .sum_i, .sum_q);

  logic tap_valid;
  logic [PAIR_WIDTH-1:0] tap_index;
  logic signed [11:0] tap_i, tap_q;
  logic solver_done;
  logic signed [16:0] centre_a_i, centre_a_q, centre_b_i, centre_b_q;
  logic signed [16:0] gain_a_i, gain_a_q, gain_b_i, gain_b_q;
  logic [2:0] solver_saturated;

  always_ff @(posedge clk) begin
    kernels_done_1 <= kernels_done;
    if (kernels_done) sweep_1 <= arriving;
  end

  decision_solver #(.CO_HALF(CO_HALF), .CROSS_HALF(CROSS_HALF)) solver (
    .clk, .rst, .start(kernels_done_1), .common_only(FIRST_PASS), .pilots_only({sweep_1.blanked_b, sweep_1.blanked_a}),
    .order_a(sweep_1.order_a), .order_b(sweep_1.order_b), .previous_a_i(sweep_1.gain_a_i),
    .previous_a_q(sweep_1.gain_a_q), .previous_b_i(sweep_1.gain_b_i), .previous_b_q(sweep_1.gain_b_q),
    .sum_index, .sum_i, .sum_q, .tap_valid, .tap_index, .tap_i, .tap_q, .busy(), .done(solver_done),
    .centre_a_i, .centre_a_q, .centre_b_i, .centre_b_q, .gain_a_i, .gain_a_q, .gain_b_i, .gain_b_q,
    .saturated(solver_saturated));

  // sweep 2
  logic correct_start;
  logic [3:0] correct_saturated;
  logic record_valid, record_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic record_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] record_s_a_i, record_s_a_q, record_s_b_i, record_s_b_q;
  logic signed [9:0] record_x_a_i, record_x_a_q, record_x_b_i, record_x_b_q;
  logic [15:0] record_llr_a, record_llr_b;
  logic signed [15:0] record_z_a_i, record_z_a_q, record_z_b_i, record_z_b_q;
  logic signed [16:0] equalize_a_i, equalize_a_q, equalize_b_i, equalize_b_q;

  always_ff @(posedge clk) begin
    correct_start <= solver_done;
    if (solver_done) begin
      sweep_2 <= sweep_1;
      sweep_2.gain_a_i <= centre_a_i;
      sweep_2.gain_a_q <= centre_a_q;
      sweep_2.gain_b_i <= centre_b_i;
      sweep_2.gain_b_q <= centre_b_q;
      {equalize_a_i, equalize_a_q, equalize_b_i, equalize_b_q} <= {gain_a_i, gain_a_q, gain_b_i, gain_b_q};
    end
    if (rst) correct_start <= 1'b0;
  end

  decision_correct #(.PASS(PASS), .CO_HALF(CO_HALF), .CROSS_HALF(CROSS_HALF)) correct (
    .clk, .rst, .tap_valid, .tap_index, .tap_i, .tap_q, .start(correct_start), .gain_a_i(equalize_a_i),
    .gain_a_q(equalize_a_q), .gain_b_i(equalize_b_i), .gain_b_q(equalize_b_q), .position(sweep_2.position),
    .state_a(sweep_2.state_a), .state_b(sweep_2.state_b), .order_a(sweep_2.order_a), .order_b(sweep_2.order_b),
    .blanked_a(sweep_2.blanked_a), .blanked_b(sweep_2.blanked_b), .read_valid, .read_address,
    .read_s_a_i(ram_word[15:0]), .read_s_a_q(ram_word[31:16]), .read_s_b_i(ram_word[47:32]),
    .read_s_b_q(ram_word[63:48]), .read_x_a_i(ram_word[105:96]), .read_x_a_q(ram_word[115:106]),
    .read_x_b_i(ram_word[125:116]), .read_x_b_q(ram_word[135:126]), .read_llr_a(ram_word[79:64]), .read_llr_b(ram_word[95:80]), .busy(),
    .out_valid(record_valid), .out_first(record_first), .out_data(record_data), .out_s_a_i(record_s_a_i),
    .out_s_a_q(record_s_a_q), .out_s_b_i(record_s_b_i), .out_s_b_q(record_s_b_q), .out_x_a_i(record_x_a_i),
    .out_x_a_q(record_x_a_q), .out_x_b_i(record_x_b_i), .out_x_b_q(record_x_b_q), .out_llr_a(record_llr_a),
    .out_llr_b(record_llr_b), .out_z_a_i(record_z_a_i), .out_z_a_q(record_z_a_q), .out_z_b_i(record_z_b_i),
    .out_z_b_q(record_z_b_q), .saturated(correct_saturated));

  // record of the next pass
  always_ff @(posedge clk) begin
    out_valid <= record_valid;
    out_first <= record_first;
    {out_s_a_i, out_s_a_q, out_s_b_i, out_s_b_q} <= {record_s_a_i, record_s_a_q, record_s_b_i, record_s_b_q};
    {out_x_a_i, out_x_a_q, out_x_b_i, out_x_b_q} <= {record_x_a_i, record_x_a_q, record_x_b_i, record_x_b_q};
    {out_llr_a, out_llr_b} <= {record_llr_a, record_llr_b};
    {out_z_a_i, out_z_a_q, out_z_b_i, out_z_b_q} <= {record_z_a_i, record_z_a_q, record_z_b_i, record_z_b_q};
    if (record_valid && record_first) begin
      {out_symbol, out_position, out_order_a, out_order_b, out_state_a, out_state_b, out_blanked_a, out_blanked_b,
       out_erased_a, out_erased_b, out_filler, out_gain_a_i, out_gain_a_q, out_gain_b_i, out_gain_b_q} <= sweep_2;
    end
    if (rst) out_valid <= 1'b0;
  end

  // equalized data bins to soft_demapper, stream a's word and then stream b's
  if (PASS == 3) begin : equalized

    // eq_scale = rnd(llr_gain A_o, 10) clamped to u16, A_o = round(q_o 2**16)
    function automatic logic [16:0] spacing(input logic [3:0] order);
      case (order)
        4'd4: return 17'd20724;
        4'd6: return 17'd10112;
        4'd8: return 17'd5026;
        4'd10: return 17'd2510;
        default: return 17'd46341;
      endcase
    endfunction

    logic [35:0] scaled_a, scaled_b;
    logic [25:0] rounded_a, rounded_b, rounded_b_held;
    logic word_a, word_b, pending, pending_now, first_word;
    logic signed [15:0] held_b_i, held_b_q;

    // the first data bin of a symbol starts both streams' symbols on the equalized interface
    assign pending_now = record_valid && record_first ? 1'b1 : pending;

    // the spacing is registered. sweep_2 changes when the solve ends, many cycles before the record's first bin.
    logic [16:0] spacing_a, spacing_b;

    always_ff @(posedge clk) begin
      spacing_a <= spacing(sweep_2.order_a);
      spacing_b <= spacing(sweep_2.order_b);
    end

    dsp_product #(.A_WIDTH(16), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b0), .P_WIDTH(36)) scale_a (
      .clk, .a(record_llr_a), .b(spacing_a), .product(scaled_a));
    dsp_product #(.A_WIDTH(16), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b0), .P_WIDTH(36)) scale_b (
      .clk, .a(record_llr_b), .b(spacing_b), .product(scaled_b));

    assign rounded_a = 26'(scaled_a >> 10) + 26'(scaled_a[9]);
    assign rounded_b = 26'(scaled_b >> 10) + 26'(scaled_b[9]);

    always_ff @(posedge clk) begin
      word_a <= record_valid && record_data && !sweep_2.filler;
      word_b <= word_a;
      first_word <= record_valid && record_data && !sweep_2.filler && pending_now;
      pending <= record_valid && record_data && !sweep_2.filler ? 1'b0 : pending_now;

      eq_valid <= word_a || word_b;
      eq_stream <= word_b;
      eq_first <= word_a ? first_word : word_b && eq_first;
      eq_i <= word_a ? out_z_a_i : held_b_i;
      eq_q <= word_a ? out_z_a_q : held_b_q;
      // the clamp is not counted, because it holds on most bins at high sinr where the llrs clip anyway.
      // an erased stream has no defined n0 and gets a scale of zero.
      if (word_a)
        eq_scale <= sweep_2.erased_a ? 16'd0 : rounded_a[25:16] != '0 ? 16'hffff : 16'(rounded_a);
      else
        eq_scale <= sweep_2.erased_b ? 16'd0 : rounded_b_held[25:16] != '0 ? 16'hffff : 16'(rounded_b_held);
      eq_order <= word_a ? sweep_2.order_a : sweep_2.order_b;
      eq_erase <= word_a ? sweep_2.erased_a : sweep_2.erased_b;
      eq_symbol <= sweep_2.symbol;
      if (word_a) begin
        held_b_i <= out_z_b_i;
        held_b_q <= out_z_b_q;
        rounded_b_held <= rounded_b;
      end
      if (rst) begin
        eq_valid <= 1'b0;
        word_a <= 1'b0;
        word_b <= 1'b0;
      end
    end

  end else begin : no_equalized

    assign eq_valid = 1'b0;
    assign eq_first = 1'b0;
    assign eq_stream = 1'b0;
    assign eq_i = '0;
    assign eq_q = '0;
    assign eq_scale = '0;
    assign eq_order = '0;
    assign eq_erase = 1'b0;
    assign eq_symbol = '0;

  end

  // saturation counter of the pass, held at its largest value
  logic [16:0] next_saturations;

  assign next_saturations = 17'(saturations) + 17'(separation_over) + 17'(solver_saturated) +
                            17'(correct_saturated) + (kernels_done ? 17'(kernel_saturations) : 17'd0);

  always_ff @(posedge clk) begin
    saturations <= next_saturations[16] ? 16'hffff : next_saturations[15:0];
    if (rst) saturations <= '0;
  end

endmodule
