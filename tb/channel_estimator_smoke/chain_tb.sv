`timescale 1ns / 1ps

module chain_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic fd_valid_a = 0, fd_first_a = 0, fd_valid_b = 0, fd_first_b = 0;
  logic [8:0] fd_bin_a = '0, fd_bin_b = '0;
  logic signed [15:0] fd_i_a = '0, fd_q_a = '0, fd_i_b = '0, fd_q_b = '0;
  logic [15:0] fd_symbol_a = '0, fd_symbol_b = '0;

  always #7.143 clk = ~clk;


  // position of each stream
  logic [5:0] position_a, position_b;
  logic locked_a, locked_b;

  channel_estimator_position #(.POL(0)) position_of_a (
    .clk(clk), .rst(rst), .fd_valid(fd_valid_a), .fd_first(fd_first_a), .fd_bin(fd_bin_a), .fd_i(fd_i_a),
    .fd_q(fd_q_a), .fd_ok(1'b1), .position(position_a), .locked(locked_a), .detected(), .detected_position(),
    .detected_margin());

  channel_estimator_position #(.POL(1)) position_of_b (
    .clk(clk), .rst(rst), .fd_valid(fd_valid_b), .fd_first(fd_first_b), .fd_bin(fd_bin_b), .fd_i(fd_i_b),
    .fd_q(fd_q_b), .fd_ok(1'b1), .position(position_b), .locked(locked_b), .detected(), .detected_position(),
    .detected_margin());

  // pairing
  logic rec_valid, rec_has_a, rec_has_b, rec_joined;
  logic [5:0] rec_position;
  logic [15:0] rec_symbol_a, rec_symbol_b;
  logic bin_valid, bin_ready, bin_first, bin_last;
  logic [8:0] bin_u;
  logic signed [15:0] bin_a_i, bin_a_q, bin_b_i, bin_b_q;

  channel_estimator_pairing pairing (
    .clk(clk), .rst(rst),
    .fd_valid_a(fd_valid_a), .fd_first_a(fd_first_a), .fd_bin_a(fd_bin_a), .fd_i_a(fd_i_a), .fd_q_a(fd_q_a),
    .fd_symbol_a(fd_symbol_a), .fd_ok_a(1'b1), .fd_slip_a(2'b00), .position_a(position_a),
    .position_ok_a(locked_a),
    .fd_valid_b(fd_valid_b), .fd_first_b(fd_first_b), .fd_bin_b(fd_bin_b), .fd_i_b(fd_i_b), .fd_q_b(fd_q_b),
    .fd_symbol_b(fd_symbol_b), .fd_ok_b(1'b1), .fd_slip_b(2'b00), .position_b(position_b),
    .position_ok_b(locked_b),
    .join_enable(1'b1),
    .rec_valid(rec_valid), .rec_has_a(rec_has_a), .rec_has_b(rec_has_b), .rec_joined(rec_joined),
    .rec_position(rec_position), .rec_symbol_a(rec_symbol_a), .rec_symbol_b(rec_symbol_b), .rec_slip_a(),
    .rec_slip_b(),
    .bin_valid(bin_valid), .bin_ready(bin_ready), .bin_first(bin_first), .bin_last(bin_last), .bin_u(bin_u),
    .bin_a_i(bin_a_i), .bin_a_q(bin_a_q), .bin_b_i(bin_b_i), .bin_b_q(bin_b_q),
    .mode_2x2(), .single(), .late_a(), .late_b(), .overrun_a(), .overrun_b(), .broken_a(), .broken_b(),
    .skipped(), .crowded());

  // rotation by zero, then the dqpsk steps and the service frames
  logic rot_valid, rot_first;
  logic [8:0] rot_u;
  logic signed [15:0] rot_a_i, rot_a_q, rot_b_i, rot_b_q;

  channel_estimator_rotator rotator (
    .clk(clk), .rst(rst), .timing_a('0), .timing_b('0), .start_a('0), .start_b('0),
    .in_valid(bin_valid), .in_ready(bin_ready), .in_first(bin_first), .in_u(bin_u), .in_a_i(bin_a_i),
    .in_a_q(bin_a_q), .in_b_i(bin_b_i), .in_b_q(bin_b_q),
    .out_valid(rot_valid), .out_first(rot_first), .out_u(rot_u), .out_a_i(rot_a_i), .out_a_q(rot_a_q),
    .out_b_i(rot_b_i), .out_b_q(rot_b_q), .saturated());

  logic step_valid;
  logic [1:0] seen, step_a, step_b, message, filler, state_a, state_b;

  channel_estimator_dqpsk dqpsk (
    .clk(clk), .rst(rst), .in_valid(rot_valid), .in_first(rot_first), .in_last(rot_u == 9'd431),
    .in_u(rot_u), .in_has_a(rec_has_a), .in_has_b(rec_has_b), .in_a_i(rot_a_i), .in_a_q(rot_a_q),
    .in_b_i(rot_b_i), .in_b_q(rot_b_q),
    .step_valid(step_valid), .seen(seen), .step_a(step_a), .step_b(step_b), .message(message), .filler(filler),
    .state_a(state_a), .state_b(state_b));

  logic [1:0] frame_valid, frame_good;
  logic [1:0][2:0] request;
  logic [1:0][3:0] order, next_order;
  logic [1:0][2:0] countdown;
  logic [1:0][13:0] freq;

  channel_estimator_service service (
    .clk(clk), .rst(rst), .step_valid(step_valid), .seen(seen), .message(message), .position(rec_position),
    .position_ok(rec_has_a || rec_has_b),
    .frame_valid(frame_valid), .frame_good(frame_good), .order(order), .next_order(next_order),
    .countdown(countdown), .freq(freq), .request(request));

  // control outputs must be known in every cycle after reset
  int unknown = 0;
  always @(posedge clk)
    if (!rst && ^{rec_valid, bin_valid, rot_valid, step_valid, frame_valid, locked_a, locked_b} === 1'bx) unknown++;

  // stimulus, one line a cycle
  int stimulus, outputs, count, lines;
  int va, fa, ua, ia, qa, sa, vb, fb, ub, ib, qb, sb, reset_value;
  string path;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s", path);
    if (!$value$plusargs("outputs=%s", path)) $fatal(1, "no +outputs");
    outputs = $fopen(path, "w");
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    lines = 0;
    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d\n", va, fa, ua, ia, qa, sa, vb, fb, ub, ib,
                      qb, sb, reset_value);
      if (count != 13) $fatal(1, "bad stimulus line %0d", lines);
      rst <= 1'(reset_value);
      {fd_valid_a, fd_first_a, fd_bin_a, fd_i_a, fd_q_a, fd_symbol_a} <= {1'(va), 1'(fa), 9'(ua), 16'(ia), 16'(qa),
                                                                           16'(sa)};
      {fd_valid_b, fd_first_b, fd_bin_b, fd_i_b, fd_q_b, fd_symbol_b} <= {1'(vb), 1'(fb), 9'(ub), 16'(ib), 16'(qb),
                                                                           16'(sb)};
      lines++;
      @(posedge clk);
    end
    repeat (2000) @(posedge clk);
    $fclose(outputs);
    $display("chain_tb: %0d cycles, %0d unknown", lines, unknown);
    $finish;
  end

  always @(posedge clk) begin
    if (rec_valid)
      $fdisplay(outputs, "rec %0d %0d %0d %0d %0d %0d", rec_has_a, rec_has_b, rec_joined, rec_position, rec_symbol_a,
                rec_symbol_b);
    if (step_valid)
      $fdisplay(outputs, "step %0d %0d %0d %0d %0d", seen, step_a, step_b, state_a, state_b);
    for (int t = 0; t < 2; t++)
      if (frame_valid[t])
        $fdisplay(outputs, "frame %0d %0d %0d %0d %0d %0d %0d", t, frame_good[t], order[t], next_order[t],
                  countdown[t], freq[t], request[t]);
  end

endmodule
