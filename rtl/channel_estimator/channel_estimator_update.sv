module channel_estimator_update (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic               in_last,
  input  logic [9:0]         in_tag,
  input  logic signed [15:0] in_y_re,
  input  logic signed [15:0] in_y_im,
  input  logic               in_negative,
  input  logic [1:0]         in_quarter,
  input  logic signed [16:0] in_gain_re,
  input  logic signed [16:0] in_gain_im,
  input  logic signed [15:0] in_h_re,
  input  logic signed [15:0] in_h_im,
  input  logic [6:0]         in_count,

  output logic               out_valid,
  output logic [9:0]         out_tag,
  output logic signed [15:0] out_h_re,
  output logic signed [15:0] out_h_im,
  output logic [6:0]         out_count,
  output logic               out_saturated,

  output logic [31:0]        noise,
  output logic               noise_valid,
  output logic               noise_saturated
);

  localparam int FLOOR = 64;
  localparam logic signed [17:0] TWO_THIRDS = 18'sd43691;
  localparam logic [31:0] NOISE_INIT = 32'd536871;
  localparam logic signed [17:0] ERROR_MAX = 18'sd131071;
  localparam logic signed [16:0] CHANNEL_MAX = 17'sd32767;

  // round(2**16 / n), n = 1 to 64, with an attribute that keeps yosys from turning each lookup into an EBR ROM
  function automatic logic [16:0] reciprocal(input logic [6:0] n);
    (* rom_style = "logic" *) case (n)
      7'd1: return 17'd65536;
      7'd2: return 17'd32768;
      7'd3: return 17'd21845;
      7'd4: return 17'd16384;
      7'd5: return 17'd13107;
      7'd6: return 17'd10923;
      7'd7: return 17'd9362;
      7'd8: return 17'd8192;
      7'd9: return 17'd7282;
      7'd10: return 17'd6554;
      7'd11: return 17'd5958;
      7'd12: return 17'd5461;
      7'd13: return 17'd5041;
      7'd14: return 17'd4681;
      7'd15: return 17'd4369;
      7'd16: return 17'd4096;
      7'd17: return 17'd3855;
      7'd18: return 17'd3641;
      7'd19: return 17'd3449;
      7'd20: return 17'd3277;
      7'd21: return 17'd3121;
      7'd22: return 17'd2979;
      7'd23: return 17'd2849;
      7'd24: return 17'd2731;
      7'd25: return 17'd2621;
      7'd26: return 17'd2521;
      7'd27: return 17'd2427;
      7'd28: return 17'd2341;
      7'd29: return 17'd2260;
      7'd30: return 17'd2185;
      7'd31: return 17'd2114;
      7'd32: return 17'd2048;
      7'd33: return 17'd1986;
      7'd34: return 17'd1928;
      7'd35: return 17'd1872;
      7'd36: return 17'd1820;
      7'd37: return 17'd1771;
      7'd38: return 17'd1725;
      7'd39: return 17'd1680;
      7'd40: return 17'd1638;
      7'd41: return 17'd1598;
      7'd42: return 17'd1560;
      7'd43: return 17'd1524;
      7'd44: return 17'd1489;
      7'd45: return 17'd1456;
      7'd46: return 17'd1425;
      7'd47: return 17'd1394;
      7'd48: return 17'd1365;
      7'd49: return 17'd1337;
      7'd50: return 17'd1311;
      7'd51: return 17'd1285;
      7'd52: return 17'd1260;
      7'd53: return 17'd1237;
      7'd54: return 17'd1214;
      7'd55: return 17'd1192;
      7'd56: return 17'd1170;
      7'd57: return 17'd1150;
      7'd58: return 17'd1130;
      7'd59: return 17'd1111;
      7'd60: return 17'd1092;
      7'd61: return 17'd1074;
      7'd62: return 17'd1057;
      7'd63: return 17'd1040;
      7'd64: return 17'd1024;
      default: return 17'd0;
    endcase
  endfunction

  // entry registers
  logic busy, last, seen;
  logic [4:0] step;
  logic [9:0] tag;
  logic signed [16:0] a_re, a_im, gain_re, gain_im;
  logic signed [15:0] h_re, h_im;
  logic [6:0] count_next, table_index;
  logic [16:0] step_reciprocal;
  logic signed [16:0] y_re_turned, y_im_turned;
  logic signed [16:0] y_re_signed, y_im_signed;

  assign y_re_signed = in_negative ? -17'(in_y_re) : 17'(in_y_re);
  assign y_im_signed = in_negative ? -17'(in_y_im) : 17'(in_y_im);

  always_comb begin
    case (in_quarter)
      2'd0: begin y_re_turned = y_re_signed; y_im_turned = y_im_signed; end
      2'd1: begin y_re_turned = y_im_signed; y_im_turned = -y_re_signed; end
      2'd2: begin y_re_turned = -y_re_signed; y_im_turned = -y_im_signed; end
      default: begin y_re_turned = -y_im_signed; y_im_turned = y_re_signed; end
    endcase
  end

  // steps 0 to 16 update one entry, and after the last entry of a symbol steps 17 to 26 make the noise step
  logic noise_busy;
  logic [41:0] energy_sum;
  logic [16:0] energy_low, energy_middle;
  logic [7:0] energy_high;
  logic [6:0] error_count;
  logic [16:0] mean_middle;
  logic [4:0] mean_low;
  logic signed [48:0] mean, previous, delta, noise_sum;

  assign noise_busy = busy && step > 5'd16;
  assign {energy_high, energy_middle, energy_low} = energy_sum;
  assign in_ready = !rst && !busy;

  // one table for the entry and the noise step
  assign table_index = busy ? error_count : (in_count >= 7'(FLOOR)) ? 7'(FLOOR) : in_count + 7'd1;

  // one multiplier, operands registered at step k and the product usable at step k + 2
  logic signed [17:0] operand_x, operand_y;
  logic signed [35:0] product;
  logic signed [17:0] gain_third_re, gain_third_im;
  logic signed [17:0] sample_re, sample_im;
  logic signed [17:0] error_re, error_im;

  function automatic logic signed [38:0] expected_of(input logic signed [36:0] sum);
    return ((39'(sum) <<< 1) + 39'(sum) + 39'sd32768) >>> 16;
  endfunction

  always_comb begin
    operand_x = '0;
    operand_y = '0;
    case (step)
      5'd0: begin operand_x = 18'(gain_re); operand_y = TWO_THIRDS; end
      5'd1: begin operand_x = 18'(gain_im); operand_y = TWO_THIRDS; end
      5'd2: begin operand_x = 18'(h_re); operand_y = 18'(gain_re); end
      5'd3: begin operand_x = -18'(h_im); operand_y = 18'(gain_im); end
      5'd4: begin operand_x = 18'(h_re); operand_y = 18'(gain_im); end
      5'd5: begin operand_x = 18'(h_im); operand_y = 18'(gain_re); end
      5'd6: begin operand_x = 18'(a_re); operand_y = gain_third_re; end
      5'd7: begin operand_x = 18'(a_im); operand_y = gain_third_im; end
      5'd8: begin operand_x = 18'(a_im); operand_y = gain_third_re; end
      5'd9: begin operand_x = -18'(a_re); operand_y = gain_third_im; end
      5'd10: begin operand_x = error_re; operand_y = error_re; end
      5'd11: begin operand_x = error_im; operand_y = error_im; end
      5'd12: begin operand_x = sample_re - 18'(h_re); operand_y = signed'({1'b0, step_reciprocal}); end
      5'd13: begin operand_x = sample_im - 18'(h_im); operand_y = signed'({1'b0, step_reciprocal}); end
      5'd18: begin operand_x = signed'({1'b0, energy_low}); operand_y = signed'({1'b0, step_reciprocal}); end
      5'd19: begin operand_x = signed'({1'b0, energy_middle}); operand_y = signed'({1'b0, step_reciprocal}); end
      5'd20: begin operand_x = signed'({10'd0, energy_high}); operand_y = signed'({1'b0, step_reciprocal}); end
      default: ;
    endcase
  end

  logic signed [17:0] x_pipe, y_pipe;

  always_ff @(posedge clk) begin
    x_pipe <= operand_x;
    y_pipe <= operand_y;
  end

  dsp_product multiplier (.clk(clk), .a(x_pipe), .b(y_pipe), .product(product));

  // accumulator, loaded with the rounding bias or the channel word and then summing a pair of products
  logic signed [36:0] total, base;

  always_comb begin
    case (step)
      5'd2, 5'd3: base = 37'sd32768;
      5'd5, 5'd7, 5'd9, 5'd11: base = total;
      5'd8, 5'd10: base = 37'sd16384;
      5'd14: base = 37'(signed'({h_re, 16'h8000}));
      5'd15: base = 37'(signed'({h_im, 16'h8000}));
      5'd20: base = 37'sd2048;
      5'd21, 5'd22: base = total >>> 17;
      default: base = '0;
    endcase
  end

  always_ff @(posedge clk) total <= base + 37'(product);

  // rounding and clipping one cycle behind the accumulator
  logic signed [16:0] a_selected;
  logic signed [38:0] expected, error_value;
  logic signed [20:0] channel_value;
  logic signed [15:0] channel_clipped;
  logic error_over, channel_over, entry_over;

  assign error_value = 39'(a_selected) - expected;
  assign error_over = error_value > 39'(ERROR_MAX) || error_value < -39'(ERROR_MAX);
  assign channel_value = 21'(total >>> 16);
  assign channel_over = channel_value > 21'(CHANNEL_MAX) || channel_value < -21'(CHANNEL_MAX);
  assign channel_clipped = channel_over ? (channel_value[20] ? -16'(CHANNEL_MAX) : 16'(CHANNEL_MAX))
                                        : 16'(channel_value);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      out_valid <= 1'b0;
      out_saturated <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      out_saturated <= 1'b0;
      if (in_valid && in_ready) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'd16) begin
          busy <= last;
          out_valid <= 1'b1;
          out_saturated <= entry_over || channel_over;
        end
        if (step == 5'd26) busy <= 1'b0;
      end
    end

    if (in_valid && in_ready) begin
      tag <= in_tag;
      last <= in_last;
      seen <= in_count != 7'd0;
      count_next <= table_index;
      a_re <= y_re_turned;
      a_im <= y_im_turned;
      gain_re <= in_gain_re;
      gain_im <= in_gain_im;
      h_re <= in_h_re;
      h_im <= in_h_im;
    end

    // the error count is final at step 17, so the reciprocal for the noise step is taken then
    if ((in_valid && in_ready) || (busy && step == 5'd17)) step_reciprocal <= reciprocal(table_index);

    case (step)
      5'd3: gain_third_re <= 18'(total >>> 16);
      5'd4: gain_third_im <= 18'(total >>> 16);
      5'd6, 5'd8: begin
        expected <= expected_of(total);
        a_selected <= (step == 5'd6) ? a_re : a_im;
      end
      5'd7: begin
        error_re <= error_over ? (error_value[38] ? -ERROR_MAX : ERROR_MAX) : 18'(error_value);
        entry_over <= error_over;
      end
      5'd9: begin
        error_im <= error_over ? (error_value[38] ? -ERROR_MAX : ERROR_MAX) : 18'(error_value);
        entry_over <= entry_over || error_over;
      end
      5'd10: sample_re <= 18'(total >>> 15);
      5'd12: sample_im <= 18'(total >>> 15);
      5'd15: begin
        out_h_re <= channel_clipped;
        entry_over <= entry_over || channel_over;
      end
      5'd16: out_h_im <= channel_clipped;

      // mean from three limb products, lowest limb first
      5'd21: mean_low <= total[16:12];
      5'd22: mean_middle <= total[16:0];
      5'd23: begin
        mean <= signed'({total[26:0], mean_middle, mean_low});
        previous <= signed'({17'd0, noise});
      end
      5'd24: delta <= (mean - previous + 49'sd8) >>> 4;
      5'd25: noise_sum <= previous + delta;
      default: ;
    endcase
    if (step == 5'd16) begin
      out_tag <= tag;
      out_count <= count_next;
    end
  end

  // noise after the last entry of a symbol, a step of 1/16 towards the mean error of the bins seen before
  always_ff @(posedge clk) begin
    if (rst) begin
      noise <= NOISE_INIT;
      noise_valid <= 1'b0;
      noise_saturated <= 1'b0;
      energy_sum <= '0;
      error_count <= '0;
    end else begin
      noise_valid <= 1'b0;
      noise_saturated <= 1'b0;
      if (busy && seen && (step == 5'd12 || step == 5'd13)) energy_sum <= energy_sum + 42'(product);
      if (busy && seen && step == 5'd16) error_count <= error_count + 7'd1;
      if (noise_busy && step == 5'd26) begin
        energy_sum <= '0;
        error_count <= '0;
        if (error_count != 7'd0) begin
          noise_valid <= 1'b1;
          noise_saturated <= noise_sum > 49'sd4294967295;
          noise <= (noise_sum > 49'sd4294967295) ? 32'hFFFFFFFF : noise_sum[31:0];
        end
      end
    end
  end

endmodule
