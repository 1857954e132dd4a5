`timescale 1ps/1ps

module rx_front_end_smoke_tb;

  localparam time UI = 2232;
  localparam time DP_HALF = 7143;

  logic eclk = 1'b0;
  logic eclk_run = 1'b0;
  logic sclk;
  logic div_rst = 1'b1;
  logic adc_ddr_rst = 1'b1;
  logic adc_rst_n = 1'b1;
  logic dp_clk = 1'b0;
  logic dp_rst_n = 1'b1;
  logic adc_frame = 1'b0;
  logic [3:0] adc_lane = 4'b0000;
  logic [23:0] nco_step = '0;
  logic nco_load = 1'b0;
  logic [7:0] nco_sample = '0;
  int delivered = 0;

  logic        bb_valid;
  logic [15:0] bb_i;
  logic [15:0] bb_q;
  logic        bb_ok;
  logic [15:0] saturation_count;
  logic        reload_request;

  int errors = 0;
  int segment = 0;
  longint dp_cycle = 0;
  int lane_file;
  int group_log;
  int output_log;
  string path;

  // edge clock on the bit grid, gated to model a lost adc clock
  always #(UI) if (eclk_run) eclk = ~eclk;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

  always #(DP_HALF) dp_clk = ~dp_clk;

  rx_front_end dut (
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

  // lane bits change half a bit after each edge-clock edge, one line per bit time
  initial begin
    logic [4:0] bits;
    if (!$value$plusargs("lanes=%s", path)) $fatal(1, "no +lanes file");
    lane_file = $fopen(path, "r");
    if (lane_file == 0) $fatal(1, "cannot open %s", path);
    #(UI / 2);
    forever begin
      if ($fscanf(lane_file, "%b\n", bits) != 1) bits = 5'b00000;
      {adc_frame, adc_lane[0], adc_lane[1], adc_lane[2], adc_lane[3]} = bits;
      #(UI);
    end
  end

  // groups seen by the aligner, from the first adc cycle after each release
  always @(posedge sclk) begin
    if (adc_rst_n && group_log != 0) begin
      $fwrite(group_log, "%0d %h %h\n", segment, dut.frame_group, dut.lane_groups);
    end
  end

  always @(posedge dp_clk) begin
    dp_cycle <= dp_cycle + 1;
    if (bb_valid) delivered <= delivered + 1;
    if (bb_valid) begin
      $fwrite(output_log, "bb %0d %0d %h %h %0d %0d\n", segment, dp_cycle, bb_i, bb_q, bb_ok,
              dut.core.bb_saturated);
    end
    if (reload_request) $fwrite(output_log, "reload %0d %0d\n", segment, dp_cycle);
    if (bb_valid && !adc_rst_n) begin
      $display("ERROR %0t: bb_valid while the adc domain is in reset", $time);
      errors++;
    end
  end

  always @(posedge sclk) begin
    if (dut.core.sample_write && dut.core.fifo_full) begin
      $display("ERROR %0t: sample fifo full on a write", $time);
      errors++;
    end
  end

  // the step is taken after the sample 16 samples after the last one delivered
  task automatic set_step(input logic [23:0] value);
    @(posedge dp_clk);
    nco_step <= value;
    nco_load <= 1'b1;
    nco_sample <= 8'(delivered + 16);
    $fwrite(output_log, "step %0d %0d %0d\n", segment, delivered + 16, value);
    @(posedge dp_clk);
    nco_load <= 1'b0;
  endtask

  // start sequence of an adc domain: divider, then ddr cells, then the domain
  task automatic start_adc();
    eclk_run = 1'b1;
    repeat (8) @(posedge eclk);
    div_rst = 1'b0;
    repeat (8) @(posedge sclk);
    adc_ddr_rst = 1'b0;
    repeat (8) @(posedge sclk);
    @(negedge sclk);
    segment++;
    $fwrite(output_log, "release %0d %0d\n", segment, dp_cycle);
    adc_rst_n = 1'b1;
  endtask

  task automatic lose_adc_clock(input time duration);
    eclk_run = 1'b0;
    adc_rst_n = 1'b0;
    adc_ddr_rst = 1'b1;
    div_rst = 1'b1;
    $fwrite(output_log, "lost %0d %0d\n", segment, dp_cycle);
    #(duration);
  endtask

  int first_words;
  int second_words;
  int fixed_step;

  initial begin
    if (!$value$plusargs("groups=%s", path)) $fatal(1, "no +groups file");
    group_log = $fopen(path, "w");
    if (!$value$plusargs("outputs=%s", path)) $fatal(1, "no +outputs file");
    output_log = $fopen(path, "w");
    if (!$value$plusargs("first_words=%d", first_words)) first_words = 6000;
    if (!$value$plusargs("second_words=%d", second_words)) second_words = 4000;
    if (!$value$plusargs("step=%d", fixed_step)) fixed_step = 0;

    // every reset asserted, then released in order
    #1;
    adc_rst_n = 1'b0;
    dp_rst_n = 1'b0;
    #(100000);
    @(negedge dp_clk);
    dp_rst_n = 1'b1;
    set_step(24'(fixed_step));
    start_adc();

    // traffic, with a step change in the middle
    repeat (first_words / 2) @(posedge sclk);
    set_step(24'(fixed_step * 3 + 4321));
    repeat (first_words / 2) @(posedge sclk);

    // adc clock lost in traffic and returned
    lose_adc_clock(2000000);
    start_adc();
    repeat (second_words) @(posedge sclk);
    repeat (100) @(posedge dp_clk);

    // read the counter between edges, after the last logged sample has been counted
    @(negedge dp_clk);
    $fwrite(output_log, "saturations %0d\n", saturation_count);
    $fwrite(output_log, "errors %0d\n", errors);
    $fwrite(output_log, "late %0d\n", dut.core.rotator.late);
    $fclose(group_log);
    $fclose(output_log);
    $display("rx_front_end_smoke_tb: %0d errors", errors);
    $finish;
  end

endmodule
