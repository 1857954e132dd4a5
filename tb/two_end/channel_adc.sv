`timescale 1ps/1ps

module channel_adc #(
  parameter int DIRECTION = 0,
  parameter int POL = 0,
  parameter real PERIOD_PS = 1.0e6 / 112.0,
  parameter real PPM = 0.0,
  parameter real DRIFT_PPM_PER_US = 0.0,
  parameter real DRIFT_LIMIT_PPM = 0.0
) (
  input  logic       enable,
  input  logic       open,
  output logic       dclk,
  output logic [3:0] lane,
  output logic       frame
);

  import channel_pkg::*;

  logic bit_clk;
  logic [1:0] launched = 2'd3;
  logic [15:0] word = 16'h0000;
  longint unsigned words = 0;

  // the bit clock runs at four times the word rate and carries the ADC's offset and drift
  tb_clock #(
    .PERIOD_PS(PERIOD_PS / 4.0),
    .PPM(PPM),
    .DRIFT_PPM_PER_US(DRIFT_PPM_PER_US),
    .DRIFT_LIMIT_PPM(DRIFT_LIMIT_PPM)
  ) bit_clock (
    .enable(enable),
    .clk(bit_clk)
  );

  initial
    dclk = 1'b0;

  // each word is the channel's value at the instant it is launched, so a clock that stops and
  // restarts resumes at the time it restarted
  always @(posedge bit_clk) begin
    if (launched == 2'd3) begin
      word <= open ? 16'(channel_adc(DIRECTION, POL, $realtime)) : 16'h0000;
      words <= words + 1;
    end
    launched <= launched + 2'd1;
  end

  always_comb begin
    for (int l = 0; l < 4; l++)
      lane[l] = word[15 - 4 * l - launched];
    frame = launched < 2'd2;
  end

  // data clock edges fall in the middle of bits 0 and 2
  always @(negedge bit_clk) begin
    if (launched == 2'd0)
      dclk <= 1'b1;
    else if (launched == 2'd2)
      dclk <= 1'b0;
  end

endmodule
