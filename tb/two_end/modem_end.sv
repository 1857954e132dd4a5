`timescale 1ps/1ps

module modem_end #(
  parameter int END = 0,
  parameter real REF_PPM = 0.0,
  parameter real DAC_PPM = 0.0,
  parameter real ADC_A_PPM = 0.0,
  parameter real ADC_B_PPM = 0.0,
  parameter real DRIFT_PPM_PER_US = 0.5,
  parameter real DRIFT_LIMIT_PPM = 10.0,
  parameter logic [31:0] SEED = 32'h1234_5678
) (
  input  logic open
);

  // clocks of this end
  logic ref_clk, dac_clk;
  logic adc_a_enable = 1'b1, adc_b_enable = 1'b1;
  tb_clock #(.PERIOD_PS(40000.0), .PPM(REF_PPM), .DRIFT_PPM_PER_US(DRIFT_PPM_PER_US / 2.0),
             .DRIFT_LIMIT_PPM(DRIFT_LIMIT_PPM / 2.0))
    reference (.enable(1'b1), .clk(ref_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(DAC_PPM), .DRIFT_PPM_PER_US(DRIFT_PPM_PER_US),
             .DRIFT_LIMIT_PPM(DRIFT_LIMIT_PPM))
    dac_clock (.enable(1'b1), .clk(dac_clk));

  // this end hears the other end's DAC, which is direction 1 - END
  logic adc_a_clk, adc_a_frame, adc_b_clk, adc_b_frame;
  logic [3:0] adc_a_lane, adc_b_lane;
  channel_adc #(.DIRECTION(1 - END), .POL(0), .PPM(ADC_A_PPM), .DRIFT_PPM_PER_US(DRIFT_PPM_PER_US),
                .DRIFT_LIMIT_PPM(DRIFT_LIMIT_PPM))
    adc_a (.enable(adc_a_enable), .open(open), .dclk(adc_a_clk), .lane(adc_a_lane), .frame(adc_a_frame));
  channel_adc #(.DIRECTION(1 - END), .POL(1), .PPM(ADC_B_PPM), .DRIFT_PPM_PER_US(-DRIFT_PPM_PER_US),
                .DRIFT_LIMIT_PPM(DRIFT_LIMIT_PPM))
    adc_b (.enable(adc_b_enable), .open(open), .dclk(adc_b_clk), .lane(adc_b_lane), .frame(adc_b_frame));

  // device
  logic host_reset_n = 1'b1;
  logic [7:0] dac_lane;
  logic dac_frame, dac_dclk;
  logic spi_sclk, spi_cs_n, spi_mosi, spi_miso, host_irq;
  logic ss_clk, ss_valid, ss_first, ss_ready;
  logic [31:0] ss_data;
  logic cb_clk, cb_valid, cb_first, cb_ready;
  logic [7:0] cb_data;

  xpic_modem_top dut (
    .ref_clk(ref_clk), .host_reset_n(host_reset_n),
    .adc_a_clk(adc_a_clk), .adc_a_frame(adc_a_frame), .adc_a_lane(adc_a_lane),
    .adc_b_clk(adc_b_clk), .adc_b_frame(adc_b_frame), .adc_b_lane(adc_b_lane),
    .dac_clk(dac_clk), .dac_lane(dac_lane), .dac_frame(dac_frame), .dac_dclk(dac_dclk),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .host_irq(host_irq),
    .ss_clk(ss_clk), .ss_data(ss_data), .ss_valid(ss_valid), .ss_first(ss_first), .ss_ready(ss_ready),
    .cb_clk(cb_clk), .cb_data(cb_data), .cb_valid(cb_valid), .cb_first(cb_first), .cb_ready(cb_ready)
  );

  channel_dac #(.DIRECTION(END)) dac (.open(open), .dclk(dac_dclk), .lane(dac_lane), .frame(dac_frame));

  // host and companion device
  spi_host #(.READ_FLAG(1'b1)) spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  ss_sink #(.PLUSARG(END == 0 ? "near_ss_file" : "far_ss_file")) sink (
    .clk(ss_clk), .ss_data(ss_data), .ss_valid(ss_valid), .ss_first(ss_first), .ss_ready(ss_ready));

  logic traffic = 1'b0;
  int pair_bytes;
  coded_source #(.SEED(SEED)) source (
    .clk(cb_clk), .cb_ready(cb_ready), .traffic(traffic), .pair_bytes(pair_bytes), .cb_data(cb_data),
    .cb_valid(cb_valid), .cb_first(cb_first));

  // probes
  record_probe records (
    .clk(dut.dp_clk), .rst_n(dut.dp_rst_n), .rec_valid(dut.rec_valid), .rec_first(dut.rec_first),
    .rec_symbol(dut.rec_symbol), .rec_position(dut.rec_position), .rec_order_a(dut.rec_order_a),
    .rec_order_b(dut.rec_order_b), .rec_blanked_a(dut.rec_blanked_a), .rec_blanked_b(dut.rec_blanked_b),
    .rec_erased_a(dut.rec_erased_a), .rec_erased_b(dut.rec_erased_b), .rec_filler(dut.rec_filler),
    .rec_gain_a_i(dut.rec_gain_a_i), .rec_gain_a_q(dut.rec_gain_a_q), .rec_gain_b_i(dut.rec_gain_b_i),
    .rec_gain_b_q(dut.rec_gain_b_q), .mode_2x2(dut.mode_2x2));

  logic capture_passes = 1'b0;

  pass_probe pass_1 (
    .clk(dut.dp_clk), .rst(!dut.dp_rst_n), .capture(capture_passes), .out_valid(dut.passes.pass_1.out_valid),
    .out_first(dut.passes.pass_1.out_first), .out_symbol(dut.passes.pass_1.out_symbol),
    .out_s_a_i(dut.passes.pass_1.out_s_a_i), .out_s_a_q(dut.passes.pass_1.out_s_a_q),
    .out_s_b_i(dut.passes.pass_1.out_s_b_i), .out_s_b_q(dut.passes.pass_1.out_s_b_q),
    .out_z_a_i(dut.passes.pass_1.out_z_a_i), .out_z_a_q(dut.passes.pass_1.out_z_a_q),
    .out_z_b_i(dut.passes.pass_1.out_z_b_i), .out_z_b_q(dut.passes.pass_1.out_z_b_q));
  pass_probe pass_2 (
    .clk(dut.dp_clk), .rst(!dut.dp_rst_n), .capture(capture_passes), .out_valid(dut.passes.pass_2.out_valid),
    .out_first(dut.passes.pass_2.out_first), .out_symbol(dut.passes.pass_2.out_symbol),
    .out_s_a_i(dut.passes.pass_2.out_s_a_i), .out_s_a_q(dut.passes.pass_2.out_s_a_q),
    .out_s_b_i(dut.passes.pass_2.out_s_b_i), .out_s_b_q(dut.passes.pass_2.out_s_b_q),
    .out_z_a_i(dut.passes.pass_2.out_z_a_i), .out_z_a_q(dut.passes.pass_2.out_z_a_q),
    .out_z_b_i(dut.passes.pass_2.out_z_b_i), .out_z_b_q(dut.passes.pass_2.out_z_b_q));
  pass_probe pass_3 (
    .clk(dut.dp_clk), .rst(!dut.dp_rst_n), .capture(capture_passes), .out_valid(dut.passes.pass_3.out_valid),
    .out_first(dut.passes.pass_3.out_first), .out_symbol(dut.passes.pass_3.out_symbol),
    .out_s_a_i(dut.passes.pass_3.out_s_a_i), .out_s_a_q(dut.passes.pass_3.out_s_a_q),
    .out_s_b_i(dut.passes.pass_3.out_s_b_i), .out_s_b_q(dut.passes.pass_3.out_s_b_q),
    .out_z_a_i(dut.passes.pass_3.out_z_a_i), .out_z_a_q(dut.passes.pass_3.out_z_a_q),
    .out_z_b_i(dut.passes.pass_3.out_z_b_i), .out_z_b_q(dut.passes.pass_3.out_z_b_q));

`ifdef TX_CHAIN
  `include "tx_hooks.svh"
`else
  assign pair_bytes = 0;
`endif

  task automatic open_logs(input string folder);
    string prefix;
    prefix = {folder, END == 0 ? "/near_" : "/far_"};
    source.open_log({prefix, "bytes.txt"});
    records.open_log({prefix, "records.txt"});
    pass_1.open_log({prefix, "pass_1.txt"});
    pass_2.open_log({prefix, "pass_2.txt"});
    pass_3.open_log({prefix, "pass_3.txt"});
`ifdef TX_CHAIN
    symbols.open_log({prefix, "tx.txt"});
    pairs.open_log({prefix, "pairs.txt"});
`endif
  endtask

endmodule
