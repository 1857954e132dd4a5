module channel_estimator_mmse #(
  // a power of two, because the bank counters wrap
  parameter int BANKS = 2
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_first,
  input  logic [17:0]      in_word,
  input  logic [8:0]       in_u,
  input  logic [1:0]       in_mode,
  input  logic [31:0]      in_noise,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [8:0]       out_u,
  output logic [1:0]       out_mode,
  output logic [7:0][16:0] out_w,
  output logic             out_saturated
);

  localparam logic [1:0] MODE_2X2 = 2'd0;
  localparam logic [1:0] MODE_A = 2'd1;
  localparam logic [1:0] MODE_B = 2'd2;
  localparam int GAIN_LIMIT = 15;
  localparam int TABLE_BITS = 7;
  localparam int BANK_BITS = $clog2(BANKS);

  localparam logic signed [17:0] MAX18 = 18'sd131071;
  localparam logic signed [17:0] MIN18 = -18'sd131072;
  localparam logic signed [16:0] MAX17 = 17'sd65535;
  localparam logic signed [16:0] MIN17 = -17'sd65536;

  // bit lengths are found in groups of six over two cycles to keep the priority chains short
  function automatic logic [2:0] group_length(input logic [5:0] x);
    logic [2:0] n;
    n = '0;
    for (int i = 0; i < 6; i++) if (x[i]) n = 3'(i + 1);
    return n;
  endfunction

  function automatic logic [5:0] total_length(input logic [6:0] any, input logic [20:0] lengths);
    logic [5:0] n;
    n = '0;
    for (int g = 0; g < 7; g++) if (any[g]) n = 6'(6 * g) + 6'(lengths[3*g +: 3]);
    return n;
  endfunction

  // reciprocal seed 2**33 / m at the middle of each interval of the mantissa m (2**16 to 2**17)
  function automatic logic [17:0] seed_of(input int index);
    longint middle;
    middle = 64'd65536 + 64'(index) * (64'd1 << (16 - TABLE_BITS)) + (64'd1 << (15 - TABLE_BITS));
    return 18'(((64'd1 << 34) + middle) / (2 * middle));
  endfunction

  logic [17:0] seeds [1 << TABLE_BITS];
  logic [17:0] seed_read;

  for (genvar index = 0; index < (1 << TABLE_BITS); index++) begin : g_seed
    assign seeds[index] = seed_of(index);
  end

  // channel words of BANKS bins, eight a bin (h00, h01, h10, h11, real part first), in four copies for the
  // four read ports
  logic [17:0] words_x [8 * BANKS];
  // a negated copy, so that no carry chain follows the read on the way to the multiplier
  logic [17:0] words_negated [8 * BANKS];
  logic [17:0] words_y [8 * BANKS];
  logic [17:0] words_re [8 * BANKS];
  logic [17:0] words_im [8 * BANKS];
  logic [8:0] bank_u [BANKS];
  logic [1:0] bank_mode [BANKS];
  logic [31:0] bank_noise [BANKS];
  logic [BANKS-1:0] bank_busy, bank_loaded;
  logic [BANK_BITS-1:0] in_bank, gram_bank, inverse_bank, weight_bank;
  logic [2:0] in_count, in_index;
  logic [17:0] in_clean;
  logic accept, gram_start, weight_done;

  assign in_ready = !rst && (in_count != 3'd0 || !bank_busy[in_bank]);
  assign accept = in_valid && in_ready;
  assign in_index = in_first ? 3'd0 : in_count;

  // every word is kept off -2**17, so a negated operand cannot overflow
  assign in_clean = (signed'(in_word) == MIN18) ? -MAX18 : in_word;

  always_ff @(posedge clk) begin
    if (accept) begin
      words_x[{in_bank, in_index}] <= in_clean;
      words_negated[{in_bank, in_index}] <= -in_clean;
      words_y[{in_bank, in_index}] <= in_clean;
      words_re[{in_bank, in_index}] <= in_clean;
      words_im[{in_bank, in_index}] <= in_clean;
    end
    if (accept && in_index == 3'd0) begin
      bank_u[in_bank] <= in_u;
      bank_mode[in_bank] <= in_mode;
      bank_noise[in_bank] <= in_noise;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= '0;
      bank_loaded <= '0;
      in_bank <= '0;
      in_count <= '0;
    end else begin
      if (accept) begin
        in_count <= in_index + 1'b1;
        if (in_index == 3'd7) in_bank <= in_bank + 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (accept && in_bank == BANK_BITS'(b) && in_index == 3'd0) bank_busy[b] <= 1'b1;
        else if (weight_done && weight_bank == BANK_BITS'(b)) bank_busy[b] <= 1'b0;
        if (accept && in_bank == BANK_BITS'(b) && in_index == 3'd7) bank_loaded[b] <= 1'b1;
        else if (gram_start && gram_bank == BANK_BITS'(b)) bank_loaded[b] <= 1'b0;
      end
    end
  end

  // inverse operands, declared ahead of the gram unit that shares their multiplier
  logic signed [17:0] inverse_x, inverse_y;
  logic inverse_request, inverse_issue, inverse_issue_1, inverse_issue_2;

  // gram unit
  typedef enum logic [3:0] {
    G_IDLE, G_PRODUCTS, G_DRAIN, G_LARGEST, G_GROUP, G_GAIN, G_ROUND, G_DET, G_DET_DRAIN, G_HOLD
  } gram_state_t;

  gram_state_t gram_state;
  logic [1:0] gram_mode;
  logic [1:0] gram_column;
  logic column_check, column_index;
  logic [8:0] gram_u;
  logic [4:0] gram_step;
  logic signed [17:0] gram_x, gram_x_negated, gram_y, shared_x, shared_y;
  logic [1:0] gram_target, gram_target_1, gram_target_2;
  logic gram_negate;
  logic gram_issue, gram_issue_1, gram_issue_2, gram_issue_3;
  logic signed [35:0] shared_product;
  logic signed [37:0] gram_acc [4];
  logic [37:0] largest;
  logic [6:0] largest_any;
  logic [20:0] largest_lengths;
  logic [3:0] gain;
  logic [2:0] round_step;
  logic signed [37:0] round_in;
  logic signed [18:0] round_sum;
  logic signed [17:0] term [4];
  logic signed [17:0] term_negated [2];
  logic signed [35:0] det;
  logic gram_saturated;
  logic inverse_take;

  assign gram_start = gram_state == G_IDLE && bank_loaded[gram_bank];
  assign gram_issue = gram_state == G_PRODUCTS || gram_state == G_DET;

  // step 0..15 for 2x2 (accumulators a, d, re b, im b), 0..3 for the surviving row, 0..2 for the determinant
  logic [2:0] x_index, y_index;

  always_comb begin
    x_index = 3'(gram_step);
    y_index = 3'(gram_step);
    gram_target = {1'b0, gram_step == 5'd2 || gram_step == 5'd3 || gram_step == 5'd6 || gram_step == 5'd7};
    gram_negate = 1'b0;
    if (gram_mode != MODE_2X2) begin
      x_index = 3'(gram_step) | ((gram_mode == MODE_B) ? 3'd4 : 3'd0);
      y_index = x_index;
      gram_target = 2'd0;
    end else if (gram_step >= 5'd8) begin
      case (gram_step)
        5'd8: begin x_index = 3'd0; y_index = 3'd2; end
        5'd9: begin x_index = 3'd1; y_index = 3'd3; end
        5'd10: begin x_index = 3'd4; y_index = 3'd6; end
        5'd11: begin x_index = 3'd5; y_index = 3'd7; end
        5'd12: begin x_index = 3'd0; y_index = 3'd3; end
        5'd13: begin x_index = 3'd1; y_index = 3'd2; gram_negate = 1'b1; end
        5'd14: begin x_index = 3'd4; y_index = 3'd7; end
        default: begin x_index = 3'd5; y_index = 3'd6; gram_negate = 1'b1; end
      endcase
      gram_target = (gram_step >= 5'd12) ? 2'd3 : 2'd2;
    end
    gram_x = signed'(words_x[{gram_bank, x_index}]);
    gram_x_negated = signed'(words_negated[{gram_bank, x_index}]);
    gram_y = signed'(words_y[{gram_bank, y_index}]);
    if (gram_state == G_DET) begin
      gram_x = term[2'(gram_step) + ((gram_step == 5'd0) ? 2'd0 : 2'd1)];
      gram_x_negated = (gram_step == 5'd1) ? term_negated[0] : term_negated[1];
      gram_y = (gram_step == 5'd0) ? term[1] : gram_x;
      gram_negate = gram_step != 5'd0;
      gram_target = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_state <= G_IDLE;
      gram_bank <= '0;
      gram_issue_1 <= 1'b0;
      gram_issue_2 <= 1'b0;
      gram_issue_3 <= 1'b0;
    end else begin
      gram_issue_1 <= gram_issue;
      gram_issue_2 <= gram_issue_1;
      gram_issue_3 <= gram_issue_2;
      case (gram_state)
        G_IDLE: if (gram_start) gram_state <= G_PRODUCTS;
        G_PRODUCTS: if (gram_step == ((gram_mode == MODE_2X2) ? 5'd15 : 5'd3)) gram_state <= G_DRAIN;
        G_DRAIN: if (!gram_issue_1 && !gram_issue_2 && !gram_issue_3) gram_state <= G_LARGEST;
        G_LARGEST: gram_state <= G_GROUP;
        G_GROUP: gram_state <= G_GAIN;
        G_GAIN: gram_state <= G_ROUND;
        G_ROUND: begin
          if (round_step == 3'd5) begin
            if (gram_mode == MODE_2X2) gram_state <= G_DET;
            else gram_state <= G_HOLD;
          end
        end
        G_DET: if (gram_step == 5'd2) gram_state <= G_DET_DRAIN;
        G_DET_DRAIN: if (!gram_issue_1 && !gram_issue_2 && !gram_issue_3) gram_state <= G_HOLD;
        G_HOLD: begin
          if (inverse_take) begin
            gram_state <= G_IDLE;
            gram_bank <= gram_bank + 1'b1;
          end
        end
        default: gram_state <= G_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (gram_start) begin
      gram_mode <= bank_mode[gram_bank];
      gram_column <= '0;
      gram_u <= bank_u[gram_bank];
      gram_step <= '0;

      // the noise goes on the diagonal as the starting value of a and d
      gram_acc[0] <= 38'(bank_noise[gram_bank]);
      gram_acc[1] <= (bank_mode[gram_bank] == MODE_2X2) ? 38'(bank_noise[gram_bank]) : '0;
      gram_acc[2] <= '0;
      gram_acc[3] <= '0;
    end

    // The columns of h with a nonzero word are found from the first eight operands of a 2x2 job, which
    // are its words in order, so that the input path is left alone. Each operand is tested a cycle after
    // its issue, from the multiplier's input register, to keep the compare off the LUT RAM read.
    column_check <= gram_state == G_PRODUCTS && gram_step < 5'd8;
    column_index <= gram_step[1];
    if (column_check && shared_x != '0) gram_column[column_index] <= 1'b1;

    // the negated cross terms of the determinant are registered in its first step, which does not use them
    if (gram_state == G_DET && gram_step == 5'd0) begin
      term_negated[0] <= -term[2];
      term_negated[1] <= -term[3];
    end

    // multiplier pipeline, shared with the inverse unit, which waits while the gram unit issues
    if (gram_issue) gram_step <= gram_step + 1'b1;
    shared_x <= gram_issue ? (gram_negate ? gram_x_negated : gram_x) : inverse_x;
    shared_y <= gram_issue ? gram_y : inverse_y;
    shared_product <= shared_x * shared_y;
    gram_target_1 <= gram_target;
    gram_target_2 <= gram_target_1;
    for (int i = 0; i < 4; i++)
      if (gram_issue_2 && gram_target_2 == 2'(i)) gram_acc[i] <= gram_acc[i] + 38'(shared_product);

    // one shift that puts the larger of a and d at full scale
    if (gram_state == G_LARGEST) largest <= (gram_acc[0] > gram_acc[1]) ? gram_acc[0] : gram_acc[1];

    // An all-zero column leaves its diagonal term at the noise alone, which the shift rounds to a few LSB.
    // The other diagonal term takes its place, because the weights do not depend on it then. The larger of
    // the two is not changed by this.
    if (gram_state == G_LARGEST && gram_mode == MODE_2X2) begin
      if (!gram_column[1]) gram_acc[1] <= gram_acc[0];
      else if (!gram_column[0]) gram_acc[0] <= gram_acc[1];
    end
    if (gram_state == G_GROUP) begin
      for (int g = 0; g < 7; g++) begin
        largest_any[g] <= |6'(42'(largest) >> (6 * g));
        largest_lengths[3*g +: 3] <= group_length(6'(42'(largest) >> (6 * g)));
      end
    end
    if (gram_state == G_GAIN) begin
      if (total_length(largest_any, largest_lengths) >= 6'd37) gain <= '0;
      else if (total_length(largest_any, largest_lengths) <= 6'(37 - GAIN_LIMIT)) gain <= 4'(GAIN_LIMIT);
      else gain <= 4'(6'd37 - total_length(largest_any, largest_lengths));
      round_step <= '0;
      gram_saturated <= 1'b0;
    end

    // the four gram terms in turn through one shifter, rounded to 18 bits
    // The rounding sum is formed in 39 bits, because the gain can put the larger diagonal term just under
    // 2**37, and the half LSB would then carry into the sign of a 38-bit sum.
    if (gram_state == G_ROUND) begin
      round_step <= round_step + 1'b1;
      round_in <= gram_acc[round_step[1:0]] <<< gain;
      round_sum <= 19'((39'(round_in) + 39'sd524288) >>> 20);
      if (round_step >= 3'd2) begin
        term[round_step[1:0] - 2'd2] <= (round_sum > 19'(MAX18)) ? MAX18 : (round_sum < -19'(MAX18)) ? -MAX18
                                      : round_sum[17:0];
        if (round_sum > 19'(MAX18) || round_sum < -19'(MAX18)) gram_saturated <= 1'b1;
      end
      if (round_step == 3'd5) gram_step <= '0;
    end
    if (gram_state == G_ROUND && round_step == 3'd5) gram_acc[0] <= '0;
  end

  assign det = (gram_mode != MODE_2X2) ? 36'(signed'({term[0], 16'd0})) : gram_acc[0][35:0];

  // inverse unit: determinant mantissa, seed, newton step, scaled adjugate
  typedef enum logic [3:0] {
    I_IDLE, I_GROUP, I_LENGTH, I_MANTISSA, I_SEED, I_ERROR, I_ERROR_WAIT, I_CORRECT, I_CORRECT_WAIT, I_SCALE,
    I_SCALE_DRAIN, I_HOLD
  } inverse_state_t;

  inverse_state_t inverse_state;
  logic [1:0] inverse_mode;
  logic [8:0] inverse_u;
  logic signed [17:0] inverse_term [4];
  logic [35:0] det_held;
  logic [6:0] det_any;
  logic [20:0] det_lengths;
  logic [5:0] zeros;
  logic [16:0] mantissa;
  logic [17:0] seed;
  logic signed [17:0] correction;
  logic signed [17:0] reciprocal;
  logic signed [7:0] right;
  logic signed [35:0] scaled_sum;
  logic [1:0] inverse_step;
  logic [1:0] inverse_slot_1, inverse_slot_2;
  logic signed [17:0] scaled [4];
  logic inverse_saturated;
  logic weight_take;

  // a select over constant indices keeps the table in LUTs, where an indexed read would become an EBR ROM
  logic [TABLE_BITS-1:0] seed_index;

  assign seed_index = mantissa[15:16-TABLE_BITS];

  always_comb begin
    seed_read = '0;
    for (int index = 0; index < (1 << TABLE_BITS); index++)
      if (seed_index == TABLE_BITS'(index)) seed_read = seeds[index];
  end

  assign inverse_take = gram_state == G_HOLD && inverse_state == I_IDLE;
  assign inverse_request = inverse_state == I_ERROR || inverse_state == I_CORRECT || inverse_state == I_SCALE;
  assign inverse_issue = inverse_request && !gram_issue;
  assign scaled_sum = (shared_product + 36'sd65536) >>> 17;

  always_comb begin
    inverse_x = signed'({1'b0, mantissa});
    inverse_y = signed'(seed);
    case (inverse_state)
      I_CORRECT: begin
        inverse_x = signed'(seed);
        inverse_y = correction;
      end
      I_SCALE: begin
        inverse_x = (inverse_mode == MODE_2X2) ? inverse_term[inverse_step] : 18'sd65536;
        inverse_y = reciprocal;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_state <= I_IDLE;
      inverse_issue_1 <= 1'b0;
      inverse_issue_2 <= 1'b0;
    end else begin
      inverse_issue_1 <= inverse_issue;
      inverse_issue_2 <= inverse_issue_1;
      case (inverse_state)
        I_IDLE: if (inverse_take) inverse_state <= I_GROUP;
        I_GROUP: inverse_state <= I_LENGTH;
        I_LENGTH: inverse_state <= I_MANTISSA;
        I_MANTISSA: inverse_state <= I_SEED;
        I_SEED: inverse_state <= I_ERROR;
        I_ERROR: if (inverse_issue) inverse_state <= I_ERROR_WAIT;
        I_ERROR_WAIT: if (inverse_issue_2) inverse_state <= I_CORRECT;
        I_CORRECT: if (inverse_issue) inverse_state <= I_CORRECT_WAIT;
        I_CORRECT_WAIT: if (inverse_issue_2) inverse_state <= I_SCALE;
        I_SCALE: begin
          if (inverse_issue && (inverse_step == 2'd3 || inverse_mode != MODE_2X2)) inverse_state <= I_SCALE_DRAIN;
        end
        I_SCALE_DRAIN: if (!inverse_issue_1 && !inverse_issue_2) inverse_state <= I_HOLD;
        I_HOLD: if (weight_take) inverse_state <= I_IDLE;
        default: inverse_state <= I_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_take) begin
      inverse_mode <= gram_mode;
      inverse_u <= gram_u;
      inverse_bank <= gram_bank;
      for (int i = 0; i < 4; i++) inverse_term[i] <= term[i];
      det_held <= (signed'(det) < 36'sd1) ? 36'd1 : det;
      right <= 8'sd30 - 8'(gain);
      inverse_saturated <= gram_saturated;
    end
    if (inverse_state == I_GROUP) begin
      for (int g = 0; g < 6; g++) begin
        det_any[g] <= |6'(det_held >> (6 * g));
        det_lengths[3*g +: 3] <= group_length(6'(det_held >> (6 * g)));
      end
      det_any[6] <= 1'b0;
      det_lengths[20:18] <= '0;
    end
    if (inverse_state == I_LENGTH) zeros <= 6'd36 - total_length(det_any, det_lengths);
    if (inverse_state == I_MANTISSA) begin
      mantissa <= 17'((det_held << zeros) >> 19);
      right <= right - 8'(zeros);
    end
    if (inverse_state == I_SEED) begin
      seed <= seed_read;
      inverse_step <= '0;
    end

    inverse_slot_1 <= inverse_step;
    inverse_slot_2 <= inverse_slot_1;
    if (inverse_state == I_SCALE && inverse_issue) inverse_step <= inverse_step + 1'b1;

    if (inverse_state == I_ERROR_WAIT && inverse_issue_2)
      correction <= 18'(36'sd131072 - ((shared_product + 36'sd65536) >>> 17));
    if (inverse_state == I_CORRECT_WAIT && inverse_issue_2)
      reciprocal <= ((shared_product + 36'sd32768) >>> 16) > 36'(MAX18) ? MAX18
                  : 18'((shared_product + 36'sd32768) >>> 16);
    if (inverse_issue_2 && (inverse_state == I_SCALE || inverse_state == I_SCALE_DRAIN)) begin
      if (inverse_mode == MODE_2X2) begin
        scaled[inverse_slot_2] <= (scaled_sum > 36'(MAX18)) ? MAX18 : (scaled_sum < -36'(MAX18)) ? -MAX18
                                : scaled_sum[17:0];
        if (scaled_sum > 36'(MAX18) || scaled_sum < -36'(MAX18)) inverse_saturated <= 1'b1;
      end else begin
        scaled[0] <= (inverse_mode == MODE_B) ? scaled_sum[17:0] : '0;
        scaled[1] <= (inverse_mode == MODE_A) ? scaled_sum[17:0] : '0;
        scaled[2] <= '0;
        scaled[3] <= '0;
      end
    end
  end

  // weight unit: two multipliers, real and imaginary parts of w[t][r]
  typedef enum logic [1:0] {W_IDLE, W_PRODUCTS, W_DRAIN, W_HOLD} weight_state_t;

  weight_state_t weight_state;
  logic [1:0] weight_mode;
  logic [8:0] weight_u;
  logic signed [17:0] s_a, s_d, s_br, s_bi;
  logic signed [7:0] weight_right;
  logic [3:0] weight_step;
  logic [1:0] weight_entry, weight_term;
  logic [BANK_BITS+2:0] re_address, im_address;
  logic [1:0] entry_1, entry_2, term_1, term_2;
  logic signed [17:0] re_x, re_y, im_x, im_y, re_mx, re_my, im_mx, im_my;
  logic re_negate, im_negate;
  logic signed [35:0] re_product, im_product;
  logic weight_issue, weight_issue_1, weight_issue_2;
  logic signed [37:0] re_sum, im_sum;
  logic sum_valid;
  logic [1:0] sum_entry;
  logic weight_saturated;
  logic [7:0][16:0] staged;

  assign weight_take = inverse_state == I_HOLD && weight_state == W_IDLE;
  assign weight_done = weight_state == W_HOLD && (!out_valid || out_ready);
  assign weight_issue = weight_state == W_PRODUCTS;

  // entries in the order w00, w01, w10, w11, three terms each
  // channel pairs 0 to 3 are h00, h01, h10, h11, and a single-polarization bin reads the lost row as zero
  always_comb begin
    logic [1:0] near, far, pair;
    logic upper, lost;
    upper = weight_entry >= 2'd2;
    near = ((weight_entry == 2'd1 || weight_entry == 2'd3) ? 2'd2 : 2'd0) | (upper ? 2'd1 : 2'd0);
    far = near ^ 2'd1;
    pair = (weight_term == 2'd0) ? near : far;
    lost = (weight_mode == MODE_A && pair >= 2'd2) || (weight_mode == MODE_B && pair < 2'd2);
    re_address = {weight_bank, pair, weight_term == 2'd2};
    im_address = {weight_bank, pair, weight_term != 2'd1};
    re_y = lost ? '0 : signed'(words_re[re_address]);
    im_y = lost ? '0 : signed'(words_im[im_address]);
    re_x = upper ? s_a : s_d;
    im_x = upper ? s_a : s_d;
    re_negate = 1'b0;
    im_negate = 1'b1;
    if (weight_term == 2'd1) begin
      re_x = s_br;
      re_negate = 1'b1;
      im_x = s_bi;
      im_negate = !upper;
    end else if (weight_term == 2'd2) begin
      re_x = s_bi;
      re_negate = !upper;
      im_x = s_br;
      im_negate = 1'b0;
    end
  end

  // rounding, shift and saturation to s17.8, shared by the real and imaginary sums
  logic post_valid, post_imag;
  logic [1:0] post_entry;
  logic signed [37:0] post_in;
  logic signed [38:0] post_rounded, post_half;
  logic post_round_shifted;
  logic signed [37:0] im_held;
  logic post_round_valid, post_round_imag, post_round_over, post_round_negative;
  logic [1:0] post_round_entry;
  logic signed [16:0] post_word;
  logic post_word_valid, post_word_imag, post_word_over;
  logic [1:0] post_word_entry;

  assign post_half = post_round_shifted ? (post_rounded + 39'sd1) >>> 1 : post_rounded;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_state <= W_IDLE;
      weight_issue_1 <= 1'b0;
      weight_issue_2 <= 1'b0;
      sum_valid <= 1'b0;
      post_valid <= 1'b0;
      post_round_valid <= 1'b0;
      post_word_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      weight_issue_1 <= weight_issue;
      weight_issue_2 <= weight_issue_1;
      sum_valid <= weight_issue_2 && term_2 == 2'd2;
      post_valid <= sum_valid || (post_valid && !post_imag);
      post_round_valid <= post_valid;
      post_word_valid <= post_round_valid;
      case (weight_state)
        W_IDLE: if (weight_take) weight_state <= W_PRODUCTS;
        W_PRODUCTS: if (weight_step == 4'd11) weight_state <= W_DRAIN;
        W_DRAIN: if (post_word_valid && post_word_imag && post_word_entry == 2'd3) weight_state <= W_HOLD;
        W_HOLD: if (weight_done) weight_state <= W_IDLE;
        default: weight_state <= W_IDLE;
      endcase
      if (weight_done) out_valid <= 1'b1;
      else if (out_ready) out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_take) begin
      weight_mode <= inverse_mode;
      weight_u <= inverse_u;
      weight_bank <= inverse_bank;
      s_a <= scaled[0];
      s_d <= scaled[1];
      s_br <= scaled[2];
      s_bi <= scaled[3];
      weight_right <= right;
      weight_step <= '0;
      weight_entry <= '0;
      weight_term <= '0;
      weight_saturated <= inverse_saturated;
    end else if (weight_issue) begin
      weight_step <= weight_step + 1'b1;
      weight_term <= (weight_term == 2'd2) ? 2'd0 : weight_term + 1'b1;
      if (weight_term == 2'd2) weight_entry <= weight_entry + 1'b1;
    end

    // products and three-term sums
    re_mx <= re_negate ? -re_x : re_x;
    re_my <= re_y;
    im_mx <= im_negate ? -im_x : im_x;
    im_my <= im_y;
    re_product <= re_mx * re_my;
    im_product <= im_mx * im_my;
    entry_1 <= weight_entry;
    entry_2 <= entry_1;
    term_1 <= weight_term;
    term_2 <= term_1;
    if (weight_issue_2) begin
      re_sum <= ((term_2 == 2'd0) ? '0 : re_sum) + 38'(re_product);
      im_sum <= ((term_2 == 2'd0) ? '0 : im_sum) + 38'(im_product);
      sum_entry <= entry_2;
    end

    // the real sum goes first and the imaginary one a cycle later
    post_imag <= sum_valid ? 1'b0 : 1'b1;
    if (sum_valid) post_entry <= sum_entry;
    post_in <= sum_valid ? re_sum : im_held;
    if (sum_valid) im_held <= im_sum;

    post_round_imag <= post_imag;
    post_round_entry <= post_entry;
    post_round_negative <= post_in[37];
    post_round_shifted <= weight_right > 0;
    // a weight that needs a left shift is beyond s17.8 unless its sum is zero, so it saturates
    if (weight_right > 0) begin
      post_rounded <= 39'(post_in >>> (weight_right - 1'b1));
      post_round_over <= 1'b0;
    end else begin
      post_rounded <= 39'(post_in);
      post_round_over <= weight_right < 0 && post_in != '0;
    end

    post_word_imag <= post_round_imag;
    post_word_entry <= post_round_entry;
    post_word_over <= post_round_over || post_half > 39'(MAX17) || post_half < 39'(MIN17);
    if (post_round_over ? !post_round_negative : post_half > 39'(MAX17)) post_word <= MAX17;
    else if (post_round_over || post_half < 39'(MIN17)) post_word <= MIN17;
    else post_word <= post_half[16:0];

    if (post_word_valid) begin
      staged[2 * post_word_entry + (post_word_imag ? 1 : 0)] <= post_word;
      if (post_word_over) weight_saturated <= 1'b1;
    end
    if (weight_done) begin
      out_u <= weight_u;
      out_mode <= weight_mode;
      out_saturated <= weight_saturated;
      out_w <= staged;
    end
  end

endmodule
