`timescale 1ns / 1ps

`ifndef CO_HALF
`define CO_HALF 1
`endif
`ifndef SPACING
`define SPACING 1437
`endif

module decision_pass_tb;

  localparam int MAX_SYMBOLS = 64;
  localparam int BINS = 432;
  localparam int NONE = 1 << 30;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // estimator records
  logic [106:0] headers [MAX_SYMBOLS];
  logic [231:0] bin_words [MAX_SYMBOLS * BINS];
  int symbols, period, input_file, output_file, fields [16], errors;
  string input_name, output_name;

  always #7.143 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // pass inputs and outputs, index 0 the estimator side
  logic valid [4], first [4];
  logic [106:0] header [4];
  logic signed [15:0] s_a_i [4], s_a_q [4], s_b_i [4], s_b_q [4];
  logic signed [9:0] x_a_i [4], x_a_q [4], x_b_i [4], x_b_q [4];
  logic [15:0] llr_a [4], llr_b [4];
  logic signed [15:0] z_a_i [4], z_a_q [4], z_b_i [4], z_b_q [4];
  logic [15:0] saturations [4];
  logic signed [15:0] y_a_i, y_a_q, y_b_i, y_b_q;
  logic signed [16:0] w [8];
  logic eq_valid, eq_first, eq_stream, eq_erase;
  logic signed [15:0] eq_i, eq_q;
  logic [15:0] eq_scale, eq_symbol;
  logic [3:0] eq_order;

  for (genvar pass = 1; pass <= 3; pass++) begin : passes
    logic eq_valid_pass, eq_first_pass, eq_stream_pass, eq_erase_pass;
    logic signed [15:0] eq_i_pass, eq_q_pass;
    logic [15:0] eq_scale_pass, eq_symbol_pass;
    logic [3:0] eq_order_pass;

    decision_pass #(.PASS(pass), .CO_HALF(`CO_HALF), .SPACING(`SPACING)) dut (
      .clk, .rst, .in_valid(valid[pass-1]), .in_first(first[pass-1]),
      .in_symbol(header[pass-1][106:91]), .in_position(header[pass-1][90:85]), .in_order_a(header[pass-1][84:81]),
      .in_order_b(header[pass-1][80:77]), .in_state_a(header[pass-1][76:75]), .in_state_b(header[pass-1][74:73]),
      .in_blanked_a(header[pass-1][72]), .in_blanked_b(header[pass-1][71]), .in_erased_a(header[pass-1][70]),
      .in_erased_b(header[pass-1][69]), .in_filler(header[pass-1][68]), .in_gain_a_i(header[pass-1][67:51]),
      .in_gain_a_q(header[pass-1][50:34]), .in_gain_b_i(header[pass-1][33:17]), .in_gain_b_q(header[pass-1][16:0]),
      .in_y_a_i(y_a_i), .in_y_a_q(y_a_q), .in_y_b_i(y_b_i), .in_y_b_q(y_b_q), .in_w_aa_i(w[0]), .in_w_aa_q(w[1]),
      .in_w_ab_i(w[2]), .in_w_ab_q(w[3]), .in_w_ba_i(w[4]), .in_w_ba_q(w[5]), .in_w_bb_i(w[6]), .in_w_bb_q(w[7]),
      .in_s_a_i(s_a_i[pass-1]), .in_s_a_q(s_a_q[pass-1]), .in_s_b_i(s_b_i[pass-1]), .in_s_b_q(s_b_q[pass-1]),
      .in_x_a_i(x_a_i[pass-1]), .in_x_a_q(x_a_q[pass-1]), .in_x_b_i(x_b_i[pass-1]), .in_x_b_q(x_b_q[pass-1]),
      .in_llr_a(llr_a[pass-1]), .in_llr_b(llr_b[pass-1]),
      .out_valid(valid[pass]), .out_first(first[pass]), .out_symbol(header[pass][106:91]),
      .out_position(header[pass][90:85]), .out_order_a(header[pass][84:81]), .out_order_b(header[pass][80:77]),
      .out_state_a(header[pass][76:75]), .out_state_b(header[pass][74:73]), .out_blanked_a(header[pass][72]),
      .out_blanked_b(header[pass][71]), .out_erased_a(header[pass][70]), .out_erased_b(header[pass][69]),
      .out_filler(header[pass][68]), .out_gain_a_i(header[pass][67:51]), .out_gain_a_q(header[pass][50:34]),
      .out_gain_b_i(header[pass][33:17]), .out_gain_b_q(header[pass][16:0]), .out_s_a_i(s_a_i[pass]),
      .out_s_a_q(s_a_q[pass]), .out_s_b_i(s_b_i[pass]), .out_s_b_q(s_b_q[pass]), .out_x_a_i(x_a_i[pass]),
      .out_x_a_q(x_a_q[pass]), .out_x_b_i(x_b_i[pass]), .out_x_b_q(x_b_q[pass]), .out_llr_a(llr_a[pass]),
      .out_llr_b(llr_b[pass]), .out_z_a_i(z_a_i[pass]), .out_z_a_q(z_a_q[pass]), .out_z_b_i(z_b_i[pass]),
      .out_z_b_q(z_b_q[pass]), .eq_valid(eq_valid_pass), .eq_first(eq_first_pass), .eq_stream(eq_stream_pass),
      .eq_i(eq_i_pass), .eq_q(eq_q_pass), .eq_scale(eq_scale_pass), .eq_order(eq_order_pass),
      .eq_erase(eq_erase_pass), .eq_symbol(eq_symbol_pass), .saturations(saturations[pass]));

    if (pass == 3) begin : last
      assign {eq_valid, eq_first, eq_stream, eq_i, eq_q, eq_scale, eq_order, eq_erase, eq_symbol} =
             {eq_valid_pass, eq_first_pass, eq_stream_pass, eq_i_pass, eq_q_pass, eq_scale_pass, eq_order_pass,
              eq_erase_pass, eq_symbol_pass};
    end

    // sweep 2 of a symbol must read every RAM address before sweep 1 of the next symbol rewrites it,
    // because the pass keeps one symbol's record only.
    int writes [BINS], reads [BINS], read_cycle [BINS];
    int order_errors = 0, order_checks = 0, closest = NONE;

    initial for (int u = 0; u < BINS; u++) begin
      writes[u] = 0;
      reads[u] = 0;
    end

    always @(posedge clk) begin
      if (dut.bin_valid) begin
        order_checks++;
        if (reads[dut.bin_u] != writes[dut.bin_u]) begin
          if (order_errors < 3) $display("pass %0d rewrites address %0d before it was read", pass, dut.bin_u);
          order_errors++;
        end else if (writes[dut.bin_u] > 0 && cycle - read_cycle[dut.bin_u] < closest) begin
          closest = cycle - read_cycle[dut.bin_u];
        end
        writes[dut.bin_u]++;
      end
      if (dut.read_valid) begin
        order_checks++;
        if (reads[dut.read_address] + 1 != writes[dut.read_address]) begin
          if (order_errors < 3) $display("pass %0d reads address %0d out of turn", pass, dut.read_address);
          order_errors++;
        end
        reads[dut.read_address]++;
        read_cycle[dut.read_address] = cycle;
      end
    end

    // the pass keeps one bank of taps, gains and sweep 2 header, so the solve of a symbol must not
    // deliver them before sweep 2 of the previous symbol and its pipeline have finished.
    int solve_errors = 0, solve_checks = 0, solve_closest = NONE, idle_since = 0;

    always @(posedge clk) begin
      if (dut.correct.busy) idle_since = cycle + 1;
      if (dut.tap_valid || dut.solver_done) begin
        solve_checks++;
        if (dut.correct.busy) begin
          if (solve_errors < 3) $display("pass %0d solve delivers while sweep 2 is busy", pass);
          solve_errors++;
        end else if (idle_since > 0 && cycle - idle_since < solve_closest) begin
          solve_closest = cycle - idle_since;
        end
      end
    end

    // record of the pass
    int u = 0;

    always @(posedge clk) begin
      if (valid[pass]) begin
        if (first[pass]) begin
          u = 0;
          $fdisplay(output_file, "G %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", pass,
                    header[pass][106:91], header[pass][90:85], header[pass][84:81], header[pass][80:77],
                    header[pass][76:75], header[pass][74:73], header[pass][72], header[pass][71], header[pass][70],
                    header[pass][69], header[pass][68], $signed(header[pass][67:51]), $signed(header[pass][50:34]),
                    $signed(header[pass][33:17]), $signed(header[pass][16:0]));
        end
        $fdisplay(output_file, "R %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", pass,
                  header[pass][106:91], u, s_a_i[pass], s_a_q[pass], s_b_i[pass], s_b_q[pass], x_a_i[pass],
                  x_a_q[pass], x_b_i[pass], x_b_q[pass], llr_a[pass], llr_b[pass], z_a_i[pass], z_a_q[pass],
                  z_b_i[pass], z_b_q[pass]);
        u++;
      end
    end
  end

  always @(posedge clk) begin
    if (eq_valid)
      $fdisplay(output_file, "E %0d %0d %0d %0d %0d %0d %0d %0d", eq_symbol, eq_stream, eq_first, eq_i, eq_q,
                eq_scale, eq_order, eq_erase);
  end

  // the estimator's side: a bin every three cycles, a symbol every period
  logic [231:0] word;
  logic source_valid, source_first;
  logic [106:0] source_header;

  assign valid[0] = source_valid;
  assign first[0] = source_first;
  assign header[0] = source_header;

  assign {y_a_i, y_a_q, y_b_i, y_b_q, w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7], llr_a[0], llr_b[0]} = word;
  assign {s_a_i[0], s_a_q[0], s_b_i[0], s_b_q[0], x_a_i[0], x_a_q[0], x_b_i[0], x_b_q[0]} = '0;

  initial begin
    if (!$value$plusargs("input=%s", input_name)) $fatal(1, "no +input");
    if (!$value$plusargs("output=%s", output_name)) $fatal(1, "no +output");
    if (!$value$plusargs("period=%d", period)) period = 1439;
    input_file = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");
    symbols = 0;
    while ($fscanf(input_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2],
                   fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10],
                   fields[11], fields[12], fields[13], fields[14]) == 15) begin
      headers[symbols] = {16'(fields[0]), 6'(fields[1]), 4'(fields[2]), 4'(fields[3]), 2'(fields[4]), 2'(fields[5]),
                          1'(fields[6]), 1'(fields[7]), 1'(fields[8]), 1'(fields[9]), 1'(fields[10]),
                          17'(fields[11]), 17'(fields[12]), 17'(fields[13]), 17'(fields[14])};
      for (int u = 0; u < BINS; u++) begin
        if ($fscanf(input_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2],
                    fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10],
                    fields[11], fields[12], fields[13]) != 14) $fatal(1, "short input");
        bin_words[symbols * BINS + u] = {16'(fields[0]), 16'(fields[1]), 16'(fields[2]), 16'(fields[3]), 17'(fields[4]),
                                    17'(fields[5]), 17'(fields[6]), 17'(fields[7]), 17'(fields[8]), 17'(fields[9]),
                                    17'(fields[10]), 17'(fields[11]), 16'(fields[12]), 16'(fields[13])};
      end
      symbols++;
    end

    source_valid = 1'b0;
    source_first = 1'b0;
    source_header = '0;
    word = '0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    for (int symbol = 0; symbol < symbols; symbol++) begin
      for (int u = 0; u < BINS; u++) begin
        source_valid <= 1'b1;
        source_first <= u == 0;
        source_header <= headers[symbol];
        word <= bin_words[symbol * BINS + u];
        @(posedge clk);
        source_valid <= 1'b0;
        source_first <= 1'b0;
        repeat (2) @(posedge clk);
      end
      repeat (period - 3 * BINS) @(posedge clk);
    end
    repeat (4 * period) @(posedge clk);

    for (int pass = 1; pass <= 3; pass++) $fdisplay(output_file, "S %0d %0d", pass, saturations[pass]);
    errors = passes[1].order_errors + passes[2].order_errors + passes[3].order_errors;
    if (errors != 0)
      $display("FAIL ram_order %0d accesses out of turn", errors);
    else if (passes[1].closest == NONE || passes[2].closest == NONE || passes[3].closest == NONE)
      $display("FAIL ram_order no address rewritten in every pass");
    else
      $display("PASS ram_order %0d accesses in order, closest overwrite %0d %0d %0d cycles after its read",
               passes[1].order_checks + passes[2].order_checks + passes[3].order_checks, passes[1].closest,
               passes[2].closest, passes[3].closest);

    errors = passes[1].solve_errors + passes[2].solve_errors + passes[3].solve_errors;
    if (errors != 0)
      $display("FAIL solve_order %0d deliveries while sweep 2 was busy", errors);
    else if (passes[1].solve_closest == NONE || passes[2].solve_closest == NONE || passes[3].solve_closest == NONE)
      $display("FAIL solve_order no solve after a sweep 2 in every pass");
    else
      $display("PASS solve_order %0d deliveries after sweep 2, closest %0d %0d %0d cycles after it ended",
               passes[1].solve_checks + passes[2].solve_checks + passes[3].solve_checks,
               passes[1].solve_closest, passes[2].solve_closest, passes[3].solve_closest);
    $fclose(output_file);
    $finish;
  end

endmodule
