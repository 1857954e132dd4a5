module rx_front_end_core (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [3:0]  frame_group,
  input  logic [15:0] lane_groups,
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
  output logic        reload_request
);

  // adc domain
  logic [15:0] word;
  logic        word_valid;
  logic        sample_write;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_ok;
  logic        sample_saturated;

  // a write is never refused at these rates, so full is left unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_full;
  /* verilator lint_on UNUSEDSIGNAL */

  rx_lane_align lane_align (
    .clk         (adc_clk),
    .rst_n       (adc_rst_n),
    .frame_group (frame_group),
    .lane_groups (lane_groups),
    .word        (word),
    .word_valid  (word_valid)
  );

  rx_decimator decimator (
    .clk              (adc_clk),
    .rst_n            (adc_rst_n),
    .word             (word),
    .word_valid       (word_valid),
    .spectral_invert  (spectral_invert),
    .sample_write     (sample_write),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .sample_ok        (sample_ok),
    .sample_saturated (sample_saturated)
  );

  // crossing, emptied on both sides by either reset
  logic [33:0] fifo_data;
  logic        fifo_empty;

  async_fifo #(.WIDTH(34), .ADDR_WIDTH(4)) sample_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (adc_rst_n),
    .wr_en    (sample_write),
    .wr_data  ({sample_saturated, sample_ok, sample_i, sample_q}),
    .wr_full  (fifo_full),
    .rd_clk   (dp_clk),
    .rd_rst_n (dp_rst_n),
    .rd_en    (1'b1),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  // dp domain, held while the adc domain is in reset
  logic run_rst_n;
  logic bb_saturated;
  logic running;
  logic running_seen;

  reset_sync run_reset (
    .clk    (dp_clk),
    .arst_n (adc_rst_n & dp_rst_n),
    .rst_n  (run_rst_n)
  );

  rx_rotator rotator (
    .clk              (dp_clk),
    .rst_n            (run_rst_n),
    .dp_rst_n         (dp_rst_n),
    .nco_step         (nco_step),
    .nco_load         (nco_load),
    .nco_sample       (nco_sample),
    .sample_valid     (!fifo_empty),
    .sample_i         (fifo_data[31:16]),
    .sample_q         (fifo_data[15:0]),
    .sample_ok        (fifo_data[32]),
    .sample_saturated (fifo_data[33]),
    .bb_valid         (bb_valid),
    .bb_i             (bb_i),
    .bb_q             (bb_q),
    .bb_ok            (bb_ok),
    .bb_saturated     (bb_saturated)
  );

  always_ff @(posedge dp_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // reload request and counter, kept through an adc reset
  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      running_seen <= 1'b0;
      reload_request <= 1'b0;
      saturation_count <= '0;
    end else begin
      running_seen <= running;
      reload_request <= running && !running_seen;
      if (bb_valid && bb_saturated && !(&saturation_count)) begin
        saturation_count <= saturation_count + 16'd1;
      end
    end
  end

endmodule
