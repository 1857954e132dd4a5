`timescale 1ps/1ps

module modem_side #(
  parameter int HEARS = 0,
  parameter int SENDS = 0,
  parameter real REF_PPM = 0.0,
  parameter real DAC_PPM = 0.0,
  parameter real ADC_A_PPM = 0.0,
  parameter real ADC_B_PPM = 0.0,
  parameter logic [31:0] SEED = 32'h1234_5678
) (
  input  logic open
);

  import channel_pkg::*;

  localparam logic [14:0] IDENTITY = 15'h0000;
  localparam logic [14:0] INTERRUPT_ENABLE = 15'h0005;
  localparam logic [14:0] STATUS = 15'h0010;
  localparam logic [14:0] ORDER_IN_FORCE = 15'h0012;
  localparam logic [14:0] ORDER_SCHEDULE = 15'h0013;
  localparam logic [14:0] TX_CONTROL = 15'h0032;
  localparam logic [14:0] DAC_CONTROL = 15'h0033;
  localparam logic [14:0] COUNTER = 15'h0100;
  localparam logic [31:0] IDENTITY_VALUE = 32'h58504943;

  logic ref_clk, dac_clk;
  logic adc_a_enable = 1'b1, adc_b_enable = 1'b1;
  tb_clock #(.PERIOD_PS(40000.0), .PPM(REF_PPM), .DRIFT_PPM_PER_US(0.1), .DRIFT_LIMIT_PPM(2.0))
    reference (.enable(1'b1), .clk(ref_clk));
  tb_clock #(.PERIOD_PS(1.0e6 / 112.0), .PPM(DAC_PPM), .DRIFT_PPM_PER_US(0.2), .DRIFT_LIMIT_PPM(3.0))
    dac_clock (.enable(1'b1), .clk(dac_clk));

  logic adc_a_clk, adc_a_frame, adc_b_clk, adc_b_frame;
  logic [3:0] adc_a_lane, adc_b_lane;
  channel_adc #(.DIRECTION(HEARS), .POL(0), .PPM(ADC_A_PPM), .DRIFT_PPM_PER_US(0.2), .DRIFT_LIMIT_PPM(3.0))
    adc_a (.enable(adc_a_enable), .open(open), .dclk(adc_a_clk), .lane(adc_a_lane), .frame(adc_a_frame));
  channel_adc #(.DIRECTION(HEARS), .POL(1), .PPM(ADC_B_PPM), .DRIFT_PPM_PER_US(-0.2), .DRIFT_LIMIT_PPM(3.0))
    adc_b (.enable(adc_b_enable), .open(open), .dclk(adc_b_clk), .lane(adc_b_lane), .frame(adc_b_frame));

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

  channel_dac #(.DIRECTION(SENDS)) dac (.open(open), .dclk(dac_dclk), .lane(dac_lane), .frame(dac_frame));

  spi_host #(.READ_FLAG(1'b1)) spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  soft_sink sink (.clk(ss_clk), .ss_data(ss_data), .ss_valid(ss_valid), .ss_first(ss_first), .ss_ready(ss_ready));
  companion #(.SEED(SEED)) source (
    .clk(cb_clk), .cb_ready(cb_ready), .cb_data(cb_data), .cb_valid(cb_valid), .cb_first(cb_first));

  tx_probe symbols (
    .clk(dut.dp_clk), .rst_n(dut.dp_rst_n), .symbol_start(dut.tx_symbol_start), .symbol_count(dut.tx_symbol_count),
    .filler(dut.tx_filler), .order_a(dut.tx_order_a), .order_b(dut.tx_order_b), .blank_a(dut.tx_blank_a),
    .blank_b(dut.tx_blank_b), .shift_a(dut.tx_shift_a), .shift_b(dut.tx_shift_b));
  byte_probe taken (
    .clk(dut.dp_clk), .rst_n(dut.dp_rst_n), .byte_read(dut.transmit.byte_read), .byte_data(dut.transmit.byte_data));

  bit spi_busy = 1'b0;
  logic [31:0] status = 32'h0;
  logic [31:0] in_force = 32'h0;
  logic [31:0] schedule = 32'h0;
  bit polling = 1'b0;
  bit logged = 1'b0;

  task automatic spi_read(input logic [14:0] address, output logic [31:0] value);
    while (spi_busy)
      #(100_000);
    spi_busy = 1'b1;
    spi.read(address, value);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] value);
    while (spi_busy)
      #(100_000);
    spi_busy = 1'b1;
    spi.write(address, value);
    spi_busy = 1'b0;
  endtask

  // the companion gets each order register as soon as the host has read it
  task automatic poll(input int poll_ns);
    while (polling) begin
      spi_read(STATUS, status);
      spi_read(ORDER_IN_FORCE, in_force);
      source.in_force = in_force;
      spi_read(ORDER_SCHEDULE, schedule);
      source.schedule = schedule;
      source.known = 1'b1;
      if (logged)
        $display("POLL %0d 0 %08h %08h %08h 0 0 0", $time / 1000, status, in_force, schedule);
      #(poll_ns * 1000);
    end
  endtask

  task automatic start(input int poll_ns);
    logic [31:0] value;
    int tries;
    host_reset_n = 1'b0;
    #(2_000_000);
    host_reset_n = 1'b1;
    tries = 0;
    value = 32'h0;
    while (value !== IDENTITY_VALUE && tries < 40) begin
      spi_read(IDENTITY, value);
      tries++;
    end
    spi_write(INTERRUPT_ENABLE, 32'h3ff);
    spi_write(DAC_CONTROL, 32'h1);
    spi_write(TX_CONTROL, 32'h1);
    polling = 1'b1;
    fork
      poll(poll_ns);
    join_none
    source.traffic = 1'b1;
  endtask

  task automatic read_framing();
    logic [31:0] value;
    spi_read(COUNTER + 15'd10, value);
    $display("FRAMING %0d %0d", $time / 1000, value);
  endtask

endmodule
