module transmit_chain (
  input  logic               dp_clk,
  input  logic               dp_rst,
  input  logic               dac_clk,
  input  logic               dac_rst_n,

  input  logic [7:0]         cb_data,
  input  logic               cb_valid,
  input  logic               cb_first,
  output logic               cb_ready,

  input  logic               tx_enable,
  input  logic [3:0]         order_a,
  input  logic [3:0]         order_b,
  input  logic               blank_a,
  input  logic               blank_b,
  input  logic [41:0]        frame_a,
  input  logic [41:0]        frame_b,
  input  logic               freq_load,
  input  logic [13:0]        freq_a,
  input  logic [13:0]        freq_b,
  input  logic [16:0]        order_schedule,

  input  logic               output_enable,
  input  logic               spectral_invert,
  output logic [3:0]         lane_bits [8],
  output logic [3:0]         frame_bits,

  output logic               symbol_start,
  output logic [15:0]        symbol_count,
  output logic               filler,
  output logic signed [17:0] shift_a,
  output logic signed [17:0] shift_b,
  output logic               framing_error,
  output logic               coded_stall,
  output logic               order_discard,
  output logic               saturation_a,
  output logic               saturation_b,
  output logic               underflow_a,
  output logic               underflow_b,
  output logic               reload_request
);

  logic dac_running;

  // byte FIFOs
  logic pair_ready, pair_stale, pair_take, pair_drop;
  logic [1:0] pair_blank, byte_read;
  logic [1:0][7:0] byte_data;

  tx_intake intake (
    .clk            (dp_clk),
    .rst            (dp_rst),
    .dac_running    (dac_running),
    .symbol_start   (symbol_start),
    .cb_data        (cb_data),
    .cb_valid       (cb_valid),
    .cb_first       (cb_first),
    .cb_ready       (cb_ready),
    .coded_stall    (coded_stall),
    .framing_error  (framing_error),
    .order_discard  (order_discard),
    .order_a        (order_a),
    .order_b        (order_b),
    .blank_a        (blank_a),
    .blank_b        (blank_b),
    .order_schedule (order_schedule),
    .pair_ready     (pair_ready),
    .pair_stale     (pair_stale),
    .pair_blank     (pair_blank),
    .pair_take      (pair_take),
    .pair_drop      (pair_drop),
    .byte_read      (byte_read),
    .byte_data      (byte_data)
  );

  // mapper
  logic map_busy, map_valid, map_first;
  logic signed [17:0] map_i [2];
  logic signed [17:0] map_q [2];
  logic [5:0] position;

  tx_symbol symbol (
    .clk           (dp_clk),
    .rst           (dp_rst),
    .symbol_start  (symbol_start),
    .order_a       (order_a),
    .order_b       (order_b),
    .blank_a       (blank_a),
    .blank_b       (blank_b),
    .frame_a       (frame_a),
    .frame_b       (frame_b),
    .pair_ready    (pair_ready),
    .pair_stale    (pair_stale),
    .pair_blank    (pair_blank),
    .pair_take     (pair_take),
    .pair_drop     (pair_drop),
    .byte_read     (byte_read),
    .byte_data     (byte_data),
    .map_busy      (map_busy),
    .map_valid     (map_valid),
    .map_first     (map_first),
    .map_i         (map_i),
    .map_q         (map_q),
    .symbol_filler (filler),
    .symbol_count  (symbol_count),
    .position      (position)
  );

  // inverse transforms of both polarizations
  logic fft_valid, fft_first;
  logic [8:0] fft_index;
  logic signed [17:0] fft_i [2];
  logic signed [17:0] fft_q [2];
  logic [1:0] fft_saturated;

  tx_ifft ifft (
    .clk           (dp_clk),
    .rst           (dp_rst),
    .map_valid     (map_valid),
    .map_first     (map_first),
    .map_i         (map_i),
    .map_q         (map_q),
    .fft_valid     (fft_valid),
    .fft_first     (fft_first),
    .fft_index     (fft_index),
    .fft_i         (fft_i),
    .fft_q         (fft_q),
    .fft_saturated (fft_saturated)
  );

  // prefix, pacing and fine frequency shift
  logic [4:0] dac_fill;
  logic dac_write;
  logic [31:0] dac_sample_a, dac_sample_b;
  logic prefix_saturation_a, prefix_saturation_b;

  tx_prefix prefix (
    .clk           (dp_clk),
    .rst           (dp_rst),
    .enable        (tx_enable),
    .map_busy      (map_busy),
    .symbol_start  (symbol_start),
    .fft_valid     (fft_valid),
    .fft_first     (fft_first),
    .fft_index     (fft_index),
    .fft_i         (fft_i),
    .fft_q         (fft_q),
    .fft_saturated (fft_saturated),
    .freq_load     (freq_load),
    .freq_a        (freq_a),
    .freq_b        (freq_b),
    .shift_a       (shift_a),
    .shift_b       (shift_b),
    .dac_fill      (dac_fill),
    .dac_running   (dac_running),
    .dac_write     (dac_write),
    .dac_sample_a  (dac_sample_a),
    .dac_sample_b  (dac_sample_b),
    .saturation_a  (prefix_saturation_a),
    .saturation_b  (prefix_saturation_b)
  );

  // dac side
  logic dac_saturation_a, dac_saturation_b;

  tx_dac dac (
    .clk             (dp_clk),
    .rst             (dp_rst),
    .dac_write       (dac_write),
    .dac_sample_a    (dac_sample_a),
    .dac_sample_b    (dac_sample_b),
    .dac_fill        (dac_fill),
    .dac_running     (dac_running),
    .reload_request  (reload_request),
    .underflow_a     (underflow_a),
    .underflow_b     (underflow_b),
    .saturation_a    (dac_saturation_a),
    .saturation_b    (dac_saturation_b),
    .dac_clk         (dac_clk),
    .dac_rst_n       (dac_rst_n),
    .output_enable   (output_enable),
    .spectral_invert (spectral_invert),
    .lane_bits       (lane_bits),
    .frame_bits      (frame_bits)
  );

  assign saturation_a = prefix_saturation_a || dac_saturation_a;
  assign saturation_b = prefix_saturation_b || dac_saturation_b;

  logic unused;
  assign unused = ^position;

endmodule
