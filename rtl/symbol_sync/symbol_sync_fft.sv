module symbol_sync_fft (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  output logic               idle,
  output logic [8:0]         read_address,
  input  logic [31:0]        read_data,
  output logic               out_valid,
  output logic [8:0]         out_position,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [3:0]         saturations
);

  // element m reaches each stage input at count m + D
  localparam int D_BF0 = 2;
  localparam int D_BF1 = D_BF0 + 3;
  localparam int D_ROT2 = D_BF1 + 4;
  localparam int D_BF2 = D_ROT2 + 5;
  localparam int D_BF3 = D_BF2 + 6;
  localparam int D_ROT4 = D_BF3 + 10;
  localparam int D_BF4 = D_ROT4 + 5;
  localparam int D_BF5 = D_BF4 + 18;
  localparam int D_ROT6 = D_BF5 + 34;
  localparam int D_BF6 = D_ROT6 + 5;
  localparam int D_BF7 = D_BF6 + 66;
  localparam int D_ROT8 = D_BF7 + 130;
  localparam int D_BF8 = D_ROT8 + 5;
  localparam int D_OUT = D_BF8 + 258;
  localparam logic [10:0] END = 11'(D_OUT + 512);

  logic [10:0] count, count_next;
  logic frame;
  logic reading, reading_d;

  always_comb begin
    count_next = count;
    if (start) count_next = '0;
    else if (!idle) count_next = count + 1'b1;
  end

  // after reset the pipeline runs 2,047 cycles on zeros to clear its lines
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= END + 1'b1;
      idle <= 1'b0;
      frame <= 1'b0;
    end else begin
      count <= count_next;
      idle <= count_next == END;
      if (start) frame <= 1'b1;
    end
  end

  assign reading = frame && (count[10:9] == 2'd0);

  always_comb begin
    for (int i = 0; i < 9; i++) read_address[i] = count[8 - i];
  end

  // stage positions
  logic [8:0] pos_bf0, pos_bf1, pos_bf2, pos_bf3, pos_bf4, pos_bf5, pos_bf6, pos_bf7, pos_bf8;
  logic [3:0] pos_rot2;
  logic [5:0] pos_rot4;
  logic [7:0] pos_rot6;
  logic [8:0] pos_rot8;

  always_ff @(posedge clk) begin
    pos_bf0 <= count_next[8:0] - 9'(D_BF0);
    pos_bf1 <= count_next[8:0] - 9'(D_BF1);
    pos_rot2 <= count_next[3:0] - 4'(D_ROT2 - 1);
    pos_bf2 <= count_next[8:0] - 9'(D_BF2);
    pos_bf3 <= count_next[8:0] - 9'(D_BF3);
    pos_rot4 <= count_next[5:0] - 6'(D_ROT4 - 1);
    pos_bf4 <= count_next[8:0] - 9'(D_BF4);
    pos_bf5 <= count_next[8:0] - 9'(D_BF5);
    pos_rot6 <= count_next[7:0] - 8'(D_ROT6 - 1);
    pos_bf6 <= count_next[8:0] - 9'(D_BF6);
    pos_bf7 <= count_next[8:0] - 9'(D_BF7);
    pos_rot8 <= count_next[8:0] - 9'(D_ROT8 - 1);
    pos_bf8 <= count_next[8:0] - 9'(D_BF8);
  end

  // input, zeros outside a frame's read
  logic signed [15:0] x_re, x_im;

  always_ff @(posedge clk) begin
    reading_d <= reading;
    x_re <= reading_d ? $signed(read_data[31:16]) : 16'sd0;
    x_im <= reading_d ? $signed(read_data[15:0]) : 16'sd0;
  end

  logic signed [16:0] re0, im0, re1, im1, re2, im2, re3, im3, re4, im4, re5, im5;
  logic signed [16:0] re6, im6, re7, im7, re8, im8, re9, im9, re10, im10, re11, im11;
  logic [12:0] saturated;

  symbol_sync_butterfly #(.STAGE(0), .IN_WIDTH(16), .SHIFT(1)) bf0 (
    .clk(clk), .rst(rst), .position(pos_bf0), .in_re(x_re), .in_im(x_im),
    .out_re(re0), .out_im(im0), .saturated(saturated[0]));

  symbol_sync_butterfly #(.STAGE(1), .SHIFT(0), .ROTATE(1'b1)) bf1 (
    .clk(clk), .rst(rst), .position(pos_bf1), .in_re(re0), .in_im(im0),
    .out_re(re1), .out_im(im1), .saturated(saturated[1]));

  symbol_sync_rotator #(.STAGE(2)) rot2 (
    .clk(clk), .position(pos_rot2), .in_re(re1), .in_im(im1),
    .out_re(re2), .out_im(im2), .saturated(saturated[2]));

  symbol_sync_butterfly #(.STAGE(2), .SHIFT(1)) bf2 (
    .clk(clk), .rst(rst), .position(pos_bf2), .in_re(re2), .in_im(im2),
    .out_re(re3), .out_im(im3), .saturated(saturated[3]));

  symbol_sync_butterfly #(.STAGE(3), .SHIFT(0), .ROTATE(1'b1)) bf3 (
    .clk(clk), .rst(rst), .position(pos_bf3), .in_re(re3), .in_im(im3),
    .out_re(re4), .out_im(im4), .saturated(saturated[4]));

  symbol_sync_rotator #(.STAGE(4)) rot4 (
    .clk(clk), .position(pos_rot4), .in_re(re4), .in_im(im4),
    .out_re(re5), .out_im(im5), .saturated(saturated[5]));

  symbol_sync_butterfly #(.STAGE(4), .SHIFT(1)) bf4 (
    .clk(clk), .rst(rst), .position(pos_bf4), .in_re(re5), .in_im(im5),
    .out_re(re6), .out_im(im6), .saturated(saturated[6]));

  symbol_sync_butterfly #(.STAGE(5), .SHIFT(0), .ROTATE(1'b1)) bf5 (
    .clk(clk), .rst(rst), .position(pos_bf5), .in_re(re6), .in_im(im6),
    .out_re(re7), .out_im(im7), .saturated(saturated[7]));

  symbol_sync_rotator #(.STAGE(6)) rot6 (
    .clk(clk), .position(pos_rot6), .in_re(re7), .in_im(im7),
    .out_re(re8), .out_im(im8), .saturated(saturated[8]));

  symbol_sync_butterfly #(.STAGE(6), .SHIFT(1)) bf6 (
    .clk(clk), .rst(rst), .position(pos_bf6), .in_re(re8), .in_im(im8),
    .out_re(re9), .out_im(im9), .saturated(saturated[9]));

  symbol_sync_butterfly #(.STAGE(7), .SHIFT(0), .ROTATE(1'b1)) bf7 (
    .clk(clk), .rst(rst), .position(pos_bf7), .in_re(re9), .in_im(im9),
    .out_re(re10), .out_im(im10), .saturated(saturated[10]));

  symbol_sync_rotator #(.STAGE(8)) rot8 (
    .clk(clk), .position(pos_rot8), .in_re(re10), .in_im(im10),
    .out_re(re11), .out_im(im11), .saturated(saturated[11]));

  symbol_sync_butterfly #(.STAGE(8), .OUT_WIDTH(16), .SHIFT(1)) bf8 (
    .clk(clk), .rst(rst), .position(pos_bf8), .in_re(re11), .in_im(im11),
    .out_re(out_re), .out_im(out_im), .saturated(saturated[12]));

  // output window
  logic [10:0] out_count;

  assign out_count = count - 11'(D_OUT);
  assign out_valid = frame && (out_count[10:9] == 2'd0);
  assign out_position = out_count[8:0];

  // saturation count in two registered steps, because the stages' flags are spread over the die
  logic [2:0] group_count [4];

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      group_count[group] <= '0;
      if (frame)
        group_count[group] <= 3'(saturated[4 * group]) + 3'(4 * group + 1 < 13 ? saturated[4 * group + 1] : 1'b0)
                              + 3'(4 * group + 2 < 13 ? saturated[4 * group + 2] : 1'b0)
                              + 3'(4 * group + 3 < 13 ? saturated[4 * group + 3] : 1'b0);
    end
    saturations <= 4'(group_count[0]) + 4'(group_count[1]) + 4'(group_count[2]) + 4'(group_count[3]);
  end

endmodule
