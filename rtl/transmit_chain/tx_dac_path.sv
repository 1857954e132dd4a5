module tx_dac_path (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [15:0] sample_i [2],
  input  logic [15:0] sample_q [2],
  input  logic        spectral_invert,
  input  logic        output_enable,

  output logic [15:0] word [2],
  output logic [1:0]  saturated
);

  localparam int TAPS = 20;
  localparam int CENTRE = 10;
  localparam int RAILS = 4;

  // an equality with the sign-extended low half, which leaves a test of the top bits and no carry chain
  function automatic logic out_of_range(input logic signed [18:0] value);
    return value != 19'(16'(value));
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (!out_of_range(value)) return 16'(value);
    return value[18] ? 16'sh8000 : 16'sh7fff;
  endfunction

  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    return value == 16'sh8000 ? 16'sh7fff : -value;
  endfunction

  // rails of one read, I of A, Q of A, I of B, Q of B. Q is negated here, so it can reach +32768 and the
  // lines keep 17 bits.
  logic signed [16:0] rails [RAILS];
  logic [RAILS-1:0] turn;
  logic [3:0] loads;
  logic real_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < RAILS; r++) rails[r] <= '0;
      turn <= '0;
      loads <= '0;
      real_now <= 1'b0;
    end else begin
      turn <= {turn[RAILS-2:0], load};
      if (load) begin
        for (int p = 0; p < 2; p++) begin
          rails[2 * p] <= 17'(signed'(sample_i[p]));
          rails[2 * p + 1] <= spectral_invert ? -17'(signed'(sample_q[p])) : 17'(signed'(sample_q[p]));
        end
        real_now <= loads >= 4'(CENTRE);
        if (loads != 4'(CENTRE)) loads <= loads + 1'b1;
      end
    end
  end

  // The four rails share one line, written one per cycle, so every fourth tap holds the 20 samples of the
  // rail written last and the first interpolator serves all four in turn.
  logic signed [16:0] line [RAILS * TAPS];
  logic signed [16:0] line_input;
  logic line_written, line_real;
  logic [1:0] line_rail;

  assign line_input = turn[0] ? rails[0] : turn[1] ? rails[1] : turn[2] ? rails[2] : rails[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < RAILS * TAPS; k++) line[k] <= '0;
      line_written <= 1'b0;
      line_real <= 1'b0;
      line_rail <= '0;
    end else begin
      if (|turn) begin
        for (int k = 1; k < RAILS * TAPS; k++) line[k] <= line[k - 1];
        line[0] <= line_input;
      end
      line_written <= |turn;
      line_real <= real_now;
      line_rail <= turn[1] ? 2'd1 : turn[2] ? 2'd2 : turn[3] ? 2'd3 : 2'd0;
    end
  end

  // first interpolator
  logic signed [17:0] first_pair [CENTRE];
  logic first_valid, first_real;
  logic [1:0] first_rail;
  logic signed [16:0] first_centre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < CENTRE; j++) first_pair[j] <= '0;
      first_valid <= 1'b0;
      first_rail <= '0;
      first_real <= 1'b0;
      first_centre <= '0;
    end else begin
      for (int j = 1; j <= CENTRE; j++)
        first_pair[j - 1] <= 18'(line[RAILS * (CENTRE - j)]) + 18'(line[RAILS * (CENTRE - 1 + j)]);
      first_valid <= line_written;
      first_rail <= line_rail;
      first_real <= line_real;
      first_centre <= line[RAILS * CENTRE];
    end
  end

  logic signed [17:0] first_total;
  logic first_out_valid, first_out_real;
  logic [1:0] first_out_rail;
  logic signed [16:0] first_out_centre;

  tx_dac_first_sum #(.TAG_WIDTH(21)) first_sum (
    .clk     (clk),
    .rst_n   (rst_n),
    .pair_0  (first_pair[0]),
    .pair_1  (first_pair[1]),
    .pair_2  (first_pair[2]),
    .pair_3  (first_pair[3]),
    .pair_4  (first_pair[4]),
    .pair_5  (first_pair[5]),
    .pair_6  (first_pair[6]),
    .pair_7  (first_pair[7]),
    .pair_8  (first_pair[8]),
    .pair_9  (first_pair[9]),
    .tag_in  ({first_valid, first_rail, first_real, first_centre}),
    .total   (first_total),
    .tag_out ({first_out_valid, first_out_rail, first_out_real, first_out_centre})
  );

  // odd outputs of the first interpolator, zero ahead of the first sample as in the model
  logic signed [15:0] middle_odd;
  logic signed [16:0] middle_even;
  logic middle_valid, middle_real, middle_saturated;
  logic [1:0] middle_rail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_odd <= '0;
      middle_even <= '0;
      middle_valid <= 1'b0;
      middle_rail <= '0;
      middle_real <= 1'b0;
      middle_saturated <= 1'b0;
    end else begin
      middle_odd <= first_out_real ? saturate(19'(first_total)) : '0;
      middle_even <= first_out_centre;
      middle_valid <= first_out_valid;
      middle_rail <= first_out_rail;
      middle_real <= first_out_real;
      middle_saturated <= first_out_valid && first_out_real && out_of_range(19'(first_total));
    end
  end

  // I of each polarization, kept so that the words of sample m - 2 meet their second-interpolator outputs
  typedef struct packed {
    logic               real_sample;
    logic               saturated;
    logic signed [15:0] even;
    logic signed [15:0] odd;
  } in_phase_t;

  in_phase_t in_phase_now [2];
  in_phase_t in_phase_held [2];
  in_phase_t in_phase_kept [2][3];
  logic signed [16:0] q_even_held [2];
  logic signed [16:0] q_odd_held [2];
  logic [1:0] q_saturated_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        in_phase_now[p] <= '0;
        in_phase_held[p] <= '0;
        q_even_held[p] <= '0;
        q_odd_held[p] <= '0;
      end
      q_saturated_held <= '0;
    end else if (middle_valid) begin
      if (!middle_rail[0]) begin
        in_phase_now[middle_rail[1]] <= {middle_real, middle_saturated, 16'(middle_even), middle_odd};
      end else begin
        in_phase_held[middle_rail[1]] <= in_phase_now[middle_rail[1]];
        q_even_held[middle_rail[1]] <= middle_even;
        q_odd_held[middle_rail[1]] <= 17'(middle_odd);
        q_saturated_held[middle_rail[1]] <= middle_saturated;
      end
    end
  end

  // second interpolator on Q, one line for both polarizations written A even, B even, A odd, B odd, so that
  // every second tap holds one polarization's last eight outputs of the first interpolator
  localparam int SECOND_TAPS = 8;

  logic signed [16:0] q_line [2 * SECOND_TAPS];
  logic [4:0] q_turn;
  logic signed [16:0] q_input;
  logic q_valid, q_odd, q_pol;

  assign q_input = q_turn[1] ? q_even_held[0] : q_turn[2] ? q_even_held[1] : q_turn[3] ? q_odd_held[0] : q_odd_held[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2 * SECOND_TAPS; k++) q_line[k] <= '0;
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 3; k++) in_phase_kept[p][k] <= '0;
      q_turn <= '0;
      q_valid <= 1'b0;
      q_odd <= 1'b0;
      q_pol <= 1'b0;
    end else begin
      q_turn <= {q_turn[3:0], middle_valid && middle_rail == 2'd1};
      if (|q_turn[4:1]) begin
        for (int k = 1; k < 2 * SECOND_TAPS; k++) q_line[k] <= q_line[k - 1];
        q_line[0] <= q_input;
      end
      for (int p = 0; p < 2; p++) begin
        if (q_turn[3 + p]) begin
          in_phase_kept[p][0] <= in_phase_held[p];
          in_phase_kept[p][1] <= in_phase_kept[p][0];
          in_phase_kept[p][2] <= in_phase_kept[p][1];
        end
      end
      q_valid <= |q_turn[4:1];
      q_odd <= q_turn[3] || q_turn[4];
      q_pol <= q_turn[2] || q_turn[4];
    end
  end

  logic signed [17:0] second_pair [4];
  logic second_valid, second_odd, second_pol, second_saturated;
  in_phase_t second_in_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) second_pair[j] <= '0;
      second_valid <= 1'b0;
      second_odd <= 1'b0;
      second_pol <= 1'b0;
      second_saturated <= 1'b0;
      second_in_phase <= '0;
    end else begin
      for (int j = 1; j <= 4; j++) second_pair[j - 1] <= 18'(q_line[2 * (4 - j)]) + 18'(q_line[2 * (3 + j)]);
      second_valid <= q_valid;
      second_odd <= q_odd;
      second_pol <= q_pol;
      second_saturated <= q_valid && !q_odd && q_saturated_held[q_pol];
      second_in_phase <= in_phase_kept[q_pol][2];
    end
  end

  logic signed [16:0] second_total;
  logic second_out_valid, second_out_odd, second_out_pol, second_out_saturated;
  in_phase_t second_out_in_phase;

  tx_dac_second_sum #(.TAG_WIDTH(4 + $bits(in_phase_t))) second_sum (
    .clk     (clk),
    .rst_n   (rst_n),
    .pair_0  (second_pair[0]),
    .pair_1  (second_pair[1]),
    .pair_2  (second_pair[2]),
    .pair_3  (second_pair[3]),
    .tag_in  ({second_valid, second_odd, second_pol, second_saturated, second_in_phase}),
    .total   (second_total),
    .tag_out ({second_out_valid, second_out_odd, second_out_pol, second_out_saturated, second_out_in_phase})
  );

  // second outputs saturated first, so the negations below start from a register
  logic signed [15:0] second_word;
  logic second_over;
  logic second_word_valid, second_word_odd, second_word_pol, second_word_saturated;
  in_phase_t second_word_in_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_word <= '0;
      second_over <= 1'b0;
      second_word_valid <= 1'b0;
      second_word_odd <= 1'b0;
      second_word_pol <= 1'b0;
      second_word_saturated <= 1'b0;
      second_word_in_phase <= '0;
    end else begin
      second_word <= saturate(19'(second_total));
      second_over <= out_of_range(19'(second_total));
      second_word_valid <= second_out_valid;
      second_word_odd <= second_out_odd;
      second_word_pol <= second_out_pol;
      second_word_saturated <= second_out_saturated;
      second_word_in_phase <= second_out_in_phase;
    end
  end

  // up-mix, words I, -Q, -I, +Q of one sample. A finishes a cycle before B, so its words wait one cycle.
  logic signed [15:0] word_first_q [2];
  logic [1:0] first_q_saturated;
  logic signed [15:0] slots [2][4];
  logic [1:0] q_saturated_seen;
  logic signed [15:0] word_a_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        word_first_q[p] <= '0;
        for (int k = 0; k < 4; k++) slots[p][k] <= '0;
        word[p] <= '0;
      end
      first_q_saturated <= '0;
      q_saturated_seen <= '0;
      word_a_early <= '0;
      saturated <= '0;
    end else begin
      saturated <= '0;
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 3; k++) slots[p][k] <= slots[p][k + 1];
        slots[p][3] <= '0;
      end

      if (second_word_valid && !second_word_odd) begin
        word_first_q[second_word_pol] <= negate(second_word);
        first_q_saturated[second_word_pol] <= second_over || second_word == 16'sh8000;
        if (second_word_saturated) q_saturated_seen[second_word_pol] <= 1'b1;
      end

      if (second_word_valid && second_word_odd && second_word_in_phase.real_sample) begin
        slots[second_word_pol][0] <= second_word_in_phase.even;
        slots[second_word_pol][1] <= word_first_q[second_word_pol];
        slots[second_word_pol][2] <= negate(second_word_in_phase.odd);
        slots[second_word_pol][3] <= second_word;
        q_saturated_seen[second_word_pol] <= 1'b0;
        saturated[second_word_pol] <= q_saturated_seen[second_word_pol] || first_q_saturated[second_word_pol]
                                      || second_word_in_phase.saturated || second_over
                                      || second_word_in_phase.odd == 16'sh8000;
      end

      word_a_early <= output_enable ? slots[0][0] : '0;
      word[0] <= word_a_early;
      word[1] <= output_enable ? slots[1][0] : '0;
    end
  end

endmodule
