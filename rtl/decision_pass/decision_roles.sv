module decision_roles (
  input  logic               clk,

  input  logic [8:0]         u,
  input  logic [5:0]         position,
  input  logic [1:0]         state_a,
  input  logic [1:0]         state_b,

  output logic               data,
  output logic signed [9:0]  pilot_a_i,
  output logic signed [9:0]  pilot_a_q,
  output logic signed [9:0]  pilot_b_i,
  output logic signed [9:0]  pilot_b_q
);

  // the answer comes three cycles after the address. the ROM's own output is registered again
  // before the decoding, because the block RAM's clock-to-output delay alone is half the period.

  localparam int PILOT_CYCLE = 42;
  localparam logic signed [9:0] PILOT_VALUE = 10'sd384;

  logic [5:0] comb;
  logic continual, continual_b;
  logic [1:0] sign;

  decision_roles_rom rom (.clk, .u, .comb, .continual, .continual_b, .sign);

  logic [5:0] position_1, comb_b;
  logic [1:0] state_a_1, state_b_1;
  logic scattered_a, scattered_b, pilot_a, pilot_b, data_next;
  logic [5:0] comb_1;
  logic continual_1, continual_b_1;
  logic [1:0] sign_1;
  logic [5:0] position_2;
  logic [1:0] state_a_2, state_b_2;

  always_ff @(posedge clk) begin
    position_1 <= position;
    state_a_1 <= state_a;
    state_b_1 <= state_b;
    position_2 <= position_1;
    state_a_2 <= state_a_1;
    state_b_2 <= state_b_1;
    comb_1 <= comb;
    continual_1 <= continual;
    continual_b_1 <= continual_b;
    sign_1 <= sign;
  end

  assign comb_b = position_2 >= 6'(PILOT_CYCLE / 2) ? position_2 - 6'(PILOT_CYCLE / 2)
                                                     : position_2 + 6'(PILOT_CYCLE / 2);
  assign scattered_a = !continual_1 && comb_1 == position_2;
  assign scattered_b = !continual_1 && comb_1 == comb_b;
  assign pilot_a = (continual_1 && !continual_b_1) || scattered_a;
  assign pilot_b = (continual_1 && continual_b_1) || scattered_b;
  assign data_next = !pilot_a && !pilot_b;

  // continual pilots turn by the polarization's DQPSK state, scattered pilots stay on the real axis
  function automatic logic signed [19:0] pilot_value(input logic pilot, input logic negative, input logic turns,
                                                     input logic [1:0] state);
    logic signed [9:0] base;
    logic [1:0] quarter;
    base = negative ? -PILOT_VALUE : PILOT_VALUE;
    quarter = turns ? state : 2'd0;
    if (!pilot) return '0;
    case (quarter)
      2'd0: return {10'sd0, base};
      2'd1: return {base, 10'sd0};
      2'd2: return {10'sd0, -base};
      default: return {-base, 10'sd0};
    endcase
  endfunction

  always_ff @(posedge clk) begin
    data <= data_next;
    {pilot_a_q, pilot_a_i} <= pilot_value(pilot_a, sign_1[0], continual_1, state_a_2);
    {pilot_b_q, pilot_b_i} <= pilot_value(pilot_b, sign_1[1], continual_1, state_b_2);
  end

endmodule
