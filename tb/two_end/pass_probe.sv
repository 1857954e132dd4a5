`timescale 1ps/1ps

module pass_probe (
  input  logic               clk,
  input  logic               rst,
  input  logic               capture,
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
  bit taking = 1'b0;

  task automatic open_log(input string path);
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "pass_probe: cannot open %s", path);
  endtask

  // whole records only, from the first record that starts while capture is set
  always @(posedge clk)
    if (!rst && out_valid && file != 0) begin
      if (out_first)
        taking = capture;
      if (taking) begin
        if (out_first)
          $fwrite(file, "rec %0d %0d\n", out_symbol, $time / 1000);
        $fwrite(file, "%0d %0d %0d %0d %0d %0d %0d %0d\n", out_s_a_i, out_s_a_q, out_s_b_i, out_s_b_q, out_z_a_i,
                out_z_a_q, out_z_b_i, out_z_b_q);
      end
    end

  final
    if (file != 0)
      $fclose(file);

endmodule
