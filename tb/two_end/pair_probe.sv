`timescale 1ps/1ps

module pair_probe (
  input  logic       clk,
  input  logic       rst,
  input  logic       starts,
  input  logic       none,
  input  logic [3:0] order_a,
  input  logic [3:0] order_b,
  input  logic       blank_a,
  input  logic       blank_b,
  input  logic       framing_error,
  input  logic       order_discard
);

  integer file = 0;
  longint unsigned pairs = 0;
  longint unsigned framing_errors = 0;
  longint unsigned discards = 0;

  task automatic open_log(input string path);
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "pair_probe: cannot open %s", path);
  endtask

  // the steering tags of each pair, taken with its first byte as the intake takes them
  always @(posedge clk)
    if (!rst) begin
      if (starts && !none) begin
        pairs <= pairs + 1;
        if (file != 0)
          $fwrite(file, "%0d %0d %0d %0d %0d\n", $time / 1000, order_a, order_b, blank_a, blank_b);
      end
      framing_errors <= framing_errors + longint'(framing_error);
      discards <= discards + longint'(order_discard);
    end

  final
    if (file != 0)
      $fclose(file);

endmodule
