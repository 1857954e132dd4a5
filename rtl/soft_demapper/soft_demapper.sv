module soft_demapper (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        eq_valid,
  input  logic        eq_first,
  input  logic        eq_stream,
  input  logic [15:0] eq_i,
  input  logic [15:0] eq_q,
  input  logic [15:0] eq_scale,
  input  logic [3:0]  eq_order,
  input  logic        eq_erase,
  input  logic [15:0] eq_symbol,

  output logic        sd_valid,
  output logic        sd_first,
  output logic        sd_stream,
  output logic [31:0] sd_word,
  output logic        sd_clip
);

  localparam int W = 23;
  localparam int STAGES = 5;

  // input stage
  logic in_valid, in_first, in_stream, in_zero;
  logic signed [17:0] in_i, in_q, in_scale, in_spacing;
  logic [2:0] in_bits;
  logic [7:0] in_header;
  logic [2:0] in_position;
  logic [2:0] position [2];

  function automatic logic [16:0] spacing_of(input logic [3:0] order);
    case (order)
      4'd2: return 17'd92682;
      4'd4: return 17'd41449;
      4'd6: return 17'd20225;
      4'd8: return 17'd10053;
      4'd10: return 17'd5019;
      default: return 17'd0;
    endcase
  endfunction

  function automatic logic order_valid(input logic [3:0] order);
    return order == 4'd2 || order == 4'd4 || order == 4'd6 || order == 4'd8 || order == 4'd10;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_stream <= 1'b0;
      in_zero <= 1'b0;
      in_i <= '0;
      in_q <= '0;
      in_scale <= '0;
      in_spacing <= '0;
      in_bits <= '0;
      in_header <= '0;
      in_position <= '0;
      position[0] <= '0;
      position[1] <= '0;
    end else begin
      in_valid <= eq_valid;
      if (eq_valid) begin
        in_first <= eq_first;
        in_stream <= eq_stream;
        in_zero <= eq_erase || !order_valid(eq_order);
        in_i <= 18'(signed'(eq_i));
        in_q <= 18'(signed'(eq_q));
        in_scale <= {2'b00, eq_scale};
        in_spacing <= {1'b0, spacing_of(eq_order)};
        in_bits <= eq_order[3:1];
        in_header <= {eq_stream, eq_erase, eq_order, eq_symbol[1:0]};
        in_position <= eq_first ? 3'd0 : position[eq_stream];
        position[eq_stream] <= (eq_first ? 3'd0 : position[eq_stream]) == 3'd4
                             ? 3'd4 : (eq_first ? 3'd1 : position[eq_stream] + 3'd1);
      end
    end
  end

  // products on MULT18X18D
  logic m_valid, m_first, m_stream, m_zero;
  logic [2:0] m_bits;
  logic [7:0] m_header;
  logic [2:0] m_position;
  logic signed [35:0] product_i, product_q, product_spacing;

  // the products take no reset. m_valid and the stage flags beside them are cleared, so a product left
  // from before a reset is never used.
  dsp_product scale_i (.clk, .a(in_scale), .b(in_i), .product(product_i));
  dsp_product scale_q (.clk, .a(in_scale), .b(in_q), .product(product_q));
  dsp_product scale_spacing (.clk, .a(in_scale), .b(in_spacing), .product(product_spacing));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      {m_first, m_stream, m_zero, m_bits, m_header, m_position} <= '0;
    end else begin
      m_valid <= in_valid;
      {m_first, m_stream, m_zero, m_bits, m_header, m_position}
        <= {in_first, in_stream, in_zero, in_bits, in_header, in_position};
    end
  end

  // scaled coordinates and spacing in units of 2**-8 LLR
  logic r_valid, r_first, r_stream, r_zero;
  logic [2:0] r_bits;
  logic [7:0] r_header;
  logic [2:0] r_position;
  logic signed [W-1:0] r_i, r_q;
  logic [16:0] r_spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      {r_first, r_stream, r_zero, r_bits, r_header, r_position} <= '0;
      r_i <= '0;
      r_q <= '0;
      r_spacing <= '0;
    end else begin
      r_valid <= m_valid;
      {r_first, r_stream, r_zero, r_bits, r_header, r_position}
        <= {m_first, m_stream, m_zero, m_bits, m_header, m_position};
      r_i <= W'((product_i + 36'sd2048) >>> 12);
      r_q <= W'((product_q + 36'sd2048) >>> 12);
      r_spacing <= 17'((product_spacing + 36'sd65536) >>> 17);
    end
  end

  // boundary distances, one bit of each axis per stage
  logic s_valid [STAGES];
  logic s_first [STAGES];
  logic s_stream [STAGES];
  logic s_zero [STAGES];
  logic [2:0] s_bits [STAGES];
  logic [7:0] s_header [STAGES];
  logic [2:0] s_position [STAGES];
  logic [16:0] s_spacing [STAGES];
  logic signed [W-1:0] s_i [STAGES];
  logic signed [W-1:0] s_q [STAGES];
  logic [2:0] s_llr [STAGES][10];
  logic s_clip [STAGES];

  function automatic logic signed [W-1:0] fold(input logic signed [W-1:0] metric,
                                               input logic [W-1:0] boundary);
    return metric[W-1] ? -metric - signed'(boundary) : metric - signed'(boundary);
  endfunction

  function automatic logic [3:0] llr_of(input logic signed [W-1:0] metric);
    logic signed [W-9:0] rounded;
    rounded = (W-8)'((metric + W'(128)) >>> 8);
    if (rounded > 3)
      return {1'b1, 3'd3};
    else if (rounded < -3)
      return {1'b1, 3'b101};
    else
      return {1'b0, rounded[2:0]};
  endfunction

  // stage temporaries get a reset value too, or yosys reads them as flops without one
  always_ff @(posedge clk or negedge rst_n) begin
    logic p_valid, p_first, p_stream, p_zero, p_clip;
    logic [2:0] p_bits, p_position;
    logic [7:0] p_header;
    logic [16:0] p_spacing;
    logic signed [W-1:0] p_i, p_q;
    logic [W-1:0] boundary;
    logic [3:0] llr_i, llr_q;

    if (!rst_n) begin
      {p_valid, p_first, p_stream, p_zero, p_clip} = '0;
      {p_bits, p_position, p_header, p_spacing} = '0;
      {p_i, p_q, boundary, llr_i, llr_q} = '0;
      for (int s = 0; s < STAGES; s++) begin
        s_valid[s] <= 1'b0;
        s_first[s] <= 1'b0;
        s_stream[s] <= 1'b0;
        s_zero[s] <= 1'b0;
        s_bits[s] <= '0;
        s_header[s] <= '0;
        s_position[s] <= '0;
        s_spacing[s] <= '0;
        s_i[s] <= '0;
        s_q[s] <= '0;
        s_clip[s] <= 1'b0;
        for (int j = 0; j < 10; j++)
          s_llr[s][j] <= '0;
      end
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        if (s == 0) begin
          {p_valid, p_first, p_stream, p_zero, p_bits, p_header, p_position}
            = {r_valid, r_first, r_stream, r_zero, r_bits, r_header, r_position};
          p_spacing = r_spacing;
          p_i = r_i;
          p_q = r_q;
          p_clip = 1'b0;
        end else begin
          {p_valid, p_first, p_stream, p_zero, p_bits, p_header, p_position}
            = {s_valid[s-1], s_first[s-1], s_stream[s-1], s_zero[s-1], s_bits[s-1],
               s_header[s-1], s_position[s-1]};
          p_spacing = s_spacing[s-1];
          p_i = s_i[s-1];
          p_q = s_q[s-1];
          p_clip = s_clip[s-1];
          for (int j = 0; j < 10; j++)
            s_llr[s][j] <= s_llr[s-1][j];
        end

        // the metric entering stage s belongs to axis bit s
        llr_i = llr_of(p_i);
        llr_q = llr_of(p_q);
        if (s == 0) begin
          for (int j = 2; j < 10; j++)
            s_llr[s][j] <= '0;
        end
        if (3'(s) < p_bits && !p_zero) begin
          s_llr[s][2*s] <= llr_i[2:0];
          s_llr[s][2*s+1] <= llr_q[2:0];
          p_clip = p_clip || llr_i[3] || llr_q[3];
        end else begin
          s_llr[s][2*s] <= '0;
          s_llr[s][2*s+1] <= '0;
        end

        boundary = W'(p_spacing) << (p_bits - 3'(s) - 3'd1);
        s_i[s] <= fold(p_i, boundary);
        s_q[s] <= fold(p_q, boundary);

        s_valid[s] <= p_valid;
        s_first[s] <= p_first;
        s_stream[s] <= p_stream;
        s_zero[s] <= p_zero;
        s_bits[s] <= p_bits;
        s_header[s] <= p_header;
        s_position[s] <= p_position;
        s_spacing[s] <= p_spacing;
        s_clip[s] <= p_clip;
      end
    end
  end

  // word with header bits
  logic [29:0] llr_field;
  logic [1:0] header_bits;
  logic [7:0] last_header;
  logic [2:0] last_position;

  assign last_header = s_header[STAGES-1];
  assign last_position = s_position[STAGES-1];

  for (genvar j = 0; j < 10; j++) begin : field
    assign llr_field[3*j +: 3] = s_llr[STAGES-1][j];
  end

  assign header_bits = last_position[2] ? 2'b00
                     : 2'(last_header >> (3'd6 - {last_position[1:0], 1'b0}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_valid <= 1'b0;
      sd_first <= 1'b0;
      sd_stream <= 1'b0;
      sd_word <= '0;
      sd_clip <= 1'b0;
    end else begin
      sd_valid <= s_valid[STAGES-1];
      sd_first <= s_first[STAGES-1];
      sd_stream <= s_stream[STAGES-1];
      sd_word <= {header_bits, llr_field};
      sd_clip <= s_valid[STAGES-1] && s_clip[STAGES-1];
    end
  end

  logic unused;
  assign unused = ^eq_symbol[15:2];

endmodule
