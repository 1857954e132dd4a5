`timescale 1ps/1ps

module xpic_modem_top_tb;

  localparam logic [14:0] IDENTITY = 15'h0000;
  localparam logic [14:0] IMAGE = 15'h0001;
  localparam logic [14:0] VERSION = 15'h0002;
  localparam logic [14:0] SCRATCH = 15'h0003;
  localparam logic [14:0] STATUS = 15'h0010;
  localparam logic [14:0] UNMAPPED = 15'h0fff;
  localparam logic [14:0] COUNTER = 15'h0100;
  localparam logic [31:0] IDENTITY_VALUE = 32'h58504943;

  // clocks, offsets and drift kept inside the specification's tolerances
  // (adc and dac 100 ppm, reference 50 ppm)
  logic ref_clk, dac_clk;
  logic dac_enable = 1'b1;
  tb_clock #(.PERIOD_PS(40000.0), .PPM(30.0), .DRIFT_PPM_PER_US(0.5), .DRIFT_LIMIT_PPM(20.0))
    reference (.enable(1'b1), .clk(ref_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(-70.0), .DRIFT_PPM_PER_US(1.0), .DRIFT_LIMIT_PPM(25.0))
    dac_clock (.enable(dac_enable), .clk(dac_clk));

  logic adc_a_enable = 1'b1, adc_b_enable = 1'b1;
  logic adc_a_hold, adc_b_hold;
  logic adc_a_clk, adc_a_frame, adc_b_clk, adc_b_frame;
  logic [3:0] adc_a_lane, adc_b_lane;
  logic adc_a_done, adc_b_done;
  adc_lane_driver #(.PLUSARG("adc_a_file"), .PPM(75.0), .DRIFT_PPM_PER_US(1.0), .DRIFT_LIMIT_PPM(25.0), .HOLD(1'b1))
    adc_a (.enable(adc_a_enable), .frame_error(1'b0), .dclk(adc_a_clk), .lane(adc_a_lane), .frame(adc_a_frame),
           .done(adc_a_done));
  adc_lane_driver #(.PLUSARG("adc_b_file"), .PPM(-80.0), .DRIFT_PPM_PER_US(1.0), .DRIFT_LIMIT_PPM(20.0), .HOLD(1'b1))
    adc_b (.enable(adc_b_enable), .frame_error(1'b0), .dclk(adc_b_clk), .lane(adc_b_lane), .frame(adc_b_frame),
           .done(adc_b_done));

  always @(adc_a_hold)
    adc_a.hold = adc_a_hold;

  always @(adc_b_hold)
    adc_b.hold = adc_b_hold;

  // The host clock runs 20 to 100 ppm below 20 MHz and drifts by 2 ppm every 10 us. With
  // drift_down every clock starts drifting the other way.
  real spi_ppm = -60.0;
  real spi_drift_ppm = 2.0;

  initial
    if ($test$plusargs("drift_down")) begin
      spi_drift_ppm = -spi_drift_ppm;
      reference.drift_ppm_per_us = -reference.drift_ppm_per_us;
      dac_clock.drift_ppm_per_us = -dac_clock.drift_ppm_per_us;
      adc_a.bit_clock.drift_ppm_per_us = -adc_a.bit_clock.drift_ppm_per_us;
      adc_b.bit_clock.drift_ppm_per_us = -adc_b.bit_clock.drift_ppm_per_us;
    end

  bit spi_exact = 1'b0;

  // The MER run holds each ADC clock at the model's offset against the far end, without drift, so
  // that the two files keep their far-end alignment over thousands of symbols.
  initial begin
    int ppm;
    if ($value$plusargs("adc_ppm_a=%d", ppm)) begin
      adc_a.bit_clock.ppm = ppm;
      adc_a.bit_clock.drift_ppm_per_us = 0.0;
    end
    if ($value$plusargs("adc_ppm_b=%d", ppm)) begin
      adc_b.bit_clock.ppm = ppm;
      adc_b.bit_clock.drift_ppm_per_us = 0.0;
    end
  end

  always begin
    #(10_000_000);
    spi_ppm += spi_drift_ppm;
    if (spi_ppm > -20.0 || spi_ppm < -100.0) begin
      spi_drift_ppm = -spi_drift_ppm;
      spi_ppm += 2.0 * spi_drift_ppm;
    end
    if (!spi_exact)
      spi.sclk_period_ps = 1.0e6 / (20.0 * (1.0 + 1.0e-6 * spi_ppm));
  end

  // device
  // The reset pin starts high and falls at 1 ns, because an initial low level gives the
  // asynchronous resets no edge in simulation.
  logic host_reset_n = 1'b1;
  logic [7:0] dac_lane;
  logic dac_frame, dac_dclk;
  logic spi_sclk, spi_cs_n, spi_mosi, spi_miso, host_irq;
  logic ss_clk, ss_valid, ss_first, ss_ready;
  logic [31:0] ss_data;
  logic cb_clk, cb_valid, cb_first, cb_ready;
  logic [7:0] cb_data;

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

  // host and companion models
  spi_host #(.READ_FLAG(1'b1)) spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  ss_sink #(.PLUSARG("ss_file")) sink (.clk(ss_clk), .ss_data(ss_data), .ss_valid(ss_valid),
                                       .ss_first(ss_first), .ss_ready(ss_ready));
  cb_source #(.PLUSARG("cb_file")) source (.clk(cb_clk), .cb_ready(cb_ready), .cb_data(cb_data),
                                           .cb_valid(cb_valid), .cb_first(cb_first));
  dac_lane_capture #(.PLUSARG("dac_file")) dac (.dclk(dac_dclk), .lane(dac_lane), .frame(dac_frame));

  // receive path probes, by hierarchical reference into the device
  logic capture_rx = 1'b0;

  adc_lead_probe lead_a (.clk(dut.front_end_a.core.decimator.clk), .rst_n(dut.front_end_a.core.decimator.rst_n),
                         .word_valid(dut.front_end_a.core.decimator.word_valid),
                         .word(dut.front_end_a.core.decimator.word), .hold(adc_a_hold));
  adc_lead_probe lead_b (.clk(dut.front_end_b.core.decimator.clk), .rst_n(dut.front_end_b.core.decimator.rst_n),
                         .word_valid(dut.front_end_b.core.decimator.word_valid),
                         .word(dut.front_end_b.core.decimator.word), .hold(adc_b_hold));

  fd_capture #(.PLUSARG("fd_a_file")) fd_a (
    .clk(dut.dp_clk), .rst_n(dut.dp_rst_n), .capture(capture_rx), .bb_valid(dut.bb_valid_a),
    .nco_step(dut.nco_step_a), .sync_state(dut.sync_state_a), .fd_valid(dut.fd_valid_a),
    .fd_first(dut.fd_first_a), .fd_bin(dut.fd_bin_a), .fd_i(dut.fd_i_a), .fd_q(dut.fd_q_a),
    .fd_symbol(dut.fd_symbol_a), .fd_ok(dut.fd_ok_a), .fd_slip(dut.fd_slip_a));
  fd_capture #(.PLUSARG("fd_b_file")) fd_b (
    .clk(dut.dp_clk), .rst_n(dut.dp_rst_n), .capture(capture_rx), .bb_valid(dut.bb_valid_b),
    .nco_step(dut.nco_step_b), .sync_state(dut.sync_state_b), .fd_valid(dut.fd_valid_b),
    .fd_first(dut.fd_first_b), .fd_bin(dut.fd_bin_b), .fd_i(dut.fd_i_b), .fd_q(dut.fd_q_b),
    .fd_symbol(dut.fd_symbol_b), .fd_ok(dut.fd_ok_b), .fd_slip(dut.fd_slip_b));

  logic capture_tx = 1'b0;

  tx_capture #(.PLUSARG("tx_file")) tx_log (
    .clk(dut.dp_clk), .rst(dut.unit_reset[4]), .capture(capture_tx), .tx_enable(dut.tx_enable),
    .symbol_start(dut.tx_symbol_start), .order_a(dut.tx_order_a), .order_b(dut.tx_order_b),
    .blank_a(dut.tx_blank_a), .blank_b(dut.tx_blank_b), .frame_a(dut.tx_frame_a), .frame_b(dut.tx_frame_b),
    .freq_load(dut.tx_freq_load), .freq_a(dut.tx_freq_a), .freq_b(dut.tx_freq_b),
    .order_schedule(dut.order_schedule), .symbol_count(dut.tx_symbol_count), .filler(dut.tx_filler),
    .shift_a(dut.tx_shift_a), .shift_b(dut.tx_shift_b), .cb_valid(dut.cb_valid_fall), .cb_first(dut.cb_first_fall),
    .cb_data(dut.cb_data_fall), .cb_ready(dut.cb_ready), .dac_running(dut.transmit.dac_running),
    .dac_write(dut.transmit.dac_write), .dac_sample_a(dut.transmit.dac_sample_a),
    .dac_sample_b(dut.transmit.dac_sample_b), .framing_error(dut.framing_error),
    .order_discard(dut.order_discard), .underflow_a(dut.tx_underflow_a), .underflow_b(dut.tx_underflow_b));

  soft_capture #(.PLUSARG("soft_file")) soft_pins (.ss_clk(ss_clk), .ss_data(ss_data), .ss_valid(ss_valid),
                                                   .ss_first(ss_first), .ss_ready(ss_ready));

`ifdef SOFT_PROBES
  record_capture #(.PLUSARG("record_file")) records (
    .clk(dut.dp_clk), .rst(!dut.dp_rst_n), .rec_valid(dut.estimator.rec_valid), .rec_first(dut.estimator.rec_first),
    .rec_symbol(dut.estimator.rec_symbol), .rec_position(dut.estimator.rec_position),
    .rec_order_a(dut.estimator.rec_order_a), .rec_order_b(dut.estimator.rec_order_b),
    .rec_state_a(dut.estimator.rec_state_a), .rec_state_b(dut.estimator.rec_state_b),
    .rec_blanked_a(dut.estimator.rec_blanked_a), .rec_blanked_b(dut.estimator.rec_blanked_b),
    .rec_erased_a(dut.estimator.rec_erased_a), .rec_erased_b(dut.estimator.rec_erased_b),
    .rec_filler(dut.estimator.rec_filler),
    .rec_gain_a_i(dut.estimator.rec_gain_a_i), .rec_gain_a_q(dut.estimator.rec_gain_a_q),
    .rec_gain_b_i(dut.estimator.rec_gain_b_i), .rec_gain_b_q(dut.estimator.rec_gain_b_q),
    .pair_symbol_a(dut.estimator.pair_symbol_a), .pair_symbol_b(dut.estimator.pair_symbol_b),
    .rec_y_a_i(dut.estimator.rec_y_a_i), .rec_y_a_q(dut.estimator.rec_y_a_q),
    .rec_y_b_i(dut.estimator.rec_y_b_i), .rec_y_b_q(dut.estimator.rec_y_b_q),
    .rec_w_aa_i(dut.estimator.rec_w_aa_i), .rec_w_aa_q(dut.estimator.rec_w_aa_q),
    .rec_w_ab_i(dut.estimator.rec_w_ab_i), .rec_w_ab_q(dut.estimator.rec_w_ab_q),
    .rec_w_ba_i(dut.estimator.rec_w_ba_i), .rec_w_ba_q(dut.estimator.rec_w_ba_q),
    .rec_w_bb_i(dut.estimator.rec_w_bb_i), .rec_w_bb_q(dut.estimator.rec_w_bb_q),
    .rec_llr_a(dut.estimator.rec_llr_a), .rec_llr_b(dut.estimator.rec_llr_b),
    .fd_valid_a(dut.fd_valid_a), .fd_first_a(dut.fd_first_a), .fd_bin_a(dut.fd_bin_a),
    .fd_symbol_a(dut.fd_symbol_a), .fd_ok_a(dut.fd_ok_a),
    .fd_valid_b(dut.fd_valid_b), .fd_first_b(dut.fd_first_b), .fd_bin_b(dut.fd_bin_b),
    .fd_symbol_b(dut.fd_symbol_b), .fd_ok_b(dut.fd_ok_b),
    .late_a(dut.estimator.late_a), .late_b(dut.estimator.late_b));

  pass_capture #(.PLUSARG("pass_1_file")) pass_1 (
    .clk(dut.dp_clk), .rst(!dut.dp_rst_n), .out_valid(dut.passes.pass_1.out_valid),
    .out_first(dut.passes.pass_1.out_first), .out_symbol(dut.passes.pass_1.out_symbol),
    .out_s_a_i(dut.passes.pass_1.out_s_a_i), .out_s_a_q(dut.passes.pass_1.out_s_a_q),
    .out_s_b_i(dut.passes.pass_1.out_s_b_i), .out_s_b_q(dut.passes.pass_1.out_s_b_q),
    .out_z_a_i(dut.passes.pass_1.out_z_a_i), .out_z_a_q(dut.passes.pass_1.out_z_a_q),
    .out_z_b_i(dut.passes.pass_1.out_z_b_i), .out_z_b_q(dut.passes.pass_1.out_z_b_q));
  pass_capture #(.PLUSARG("pass_2_file")) pass_2 (
    .clk(dut.dp_clk), .rst(!dut.dp_rst_n), .out_valid(dut.passes.pass_2.out_valid),
    .out_first(dut.passes.pass_2.out_first), .out_symbol(dut.passes.pass_2.out_symbol),
    .out_s_a_i(dut.passes.pass_2.out_s_a_i), .out_s_a_q(dut.passes.pass_2.out_s_a_q),
    .out_s_b_i(dut.passes.pass_2.out_s_b_i), .out_s_b_q(dut.passes.pass_2.out_s_b_q),
    .out_z_a_i(dut.passes.pass_2.out_z_a_i), .out_z_a_q(dut.passes.pass_2.out_z_a_q),
    .out_z_b_i(dut.passes.pass_2.out_z_b_i), .out_z_b_q(dut.passes.pass_2.out_z_b_q));
  pass_capture #(.PLUSARG("pass_3_file")) pass_3 (
    .clk(dut.dp_clk), .rst(!dut.dp_rst_n), .out_valid(dut.passes.pass_3.out_valid),
    .out_first(dut.passes.pass_3.out_first), .out_symbol(dut.passes.pass_3.out_symbol),
    .out_s_a_i(dut.passes.pass_3.out_s_a_i), .out_s_a_q(dut.passes.pass_3.out_s_a_q),
    .out_s_b_i(dut.passes.pass_3.out_s_b_i), .out_s_b_q(dut.passes.pass_3.out_s_b_q),
    .out_z_a_i(dut.passes.pass_3.out_z_a_i), .out_z_a_q(dut.passes.pass_3.out_z_a_q),
    .out_z_b_i(dut.passes.pass_3.out_z_b_i), .out_z_b_q(dut.passes.pass_3.out_z_b_q));
