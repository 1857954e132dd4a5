`timescale 1ns / 1ps

module service_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic step_valid = 1'b0, position_ok = 1'b0;
  logic [1:0] seen = '0, message = '0;
  logic [5:0] position = '0;
  logic [1:0] frame_valid, frame_good;
  logic [1:0][2:0] request;
  logic [1:0][3:0] order, next_order;
  logic [1:0][2:0] countdown;
  logic [1:0][13:0] freq;

  channel_estimator_service dut (.*);

  always #7.143 clk = ~clk;

  // control outputs must be known in every cycle after reset
  int unknown = 0;
  always @(posedge clk) if (!rst && ^{frame_valid} === 1'bx) unknown++;

  int stimulus, outputs, count, lines, seen_value, message_value, position_value, ok_value;
  string path;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s", path);
    if (!$value$plusargs("outputs=%s", path)) $fatal(1, "no +outputs");
    outputs = $fopen(path, "w");
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    lines = 0;
    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%d %d %d %d\n", seen_value, message_value, position_value, ok_value);
      if (count != 4) $fatal(1, "bad stimulus line %0d", lines);
      step_valid <= 1'b1;
      seen <= 2'(seen_value);
      message <= 2'(message_value);
      position <= 6'(position_value);
      position_ok <= 1'(ok_value);
      @(posedge clk);
      step_valid <= 1'b0;
      repeat (3) @(posedge clk);
      lines++;
    end
    repeat (5) @(posedge clk);
    $fclose(outputs);
    $display("service_tb: %0d symbols, %0d unknown", lines, unknown);
    $finish;
  end

  always @(posedge clk)
    for (int t = 0; t < 2; t++)
      if (frame_valid[t])
        $fdisplay(outputs, "%0d %0d %0d %0d %0d %0d %0d", t, frame_good[t], order[t], next_order[t], countdown[t],
                  freq[t], request[t]);

endmodule
