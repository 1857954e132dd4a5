module channel_estimator_cordic (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic signed [39:0] in_x,
  input  logic signed [39:0] in_y,

  output logic               out_valid,
  output logic [23:0]        out_angle
);

  localparam int STEPS = 20;

  // round(atan(2**-i) / (2 pi) * 2**24), doubled
  function automatic logic [23:0] double_arctangent(input logic [4:0] i);
    case (i)
      5'd0: return 24'd4194304;
      5'd1: return 24'd2476042;
      5'd2: return 24'd1308272;
      5'd3: return 24'd664100;
      5'd4: return 24'd333338;
      5'd5: return 24'd166832;
      5'd6: return 24'd83436;
      5'd7: return 24'd41720;
      5'd8: return 24'd20860;
      5'd9: return 24'd10430;
      5'd10: return 24'd5216;
      5'd11: return 24'd2608;
      5'd12: return 24'd1304;
      5'd13: return 24'd652;
      5'd14: return 24'd326;
      5'd15: return 24'd162;
      5'd16: return 24'd82;
      5'd17: return 24'd40;
      5'd18: return 24'd20;
      5'd19: return 24'd10;
      default: return 24'd0;
    endcase
  endfunction

  // every step adds or subtracts its arctangent, so the angle starts at minus their sum and adds twice the
  // arctangent of each step that turns clockwise (sum 4,654,877)
  localparam logic [23:0] START = 24'd12122339;
  localparam logic [23:0] START_HALF = 24'd3733731;

  typedef enum logic [1:0] {IDLE, SCALE, TURN, ROTATE} phase_t;
  phase_t phase;

  logic signed [39:0] x_in, y_in;
  logic sticky_x, sticky_y, down, zero;
  logic signed [23:0] x, y, shifted, barrel_in, shift_y;
  logic [23:0] angle;
  logic [4:0] step;
  logic half, clockwise, turning;

  // the scaling tests are taken on the shifted words; a negative word floored to exactly -2**20 still needs
  // another shift only if nothing was shifted out of it, because the original magnitude is what counts
  logic x_any, x_all, x_low, y_any, y_all, y_low, x_over, y_over, x_under, y_under;

  assign x_any = x_in[38:20] != '0;
  assign x_all = &x_in[38:20];
  assign x_low = x_in[18:0] != '0;
  assign y_any = y_in[38:20] != '0;
  assign y_all = &y_in[38:20];
  assign y_low = y_in[18:0] != '0;
  assign x_over = x_in[39] ? !x_all || (!x_in[19] && !x_low && !sticky_x) : x_any;
  assign y_over = y_in[39] ? !y_all || (!y_in[19] && !y_low && !sticky_y) : y_any;
  assign x_under = x_in[39] ? x_all && x_in[19] && x_low : !x_any && !x_in[19];
  assign y_under = y_in[39] ? y_all && y_in[19] && y_low : !y_any && !y_in[19];

  logic right, left, empty;

  assign right = x_over || y_over;
  assign empty = !x_in[19] && !x_low && !y_in[19] && !y_low;
  assign left = !down && x_under && y_under && !empty;

  assign in_ready = !rst && phase == IDLE;

  // one shifter, two cycles a step: y shifted into a register in the first, x shifted on the way to the
  // adder in the second, each inverted where its part is to be subtracted. The half turn of the left
  // half-plane goes through the same adders from zero.
  logic turn, negate, invert, carry_x, carry_y;
  logic signed [23:0] addend, sum_x, sum_y;

  assign turn = phase == TURN || (phase == SCALE && !right && !left);
  assign negate = x_in[39];
  assign clockwise = !y[23] && y != '0;
  assign barrel_in = half ? x ^ {24{turning}} : y;
  assign shifted = barrel_in >>> step;
  assign invert = turn ? negate : !clockwise;
  assign addend = turn ? 24'(y_in) ^ {24{negate}} : shifted;
  assign carry_x = turn ? negate : !turning;
  assign carry_y = turn ? negate : turning;
  assign sum_x = x + shift_y + 24'(carry_x);
  assign sum_y = y + addend + 24'(carry_y);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      case (phase)
        IDLE: begin
          if (in_valid) begin
            x_in <= in_x;
            y_in <= in_y;
            sticky_x <= 1'b0;
            sticky_y <= 1'b0;
            down <= 1'b0;
            phase <= SCALE;
          end
        end

        // one bit a cycle until the larger part is 20 bits long
        SCALE: begin
          if (right) begin
            x_in <= x_in >>> 1;
            y_in <= y_in >>> 1;
            sticky_x <= sticky_x || x_in[0];
            sticky_y <= sticky_y || y_in[0];
            down <= 1'b1;
          end else if (left) begin
            x_in[20:0] <= {x_in[19:0], 1'b0};
            y_in[20:0] <= {y_in[19:0], 1'b0};
          end else begin
            zero <= x_under && y_under && empty;
            x <= '0;
            y <= '0;
            shift_y <= (turn ? 24'(x_in) : shifted) ^ {24{invert}};
            phase <= TURN;
          end
        end

        TURN: begin
          x <= sum_x;
          y <= sum_y;
          angle <= zero ? '0 : negate ? START_HALF : START;
          step <= '0;
          half <= 1'b0;
          phase <= ROTATE;
        end

        default: begin
          half <= !half;
          if (!half) begin
            shift_y <= (turn ? 24'(x_in) : shifted) ^ {24{invert}};
            turning <= clockwise;
          end else begin
            x <= sum_x;
            y <= sum_y;
            if (turning) angle <= angle + double_arctangent(step);
            step <= step + 5'd1;
            if (step == 5'(STEPS - 1)) begin
              phase <= IDLE;
              out_valid <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign out_angle = angle;

endmodule
