`timescale 1ps/1ps

module top_resets_tb;

  localparam logic [14:0] IDENTITY = 15'h0000;
  localparam logic [14:0] SCRATCH = 15'h0003;
  localparam logic [14:0] INTERRUPT_STATUS = 15'h0004;
  localparam logic [14:0] STATUS = 15'h0010;
  localparam logic [14:0] ORDER_REQUEST = 15'h0011;
  localparam logic [14:0] ORDER_IN_FORCE = 15'h0012;
  localparam logic [14:0] ORDER_SCHEDULE = 15'h0013;
  localparam logic [14:0] RX_CONTROL_A = 15'h0030;
  localparam logic [14:0] TX_CONTROL = 15'h0032;
  localparam logic [14:0] DAC_CONTROL = 15'h0033;
  localparam logic [14:0] COUNTER = 15'h0100;
  localparam logic [31:0] IDENTITY_VALUE = 32'h58504943;
  localparam real DP_PS = 1.0e6 / 70.0;
  localparam real WORD_PS = 1.0e6 / 112.0;

  // counters of the registers chapter
  localparam int PAYLOAD_OVERFLOW = 7;
  localparam int PAYLOAD_STALL = 8;
  localparam int TX_UNDERFLOW_A = 9;
  // both DAC FIFOs share one pointer pair and one underflow counter
  localparam int TX_UNDERFLOW_B = TX_UNDERFLOW_A;
  localparam int CODED_STALL = 11;
  localparam int ADC_LOSS_A = 28;

  // clocks within the specification's tolerances, as in the top-level testbench
  logic ref_clk, dac_clk;
  logic ref_enable = 1'b1;
  logic dac_enable = 1'b1;
  tb_clock #(.PERIOD_PS(40000.0), .PPM(30.0), .DRIFT_PPM_PER_US(0.5), .DRIFT_LIMIT_PPM(20.0))
    reference (.enable(ref_enable), .clk(ref_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(-70.0), .DRIFT_PPM_PER_US(1.0), .DRIFT_LIMIT_PPM(25.0))
    dac_clock (.enable(dac_enable), .clk(dac_clk));

  logic adc_a_enable = 1'b1, adc_b_enable = 1'b1;
  logic adc_a_clk, adc_a_frame, adc_b_clk, adc_b_frame;
  logic [3:0] adc_a_lane, adc_b_lane;
  logic adc_a_done, adc_b_done;
  adc_lane_driver #(.PLUSARG("adc_a_file"), .PPM(75.0), .DRIFT_PPM_PER_US(1.0), .DRIFT_LIMIT_PPM(25.0), .HOLD(1'b1))
    adc_a (.enable(adc_a_enable), .frame_error(1'b0), .dclk(adc_a_clk), .lane(adc_a_lane), .frame(adc_a_frame),
           .done(adc_a_done));
  adc_lane_driver #(.PLUSARG("adc_b_file"), .PPM(-80.0), .DRIFT_PPM_PER_US(1.0), .DRIFT_LIMIT_PPM(20.0), .HOLD(1'b1))
    adc_b (.enable(adc_b_enable), .frame_error(1'b0), .dclk(adc_b_clk), .lane(adc_b_lane), .frame(adc_b_frame),
           .done(adc_b_done));

  // device
  logic host_reset_n = 1'b1;
  logic [7:0] dac_lane;
  logic dac_frame, dac_dclk;
  logic spi_sclk, spi_cs_n, spi_mosi, spi_miso, host_irq;
  logic ss_clk, ss_valid, ss_first, ss_ready;
  logic [31:0] ss_data;
  logic cb_clk, cb_ready;
  logic cb_valid, cb_first;
  logic [7:0] cb_data;
  logic source_valid, source_first;
  logic [7:0] source_data;

  // a byte forced onto the bus outside the protocol, to see that a port in reset refuses it
  logic stray_byte = 1'b0;

  assign cb_valid = stray_byte | source_valid;
  assign cb_first = stray_byte | source_first;
  assign cb_data = stray_byte ? 8'ha5 : source_data;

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

  spi_host #(.READ_FLAG(1'b1)) spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  ss_sink sink (.clk(ss_clk), .ss_data(ss_data), .ss_valid(ss_valid), .ss_first(ss_first), .ss_ready(ss_ready));
  cb_source source (.clk(cb_clk), .cb_ready(cb_ready), .cb_data(source_data), .cb_valid(source_valid),
                    .cb_first(source_first));
  dac_lane_capture dac (.dclk(dac_dclk), .lane(dac_lane), .frame(dac_frame));

  // reporting
  int failures = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok)
      $display("PASS %s %s", name, detail);
    else begin
      $display("FAIL %s %s", name, detail);
      failures++;
    end
  endtask

  task automatic fail_unless(inout int errors, inout string detail, input bit ok, input string text);
    if (!ok) begin
      errors++;
      detail = {detail, detail == "" ? "" : "; ", text};
    end
  endtask

  // soft-symbol words at the pins, every rising ss_clk edge with ss_valid high
  integer word_file = 0;
  longint unsigned pin_words = 0;
  int words_after_fall = 0;
  int most_after_fall = 0;
  bit ready_seen = 1'b1;

  initial begin
    string path;
    if ($value$plusargs("words_file=%s", path)) begin
      word_file = $fopen(path, "w");
      if (word_file == 0)
        $fatal(1, "top_resets_tb: cannot open %s", path);
    end
  end

  // The companion device must take the words of the three edges after the one at which it drives
  // ss_ready low, so a fourth word after a fall is a fault of the device.
  always @(posedge ss_clk) begin
    if (ss_valid === 1'b1) begin
      pin_words++;
      if (word_file != 0)
        $fwrite(word_file, "%0d %08h\n", ss_first, ss_data);
      if (!ready_seen) begin
        words_after_fall++;
        if (words_after_fall > most_after_fall)
          most_after_fall = words_after_fall;
      end
    end
    if (ss_ready === 1'b1 && !ready_seen)
      words_after_fall = 0;
    ready_seen = ss_ready === 1'b1;
  end

  // coded bytes transferred, and dp cycles with cb_ready low
  longint unsigned coded_bytes = 0;
  longint unsigned ready_low_cycles = 0;
  longint unsigned ready_falls = 0;
  bit ready_last = 1'b0;

  always @(posedge cb_clk)
    if (cb_valid === 1'b1 && !stray_byte)
      coded_bytes++;

  always @(posedge dut.dp_clk) begin
    if (cb_ready !== 1'b1)
      ready_low_cycles++;
    if (ready_last && cb_ready !== 1'b1)
      ready_falls++;
    ready_last = cb_ready === 1'b1;
  end

  // cb_ready high once the dac domain has been in reset for two dp edges, which allows for the
  // registered output
  int ready_in_dac_reset = 0;
  int dac_reset_edges = 0;

  always @(posedge dut.dp_clk) begin
    dac_reset_edges = dut.dac_rst_n === 1'b0 ? dac_reset_edges + 1 : 0;
    if (dac_reset_edges > 2 && cb_ready !== 1'b0)
      ready_in_dac_reset++;
  end

  // domain resets seen from the testbench, counted on their falling edges
  int domain_falls [4] = '{0, 0, 0, 0};

  always @(negedge dut.adc_a_rst_n) domain_falls[0]++;
  always @(negedge dut.adc_b_rst_n) domain_falls[1]++;
  always @(negedge dut.dac_rst_n) domain_falls[2]++;
  always @(negedge dut.dp_rst_n) domain_falls[3]++;

  // samples that leave a converter domain while it is in reset, and samples that the other one delivers
  int valid_in_reset [2] = '{0, 0};
  longint unsigned good_samples [2] = '{0, 0};

  always @(posedge dut.dp_clk) begin
    if (dut.bb_valid_a === 1'b1 && dut.bb_ok_a === 1'b1) begin
      good_samples[0]++;
      if (dut.adc_a_rst_n !== 1'b1)
        valid_in_reset[0]++;
    end
    if (dut.bb_valid_b === 1'b1 && dut.bb_ok_b === 1'b1) begin
      good_samples[1]++;
      if (dut.adc_b_rst_n !== 1'b1)
        valid_in_reset[1]++;
    end
  end

  // The aligner word that the decimator takes in the first adc cycles after a release, read at the
  // rising edges before they update it.
  logic [2:0] first_words_valid [2];
  logic [2:0] first_writes [2];

  initial begin
    first_words_valid[0] = 3'b000;
    first_words_valid[1] = 3'b000;
    first_writes[0] = 3'b000;
    first_writes[1] = 3'b000;
  end

  always @(posedge dut.adc_a_rst_n)
    for (int cycle = 0; cycle < 3; cycle++) begin
      @(posedge dut.adc_a_sclk);
      first_words_valid[0][cycle] = dut.front_end_a.core.word_valid;
      first_writes[0][cycle] = dut.front_end_a.core.sample_write;
    end

  always @(posedge dut.adc_b_rst_n)
    for (int cycle = 0; cycle < 3; cycle++) begin
      @(posedge dut.adc_b_sclk);
      first_words_valid[1][cycle] = dut.front_end_b.core.word_valid;
      first_writes[1][cycle] = dut.front_end_b.core.sample_write;
    end

  // ports while the dp domain is in reset, and unknown control outputs once the device is up
  int busy_in_reset = 0;
  int reset_samples = 0;
  bit watch_unknown = 1'b0;
  int unknown_outputs = 0;
  string first_unknown = "";

  always @(posedge ref_clk or negedge ss_clk) begin
    if (dut.dp_rst_n === 1'b0) begin
      reset_samples++;
      if (ss_valid !== 1'b0 || cb_ready !== 1'b0 || host_irq !== 1'b0)
        busy_in_reset++;
    end
    if (watch_unknown &&
        ((^{ss_valid, ss_first, cb_ready, host_irq, ss_clk, cb_clk, dac_frame, dac_dclk, dac_lane}) === 1'bx ||
         (ss_valid === 1'b1 && (^ss_data) === 1'bx) || (!spi_cs_n && spi_miso === 1'bx))) begin
      if (unknown_outputs == 0)
        $sformat(first_unknown, "at %0t ps: ss_valid %b cb_ready %b host_irq %b dac_frame %b dac_lane %b miso %b",
                 $time, ss_valid, cb_ready, host_irq, dac_frame, dac_lane, spi_miso);
      unknown_outputs++;
    end
  end

  // host helpers
  task automatic read_counter(input int number, output logic [31:0] value);
    spi.read(COUNTER + 15'(number), value);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input real limit_ps,
                             output logic [31:0] status, output real waited_ps);
    real start;
    start = $realtime;
    spi.read(STATUS, status);
    while ((status & mask) !== wanted && $realtime - start < limit_ps)
      spi.read(STATUS, status);
    waited_ps = $realtime - start;
  endtask

  // frame cut short by chip select after some rising edges
  task automatic cut_frame(input bit read, input logic [14:0] address, input logic [31:0] data, input int edges);
    logic [127:0] bits, ignored;
    bits = read ? 128'({1'b1, address, 40'h0}) : 128'({1'b0, address, data});
    spi.frame(bits >> ((read ? 56 : 48) - edges), edges, ignored);
  endtask

  // start-up with both converters held, then the ADC lanes released B later than A by the far-end
  // time between the first words of the two model files (686 words)
  task automatic start_up();
    logic [31:0] value;
    bit ok;
    host_reset_n = 1'b0;
    #(2_000_000);
    host_reset_n = 1'b1;
    ok = 1'b0;
    for (int n = 0; n < 40 && !ok; n++) begin
      spi.read(IDENTITY, value);
      ok = value === IDENTITY_VALUE;
    end
    check("start_up", ok, ok ? "IDENTITY read after the host reset" : "IDENTITY never read back");
    spi.write(TX_CONTROL, 32'h1);
    spi.write(DAC_CONTROL, 32'h1);
    watch_unknown = 1'b1;
    source.enable_traffic = 1'b1;
    adc_a.hold = 1'b0;
    #(686.0 * WORD_PS);
    adc_b.hold = 1'b0;
  endtask

  // soft-symbol stalls

  task automatic ready_hold(input int cycles);
    sink.hold_ready_low(cycles);
    repeat (cycles + 4) @(posedge ss_clk);
  endtask

  task automatic soft_symbol_stalls(input bit stalls);
    logic [31:0] status, overflow_before, overflow_after, stall_before, stall_after;
    real waited;
    string detail;
    int errors;
    longint unsigned words_before;

    wait_status(32'h0c0, 32'h0c0, 1.2e9, status, waited);
    while (pin_words < 1600 && waited < 1.6e9) begin
      #(10_000_000);
      waited += 10_000_000;
    end
    $display("INFO soft words flowing at %0d ns, STATUS %08h, %0d words", $time / 1000, status, pin_words);
    if (!stalls) begin
      // the reference run lasts as long as the stalled one and one more symbol period
      #(12 * 2040 * DP_PS + 3000 * DP_PS + 120_000_000);
      $display("INFO reference end %0d words", pin_words);
      return;
    end

    // holds at the companion limit of 600 cycles with a symbol period of ready between them
    errors = 0;
    detail = "";
    read_counter(PAYLOAD_OVERFLOW, overflow_before);
    read_counter(PAYLOAD_STALL, stall_before);
    words_before = pin_words;
    $display("INFO holds_start %0d words", pin_words);
    for (int hold = 0; hold < 12; hold++) begin
      ready_hold(600);
      repeat (1440) @(posedge ss_clk);
    end
    read_counter(PAYLOAD_OVERFLOW, overflow_after);
    read_counter(PAYLOAD_STALL, stall_after);
    $display("INFO holds_end %0d words", pin_words);
    fail_unless(errors, detail, overflow_after == overflow_before,
                $sformatf("payload_overflow went from %0d to %0d", overflow_before, overflow_after));
    fail_unless(errors, detail, stall_after - stall_before >= 12 * 500,
                $sformatf("payload_stall rose by %0d, under 500 cycles a hold", stall_after - stall_before));
    fail_unless(errors, detail, pin_words - words_before > 8000,
                $sformatf("%0d words sent over the holds", pin_words - words_before));
    if (detail == "")
      $sformat(detail, "12 holds of 600 cycles: %0d words, payload_stall +%0d, payload_overflow %0d", pin_words - words_before,
                stall_after - stall_before, overflow_after);
    check("ss_holds_within_limit", errors == 0, detail);

    check("ss_words_after_ready_fall", most_after_fall <= 3 && pin_words > words_before,
          $sformatf("at most %0d words after a fall of ss_ready, 3 allowed", most_after_fall));

    // a hold beyond the FIFO depth loses words, which the counter shows
    $display("INFO over_limit_start %0d words", pin_words);
    ready_hold(3000);
    $display("INFO over_limit_end %0d words", pin_words);
    repeat (3 * 1440) @(posedge ss_clk);
    $display("INFO stall_end %0d words", pin_words);
    read_counter(PAYLOAD_OVERFLOW, overflow_after);
    $display("INFO overflow_words %0d words", overflow_after - overflow_before);
    check("ss_hold_over_limit_counted", overflow_after > overflow_before,
          $sformatf("payload_overflow went from %0d to %0d over a hold of 3000 cycles", overflow_before,
                    overflow_after));
  endtask

  // coded bits

  // The testbench's own counts are taken at the request edge of each counter read (rising edge 16), so
  // that they cover the same cycles as the counter within the few cycles of the accept.
  task automatic coded_window(input real length_ps, output longint unsigned bytes, output longint unsigned low,
                              output logic [31:0] stall_count);
    logic [31:0] stall_start, stall_end;
    longint unsigned bytes_start, low_start, bytes_end, low_end;
    fork
      read_counter(CODED_STALL, stall_start);
      begin
        repeat (16) @(posedge spi_sclk);
        bytes_start = coded_bytes;
        low_start = ready_low_cycles;
      end
    join
    #(length_ps);
    fork
      read_counter(CODED_STALL, stall_end);
      begin
        repeat (16) @(posedge spi_sclk);
        bytes_end = coded_bytes;
        low_end = ready_low_cycles;
      end
    join
    bytes = bytes_end - bytes_start;
    low = low_end - low_start;
    stall_count = stall_end - stall_start;
  endtask

  // Bytes a window needs at the orders in force, 50 x order per polarization and symbol. The source offers
  // more than that, so the FIFOs stay near full and the bytes taken differ from the need by about a block.
  task automatic coded_case(input string name, input int pause_percent, input real length_ps);
    logic [31:0] orders, stall_count;
    longint unsigned bytes, low, falls_before;
    real need;
    int errors;
    string detail;
    errors = 0;
    detail = "";
    source.pause_percent = pause_percent;
    #(4 * 20_571_000);
    spi.read(ORDER_IN_FORCE, orders);
    falls_before = ready_falls;
    coded_window(length_ps, bytes, low, stall_count);
    need = length_ps / 20_571_000.0 * 50.0 * (orders[11:8] + orders[15:12]);
    fail_unless(errors, detail, orders[11:8] != 0 && orders[15:12] != 0,
                $sformatf("ORDER_IN_FORCE %08h has no transmit order", orders));
    fail_unless(errors, detail, bytes > need - 300 && bytes < need + 300,
                $sformatf("%0d bytes taken in %.0f us against %.0f needed", bytes, length_ps / 1.0e6, need));
    fail_unless(errors, detail, stall_count + 16 >= low && stall_count <= low + 16,
                $sformatf("coded_stall rose by %0d against %0d cycles with cb_ready low", stall_count, low));
    if (pause_percent == 0)
      fail_unless(errors, detail, ready_falls > falls_before,
                  "cb_ready never fell with bytes offered at the bus limit");
    if (detail == "")
      $sformat(detail, "%0d bytes in %.0f us against %.0f needed, coded_stall +%0d for %0d low cycles, %0d falls",
               bytes, length_ps / 1.0e6, need, stall_count, low, ready_falls - falls_before);
    check(name, errors == 0, detail);
  endtask

  // companion pause of three symbol periods
  task automatic coded_long_pause();
    longint unsigned resumed;
    source.pause_percent = 0;
    source.enable_traffic = 1'b0;
    #(3 * 20_571_000);
    source.enable_traffic = 1'b1;
    resumed = coded_bytes;
    #(2 * 20_571_000);
    check("coded_bits_resume_after_pause", coded_bytes - resumed > 100 && cb_ready !== 1'bx,
          $sformatf("%0d bytes taken in two symbol periods after a pause of three", coded_bytes - resumed));
  endtask

  // counter 10 (coded_framing) counts the cycles with framing_error
  localparam int FRAMING_COUNTER = 10;
  int framing_pulses = 0;

`ifdef TRANSMIT_PROBES
  always @(posedge dut.dp_clk)
    if (dut.framing_error === 1'b1)
      framing_pulses++;
`endif

  // one stray first byte while the source pauses, offered after cb_ready was high at two edges
  task automatic coded_framing();
    logic [31:0] count_before, count_after;
    longint unsigned resumed;
    int pulses_before;
    int high_edges;
    real waited;
    int errors;
    string detail;
    errors = 0;
    detail = "";
    count_before = 0;
    count_after = 0;
    pulses_before = framing_pulses;
    if (FRAMING_COUNTER >= 0)
      read_counter(FRAMING_COUNTER, count_before);
    source.enable_traffic = 1'b0;
    high_edges = 0;
    waited = 0.0;
    while (high_edges < 2 && waited < 3 * 20_571_000.0) begin
      @(posedge cb_clk);
      high_edges = cb_ready === 1'b1 ? high_edges + 1 : 0;
      waited += DP_PS;
    end
    fail_unless(errors, detail, high_edges == 2, "cb_ready not high for three symbol periods of pause");
    if (high_edges == 2) begin
      @(posedge dut.dp_clk);
      #(1000);
      stray_byte = 1'b1;
      @(posedge dut.dp_clk);
      #(1000);
      stray_byte = 1'b0;
    end

    source.enable_traffic = 1'b1;
    resumed = coded_bytes;
    #(2 * 20_571_000);
    if (FRAMING_COUNTER >= 0)
      read_counter(FRAMING_COUNTER, count_after);
    fail_unless(errors, detail, coded_bytes - resumed > 100,
                $sformatf("%0d bytes taken in two symbol periods after the stray byte", coded_bytes - resumed));
    fail_unless(errors, detail, framing_pulses > pulses_before, "no framing_error pulse at the transmit chain");
    if (FRAMING_COUNTER < 0)
      fail_unless(errors, detail, 1'b0,
                  $sformatf("%0d framing_error pulses, but no counter of the registers chapter holds them",
                            framing_pulses - pulses_before));
    else
      fail_unless(errors, detail, count_after - count_before == framing_pulses - pulses_before,
                  $sformatf("counter %0d rose by %0d for %0d framing_error pulses", FRAMING_COUNTER,
                            count_after - count_before, framing_pulses - pulses_before));
    if (detail == "")
      $sformat(detail, "%0d framing errors counted, %0d bytes taken after the stray byte",
               framing_pulses - pulses_before, coded_bytes - resumed);
    check("coded_bits_framing_counted", errors == 0, detail);
  endtask

  // DAC clock 50 % fast, beyond what the transmit chain can fill, then back to its own rate
  task automatic dac_underflow();
    logic [31:0] a_before, b_before, a_fast, b_fast, a_after, b_after, status;
    real waited;
    real ppm;
    int errors;
    string detail;
    errors = 0;
    detail = "";
    read_counter(TX_UNDERFLOW_A, a_before);
    read_counter(TX_UNDERFLOW_B, b_before);
    ppm = dac_clock.ppm;
    dac_clock.ppm = -340000.0;
    #(30_000_000);
    wait_status(32'h4008, 32'h4008, 40.0e6, status, waited);
    #(120_000_000);
    read_counter(TX_UNDERFLOW_A, a_fast);
    read_counter(TX_UNDERFLOW_B, b_fast);
    dac_clock.ppm = ppm;
    #(10_000_000);
    wait_status(32'h4008, 32'h4008, 40.0e6, status, waited);
    #(3 * 20_571_000);
    read_counter(TX_UNDERFLOW_A, a_before);
    read_counter(TX_UNDERFLOW_B, b_before);
    #(100_000_000);
    read_counter(TX_UNDERFLOW_A, a_after);
    read_counter(TX_UNDERFLOW_B, b_after);
    fail_unless(errors, detail, a_fast != 0 && b_fast != 0,
                $sformatf("tx_underflow_a %0d and _b %0d after 120 us at 170 MHz", a_fast, b_fast));
    fail_unless(errors, detail, a_after == a_before && b_after == b_before,
                $sformatf("underflows went on at 112 MHz, a %0d to %0d, b %0d to %0d", a_before, a_after,
                          b_before, b_after));
    fail_unless(errors, detail, a_after == b_after,
                $sformatf("tx_underflow_a %0d and _b %0d differ once the underflows have stopped", a_after, b_after));
    if (detail == "")
      $sformat(detail, "tx_underflow_a %0d and _b %0d after 120 us at 170 MHz, both %0d and none added in 100 us after the return",
               a_fast, b_fast, a_after);
    check("dac_underflow_counted", errors == 0, detail);
  endtask

  // single-domain resets in traffic

  // Returns at the first dp edge after the domain (0 adc_a, 1 adc_b, 2 dac, 3 dp) leaves reset, or after
  // the limit with released low.
  function automatic logic domain_reset_n(input int which);
    case (which)
      0: return dut.adc_a_rst_n;
      1: return dut.adc_b_rst_n;
      2: return dut.dac_rst_n;
      default: return dut.dp_rst_n;
    endcase
  endfunction

  task automatic wait_release(input int which, input real limit_ps, output bit released);
    real start;
    bit seen_low;
    start = $realtime;
    seen_low = domain_reset_n(which) !== 1'b1;
    released = 1'b0;
    while (!released && $realtime - start < limit_ps) begin
      @(posedge dut.dp_clk);
      if (domain_reset_n(which) !== 1'b1)
        seen_low = 1'b1;
      else if (seen_low)
        released = 1'b1;
    end
  endtask

  // One stray byte in the dp cycle that follows the current one, captured by the device on its falling edge.
  task automatic offer_stray_byte(inout int errors, inout string detail);
    #(1000);
    stray_byte = 1'b1;
    @(negedge dut.dp_clk);
    fail_unless(errors, detail, cb_ready === 1'b0, "cb_ready high in the first dp cycle after the release");
    @(posedge dut.dp_clk);
    #(1000);
    stray_byte = 1'b0;
  endtask

  // A converter domain in traffic, its clock stopped or its PLL unlocked by 3 % steps of the clock. The
  // steps repeat every 2 us, so the PLL loses lock again before the start sequence can finish.
  task automatic converter_reset(input int which, input bit unlock, input int writes_before, input int writes_down);
    string name;
    logic [31:0] value, status_down, status_up, losses_before, losses_after, interrupts, readback;
    logic [14:0] control_address;
    logic domain_in_reset;
    logic reloaded;
    bit released;
    logic ready_before;
    int ready_count_before;
    int falls_before [4];
    longint unsigned other_before;
    real down_time, waited;
    int errors;
    string detail;
    bit host_done;
    int current_bit;
    errors = 0;
    detail = "";
    name = which == 0 ? "adc_a" : which == 1 ? "adc_b" : "dac";
    current_bit = 12 + which;
    control_address = which < 2 ? RX_CONTROL_A + 15'(which) : DAC_CONTROL;
    foreach (domain_falls[domain]) falls_before[domain] = domain_falls[domain];
    losses_before = 0;
    if (which < 2)
      read_counter(ADC_LOSS_A + which, losses_before);
    spi.write(INTERRUPT_STATUS, 32'h3ff);

    // The control register is written with 1, which is not its reset value, before the reset, while the
    // domain is down, or both. A count that leaves the crossing's toggle where the reset puts its
    // acknowledge can only be delivered by the reload.
    repeat (writes_before)
      spi.write(control_address, 32'h1);
    wait_status(32'h1 << current_bit, 32'h1 << current_bit, 40.0e6, status_up, waited);
    ready_before = cb_ready;
    ready_count_before = ready_in_dac_reset;
    down_time = $realtime;
    other_before = which == 0 ? good_samples[1] : good_samples[0];
    host_done = 1'b0;
    fork
      if (unlock)
        while (!host_done) begin
          adc_a.bit_clock.ppm = 30075.0;
          #(1_000_000);
          adc_a.bit_clock.ppm = 75.0;
          #(1_000_000);
        end
      else begin
        case (which)
          0: adc_a_enable = 1'b0;
          1: adc_b_enable = 1'b0;
          default: dac_enable = 1'b0;
        endcase
        wait (host_done);
      end
      begin
        #(3_000_000);
        repeat (writes_down)
          spi.write(control_address, 32'h1);
        spi.read(STATUS, status_down);
        domain_in_reset = which == 0 ? dut.adc_a_rst_n : which == 1 ? dut.adc_b_rst_n : dut.dac_rst_n;
        spi.read(IDENTITY, value);
        fail_unless(errors, detail, value === IDENTITY_VALUE,
                    $sformatf("IDENTITY %08h while the domain is down", value));
        fail_unless(errors, detail, domain_in_reset === 1'b0, "domain out of reset before the clock returned");
        if (which == 2)
          fail_unless(errors, detail, dac_lane === 8'h00 && dac_frame === 1'b0,
                      $sformatf("DAC lanes %02h frame %b while the dac domain is down", dac_lane, dac_frame));
        host_done = 1'b1;
      end
    join
    case (which)
      0: adc_a_enable = 1'b1;
      1: adc_b_enable = 1'b1;
      default: dac_enable = 1'b1;
    endcase

    // a write, a read and, on the dac, a stray coded byte from the first dp cycle after the release
    wait_release(which, 60.0e6, released);
    down_time = $realtime - down_time;
    if (!released) begin
      check({name, unlock ? "_unlock_alone" : "_stop_alone"}, 1'b0, "the domain did not leave reset within 60 us");
      return;
    end
    if (which == 2)
      dac.clear_counts();
    fork
      if (which == 2)
        offer_stray_byte(errors, detail);
      begin
        spi.write(control_address, 32'h1);
        spi.read(control_address, readback);
      end

      // The write above is requested 2.4 us after the release, so the domain's value before then comes
      // from the reload alone.
      begin
        #(1_500_000);
        case (which)
          0: reloaded = dut.host.rx_spectral_invert_a;
          1: reloaded = dut.host.rx_spectral_invert_b;
          default: reloaded = dut.host.dac_output_enable;
        endcase
      end
    join
    fail_unless(errors, detail, reloaded === 1'b1, "the domain does not hold 1 from the reload 1.5 us after the release");
    fail_unless(errors, detail, readback === 32'h1,
                $sformatf("control register read %08h after a write from the first cycle after the release",
                          readback));
    wait_status(32'h1 << current_bit, 32'h1 << current_bit, 40.0e6, status_up, waited);
    spi.read(STATUS, status_up);

    // outcome
    losses_after = 0;
    if (which < 2)
      read_counter(ADC_LOSS_A + which, losses_after);
    spi.read(INTERRUPT_STATUS, interrupts);
    fail_unless(errors, detail, status_up[current_bit] === 1'b1 && status_up[which + 1] === 1'b1,
                $sformatf("STATUS %08h 40 us after the release", status_up));
    fail_unless(errors, detail, status_down[current_bit] === 1'b0 && (unlock || status_down[which + 1] === 1'b0),
                $sformatf("STATUS %08h while down", status_down));
    for (int domain = 0; domain < 4; domain++)
      fail_unless(errors, detail, (domain_falls[domain] - falls_before[domain]) == (domain == which ? 1 : 0),
                  $sformatf("domain %0d reset %0d times", domain, domain_falls[domain] - falls_before[domain]));
    case (which)
      0: value = {31'h0, dut.host.rx_spectral_invert_a};
      1: value = {31'h0, dut.host.rx_spectral_invert_b};
      default: value = {31'h0, dut.host.dac_output_enable};
    endcase
    fail_unless(errors, detail, value === 32'h1, $sformatf("the domain holds %0d after the reload, 1 written", value));
    fail_unless(errors, detail, interrupts[3] === 1'b1,
                $sformatf("INTERRUPT_STATUS %08h without pll_unlock", interrupts));
    if (which < 2) begin
      fail_unless(errors, detail, valid_in_reset[which] == 0,
                  $sformatf("%0d valid samples left the domain in reset", valid_in_reset[which]));
      fail_unless(errors, detail, first_words_valid[which] === 3'b000,
                  $sformatf("valid words %b in the first three adc cycles after the release", first_words_valid[which]));
      fail_unless(errors, detail, first_writes[which][1:0] === 2'b00,
                  "a FIFO write in the first two adc cycles after the release");
      fail_unless(errors, detail, (which == 0 ? good_samples[1] : good_samples[0]) - other_before >
                                  longint'(0.9 * 28.0 * down_time / 1.0e6),
                  $sformatf("the other polarization delivered %0d samples in %.1f us",
                            (which == 0 ? good_samples[1] : good_samples[0]) - other_before, down_time / 1.0e6));
      fail_unless(errors, detail, losses_after - losses_before == (unlock ? 0 : 1),
                  $sformatf("adc_loss counter went from %0d to %0d", losses_before, losses_after));
      fail_unless(errors, detail, status_down[4 + which] === unlock,
                  $sformatf("STATUS %08h while down, active bit wrong", status_down));

      // back to the working value
      spi.write(control_address, 32'h0);
      wait_status(32'h1 << current_bit, 32'h1 << current_bit, 40.0e6, status_up, waited);
      value = which == 0 ? {31'h0, dut.host.rx_spectral_invert_a} : {31'h0, dut.host.rx_spectral_invert_b};
      fail_unless(errors, detail, value === 32'h0, "control bit not cleared after the reload");
    end else begin
      fail_unless(errors, detail, ready_in_dac_reset == ready_count_before,
                  $sformatf("cb_ready high in %0d dp cycles of the dac reset, %b before it", ready_in_dac_reset -
                            ready_count_before, ready_before));
      #(2_000_000);
      fail_unless(errors, detail, dac.words > 48 && dac.frame_errors == 0 && dac.unknown == 0,
                  $sformatf("%0d DAC words, %0d frame errors, %0d unknown after the release", dac.words,
                            dac.frame_errors, dac.unknown));
    end
    if (detail == "")
      $sformat(detail, "down %.1f us, STATUS %08h while down and %08h after, INTERRUPT_STATUS %08h%s", down_time / 1.0e6,
               status_down, status_up, interrupts, which == 2 && ready_before === 1'b1 ?
               ", cb_ready high before the stop and low in the reset" : "");
    check({name, unlock ? "_unlock_alone" : "_stop_alone"}, errors == 0, detail);
  endtask

  // the DAC lanes once the transmit FIFOs have refilled after a dac release
  task automatic dac_restart();
    bit released;
    dac.clear_counts();
    dac_enable = 1'b0;
    #(3_000_000);
    dac_enable = 1'b1;
    wait_release(2, 60.0e6, released);
    dac.clear_counts();
    repeat (48) @(posedge dut.dac_sclk);
    #(1);
    begin
      longint unsigned idle_words;
      idle_words = dac.words;
      check("dac_release_idle", dac.nonzero_words == 0 && dac.unknown == 0,
            $sformatf("%0d DAC words in the first 48 dac cycles after the release, %0d not idle, %0d unknown",
                      idle_words, dac.nonzero_words, dac.unknown));
    end
    #(3 * 20_571_000);
    check("dac_release_restart", dac.nonzero_words > 1000 && dac.frame_errors == 0,
          $sformatf("%0d of %0d DAC words carry samples three symbol periods after the release, %0d frame errors",
                    dac.nonzero_words, dac.words, dac.frame_errors));
  endtask

  // chip select raised inside frames, each followed by a frame at the minimum chip-select figures
  task automatic spi_reset();
    logic [31:0] value;
    int errors;
    string detail;
    real idle_ps, setup_ps;
    errors = 0;
    detail = "";
    idle_ps = spi.cs_idle_ps;
    setup_ps = spi.cs_setup_ps;
    spi.cs_idle_ps = 25000.0;
    spi.cs_setup_ps = 25000.0;
    spi.write(SCRATCH, 32'h600d0001);

    // a write cut before its request edge makes no request
    for (int cut = 0; cut < 4; cut++) begin
      int edges;
      edges = cut == 0 ? 1 : cut == 1 ? 16 : cut == 2 ? 30 : 47;
      cut_frame(1'b0, SCRATCH, 32'hbad00000 + edges, edges);
      spi.read(SCRATCH, value);
      fail_unless(errors, detail, value === 32'h600d0001,
                  $sformatf("SCRATCH %08h after a write cut at edge %0d", value, edges));
    end

    // a read cut after its request edge, then a write and a read right behind it
    cut_frame(1'b1, IDENTITY, 32'h0, 20);
    spi.write(SCRATCH, 32'h600d0002);
    spi.read(SCRATCH, value);
    fail_unless(errors, detail, value === 32'h600d0002, $sformatf("SCRATCH %08h after a read cut at edge 20", value));
    cut_frame(1'b1, IDENTITY, 32'h0, 40);
    spi.read(IDENTITY, value);
    fail_unless(errors, detail, value === IDENTITY_VALUE, $sformatf("IDENTITY %08h after a read cut at edge 40", value));
    spi.cs_idle_ps = idle_ps;
    spi.cs_setup_ps = setup_ps;
    if (detail == "")
      detail = "writes cut at edges 1, 16, 30 and 47 made no request, frames after cut reads at edges 20 and 40 taken, 25 ns chip-select figures";
    check("spi_reset_alone", errors == 0, detail);
  endtask

  // the whole image: host reset pin, or the reference stopped so that the datapath PLL unlocks
  task automatic dp_reset(input bit unlock);
    logic [31:0] value, during, scratch, control, order, losses, interrupts, in_force, schedule;
    int falls_before [4];
    int busy_before;
    int errors;
    string detail;
    string name;
    errors = 0;
    detail = "";
    name = unlock ? "dp_unlock_alone" : "dp_host_reset_alone";
    foreach (domain_falls[domain]) falls_before[domain] = domain_falls[domain];
    busy_before = busy_in_reset;
    spi.write(RX_CONTROL_A, 32'h1);

    // The reset falls inside a write frame, whose request edge then comes while the dp domain is down.
    // The request toggle is brought to 0 first, so that the write leaves it at 1, which differs from
    // the reset value of the dp side's copy.
    if (dut.host.spi.request_toggle === 1'b1)
      spi.read(IDENTITY, value);
    fork
      spi.write(SCRATCH, 32'h5eed0000);
      begin
        #(500_000);
        if (unlock)
          ref_enable = 1'b0;
        else
          host_reset_n = 1'b0;
      end
    join
    #(1_000_000);

    // a read while the host reset is low, none while the reference is stopped, which would flip the
    // request toggle back
    during = 32'h0;
    if (unlock)
      #(1_500_000);
    else
      fork
        spi.read(IDENTITY, during);
        #(1_500_000);
      join
    fail_unless(errors, detail, dut.adc_a_rst_n === 1'b0 && dut.adc_b_rst_n === 1'b0 && dut.dac_rst_n === 1'b0,
                $sformatf("converter resets %b %b %b during the dp reset", dut.adc_a_rst_n, dut.adc_b_rst_n,
                          dut.dac_rst_n));
    fail_unless(errors, detail, dac_lane === 8'h00, $sformatf("DAC lanes %02h during the dp reset", dac_lane));
    if (unlock)
      ref_enable = 1'b1;
    else
      host_reset_n = 1'b1;

    // every port in the first dp cycle after the release
    begin
      bit released;
      wait_release(3, 60.0e6, released);
      if (!released) begin
        check(name, 1'b0, "the dp domain did not leave reset within 60 us");
        return;
      end
    end
    fork
      begin
        #(1000);
        fail_unless(errors, detail, ss_valid === 1'b0 && ss_ready === 1'b1,
                    $sformatf("ss_valid %b with ss_ready %b in the first dp cycle", ss_valid, ss_ready));
      end
      offer_stray_byte(errors, detail);
      if (unlock)
        spi.read(SCRATCH, value);
      else
        spi.write(SCRATCH, 32'h600d0003);
    join
    if (unlock)
      fail_unless(errors, detail, value === 32'h0,
                  $sformatf("SCRATCH %08h read from the first dp cycle after the release, the write cut by the reset was taken late",
                            value));
    else begin
      spi.read(SCRATCH, value);
      fail_unless(errors, detail, value === 32'h600d0003,
                  $sformatf("SCRATCH %08h after a write from the first dp cycle after the release", value));
    end

    // registers at their reset values, every domain back
    spi.read(SCRATCH, scratch);
    spi.read(RX_CONTROL_A, control);
    spi.read(ORDER_REQUEST, order);
    spi.read(ORDER_IN_FORCE, in_force);
    spi.read(ORDER_SCHEDULE, schedule);
    read_counter(ADC_LOSS_A, losses);
    begin
      logic [31:0] status;
      real waited;
      wait_status(32'h700f, 32'h700f, 60.0e6, status, waited);
      fail_unless(errors, detail, (status & 32'h700f) == 32'h700f,
                  $sformatf("STATUS %08h 60 us after the release", status));
    end
    fail_unless(errors, detail, during === 32'h0, $sformatf("a read during the reset returned %08h", during));
    fail_unless(errors, detail, scratch === (unlock ? 32'h0 : 32'h600d0003) && control === 32'h0 && order === 32'h22 && losses === 32'h0,
                $sformatf("SCRATCH %08h RX_CONTROL_A %08h ORDER_REQUEST %08h COUNTER[28] %08h after the reset",
                          scratch, control, order, losses));
    fail_unless(errors, detail, in_force === 32'h00002200 && schedule === 32'h00000022,
                $sformatf("ORDER_IN_FORCE %08h ORDER_SCHEDULE %08h after the reset", in_force, schedule));
    fail_unless(errors, detail, busy_in_reset == busy_before,
                $sformatf("%0d samples with a port active in the reset", busy_in_reset - busy_before));
    for (int domain = 0; domain < 4; domain++)
      fail_unless(errors, detail, domain_falls[domain] - falls_before[domain] == 1,
                  $sformatf("domain %0d reset %0d times", domain, domain_falls[domain] - falls_before[domain]));
    fail_unless(errors, detail, first_words_valid[0][0] === 1'b0 && first_words_valid[1][0] === 1'b0,
                "a valid ADC word in the first adc cycle after the release");
    if (detail == "")
      $sformat(detail, "every domain reset once, ports idle in %0d samples, registers at reset values", reset_samples);
    check(name, errors == 0, detail);

    spi.write(TX_CONTROL, 32'h1);
    spi.write(DAC_CONTROL, 32'h1);
  endtask

  initial begin
    bit vectors_run;
    string detail;
    spi.set_timing(20.0, 25000.0, 10000.0, 8);
    spi.cs_idle_ps = 25000.0;
    sink.output_delay_ps = 3000.0;
    vectors_run = $test$plusargs("adc_a_file");

    #(1000);
    start_up();

    if (vectors_run)
      soft_symbol_stalls(!$test$plusargs("reference"));
    if ($test$plusargs("reference")) begin
      $display("DONE %0d failures", failures);
      $finish;
    end

    if ($test$plusargs("transmit")) begin
      coded_case("coded_bits_bus_limit", 0, 200_000_000);
      coded_case("coded_bits_pauses", 60, 200_000_000);
      coded_long_pause();
      coded_framing();
      dac_underflow();
      dac_restart();
    end

    // The coded-bit source stops, so the byte FIFOs drain and cb_ready is high when the dac stops.
    // Counting the send that follows the dp reset, the writes so far leave the send toggle even at the
    // adc_a stop and the dac stop, where only the reload delivers the value, and odd at the adc_a
    // unlock. The adc_b stop is written while down.
    source.enable_traffic = 1'b0;
    converter_reset(0, 1'b0, 1, 0);
    converter_reset(0, 1'b1, 1, 0);
    converter_reset(1, 1'b0, 0, 1);
    converter_reset(2, 1'b0, 2, 0);
    spi_reset();
    dp_reset(1'b0);
    dp_reset(1'b1);

    $sformat(detail, "%0d samples with an unknown control output %s", unknown_outputs, first_unknown);
    check("no_unknown_outputs", unknown_outputs == 0, detail);
    $display("DONE %0d failures", failures);
    $finish;
  end

  initial begin
    longint limit_us;
    limit_us = 4000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 64'd1_000_000);
    $display("FAIL timeout testbench did not finish in %0d us", limit_us);
    $finish;
  end

  final
    if (word_file != 0)
      $fclose(word_file);

endmodule
