module channel_estimator_phases (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [1:0]         in_has,
  input  logic               in_first,
  input  logic signed [15:0] in_y_re,
  input  logic signed [15:0] in_y_im,
  input  logic               in_negative,
  input  logic [1:0]         in_quarter,
  input  logic signed [15:0] in_h_re,
  input  logic signed [15:0] in_h_im,

  output logic               out_valid,
  output logic [23:0]        out_difference,
  output logic [23:0]        out_transmit_a,
  output logic [23:0]        out_transmit_b,
  output logic signed [16:0] out_gain_a_re,
  output logic signed [16:0] out_gain_a_im,
  output logic signed [16:0] out_gain_b_re,
  output logic signed [16:0] out_gain_b_im
);

  localparam int ENTRIES = 24;
  localparam int SET = 6;
  localparam int SCALE_BITS = 16;

  typedef enum logic [2:0] {ENTRY, SCALE, CROSS, TRANSMIT, GAINS, DONE} phase_t;
  phase_t phase;
  logic [5:0] step;
  logic [4:0] index;

  localparam logic [2:0] X_Y_RE = 3'd0, X_Y_IM = 3'd1, X_A = 3'd2, X_UNIT = 3'd3, X_SHIFT = 3'd4;
  localparam logic [2:0] Y_H_RE = 3'd0, Y_H_IM = 3'd1, Y_B = 3'd2, Y_COSINE = 3'd3, Y_SINE = 3'd4;

  // what the landing stage does with the accumulator as it stood before the landing
  localparam logic [3:0] CAP_NONE = 4'd0, CAP_C_RE = 4'd1, CAP_C_IM = 4'd2, CAP_X = 4'd3, CAP_Y = 4'd4,
                         CAP_GAIN_A_RE = 4'd5, CAP_GAIN_A_IM = 4'd6, CAP_GAIN_B_RE = 4'd7, CAP_GAIN_B_IM = 4'd8;

  // the accumulator load value is 0, 2**15 (rounding of the transmit vector) or 1 (rounding of a gain)
  typedef struct packed {
    logic       product;
    logic       load;
    logic       resume;
    logic       last;
    logic [1:0] init;
    logic       negate;
    logic [3:0] capture;
    logic       shift;
    logic [1:0] address;
    logic [1:0] capture_set;
  } op_t;

  op_t op, op_0, op_1;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t op_2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [39:0] init_value;

  assign init_value = op_2.init[1] ? 40'sd32768 : 40'(op_2.init[0]);
  logic [2:0] x_source, y_source, x_source_0, y_source_0;
  logic [1:0] a_address, b_address, a_address_0, b_address_0;

  // entry registers
  logic signed [15:0] y_re, y_im, h_re, h_im, y_re_0, y_im_0, h_re_0, h_im_0;
  logic swap, negate_re, negate_im, kept, kept_0;
  logic [1:0] has;
  logic first;

  // scaled correlations, receiver A's in one store and B's in the other, re and im of each polarization
  logic signed [17:0] store_a [4];
  logic signed [17:0] store_b [4];
  logic [16:0] rom_cosine, rom_sine;

  logic signed [17:0] x_value, y_value, x_pipe, y_pipe;
  logic signed [35:0] product;
  logic signed [39:0] acc;

  always_comb begin
    case (x_source_0)
      X_Y_RE: x_value = 18'(y_re_0);
      X_Y_IM: x_value = 18'(y_im_0);
      X_A: x_value = store_a[a_address_0];
      X_UNIT: x_value = 18'sd1;
      default: x_value = 18'sd65536;
    endcase
    if (!kept_0) x_value = '0;
    case (y_source_0)
      Y_H_RE: y_value = 18'(h_re_0);
      Y_H_IM: y_value = 18'(h_im_0);
      Y_B: y_value = store_b[b_address_0];
      Y_COSINE: y_value = signed'({1'b0, rom_cosine});
      default: y_value = signed'({1'b0, rom_sine});
    endcase
  end

  // one multiplier, an op issued in cycle n lands at the end of cycle n + 3; the operand selects are
  // registered at issue and the operands, kept a cycle longer, are selected in the next cycle
  always_ff @(posedge clk) begin
    {x_source_0, y_source_0, a_address_0, b_address_0, kept_0} <= {x_source, y_source, a_address, b_address, kept};
    {y_re_0, y_im_0, h_re_0, h_im_0} <= {y_re, y_im, h_re, h_im};
    x_pipe <= op_0.negate ? -x_value : x_value;
    y_pipe <= y_value;
    op_0 <= op;
    op_1 <= op_0;
    op_2 <= op_1;
    if (rst) begin
      op_0 <= '0;
      op_1 <= '0;
      op_2 <= '0;
    end
  end

  dsp_product multiplier (.clk(clk), .a(x_pipe), .b(y_pipe), .product(product));

  // correlation sums C_rt at 4 r + 2 t (re) and 4 r + 2 t + 1 (im); the re and im sums of a set take turns in
  // the accumulator, each resuming from its partial sum in the store
  logic signed [37:0] store_c [8];
  logic [37:0] magnitude;
  logic [2:0] capture_address, resume_address, read_address, store_address;
  logic signed [39:0] hold_value, hold_x, hold_y, base;
  logic signed [37:0] store_read;
  logic round_active;

  assign capture_address = {op_2.capture_set, op_2.capture == CAP_C_IM};
  assign resume_address = {op_2.address, op_2.capture == CAP_C_RE};
  assign store_address = round_active ? read_address : resume_address;
  assign store_read = store_c[store_address];
  assign hold_value = op_2.shift ? acc >>> 16 : acc;

  logic base_load, base_resume;

  assign base_load = op_2.load;
  assign base_resume = op_2.resume;

  always_comb begin
    if (base_load) base = init_value;
    else if (base_resume) base = 40'(store_read);
    else base = acc;
  end

  always_ff @(posedge clk) if (op_2.product) acc <= base + 40'(product);

  function automatic logic [37:0] absolute(input logic signed [37:0] value);
    return value[37] ? 38'(-value) : 38'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (op_2.capture == CAP_C_RE || op_2.capture == CAP_C_IM) store_c[capture_address] <= 38'(acc);
    if ((op_2.capture == CAP_C_RE || op_2.capture == CAP_C_IM) && op_2.last)
      magnitude <= magnitude | absolute(38'(acc));
    if (phase == ENTRY && step == 6'd1 && index == '0) magnitude <= '0;
    case (op_2.capture)
      CAP_X: hold_x <= hold_value;
      CAP_Y: hold_y <= hold_value;
      CAP_GAIN_A_RE: out_gain_a_re <= acc[17:1];
      CAP_GAIN_A_IM: out_gain_a_im <= acc[17:1];
      CAP_GAIN_B_RE: out_gain_b_re <= acc[17:1];
      CAP_GAIN_B_IM: out_gain_b_im <= acc[17:1];
      default: ;
    endcase
  end

  // one shift for all eight parts, bit length in groups of five over two cycles
  function automatic logic [2:0] group_length(input logic [4:0] value);
    logic [2:0] n;
    n = '0;
    for (int i = 0; i < 5; i++) if (value[i]) n = 3'(i + 1);
    return n;
  endfunction

  function automatic logic [5:0] total_length(input logic [7:0] any, input logic [23:0] lengths);
    logic [5:0] n;
    n = '0;
    for (int g = 0; g < 8; g++) if (any[g]) n = 6'(5 * g) + 6'(lengths[3*g +: 3]);
    return n;
  endfunction

  logic [7:0] group_any;
  logic [23:0] group_lengths;
  logic [5:0] length;
  logic [4:0] shift;
  logic round;

  // rnd(C, shift) as a shift by one less, a half and a drop of one bit, one part a cycle
  logic [2:0] round_address_1, round_address_2;
  logic round_write_1, round_write_2, round_write_3;
  logic [2:0] round_address_3;
  logic signed [37:0] read_c;
  logic signed [18:0] shifted;
  logic signed [17:0] scaled;

  always_ff @(posedge clk) begin
    read_c <= store_read;
    shifted <= round ? 19'(read_c >>> (shift - 5'd1)) : 19'(read_c);
    scaled <= round ? 18'((shifted + 19'sd1) >>> 1) : 18'(shifted);
    round_write_1 <= round_active;
    round_write_2 <= round_write_1;
    round_write_3 <= round_write_2;
    round_address_1 <= read_address;
    round_address_2 <= round_address_1;
    round_address_3 <= round_address_2;
    if (round_write_3) begin
      if (round_address_3[2]) store_b[round_address_3[1:0]] <= scaled;
      else store_a[round_address_3[1:0]] <= scaled;
    end
    if (rst) begin
      round_write_1 <= 1'b0;
      round_write_2 <= 1'b0;
      round_write_3 <= 1'b0;
    end
  end

  // phasor table and the quadrant of its angle
  logic [23:0] rom_angle;
  logic [11:0] rounded;
  logic [1:0] quadrant;

  assign rounded = 12'((rom_angle + 24'd2048) >> 12);
  assign quadrant = rounded[11:10];

  channel_estimator_sine_rom table_rom (.clk(clk), .index(rounded[9:0]), .cosine(rom_cosine), .sine(rom_sine));

  // angles
  logic cordic_valid, cordic_done;
  logic [23:0] cordic_angle;

  channel_estimator_cordic angle_unit (
    .clk(clk), .rst(rst), .in_valid(cordic_valid), .in_ready(), .in_x(hold_x), .in_y(hold_y),
    .out_valid(cordic_done), .out_angle(cordic_angle)
  );

  // entry sets: receiver r and polarization t of entry n are bits 1 and 0 of the set counter
  logic [2:0] set_entry;
  logic [1:0] set_index;
  logic polarization;

  logic receiver_kept;

  assign receiver_kept = set_index[1] ? has[1] : has[0];

  assign in_ready = !rst && phase == ENTRY && (step == '0 || (step == 6'd4 && index != 5'(ENTRIES - 1)));

  // op of the current step; the products of cos and sin take the table word of the quadrant and its sign
  logic cos_swap, cos_negate, sin_negate;

  assign cos_swap = quadrant[0];
  assign cos_negate = quadrant[0] ^ quadrant[1];
  assign sin_negate = quadrant[1];

  always_comb begin
    op = '0;
    x_source = X_A;
    y_source = Y_B;
    a_address = '0;
    b_address = '0;
    kept = 1'b1;
    case (phase)
      // c = y conj(p / 1.5) conj(h); the re products resume the set's re sum and write back the im sum, and the
      // im products the other way round, so the first entry of a set writes the previous set's im sum
      ENTRY: begin
        kept = receiver_kept;
        op.address = set_index;
        case (step)
          6'd1: begin
            op.product = 1'b1; op.load = set_entry == '0; op.resume = set_entry != '0; op.negate = negate_re;
            op.capture = index == '0 ? CAP_NONE : CAP_C_IM; op.last = set_entry == '0;
            op.capture_set = set_entry == '0 ? set_index - 2'd1 : set_index;
            x_source = swap ? X_Y_IM : X_Y_RE; y_source = Y_H_RE;
          end
          6'd2: begin
            op.product = 1'b1; op.negate = negate_im;
            x_source = swap ? X_Y_RE : X_Y_IM; y_source = Y_H_IM;
          end
          6'd3: begin
            op.product = 1'b1; op.load = set_entry == '0; op.resume = set_entry != '0; op.negate = negate_im;
            op.capture = CAP_C_RE; op.last = set_entry == 3'(SET - 1); op.capture_set = set_index;
            x_source = swap ? X_Y_RE : X_Y_IM; y_source = Y_H_RE;
          end
          6'd4: begin
            op.product = 1'b1; op.negate = !negate_re;
            x_source = swap ? X_Y_IM : X_Y_RE; y_source = Y_H_IM;
          end
          default: ;
        endcase
      end

      // the last im sum
      SCALE: begin
        op.capture_set = 2'd3;
        op.last = 1'b1;
        if (step == 6'd0) op.capture = CAP_C_IM;
      end

      // conj(C_A0) C_B0 + conj(C_A1) C_B1
      CROSS: begin
        case (step)
          6'd0: begin op.product = 1'b1; op.load = 1'b1; a_address = 2'd0; b_address = 2'd0; end
          6'd1: begin op.product = 1'b1; a_address = 2'd1; b_address = 2'd1; end
          6'd2: begin op.product = 1'b1; a_address = 2'd2; b_address = 2'd2; end
          6'd3: begin op.product = 1'b1; a_address = 2'd3; b_address = 2'd3; end
          6'd4: begin
            op.product = 1'b1; op.load = 1'b1; op.capture = CAP_X; a_address = 2'd0; b_address = 2'd1;
          end
          6'd5: begin op.product = 1'b1; op.negate = 1'b1; a_address = 2'd1; b_address = 2'd0; end
          6'd6: begin op.product = 1'b1; a_address = 2'd2; b_address = 2'd3; end
          6'd7: begin op.product = 1'b1; op.negate = 1'b1; a_address = 2'd3; b_address = 2'd2; end
          6'd8: op.capture = CAP_Y;
          default: ;
        endcase
      end

      // rnd(C_At e^{jd}, 16) + C_Bt, both parts with 2**16 C_Bt in the sum
      TRANSMIT: begin
        op.shift = 1'b1;
        case (step)
          6'd3: begin
            op.product = 1'b1; op.load = 1'b1; op.init = 2'b11; op.negate = cos_negate;
            a_address = {polarization, 1'b0}; y_source = cos_swap ? Y_SINE : Y_COSINE;
          end
          6'd4: begin
            op.product = 1'b1; op.negate = !sin_negate;
            a_address = {polarization, 1'b1}; y_source = cos_swap ? Y_COSINE : Y_SINE;
          end
          6'd5: begin op.product = 1'b1; x_source = X_SHIFT; b_address = {polarization, 1'b0}; end
          6'd6: begin
            op.product = 1'b1; op.load = 1'b1; op.init = 2'b11; op.negate = sin_negate; op.capture = CAP_X;
            a_address = {polarization, 1'b0}; y_source = cos_swap ? Y_COSINE : Y_SINE;
          end
          6'd7: begin
            op.product = 1'b1; op.negate = cos_negate;
            a_address = {polarization, 1'b1}; y_source = cos_swap ? Y_SINE : Y_COSINE;
          end
          6'd8: begin op.product = 1'b1; x_source = X_SHIFT; b_address = {polarization, 1'b1}; end
          6'd9: op.capture = CAP_Y;
          default: ;
        endcase
      end

      // (cos + 1, sin + 1) of a transmit phase, halved on capture
      GAINS: begin
        x_source = X_UNIT;
        case (step)
          6'd4: begin
            op.product = 1'b1; op.load = 1'b1; op.init = 2'b01; op.negate = cos_negate;
            y_source = cos_swap ? Y_SINE : Y_COSINE;
          end
          6'd5: begin
            op.product = 1'b1; op.load = 1'b1; op.init = 2'b01; op.negate = sin_negate;
            op.capture = polarization ? CAP_GAIN_B_RE : CAP_GAIN_A_RE;
            y_source = cos_swap ? Y_COSINE : Y_SINE;
          end
          6'd6: op.capture = polarization ? CAP_GAIN_B_IM : CAP_GAIN_A_IM;
          default: ;
        endcase
      end
      default: ;
    endcase
  end

  logic [1:0] angles;
  logic [23:0] transmit [2];

  always_ff @(posedge clk) begin
    cordic_valid <= 1'b0;
    out_valid <= 1'b0;
    if (rst) begin
      phase <= ENTRY;
      step <= '0;
      index <= '0;
      set_entry <= '0;
      set_index <= '0;
      round_active <= 1'b0;
    end else begin
      case (phase)

        ENTRY: begin
          if (step == '0 || step == 6'd4) begin
            if (step == 6'd4) begin
              if (set_entry == 3'(SET - 1)) begin
                set_entry <= '0;
                set_index <= set_index + 2'd1;
              end else begin
                set_entry <= set_entry + 3'd1;
              end
              if (index == 5'(ENTRIES - 1)) begin
                phase <= SCALE;
                index <= '0;
              end else begin
                index <= index + 5'd1;
              end
            end
            if (in_ready && in_valid) begin
              y_re <= in_y_re;
              y_im <= in_y_im;
              h_re <= in_h_re;
              h_im <= in_h_im;
              swap <= in_quarter[0];
              negate_re <= in_negative ^ in_quarter[1];
              negate_im <= in_negative ^ in_quarter[1] ^ in_quarter[0];
              if (step == '0 && index == '0) begin
                has <= in_has;
                first <= in_first;
              end
              step <= 6'd1;
            end else begin
              step <= '0;
            end
          end else begin
            step <= step + 6'd1;
          end
        end

        // the last im sum is written three cycles after its capture op, then the bit length and a rounding pass
        // over the eight parts
        SCALE: begin
          step <= step + 6'd1;
          if (step == 6'd6) begin
            for (int g = 0; g < 8; g++) begin
              group_any[g] <= magnitude[5*g +: 5] != '0;
              group_lengths[3*g +: 3] <= group_length(magnitude[5*g +: 5]);
            end
          end
          if (step == 6'd7) length <= total_length(group_any, group_lengths);
          if (step == 6'd8) begin
            shift <= (length > 6'(SCALE_BITS)) ? 5'(length - 6'(SCALE_BITS)) : 5'd0;
            round <= length > 6'(SCALE_BITS);
            read_address <= '0;
            round_active <= 1'b1;
          end
          if (step >= 6'd9) read_address <= read_address + 3'd1;
          if (step == 6'd16) round_active <= 1'b0;
          if (step == 6'd20) begin
            step <= '0;
            polarization <= 1'b0;
            angles <= '0;
            rom_angle <= '0;
            out_difference <= '0;
            transmit[0] <= '0;
            transmit[1] <= '0;
            if (first) phase <= GAINS;
            else if (has == 2'b11) phase <= CROSS;
            else phase <= TRANSMIT;
          end
        end

        // d from the cross sum, then its phasor
        CROSS: begin
          step <= step + 6'd1;
          if (step == 6'd12) cordic_valid <= 1'b1;
          if (step == 6'd13 && !cordic_done) step <= step;
          if (step == 6'd13 && cordic_done) begin
            out_difference <= cordic_angle;
            rom_angle <= cordic_angle;
            angles <= '0;
            step <= '0;
            phase <= TRANSMIT;
          end
        end

        // both transmit vectors, the angle of the second taken once the first is done; the table holds the
        // phasor of d from the third cycle
        TRANSMIT: begin
          step <= step + 6'd1;
          if (cordic_done) begin
            if (angles == '0) transmit[0] <= cordic_angle;
            else transmit[1] <= cordic_angle;
            angles <= angles + 2'd1;
          end
          if (step == 6'd13) begin
            if (!polarization) begin
              cordic_valid <= 1'b1;
              polarization <= 1'b1;
              step <= 6'd3;
            end else if (angles != '0) begin
              cordic_valid <= 1'b1;
            end else begin
              step <= step;
            end
          end
          if (step == 6'd14 && angles != 2'd2) step <= step;
          if (step == 6'd14 && angles == 2'd2) begin
            polarization <= 1'b0;
            step <= '0;
            phase <= GAINS;
          end
        end

        // unit phasors of the transmit phases
        GAINS: begin
          step <= step + 6'd1;
          rom_angle <= transmit[polarization];
          if (step == 6'd9) begin
            step <= '0;
            if (polarization == 1'b0) begin
              polarization <= 1'b1;
            end else begin
              polarization <= 1'b0;
              phase <= DONE;
            end
          end
        end

        default: begin
          out_valid <= 1'b1;
          out_transmit_a <= transmit[0];
          out_transmit_b <= transmit[1];
          step <= '0;
          phase <= ENTRY;
        end
      endcase
    end
  end

endmodule
