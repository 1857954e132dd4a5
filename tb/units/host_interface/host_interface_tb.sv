`timescale 1ps/1ps

module host_interface_tb;

  localparam real DP_PERIOD = 1.0e6 / 70.0;
`ifdef UPGRADE_IMAGE
  localparam logic [7:0] IMAGE = 8'h02;
`else
  localparam logic [7:0] IMAGE = 8'h01;
`endif
  localparam logic [14:0] SCRATCH = 15'h0003;
  localparam logic [14:0] INTERRUPT_STATUS = 15'h0004;
  localparam logic [14:0] INTERRUPT_ENABLE = 15'h0005;
  localparam logic [14:0] STATUS = 15'h0010;
  localparam logic [14:0] ORDER_REQUEST = 15'h0011;
  localparam logic [14:0] ORDER_IN_FORCE = 15'h0012;
  localparam logic [14:0] ORDER_SCHEDULE = 15'h0013;
  localparam logic [14:0] RX_CONTROL_A = 15'h0030;
  localparam logic [14:0] RX_CONTROL_B = 15'h0031;
  localparam logic [14:0] SNAPSHOT_CONTROL = 15'h0040;
  localparam logic [14:0] SNAPSHOT_STATUS = 15'h0041;
  localparam logic [14:0] COUNTER = 15'h0100;
  localparam logic [14:0] SNAPSHOT_DATA = 15'h2000;

  // clocks
  logic dp_clk, adc_a_clk, adc_b_clk, dac_clk;
  tb_clock #(.PERIOD_PS(DP_PERIOD), .PPM(40.0)) dp_clock (.enable(1'b1), .clk(dp_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(90.0)) adc_a_clock (.enable(1'b1), .clk(adc_a_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(-90.0)) adc_b_clock (.enable(1'b1), .clk(adc_b_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(10.0)) dac_clock (.enable(1'b1), .clk(dac_clk));

  // resets start high so that the asynchronous resets see a falling edge
  logic spi_rst_n = 1'b1, dp_rst_n = 1'b1, adc_a_rst_n = 1'b1, adc_b_rst_n = 1'b1, dac_rst_n = 1'b1;

  // inputs
  logic [3:0] pll_lock = 4'hf;
  logic [1:0] adc_active = 2'b11;
  logic [1:0] sync_lock = 2'b00;
  logic mode_2x2 = 1'b0;
  logic [23:0] freq_offset_a = 24'h876543;
  logic [23:0] freq_offset_b = 24'h012345;
  logic [23:0] tx_freq_difference = 24'hfffc00;
  logic [23:0] tx_freq_shift_a = 24'h0, tx_freq_shift_b = 24'h0;
  logic [3:0] tx_order_a = 4'h0, tx_order_b = 4'h0;
  logic tx_blank_a = 1'b0, tx_blank_b = 1'b0;
  logic [16:0] order_schedule = 17'h1a864;
  logic [1:0] blank_next = 2'b10;
  logic [31:0] count_event = 32'h0;
  logic monitor_irq = 1'b0;
  logic eq_valid = 1'b0, eq_first = 1'b0, eq_stream = 1'b0;
  logic [15:0] eq_i = 16'h0, eq_q = 16'h0;
  logic [3:0] eq_order = 4'h0;
  logic [31:0] mon_rdata = 32'hdeadbeef;

  logic [3:0] order_request_a, order_request_b;
  logic tx_enable, host_irq, mon_request, mon_write;
  logic [14:0] mon_address;
  logic [31:0] mon_wdata;
  logic rx_spectral_invert_a, rx_spectral_invert_b, dac_output_enable, dac_spectral_invert;
  logic spi_sclk, spi_cs_n, spi_mosi, spi_miso;

  host_interface #(.IMAGE(IMAGE)) dut (.*);

  spi_host #(.READ_FLAG(1'b1)) spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // reporting
  task automatic check(input string name, input bit ok, input string detail);
    if (ok)
      $display("PASS %s %s", name, detail);
    else
      $display("FAIL %s %s", name, detail);
  endtask

  // frame monitor: request edge times and miso outside the read data
  int edges = 0;
  bit read_frame = 1'b0;
  real request_time = 0.0;
  int miso_outside = 0;

  always @(negedge spi_cs_n)
    edges = 0;

  always @(posedge spi_sclk)
    if (!spi_cs_n) begin
      edges++;
      if (edges == 1)
        read_frame = spi_mosi;
      if ((read_frame && edges == 16) || (!read_frame && edges == 48))
        request_time = $realtime;
      if (spi_miso !== 1'b0 && !(read_frame && edges >= 25 && edges <= 56))
        miso_outside++;
    end

  // dp cycle counter and event log of one counter input
  longint unsigned dp_cycle = 0;
  real event_times [$];
  int event_counter = 3;
  int event_percent = 0;
  logic [31:0] random_state = 32'h1234567;

  // inputs change on the falling edge, so no input moves at an edge that samples it
  always @(negedge dp_clk) begin
    dp_cycle <= dp_cycle + 1;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (event_percent > 0 && random_state % 100 < event_percent) begin
      count_event[event_counter] <= 1'b1;
      event_times.push_back($realtime + 0.5 * DP_PERIOD);
    end else
      count_event[event_counter] <= 1'b0;
  end

  function automatic int events_until(input real limit);
    int total = 0;
    foreach (event_times[n])
      if (event_times[n] <= limit)
        total++;
    return total;
  endfunction

  task automatic dp_cycles(input int count);
    repeat (count) @(posedge dp_clk);
  endtask

  task automatic reset_dp();
    dp_rst_n = 1'b0;
    dp_cycles(4);
    @(negedge dp_clk);
    dp_rst_n <= 1'b1;
    dp_cycles(60);
  endtask

  // register map against the model's vectors
  task automatic register_map();
    integer file;
    string path;
    string kind;
    logic [14:0] address;
    logic [31:0] data, value;
    int operations = 0;
    int errors = 0;
    string detail = "";
    if (!$value$plusargs("operations=%s", path)) begin
      check("register_map", 1'b0, "no +operations file");
      return;
    end
    file = $fopen(path, "r");
    while ($fscanf(file, "%s %h %h\n", kind, address, data) == 3) begin
      operations++;
      if (kind == "W")
        spi.write(address, data);
      else begin
        spi.read(address, value);
        if (value !== data) begin
          errors++;
          if (detail == "")
            $sformat(detail, "first mismatch at operation %0d: %04h read %08h, model %08h", operations, address,
                     value, data);
        end
      end
    end
    $fclose(file);
    if (detail == "")
      $sformat(detail, "%0d operations from the model", operations);
    check("register_map", errors == 0 && operations > 0, detail);
  endtask

  // chip select 10 ns and half a cycle after the last edge, then no second request
  task automatic spi_hazards();
    logic [31:0] value, previous;
    int errors = 0;
    string detail = "";

    for (int n = 0; n < 8; n++) begin
      spi.cs_hold_ps = n % 2 ? 25000.0 : 10000.0;
      spi.write(SCRATCH, 32'h13570000 + n);
      spi.cs_hold_ps = 10000.0;
      spi.read(SCRATCH, value);
      if (value !== 32'h13570000 + n && detail == "") begin
        errors++;
        $sformat(detail, "write %0d read back %08h", n, value);
      end
    end
    if (detail == "")
      detail = "eight writes with chip select up 10 ns and 25 ns after edge 48";
    check("spi_cs_rise_after_last_edge", errors == 0, detail);

    // Every start write arms one capture, so the sequence counts requests. Both SCLK rates
    // are used because the toggle meets the dp clock at a different phase in each.
    errors = 0;
    spi.read(SNAPSHOT_STATUS, previous);
    for (int n = 0; n < 6; n++) begin
      spi.set_timing(n < 3 ? 20.0 : 1.0, 25000.0, n % 2 ? 10000.0 : 25000.0, 8);
      spi.write(SNAPSHOT_CONTROL, 32'h03ff0001);
    end
    spi.set_timing(20.0, 25000.0, 10000.0, 8);
    spi.read(SNAPSHOT_STATUS, value);
    $sformat(detail, "sequence %0d previous, %0d after six start writes", previous[15:8], value[15:8]);
    check("spi_no_false_second_request", value[15:8] - previous[15:8] == 8'd6, detail);

    // a write cut previous edge 48 makes no request
    begin
      logic [127:0] in_bits;
      spi.write(SCRATCH, 32'h0000aaaa);
      spi.frame(128'({1'b0, SCRATCH, 32'h5555ffff}) >> 1, 47, in_bits);
      spi.read(SCRATCH, value);
      $sformat(detail, "SCRATCH %08h after a 47-edge write of 5555ffff", value);
      check("spi_short_frame_no_request", value === 32'h0000aaaa, detail);
    end

    $sformat(detail, "%0d edges with MISO high outside data", miso_outside);
    check("spi_miso_low_outside_data", miso_outside == 0, detail);
  endtask

  // counter read against increments: an event up to cycle 3 after the accept is in the read,
  // one after cycle 5 is not, and successive reads count every event once
  task automatic counter_read();
    logic [31:0] value, last;
    int low, high;
    int errors = 0;
    string detail = "";
    real cycle;
    cycle = DP_PERIOD;
    event_counter = 3;
    event_times.delete();
    spi.read(COUNTER + event_counter, last);
    event_percent = 40;
    for (int n = 0; n < 30; n++) begin
      spi.read(COUNTER + event_counter, value);

      // accept is 2 to 4 dp cycles after the toggle flips at the request edge
      low = events_until(request_time + 4.0 * cycle);
      high = events_until(request_time + 10.0 * cycle);
      if (value - last < low || value - last > high) begin
        errors++;
        if (detail == "")
          $sformat(detail, "read %0d returned %0d events, bounds %0d to %0d", n, value - last, low, high);
      end
    end
    event_percent = 0;
    dp_cycles(20);
    spi.read(COUNTER + event_counter, value);
    if (value - last != event_times.size()) begin
      errors++;
      $sformat(detail, "%s final read %0d events, %0d made", detail, value - last, event_times.size());
    end
    if (detail == "")
      $sformat(detail, "30 reads in traffic, %0d events counted once", event_times.size());
    check("counter_read_against_increment", errors == 0, detail);
  endtask

  // an event close to the release of a dp reset is kept
  task automatic counter_after_reset();
    logic [31:0] value;
    int errors = 0;
    string detail = "";
    int offsets [6] = '{0, 1, 10, 34, 35, 36};
    foreach (offsets[n]) begin
      dp_rst_n = 1'b0;
      dp_cycles(4);
      @(negedge dp_clk);
      dp_rst_n <= 1'b1;
      dp_cycles(offsets[n]);
      @(negedge dp_clk);
      count_event[5] <= 1'b1;
      @(negedge dp_clk);
      count_event[5] <= 1'b0;
      dp_cycles(60);
      spi.read(COUNTER + 5, value);
      if (value !== 32'd1) begin
        errors++;
        $sformat(detail, "%s event %0d cycles after release read %0d;", detail, offsets[n], value);
      end
    end
    if (detail == "")
      detail = "one event at 0, 1, 10, 34, 35 and 36 cycles after release, each read 1";
    check("counter_clear_against_increment", errors == 0, detail);
  endtask

  // interrupt clear against a new event, and the status edge counters
  task automatic interrupts();
    logic [31:0] value, losses;
    int irq_low;
    int errors = 0;
    string detail = "";

    spi.write(INTERRUPT_ENABLE, 32'h3ff);
    spi.write(INTERRUPT_STATUS, 32'h3ff);
    spi.read(COUNTER + 28, losses);
    @(negedge dp_clk);
    adc_active[0] <= 1'b0;
    dp_cycles(10);
    @(negedge dp_clk);
    adc_active[0] <= 1'b1;
    dp_cycles(10);
    spi.read(INTERRUPT_STATUS, value);
    if (value[4] !== 1'b1 || host_irq !== 1'b1) begin
      errors++;
      $sformat(detail, "%s adc_loss_a not latched (status %03h, irq %b);", detail, value, host_irq);
    end
    spi.read(COUNTER + 28, value);
    if (value - losses !== 32'd1) begin
      errors++;
      $sformat(detail, "%s adc_loss_a counter moved by %0d;", detail, value - losses);
    end

    // Two lock inputs fall on alternate cycles, so pll_unlock has an event in every cycle
    // while its clear is written. If the clear ever won, host_irq would drop for a cycle.
    spi.write(INTERRUPT_ENABLE, 32'h008);
    irq_low = 0;
    @(negedge dp_clk);
    pll_lock[1] <= 1'b1;
    pll_lock[2] <= 1'b0;
    fork
      begin
        dp_cycles(20);
        spi.write(INTERRUPT_STATUS, 32'h008);
      end
      for (int n = 0; n < 900; n++) begin
        @(negedge dp_clk);
        pll_lock[1] <= !pll_lock[1];
        pll_lock[2] <= !pll_lock[2];
        if (n > 10 && host_irq !== 1'b1)
          irq_low++;
      end
    join
    @(negedge dp_clk);
    pll_lock[1] <= 1'b1;
    pll_lock[2] <= 1'b1;
    dp_cycles(10);
    spi.write(INTERRUPT_ENABLE, 32'h3ff);
    spi.read(INTERRUPT_STATUS, value);
    if (value[3] !== 1'b1 || host_irq !== 1'b1 || irq_low != 0) begin
      errors++;
      $sformat(detail, "%s pll_unlock lost against its clear (status %03h, host_irq low %0d cycles);", detail,
               value, irq_low);
    end
    spi.write(INTERRUPT_STATUS, 32'h3ff);
    dp_cycles(10);
    spi.read(INTERRUPT_STATUS, value);
    if (value !== 32'h0 || host_irq !== 1'b0) begin
      errors++;
      $sformat(detail, "%s status %03h irq %b after clearing all;", detail, value, host_irq);
    end
    if (detail == "")
      detail = "event kept, irq follows status";
    check("interrupt_clear_against_event", errors == 0, detail);
  endtask

  // quasi-static registers across a reset of their domain after odd and even write counts
  task automatic domain_reset(input int which);
    logic [31:0] status;
    int errors = 0;
    string detail = "";
    string name;
    logic [14:0] address;
    int current_bit;
    name = which == 0 ? "adc_a" : "adc_b";
    address = which == 0 ? RX_CONTROL_A : RX_CONTROL_B;
    current_bit = 12 + which;

    for (int writes = 1; writes <= 2; writes++) begin
      for (int n = 0; n < writes; n++)
        spi.write(address, n % 2 ? 32'h0 : 32'h1);
      if (which == 0) adc_a_rst_n = 1'b0; else adc_b_rst_n = 1'b0;
      spi.read(STATUS, status);
      if (status[current_bit] !== 1'b0) begin
        errors++;
        $sformat(detail, "%s current bit high in reset after %0d writes;", detail, writes);
      end

      // writes while the domain is in reset, the last value must arrive
      spi.write(address, 32'h0);
      spi.write(address, 32'h1);
      spi.write(address, 32'h0);
      spi.write(address, writes % 2 ? 32'h1 : 32'h0);
      if (which == 0) begin
        @(negedge adc_a_clk);
        adc_a_rst_n <= 1'b1;
      end else begin
        @(negedge adc_b_clk);
        adc_b_rst_n <= 1'b1;
      end

      // a write requested in the first cycles after the release
      spi.write(address, writes % 2 ? 32'h0 : 32'h1);
      spi.write(address, writes % 2 ? 32'h1 : 32'h0);
      dp_cycles(40);
      spi.read(STATUS, status);
      if (status[current_bit] !== 1'b1 || (which == 0 ? rx_spectral_invert_a : rx_spectral_invert_b) !== writes % 2) begin
        errors++;
        $sformat(detail, "%s after %0d writes: current %b, domain value %b;", detail, writes, status[current_bit],
                 which == 0 ? rx_spectral_invert_a : rx_spectral_invert_b);
      end
    end
    if (detail == "")
      detail = "last value in force after odd and even writes";
    check({name, "_reset_reload"}, errors == 0, detail);
  endtask

  // dp reset in traffic, then requests previous and after the dp side is armed
  task automatic dp_reset();
    logic [31:0] value;
    int errors = 0;
    string detail = "";

    spi.write(SCRATCH, 32'h5a5a5a5a);
    spi.write(ORDER_REQUEST, 32'h000000aa);
    spi.write(RX_CONTROL_A, 32'h1);
    fork
      spi.write(SCRATCH, 32'h77777777);
      begin
        // the request edge 48 of this write falls inside the reset
        #(2_300_000);
        dp_rst_n = 1'b0;
        dp_cycles(10);
        @(negedge dp_clk);
        dp_rst_n <= 1'b1;
      end
    join
    dp_cycles(100);
    spi.read(SCRATCH, value);
    if (value !== 32'h0) begin
      errors++;
      $sformat(detail, "%s SCRATCH %08h after reset;", detail, value);
    end
    spi.read(ORDER_REQUEST, value);
    if (value !== 32'h22) begin
      errors++;
      $sformat(detail, "%s ORDER_REQUEST %08h after reset;", detail, value);
    end
    dp_cycles(40);
    if (rx_spectral_invert_a !== 1'b0) begin
      errors++;
      $sformat(detail, "%s adc_a copy %b after dp reset;", detail, rx_spectral_invert_a);
    end

    // request edges 10 and 60 dp cycles after the release
    for (int n = 0; n < 2; n++) begin
      real lead;
      lead = spi.cs_setup_ps + 15 * spi.sclk_period_ps - (n ? 60 : 10) * DP_PERIOD;
      dp_rst_n = 1'b0;
      dp_cycles(3);
      if (lead < 0.0) begin
        @(negedge dp_clk);
        dp_rst_n <= 1'b1;
        #(-lead);
        spi.read(15'h0000, value);
      end else
        fork
          begin
            #(lead);
            @(negedge dp_clk);
            dp_rst_n <= 1'b1;
          end
          spi.read(15'h0000, value);
        join
      if (value !== (n ? 32'h58504943 : 32'h0)) begin
        errors++;
        $sformat(detail, "%s read %0d cycles after release returned %08h;", detail, n ? 60 : 10, value);
      end
    end
    if (detail == "")
      detail = "reset values, early read dropped, late read taken";
    check("dp_reset_in_traffic", errors == 0, detail);
  endtask

  // snapshot of stream B and the receive orders in force
  task automatic snapshot();
    logic [31:0] value, previous;
    int errors = 0;
    string detail = "";
    spi.read(SNAPSHOT_STATUS, previous);
    spi.write(SNAPSHOT_CONTROL, 32'h00090011);
    for (int symbol = 0; symbol < 2; symbol++)
      for (int stream = 0; stream < 2; stream++)
        for (int bin = 0; bin < 8; bin++) begin
          @(negedge dp_clk);
          eq_valid <= 1'b1;
          eq_first <= bin == 0;
          eq_stream <= stream;
          eq_order <= stream ? 4'd6 : 4'd4;
          eq_i <= {symbol[3:0], stream[3:0], bin[7:0]};
          eq_q <= ~{symbol[3:0], stream[3:0], bin[7:0]};
          @(negedge dp_clk);
          eq_valid <= 1'b0;
          eq_first <= 1'b0;
        end
    dp_cycles(10);
    spi.read(SNAPSHOT_STATUS, value);
    if (value[1:0] !== 2'b10 || value[15:8] !== previous[15:8] + 8'd1) begin
      errors++;
      $sformat(detail, "%s status %08h after the capture;", detail, value);
    end
    for (int n = 0; n < 10; n++) begin
      logic [15:0] expected;
      expected = {4'(n / 8), 4'd1, 8'(n % 8)};
      spi.read(SNAPSHOT_DATA + n, value);
      if (value !== {expected, ~expected}) begin
        errors++;
        if (detail == "")
          $sformat(detail, "word %0d read %08h, expected %08h;", n, value, {expected, ~expected});
      end
    end
    spi.read(ORDER_IN_FORCE, value);
    if (value[7:0] !== 8'h64) begin
      errors++;
      $sformat(detail, "%s ORDER_IN_FORCE %08h;", detail, value);
    end
    if (detail == "")
      detail = "ten bins of stream B across two symbols";
    check("snapshot_capture", errors == 0, detail);
  endtask

  // after a dp reset the words of earlier captures read zero until a capture writes them again
  task automatic snapshot_after_reset();
    logic [31:0] value;
    int errors = 0;
    string detail = "";
    for (int n = 0; n < 10; n++) begin
      spi.read(SNAPSHOT_DATA + n, value);
      if (value !== 32'h0) begin
        errors++;
        if (detail == "")
          $sformat(detail, "word %0d read %08h before any capture since the reset;", n, value);
      end
    end

    spi.write(SNAPSHOT_CONTROL, 32'h00020001);
    for (int bin = 0; bin < 8; bin++) begin
      @(negedge dp_clk);
      eq_valid <= 1'b1;
      eq_first <= bin == 0;
      eq_stream <= 1'b0;
      eq_i <= 16'ha000 + 16'(bin);
      eq_q <= 16'h5000 + 16'(bin);
      @(negedge dp_clk);
      eq_valid <= 1'b0;
      eq_first <= 1'b0;
    end
    dp_cycles(10);
    for (int n = 0; n < 12; n++) begin
      logic [31:0] expected;
      expected = n < 3 ? {16'ha000 + 16'(n), 16'h5000 + 16'(n)} : 32'h0;
      spi.read(SNAPSHOT_DATA + (n < 11 ? n : 1023), value);
      if (value !== expected) begin
        errors++;
        if (detail == "")
          $sformat(detail, "word %0d read %08h after a three-word capture, expected %08h;", n < 11 ? n : 1023,
                   value, expected);
      end
    end
    if (detail == "")
      detail = "ten words of an earlier capture read zero after the dp reset, then three captured words and zero beyond them";
    check("snapshot_zero_until_written", errors == 0, detail);
  endtask

  // monitor port requests as the monitor sees them
  logic [47:0] monitor_log [$];

  always @(posedge dp_clk)
    if (dp_rst_n && mon_request)
      monitor_log.push_back({mon_write, mon_address, mon_wdata});

  // transmit orders and blanking in force, and the next switch and blanking, each field on its own
  task automatic order_fields();
    logic [31:0] in_force, schedule;
    logic [3:0] orders [4] = '{4'h2, 4'hA, 4'h6, 4'h8};
    int errors = 0;
    string detail = "";
    for (int n = 0; n < 4; n++) begin
      @(negedge dp_clk);
      tx_order_a <= orders[n];
      tx_order_b <= orders[3 - n];
      tx_blank_a <= n[0];
      tx_blank_b <= n[1];
      blank_next <= 2'(3 - n);
      order_schedule <= {n[0], 8'(n * 37), orders[3 - n], orders[n]};
      dp_cycles(2);
      spi.read(ORDER_IN_FORCE, in_force);
      spi.read(ORDER_SCHEDULE, schedule);
      if (in_force[31:8] !== {14'd0, n[1], n[0], orders[3 - n], orders[n]} ||
          schedule !== {13'd0, 2'(3 - n), n[0], 8'(n * 37), orders[3 - n], orders[n]}) begin
        errors++;
        if (detail == "")
          $sformat(detail, "case %0d: ORDER_IN_FORCE %08h, ORDER_SCHEDULE %08h", n, in_force, schedule);
      end
    end
    @(negedge dp_clk);
    tx_order_a <= 4'h0;
    tx_order_b <= 4'h0;
    tx_blank_a <= 1'b0;
    tx_blank_b <= 1'b0;
    blank_next <= 2'b10;
    order_schedule <= 17'h1a864;
    if (detail == "")
      detail = "transmit orders and blanking, next orders, cycle, pending and next blanking in four cases";
    check("order_fields", errors == 0, detail);
  endtask

  task automatic monitor_port();
    logic [31:0] value;
    string detail;
    bit ok;
    monitor_log.delete();
    spi.write(15'h0201, 32'h01ff0010);
    spi.read(15'h0202, value);
    dp_cycles(20);
    $sformat(detail, "%0d monitor requests, read %08h", monitor_log.size(), value);
    if (IMAGE == 8'h02) begin
      ok = monitor_log.size() == 2 && value == mon_rdata;
      if (ok)
        ok = monitor_log[0] == {1'b1, 15'h0201, 32'h01ff0010} && monitor_log[1][47:32] == {1'b0, 15'h0202};
      check("monitor_port_upgrade", ok, detail);
    end else
      check("monitor_port_shipping", monitor_log.size() == 0 && value == 32'h0, detail);
  endtask

  initial begin
    spi.set_timing(20.0, 25000.0, 10000.0, 8);
    spi.cs_idle_ps = 25000.0;
    #(1000);
    spi_rst_n = 1'b0;
    dp_rst_n = 1'b0;
    adc_a_rst_n = 1'b0;
    adc_b_rst_n = 1'b0;
    dac_rst_n = 1'b0;
    #(200_000);
    spi_rst_n = 1'b1;
    adc_a_rst_n = 1'b1;
    adc_b_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    @(negedge dp_clk);
    dp_rst_n <= 1'b1;
    dp_cycles(60);

    // the upgrade image build checks only what differs, its monitor port
    if (IMAGE == 8'h02)
      monitor_port();
    else begin
      register_map();
      order_fields();
      spi_hazards();
      counter_read();
      interrupts();
      snapshot();
      domain_reset(0);
      domain_reset(1);
      counter_after_reset();
      dp_reset();
      snapshot_after_reset();
      monitor_port();
    end
    $display("DONE");
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL timeout host_interface testbench did not finish");
    $finish;
  end

endmodule
