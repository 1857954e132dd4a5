module rx_front_end (
  input  logic        adc_eclk,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        adc_ddr_rst,
  input  logic        adc_frame,
  input  logic [3:0]  adc_lane,
  input  logic        spectral_invert,

  input  logic        dp_clk,
  input  logic        dp_rst_n,
  input  logic [23:0] nco_step,
  input  logic        nco_load,
  input  logic [7:0]  nco_sample,
  output logic        bb_valid,
  output logic [15:0] bb_i,
  output logic [15:0] bb_q,
  output logic        bb_ok,
  output logic [15:0] saturation_count,
  output logic        reload_request,

  output logic [15:0] adc_word,
  output logic        adc_word_ok
);

  // lane capture, Q0 is the first bit received and goes to bit 3
  logic [3:0]  frame_group;
  logic [15:0] lane_groups;

  IDDRX2F frame_ddr (
    .D       (adc_frame),
    .SCLK    (adc_clk),
    .ECLK    (adc_eclk),
    .RST     (adc_ddr_rst),
    .ALIGNWD (1'b0),
    .Q0      (frame_group[3]),
    .Q1      (frame_group[2]),
    .Q2      (frame_group[1]),
    .Q3      (frame_group[0])
  );

  for (genvar lane = 0; lane < 4; lane++) begin : lane_ddr
    IDDRX2F data_ddr (
      .D       (adc_lane[lane]),
      .SCLK    (adc_clk),
      .ECLK    (adc_eclk),
      .RST     (adc_ddr_rst),
      .ALIGNWD (1'b0),
      .Q0      (lane_groups[15 - 4 * lane]),
      .Q1      (lane_groups[14 - 4 * lane]),
      .Q2      (lane_groups[13 - 4 * lane]),
      .Q3      (lane_groups[12 - 4 * lane])
    );
  end

  // aligned word for the spectrum monitor. The core keeps its aligner's word inside, so a second aligner
  // on the same groups, clock and reset gives the same word. It is removed when the ports are left open.
  rx_lane_align monitor_align (
    .clk         (adc_clk),
    .rst_n       (adc_rst_n),
    .frame_group (frame_group),
    .lane_groups (lane_groups),
    .word        (adc_word),
    .word_valid  (adc_word_ok)
  );

  rx_front_end_core core (
    .adc_clk          (adc_clk),
    .adc_rst_n        (adc_rst_n),
    .frame_group      (frame_group),
    .lane_groups      (lane_groups),
    .spectral_invert  (spectral_invert),
    .dp_clk           (dp_clk),
    .dp_rst_n         (dp_rst_n),
    .nco_step         (nco_step),
    .nco_load         (nco_load),
    .nco_sample       (nco_sample),
    .bb_valid         (bb_valid),
    .bb_i             (bb_i),
    .bb_q             (bb_q),
    .bb_ok            (bb_ok),
    .saturation_count (saturation_count),
    .reload_request   (reload_request)
  );

endmodule
