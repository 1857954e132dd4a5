`timescale 1ps/1ps

module soft_sink (
  input  logic        clk,
  input  logic [31:0] ss_data,
  input  logic        ss_valid,
  input  logic        ss_first,
  output logic        ss_ready
);

  integer file = 0;
  longint unsigned words = 0;
  longint unsigned unknown = 0;

  initial
    ss_ready = 1'b1;

  task automatic open_log(input string path);
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "soft_sink: cannot open %s", path);
  endtask

  // every word is taken, and the first word of a stream's symbol carries its time
  always @(posedge clk)
    if (ss_valid === 1'bx || ss_valid && (^{ss_data, ss_first}) === 1'bx)
      unknown <= unknown + 1;
    else if (ss_valid) begin
      words <= words + 1;
      if (file != 0) begin
        if (ss_first)
          $fwrite(file, "%0d %08h\n", $time / 1000, ss_data);
        else
          $fwrite(file, "- %08h\n", ss_data);
      end
    end

  final
    if (file != 0)
      $fclose(file);

endmodule