`endif

  // B's records from its stop to the rejoin, which the soft-symbol model takes as they are
  logic capture_b_after = 1'b0;

  fd_capture #(.PLUSARG("fd_b_after_file")) fd_b_after (
    .clk(dut.dp_clk), .rst_n(dut.dp_rst_n), .capture(capture_b_after), .bb_valid(dut.bb_valid_b),
    .nco_step(dut.nco_step_b), .sync_state(dut.sync_state_b), .fd_valid(dut.fd_valid_b),
    .fd_first(dut.fd_first_b), .fd_bin(dut.fd_bin_b), .fd_i(dut.fd_i_b), .fd_q(dut.fd_q_b),
    .fd_symbol(dut.fd_symbol_b), .fd_ok(dut.fd_ok_b), .fd_slip(dut.fd_slip_b));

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

  // idle ports while the host reset is low
  int reset_busy = 0;
  int reset_samples = 0;

  always @(posedge ref_clk)
    if (!host_reset_n) begin
      reset_samples++;
      if (ss_valid !== 1'b0 || cb_ready !== 1'b0 || host_irq !== 1'b0)
        reset_busy++;
    end

  // four-state watch on the control outputs once the device is up
  bit watch_unknown = 1'b0;
  int unknown_outputs = 0;
  string first_unknown = "";

  always @(posedge ref_clk or negedge ss_clk)
    if (watch_unknown) begin
      if ((^{ss_valid, ss_first, cb_ready, host_irq, ss_clk, cb_clk, dac_frame, dac_dclk, dac_lane}) === 1'bx ||
          (ss_valid === 1'b1 && (^ss_data) === 1'bx) || (!spi_cs_n && spi_miso === 1'bx)) begin
        if (unknown_outputs == 0)
          $sformat(first_unknown, "at %0t ps: ss_valid %b ss_first %b cb_ready %b host_irq %b dac_frame %b dac_lane %b miso %b",
                   $time, ss_valid, ss_first, cb_ready, host_irq, dac_frame, dac_lane, spi_miso);
        unknown_outputs++;
      end
    end

  // MISO is high impedance exactly while chip select is high. It is sampled 1 ns after the
  // reference edge and after the active events of that time, so that a chip-select edge in the
  // same time step does not race the tristate.
  int miso_released_samples = 0;
  int miso_selected_samples = 0;
  int miso_wrong_samples = 0;

  always @(posedge ref_clk) begin
    #(1000);
    #0;
    if (spi_cs_n === 1'b1) begin
      miso_released_samples++;
      if (spi_miso !== 1'bz)
        miso_wrong_samples++;
    end else if (spi_cs_n === 1'b0) begin
      miso_selected_samples++;
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
        miso_wrong_samples++;
    end
  end

  // miso outside the 32 read data bits, counted on rising edges
  int rising_edges = 0;
  bit read_frame = 1'b0;
  int miso_high_outside = 0;

  always @(negedge spi_cs_n)
    rising_edges = 0;

  always @(posedge spi_sclk)
    if (!spi_cs_n) begin
      rising_edges++;
      if (rising_edges == 1)
        read_frame = spi_mosi;
      if (spi_miso !== 1'b0 && !(read_frame && rising_edges >= 25 && rising_edges <= 56))
        miso_high_outside++;
    end

  // spi helpers
  task automatic read_expect(input logic [14:0] address, input logic [31:0] expected, inout int errors,
                             inout string detail);
    logic [31:0] value;
    spi.read(address, value);
    if (value !== expected) begin
      errors++;
      if (detail == "")
        $sformat(detail, "address %04h read %08h, expected %08h", address, value, expected);
    end
  endtask

  task automatic wait_identity(input int tries, output bit ok);
    logic [31:0] value;
    ok = 1'b0;
    for (int n = 0; n < tries && !ok; n++) begin
      spi.read(IDENTITY, value);
      ok = value === IDENTITY_VALUE;
    end
  endtask

  // Reset release in traffic. The dp side is armed 36 cycles after its reset ends, so a
  // request edge 15 cycles after the release is dropped and one 60 cycles after is taken.
  // The request edge is rising edge 16 of a read and 48 of a write.
  real release_time;

  always @(posedge dut.dp_rst_n)
    release_time = $realtime;

  task automatic spi_after_release(input bit read, input int cycles, output logic [31:0] value, output real offset);
    real request_ps;
    real release_ps;
    real start;
    request_ps = spi.cs_setup_ps + (read ? 15 : 47) * spi.sclk_period_ps;
    host_reset_n = 1'b0;
    #(500_000);

    // the synchronizer releases the reset about four dp edges after the pin
    release_ps = request_ps - (4 + cycles) * 1.0e6 / 70.0;
    start = $realtime;
    fork
      begin
        if (release_ps > 0.0)
          #(release_ps);
        host_reset_n = 1'b1;
      end
      if (read)
        spi.read(IDENTITY, value);
      else
        spi.write(SCRATCH, 32'h22222222);
    join
    offset = (start + request_ps - release_time) / (1.0e6 / 70.0);
  endtask

  task automatic dp_reset_release();
    logic [31:0] value;
    string detail;
    real offset;

    spi_after_release(1'b1, 15, value, offset);
    $sformat(detail, "read request %.1f dp cycles after the release returned %08h", offset, value);
    check("dp_reset_early_read_dropped", value === 32'h0 && offset < 30.0, detail);

    spi_after_release(1'b1, 60, value, offset);
    $sformat(detail, "read request %.1f dp cycles after the release returned %08h", offset, value);
    check("dp_reset_late_read_taken", value === IDENTITY_VALUE && offset > 40.0, detail);

    spi_after_release(1'b0, 15, value, offset);
    spi.read(SCRATCH, value);
    $sformat(detail, "write request %.1f dp cycles after the release left SCRATCH %08h", offset, value);
    check("dp_reset_early_write_dropped", value === 32'h0 && offset < 30.0, detail);

    spi_after_release(1'b0, 60, value, offset);
    spi.read(SCRATCH, value);
    $sformat(detail, "write request %.1f dp cycles after the release left SCRATCH %08h", offset, value);
    check("dp_reset_late_write_taken", value === 32'h22222222 && offset > 40.0, detail);

    // a read from the first dp cycle after the release
    host_reset_n = 1'b0;
    #(500_000);
    host_reset_n = 1'b1;
    @(posedge dut.dp_rst_n);
    @(posedge dut.dp_clk);
    spi.read(IDENTITY, value);
    $sformat(detail, "IDENTITY %08h read from the first cycle after the dp reset", value);
    check("dp_reset_first_cycle_read", value === IDENTITY_VALUE, detail);
  endtask

  // SCLK exactly at 20 MHz with every chip-select figure at its minimum, the read flag in the first
  // SCLK cycle of each frame and a counter read, which is the slowest read, at the 8-cycle turnaround
  task automatic spi_minimum_timing();
    logic [31:0] losses, pattern;
    int errors;
    int frames;
    string detail;
    real setup_ps, idle_ps;
    errors = 0;
    detail = "";
    setup_ps = spi.cs_setup_ps;
    idle_ps = spi.cs_idle_ps;
    spi.read(COUNTER + 28, losses);
    frames = spi.transfers;

    spi_exact = 1'b1;
    spi.sclk_period_ps = 50000.0;
    spi.cs_idle_ps = 25000.0;
    spi.cs_hold_ps = 10000.0;
    for (int n = 0; n < 8; n++) begin
      pattern = n % 2 ? 32'h80000000 | (32'h01234567 << n) : 32'h7fffffff ^ (32'h89abcdef >> n);
      spi.write(SCRATCH, pattern);
      read_expect(SCRATCH, pattern, errors, detail);
      read_expect(COUNTER + 28, losses, errors, detail);
      read_expect(IDENTITY, IDENTITY_VALUE, errors, detail);
    end
    frames = spi.transfers - frames;
    spi_exact = 1'b0;
    spi.sclk_period_ps = 1.0e6 / (20.0 * (1.0 + 1.0e-6 * spi_ppm));
    spi.cs_idle_ps = idle_ps;
    if (detail == "")
      $sformat(detail, "%0d frames at 20.000 MHz, first rising edge %.0f ns after chip select falls, 10 ns hold, 25 ns between frames, SCRATCH, COUNTER[28] and IDENTITY read at a %0d-cycle turnaround",
               frames, setup_ps / 1000.0, spi.turnaround);
    check("spi_minimum_timing", errors == 0, detail);
  endtask

  // one converter domain at a time: stop its clock, keep the host port busy, restart
  task automatic converter_reset(input string name, input int which);
    logic [31:0] value;
    logic [31:0] status_down, status_up, losses_before, losses_after;
    int errors;
    string detail;
    int active_bit;
    int lock_bit;
    logic [14:0] loss_counter;
    string recovered;
    errors = 0;
    recovered = "";
    detail = "";
    active_bit = which == 0 ? 4 : which == 1 ? 5 : -1;
    lock_bit = which + 1;
    loss_counter = which == 0 ? COUNTER + 28 : COUNTER + 29;

    if (which < 2)
      spi.read(loss_counter, losses_before);
    case (which)
      0: adc_a_enable = 1'b0;
      1: adc_b_enable = 1'b0;
      default: dac_enable = 1'b0;
    endcase
    #(3_000_000);

    // the datapath keeps serving the host while the domain is down, and takes a control write
    read_expect(IDENTITY, IDENTITY_VALUE, errors, detail);
    if (which < 2) begin
      spi.write(15'h0030 + which, 32'h1);
      read_expect(15'h0030 + which, 32'h1, errors, detail);
    end
    spi.read(STATUS, status_down);
    if (which == 2 && (dac_lane !== 8'h00 || dac_frame !== 1'b0)) begin
      errors++;
      $sformat(detail, "%s DAC lanes %02h frame %b while the dac domain is down;", detail, dac_lane, dac_frame);
    end

    case (which)
      0: adc_a_enable = 1'b1;
      1: adc_b_enable = 1'b1;
      default: dac_enable = 1'b1;
    endcase
    if (which == 2) begin
      @(posedge dut.dac_rst_n);
      @(posedge dut.dac_sclk);
      dac.clear_counts();
    end
    // the lock and current bits must come back within 40 us
    begin
      real restart;
      int current_bit;
      current_bit = 12 + which;
      restart = $realtime;
      spi.read(STATUS, status_up);
      while ((status_up[lock_bit] !== 1'b1 || status_up[current_bit] !== 1'b1) && $realtime - restart < 40.0e6)
        spi.read(STATUS, status_up);
      if (status_up[current_bit] !== 1'b1) begin
        errors++;
        $sformat(detail, "%s current bit %0d still low 40 us after the clock returned;", detail, current_bit);
      end else
        $sformat(recovered, "back after %.1f us", ($realtime - restart) / 1.0e6);
    end
    read_expect(IDENTITY, IDENTITY_VALUE, errors, detail);

    if (status_down[lock_bit] !== 1'b0 || status_up[lock_bit] !== 1'b1) begin
      errors++;
      $sformat(detail, "%s STATUS lock bit %0d down %b up %b;", detail, lock_bit, status_down[lock_bit],
               status_up[lock_bit]);
    end
    if (which < 2) begin
      spi.read(loss_counter, losses_after);
      if (status_down[active_bit] !== 1'b0 || status_up[active_bit] !== 1'b1) begin
        errors++;
        $sformat(detail, "%s STATUS active bit %0d down %b up %b;", detail, active_bit, status_down[active_bit],
                 status_up[active_bit]);
      end
      if (losses_after - losses_before !== 32'd1) begin
        errors++;
        $sformat(detail, "%s loss counter went from %0d to %0d;", detail, losses_before, losses_after);
      end
    end else if (dac.words == 0 || dac.frame_errors != 0 || dac.nonzero_words != 0) begin
      errors++;
      $sformat(detail, "%s after release %0d DAC words, %0d frame errors, %0d not idle;", detail, dac.words,
               dac.frame_errors, dac.nonzero_words);
    end
    if (detail == "")
      $sformat(detail, "STATUS %08h while down, %08h %s", status_down, status_up, recovered);
    check({name, "_reset_alone"}, errors == 0, detail);
  endtask

  task automatic wait_status(input logic [31:0] mask, input real limit_ps, output logic [31:0] status,
                             output real waited_ps);
    real start;
    start = $realtime;
    spi.read(STATUS, status);
    while ((status & mask) !== mask && $realtime - start < limit_ps) begin
      #(10_000_000);
      spi.read(STATUS, status);
    end
    waited_ps = $realtime - start;
  endtask

  // Receive path on the model's ADC words. The device is reset, the front ends are set up over
  // the host port, and each converter is then released so that its decimator sees exactly its
  // lead of idle words ahead of the first file word, as the model does. B's lead is longer by the
  // far-end time between the two files' first words, so that both play the same far-end time.
  // decimator cycles from a release to the first file word, two of them for the preamble
  localparam int RELEASE_LATENCY = 7;

  task automatic rx_vectors();
    logic [31:0] status, control_a, control_b, offset_a, offset_b, losses_a, losses_b, after_a, after_b;
    logic [23:0] expected_a, expected_b;
    int lead_target_a, lead_target_b;
    int symbols_wanted;
    int tolerance;
    int a_dropped;
    real waited;
    real start;
    real released;
    string detail;
    bit ok;

    lead_target_a = 8192;
    void'($value$plusargs("lead_a=%d", lead_target_a));
    lead_target_b = lead_target_a;
    void'($value$plusargs("lead_b=%d", lead_target_b));
    symbols_wanted = 30;
    void'($value$plusargs("fd_symbols=%d", symbols_wanted));

    // fresh device with both converters held
    host_reset_n = 1'b0;
    #(2_000_000);
    capture_rx = 1'b1;
    host_reset_n = 1'b1;
    released = $realtime;
    wait_identity(40, ok);

    // front ends set up for the model's spectrum, not inverted
    spi.write(15'h0030, 32'h0);
    spi.write(15'h0031, 32'h0);
    spi.read(15'h0030, control_a);
    spi.read(15'h0031, control_b);
    wait_status(32'h300f, 200.0e6, status, waited);
    $sformat(detail, "RX_CONTROL_A %08h _B %08h, STATUS %08h %.1f us after the host reset", control_a, control_b,
             status, ($realtime - released) / 1.0e6);
    check("rx_configured", ok && control_a == 32'h0 && control_b == 32'h0 && (status & 32'h300f) == 32'h300f,
          detail);

    // a release point already passed gives a longer lead, which the lead check reports
    lead_a.release_at = lead_target_a - RELEASE_LATENCY;
    lead_b.release_at = lead_target_b - RELEASE_LATENCY;
    start = $realtime;
    while ((lead_a.lead < 0 || lead_b.lead < 0) && $realtime - start < 400.0e6)
      #(1_000_000);
    $display("INFO lead_words a %0d b %0d", lead_a.lead, lead_b.lead);
    $sformat(detail, "decimator A saw %0d idle words and B %0d before the first file word, %0d and %0d wanted, first words %04h %04h against %04h %04h",
             lead_a.lead, lead_b.lead, lead_target_a, lead_target_b, lead_a.first_word, lead_b.first_word,
             adc_a.first_file_word, adc_b.first_file_word);
    check("rx_lead_words", lead_a.lead == lead_target_a && lead_b.lead == lead_target_b &&
          lead_a.first_word === adc_a.first_file_word && lead_b.first_word === adc_b.first_file_word, detail);

    wait_status(32'h0c0, 1.2e9, status, waited);
    $sformat(detail, "STATUS %08h after %.0f us of traffic", status, waited / 1.0e6);
    check("rx_sync_lock", status[7:6] == 2'b11, detail);

    // FREQ_OFFSET holds the nco_step of each polarization. The model's last step is expected
    // within 2% of a bin (655 steps), because the register is read while the loop still moves.
    expected_a = 24'h0;
    expected_b = 24'h0;
    tolerance = 655;
    void'($value$plusargs("freq_a=%h", expected_a));
    void'($value$plusargs("freq_b=%h", expected_b));
    spi.read(15'h0020, offset_a);
    spi.read(15'h0021, offset_b);
    $sformat(detail, "FREQ_OFFSET_A %0d and _B %0d against the model's %0d and %0d, within %0d",
             $signed(offset_a), $signed(offset_b), $signed(expected_a), $signed(expected_b), tolerance);
    check("rx_freq_offset_registers",
          offset_a[31:24] == {8{offset_a[23]}} && offset_b[31:24] == {8{offset_b[23]}} &&
          ($signed(offset_a[23:0] - expected_a) < tolerance && $signed(offset_a[23:0] - expected_a) > -tolerance) &&
          ($signed(offset_b[23:0] - expected_b) < tolerance && $signed(offset_b[23:0] - expected_b) > -tolerance),
          detail);

    // Records for the comparison in run.py. A record that has begun is finished within one
    // symbol period (20.6 us), so the files are closed 25 us after the capture stops.
    start = $realtime;
    while ((fd_a.symbols < symbols_wanted || fd_b.symbols < symbols_wanted) &&
           $realtime - start < (symbols_wanted + 60) * 20.6e6)
      #(10_000_000);
    capture_rx = 1'b0;
    #(25_000_000);
    fd_a.close();
    fd_b.close();
    $display("INFO fd_captured a %0d b %0d symbols, %0d and %0d bins, file words a %0d b %0d", fd_a.symbols,
             fd_b.symbols, fd_a.bin_count, fd_b.bin_count, adc_a.file_words, adc_b.file_words);

    // the MER run plays the files to their end and has no outage
    if ($test$plusargs("rx_mer")) begin
      while (!adc_a_done && !adc_b_done)
        #(10_000_000);
      #(150_000_000);
      $display("INFO rx_mer file words a %0d b %0d, %0d soft words", adc_a.file_words, adc_b.file_words,
               soft_pins.words);
      return;
    end

    // ADC B stops for 30 us in traffic, and A must stay locked while B rejoins
    spi.read(COUNTER + 26, losses_a);
    spi.read(COUNTER + 27, losses_b);
    a_dropped = 0;
    $display("INFO adc_b_stop %0d ns", $time / 1000);
`ifdef SOFT_PROBES
    records.mark("adc_b_stop");
