module decision_sign_lane #(
  parameter int VALUE_WIDTH = 13,
  parameter int SUM_WIDTH = 24,
  parameter int SUMS = 3,
  localparam int INDEX_WIDTH = SUMS > 1 ? $clog2(SUMS) : 1
) (
  input  logic                          clk,

  input  logic                          in_valid,
  input  logic                          in_clear,
  input  logic [INDEX_WIDTH-1:0]        in_index,
  input  logic signed [VALUE_WIDTH-1:0] in_value_i,
  input  logic                          in_negate_i,
  input  logic signed [VALUE_WIDTH-1:0] in_value_q,
  input  logic                          in_negate_q,

  input  logic [INDEX_WIDTH-1:0]        read_index,
  output logic signed [SUM_WIDTH-1:0]   read_i,
  output logic signed [SUM_WIDTH-1:0]   read_q
);

  // the sum is read into a register, cleared there on the first term, and written back a cycle
  // later. an entry must therefore not be given two terms in consecutive cycles.
  logic [2*SUM_WIDTH-1:0] sums [SUMS];
  logic [INDEX_WIDTH-1:0] address;
  logic signed [SUM_WIDTH-1:0] total_i, total_q;

  assign address = in_valid ? in_index : read_index;

  // a read index beyond the sums reads zero, so that the words of several lanes can be ored
  always_ff @(posedge clk) begin
    if (in_valid ? in_clear : int'(read_index) >= SUMS) {total_q, total_i} <= '0;
    else {total_q, total_i} <= sums[address];
  end

  // a negated term is added as its one's complement with a carry in
  logic add;
  logic [INDEX_WIDTH-1:0] write_index;
  logic signed [VALUE_WIDTH-1:0] term_i, term_q;
  logic negate_i, negate_q;

  always_ff @(posedge clk) begin
    add <= in_valid;
    write_index <= in_index;
    term_i <= in_value_i ^ {VALUE_WIDTH{in_negate_i}};
    term_q <= in_value_q ^ {VALUE_WIDTH{in_negate_q}};
    negate_i <= in_negate_i;
    negate_q <= in_negate_q;
  end

  always_ff @(posedge clk) begin
    if (add) begin
      sums[write_index] <= {total_q + SUM_WIDTH'(term_q) + SUM_WIDTH'(negate_q),
                            total_i + SUM_WIDTH'(term_i) + SUM_WIDTH'(negate_i)};
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (in_valid && add && in_index == write_index)
      $error("ERROR decision_sign_lane: entry %0d was given terms in consecutive cycles", in_index);
  end
`endif

  assign read_i = total_i;
  assign read_q = total_q;

endmodule
