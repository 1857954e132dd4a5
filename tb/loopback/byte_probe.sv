`timescale 1ps/1ps

module byte_probe (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      byte_read,
  input  logic [1:0][7:0] byte_data
);

  integer file = 0;
  logic [1:0] read_seen = 2'b00;

  task automatic open_log(input string path);
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "byte_probe: cannot open %s", path);
  endtask

  // the intake gives the byte in the cycle after the read
  always @(posedge clk) begin
    read_seen <= rst_n ? byte_read : 2'b00;
    for (int p = 0; p < 2; p++)
      if (read_seen[p] && file != 0)
        $fwrite(file, "%0d %0d %02h\n", $time / 1000, p, byte_data[p]);
  end

  final
    if (file != 0)
      $fclose(file);

endmodule
