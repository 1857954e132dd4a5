module tx_prefix_rotator (
  input  logic               clk,
  input  logic               rst,

  input  logic signed [17:0] shift,
  input  logic               begin_symbol,
  input  logic               abandon,

  input  logic               issue,
  input  logic signed [17:0] sample_i,
  input  logic signed [17:0] sample_q,

  output logic [15:0]        out_i,
  output logic [15:0]        out_q,
  output logic               out_saturated
);

  // phase of the next sample and of the first sample of the symbol
  logic [23:0] phase;
  logic [23:0] symbol_phase;
  logic [23:0] step;

  assign step = 24'(shift);

  // A lost symbol still moves the phase by a whole symbol, so the symbols after it keep the phase they would
  // have had.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      symbol_phase <= '0;
    end else begin
      if (begin_symbol) symbol_phase <= phase;
      if (abandon) phase <= symbol_phase + (step << 9) + (step << 6);
      else if (issue) phase <= phase + step;
    end
  end

  // stage flags, the multipliers take the I products in stage 3 and the Q products in stage 4
  logic [6:1] stage;

  always_ff @(posedge clk) begin
    if (rst) stage <= '0;
    else stage <= {stage[5:1], issue};
  end

  // quarter-wave table
  logic [9:0]  table_index;
  logic [16:0] table_sin;
  logic [16:0] table_cos;
  logic [1:0]  quadrant;

  assign table_index = phase[21:12];

  rx_nco_table nco_table (
    .clk         (clk),
    .sin_address (table_index),
    .cos_address (~table_index),
    .sin_value   (table_sin),
    .cos_value   (table_cos)
  );

  // The table and buffer outputs are registered before any logic because the block RAM output is slow.
  logic signed [17:0] plus_sin;
  logic signed [17:0] plus_cos;
  logic signed [17:0] held_i;
  logic signed [17:0] held_q;
  logic [1:0]         held_quadrant;

  always_ff @(posedge clk) begin
    quadrant <= phase[23:22];
    held_quadrant <= quadrant;
    plus_sin <= {1'b0, table_sin};
    plus_cos <= {1'b0, table_cos};
    held_i <= sample_i;
    held_q <= sample_q;
  end

  // operands
  logic signed [17:0] cosine;
  logic signed [17:0] sine;
  logic signed [17:0] operand_c;
  logic signed [17:0] operand_s;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      case (held_quadrant)
        2'd0: begin cosine <= plus_cos;  sine <= plus_sin;  end
        2'd1: begin cosine <= -plus_sin; sine <= plus_cos;  end
        2'd2: begin cosine <= -plus_cos; sine <= -plus_sin; end
        default: begin cosine <= plus_sin; sine <= -plus_cos; end
      endcase
      operand_c <= held_i;
      operand_s <= held_q;
    end else if (stage[3]) begin
      operand_c <= operand_s;
      operand_s <= operand_c;
    end
  end

  // products and sums
  logic signed [35:0] product_c;
  logic signed [35:0] product_s;
  logic signed [21:0] sum;

  dsp_product multiply_c (.clk(clk), .a(operand_c), .b(cosine), .product(product_c));
  dsp_product multiply_s (.clk(clk), .a(operand_s), .b(sine), .product(product_s));

  always_ff @(posedge clk) begin
    sum <= 22'((stage[4] ? 37'(product_c) - 37'(product_s) : 37'(product_c) + 37'(product_s)) >>> 15);
  end

  // round and saturate, I in stage 5 and Q in stage 6
  // (x + 2^15) >> 16 is taken as (x >> 15 + 1) >> 1, so only the top bits are kept
  logic signed [20:0] rounded;
  logic               limit;
  logic               limit_i;
  logic [15:0]        clipped;

  assign rounded = sum[21:1] + 21'(sum[0]);
  assign limit = rounded > 21'sd32767 || rounded < -21'sd32768;
  assign clipped = !limit ? rounded[15:0] : rounded < 0 ? 16'h8000 : 16'h7FFF;

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      out_i <= clipped;
      limit_i <= limit;
    end
    if (stage[6]) begin
      out_q <= clipped;
      out_saturated <= limit_i || limit;
    end
  end

endmodule
