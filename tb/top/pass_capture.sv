`timescale 1ps/1ps

module pass_capture #(
  parameter PLUSARG = "pass_file"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               out_valid,
  input  logic               out_first,
  input  logic [15:0]        out_symbol,
  input  logic signed [15:0] out_s_a_i,
  input  logic signed [15:0] out_s_a_q,
  input  logic signed [15:0] out_s_b_i,
  input  logic signed [15:0] out_s_b_q,
  input  logic signed [15:0] out_z_a_i,
  input  logic signed [15:0] out_z_a_q,
  input  logic signed [15:0] out_z_b_i,
  input  logic signed [15:0] out_z_b_q
);

  integer file = 0;
  string path;

  initial
    if ($value$plusargs({PLUSARG, "=%s"}, path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "pass_capture: cannot open %s", path);
    end

  always @(posedge clk)
    if (!rst && out_valid && file != 0) begin
      if (out_first)
        $fdisplay(file, "rec %0d", out_symbol);
      $fdisplay(file, "%0d %0d %0d %0d %0d %0d %0d %0d", out_s_a_i, out_s_a_q, out_s_b_i, out_s_b_q, out_z_a_i,
                out_z_a_q, out_z_b_i, out_z_b_q);
    end

  final
    if (file != 0)
      $fclose(file);

endmodule
