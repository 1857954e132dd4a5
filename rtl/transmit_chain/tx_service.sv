module tx_service (
  input  logic                clk,
  input  logic                rst,

  input  logic                symbol_start,

  input  logic [3:0]          order_request_a,
  input  logic [3:0]          order_request_b,
  input  logic [1:0]          erased,
  input  logic [1:0][3:0]     survivor_cap,

  input  logic [1:0]          frame_valid,
  input  logic [1:0]          frame_good,
  input  logic [1:0][13:0]    far_freq,
  input  logic [1:0]          far_blank,
  input  logic [1:0][3:0]     far_cap,
  input  logic                freq_valid,
  input  logic signed [13:0]  freq_field,

  output logic [3:0]          order_a,
  output logic [3:0]          order_b,
  output logic                blank_a,
  output logic                blank_b,
  output logic [1:0]          blank_next,
  output logic [41:0]         frame_a,
  output logic [41:0]         frame_b,
  output logic                freq_load,
  output logic [13:0]         freq_a,
  output logic [13:0]         freq_b,
  output logic [16:0]         order_schedule,
  output logic [5:0]          position
);

  localparam logic [7:0] SYNC = 8'hE4;
  localparam logic [7:0] POLY = 8'h07;
  localparam logic [5:0] LAST_POSITION = 6'd41;
  localparam logic [5:0] FREQ_FIRST = 6'd17;
  localparam logic [5:0] REQUEST_FIRST = 6'd31;
  localparam logic signed [13:0] FREQ_NONE = -14'sd8192;
  localparam logic signed [13:0] FREQ_LIMIT = 14'sd8191;
  localparam logic signed [13:0] RESIDUAL = 14'sd18;
  localparam logic signed [14:0] RAMP = 15'sd4;
  localparam logic signed [14:0] OWED_HIGH = 15'sd16383;
  localparam logic signed [14:0] OWED_LOW = -15'sd16384;
  localparam logic [1:0] SETTLED = 2'd2;
  localparam logic [1:0] SKIPPED = 2'd3;
  localparam logic [1:0] SCHEDULE_COUNT = 2'd2;
  localparam logic [1:0] LOST_STARTS = 2'd3;
  localparam logic [3:0] LOWEST_ORDER = xpic_pkg::ORDER_QAM4;
  localparam logic [2:0] REQUEST_NONE = 3'd0;
  localparam logic [2:0] REQUEST_BLANK = 3'd7;

  function automatic logic [7:0] crc8(input logic [25:0] payload);
    logic [7:0] crc;
    crc = '0;
    for (int i = 25; i >= 0; i--) crc = (crc << 1) ^ ((crc[7] ^ payload[i]) ? POLY : 8'h00);
    return crc;
  endfunction

  // frame bit i is word bit 41 - i
  function automatic logic [41:0] bit_order(input logic [41:0] word);
    for (int i = 0; i < 42; i++) bit_order[i] = word[41 - i];
  endfunction

  // level inputs
  logic [1:0][3:0] request_q, survivor_cap_q, far_cap_q;
  logic [1:0] erased_q, far_blank_q, take;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= {LOWEST_ORDER, LOWEST_ORDER};
      survivor_cap_q <= '0;
      far_cap_q <= '0;
      erased_q <= '0;
      far_blank_q <= '0;
      take <= '0;
    end else begin
      request_q <= {order_request_b, order_request_a};
      survivor_cap_q <= survivor_cap;
      far_cap_q <= far_cap;
      erased_q <= erased;
      far_blank_q <= far_blank;
      take <= frame_valid & frame_good;
    end
  end

  // state
  logic [7:0] cycle;
  logic [1:0][3:0] in_force, pending_orders;
  logic [1:0] blanks;
  logic pending;
  logic [1:0] pending_left;
  logic [1:0][1:0] settled;
  logic signed [13:0] measured;
  logic measured_valid;
  logic [1:0] skip;
  logic [1:0][1:0] erased_starts;
  logic [1:0] lost;
  logic [1:0][13:0] freq_sent;
  logic [1:0][2:0] request_sent;
  logic [1:0][14:0] ramp;
  logic [1:0] owes;

  // fields of the frames
  logic [1:0][13:0] live_freq, freq_word;
  logic [1:0][2:0] live_request, request_word;
  logic [1:0][3:0] next_word, target;
  logic [2:0] count_word;
  logic [1:0][41:0] frames;

  assign count_word = pending ? {1'b0, pending_left} : 3'd0;

  for (genvar t = 0; t < 2; t++) begin : g_polarization
    logic [3:0] cap, request;
    logic [25:0] payload;

    assign cap = survivor_cap_q[t];
    assign request = request_q[t];

    assign live_freq[t] = !measured_valid ? FREQ_NONE : t == 0 ? measured : -measured;
    // one late or broken symbol must not blank a pilot cycle at the far end
    assign lost[t] = erased_starts[t] == LOST_STARTS;
    assign live_request[t] = lost[t] ? REQUEST_BLANK : lost[1 - t] && cap != '0 ? cap[3:1] : REQUEST_NONE;
    assign freq_word[t] = position > FREQ_FIRST ? freq_sent[t] : live_freq[t];
    assign request_word[t] = position > REQUEST_FIRST ? request_sent[t] : live_request[t];
    assign next_word[t] = pending ? pending_orders[t] : in_force[t];
    assign target[t] = settled[t] != SETTLED ? LOWEST_ORDER
                     : far_cap_q[t] != '0 && far_cap_q[t] < request ? far_cap_q[t] : request;

    // bits 8 to 33 decide the crc, so bits 31 to 41 can be composed until bit 31 is sent
    assign payload = {in_force[t][3:1], next_word[t][3:1], count_word, freq_word[t], request_word[t]};
    assign frames[t] = bit_order({SYNC, payload, crc8(payload)});
  end

  assign frame_a = frames[0];
  assign frame_b = frames[1];

  // updates
  logic landing, start_freq;
  logic [1:0] skip_now;
  logic [1:0][3:0] after_landing;

  assign landing = pending && pending_left == 2'd1;
  assign after_landing = landing ? pending_orders : in_force;
  assign start_freq = symbol_start && position == FREQ_FIRST;
  assign skip_now = start_freq && measured_valid ? SKIPPED : skip;

  // a correction reaches the shift word in steps of at most RAMP a symbol, which the far receiver's frequency
  // loop follows without breaking its dqpsk steps. owed - RAMP, owed + RAMP and both comparisons are kept in
  // registers and formed from the unsaturated sum, so that a start and a frame in one cycle take one adder.
  for (genvar t = 0; t < 2; t++) begin : g_owed
    logic signed [14:0] owed, below, above, left;
    logic signed [15:0] field, sum;
    logic over, under, high, low;

    assign left = !symbol_start ? owed : over ? below : under ? above : '0;
    assign field = take[t] && signed'(far_freq[t]) != FREQ_NONE ? 16'(signed'(far_freq[t])) : '0;
    assign sum = 16'(left) + field;
    assign high = sum[15:14] == 2'b01;
    assign low = sum[15:14] == 2'b10;

    always_ff @(posedge clk) begin
      if (rst) begin
        owed <= '0;
        below <= -RAMP;
        above <= RAMP;
        over <= 1'b0;
        under <= 1'b0;
      end else begin
        owed <= high ? OWED_HIGH : low ? OWED_LOW : sum[14:0];
        below <= high ? OWED_HIGH - RAMP : 15'(sum - 16'(RAMP));
        above <= low ? OWED_LOW + RAMP : 15'(sum + 16'(RAMP));
        over <= !low && (high || sum > 16'(RAMP));
        under <= !high && (low || sum < -16'(RAMP));
      end
    end

    assign ramp[t] = over ? RAMP : under ? -RAMP : owed;
    assign owes[t] = owed != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      cycle <= '0;
      in_force <= {LOWEST_ORDER, LOWEST_ORDER};
      pending_orders <= {LOWEST_ORDER, LOWEST_ORDER};
      blanks <= '0;
      pending <= 1'b0;
      pending_left <= '0;
      settled <= '0;
      measured <= '0;
      measured_valid <= 1'b0;
      skip <= '0;
      erased_starts <= '0;
      freq_sent <= {FREQ_NONE, FREQ_NONE};
      request_sent <= '0;
    end else begin
      skip <= skip_now;

      // symbol start
      if (symbol_start) begin
        if (start_freq) begin
          freq_sent <= live_freq;
          measured_valid <= 1'b0;
        end
        if (position == REQUEST_FIRST) request_sent <= live_request;
        for (int t = 0; t < 2; t++)
          erased_starts[t] <= !erased_q[t] ? 2'd0 : erased_starts[t] == LOST_STARTS ? LOST_STARTS
                                                                                : erased_starts[t] + 1'b1;
        position <= position + 1'b1;

        if (position == LAST_POSITION) begin
          position <= '0;
          cycle <= cycle + 1'b1;
          in_force <= after_landing;
          blanks <= far_blank_q;
          if (landing) pending <= 1'b0;
          else if (pending) pending_left <= pending_left - 1'b1;
          if ((!pending || landing) && target != after_landing) begin
            pending <= 1'b1;
            pending_orders <= target;
            pending_left <= SCHEDULE_COUNT;
          end
        end
      end

      // good far frames, fields read the cycle after frame_valid
      for (int t = 0; t < 2; t++) begin
        if (take[t] && signed'(far_freq[t]) != FREQ_NONE) begin
          if (signed'(far_freq[t]) <= RESIDUAL && signed'(far_freq[t]) >= -RESIDUAL)
            settled[t] <= settled[t] == SETTLED ? SETTLED : settled[t] + 1'b1;
          else
            settled[t] <= '0;
        end
      end

      // own measurement for the next frame
      if (freq_valid) begin
        if (skip_now != '0) begin
          skip <= skip_now - 1'b1;
        end else begin
          measured <= freq_field == FREQ_NONE ? -FREQ_LIMIT : freq_field;
          measured_valid <= 1'b1;
        end
      end
    end
  end

  // outputs
  assign order_a = in_force[0];
  assign order_b = in_force[1];
  assign blank_a = blanks[0];
  assign blank_b = blanks[1];
  assign blank_next = far_blank_q;
  assign freq_load = |owes;
  assign freq_a = 14'(ramp[0]);
  assign freq_b = 14'(ramp[1]);
  assign order_schedule = pending ? {1'b1, cycle + 8'(pending_left), pending_orders[1], pending_orders[0]}
                                  : {9'd0, in_force[1], in_force[0]};

endmodule
