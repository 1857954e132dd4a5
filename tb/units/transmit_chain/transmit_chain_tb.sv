`timescale 1ps/1ps

module transmit_chain_tb;

  localparam int PLAN_SYMBOLS = 4096;
  localparam int MAX_EVENTS = 64;

  // clocks
  logic dp_clk, dac_pin_clk;
  logic dac_pin_enable = 1'b1;

  tb_clock #(.PERIOD_PS(1.0e6 / 70.0)) dp_clock (.enable(1'b1), .clk(dp_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .START_PS(3100.0)) dac_clock (.enable(dac_pin_enable), .clk(dac_pin_clk));

  logic host_reset_n = 1'b0;
  logic dp_rst_n;
  logic rst = 1'b1;
  logic dac_eclk, dac_sclk, dac_rst_n, dac_ddr_rst, dac_down;

  reset_sync #(.STAGES(4)) dp_reset (.clk(dp_clk), .arst_n(host_reset_n), .rst_n(dp_rst_n));

  always_ff @(posedge dp_clk or negedge dp_rst_n)
    if (!dp_rst_n) rst <= 1'b1;
    else rst <= 1'b0;

  converter_clock #(.SETTLE_CYCLES(256)) dac_side (
      .pin_clk(dac_pin_clk),
      .dp_clk(dp_clk),
      .dp_rst_n(dp_rst_n),
      .eclk(dac_eclk),
      .sclk(dac_sclk),
      .domain_rst_n(dac_rst_n),
      .ddr_rst(dac_ddr_rst),
      .locked(),
      .active(),
      .down(dac_down)
  );

  // chain
  logic [7:0] cb_data = '0;
  logic cb_valid = 1'b0, cb_first = 1'b0;
  logic cb_ready;
  logic tx_enable = 1'b0;
  logic [3:0] order_a, order_b;
  logic blank_a, blank_b;
  logic [41:0] frame_a, frame_b;
  logic freq_load = 1'b0;
  logic [13:0] freq_a = '0, freq_b = '0;
  logic [16:0] order_schedule;
  logic output_enable = 1'b1, spectral_invert = 1'b0;
  logic [7:0] dac_lane;
  logic dac_frame, dac_dclk;
  logic [15:0] symbol_count;
  logic filler;
  logic [17:0] shift_a, shift_b;
  logic framing_error, coded_stall, order_discard;
  logic saturation_a, saturation_b, underflow_a, underflow_b, reload_request, symbol_start;

  logic [3:0] lane_bits [8];
  logic [3:0] frame_bits;

  transmit_chain dut (
      .dp_clk(dp_clk),
      .dp_rst(rst),
      .dac_clk(dac_sclk),
      .dac_rst_n(dac_rst_n),
      .cb_data(cb_data),
      .cb_valid(cb_valid),
      .cb_first(cb_first),
      .cb_ready(cb_ready),
      .tx_enable(tx_enable),
      .order_a(order_a),
      .order_b(order_b),
      .blank_a(blank_a),
      .blank_b(blank_b),
      .frame_a(frame_a),
      .frame_b(frame_b),
      .freq_load(freq_load),
      .freq_a(freq_a),
      .freq_b(freq_b),
      .order_schedule(order_schedule),
      .output_enable(output_enable),
      .spectral_invert(spectral_invert),
      .lane_bits(lane_bits),
      .frame_bits(frame_bits),
      .symbol_start(symbol_start),
      .symbol_count(symbol_count),
      .filler(filler),
      .shift_a(shift_a),
      .shift_b(shift_b),
      .framing_error(framing_error),
      .coded_stall(coded_stall),
      .order_discard(order_discard),
      .saturation_a(saturation_a),
      .saturation_b(saturation_b),
      .underflow_a(underflow_a),
      .underflow_b(underflow_b),
      .reload_request(reload_request)
  );

  dac_lanes pins (
      .dac_eclk(dac_eclk),
      .dac_sclk(dac_sclk),
      .dac_ddr_rst(dac_ddr_rst),
      .lane_bits(lane_bits),
      .frame_bits(frame_bits),
      .dac_lane(dac_lane),
      .dac_frame(dac_frame),
      .dac_dclk(dac_dclk)
  );

  // plan of the service inputs, one line a symbol of the counter
  logic [3:0] plan_order [2][PLAN_SYMBOLS];
  logic plan_blank [2][PLAN_SYMBOLS];
  logic [41:0] plan_frame [2][PLAN_SYMBOLS];
  logic plan_load [PLAN_SYMBOLS];
  logic [13:0] plan_freq [2][PLAN_SYMBOLS];
  logic [16:0] plan_schedule [PLAN_SYMBOLS];

  // events, each taken after the symbol start of the given total count and a delay in dp cycles
  string event_name [MAX_EVENTS];
  int event_symbol [MAX_EVENTS];
  int event_delay [MAX_EVENTS];
  longint event_value [MAX_EVENTS];
  int event_count = 0;

  integer log_file;
  longint cycle = 0;
  int unknown = 0;
  int protocol_errors = 0;
  int stall_mismatches = 0;
  logic rst_seen = 1'b1;
  int starts_total = 0;
  longint last_start = 0;
  bit stalled = 1'b0;
  int end_symbol = 40;
  int started = 0;
  bit finishing = 1'b0;

  function automatic int plan_index(int symbol);
    return symbol < PLAN_SYMBOLS ? symbol : PLAN_SYMBOLS - 1;
  endfunction

  task automatic present(int symbol);
    int k;
    k = plan_index(symbol);
    order_a <= plan_order[0][k];
    order_b <= plan_order[1][k];
    blank_a <= plan_blank[0][k];
    blank_b <= plan_blank[1][k];
    frame_a <= plan_frame[0][k];
    frame_b <= plan_frame[1][k];
    freq_load <= plan_load[k];
    freq_a <= plan_load[k] ? plan_freq[0][k] : '0;
    freq_b <= plan_load[k] ? plan_freq[1][k] : '0;
    order_schedule <= plan_schedule[k];
  endtask

  initial begin
    string plan_path, event_path, log_path;
    integer plan_file, events;
    int oa, ob, ba, bb, load, fa, fb, symbol, delay;
    longint value;
    logic [41:0] fra, frb;
    logic [16:0] schedule;
    string name;
    real ppm;

    if (!$value$plusargs("plan=%s", plan_path) || !$value$plusargs("events=%s", event_path) ||
        !$value$plusargs("log=%s", log_path))
      $fatal(1, "transmit_chain_tb: +plan, +events and +log are needed");
    plan_file = $fopen(plan_path, "r");
    events = $fopen(event_path, "r");
    log_file = $fopen(log_path, "w");
    if (plan_file == 0 || events == 0 || log_file == 0)
      $fatal(1, "transmit_chain_tb: cannot open the case files");
    for (int k = 0; k < PLAN_SYMBOLS; k++) begin
      if ($fscanf(plan_file, "%d %d %d %d %h %h %d %d %d %h\n", oa, ob, ba, bb, fra, frb, load, fa, fb,
                  schedule) != 10)
        $fatal(1, "transmit_chain_tb: plan line %0d unreadable", k);
      plan_order[0][k] = oa[3:0];
      plan_order[1][k] = ob[3:0];
      plan_blank[0][k] = ba[0];
      plan_blank[1][k] = bb[0];
      plan_frame[0][k] = fra;
      plan_frame[1][k] = frb;
      plan_load[k] = load[0];
      plan_freq[0][k] = fa[13:0];
      plan_freq[1][k] = fb[13:0];
      plan_schedule[k] = schedule;
    end
    while ($fscanf(events, "%s %d %d %d\n", name, symbol, delay, value) == 4) begin
      if (event_count == MAX_EVENTS) $fatal(1, "transmit_chain_tb: too many events");
      event_name[event_count] = name;
      event_symbol[event_count] = symbol;
      event_delay[event_count] = delay;
      event_value[event_count] = value;
      event_count++;
    end
    $fclose(plan_file);
    $fclose(events);

    if ($value$plusargs("dp_ppm=%f", ppm)) dp_clock.ppm = ppm;
    if ($value$plusargs("dac_ppm=%f", ppm)) dac_clock.ppm = ppm;
    void'($value$plusargs("end_symbol=%d", end_symbol));
    if ($test$plusargs("spectral_invert")) spectral_invert = 1'b1;

    #200000;
    host_reset_n = 1'b1;
  end

  function automatic longint find_value(string name, int fallback);
    for (int e = 0; e < event_count; e++)
      if (event_name[e] == name) return event_value[e];
    return fallback;
  endfunction

  // dp cycle count and symbol starts
  bit tx_enable_allowed = 1'b1;

  always @(posedge dp_clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      started <= 0;
      tx_enable <= 1'b0;
      present(0);
    end else begin
      if (!tx_enable && tx_enable_allowed && cycle >= longint'(find_value("tx_enable", 2000))) tx_enable <= 1'b1;
      if (!tx_enable_allowed) tx_enable <= 1'b0;
      if (symbol_start === 1'b1) begin
        started <= started + 1;
        starts_total <= starts_total + 1;
        present(started + 1);
        $fwrite(log_file, "s %0d %0d %0d %0d %0d %0d %0d %h %h %h %h %h\n", cycle, started, order_a, order_b,
                blank_a, blank_b, freq_load, freq_a, freq_b, frame_a, frame_b, order_schedule);
      end
    end
  end

  // outputs sampled after the decision
  always @(posedge dp_clk) begin
    if (!rst && symbol_start === 1'b1) begin
      fork
        begin
          longint at;
          at = cycle;
          repeat (16) @(posedge dp_clk);
          $fwrite(log_file, "f %0d %0d %0d %0d %0d\n", at, symbol_count, filler, shift_a, shift_b);
        end
      join_none
    end
  end

  // events in the dp domain
  function automatic bit timed(string name);
    return name == "dac_stop" || name == "dp_reset" || name == "dp_ppm" || name == "output_enable" ||
           name == "tx_enable_level";
  endfunction

  for (genvar e = 0; e < MAX_EVENTS; e++) begin : g_event
    initial begin
      #2;
      if (e < event_count) begin
        if (timed(event_name[e])) begin
          wait (starts_total > event_symbol[e]);
          @(posedge dp_clk);
          run_event(e);
        end else if (event_name[e] != "late_b" && event_name[e] != "first_error" && event_name[e] != "tx_enable" &&
                     event_name[e] != "pause" && event_name[e] != "constant_bytes") begin
          $fatal(1, "transmit_chain_tb: unknown event %s", event_name[e]);
        end
      end
    end
  end

  always @(posedge dp_clk) begin
    if (symbol_start === 1'b1) last_start = cycle;
    if (!finishing && cycle - last_start > 30000) begin
      $fwrite(log_file, "stall %0d\n", cycle);
      stalled = 1'b1;
    end
    if (!finishing && (starts_total > end_symbol || stalled)) begin
      finishing = 1'b1;
      fork
        begin
          repeat (3000) @(posedge dp_clk);
          $fwrite(log_file, "end %0d %0d %0d %0d\n", cycle, unknown, protocol_errors, stall_mismatches);
          $fclose(log_file);
          $display("DONE");
          $finish;
        end
      join_none
    end
  end

  task automatic run_event(int e);
    repeat (event_delay[e]) @(posedge dp_clk);
    $fwrite(log_file, "event %0d %s %0d\n", cycle, event_name[e], event_value[e]);
    case (event_name[e])
      "dac_stop": begin
        dac_pin_enable = 1'b0;
        #(event_value[e] * 1000);
        dac_pin_enable = 1'b1;
      end
      "dp_reset": begin
        @(negedge dp_clk);
        host_reset_n = 1'b0;
        repeat (int'(event_value[e])) @(posedge dp_clk);
        @(negedge dp_clk);
        host_reset_n = 1'b1;
      end
      "dp_ppm": dp_clock.ppm = real'(event_value[e]);
      "output_enable": output_enable = event_value[e][0];
      "tx_enable_level": tx_enable_allowed = event_value[e][0];
      default: $fatal(1, "transmit_chain_tb: unknown event %s", event_name[e]);
    endcase
  endtask

  // reset and domain markers
  logic dac_running_seen = 1'b0;
  logic running_fell;
  assign running_fell = dac_running_seen === 1'b1;
  always @(posedge dp_clk) begin
    if (dut.dac_running !== dac_running_seen)
      $fwrite(log_file, "running %0d %0d\n", cycle, dut.dac_running);
    dac_running_seen <= dut.dac_running;
  end

  logic ready_logged = 1'b0;
  logic tx_enable_seen = 1'b0;
  always @(posedge dp_clk) begin
    if (cb_ready !== ready_logged) $fwrite(log_file, "rdy %0d %0d\n", cycle, cb_ready);
    ready_logged <= cb_ready;
    if (tx_enable !== tx_enable_seen) $fwrite(log_file, "txen %0d %0d\n", cycle, tx_enable);
    tx_enable_seen <= tx_enable;
  end

  always @(posedge dp_clk) begin
    if (rst !== rst_seen) $fwrite(log_file, "rst %0d %0d\n", cycle, rst);
    rst_seen <= rst;
  end

  // pulses
  always @(posedge dp_clk) begin
    if (!rst) begin
      if (framing_error === 1'b1) $fwrite(log_file, "pulse %0d framing_error\n", cycle);
      if (order_discard === 1'b1) $fwrite(log_file, "pulse %0d order_discard\n", cycle);
      if (saturation_a === 1'b1) $fwrite(log_file, "pulse %0d saturation_a\n", cycle);
      if (saturation_b === 1'b1) $fwrite(log_file, "pulse %0d saturation_b\n", cycle);
      if (underflow_a === 1'b1) $fwrite(log_file, "pulse %0d underflow_a\n", cycle);
      if (underflow_b === 1'b1) $fwrite(log_file, "pulse %0d underflow_b\n", cycle);
      if (reload_request === 1'b1) $fwrite(log_file, "pulse %0d reload_request\n", cycle);
    end
  end

  // DAC FIFO writes
  always @(posedge dp_clk) begin
    if (dut.dac_write === 1'b1)
      $fwrite(log_file, "w %0d %h %h\n", cycle, dut.dac_sample_a, dut.dac_sample_b);
  end

  // bus checks
  always @(posedge dp_clk) begin
    if (!rst && (^{cb_ready, coded_stall, symbol_start, framing_error, filler, symbol_count, underflow_a,
                   underflow_b, reload_request, saturation_a, saturation_b}) === 1'bx)
      unknown++;
    // cb_ready is a register, so it may follow dac_running by a cycle
    if (cb_ready === 1'b1 && (rst || dut.dac_running !== 1'b1 && !running_fell)) begin
      protocol_errors++;
      if (protocol_errors < 4) $fwrite(log_file, "note %0d cb_ready high in reset or with the dac domain down\n", cycle);
    end
    if (!rst && !rst_seen && coded_stall !== !cb_ready) stall_mismatches++;
  end

  // companion device
  logic ready_seen = 1'b0;
  int pair = 0;
  int pairs_valid = 0;
  int claimed = 0;
  int pair_index = 0;
  int pair_target = 0;
  int pair_size [2];
  int quiet = 0;
  int pause_left = 0;
  bit in_pair = 1'b0;
  bit pair_held = 1'b0;
  bit first_pending = 1'b0;
  int offered_pair = 0;
  int cb_pair = 0;
  int pause_percent;
  int pause_length;
  int late_target;
  int late_hold;
  int error_pair [2];
  int error_byte [2];
  int hold_until;
  int byte_fixed;
  int errors_planted;

  initial begin
    pause_percent = 0;
    pause_length = 1;
    late_target = -1;
    late_hold = 0;
    error_pair = '{-1, -1};
    error_byte = '{0, 0};
    byte_fixed = -1;
    #1;
    errors_planted = 0;
    for (int e = 0; e < event_count; e++) begin
      if (event_name[e] == "pause") begin
        pause_percent = event_symbol[e];
        pause_length = int'(event_value[e]);
      end
      if (event_name[e] == "constant_bytes") byte_fixed = int'(event_value[e]);
      if (event_name[e] == "late_b") begin
        late_target = event_symbol[e];
        late_hold = int'(event_value[e]);
      end
      if (event_name[e] == "first_error" && errors_planted < 2) begin
        error_pair[errors_planted] = event_symbol[e];
        error_byte[errors_planted] = int'(event_value[e]);
        errors_planted++;
      end
    end
  end

  // Orders are announced ahead, so a block takes the order of its symbol. Blanking is not announced, so
  // a block follows the blanking in force when it begins.
  function automatic int block_bytes(int target, int pol);
    return plan_blank[pol][plan_index(started)] ? 0 : 50 * int'(plan_order[pol][plan_index(target)]);
  endfunction

  always @(posedge dp_clk) begin
    bit offer, first;
    ready_seen <= cb_ready === 1'b1;
    offer = 1'b0;
    first = 1'b0;

    if (rst) begin
      in_pair = 1'b0;
      pairs_valid = 0;
      claimed = 0;
      quiet = 0;
      pause_left = 0;
      pair_held = 1'b0;
      first_pending = 1'b0;
    end else begin
      // a filler decision is known 16 cycles after the start, so no pair begins in that time
      if (symbol_start === 1'b1) quiet = 17;
      if (quiet > 0) begin
        quiet--;
        if (quiet == 0 && filler !== 1'b1) claimed++;
      end
      if (order_discard === 1'b1) claimed++;

      if (pause_left > 0) begin
        pause_left--;
      end else if (ready_seen && tx_enable) begin
        if (!in_pair && quiet == 0) begin
          pair_target = started + pairs_valid - claimed;
          pair_size[0] = block_bytes(pair_target, 0);
          pair_size[1] = block_bytes(pair_target, 1);
          pair_index = 0;
          in_pair = 1'b1;
          pair_held = 1'b0;
          first_pending = 1'b1;
          $fwrite(log_file, "p %0d %0d %0d %0d %0d\n", cycle, pair, pair_target, pair_size[0], pair_size[1]);
        end
        if (in_pair) begin
          // the late B block waits until its symbol has started
          if (pair_target == late_target && pair_index == pair_size[0] && !pair_held) begin
            pair_held = 1'b1;
            hold_until = -1;
          end
          if (pair_held && hold_until < 0 && started > late_target) hold_until = int'(cycle) + late_hold;
          if (!pair_held || (hold_until >= 0 && cycle >= hold_until)) begin
            if (pause_percent > 0 && $urandom_range(99) < pause_percent) begin
              pause_left = $urandom_range(pause_length);
            end else begin
              // a pause may fall on the first byte, which keeps cb_first for the byte offered after it
              offer = 1'b1;
              first = first_pending;
              first_pending = 1'b0;
              for (int n = 0; n < 2; n++) begin
                if (pair == error_pair[n] && pair_index == error_byte[n] && error_byte[n] > 0) begin
                  // planted framing error, this byte starts the pair again
                  error_pair[n] = -1;
                  pair_index = 0;
                  first = 1'b1;
                  $fwrite(log_file, "p %0d %0d %0d %0d %0d\n", cycle, pair + 1, pair_target, pair_size[0],
                          pair_size[1]);
                  pair++;
                end
              end
              offered_pair = pair;
              pair_index++;
              if (pair_index == pair_size[0] + pair_size[1]) begin
                in_pair = 1'b0;
                pair++;
                pairs_valid++;
              end
            end
          end
        end
      end
    end

    cb_pair <= offered_pair;
    cb_valid <= offer;
    cb_first <= offer && first;
    cb_data <= !offer ? 8'h00 : byte_fixed >= 0 ? 8'(byte_fixed) : 8'($urandom);
  end

  // every offered byte is taken at the next edge
  always @(posedge dp_clk) begin
    if (cb_valid === 1'b1) begin
      $fwrite(log_file, "b %0d %0d %0d %0d\n", cycle, cb_data, cb_first, cb_pair);
    end
  end

  // DAC pins, sampled a quarter dclk period after each edge, one line a word once the frame lane is found
  real last_edge = 0.0;
  real half_period = 1.0e6 / 448.0;
  logic [3:0] nibbles [8];
  logic [3:0] frames = 4'h0;
  int bits_since_boundary = 0;
  bit aligned = 1'b0;
  logic output_enable_seen = 1'b1;

  always @(dac_dclk) begin
    real now;
    now = $realtime;
    if (now - last_edge > 1000.0 && now - last_edge < 3000.0) half_period = now - last_edge;
    last_edge = now;
    #(half_period / 2.0);
    if ((^{dac_lane, dac_frame}) === 1'bx) unknown++;
    for (int l = 0; l < 8; l++) nibbles[l] = {nibbles[l][2:0], dac_lane[l]};
    frames = {frames[2:0], dac_frame};
    bits_since_boundary++;
    if (frames == 4'b1100) begin
      if (aligned && bits_since_boundary != 4) $fwrite(log_file, "lane_slip %0d\n", cycle);
      aligned = 1'b1;
      bits_since_boundary = 0;
      if (output_enable !== output_enable_seen) $fwrite(log_file, "oe %0d %0d\n", cycle, output_enable);
      output_enable_seen = output_enable;
      $fwrite(log_file, "d %h%h%h%h%h%h%h%h\n", nibbles[0], nibbles[1], nibbles[2], nibbles[3], nibbles[4],
              nibbles[5], nibbles[6], nibbles[7]);
    end else if (aligned && bits_since_boundary > 4) begin
      aligned = 1'b0;
      $fwrite(log_file, "lane_lost %0d\n", cycle);
    end
  end

  always @(negedge dac_rst_n) $fwrite(log_file, "dac_reset %0d\n", cycle);
  always @(posedge dac_rst_n) $fwrite(log_file, "dac_release %0d\n", cycle);

endmodule