`endif
    capture_b_after = 1'b1;
    adc_b_enable = 1'b0;
    repeat (10) begin
      spi.read(STATUS, status);
      a_dropped += status[6] !== 1'b1;
    end
    adc_b_enable = 1'b1;
    start = $realtime;
    spi.read(STATUS, status);
    while (status[7] !== 1'b0 && $realtime - start < 0.4e9) begin
      a_dropped += status[6] !== 1'b1;
      spi.read(STATUS, status);
    end
    while (status[7] !== 1'b1 && $realtime - start < 1.5e9) begin
      a_dropped += status[6] !== 1'b1;
      spi.read(STATUS, status);
    end
    waited = $realtime - start;
    spi.read(COUNTER + 26, after_a);
    spi.read(COUNTER + 27, after_b);
    $sformat(detail, "sync_lock_a low in %0d STATUS reads, sync_loss_a %0d to %0d", a_dropped, losses_a, after_a);
    check("rx_a_kept_during_b_loss", a_dropped == 0 && after_a == losses_a, detail);
    $sformat(detail, "B locked again %.0f us after its clock returned, sync_loss_b %0d to %0d, file words a %0d b %0d",
             waited / 1.0e6, losses_b, after_b, adc_a.file_words, adc_b.file_words);
    check("rx_b_rejoin", status[7] === 1'b1 && after_b - losses_b == 32'd1 && !adc_a_done && !adc_b_done, detail);
    $display("INFO adc_b_rejoin %0d ns", $time / 1000);
`ifdef SOFT_PROBES
    records.mark("adc_b_rejoin");
