`timescale 1ns / 1ps

module tx_blanking_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic dac_running = 1'b1;
  logic symbol_start = 1'b0;

  // service scheduler
  logic [3:0] order_request_a = 4'd2, order_request_b = 4'd2;
  logic [1:0] frame_valid = '0, frame_good = '0;
  logic [1:0] far_blank = '0;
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
      .far_freq('0),
      .far_blank(far_blank),
      .far_cap('0),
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
  logic [1:0] byte_read;
  logic [1:0][7:0] byte_data;
  logic [5:0] position;
  logic map_busy, map_valid, map_first, symbol_filler;
  logic signed [17:0] map_i [2];
  logic signed [17:0] map_q [2];
  logic [15:0] symbol_count;

  // earlier versions of the units have no pair_blank port, and .* leaves this net alone for them
  logic [1:0] pair_blank;

  tx_intake intake (.*);

  tx_symbol mapper (.*);

  always #5.376 clk = ~clk;

  // companion device
  // pairs are sized by the blanking and orders in force, and no pair starts while ORDER_SCHEDULE announces a
  // change of either. A byte goes out only where cb_ready was seen high three cycles before.
  logic [3:0] ready_seen = '0;
  logic in_pair = 1'b0, in_b = 1'b0;
  int left_a = 0, left_b = 0, size_a = 0, size_b = 0, pair = -1;
  int cb_pair = 0, cb_block = 0, cb_size_a = 0, cb_size_b = 0;
  int byte_pair = 0, byte_block = 0, byte_size_a = 0, byte_size_b = 0;

  always @(posedge clk) begin
    byte_pair <= cb_pair;
    byte_block <= cb_block;
    byte_size_a <= cb_size_a;
    byte_size_b <= cb_size_b;
  end

  task automatic offer();
    logic first;
    first = 1'b0;
    cb_valid <= 1'b0;
    cb_first <= 1'b0;
    if (rst || !ready_seen[3]) return;
    if (!in_pair) begin
      if (blank_next != {blank_b, blank_a} || order_schedule[16] || blank_a && blank_b) return;
      size_a = blank_a ? 0 : 50 * int'(order_a);
      size_b = blank_b ? 0 : 50 * int'(order_b);
      left_a = size_a;
      left_b = size_b;
      pair++;
      in_pair = 1'b1;
      in_b = left_a == 0;
      first = 1'b1;
    end
    cb_valid <= 1'b1;
    cb_first <= first;
    cb_data <= 8'($urandom);
    cb_pair <= pair;
    cb_block <= int'(in_b);
    cb_size_a <= size_a;
    cb_size_b <= size_b;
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
  endtask

  // outputs after reset
  int unknown = 0, busy_starts = 0;
  always @(posedge clk) begin
    if (!rst) begin
      if (^{cb_ready, coded_stall, framing_error, order_discard, map_busy, map_valid, pair_ready, pair_stale,
            pair_take, pair_drop} === 1'bx)
        unknown++;
      if (map_valid && ^{map_i[0], map_q[0], map_i[1], map_q[1], map_first, symbol_filler, position} === 1'bx)
        unknown++;
      if (symbol_start && map_busy) busy_starts++;
    end
  end

  // stimulus, one line for each cycle in which an input changes
  int stimulus, bytes_file, beats_file, events_file, count, cycles, now = 0, at;
  int reset_value, start_value, blank_value, request_a_value, request_b_value, frame_value;
  logic pending;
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

    count = $fscanf(stimulus, "%d\n", cycles);
    if (count != 1) $fatal(1, "no cycle count in the stimulus");
    pending = 1'b0;
    for (int line = 0; line < cycles; line++) begin
      @(negedge clk);
      now = line;
      ready_seen = {ready_seen[2:0], cb_ready};
      symbol_start <= 1'b0;
      frame_valid <= '0;
      frame_good <= '0;

      if (!pending && !$feof(stimulus)) begin
        count = $fscanf(stimulus, "%d %d %d %d %d %d %d\n", at, reset_value, start_value, blank_value,
                        request_a_value, request_b_value, frame_value);
        if (count != 7) $fatal(1, "bad stimulus line after cycle %0d", now);
        pending = 1'b1;
      end
      if (pending && at == now) begin
        rst <= 1'(reset_value);
        symbol_start <= 1'(start_value);
        far_blank <= 2'(blank_value);
        order_request_a <= 4'(request_a_value);
        order_request_b <= 4'(request_b_value);
        frame_valid <= 2'(frame_value);
        frame_good <= 2'(frame_value);
        pending = 1'b0;
        if (reset_value != 0) in_pair = 1'b0;
      end

      offer();
    end
    @(negedge clk);
    $fclose(bytes_file);
    $fclose(beats_file);
    $fclose(events_file);
    $display("tx_blanking_tb: %0d cycles, %0d unknown, %0d busy starts", now + 1, unknown, busy_starts);
    $finish;
  end

  // bytes taken, symbols and events, by cycle
  logic [1:0] next_before = '0;

  always @(posedge clk) begin
    if (!rst && intake.byte_valid)
      $fdisplay(bytes_file, "%0d %0d %0d %0d %0d %0d %0d", now, intake.byte_first, intake.byte_value, byte_pair,
                byte_block, byte_size_a, byte_size_b);
    if (!rst && symbol_start)
      $fdisplay(events_file, "%0d start %0d %0d %0d %0d %0d %0d", now, service_position, blank_a, blank_b,
                order_a, order_b, map_busy);
    if (!rst && blank_next != next_before) $fdisplay(events_file, "%0d next %0d", now, blank_next);
    if (!rst && framing_error) $fdisplay(events_file, "%0d framing 0", now);
    if (!rst && order_discard) $fdisplay(events_file, "%0d discard 0", now);
    if (!rst && map_valid)
      $fdisplay(beats_file, "%0d %0d %0d %0d %0d %0d %0d %0d", now, map_first, position, symbol_filler,
                map_i[0], map_q[0], map_i[1], map_q[1]);
    next_before <= rst ? 2'b00 : blank_next;
  end

endmodule
