`timescale 1ns / 1ps

module tx_prefix_tb;

  localparam int MAX_SYMBOLS = 64;
  localparam int FIFO_DEPTH = 16;
  localparam int START_LEVEL = 12;
  localparam int READ_LAG = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic enable = 1'b0;
  logic map_busy = 1'b0;
  logic symbol_start;
  logic fft_valid = 1'b0;
  logic fft_first = 1'b0;
  logic [8:0] fft_index = '0;
  logic signed [17:0] fft_i [2];
  logic signed [17:0] fft_q [2];
  logic [1:0] fft_saturated = '0;
  logic freq_load = 1'b0;
  logic [13:0] freq_a = '0;
  logic [13:0] freq_b = '0;
  logic signed [17:0] shift_a, shift_b;
  logic [4:0] dac_fill = '0;
  logic dac_running = 1'b0;
  logic running_next = 1'b0;
  logic dac_write;
  logic [31:0] dac_sample_a, dac_sample_b;
  logic saturation_a, saturation_b;

  tx_prefix dut (.*);

  always #7.143 clk = ~clk;

  // run plan
  int symbols, target, drop_at, drop_length, fast_from, inject, enable_at, running_at, limit;
  int word_index [MAX_SYMBOLS * 512];
  int word_ia [MAX_SYMBOLS * 512];
  int word_qa [MAX_SYMBOLS * 512];
  int word_ib [MAX_SYMBOLS * 512];
  int word_qb [MAX_SYMBOLS * 512];
  int load_flag [MAX_SYMBOLS];
  int load_a [MAX_SYMBOLS];
  int load_b [MAX_SYMBOLS];
  int log_file;

  initial begin
    string path;
    int handle, count;
    if (!$value$plusargs("symbols=%d", symbols)) $fatal(1, "no +symbols");
    if (!$value$plusargs("target=%d", target)) $fatal(1, "no +target");
    if (!$value$plusargs("drop=%d", drop_at)) $fatal(1, "no +drop");
    if (!$value$plusargs("drop_length=%d", drop_length)) $fatal(1, "no +drop_length");
    if (!$value$plusargs("fast_from=%d", fast_from)) $fatal(1, "no +fast_from");
    if (!$value$plusargs("inject=%d", inject)) $fatal(1, "no +inject");
    if (!$value$plusargs("enable_at=%d", enable_at)) $fatal(1, "no +enable_at");
    if (!$value$plusargs("running_at=%d", running_at)) $fatal(1, "no +running_at");
    if (!$value$plusargs("limit=%d", limit)) $fatal(1, "no +limit");
    if (symbols > MAX_SYMBOLS) $fatal(1, "too many symbols");

    if (!$value$plusargs("words=%s", path)) $fatal(1, "no +words");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    for (int n = 0; n < symbols * 512; n++) begin
      count = $fscanf(handle, "%d %d %d %d %d\n", word_index[n], word_ia[n], word_qa[n], word_ib[n], word_qb[n]);
      if (count != 5) $fatal(1, "bad word line %0d", n);
    end
    $fclose(handle);

    if (!$value$plusargs("loads=%s", path)) $fatal(1, "no +loads");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    for (int k = 0; k < symbols; k++) begin
      count = $fscanf(handle, "%d %d %d\n", load_flag[k], load_a[k], load_b[k]);
      if (count != 3) $fatal(1, "bad load line %0d", k);
    end
    $fclose(handle);

    if (!$value$plusargs("log=%s", path)) $fatal(1, "no +log");
    log_file = $fopen(path, "w");
    if (log_file == 0) $fatal(1, "cannot open %s", path);
  end

  // cycle count and reset, every check and level input works on the falling edge
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // dac_running comes from a synchronizer register, so it changes on the rising edge
  always @(posedge clk) dac_running <= running_next;

  initial begin
    fft_i[0] = '0;
    fft_i[1] = '0;
    fft_q[0] = '0;
    fft_q[1] = '0;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
  end

  // mapper and ifft timing: map_busy from the cycle after symbol_start for the latency and 512 beats, and the
  // previous symbol's 512 outputs in bit-reversed order, the last no more than 24 cycles after the last beat
  int started = 0;
  int map_cycle = -1;
  int latency = 0;
  int delay = 0;
  int beat, word;

  always @(posedge clk) begin
    if (!rst && symbol_start) begin
      map_busy <= 1'b1;
      map_cycle = 0;
      latency = 1 + started % 8;
      delay = 1 + (started * 7) % 24;
      started++;
      freq_load <= 1'b0;
      freq_a <= '0;
      freq_b <= '0;
    end else if (map_cycle >= 0) begin
      map_cycle++;
      if (map_cycle == latency + 1022) map_busy <= 1'b0;
    end

    fft_valid <= 1'b0;
    fft_first <= 1'b0;
    fft_saturated <= '0;
    beat = (map_cycle - latency - delay + 1) / 2;
    if (map_cycle >= latency + delay - 1 && started >= 2 && (map_cycle - latency - delay + 1) % 2 == 0
        && beat < 512) begin
      word = (started - 2) * 512 + beat;
      fft_valid <= 1'b1;
      fft_first <= beat == 0;
      if (started - 2 < symbols) begin
        fft_index <= 9'(word_index[word]);
        fft_i[0] <= 18'(word_ia[word]);
        fft_q[0] <= 18'(word_qa[word]);
        fft_i[1] <= 18'(word_ib[word]);
        fft_q[1] <= 18'(word_qb[word]);
      end else begin
        fft_index <= 9'(beat);
        fft_i[0] <= '0;
        fft_q[0] <= '0;
        fft_i[1] <= '0;
        fft_q[1] <= '0;
      end
      if (started - 2 == inject && beat == 100) fft_saturated <= 2'b01;
    end
  end

  // dac fifo: a write shows in dac_fill from the next cycle and a read READ_LAG cycles late
  int writes = 0;
  int dropped_cycle = -1;
  int level = 0;
  int max_level = 0;
  int reads = 0;
  int read_history [READ_LAG];
  int underflows = 0;
  int overflows = 0;
  int late_writes = 0;
  int late_starts = 0;
  int unknown = 0;
  int wait_cycles = 0;
  int gap = 0;
  int lagged_reads = 0;
  bit reading = 1'b0;
  bit write_pending = 1'b0;
  bit read_now;
  bit busy_before = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      // outputs of this cycle
      if (symbol_start) begin
        $fdisplay(log_file, "S %0d %0d %0d %0d %0d", cycle, started, freq_load, freq_a, freq_b);
        if (map_busy || !dac_running || !enable) late_starts++;
      end
      if (busy_before && !map_busy) $fdisplay(log_file, "B %0d", cycle);
      busy_before = map_busy;
      if (^{symbol_start, dac_write, saturation_a, saturation_b} === 1'bx) unknown++;
      if (saturation_a) $fdisplay(log_file, "T %0d 0 %0d", cycle, writes);
      if (saturation_b) $fdisplay(log_file, "T %0d 1 %0d", cycle, writes);

      // fifo
      if (write_pending) begin
        level++;
        if (level > FIFO_DEPTH) overflows++;
        if (level > max_level) max_level = level;
      end
      write_pending = 1'b0;
      if (dac_write) begin
        if (!dac_running) late_writes++;
        if (^{dac_sample_a, dac_sample_b, shift_a, shift_b} === 1'bx) unknown++;
        $fdisplay(log_file, "W %0d %0d %0d %0d %0d", cycle, dac_sample_a, dac_sample_b, shift_a, shift_b);
        writes++;
        write_pending = 1'b1;
      end

      read_now = 1'b0;
      if (reading) begin
        wait_cycles++;
        if (wait_cycles == (gap % 2 == 0 ? 2 : 3) - ((reads >= fast_from && gap % 20 == 1) ? 1 : 0)) begin
          read_now = 1'b1;
          wait_cycles = 0;
          gap++;
          reads++;
          if (level == 0) underflows++;
          else level--;
        end
      end else if (dac_running && level >= START_LEVEL) begin
        reading = 1'b1;
        wait_cycles = 0;
        gap = 0;
      end
      for (int k = READ_LAG - 1; k > 0; k--) read_history[k] = read_history[k - 1];
      read_history[0] = read_now ? 1 : 0;
      lagged_reads = 0;
      for (int k = 0; k < READ_LAG; k++) lagged_reads += read_history[k];
      dac_fill <= 5'(level + lagged_reads);

      // levels and the dac reset, which empties the fifo
      if (cycle == enable_at) enable <= 1'b1;
      if (cycle == running_at) running_next <= 1'b1;
      if (dropped_cycle < 0 && writes == drop_at) begin
        running_next <= 1'b0;
        dropped_cycle = cycle;
        $fdisplay(log_file, "R %0d", cycle);
        level = 0;
        write_pending = 1'b0;
        reading = 1'b0;
        for (int k = 0; k < READ_LAG; k++) read_history[k] = 0;
        dac_fill <= '0;
      end
      if (dropped_cycle >= 0 && cycle == dropped_cycle + drop_length) running_next <= 1'b1;

      // freq fields wait from 50 cycles after the previous start, as tx_service holds them
      if (started < symbols && load_flag[started] != 0 && !freq_load && map_cycle >= 50) begin
        freq_load <= 1'b1;
        freq_a <= 14'(load_a[started]);
        freq_b <= 14'(load_b[started]);
      end

      if (writes >= target || cycle >= limit) begin
        $fdisplay(log_file, "D %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, writes, underflows, overflows, max_level,
                  late_writes, late_starts, unknown, reads);
        $fclose(log_file);
        $display("tx_prefix_tb: %0d cycles, %0d writes, %0d unknown", cycle, writes, unknown);
        $finish;
      end
    end
  end

endmodule
