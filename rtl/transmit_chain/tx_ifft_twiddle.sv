module tx_ifft_twiddle (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic               second_word,
  input  logic signed [17:0] in_word,
  input  logic signed [17:0] first_coefficient,
  input  logic signed [17:0] second_coefficient,
  output logic signed [17:0] out_word,
  output logic               saturated
);

  // The coefficients come as (cos, sin) with the I word and (sin, cos) with the Q word, so each
  // multiplier's two products of a beat add up to one output.
  logic signed [35:0] product_a, product_b;
  logic product_valid, product_second;

  dsp_product multiply_a (.clk(clk), .a(in_word), .b(first_coefficient), .product(product_a));
  dsp_product multiply_b (.clk(clk), .a(in_word), .b(second_coefficient), .product(product_b));

  always_ff @(posedge clk) begin
    product_valid <= !rst && valid;
    product_second <= second_word;
  end

  // the I word's products take the rounding constant
  logic signed [35:0] held_a, held_b;

  always_ff @(posedge clk) begin
    if (product_valid && !product_second) begin
      held_a <= product_a + 36'sd32768;
      held_b <= product_b + 36'sd32768;
    end
  end

  // re c - im s leaves first, re s + im c a cycle later
  logic signed [19:0] real_sum, imaginary_sum, imaginary_held, picked;
  logic take, pending, clipped;

  assign real_sum = 20'((held_a - product_a) >>> 16);
  assign imaginary_sum = 20'((held_b + product_b) >>> 16);
  assign take = product_valid && product_second;
  assign picked = take ? real_sum : imaginary_held;
  assign clipped = !(&picked[19:17] || !(|picked[19:17]));

  always_ff @(posedge clk) begin
    if (take) imaginary_held <= imaginary_sum;
    pending <= !rst && take;
    if (take || pending) out_word <= clipped ? {picked[19], {17{!picked[19]}}} : picked[17:0];
    saturated <= clipped && (take || pending);
  end

endmodule
