module tx_prefix_buffer (
  input  logic               clk,

  input  logic               write,
  input  logic [9:0]         write_address,
  input  logic signed [17:0] write_i,
  input  logic signed [17:0] write_q,

  input  logic [9:0]         read_address,
  output logic signed [17:0] read_i,
  output logic signed [17:0] read_q
);

  // two banks of 512 words, the bank in address bit 9
  logic [35:0] store [1024];
  logic [35:0] word;

  always_ff @(posedge clk) begin
    if (write) store[write_address] <= {write_i, write_q};
    word <= store[read_address];
  end

  assign read_i = word[35:18];
  assign read_q = word[17:0];

endmodule
