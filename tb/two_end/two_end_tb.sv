`timescale 1ps/1ps

module two_end_tb;

  import channel_pkg::*;

  localparam logic [14:0] IDENTITY = 15'h0000;
  localparam logic [14:0] STATUS = 15'h0010;
  localparam logic [14:0] ORDER_REQUEST = 15'h0011;
  localparam logic [14:0] ORDER_IN_FORCE = 15'h0012;
  localparam logic [14:0] ORDER_SCHEDULE = 15'h0013;
  localparam logic [14:0] TX_FREQ_DIFFERENCE = 15'h0022;
  localparam logic [14:0] TX_FREQ_SHIFT_A = 15'h0023;
  localparam logic [14:0] TX_FREQ_SHIFT_B = 15'h0024;
  localparam logic [14:0] RX_CONTROL_A = 15'h0030;
  localparam logic [14:0] RX_CONTROL_B = 15'h0031;
  localparam logic [14:0] TX_CONTROL = 15'h0032;
  localparam logic [14:0] DAC_CONTROL = 15'h0033;
  localparam logic [14:0] COUNTER = 15'h0100;
  localparam logic [31:0] IDENTITY_VALUE = 32'h58504943;

  // Offsets within the specification (converters 100 ppm, reference 50 ppm), each clock drifting by up
  // to 10 ppm (5 ppm for the references). The mean offsets of an ADC and of the far DAC it samples differ
  // by 12 ppm at most, because a larger difference costs 1024-QAM its margin (see the budgets).
  logic open = 1'b0;

  modem_end #(.END(0), .REF_PPM(30.0), .DAC_PPM(45.0), .ADC_A_PPM(-62.0), .ADC_B_PPM(-48.0),
              .SEED(32'h1a2b_3c4d))
    near (.open(open));
  modem_end #(.END(1), .REF_PPM(-25.0), .DAC_PPM(-55.0), .ADC_A_PPM(57.0), .ADC_B_PPM(38.0),
              .SEED(32'h5e6f_7081))
    far (.open(open));

  // one host transfer at a time on each end, because polling runs beside the scenario
  bit [1:0] spi_busy = 2'b00;

  task automatic spi_read(input int side, input logic [14:0] address, output logic [31:0] value);
    while (spi_busy[side])
      #(100_000);
    spi_busy[side] = 1'b1;
    if (side == 0)
      near.spi.read(address, value);
    else
      far.spi.read(address, value);
    spi_busy[side] = 1'b0;
  endtask

  task automatic spi_write(input int side, input logic [14:0] address, input logic [31:0] value);
    while (spi_busy[side])
      #(100_000);
    spi_busy[side] = 1'b1;
    if (side == 0)
      near.spi.write(address, value);
    else
      far.spi.write(address, value);
    spi_busy[side] = 1'b0;
    $display("WRITE %0d %0d %04h %08h", $time / 1000, side, address, value);
  endtask

  function automatic string side_name(input int side);
    return side == 0 ? "near" : "far";
  endfunction

  function automatic real now_us();
    return $realtime / 1.0e6;
  endfunction

  // last polled registers of each end
  logic [31:0] status [2];
  logic [31:0] in_force [2];
  logic [31:0] schedule [2];
  logic [31:0] difference [2];
  logic [31:0] shift_a [2];
  logic [31:0] shift_b [2];
  int poll_ns = 50_000;
  bit polling = 1'b0;

  task automatic poll(input int side);
    while (polling) begin
      spi_read(side, STATUS, status[side]);
      spi_read(side, ORDER_IN_FORCE, in_force[side]);
      spi_read(side, ORDER_SCHEDULE, schedule[side]);
      spi_read(side, TX_FREQ_DIFFERENCE, difference[side]);
      spi_read(side, TX_FREQ_SHIFT_A, shift_a[side]);
      spi_read(side, TX_FREQ_SHIFT_B, shift_b[side]);
      $display("POLL %0d %0d %08h %08h %08h %0d %0d %0d", $time / 1000, side, status[side], in_force[side],
               schedule[side], $signed(difference[side]), $signed(shift_a[side]), $signed(shift_b[side]));
      #(poll_ns * 1000);
    end
  endtask

  task automatic start_end(input int side, input logic [31:0] request);
    logic [31:0] value;
    int tries;
    if (side == 0)
      near.host_reset_n = 1'b0;
    else
      far.host_reset_n = 1'b0;
    #(2_000_000);
    if (side == 0)
      near.host_reset_n = 1'b1;
    else
      far.host_reset_n = 1'b1;
    tries = 0;
    value = 32'h0;
    while (value !== IDENTITY_VALUE && tries < 40) begin
      spi_read(side, IDENTITY, value);
      tries++;
    end
    $display("EVENT %0d %s_identity %08h", $time / 1000, side_name(side), value);
    spi_write(side, RX_CONTROL_A, 32'h0);
    spi_write(side, RX_CONTROL_B, 32'h0);
    spi_write(side, ORDER_REQUEST, request);
    spi_write(side, DAC_CONTROL, 32'h1);
    spi_write(side, TX_CONTROL, 32'h1);
    if (side == 0)
      near.traffic = 1'b1;
    else
      far.traffic = 1'b1;
    $display("EVENT %0d %s_configured", $time / 1000, side_name(side));
  endtask

  function automatic bit top_order(input int side, input logic [31:0] value);
    return in_force[side][15:0] == {value[7:0], value[7:0]};
  endfunction

  // waits until both ends send and receive the wanted orders, or the limit
  task automatic wait_orders(input logic [31:0] wanted_near, input logic [31:0] wanted_far, input real limit_us,
                             input string name, output bit reached);
    real start;
    start = now_us();
    reached = 1'b0;
    while (!reached && now_us() - start < limit_us) begin
      #(poll_ns * 1000);
      reached = in_force[0][15:8] == {wanted_near[7:0]} && in_force[1][7:0] == wanted_near[7:0] &&
                in_force[1][15:8] == {wanted_far[7:0]} && in_force[0][7:0] == wanted_far[7:0];
    end
    $display("EVENT %0d %s %0d near %08h far %08h", $time / 1000, name, reached, in_force[0], in_force[1]);
  endtask

  // the near end sends B's data bins again
  function automatic bit near_b_sent();
`ifdef TX_CHAIN
    return !near.dut.tx_blank_b;
