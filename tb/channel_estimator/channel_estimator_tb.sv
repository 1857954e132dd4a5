`timescale 1ns / 1ps

module channel_estimator_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #7.143 clk = ~clk;

  logic fd_valid_a = 0, fd_first_a = 0, fd_ok_a = 0;
  logic fd_valid_b = 0, fd_first_b = 0, fd_ok_b = 0;
  logic [8:0] fd_bin_a = '0, fd_bin_b = '0;
  logic signed [15:0] fd_i_a = '0, fd_q_a = '0, fd_i_b = '0, fd_q_b = '0;
  logic [15:0] fd_symbol_a = '0, fd_symbol_b = '0;
  logic signed [1:0] fd_slip_a = '0, fd_slip_b = '0;
  logic join_enable = 1'b0;

  logic rec_valid, rec_first;
  logic [15:0] rec_symbol;
  logic [5:0] rec_position;
  logic [3:0] rec_order_a, rec_order_b;
  logic [1:0] rec_state_a, rec_state_b;
  logic rec_blanked_a, rec_blanked_b, rec_erased_a, rec_erased_b, rec_filler;
  logic signed [16:0] rec_gain_a_i, rec_gain_a_q, rec_gain_b_i, rec_gain_b_q;
  logic signed [15:0] rec_y_a_i, rec_y_a_q, rec_y_b_i, rec_y_b_q;
  logic signed [16:0] rec_w_aa_i, rec_w_aa_q, rec_w_ab_i, rec_w_ab_q;
  logic signed [16:0] rec_w_ba_i, rec_w_ba_q, rec_w_bb_i, rec_w_bb_q;
  logic [15:0] rec_llr_a, rec_llr_b;
  logic [15:0] pair_symbol_a, pair_symbol_b;
  logic locked_a, locked_b, mode_2x2, single_event;
  logic [1:0] frame_valid, frame_good, far_blank;
  logic [1:0][3:0] far_order, far_next;
  logic [1:0][2:0] far_count;
  logic [1:0][13:0] far_freq;
  logic [1:0][3:0] far_cap;
  logic freq_valid;
  logic signed [13:0] freq_field;
  logic signed [23:0] tx_freq_difference;
  logic late_a, late_b, overrun_a, overrun_b, broken_a, broken_b, skipped, crowded;
  logic [15:0] saturations;

  channel_estimator dut (
    .clk(clk), .rst(rst),
    .fd_valid_a(fd_valid_a), .fd_first_a(fd_first_a), .fd_bin_a(fd_bin_a), .fd_i_a(fd_i_a), .fd_q_a(fd_q_a),
    .fd_symbol_a(fd_symbol_a), .fd_ok_a(fd_ok_a), .fd_slip_a(fd_slip_a),
    .fd_valid_b(fd_valid_b), .fd_first_b(fd_first_b), .fd_bin_b(fd_bin_b), .fd_i_b(fd_i_b), .fd_q_b(fd_q_b),
    .fd_symbol_b(fd_symbol_b), .fd_ok_b(fd_ok_b), .fd_slip_b(fd_slip_b),
    .join_enable(join_enable),
    .rec_valid(rec_valid), .rec_first(rec_first), .rec_symbol(rec_symbol), .rec_position(rec_position),
    .rec_order_a(rec_order_a), .rec_order_b(rec_order_b), .rec_state_a(rec_state_a), .rec_state_b(rec_state_b),
    .rec_blanked_a(rec_blanked_a), .rec_blanked_b(rec_blanked_b), .rec_erased_a(rec_erased_a),
    .rec_erased_b(rec_erased_b), .rec_filler(rec_filler), .rec_gain_a_i(rec_gain_a_i),
    .rec_gain_a_q(rec_gain_a_q), .rec_gain_b_i(rec_gain_b_i), .rec_gain_b_q(rec_gain_b_q),
    .rec_y_a_i(rec_y_a_i), .rec_y_a_q(rec_y_a_q), .rec_y_b_i(rec_y_b_i), .rec_y_b_q(rec_y_b_q),
    .rec_w_aa_i(rec_w_aa_i), .rec_w_aa_q(rec_w_aa_q), .rec_w_ab_i(rec_w_ab_i), .rec_w_ab_q(rec_w_ab_q),
    .rec_w_ba_i(rec_w_ba_i), .rec_w_ba_q(rec_w_ba_q), .rec_w_bb_i(rec_w_bb_i), .rec_w_bb_q(rec_w_bb_q),
    .rec_llr_a(rec_llr_a), .rec_llr_b(rec_llr_b),
    .pair_symbol_a(pair_symbol_a), .pair_symbol_b(pair_symbol_b),
    .locked_a(locked_a), .locked_b(locked_b), .mode_2x2(mode_2x2), .single_event(single_event),
    .frame_valid(frame_valid), .frame_good(frame_good), .far_order(far_order), .far_next(far_next),
    .far_count(far_count), .far_freq(far_freq), .far_blank(far_blank), .far_cap(far_cap),
    .freq_valid(freq_valid), .freq_field(freq_field), .tx_freq_difference(tx_freq_difference),
    .late_a(late_a), .late_b(late_b), .overrun_a(overrun_a), .overrun_b(overrun_b), .broken_a(broken_a),
    .broken_b(broken_b), .skipped(skipped), .crowded(crowded), .saturations(saturations));

  int unknown = 0;
  int header_changes = 0;

  // stimulus, one line a cycle
  int stimulus, outputs, count, lines;
  int va, fa, ua, ia, qa, sa, oa, pa, vb, fb, ub, ib, qb, sb, ob, pb, join_value, reset_value;
  logic started = 1'b0;
  logic finished = 1'b0;
  string path;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s", path);
    if (!$value$plusargs("outputs=%s", path)) $fatal(1, "no +outputs");
    outputs = $fopen(path, "w");
    if (outputs == 0) $fatal(1, "cannot open %s", path);
    repeat (4) @(posedge clk);
    lines = 0;
    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n", va, fa, ua, ia, qa, sa,
                      oa, pa, vb, fb, ub, ib, qb, sb, ob, pb, join_value, reset_value);
      if (count != 18) $fatal(1, "bad stimulus line %0d", lines);
      {fd_valid_a, fd_first_a, fd_bin_a, fd_i_a, fd_q_a, fd_symbol_a, fd_ok_a, fd_slip_a} <=
        {1'(va), 1'(fa), 9'(ua), 16'(ia), 16'(qa), 16'(sa), 1'(oa), 2'(pa)};
      {fd_valid_b, fd_first_b, fd_bin_b, fd_i_b, fd_q_b, fd_symbol_b, fd_ok_b, fd_slip_b} <=
        {1'(vb), 1'(fb), 9'(ub), 16'(ib), 16'(qb), 16'(sb), 1'(ob), 2'(pb)};
      join_enable <= 1'(join_value);
      rst <= 1'(reset_value);
      started <= 1'b1;
      lines++;
      @(posedge clk);
    end
    finished <= 1'b1;
    @(posedge clk);
    $fclose(outputs);
    $display("channel_estimator_tb: %0d cycles, %0d unknown, %0d header changes", lines, unknown, header_changes);
    $finish;
  end

  // cycle n of the log is the edge at which stimulus line n is first seen by the design
  int now = -1;
  always @(posedge clk) if (started) now <= now + 1;

  // control outputs must be known in every cycle out of reset
  always @(posedge clk)
    if (started && !rst && ^{rec_valid, rec_first, locked_a, locked_b, mode_2x2, single_event, frame_valid,
                             freq_valid, late_a, late_b, overrun_a, overrun_b, broken_a, broken_b, skipped, crowded,
                             saturations} === 1'bx) unknown++;

  // header held from rec_first to the next rec_first
  logic [159:0] header, held;
  assign header = {21'd0, rec_symbol, rec_position, rec_order_a, rec_order_b, rec_state_a, rec_state_b, rec_blanked_a,
                   rec_blanked_b, rec_erased_a, rec_erased_b, rec_filler, rec_gain_a_i, rec_gain_a_q, rec_gain_b_i,
                   rec_gain_b_q, pair_symbol_a, pair_symbol_b};
  always @(posedge clk) begin
    if (rec_valid && rec_first) held <= header;
    else if (rec_valid && header !== held) header_changes++;
  end

  logic locked_was_a = 1'b0, locked_was_b = 1'b0, mode_was = 1'b0;
  logic [15:0] saturations_was = '0;
  logic [1:0][29:0] far_was = '0;

  always @(posedge clk) begin
    if (started && !finished) begin
      if (rec_valid && rec_first)
        $fdisplay(outputs, "hdr %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", now,
                  rec_symbol, rec_position, rec_order_a, rec_order_b, rec_state_a, rec_state_b, rec_blanked_a,
                  rec_blanked_b, rec_erased_a, rec_erased_b, rec_filler, rec_gain_a_i, rec_gain_a_q, rec_gain_b_i,
                  rec_gain_b_q, pair_symbol_a, pair_symbol_b, mode_2x2);
      if (rec_valid)
        $fdisplay(outputs, "bin %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", now, rec_first,
                  rec_y_a_i, rec_y_a_q, rec_y_b_i, rec_y_b_q, rec_w_aa_i, rec_w_aa_q, rec_w_ab_i, rec_w_ab_q,
                  rec_w_ba_i, rec_w_ba_q, rec_w_bb_i, rec_w_bb_q, rec_llr_a, rec_llr_b);
      for (int t = 0; t < 2; t++) begin
        if (frame_valid[t]) $fdisplay(outputs, "frame %0d %0d %0d", now, t, frame_good[t]);
        if ({far_order[t], far_next[t], far_count[t], far_freq[t], far_blank[t], far_cap[t]} !== far_was[t])
          $fdisplay(outputs, "far %0d %0d %0d %0d %0d %0d %0d %0d", now, t, far_order[t], far_next[t], far_count[t],
                    far_freq[t], far_blank[t], far_cap[t]);
      end
      if (freq_valid) $fdisplay(outputs, "freq %0d %0d %0d", now, freq_field, tx_freq_difference);
      if (single_event) $fdisplay(outputs, "single %0d", now);
      if ({late_a, late_b, overrun_a, overrun_b, broken_a, broken_b, skipped, crowded} != '0)
        $fdisplay(outputs, "event %0d %0d %0d %0d %0d %0d %0d %0d %0d", now, late_a, late_b, overrun_a, overrun_b,
                  broken_a, broken_b, skipped, crowded);
      if (locked_a !== locked_was_a || locked_b !== locked_was_b)
        $fdisplay(outputs, "locked %0d %0d %0d", now, locked_a, locked_b);
      if (mode_2x2 !== mode_was) $fdisplay(outputs, "mode %0d %0d", now, mode_2x2);
      if (saturations !== saturations_was) $fdisplay(outputs, "sat %0d %0d", now, saturations);
    end
    for (int t = 0; t < 2; t++) far_was[t] <= {far_order[t], far_next[t], far_count[t], far_freq[t], far_blank[t], far_cap[t]};
    locked_was_a <= locked_a;
    locked_was_b <= locked_b;
    mode_was <= mode_2x2;
    saturations_was <= saturations;
  end

endmodule
