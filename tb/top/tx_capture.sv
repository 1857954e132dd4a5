`timescale 1ps/1ps

module tx_capture #(
  parameter PLUSARG = "tx_file"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        capture,
  input  logic        tx_enable,
  input  logic        symbol_start,
  input  logic [3:0]  order_a,
  input  logic [3:0]  order_b,
  input  logic        blank_a,
  input  logic        blank_b,
  input  logic [41:0] frame_a,
  input  logic [41:0] frame_b,
  input  logic        freq_load,
  input  logic [13:0] freq_a,
  input  logic [13:0] freq_b,
  input  logic [16:0] order_schedule,
  input  logic [15:0] symbol_count,
  input  logic        filler,
  input  logic [17:0] shift_a,
  input  logic [17:0] shift_b,
  input  logic        cb_valid,
  input  logic        cb_first,
  input  logic [7:0]  cb_data,
  input  logic        cb_ready,
  input  logic        dac_running,
  input  logic        dac_write,
  input  logic [31:0] dac_sample_a,
  input  logic [31:0] dac_sample_b,
  input  logic        framing_error,
  input  logic        order_discard,
  input  logic        underflow_a,
  input  logic        underflow_b
);

  // same line format as the transmit_chain unit testbench, from the first capture on
  integer file = 0;
  longint cycle = 0;
  int starts = 0;
  longint bytes = 0;
  bit opened = 1'b0;
  logic seen_rst = 1'b1, seen_running = 1'b0, seen_ready = 1'b0, seen_enable = 1'b0;
  string path;

  initial
    if ($value$plusargs({PLUSARG, "=%s"}, path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "tx_capture: cannot open %s", path);
    end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (capture && file != 0) begin
      if (!opened) begin
        opened = 1'b1;
        $fwrite(file, "rst %0d 1\nrst %0d %0d\nrunning %0d %0d\nrdy %0d %0d\n", cycle, cycle, rst, cycle,
                dac_running, cycle, cb_ready);
        if (tx_enable) $fwrite(file, "txen %0d 1\n", cycle);
        seen_rst = rst;
        seen_running = dac_running;
        seen_ready = cb_ready;
        seen_enable = tx_enable;
      end
      if (rst !== seen_rst) $fwrite(file, "rst %0d %0d\n", cycle, rst);
      if (dac_running !== seen_running) $fwrite(file, "running %0d %0d\n", cycle, dac_running);
      if (cb_ready !== seen_ready) $fwrite(file, "rdy %0d %0d\n", cycle, cb_ready);
      if (tx_enable !== seen_enable && tx_enable === 1'b1) $fwrite(file, "txen %0d 1\n", cycle);
      seen_rst = rst;
      seen_running = dac_running;
      seen_ready = cb_ready;
      seen_enable = tx_enable;

      if (!rst && symbol_start === 1'b1) begin
        $fwrite(file, "s %0d %0d %0d %0d %0d %0d %0d %h %h %h %h %h\n", cycle, starts, order_a, order_b, blank_a,
                blank_b, freq_load, freq_a, freq_b, frame_a, frame_b, order_schedule);
        starts++;
        fork
          begin
            longint at;
            at = cycle;
            repeat (16) @(posedge clk);
            $fwrite(file, "f %0d %0d %0d %0d %0d\n", at, symbol_count, filler, shift_a, shift_b);
          end
        join_none
      end
      if (!rst && cb_valid === 1'b1) begin
        $fwrite(file, "b %0d %0d %0d -1\n", cycle, cb_data, cb_first);
        bytes++;
      end
      if (dac_write === 1'b1) $fwrite(file, "w %0d %h %h\n", cycle, dac_sample_a, dac_sample_b);
      if (framing_error === 1'b1) $fwrite(file, "pulse %0d framing_error\n", cycle);
      if (order_discard === 1'b1) $fwrite(file, "pulse %0d order_discard\n", cycle);
      if (underflow_a === 1'b1) $fwrite(file, "pulse %0d underflow_a\n", cycle);
      if (underflow_b === 1'b1) $fwrite(file, "pulse %0d underflow_b\n", cycle);
    end
  end

  task automatic close();
    if (file != 0) begin
      $fwrite(file, "end %0d 0 0 0\n", cycle);
      $fclose(file);
      file = 0;
    end
  endtask

endmodule
