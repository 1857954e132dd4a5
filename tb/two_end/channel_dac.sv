`timescale 1ps/1ps

module channel_dac #(
  parameter int DIRECTION = 0
) (
  input  logic       open,
  input  logic       dclk,
  input  logic [7:0] lane,
  input  logic       frame
);

  import channel_pkg::*;

  // dac_dclk toggles with every bit, so each bit is sampled half a bit after the edge that launched it
  real last_edge = 0.0;
  real half_period = 1.0e6 / 448.0;
  logic [3:0] nibbles [8];
  logic [3:0] frames = 4'h0;
  int bits_since_boundary = 0;
  bit aligned = 1'b0;
  longint unsigned words = 0;
  longint unsigned nonzero_words = 0;
  longint unsigned frame_errors = 0;
  longint unsigned unknown = 0;
  logic [15:0] last_word [2];
  integer replay = 0;
  integer record = 0;
  real record_from_ps = 0.0;
  real record_to_ps = 0.0;

  // a file of words given with +dac_words_<direction> takes the place of the pins' words, so that the
  // channel and a receiver can be run on the model's transmit chain alone
  initial begin
    string path;
    for (int l = 0; l < 8; l++)
      nibbles[l] = 4'h0;
    if ($value$plusargs($sformatf("dac_words_%0d=%%s", DIRECTION), path)) begin
      replay = $fopen(path, "r");
      if (replay == 0)
        $fatal(1, "channel_dac: cannot open %s", path);
    end

    // the words of a stretch of the run, with their times, for a look at the transmitted signal
    if ($value$plusargs($sformatf("dac_record_%0d=%%s", DIRECTION), path)) begin
      int from_us, to_us;
      record = $fopen(path, "w");
      if (record == 0)
        $fatal(1, "channel_dac: cannot open %s", path);
      from_us = 0;
      to_us = 0;
      void'($value$plusargs("dac_record_from_us=%d", from_us));
      void'($value$plusargs("dac_record_to_us=%d", to_us));
      record_from_ps = from_us * 1.0e6;
      record_to_ps = to_us * 1.0e6;
    end
  end

  always @(dclk) begin
    real now;
    now = $realtime;
    if (now - last_edge > 1000.0 && now - last_edge < 3000.0)
      half_period = now - last_edge;
    last_edge = now;
    #(half_period / 2.0);
    if ((^{lane, frame}) === 1'bx)
      unknown++;
    for (int l = 0; l < 8; l++)
      nibbles[l] = {nibbles[l][2:0], lane[l]};
    frames = {frames[2:0], frame};
    bits_since_boundary++;

    if (frames == 4'b1100) begin
      if (aligned && bits_since_boundary != 4)
        frame_errors++;
      aligned = 1'b1;
      bits_since_boundary = 0;
      for (int p = 0; p < 2; p++)
        last_word[p] = {nibbles[4 * p], nibbles[4 * p + 1], nibbles[4 * p + 2], nibbles[4 * p + 3]};
      words++;
      if (last_word[0] != 16'h0 || last_word[1] != 16'h0)
        nonzero_words++;
      if (replay != 0 && $fscanf(replay, "%h %h\n", last_word[0], last_word[1]) != 2) begin
        last_word[0] = 16'h0;
        last_word[1] = 16'h0;
      end
      if (record != 0 && $realtime >= record_from_ps && $realtime < record_to_ps)
        $fwrite(record, "%0d %0d %0d\n", $time, $signed(last_word[0]), $signed(last_word[1]));
      if (open)
        channel_dac(DIRECTION, $realtime, int'($signed(last_word[0])), int'($signed(last_word[1])));
    end else if (aligned && bits_since_boundary > 4) begin
      frame_errors++;
      aligned = 1'b0;
    end
  end

endmodule
