module symbol_sync_rotator #(
  parameter int STAGE = 2,
  parameter int WIDTH = 17,
  parameter int INDEX_BITS = (STAGE == 8) ? 9 : STAGE + 2
) (
  input  logic                    clk,
  input  logic [INDEX_BITS-1:0]   position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic                    saturated
);

  localparam int PRODUCT = WIDTH + 20;
  localparam int FRAC = 16;

  initial begin
    if (WIDTH > 17) $error("symbol_sync_rotator: a + b must fit the 18-bit multiplier input");
  end

  logic [35:0] rom_value, twiddle;
  logic signed [WIDTH-1:0] a1, b1;
  logic signed [17:0] c, d, sum_ab, sum_cd, diff_dc, a_extended, b_extended;
  logic signed [35:0] k1, k2, k3;
  logic signed [PRODUCT-1:0] product_re, product_im;

  symbol_sync_twiddle #(.STAGE(STAGE)) rom (
    .clk(clk),
    .position(position),
    .value(rom_value)
  );

  // the position arrives one cycle early to pay for this register
  always_ff @(posedge clk) twiddle <= rom_value;

  always_ff @(posedge clk) begin
    a1 <= in_re;
    b1 <= in_im;
  end

  // operands, |c + d| and |d - c| stay below 1.5
  assign c = $signed(twiddle[35:18]);
  assign d = $signed(twiddle[17:0]);
  assign sum_ab = 18'(a1) + 18'(b1);
  assign sum_cd = c + d;
  assign diff_dc = d - c;
  assign a_extended = 18'(a1);
  assign b_extended = 18'(b1);

  // three products, each with its operand and product registers inside the multiplier
  dsp_product #(.INPUT_REGISTERS(1'b1)) multiply1 (.clk(clk), .a(c), .b(sum_ab), .product(k1));
  dsp_product #(.INPUT_REGISTERS(1'b1)) multiply2 (.clk(clk), .a(a_extended), .b(diff_dc), .product(k2));
  dsp_product #(.INPUT_REGISTERS(1'b1)) multiply3 (.clk(clk), .a(b_extended), .b(sum_cd), .product(k3));

  always_ff @(posedge clk) begin
    product_re <= PRODUCT'(k1) - PRODUCT'(k3);
    product_im <= PRODUCT'(k1) + PRODUCT'(k2);
  end

  // round and saturate
  function automatic logic [WIDTH:0] scale(input logic signed [PRODUCT-1:0] value);
    logic signed [PRODUCT-FRAC-1:0] shifted;
    logic clip;
    shifted = (PRODUCT - FRAC)'((value + PRODUCT'(1 << (FRAC - 1))) >>> FRAC);
    clip = !((&shifted[PRODUCT-FRAC-1:WIDTH-1]) | ~(|shifted[PRODUCT-FRAC-1:WIDTH-1]));
    if (clip) return {1'b1, shifted[PRODUCT-FRAC-1], {(WIDTH-1){~shifted[PRODUCT-FRAC-1]}}};
    return {1'b0, shifted[WIDTH-1:0]};
  endfunction

  logic [WIDTH:0] scaled_re, scaled_im;

  assign scaled_re = scale(product_re);
  assign scaled_im = scale(product_im);

  always_ff @(posedge clk) begin
    out_re <= scaled_re[WIDTH-1:0];
    out_im <= scaled_im[WIDTH-1:0];
    saturated <= scaled_re[WIDTH] | scaled_im[WIDTH];
  end

endmodule
