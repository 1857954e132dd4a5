`timescale 1ps/1ps

module top_monitor_tb;

  localparam logic [14:0] IDENTITY = 15'h0000;
  localparam logic [31:0] IDENTITY_VALUE = 32'h58504943;

  // clocks within the specification's tolerances, as in tb/top
  logic ref_clk, dac_clk;
  tb_clock #(.PERIOD_PS(40000.0), .PPM(30.0), .DRIFT_PPM_PER_US(0.5), .DRIFT_LIMIT_PPM(20.0))
    reference (.enable(1'b1), .clk(ref_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(-70.0), .DRIFT_PPM_PER_US(1.0), .DRIFT_LIMIT_PPM(25.0))
    dac_clock (.enable(1'b1), .clk(dac_clk));

  logic adc_a_clk, adc_a_frame, adc_b_clk, adc_b_frame;
  logic [3:0] adc_a_lane, adc_b_lane;
  logic adc_a_done, adc_b_done;
  adc_lane_driver #(.PLUSARG("adc_a_file"), .PPM(75.0), .DRIFT_PPM_PER_US(1.0), .DRIFT_LIMIT_PPM(25.0))
    adc_a (.enable(1'b1), .frame_error(1'b0), .dclk(adc_a_clk), .lane(adc_a_lane), .frame(adc_a_frame),
           .done(adc_a_done));
  adc_lane_driver #(.PLUSARG("adc_b_file"), .PPM(-80.0), .DRIFT_PPM_PER_US(1.0), .DRIFT_LIMIT_PPM(20.0))
    adc_b (.enable(1'b1), .frame_error(1'b0), .dclk(adc_b_clk), .lane(adc_b_lane), .frame(adc_b_frame),
           .done(adc_b_done));

  // device
  logic host_reset_n = 1'b1;
  logic [7:0] dac_lane;
  logic dac_frame, dac_dclk;
  logic spi_sclk, spi_cs_n, spi_mosi, spi_miso, host_irq;
  logic ss_clk, ss_valid, ss_first, ss_ready;
  logic [31:0] ss_data;
  logic cb_clk, cb_valid, cb_first, cb_ready;
  logic [7:0] cb_data;

  xpic_modem_top #(.IMAGE(`MONITOR_IMAGE)) dut (
    .ref_clk(ref_clk), .host_reset_n(host_reset_n),
    .adc_a_clk(adc_a_clk), .adc_a_frame(adc_a_frame), .adc_a_lane(adc_a_lane),
    .adc_b_clk(adc_b_clk), .adc_b_frame(adc_b_frame), .adc_b_lane(adc_b_lane),
    .dac_clk(dac_clk), .dac_lane(dac_lane), .dac_frame(dac_frame), .dac_dclk(dac_dclk),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .host_irq(host_irq),
    .ss_clk(ss_clk), .ss_data(ss_data), .ss_valid(ss_valid), .ss_first(ss_first), .ss_ready(ss_ready),
    .cb_clk(cb_clk), .cb_data(cb_data), .cb_valid(cb_valid), .cb_first(cb_first), .cb_ready(cb_ready)
  );

  spi_host #(.READ_FLAG(1'b1)) spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  ss_sink #(.PLUSARG("ss_file")) sink (.clk(ss_clk), .ss_data(ss_data), .ss_valid(ss_valid),
                                       .ss_first(ss_first), .ss_ready(ss_ready));
  cb_source #(.PLUSARG("cb_file")) source (.clk(cb_clk), .cb_ready(cb_ready), .cb_data(cb_data),
                                           .cb_valid(cb_valid), .cb_first(cb_first));

  // host_irq edges, with the time of each rise
  integer log_file;

  always @(posedge host_irq)
    if (log_file != 0)
      $fwrite(log_file, "Q %0d\n", $time);

  // commands
  initial begin
    integer commands;
    string path, name, text;
    int sequence_number;
    int count;
    longint unsigned limit, target, start, period;
    logic [31:0] address, data, value;
    bit ok;

    if (!$value$plusargs("commands=%s", path))
      $fatal(1, "top_monitor_tb: +commands is needed");
    commands = $fopen(path, "r");
    if (commands == 0)
      $fatal(1, "top_monitor_tb: cannot open %s", path);
    if (!$value$plusargs("log=%s", path))
      $fatal(1, "top_monitor_tb: +log is needed");
    log_file = $fopen(path, "w");
    if (log_file == 0)
      $fatal(1, "top_monitor_tb: cannot open %s", path);

    spi.set_timing(20.0, 25000.0, 10000.0, 8);
    spi.cs_idle_ps = 25000.0;
    sink.output_delay_ps = 3000.0;

    // a falling reset edge, then the register file
    #(1000);
    host_reset_n = 1'b0;
    #(2_000_000);
    host_reset_n = 1'b1;
    ok = 1'b0;
    for (int n = 0; n < 40 && !ok; n++) begin
      spi.read(IDENTITY, value);
      ok = value === IDENTITY_VALUE;
    end
    $fwrite(log_file, "B %0d %0d\n", ok, $time);

    sequence_number = 0;
    while ($fscanf(commands, "%s", name) == 1) begin
      sequence_number++;
      case (name)
        "write": begin
          count = $fscanf(commands, "%h %h\n", address, data);
          $fwrite(log_file, "W %0d %0h %0h %0d\n", sequence_number, address, data, $time);
          spi.write(address[14:0], data);
        end
        "read": begin
          count = $fscanf(commands, "%h\n", address);
          start = $time;
          spi.read(address[14:0], value);
          $fwrite(log_file, "R %0d %0h %0h %0d %0d\n", sequence_number, address, value, start, $time);
        end
        "wait": begin
          count = $fscanf(commands, "%d\n", limit);
          #(limit * 64'd1_000_000);
        end
        "words": begin
          // until both drivers have sent this many file words
          count = $fscanf(commands, "%d\n", target);
          while (adc_a.file_words < target || adc_b.file_words < target)
            #(100_000);
          $fwrite(log_file, "N %0d %0d %0d %0d\n", sequence_number, adc_a.file_words, adc_b.file_words, $time);
        end
        "swaps": begin
          // poll MONITOR_STATUS until the swap count has moved on by this much
          count = $fscanf(commands, "%d %d\n", target, limit);
          start = $time;
          spi.read(15'h0202, value);
          target = (value[15:8] + target) & 8'hff;
          while (value[15:8] != target[7:0] && $time - start < limit * 64'd1_000_000)
            spi.read(15'h0202, value);
          $fwrite(log_file, "S %0d %0d %0h %0d\n", sequence_number, value[15:8] == target[7:0], value, $time);
        end
        "straddle": begin
          // time two swaps, then wait until this long before the next one is due
          count = $fscanf(commands, "%d %d\n", target, limit);
          start = $time;
          spi.read(15'h0202, value);
          data = value;
          while (value[15:8] == data[15:8] && $time - start < limit * 64'd1_000_000)
            spi.read(15'h0202, value);
          start = $time;
          data = value;
          while (value[15:8] == data[15:8] && $time - start < limit * 64'd1_000_000)
            spi.read(15'h0202, value);
          period = $time - start;
          if (period > target * 64'd1_000_000)
            #(period - target * 64'd1_000_000);
          $fwrite(log_file, "T %0d %0d %0d\n", sequence_number, period, $time);
        end
        "mark": begin
          count = $fscanf(commands, "%s\n", text);
          $fwrite(log_file, "M %0d %s %0d\n", sequence_number, text, $time);
        end
        default:
          $fatal(1, "top_monitor_tb: unknown command %s", name);
      endcase
    end
    $fwrite(log_file, "E %0d %0d %0d\n", sequence_number, adc_a.file_words, $time);
    $fclose(log_file);
    $display("DONE %0d commands", sequence_number);
    $finish;
  end

  initial begin
    longint limit_us;
    limit_us = 4000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 64'd1_000_000);
    $display("FAIL timeout the command file did not finish in %0d us", limit_us);
    $finish;
  end

endmodule
