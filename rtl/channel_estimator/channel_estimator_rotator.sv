module channel_estimator_rotator (
  input  logic               clk,
  input  logic               rst,

  input  logic signed [23:0] timing_a,
  input  logic signed [23:0] timing_b,
  input  logic [23:0]        start_a,
  input  logic [23:0]        start_b,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic               in_first,
  input  logic [8:0]         in_u,
  input  logic signed [15:0] in_a_i,
  input  logic signed [15:0] in_a_q,
  input  logic signed [15:0] in_b_i,
  input  logic signed [15:0] in_b_q,

  output logic               out_valid,
  output logic               out_first,
  output logic [8:0]         out_u,
  output logic signed [15:0] out_a_i,
  output logic signed [15:0] out_a_q,
  output logic signed [15:0] out_b_i,
  output logic signed [15:0] out_b_q,
  output logic               saturated
);

  localparam logic [8:0] FIRST_POSITIVE = 9'(xpic_pkg::USED_BINS / 2);
  localparam int DEPTH = 6;

  // angle of each bin in 2**-24 turns, from the angle at k = -216 down by timing a bin and twice across dc
  logic accept, taken;
  logic [23:0] angle_a, angle_b;
  logic [8:0] u_0;
  logic first_0;
  logic signed [15:0] a_i_0, a_q_0, b_i_0, b_q_0;

  assign accept = in_valid && in_ready;
  assign in_ready = !taken && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
    if (accept) begin
      if (in_first) begin
        angle_a <= start_a;
        angle_b <= start_b;
      end else begin
        angle_a <= angle_a - (timing_a << (in_u == FIRST_POSITIVE));
        angle_b <= angle_b - (timing_b << (in_u == FIRST_POSITIVE));
      end
      u_0 <= in_u;
      first_0 <= in_first;
      {a_i_0, a_q_0, b_i_0, b_q_0} <= {in_a_i, in_a_q, in_b_i, in_b_q};
    end
  end

  // polarization A then B through one phasor table and one complex multiplier
  logic issue, issue_b;
  logic [11:0] rounded;
  logic [1:0] quadrant, quadrant_read;
  logic [DEPTH-1:0] valid_pipe, b_pipe;
  logic signed [15:0] y_i [3];
  logic signed [15:0] y_q [3];
  logic [16:0] rom_cos, rom_sin;
  logic signed [17:0] cosine, sine;
  logic signed [17:0] sum_y, difference_phasor, sum_phasor, cosine_3;
  logic signed [15:0] y_i_3, y_q_3;
  logic signed [35:0] k1, k2, k3;
  logic signed [35:0] re, im;
  logic signed [15:0] re_word, im_word;
  logic re_over, im_over;

  assign issue = taken || (valid_pipe[0] && !b_pipe[0]);
  assign issue_b = !taken;
  assign rounded = 12'(((issue_b ? angle_b : angle_a) + 24'd2048) >> 12);

  channel_estimator_sine_rom table_rom (.clk(clk), .index(rounded[9:0]), .cosine(rom_cos), .sine(rom_sin));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      b_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], issue};
      b_pipe <= {b_pipe[DEPTH-2:0], issue && issue_b};
    end

    // stage 1, table read
    quadrant <= rounded[11:10];
    y_i[0] <= issue_b ? b_i_0 : a_i_0;
    y_q[0] <= issue_b ? b_q_0 : a_q_0;

    // stage 2, table output register
    quadrant_read <= quadrant;
    y_i[1] <= y_i[0];
    y_q[1] <= y_q[0];

    // stage 3, quadrant
    case (quadrant_read)
      2'd0: begin cosine <= signed'({1'b0, rom_cos}); sine <= signed'({1'b0, rom_sin}); end
      2'd1: begin cosine <= -signed'({1'b0, rom_sin}); sine <= signed'({1'b0, rom_cos}); end
      2'd2: begin cosine <= -signed'({1'b0, rom_cos}); sine <= -signed'({1'b0, rom_sin}); end
      default: begin cosine <= signed'({1'b0, rom_sin}); sine <= -signed'({1'b0, rom_cos}); end
    endcase
    y_i[2] <= y_i[1];
    y_q[2] <= y_q[1];

    // stage 4, operands of the three-product form
    sum_y <= 18'(y_i[2]) + 18'(y_q[2]);
    difference_phasor <= sine - cosine;
    sum_phasor <= cosine + sine;
    cosine_3 <= cosine;
    y_i_3 <= y_i[2];
    y_q_3 <= y_q[2];
  end

  // stage 5, products
  dsp_product k1_multiplier (.clk(clk), .a(cosine_3), .b(sum_y), .product(k1));
  dsp_product #(.A_WIDTH(16), .P_WIDTH(36)) k2_multiplier (
    .clk(clk), .a(y_i_3), .b(difference_phasor), .product(k2)
  );
  dsp_product #(.A_WIDTH(16), .P_WIDTH(36)) k3_multiplier (
    .clk(clk), .a(y_q_3), .b(sum_phasor), .product(k3)
  );

  // stage 6, rotated value, rounded to s16.15
  always_ff @(posedge clk) begin
    re <= (k1 - k3 + 36'sd32768) >>> 16;
    im <= (k1 + k2 + 36'sd32768) >>> 16;
  end

  assign re_over = re > 36'sd32767 || re < -36'sd32768;
  assign im_over = im > 36'sd32767 || im < -36'sd32768;
  assign re_word = re_over ? (re[35] ? -16'sd32768 : 16'sd32767) : re[15:0];
  assign im_word = im_over ? (im[35] ? -16'sd32768 : 16'sd32767) : im[15:0];

  // stage 7, both polarizations out together
  logic [8:0] u_pipe [DEPTH];
  logic first_pipe [DEPTH];

  always_ff @(posedge clk) begin
    u_pipe[0] <= u_0;
    first_pipe[0] <= first_0;
    for (int i = 1; i < DEPTH; i++) begin
      u_pipe[i] <= u_pipe[i-1];
      first_pipe[i] <= first_pipe[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      out_valid <= valid_pipe[DEPTH-1] && b_pipe[DEPTH-1];
      saturated <= valid_pipe[DEPTH-1] && (re_over || im_over);
    end
    if (valid_pipe[DEPTH-1] && !b_pipe[DEPTH-1]) begin
      out_a_i <= re_word;
      out_a_q <= im_word;
    end
    if (valid_pipe[DEPTH-1] && b_pipe[DEPTH-1]) begin
      out_b_i <= re_word;
      out_b_q <= im_word;
      out_u <= u_pipe[DEPTH-1];
      out_first <= first_pipe[DEPTH-1];
    end
  end

endmodule
