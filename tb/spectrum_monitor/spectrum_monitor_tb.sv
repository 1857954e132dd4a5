`timescale 1ps/1ps

module spectrum_monitor_tb;

  localparam int WORD_BITS = 19;
  localparam int LATENCY = 4;

  // clocks
  logic dp_clk, adc_a_clk, adc_b_clk;
  tb_clock #(.PERIOD_PS(1.0e6 / 70.0)) dp_clock (.enable(1'b1), .clk(dp_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(40.0), .START_PS(1700.0)) adc_a_clock (.enable(1'b1), .clk(adc_a_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(-60.0), .START_PS(5300.0)) adc_b_clock (.enable(1'b1), .clk(adc_b_clk));

  // device
  logic dp_rst_n = 1'b1;
  logic adc_a_rst_n = 1'b1, adc_b_rst_n = 1'b1;
  logic [15:0] adc_a_word = '0, adc_b_word = '0;
  logic adc_a_word_ok = 1'b0, adc_b_word_ok = 1'b0;
  logic [1:0] adc_down = 2'b00;
  logic [1:0] reload_request = 2'b00;
  logic mon_request = 1'b0, mon_write = 1'b0;
  logic [14:0] mon_address = '0;
  logic [31:0] mon_wdata = '0;
  logic [31:0] mon_rdata;
  logic monitor_irq;

  spectrum_monitor dut (.*);

  // log
  integer log_file;
  longint unsigned cycle = 0;
  longint unsigned irq_count = 0;
  int irq_long = 0;

  initial begin
    string path;
    if (!$value$plusargs("log=%s", path))
      $fatal(1, "spectrum_monitor_tb: +log is needed");
    log_file = $fopen(path, "w");
    if (log_file == 0)
      $fatal(1, "spectrum_monitor_tb: cannot open %s", path);
  end

  // Cycles are numbered by the dp edge that ends them, less one, so a request driven at a falling
  // edge and the interrupt sampled at the next rising edge carry the same number.
  always @(posedge dp_clk) begin
    cycle <= cycle + 1;
    if (dp_rst_n && monitor_irq === 1'b1) begin
      irq_count <= irq_count + 1;
      $fwrite(log_file, "I %0d %0t\n", cycle - 1, $time);
    end
  end

  logic irq_seen = 1'b0;

  always @(posedge dp_clk) begin
    irq_seen <= monitor_irq === 1'b1;
    if (irq_seen && monitor_irq === 1'b1)
      irq_long++;
  end

  // adc words from the files, bit 16 set for a word without ok
  logic [16:0] words_a [1 << WORD_BITS];
  logic [16:0] words_b [1 << WORD_BITS];
  longint unsigned index_a = 0, index_b = 0;
  longint unsigned glitch_a = 64'hffffffffffffffff, glitch_b = 64'hffffffffffffffff;
  int quiet_a = 0, quiet_b = 0;

  initial begin
    string path;
    if (!$value$plusargs("words_a=%s", path))
      $fatal(1, "spectrum_monitor_tb: +words_a is needed");
    $readmemh(path, words_a);
    if (!$value$plusargs("words_b=%s", path))
      $fatal(1, "spectrum_monitor_tb: +words_b is needed");
    $readmemh(path, words_b);
  end

  // An ADC word is not ok during its domain's reset and for a while after it, as
  // rx_front_end gives it while its aligner relocks.
  always @(posedge adc_a_clk) begin
    logic [16:0] entry;
    logic ok;
    entry = words_a[index_a[WORD_BITS-1:0]];
    ok = !entry[16] && adc_a_rst_n && quiet_a == 0 && index_a != glitch_a;
    if (ok !== adc_a_word_ok)
      $fwrite(log_file, "K 0 %0d %0d\n", index_a, ok);
    adc_a_word <= entry[15:0];
    adc_a_word_ok <= ok;
    if (!adc_a_rst_n)
      quiet_a <= 6;
    else if (quiet_a > 0)
      quiet_a <= quiet_a - 1;
    index_a <= index_a + 1;
  end

  always @(posedge adc_b_clk) begin
    logic [16:0] entry;
    logic ok;
    entry = words_b[index_b[WORD_BITS-1:0]];
    ok = !entry[16] && adc_b_rst_n && quiet_b == 0 && index_b != glitch_b;
    if (ok !== adc_b_word_ok)
      $fwrite(log_file, "K 1 %0d %0d\n", index_b, ok);
    adc_b_word <= entry[15:0];
    adc_b_word_ok <= ok;
    if (!adc_b_rst_n)
      quiet_b <= 6;
    else if (quiet_b > 0)
      quiet_b <= quiet_b - 1;
    index_b <= index_b + 1;
  end

  // Capture probes: every write into a capture EBR, with the index of the word on the port in the
  // write cycle. The EBR word is read back one cycle after its write.
  logic probe_write_a = 1'b0, probe_write_b = 1'b0;
  logic [9:0] probe_address_a, probe_address_b;
  longint unsigned probe_index_a, probe_index_b;
  longint unsigned probe_time_a, probe_time_b;

  always @(posedge adc_a_clk) begin
    if (probe_write_a)
      $fwrite(log_file, "C 0 %0d %0d %0h %0d\n", probe_index_a, probe_address_a, `CAPTURE_MEMORY_A[probe_address_a],
              probe_time_a);
    probe_write_a <= `CAPTURE_WRITE_A === 1'b1;
    probe_address_a <= `CAPTURE_ADDRESS_A;
    probe_index_a <= index_a - 1;
    probe_time_a <= $time;
  end

  always @(posedge adc_b_clk) begin
    if (probe_write_b)
      $fwrite(log_file, "C 1 %0d %0d %0h %0d\n", probe_index_b, probe_address_b, `CAPTURE_MEMORY_B[probe_address_b],
              probe_time_b);
    probe_write_b <= `CAPTURE_WRITE_B === 1'b1;
    probe_address_b <= `CAPTURE_ADDRESS_B;
    probe_index_b <= index_b - 1;
    probe_time_b <= $time;
  end

  // Host port, spaced as host_interface spaces it. The testbench drives and samples on falling
  // edges, because a process resumed at a rising edge races the device in Verilator.
  bit trace = $test$plusargs("trace");

  task automatic mon_access(input bit write, input logic [14:0] address, input logic [31:0] data,
                            output logic [31:0] value, output longint unsigned request_cycle,
                            output longint unsigned request_time);
    request_cycle = cycle - 1;
    request_time = $time;
    mon_request = 1'b1;
    mon_write = write;
    mon_address = address;
    mon_wdata = data;
    @(negedge dp_clk);
    mon_request = 1'b0;
    mon_write = 1'b0;
    mon_address = $urandom;
    mon_wdata = $urandom;
    repeat (LATENCY - 1) @(negedge dp_clk);
    value = mon_rdata;
    if (trace)
      $display("TRACE %0t %s %h %h -> %h", $time, write ? "write" : "read", address, data, value);
    @(negedge dp_clk);
  endtask

  // reset sequences
  task automatic adc_reset(input int which, input bit down);
    if (down) begin
      @(negedge dp_clk);
      adc_down[which] = 1'b1;
      @(negedge dp_clk);
      if (which == 0) adc_a_rst_n = 1'b0;
      else adc_b_rst_n = 1'b0;
      $fwrite(log_file, "A %0d 0 %0d %0d %0t\n", which, cycle - 1, which == 0 ? index_a : index_b, $time);
    end else begin
      if (which == 0) @(negedge adc_a_clk);
      else @(negedge adc_b_clk);
      if (which == 0) adc_a_rst_n = 1'b1;
      else adc_b_rst_n = 1'b1;
      $fwrite(log_file, "A %0d 1 %0d %0d %0t\n", which, cycle - 1, which == 0 ? index_a : index_b, $time);
      repeat (4) @(negedge dp_clk);
      adc_down[which] = 1'b0;
      repeat (2) @(negedge dp_clk);
      reload_request[which] = 1'b1;
      $fwrite(log_file, "L %0d %0d %0t\n", which, cycle - 1, $time);
      @(negedge dp_clk);
      reload_request[which] = 1'b0;
    end
  endtask

  // Both ADC domains stay in reset a little longer than dp, as clock_reset releases them.
  // The next access after this task is requested in the first cycle after the release.
  task automatic dp_reset(input int cycles);
    @(negedge dp_clk);
    dp_rst_n = 1'b0;
    adc_a_rst_n = 1'b0;
    adc_b_rst_n = 1'b0;
    adc_down = 2'b11;
    repeat (cycles) @(negedge dp_clk);
    dp_rst_n = 1'b1;
    $fwrite(log_file, "P %0d %0t\n", cycle - 1, $time);
    fork
      begin
        repeat (20) @(negedge dp_clk);
        adc_reset(0, 1'b0);
      end
      begin
        repeat (23) @(negedge dp_clk);
        adc_reset(1, 1'b0);
      end
    join_none
  endtask

  // commands
  initial begin
    integer commands;
    string path, name, text;
    int sequence_number;
    int count;
    longint unsigned limit, target, request_cycle, request_time;
    logic [31:0] address, data, value;

    if (!$value$plusargs("commands=%s", path))
      $fatal(1, "spectrum_monitor_tb: +commands is needed");
    commands = $fopen(path, "r");
    if (commands == 0)
      $fatal(1, "spectrum_monitor_tb: cannot open %s", path);

    // a falling reset edge first
    #(1000);
    dp_reset(8);

    sequence_number = 0;
    while ($fscanf(commands, "%s", name) == 1) begin
      sequence_number++;
      case (name)
        "write": begin
          count = $fscanf(commands, "%h %h\n", address, data);
          mon_access(1'b1, address[14:0], data, value, request_cycle, request_time);
          $fwrite(log_file, "W %0d %0h %0h %0d %0d\n", sequence_number, address, data, request_cycle, request_time);
        end
        "read": begin
          count = $fscanf(commands, "%h\n", address);
          mon_access(1'b0, address[14:0], 32'h0, value, request_cycle, request_time);
          $fwrite(log_file, "R %0d %0h %0h %0d %0d\n", sequence_number, address, value, request_cycle, request_time);
        end
        "wait": begin
          count = $fscanf(commands, "%d\n", limit);
          repeat (limit) @(negedge dp_clk);
        end
        "swaps": begin
          // wait for a number of swaps, giving up after a number of cycles
          count = $fscanf(commands, "%d %d\n", target, limit);
          target += irq_count;
          limit += cycle;
          while (irq_count < target && cycle < limit)
            @(negedge dp_clk);
          $fwrite(log_file, "S %0d %0d %0d\n", sequence_number, irq_count >= target, cycle - 1);
        end
        "adc_down": begin
          count = $fscanf(commands, "%d\n", address);
          adc_reset(address, 1'b1);
        end
        "adc_up": begin
          count = $fscanf(commands, "%d\n", address);
          if (address == 0)
            fork
              adc_reset(0, 1'b0);
            join_none
          else
            fork
              adc_reset(1, 1'b0);
            join_none
        end
        "dp_reset": begin
          count = $fscanf(commands, "%d\n", limit);
          dp_reset(limit);
        end
        "glitch": begin
          // the word that many words after the next capture start goes without ok
          count = $fscanf(commands, "%d %d\n", address, limit);
          if (address == 0) begin
            @(posedge adc_a_clk iff (`CAPTURE_WRITE_A === 1'b1 && `CAPTURE_ADDRESS_A == 0));
            glitch_a = index_a + limit;
            $fwrite(log_file, "G 0 %0d %0t\n", glitch_a, $time);
          end else begin
            @(posedge adc_b_clk iff (`CAPTURE_WRITE_B === 1'b1 && `CAPTURE_ADDRESS_B == 0));
            glitch_b = index_b + limit;
            $fwrite(log_file, "G 1 %0d %0t\n", glitch_b, $time);
          end
          @(negedge dp_clk);
        end
        "mark": begin
          count = $fscanf(commands, "%s\n", text);
          $fwrite(log_file, "M %0d %s %0d %0t\n", sequence_number, text, cycle - 1, $time);
        end
        default:
          $fatal(1, "spectrum_monitor_tb: unknown command %s", name);
      endcase
    end
    $fwrite(log_file, "E %0d %0d %0d\n", cycle, irq_count, irq_long);
    $fclose(log_file);
    $display("DONE %0d commands", sequence_number);
    $finish;
  end

  initial begin
    longint limit_us;
    limit_us = 20000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 64'd1_000_000);
    $display("FAIL timeout the command file did not finish in %0d us", limit_us);
    $finish;
  end

endmodule
