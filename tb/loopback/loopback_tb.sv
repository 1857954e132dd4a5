`timescale 1ps/1ps

module loopback_tb;

  import channel_pkg::*;

  localparam logic [14:0] IDENTITY = 15'h0000;
  localparam logic [14:0] INTERRUPT_ENABLE = 15'h0005;
  localparam logic [14:0] STATUS = 15'h0010;
  localparam logic [14:0] ORDER_REQUEST = 15'h0011;
  localparam logic [14:0] ORDER_IN_FORCE = 15'h0012;
  localparam logic [14:0] ORDER_SCHEDULE = 15'h0013;
  localparam logic [14:0] TX_FREQ_DIFFERENCE = 15'h0022;
  localparam logic [14:0] TX_FREQ_SHIFT_A = 15'h0023;
  localparam logic [14:0] TX_FREQ_SHIFT_B = 15'h0024;
  localparam logic [14:0] TX_CONTROL = 15'h0032;
  localparam logic [14:0] DAC_CONTROL = 15'h0033;
  localparam logic [14:0] COUNTER = 15'h0100;
  localparam logic [31:0] IDENTITY_VALUE = 32'h58504943;

  // clocks, each ADC within 10 ppm of the DAC it hears
  logic ref_clk, dac_clk;
  logic adc_a_enable = 1'b1, adc_b_enable = 1'b1;
  logic open = 1'b0;
  tb_clock #(.PERIOD_PS(40000.0), .PPM(10.0), .DRIFT_PPM_PER_US(0.1), .DRIFT_LIMIT_PPM(2.0))
    reference (.enable(1'b1), .clk(ref_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(20.0), .DRIFT_PPM_PER_US(0.2), .DRIFT_LIMIT_PPM(3.0))
    dac_clock (.enable(1'b1), .clk(dac_clk));

  logic adc_a_clk, adc_a_frame, adc_b_clk, adc_b_frame;
  logic [3:0] adc_a_lane, adc_b_lane;
  channel_adc #(.DIRECTION(0), .POL(0), .PPM(14.0), .DRIFT_PPM_PER_US(0.2), .DRIFT_LIMIT_PPM(3.0))
    adc_a (.enable(adc_a_enable), .open(open), .dclk(adc_a_clk), .lane(adc_a_lane), .frame(adc_a_frame));
  channel_adc #(.DIRECTION(0), .POL(1), .PPM(27.0), .DRIFT_PPM_PER_US(-0.2), .DRIFT_LIMIT_PPM(3.0))
    adc_b (.enable(adc_b_enable), .open(open), .dclk(adc_b_clk), .lane(adc_b_lane), .frame(adc_b_frame));

  logic host_reset_n = 1'b1;
  logic [7:0] dac_lane;
  logic dac_frame, dac_dclk;
  logic spi_sclk, spi_cs_n, spi_mosi, spi_miso, host_irq;
  logic ss_clk, ss_valid, ss_first, ss_ready;
  logic [31:0] ss_data;
  logic cb_clk, cb_valid, cb_first, cb_ready;
  logic [7:0] cb_data;

  xpic_modem_top dut (
    .ref_clk(ref_clk), .host_reset_n(host_reset_n),
    .adc_a_clk(adc_a_clk), .adc_a_frame(adc_a_frame), .adc_a_lane(adc_a_lane),
    .adc_b_clk(adc_b_clk), .adc_b_frame(adc_b_frame), .adc_b_lane(adc_b_lane),
    .dac_clk(dac_clk), .dac_lane(dac_lane), .dac_frame(dac_frame), .dac_dclk(dac_dclk),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .host_irq(host_irq),
    .ss_clk(ss_clk), .ss_data(ss_data), .ss_valid(ss_valid), .ss_first(ss_first), .ss_ready(ss_ready),
    .cb_clk(cb_clk), .cb_data(cb_data), .cb_valid(cb_valid), .cb_first(cb_first), .cb_ready(cb_ready)
  );

  // the DAC lanes go out on direction 0 and both ADCs hear direction 0
  channel_dac #(.DIRECTION(0)) dac (.open(open), .dclk(dac_dclk), .lane(dac_lane), .frame(dac_frame));

  spi_host #(.READ_FLAG(1'b1)) spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  soft_sink sink (.clk(ss_clk), .ss_data(ss_data), .ss_valid(ss_valid), .ss_first(ss_first), .ss_ready(ss_ready));
  companion #(.SEED(32'h1a2b_3c4d)) source (
    .clk(cb_clk), .cb_ready(cb_ready), .cb_data(cb_data), .cb_valid(cb_valid), .cb_first(cb_first));

  // probes
  record_probe records (
    .clk(dut.dp_clk), .rst_n(dut.dp_rst_n), .rec_valid(dut.rec_valid), .rec_first(dut.rec_first),
    .rec_symbol(dut.rec_symbol), .rec_position(dut.rec_position), .rec_order_a(dut.rec_order_a),
    .rec_order_b(dut.rec_order_b), .rec_blanked_a(dut.rec_blanked_a), .rec_blanked_b(dut.rec_blanked_b),
    .rec_erased_a(dut.rec_erased_a), .rec_erased_b(dut.rec_erased_b), .rec_filler(dut.rec_filler),
    .rec_gain_a_i(dut.rec_gain_a_i), .rec_gain_a_q(dut.rec_gain_a_q), .rec_gain_b_i(dut.rec_gain_b_i),
    .rec_gain_b_q(dut.rec_gain_b_q), .mode_2x2(dut.mode_2x2));
  tx_probe symbols (
    .clk(dut.dp_clk), .rst_n(dut.dp_rst_n), .symbol_start(dut.tx_symbol_start), .symbol_count(dut.tx_symbol_count),
    .filler(dut.tx_filler), .order_a(dut.tx_order_a), .order_b(dut.tx_order_b), .blank_a(dut.tx_blank_a),
    .blank_b(dut.tx_blank_b), .shift_a(dut.tx_shift_a), .shift_b(dut.tx_shift_b));
  byte_probe taken (
    .clk(dut.dp_clk), .rst_n(dut.dp_rst_n), .byte_read(dut.transmit.byte_read), .byte_data(dut.transmit.byte_data));

  bit spi_busy = 1'b0;

  task automatic spi_read(input logic [14:0] address, output logic [31:0] value);
    while (spi_busy)
      #(100_000);
    spi_busy = 1'b1;
    spi.read(address, value);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] value);
    while (spi_busy)
      #(100_000);
    spi_busy = 1'b1;
    spi.write(address, value);
    spi_busy = 1'b0;
    $display("WRITE %0d %04h %08h", $time / 1000, address, value);
  endtask

  logic [31:0] status = 32'h0;
  logic [31:0] in_force = 32'h0;
  logic [31:0] schedule = 32'h0;
  bit polling = 1'b0;
  int poll_ns = 5_000;

  // the companion gets each order register as soon as the host has read it
  task automatic poll();
    logic [31:0] difference, shift_a, shift_b;
    while (polling) begin
      spi_read(STATUS, status);
      spi_read(ORDER_IN_FORCE, in_force);
      source.in_force = in_force;
      spi_read(ORDER_SCHEDULE, schedule);
      source.schedule = schedule;
      source.known = 1'b1;
      spi_read(TX_FREQ_DIFFERENCE, difference);
      spi_read(TX_FREQ_SHIFT_A, shift_a);
      spi_read(TX_FREQ_SHIFT_B, shift_b);
      $display("POLL %0d 0 %08h %08h %08h %0d %0d %0d", $time / 1000, status, in_force, schedule,
               $signed(difference), $signed(shift_a), $signed(shift_b));
      #(poll_ns * 1000);
    end
  endtask

  task automatic read_framing();
    logic [31:0] value;
    spi_read(COUNTER + 15'd10, value);
    $display("FRAMING %0d %0d", $time / 1000, value);
  endtask

  task automatic read_counters(input string name);
    logic [31:0] value;
    string line;
    line = $sformatf("COUNTERS %0d %s", $time / 1000, name);
    for (int n = 0; n < 32; n++) begin
      spi_read(COUNTER + 15'(n), value);
      line = {line, $sformatf(" %0d", value)};
    end
    $display("%s", line);
  endtask

  task automatic set_adc(input int pol, input logic running);
    if (pol == 0)
      adc_a_enable = running;
    else
      adc_b_enable = running;
    if (running)
      $display("EVENT %0d adc_start %0d", $time / 1000, pol);
    else
      $display("EVENT %0d adc_stop %0d", $time / 1000, pol);
  endtask

  task automatic after_us(input longint us);
    #(us * 64'd1_000_000);
  endtask

  initial begin
    string params, logs;
    logic [31:0] value, request;
    int tries, follow, stop_pol;
    longint stop_us, restart_us, run_us, mark_a_us, mark_b_us, order_limit_us, after_order_us, start_limit_us;
    logic [15:0] wanted_orders;
    real began;

    if (!$value$plusargs("params=%s", params) || !$value$plusargs("logs=%s", logs))
      $fatal(1, "loopback_tb: +params and +logs are required");
    request = 32'h22;
    follow = 1;
    stop_pol = -1;
    stop_us = 0;
    restart_us = 0;
    run_us = 1000;
    mark_a_us = 0;
    mark_b_us = 0;
    wanted_orders = 16'h0;
    order_limit_us = 0;
    after_order_us = 0;
    start_limit_us = 5000;
    void'($value$plusargs("request=%h", request));
    void'($value$plusargs("follow=%d", follow));
    void'($value$plusargs("stop_pol=%d", stop_pol));
    void'($value$plusargs("stop_us=%d", stop_us));
    void'($value$plusargs("restart_us=%d", restart_us));
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("mark_a_us=%d", mark_a_us));
    void'($value$plusargs("mark_b_us=%d", mark_b_us));
    void'($value$plusargs("wanted_orders=%h", wanted_orders));
    void'($value$plusargs("order_limit_us=%d", order_limit_us));
    void'($value$plusargs("after_order_us=%d", after_order_us));
    void'($value$plusargs("poll_ns=%d", poll_ns));

    void'(channel_open(params));
    sink.open_log({logs, "/soft.txt"});
    source.open_log({logs, "/offered.txt"});
    records.open_log({logs, "/records.txt"});
    symbols.open_log({logs, "/tx.txt"});
    taken.open_log({logs, "/taken.txt"});
    source.follow_blanking = follow != 0;
    spi.set_timing(20.0, 25000.0, 10000.0, 8);
    #(1000);

    host_reset_n = 1'b0;
    #(2_000_000);
    host_reset_n = 1'b1;
    tries = 0;
    value = 32'h0;
    while (value !== IDENTITY_VALUE && tries < 40) begin
      spi_read(IDENTITY, value);
      tries++;
    end
    $display("EVENT %0d identity %08h", $time / 1000, value);
    spi_write(INTERRUPT_ENABLE, 32'h3ff);
    if (request != 32'h22)
      spi_write(ORDER_REQUEST, request);
    spi_write(DAC_CONTROL, 32'h1);
    spi_write(TX_CONTROL, 32'h1);
    $display("EVENT %0d configured", $time / 1000);

    // The DAC lanes pause once while the dac domain starts, which would leave a gap in the channel's
    // history, so the channel opens after the start and before the chain's first samples.
    #(10_000_000);
    open = 1'b1;
    polling = 1'b1;
    fork
      poll();
    join_none
    source.traffic = 1'b1;

    // 2x2 mode as the host sees it
    began = $realtime;
    while (!status[8] && $realtime - began < start_limit_us * 1.0e6)
      #(poll_ns * 1000);
    $display("EVENT %0d mode_2x2 %0d", $time / 1000, status[8]);

    if (stop_pol >= 0 && status[8]) begin
      after_us(stop_us);
      set_adc(stop_pol, 1'b0);
      fork
        if (mark_a_us > 0) begin
          after_us(mark_a_us);
          $display("EVENT %0d mark_a", $time / 1000);
          read_framing();
        end
        if (mark_b_us > 0) begin
          after_us(mark_b_us);
          $display("EVENT %0d mark_b", $time / 1000);
          read_framing();
        end
        if (restart_us > 0) begin
          after_us(restart_us);
          set_adc(stop_pol, 1'b1);
        end
      join_none
    end
    if (status[8])
      after_us(run_us);

    // orders the scenario waits for, as ORDER_IN_FORCE shows them
    if (wanted_orders != 16'h0 && status[8]) begin
      began = $realtime;
      while (in_force[15:0] != wanted_orders && $realtime - began < order_limit_us * 1.0e6)
        #(poll_ns * 1000);
      $display("EVENT %0d orders_reached %0d %08h", $time / 1000, in_force[15:0] == wanted_orders, in_force);
      if (in_force[15:0] == wanted_orders)
        after_us(after_order_us);
    end

    polling = 1'b0;
    #(100_000_000);
    read_counters("end");
    $display("CHANNEL 0 %0d %0d %0d %0d %0d %0d %0d %0d", channel_count(0, 0), channel_count(0, 1),
             channel_count(0, 2), channel_count(0, 3), channel_count(0, 4), channel_count(0, 5), channel_count(0, 6),
             channel_count(0, 7));
    $display("DAC %0d %0d %0d %0d", dac.words, dac.nonzero_words, dac.frame_errors, dac.unknown);
    $display("SINK %0d %0d", sink.words, sink.unknown);
    $display("SOURCE %0d %0d %0d", source.bytes, source.pairs, source.paused_cycles);
    $display("DONE %0d", $time / 1000);
    $finish;
  end

  initial begin
    longint limit_us;
    limit_us = 60_000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 64'd1_000_000);
    $display("TIMEOUT %0d loopback run did not finish in %0d us", $time / 1000, limit_us);
    $finish;
  end

endmodule
