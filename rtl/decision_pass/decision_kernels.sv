module decision_kernels #(
  parameter bit COMMON_ONLY = 1'b0,
  parameter int CO_HALF = 1,
  parameter int CROSS_HALF = 1,
  parameter int SUM_WIDTH = 24,
  parameter int SIGN_LANES = 2 * ((2 * CO_HALF + 2 * CROSS_HALF + 4) / 3),
  localparam int PAIRS = 2 * (2 * CO_HALF + 1) + 2 * (2 * CROSS_HALF + 1),
  localparam int PAIR_WIDTH = $clog2(PAIRS)
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic signed [16:0]           gain_a_i,
  input  logic signed [16:0]           gain_a_q,
  input  logic signed [16:0]           gain_b_i,
  input  logic signed [16:0]           gain_b_q,

  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic                         in_select,
  input  logic signed [15:0]           in_s_a_i,
  input  logic signed [15:0]           in_s_a_q,
  input  logic signed [15:0]           in_s_b_i,
  input  logic signed [15:0]           in_s_b_q,
  input  logic signed [9:0]            in_x_a_i,
  input  logic signed [9:0]            in_x_a_q,
  input  logic signed [9:0]            in_x_b_i,
  input  logic signed [9:0]            in_x_b_q,

  output logic                         busy,
  output logic                         done,
  output logic [7:0]                   saturations,

  input  logic [PAIR_WIDTH-1:0]        sum_index,
  output logic signed [SUM_WIDTH-1:0]  sum_i,
  output logic signed [SUM_WIDTH-1:0]  sum_q
);

  localparam int HALF = COMMON_ONLY ? 0 : CO_HALF > CROSS_HALF ? CO_HALF : CROSS_HALF;
  localparam int SPAN = 2 * HALF + 1;
  localparam int CO_TAPS = 2 * CO_HALF + 1;
  localparam int CROSS_TAPS = 2 * CROSS_HALF + 1;
  localparam int LANES = COMMON_ONLY ? 1 : SIGN_LANES;
  localparam int GRID = 433;
  localparam int DC = 216;
  localparam int STEPS = GRID + HALF;

  // reference stream and offset of each lane for stream t
  function automatic int lane_reference(input int lane, input int t);
    if (COMMON_ONLY) return t;
    if (t == 0) return lane < CO_TAPS ? 0 : 1;
    return lane < CROSS_TAPS ? 0 : 1;
  endfunction

  function automatic int lane_offset(input int lane, input int t);
    if (COMMON_ONLY) return 0;
    if (t == 0) return lane < CO_TAPS ? lane - CO_HALF : lane - CO_TAPS - CROSS_HALF;
    return lane < CROSS_TAPS ? lane - CROSS_HALF : lane - CROSS_TAPS - CO_HALF;
  endfunction

  function automatic logic [1:0] sign_of(input logic signed [9:0] value);
    return value == '0 ? 2'b00 : value[9] ? 2'b11 : 2'b01;
  endfunction

  // arriving bins wait in a queue of two places and enter the grid one every three cycles. the dc bin
  // and the HALF bins above the band enter as zeros without an arrival, and bins arrive at least three
  // cycles apart, so the walk falls one step behind at most and two places suffice.
  localparam int WORD = 1 + 64 + 40;

  logic [WORD-1:0] arrival, head, tail;
  logic [1:0] queued;
  logic running, pending_work, take;
  logic [1:0] phase;
  logic [9:0] step, fetched_step;
  logic fetched, fetched_real, fetched_select;
  logic signed [15:0] fetched_s_a_i, fetched_s_a_q, fetched_s_b_i, fetched_s_b_q;
  logic signed [9:0] fetched_x_a_i, fetched_x_a_q, fetched_x_b_i, fetched_x_b_q;
  logic zero_step;

  assign busy = running || pending_work;
  assign take = running && phase == 2'd0 && !zero_step && queued != '0;
  assign arrival = {in_select, in_x_b_q, in_x_b_i, in_x_a_q, in_x_a_i, in_s_b_q, in_s_b_i, in_s_a_q, in_s_a_i};

  always_ff @(posedge clk) begin
    if (in_valid) tail <= arrival;
    if (queued == 2'd2 && take) head <= tail;
    else if (in_valid && (queued == 2'd0 || take)) head <= arrival;
    queued <= queued + 2'(in_valid) - 2'(take);

    fetched <= 1'b0;
    // zero_step flags the dc bin and the bins above the band, a step ahead
    if (in_valid && in_first && !running) begin
      running <= 1'b1;
      phase <= 2'd0;
      step <= '0;
      zero_step <= 1'b0;
    end else if (running) begin
      if (phase == 2'd0 && (zero_step || queued != '0)) begin
        fetched <= 1'b1;
        fetched_real <= !zero_step;
        fetched_step <= step;
        {fetched_select, fetched_x_b_q, fetched_x_b_i, fetched_x_a_q, fetched_x_a_i, fetched_s_b_q, fetched_s_b_i,
         fetched_s_a_q, fetched_s_a_i} <= zero_step ? '0 : head;
        phase <= 2'd1;
      end else if (phase == 2'd1) begin
        phase <= 2'd2;
      end else if (phase == 2'd2) begin
        phase <= 2'd0;
        step <= step + 1'b1;
        zero_step <= int'(step) == DC - 1 || int'(step) >= GRID - 1;
        if (int'(step) == STEPS - 1) running <= 1'b0;
      end
    end

    if (rst) begin
      running <= 1'b0;
      fetched <= 1'b0;
      queued <= '0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && in_valid && queued == 2'd2 && !take) $error("ERROR decision_kernels: a bin arrived with two bins waiting");
  end
`endif

  // window of signs around the bin HALF places back, with that bin's words
  logic [1:0] sign_i [2][SPAN], sign_q [2][SPAN];
  logic signed [15:0] s_i [2][HALF+1], s_q [2][HALF+1];
  logic signed [9:0] x_i [2][HALF+1], x_q [2][HALF+1];
  logic [HALF:0] selected;
  logic [9:0] window_step;
  logic centre_ready;

  always_ff @(posedge clk) begin
    centre_ready <= 1'b0;
    if (fetched) begin
      for (int v = 0; v < 2; v++) begin
        for (int k = SPAN - 1; k > 0; k--) begin
          sign_i[v][k] <= sign_i[v][k-1];
          sign_q[v][k] <= sign_q[v][k-1];
        end
        for (int k = HALF; k > 0; k--) begin
          s_i[v][k] <= s_i[v][k-1];
          s_q[v][k] <= s_q[v][k-1];
          x_i[v][k] <= x_i[v][k-1];
          x_q[v][k] <= x_q[v][k-1];
        end
      end
      sign_i[0][0] <= sign_of(fetched_x_a_i);
      sign_q[0][0] <= sign_of(fetched_x_a_q);
      sign_i[1][0] <= sign_of(fetched_x_b_i);
      sign_q[1][0] <= sign_of(fetched_x_b_q);
      s_i[0][0] <= fetched_s_a_i;
      s_q[0][0] <= fetched_s_a_q;
      s_i[1][0] <= fetched_s_b_i;
      s_q[1][0] <= fetched_s_b_q;
      x_i[0][0] <= fetched_x_a_i;
      x_q[0][0] <= fetched_x_a_q;
      x_i[1][0] <= fetched_x_b_i;
      x_q[1][0] <= fetched_x_b_q;
      selected <= (HALF+1)'({selected, fetched_real && fetched_select});
      window_step <= fetched_step;
      centre_ready <= int'(fetched_step) >= HALF;
    end

    // bins below the band are zero
    if (in_valid && in_first && !running) begin
      for (int v = 0; v < 2; v++) begin
        for (int k = 0; k < SPAN; k++) begin
          sign_i[v][k] <= 2'b00;
          sign_q[v][k] <= 2'b00;
        end
      end
      selected <= '0;
    end
  end

  // error of each stream against the previous gain times the reference, stream a then stream b
  localparam int TAG_WIDTH = 1 + 1 + 1 + 32 + 8 * SPAN;

  logic multiply_valid;
  logic [TAG_WIDTH-1:0] multiply_tag;
  logic [8*SPAN-1:0] signs;
  logic product_valid;
  logic signed [27:0] product_i, product_q;
  logic [TAG_WIDTH-1:0] product_tag;
  logic second;

  always_comb begin
    for (int k = 0; k < SPAN; k++) signs[8*k +: 8] = {sign_q[1][k], sign_i[1][k], sign_q[0][k], sign_i[0][k]};
  end

  always_ff @(posedge clk) begin
    second <= centre_ready;
    multiply_valid <= centre_ready || second;
    multiply_tag <= {selected[HALF], int'(window_step) == HALF, second,
                     centre_ready ? {s_q[0][HALF], s_i[0][HALF]} : {s_q[1][HALF], s_i[1][HALF]}, signs};
    if (rst) multiply_valid <= 1'b0;
  end

  // the product takes six cycles in either form, and the tag follows it
  localparam int PRODUCT_LATENCY = 6;

  logic [TAG_WIDTH-1:0] tag_delay [PRODUCT_LATENCY];
  logic [PRODUCT_LATENCY-1:0] valid_delay;

  always_ff @(posedge clk) begin
    tag_delay[0] <= multiply_tag;
    valid_delay <= {valid_delay[PRODUCT_LATENCY-2:0], multiply_valid};
    for (int stage = 1; stage < PRODUCT_LATENCY; stage++) tag_delay[stage] <= tag_delay[stage-1];
    if (rst) valid_delay <= '0;
  end

  assign product_valid = valid_delay[PRODUCT_LATENCY-1];
  assign product_tag = tag_delay[PRODUCT_LATENCY-1];

  if (COMMON_ONLY) begin : pilots

    // pass 1 references are 0 or 1.5 on one axis, so the product is two shifted copies of the gain.
    // any other reference value gives a wrong product here.
    function automatic logic signed [27:0] times_pilot(input logic signed [16:0] gain, input logic signed [9:0] pilot);
      logic signed [27:0] scaled;
      scaled = (28'(gain) <<< 8) + (28'(gain) <<< 7);
      if (pilot == '0) return '0;
      return pilot[9] ? -scaled : scaled;
    endfunction

    logic signed [16:0] multiply_gain_i, multiply_gain_q;
    logic signed [9:0] multiply_x_i, multiply_x_q;
    logic signed [27:0] delay_i [PRODUCT_LATENCY], delay_q [PRODUCT_LATENCY];

    always_ff @(posedge clk) begin
      multiply_gain_i <= centre_ready ? gain_a_i : gain_b_i;
      multiply_gain_q <= centre_ready ? gain_a_q : gain_b_q;
      multiply_x_i <= centre_ready ? x_i[0][HALF] : x_i[1][HALF];
      multiply_x_q <= centre_ready ? x_q[0][HALF] : x_q[1][HALF];
    end

    always_ff @(posedge clk) begin
      delay_i[0] <= times_pilot(multiply_gain_i, multiply_x_i) - times_pilot(multiply_gain_q, multiply_x_q);
      delay_q[0] <= times_pilot(multiply_gain_i, multiply_x_q) + times_pilot(multiply_gain_q, multiply_x_i);
      for (int stage = 1; stage < PRODUCT_LATENCY; stage++) begin
        delay_i[stage] <= delay_i[stage-1];
        delay_q[stage] <= delay_q[stage-1];
      end
    end

    assign product_i = delay_i[PRODUCT_LATENCY-1];
    assign product_q = delay_q[PRODUCT_LATENCY-1];

  end else begin : hard

    // stream a and stream b each have a multiplier, started a cycle apart while the window holds still
    logic valid_b;
    logic signed [27:0] product_a_i, product_a_q, product_b_i, product_b_q;

    decision_serial_mult #(.A_WIDTH(17), .B_WIDTH(10)) error_a (
      .clk, .rst, .in_valid(multiply_valid && !multiply_tag[TAG_WIDTH-3]), .in_a_i(gain_a_i), .in_a_q(gain_a_q),
      .in_b_i(x_i[0][HALF]), .in_b_q(x_q[0][HALF]), .out_valid(),
      .out_i(product_a_i), .out_q(product_a_q));

    decision_serial_mult #(.A_WIDTH(17), .B_WIDTH(10)) error_b (
      .clk, .rst, .in_valid(multiply_valid && multiply_tag[TAG_WIDTH-3]), .in_a_i(gain_b_i), .in_a_q(gain_b_q),
      .in_b_i(x_i[1][HALF]), .in_b_q(x_q[1][HALF]), .out_valid(valid_b),
      .out_i(product_b_i), .out_q(product_b_q));

    assign product_i = valid_b ? product_b_i : product_a_i;
    assign product_q = valid_b ? product_b_q : product_a_q;

  end

  // s - rnd(p, 11), then rnd(., 2) saturated to s12.10
  logic difference_valid;
  logic signed [17:0] difference_i, difference_q;
  logic [TAG_WIDTH-1:0] difference_tag;
  logic error_valid;
  logic signed [11:0] error_i, error_q;
  logic [TAG_WIDTH-1:0] error_tag;
  logic [1:0] error_over;

  function automatic logic signed [17:0] round_11(input logic signed [27:0] value);
    return 18'(value >>> 11) + 18'(value[10]);
  endfunction

  function automatic logic signed [16:0] round_2(input logic signed [17:0] value);
    return 17'(value >>> 2) + 17'(value[1]);
  endfunction

  function automatic logic outside_12(input logic [5:0] high);
    return high != '0 && high != '1;
  endfunction

  function automatic logic signed [11:0] error_word(input logic signed [16:0] rounded, input logic keep);
    if (!keep) return '0;
    if (outside_12(rounded[16:11])) return {rounded[16], {11{!rounded[16]}}};
    return 12'(rounded);
  endfunction

  logic signed [16:0] rounded_i, rounded_q;
  logic keep;

  assign rounded_i = round_2(difference_i);
  assign rounded_q = round_2(difference_q);
  assign keep = difference_tag[TAG_WIDTH-1];

  always_ff @(posedge clk) begin
    difference_valid <= product_valid;
    difference_tag <= product_tag;
    difference_i <= 18'(signed'(product_tag[8*SPAN +: 16])) - round_11(product_i);
    difference_q <= 18'(signed'(product_tag[8*SPAN + 16 +: 16])) - round_11(product_q);

    error_valid <= difference_valid;
    error_tag <= difference_tag;
    error_i <= error_word(rounded_i, keep);
    error_q <= error_word(rounded_q, keep);
    error_over <= {outside_12(rounded_q[16:11]), outside_12(rounded_i[16:11])} & {2{difference_valid && keep}};

    if (rst) begin
      difference_valid <= 1'b0;
      error_valid <= 1'b0;
      error_over <= '0;
    end
  end

  // sign correlations. both errors of a bin are held for three cycles. half of the lanes take the
  // pairs of stream a and half those of stream b, and a lane adds one pair's term a cycle, so it
  // holds at most three sums. pass 1 has one lane, stream a in the first cycle and stream b in the second.
  localparam int PER_STREAM = COMMON_ONLY ? 1 : PAIRS / 2;
  localparam int STREAM_LANES = COMMON_ONLY ? 1 : LANES / 2;

  initial begin
    if (!COMMON_ONLY && 3 * STREAM_LANES < PER_STREAM) $error("too few sign lanes for the pairs of a stream");
  end

  // pair that a lane adds in a cycle of the three, or -1
  function automatic int lane_pair(input int lane, input int cycle);
    int index;
    if (COMMON_ONLY) return lane == 0 && cycle < 2 ? cycle : -1;
    index = cycle * STREAM_LANES + lane % STREAM_LANES;
    return index < PER_STREAM ? lane / STREAM_LANES * PER_STREAM + index : -1;
  endfunction

  function automatic int pair_lane(input int pair);
    if (COMMON_ONLY) return 0;
    return pair / PER_STREAM * STREAM_LANES + pair % PER_STREAM % STREAM_LANES;
  endfunction

  function automatic int pair_entry(input int pair);
    if (COMMON_ONLY) return pair;
    return pair % PER_STREAM / STREAM_LANES;
  endfunction

  logic error_stream;
  logic signed [11:0] held_i, held_q;
  logic [2:0] job;
  logic job_first;
  logic [8*SPAN-1:0] job_signs;
  logic signed [12:0] job_e_i [2], job_e_q [2], job_sum [2], job_difference [2];

  assign error_stream = error_tag[TAG_WIDTH-3];

  always_ff @(posedge clk) begin
    if (error_valid && !error_stream) begin
      held_i <= error_i;
      held_q <= error_q;
    end
    job <= {job[1:0], error_valid && error_stream};
    if (error_valid && error_stream) begin
      job_first <= error_tag[TAG_WIDTH-2];
      job_signs <= error_tag[8*SPAN-1:0];
      job_e_i[0] <= 13'(held_i);
      job_e_q[0] <= 13'(held_q);
      job_e_i[1] <= 13'(error_i);
      job_e_q[1] <= 13'(error_q);
      job_sum[0] <= 13'(held_i) + 13'(held_q);
      job_difference[0] <= 13'(held_i) - 13'(held_q);
      job_sum[1] <= 13'(error_i) + 13'(error_q);
      job_difference[1] <= 13'(error_i) - 13'(error_q);
    end
    if (rst) job <= '0;
  end

  // pair of a term, as (stream, reference, offset)
  function automatic int term_stream(input int term);
    if (COMMON_ONLY) return term;
    return term >= PAIRS / 2 ? 1 : 0;
  endfunction

  function automatic int term_reference(input int term);
    if (COMMON_ONLY) return term;
    return lane_reference(term % (PAIRS / 2), term_stream(term));
  endfunction

  function automatic int term_offset(input int term);
    if (COMMON_ONLY) return 0;
    return lane_offset(term % (PAIRS / 2), term_stream(term));
  endfunction

  // e conj(sgn x) is plus or minus one of e_i, e_q, e_i + e_q and e_i - e_q on each axis
  function automatic logic [27:0] signed_term(input logic signed [12:0] e_i, input logic signed [12:0] e_q,
                                              input logic signed [12:0] sum, input logic signed [12:0] difference,
                                              input logic [1:0] real_sign, input logic [1:0] imaginary_sign);
    logic signed [12:0] value_i, value_q;
    logic negate_i, negate_q;
    value_i = '0;
    value_q = '0;
    negate_i = 1'b0;
    negate_q = 1'b0;
    if (real_sign != 2'b00 && imaginary_sign == 2'b00) begin
      value_i = e_i;
      value_q = e_q;
      negate_i = real_sign[1];
      negate_q = real_sign[1];
    end else if (real_sign == 2'b00 && imaginary_sign != 2'b00) begin
      value_i = e_q;
      value_q = e_i;
      negate_i = imaginary_sign[1];
      negate_q = !imaginary_sign[1];
    end else if (real_sign != 2'b00) begin
      value_i = real_sign[1] == imaginary_sign[1] ? sum : difference;
      value_q = real_sign[1] == imaginary_sign[1] ? difference : sum;
      negate_i = real_sign[1];
      negate_q = !imaginary_sign[1];
    end
    return {value_i, negate_i, value_q, negate_q};
  endfunction

  // 432 terms of at most 4,096 fit 22 bits
  localparam int LANE_SUM = SUM_WIDTH < 22 ? SUM_WIDTH : 22;

  logic signed [LANE_SUM-1:0] lane_i [LANES], lane_q [LANES];
  logic [1:0] read_entry [LANES];
  logic [1:0] job_cycle;

  assign job_cycle = job == 3'b010 ? 2'd1 : job == 3'b100 ? 2'd2 : 2'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int P0 = lane_pair(lane, 0);
    localparam int P1 = lane_pair(lane, 1);
    localparam int P2 = lane_pair(lane, 2);
    localparam int T0 = P0 >= 0 ? term_stream(P0) : 0;
    localparam int T1 = P1 >= 0 ? term_stream(P1) : T0;
    localparam int T2 = P2 >= 0 ? term_stream(P2) : T0;
    localparam int S0 = P0 >= 0 ? 8 * (HALF + term_offset(P0)) + 4 * term_reference(P0) : 0;
    localparam int S1 = P1 >= 0 ? 8 * (HALF + term_offset(P1)) + 4 * term_reference(P1) : S0;
    localparam int S2 = P2 >= 0 ? 8 * (HALF + term_offset(P2)) + 4 * term_reference(P2) : S0;

    logic active;
    logic [3:0] lane_signs;
    logic [27:0] term;
    logic stream;

    assign active = (job[0] && P0 >= 0) || (job[1] && P1 >= 0) || (job[2] && P2 >= 0);
    assign lane_signs = job[1] ? job_signs[S1 +: 4] : job[2] ? job_signs[S2 +: 4] : job_signs[S0 +: 4];
    assign stream = job[1] ? 1'(T1) : job[2] ? 1'(T2) : 1'(T0);
    assign term = signed_term(job_e_i[stream], job_e_q[stream], job_sum[stream], job_difference[stream],
                              lane_signs[1:0], lane_signs[3:2]);

    decision_sign_lane #(.VALUE_WIDTH(13), .SUM_WIDTH(LANE_SUM), .SUMS(3)) lane_sums (
      .clk, .in_valid(active), .in_clear(job_first), .in_index(job_cycle), .in_value_i(term[27:15]),
      .in_negate_i(term[14]), .in_value_q(term[13:1]), .in_negate_q(term[0]), .read_index(read_entry[lane]),
      .read_i(lane_i[lane]), .read_q(lane_q[lane]));
  end

  // pair p of the model's order, pass 1 having the two centres only. the entry of a pair is registered
  // in its lane, and every other lane is given entry 3 and reads zero, so the lanes' words are ored.
  // a sum therefore appears three cycles after its index.
  logic [PAIR_WIDTH-1:0] read_term;
  logic signed [LANE_SUM-1:0] any_i, any_q;

  assign read_term = !COMMON_ONLY ? sum_index : int'(sum_index) >= PAIRS / 2 ? PAIR_WIDTH'(1) : PAIR_WIDTH'(0);

  always_comb begin
    any_i = '0;
    any_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_i = any_i | lane_i[lane];
      any_q = any_q | lane_q[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_entry[lane] <= 2'd3;
      for (int pair = 0; pair < (COMMON_ONLY ? 2 : PAIRS); pair++) begin
        if (int'(read_term) == pair && pair_lane(pair) == lane) read_entry[lane] <= 2'(pair_entry(pair));
      end
    end
    sum_i <= SUM_WIDTH'(any_i);
    sum_q <= SUM_WIDTH'(any_q);
  end

  // end of the sweep once the last error has left the lanes
  logic [4:0] drain;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (in_valid && in_first && !running) begin
      pending_work <= 1'b1;
      saturations <= '0;
    end else if (pending_work && !running) begin
      if (drain == 5'd16) begin
        pending_work <= 1'b0;
        done <= 1'b1;
      end
      drain <= drain + 1'b1;
    end
    if (running) drain <= '0;
    saturations <= saturations + 8'(error_over[0]) + 8'(error_over[1]);
    if (in_valid && in_first && !running) saturations <= '0;
    if (rst) begin
      pending_work <= 1'b0;
      done <= 1'b0;
    end
  end

endmodule
