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
  input  logic [31:0]      in_noise,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [8:0]       out_u,
  output logic [7:0][16:0] out_w,
  output logic [3:0][16:0] out_single,
  output logic             out_saturated
);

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
  logic [1:0] gram_column;
  logic column_check, column_index;
  logic [8:0] gram_u;
  logic [4:0] gram_step;
  logic signed [17:0] gram_x, gram_x_negated, gram_y, shared_x, shared_y;
  logic [1:0] gram_target, gram_target_1, gram_target_2;
  logic gram_row, gram_row_1, gram_row_2, gram_second_row_1, gram_second_row_2;
  logic gram_negate;
  logic gram_issue, gram_issue_1, gram_issue_2, gram_issue_3;
  logic signed [35:0] shared_product;
  logic signed [37:0] gram_acc [6];
  logic [37:0] largest;
  logic [6:0] largest_any;
  logic [20:0] largest_lengths;
  logic [1:0][6:0] row_any;
  logic [1:0][20:0] row_lengths;
  logic [3:0] gain;
  logic [3:0] row_gain [2];
  logic [2:0] round_step;
  logic signed [37:0] round_in;
  logic signed [18:0] round_sum;
  logic signed [17:0] term [6];
  logic signed [17:0] term_negated [2];
  logic signed [35:0] det;
  logic [35:0] row_det [2];
  logic gram_saturated;
  logic inverse_take;

  assign gram_start = gram_state == G_IDLE && bank_loaded[gram_bank];
  assign gram_issue = gram_state == G_PRODUCTS || gram_state == G_DET;

  // steps 0 to 15 feed a, d, re b and im b, and the squares of steps 0 to 7 also feed the row sums of the
  // single-polarization weights, then steps 0 to 2 form the determinant
  logic [2:0] x_index, y_index;

  always_comb begin
    x_index = 3'(gram_step);
    y_index = 3'(gram_step);
    gram_target = {1'b0, gram_step == 5'd2 || gram_step == 5'd3 || gram_step == 5'd6 || gram_step == 5'd7};
    gram_row = gram_state == G_PRODUCTS && gram_step < 5'd8;
    gram_negate = 1'b0;
    if (gram_step >= 5'd8) begin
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
      gram_x = term[3'(gram_step) + ((gram_step == 5'd0) ? 3'd0 : 3'd1)];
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
        G_PRODUCTS: if (gram_step == 5'd15) gram_state <= G_DRAIN;
        G_DRAIN: if (!gram_issue_1 && !gram_issue_2 && !gram_issue_3) gram_state <= G_LARGEST;
        G_LARGEST: gram_state <= G_GROUP;
        G_GROUP: gram_state <= G_GAIN;
        G_GAIN: gram_state <= G_ROUND;
        G_ROUND: if (round_step == 3'd7) gram_state <= G_DET;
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

  function automatic logic [3:0] gain_of(input logic [6:0] any, input logic [20:0] lengths);
    if (total_length(any, lengths) >= 6'd37) return '0;
    if (total_length(any, lengths) <= 6'(37 - GAIN_LIMIT)) return 4'(GAIN_LIMIT);
    return 4'(6'd37 - total_length(any, lengths));
  endfunction

  always_ff @(posedge clk) begin
    if (gram_start) begin
      gram_column <= '0;
      gram_u <= bank_u[gram_bank];
      gram_step <= '0;

      // the noise goes on the diagonal as the starting value of a, d and both row sums
      gram_acc[0] <= 38'(bank_noise[gram_bank]);
      gram_acc[1] <= 38'(bank_noise[gram_bank]);
      gram_acc[2] <= '0;
      gram_acc[3] <= '0;
      gram_acc[4] <= 38'(bank_noise[gram_bank]);
      gram_acc[5] <= 38'(bank_noise[gram_bank]);
    end

    // The columns of h with a nonzero word are found from the first eight operands, which are its words in
    // order, so that the input path is left alone. Each operand is tested a cycle after its issue, from the
    // multiplier's input register, to keep the compare off the LUT RAM read.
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
    gram_target_1 <= gram_target;
    gram_target_2 <= gram_target_1;
    gram_row_1 <= gram_row;
    gram_row_2 <= gram_row_1;
    gram_second_row_1 <= gram_step[2];
    gram_second_row_2 <= gram_second_row_1;
    for (int i = 0; i < 4; i++)
      if (gram_issue_2 && gram_target_2 == 2'(i)) gram_acc[i] <= gram_acc[i] + 38'(shared_product);

    // squares of h00 and h01 go to row 0, those of h10 and h11 to row 1
    if (gram_issue_2 && gram_row_2) begin
      if (!gram_second_row_2) gram_acc[4] <= gram_acc[4] + 38'(shared_product);
      else gram_acc[5] <= gram_acc[5] + 38'(shared_product);
    end

    // one shift that puts the larger of a and d at full scale
    if (gram_state == G_LARGEST) largest <= (gram_acc[0] > gram_acc[1]) ? gram_acc[0] : gram_acc[1];

    // An all-zero column leaves its diagonal term at the noise alone, which the shift rounds to a few LSB.
    // The other diagonal term takes its place, because the weights do not depend on it then. The larger of
    // the two is not changed by this.
    if (gram_state == G_LARGEST) begin
      if (!gram_column[1]) gram_acc[1] <= gram_acc[0];
      else if (!gram_column[0]) gram_acc[0] <= gram_acc[1];
    end
    if (gram_state == G_GROUP) begin
      for (int g = 0; g < 7; g++) begin
        largest_any[g] <= |6'(42'(largest) >> (6 * g));
        largest_lengths[3*g +: 3] <= group_length(6'(42'(largest) >> (6 * g)));
        row_any[0][g] <= |6'(42'(gram_acc[4]) >> (6 * g));
        row_any[1][g] <= |6'(42'(gram_acc[5]) >> (6 * g));
        row_lengths[0][3*g +: 3] <= group_length(6'(42'(gram_acc[4]) >> (6 * g)));
        row_lengths[1][3*g +: 3] <= group_length(6'(42'(gram_acc[5]) >> (6 * g)));
      end
    end
    if (gram_state == G_GAIN) begin
      gain <= gain_of(largest_any, largest_lengths);
      row_gain[0] <= gain_of(row_any[0], row_lengths[0]);
      row_gain[1] <= gain_of(row_any[1], row_lengths[1]);
      round_step <= '0;
      gram_saturated <= 1'b0;
    end

    // the six gram terms in turn through one shifter, rounded to 18 bits, each row sum with its own gain
    // The rounding sum is formed in 39 bits, because the gain can put the larger diagonal term just under
    // 2**37, and the half LSB would then carry into the sign of a 38-bit sum.
    if (gram_state == G_ROUND) begin
      round_step <= round_step + 1'b1;
      case (round_step)
        3'd4: round_in <= gram_acc[4] <<< row_gain[0];
        3'd5: round_in <= gram_acc[5] <<< row_gain[1];
        default: round_in <= gram_acc[{1'b0, round_step[1:0]}] <<< gain;
      endcase
      round_sum <= 19'((39'(round_in) + 39'sd524288) >>> 20);
      if (round_step >= 3'd2) begin
        term[round_step - 3'd2] <= (round_sum > 19'(MAX18)) ? MAX18 : (round_sum < -19'(MAX18)) ? -MAX18
                                 : round_sum[17:0];
        if (round_sum > 19'(MAX18) || round_sum < -19'(MAX18)) gram_saturated <= 1'b1;
      end
      if (round_step == 3'd7) begin
        gram_step <= '0;
        gram_acc[0] <= '0;
      end
    end
  end

  dsp_product shared_multiplier (.clk(clk), .a(shared_x), .b(shared_y), .product(shared_product));

  assign det = gram_acc[0][35:0];

  // a single-polarization determinant is its row term times 2**16, and at least one
  for (genvar r = 0; r < 2; r++) begin : g_row_det
    assign row_det[r] = (term[4 + r] == '0) ? 36'd1 : 36'({term[4 + r], 16'd0});
  end

  // inverse unit: mantissa and seed of each determinant, newton steps, scaled adjugate of the 2x2 one
  // The 2x2 determinant goes first and the rows of A and B follow. Each queue turns by one place a step,
  // so that the multiplier always takes its place 0, and is back in that order after three steps.
  typedef enum logic [3:0] {
    I_IDLE, I_GROUP, I_LENGTH, I_MANTISSA, I_SEED, I_ERROR, I_ERROR_WAIT, I_CORRECT, I_CORRECT_WAIT, I_SCALE,
    I_SCALE_DRAIN, I_HOLD
  } inverse_state_t;

  localparam logic [1:0] KIND_ERROR = 2'd0;
  localparam logic [1:0] KIND_CORRECT = 2'd1;
  localparam logic [1:0] KIND_SCALE = 2'd2;

  inverse_state_t inverse_state;
  logic [8:0] inverse_u;
  logic signed [17:0] inverse_term [4];
  logic [35:0] det_queue [3];
  logic signed [7:0] right_queue [3];
  logic [16:0] mantissa_queue [3];
  logic [17:0] seed_queue [3];
  logic signed [17:0] correction_queue [3];
  logic signed [17:0] reciprocal_queue [3];
  logic [6:0] det_any;
  logic [20:0] det_lengths;
  logic [5:0] zeros;
  logic [16:0] mantissa;
  logic signed [35:0] scaled_sum;
  logic [1:0] inverse_pass, inverse_step;
  logic [1:0] inverse_slot_1, inverse_slot_2, inverse_kind, inverse_kind_1, inverse_kind_2;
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
  assign inverse_kind = (inverse_state == I_ERROR) ? KIND_ERROR : (inverse_state == I_CORRECT) ? KIND_CORRECT
                      : KIND_SCALE;

  always_comb begin
    inverse_x = signed'({1'b0, mantissa_queue[0]});
    inverse_y = signed'(seed_queue[0]);
    case (inverse_state)
      I_CORRECT: begin
        inverse_x = signed'(seed_queue[0]);
        inverse_y = correction_queue[0];
      end
      I_SCALE: begin
        inverse_x = inverse_term[inverse_step];
        inverse_y = reciprocal_queue[0];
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
        I_SEED: if (inverse_pass == 2'd2) inverse_state <= I_ERROR; else inverse_state <= I_GROUP;
        I_ERROR: if (inverse_issue && inverse_step == 2'd2) inverse_state <= I_ERROR_WAIT;
        I_ERROR_WAIT: if (inverse_issue_2 && inverse_slot_2 == 2'd2) inverse_state <= I_CORRECT;
        I_CORRECT: if (inverse_issue && inverse_step == 2'd2) inverse_state <= I_CORRECT_WAIT;
        I_CORRECT_WAIT: if (inverse_issue_2 && inverse_slot_2 == 2'd2) inverse_state <= I_SCALE;
        I_SCALE: if (inverse_issue && inverse_step == 2'd3) inverse_state <= I_SCALE_DRAIN;
        I_SCALE_DRAIN: if (!inverse_issue_1 && !inverse_issue_2) inverse_state <= I_HOLD;
        I_HOLD: if (weight_take) inverse_state <= I_IDLE;
        default: inverse_state <= I_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_take) begin
      inverse_u <= gram_u;
      inverse_bank <= gram_bank;
      for (int i = 0; i < 4; i++) inverse_term[i] <= term[i];
      det_queue[0] <= (signed'(det) < 36'sd1) ? 36'd1 : det;
      det_queue[1] <= row_det[0];
      det_queue[2] <= row_det[1];
      right_queue[0] <= 8'sd30 - 8'(gain);
      right_queue[1] <= 8'sd30 - 8'(row_gain[0]);
      right_queue[2] <= 8'sd30 - 8'(row_gain[1]);
      inverse_saturated <= gram_saturated;
      inverse_pass <= '0;
    end
    if (inverse_state == I_GROUP) begin
      for (int g = 0; g < 6; g++) begin
        det_any[g] <= |6'(det_queue[0] >> (6 * g));
        det_lengths[3*g +: 3] <= group_length(6'(det_queue[0] >> (6 * g)));
      end
      det_any[6] <= 1'b0;
      det_lengths[20:18] <= '0;
    end
    if (inverse_state == I_LENGTH) zeros <= 6'd36 - total_length(det_any, det_lengths);
    if (inverse_state == I_MANTISSA) begin
      mantissa <= 17'((det_queue[0] << zeros) >> 19);
      right_queue[0] <= right_queue[0] - 8'(zeros);
    end
    if (inverse_state == I_SEED) begin
      inverse_pass <= inverse_pass + 1'b1;
      inverse_step <= '0;
      det_queue[0] <= det_queue[1];
      det_queue[1] <= det_queue[2];
      det_queue[2] <= det_queue[0];
      right_queue[0] <= right_queue[1];
      right_queue[1] <= right_queue[2];
      right_queue[2] <= right_queue[0];
      mantissa_queue[0] <= mantissa_queue[1];
      mantissa_queue[1] <= mantissa_queue[2];
      mantissa_queue[2] <= mantissa;
      seed_queue[0] <= seed_queue[1];
      seed_queue[1] <= seed_queue[2];
      seed_queue[2] <= seed_read;
    end

    inverse_slot_1 <= inverse_step;
    inverse_slot_2 <= inverse_slot_1;
    inverse_kind_1 <= inverse_kind;
    inverse_kind_2 <= inverse_kind_1;
    if (inverse_issue) begin
      inverse_step <= (inverse_state != I_SCALE && inverse_step == 2'd2) ? 2'd0 : inverse_step + 1'b1;
      if (inverse_state == I_ERROR) begin
        mantissa_queue[0] <= mantissa_queue[1];
        mantissa_queue[1] <= mantissa_queue[2];
        mantissa_queue[2] <= mantissa_queue[0];
        seed_queue[0] <= seed_queue[1];
        seed_queue[1] <= seed_queue[2];
        seed_queue[2] <= seed_queue[0];
      end
      if (inverse_state == I_CORRECT) begin
        seed_queue[0] <= seed_queue[1];
        seed_queue[1] <= seed_queue[2];
        seed_queue[2] <= seed_queue[0];
        correction_queue[0] <= correction_queue[1];
        correction_queue[1] <= correction_queue[2];
        correction_queue[2] <= correction_queue[0];
      end
    end

    if (inverse_issue_2 && inverse_kind_2 == KIND_ERROR) begin
      correction_queue[0] <= correction_queue[1];
      correction_queue[1] <= correction_queue[2];
      correction_queue[2] <= 18'(36'sd131072 - ((shared_product + 36'sd65536) >>> 17));
    end
    if (inverse_issue_2 && inverse_kind_2 == KIND_CORRECT) begin
      reciprocal_queue[0] <= reciprocal_queue[1];
      reciprocal_queue[1] <= reciprocal_queue[2];
      reciprocal_queue[2] <= ((shared_product + 36'sd32768) >>> 16) > 36'(MAX18) ? MAX18
                           : 18'((shared_product + 36'sd32768) >>> 16);
    end
    if (inverse_issue_2 && inverse_kind_2 == KIND_SCALE) begin
      scaled[inverse_slot_2] <= (scaled_sum > 36'(MAX18)) ? MAX18 : (scaled_sum < -36'(MAX18)) ? -MAX18
                              : scaled_sum[17:0];
      if (scaled_sum > 36'(MAX18) || scaled_sum < -36'(MAX18)) inverse_saturated <= 1'b1;
    end
  end

  // weight unit: two multipliers, real and imaginary parts of w[t][r]
  typedef enum logic [1:0] {W_IDLE, W_PRODUCTS, W_DRAIN, W_HOLD} weight_state_t;

  weight_state_t weight_state;
  logic [8:0] weight_u;
  logic signed [17:0] s_a, s_d, s_br, s_bi, half_a, half_b;
  logic signed [7:0] weight_right, right_a, right_b;
  logic [4:0] weight_step;
  logic [2:0] weight_entry;
  logic [1:0] weight_term;
  logic [BANK_BITS+2:0] re_address, im_address;
  logic [2:0] entry_1, entry_2;
  logic [1:0] term_1, term_2;
  logic signed [17:0] re_x, re_y, im_x, im_y, re_mx, re_my, im_mx, im_my;
  logic re_negate, im_negate;
  logic signed [35:0] re_product, im_product;
  logic weight_issue, weight_issue_1, weight_issue_2;
  logic signed [37:0] re_sum, im_sum;
  logic sum_valid;
  logic [2:0] sum_entry;
  logic weight_saturated;
  logic [11:0][16:0] staged;

  assign weight_take = inverse_state == I_HOLD && weight_state == W_IDLE;
  assign weight_done = weight_state == W_HOLD && (!out_valid || out_ready);
  assign weight_issue = weight_state == W_PRODUCTS;

  // entries in the order w00, w01, w10, w11, then the single-polarization w00 and w11, three terms each
  // Channel pairs 0 to 3 are h00, h01, h10, h11. A single-polarization entry runs as w00 or w11 with its own
  // diagonal term and zero in place of the cross terms.
  logic single;
  logic [1:0] slot;

  assign single = weight_entry[2];
  assign slot = single ? {2{weight_entry[0]}} : weight_entry[1:0];

  always_comb begin
    logic [1:0] near, far, pair;
    logic upper;
    upper = slot >= 2'd2;
    near = ((slot == 2'd1 || slot == 2'd3) ? 2'd2 : 2'd0) | (upper ? 2'd1 : 2'd0);
    far = near ^ 2'd1;
    pair = (weight_term == 2'd0) ? near : far;
    re_address = {weight_bank, pair, weight_term == 2'd2};
    im_address = {weight_bank, pair, weight_term != 2'd1};
    re_y = signed'(words_re[re_address]);
    im_y = signed'(words_im[im_address]);
    re_x = single ? (upper ? half_b : half_a) : (upper ? s_a : s_d);
    im_x = re_x;
    re_negate = 1'b0;
    im_negate = 1'b1;
    if (weight_term == 2'd1) begin
      re_x = single ? '0 : s_br;
      re_negate = 1'b1;
      im_x = single ? '0 : s_bi;
      im_negate = !upper;
    end else if (weight_term == 2'd2) begin
      re_x = single ? '0 : s_bi;
      re_negate = !upper;
      im_x = single ? '0 : s_br;
      im_negate = 1'b0;
    end
  end

  // rounding, shift and saturation to s17.8, shared by the real and imaginary sums
  logic post_valid, post_imag;
  logic [2:0] post_entry;
  logic signed [7:0] post_right;
  logic signed [37:0] post_in;
  logic signed [38:0] post_rounded, post_half;
  logic post_round_shifted;
  logic signed [37:0] im_held;
  logic post_round_valid, post_round_imag, post_round_over, post_round_negative;
  logic [2:0] post_round_entry;
  logic signed [16:0] post_word;
  logic post_word_valid, post_word_imag, post_word_over;
  logic [2:0] post_word_entry;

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
        W_PRODUCTS: if (weight_step == 5'd17) weight_state <= W_DRAIN;
        W_DRAIN: if (post_word_valid && post_word_imag && post_word_entry == 3'd5) weight_state <= W_HOLD;
        W_HOLD: if (weight_done) weight_state <= W_IDLE;
        default: weight_state <= W_IDLE;
      endcase
      if (weight_done) out_valid <= 1'b1;
      else if (out_ready) out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    // a single-polarization diagonal term is the reciprocal times 2**16, rounded to 17 fraction bits
    if (weight_take) begin
      weight_u <= inverse_u;
      weight_bank <= inverse_bank;
      s_a <= scaled[0];
      s_d <= scaled[1];
      s_br <= scaled[2];
      s_bi <= scaled[3];
      half_a <= 18'((19'(reciprocal_queue[1]) + 19'sd1) >>> 1);
      half_b <= 18'((19'(reciprocal_queue[2]) + 19'sd1) >>> 1);
      weight_right <= right_queue[0];
      right_a <= right_queue[1];
      right_b <= right_queue[2];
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
    if (sum_valid) begin
      post_entry <= sum_entry;
      post_right <= (sum_entry == 3'd4) ? right_a : (sum_entry == 3'd5) ? right_b : weight_right;
    end
    post_in <= sum_valid ? re_sum : im_held;
    if (sum_valid) im_held <= im_sum;

    post_round_imag <= post_imag;
    post_round_entry <= post_entry;
    post_round_negative <= post_in[37];
    post_round_shifted <= post_right > 0;
    // a weight that needs a left shift is beyond s17.8 unless its sum is zero, so it saturates
    if (post_right > 0) begin
      post_rounded <= 39'(post_in >>> (post_right - 1'b1));
      post_round_over <= 1'b0;
    end else begin
      post_rounded <= 39'(post_in);
      post_round_over <= post_right < 0 && post_in != '0;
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
      out_saturated <= weight_saturated;
      out_w <= staged[7:0];
      out_single <= staged[11:8];
    end
  end

  dsp_product re_multiplier (.clk(clk), .a(re_mx), .b(re_my), .product(re_product));
  dsp_product im_multiplier (.clk(clk), .a(im_mx), .b(im_my), .product(im_product));

endmodule
