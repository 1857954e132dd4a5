module decision_serial_mult #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 17
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             in_valid,
  input  logic signed [A_WIDTH-1:0]        in_a_i,
  input  logic signed [A_WIDTH-1:0]        in_a_q,
  input  logic signed [B_WIDTH-1:0]        in_b_i,
  input  logic signed [B_WIDTH-1:0]        in_b_q,

  output logic                             out_valid,
  output logic signed [A_WIDTH+B_WIDTH:0]  out_i,
  output logic signed [A_WIDTH+B_WIDTH:0]  out_q
);

  localparam int P_WIDTH = A_WIDTH + B_WIDTH + 1;

  initial begin
    if (A_WIDTH > 17 || B_WIDTH > 17) $error("operands of the three-product form must stay within 17 bits");
  end

  // one multiplier forms b_i (a_i + a_q), a_i (b_q - b_i) and a_q (b_i + b_q) in three consecutive
  // cycles, so a new product may start every third cycle and no sooner.
  logic signed [A_WIDTH-1:0] a_i, a_q;
  logic signed [B_WIDTH-1:0] b_i, b_q;
  logic [5:0] step;
  logic signed [17:0] operand_a, operand_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] full_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [P_WIDTH-1:0] common;

  always_ff @(posedge clk) begin
    step <= {step[4:0], in_valid};
    if (in_valid) begin
      a_i <= in_a_i;
      a_q <= in_a_q;
      b_i <= in_b_i;
      b_q <= in_b_q;
    end

    if (step[0]) begin
      operand_a <= 18'(a_i) + 18'(a_q);
      operand_b <= 18'(b_i);
    end else if (step[1]) begin
      operand_a <= 18'(a_i);
      operand_b <= 18'(b_q) - 18'(b_i);
    end else begin
      operand_a <= 18'(a_q);
      operand_b <= 18'(b_i) + 18'(b_q);
    end

    if (rst) step <= '0;
  end

  dsp_product multiplier (.clk, .a(operand_a), .b(operand_b), .product(full_product));

  always_ff @(posedge clk) begin
    if (step[2]) common <= P_WIDTH'(full_product);
    if (step[3]) out_q <= common + P_WIDTH'(full_product);
    if (step[4]) out_i <= common - P_WIDTH'(full_product);
  end

  assign out_valid = step[5];

endmodule