`endif
    capture_b_after = 1'b0;

    // soft symbols after the rejoin, for the run script
    begin
      int rejoin_us;
      rejoin_us = 0;
      void'($value$plusargs("rejoin_us=%d", rejoin_us));
      start = $realtime;
      while (!adc_a_done && !adc_b_done && $realtime - start < rejoin_us * 1.0e6)
        #(10_000_000);
      $display("INFO rx_end %0d ns, %0d soft words, file words a %0d b %0d", $time / 1000, soft_pins.words,
               adc_a.file_words, adc_b.file_words);
      fd_b_after.close();
    end
  endtask

  // Transmit traffic from the coded-bit pins to the DAC pins. run.py compares the capture and the
  // DAC words with the model.
  task automatic tx_vectors();
    int symbols_wanted;
    real start;
    symbols_wanted = 16;
    void'($value$plusargs("tx_symbols=%d", symbols_wanted));
    spi.write(15'h0033, 32'h1);
    source.pause_percent = 10;
    source.enable_traffic = 1'b1;
    capture_tx = 1'b1;
    spi.write(15'h0032, 32'h1);
    start = $realtime;
    while (tx_log.starts < symbols_wanted && $realtime - start < (symbols_wanted + 20) * 20.6e6)
      #(1_000_000);
    #(5_000_000);
    capture_tx = 1'b0;
    tx_log.close();
    $display("INFO tx_capture %0d symbol starts, %0d bytes taken, %0d DAC words", tx_log.starts, tx_log.bytes,
             dac.words);
    spi.write(15'h0032, 32'h0);
    source.enable_traffic = 1'b0;
  endtask

  task automatic port_checks();
    logic [31:0] value;
    int errors;
    string detail;
    bit ok;

    // host reset
    #(1000);
    host_reset_n = 1'b0;
    #(2_000_000);
    $sformat(detail, "%0d of %0d reference cycles with a port active in reset", reset_busy, reset_samples);
    check("reset_ports_idle", reset_busy == 0 && reset_samples > 0, detail);
    host_reset_n = 1'b1;

    wait_identity(40, ok);
    if (ok)
      $sformat(detail, "IDENTITY read at 20 MHz, %.0f ns chip-select setup", spi.cs_setup_ps / 1000.0);
    else
      detail = "IDENTITY never read back";
    check("spi_identity", ok, detail);
    #(2_000_000);
    watch_unknown = 1'b1;

    // register file at 20 MHz, minimum setup and turnaround
    errors = 0;
    detail = "";
    read_expect(VERSION, 32'h00000100, errors, detail);
    read_expect(IMAGE, 32'h00000001, errors, detail);
    read_expect(SCRATCH, 32'h00000000, errors, detail);
    read_expect(UNMAPPED, 32'h00000000, errors, detail);
    for (int n = 0; n < 8; n++) begin
      logic [31:0] pattern;
      pattern = n == 0 ? 32'hffffffff : n == 1 ? 32'h00000000 : n == 2 ? 32'ha5a5a5a5 :
                n == 3 ? 32'h5a5a5a5a : 32'h1 << (n * 7);
      spi.write(SCRATCH, pattern);
      read_expect(SCRATCH, pattern, errors, detail);
    end
    spi.write(IDENTITY, 32'h12345678);
    read_expect(IDENTITY, IDENTITY_VALUE, errors, detail);
    if (detail == "")
      detail = "IDENTITY, IMAGE, VERSION, SCRATCH patterns, unmapped and read-only write";
    check("spi_registers", errors == 0, detail);

    // chip select 10 ns and half a cycle after the last rising edge, 25 ns between frames
    errors = 0;
    detail = "";
    for (int n = 0; n < 8; n++) begin
      spi.cs_hold_ps = n % 2 ? 25000.0 : 10000.0;
      spi.write(SCRATCH, 32'hc0de0000 + n);
      read_expect(SCRATCH, 32'hc0de0000 + n, errors, detail);
    end
    spi.cs_hold_ps = 10000.0;
    if (detail == "")
      detail = "eight write and read pairs, chip select up 10 or 25 ns after the last rising edge";
    check("spi_back_to_back", errors == 0, detail);

    // miso stays low outside the read data
    check("spi_miso_idle", miso_high_outside == 0,
          miso_high_outside == 0 ? "MISO low outside read data in every frame so far" : "MISO high outside read data");

    // dac idle stream
    dac.clear_counts();
    #(2_000_000);
    $sformat(detail, "%0d words, %0d frame errors, %0d not the zero word", dac.words, dac.frame_errors,
             dac.nonzero_words);
    check("dac_idle", dac.words > 100 && dac.frame_errors == 0 && dac.nonzero_words == 0 && dac.unknown == 0, detail);

    // single-domain resets
    converter_reset("adc_a", 0);
    converter_reset("adc_b", 1);
    converter_reset("dac", 2);
    if ($test$plusargs("tx_vectors"))
      tx_vectors();
    spi_minimum_timing();
    dp_reset_release();
  endtask

  initial begin
    string detail;
    int turnaround;
    int setup_ns;

    turnaround = 8;
    void'($value$plusargs("spi_turnaround=%d", turnaround));
    setup_ns = 25;
    void'($value$plusargs("spi_setup_ns=%d", setup_ns));
    spi.set_timing(20.0, setup_ns * 1000.0, 10000.0, turnaround);
    spi.cs_idle_ps = 25000.0;
    sink.output_delay_ps = 3000.0;
    void'($value$plusargs("ss_stall_percent=%d", sink.stall_percent));

    if ($test$plusargs("rx_only")) begin
      #(1000);
      watch_unknown = 1'b1;
    end else
      port_checks();

    if ($test$plusargs("rx_vectors"))
      rx_vectors();

    // four-state result, meaningful in Icarus only
    if ($test$plusargs("four_state")) begin
      $sformat(detail, "%0d samples with an unknown control output %s", unknown_outputs, first_unknown);
      check("no_unknown_outputs", unknown_outputs == 0, detail);
      $sformat(detail, "%0d wrong of %0d samples with chip select high (MISO z) and %0d low (MISO 0 or 1)",
               miso_wrong_samples, miso_released_samples, miso_selected_samples);
      check("spi_miso_released", miso_released_samples > 0 && miso_selected_samples > 0 && miso_wrong_samples == 0,
            detail);
    end

    $display("DONE %0d failures", failures);
    $finish;
  end

  initial begin
    longint limit_us;
    limit_us = 4000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 64'd1_000_000);
    $display("FAIL timeout top-level test did not finish in %0d us", limit_us);
    $finish;
  end

endmodule
