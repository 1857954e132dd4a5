`timescale 1ps/1ps

module record_probe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rec_valid,
  input  logic               rec_first,
  input  logic [15:0]        rec_symbol,
  input  logic [5:0]         rec_position,
  input  logic [3:0]         rec_order_a,
  input  logic [3:0]         rec_order_b,
  input  logic               rec_blanked_a,
  input  logic               rec_blanked_b,
  input  logic               rec_erased_a,
  input  logic               rec_erased_b,
  input  logic               rec_filler,
  input  logic signed [16:0] rec_gain_a_i,
  input  logic signed [16:0] rec_gain_a_q,
  input  logic signed [16:0] rec_gain_b_i,
  input  logic signed [16:0] rec_gain_b_q,
  input  logic               mode_2x2
);

  integer file = 0;
  longint unsigned records = 0;
  bit b_carried = 1'b0;

  task automatic open_log(input string path);
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "record_probe: cannot open %s", path);
  endtask

  always @(posedge clk)
    if (rst_n && rec_valid && rec_first) begin
      records <= records + 1;
      b_carried <= mode_2x2 && !rec_erased_b && !rec_blanked_b && !rec_filler;
      if (file != 0)
        $fwrite(file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", $time / 1000, rec_symbol,
                rec_position, rec_order_a, rec_order_b, rec_blanked_a, rec_blanked_b, rec_erased_a, rec_erased_b,
                rec_filler, rec_gain_a_i, rec_gain_a_q, rec_gain_b_i, rec_gain_b_q, mode_2x2);
    end

  final
    if (file != 0)
      $fclose(file);

endmodule
