`timescale 1ps/1ps

module tx_probe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               symbol_start,
  input  logic [15:0]        symbol_count,
  input  logic               filler,
  input  logic [3:0]         order_a,
  input  logic [3:0]         order_b,
  input  logic               blank_a,
  input  logic               blank_b,
  input  logic signed [17:0] shift_a,
  input  logic signed [17:0] shift_b,
  input  logic [4:0]         waiting,
  input  logic               dropped,
  input  logic [1:0]         sent_blank
);

  integer file = 0;
  longint unsigned starts = 0;

  task automatic open_log(input string path);
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "tx_probe: cannot open %s", path);
  endtask

  // The orders and blanks of tx_service and the intake's complete pairs are those of the next symbol, so
  // they are taken with the start. The count, filler bit and blanking sent are formed after it, so they
  // are read 12 cycles later.
  logic [3:0] taken_a, taken_b;
  logic taken_blank_a, taken_blank_b;
  logic [4:0] taken_waiting;
  logic taken_dropped;
  int wait_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n)
      wait_cycles <= 0;
    else if (symbol_start) begin
      taken_a <= order_a;
      taken_b <= order_b;
      taken_blank_a <= blank_a;
      taken_blank_b <= blank_b;
      taken_waiting <= waiting;
      taken_dropped <= dropped;
      wait_cycles <= 12;
    end else if (wait_cycles > 0) begin
      wait_cycles <= wait_cycles - 1;
      if (wait_cycles == 1) begin
        starts <= starts + 1;
        if (file != 0)
          $fwrite(file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", $time / 1000, symbol_count, filler,
                  taken_a, taken_b, taken_blank_a, taken_blank_b, shift_a, shift_b, taken_waiting, taken_dropped,
                  sent_blank[0], sent_blank[1]);
      end
    end
  end

  final
    if (file != 0)
      $fclose(file);

endmodule