`else
    return 1'b0;
`endif
  endfunction

  task automatic read_counters(input int side);
    logic [31:0] value;
    string line;
    line = $sformatf("COUNTERS %0d %0d", $time / 1000, side);
    for (int n = 0; n < 32; n++) begin
      spi_read(side, COUNTER + 15'(n), value);
      line = {line, $sformatf(" %0d", value)};
    end
    $display("%s", line);
  endtask

  task automatic channel_counts();
    for (int direction = 0; direction < 2; direction++) begin
      string line;
      line = $sformatf("CHANNEL %0d", direction);
      for (int which = 0; which < 8; which++)
        line = {line, $sformatf(" %0d", channel_count(direction, which))};
      $display("%s", line);
    end
    $display("DAC 0 %0d %0d %0d %0d", near.dac.words, near.dac.nonzero_words, near.dac.frame_errors, near.dac.unknown);
    $display("DAC 1 %0d %0d %0d %0d", far.dac.words, far.dac.nonzero_words, far.dac.frame_errors, far.dac.unknown);
`ifdef TX_CHAIN
    $display("INTAKE 0 %0d %0d %0d %0d %0d", near.pairs.pairs, near.pairs.framing_errors, near.pairs.discards,
             near.source.bytes, near.source.unknown_lengths);
    $display("INTAKE 1 %0d %0d %0d %0d %0d", far.pairs.pairs, far.pairs.framing_errors, far.pairs.discards,
             far.source.bytes, far.source.unknown_lengths);
`endif
  endtask

  initial begin
    string params, logs;
    int request;
    int startup_us, mer_us, order_us, stop_us, rejoin_us, run_us;
    bit reached;
    real start;

    if (!$value$plusargs("params=%s", params) || !$value$plusargs("logs=%s", logs))
      $fatal(1, "two_end_tb: +params and +logs are required");
    request = 32'haa;
    startup_us = 20_000;
    mer_us = 2_000;
    order_us = 0;
    stop_us = 0;
    rejoin_us = 0;
    run_us = 0;
    void'($value$plusargs("request=%h", request));
    void'($value$plusargs("startup_us=%d", startup_us));
    void'($value$plusargs("mer_us=%d", mer_us));
    void'($value$plusargs("order_us=%d", order_us));
    void'($value$plusargs("stop_us=%d", stop_us));
    void'($value$plusargs("rejoin_us=%d", rejoin_us));
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("poll_ns=%d", poll_ns));

    void'(channel_open(params));
    near.open_logs(logs);
    far.open_logs(logs);
    near.spi.set_timing(20.0, 25000.0, 10000.0, 8);
    far.spi.set_timing(20.0, 25000.0, 10000.0, 8);
    near.sink.output_delay_ps = 3000.0;
    far.sink.output_delay_ps = 3000.0;
    #(1000);
    open = 1'b1;

    // cold start of both ends, far end 37 us later
    fork
      start_end(0, request);
      begin
        #(37_000_000);
        start_end(1, request);
      end
    join
    polling = 1'b1;
    fork
      poll(0);
      poll(1);
    join_none

    // a fixed run, as the quick case makes it, captures the passes throughout
    if (run_us > 0) begin
      near.capture_passes = 1'b1;
      far.capture_passes = 1'b1;
      #(longint'(run_us) * 1_000_000);
      wait_orders(request, request, 0.0, "orders_at_end", reached);
    end else begin
      wait_orders(request, request, real'(startup_us), "link_up", reached);
      if (reached) begin
        $display("EVENT %0d mer_window_start", $time / 1000);
        near.capture_passes = 1'b1;
        far.capture_passes = 1'b1;
        #(longint'(mer_us) * 1_000_000);
        near.capture_passes = 1'b0;
        far.capture_passes = 1'b0;
        $display("EVENT %0d mer_window_end", $time / 1000);

        // order change on the near end's A, and back
        if (order_us > 0) begin
          spi_write(0, ORDER_REQUEST, {request[31:4], 4'd6});
          $display("EVENT %0d order_request_a 6", $time / 1000);
          wait_orders({request[31:4], 4'd6}, request, real'(order_us), "order_changed", reached);
          #(longint'(order_us / 4) * 1_000_000);
          spi_write(0, ORDER_REQUEST, request);
          $display("EVENT %0d order_request_a %0d", $time / 1000, request[3:0]);
          wait_orders(request, request, real'(order_us), "order_restored", reached);
        end

        // ADC B of the far end stops, and its return is timed
        if (stop_us > 0) begin
          #(200_000_000);
          far.capture_passes = 1'b1;
          $display("EVENT %0d adc_b_stop", $time / 1000);
          far.adc_b_enable = 1'b0;
          #(longint'(stop_us) * 1_000_000);
          far.adc_b_enable = 1'b1;
          $display("EVENT %0d adc_b_return", $time / 1000);
          start = now_us();
          reached = 1'b0;
          while (!reached && now_us() - start < real'(rejoin_us)) begin
            #(poll_ns * 1000);
            reached = status[1][8] && far.records.b_carried && near_b_sent();
          end
          $display("EVENT %0d rejoin_seen %0d", $time / 1000, reached);

          // a rejoin must last, so the run goes on for four more pilot cycles
          #(4_000_000_000);
          far.capture_passes = 1'b0;
        end
      end
    end

    polling = 1'b0;
    #(2 * poll_ns * 1000 + 50_000_000);
    read_counters(0);
    read_counters(1);
    channel_counts();
    $display("DONE %0d", $time / 1000);
    $finish;
  end

  initial begin
    longint limit_us;
    limit_us = 200_000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 64'd1_000_000);
    $display("TIMEOUT %0d two-end run did not finish in %0d us", $time / 1000, limit_us);
    channel_counts();
    $finish;
  end

endmodule
