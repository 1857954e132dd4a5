`timescale 1ps/1fs

module rx_front_end_probe_tb;

  localparam real DP_HALF = 1.0e6 / 70.0 / 2.0;
  localparam real ADC_HALF = 1.0e6 / 112.0 / 2.0;

  real adc_half = ADC_HALF;
  real dp_half = DP_HALF;

  logic adc_clk = 1'b0;
  logic dp_clk = 1'b0;
  logic adc_rst_n = 1'b0;
  logic dp_rst_n = 1'b0;
  logic [3:0] frame_group = '0;
  logic [15:0] lane_groups = '0;
  logic [23:0] nco_step = '0;
  logic nco_load = 1'b0;
  logic [7:0] nco_sample = '0;

  logic bb_valid;
  logic [15:0] bb_i;
  logic [15:0] bb_q;
  logic bb_ok;
  logic [15:0] saturation_count;
  logic reload_request;

  always #(adc_half) adc_clk = ~adc_clk;
  always #(dp_half) dp_clk = ~dp_clk;

  rx_front_end_core dut (
    .adc_clk(adc_clk), .adc_rst_n(adc_rst_n), .frame_group(frame_group), .lane_groups(lane_groups),
    .spectral_invert(1'b0),
    .dp_clk(dp_clk), .dp_rst_n(dp_rst_n), .nco_step(nco_step),
    .nco_load(nco_load), .nco_sample(nco_sample),
    .bb_valid(bb_valid), .bb_i(bb_i), .bb_q(bb_q), .bb_ok(bb_ok),
    .saturation_count(saturation_count), .reload_request(reload_request)
  );

  int segment = 0;
  int dp_cycle = 0;
  int output_file;
  int input_file;
  int consecutive = 0;
  int valid_in_reset = 0;
  int early_valid_words = 0;
  int adc_since_release = 0;
  logic bb_valid_last = 1'b0;
  logic feeding = 1'b1;
  string path;

  // groups as the aligner takes them, from the first adc edge after each release
  always @(posedge adc_clk) begin
    if (adc_rst_n && feeding) begin
      $fwrite(output_file, "grp %0d %h %h\n", segment, frame_group, lane_groups);
      adc_since_release <= adc_since_release + 1;
      // an access in the first adc cycles after release: the aligner has no valid word yet
      if (adc_since_release < 2 && dut.word_valid) early_valid_words++;
    end else begin
      adc_since_release <= 0;
    end
  end

  always @(posedge dp_clk) begin
    dp_cycle <= dp_cycle + 1;
    if (bb_valid) $fwrite(output_file, "bb %0d %0d %h %h %0d %0d\n", segment, dp_cycle, bb_i, bb_q, bb_ok,
                          dut.bb_saturated);
    if (bb_valid && bb_valid_last) consecutive++;
    if (bb_valid && !(adc_rst_n && dp_rst_n)) valid_in_reset++;
    bb_valid_last <= bb_valid;
    if (reload_request) $fwrite(output_file, "reload %0d %0d\n", segment, dp_cycle);
  end

  // The step is loaded for sample 0 at every dp release, because a dp reset clears it.
  task automatic load_step();
    nco_load = 1'b1;
    nco_sample = '0;
    @(negedge dp_clk);
    nco_load = 1'b0;
  endtask

  // one line an adc cycle: "g frame lanes", "a" holds the adc reset, "d n" resets dp for n cycles,
  // "s step" sets nco_step, which is loaded at the next dp release
  initial begin
    string kind;
    int frame, lanes, count, step;
    bit adc_in_reset;
    if (!$value$plusargs("input=%s", path)) $fatal(1, "no +input");
    input_file = $fopen(path, "r");
    if (input_file == 0) $fatal(1, "cannot open %s", path);
    if (!$value$plusargs("output=%s", path)) $fatal(1, "no +output");
    output_file = $fopen(path, "w");
    if ($value$plusargs("step=%d", step)) nco_step = step[23:0];
    if ($value$plusargs("adc_ppm=%d", count)) adc_half = ADC_HALF / (1.0 + count * 1.0e-6);
    #100000;
    @(negedge dp_clk);
    dp_rst_n = 1'b1;
    load_step();
    repeat (4) @(negedge adc_clk);
    adc_in_reset = 1'b1;
    while ($fscanf(input_file, "%s", kind) == 1) begin
      if (kind == "d") begin
        void'($fscanf(input_file, "%d", count));
        fork
          begin
            @(negedge dp_clk);
            dp_rst_n = 1'b0;
            repeat (count) @(negedge dp_clk);
            dp_rst_n = 1'b1;
            segment++;
            $fwrite(output_file, "dprelease %0d %0d\n", segment, dp_cycle);
            load_step();
          end
        join_none
        continue;
      end
      if (kind == "s") begin
        void'($fscanf(input_file, "%d", step));
        nco_step = step[23:0];
        continue;
      end
      @(negedge adc_clk);
      if (kind == "a") begin
        adc_rst_n = 1'b0;
        adc_in_reset = 1'b1;
        frame_group = '0;
        lane_groups = '0;
      end else begin
        void'($fscanf(input_file, "%h %h", frame, lanes));
        if (adc_in_reset) begin
          segment++;
          $fwrite(output_file, "release %0d %0d\n", segment, dp_cycle);
          adc_in_reset = 1'b0;
        end
        adc_rst_n = 1'b1;
        frame_group = frame[3:0];
        lane_groups = lanes[15:0];
      end
    end
    @(negedge adc_clk);
    feeding = 1'b0;
    repeat (200) @(negedge dp_clk);
    $fwrite(output_file, "count %0d\n", saturation_count);
    $fwrite(output_file, "consecutive %0d\n", consecutive);
    $fwrite(output_file, "valid_in_reset %0d\n", valid_in_reset);
    $fwrite(output_file, "early_valid_words %0d\n", early_valid_words);
    $fclose(output_file);
    $display("probe finished");
    $finish;
  end

endmodule
