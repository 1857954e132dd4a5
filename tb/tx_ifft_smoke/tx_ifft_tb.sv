`timescale 1ns / 1ps

module tx_ifft_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic map_valid = 1'b0;
  logic map_first = 1'b0;
  logic signed [17:0] map_i [2];
  logic signed [17:0] map_q [2];

  logic fft_valid, fft_first;
  logic [8:0] fft_index;
  logic signed [17:0] fft_i [2];
  logic signed [17:0] fft_q [2];
  logic [1:0] fft_saturated;

  tx_ifft dut (.*);

  always #7.143 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // outputs, saturation pulses and unknown control outputs, sampled on the rising edge
  int outputs;
  int unknown = 0;

  always @(posedge clk) begin
    if (!rst && ^{fft_valid, fft_saturated} === 1'bx) unknown++;
    if (!rst && fft_valid) begin
      if (^{fft_first, fft_index, fft_i[0], fft_q[0], fft_i[1], fft_q[1]} === 1'bx) unknown++;
      $fdisplay(outputs, "V %0d %0d %0d %0d %0d %0d %0d", cycle, fft_first, fft_index, fft_i[0], fft_q[0], fft_i[1],
                fft_q[1]);
    end
    if (!rst && fft_saturated != 2'b00) $fdisplay(outputs, "S %0d %0d", cycle, fft_saturated);
    if (!rst && map_valid) $fdisplay(outputs, "M %0d %0d", cycle, map_first);
  end

  int stimulus, count, beats, kind, gap, length, value_ia, value_qa, value_ib, value_qb;
  string path;

  initial begin
    for (int pol = 0; pol < 2; pol++) begin
      map_i[pol] = '0;
      map_q[pol] = '0;
    end
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s", path);
    if (!$value$plusargs("outputs=%s", path)) $fatal(1, "no +outputs");
    outputs = $fopen(path, "w");

    // inputs change on the falling edge
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    while (!$feof(stimulus)) begin
      // header: kind (0 symbol, 1 reset), idle cycles before it, beats or reset cycles
      count = $fscanf(stimulus, "%d %d %d\n", kind, gap, length);
      if (count != 3) $fatal(1, "bad stimulus header");
      repeat (gap) @(negedge clk);
      if (kind == 1) begin
        rst <= 1'b1;
        $fdisplay(outputs, "R %0d", cycle);
        repeat (length) @(negedge clk);
        rst <= 1'b0;
      end else begin
        for (beats = 0; beats < length; beats++) begin
          count = $fscanf(stimulus, "%d %d %d %d\n", value_ia, value_qa, value_ib, value_qb);
          if (count != 4) $fatal(1, "bad stimulus beat");
          map_valid <= 1'b1;
          map_first <= beats == 0;
          map_i[0] <= 18'(value_ia);
          map_q[0] <= 18'(value_qa);
          map_i[1] <= 18'(value_ib);
          map_q[1] <= 18'(value_qb);
          @(negedge clk);
          map_valid <= 1'b0;
          map_first <= 1'b0;
          for (int pol = 0; pol < 2; pol++) begin
            map_i[pol] <= '0;
            map_q[pol] <= '0;
          end
          @(negedge clk);
        end
      end
    end
    repeat (200) @(negedge clk);
    $fclose(outputs);
    $display("tx_ifft_tb: %0d cycles, %0d unknown", cycle, unknown);
    $finish;
  end

endmodule
