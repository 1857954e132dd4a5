module tx_front_ooc (
  input  logic             clk,
  input  logic             rst,
  input  logic             dac_running,
  input  logic             symbol_start,

  input  logic [7:0]       cb_data,
  input  logic             cb_valid,
  input  logic             cb_first,
  output logic             cb_ready,
  output logic             coded_stall,
  output logic             framing_error,
  output logic             order_discard,

  input  logic [3:0]       order_a,
  input  logic [3:0]       order_b,
  input  logic             blank_a,
  input  logic             blank_b,
  input  logic [41:0]      frame_a,
  input  logic [41:0]      frame_b,
  input  logic [16:0]      order_schedule,

  output logic             map_busy,
  output logic             map_valid,
  output logic             map_first,
  output logic [1:0][17:0] map_i,
  output logic [1:0][17:0] map_q,
  output logic             symbol_filler,
  output logic [15:0]      symbol_count,
  output logic [5:0]       position
);

  logic pair_ready, pair_stale, pair_take, pair_drop;
  logic [1:0] pair_blank, byte_read;
  logic [1:0][7:0] byte_data;
  logic signed [17:0] words_i [2];
  logic signed [17:0] words_q [2];

  tx_intake intake (.*);

  tx_symbol mapper (
      .map_i(words_i),
      .map_q(words_q),
      .*
  );

  assign map_i = {words_i[1], words_i[0]};
  assign map_q = {words_q[1], words_q[0]};

endmodule
