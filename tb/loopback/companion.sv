`timescale 1ps/1ps

module companion #(
  parameter logic [31:0] SEED = 32'h1234_5678
) (
  input  logic       clk,
  input  logic       cb_ready,
  output logic [7:0] cb_data,
  output logic       cb_valid,
  output logic       cb_first
);

  // registers as the host last read them, written by the testbench
  logic [31:0] in_force = 32'h0;
  logic [31:0] schedule = 32'h0;
  bit known = 1'b0;
  bit traffic = 1'b0;
  bit follow_blanking = 1'b1;

  real output_delay_ps = 1000.0;
  integer file = 0;
  logic [31:0] state = SEED;
  logic ready_seen = 1'b0;
  int left_a = 0;
  int left_b = 0;
  longint unsigned bytes = 0;
  longint unsigned pairs = 0;
  longint unsigned paused_cycles = 0;

  initial begin
    cb_data = 8'h00;
    cb_valid = 1'b0;
    cb_first = 1'b0;
  end

  task automatic open_log(input string path);
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "companion: cannot open %s", path);
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // a pair waits while a switch is announced but not yet in force
  function automatic bit hold_pair();
    bit order_pending, blank_pending;
    order_pending = schedule[16] && {in_force[15:12], in_force[11:8]} != {schedule[7:4], schedule[3:0]};
    blank_pending = follow_blanking && {schedule[18], schedule[17]} != {in_force[17], in_force[16]};
    return !known || order_pending || blank_pending;
  endfunction

  // A byte goes out only in a cycle after one in which cb_ready was sampled high, so every offered byte
  // is taken. Each pair is sized when its first byte is offered, from the orders and blanking in force.
  always @(posedge clk) begin
    logic offer, first, pol;
    logic [7:0] value;
    ready_seen <= cb_ready;
    offer = 1'b0;
    first = 1'b0;
    pol = 1'b0;
    value = 8'h00;
    if (traffic && ready_seen === 1'b1) begin
      if (left_a == 0 && left_b == 0) begin
        if (hold_pair())
          paused_cycles++;
        else begin
          left_a = follow_blanking && in_force[16] ? 0 : 50 * int'(in_force[11:8]);
          left_b = follow_blanking && in_force[17] ? 0 : 50 * int'(in_force[15:12]);
          first = left_a + left_b > 0;
          if (first)
            pairs++;
        end
      end
      if (left_a + left_b > 0) begin
        offer = 1'b1;
        pol = left_a == 0;
        if (left_a > 0)
          left_a--;
        else
          left_b--;
        state = xorshift(state);
        value = state[7:0];
        bytes++;
        if (file != 0)
          $fwrite(file, "%0d %0d %0d %02h\n", $time / 1000, first, pol, value);
      end
    end
    cb_valid <= #(output_delay_ps) offer;
    cb_first <= #(output_delay_ps) first;
    cb_data <= #(output_delay_ps) value;
  end

  final
    if (file != 0)
      $fclose(file);

endmodule
