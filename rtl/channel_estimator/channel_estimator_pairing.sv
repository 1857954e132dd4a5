module channel_estimator_pairing #(
  parameter int DEADLINE = 360,
  parameter int HOLDOFF = 720,
  parameter int JOIN_SYMBOLS = 2,
  parameter int MIN_SPACING = 1439,
  parameter int HOLD_LIMIT = 540
) (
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
  input  logic [5:0]         position_a,
  input  logic               position_ok_a,

  input  logic               fd_valid_b,
  input  logic               fd_first_b,
  input  logic [8:0]         fd_bin_b,
  input  logic signed [15:0] fd_i_b,
  input  logic signed [15:0] fd_q_b,
  input  logic [15:0]        fd_symbol_b,
  input  logic               fd_ok_b,
  input  logic signed [1:0]  fd_slip_b,
  input  logic [5:0]         position_b,
  input  logic               position_ok_b,

  input  logic               join_enable,

  output logic               rec_valid,
  output logic               rec_has_a,
  output logic               rec_has_b,
  output logic               rec_joined,
  output logic [5:0]         rec_position,
  output logic [15:0]        rec_symbol_a,
  output logic [15:0]        rec_symbol_b,
  output logic signed [1:0]  rec_slip_a,
  output logic signed [1:0]  rec_slip_b,

  output logic               bin_valid,
  input  logic               bin_ready,
  output logic               bin_first,
  output logic               bin_last,
  output logic [8:0]         bin_u,
  output logic signed [15:0] bin_a_i,
  output logic signed [15:0] bin_a_q,
  output logic signed [15:0] bin_b_i,
  output logic signed [15:0] bin_b_q,

  output logic               mode_2x2,
  output logic               single,
  output logic               late_a,
  output logic               late_b,
  output logic               overrun_a,
  output logic               overrun_b,
  output logic               broken_a,
  output logic               broken_b,
  output logic               skipped,
  output logic               crowded
);

  channel_estimator_pairing_core #(
    .DEADLINE(DEADLINE), .HOLDOFF(HOLDOFF), .JOIN_SYMBOLS(JOIN_SYMBOLS), .MIN_SPACING(MIN_SPACING),
    .HOLD_LIMIT(HOLD_LIMIT), .SLOTS(2), .EXTERNAL_READER(1'b0)
  ) core (
    .clk, .rst,
    .fd_valid_a, .fd_first_a, .fd_bin_a, .fd_i_a, .fd_q_a, .fd_symbol_a, .fd_ok_a, .fd_slip_a, .position_a,
    .position_ok_a,
    .fd_valid_b, .fd_first_b, .fd_bin_b, .fd_i_b, .fd_q_b, .fd_symbol_b, .fd_ok_b, .fd_slip_b, .position_b,
    .position_ok_b,
    .join_enable,
    .rec_valid, .rec_has_a, .rec_has_b, .rec_joined, .rec_position, .rec_symbol_a, .rec_symbol_b, .rec_slip_a,
    .rec_slip_b,
    .bin_valid, .bin_ready, .bin_first, .bin_last, .bin_u, .bin_a_i, .bin_a_q, .bin_b_i, .bin_b_q,
    .mode_2x2, .single, .late_a, .late_b, .overrun_a, .overrun_b, .broken_a, .broken_b, .skipped, .crowded,
    .rec_slot_a(), .rec_slot_b(), .external_read(1'b0), .external_slot_a(1'b0), .external_slot_b(1'b0),
    .external_bin(9'd0), .external_data_a(), .external_data_b(), .external_release_a(2'b00),
    .external_release_b(2'b00));

endmodule

module channel_estimator_pairing_core #(
  parameter int DEADLINE = 360,
  parameter int HOLDOFF = 720,
  parameter int JOIN_SYMBOLS = 2,
  parameter int MIN_SPACING = 1439,
  parameter int HOLD_LIMIT = 540,
  parameter int SLOTS = 2,
  parameter bit EXTERNAL_READER = 1'b0,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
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
  input  logic [5:0]         position_a,
  input  logic               position_ok_a,

  input  logic               fd_valid_b,
  input  logic               fd_first_b,
  input  logic [8:0]         fd_bin_b,
  input  logic signed [15:0] fd_i_b,
  input  logic signed [15:0] fd_q_b,
  input  logic [15:0]        fd_symbol_b,
  input  logic               fd_ok_b,
  input  logic signed [1:0]  fd_slip_b,
  input  logic [5:0]         position_b,
  input  logic               position_ok_b,

  input  logic               join_enable,

  output logic               rec_valid,
  output logic               rec_has_a,
  output logic               rec_has_b,
  output logic               rec_joined,
  output logic [5:0]         rec_position,
  output logic [15:0]        rec_symbol_a,
  output logic [15:0]        rec_symbol_b,
  output logic signed [1:0]  rec_slip_a,
  output logic signed [1:0]  rec_slip_b,

  output logic               bin_valid,
  input  logic               bin_ready,
  output logic               bin_first,
  output logic               bin_last,
  output logic [8:0]         bin_u,
  output logic signed [15:0] bin_a_i,
  output logic signed [15:0] bin_a_q,
  output logic signed [15:0] bin_b_i,
  output logic signed [15:0] bin_b_q,

  output logic               mode_2x2,
  output logic               single,
  output logic               late_a,
  output logic               late_b,
  output logic               overrun_a,
  output logic               overrun_b,
  output logic               broken_a,
  output logic               broken_b,
  output logic               skipped,
  output logic               crowded,

  // with EXTERNAL_READER the slots are read and released from outside and a close never waits for a reader
  output logic [SLOT_BITS-1:0] rec_slot_a,
  output logic [SLOT_BITS-1:0] rec_slot_b,
  input  logic               external_read,
  input  logic [SLOT_BITS-1:0] external_slot_a,
  input  logic [SLOT_BITS-1:0] external_slot_b,
  input  logic [8:0]         external_bin,
  output logic [31:0]        external_data_a,
  output logic [31:0]        external_data_b,
  input  logic [SLOTS-1:0]   external_release_a,
  input  logic [SLOTS-1:0]   external_release_b
);

  localparam int TIMER_WIDTH = $clog2(HOLDOFF + 1);
  localparam int SPACING_WIDTH = $clog2(MIN_SPACING + 1);
  localparam logic [SPACING_WIDTH-1:0] SPACING_COUNT = SPACING_WIDTH'(MIN_SPACING);
  localparam logic [TIMER_WIDTH-1:0] DEADLINE_COUNT = TIMER_WIDTH'(DEADLINE);
  localparam logic [TIMER_WIDTH-1:0] HOLDOFF_COUNT = TIMER_WIDTH'(HOLDOFF);
  localparam logic [TIMER_WIDTH-1:0] HOLD_COUNT = TIMER_WIDTH'(HOLD_LIMIT);
  localparam int RUN_WIDTH = $clog2(JOIN_SYMBOLS + 1);
  localparam logic [RUN_WIDTH-1:0] JOIN_COUNT = RUN_WIDTH'(JOIN_SYMBOLS);
  localparam logic [8:0] LAST_BIN = 9'(xpic_pkg::USED_BINS - 1);

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [15:0] symbol;
    logic        ok;
    logic [1:0]  slip;
    logic [5:0]  position;
    logic        locked;
  } arrival_t;

  // intake of both polarizations
  logic done_a, done_b;
  logic [SLOTS-1:0] release_a, release_b;
  arrival_t arrival_a, arrival_b;
  logic read_enable;
  logic [8:0] read_bin;
  logic [SLOT_BITS-1:0] read_slot_a, read_slot_b, port_slot_a, port_slot_b;
  logic port_enable;
  logic [8:0] port_bin;
  logic [31:0] data_a, data_b;

  channel_estimator_intake #(.SLOTS(SLOTS)) intake_a (
    .clk(clk), .rst(rst),
    .fd_valid(fd_valid_a), .fd_first(fd_first_a), .fd_bin(fd_bin_a), .fd_i(fd_i_a), .fd_q(fd_q_a),
    .fd_symbol(fd_symbol_a), .fd_ok(fd_ok_a), .fd_slip(fd_slip_a), .position(position_a),
    .position_ok(position_ok_a),
    .done(done_a), .done_slot(arrival_a.slot), .done_symbol(arrival_a.symbol), .done_ok(arrival_a.ok),
    .done_slip(arrival_a.slip), .done_position(arrival_a.position), .done_locked(arrival_a.locked),
    .release_slots(release_a),
    .read_enable(port_enable), .read_slot(port_slot_a), .read_bin(port_bin), .read_data(data_a),
    .overrun(overrun_a), .broken(broken_a));

  channel_estimator_intake #(.SLOTS(SLOTS)) intake_b (
    .clk(clk), .rst(rst),
    .fd_valid(fd_valid_b), .fd_first(fd_first_b), .fd_bin(fd_bin_b), .fd_i(fd_i_b), .fd_q(fd_q_b),
    .fd_symbol(fd_symbol_b), .fd_ok(fd_ok_b), .fd_slip(fd_slip_b), .position(position_b),
    .position_ok(position_ok_b),
    .done(done_b), .done_slot(arrival_b.slot), .done_symbol(arrival_b.symbol), .done_ok(arrival_b.ok),
    .done_slip(arrival_b.slip), .done_position(arrival_b.position), .done_locked(arrival_b.locked),
    .release_slots(release_b),
    .read_enable(port_enable), .read_slot(port_slot_b), .read_bin(port_bin), .read_data(data_b),
    .overrun(overrun_b), .broken(broken_b));

  // pairing window
  // An arrival within HOLDOFF of the opening is dropped as late, so it never opens a window a symbol early.
  // The close waits for MIN_SPACING since the last one, because a stream that rejoins ahead of the other
  // moves the opening earlier, and the wait ends at HOLD_LIMIT so that no window is held open for long.
  logic active, closed;
  logic [TIMER_WIDTH-1:0] timer;
  logic [SPACING_WIDTH-1:0] since_close;
  logic pending_a, pending_b;
  arrival_t held_a, held_b;
  logic collecting, open_now, close_now;
  logic take_a, take_b, drop_a, drop_b;

  assign collecting = active && !closed;
  assign open_now = (done_a || done_b) && !active;
  assign close_now = active && !closed && timer >= DEADLINE_COUNT
                     && (since_close == SPACING_COUNT || timer >= HOLD_COUNT);
  assign take_a = done_a && (open_now || (collecting && !close_now && !pending_a));
  assign take_b = done_b && (open_now || (collecting && !close_now && !pending_b));
  assign drop_a = done_a && !take_a;
  assign drop_b = done_b && !take_b;

  // decision at the deadline
  logic usable_a, usable_b, paired, mismatch, has_a, has_b, joined, anchor_b;
  logic [RUN_WIDTH-1:0] run, run_next;
  logic reader_busy;

  assign usable_a = pending_a && held_a.ok && held_a.locked;
  assign usable_b = pending_b && held_b.ok && held_b.locked;
  assign paired = usable_a && usable_b && held_a.position == held_b.position;
  assign mismatch = usable_a && usable_b && !paired;
  assign has_a = usable_a && !(mismatch && anchor_b);
  assign has_b = usable_b && !(mismatch && !anchor_b);
  assign run_next = !paired ? '0 : (run == JOIN_COUNT) ? run : run + 1'b1;
  assign joined = paired && run_next == JOIN_COUNT && join_enable;

  // reader
  logic reading, fire, accepted, finished;
  logic [8:0] next_bin;
  logic use_a, use_b;

  assign accepted = bin_valid && bin_ready;
  assign fire = reading && (!bin_valid || bin_ready);
  assign finished = accepted && bin_last;
  assign read_enable = fire;
  assign read_bin = next_bin;
  assign port_enable = EXTERNAL_READER ? external_read : read_enable;
  assign port_bin = EXTERNAL_READER ? external_bin : read_bin;
  assign port_slot_a = EXTERNAL_READER ? external_slot_a : read_slot_a;
  assign port_slot_b = EXTERNAL_READER ? external_slot_b : read_slot_b;
  assign external_data_a = data_a;
  assign external_data_b = data_b;

  // slot releases, late arrivals, unused arrivals at the deadline and both slots at the end of a read

  logic [SLOT_BITS-1:0] arrival_slot_a, arrival_slot_b, held_slot_a, held_slot_b;

  assign arrival_slot_a = arrival_a.slot;
  assign arrival_slot_b = arrival_b.slot;
  assign held_slot_a = held_a.slot;
  assign held_slot_b = held_b.slot;

  always_comb begin
    release_a = '0;
    release_b = '0;
    if (drop_a) release_a[arrival_slot_a] = 1'b1;
    if (drop_b) release_b[arrival_slot_b] = 1'b1;
    if (close_now && pending_a && (!has_a || reader_busy)) release_a[held_slot_a] = 1'b1;
    if (close_now && pending_b && (!has_b || reader_busy)) release_b[held_slot_b] = 1'b1;
    if (finished && use_a) release_a[read_slot_a] = 1'b1;
    if (finished && use_b) release_b[read_slot_b] = 1'b1;
    if (EXTERNAL_READER) begin
      release_a = release_a | external_release_a;
      release_b = release_b | external_release_b;
    end
  end

  assign reader_busy = !EXTERNAL_READER && (reading || bin_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      closed <= 1'b0;
      timer <= '0;
      since_close <= SPACING_COUNT;
      pending_a <= 1'b0;
      pending_b <= 1'b0;
      held_a <= '0;
      held_b <= '0;
      run <= '0;
      anchor_b <= 1'b0;
      mode_2x2 <= 1'b0;
      single <= 1'b0;
      late_a <= 1'b0;
      late_b <= 1'b0;
      skipped <= 1'b0;
      crowded <= 1'b0;
      rec_valid <= 1'b0;
      rec_has_a <= 1'b0;
      rec_has_b <= 1'b0;
      rec_joined <= 1'b0;
      rec_position <= '0;
      rec_symbol_a <= '0;
      rec_symbol_b <= '0;
      rec_slip_a <= '0;
      rec_slip_b <= '0;
      reading <= 1'b0;
      next_bin <= '0;
      read_slot_a <= '0;
      read_slot_b <= '0;
      rec_slot_a <= '0;
      rec_slot_b <= '0;
      use_a <= 1'b0;
      use_b <= 1'b0;
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
      bin_u <= '0;
    end else begin
      late_a <= drop_a;
      late_b <= drop_b;
      rec_valid <= 1'b0;
      single <= 1'b0;
      skipped <= 1'b0;
      crowded <= close_now && since_close != SPACING_COUNT;

      // window
      if (open_now) begin
        active <= 1'b1;
        closed <= 1'b0;
        timer <= '0;
      end else if (active) begin
        if (timer != HOLDOFF_COUNT) timer <= timer + 1'b1;
        if (close_now) closed <= 1'b1;
        if ((closed || close_now) && timer >= HOLDOFF_COUNT - 1'b1) active <= 1'b0;
      end
      if (close_now) since_close <= '0;
      else if (since_close != SPACING_COUNT) since_close <= since_close + 1'b1;
      if (take_a) begin
        pending_a <= 1'b1;
        held_a <= arrival_a;
      end else if (close_now) begin
        pending_a <= 1'b0;
      end
      if (take_b) begin
        pending_b <= 1'b1;
        held_b <= arrival_b;
      end else if (close_now) begin
        pending_b <= 1'b0;
      end

      // record
      if (close_now) begin
        run <= run_next;
        if (has_a != has_b) anchor_b <= has_b;
        if (reader_busy) begin
          skipped <= 1'b1;
        end else begin
          mode_2x2 <= joined;
          single <= !joined && (has_a || has_b);
          rec_valid <= 1'b1;
          rec_has_a <= has_a;
          rec_has_b <= has_b;
          rec_joined <= joined;
          rec_position <= has_a ? held_a.position : held_b.position;
          rec_symbol_a <= held_a.symbol;
          rec_symbol_b <= held_b.symbol;
          rec_slip_a <= held_a.slip;
          rec_slip_b <= held_b.slip;
          reading <= !EXTERNAL_READER;
          rec_slot_a <= held_a.slot;
          rec_slot_b <= held_b.slot;
          next_bin <= '0;
          read_slot_a <= held_a.slot;
          read_slot_b <= held_b.slot;
          use_a <= has_a;
          use_b <= has_b;
        end
      end

      // bins
      if (fire) begin
        bin_valid <= 1'b1;
        bin_first <= next_bin == '0;
        bin_last <= next_bin == LAST_BIN;
        bin_u <= next_bin;
        next_bin <= next_bin + 1'b1;
        if (next_bin == LAST_BIN) reading <= 1'b0;
      end else if (bin_ready) begin
        bin_valid <= 1'b0;
      end
      if (finished) begin
        use_a <= 1'b0;
        use_b <= 1'b0;
      end
    end
  end

  assign bin_a_i = use_a ? signed'(data_a[15:0]) : '0;
  assign bin_a_q = use_a ? signed'(data_a[31:16]) : '0;
  assign bin_b_i = use_b ? signed'(data_b[15:0]) : '0;
  assign bin_b_q = use_b ? signed'(data_b[31:16]) : '0;

endmodule
