`timescale 1ns / 1ps

module tx_front_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic dac_running = 1'b0;
  logic symbol_start = 1'b0;

  // service scheduler
  logic [3:0] order_request_a = 4'd2, order_request_b = 4'd2;
  logic [1:0] frame_valid = '0, frame_good = '0;
  logic [1:0][13:0] far_freq = '0;
  logic [1:0] far_blank = '0;
  logic [1:0][3:0] far_cap = '0;
  logic [3:0] order_a, order_b;
  logic blank_a, blank_b, freq_load;
  logic [1:0] blank_next;
  logic [41:0] frame_a, frame_b;
  logic [13:0] freq_a, freq_b;
  logic [16:0] order_schedule;
  logic [5:0] service_position;

  tx_service service (
      .clk(clk),
      .rst(rst),
      .symbol_start(symbol_start),
      .order_request_a(order_request_a),
      .order_request_b(order_request_b),
      .erased(2'b00),
      .survivor_cap('0),
      .frame_valid(frame_valid),
      .frame_good(frame_good),
      .far_freq(far_freq),
      .far_blank(far_blank),
      .far_cap(far_cap),
      .freq_valid(1'b0),
      .freq_field('0),
      .order_a(order_a),
      .order_b(order_b),
      .blank_a(blank_a),
      .blank_b(blank_b),
      .blank_next(blank_next),
      .frame_a(frame_a),
      .frame_b(frame_b),
      .freq_load(freq_load),
      .freq_a(freq_a),
      .freq_b(freq_b),
      .order_schedule(order_schedule),
      .position(service_position)
  );

  // units under test
  logic [7:0] cb_data = '0;
  logic cb_valid = 1'b0, cb_first = 1'b0;
  logic cb_ready, coded_stall, framing_error, order_discard;
  logic pair_ready, pair_stale, pair_take, pair_drop;
  logic [1:0] pair_blank, byte_read;
  logic [1:0][7:0] byte_data;
  logic [5:0] position;
  logic map_busy, map_valid, map_first, symbol_filler;
  logic signed [17:0] map_i [2];
  logic signed [17:0] map_q [2];
  logic [15:0] symbol_count;

  tx_intake intake (.*);

  tx_symbol mapper (.*);

  always #5.376 clk = ~clk;

  // companion device: pairs of blocks at the orders the intake would steer now, a byte offered only three
  // cycles after cb_ready was seen high. A stubborn companion offers a block for a blanked polarization too.
  logic [3:0] ready_seen = '0;
  logic in_pair = 1'b0, in_b = 1'b0, glitch_pending = 1'b0, pair_last = 1'b0;
  int left_a = 0, left_b = 0;
  logic hold = 1'b0, stubborn = 1'b0, pair_stubborn = 1'b0;
  logic [1:0] cb_tag = '0, byte_tag = '0;

  always @(posedge clk) byte_tag <= cb_tag;

  task automatic offer();
    logic first;
    first = 1'b0;
    pair_last = 1'b0;
    cb_valid <= 1'b0;
    cb_first <= 1'b0;
    if (rst || hold || !ready_seen[3]) return;
    if (!in_pair || glitch_pending) begin
      if (intake.blank_a && intake.blank_b) return;
      left_a = intake.blank_a && !stubborn ? 0 : 50 * int'(intake.live_order[0]);
      left_b = intake.blank_b && !stubborn ? 0 : 50 * int'(intake.live_order[1]);
      pair_stubborn = stubborn;
      in_pair = 1'b1;
      in_b = left_a == 0;
      first = 1'b1;
      glitch_pending = 1'b0;
    end
    cb_valid <= 1'b1;
    cb_first <= first;
    cb_data <= 8'($urandom);
    cb_tag <= {pair_stubborn, in_b};
    if (!in_b) begin
      left_a--;
      if (left_a == 0) begin
        in_b = 1'b1;
        if (left_b == 0) in_pair = 1'b0;
      end
    end else begin
      left_b--;
      if (left_b == 0) in_pair = 1'b0;
    end
    pair_last = !in_pair;
  endtask

  // checks that need the inside of the intake
  int unknown = 0, overfull = 0, ready_stopped = 0, most = 0, stalls = 0;
  logic running_before = 1'b0;
  always @(posedge clk) begin
    if (!rst) begin
      if (^{cb_ready, coded_stall, framing_error, order_discard, map_busy, map_valid, pair_ready, pair_stale}
          === 1'bx)
        unknown++;
      if (map_valid && ^{map_i[0], map_q[0], map_i[1], map_q[1], map_first} === 1'bx) unknown++;
      for (int p = 0; p < 2; p++) begin
        if (intake.fill[p] > 11'd1024) overfull++;
        if (int'(intake.fill[p]) > most) most = int'(intake.fill[p]);
      end
      // cb_ready is registered, so it follows dac_running a cycle later
      if (cb_ready && !dac_running && !running_before) ready_stopped++;
      running_before <= dac_running;
      if (coded_stall) stalls++;
    end
  end

  // stimulus, one line a cycle
  int stimulus, bytes_file, beats_file, events_file, writes_file, count, lines;
  int reset_value, running_value, allow_value, request_a_value, request_b_value, valid_value, good_value;
  int far_a, far_b, blank_value, cap_a, cap_b, hold_value, glitch_value, stubborn_value;
  string path;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s", path);
    if (!$value$plusargs("bytes=%s", path)) $fatal(1, "no +bytes");
    bytes_file = $fopen(path, "w");
    if (!$value$plusargs("beats=%s", path)) $fatal(1, "no +beats");
    beats_file = $fopen(path, "w");
    if (!$value$plusargs("events=%s", path)) $fatal(1, "no +events");
    events_file = $fopen(path, "w");
    if (!$value$plusargs("writes=%s", path)) $fatal(1, "no +writes");
    writes_file = $fopen(path, "w");
    lines = 0;
    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n", reset_value, running_value,
                      allow_value, request_a_value, request_b_value, valid_value, good_value, far_a, far_b,
                      blank_value, cap_a, cap_b, hold_value, glitch_value, stubborn_value);
      if (count != 15) $fatal(1, "bad stimulus line %0d", lines);

      // inputs change on the falling edge, so no simulator sees a race with the rising edge
      @(negedge clk);
      ready_seen = {ready_seen[2:0], cb_ready};
      rst <= 1'(reset_value);
      dac_running <= 1'(running_value);
      order_request_a <= 4'(request_a_value);
      order_request_b <= 4'(request_b_value);
      frame_valid <= 2'(valid_value);
      frame_good <= 2'(good_value);
      far_freq <= {14'(far_b), 14'(far_a)};
      far_blank <= 2'(blank_value);
      far_cap <= {4'(cap_b), 4'(cap_a)};
      hold = 1'(hold_value);
      stubborn = 1'(stubborn_value);
      if (glitch_value != 0 && in_pair) glitch_pending = 1'b1;
      if (reset_value != 0) begin
        in_pair = 1'b0;
        glitch_pending = 1'b0;
      end
      // allow 2 starts a symbol only in the cycle in which the intake takes the last byte of the companion's
      // pair, which is the cycle after the byte is offered
      symbol_start <= !reset_value && running_value != 0 && !map_busy && !symbol_start
                      && (allow_value == 1 || allow_value == 2 && pair_last);
      offer();
      lines++;
    end
    @(negedge clk);
    $fclose(bytes_file);
    $fclose(beats_file);
    $fclose(events_file);
    $fclose(writes_file);
    $display("tx_front_tb: %0d cycles, %0d unknown, %0d overfull, %0d ready while stopped, %0d most, %0d stalls",
             lines, unknown, overfull, ready_stopped, most, stalls);
    $finish;
  end

  // what the units did, by stimulus line
  always @(posedge clk) begin
    if (!rst && intake.byte_valid)
      $fdisplay(bytes_file, "%0d %0d %0d %0d %0d %0d", lines - 1, intake.byte_first, intake.byte_value, byte_tag[1],
                byte_tag[0], intake.blank_b);
    for (int p = 0; p < 2; p++)
      if (!rst && intake.write[p]) $fdisplay(writes_file, "%0d %0d %0d", lines - 1, p, intake.byte_value);
    if (!rst && symbol_start) $fdisplay(events_file, "%0d start", lines - 1);
    if (!rst && framing_error) $fdisplay(events_file, "%0d framing", lines - 1);
    if (!rst && order_discard) $fdisplay(events_file, "%0d discard", lines - 1);
    if (!rst && map_valid)
      $fdisplay(beats_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", lines - 1, map_first, symbol_count, position,
                symbol_filler, map_i[0], map_q[0], map_i[1], map_q[1], map_busy);
  end

endmodule
