module rx_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] word,
  input  logic        word_valid,
  input  logic        spectral_invert,

  output logic        sample_write,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_ok,
  output logic        sample_saturated
);

  localparam int FIRST_TAPS = 4;
  localparam int SECOND_TAPS = 10;
  localparam int FIRST_LEVELS = 4;
  localparam int SECOND_LEVELS = 6;
  localparam int ODD_LENGTH = 4 * SECOND_TAPS - 1;
  localparam int EVEN_LENGTH = 2 * SECOND_TAPS - 1;

  // sample p is centred on word 4p and needs words up to 4p + 45
  localparam int OK_SPAN = 91;
  localparam int FIRST_SAMPLE_WORD = 45;

  // tag bits carried beside the samples
  localparam int STROBE = 3;
  localparam int ODD = 2;
  localparam int IN_PHASE = 3;
  localparam int QUADRATURE = 2;
  localparam int OK = 1;
  localparam int STARTED = 0;

  // quarter-rate mix
  logic [1:0]         phase;
  logic [1:0]         mix_phase;
  logic signed [16:0] mix_value;
  logic signed [16:0] word_value;
  logic [6:0]         run;
  logic [6:0]         run_next;
  logic               mix_ok;
  logic [5:0]         word_count;
  logic               mix_started;

  assign word_value = {word[15], word};
  assign run_next = !word_valid ? 7'd0 : (&run) ? run : run + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      mix_phase <= '0;
      mix_value <= '0;
      run <= '0;
      mix_ok <= 1'b0;
      word_count <= '0;
      mix_started <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      mix_phase <= phase;
      mix_value <= ((phase == 2'd0 || phase == 2'd3) != (spectral_invert && phase[0])) ? word_value : -word_value;
      run <= run_next;
      mix_ok <= run_next >= 7'(OK_SPAN);
      word_count <= (&word_count) ? word_count : word_count + 6'd1;
      mix_started <= word_count >= 6'(FIRST_SAMPLE_WORD);
    end
  end

  // first half-band, a delay on the in-phase rail and a filter on the quadrature rail
  logic signed [16:0] quadrature_line [2 * FIRST_TAPS];
  logic signed [16:0] in_phase_line [FIRST_TAPS];
  logic signed [17:0] first_pair [FIRST_TAPS];
  logic signed [16:0] first_total;
  logic signed [16:0] in_phase_delay [FIRST_LEVELS + 1];
  logic [3:0]         first_tag [FIRST_LEVELS + 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2 * FIRST_TAPS; k++) quadrature_line[k] <= '0;
      for (int k = 0; k < FIRST_TAPS; k++) in_phase_line[k] <= '0;
      for (int k = 0; k < FIRST_TAPS; k++) first_pair[k] <= '0;
      for (int k = 0; k <= FIRST_LEVELS; k++) in_phase_delay[k] <= '0;
      for (int k = 0; k < FIRST_LEVELS + 2; k++) first_tag[k] <= '0;
    end else begin
      if (mix_phase[0]) begin
        quadrature_line[0] <= mix_value;
        for (int k = 1; k < 2 * FIRST_TAPS; k++) quadrature_line[k] <= quadrature_line[k-1];
      end else begin
        in_phase_line[0] <= mix_value;
        for (int k = 1; k < FIRST_TAPS; k++) in_phase_line[k] <= in_phase_line[k-1];
      end
      first_tag[0] <= {mix_phase[0], mix_phase == 2'd1, mix_ok, mix_started};

      for (int j = 0; j < FIRST_TAPS; j++) begin
        first_pair[j] <= quadrature_line[FIRST_TAPS - 1 - j] + quadrature_line[FIRST_TAPS + j];
      end
      in_phase_delay[0] <= in_phase_line[FIRST_TAPS - 1];
      first_tag[1] <= first_tag[0];

      for (int k = 1; k <= FIRST_LEVELS; k++) begin
        in_phase_delay[k] <= in_phase_delay[k-1];
        first_tag[k+1] <= first_tag[k];
      end
    end
  end

  rx_first_sum first_sum (
    .clk    (clk),
    .pair_0 (first_pair[0]),
    .pair_1 (first_pair[1]),
    .pair_2 (first_pair[2]),
    .pair_3 (first_pair[3]),
    .total  (first_total)
  );

  // 56 Msps samples, odd ones feed the taps and even ones the centre
  logic signed [16:0] z_i;
  logic signed [16:0] z_q;
  logic               z_odd;
  logic               z_ok;
  logic               z_started;
  logic               z_new;
  logic signed [16:0] even_hold_i;
  logic signed [16:0] even_hold_q;
  logic               shift_in_phase;
  logic               shift_quadrature;
  logic               odd_ok;
  logic               odd_started;
  logic signed [16:0] odd_line [ODD_LENGTH];
  logic signed [16:0] even_line [EVEN_LENGTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i <= '0;
      z_q <= '0;
      z_odd <= 1'b0;
      z_ok <= 1'b0;
      z_started <= 1'b0;
      z_new <= 1'b0;
      even_hold_i <= '0;
      even_hold_q <= '0;
      shift_in_phase <= 1'b0;
      shift_quadrature <= 1'b0;
      odd_ok <= 1'b0;
      odd_started <= 1'b0;
      for (int k = 0; k < ODD_LENGTH; k++) odd_line[k] <= '0;
      for (int k = 0; k < EVEN_LENGTH; k++) even_line[k] <= '0;
    end else begin
      z_new <= first_tag[FIRST_LEVELS + 1][STROBE];
      if (first_tag[FIRST_LEVELS + 1][STROBE]) begin
        z_i <= in_phase_delay[FIRST_LEVELS];
        z_q <= first_total;
        z_odd <= first_tag[FIRST_LEVELS + 1][ODD];
        z_ok <= first_tag[FIRST_LEVELS + 1][OK];
        z_started <= first_tag[FIRST_LEVELS + 1][STARTED];
      end

      if (z_new && !z_odd) begin
        even_hold_i <= z_i;
        even_hold_q <= z_q;
      end

      // each odd sample takes two cycles, in-phase first
      shift_in_phase <= z_new && z_odd;
      shift_quadrature <= shift_in_phase;
      if (z_new && z_odd) begin
        odd_ok <= z_ok;
        odd_started <= z_started;
      end

      if ((z_new && z_odd) || shift_in_phase) begin
        odd_line[0] <= shift_in_phase ? z_q : z_i;
        even_line[0] <= shift_in_phase ? even_hold_q : even_hold_i;
        for (int k = 1; k < ODD_LENGTH; k++) odd_line[k] <= odd_line[k-1];
        for (int k = 1; k < EVEN_LENGTH; k++) even_line[k] <= even_line[k-1];
      end
    end
  end

  // second half-band, one rail a cycle
  logic signed [17:0] second_pair [SECOND_TAPS];
  logic signed [16:0] second_centre;
  logic signed [17:0] second_total;
  logic [3:0]         second_tag [SECOND_LEVELS + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < SECOND_TAPS; j++) second_pair[j] <= '0;
      second_centre <= '0;
      for (int k = 0; k <= SECOND_LEVELS; k++) second_tag[k] <= '0;
    end else begin
      for (int j = 0; j < SECOND_TAPS; j++) begin
        second_pair[j] <= odd_line[2 * (SECOND_TAPS - 1 - j)] + odd_line[2 * (SECOND_TAPS + j)];
      end
      second_centre <= even_line[2 * (SECOND_TAPS - 1)];
      second_tag[0] <= {shift_in_phase, shift_quadrature, odd_ok, odd_started};
      for (int k = 1; k <= SECOND_LEVELS; k++) second_tag[k] <= second_tag[k-1];
    end
  end

  rx_second_sum second_sum (
    .clk    (clk),
    .pair_0 (second_pair[0]),
    .pair_1 (second_pair[1]),
    .pair_2 (second_pair[2]),
    .pair_3 (second_pair[3]),
    .pair_4 (second_pair[4]),
    .pair_5 (second_pair[5]),
    .pair_6 (second_pair[6]),
    .pair_7 (second_pair[7]),
    .pair_8 (second_pair[8]),
    .pair_9 (second_pair[9]),
    .centre (second_centre),
    .total  (second_total)
  );

  // saturate and pair the rails
  logic [15:0] limited;
  logic        limit_high;
  logic        limit_low;
  logic        limit_hit;
  logic [15:0] hold_i;
  logic        hold_saturated;
  logic [3:0]  output_tag;

  assign output_tag = second_tag[SECOND_LEVELS];

  assign limit_high = second_total > 18'sd32767;
  assign limit_low = second_total < -18'sd32768;
  assign limit_hit = limit_high || limit_low;
  assign limited = limit_high ? 16'h7FFF : limit_low ? 16'h8000 : second_total[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_i <= '0;
      hold_saturated <= 1'b0;
      sample_write <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      sample_ok <= 1'b0;
      sample_saturated <= 1'b0;
    end else begin
      if (output_tag[IN_PHASE]) begin
        hold_i <= limited;
        hold_saturated <= limit_hit;
      end
      sample_write <= output_tag[QUADRATURE] && output_tag[STARTED];
      if (output_tag[QUADRATURE]) begin
        sample_i <= hold_i;
        sample_q <= limited;
        sample_ok <= output_tag[OK];
        sample_saturated <= hold_saturated || limit_hit;
      end
    end
  end

endmodule
