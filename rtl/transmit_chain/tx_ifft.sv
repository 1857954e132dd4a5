module tx_ifft (
  input  logic               clk,
  input  logic               rst,

  input  logic               map_valid,
  // the stream is counted from reset, so the first beat needs no mark
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               map_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [17:0] map_i [2],
  input  logic signed [17:0] map_q [2],

  output logic               fft_valid,
  output logic               fft_first,
  output logic [8:0]         fft_index,
  output logic signed [17:0] fft_i [2],
  output logic signed [17:0] fft_q [2],
  output logic [1:0]         fft_saturated
);

  // Each polarization runs as one word a cycle, I then Q. Stage inputs sit at these cycles after the
  // first stage, since a butterfly takes one cycle and a twiddle three.
  localparam int AT_S2 = 1;
  localparam int AT_T1 = 2;
  localparam int AT_S3 = 5;
  localparam int AT_S4 = 6;
  localparam int AT_T2 = 7;
  localparam int AT_S5 = 10;
  localparam int AT_S6 = 11;
  localparam int AT_T3 = 12;
  localparam int AT_S7 = 15;
  localparam int AT_S8 = 16;
  localparam int AT_T4 = 17;
  localparam int AT_S9 = 20;
  localparam int AT_OUT = 21;

  // words that reach each stage before the first word of the first symbol
  localparam int AHEAD_S2 = 512;
  localparam int AHEAD_S3 = 768;
  localparam int AHEAD_S4 = 896;
  localparam int AHEAD_S5 = 960;
  localparam int AHEAD_S6 = 992;
  localparam int AHEAD_S7 = 1008;
  localparam int AHEAD_S8 = 1016;
  localparam int AHEAD_S9 = 1020;
  localparam int AHEAD_OUT = 1022;

  // words in, I then Q
  logic second_word;
  logic valid_at [AT_OUT + 1];
  logic [9:0] count_at [AT_OUT + 1];
  logic signed [17:0] word_in [2];
  logic signed [17:0] q_held [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      second_word <= 1'b0;
      valid_at[0] <= 1'b0;
      count_at[0] <= '0;
    end else begin
      second_word <= map_valid;
      valid_at[0] <= map_valid || second_word;
      if (valid_at[0]) count_at[0] <= count_at[0] + 1'b1;
    end
    for (int pol = 0; pol < 2; pol++) begin
      word_in[pol] <= map_valid ? map_i[pol] : q_held[pol];
      if (map_valid) q_held[pol] <= map_q[pol];
    end
  end

  // every stage sees the same words a fixed number of cycles later
  always_ff @(posedge clk) begin
    for (int at = 1; at <= AT_OUT; at++) begin
      valid_at[at] <= rst ? 1'b0 : valid_at[at - 1];
      count_at[at] <= count_at[at - 1];
    end
  end

  // a stage's input is part of a symbol once the first symbol has reached it
  logic primed_s2, primed_t1, primed_s3, primed_s4, primed_t2, primed_s5, primed_s6, primed_t3, primed_s7;
  logic primed_s8, primed_t4, primed_s9, primed_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      {primed_s2, primed_t1, primed_s3, primed_s4, primed_t2, primed_s5, primed_s6} <= '0;
      {primed_t3, primed_s7, primed_s8, primed_t4, primed_s9, primed_out} <= '0;
    end else begin
      primed_s2 <= primed_s2 || (valid_at[AT_S2] && count_at[AT_S2] == 10'(AHEAD_S2 - 1));
      primed_t1 <= primed_t1 || (valid_at[AT_T1] && count_at[AT_T1] == 10'(AHEAD_S3 - 1));
      primed_s3 <= primed_s3 || (valid_at[AT_S3] && count_at[AT_S3] == 10'(AHEAD_S3 - 1));
      primed_s4 <= primed_s4 || (valid_at[AT_S4] && count_at[AT_S4] == 10'(AHEAD_S4 - 1));
      primed_t2 <= primed_t2 || (valid_at[AT_T2] && count_at[AT_T2] == 10'(AHEAD_S5 - 1));
      primed_s5 <= primed_s5 || (valid_at[AT_S5] && count_at[AT_S5] == 10'(AHEAD_S5 - 1));
      primed_s6 <= primed_s6 || (valid_at[AT_S6] && count_at[AT_S6] == 10'(AHEAD_S6 - 1));
      primed_t3 <= primed_t3 || (valid_at[AT_T3] && count_at[AT_T3] == 10'(AHEAD_S7 - 1));
      primed_s7 <= primed_s7 || (valid_at[AT_S7] && count_at[AT_S7] == 10'(AHEAD_S7 - 1));
      primed_s8 <= primed_s8 || (valid_at[AT_S8] && count_at[AT_S8] == 10'(AHEAD_S8 - 1));
      primed_t4 <= primed_t4 || (valid_at[AT_T4] && count_at[AT_T4] == 10'(AHEAD_S9 - 1));
      primed_s9 <= primed_s9 || (valid_at[AT_S9] && count_at[AT_S9] == 10'(AHEAD_S9 - 1));
      primed_out <= primed_out || (valid_at[AT_OUT] && count_at[AT_OUT] == 10'(AHEAD_OUT - 1));
    end
  end

  // The twiddle tables are read two cycles before the word reaches the multipliers, at a stage whose
  // position is ahead of the twiddle's by a quarter of its level (one more on the quarter bits).
  // Port a gives cos then sin and port b sin then cos.
  logic [8:0] level_512, level_128, level_32;
  logic [2:0] level_8;

  assign level_512 = {count_at[0][9:8] + 2'd1, count_at[0][7:1]};
  assign level_128 = {count_at[AT_S3][7:6] + 2'd1, count_at[AT_S3][5:1], 2'b00};
  assign level_32 = {count_at[AT_S5][5:4] + 2'd1, count_at[AT_S5][3:1], 4'b0000};
  assign level_8 = {count_at[AT_S8][3:2] + 2'd1, count_at[AT_S8][1]};

  logic signed [17:0] rom_a [3];
  logic signed [17:0] rom_b [3];
  logic signed [17:0] first_coefficient [4];
  logic signed [17:0] second_coefficient [4];

  tx_ifft_rom rom_512 (
    .clk(clk), .address_a({level_512, count_at[0][0]}), .address_b({level_512, !count_at[0][0]}),
    .data_a(rom_a[0]), .data_b(rom_b[0]));

  tx_ifft_rom rom_128 (
    .clk(clk), .address_a({level_128, count_at[AT_S3][0]}), .address_b({level_128, !count_at[AT_S3][0]}),
    .data_a(rom_a[1]), .data_b(rom_b[1]));

  tx_ifft_rom rom_32 (
    .clk(clk), .address_a({level_32, count_at[AT_S5][0]}), .address_b({level_32, !count_at[AT_S5][0]}),
    .data_a(rom_a[2]), .data_b(rom_b[2]));

  // the 8-point level needs only W^0, W^64 (45 degrees), W^128 and W^192
  localparam logic signed [17:0] ONE = 18'sd65536;
  localparam logic signed [17:0] DIAGONAL = 18'sd46341;

  logic signed [17:0] cos_8, sin_8;

  always_comb begin
    case (level_8)
      3'd3: {cos_8, sin_8} = {18'sd0, ONE};
      3'd5: {cos_8, sin_8} = {DIAGONAL, DIAGONAL};
      3'd7: {cos_8, sin_8} = {-DIAGONAL, DIAGONAL};
      default: {cos_8, sin_8} = {ONE, 18'sd0};
    endcase
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < 3; level++) begin
      first_coefficient[level] <= rom_a[level];
      second_coefficient[level] <= rom_b[level];
    end
    first_coefficient[3] <= count_at[AT_S8][0] ? sin_8 : cos_8;
    second_coefficient[3] <= count_at[AT_S8][0] ? cos_8 : sin_8;
  end

  // output position: the last stage's output is 1,022 words behind the input
  logic [8:0] out_beat, out_time;

  always_ff @(posedge clk) out_beat <= count_at[AT_OUT - 1][9:1] + 9'd1;

  always_comb begin
    for (int i = 0; i < 9; i++) out_time[i] = out_beat[8 - i];
  end

  // A stage's flag belongs to the word it put out, so it counts once that word is part of a symbol at
  // the stage after.
  logic [12:0] primed_after;

  assign primed_after = {primed_out, primed_s9, primed_t4, primed_s8, primed_s7, primed_t3, primed_s6, primed_s5,
                         primed_t2, primed_s4, primed_s3, primed_t1, primed_s2};

  // both polarizations
  logic [12:0] stage_saturated [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    logic signed [17:0] s1, s2, t1, s3, s4, t2, s5, s6, t3, s7, s8, t4, s9;

    tx_ifft_butterfly #(.SPAN(256), .SHIFT(0), .ROTATE(1'b1)) stage1 (
      .clk(clk), .valid(valid_at[0]), .position(count_at[0]),
      .in_word(word_in[pol]), .out_word(s1), .saturated(stage_saturated[pol][0]));

    tx_ifft_butterfly #(.SPAN(128), .SHIFT(0)) stage2 (
      .clk(clk), .valid(valid_at[AT_S2]), .position(count_at[AT_S2][8:0]),
      .in_word(s1), .out_word(s2), .saturated(stage_saturated[pol][1]));

    tx_ifft_twiddle twiddle1 (
      .clk(clk), .rst(rst), .valid(valid_at[AT_T1]), .second_word(count_at[AT_T1][0]),
      .in_word(s2), .first_coefficient(first_coefficient[0]), .second_coefficient(second_coefficient[0]),
      .out_word(t1), .saturated(stage_saturated[pol][2]));

    tx_ifft_butterfly #(.SPAN(64), .ROTATE(1'b1)) stage3 (
      .clk(clk), .valid(valid_at[AT_S3]), .position(count_at[AT_S3][7:0]),
      .in_word(t1), .out_word(s3), .saturated(stage_saturated[pol][3]));

    tx_ifft_butterfly #(.SPAN(32)) stage4 (
      .clk(clk), .valid(valid_at[AT_S4]), .position(count_at[AT_S4][6:0]),
      .in_word(s3), .out_word(s4), .saturated(stage_saturated[pol][4]));

    tx_ifft_twiddle twiddle2 (
      .clk(clk), .rst(rst), .valid(valid_at[AT_T2]), .second_word(count_at[AT_T2][0]),
      .in_word(s4), .first_coefficient(first_coefficient[1]), .second_coefficient(second_coefficient[1]),
      .out_word(t2), .saturated(stage_saturated[pol][5]));

    tx_ifft_butterfly #(.SPAN(16), .ROTATE(1'b1)) stage5 (
      .clk(clk), .valid(valid_at[AT_S5]), .position(count_at[AT_S5][5:0]),
      .in_word(t2), .out_word(s5), .saturated(stage_saturated[pol][6]));

    tx_ifft_butterfly #(.SPAN(8)) stage6 (
      .clk(clk), .valid(valid_at[AT_S6]), .position(count_at[AT_S6][4:0]),
      .in_word(s5), .out_word(s6), .saturated(stage_saturated[pol][7]));

    tx_ifft_twiddle twiddle3 (
      .clk(clk), .rst(rst), .valid(valid_at[AT_T3]), .second_word(count_at[AT_T3][0]),
      .in_word(s6), .first_coefficient(first_coefficient[2]), .second_coefficient(second_coefficient[2]),
      .out_word(t3), .saturated(stage_saturated[pol][8]));

    tx_ifft_butterfly #(.SPAN(4), .ROTATE(1'b1)) stage7 (
      .clk(clk), .valid(valid_at[AT_S7]), .position(count_at[AT_S7][3:0]),
      .in_word(t3), .out_word(s7), .saturated(stage_saturated[pol][9]));

    tx_ifft_butterfly #(.SPAN(2)) stage8 (
      .clk(clk), .valid(valid_at[AT_S8]), .position(count_at[AT_S8][2:0]),
      .in_word(s7), .out_word(s8), .saturated(stage_saturated[pol][10]));

    tx_ifft_twiddle twiddle4 (
      .clk(clk), .rst(rst), .valid(valid_at[AT_T4]), .second_word(count_at[AT_T4][0]),
      .in_word(s8), .first_coefficient(first_coefficient[3]), .second_coefficient(second_coefficient[3]),
      .out_word(t4), .saturated(stage_saturated[pol][11]));

    tx_ifft_butterfly #(.SPAN(1)) stage9 (
      .clk(clk), .valid(valid_at[AT_S9]), .position(count_at[AT_S9][1:0]),
      .in_word(t4), .out_word(s9), .saturated(stage_saturated[pol][12]));

    // odd time samples are negated. Only -2^17 has no negative in s18 and is held at 2^17 - 1.
    logic negate, full;
    logic [17:0] flipped;
    logic signed [17:0] sample, i_held;

    assign negate = out_beat[8];
    assign flipped = s9 ^ {18{negate}};
    assign full = flipped == 18'h1FFFF;
    assign sample = flipped + 18'(negate && !full);

    always_ff @(posedge clk) begin
      if (valid_at[AT_OUT]) begin
        if (!count_at[AT_OUT][0]) begin
          i_held <= sample;
        end else begin
          fft_i[pol] <= i_held;
          fft_q[pol] <= sample;
        end
      end
      fft_saturated[pol] <= |(stage_saturated[pol] & primed_after);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_at[AT_OUT] && count_at[AT_OUT][0]) begin
      fft_first <= out_beat == 9'd0;
      fft_index <= out_time;
    end
    fft_valid <= !rst && primed_out && valid_at[AT_OUT] && count_at[AT_OUT][0];
  end

endmodule
