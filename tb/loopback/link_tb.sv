`timescale 1ps/1ps

module link_tb;

  import channel_pkg::*;

  // each ADC within 10 ppm of the far DAC it hears
  logic open = 1'b0;
  modem_side #(.HEARS(1), .SENDS(0), .REF_PPM(10.0), .DAC_PPM(20.0), .ADC_A_PPM(-10.0), .ADC_B_PPM(-20.0),
               .SEED(32'h5e6f_7081))
    near (.open(open));
  modem_side #(.HEARS(0), .SENDS(1), .REF_PPM(-8.0), .DAC_PPM(-15.0), .ADC_A_PPM(14.0), .ADC_B_PPM(27.0),
               .SEED(32'h1a2b_3c4d))
    far (.open(open));

  task automatic after_us(input longint us);
    #(us * 64'd1_000_000);
  endtask

  initial begin
    string params, logs;
    int follow, poll_ns;
    longint stop_us, run_us, mark_a_us, mark_b_us;
    real began;

    if (!$value$plusargs("params=%s", params) || !$value$plusargs("logs=%s", logs))
      $fatal(1, "link_tb: +params and +logs are required");
    follow = 1;
    stop_us = 0;
    run_us = 1000;
    mark_a_us = 0;
    mark_b_us = 0;
    poll_ns = 5_000;
    void'($value$plusargs("follow=%d", follow));
    void'($value$plusargs("stop_us=%d", stop_us));
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("mark_a_us=%d", mark_a_us));
    void'($value$plusargs("mark_b_us=%d", mark_b_us));
    void'($value$plusargs("poll_ns=%d", poll_ns));

    // the near end receives, the far end sends the bytes the checks follow
    void'(channel_open(params));
    near.sink.open_log({logs, "/soft.txt"});
    far.source.open_log({logs, "/offered.txt"});
    far.symbols.open_log({logs, "/tx.txt"});
    far.taken.open_log({logs, "/taken.txt"});
    far.source.follow_blanking = follow != 0;
    near.spi.set_timing(20.0, 25000.0, 10000.0, 8);
    far.spi.set_timing(20.0, 25000.0, 10000.0, 8);
    far.logged = 1'b1;
    #(1000);

    fork
      near.start(poll_ns);
      far.start(poll_ns);
    join
    $display("EVENT %0d configured", $time / 1000);
    #(10_000_000);
    open = 1'b1;

    began = $realtime;
    while (!(near.status[8] && far.status[8]) && $realtime - began < 5.0e9)
      #(poll_ns * 1000);
    $display("EVENT %0d mode_2x2 %0d", $time / 1000, near.status[8] && far.status[8]);

    // the near end loses ADC B and asks the far end to blank B
    if (near.status[8] && far.status[8]) begin
      after_us(stop_us);
      near.adc_b_enable = 1'b0;
      $display("EVENT %0d adc_stop 1", $time / 1000);
      fork
        if (mark_a_us > 0) begin
          after_us(mark_a_us);
          far.read_framing();
        end
        if (mark_b_us > 0) begin
          after_us(mark_b_us);
          far.read_framing();
        end
      join_none
      after_us(run_us);
    end

    near.polling = 1'b0;
    far.polling = 1'b0;
    #(100_000_000);
    for (int direction = 0; direction < 2; direction++)
      $display("CHANNEL %0d %0d %0d %0d %0d %0d %0d %0d %0d", direction, channel_count(direction, 0),
               channel_count(direction, 1), channel_count(direction, 2), channel_count(direction, 3),
               channel_count(direction, 4), channel_count(direction, 5), channel_count(direction, 6),
               channel_count(direction, 7));
    $display("DAC %0d %0d %0d %0d", far.dac.words, far.dac.nonzero_words, far.dac.frame_errors + near.dac.frame_errors,
             far.dac.unknown + near.dac.unknown);
    $display("SINK %0d %0d", near.sink.words, near.sink.unknown);
    $display("SOURCE %0d %0d %0d", far.source.bytes, far.source.pairs, far.source.paused_cycles);
    $display("DONE %0d", $time / 1000);
    $finish;
  end

  initial begin
    longint limit_us;
    limit_us = 30_000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 64'd1_000_000);
    $display("TIMEOUT %0d link run did not finish in %0d us", $time / 1000, limit_us);
    $finish;
  end

endmodule
