`timescale 1ps/1ps

module record_capture #(
  parameter PLUSARG = "record_file"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rec_valid,
  input  logic               rec_first,
  input  logic [15:0]        rec_symbol,
  input  logic [5:0]         rec_position,
  input  logic [3:0]         rec_order_a,
  input  logic [3:0]         rec_order_b,
  input  logic [1:0]         rec_state_a,
  input  logic [1:0]         rec_state_b,
  input  logic               rec_blanked_a,
  input  logic               rec_blanked_b,
  input  logic               rec_erased_a,
  input  logic               rec_erased_b,
  input  logic               rec_filler,
  input  logic signed [16:0] rec_gain_a_i,
  input  logic signed [16:0] rec_gain_a_q,
  input  logic signed [16:0] rec_gain_b_i,
  input  logic signed [16:0] rec_gain_b_q,
  input  logic [15:0]        pair_symbol_a,
  input  logic [15:0]        pair_symbol_b,
  input  logic signed [15:0] rec_y_a_i,
  input  logic signed [15:0] rec_y_a_q,
  input  logic signed [15:0] rec_y_b_i,
  input  logic signed [15:0] rec_y_b_q,
  input  logic signed [16:0] rec_w_aa_i,
  input  logic signed [16:0] rec_w_aa_q,
  input  logic signed [16:0] rec_w_ab_i,
  input  logic signed [16:0] rec_w_ab_q,
  input  logic signed [16:0] rec_w_ba_i,
  input  logic signed [16:0] rec_w_ba_q,
  input  logic signed [16:0] rec_w_bb_i,
  input  logic signed [16:0] rec_w_bb_q,
  input  logic [15:0]        rec_llr_a,
  input  logic [15:0]        rec_llr_b,
  input  logic               fd_valid_a,
  input  logic               fd_first_a,
  input  logic [8:0]         fd_bin_a,
  input  logic [15:0]        fd_symbol_a,
  input  logic               fd_ok_a,
  input  logic               fd_valid_b,
  input  logic               fd_first_b,
  input  logic [8:0]         fd_bin_b,
  input  logic [15:0]        fd_symbol_b,
  input  logic               fd_ok_b,
  input  logic               late_a,
  input  logic               late_b
);

  integer file = 0;
  string path;

  initial
    if ($value$plusargs({PLUSARG, "=%s"}, path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "record_capture: cannot open %s", path);
    end

  // dp cycles from the reset, for the arrival and fd_ok of each symbol's last bin and the pairing's late events
  longint cycle = 0;
  logic ok_a = 1'b0, ok_b = 1'b0;

  always @(posedge clk)
    if (rst)
      cycle <= 0;
    else begin
      cycle <= cycle + 1;
      if (fd_valid_a)
        ok_a = (fd_first_a || ok_a) && fd_ok_a;
      if (fd_valid_b)
        ok_b = (fd_first_b || ok_b) && fd_ok_b;
      if (file != 0) begin
        if (fd_valid_a && fd_bin_a == 9'd431)
          $fdisplay(file, "end 0 %0d %0d %0d", fd_symbol_a, cycle, ok_a);
        if (fd_valid_b && fd_bin_b == 9'd431)
          $fdisplay(file, "end 1 %0d %0d %0d", fd_symbol_b, cycle, ok_b);
        if (late_a)
          $fdisplay(file, "late 0 %0d", cycle);
        if (late_b)
          $fdisplay(file, "late 1 %0d", cycle);
      end
    end

  task automatic mark(input string name);
    if (file != 0)
      $fdisplay(file, "mark %s %0d", name, cycle);
  endtask

  // the header is taken with rec_first, as pass 1 takes it
  always @(posedge clk)
    if (!rst && rec_valid && file != 0) begin
      if (rec_first)
        $fdisplay(file, "rec %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                  rec_symbol, rec_position, rec_order_a, rec_order_b, rec_state_a, rec_state_b, rec_blanked_a,
                  rec_blanked_b, rec_erased_a, rec_erased_b, rec_filler, rec_gain_a_i, rec_gain_a_q, rec_gain_b_i,
                  rec_gain_b_q, pair_symbol_a, pair_symbol_b, cycle);
      $fdisplay(file, "bin %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", rec_y_a_i, rec_y_a_q,
                rec_y_b_i, rec_y_b_q, rec_w_aa_i, rec_w_aa_q, rec_w_ab_i, rec_w_ab_q, rec_w_ba_i, rec_w_ba_q,
                rec_w_bb_i, rec_w_bb_q, rec_llr_a, rec_llr_b);
    end

  final
    if (file != 0)
      $fclose(file);

endmodule
