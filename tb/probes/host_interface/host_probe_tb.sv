`timescale 1ps/1fs

module host_probe_tb;

  localparam real DP_HALF = 1.0e6 / 70.0 / 2.0;
  localparam real ADC_HALF = 1.0e6 / 112.0 / 2.0;
  localparam real HALF = 25000.0;
  localparam real CSS_MIN = 25000.0;
  localparam real CSH_MIN = 10000.0;
  localparam real CSW_MIN = 25000.0;

  localparam logic [14:0] SCRATCH = 15'h0003;
  localparam logic [14:0] INTERRUPT_STATUS = 15'h0004;
  localparam logic [14:0] STATUS = 15'h0010;
  localparam logic [14:0] RX_CONTROL_A = 15'h0030;
  localparam logic [14:0] DAC_CONTROL = 15'h0033;
  localparam logic [14:0] SNAPSHOT_CONTROL = 15'h0040;
  localparam logic [14:0] SNAPSHOT_STATUS = 15'h0041;
  localparam logic [14:0] COUNTER = 15'h0100;
  localparam logic [14:0] SNAPSHOT_DATA = 15'h2000;
  localparam int STALL_COUNTER = 8;

  logic dp_clk = 1'b0;
  logic adc_a_clk = 1'b0;
  logic adc_b_clk = 1'b0;
  logic dac_clk = 1'b0;
  logic adc_a_run = 1'b1;
  logic dac_run = 1'b1;
  logic dp_rst_n = 1'b0;
  logic adc_a_rst_n = 1'b0;
  logic adc_b_rst_n = 1'b0;
  logic dac_rst_n = 1'b0;
  logic spi_rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  always #(DP_HALF) dp_clk = ~dp_clk;
  always #(ADC_HALF * (1.0 - 1.0e-4)) if (adc_a_run) adc_a_clk = ~adc_a_clk;
  always #(ADC_HALF * (1.0 + 1.0e-4)) adc_b_clk = ~adc_b_clk;
  always #(ADC_HALF) if (dac_run) dac_clk = ~dac_clk;

  logic [3:0] pll_lock = 4'hF;
  logic [1:0] adc_active = 2'b11;
  logic [1:0] sync_lock = 2'b11;
  logic mode_2x2 = 1'b1;
  logic [31:0] count_event = '0;
  logic eq_valid = 1'b0;
  logic eq_first = 1'b0;
  logic eq_stream = 1'b0;
  logic [15:0] eq_i = '0;
  logic [15:0] eq_q = '0;
  logic [3:0] eq_order = 4'd2;

  logic [3:0] order_request_a, order_request_b;
  logic tx_enable, host_irq;
  logic mon_request, mon_write;
  logic [14:0] mon_address;
  logic [31:0] mon_wdata;
  logic rx_spectral_invert_a, rx_spectral_invert_b, dac_output_enable, dac_spectral_invert;

  host_interface dut (
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .spi_rst_n(spi_rst_n),
    .dp_clk(dp_clk), .dp_rst_n(dp_rst_n),
    .pll_lock(pll_lock), .adc_active(adc_active), .sync_lock(sync_lock), .mode_2x2(mode_2x2),
    .freq_offset_a(24'h000000), .freq_offset_b(24'h000000), .tx_freq_difference(24'h000000),
    .tx_freq_shift_a(24'd0), .tx_freq_shift_b(24'd0), .tx_order_a(4'd0), .tx_order_b(4'd0),
    .tx_blank_a(1'b0), .tx_blank_b(1'b0), .order_schedule(17'd0), .blank_next(2'b00),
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

  // host timing, changed by the cases below
  real css = CSS_MIN;
  real csh = CSH_MIN;
  real csw = CSW_MIN;

  task automatic report(input string name, input bit ok, input string reason);
    if (ok) $display("PASS %s", name);
    else $display("FAIL %s %s", name, reason);
  endtask

  // mode 0 at 20 MHz, MOSI changes after each falling edge and MISO is sampled at each rising
  // edge; edges > 0 cuts the frame after that many rising edges
  task automatic frame(input logic [127:0] bits, input int length, input int edges, output logic [127:0] got);
    int stop;
    stop = edges > 0 ? length - edges : 0;
    got = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[length - 1];
    #(css);
    for (int b = length - 1; b >= stop; b--) begin
      spi_sclk = 1'b1;
      got[b] = spi_miso;
      if (b == stop) begin
        if (csh < HALF) begin
          #(csh);
          spi_cs_n = 1'b1;
          #(HALF - csh);
          spi_sclk = 1'b0;
        end else begin
          #(HALF);
          spi_sclk = 1'b0;
          #(csh - HALF);
          spi_cs_n = 1'b1;
        end
      end else begin
        #(HALF);
        spi_sclk = 1'b0;
        spi_mosi = bits[b - 1];
        #(HALF);
      end
    end
    spi_mosi = 1'b0;
    #(csw);
  endtask

  task automatic write(input logic [14:0] address, input logic [31:0] data);
    logic [127:0] got;
    frame(128'({1'b0, address, data}), 48, 0, got);
  endtask

  task automatic write_long(input logic [14:0] address, input logic [31:0] data, input int extra);
    logic [127:0] got;
    frame(128'({1'b0, address, data}) << extra, 48 + extra, 0, got);
  endtask

  task automatic read(input logic [14:0] address, output logic [31:0] data);
    logic [127:0] got;
    frame(128'({1'b1, address}) << 40, 56, 0, got);
    data = got[31:0];
  endtask

  task automatic cut_frame(input logic [14:0] address, input logic [31:0] data, input bit read_flag,
                           input int edges);
    logic [127:0] got;
    frame(128'({read_flag, address, data}), 48, edges, got);
  endtask

  // dp cycle numbers, the accept cycle and the edge of each request flip
  int dp_cycle = 0;
  int release_cycle = 0;
  int flip_cycle = -1;
  int accept_cycle = -1;
  int accepts = 0;
  logic toggle_seen = 1'b0;

  always @(posedge dp_clk) begin
    dp_cycle <= dp_cycle + 1;
  end

  always @(posedge dp_clk) begin
    #1;
    if (dut.accept) begin
      accept_cycle = dp_cycle;
      accepts++;
    end
  end

  always @(dut.request_toggle) begin
    flip_cycle = dp_cycle;
  end

  task automatic dp_reset(input int cycles);
    @(negedge dp_clk);
    dp_rst_n = 1'b0;
    repeat (cycles) @(negedge dp_clk);
    dp_rst_n = 1'b1;
    release_cycle = dp_cycle;
  endtask

  task automatic wait_armed();
    while (!dut.armed) @(posedge dp_clk);
    repeat (2) @(posedge dp_clk);
  endtask

  // events relative to the accept cycle of the next counter read
  int event_offset = 99;
  int events = 0;
  bit event_armed = 1'b0;

  always @(posedge dp_clk) begin
    #2;
    count_event[STALL_COUNTER] = 1'b0;
    // the cycle before the accept cycle
    if (event_armed && event_offset == -1 && dut.armed && dut.request_sync[0] != dut.request_sync[1]
        && dut.request_address == COUNTER + STALL_COUNTER) begin
      count_event[STALL_COUNTER] = 1'b1;
      events++;
      event_armed = 1'b0;
    end
    if (event_armed && event_offset >= 0 && accept_cycle >= 0 && dp_cycle - accept_cycle == event_offset
        && dut.op_address == COUNTER + STALL_COUNTER) begin
      count_event[STALL_COUNTER] = 1'b1;
      events++;
      event_armed = 1'b0;
    end
  end

  // forced counter visits that had to wait for an earlier visit of the same counter
  int blocked_cycles = 0;

  always @(posedge dp_clk) begin
    if (dut.counters.force_pending && dut.counters.blocked) blocked_cycles++;
  end

  int dropped_cases;
  int taken_cases;
  int first_cycle_bad = 0;
  logic [31:0] value;
  logic [31:0] previous;
  int bad;
  int count;
  string first_bad;

  // chip select and the image reset start with an edge, because the frame state has no other reset
  initial begin
    #1000;
    spi_cs_n = 1'b1;
    spi_rst_n = 1'b0;
    #100000;
    spi_rst_n = 1'b1;
    adc_a_rst_n = 1'b1;
    adc_b_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    dp_reset(4);
    wait_armed();

    // minimum setup and hold, first edge carries the read flag
    read(15'h0000, value);
    report("host_identity_min_timing", value == 32'h5850_4943, $sformatf("IDENTITY read %h", value));

    // chip select rising half a cycle after the last edge of a write, and at t_CSH
    bad = 0;
    first_bad = "";
    for (int k = 0; k < 8; k++) begin
      csh = k % 2 ? HALF : CSH_MIN;
      csw = CSW_MIN;
      write(SCRATCH, 32'hA5000000 + k);
      csh = CSH_MIN;
      read(SCRATCH, value);
      if (value !== 32'hA5000000 + k) begin
        bad++;
        if (first_bad == "") first_bad = $sformatf("frame %0d read %h", k, value);
      end
    end
    report("host_write_cs_rise", bad == 0, first_bad);

    // back to back at the minimum chip-select high time, reads and writes mixed
    bad = 0;
    first_bad = "";
    for (int k = 0; k < 6; k++) begin
      write(SCRATCH, 32'h1234_0000 + k);
      write(SCRATCH, 32'h5678_0000 + k);
      read(SCRATCH, value);
      if (value !== 32'h5678_0000 + k) begin
        bad++;
        if (first_bad == "") first_bad = $sformatf("read %h after two writes", value);
      end
      read(15'h0000, value);
      if (value !== 32'h5850_4943) begin
        bad++;
        if (first_bad == "") first_bad = $sformatf("IDENTITY read %h right after another read", value);
      end
    end
    report("host_back_to_back", bad == 0, first_bad);

    // one request per frame: cut frames, long frames and back-to-back starts
    read(SNAPSHOT_STATUS, previous);
    count = 0;
    write(SNAPSHOT_CONTROL, 32'h0000_0001);
    count++;
    cut_frame(SNAPSHOT_CONTROL, 32'h0000_0001, 1'b0, 47);
    cut_frame(SNAPSHOT_CONTROL, 32'h0000_0001, 1'b0, 10);
    write_long(SNAPSHOT_CONTROL, 32'h0000_0001, 30);
    count++;
    write(SNAPSHOT_CONTROL, 32'h0000_0001);
    count++;
    csh = HALF;
    write(SNAPSHOT_CONTROL, 32'h0000_0001);
    count++;
    csh = CSH_MIN;
    read(SNAPSHOT_STATUS, value);
    report("host_one_request_per_frame", value[15:8] == previous[15:8] + 8'(count),
           $sformatf("sequence went from %0d to %0d after %0d starts", previous[15:8], value[15:8], count));

    // a dp reset after an odd number of requests must not replay the held request
    if (dut.request_toggle) read(15'h0000, value);
    write(SNAPSHOT_CONTROL, 32'h0000_0001);
    if (!dut.request_toggle) $display("FAIL host_no_replay_after_dp_reset request toggle even before the reset");
    dp_reset(3);
    wait_armed();
    repeat (40) @(posedge dp_clk);
    read(SNAPSHOT_STATUS, value);
    report("host_no_replay_after_dp_reset", value[15:8] == 8'd0,
           $sformatf("sequence %0d after a dp reset with the toggle odd", value[15:8]));

    // a read while dp is in reset returns zero
    fork
      begin
        @(negedge dp_clk);
        dp_rst_n = 1'b0;
      end
      read(15'h0000, value);
    join
    dp_rst_n = 1'b1;
    release_cycle = dp_cycle;
    report("host_read_in_dp_reset", value == 32'd0, $sformatf("IDENTITY read %h during a dp reset", value));
    wait_armed();

    // dp reset released at every point of a write frame, taken or dropped by the flip's edge
    bad = 0;
    first_bad = "";
    dropped_cases = 0;
    taken_cases = 0;
    for (int shift = 0; shift < 48; shift++) begin
      int flip_edge;
      fork
        write(SCRATCH, 32'hC0DE_0000 + shift);
        begin
          @(negedge dp_clk);
          dp_rst_n = 1'b0;
          #(1200000 + shift * 30000.0);
          @(negedge dp_clk);
          dp_rst_n = 1'b1;
          release_cycle = dp_cycle;
        end
      join
      flip_edge = flip_cycle - release_cycle;
      wait_armed();
      read(SCRATCH, value);
      if (flip_edge < 31 && value !== 32'd0) begin
        bad++;
        if (first_bad == "") first_bad = $sformatf("taken with the flip at edge %0d after release", flip_edge);
      end
      if (flip_edge < 31) dropped_cases++;
      if (flip_edge > 33) taken_cases++;
      if (flip_edge > 33 && value !== 32'hC0DE_0000 + shift) begin
        bad++;
        if (first_bad == "") first_bad = $sformatf("dropped with the flip at edge %0d after release, read %h",
                                                  flip_edge, value);
      end
    end
    report("host_dp_reset_mid_frame", bad == 0 && dropped_cases > 0 && taken_cases > 0,
           $sformatf("%s (%0d flips before edge 31, %0d after edge 33)", first_bad, dropped_cases, taken_cases));

    // a write in the first dp cycles after the release, repeated until it is taken
    bad = 0;
    first_bad = "";
    dp_reset(2);
    count = 0;
    do begin
      write(SCRATCH, 32'h0000_00AA);
      count++;
      read(SCRATCH, value);
    end while (value !== 32'h0000_00AA && count < 4);
    report("host_first_access_after_reset", value === 32'h0000_00AA,
           $sformatf("SCRATCH %h after %0d writes", value, count));

    // quasi-static register after an odd and an even number of writes, then an adc reset with
    // its clock stopped, as on a clock loss
    for (int writes = 1; writes <= 4; writes++) begin
      logic expect_value;
      logic [31:0] in_reset;
      for (int k = 0; k < writes; k++) begin
        write(RX_CONTROL_A, 32'(k % 2 == 0));
      end
      expect_value = (writes - 1) % 2 == 0;
      repeat (40) @(posedge dp_clk);
      @(negedge adc_a_clk);
      adc_a_run = 1'b0;
      adc_a_rst_n = 1'b0;
      repeat (10) @(posedge dp_clk);
      read(STATUS, in_reset);
      #200000;
      adc_a_run = 1'b1;
      repeat (6) @(posedge adc_a_clk);
      @(negedge adc_a_clk);
      adc_a_rst_n = 1'b1;
      // an access in the first adc cycle after the release
      @(posedge adc_a_clk);
      #1;
      if (rx_spectral_invert_a !== 1'b0 && rx_spectral_invert_a !== expect_value) first_cycle_bad++;
      repeat (60) @(posedge adc_a_clk);
      read(STATUS, value);
      read(RX_CONTROL_A, previous);
      report($sformatf("host_qs_adc_reset_after_%0d_writes", writes),
             rx_spectral_invert_a === expect_value && previous[0] === expect_value && value[12] && !in_reset[12],
             $sformatf("rx_spectral_invert_a %b, register %b, current %b after and %b in reset",
                       rx_spectral_invert_a, previous[0], value[12], in_reset[12]));
    end

    report("host_qs_first_adc_cycle", first_cycle_bad == 0,
           $sformatf("%0d releases showed a value neither reset nor written", first_cycle_bad));

    // a write while the dac domain is in reset reaches it after the release
    @(negedge dac_clk);
    dac_run = 1'b0;
    dac_rst_n = 1'b0;
    write(DAC_CONTROL, 32'h0000_0003);
    write(DAC_CONTROL, 32'h0000_0002);
    #100000;
    dac_run = 1'b1;
    repeat (4) @(posedge dac_clk);
    @(negedge dac_clk);
    dac_rst_n = 1'b1;
    repeat (60) @(posedge dac_clk);
    read(STATUS, value);
    report("host_qs_write_in_dac_reset", {dac_spectral_invert, dac_output_enable} == 2'b10 && value[14],
           $sformatf("dac outputs %b%b, current_dac %b", dac_spectral_invert, dac_output_enable, value[14]));

    // an equalized symbol before the dp side is armed is not an order change
    dp_reset(2);
    repeat (5) @(posedge dp_clk);
    @(negedge dp_clk);
    eq_valid = 1'b1;
    eq_first = 1'b1;
    eq_stream = 1'b0;
    eq_order = 4'd6;
    @(negedge dp_clk);
    eq_stream = 1'b1;
    @(negedge dp_clk);
    eq_valid = 1'b0;
    eq_first = 1'b0;
    wait_armed();
    read(INTERRUPT_STATUS, previous);
    read(15'h0012, value);
    report("host_order_change_before_armed", previous[8] == 1'b0 && value[7:0] == 8'h66,
           $sformatf("INTERRUPT_STATUS %h after a symbol taken before the dp side was armed, ORDER_IN_FORCE %h",
                     previous, value));

    // counter read against an event at each cycle around the accept cycle
    bad = 0;
    first_bad = "";
    read(COUNTER + STALL_COUNTER, previous);
    for (int offset = -1; offset <= 8; offset++) begin
      int included;
      int expected_low;
      int expected_high;
      for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
        logic [31:0] earlier;
        read(COUNTER + STALL_COUNTER, earlier);
        csw = CSW_MIN + repeat_index * 3.0 * DP_HALF * 0.37;
        event_offset = offset;
        event_armed = 1'b1;
        read(COUNTER + STALL_COUNTER, value);
        if (event_armed) begin
          bad++;
          if (first_bad == "") first_bad = $sformatf("event at offset %0d never driven", offset);
        end
        event_armed = 1'b0;
        included = value - earlier;
        expected_low = offset <= 3 ? 1 : 0;
        expected_high = offset <= 5 ? 1 : 0;
        if (included < expected_low || included > expected_high) begin
          bad++;
          if (first_bad == "")
            first_bad = $sformatf("event at cycle %0d after accept: read gained %0d", offset, included);
        end
        csw = CSW_MIN;
      end
    end
    repeat (100) @(posedge dp_clk);
    read(COUNTER + STALL_COUNTER, value);
    report("host_counter_read_against_event", bad == 0 && blocked_cycles > 0,
           $sformatf("%s (%0d cycles with a forced visit blocked)", first_bad, blocked_cycles));
    report("host_counter_exact", value - previous == 32'(events),
           $sformatf("counter gained %0d over %0d events", value - previous, events));

    $display("probe finished");
    $finish;
  end

endmodule
