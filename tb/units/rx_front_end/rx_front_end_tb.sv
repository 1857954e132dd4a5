`timescale 1ps/1ps

module rx_front_end_tb;

  // adc side: the lane driver's bit clock launches the bits, and the edge clock toggles
  // half a bit later so that both of its edges sample the middle of a bit
  logic adc_enable = 1'b1;
  logic dclk, adc_frame, words_done;
  logic [3:0] adc_lane;
  adc_lane_driver #(.PLUSARG("adc_file"), .PPM(95.0), .DRIFT_PPM_PER_US(2.0), .DRIFT_LIMIT_PPM(5.0))
    adc (.enable(adc_enable), .frame_error(1'b0), .dclk(dclk), .lane(adc_lane), .frame(adc_frame),
         .done(words_done));

  logic adc_eclk = 1'b0;
  logic adc_clk;
  logic adc_ddr_rst = 1'b1;
  always @(negedge adc.bit_clk)
    adc_eclk <= !adc_eclk;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(adc_eclk), .RST(adc_ddr_rst), .ALIGNWD(1'b0), .CDIVX(adc_clk));

  // dp side
  logic dp_clk;
  tb_clock #(.PERIOD_PS(1.0e6 / 70.0), .PPM(-45.0)) dp_clock (.enable(1'b1), .clk(dp_clk));

  logic adc_rst_n = 1'b1, dp_rst_n = 1'b1;
  logic spectral_invert = 1'b0;
  logic [23:0] nco_step = 24'd0;
  logic nco_load = 1'b0;
  logic [7:0] nco_sample = 8'd0;
  logic bb_valid, bb_ok, reload_request;
  logic [15:0] bb_i, bb_q, saturation_count;
  logic [15:0] adc_word;
  logic adc_word_ok;

  rx_front_end dut (.*);

  // Samples are logged with the step taken after them. A load applies from the sample whose
  // number it carries, counting delivered samples from the dp release.
  integer log_file;
  int delivered = 0;
  int next_at = -1;
  logic [23:0] next_step = 24'd0;
  logic [23:0] step_in_force = 24'd0;
  int reloads = 0;
  int unknown = 0;

  initial begin
    string path;
    if (!$value$plusargs("log=%s", path))
      $fatal(1, "rx_front_end_tb: +log is needed");
    log_file = $fopen(path, "w");
  end

  always @(posedge dp_clk) begin
    if (reload_request === 1'b1) begin
      reloads++;
      $fwrite(log_file, "reload\n");
    end
    if (dp_rst_n && ((^{bb_valid, reload_request}) === 1'bx || (bb_valid && (^{bb_i, bb_q, bb_ok}) === 1'bx)))
      unknown++;
    if (bb_valid === 1'b1) begin
      if (next_at >= 0 && delivered >= next_at) begin
        step_in_force = next_step;
        next_at = -1;
      end
      $fwrite(log_file, "sample %0d %0d %0d %0d\n", $signed(bb_i), $signed(bb_q), bb_ok, step_in_force);
      delivered++;
    end
  end

  task automatic load_step(input logic [23:0] value);
    @(negedge dp_clk);
    nco_step = value;
    nco_load = 1'b1;
    nco_sample = 8'(delivered + 16);
    next_step = value;
    next_at = delivered + 16;
    @(negedge dp_clk);
    nco_load = 1'b0;
  endtask

  task automatic release_adc();
    @(negedge adc_clk);
    adc_rst_n = 1'b1;
    @(posedge adc_clk);
    $fwrite(log_file, "adc_release %0d %0d %0d\n", adc.words_sent, adc.launched, spectral_invert);
  endtask

  task automatic dp_cycles(input int count);
    repeat (count) @(posedge dp_clk);
  endtask

  initial begin
    int step_value;
    step_value = 24'h012345;
    void'($value$plusargs("nco_step=%h", step_value));

    // start-up: resets fall, the ddr cells start, then the domains are released
    #(1000);
    adc_rst_n = 1'b0;
    dp_rst_n = 1'b0;
    #(200_000);
    adc_ddr_rst = 1'b0;
    @(negedge dp_clk);
    dp_rst_n = 1'b1;
    load_step(step_value);
    release_adc();

    // a step change in traffic
    #(30_000_000);
    load_step(24'hff0000 + step_value[15:0]);
    #(20_000_000);

    // adc clock stopped in traffic, the domain reset while it is stopped, then restarted
    adc_enable = 1'b0;
    #(500_000);
    adc_rst_n = 1'b0;
    $fwrite(log_file, "adc_reset\n");
    #(2_000_000);
    adc_enable = 1'b1;
    #(300_000);
    release_adc();
    #(40_000_000);

    // dp reset in traffic, the adc side keeps running
    @(negedge dp_clk);
    dp_rst_n = 1'b0;
    $fwrite(log_file, "dp_reset %0d\n", saturation_count);
    delivered = 0;
    next_at = -1;
    step_in_force = 24'd0;
    dp_cycles(5);
    @(negedge dp_clk);
    dp_rst_n = 1'b1;
    $fwrite(log_file, "dp_release\n");
    load_step(nco_step);
    #(30_000_000);

    // the word file carries an inverted spectrum from here on
    @(negedge adc_clk);
    adc_rst_n = 1'b0;
    $fwrite(log_file, "adc_reset\n");
    #(1_000_000);
    spectral_invert = 1'b1;
    release_adc();
    #(25_000_000);

    $fwrite(log_file, "end %0d %0d %0d\n", saturation_count, reloads, unknown);
    $fclose(log_file);
    $display("DONE");
    $finish;
  end

endmodule
