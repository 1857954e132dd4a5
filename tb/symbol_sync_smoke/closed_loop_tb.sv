`timescale 1ps/1fs

module closed_loop_tb;

  real bit_half = 1.0e6 / 448.0;
  real dp_half = 1.0e6 / 70.0 / 2.0;

  logic eclk = 1'b0;
  logic eclk_run = 1'b0;
  logic sclk;
  logic div_rst = 1'b1;
  logic adc_ddr_rst = 1'b1;
  logic adc_rst_n = 1'b0;
  logic dp_clk = 1'b0;
  logic dp_rst_n = 1'b0;
  logic adc_frame = 1'b0;
  logic [3:0] adc_lane = 4'b0000;

  logic signed [23:0] nco_step;
  logic nco_load;
  logic [7:0] nco_sample;
  logic bb_valid, bb_ok;
  logic [15:0] bb_i, bb_q;
  logic [15:0] saturation_count;
  logic reload_request;

  logic fd_valid, fd_first, fd_ok;
  logic [8:0] fd_bin;
  logic signed [15:0] fd_i, fd_q;
  logic [15:0] fd_symbol;
  logic signed [1:0] fd_slip;
  logic [1:0] sync_state;
  logic [15:0] sat_count;
  logic overrun;

  int pol = 0;
  int adc_segment = 0;
  int dp_segment = 0;
  int overruns = 0;
  int unknown = 0;
  int lane_file;
  int log_file;
  string path;

  always #(bit_half) if (eclk_run) eclk = ~eclk;
  always #(dp_half) dp_clk = ~dp_clk;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

  rx_front_end front_end (
    .adc_eclk         (eclk),
    .adc_clk          (sclk),
    .adc_rst_n        (adc_rst_n),
    .adc_ddr_rst      (adc_ddr_rst),
    .adc_frame        (adc_frame),
    .adc_lane         (adc_lane),
    .spectral_invert  (1'b0),
    .dp_clk           (dp_clk),
    .dp_rst_n         (dp_rst_n),
    .nco_step         (nco_step),
    .nco_load         (nco_load),
    .nco_sample       (nco_sample),
    .bb_valid         (bb_valid),
    .bb_i             (bb_i),
    .bb_q             (bb_q),
    .bb_ok            (bb_ok),
    .saturation_count (saturation_count),
    .reload_request   (reload_request)
  );

  // both polarizations are built, the plusarg picks the one that is logged
  logic signed [23:0] nco_step_pol [2];
  logic nco_load_pol [2];
  logic [7:0] nco_sample_pol [2];
  logic fd_valid_pol [2], fd_first_pol [2], fd_ok_pol [2], overrun_pol [2];
  logic [8:0] fd_bin_pol [2];
  logic signed [15:0] fd_i_pol [2], fd_q_pol [2];
  logic [15:0] fd_symbol_pol [2], sat_count_pol [2];
  logic signed [1:0] fd_slip_pol [2];
  logic [1:0] sync_state_pol [2];

  for (genvar p = 0; p < 2; p++) begin : sync
    symbol_sync #(.POL(p)) unit (
      .clk(dp_clk), .rst(!dp_rst_n), .bb_valid(bb_valid), .bb_i(bb_i), .bb_q(bb_q), .bb_ok(bb_ok),
      .nco_step(nco_step_pol[p]), .nco_load(nco_load_pol[p]), .nco_sample(nco_sample_pol[p]),
      .fd_valid(fd_valid_pol[p]), .fd_first(fd_first_pol[p]), .fd_bin(fd_bin_pol[p]), .fd_i(fd_i_pol[p]),
      .fd_q(fd_q_pol[p]), .fd_symbol(fd_symbol_pol[p]), .fd_ok(fd_ok_pol[p]), .fd_slip(fd_slip_pol[p]),
      .sync_state(sync_state_pol[p]), .sat_count(sat_count_pol[p]), .overrun(overrun_pol[p]));
  end

  assign nco_step = nco_step_pol[pol];
  assign nco_load = nco_load_pol[pol];
  assign nco_sample = nco_sample_pol[pol];
  assign fd_valid = fd_valid_pol[pol];
  assign fd_first = fd_first_pol[pol];
  assign fd_bin = fd_bin_pol[pol];
  assign fd_i = fd_i_pol[pol];
  assign fd_q = fd_q_pol[pol];
  assign fd_symbol = fd_symbol_pol[pol];
  assign fd_ok = fd_ok_pol[pol];
  assign fd_slip = fd_slip_pol[pol];
  assign sync_state = sync_state_pol[pol];
  assign sat_count = sat_count_pol[pol];
  assign overrun = overrun_pol[pol];

  // lane bits change half a bit after each edge-clock edge, so they stop with the clock
  initial begin
    if (!$value$plusargs("lanes=%s", path)) $fatal(1, "no +lanes file");
    lane_file = $fopen(path, "r");
    if (lane_file == 0) $fatal(1, "cannot open %s", path);
  end

  always @(eclk) begin
    logic [4:0] bits;
    #(bit_half / 2.0);
    if ($fscanf(lane_file, "%b\n", bits) != 1) bits = 5'b00000;
    {adc_frame, adc_lane[0], adc_lane[1], adc_lane[2], adc_lane[3]} = bits;
  end

  always @(posedge sclk) begin
    if (adc_rst_n) $fwrite(log_file, "grp %0d %h %h\n", adc_segment, front_end.frame_group, front_end.lane_groups);
  end

  // samples loaded into the rotator, samples delivered, loads, fd bins
  always @(posedge dp_clk) begin
    if (front_end.core.rotator.sample_valid && front_end.core.run_rst_n)
      $fwrite(log_file, "load %0d %0d %h %h %0d %0d\n", dp_segment, adc_segment, front_end.core.fifo_data[31:16],
              front_end.core.fifo_data[15:0], front_end.core.fifo_data[32], front_end.core.fifo_data[33]);
    if (bb_valid)
      $fwrite(log_file, "bb %0d %0d %h %h %0d %0d\n", dp_segment, adc_segment, bb_i, bb_q, bb_ok,
              front_end.core.bb_saturated);
    if (nco_load) $fwrite(log_file, "nco %0d %0d %0d\n", dp_segment, nco_sample, nco_step);
    if (fd_valid)
      $fwrite(log_file, "fd %0d %0d %0d %0d %0d %0d %0d %0d\n", dp_segment, fd_symbol, fd_bin, fd_i, fd_q, fd_ok,
              fd_slip, fd_first);
    if (overrun) overruns++;
    if (dp_rst_n && ($isunknown({bb_valid, nco_load, fd_valid, sync_state, nco_step})
                     || (bb_valid && $isunknown({bb_i, bb_q, bb_ok})) || (nco_load && $isunknown(nco_sample))))
      unknown++;
  end

  task automatic start_adc();
    eclk_run = 1'b1;
    repeat (8) @(posedge eclk);
    div_rst = 1'b0;
    repeat (8) @(posedge sclk);
    adc_ddr_rst = 1'b0;
    repeat (8) @(posedge sclk);
    @(negedge sclk);
    adc_segment++;
    $fwrite(log_file, "adc_release %0d\n", adc_segment);
    adc_rst_n = 1'b1;
  endtask

  task automatic lose_adc_clock(input time duration);
    eclk_run = 1'b0;
    adc_rst_n = 1'b0;
    adc_ddr_rst = 1'b1;
    div_rst = 1'b1;
    $fwrite(log_file, "adc_reset %0d\n", adc_segment);
    #(duration);
  endtask

  task automatic reset_dp(input int cycles);
    @(negedge dp_clk);
    dp_rst_n = 1'b0;
    $fwrite(log_file, "dp_reset %0d\n", dp_segment);
    repeat (cycles) @(negedge dp_clk);
    dp_segment++;
    dp_rst_n = 1'b1;
    $fwrite(log_file, "dp_release %0d\n", dp_segment);
  endtask

  int adc_ppm = 0;
  int dp_ppm = 0;
  int first_words, second_words, third_words;

  initial begin
    if (!$value$plusargs("log=%s", path)) $fatal(1, "no +log file");
    log_file = $fopen(path, "w");
    void'($value$plusargs("pol=%d", pol));
    void'($value$plusargs("adc_ppm=%d", adc_ppm));
    void'($value$plusargs("dp_ppm=%d", dp_ppm));
    if (!$value$plusargs("first_words=%d", first_words)) $fatal(1, "no +first_words");
    if (!$value$plusargs("second_words=%d", second_words)) $fatal(1, "no +second_words");
    if (!$value$plusargs("third_words=%d", third_words)) $fatal(1, "no +third_words");
    bit_half = bit_half / (1.0 + adc_ppm * 1.0e-6);
    dp_half = dp_half / (1.0 + dp_ppm * 1.0e-6);

    #(100000);
    @(negedge dp_clk);
    dp_rst_n = 1'b1;
    start_adc();

    // traffic, adc clock lost and returned, traffic, dp reset, traffic
    repeat (first_words) @(posedge sclk);
    lose_adc_clock(1500000);
    start_adc();
    repeat (second_words) @(posedge sclk);
    reset_dp(6);
    repeat (third_words) @(posedge sclk);

    // stop the input so that every window it completes is transformed and delivered
    lose_adc_clock(0);
    repeat (3000) @(posedge dp_clk);

    @(negedge dp_clk);
    $fwrite(log_file, "end %0d %0d %0d %0d %0d %0d\n", overruns, unknown, front_end.core.rotator.late,
            pol == 0 ? sync[0].unit.late : sync[1].unit.late, saturation_count, sat_count);
    $fclose(log_file);
    $display("closed_loop_tb: done");
    $finish;
  end

endmodule
