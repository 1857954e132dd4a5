module xpic_modem_top #(
    parameter int IMAGE = 1
) (
    input  logic        ref_clk,
    input  logic        host_reset_n,

    input  logic        adc_a_clk,
    input  logic        adc_a_frame,
    input  logic [3:0]  adc_a_lane,

    input  logic        adc_b_clk,
    input  logic        adc_b_frame,
    input  logic [3:0]  adc_b_lane,

    input  logic        dac_clk,
    output logic [7:0]  dac_lane,
    output logic        dac_frame,
    output logic        dac_dclk,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        host_irq,

    output logic        ss_clk,
    output logic [31:0] ss_data,
    output logic        ss_valid,
    output logic        ss_first,
    input  logic        ss_ready,

    output logic        cb_clk,
    input  logic [7:0]  cb_data,
    input  logic        cb_valid,
    input  logic        cb_first,
    output logic        cb_ready
);

  import xpic_pkg::*;

  localparam logic [1:0] SYNC_LOCKED = 2'd2;

  logic dp_clk;
  logic dp_rst_n;
  logic dp_locked;
  logic adc_a_eclk, adc_a_sclk, adc_a_rst_n, adc_a_ddr_rst;
  logic adc_a_locked, adc_a_active, adc_a_down;
  logic adc_b_eclk, adc_b_sclk, adc_b_rst_n, adc_b_ddr_rst;
  logic adc_b_locked, adc_b_active, adc_b_down;
  logic dac_eclk, dac_sclk, dac_rst_n, dac_ddr_rst;
  logic dac_locked, dac_active, dac_down;

  clock_reset clocks (
      .ref_clk(ref_clk),
      .host_reset_n(host_reset_n),
      .adc_a_pin_clk(adc_a_clk),
      .adc_b_pin_clk(adc_b_clk),
      .dac_pin_clk(dac_clk),
      .dp_clk(dp_clk),
      .dp_rst_n(dp_rst_n),
      .dp_locked(dp_locked),
      .adc_a_eclk(adc_a_eclk),
      .adc_a_clk(adc_a_sclk),
      .adc_a_rst_n(adc_a_rst_n),
      .adc_a_ddr_rst(adc_a_ddr_rst),
      .adc_a_locked(adc_a_locked),
      .adc_a_active(adc_a_active),
      .adc_a_down(adc_a_down),
      .adc_b_eclk(adc_b_eclk),
      .adc_b_clk(adc_b_sclk),
      .adc_b_rst_n(adc_b_rst_n),
      .adc_b_ddr_rst(adc_b_ddr_rst),
      .adc_b_locked(adc_b_locked),
      .adc_b_active(adc_b_active),
      .adc_b_down(adc_b_down),
      .dac_eclk(dac_eclk),
      .dac_clk(dac_sclk),
      .dac_rst_n(dac_rst_n),
      .dac_ddr_rst(dac_ddr_rst),
      .dac_locked(dac_locked),
      .dac_active(dac_active),
      .dac_down(dac_down)
  );

  // forwarded dp clocks, inverted so that the companion samples mid-bit
  ODDRX1F ss_clock_out (
      .SCLK(dp_clk),
      .RST(1'b0),
      .D0(1'b0),
      .D1(1'b1),
      .Q(ss_clk)
  );

  ODDRX1F cb_clock_out (
      .SCLK(dp_clk),
      .RST(1'b0),
      .D0(1'b0),
      .D1(1'b1),
      .Q(cb_clk)
  );

  // receive front ends
  logic [23:0] nco_step_a, nco_step_b;
  logic nco_load_a, nco_load_b;
  logic [7:0] nco_sample_a, nco_sample_b;
  logic bb_valid_a, bb_ok_a, bb_valid_b, bb_ok_b;
  logic [15:0] bb_i_a, bb_q_a, bb_i_b, bb_q_b;
  logic [15:0] front_end_saturations_a, front_end_saturations_b;
  logic front_end_reload_a, front_end_reload_b;
  logic [15:0] adc_word_a, adc_word_b;
  logic adc_word_ok_a, adc_word_ok_b;
  logic rx_spectral_invert_a, rx_spectral_invert_b;

  rx_front_end front_end_a (
      .adc_eclk(adc_a_eclk),
      .adc_clk(adc_a_sclk),
      .adc_rst_n(adc_a_rst_n),
      .adc_ddr_rst(adc_a_ddr_rst),
      .adc_frame(adc_a_frame),
      .adc_lane(adc_a_lane),
      .spectral_invert(rx_spectral_invert_a),
      .dp_clk(dp_clk),
      .dp_rst_n(dp_rst_n),
      .nco_step(nco_step_a),
      .nco_load(nco_load_a),
      .nco_sample(nco_sample_a),
      .bb_valid(bb_valid_a),
      .bb_i(bb_i_a),
      .bb_q(bb_q_a),
      .bb_ok(bb_ok_a),
      .saturation_count(front_end_saturations_a),
      .reload_request(front_end_reload_a),
      .adc_word(adc_word_a),
      .adc_word_ok(adc_word_ok_a)
  );

  rx_front_end front_end_b (
      .adc_eclk(adc_b_eclk),
      .adc_clk(adc_b_sclk),
      .adc_rst_n(adc_b_rst_n),
      .adc_ddr_rst(adc_b_ddr_rst),
      .adc_frame(adc_b_frame),
      .adc_lane(adc_b_lane),
      .spectral_invert(rx_spectral_invert_b),
      .dp_clk(dp_clk),
      .dp_rst_n(dp_rst_n),
      .nco_step(nco_step_b),
      .nco_load(nco_load_b),
      .nco_sample(nco_sample_b),
      .bb_valid(bb_valid_b),
      .bb_i(bb_i_b),
      .bb_q(bb_q_b),
      .bb_ok(bb_ok_b),
      .saturation_count(front_end_saturations_b),
      .reload_request(front_end_reload_b),
      .adc_word(adc_word_b),
      .adc_word_ok(adc_word_ok_b)
  );

  // symbol timing and FFT
  logic fd_valid_a, fd_first_a, fd_ok_a, fd_valid_b, fd_first_b, fd_ok_b;
  logic [8:0] fd_bin_a, fd_bin_b;
  logic [15:0] fd_i_a, fd_q_a, fd_i_b, fd_q_b;
  logic [15:0] fd_symbol_a, fd_symbol_b;
  logic [1:0] fd_slip_a, fd_slip_b;
  logic [1:0] sync_state_a, sync_state_b;
  logic [15:0] sync_saturations_a, sync_saturations_b;
  logic sync_overrun_a, sync_overrun_b;

  // reset pipeline, one stage per unit
  // A chain, because yosys merges parallel copies of one register. Later units leave reset a few
  // cycles after earlier ones, before any data can reach them.
  logic [4:0] unit_reset;

  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) unit_reset <= '1;
    else unit_reset <= {unit_reset[3:0], 1'b0};
  end

  // one register between the front ends and symbol_sync, which are placed apart; the NCO load keeps
  // its 16-sample lead over the extra cycle
  logic sync_valid_a, sync_ok_a, sync_valid_b, sync_ok_b;
  logic [15:0] sync_i_a, sync_q_a, sync_i_b, sync_q_b;

  always_ff @(posedge dp_clk) begin
    sync_valid_a <= bb_valid_a && !unit_reset[0];
    sync_valid_b <= bb_valid_b && !unit_reset[1];
    {sync_i_a, sync_q_a, sync_ok_a} <= {bb_i_a, bb_q_a, bb_ok_a};
    {sync_i_b, sync_q_b, sync_ok_b} <= {bb_i_b, bb_q_b, bb_ok_b};
  end

  symbol_sync #(.POL(0)) sync_a (
      .clk(dp_clk),
      .rst(unit_reset[0]),
      .bb_valid(sync_valid_a),
      .bb_i(sync_i_a),
      .bb_q(sync_q_a),
      .bb_ok(sync_ok_a),
      .nco_step(nco_step_a),
      .nco_load(nco_load_a),
      .nco_sample(nco_sample_a),
      .fd_valid(fd_valid_a),
      .fd_first(fd_first_a),
      .fd_bin(fd_bin_a),
      .fd_i(fd_i_a),
      .fd_q(fd_q_a),
      .fd_symbol(fd_symbol_a),
      .fd_ok(fd_ok_a),
      .fd_slip(fd_slip_a),
      .sync_state(sync_state_a),
      .sat_count(sync_saturations_a),
      .overrun(sync_overrun_a)
  );

  symbol_sync #(.POL(1)) sync_b (
      .clk(dp_clk),
      .rst(unit_reset[1]),
      .bb_valid(sync_valid_b),
      .bb_i(sync_i_b),
      .bb_q(sync_q_b),
      .bb_ok(sync_ok_b),
      .nco_step(nco_step_b),
      .nco_load(nco_load_b),
      .nco_sample(nco_sample_b),
      .fd_valid(fd_valid_b),
      .fd_first(fd_first_b),
      .fd_bin(fd_bin_b),
      .fd_i(fd_i_b),
      .fd_q(fd_q_b),
      .fd_symbol(fd_symbol_b),
      .fd_ok(fd_ok_b),
      .fd_slip(fd_slip_b),
      .sync_state(sync_state_b),
      .sat_count(sync_saturations_b),
      .overrun(sync_overrun_b)
  );

  // channel estimator
  logic rec_valid, rec_first;
  logic [15:0] rec_symbol;
  logic [5:0] rec_position;
  logic [3:0] rec_order_a, rec_order_b;
  logic [1:0] rec_state_a, rec_state_b;
  logic rec_blanked_a, rec_blanked_b, rec_erased_a, rec_erased_b, rec_filler;
  logic signed [16:0] rec_gain_a_i, rec_gain_a_q, rec_gain_b_i, rec_gain_b_q;
  logic signed [15:0] rec_y_a_i, rec_y_a_q, rec_y_b_i, rec_y_b_q;
  logic signed [16:0] rec_w_aa_i, rec_w_aa_q, rec_w_ab_i, rec_w_ab_q;
  logic signed [16:0] rec_w_ba_i, rec_w_ba_q, rec_w_bb_i, rec_w_bb_q;
  logic [15:0] rec_llr_a, rec_llr_b;
  logic [15:0] pair_symbol_a, pair_symbol_b;
  logic estimator_locked_a, estimator_locked_b, mode_2x2, single_event;
  logic [1:0] frame_valid, frame_good, far_blank;
  logic [1:0][3:0] far_order, far_next;
  logic [1:0][2:0] far_count;
  logic [1:0][13:0] far_freq;
  logic [1:0][3:0] far_cap;
  logic freq_valid;
  logic signed [13:0] freq_field;
  logic signed [23:0] tx_freq_difference;
  logic late_a, late_b, pairing_overrun_a, pairing_overrun_b, broken_a, broken_b, skipped, crowded;
  logic [15:0] estimator_saturations;

  channel_estimator estimator (
      .clk(dp_clk),
      .rst(unit_reset[2]),
      .fd_valid_a(fd_valid_a),
      .fd_first_a(fd_first_a),
      .fd_bin_a(fd_bin_a),
      .fd_i_a(fd_i_a),
      .fd_q_a(fd_q_a),
      .fd_symbol_a(fd_symbol_a),
      .fd_ok_a(fd_ok_a),
      .fd_slip_a(fd_slip_a),
      .fd_valid_b(fd_valid_b),
      .fd_first_b(fd_first_b),
      .fd_bin_b(fd_bin_b),
      .fd_i_b(fd_i_b),
      .fd_q_b(fd_q_b),
      .fd_symbol_b(fd_symbol_b),
      .fd_ok_b(fd_ok_b),
      .fd_slip_b(fd_slip_b),
      .join_enable(1'b1),
      .rec_valid(rec_valid),
      .rec_first(rec_first),
      .rec_symbol(rec_symbol),
      .rec_position(rec_position),
      .rec_order_a(rec_order_a),
      .rec_order_b(rec_order_b),
      .rec_state_a(rec_state_a),
      .rec_state_b(rec_state_b),
      .rec_blanked_a(rec_blanked_a),
      .rec_blanked_b(rec_blanked_b),
      .rec_erased_a(rec_erased_a),
      .rec_erased_b(rec_erased_b),
      .rec_filler(rec_filler),
      .rec_gain_a_i(rec_gain_a_i),
      .rec_gain_a_q(rec_gain_a_q),
      .rec_gain_b_i(rec_gain_b_i),
      .rec_gain_b_q(rec_gain_b_q),
      .rec_y_a_i(rec_y_a_i),
      .rec_y_a_q(rec_y_a_q),
      .rec_y_b_i(rec_y_b_i),
      .rec_y_b_q(rec_y_b_q),
      .rec_w_aa_i(rec_w_aa_i),
      .rec_w_aa_q(rec_w_aa_q),
      .rec_w_ab_i(rec_w_ab_i),
      .rec_w_ab_q(rec_w_ab_q),
      .rec_w_ba_i(rec_w_ba_i),
      .rec_w_ba_q(rec_w_ba_q),
      .rec_w_bb_i(rec_w_bb_i),
      .rec_w_bb_q(rec_w_bb_q),
      .rec_llr_a(rec_llr_a),
      .rec_llr_b(rec_llr_b),
      .pair_symbol_a(pair_symbol_a),
      .pair_symbol_b(pair_symbol_b),
      .locked_a(estimator_locked_a),
      .locked_b(estimator_locked_b),
      .mode_2x2(mode_2x2),
      .single_event(single_event),
      .frame_valid(frame_valid),
      .frame_good(frame_good),
      .far_order(far_order),
      .far_next(far_next),
      .far_count(far_count),
      .far_freq(far_freq),
      .far_blank(far_blank),
      .far_cap(far_cap),
      .freq_valid(freq_valid),
      .freq_field(freq_field),
      .tx_freq_difference(tx_freq_difference),
      .late_a(late_a),
      .late_b(late_b),
      .overrun_a(pairing_overrun_a),
      .overrun_b(pairing_overrun_b),
      .broken_a(broken_a),
      .broken_b(broken_b),
      .skipped(skipped),
      .crowded(crowded),
      .saturations(estimator_saturations)
  );

  // three decision passes
  logic eq_valid, eq_first, eq_stream, eq_erase;
  logic [15:0] eq_i, eq_q, eq_scale, eq_symbol;
  logic [3:0] eq_order;
  logic [15:0] pass_saturations [3];

  decision_chain passes (
      .clk(dp_clk),
      .rst(unit_reset[3]),
      .record_valid(rec_valid),
      .record_first(rec_first),
      .record_symbol(rec_symbol),
      .record_position(rec_position),
      .record_order_a(rec_order_a),
      .record_order_b(rec_order_b),
      .record_state_a(rec_state_a),
      .record_state_b(rec_state_b),
      .record_blanked_a(rec_blanked_a),
      .record_blanked_b(rec_blanked_b),
      .record_erased_a(rec_erased_a),
      .record_erased_b(rec_erased_b),
      .record_filler(rec_filler),
      .record_gain_a_i(rec_gain_a_i),
      .record_gain_a_q(rec_gain_a_q),
      .record_gain_b_i(rec_gain_b_i),
      .record_gain_b_q(rec_gain_b_q),
      .record_y_a_i(rec_y_a_i),
      .record_y_a_q(rec_y_a_q),
      .record_y_b_i(rec_y_b_i),
      .record_y_b_q(rec_y_b_q),
      .record_w_aa_i(rec_w_aa_i),
      .record_w_aa_q(rec_w_aa_q),
      .record_w_ab_i(rec_w_ab_i),
      .record_w_ab_q(rec_w_ab_q),
      .record_w_ba_i(rec_w_ba_i),
      .record_w_ba_q(rec_w_ba_q),
      .record_w_bb_i(rec_w_bb_i),
      .record_w_bb_q(rec_w_bb_q),
      .record_llr_a(rec_llr_a),
      .record_llr_b(rec_llr_b),
      .eq_valid(eq_valid),
      .eq_first(eq_first),
      .eq_stream(eq_stream),
      .eq_i(eq_i),
      .eq_q(eq_q),
      .eq_scale(eq_scale),
      .eq_order(eq_order),
      .eq_erase(eq_erase),
      .eq_symbol(eq_symbol),
      .saturations(pass_saturations)
  );

  // companion inputs, launched on the falling dp edge and captured on the next one
  logic ss_ready_fall, cb_valid_fall, cb_first_fall;
  logic [7:0] cb_data_fall;

  always_ff @(negedge dp_clk) begin
    ss_ready_fall <= ss_ready;
    cb_valid_fall <= cb_valid;
    cb_first_fall <= cb_first;
    cb_data_fall <= cb_data;
  end

  // soft symbols to the companion device
  logic sd_valid, sd_first, sd_stream, sd_clip;
  logic [31:0] sd_word;
  logic payload_overflow, payload_stall;
  logic [1:0] payload_symbols, payload_erased;

  soft_demapper demapper (
      .clk(dp_clk),
      .rst_n(dp_rst_n),
      .eq_valid(eq_valid),
      .eq_first(eq_first),
      .eq_stream(eq_stream),
      .eq_i(eq_i),
      .eq_q(eq_q),
      .eq_scale(eq_scale),
      .eq_order(eq_order),
      .eq_erase(eq_erase),
      .eq_symbol(eq_symbol),
      .sd_valid(sd_valid),
      .sd_first(sd_first),
      .sd_stream(sd_stream),
      .sd_word(sd_word),
      .sd_clip(sd_clip)
  );

  payload_bus payload (
      .clk(dp_clk),
      .rst_n(dp_rst_n),
      .sd_valid(sd_valid),
      .sd_first(sd_first),
      .sd_stream(sd_stream),
      .sd_word(sd_word),
      .ss_data(ss_data),
      .ss_valid(ss_valid),
      .ss_first(ss_first),
      .ss_ready(ss_ready_fall),
      .overflow_event(payload_overflow),
      .stall_event(payload_stall),
      .symbol_event(payload_symbols),
      .erased_event(payload_erased)
  );

  // transmit events, from the transmit chain below
  logic framing_error, coded_stall, order_discard;
  logic tx_saturation_a, tx_saturation_b, tx_underflow_a, tx_underflow_b;

  // counter events, registered once because the counters sit far from the receive units. The front end and
  // symbol_sync give saturation counts, so a change of count is one event.
  logic [15:0] front_end_saturations_last_a, front_end_saturations_last_b;
  logic [15:0] sync_saturations_last_a, sync_saturations_last_b;
  logic [15:0] estimator_saturations_last;
  logic [15:0] pass_saturations_last [3];
  logic [31:0] count_event;

  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      front_end_saturations_last_a <= '0;
      front_end_saturations_last_b <= '0;
      sync_saturations_last_a <= '0;
      sync_saturations_last_b <= '0;
      estimator_saturations_last <= '0;
      for (int pass = 0; pass < 3; pass++) pass_saturations_last[pass] <= '0;
      count_event <= '0;
    end else begin
      front_end_saturations_last_a <= front_end_saturations_a;
      front_end_saturations_last_b <= front_end_saturations_b;
      sync_saturations_last_a <= sync_saturations_a;
      sync_saturations_last_b <= sync_saturations_b;
      estimator_saturations_last <= estimator_saturations;
      for (int pass = 0; pass < 3; pass++) pass_saturations_last[pass] <= pass_saturations[pass];
      count_event <= '0;
      count_event[1:0] <= payload_symbols;
      count_event[3:2] <= payload_erased;
      count_event[4] <= single_event;
      count_event[7] <= payload_overflow;
      count_event[8] <= payload_stall;
      count_event[9] <= tx_underflow_a;
      count_event[10] <= framing_error;
      count_event[11] <= coded_stall;
      count_event[12] <= front_end_saturations_a != front_end_saturations_last_a;
      count_event[13] <= front_end_saturations_b != front_end_saturations_last_b;
      count_event[14] <= sync_saturations_a != sync_saturations_last_a;
      count_event[15] <= sync_saturations_b != sync_saturations_last_b;
      count_event[16] <= estimator_saturations != estimator_saturations_last;
      count_event[17] <= pass_saturations[0] != pass_saturations_last[0];
      count_event[18] <= pass_saturations[1] != pass_saturations_last[1];
      count_event[19] <= pass_saturations[2] != pass_saturations_last[2];
      count_event[20] <= sd_valid && sd_clip && !sd_stream;
      count_event[21] <= sd_valid && sd_clip && sd_stream;
      count_event[22] <= tx_saturation_a;
      count_event[23] <= tx_saturation_b;
      count_event[24] <= fd_valid_a && fd_first_a && fd_slip_a != 2'b00;
      count_event[25] <= fd_valid_b && fd_first_b && fd_slip_b != 2'b00;
      count_event[30] <= sync_overrun_a;
      count_event[31] <= sync_overrun_b;
    end
  end

  // host port
  logic [3:0] order_request_a, order_request_b;
  logic tx_enable;
  logic mon_request, mon_write;
  logic [14:0] mon_address;
  logic [31:0] mon_wdata;
  logic dac_output_enable, dac_spectral_invert;
  logic host_miso;

  // service channel of the transmit side
  logic tx_symbol_start;
  logic [3:0] tx_order_a, tx_order_b;
  logic tx_blank_a, tx_blank_b;
  logic [1:0] tx_blank_next;
  logic [41:0] tx_frame_a, tx_frame_b;
  logic tx_freq_load;
  logic [13:0] tx_freq_a, tx_freq_b;
  logic [16:0] order_schedule;
  logic [5:0] tx_position;

  // The estimator gives no single-polarization SINR, so no survivor cap is asked for.
  tx_service service (
      .clk(dp_clk),
      .rst(unit_reset[4]),
      .symbol_start(tx_symbol_start),
      .order_request_a(order_request_a),
      .order_request_b(order_request_b),
      .erased({rec_erased_b, rec_erased_a}),
      .survivor_cap('0),
      .frame_valid(frame_valid),
      .frame_good(frame_good),
      .far_freq(far_freq),
      .far_blank(far_blank),
      .far_cap(far_cap),
      .freq_valid(freq_valid),
      .freq_field(freq_field),
      .order_a(tx_order_a),
      .order_b(tx_order_b),
      .blank_a(tx_blank_a),
      .blank_b(tx_blank_b),
      .blank_next(tx_blank_next),
      .frame_a(tx_frame_a),
      .frame_b(tx_frame_b),
      .freq_load(tx_freq_load),
      .freq_a(tx_freq_a),
      .freq_b(tx_freq_b),
      .order_schedule(order_schedule),
      .position(tx_position)
  );

  // transmit chains
  logic [3:0] dac_lane_bits [8];
  logic [3:0] dac_frame_bits;
  logic [15:0] tx_symbol_count;
  logic tx_filler;
  logic signed [17:0] tx_shift_a, tx_shift_b;
  logic tx_reload_request;

  // The chain's units reset synchronously, so cb_ready is also gated by the asynchronous reset chain. Otherwise
  // it would keep its last value through a host reset that stops dp_clk.
  logic transmit_ready;

  assign cb_ready = transmit_ready && !unit_reset[4];

  transmit_chain transmit (
      .dp_clk(dp_clk),
      .dp_rst(unit_reset[4]),
      .dac_clk(dac_sclk),
      .dac_rst_n(dac_rst_n),
      .cb_data(cb_data_fall),
      .cb_valid(cb_valid_fall),
      .cb_first(cb_first_fall),
      .cb_ready(transmit_ready),
      .tx_enable(tx_enable),
      .order_a(tx_order_a),
      .order_b(tx_order_b),
      .blank_a(tx_blank_a),
      .blank_b(tx_blank_b),
      .frame_a(tx_frame_a),
      .frame_b(tx_frame_b),
      .freq_load(tx_freq_load),
      .freq_a(tx_freq_a),
      .freq_b(tx_freq_b),
      .order_schedule(order_schedule),
      .output_enable(dac_output_enable),
      .spectral_invert(dac_spectral_invert),
      .lane_bits(dac_lane_bits),
      .frame_bits(dac_frame_bits),
      .symbol_start(tx_symbol_start),
      .symbol_count(tx_symbol_count),
      .filler(tx_filler),
      .shift_a(tx_shift_a),
      .shift_b(tx_shift_b),
      .framing_error(framing_error),
      .coded_stall(coded_stall),
      .order_discard(order_discard),
      .saturation_a(tx_saturation_a),
      .saturation_b(tx_saturation_b),
      .underflow_a(tx_underflow_a),
      .underflow_b(tx_underflow_b),
      .reload_request(tx_reload_request)
  );

  logic [31:0] mon_rdata;
  logic monitor_irq;

  host_interface #(.IMAGE(8'(IMAGE))) host (
      .spi_sclk(spi_sclk),
      .spi_cs_n(spi_cs_n),
      .spi_mosi(spi_mosi),
      .spi_miso(host_miso),
      .spi_rst_n(host_reset_n),
      .dp_clk(dp_clk),
      .dp_rst_n(dp_rst_n),
      .pll_lock({dac_locked, adc_b_locked, adc_a_locked, dp_locked}),
      .adc_active({adc_b_active, adc_a_active}),
      .sync_lock({sync_state_b == SYNC_LOCKED, sync_state_a == SYNC_LOCKED}),
      .mode_2x2(mode_2x2),
      .freq_offset_a(nco_step_a),
      .freq_offset_b(nco_step_b),
      .tx_freq_difference(tx_freq_difference),
      .tx_freq_shift_a(24'(tx_shift_a)),
      .tx_freq_shift_b(24'(tx_shift_b)),
      .tx_order_a(tx_order_a),
      .tx_order_b(tx_order_b),
      .tx_blank_a(tx_blank_a),
      .tx_blank_b(tx_blank_b),
      .order_schedule(order_schedule),
      .blank_next(tx_blank_next),
      .count_event(count_event),
      .monitor_irq(monitor_irq),
      .eq_valid(eq_valid),
      .eq_first(eq_first),
      .eq_stream(eq_stream),
      .eq_i(eq_i),
      .eq_q(eq_q),
      .eq_order(eq_order),
      .order_request_a(order_request_a),
      .order_request_b(order_request_b),
      .tx_enable(tx_enable),
      .host_irq(host_irq),
      .mon_request(mon_request),
      .mon_write(mon_write),
      .mon_address(mon_address),
      .mon_wdata(mon_wdata),
      .mon_rdata(mon_rdata),
      .adc_a_clk(adc_a_sclk),
      .adc_a_rst_n(adc_a_rst_n),
      .rx_spectral_invert_a(rx_spectral_invert_a),
      .adc_b_clk(adc_b_sclk),
      .adc_b_rst_n(adc_b_rst_n),
      .rx_spectral_invert_b(rx_spectral_invert_b),
      .dac_clk(dac_sclk),
      .dac_rst_n(dac_rst_n),
      .dac_output_enable(dac_output_enable),
      .dac_spectral_invert(dac_spectral_invert)
  );

  // spectrum monitor, upgrade image only
  if (IMAGE == 2) begin : g_monitor
    spectrum_monitor monitor (
        .adc_a_clk(adc_a_sclk),
        .adc_a_rst_n(adc_a_rst_n),
        .adc_a_word(adc_word_a),
        .adc_a_word_ok(adc_word_ok_a),
        .adc_b_clk(adc_b_sclk),
        .adc_b_rst_n(adc_b_rst_n),
        .adc_b_word(adc_word_b),
        .adc_b_word_ok(adc_word_ok_b),
        .dp_clk(dp_clk),
        .dp_rst_n(dp_rst_n),
        .adc_down({adc_b_down, adc_a_down}),
        .reload_request({front_end_reload_b, front_end_reload_a}),
        .mon_request(mon_request),
        .mon_write(mon_write),
        .mon_address(mon_address),
        .mon_wdata(mon_wdata),
        .mon_rdata(mon_rdata),
        .monitor_irq(monitor_irq)
    );
  end else begin : g_shipping
    logic unused_words;
    assign unused_words = ^{adc_word_a, adc_word_ok_a, adc_word_b, adc_word_ok_b};
    assign mon_rdata = '0;
    assign monitor_irq = 1'b0;
  end

  // MISO is released while chip select is high, so the host can share the line
  assign spi_miso = spi_cs_n ? 1'bz : host_miso;

  dac_lanes dac_out (
      .dac_eclk(dac_eclk),
      .dac_sclk(dac_sclk),
      .dac_ddr_rst(dac_ddr_rst),
      .lane_bits(dac_lane_bits),
      .frame_bits(dac_frame_bits),
      .dac_lane(dac_lane),
      .dac_frame(dac_frame),
      .dac_dclk(dac_dclk)
  );

  logic unused;
  assign unused = ^{adc_a_down, adc_b_down, dac_active, dac_down,
                    front_end_reload_a, front_end_reload_b, tx_underflow_b,
                    pair_symbol_a, pair_symbol_b, estimator_locked_a, estimator_locked_b,
                    far_order, far_next, far_count, late_a, late_b, pairing_overrun_a, pairing_overrun_b,
                    broken_a, broken_b, skipped, crowded,
                    mon_request, mon_write, mon_address, mon_wdata,
                    tx_position, tx_symbol_count, tx_filler, framing_error, order_discard, tx_reload_request};

endmodule
