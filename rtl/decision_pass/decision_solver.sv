module decision_solver #(
  parameter int SUM_WIDTH = 24,
  parameter int CO_HALF = 1,
  parameter int CROSS_HALF = 1,
  localparam int PAIRS = 2 * (2 * CO_HALF + 1) + 2 * (2 * CROSS_HALF + 1),
  localparam int PAIR_WIDTH = $clog2(PAIRS)
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         start,
  input  logic                         common_only,
  input  logic [1:0]                   pilots_only,
  input  logic [3:0]                   order_a,
  input  logic [3:0]                   order_b,
  input  logic signed [16:0]           previous_a_i,
  input  logic signed [16:0]           previous_a_q,
  input  logic signed [16:0]           previous_b_i,
  input  logic signed [16:0]           previous_b_q,

  output logic [PAIR_WIDTH-1:0]        sum_index,
  input  logic signed [SUM_WIDTH-1:0]  sum_i,
  input  logic signed [SUM_WIDTH-1:0]  sum_q,

  output logic                         tap_valid,
  output logic [PAIR_WIDTH-1:0]        tap_index,
  output logic signed [11:0]           tap_i,
  output logic signed [11:0]           tap_q,

  output logic                         busy,
  output logic                         done,
  output logic signed [16:0]           centre_a_i,
  output logic signed [16:0]           centre_a_q,
  output logic signed [16:0]           centre_b_i,
  output logic signed [16:0]           centre_b_q,
  output logic signed [16:0]           gain_a_i,
  output logic signed [16:0]           gain_a_q,
  output logic signed [16:0]           gain_b_i,
  output logic signed [16:0]           gain_b_q,
  output logic [2:0]                   saturated
);

  localparam int CO_TAPS = 2 * CO_HALF + 1;
  localparam int CROSS_TAPS = 2 * CROSS_HALF + 1;
  localparam int CENTRE_A = CO_HALF;
  localparam int CENTRE_B = CO_TAPS + 2 * CROSS_TAPS + CO_HALF;
  localparam int DROP = 4;
  localparam int RECIP_PILOTS = 43691;

  // reciprocal of the expected reference sum, round(2**24 / A) per order
  function automatic logic [16:0] recip_of(input logic [3:0] order);
    case (order)
      4'd4: return 17'd31657;
      4'd6: return 17'd32403;
      4'd8: return 17'd32586;
      4'd10: return 17'd32632;
      default: return 17'd28451;
    endcase
  endfunction

  function automatic logic pair_stream(input int pair);
    return pair >= CO_TAPS + CROSS_TAPS;
  endfunction

  function automatic logic pair_reference(input int pair);
    if (pair < CO_TAPS) return 1'b0;
    if (pair < CO_TAPS + CROSS_TAPS) return 1'b1;
    if (pair < CO_TAPS + 2 * CROSS_TAPS) return 1'b0;
    return 1'b1;
  endfunction

  // saturation by the bits above the kept width, and rnd(x, s) as (x >>> s) plus bit s - 1
  function automatic logic outside(input logic signed [23:0] value, input int bits);
    logic signed [23:0] high;
    high = value >>> (bits - 1);
    return high != '0 && high != '1;
  endfunction

  function automatic logic signed [23:0] clip(input logic signed [23:0] value, input int bits);
    logic signed [23:0] limit;
    limit = (24'sd1 <<< (bits - 1)) - 24'sd1;
    if (!outside(value, bits)) return value;
    return value[23] ? ~limit : limit;
  endfunction

  function automatic logic centre_pair(input logic [PAIR_WIDTH-1:0] pair);
    return int'(pair) == CENTRE_A || int'(pair) == CENTRE_B;
  endfunction

  typedef enum logic [2:0] {IDLE, PAIRS_RUN, POWER, DIVIDE, GAIN, FINISH} state_t;

  state_t state;
  logic stream;
  logic [5:0] count;

  // two hard multipliers with registered operands serve the taps, the powers and the gains in turn
  logic signed [17:0] operand_a [2], operand_b [2];
  logic signed [35:0] product [2];

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    dsp_product multiplier (.clk, .a(operand_a[lane]), .b(operand_b[lane]), .product(product[lane]));
  end

  // pair pipeline: fetch, drop, operands, product, rounding, previous gain, saturation
  localparam int STAGES = 9;

  logic [PAIR_WIDTH:0] issue, last_issue;
  logic [STAGES-1:0] pair_valid;
  logic [PAIR_WIDTH-1:0] pair_index [STAGES];
  logic stage_pilots [STAGES], stage_reference [STAGES], stage_stream [STAGES];
  logic signed [SUM_WIDTH-1:0] fetched_i, fetched_q;
  logic signed [23:0] kept_i, kept_q;
  logic signed [17:0] dropped_i, dropped_q;
  logic signed [23:0] rounded_i, rounded_q, value_i, value_q;
  logic [1:0] drop_over, value_over, gain_over;
  logic signed [16:0] centre_i [2], centre_q [2];

  assign last_issue = common_only ? (PAIR_WIDTH+1)'(2) : (PAIR_WIDTH+1)'(PAIRS);
  assign sum_index = common_only ? (issue == 0 ? PAIR_WIDTH'(CENTRE_A) : PAIR_WIDTH'(CENTRE_B))
                                 : PAIR_WIDTH'(issue);

  // a sum of pilots alone keeps its s18.10, every other sum drops to s18.6
  assign kept_i = stage_pilots[3] ? 24'(fetched_i) : 24'(fetched_i >>> DROP) + 24'(fetched_i[DROP-1]);
  assign kept_q = stage_pilots[3] ? 24'(fetched_q) : 24'(fetched_q >>> DROP) + 24'(fetched_q[DROP-1]);

  // restoring division of 2**45 by the power, 17 quotient bits
  logic [35:0] power;
  logic [36:0] remainder;
  logic [16:0] quotient;
  logic [37:0] trial;
  logic signed [23:0] gain_round_i, gain_round_q;
  logic signed [16:0] stream_centre_i, stream_centre_q;

  assign stream_centre_i = centre_i[stream];
  assign stream_centre_q = centre_q[stream];
  assign trial = {remainder, 1'b0} - 38'(power);

  always_ff @(posedge clk) begin
    tap_valid <= 1'b0;
    done <= 1'b0;
    gain_over <= '0;
    pair_valid <= {pair_valid[STAGES-2:0], 1'b0};
    for (int stage = 1; stage < STAGES; stage++) begin
      pair_index[stage] <= pair_index[stage-1];
      stage_pilots[stage] <= stage_pilots[stage-1];
      stage_reference[stage] <= stage_reference[stage-1];
      stage_stream[stage] <= stage_stream[stage-1];
    end

    // fetch, the sum of a pair arriving three cycles after its index
    fetched_i <= sum_i;
    fetched_q <= sum_q;

    // drop
    dropped_i <= 18'(clip(kept_i, 18));
    dropped_q <= 18'(clip(kept_q, 18));
    drop_over <= {outside(kept_q, 18), outside(kept_i, 18)} & {2{pair_valid[3]}};

    // operands, the sum times the reciprocal of its reference's expected sum
    operand_a[0] <= dropped_i;
    operand_a[1] <= dropped_q;
    operand_b[0] <= stage_pilots[4] ? 18'(RECIP_PILOTS) : 18'(recip_of(stage_reference[4] ? order_b : order_a));
    operand_b[1] <= stage_pilots[4] ? 18'(RECIP_PILOTS) : 18'(recip_of(stage_reference[4] ? order_b : order_a));

    // rounding, the multiplier having taken a stage
    if (centre_pair(pair_index[6])) begin
      rounded_i <= 24'(product[0] >>> 15) + 24'(product[0][14]);
      rounded_q <= 24'(product[1] >>> 15) + 24'(product[1][14]);
    end else begin
      rounded_i <= 24'(product[0] >>> 17) + 24'(product[0][16]);
      rounded_q <= 24'(product[1] >>> 17) + 24'(product[1][16]);
    end

    // centre taps add the previous gain
    value_i <= rounded_i + (centre_pair(pair_index[7]) ? 24'(stage_stream[7] ? previous_b_i : previous_a_i) : 24'(0));
    value_q <= rounded_q + (centre_pair(pair_index[7]) ? 24'(stage_stream[7] ? previous_b_q : previous_a_q) : 24'(0));

    // saturation and delivery
    value_over <= '0;
    if (pair_valid[8]) begin
      if (centre_pair(pair_index[8])) begin
        centre_i[stage_stream[8]] <= 17'(clip(value_i, 17));
        centre_q[stage_stream[8]] <= 17'(clip(value_q, 17));
        value_over <= {outside(value_q, 17), outside(value_i, 17)};
      end else begin
        tap_valid <= 1'b1;
        tap_index <= pair_index[8];
        tap_i <= 12'(clip(value_i, 12));
        tap_q <= 12'(clip(value_q, 12));
        value_over <= {outside(value_q, 12), outside(value_i, 12)};
      end
    end

    case (state)
      IDLE: begin
        if (start) begin
          state <= PAIRS_RUN;
          issue <= '0;
        end
      end

      PAIRS_RUN: begin
        if (issue != last_issue) begin
          pair_valid[0] <= 1'b1;
          pair_index[0] <= sum_index;
          stage_pilots[0] <= common_only || pilots_only[pair_reference(int'(sum_index))];
          stage_reference[0] <= pair_reference(int'(sum_index));
          stage_stream[0] <= pair_stream(int'(sum_index));
          issue <= issue + 1'b1;
        end else if (pair_valid == '0) begin
          state <= POWER;
          stream <= 1'b0;
          count <= '0;
        end
      end

      // power of the centre tap of each stream, then the quotient and the gain
      POWER: begin
        count <= count + 1'b1;
        operand_a[0] <= 18'(stream_centre_i);
        operand_b[0] <= 18'(stream_centre_i);
        operand_a[1] <= 18'(stream_centre_q);
        operand_b[1] <= 18'(stream_centre_q);
        if (count == 6'd2) begin
          power <= 36'(product[0]) + 36'(product[1]);
          remainder <= 37'(1) << 28;
          quotient <= '0;
          count <= '0;
          state <= DIVIDE;
        end
      end

      // a power of 2**28 or less, zero included, gives a quotient beyond the limit. the division still
      // takes its 17 cycles, because a shorter solve moves the record closer to the one before it.
      DIVIDE: begin
        count <= count + 1'b1;
        if (power[35:29] == '0 && !(power[28] && power[27:0] != '0)) begin
          quotient <= '1;
        end else if (!trial[37]) begin
          remainder <= trial[36:0];
          quotient <= {quotient[15:0], 1'b1};
        end else begin
          remainder <= remainder << 1;
          quotient <= {quotient[15:0], 1'b0};
        end
        if (count == 6'd16) begin
          count <= '0;
          state <= GAIN;
        end
      end

      // the conjugate is taken on the operand, so both products round alike
      GAIN: begin
        count <= count + 1'b1;
        operand_a[0] <= 18'(stream_centre_i);
        operand_b[0] <= 18'({1'b0, quotient});
        operand_a[1] <= -18'(stream_centre_q);
        operand_b[1] <= 18'({1'b0, quotient});
        if (count == 6'd2) begin
          gain_round_i <= 24'(product[0] >>> 15) + 24'(product[0][14]);
          gain_round_q <= 24'(product[1] >>> 15) + 24'(product[1][14]);
        end
        if (count == 6'd3) begin
          if (stream) begin
            gain_b_i <= 17'(clip(gain_round_i, 17));
            gain_b_q <= 17'(clip(gain_round_q, 17));
            state <= FINISH;
          end else begin
            gain_a_i <= 17'(clip(gain_round_i, 17));
            gain_a_q <= 17'(clip(gain_round_q, 17));
            stream <= 1'b1;
            count <= '0;
            state <= POWER;
          end
          gain_over <= {outside(gain_round_q, 17), outside(gain_round_i, 17)};
        end
      end

      FINISH: begin
        centre_a_i <= centre_i[0];
        centre_a_q <= centre_q[0];
        centre_b_i <= centre_i[1];
        centre_b_q <= centre_q[1];
        done <= 1'b1;
        state <= IDLE;
      end

      default: state <= IDLE;
    endcase

    saturated <= 3'(drop_over[0]) + 3'(drop_over[1]) + 3'(value_over[0]) + 3'(value_over[1]) + 3'(gain_over[0]) +
                 3'(gain_over[1]);

    if (rst) begin
      state <= IDLE;
      pair_valid <= '0;
      tap_valid <= 1'b0;
      done <= 1'b0;
      saturated <= '0;
    end
  end

  assign busy = state != IDLE;

endmodule
