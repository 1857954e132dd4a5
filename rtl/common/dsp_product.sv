// The product is held in the MULT18X18D's own output register, so the route into the multiplier and
// the route out of it each get a whole cycle wherever the placer puts the cell. product follows a and b
// by one cycle, or by two with INPUT_REGISTERS, and each operand is read as two's complement when its
// A_SIGNED or B_SIGNED is set.
//
// An operand wider than 18 bits is split into its low 18 bits, unsigned, and its upper bits. Each pair
// of pieces takes one multiplier, and the pieces' products are added after the output registers.
//
// The registers take no enable and no reset, so no multiplier needs clock enable or reset lines of its
// own and any two can share a DSP slice.
module dsp_product #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int P_WIDTH = A_WIDTH + B_WIDTH,
  parameter bit INPUT_REGISTERS = 1'b0
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0] product
);

  localparam int A_PIECES = A_WIDTH > 18 ? 2 : 1;
  localparam int B_PIECES = B_WIDTH > 18 ? 2 : 1;
  localparam INPUT_CLOCK = INPUT_REGISTERS ? "CLK0" : "NONE";

  initial begin
    if (A_WIDTH < 1 || A_WIDTH > 36 || B_WIDTH < 1 || B_WIDTH > 36)
      $error("dsp_product: each operand takes 1 to 36 bits");
    if (P_WIDTH < 1 || P_WIDTH > 72) $error("dsp_product: the product takes 1 to 72 bits");
  end

  // an operand's pieces, 18 bits each
  function automatic logic [17:0] piece(input logic [35:0] value, input int width, input bit is_signed,
                                        input int index);
    logic [35:0] extended;
    extended = value;
    for (int k = width; k < 36; k++) extended[k] = is_signed ? value[width - 1] : 1'b0;
    if (width <= 18) return extended[17:0];
    return index == 0 ? extended[17:0] : extended[35:18];
  endfunction

  // the pieces' products, each extended by its sign and moved to its weight; absent ones are zero
  logic [P_WIDTH-1:0] term [4];

  for (genvar k = 0; k < 4; k++) begin : g_absent
    if (k / 2 >= A_PIECES || k % 2 >= B_PIECES) begin : g_zero
      assign term[k] = '0;
    end
  end

  assign product = term[0] + term[1] + term[2] + term[3];

  for (genvar i = 0; i < A_PIECES; i++) begin : g_a
    for (genvar j = 0; j < B_PIECES; j++) begin : g_b
      // the multiplier takes a piece as signed when its operand is signed and it holds the top bits
      localparam bit X_SIGNED = A_SIGNED && (A_WIDTH <= 18 || i == 1);
      localparam bit Y_SIGNED = B_SIGNED && (B_WIDTH <= 18 || j == 1);
      logic [17:0] x, y;
      logic [35:0] p;

      assign x = piece(36'(a), A_WIDTH, A_SIGNED, i);
      assign y = piece(36'(b), B_WIDTH, B_SIGNED, j);
      // a piece product is signed when either of its pieces is
      assign term[2 * i + j] = P_WIDTH'({{36{p[35] && (X_SIGNED || Y_SIGNED)}}, p} << (18 * (i + j)));

      MULT18X18D #(
        .REG_INPUTA_CLK(INPUT_CLOCK),
        .REG_INPUTB_CLK(INPUT_CLOCK),
        .REG_OUTPUT_CLK("CLK0")
      ) multiplier (
        .A0(x[0]), .A1(x[1]), .A2(x[2]), .A3(x[3]), .A4(x[4]), .A5(x[5]),
        .A6(x[6]), .A7(x[7]), .A8(x[8]), .A9(x[9]), .A10(x[10]), .A11(x[11]),
        .A12(x[12]), .A13(x[13]), .A14(x[14]), .A15(x[15]), .A16(x[16]), .A17(x[17]),
        .B0(y[0]), .B1(y[1]), .B2(y[2]), .B3(y[3]), .B4(y[4]), .B5(y[5]),
        .B6(y[6]), .B7(y[7]), .B8(y[8]), .B9(y[9]), .B10(y[10]), .B11(y[11]),
        .B12(y[12]), .B13(y[13]), .B14(y[14]), .B15(y[15]), .B16(y[16]), .B17(y[17]),
        .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]),
        .P6(p[6]), .P7(p[7]), .P8(p[8]), .P9(p[9]), .P10(p[10]), .P11(p[11]),
        .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]), .P16(p[16]), .P17(p[17]),
        .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]), .P23(p[23]),
        .P24(p[24]), .P25(p[25]), .P26(p[26]), .P27(p[27]), .P28(p[28]), .P29(p[29]),
        .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35]),
        .SIGNEDA(X_SIGNED), .SIGNEDB(Y_SIGNED),
        .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
        .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
        .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
        .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0),
        .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
        .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0),
        .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
        // the shift inputs stay open, because nextpnr found no route for a constant to them
        .SRIA0(), .SRIA1(), .SRIA2(), .SRIA3(), .SRIA4(), .SRIA5(), .SRIA6(), .SRIA7(), .SRIA8(), .SRIA9(),
        .SRIA10(), .SRIA11(), .SRIA12(), .SRIA13(), .SRIA14(), .SRIA15(), .SRIA16(), .SRIA17(),
        .SRIB0(), .SRIB1(), .SRIB2(), .SRIB3(), .SRIB4(), .SRIB5(), .SRIB6(), .SRIB7(), .SRIB8(), .SRIB9(),
        .SRIB10(), .SRIB11(), .SRIB12(), .SRIB13(), .SRIB14(), .SRIB15(), .SRIB16(), .SRIB17(),
        .SROA0(), .SROA1(), .SROA2(), .SROA3(), .SROA4(), .SROA5(), .SROA6(), .SROA7(), .SROA8(), .SROA9(),
        .SROA10(), .SROA11(), .SROA12(), .SROA13(), .SROA14(), .SROA15(), .SROA16(), .SROA17(),
        .SROB0(), .SROB1(), .SROB2(), .SROB3(), .SROB4(), .SROB5(), .SROB6(), .SROB7(), .SROB8(), .SROB9(),
        .SROB10(), .SROB11(), .SROB12(), .SROB13(), .SROB14(), .SROB15(), .SROB16(), .SROB17(),
        .ROA0(), .ROA1(), .ROA2(), .ROA3(), .ROA4(), .ROA5(), .ROA6(), .ROA7(), .ROA8(), .ROA9(),
        .ROA10(), .ROA11(), .ROA12(), .ROA13(), .ROA14(), .ROA15(), .ROA16(), .ROA17(),
        .ROB0(), .ROB1(), .ROB2(), .ROB3(), .ROB4(), .ROB5(), .ROB6(), .ROB7(), .ROB8(), .ROB9(),
        .ROB10(), .ROB11(), .ROB12(), .ROB13(), .ROB14(), .ROB15(), .ROB16(), .ROB17(),
        .ROC0(), .ROC1(), .ROC2(), .ROC3(), .ROC4(), .ROC5(), .ROC6(), .ROC7(), .ROC8(), .ROC9(),
        .ROC10(), .ROC11(), .ROC12(), .ROC13(), .ROC14(), .ROC15(), .ROC16(), .ROC17(),
        .SIGNEDP()
      );
    end
  end

endmodule
