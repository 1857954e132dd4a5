`timescale 1ns / 1ps

module dsp_product_bench #(
  parameter int INDEX = 0,
  parameter int CYCLES = 16,
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int P_WIDTH = A_WIDTH + B_WIDTH,
  parameter bit DEFAULT_WIDTH = 1'b0,
  parameter bit INPUT_REGISTERS = 1'b0
) (
  input logic clk,
  output logic done
);

  logic [A_WIDTH-1:0] a_words [CYCLES];
  logic [B_WIDTH-1:0] b_words [CYCLES];
  logic [A_WIDTH-1:0] a;
  logic [B_WIDTH-1:0] b;
  logic [P_WIDTH-1:0] product;

  // P_WIDTH is left to its default when DEFAULT_WIDTH is set
  if (DEFAULT_WIDTH) begin : g_default
    dsp_product #(
      .A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .A_SIGNED(A_SIGNED), .B_SIGNED(B_SIGNED),
      .INPUT_REGISTERS(INPUT_REGISTERS)
    ) dut (.clk, .a, .b, .product);
  end else begin : g_given
    dsp_product #(
      .A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .A_SIGNED(A_SIGNED), .B_SIGNED(B_SIGNED),
      .P_WIDTH(P_WIDTH), .INPUT_REGISTERS(INPUT_REGISTERS)
    ) dut (.clk, .a, .b, .product);
  end

  // Operands change on the falling edge and the product is logged 1 ns before the next rising edge. A
  // product that follows its operands without a register then differs from the registered one.
  initial begin
    int file;
    done = 1'b0;
    $readmemh($sformatf("a_%0d.hex", INDEX), a_words);
    $readmemh($sformatf("b_%0d.hex", INDEX), b_words);
    file = $fopen($sformatf("products_%0d.txt", INDEX), "w");
    if (file == 0) $fatal(1, "dsp_product_bench: cannot open products_%0d.txt", INDEX);

    a = a_words[0];
    b = b_words[0];
    #4 $fdisplay(file, "%h", product);

    for (int k = 1; k < CYCLES; k++) begin
      @(negedge clk);
      a = a_words[k];
      b = b_words[k];
      #4 $fdisplay(file, "%h", product);
    end

    $fclose(file);
    done = 1'b1;
  end

endmodule
