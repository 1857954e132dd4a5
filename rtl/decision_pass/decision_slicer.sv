module decision_slicer #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  input  logic [3:0]           in_order,
  input  logic signed [15:0]   in_i,
  input  logic signed [15:0]   in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic signed [5:0]    out_level_i,
  output logic signed [5:0]    out_level_q,
  output logic signed [9:0]    out_value_i,
  output logic signed [9:0]    out_value_q,
  output logic signed [16:0]   out_error_i,
  output logic signed [16:0]   out_error_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = 5;

  // slice gain round(2**12 * sqrt(2 (side**2 - 1) / 3)), the smallest n with 3 (2n+1)**2 > 2**27 (side**2 - 1)
  function automatic logic [16:0] slice_gain(input int row);
    longint side, target, low, high, middle;
    side = longint'(1) << (row + 1);
    target = (longint'(1) << 27) * (side * side - 1);
    low = 0;
    high = 1 << 17;
    while (low < high) begin
      middle = (low + high) / 2;
      if (3 * (2 * middle + 1) * (2 * middle + 1) > target) high = middle;
      else low = middle + 1;
    end
    return 17'(low);
  endfunction

  // s10.8 value round(256 level / sqrt(2 (side**2 - 1) / 3)) of the odd level 2 magnitude + 1
  function automatic logic [8:0] level_value(input int row, input int magnitude);
    longint side, level, target, low, high, middle;
    side = longint'(1) << (row + 1);
    level = 2 * magnitude + 1;
    target = 393216 * level * level;
    low = 0;
    high = 512;
    while (low < high) begin
      middle = (low + high) / 2;
      if ((2 * middle + 1) * (2 * middle + 1) * (side * side - 1) > target) high = middle;
      else low = middle + 1;
    end
    return 9'(low);
  endfunction

  // order 2, 4, 6, 8, 10 to row 0 to 4; any other order slices as order 2
  function automatic logic [2:0] order_row(input logic [3:0] order);
    case (order)
      4'd4: return 3'd1;
      4'd6: return 3'd2;
      4'd8: return 3'd3;
      4'd10: return 3'd4;
      default: return 3'd0;
    endcase
  endfunction

  localparam logic [5*17-1:0] GAINS = {slice_gain(4), slice_gain(3), slice_gain(2), slice_gain(1), slice_gain(0)};

  // stage 1, gain select
  logic [LATENCY-1:0] valid;
  logic [TAG_WIDTH-1:0] tag [LATENCY];
  logic [2:0] row [LATENCY];
  logic signed [15:0] sample_i [LATENCY], sample_q [LATENCY];
  logic signed [17:0] gain;

  always_ff @(posedge clk) begin
    valid <= rst ? '0 : {valid[LATENCY-2:0], in_valid};
    tag[0] <= in_tag;
    row[0] <= order_row(in_order);
    sample_i[0] <= in_i;
    sample_q[0] <= in_q;
    gain <= {1'b0, GAINS[32'(order_row(in_order)) * 17 +: 17]};
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag[stage] <= tag[stage-1];
      row[stage] <= row[stage-1];
      sample_i[stage] <= sample_i[stage-1];
      sample_q[stage] <= sample_q[stage-1];
    end
  end

  // stage 2, products in the multipliers' output registers
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] product_i, product_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [8:0] index_i, index_q;

  dsp_product #(.A_WIDTH(16), .B_WIDTH(18), .P_WIDTH(34)) multiplier_i (
    .clk, .a(sample_i[0]), .b(gain), .product(product_i));
  dsp_product #(.A_WIDTH(16), .B_WIDTH(18), .P_WIDTH(34)) multiplier_q (
    .clk, .a(sample_q[0]), .b(gain), .product(product_q));

  assign index_i = product_i[33:25];
  assign index_q = product_q[33:25];

  // the bits of an index above the largest level of the order, for the clip of the next stage
  logic [8:0] above;

  always_ff @(posedge clk) above <= 9'h1ff << row[0];

  // stage 3, odd level clipped to the constellation. the index i is clipped to -2**row to 2**row - 1
  // by its high bits, which clips 2 i + 1 to the odd levels of the order.
  logic signed [5:0] level_i, level_q;

  function automatic logic signed [5:0] clip_level(input logic signed [8:0] index, input logic [8:0] high);
    logic [8:0] low;
    logic [4:0] clipped;
    low = ~high;
    clipped = index[4:0];
    if (!index[8] && (index & high) != '0) clipped = low[4:0];
    if (index[8] && (index | low) != '1) clipped = high[4:0];
    return {clipped, 1'b1};
  endfunction

  always_ff @(posedge clk) begin
    level_i <= clip_level(index_i, above);
    level_q <= clip_level(index_q, above);
  end

  // stage 4, level value by order and level
  function automatic logic [5*16*9-1:0] value_table();
    logic [5*16*9-1:0] table_bits;
    for (int order = 0; order < 5; order++) begin
      for (int entry = 0; entry < 16; entry++) table_bits[(order * 16 + entry) * 9 +: 9] = level_value(order, entry);
    end
    return table_bits;
  endfunction

  localparam logic [5*16*9-1:0] VALUES = value_table();

  function automatic logic signed [9:0] value_of(input logic [4:0] level, input logic [2:0] row_index);
    logic [3:0] magnitude;
    logic [8:0] value;
    magnitude = level[4] ? ~level[3:0] : level[3:0];
    value = '0;
    for (int order = 0; order < 5; order++) begin
      if (row_index == 3'(order)) value = VALUES[(order * 16 + 32'(magnitude)) * 9 +: 9];
    end
    return level[4] ? -$signed({1'b0, value}) : $signed({1'b0, value});
  endfunction

  // the values of every order and level sit in one EBR with a read port per axis
  logic signed [9:0] values [256];

  initial begin
    for (int address = 0; address < 256; address++) values[address] = value_of(5'(address), 3'(address >> 5));
  end

  logic signed [5:0] held_i, held_q;
  logic signed [9:0] value_i, value_q;

  always_ff @(posedge clk) begin
    held_i <= level_i;
    held_q <= level_q;
    value_i <= values[{row[2], level_i[5:1]}];
    value_q <= values[{row[2], level_q[5:1]}];
  end

  // stage 5, error against the decision
  always_ff @(posedge clk) begin
    out_level_i <= held_i;
    out_level_q <= held_q;
    out_value_i <= value_i;
    out_value_q <= value_q;
    out_error_i <= 17'(sample_i[3]) - 17'(value_i <<< 4);
    out_error_q <= 17'(sample_q[3]) - 17'(value_q <<< 4);
  end

  assign out_valid = valid[LATENCY-1];
  assign out_tag = tag[LATENCY-1];

endmodule
