`timescale 1ps / 1ps

module tx_dac_tb;

  localparam int SEGMENTS = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic dac_clk = 1'b0;
  logic dac_rst_n = 1'b0;
  logic dac_write = 1'b0;
  logic [31:0] dac_sample_a = '0, dac_sample_b = '0;
  logic output_enable = 1'b0, spectral_invert = 1'b0;

  logic [4:0] dac_fill;
  logic dac_running, reload_request, underflow_a, underflow_b, saturation_a, saturation_b;
  logic [3:0] lane_bits [8];
  logic [3:0] frame_bits;

  tx_dac dut (.*);

  // 70 MHz and 112 MHz, the dac clock 100 ppm fast
  always #7143 clk = ~clk;
  always #4464 dac_clk = ~dac_clk;

  int outputs;
  int segment = 0;
  int epoch = 0;
  string path;

  // samples of every segment, and where each segment ends
  logic [31:0] samples_a [$];
  logic [31:0] samples_b [$];
  int segment_end [SEGMENTS];
  int segment_invert [SEGMENTS];
  int segment_enable [SEGMENTS];
  int pause_at [SEGMENTS];
  int pause_cycles [SEGMENTS];

  initial begin
    int file, count, a, b;
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int s = 0; s < SEGMENTS; s++) begin
      count = $fscanf(file, "%d %d %d %d %d\n", segment_end[s], segment_invert[s], segment_enable[s], pause_at[s],
                      pause_cycles[s]);
      if (count != 5) $fatal(1, "bad segment line %0d", s);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h\n", a, b);
      if (count != 2) $fatal(1, "bad sample line %0d", samples_a.size());
      samples_a.push_back(32'(a));
      samples_b.push_back(32'(b));
    end
    $fclose(file);
    if (!$value$plusargs("outputs=%s", path)) $fatal(1, "no +outputs");
    outputs = $fopen(path, "w");
  end

  // writer as the rotator drives it, one sample every second cycle while fewer than 12 are held
  int next_sample = 0;
  int writer_end = 0;
  int pause_left = 0;
  bit paused = 1'b0;
  bit spacing = 1'b0;
  int first_cycle_writes = 0;

  always @(posedge clk) begin
    dac_write <= 1'b0;
    spacing <= !spacing;
    if (pause_left > 0) begin
      pause_left <= pause_left - 1;
    end else if (dac_running && !rst && spacing && dac_fill < 5'd12 && next_sample < writer_end) begin
      if (!paused && next_sample == pause_at[segment]) begin
        paused <= 1'b1;
        pause_left <= pause_cycles[segment];
      end else begin
        dac_write <= 1'b1;
        dac_sample_a <= samples_a[next_sample];
        dac_sample_b <= samples_b[next_sample];
        next_sample <= next_sample + 1;
      end
    end
  end

  // what leaves: the words rebuilt from the lane bits, the samples read and the dp events
  logic [15:0] word_a, word_b;
  int unknown = 0;

  always_comb begin
    word_a = {lane_bits[0], lane_bits[1], lane_bits[2], lane_bits[3]};
    word_b = {lane_bits[4], lane_bits[5], lane_bits[6], lane_bits[7]};
  end

  always @(posedge dac_clk) begin
    if (dac_rst_n && ^{lane_bits[0], lane_bits[1], lane_bits[2], lane_bits[3], lane_bits[4], lane_bits[5],
                       lane_bits[6], lane_bits[7], frame_bits} === 1'bx)
      unknown++;
    if (outputs != 0) begin
      $fdisplay(outputs, "w %0d %0d %h %h %h", epoch, dac_rst_n, word_a, word_b, frame_bits);
      if (dut.load) $fdisplay(outputs, "r %0d %h", epoch, dut.sample);
    end
  end

  always @(posedge clk) begin
    if (outputs != 0 && !rst) begin
      if (dac_write && dac_running) $fdisplay(outputs, "a %0d", epoch);
      if (underflow_a || underflow_b) $fdisplay(outputs, "u %0d %0d %0d", epoch, underflow_a, underflow_b);
      if (saturation_a || saturation_b) $fdisplay(outputs, "s %0d %0d %0d", epoch, saturation_a, saturation_b);
      if (reload_request) $fdisplay(outputs, "reload %0d", epoch);
      if (^{dac_fill, dac_running, reload_request, underflow_a, underflow_b, saturation_a, saturation_b} === 1'bx)
        unknown++;
    end
  end

  task automatic dp_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_segment(input int first, input int last);
    writer_end = last;
    next_sample = first;
    paused = 1'b0;
    output_enable = 1'(segment_enable[segment]);
    spectral_invert = 1'(segment_invert[segment]);
    wait (next_sample == last);
    // until the last sample has gone out and the FIFO has run empty for a while
    dp_cycles(600);
  endtask

  // a write offered in the first dp cycle after a reset ends must not be taken
  task automatic first_cycle_write();
    @(negedge clk);
    dac_sample_a = 32'hdead_beef;
    dac_sample_b = 32'hdead_beef;
    dac_write = 1'b1;
    @(negedge clk);
    dac_write = 1'b0;
    if (dut.write_pointer != '0) first_cycle_writes++;
  endtask

  task automatic dac_reset();
    @(negedge dac_clk);
    dac_rst_n = 1'b0;
    epoch++;
    dp_cycles(20);
    @(negedge dac_clk);
    dac_rst_n = 1'b1;
    first_cycle_write();
  endtask

  initial begin
    #1;
    dp_cycles(10);
    rst <= 1'b0;
    dp_cycles(5);
    @(negedge dac_clk);
    dac_rst_n = 1'b1;
    first_cycle_write();
    run_segment(0, segment_end[0]);

    // each middle segment after a dac reset alone, in traffic
    for (int s = 1; s < SEGMENTS - 1; s++) begin
      segment = s;
      dac_reset();
      run_segment(segment_end[s - 1], segment_end[s]);
    end

    // the last segment is cut by a dp reset in traffic and sent again
    segment = SEGMENTS - 1;
    dac_reset();
    writer_end = segment_end[SEGMENTS - 1];
    next_sample = segment_end[SEGMENTS - 2];
    paused = 1'b0;
    output_enable = 1'(segment_enable[SEGMENTS - 1]);
    spectral_invert = 1'(segment_invert[SEGMENTS - 1]);
    dp_cycles(200);
    @(negedge clk);
    rst = 1'b1;
    epoch++;
    dp_cycles(4);
    @(negedge clk);
    rst = 1'b0;
    first_cycle_write();
    next_sample = segment_end[SEGMENTS - 2];
    paused = 1'b0;
    wait (next_sample == segment_end[SEGMENTS - 1]);
    dp_cycles(600);

    $fclose(outputs);
    outputs = 0;
    $display("tx_dac_tb: %0d unknown, %0d writes taken in the first cycle after a reset", unknown,
             first_cycle_writes);
    $finish;
  end

endmodule
