module channel_estimator_llr (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [9:0]         in_tag,
  input  logic [3:0][16:0]   in_w,
  input  logic [31:0]        in_noise,

  output logic               out_valid,
  output logic [9:0]         out_tag,
  output logic [15:0]        out_llr
);

  localparam int QUOTIENT_BITS = 18;

  // power of the weights and its product with the noise on one multiplier
  logic busy;
  logic [3:0] step;
  logic [9:0] tag;
  logic [3:0][16:0] w;
  logic [31:0] noise;
  logic signed [17:0] x_pipe, y_pipe, operand_x, operand_y;
  logic signed [35:0] product;
  logic [34:0] power;
  logic [66:0] denominator;

  logic signed [17:0] weight, noise_low, noise_high, power_low, power_high;

  assign in_ready = !rst && !busy;
  assign weight = 18'(signed'(w[step[1:0]]));
  assign noise_low = signed'({2'b0, noise[15:0]});
  assign noise_high = signed'({2'b0, noise[31:16]});
  assign power_low = signed'({1'b0, power[16:0]});
  assign power_high = signed'({1'b0, power[33:17]});

  always_comb begin
    operand_x = '0;
    operand_y = '0;
    case (step)
      4'd0, 4'd1, 4'd2, 4'd3: begin operand_x = weight; operand_y = weight; end
      4'd6: begin operand_x = noise_low; operand_y = power_low; end
      4'd7: begin operand_x = noise_low; operand_y = power_high; end
      4'd8: begin operand_x = noise_high; operand_y = power_low; end
      4'd9: begin operand_x = noise_high; operand_y = power_high; end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    x_pipe <= operand_x;
    y_pipe <= operand_y;
  end

  dsp_product multiplier (.clk(clk), .a(x_pipe), .b(y_pipe), .product(product));

  // division stage
  logic dividing, handoff;
  logic [4:0] quotient_step;
  logic [84:0] shifted;
  logic [85:0] shifted_both;
  logic [62:0] remainder;
  logic [17:0] quotient;
  logic saturate;
  logic [9:0] divide_tag;

  assign handoff = busy && step == 4'd13 && !dividing;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (in_valid && in_ready) begin
      busy <= 1'b1;
      step <= '0;
      tag <= in_tag;
      w <= in_w;
      noise <= in_noise;
    end else if (busy) begin
      if (step != 4'd13) step <= step + 4'd1;
      if (handoff) busy <= 1'b0;
    end

    // products of step k - 2
    case (step)
      4'd2: power <= 35'(product);
      4'd3, 4'd4, 4'd5: power <= power + 35'(product);
      4'd8: denominator <= 67'(product) + (power[34] ? 67'(noise) << 34 : '0);
      4'd9: denominator <= denominator + (67'(product) << 17);
      4'd10: denominator <= denominator + (67'(product) << 16);
      4'd11: denominator <= denominator + (67'(product) << 33);
      default: ;
    endcase
  end

  // quotient of 2**52 by the denominator, two bits a cycle, and the limit for a denominator of 2**34 or less
  // The three trial subtractions run side by side, so no carry chain follows another. The divisor is
  // the denominator shifted up by 17 at most, so its shifts drop no bits and 1.5 times it is kept exactly.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [85:0] less_one, less_half, less_both;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [62:0] second_remainder;
  logic first_taken, second_taken;

  assign less_one = 86'(remainder) - 86'(shifted);
  assign less_half = 86'(remainder) - 86'(shifted >> 1);
  assign less_both = 86'(remainder) - 86'(shifted_both);
  assign first_taken = !less_one[85];
  assign second_taken = first_taken ? !less_both[85] : !less_half[85];
  assign second_remainder = first_taken ? (second_taken ? less_both[62:0] : less_one[62:0])
                                        : (second_taken ? less_half[62:0] : remainder);

  always_ff @(posedge clk) begin
    if (rst) begin
      dividing <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (handoff) begin
        dividing <= 1'b1;
        quotient_step <= '0;
        shifted <= 85'(denominator) << (QUOTIENT_BITS - 1);
        shifted_both <= (86'(denominator) << (QUOTIENT_BITS - 1)) + (86'(denominator) << (QUOTIENT_BITS - 2));
        remainder <= 63'd1 << 52;
        quotient <= '0;
        saturate <= denominator <= 67'd1 << 34;
        divide_tag <= tag;
      end else if (dividing) begin
        if (quotient_step == 5'(QUOTIENT_BITS)) begin
          dividing <= 1'b0;
          out_valid <= 1'b1;
          out_tag <= divide_tag;
          out_llr <= saturate || quotient >= 18'd131069 ? 16'hFFFF : 16'((quotient + 18'd1) >> 1);
        end else begin
          remainder <= second_remainder;
          quotient <= {quotient[15:0], first_taken, second_taken};
          shifted <= shifted >> 2;
          shifted_both <= shifted_both >> 2;
          quotient_step <= quotient_step + 5'd2;
        end
      end
    end
  end

endmodule
