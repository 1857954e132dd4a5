`timescale 1ps/1ps

module host_interface_tb;

  localparam int TURNAROUND = 8;

  // dp inputs change on the falling edge, clear of the sampling edge in both simulators
  logic dp_clk = 1'b0, adc_a_clk = 1'b0, adc_b_clk = 1'b0, dac_clk = 1'b0;
  logic dp_rst_n = 1'b1, adc_a_rst_n = 1'b1, adc_b_rst_n = 1'b1, dac_rst_n = 1'b1;
  logic spi_rst_n = 1'b1;
  logic spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic spi_miso;

  always #7143 dp_clk = !dp_clk;
  always #4464 adc_a_clk = !adc_a_clk;
  always #4470 adc_b_clk = !adc_b_clk;
  always #4458 dac_clk = !dac_clk;

  logic [3:0] pll_lock = 4'hF;
  logic [1:0] adc_active = 2'b11;
  logic [1:0] sync_lock = 2'b00;
  logic mode_2x2 = 1'b0;
  logic [31:0] count_event = '0;
  logic eq_valid = 1'b0, eq_first = 1'b0, eq_stream = 1'b0;
  logic [15:0] eq_i = '0, eq_q = '0;
  logic [3:0] eq_order = 4'd2;

  logic [3:0] order_request_a, order_request_b;
  logic tx_enable, host_irq;
  logic mon_request, mon_write;
  logic [14:0] mon_address;
  logic [31:0] mon_wdata;
  logic rx_spectral_invert_a, rx_spectral_invert_b, dac_output_enable, dac_spectral_invert;

  host_interface #(.TURNAROUND(TURNAROUND)) dut (
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .spi_rst_n(spi_rst_n),
    .dp_clk(dp_clk), .dp_rst_n(dp_rst_n),
    .pll_lock(pll_lock), .adc_active(adc_active), .sync_lock(sync_lock), .mode_2x2(mode_2x2),
    .freq_offset_a(24'hFFF000), .freq_offset_b(24'h000123), .tx_freq_difference(24'h800000),
    .tx_freq_shift_a(24'd0), .tx_freq_shift_b(24'd0), .tx_order_a(4'd0), .tx_order_b(4'd0),
    .tx_blank_a(1'b0), .tx_blank_b(1'b1), .order_schedule(17'd0), .blank_next(2'b01),
    .count_event(count_event), .monitor_irq(1'b0),
    .eq_valid(eq_valid), .eq_first(eq_first), .eq_stream(eq_stream), .eq_i(eq_i), .eq_q(eq_q),
    .eq_order(eq_order),
    .order_request_a(order_request_a), .order_request_b(order_request_b),
    .tx_enable(tx_enable), .host_irq(host_irq),
    .mon_request(mon_request), .mon_write(mon_write), .mon_address(mon_address),
    .mon_wdata(mon_wdata), .mon_rdata(32'd0),
    .adc_a_clk(adc_a_clk), .adc_a_rst_n(adc_a_rst_n), .rx_spectral_invert_a(rx_spectral_invert_a),
    .adc_b_clk(adc_b_clk), .adc_b_rst_n(adc_b_rst_n), .rx_spectral_invert_b(rx_spectral_invert_b),
    .dac_clk(dac_clk), .dac_rst_n(dac_rst_n), .dac_output_enable(dac_output_enable),
    .dac_spectral_invert(dac_spectral_invert)
  );

  int errors = 0;
  int checks = 0;
  int expect_offset = 0;
  real half_period = 25000.0;
  real cs_setup = 25000.0;
  real cs_hold = 25000.0;
  real cs_idle = 25000.0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want + 32'(expect_offset)) begin
      errors++;
      $display("FAIL %s: got %08h want %08h", what, got, want + 32'(expect_offset));
    end
  endtask

  // mode 0 host; abort_edges > 0 raises chip select after that many rising edges
  task automatic frame(input logic [63:0] bits, input int length, input int abort_edges,
                       output logic [63:0] sampled);
    sampled = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[length - 1];
    #(cs_setup);
    for (int b = length - 1; b >= 0; b--) begin
      spi_sclk = 1'b1;
      sampled[b] = spi_miso;
      if (b == 0 || length - b == abort_edges) begin
        #(cs_hold);
        spi_cs_n = 1'b1;
        #(half_period - cs_hold);
        spi_sclk = 1'b0;
        break;
      end
      #(half_period);
      spi_sclk = 1'b0;
      spi_mosi = bits[b - 1];
      #(half_period);
    end
    spi_mosi = 1'b0;
    #(cs_idle);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [63:0] sampled;
    frame(64'({1'b0, address, data}), 48, 0, sampled);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    logic [63:0] sampled;
    frame(64'({1'b1, address}) << (TURNAROUND + 32), 16 + TURNAROUND + 32, 0, sampled);
    data = sampled[31:0];
    if (sampled[63:32] !== '0) begin
      errors++;
      $display("FAIL MISO not low outside the read data: %016h", sampled);
    end
  endtask

  task automatic read_check(input string what, input logic [14:0] address, input logic [31:0] want);
    logic [31:0] data;
    spi_read(address, data);
    check(what, data, want);
  endtask

  task automatic pulse_events(input int index, input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge dp_clk);
      count_event[index] <= 1'b1;
      @(negedge dp_clk);
      count_event[index] <= 1'b0;
    end
  endtask

  logic [31:0] data, first_read, second_read;
  int sent;

  initial begin
    void'($value$plusargs("expect_offset=%d", expect_offset));

    // resets fall after time zero so that every asynchronous reset sees an edge
    #1000;
    {spi_rst_n, dp_rst_n, adc_a_rst_n, adc_b_rst_n, dac_rst_n} = '0;
    #100000;
    spi_rst_n = 1'b1;
    @(posedge adc_a_clk) adc_a_rst_n <= 1'b1;
    @(posedge adc_b_clk) adc_b_rst_n <= 1'b1;
    @(posedge dac_clk) dac_rst_n <= 1'b1;

    // a write whose last edge falls 75 ns after the dp reset ends is dropped
    fork
      spi_write(15'h0003, 32'h1111_1111);
      begin
        #2300000;
        dp_rst_n <= 1'b1;
      end
    join
    read_check("scratch after early write", 15'h0003, 32'h0000_0000);

    // identity
    read_check("identity", 15'h0000, 32'h5850_4943);
    read_check("image", 15'h0001, 32'h0000_0001);
    read_check("version", 15'h0002, 32'h0000_0100);
    read_check("unmapped", 15'h7FFF, 32'h0000_0000);
    read_check("freq offset a", 15'h0020, 32'hFFFF_F000);
    read_check("tx freq difference", 15'h0022, 32'hFF80_0000);

    // write with chip select raised half a cycle and 10 ns after the last edge
    cs_hold = 25000.0;
    spi_write(15'h0003, 32'hA5A5_0F0F);
    read_check("scratch hold 25 ns", 15'h0003, 32'hA5A5_0F0F);
    cs_hold = 10000.0;
    cs_idle = 25000.0;
    spi_write(15'h0003, 32'h1234_5678);
    spi_write(15'h0003, 32'h8765_4321);
    read_check("scratch back to back", 15'h0003, 32'h8765_4321);
    cs_hold = 25000.0;

    // first edge 10 ns after chip select falls
    cs_setup = 10000.0;
    spi_write(15'h0003, 32'hCAFE_F00D);
    read_check("scratch short setup", 15'h0003, 32'hCAFE_F00D);
    cs_setup = 25000.0;

    // aborted write makes no request
    begin
      logic [63:0] sampled;
      frame(64'({1'b0, 15'h0003, 32'h0BAD_0BAD}), 48, 40, sampled);
    end
    read_check("scratch after abort", 15'h0003, 32'hCAFE_F00D);

    // order request keeps a field written with an invalid order
    spi_write(15'h0011, 32'h0000_003A);
    read_check("order request", 15'h0011, 32'h0000_002A);
    check("order request a", 32'(order_request_a), 32'd10);
    check("order request b", 32'(order_request_b), 32'd2);

    // counters, events stopped before the read
    pulse_events(7, 37);
    pulse_events(8, 3);
    read_check("counter 7", 15'h0107, 32'd37);
    read_check("counter 8", 15'h0108, 32'd3);
    read_check("counter 0", 15'h0100, 32'd0);

    // counter read against a steady event stream
    sent = 0;
    fork
      begin
        for (int n = 0; n < 4000; n++) begin
          @(negedge dp_clk);
          count_event[12] <= 1'b1;
          sent++;
        end
        @(negedge dp_clk);
        count_event[12] <= 1'b0;
      end
      begin
        repeat (50) @(posedge dp_clk);
        spi_read(15'h010C, first_read);
        spi_read(15'h010C, second_read);
      end
    join
    checks++;
    if (!(first_read > 0 && second_read > first_read && second_read <= 32'(sent))) begin
      errors++;
      $display("FAIL counter under events: %0d then %0d of %0d", first_read, second_read, sent);
    end
    read_check("counter 12 total", 15'h010C, 32'd4000);

    // internal counter from a falling status edge
    @(negedge dp_clk) sync_lock <= 2'b01;
    repeat (4) @(negedge dp_clk);
    sync_lock <= 2'b00;
    repeat (4) @(negedge dp_clk);
    read_check("sync loss a", 15'h011A, 32'd1);

    // interrupts: sync changes latched, enable gates the pin, clear
    read_check("interrupt status", 15'h0004, 32'h0000_0081);
    check("irq masked", 32'(host_irq), 32'd0);
    spi_write(15'h0005, 32'h0000_0001);
    repeat (3) @(posedge dp_clk);
    check("irq enabled", 32'(host_irq), 32'd1);
    spi_write(15'h0004, 32'h0000_0001);
    repeat (3) @(posedge dp_clk);
    check("irq cleared", 32'(host_irq), 32'd0);

    // quasi-static crossing with a reset of the destination alone
    spi_write(15'h0030, 32'h0000_0001);
    repeat (20) @(posedge adc_a_clk);
    check("rx invert a", 32'(rx_spectral_invert_a), 32'd1);
    read_check("status current", 15'h0010, 32'h0000_703F);
    adc_a_rst_n <= 1'b0;
    repeat (5) @(posedge adc_a_clk);
    check("rx invert a in reset", 32'(rx_spectral_invert_a), 32'd0);
    read_check("status during reset", 15'h0010, 32'h0000_603F);
    @(posedge adc_a_clk) adc_a_rst_n <= 1'b1;
    repeat (20) @(posedge adc_a_clk);
    check("rx invert a reloaded", 32'(rx_spectral_invert_a), 32'd1);

    // even number of writes, then a destination reset
    spi_write(15'h0033, 32'h0000_0003);
    spi_write(15'h0033, 32'h0000_0001);
    repeat (20) @(posedge dac_clk);
    check("dac control", 32'({dac_spectral_invert, dac_output_enable}), 32'd1);
    dac_rst_n <= 1'b0;
    spi_write(15'h0033, 32'h0000_0002);
    repeat (5) @(posedge dac_clk);
    check("dac control in reset", 32'({dac_spectral_invert, dac_output_enable}), 32'd0);
    @(posedge dac_clk) dac_rst_n <= 1'b1;
    repeat (20) @(posedge dac_clk);
    check("dac control after reset", 32'({dac_spectral_invert, dac_output_enable}), 32'd2);

    // snapshot of stream B, length 6, across two symbols of 4 bins
    spi_write(15'h0040, 32'h0005_0011);
    read_check("snapshot busy", 15'h0041, 32'h0000_0101);
    for (int symbol = 0; symbol < 3; symbol++) begin
      for (int bin = 0; bin < 4; bin++) begin
        for (int stream = 0; stream < 2; stream++) begin
          @(negedge dp_clk);
          eq_valid <= 1'b1;
          eq_first <= bin == 0;
          eq_stream <= stream[0];
          eq_i <= 16'(256 * symbol + 16 * bin + stream);
          eq_q <= 16'(-(256 * symbol + 16 * bin + stream));
        end
      end
    end
    @(negedge dp_clk);
    eq_valid <= 1'b0;
    repeat (4) @(posedge dp_clk);
    read_check("snapshot done", 15'h0041, 32'h0000_0102);
    read_check("snapshot word 0", 15'h2000, {16'h0001, 16'hFFFF});
    read_check("snapshot word 3", 15'h2003, {16'h0031, 16'hFFCF});
    read_check("snapshot word 4", 15'h2004, {16'h0101, 16'hFEFF});
    read_check("snapshot word 5", 15'h2005, {16'h0111, 16'hFEEF});
    read_check("receive order in force", 15'h0012, 32'h0002_0022);
    read_check("next blanking", 15'h0013, 32'h0002_0000);

    // dp reset alone: request during reset dropped, registers back to reset values
    dp_rst_n <= 1'b0;
    spi_write(15'h0003, 32'h5555_5555);
    @(posedge dp_clk) dp_rst_n <= 1'b1;
    read_check("scratch after dp reset", 15'h0003, 32'h0000_0000);
    read_check("counter 7 after dp reset", 15'h0107, 32'd0);
    spi_write(15'h0003, 32'h0F0F_0F0F);
    read_check("scratch after dp reset write", 15'h0003, 32'h0F0F_0F0F);
    check("rx invert a after dp reset", 32'(rx_spectral_invert_a), 32'd0);

    $display("host_interface_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "host_interface_tb FAILED");
    $display("host_interface_tb PASSED");
    $finish;
  end

  initial begin
    #50000000000;
    $fatal(1, "host_interface_tb: time-out");
  end

endmodule
