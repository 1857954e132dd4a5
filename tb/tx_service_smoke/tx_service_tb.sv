`timescale 1ns / 1ps

module tx_service_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic symbol_start = 1'b0;
  logic [3:0] order_request_a = 4'd2, order_request_b = 4'd2;
  logic [1:0] erased = '0;
  logic [1:0][3:0] survivor_cap = '0;
  logic [1:0] frame_valid = '0, frame_good = '0;
  logic [1:0][13:0] far_freq = '0;
  logic [1:0] far_blank = '0;
  logic [1:0][3:0] far_cap = '0;
  logic freq_valid = 1'b0;
  logic signed [13:0] freq_field = '0;

  logic [3:0] order_a, order_b;
  logic blank_a, blank_b, freq_load;
  logic [1:0] blank_next;
  logic [41:0] frame_a, frame_b;
  logic [13:0] freq_a, freq_b;
  logic [16:0] order_schedule;
  logic [5:0] position;

  tx_service dut (.*);

  always #7.143 clk = ~clk;

  // control outputs must be known in every cycle after reset
  int unknown = 0;
  always @(posedge clk)
    if (!rst && ^{order_a, order_b, blank_a, blank_b, blank_next, frame_a, frame_b, freq_load, order_schedule}
                === 1'bx)
      unknown++;

  int stimulus, outputs, count, lines;
  int start_value, request_a_value, request_b_value, erased_value, survivor_a, survivor_b, valid_value, good_value;
  int far_a, far_b, blank_value, cap_a, cap_b, freq_valid_value, freq_value, reset_value;
  string path;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s", path);
    if (!$value$plusargs("outputs=%s", path)) $fatal(1, "no +outputs");
    outputs = $fopen(path, "w");
    lines = 0;
    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n", start_value,
                      request_a_value, request_b_value, erased_value, survivor_a, survivor_b, valid_value,
                      good_value, far_a, far_b, blank_value, cap_a, cap_b, freq_valid_value, freq_value,
                      reset_value);
      if (count != 16) $fatal(1, "bad stimulus line %0d", lines);

      // inputs change on the falling edge, so no simulator sees a race with the rising edge
      @(negedge clk);
      symbol_start <= 1'(start_value);
      order_request_a <= 4'(request_a_value);
      order_request_b <= 4'(request_b_value);
      erased <= 2'(erased_value);
      survivor_cap <= {4'(survivor_b), 4'(survivor_a)};
      frame_valid <= 2'(valid_value);
      frame_good <= 2'(good_value);
      far_freq <= {14'(far_b), 14'(far_a)};
      far_blank <= 2'(blank_value);
      far_cap <= {4'(cap_b), 4'(cap_a)};
      freq_valid <= 1'(freq_valid_value);
      freq_field <= 14'(freq_value);
      rst <= 1'(reset_value);
      lines++;
    end
    @(negedge clk);
    $fclose(outputs);
    $display("tx_service_tb: %0d cycles, %0d unknown", lines, unknown);
    $finish;
  end

  // what the transmit chain takes at each symbol start
  always @(posedge clk)
    if (!rst && symbol_start)
      $fdisplay(outputs, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", lines - 1, position, order_a,
                order_b, blank_a, blank_b, frame_a, frame_b, freq_load, freq_a, freq_b, order_schedule, blank_next);

endmodule
