module channel_estimator (
  input  logic               clk,
  input  logic               rst,

  input  logic               fd_valid_a,
  input  logic               fd_first_a,
  input  logic [8:0]         fd_bin_a,
  input  logic signed [15:0] fd_i_a,
  input  logic signed [15:0] fd_q_a,
  input  logic [15:0]        fd_symbol_a,
  input  logic               fd_ok_a,
  input  logic signed [1:0]  fd_slip_a,

  input  logic               fd_valid_b,
  input  logic               fd_first_b,
  input  logic [8:0]         fd_bin_b,
  input  logic signed [15:0] fd_i_b,
  input  logic signed [15:0] fd_q_b,
  input  logic [15:0]        fd_symbol_b,
  input  logic               fd_ok_b,
  input  logic signed [1:0]  fd_slip_b,

  input  logic               join_enable,

  output logic               rec_valid,
  output logic               rec_first,
  output logic [15:0]        rec_symbol,
  output logic [5:0]         rec_position,
  output logic [3:0]         rec_order_a,
  output logic [3:0]         rec_order_b,
  output logic [1:0]         rec_state_a,
  output logic [1:0]         rec_state_b,
  output logic               rec_blanked_a,
  output logic               rec_blanked_b,
  output logic               rec_erased_a,
  output logic               rec_erased_b,
  output logic               rec_filler,
  output logic signed [16:0] rec_gain_a_i,
  output logic signed [16:0] rec_gain_a_q,
  output logic signed [16:0] rec_gain_b_i,
  output logic signed [16:0] rec_gain_b_q,
  output logic signed [15:0] rec_y_a_i,
  output logic signed [15:0] rec_y_a_q,
  output logic signed [15:0] rec_y_b_i,
  output logic signed [15:0] rec_y_b_q,
  output logic signed [16:0] rec_w_aa_i,
  output logic signed [16:0] rec_w_aa_q,
  output logic signed [16:0] rec_w_ab_i,
  output logic signed [16:0] rec_w_ab_q,
  output logic signed [16:0] rec_w_ba_i,
  output logic signed [16:0] rec_w_ba_q,
  output logic signed [16:0] rec_w_bb_i,
  output logic signed [16:0] rec_w_bb_q,
  output logic [15:0]        rec_llr_a,
  output logic [15:0]        rec_llr_b,
  output logic [15:0]        pair_symbol_a,
  output logic [15:0]        pair_symbol_b,

  output logic               locked_a,
  output logic               locked_b,
  output logic               mode_2x2,
  output logic               single_event,
  output logic [1:0]         frame_valid,
  output logic [1:0]         frame_good,
  output logic [1:0][3:0]    far_order,
  output logic [1:0][3:0]    far_next,
  output logic [1:0][2:0]    far_count,
  output logic [1:0][13:0]   far_freq,
  output logic [1:0]         far_blank,
  output logic [1:0][3:0]    far_cap,
  output logic               freq_valid,
  output logic signed [13:0] freq_field,
  output logic signed [23:0] tx_freq_difference,
  output logic               late_a,
  output logic               late_b,
  output logic               overrun_a,
  output logic               overrun_b,
  output logic               broken_a,
  output logic               broken_b,
  output logic               skipped,
  output logic               crowded,
  output logic [15:0]        saturations
);

  localparam int SLOTS = 3;
  localparam int MIN_SPACING = 1439;
  localparam int RECORD_DELAY = 240;
  localparam int FIFO_DEPTH = 32;
  localparam int QUEUE_BITS = $clog2(FIFO_DEPTH);
  localparam int UPDATE_DEPTH = 4;
  localparam int PILOT_BINS = 2 * xpic_pkg::PILOTS_PER_POL;
  localparam logic [8:0] LAST_BIN = 9'(xpic_pkg::USED_BINS - 1);
  localparam logic [8:0] FIRST_POSITIVE = 9'(xpic_pkg::USED_BINS / 2);
  localparam logic [5:0] LAST_POSITION = 6'd41;
  localparam logic [3:0] FIRST_ORDER = xpic_pkg::ORDER_QAM4;
  localparam logic [2:0] REQUEST_BLANK = 3'd7;
  localparam logic [2:0] CAP_LAST = 3'd5;

  // continual bins of A then B, with the sign of their pilot
  localparam logic [11:0] CONTINUAL_NEGATIVE = 12'b1001_1011_0001;

  function automatic logic [8:0] continual_u(input logic [3:0] index);
    case (index)
      4'd0: return 9'd3;
      4'd1: return 9'd75;
      4'd2: return 9'd147;
      4'd3: return 9'd250;
      4'd4: return 9'd322;
      4'd5: return 9'd394;
      4'd6: return 9'd37;
      4'd7: return 9'd109;
      4'd8: return 9'd181;
      4'd9: return 9'd284;
      4'd10: return 9'd356;
      default: return 9'd428;
    endcase
  endfunction

  function automatic logic signed [8:0] continual_k(input logic [3:0] index);
    logic [8:0] u;
    u = continual_u(index);
    return u < 9'd216 ? signed'(u - 9'd216) : signed'(u - 9'd215);
  endfunction

  // The timing word wraps at 512 samples, where every bin's ramp has turned a whole number of times, so
  // window slips cannot saturate it. The register wraps at 2**32 for the same reason.
  function automatic logic signed [23:0] timing_word(input logic signed [31:0] value);
    return 24'((value + 32'sd128) >>> 8);
  endfunction

  function automatic logic [3:0] continual_index(input logic [8:0] u);
    continual_index = 4'd15;
    for (int i = 0; i < 12; i++) if (continual_u(4'(i)) == u) continual_index = 4'(i);
  endfunction

  // position of each polarization
  logic [5:0] position_a, position_b;

  channel_estimator_position #(.POL(0)) position_of_a (
    .clk, .rst, .fd_valid(fd_valid_a), .fd_first(fd_first_a), .fd_bin(fd_bin_a), .fd_i(fd_i_a), .fd_q(fd_q_a),
    .fd_ok(fd_ok_a), .position(position_a), .locked(locked_a), .detected(), .detected_position(),
    .detected_margin());

  channel_estimator_position #(.POL(1)) position_of_b (
    .clk, .rst, .fd_valid(fd_valid_b), .fd_first(fd_first_b), .fd_bin(fd_bin_b), .fd_i(fd_i_b), .fd_q(fd_q_b),
    .fd_ok(fd_ok_b), .position(position_b), .locked(locked_b), .detected(), .detected_position(),
    .detected_margin());

  // pairing and the symbol slots
  typedef struct packed {
    logic              has_a;
    logic              has_b;
    logic              joined;
    logic [5:0]        position;
    logic [15:0]       symbol_a;
    logic [15:0]       symbol_b;
    logic signed [1:0] slip_a;
    logic signed [1:0] slip_b;
    logic [1:0]        slot_a;
    logic [1:0]        slot_b;
  } pair_t;

  pair_t closed;
  logic close;
  logic port_read;
  logic [1:0] port_slot_a, port_slot_b;
  logic [8:0] port_bin;
  logic [31:0] port_data_a, port_data_b;
  logic [SLOTS-1:0] release_a, release_b;
  logic pairing_skipped;

  channel_estimator_pairing_core #(.SLOTS(SLOTS), .EXTERNAL_READER(1'b1), .MIN_SPACING(MIN_SPACING)) pairing (
    .clk, .rst,
    .fd_valid_a, .fd_first_a, .fd_bin_a, .fd_i_a, .fd_q_a, .fd_symbol_a, .fd_ok_a, .fd_slip_a,
    .position_a, .position_ok_a(locked_a),
    .fd_valid_b, .fd_first_b, .fd_bin_b, .fd_i_b, .fd_q_b, .fd_symbol_b, .fd_ok_b, .fd_slip_b,
    .position_b, .position_ok_b(locked_b),
    .join_enable,
    .rec_valid(close), .rec_has_a(closed.has_a), .rec_has_b(closed.has_b), .rec_joined(closed.joined),
    .rec_position(closed.position), .rec_symbol_a(closed.symbol_a), .rec_symbol_b(closed.symbol_b),
    .rec_slip_a(closed.slip_a), .rec_slip_b(closed.slip_b),
    .bin_valid(), .bin_ready(1'b0), .bin_first(), .bin_last(), .bin_u(), .bin_a_i(), .bin_a_q(), .bin_b_i(),
    .bin_b_q(),
    .mode_2x2(), .single(), .late_a, .late_b, .overrun_a, .overrun_b, .broken_a, .broken_b,
    .skipped(pairing_skipped), .crowded,
    .rec_slot_a(closed.slot_a), .rec_slot_b(closed.slot_b),
    .external_read(port_read), .external_slot_a(port_slot_a), .external_slot_b(port_slot_b),
    .external_bin(port_bin), .external_data_a(port_data_a), .external_data_b(port_data_b),
    .external_release_a(release_a), .external_release_b(release_b));

  // slot read port, record before pilots before the front
  logic record_read_request, pilot_read_request, front_read_request;
  logic record_read_grant, pilot_read_grant, front_read_grant;
  logic record_read_done, pilot_read_done, front_read_done;
  logic [8:0] record_read_bin, pilot_read_bin, front_read_bin;
  logic [1:0] record_slot_a, record_slot_b, produce_slot_a, produce_slot_b;
  pair_t current;

  assign record_read_grant = record_read_request;
  assign pilot_read_grant = pilot_read_request && !record_read_request;
  assign front_read_grant = front_read_request && !record_read_request && !pilot_read_request;
  assign port_read = record_read_grant || pilot_read_grant || front_read_grant;
  assign port_bin = record_read_grant ? record_read_bin : pilot_read_grant ? pilot_read_bin : front_read_bin;
  assign port_slot_a = front_read_grant ? current.slot_a : pilot_read_grant ? record_slot_a : produce_slot_a;
  assign port_slot_b = front_read_grant ? current.slot_b : pilot_read_grant ? record_slot_b : produce_slot_b;

  always_ff @(posedge clk) begin
    record_read_done <= record_read_grant && !rst;
    pilot_read_done <= pilot_read_grant && !rst;
    front_read_done <= front_read_grant && !rst;
  end

  // rotator shared by the front, the record and the pilot pass, each entry with its own angles
  localparam logic [1:0] TAG_FRONT = 2'd1;
  localparam logic [1:0] TAG_RECORD = 2'd2;
  localparam logic [1:0] TAG_PILOT = 2'd3;

  logic front_rotate_request, record_rotate_request, pilot_rotate_request;
  logic front_rotate_grant, record_rotate_grant, pilot_rotate_grant;
  logic [63:0] front_rotate_word, record_rotate_word, pilot_rotate_word;
  logic [23:0] front_angle_a, front_angle_b, record_angle_a, record_angle_b, pilot_angle_a, pilot_angle_b;
  logic [3:0] front_rotate_index;
  logic rotator_ready, rotator_valid, rotator_saturated, rotator_accept;
  logic [63:0] rotate_word;
  logic [23:0] rotate_angle_a, rotate_angle_b;
  logic signed [15:0] rotated_a_i, rotated_a_q, rotated_b_i, rotated_b_q;
  logic [5:0] rotate_tag, rotated_tag;
  logic [5:0] tag_queue [8];
  logic [2:0] tag_write, tag_read;

  assign front_rotate_grant = rotator_ready && front_rotate_request;
  assign record_rotate_grant = rotator_ready && record_rotate_request && !front_rotate_request;
  assign pilot_rotate_grant = rotator_ready && pilot_rotate_request && !front_rotate_request
                              && !record_rotate_request;
  assign rotator_accept = front_rotate_grant || record_rotate_grant || pilot_rotate_grant;

  always_comb begin
    if (front_rotate_request) begin
      rotate_word = front_rotate_word;
      rotate_angle_a = front_angle_a;
      rotate_angle_b = front_angle_b;
      rotate_tag = {TAG_FRONT, front_rotate_index};
    end else if (record_rotate_request) begin
      rotate_word = record_rotate_word;
      rotate_angle_a = record_angle_a;
      rotate_angle_b = record_angle_b;
      rotate_tag = {TAG_RECORD, 4'd0};
    end else begin
      rotate_word = pilot_rotate_word;
      rotate_angle_a = pilot_angle_a;
      rotate_angle_b = pilot_angle_b;
      rotate_tag = {TAG_PILOT, 4'd0};
    end
  end

  channel_estimator_rotator rotator (
    .clk, .rst, .timing_a(24'sd0), .timing_b(24'sd0), .start_a(rotate_angle_a), .start_b(rotate_angle_b),
    .in_valid(rotator_accept), .in_ready(rotator_ready), .in_first(1'b1), .in_u(9'd0),
    .in_a_i(rotate_word[15:0]), .in_a_q(rotate_word[31:16]), .in_b_i(rotate_word[47:32]),
    .in_b_q(rotate_word[63:48]),
    .out_valid(rotator_valid), .out_first(), .out_u(), .out_a_i(rotated_a_i), .out_a_q(rotated_a_q),
    .out_b_i(rotated_b_i), .out_b_q(rotated_b_q), .saturated(rotator_saturated));

  // the saturation flag of A comes a cycle before the result, that of B with it
  logic saturated_a_seen, rotation_over;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read <= '0;
      saturated_a_seen <= 1'b0;
    end else begin
      if (rotator_accept) begin
        tag_queue[tag_write] <= rotate_tag;
        tag_write <= tag_write + 1'b1;
      end
      if (rotator_valid) tag_read <= tag_read + 1'b1;
      saturated_a_seen <= rotator_saturated && !rotator_valid;
    end
  end

  assign rotated_tag = tag_queue[tag_read];
  assign rotation_over = rotator_valid && (rotator_saturated || saturated_a_seen);

  // close queue
  logic front_take, queued_valid, drop;
  pair_t queued;

  assign drop = close && queued_valid && !front_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_valid <= 1'b0;
      queued <= '0;
    end else begin
      if (front_take && !queued_valid) begin
        queued_valid <= 1'b0;
      end else if (front_take) begin
        queued_valid <= close;
        queued <= closed;
      end else if (close && !queued_valid) begin
        queued_valid <= 1'b1;
        queued <= closed;
      end
    end
  end

  // front of a symbol: capture, predicted ramp, dqpsk, residuals, corrected ramp, path phases
  typedef enum logic [3:0] {
    FRONT_IDLE, FRONT_CAPTURE, FRONT_PREDICT, FRONT_DQPSK, FRONT_SLOPE, FRONT_LOOP, FRONT_CORRECT, FRONT_PHASES,
    FRONT_HANDOFF
  } front_t;
  front_t front;

  logic signed [31:0] timing_a, timing_b;
  logic signed [23:0] rate_a, rate_b;
  logic signed [23:0] word_a, word_b;
  logic [15:0] symbol_count;
  logic first_symbol;
  logic [63:0] raw [12];
  logic [63:0] turned [12];
  logic [3:0] front_index, front_returned;
  logic [4:0] feed_index;
  logic [3:0] feed_wait;
  logic record_ready, record_start, handoff_settled;

  assign first_symbol = symbol_count == '0;
  assign front_take = front == FRONT_IDLE && (queued_valid || close);

  // Continual bins are turned in order of u, so that each angle -timing k follows from the last by 34, 38 or
  // 70 timing words, and the first is 213 timing words at k = -213.
  logic [23:0] front_angle_a_next, front_angle_b_next, front_step_a, front_step_b;
  logic [3:0] front_order;
  logic signed [23:0] wide_a, wide_b;

  assign wide_a = word_a;
  assign wide_b = word_b;
  assign front_order = front_index[0] ? 4'd6 + 4'(front_index[3:1]) : 4'(front_index[3:1]);

  logic step_even, step_wide;

  assign step_even = !front_index[0];
  assign step_wide = front_index == 4'd5;
  assign front_step_a = (step_wide ? wide_a <<< 6 : wide_a <<< 5) + (step_even ? 24'd0 : wide_a <<< 2) + (wide_a <<< 1);
  assign front_step_b = (step_wide ? wide_b <<< 6 : wide_b <<< 5) + (step_even ? 24'd0 : wide_b <<< 2) + (wide_b <<< 1);

  // 213 timing, the angle of the first continual bin, formed a cycle ahead
  logic [23:0] front_base_a, front_base_b;

  always_ff @(posedge clk) begin
    front_base_a <= (wide_a <<< 7) + (wide_a <<< 6) + (wide_a <<< 4) + (wide_a <<< 2) + wide_a;
    front_base_b <= (wide_b <<< 7) + (wide_b <<< 6) + (wide_b <<< 4) + (wide_b <<< 2) + wide_b;
  end

  assign front_angle_a_next = front_angle_a - front_step_a;
  assign front_angle_b_next = front_angle_b - front_step_b;

  // dqpsk
  logic dqpsk_valid, dqpsk_first, dqpsk_last;
  logic [8:0] dqpsk_u;
  logic [63:0] dqpsk_word;
  logic step_valid;
  logic [1:0] seen, message, filler, state_a, state_b;

  channel_estimator_dqpsk dqpsk (
    .clk, .rst, .in_valid(dqpsk_valid), .in_first(dqpsk_first), .in_last(dqpsk_last), .in_u(dqpsk_u),
    .in_has_a(current.has_a), .in_has_b(current.has_b), .in_a_i(dqpsk_word[15:0]), .in_a_q(dqpsk_word[31:16]),
    .in_b_i(dqpsk_word[47:32]), .in_b_q(dqpsk_word[63:48]),
    .step_valid, .seen, .step_a(), .step_b(), .message, .filler, .state_a, .state_b);

  // reference channel at the continual bins, two banks of receiver-major entries
  logic [31:0] reference [64];
  logic reference_bank, reference_valid, newest_bank, newest_valid, write_bank;

  // pilot of a continual entry as a sign and a quarter turn
  logic [3:0] entry_index;
  logic entry_receiver;
  logic entry_negative;
  logic [1:0] entry_quarter;
  logic [63:0] entry_word;
  logic signed [15:0] entry_y_re, entry_y_im, entry_h_re, entry_h_im;
  logic [31:0] entry_h;

  assign entry_word = turned[entry_index];
  assign entry_y_re = entry_receiver ? signed'(entry_word[47:32]) : signed'(entry_word[15:0]);
  assign entry_y_im = entry_receiver ? signed'(entry_word[63:48]) : signed'(entry_word[31:16]);
  assign entry_negative = CONTINUAL_NEGATIVE[entry_index];
  assign entry_quarter = (entry_index >= 4'd6) ? state_b : state_a;
  assign entry_h = reference_valid ? reference[{reference_bank, entry_receiver, 4'd0} + 6'(entry_index)] : '0;
  assign entry_h_re = signed'(entry_h[15:0]);
  assign entry_h_im = signed'(entry_h[31:16]);

  // residuals
  logic slope_valid, slope_ready, slope_done, slope_saturated;
  logic signed [17:0] residual;
  logic slope_receiver, slope_waiting;

  channel_estimator_slope slope (
    .clk, .rst, .in_valid(slope_valid), .in_ready(slope_ready), .in_y_re(entry_y_re), .in_y_im(entry_y_im),
    .in_negative(entry_negative), .in_quarter(entry_quarter), .in_h_re(entry_h_re), .in_h_im(entry_h_im),
    .in_k(continual_k(entry_index)),
    .out_valid(slope_done), .out_residual(residual), .out_saturated(slope_saturated));

  // path phases
  logic phases_valid, phases_ready, phases_done;
  logic [23:0] difference;
  logic signed [16:0] gain_a_re, gain_a_im, gain_b_re, gain_b_im;

  channel_estimator_phases phases (
    .clk, .rst, .in_valid(phases_valid), .in_ready(phases_ready), .in_has({current.has_b, current.has_a}),
    .in_first(first_symbol), .in_y_re(entry_y_re), .in_y_im(entry_y_im), .in_negative(entry_negative),
    .in_quarter(entry_quarter), .in_h_re(entry_h_re), .in_h_im(entry_h_im),
    .out_valid(phases_done), .out_difference(difference), .out_transmit_a(), .out_transmit_b(),
    .out_gain_a_re(gain_a_re), .out_gain_a_im(gain_a_im), .out_gain_b_re(gain_b_re), .out_gain_b_im(gain_b_im));

  // timing loop step of one receiver
  logic signed [28:0] residual_rate;
  logic signed [24:0] rate_next;
  logic signed [23:0] rate_of_receiver;
  logic rate_pending, rate_receiver;

  assign rate_of_receiver = rate_receiver ? rate_b : rate_a;
  assign rate_next = 25'(rate_of_receiver) + 25'((residual_rate + 29'sd128) >>> 8);

  always_comb begin
    front_read_request = front == FRONT_CAPTURE && front_index != 4'd12 && !front_read_done;
    front_read_bin = continual_u(front_index);
    front_rotate_request = (front == FRONT_PREDICT || front == FRONT_CORRECT) && feed_wait == 4'd0
                           && front_index != 4'd12;
    front_rotate_word = raw[front_order];
    front_rotate_index = front_order;
    if (front == FRONT_DQPSK) entry_index = 4'(feed_index - 5'd1);
    else entry_index = 4'(feed_index >= 5'd12 ? feed_index - 5'd12 : feed_index);
    entry_receiver = front == FRONT_SLOPE ? slope_receiver : feed_index >= 5'd12;
    slope_valid = front == FRONT_SLOPE && !slope_waiting && feed_index != 5'd12;
    phases_valid = front == FRONT_PHASES && feed_index != 5'd24;
    dqpsk_valid = front == FRONT_DQPSK && feed_wait == 4'd0 && feed_index != 5'd13;
    dqpsk_first = feed_index == 5'd0;
    dqpsk_last = feed_index == 5'd12;
    dqpsk_u = feed_index == 5'd0 ? 9'd0 : continual_u(entry_index);
    dqpsk_word = feed_index == 5'd0 ? '0 : entry_word;
  end

  // front sequence
  logic [3:0] read_index;
  logic slope_over;
  logic signed [16:0] kept_gain_a_re, kept_gain_a_im, kept_gain_b_re, kept_gain_b_im;
  logic [23:0] kept_difference;
  logic [1:0] kept_state_a, kept_state_b;
  logic kept_filler;
  logic [1:0] frame_valid_next;

  always_ff @(posedge clk) begin
    if (front_read_done) raw[read_index] <= {current.has_b ? port_data_b : 32'd0, current.has_a ? port_data_a : 32'd0};
    if (rotator_valid && rotated_tag[5:4] == TAG_FRONT)
      turned[rotated_tag[3:0]] <= {rotated_b_q, rotated_b_i, rotated_a_q, rotated_a_i};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front <= FRONT_IDLE;
      current <= '0;
      timing_a <= '0;
      timing_b <= '0;
      rate_a <= '0;
      rate_b <= '0;
      word_a <= '0;
      word_b <= '0;
      front_index <= '0;
      front_returned <= '0;
      feed_index <= '0;
      feed_wait <= '0;
      read_index <= '0;
      slope_receiver <= 1'b0;
      slope_waiting <= 1'b0;
      rate_pending <= 1'b0;
      rate_receiver <= 1'b0;
      residual_rate <= '0;
      slope_over <= 1'b0;
      kept_state_a <= '0;
      kept_state_b <= '0;
      kept_filler <= 1'b0;
    end else begin
      slope_over <= 1'b0;
      rate_pending <= 1'b0;
      if (rate_pending) begin
        if (rate_receiver)
          rate_b <= (rate_next > 25'sd8388607) ? 24'sd8388607 : (rate_next < -25'sd8388608) ? -24'sd8388608
                                                                                          : rate_next[23:0];
        else
          rate_a <= (rate_next > 25'sd8388607) ? 24'sd8388607 : (rate_next < -25'sd8388608) ? -24'sd8388608
                                                                                          : rate_next[23:0];
      end
      if (front_read_grant) read_index <= front_index;
      case (front)
        // a pair with neither symbol makes no record
        FRONT_IDLE: if (front_take) begin
          current <= queued_valid ? queued : closed;
          if (queued_valid ? (queued.has_a || queued.has_b) : (closed.has_a || closed.has_b)) front <= FRONT_CAPTURE;
          front_index <= '0;
        end

        FRONT_CAPTURE: begin
          if (front_read_grant) front_index <= front_index + 1'b1;
          if (front_index == 4'd12 && !front_read_done) begin
            // predicted timing, which runs on at its rate while a receiver is lost
            timing_a <= timing_a + 32'(rate_a) + (current.has_a ? 32'(current.slip_a) <<< 23 : 32'sd0);
            timing_b <= timing_b + 32'(rate_b) + (current.has_b ? 32'(current.slip_b) <<< 23 : 32'sd0);
            front <= FRONT_LOOP;
            feed_index <= 5'd31;
          end
        end

        FRONT_LOOP: begin
          word_a <= timing_word(timing_a);
          word_b <= timing_word(timing_b);
          if (feed_index == 5'd31) front <= FRONT_PREDICT;
          else front <= FRONT_CORRECT;
          front_index <= '0;
          front_returned <= '0;
          feed_wait <= 4'd2;
        end

        FRONT_PREDICT, FRONT_CORRECT: begin
          if (feed_wait != 4'd0) feed_wait <= feed_wait - 1'b1;
          if (feed_wait == 4'd1) begin
            front_angle_a <= front_base_a;
            front_angle_b <= front_base_b;
          end
          if (front_rotate_grant) begin
            front_index <= front_index + 1'b1;
            front_angle_a <= front_angle_a_next;
            front_angle_b <= front_angle_b_next;
          end
          if (rotator_valid && rotated_tag[5:4] == TAG_FRONT) front_returned <= front_returned + 1'b1;
          if (front_returned == 4'd12) begin
            feed_index <= '0;
            feed_wait <= '0;
            if (front == FRONT_PREDICT) front <= FRONT_DQPSK;
            else front <= FRONT_PHASES;
          end
        end

        FRONT_DQPSK: begin
          // the dqpsk part takes a pilot bin at most every nine cycles
          if (dqpsk_valid) begin
            feed_index <= feed_index + 1'b1;
            feed_wait <= 4'd8;
          end else if (feed_wait != 4'd0) begin
            feed_wait <= feed_wait - 1'b1;
          end
          if (step_valid) begin
            kept_state_a <= state_a;
            kept_state_b <= state_b;
            // a survivor takes its own polarization's filler bit, because the other one reaches it only by the
            // cross path
            if (current.has_b && !current.has_a) kept_filler <= seen[1] ? filler[1] : seen[0] && filler[0];
            else kept_filler <= seen[0] ? filler[0] : seen[1] && filler[1];
            feed_index <= '0;
            slope_waiting <= 1'b0;
            if (first_symbol || !(current.has_a || current.has_b)) begin
              front <= FRONT_LOOP;
              feed_index <= '0;
            end else begin
              front <= FRONT_SLOPE;
              slope_receiver <= !current.has_a;
            end
          end
        end

        FRONT_SLOPE: begin
          if (slope_valid && slope_ready) feed_index <= feed_index + 1'b1;
          if (feed_index == 5'd12) slope_waiting <= 1'b1;
          if (slope_done) begin
            slope_over <= slope_saturated;
            if (slope_receiver) timing_b <= timing_b + (32'(residual) <<< 6);
            else timing_a <= timing_a + (32'(residual) <<< 6);
            // 1,311 times the residual, the rate gain, and the rate itself a cycle later
            residual_rate <= (29'(residual) <<< 10) + (29'(residual) <<< 8) + (29'(residual) <<< 5) - 29'(residual);
            rate_pending <= 1'b1;
            rate_receiver <= slope_receiver;
            feed_index <= '0;
            slope_waiting <= 1'b0;
            if (!slope_receiver && current.has_b) begin
              slope_receiver <= 1'b1;
            end else begin
              front <= FRONT_LOOP;
            end
          end
        end

        FRONT_PHASES: begin
          if (phases_valid && phases_ready) feed_index <= feed_index + 1'b1;
          if (phases_done) begin
            kept_difference <= difference;
            kept_gain_a_re <= gain_a_re;
            kept_gain_a_im <= gain_a_im;
            kept_gain_b_re <= gain_b_re;
            kept_gain_b_im <= gain_b_im;
            front <= FRONT_HANDOFF;
          end
        end

        FRONT_HANDOFF: if (record_start) front <= FRONT_IDLE;

        default: front <= FRONT_IDLE;
      endcase
    end
  end

  assign record_start = front == FRONT_HANDOFF && handoff_settled && record_ready;
  assign skipped = pairing_skipped || drop;

  // slots of a dropped close go back at once
  logic [SLOTS-1:0] finished_a, finished_b;

  logic drop_a, drop_b;
  logic [1:0] drop_slot_a, drop_slot_b;

  assign drop_a = drop && closed.has_a;
  assign drop_b = drop && closed.has_b;
  assign drop_slot_a = closed.slot_a;
  assign drop_slot_b = closed.slot_b;

  always_comb begin
    release_a = finished_a;
    release_b = finished_b;
    if (drop_a) release_a[drop_slot_a] = 1'b1;
    if (drop_b) release_b[drop_slot_b] = 1'b1;
  end

  // service frames and the orders in force
  logic [1:0][3:0] far_order_next, far_next_next;
  logic [1:0][2:0] far_count_next;
  logic [1:0][13:0] far_freq_next;
  logic [1:0][2:0] far_request_next;

  // A polarization whose receiver is lost gives no frame bits, because its steps then come from the cross
  // path alone and can be noise, and a noise frame that passes the CRC would move or blank a transmitter.
  channel_estimator_service service (
    .clk, .rst, .step_valid(step_valid), .seen(seen & {current.has_b, current.has_a}), .message,
    .position(current.position),
    .position_ok(current.has_a || current.has_b),
    .frame_valid(frame_valid_next), .frame_good, .order(far_order_next), .next_order(far_next_next),
    .countdown(far_count_next), .freq(far_freq_next), .request(far_request_next));

  logic [1:0][3:0] in_force, staged, pending;
  logic [1:0][2:0] pending_left;
  logic [1:0] staged_valid;
  logic [5:0] last_position;
  logic boundary;

  assign frame_valid = frame_valid_next;
  assign boundary = record_start && current.position < last_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      far_order <= '0;
      far_next <= '0;
      far_count <= '0;
      far_freq <= '0;
      far_blank <= '0;
      far_cap <= '0;
      in_force <= {FIRST_ORDER, FIRST_ORDER};
      staged <= '0;
      staged_valid <= '0;
      pending <= '0;
      pending_left <= '0;
      last_position <= '0;
    end else begin
      if (record_start) last_position <= current.position;
      for (int t = 0; t < 2; t++) begin
        if (boundary) begin
          if (staged_valid[t]) begin
            in_force[t] <= staged[t];
            staged_valid[t] <= 1'b0;
          end else if (pending_left[t] != '0) begin
            pending_left[t] <= pending_left[t] - 1'b1;
            if (pending_left[t] == 3'd1) in_force[t] <= pending[t];
          end
        end
        if (frame_valid_next[t] && frame_good[t]) begin
          far_order[t] <= far_order_next[t];
          far_next[t] <= far_next_next[t];
          far_count[t] <= far_count_next[t];
          far_freq[t] <= far_freq_next[t];
          far_blank[t] <= far_request_next[t] == REQUEST_BLANK;
          far_cap[t] <= far_request_next[t] <= CAP_LAST ? {far_request_next[t], 1'b0} : 4'd0;
          staged_valid[t] <= 1'b1;
          staged[t] <= far_count_next[t] == 3'd1 ? far_next_next[t] : far_order_next[t];
          pending[t] <= far_next_next[t];
          pending_left[t] <= far_count_next[t] >= 3'd2 ? far_count_next[t] - 3'd1 : 3'd0;
        end
      end
    end
  end

  // frequency difference from the steps of d over the 2x2 pairs of a pilot cycle
  logic signed [31:0] step_sum;
  logic [5:0] step_count;
  logic [23:0] last_difference;
  logic last_valid, both;
  logic signed [23:0] step;
  logic step_pending, step_counted, step_closing, frequency_prepare, frequency_load;
  logic divide_busy, divide_done, quotient_negative;
  logic [3:0] divide_step;
  logic signed [33:0] numerator, divisor;
  logic [33:0] remainder, shifted;
  logic [11:0] quotient;

  assign both = current.has_a && current.has_b && !first_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_sum <= '0;
      step_count <= '0;
      last_difference <= '0;
      last_valid <= 1'b0;
      step_pending <= 1'b0;
      frequency_prepare <= 1'b0;
      frequency_load <= 1'b0;
      divide_busy <= 1'b0;
      divide_done <= 1'b0;
      freq_valid <= 1'b0;
      freq_field <= '0;
      tx_freq_difference <= '0;
    end else begin
      freq_valid <= 1'b0;
      step_pending <= 1'b0;
      frequency_prepare <= 1'b0;
      frequency_load <= 1'b0;

      // step of d, wrapped to half a turn
      if (front == FRONT_PHASES && phases_done) begin
        step <= signed'(difference - last_difference);
        step_counted <= both && last_valid;
        step_closing <= current.position == LAST_POSITION;
        step_pending <= 1'b1;
        last_difference <= difference;
        last_valid <= both && current.position != LAST_POSITION;
      end
      if (step_pending) begin
        step_sum <= step_sum + (step_counted ? 32'(step) : 32'sd0);
        step_count <= step_count + 6'(step_counted);
        frequency_prepare <= step_closing && (step_count != '0 || step_counted);
        if (step_closing && !(step_count != '0 || step_counted)) begin
          step_sum <= '0;
          step_count <= '0;
        end
      end

      // rdiv(-S, 18432 M) is floor(N / D) with N = D / 2 - 2 S and D = 36864 M, on magnitudes
      if (frequency_prepare) begin
        numerator <= (34'(step_count) << 14) + (34'(step_count) << 11) - (34'(step_sum) <<< 1);
        divisor <= (34'(step_count) << 15) + (34'(step_count) << 12);
        step_sum <= '0;
        step_count <= '0;
        frequency_load <= 1'b1;
      end
      if (frequency_load) begin
        quotient_negative <= numerator < 0;
        remainder <= numerator < 0 ? 34'(-numerator + divisor - 34'sd1) : 34'(numerator);
        shifted <= 34'(divisor) << 11;
        quotient <= '0;
        divide_step <= '0;
        divide_busy <= 1'b1;
      end
      if (divide_busy) begin
        divide_step <= divide_step + 1'b1;
        shifted <= shifted >> 1;
        quotient <= {quotient[10:0], remainder >= shifted};
        if (remainder >= shifted) remainder <= remainder - shifted;
        if (divide_step == 4'd11) begin
          divide_busy <= 1'b0;
          divide_done <= 1'b1;
        end
      end
      if (divide_done) begin
        divide_done <= 1'b0;
        freq_valid <= 1'b1;
        freq_field <= quotient_negative ? -14'(quotient) : 14'(quotient);
        tx_freq_difference <= quotient_negative ? -(24'(quotient) << 5) : 24'(quotient) << 5;
      end
    end
  end

  // record context, taken when the front hands over
  logic record_producing, record_pilots, refresh_waiting, produce_waiting, header_taken;
  logic [1:0] to_send;
  logic [10:0] since_first;
  logic spacing_ready;
  logic signed [23:0] record_word_a, record_word_b;
  logic [5:0] record_position;
  logic [1:0] record_state_a, record_state_b;
  logic job_bank;
  logic [1:0][3:0] order_now;
  logic [23:0] start_a, start_b;

  // angle of bin u = 0, where k = -216, formed in the first cycle of the handoff
  always_ff @(posedge clk) begin
    start_a <= kept_difference + (24'(word_a) << 7) + (24'(word_a) << 6) + (24'(word_a) << 4) + (24'(word_a) << 3);
    start_b <= (24'(word_b) << 7) + (24'(word_b) << 6) + (24'(word_b) << 4) + (24'(word_b) << 3);
    handoff_settled <= front == FRONT_HANDOFF;
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      order_now[t] = in_force[t];
      if (boundary && staged_valid[t]) order_now[t] = staged[t];
      else if (boundary && pending_left[t] == 3'd1) order_now[t] = pending[t];
    end
  end

  // A new record needs the pilot pass, the waiting producer context and the header of the last one free. It
  // also waits until its first bin can leave RECORD_DELAY later, because its update and refresh are timed
  // from here and must not overtake its own record.
  assign record_ready = !produce_waiting && header_taken && !record_pilots && !refresh_waiting && spacing_ready;

  // header, held from rec_first to the next
  typedef struct packed {
    logic [15:0]        symbol;
    logic [5:0]         position;
    logic [3:0]         order_a;
    logic [3:0]         order_b;
    logic [1:0]         state_a;
    logic [1:0]         state_b;
    logic               has_a;
    logic               has_b;
    logic               filler;
    logic               joined;
    logic signed [16:0] gain_a_i;
    logic signed [16:0] gain_a_q;
    logic signed [16:0] gain_b_i;
    logic signed [16:0] gain_b_q;
    logic [15:0]        pair_a;
    logic [15:0]        pair_b;
  } header_t;

  header_t header, sent_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_count <= '0;
      reference_bank <= 1'b0;
      reference_valid <= 1'b0;
      newest_bank <= 1'b0;
      newest_valid <= 1'b0;
      write_bank <= 1'b0;
      job_bank <= 1'b0;
      header <= '0;
    end else if (record_start) begin
      symbol_count <= symbol_count + 1'b1;
      record_word_a <= word_a;
      record_word_b <= word_b;
      record_position <= current.position;
      record_state_a <= kept_state_a;
      record_state_b <= kept_state_b;
      record_slot_a <= current.slot_a;
      record_slot_b <= current.slot_b;
      header.symbol <= symbol_count;
      header.position <= current.position;
      header.order_a <= order_now[0];
      header.order_b <= order_now[1];
      header.state_a <= kept_state_a;
      header.state_b <= kept_state_b;
      header.has_a <= current.has_a;
      header.has_b <= current.has_b;
      header.filler <= kept_filler;
      header.joined <= current.joined;
      header.gain_a_i <= kept_gain_a_re;
      header.gain_a_q <= kept_gain_a_im;
      header.gain_b_i <= kept_gain_b_re;
      header.gain_b_q <= kept_gain_b_im;
      header.pair_a <= current.symbol_a;
      header.pair_b <= current.symbol_b;
      // the residuals and path phases of the next symbol read the channel from before this update
      if (current.has_a && current.has_b) begin
        reference_bank <= newest_bank;
        reference_valid <= newest_valid;
        newest_bank <= write_bank;
        newest_valid <= 1'b1;
        write_bank <= !write_bank;
        job_bank <= write_bank;
      end
    end
  end

  // producer context, waiting while the producer still reads the previous record
  logic produce_has_a, produce_has_b, waiting_has_a, waiting_has_b;
  logic signed [23:0] produce_word_a, produce_word_b, waiting_word_a, waiting_word_b;
  logic [23:0] waiting_start_a, waiting_start_b;
  logic [1:0] waiting_slot_a, waiting_slot_b;
  logic produce_start;

  assign produce_start = produce_waiting && !record_producing;

  always_ff @(posedge clk) begin
    if (rst) begin
      produce_waiting <= 1'b0;
    end else begin
      if (record_start) produce_waiting <= 1'b1;
      else if (produce_start) produce_waiting <= 1'b0;
    end
    if (record_start) begin
      waiting_has_a <= current.has_a;
      waiting_has_b <= current.has_b;
      waiting_word_a <= word_a;
      waiting_word_b <= word_b;
      waiting_start_a <= start_a;
      waiting_start_b <= start_b;
      waiting_slot_a <= current.slot_a;
      waiting_slot_b <= current.slot_b;
    end
    if (produce_start) begin
      produce_has_a <= waiting_has_a;
      produce_has_b <= waiting_has_b;
      produce_word_a <= waiting_word_a;
      produce_word_b <= waiting_word_b;
      produce_slot_a <= waiting_slot_a;
      produce_slot_b <= waiting_slot_b;
    end
  end

  // record producer: slot, rotation, bin queue
  logic [63:0] bin_queue [FIFO_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write, queue_read;
  logic [QUEUE_BITS:0] queue_count, in_flight, occupancy;
  logic popped;
  logic [8:0] produce_u;
  logic [23:0] walk_a, walk_b, read_angle_a, read_angle_b;
  logic record_pop, record_push, record_issue, produce_done, produce_end, pilot_slot_done;

  assign record_push = rotator_valid && rotated_tag[5:4] == TAG_RECORD;
  assign record_read_request = record_producing && !produce_done && !record_read_done
                               && (!record_rotate_request || record_rotate_grant)
                               && occupancy < (QUEUE_BITS + 1)'(FIFO_DEPTH);
  assign record_read_bin = produce_u;
  assign record_issue = record_read_grant;

  always_ff @(posedge clk) begin
    if (record_push) bin_queue[queue_write] <= {rotated_b_q, rotated_b_i, rotated_a_q, rotated_a_i};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_producing <= 1'b0;
      produce_done <= 1'b0;
      produce_u <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      in_flight <= '0;
      occupancy <= '0;
      popped <= 1'b0;
      record_rotate_request <= 1'b0;
    end else begin
      if (produce_start) begin
        record_producing <= 1'b1;
        produce_done <= 1'b0;
        produce_u <= '0;
        walk_a <= waiting_start_a;
        walk_b <= waiting_start_b;
      end
      if (record_issue) begin
        produce_u <= produce_u + 1'b1;
        if (produce_u == LAST_BIN) produce_done <= 1'b1;
        read_angle_a <= walk_a;
        read_angle_b <= walk_b;
        walk_a <= walk_a - (24'(produce_word_a) << (produce_u == FIRST_POSITIVE - 1'b1));
        walk_b <= walk_b - (24'(produce_word_b) << (produce_u == FIRST_POSITIVE - 1'b1));
      end
      if (record_rotate_grant) record_rotate_request <= 1'b0;
      if (record_read_done) begin
        record_rotate_request <= 1'b1;
        record_rotate_word <= {produce_has_b ? port_data_b : 32'd0, produce_has_a ? port_data_a : 32'd0};
        record_angle_a <= read_angle_a;
        record_angle_b <= read_angle_b;
      end
      in_flight <= in_flight + (QUEUE_BITS + 1)'(record_issue) - (QUEUE_BITS + 1)'(record_push);
      // a bin leaves the count a cycle after it leaves the queue, which only holds the producer back
      popped <= record_pop;
      occupancy <= occupancy + (QUEUE_BITS + 1)'(record_issue) - (QUEUE_BITS + 1)'(popped);
      queue_count <= queue_count + (QUEUE_BITS + 1)'(record_push) - (QUEUE_BITS + 1)'(record_pop);
      if (record_push) queue_write <= queue_write + 1'b1;
      if (record_pop) queue_read <= queue_read + 1'b1;
      if (produce_end) record_producing <= 1'b0;
    end
  end

  // The slots go back when the producer has read them. The pilot pass of the same record ends long before,
  // because the producer follows the sender, which waits RECORD_DELAY.
  assign produce_end = record_producing && produce_done && in_flight == '0 && !record_rotate_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished_a <= '0;
      finished_b <= '0;
    end else begin
      finished_a <= '0;
      finished_b <= '0;
      if (produce_end) begin
        if (produce_has_a) finished_a[produce_slot_a] <= 1'b1;
        if (produce_has_b) finished_b[produce_slot_b] <= 1'b1;
      end
    end
  end

  logic [8:0] send_u;

  // After a reset every store is cleared, one bin a cycle, with the write data registers held at zero. The
  // first record cannot come sooner than a symbol later.
  logic clearing;
  logic [8:0] clear_u;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_u <= '0;
    end else if (clearing) begin
      clear_u <= clear_u + 1'b1;
      if (clear_u == LAST_BIN) clearing <= 1'b0;
    end
  end

  // weight stores: 2x2 weights w_tr in four words, llr gains, single-polarization weights and gains
  logic [31:0] gain_store [xpic_pkg::USED_BINS];
  logic [63:0] single_store [xpic_pkg::USED_BINS];
  logic [31:0] single_gain_store [xpic_pkg::USED_BINS];
  logic [3:0][33:0] weight_read;
  logic [31:0] gain_read, single_gain_read;
  logic [63:0] single_read;
  logic weights_write, gains_write, singles_write, weights_fetch;
  logic [8:0] weights_u, gains_u, singles_u;
  logic [7:0][16:0] weights_word;
  logic [31:0] gains_word, single_gains_word;
  logic [63:0] singles_word;

  // one store a weight pair, so that each maps to its own block RAM
  for (genvar m = 0; m < 4; m++) begin : g_weight_store
    logic [33:0] store [xpic_pkg::USED_BINS];
    logic [33:0] word;

    always_ff @(posedge clk) begin
      if (weights_write || clearing)
        store[clearing ? clear_u : weights_u] <= {weights_word[2 * m + 1], weights_word[2 * m]};
      if (weights_fetch) word <= store[send_u];
    end

    assign weight_read[m] = word;
  end

  always_ff @(posedge clk) begin
    if (gains_write || clearing) gain_store[clearing ? clear_u : gains_u] <= gains_word;
    if (singles_write || clearing) begin
      single_store[clearing ? clear_u : singles_u] <= singles_word;
      single_gain_store[clearing ? clear_u : singles_u] <= single_gains_word;
    end
    if (weights_fetch) begin
      gain_read <= gain_store[send_u];
      single_read <= single_store[send_u];
      single_gain_read <= single_gain_store[send_u];
    end
  end

  // record sender, one bin every three cycles
  logic [1:0] send_wait;
  logic sent_valid, sent_first;
  logic [7:0] hold;
  logic [63:0] sent_word;

  // The first bin's conditions are registered. Each holds once met until the first bin leaves, so the cycle
  // of delay is safe.
  logic first_allowed;

  assign weights_fetch = to_send != '0 && send_wait == '0 && queue_count != '0 && (send_u != '0 || first_allowed);

  always_ff @(posedge clk) begin
    first_allowed <= !rst && !weights_fetch && !record_start && since_first >= 11'(MIN_SPACING - 1) && hold == '0
                     && (queue_count >= (QUEUE_BITS + 1)'(4) || produce_done);
  end
  assign record_pop = weights_fetch;

  always_ff @(posedge clk) begin
    if (rst) begin
      to_send <= '0;
      header_taken <= 1'b1;
      send_u <= '0;
      send_wait <= '0;
      since_first <= 11'(MIN_SPACING);
      spacing_ready <= 1'b1;
      hold <= '0;
      sent_valid <= 1'b0;
      sent_first <= 1'b0;
      single_event <= 1'b0;
      sent_header <= '0;
    end else begin
      sent_valid <= weights_fetch;
      sent_first <= weights_fetch && send_u == '0;
      single_event <= weights_fetch && send_u == '0 && !header.joined;
      if (since_first != 11'(MIN_SPACING)) since_first <= since_first + 1'b1;

      // since_first >= MIN_SPACING - RECORD_DELAY - 2 one cycle ahead, to keep its compare off the record start
      spacing_ready <= !(weights_fetch && send_u == '0) && since_first >= 11'(MIN_SPACING - RECORD_DELAY - 3);
      if (hold != '0) hold <= hold - 1'b1;
      // the first bin waits so that the refresh of the previous symbol keeps ahead of this record
      if (record_start) hold <= 8'(RECORD_DELAY);
      if (record_start) header_taken <= 1'b0;
      else if (weights_fetch && send_u == '0) header_taken <= 1'b1;
      to_send <= to_send + 2'(record_start) - 2'(weights_fetch && send_u == LAST_BIN);
      if (send_wait != '0) send_wait <= send_wait - 1'b1;
      if (weights_fetch) begin
        send_wait <= 2'd2;
        send_u <= send_u == LAST_BIN ? '0 : send_u + 1'b1;
        sent_word <= bin_queue[queue_read];
        if (send_u == '0) begin
          since_first <= 11'd1;
          sent_header <= header;
        end
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && spacing_ready != (since_first >= 11'(MIN_SPACING - RECORD_DELAY - 2)))
      $error("ERROR channel_estimator: spacing_ready disagrees with since_first %0d", since_first);
`endif

  // record outputs
  logic signed [16:0] single_a_re, single_a_im, single_b_re, single_b_im;

  assign single_a_re = 17'(signed'(single_read[15:0])) <<< 1;
  assign single_a_im = 17'(signed'(single_read[31:16])) <<< 1;
  assign single_b_re = 17'(signed'(single_read[47:32])) <<< 1;
  assign single_b_im = 17'(signed'(single_read[63:48])) <<< 1;

  logic both_sent, only_a_sent;

  assign both_sent = sent_header.has_a && sent_header.has_b;
  assign only_a_sent = sent_header.has_a && !sent_header.has_b;
  assign rec_valid = sent_valid;
  assign mode_2x2 = sent_header.joined;
  assign rec_first = sent_first;
  assign rec_symbol = sent_header.symbol;
  assign rec_position = sent_header.position;
  assign rec_order_a = sent_header.order_a;
  assign rec_order_b = sent_header.order_b;
  assign rec_state_a = sent_header.state_a;
  assign rec_state_b = sent_header.state_b;
  assign rec_erased_a = !sent_header.has_a;
  assign rec_erased_b = !sent_header.has_b;
  assign rec_blanked_a = !sent_header.has_a;
  assign rec_blanked_b = !sent_header.has_b;
  assign rec_filler = sent_header.filler;
  assign rec_gain_a_i = sent_header.gain_a_i;
  assign rec_gain_a_q = sent_header.gain_a_q;
  assign rec_gain_b_i = sent_header.gain_b_i;
  assign rec_gain_b_q = sent_header.gain_b_q;
  assign pair_symbol_a = sent_header.pair_a;
  assign pair_symbol_b = sent_header.pair_b;
  assign rec_y_a_i = signed'(sent_word[15:0]);
  assign rec_y_a_q = signed'(sent_word[31:16]);
  assign rec_y_b_i = signed'(sent_word[47:32]);
  assign rec_y_b_q = signed'(sent_word[63:48]);
  assign {rec_w_aa_q, rec_w_aa_i} = both_sent ? weight_read[0] : only_a_sent ? {single_a_im, single_a_re} : '0;
  assign {rec_w_ab_q, rec_w_ab_i} = both_sent ? weight_read[1] : '0;
  assign {rec_w_ba_q, rec_w_ba_i} = both_sent ? weight_read[2] : '0;
  assign {rec_w_bb_q, rec_w_bb_i} = both_sent ? weight_read[3]
                                  : !sent_header.has_a ? {single_b_im, single_b_re} : '0;
  assign rec_llr_a = both_sent ? gain_read[15:0] : only_a_sent ? single_gain_read[15:0] : '0;
  assign rec_llr_b = both_sent ? gain_read[31:16] : !sent_header.has_a ? single_gain_read[31:16] : '0;

  // pilot pass: the pilot bins of a 2x2 record, found by walking the roles, then read, turned and queued
  logic walking, walk_valid;
  logic [8:0] walk_u;
  logic roles_valid;
  logic [8:0] roles_u;
  logic [1:0] role_a, role_b;
  logic signed [9:0] pilot_a_re, pilot_a_im, pilot_b_re, pilot_b_im;
  logic [23:0] pass_a, pass_b;

  assign walk_valid = walking;

  channel_estimator_pilots pilots (
    .clk, .rst, .in_valid(walk_valid), .in_u(walk_u), .in_position(record_position), .in_state_a(record_state_a),
    .in_state_b(record_state_b), .out_valid(roles_valid), .out_u(roles_u), .role_a, .role_b, .pilot_a_re,
    .pilot_a_im, .pilot_b_re, .pilot_b_im);

  typedef struct packed {
    logic [8:0]  u;
    logic        pol;
    logic        negative;
    logic [1:0]  quarter;
    logic [23:0] angle_a;
    logic [23:0] angle_b;
  } pilot_t;

  pilot_t pilot_list [PILOT_BINS];
  logic [8:0] job_list [2 * PILOT_BINS];
  logic [5:0] list_count, feed_pilot;
  logic is_pilot_a, is_pilot_b, list_write;
  pilot_t found, feeding;

  // a continual pilot is the sign times j**state, a scattered one the sign alone
  function automatic logic negative_of(input logic [1:0] role, input logic [1:0] state,
                                       input logic signed [9:0] re, input logic signed [9:0] im);
    if (role != 2'd1) return re < 0;
    case (state)
      2'd0: return re < 0;
      2'd1: return im < 0;
      2'd2: return re > 0;
      default: return im > 0;
    endcase
  endfunction

  assign is_pilot_a = role_a == 2'd1 || role_a == 2'd2;
  assign is_pilot_b = role_b == 2'd1 || role_b == 2'd2;
  assign list_write = roles_valid && record_pilots && (is_pilot_a || is_pilot_b);
  assign found = {roles_u, !is_pilot_a,
                  is_pilot_a ? negative_of(role_a, record_state_a, pilot_a_re, pilot_a_im)
                             : negative_of(role_b, record_state_b, pilot_b_re, pilot_b_im),
                  (is_pilot_a ? role_a : role_b) == 2'd1 ? (is_pilot_a ? record_state_a : record_state_b) : 2'd0,
                  pass_a, pass_b};
  assign feeding = pilot_list[5'(feed_pilot)];

  always_ff @(posedge clk) begin
    if (list_write) begin
      pilot_list[5'(list_count)] <= found;
      job_list[{job_bank, 5'(list_count)}] <= roles_u;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      walk_u <= '0;
      list_count <= '0;
    end else begin
      if (record_start && current.has_a && current.has_b) begin
        walking <= 1'b1;
        walk_u <= '0;
        list_count <= '0;
        pass_a <= start_a;
        pass_b <= start_b;
      end else begin
        if (walking) begin
          walk_u <= walk_u + 1'b1;
          if (walk_u == LAST_BIN) walking <= 1'b0;
        end
        if (roles_valid && record_pilots) begin
          pass_a <= pass_a - (24'(record_word_a) << (roles_u == FIRST_POSITIVE - 1'b1));
          pass_b <= pass_b - (24'(record_word_b) << (roles_u == FIRST_POSITIVE - 1'b1));
        end
        if (list_write) list_count <= list_count + 1'b1;
      end
    end
  end

  // channel store, one word a path (r, t) and bin: h in 32 bits and half of the sample count of t
  logic [3:0][35:0] channel_read;
  logic pilot_channel_request, refresh_channel_request, pilot_channel_grant, refresh_channel_grant;
  logic pilot_channel_done, refresh_channel_done, channel_fetch, channel_write;
  logic [8:0] channel_u, refresh_u, channel_write_u;
  logic [1:0] channel_write_path;
  logic [35:0] channel_write_word, stored_word;
  logic stored_write;
  logic [1:0] stored_path;
  logic [8:0] stored_u;

  assign pilot_channel_grant = pilot_channel_request;
  assign refresh_channel_grant = refresh_channel_request && !pilot_channel_request;
  assign channel_fetch = pilot_channel_grant || refresh_channel_grant;
  assign channel_u = pilot_channel_grant ? feeding.u : refresh_u;

  // writes pass one register, which is zero while the store is cleared
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_write <= 1'b0;
      stored_word <= '0;
    end else begin
      stored_write <= channel_write;
      if (channel_write) begin
        stored_path <= channel_write_path;
        stored_u <= channel_write_u;
        stored_word <= channel_write_word;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_channel_store
    logic [35:0] store [xpic_pkg::USED_BINS];
    logic [35:0] word;

    always_ff @(posedge clk) begin
      if (clearing || (stored_write && stored_path == 2'(p))) store[clearing ? clear_u : stored_u] <= stored_word;
      if (channel_fetch) word <= store[channel_u];
    end

    assign channel_read[p] = word;
  end

  always_ff @(posedge clk) begin
    pilot_channel_done <= pilot_channel_grant && !rst;
    refresh_channel_done <= refresh_channel_grant && !rst;
  end

  // the two paths of the pilot's polarization
  logic [35:0] path_a;
  logic [34:0] path_b;

  assign path_a = feeding.pol ? channel_read[1] : channel_read[0];
  assign path_b = feeding.pol ? channel_read[3][34:0] : channel_read[2][34:0];

  // feeder: one pilot bin at a time into the update queue as two entries
  typedef enum logic [2:0] {FEED_IDLE, FEED_READ, FEED_CHANNEL, FEED_ROTATE, FEED_TURN, FEED_PUSH} feed_t;
  feed_t feed;

  typedef struct packed {
    logic              last;
    logic              pol;
    logic [9:0]        tag;
    logic signed [15:0] y_re;
    logic signed [15:0] y_im;
    logic              negative;
    logic [1:0]        quarter;
    logic signed [15:0] h_re;
    logic signed [15:0] h_im;
    logic [6:0]        count;
  } entry_t;

  entry_t update_queue [UPDATE_DEPTH];
  logic [1:0] update_write, update_read;
  logic [2:0] update_count;
  logic update_push, update_pop, update_second;
  entry_t push_entry, head;
  logic [63:0] pilot_word;
  logic [31:0] pilot_h_a, pilot_h_b;
  logic [6:0] pilot_count;
  logic feeding_last;

  assign pilot_read_request = feed == FEED_READ;
  assign pilot_read_bin = feeding.u;
  assign pilot_channel_request = feed == FEED_CHANNEL;
  assign pilot_rotate_request = feed == FEED_ROTATE;
  assign pilot_angle_a = feeding.angle_a;
  assign pilot_angle_b = feeding.angle_b;
  assign update_push = feed == FEED_PUSH;
  assign feeding_last = feed_pilot == 6'(PILOT_BINS - 1);
  assign push_entry = {feeding_last && update_second, feeding.pol, feeding.u, update_second,
                       update_second ? pilot_word[47:32] : pilot_word[15:0],
                       update_second ? pilot_word[63:48] : pilot_word[31:16],
                       feeding.negative, feeding.quarter,
                       update_second ? pilot_h_b[15:0] : pilot_h_a[15:0],
                       update_second ? pilot_h_b[31:16] : pilot_h_a[31:16],
                       pilot_count};

  always_ff @(posedge clk) begin
    if (update_push) update_queue[update_write] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feed <= FEED_IDLE;
      feed_pilot <= '0;
      update_second <= 1'b0;
      pilot_slot_done <= 1'b1;
      update_write <= '0;
    end else begin
      if (record_start) begin
        feed_pilot <= '0;
        pilot_slot_done <= !(current.has_a && current.has_b);
      end
      case (feed)
        FEED_IDLE: if (record_pilots && !record_start && feed_pilot != 6'(PILOT_BINS) && list_count > feed_pilot
                       && update_count <= 3'(UPDATE_DEPTH - 2)) feed <= FEED_READ;
        FEED_READ: if (pilot_read_grant) feed <= FEED_CHANNEL;
        FEED_CHANNEL: begin
          if (pilot_read_done) pilot_word <= {port_data_b, port_data_a};
          if (pilot_channel_grant) feed <= FEED_ROTATE;
        end
        FEED_ROTATE: begin
          if (pilot_channel_done) begin
            pilot_h_a <= path_a[31:0];
            pilot_h_b <= path_b[31:0];
            pilot_count <= {path_b[34:32], path_a[35:32]};
          end
          if (pilot_rotate_grant) begin
            feed <= FEED_TURN;
            if (feeding_last) pilot_slot_done <= 1'b1;
          end
        end
        FEED_TURN: if (rotator_valid && rotated_tag[5:4] == TAG_PILOT) begin
          pilot_word <= {rotated_b_q, rotated_b_i, rotated_a_q, rotated_a_i};
          update_second <= 1'b0;
          feed <= FEED_PUSH;
        end
        FEED_PUSH: begin
          update_second <= 1'b1;
          if (update_second) begin
            feed <= FEED_IDLE;
            feed_pilot <= feed_pilot + 1'b1;
          end
        end
        default: feed <= FEED_IDLE;
      endcase
      if (update_push) update_write <= update_write + 1'b1;
    end
  end

  assign pilot_rotate_word = pilot_word;

  // channel update and noise
  logic update_ready, update_done_valid, update_saturated, noise_saturated;
  logic [9:0] update_tag;
  logic signed [15:0] update_h_re, update_h_im;
  logic [6:0] update_count_out;
  logic [31:0] noise;
  logic [3:0] pol_queue;
  logic [1:0] pol_write, pol_read;
  logic last_sent, noise_settle;
  logic [31:0] refresh_noise, finished_noise;
  logic update_finished;

  // the head of the queue is a register, so the update part's inputs come straight from flip-flops
  logic head_valid, head_load, update_take;

  assign update_take = head_valid && update_ready;
  assign head_load = update_count != '0 && (!head_valid || update_take);
  assign update_pop = head_load;

  always_ff @(posedge clk) begin
    if (head_load) head <= update_queue[update_read];
    if (rst) head_valid <= 1'b0;
    else if (head_load) head_valid <= 1'b1;
    else if (update_take) head_valid <= 1'b0;
  end

  channel_estimator_update update (
    .clk, .rst, .in_valid(head_valid), .in_ready(update_ready), .in_last(head.last), .in_tag(head.tag),
    .in_y_re(head.y_re), .in_y_im(head.y_im), .in_negative(head.negative), .in_quarter(head.quarter),
    .in_gain_re(head.pol ? header.gain_b_i : header.gain_a_i), .in_gain_im(head.pol ? header.gain_b_q : header.gain_a_q),
    .in_h_re(head.h_re), .in_h_im(head.h_im), .in_count(head.count),
    .out_valid(update_done_valid), .out_tag(update_tag), .out_h_re(update_h_re), .out_h_im(update_h_im),
    .out_count(update_count_out), .out_saturated(update_saturated), .noise, .noise_valid(), .noise_saturated);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_read <= '0;
      update_count <= '0;
      pol_write <= '0;
      pol_read <= '0;
      last_sent <= 1'b0;
      noise_settle <= 1'b0;
      update_finished <= 1'b0;
      record_pilots <= 1'b0;
    end else begin
      update_finished <= 1'b0;
      noise_settle <= 1'b0;
      update_count <= update_count + 3'(update_push) - 3'(update_pop);
      if (update_pop) update_read <= update_read + 1'b1;
      if (update_take) begin
        pol_queue[pol_write] <= head.pol;
        pol_write <= pol_write + 1'b1;
        if (head.last) last_sent <= 1'b1;
        noise_settle <= 1'b1;
      end
      if (update_done_valid) pol_read <= pol_read + 1'b1;
      if (record_start && current.has_a && current.has_b) record_pilots <= 1'b1;
      // the update is ready again only after its noise step
      if (last_sent && update_ready && !noise_settle && !update_take) begin
        last_sent <= 1'b0;
        update_finished <= 1'b1;
        record_pilots <= 1'b0;
        finished_noise <= noise;
      end
    end
  end

  // the counts of t are split over the spare bits of the two paths of t
  logic continual_update;
  logic [3:0] update_index;
  logic update_pol;

  assign update_pol = pol_queue[pol_read];
  assign update_index = continual_index(update_tag[9:1]);
  assign continual_update = update_done_valid && update_index != 4'd15;
  assign channel_write = update_done_valid;
  assign channel_write_u = update_tag[9:1];
  assign channel_write_path = {update_tag[0], update_pol};
  assign channel_write_word = {update_tag[0] ? {1'b0, update_count_out[6:4]} : update_count_out[3:0], update_h_im,
                               update_h_re};

  always_ff @(posedge clk) begin
    if (continual_update)
      reference[{newest_bank, update_tag[0], 4'd0} + 6'(update_index)] <= {update_h_im, update_h_re};
  end

  // refresh: new 2x2 and single-polarization weights for the pilot bins of the update, in order of u
  typedef enum logic [2:0] {REFRESH_IDLE, REFRESH_PICK, REFRESH_READ, REFRESH_FEED, REFRESH_DRAIN} refresh_t;
  refresh_t refresh;

  logic refresh_bank;
  logic [5:0] refresh_pilot;
  logic [15:0] job_words [8];
  logic [2:0] word_index;
  logic mmse_valid, mmse_ready, mmse_out_valid, mmse_out_ready, mmse_saturated;
  logic [8:0] mmse_u;
  logic [7:0][16:0] mmse_w;
  logic [3:0][16:0] mmse_single;
  logic [5:0] results;

  assign refresh_channel_request = refresh == REFRESH_READ;
  assign mmse_valid = refresh == REFRESH_FEED && !refresh_channel_done;

  channel_estimator_mmse #(.BANKS(4)) mmse (
    .clk, .rst, .in_valid(mmse_valid), .in_ready(mmse_ready), .in_first(word_index == '0),
    .in_word({job_words[word_index], 2'b00}), .in_u(refresh_u), .in_noise(refresh_noise),
    .out_valid(mmse_out_valid), .out_ready(mmse_out_ready), .out_u(mmse_u), .out_w(mmse_w),
    .out_single(mmse_single), .out_saturated(mmse_saturated));

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh <= REFRESH_IDLE;
      refresh_waiting <= 1'b0;
      refresh_pilot <= '0;
      word_index <= '0;
      refresh_u <= '0;
    end else begin
      if (update_finished) refresh_waiting <= 1'b1;
      case (refresh)
        // the noise is taken here, because the next update can end while the last gains of this refresh run
        REFRESH_IDLE: if (refresh_waiting) begin
          refresh_waiting <= 1'b0;
          refresh_noise <= finished_noise;
          refresh_bank <= job_bank;
          refresh_pilot <= '0;
          refresh <= REFRESH_PICK;
        end
        REFRESH_PICK: begin
          refresh_u <= job_list[{refresh_bank, 5'(refresh_pilot)}];
          refresh <= REFRESH_READ;
        end
        REFRESH_READ: if (refresh_channel_grant) begin
          refresh <= REFRESH_FEED;
          word_index <= '0;
        end
        REFRESH_FEED: begin
          if (word_index == '0 && refresh_channel_done) begin
            {job_words[7], job_words[6], job_words[5], job_words[4], job_words[3], job_words[2], job_words[1],
             job_words[0]} <= {channel_read[3][31:0], channel_read[2][31:0], channel_read[1][31:0], channel_read[0][31:0]};
          end
          if (mmse_valid && mmse_ready) begin
            word_index <= word_index + 1'b1;
            if (word_index == 3'd7) begin
              refresh_pilot <= refresh_pilot + 1'b1;
              if (refresh_pilot == 6'(PILOT_BINS - 1)) refresh <= REFRESH_DRAIN;
              else refresh <= REFRESH_PICK;
            end
          end
        end
        REFRESH_DRAIN: if (results == 6'(PILOT_BINS)) refresh <= REFRESH_IDLE;
        default: refresh <= REFRESH_IDLE;
      endcase
    end
  end

  // results: the 2x2 weights go to their store as they leave the weight engine, and two llr parts follow in
  // step, one for the 2x2 gains and one for the single-polarization gains of a bin
  logic llr_valid, llr_ready, single_llr_ready, llr_done, single_llr_done, llr_second, issue_pop;
  logic [15:0] llr_gain, single_llr_gain;
  logic [3:0][16:0] llr_w, single_llr_w;
  logic [15:0] first_gain, first_single_gain;
  logic weights_over, have_first;

  typedef struct packed {
    logic [8:0]  u;
    logic [63:0] single;
  } pending_t;

  pending_t pending_queue [4];
  logic [1:0] pending_write, pending_read;
  pending_t pending_head;

  function automatic logic [15:0] single_word(input logic [16:0] w);
    logic signed [17:0] rounded;
    rounded = (18'(signed'(w)) + 18'sd1) >>> 1;
    if (rounded > 18'sd32767) return 16'h7FFF;
    return rounded[15:0];
  endfunction

  // two results of the weight engine are held, so that it runs on while the llr parts work
  typedef struct packed {
    logic [8:0]        u;
    logic [7:0][16:0]  w;
    logic [3:0][16:0]  single;
  } weights_t;

  weights_t weights_queue [2];
  weights_t issue;
  logic weights_take;
  logic [1:0] weights_count;
  logic weights_in, weights_out;

  assign mmse_out_ready = weights_count != 2'd2;
  assign weights_take = mmse_out_valid && mmse_out_ready;
  assign issue = weights_queue[weights_out];
  assign llr_valid = weights_count != '0 && single_llr_ready;
  assign issue_pop = llr_valid && llr_ready && llr_second;
  assign llr_w = llr_second ? issue.w[7:4] : issue.w[3:0];
  assign single_llr_w = {34'd0, llr_second ? issue.single[3:2] : issue.single[1:0]};

  always_ff @(posedge clk) begin
    if (weights_take) weights_queue[weights_in] <= {mmse_u, mmse_w, mmse_single};
    if (rst) begin
      weights_count <= '0;
      weights_in <= 1'b0;
      weights_out <= 1'b0;
    end else begin
      weights_count <= weights_count + 2'(weights_take) - 2'(issue_pop);
      if (weights_take) weights_in <= !weights_in;
      if (issue_pop) weights_out <= !weights_out;
    end
  end
  assign pending_head = pending_queue[pending_read];

  channel_estimator_llr llr (
    .clk, .rst, .in_valid(llr_valid), .in_ready(llr_ready), .in_tag(10'd0), .in_w(llr_w), .in_noise(refresh_noise),
    .out_valid(llr_done), .out_tag(), .out_llr(llr_gain));

  channel_estimator_llr single_llr (
    .clk, .rst, .in_valid(llr_valid && llr_ready), .in_ready(single_llr_ready), .in_tag(10'd0), .in_w(single_llr_w),
    .in_noise(refresh_noise), .out_valid(single_llr_done), .out_tag(), .out_llr(single_llr_gain));

  always_ff @(posedge clk) begin
    if (issue_pop)
      pending_queue[pending_write] <= {issue.u, single_word(issue.single[3]), single_word(issue.single[2]),
                                       single_word(issue.single[1]), single_word(issue.single[0])};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_second <= 1'b0;
      pending_write <= '0;
      pending_read <= '0;
      have_first <= 1'b0;
      results <= '0;
      weights_write <= 1'b0;
      gains_write <= 1'b0;
      singles_write <= 1'b0;
      weights_over <= 1'b0;
      weights_word <= '0;
      gains_word <= '0;
      singles_word <= '0;
      single_gains_word <= '0;
    end else begin
      weights_write <= 1'b0;
      gains_write <= 1'b0;
      singles_write <= 1'b0;
      weights_over <= 1'b0;
      if (refresh == REFRESH_IDLE && refresh_waiting) results <= '0;

      // the 2x2 weights go to their store as they leave the weight engine
      if (weights_take) begin
        weights_over <= mmse_saturated;
        weights_write <= 1'b1;
        weights_u <= mmse_u;
        weights_word <= mmse_w;
      end
      if (llr_valid && llr_ready) llr_second <= !llr_second;
      if (issue_pop) pending_write <= pending_write + 1'b1;

      // collect, stream A's gains first
      if (llr_done) begin
        if (!have_first) begin
          have_first <= 1'b1;
          first_gain <= llr_gain;
          first_single_gain <= single_llr_gain;
        end else begin
          have_first <= 1'b0;
          pending_read <= pending_read + 1'b1;
          results <= results + 1'b1;
          gains_write <= 1'b1;
          gains_u <= pending_head.u;
          gains_word <= {llr_gain, first_gain};
          singles_write <= 1'b1;
          singles_u <= pending_head.u;
          singles_word <= pending_head.single;
          single_gains_word <= {single_llr_gain, first_single_gain};
        end
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && llr_done != single_llr_done) $error("ERROR channel_estimator: the two llr parts left step");
`endif

  // saturating cycles
  logic saturated_now;

  assign saturated_now = (rotation_over && (rotated_tag[5:4] == TAG_RECORD
                                            || (rotated_tag[5:4] == TAG_FRONT && front == FRONT_PREDICT)))
                         || slope_over || (update_done_valid && update_saturated)
                         || noise_saturated || weights_over;

  always_ff @(posedge clk) begin
    if (rst) saturations <= '0;
    else if (saturated_now && saturations != 16'hFFFF) saturations <= saturations + 1'b1;
  end

`ifndef SYNTHESIS
  /* verilator lint_off BLKSEQ */
  // Store order, checked on every address: a record reads each bin before the refresh of its own symbol
  // writes it, and that refresh has written every bin it owes before the next record reads it.
  int read_by [xpic_pkg::USED_BINS];
  int owed [xpic_pkg::USED_BINS];
  int owed_by [xpic_pkg::USED_BINS];
  int read_time [xpic_pkg::USED_BINS];
  int write_time [xpic_pkg::USED_BINS];
  int channel_by [xpic_pkg::USED_BINS];
  int refreshing, cycle, read_margin, write_margin, check_u, check_record;
  logic [15:0] update_number;

  initial begin
    for (int u = 0; u < xpic_pkg::USED_BINS; u++) begin
      read_by[u] = -1;
      owed[u] = 0;
      owed_by[u] = -1;
      read_time[u] = 0;
      write_time[u] = -1;
      channel_by[u] = -1;
    end
    refreshing = -1;
    cycle = 0;
    read_margin = 1 << 30;
    write_margin = 1 << 30;
  end

  // the slots of a record go back at the end of its producer, which must come after its pilot pass
  logic [15:0] waiting_number, produce_number;

  always @(posedge clk) begin
    if (record_start) waiting_number <= symbol_count;
    if (produce_start) produce_number <= waiting_number;
    if (!rst && produce_end && produce_number == update_number && !pilot_slot_done)
      $error("ERROR channel_estimator: the slots of record %0d go back before its pilot pass has read them",
             produce_number);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (record_start) update_number <= symbol_count;
    if (rst) begin
      for (int u = 0; u < xpic_pkg::USED_BINS; u++) begin
        read_by[u] <= -1;
        owed[u] <= 0;
        write_time[u] <= -1;
        channel_by[u] <= -1;
      end
    end else begin
      if (refresh == REFRESH_IDLE && refresh_waiting) begin
        refreshing <= int'(update_number);
        for (int j = 0; j < PILOT_BINS; j++) begin
          check_u = int'(job_list[{job_bank, 5'(j)}]);
          owed[check_u] = owed[check_u] + 3;
          owed_by[check_u] = int'(update_number);
        end
      end
      if (weights_fetch) begin
        check_record = send_u == '0 ? int'(header.symbol) : int'(sent_header.symbol);
        if (owed[send_u] != 0 && owed_by[send_u] < check_record)
          $error("ERROR channel_estimator: record %0d reads the weights of bin %0d before the refresh of record %0d writes them",
                 check_record, send_u, owed_by[send_u]);
        if (write_time[send_u] >= 0 && cycle - write_time[send_u] < write_margin)
          write_margin <= cycle - write_time[send_u];
        read_by[send_u] <= check_record;
        read_time[send_u] <= cycle;
      end
      for (int w = 0; w < 3; w++) if ((w == 0 && weights_write) || (w == 1 && gains_write) || (w == 2 && singles_write)) begin
        check_u = w == 0 ? int'(weights_u) : w == 1 ? int'(gains_u) : int'(singles_u);
        if (read_by[check_u] != refreshing)
          $error("ERROR channel_estimator: the refresh of record %0d writes the weights of bin %0d before its record reads them",
                 refreshing, check_u);
        if (cycle - read_time[check_u] < read_margin) read_margin <= cycle - read_time[check_u];
        owed[check_u] = owed[check_u] - 1;
        write_time[check_u] <= cycle;
      end
      if (refresh_channel_grant && channel_by[refresh_u] > refreshing)
        $error("ERROR channel_estimator: the refresh of record %0d reads the channel of bin %0d after the update of record %0d",
               refreshing, refresh_u, channel_by[refresh_u]);
      if (channel_write) channel_by[channel_write_u] <= int'(update_number);
    end
  end

  final $display("channel_estimator: store order margins %0d cycles from record read to refresh write, %0d from refresh write to record read",
                 read_margin, write_margin);
  /* verilator lint_on BLKSEQ */
`endif

endmodule
