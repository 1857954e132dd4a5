`timescale 1ns / 1ps

module rotator_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic signed [23:0] timing_a = '0, timing_b = '0;
  logic [23:0] start_a = '0, start_b = '0;
  logic in_valid = 1'b0, in_first = 1'b0;
  logic in_ready;
  logic [8:0] in_u = '0;
  logic signed [15:0] in_a_i = '0, in_a_q = '0, in_b_i = '0, in_b_q = '0;
  logic out_valid, out_first, saturated;
  logic [8:0] out_u;
  logic signed [15:0] out_a_i, out_a_q, out_b_i, out_b_q;

  channel_estimator_rotator dut (.*);

  always #7.143 clk = ~clk;

  // control outputs must be known in every cycle after reset
  int unknown = 0;
  always @(posedge clk) if (!rst && ^{out_valid, saturated, in_ready} === 1'bx) unknown++;

  int stimulus, outputs, count, accepted, saturations;
  int pause, first, u, a_i, a_q, b_i, b_q, t_a, t_b, p_a, p_b;
  string path;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s", path);
    if (!$value$plusargs("outputs=%s", path)) $fatal(1, "no +outputs");
    outputs = $fopen(path, "w");
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    accepted = 0;
    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d\n", pause, first, u, a_i, a_q, b_i, b_q, t_a, t_b,
                      p_a, p_b);
      if (count != 11) $fatal(1, "bad stimulus line %0d", accepted);
      in_valid <= 1'b0;
      repeat (pause) @(posedge clk);
      in_valid <= 1'b1;
      in_first <= 1'(first);
      in_u <= 9'(u);
      {in_a_i, in_a_q, in_b_i, in_b_q} <= {16'(a_i), 16'(a_q), 16'(b_i), 16'(b_q)};
      if (first) begin
        timing_a <= 24'(t_a);
        timing_b <= 24'(t_b);
        start_a <= 24'(p_a);
        start_b <= 24'(p_b);
      end
      @(posedge clk);
      while (!in_ready) @(posedge clk);
      accepted++;
    end
    in_valid <= 1'b0;
    repeat (20) @(posedge clk);
    $fclose(outputs);
    $display("rotator_tb: %0d bins, %0d saturating slots, %0d unknown", accepted, saturations, unknown);
    $finish;
  end

  always @(posedge clk) begin
    if (rst) saturations <= 0;
    else if (saturated) saturations <= saturations + 1;
    if (out_valid)
      $fdisplay(outputs, "%0d %0d %0d %0d %0d %0d", out_u, out_first, out_a_i, out_a_q, out_b_i, out_b_q);
  end

endmodule
