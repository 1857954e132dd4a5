module channel_estimator_dqpsk (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [8:0]         in_u,
  input  logic               in_has_a,
  input  logic               in_has_b,
  input  logic signed [15:0] in_a_i,
  input  logic signed [15:0] in_a_q,
  input  logic signed [15:0] in_b_i,
  input  logic signed [15:0] in_b_q,

  output logic               step_valid,
  output logic [1:0]         seen,
  output logic [1:0]         step_a,
  output logic [1:0]         step_b,
  output logic [1:0]         message,
  output logic [1:0]         filler,
  output logic [1:0]         state_a,
  output logic [1:0]         state_b
);

  localparam int ACC_WIDTH = 37;

  // continual bins, one cycle behind the stream
  logic continual, continual_b, continual_in, continual_b_in;
  logic valid_1, first_1, last_1;
  logic signed [15:0] a_i_1, a_q_1, b_i_1, b_q_1;

  channel_estimator_continual continual_bins (.u(in_u), .continual(continual_in), .continual_b(continual_b_in));

  always_ff @(posedge clk) begin
    continual <= continual_in;
    continual_b <= continual_b_in;
    valid_1 <= in_valid && !rst;
    first_1 <= in_first;
    last_1 <= in_last;
    {a_q_1, a_i_1, b_q_1, b_i_1} <= {in_a_q, in_a_i, in_b_q, in_b_i};
  end

  // previous continual pilots of each receive polarization
  logic [63:0] previous [16];
  logic [63:0] previous_word;
  logic [3:0] index;
  logic has_a, has_b, prior_a, prior_b;
  logic hit;

  assign hit = valid_1 && continual;
  assign previous_word = previous[index];

  always_ff @(posedge clk) begin
    if (hit) previous[index] <= {a_q_1, a_i_1, b_q_1, b_i_1};
  end

  // products, eight a pilot bin on one multiplier
  logic busy;
  logic [2:0] step;
  logic target_b;
  logic use_b;
  logic signed [15:0] current [4];
  logic signed [15:0] prior [4];
  logic signed [15:0] left, right;
  logic signed [31:0] product;
  logic product_valid, product_b, product_im, product_minus;
  logic operand_valid, operand_b, operand_im, operand_minus;
  logic signed [15:0] left_operand, right_operand;
  logic signed [ACC_WIDTH-1:0] acc [4];
  logic [1:0] counted;
  logic deciding;
  logic [1:0] decide_step;
  logic [1:0] decided;
  logic signed [ACC_WIDTH:0] total, spread;
  logic negative;
  logic decide_b;

  assign decide_b = decide_step == 2'd2;

  // step 0..3 for receive A, 4..7 for B: re += yr pr + yi pi, im += yi pr - yr pi
  assign left = current[{step[2], step[1] ^ step[0]}];
  assign right = prior[{step[2], step[0]}];

  // The product also loads while rst is high, unlike the operands. It is read only under product_valid,
  // which is low until a load after reset has reached it.
  dsp_product #(.A_WIDTH(16), .B_WIDTH(16), .P_WIDTH(32)) multiplier (
    .clk(clk), .a(left_operand), .b(right_operand), .product(product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
      has_a <= 1'b0;
      has_b <= 1'b0;
      prior_a <= 1'b0;
      prior_b <= 1'b0;
      busy <= 1'b0;
      step <= '0;
      product_valid <= 1'b0;
      operand_valid <= 1'b0;
      for (int i = 0; i < 4; i++) acc[i] <= '0;
      counted <= '0;
      deciding <= 1'b0;
      decide_step <= '0;
      step_valid <= 1'b0;
      seen <= '0;
      step_a <= '0;
      step_b <= '0;
      message <= '0;
      filler <= '0;
      state_a <= '0;
      state_b <= '0;
    end else begin
      step_valid <= 1'b0;

      if (valid_1 && first_1) begin
        index <= '0;
        for (int i = 0; i < 4; i++) acc[i] <= '0;
        counted <= '0;
      end else if (hit) begin
        index <= index + 1'b1;
      end

      if (in_valid && in_first) begin
        has_a <= in_has_a;
        has_b <= in_has_b;
      end

      if (hit) begin
        busy <= (has_a && prior_a) || (has_b && prior_b);
        step <= (has_a && prior_a) ? 3'd0 : 3'd4;
        target_b <= continual_b;
        use_b <= has_b && prior_b;
        current[0] <= a_i_1;
        current[1] <= a_q_1;
        current[2] <= b_i_1;
        current[3] <= b_q_1;
        prior[0] <= signed'(previous_word[47:32]);
        prior[1] <= signed'(previous_word[63:48]);
        prior[2] <= signed'(previous_word[15:0]);
        prior[3] <= signed'(previous_word[31:16]);
        if ((has_a && prior_a) || (has_b && prior_b)) counted[continual_b] <= 1'b1;
      end else if (busy) begin
        if (step == 3'd3 && !use_b) busy <= 1'b0;
        if (step == 3'd7) busy <= 1'b0;
        step <= step + 1'b1;
      end

      // operands are registered ahead of the multiplier, because the select in front of it is too slow
      operand_valid <= busy;
      operand_b <= target_b;
      operand_im <= step[1];
      operand_minus <= step[1] && step[0];
      left_operand <= left;
      right_operand <= right;
      product_valid <= operand_valid;
      product_b <= operand_b;
      product_im <= operand_im;
      product_minus <= operand_minus;

      if (product_valid) begin
        acc[{product_b, product_im}] <= product_minus ? acc[{product_b, product_im}] - ACC_WIDTH'(product)
                                                      : acc[{product_b, product_im}] + ACC_WIDTH'(product);
      end

      // decision once the last products are in, A then B through one pair of adders
      if (valid_1 && last_1) deciding <= 1'b1;
      if (deciding && !busy && !operand_valid && !product_valid && !hit) begin
        deciding <= 1'b0;
        decide_step <= 2'd1;
      end
      if (decide_step != 2'd0) decide_step <= (decide_step == 2'd3) ? 2'd0 : decide_step + 1'b1;
      if (decide_step == 2'd2 && counted[0]) begin
        step_a <= decided;
        message[0] <= decided[1];
        filler[0] <= ^decided;
        state_a <= state_a + decided;
      end
      if (decide_step == 2'd3) begin
        step_valid <= 1'b1;
        seen <= counted;
        prior_a <= has_a;
        prior_b <= has_b;
        if (counted[1]) begin
          step_b <= decided;
          message[1] <= decided[1];
          filler[1] <= ^decided;
          state_b <= state_b + decided;
        end
      end
    end
  end

  // nearest quarter turn: |re| >= |im| exactly when re + im and re - im do not differ in sign,
  // and a tie goes to the even step
  always_ff @(posedge clk) begin
    total <= (ACC_WIDTH + 1)'(acc[{decide_b, 1'b0}]) + (ACC_WIDTH + 1)'(acc[{decide_b, 1'b1}]);
    spread <= (ACC_WIDTH + 1)'(acc[{decide_b, 1'b0}]) - (ACC_WIDTH + 1)'(acc[{decide_b, 1'b1}]);
    negative <= acc[{decide_b, 1'b0}] < 0;
  end

  logic even;

  assign even = (total >= 0) == (spread >= 0) || total == '0 || spread == '0;
  assign decided = even ? (negative ? 2'd2 : 2'd0) : (total < 0 ? 2'd3 : 2'd1);

endmodule
