module channel_estimator_slope (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic signed [15:0] in_y_re,
  input  logic signed [15:0] in_y_im,
  input  logic               in_negative,
  input  logic [1:0]         in_quarter,
  input  logic signed [15:0] in_h_re,
  input  logic signed [15:0] in_h_im,
  input  logic signed [8:0]  in_k,

  output logic               out_valid,
  output logic signed [17:0] out_residual,
  output logic               out_saturated
);

  localparam int ENTRIES = 12;
  localparam int SET = 6;
  localparam int SCALE_BITS = 14;
  localparam int LIMB = 17;

  // 2 x 2,670,177 in two limbs
  localparam logic signed [17:0] GAIN_LOW = 18'sd97474;
  localparam logic signed [17:0] GAIN_HIGH = 18'sd40;

  typedef enum logic [2:0] {ENTRY, SCALE, SUMS, SOLVE, FINAL} phase_t;
  phase_t phase;
  logic [5:0] step;
  logic [3:0] index;

  // operand sources
  localparam logic [3:0] X_Y_RE = 4'd0, X_Y_IM = 4'd1, X_K = 4'd2, X_P = 4'd3, X_S_RE = 4'd4, X_S_IM = 4'd5,
                        X_MEAN = 4'd6, X_N0 = 4'd7, X_N1 = 4'd8, X_N2 = 4'd9, X_ONE = 4'd10;
  localparam logic [3:0] Y_H_RE = 4'd0, Y_H_IM = 4'd1, Y_K = 4'd2, Y_K512 = 4'd3, Y_K2 = 4'd4, Y_S_RE = 4'd5,
                        Y_S_IM = 4'd6, Y_FILE = 4'd7, Y_GAIN_LOW = 4'd8, Y_GAIN_HIGH = 4'd9;

  // what the landing stage does with the accumulator as it stood before the landing
  localparam logic [2:0] CAP_NONE = 3'd0, CAP_RE = 3'd1, CAP_IM = 3'd2, CAP_HOLD = 3'd3, CAP_TOTAL = 3'd4,
                        CAP_NUMERATOR = 3'd5, CAP_DENOMINATOR = 3'd6;

  typedef struct packed {
    logic      product;
    logic      load;
    logic      init;
    logic      negate;
    logic      shift;
    logic      square;
    logic [2:0] capture;
    logic [3:0] write_base;
    logic      write_four;
    logic      write;
    logic [3:0] tag;
  } op_t;

  op_t op, op_0, op_1, op_2;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t op_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] x_source, y_source, x_source_0, y_source_0;
  logic [3:0] file_address, file_address_0;

  // entry registers
  logic signed [15:0] y_re, y_im, h_re, h_im, y_re_0, y_im_0, h_re_0, h_im_0;
  logic signed [8:0] k, k_0;
  logic swap, negate_re, negate_im;

  // scaled parts from the store, three stages behind the fetch
  logic signed [15:0] p, p_0;
  logic signed [17:0] k512_3, k512_4;
  logic [16:0] k2_3, k2_4;

  // per-set sums and mean, N and the running D
  logic signed [17:0] s_re, s_im, mean;
  logic signed [44:0] n_sum;
  logic signed [53:0] d_sum;

  // register file of 18-bit limbs: A'_re, A'_im, B_re, B_im (two limbs each), first' and the first set's
  // numerator (four limbs each)
  logic signed [17:0] file [16];

  logic signed [17:0] x_value, y_value, x_pipe, y_pipe;
  logic signed [35:0] product;
  logic signed [69:0] term, acc, hold;
  logic signed [17:0] n_limb_0, n_limb_1, n_limb_2;

  assign n_limb_0 = signed'({1'b0, n_sum[16:0]});
  assign n_limb_1 = signed'({1'b0, n_sum[33:17]});
  assign n_limb_2 = 18'(n_sum >>> 34);

  always_comb begin
    case (x_source_0)
      X_Y_RE: x_value = 18'(y_re_0);
      X_Y_IM: x_value = 18'(y_im_0);
      X_K: x_value = 18'(k_0);
      X_P: x_value = 18'(p_0);
      X_S_RE: x_value = s_re;
      X_S_IM: x_value = s_im;
      X_MEAN: x_value = mean;
      X_N0: x_value = n_limb_0;
      X_N1: x_value = n_limb_1;
      X_N2: x_value = n_limb_2;
      default: x_value = 18'sd1;
    endcase
    case (y_source_0)
      Y_H_RE: y_value = 18'(h_re_0);
      Y_H_IM: y_value = 18'(h_im_0);
      Y_K: y_value = 18'(k_0);
      Y_K512: y_value = k512_4;
      Y_K2: y_value = signed'({1'b0, k2_4});
      Y_S_RE: y_value = s_re;
      Y_S_IM: y_value = s_im;
      Y_FILE: y_value = file[file_address_0];
      Y_GAIN_LOW: y_value = GAIN_LOW;
      default: y_value = GAIN_HIGH;
    endcase
  end

  // one multiplier, an op issued in cycle n lands in the accumulator at the end of cycle n + 4; the operand
  // selects are registered at issue and the operands, kept a cycle longer, are selected in the next cycle
  always_ff @(posedge clk) begin
    x_source_0 <= x_source;
    y_source_0 <= y_source;
    file_address_0 <= file_address;
    {y_re_0, y_im_0, h_re_0, h_im_0, k_0, p_0, k512_4, k2_4} <= {y_re, y_im, h_re, h_im, k, p, k512_3, k2_3};
    x_pipe <= op_0.negate ? -x_value : x_value;
    y_pipe <= y_value;
    term <= op_2.product ? 70'(product) : '0;
    op_0 <= op;
    op_1 <= op_0;
    op_2 <= op_1;
    op_3 <= op_2;
    if (rst) begin
      op_0 <= '0;
      op_1 <= '0;
      op_2 <= '0;
      op_3 <= '0;
    end
  end

  dsp_product multiplier (.clk(clk), .a(x_pipe), .b(y_pipe), .product(product));

  logic signed [69:0] base;

  assign base = op_3.load ? '0 : op_3.shift ? {acc[52:0], op_3.init, 16'b0} : acc;

  always_ff @(posedge clk) begin
    acc <= base + term;
  end

  // store of the correlations c (re at 0 to 11, im at 16 to 27), k and k squared
  logic signed [32:0] store_c [32];
  logic signed [8:0] store_k [ENTRIES];
  logic [16:0] store_k2 [ENTRIES];
  logic [4:0] store_address;
  logic [32:0] magnitude;

  function automatic logic [32:0] absolute(input logic signed [32:0] value);
    return value[32] ? 33'(-value) : 33'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (op_2.square) store_k2[op_2.tag] <= product[16:0];
    case (op_3.capture)
      CAP_RE: store_c[{1'b0, op_3.tag}] <= acc[32:0];
      CAP_IM: store_c[{1'b1, op_3.tag}] <= acc[32:0];
      default: ;
    endcase
  end

  // landing actions on the totals
  logic total_zero, carried;
  logic signed [53:0] total;

  always_ff @(posedge clk) begin
    case (op_3.capture)
      CAP_HOLD: hold <= acc;
      CAP_TOTAL: begin
        total <= 54'(acc);
        total_zero <= s_re == '0 && s_im == '0;
      end
      CAP_NUMERATOR: begin
        n_sum <= 45'(acc >>> 9);
        hold <= acc;
        carried <= 1'b1;
      end
      CAP_DENOMINATOR: d_sum <= d_sum - 54'(acc >>> LIMB);
      default: ;
    endcase
    if (phase == SCALE && step == '0) begin
      n_sum <= '0;
      d_sum <= '0;
      carried <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == ENTRY && step == 6'd1 && index == '0) magnitude <= '0;
    else if (op_3.capture == CAP_RE || op_3.capture == CAP_IM) magnitude <= magnitude | absolute(acc[32:0]);
  end

  // limbs of hold into the register file, the top limb signed
  logic [2:0] write_count;
  logic [3:0] write_address;
  logic [1:0] write_limb;
  logic signed [17:0] write_data, hold_0, hold_1, hold_2, hold_3;

  assign hold_0 = hold[17:0];
  assign hold_1 = hold[34:17];
  assign hold_2 = hold[51:34];
  assign hold_3 = hold[68:51];

  always_comb begin
    case (write_limb)
      2'd0: write_data = hold_0;
      2'd1: write_data = hold_1;
      2'd2: write_data = hold_2;
      default: write_data = hold_3;
    endcase
    if (write_count != 3'd1) write_data[17] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
    end else if ((op_3.capture == CAP_HOLD || op_3.capture == CAP_NUMERATOR) && op_3.write) begin
      write_count <= op_3.write_four ? 3'd4 : 3'd2;
      write_address <= op_3.write_base;
      write_limb <= '0;
    end else if (write_count != '0) begin
      file[write_address] <= write_data;
      write_count <= write_count - 3'd1;
      write_address <= write_address + 4'd1;
      write_limb <= write_limb + 2'd1;
    end
  end

  // scaling by one shift for all parts, so that the largest keeps SCALE_BITS
  function automatic logic [2:0] group_length(input logic [4:0] value);
    logic [2:0] n;
    n = '0;
    for (int i = 0; i < 5; i++) if (value[i]) n = 3'(i + 1);
    return n;
  endfunction

  function automatic logic [5:0] total_length(input logic [6:0] any, input logic [20:0] lengths);
    logic [5:0] n;
    n = '0;
    for (int g = 0; g < 7; g++) if (any[g]) n = 6'(5 * g) + 6'(lengths[3*g +: 3]);
    return n;
  endfunction

  logic [6:0] group_any;
  logic [20:0] group_lengths;
  logic [5:0] length;
  logic [4:0] shift;

  // fetch of the scaled parts: read, shift the doubled word by the scale, then add one and halve
  op_t fetch, fetch_1, fetch_2, fetch_3;
  logic signed [32:0] read_c;
  logic signed [16:0] shifted;
  logic signed [8:0] read_k, k_2;
  logic [16:0] read_k2, k2_2;
  logic sum_update, sum_update_1, sum_update_2, sum_update_3;
  logic sum_im, sum_im_1, sum_im_2, sum_im_3;
  logic use_k2, use_k2_1, use_k2_2, use_k2_3;
  logic [2:0] fetch_entry;
  logic [2:0] pass;
  logic set;

  // the doubled word shifted by the scale in stages, each only as wide as the bits still needed
  logic signed [32:0] stage_16;
  logic signed [24:0] stage_8;
  logic signed [20:0] stage_4;
  logic signed [18:0] stage_2;
  logic signed [16:0] stage_1;
  logic signed [33:0] doubled;

  assign doubled = {read_c, 1'b0};
  assign stage_16 = shift[4] ? 33'(doubled >>> 16) : 33'(doubled);
  assign stage_8 = shift[3] ? 25'(stage_16 >>> 8) : 25'(stage_16);
  assign stage_4 = shift[2] ? 21'(stage_8 >>> 4) : 21'(stage_8);
  assign stage_2 = shift[1] ? 19'(stage_4 >>> 2) : 19'(stage_4);
  assign stage_1 = shift[0] ? 17'(stage_2 >>> 1) : 17'(stage_2);

  always_ff @(posedge clk) begin
    read_c <= store_c[store_address];
    read_k <= store_k[store_address[3:0]];
    read_k2 <= store_k2[store_address[3:0]];
    shifted <= stage_1;
    k_2 <= read_k;
    k2_2 <= read_k2;
    p <= 16'((shifted + 17'sd1) >>> 1);
    k512_3 <= {k_2, 9'b0};
    k2_3 <= k2_2;
    fetch_1 <= fetch;
    fetch_2 <= fetch_1;
    fetch_3 <= fetch_2;
    {sum_update_1, sum_im_1, use_k2_1} <= {sum_update, sum_im, use_k2};
    {sum_update_2, sum_im_2, use_k2_2} <= {sum_update_1, sum_im_1, use_k2_1};
    {sum_update_3, sum_im_3, use_k2_3} <= {sum_update_2, sum_im_2, use_k2_2};
    if (rst) begin
      fetch_1 <= '0;
      fetch_2 <= '0;
      fetch_3 <= '0;
      sum_update_1 <= 1'b0;
      sum_update_2 <= 1'b0;
      sum_update_3 <= 1'b0;
    end
  end

  // S of each set beside the first two passes
  always_ff @(posedge clk) begin
    if (sum_update_3) begin
      if (sum_im_3) s_im <= (op.load ? 18'sd0 : s_im) + 18'(p);
      else s_re <= (op.load ? 18'sd0 : s_re) + 18'(p);
    end
  end

  // restoring division of the magnitude in hold by the divisor, 21 quotient bits of which the first is the
  // overflow; the remainder also yields whether the quotient was exact
  logic divide_start, divide_busy, divide_done, divide_final;
  logic [54:0] remainder;
  logic [20:0] quotient;
  logic [53:0] divisor;
  logic [4:0] divide_step;
  logic [55:0] difference;

  assign difference = {remainder, quotient[20]} - {2'b0, divisor};

  always_ff @(posedge clk) begin
    divide_done <= 1'b0;
    if (rst) begin
      divide_busy <= 1'b0;
    end else if (divide_start) begin
      remainder <= 55'(hold[69:21]);
      quotient <= hold[20:0];
      divisor <= divide_final ? 54'(d_sum) : 54'(total);
      divide_step <= '0;
      divide_busy <= 1'b1;
    end else if (divide_busy) begin
      remainder <= difference[55] ? {remainder[53:0], quotient[20]} : difference[54:0];
      quotient <= {quotient[19:0], !difference[55]};
      divide_step <= divide_step + 5'd1;
      if (divide_step == 5'd20) begin
        divide_busy <= 1'b0;
        divide_done <= 1'b1;
      end
    end
  end

  // rdiv = floor((floor(2a / b) + 1) / 2) with floor(2a / b) = Q or -Q - (remainder != 0), which is
  // (Q + 1) >> 1 or -((Q + inexact) >> 1), over three registered steps
  logic negative, saturated;
  logic [19:0] halved;
  logic signed [17:0] divide_result;
  logic divide_clipped, overflow, inexact, finish_1, finish_2, divide_ready, too_large;
  logic [19:0] quotient_low;

  assign overflow = quotient[20];
  assign quotient_low = quotient[19:0];
  assign too_large = negative ? halved > 20'd131072 : halved > 20'd131071;

  always_ff @(posedge clk) begin
    finish_1 <= divide_done;
    finish_2 <= finish_1;
    divide_ready <= finish_2;
    inexact <= remainder != '0;
    halved <= 20'((21'(quotient_low) + 21'(negative ? inexact : 1'b1)) >> 1);
    divide_clipped <= overflow || too_large;
    if (overflow || too_large) divide_result <= negative ? -18'sd131072 : 18'sd131071;
    else divide_result <= negative ? -18'(halved) : 18'(halved);
    if (rst) begin
      finish_1 <= 1'b0;
      finish_2 <= 1'b0;
      divide_ready <= 1'b0;
    end
  end

  logic redo, d_positive;

  always_ff @(posedge clk) d_positive <= d_sum > 0;

  assign in_ready = !rst && phase == ENTRY && (step == '0 || (step == 6'd5 && index != 4'(ENTRIES - 1)));

  // op of the current step
  always_comb begin
    op = fetch_3;
    op.tag = index;
    x_source = X_P;
    y_source = use_k2_3 ? Y_K2 : Y_K512;
    file_address = '0;
    case (phase)
      ENTRY: begin
        case (step)
          6'd1: begin
            op.product = 1'b1; op.load = 1'b1; op.negate = negate_re;
            x_source = swap ? X_Y_IM : X_Y_RE; y_source = Y_H_RE;
          end
          6'd2: begin
            op.product = 1'b1; op.negate = negate_im;
            x_source = swap ? X_Y_RE : X_Y_IM; y_source = Y_H_IM;
          end
          6'd3: begin
            op.product = 1'b1; op.load = 1'b1; op.negate = negate_im; op.capture = CAP_RE;
            x_source = swap ? X_Y_RE : X_Y_IM; y_source = Y_H_RE;
          end
          6'd4: begin
            op.product = 1'b1; op.negate = !negate_re;
            x_source = swap ? X_Y_IM : X_Y_RE; y_source = Y_H_IM;
          end
          6'd5: begin
            op.square = 1'b1; op.capture = CAP_IM;
            x_source = X_K; y_source = Y_K;
          end
          default: ;
        endcase
      end

      // wide products a limb column at a time from the top, each column shifting the sum by one limb
      SOLVE: begin
        case (step)
          // total, then first' = S.A'
          6'd0: begin op.product = 1'b1; op.load = 1'b1; x_source = X_S_RE; y_source = Y_S_RE; end
          6'd1: begin op.product = 1'b1; x_source = X_S_IM; y_source = Y_S_IM; end
          6'd2: begin
            op.product = 1'b1; op.load = 1'b1; op.negate = redo; op.capture = redo ? CAP_NONE : CAP_TOTAL;
            x_source = X_S_RE; y_source = Y_FILE; file_address = 4'd1;
          end
          6'd3: begin
            op.product = 1'b1; op.negate = redo; x_source = X_S_IM; y_source = Y_FILE; file_address = 4'd3;
          end
          6'd4: begin
            op.product = 1'b1; op.negate = redo; op.shift = 1'b1;
            x_source = X_S_RE; y_source = Y_FILE; file_address = 4'd0;
          end
          6'd5: begin
            op.product = 1'b1; op.negate = redo; x_source = X_S_IM; y_source = Y_FILE; file_address = 4'd2;
          end
          6'd6: begin op.capture = CAP_HOLD; op.write = !redo; op.write_base = 4'd8; op.write_four = 1'b1; end

          // numerator 512 (S_re A_im - S_im A_re) while the mean is divided, the second set's with the first's
          // from the register file added
          6'd12: begin
            op.product = carried; op.load = 1'b1; x_source = X_ONE; y_source = Y_FILE; file_address = 4'd15;
          end
          6'd13: begin
            op.product = carried; op.shift = 1'b1; x_source = X_ONE; y_source = Y_FILE; file_address = 4'd14;
          end
          6'd14: begin
            op.product = carried; op.shift = 1'b1; x_source = X_ONE; y_source = Y_FILE; file_address = 4'd13;
          end
          6'd15: begin
            op.product = 1'b1; x_source = X_S_RE; y_source = Y_FILE; file_address = 4'd3;
          end
          6'd16: begin
            op.product = 1'b1; op.negate = 1'b1; x_source = X_S_IM; y_source = Y_FILE; file_address = 4'd1;
          end
          6'd17: begin
            op.product = carried; op.shift = 1'b1; x_source = X_ONE; y_source = Y_FILE; file_address = 4'd12;
          end
          6'd18: begin
            op.product = 1'b1; x_source = X_S_RE; y_source = Y_FILE; file_address = 4'd2;
          end
          6'd19: begin
            op.product = 1'b1; op.negate = 1'b1; x_source = X_S_IM; y_source = Y_FILE; file_address = 4'd0;
          end
          6'd20: begin op.capture = CAP_NUMERATOR; op.write = !set; op.write_base = 4'd12; op.write_four = 1'b1; end

          // first' mean - 2**17 second + 2**16, whose floor at 2**17 is minus this set's denominator term
          6'd23: begin
            op.product = 1'b1; op.load = 1'b1; x_source = X_MEAN; y_source = Y_FILE; file_address = 4'd11;
          end
          6'd24: begin
            op.product = 1'b1; op.shift = 1'b1; x_source = X_MEAN; y_source = Y_FILE; file_address = 4'd10;
          end
          6'd25: begin
            op.product = 1'b1; op.negate = 1'b1; x_source = X_S_RE; y_source = Y_FILE; file_address = 4'd5;
          end
          6'd26: begin
            op.product = 1'b1; op.negate = 1'b1; x_source = X_S_IM; y_source = Y_FILE; file_address = 4'd7;
          end
          6'd27: begin
            op.product = 1'b1; op.shift = 1'b1; x_source = X_MEAN; y_source = Y_FILE; file_address = 4'd9;
          end
          6'd28: begin
            op.product = 1'b1; op.negate = 1'b1; x_source = X_S_RE; y_source = Y_FILE; file_address = 4'd4;
          end
          6'd29: begin
            op.product = 1'b1; op.negate = 1'b1; x_source = X_S_IM; y_source = Y_FILE; file_address = 4'd6;
          end
          6'd30: begin
            op.product = 1'b1; op.shift = 1'b1; op.init = 1'b1;
            x_source = X_MEAN; y_source = Y_FILE; file_address = 4'd8;
          end
          6'd31: op.capture = CAP_DENOMINATOR;
          default: ;
        endcase
      end

      // 2 N G
      FINAL: begin
        op.negate = redo;
        case (step)
          6'd2: begin op.product = 1'b1; op.load = 1'b1; x_source = X_N2; y_source = Y_GAIN_HIGH; end
          6'd3: begin op.product = 1'b1; op.shift = 1'b1; x_source = X_N2; y_source = Y_GAIN_LOW; end
          6'd4: begin op.product = 1'b1; x_source = X_N1; y_source = Y_GAIN_HIGH; end
          6'd5: begin op.product = 1'b1; op.shift = 1'b1; x_source = X_N1; y_source = Y_GAIN_LOW; end
          6'd6: begin op.product = 1'b1; x_source = X_N0; y_source = Y_GAIN_HIGH; end
          6'd7: begin op.product = 1'b1; op.shift = 1'b1; x_source = X_N0; y_source = Y_GAIN_LOW; end
          6'd8: op.capture = CAP_HOLD;
          default: ;
        endcase
      end
      default: ;
    endcase
  end

  logic pass_im, pass_b;
  logic [3:0] previous_base;

  assign pass_im = pass[0];
  assign pass_b = pass[1];
  assign previous_base = {1'b0, pass[1:0] - 2'd1, 1'b0};

  // fetch stream of the sums: four passes over the six entries of a set (A'_re, A'_im, B_re, B_im), each
  // pass loading the accumulator and writing the previous one's result into the register file. The A passes
  // take 512 k instead of k, so that first' = S.A' is 512 first and rnd(first mean, 8) is first' mean + 2**16
  // taken from bit 17 up, a limb boundary.
  always_comb begin
    fetch = '0;
    sum_update = 1'b0;
    sum_im = pass_im;
    use_k2 = pass_b;
    store_address = {pass_im, index};
    if (phase == SUMS && pass != 3'd5) begin
      if (pass == 3'd4) begin
        fetch.capture = CAP_HOLD;
        fetch.write = 1'b1;
        fetch.write_base = 4'd6;
      end else begin
        fetch.product = 1'b1;
        sum_update = !pass_b;
        if (fetch_entry == '0) begin
          fetch.load = 1'b1;
          if (pass != '0) begin
            fetch.capture = CAP_HOLD;
            fetch.write = 1'b1;
            fetch.write_base = previous_base;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    divide_start <= 1'b0;
    out_valid <= 1'b0;
    if (rst) begin
      phase <= ENTRY;
      step <= '0;
      index <= '0;
    end else begin
      case (phase)

        ENTRY: begin
          if (step == '0 || step == 6'd5) begin
            if (step == 6'd5) begin
              if (index == 4'(ENTRIES - 1)) begin
                phase <= SCALE;
                index <= '0;
              end else begin
                index <= index + 4'd1;
              end
            end
            if (in_ready && in_valid) begin
              y_re <= in_y_re;
              y_im <= in_y_im;
              h_re <= in_h_re;
              h_im <= in_h_im;
              k <= in_k;
              swap <= in_quarter[0];
              negate_re <= in_negative ^ in_quarter[1];
              negate_im <= in_negative ^ in_quarter[1] ^ in_quarter[0];
              step <= 6'd1;
            end else begin
              step <= '0;
            end
          end else begin
            step <= step + 6'd1;
          end
          if (step == 6'd1) store_k[index] <= k;
        end

        // the last entry lands four cycles after its issue
        SCALE: begin
          step <= step + 6'd1;
          if (step == 6'd4) begin
            for (int g = 0; g < 7; g++) begin
              group_any[g] <= magnitude[5*g +: 5] != '0;
              group_lengths[3*g +: 3] <= group_length(magnitude[5*g +: 5]);
            end
          end
          if (step == 6'd5) length <= total_length(group_any, group_lengths);
          if (step == 6'd6) begin
            shift <= (length > 6'(SCALE_BITS)) ? 5'(length - 6'(SCALE_BITS)) : 5'd0;
            saturated <= 1'b0;
            set <= 1'b0;
            index <= '0;
            fetch_entry <= '0;
            pass <= '0;
            step <= '0;
            phase <= SUMS;
          end
        end

        SUMS: begin
          if (pass == 3'd5) begin
            step <= step + 6'd1;
            if (step == 6'd3) begin
              step <= '0;
              redo <= 1'b0;
              phase <= SOLVE;
            end
          end else if (pass == 3'd4) begin
            pass <= 3'd5;
            step <= '0;
          end else if (fetch_entry == 3'(SET - 1)) begin
            fetch_entry <= '0;
            index <= index - 4'(SET - 1);
            pass <= pass + 3'd1;
          end else begin
            fetch_entry <= fetch_entry + 3'd1;
            index <= index + 4'd1;
          end
        end

        SOLVE: begin
          step <= step + 6'd1;
          if (step == 6'd11) begin
            if (total_zero) begin
              step <= 6'd34;
            end else if (hold[69] && !redo) begin
              redo <= 1'b1;
              negative <= 1'b1;
              step <= 6'd2;
            end else begin
              if (!redo) negative <= 1'b0;
              divide_final <= 1'b0;
              divide_start <= 1'b1;
            end
          end
          if (step == 6'd21 && !divide_ready) step <= step;
          if (step == 6'd22) begin
            mean <= divide_result;
            saturated <= saturated || divide_clipped;
          end
          if (step == 6'd35) begin
            redo <= 1'b0;
            step <= '0;
            if (set) begin
              phase <= FINAL;
            end else begin
              set <= 1'b1;
              index <= 4'(SET);
              pass <= '0;
              fetch_entry <= '0;
              phase <= SUMS;
            end
          end
        end

        FINAL: begin
          step <= step + 6'd1;
          if (step == 6'd1 && !d_positive) begin
            out_valid <= 1'b1;
            out_residual <= '0;
            out_saturated <= saturated;
            index <= '0;
            step <= '0;
            phase <= ENTRY;
          end
          if (step == 6'd13) begin
            if (hold[69] && !redo) begin
              redo <= 1'b1;
              negative <= 1'b1;
              step <= 6'd2;
            end else begin
              if (!redo) negative <= 1'b0;
              divide_final <= 1'b1;
              divide_start <= 1'b1;
            end
          end
          if (step == 6'd14 && !divide_ready) step <= step;
          if (step == 6'd14 && divide_ready) begin
            out_valid <= 1'b1;
            out_residual <= divide_result;
            out_saturated <= saturated || divide_clipped;
            index <= '0;
            step <= '0;
            redo <= 1'b0;
            phase <= ENTRY;
          end
        end

        default: ;
      endcase
    end
  end

endmodule
