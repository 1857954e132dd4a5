`timescale 1ps/1ps

module coded_source #(
  parameter logic [31:0] SEED = 32'h1234_5678
) (
  input  logic       clk,
  input  logic       cb_ready,
  input  logic       traffic,
  input  int         pair_bytes,
  output logic [7:0] cb_data,
  output logic       cb_valid,
  output logic       cb_first
);

  // companion clock to output
  real output_delay_ps = 1000.0;
  integer file = 0;
  logic [31:0] state = SEED;
  logic ready_seen = 1'b0;
  int sent_in_pair = 0;
  bit first_next = 1'b1;
  longint unsigned bytes = 0;
  longint unsigned pairs = 0;
  longint unsigned unknown_lengths = 0;

  initial begin
    cb_data = 8'h00;
    cb_valid = 1'b0;
    cb_first = 1'b0;
  end

  task automatic open_log(input string path);
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "coded_source: cannot open %s", path);
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // A byte is offered only in a cycle after cb_ready was sampled high, and every offered byte is
  // taken. pair_bytes is the length of the A and B blocks that the chain steers the current pair
  // at, known once its first byte has reached the chain. cb_first goes on the byte after it.
  always @(posedge clk) begin
    logic offer;
    logic [7:0] value;
    logic first;
    ready_seen <= cb_ready;
    offer = traffic && ready_seen === 1'b1;
    first = 1'b0;
    value = 8'h00;
    if (offer) begin
      if (first_next) begin
        first = 1'b1;
        first_next = 1'b0;
        sent_in_pair = 0;
        pairs++;
      end
      state = xorshift(state);
      value = state[7:0];
      sent_in_pair++;
      bytes++;
      if (pair_bytes <= 0 && sent_in_pair > 8)
        unknown_lengths++;
      if (pair_bytes > 0 && sent_in_pair >= pair_bytes)
        first_next = 1'b1;
      if (file != 0)
        $fwrite(file, "%0d %02h\n", first, value);
    end
    cb_valid <= #(output_delay_ps) offer;
    cb_first <= #(output_delay_ps) first;
    cb_data <= #(output_delay_ps) value;
  end

  final
    if (file != 0)
      $fclose(file);

endmodule
