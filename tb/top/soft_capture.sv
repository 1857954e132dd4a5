`timescale 1ps/1ps

module soft_capture #(
  parameter PLUSARG = "soft_file"
) (
  input  logic        ss_clk,
  input  logic [31:0] ss_data,
  input  logic        ss_valid,
  input  logic        ss_first,
  input  logic        ss_ready
);

  integer file = 0;
  string path;
  longint words = 0;
  longint low_edges = 0;
  int low_run = 0;

  initial
    if ($value$plusargs({PLUSARG, "=%s"}, path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "soft_capture: cannot open %s", path);
    end

  // Every edge with ss_valid high transfers a word, whatever ss_ready is. Each word is written with the
  // number of edges for which ss_ready has been low at the pin, because the device may still send on
  // three edges after the companion drops it.
  always @(posedge ss_clk) begin
    low_run = ss_ready === 1'b1 ? 0 : low_run + 1;
    if (ss_ready !== 1'b1)
      low_edges++;
    if (ss_valid === 1'b1 && file != 0) begin
      $fdisplay(file, "%0d %08h %0d", ss_first, ss_data, low_run);
      words++;
    end
  end

  final
    if (file != 0) begin
      $fdisplay(file, "ready_low %0d", low_edges);
      $fclose(file);
    end

endmodule
