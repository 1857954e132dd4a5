`timescale 1ns / 1ps

module mmse_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [8:0] in_u = '0;
  logic in_first = 1'b0;
  logic [17:0] in_word = '0;
  logic [31:0] in_noise = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [8:0] out_u;
  logic [7:0][16:0] out_w;
  logic [3:0][16:0] out_single;
  logic out_saturated;

  channel_estimator_mmse #(.BANKS(`BANKS)) dut (.*);

  always #7.143 clk = ~clk;

  // control outputs must be known in every cycle after reset
  int unknown = 0;
  always @(posedge clk) if (!rst && ^{out_valid, in_ready} === 1'bx) unknown++;

  int stimulus, outputs, count, jobs, cycle, first_take, last_take, first_out;
  int u, noise, ready_percent;
  int h [8];
  string path;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s", path);
    if (!$value$plusargs("outputs=%s", path)) $fatal(1, "no +outputs");
    outputs = $fopen(path, "w");
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    jobs = 0;
    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d\n", u, h[0], h[1], h[2], h[3], h[4], h[5], h[6], h[7],
                      noise);
      if (count != 10) $fatal(1, "bad stimulus line %0d", jobs);
      for (int i = 0; i < 8; i++) begin
        in_valid <= 1'b1;
        in_first <= i == 0;
        in_word <= 18'(h[i]);
        in_u <= 9'(u);
        in_noise <= 32'(noise);
        @(posedge clk);
        while (!in_ready) @(posedge clk);
      end
      jobs++;
    end
    in_valid <= 1'b0;
    repeat (200) @(posedge clk);
    $fclose(outputs);
    $display("mmse_tb: %0d jobs, %0d cycles to take them, %0d cycles to the first result, %0d unknown",
             jobs, last_take - first_take, first_out - first_take, unknown);
    $finish;
  end

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      first_out <= -1;
    end else begin
      if (out_valid && first_out < 0) first_out <= cycle;
      cycle <= cycle + 1;
      if (in_valid && in_ready && in_first) begin
        if (jobs == 0) first_take <= cycle;
        last_take <= cycle;
      end
    end
    out_ready <= $urandom_range(99) < ready_percent;
    if (out_valid && out_ready)
      $fdisplay(outputs, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", out_u,
                $signed(out_w[0]), $signed(out_w[1]), $signed(out_w[2]), $signed(out_w[3]),
                $signed(out_w[4]), $signed(out_w[5]), $signed(out_w[6]), $signed(out_w[7]),
                $signed(out_single[0]), $signed(out_single[1]), $signed(out_single[2]), $signed(out_single[3]),
                out_saturated);
  end

endmodule
