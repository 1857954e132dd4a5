module spectrum_monitor_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,

  output logic [9:0]  capture_address,
  input  logic [16:0] capture_data,
  output logic        capture_consumed,

  output logic        done,
  output logic        done_ok,

  output logic        bin_valid,
  output logic [9:0]  bin,
  output logic [29:0] bin_power
);

  localparam int WINDOW_WAIT = 6;
  localparam int STAGE_WAIT = 10;
  localparam int SPLIT_WAIT = 20;
  localparam logic signed [17:0] DATA_MAX = 18'sh1ffff;
  localparam logic signed [17:0] DATA_MIN = -18'sh20000;
  localparam logic [29:0] POWER_MAX = '1;

  typedef enum logic [1:0] {PHASE_WINDOW, PHASE_STAGE, PHASE_SPLIT} phase_t;

  // sequencing
  phase_t phase;
  logic issuing;
  logic waiting;
  logic [10:0] step;
  logic [3:0] stage;
  logic [4:0] wait_count;
  logic all_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_WINDOW;
      issuing <= 1'b0;
      waiting <= 1'b0;
      step <= '0;
      stage <= '0;
      wait_count <= '0;
      done <= 1'b0;
      done_ok <= 1'b0;
      capture_consumed <= 1'b0;
    end else begin
      done <= 1'b0;
      capture_consumed <= 1'b0;

      if (abort) begin
        issuing <= 1'b0;
        waiting <= 1'b0;
      end else if (start && !issuing && !waiting) begin
        phase <= PHASE_WINDOW;
        issuing <= 1'b1;
        step <= '0;
      end else if (issuing) begin
        step <= step + 11'd1;
        if ((phase == PHASE_WINDOW && step == 11'd1023) || (phase == PHASE_STAGE && step == 11'd255) ||
            (phase == PHASE_SPLIT && step == 11'd1025)) begin
          issuing <= 1'b0;
          waiting <= 1'b1;
          wait_count <= phase == PHASE_WINDOW ? 5'(WINDOW_WAIT) :
                        phase == PHASE_STAGE ? 5'(STAGE_WAIT) : 5'(SPLIT_WAIT);
        end
      end else if (waiting) begin
        wait_count <= wait_count - 5'd1;
        if (wait_count == '0) begin
          waiting <= 1'b0;
          step <= '0;
          case (phase)
            PHASE_WINDOW: begin
              capture_consumed <= 1'b1;
              if (all_ok) begin
                phase <= PHASE_STAGE;
                stage <= '0;
                issuing <= 1'b1;
              end else begin
                done <= 1'b1;
                done_ok <= 1'b0;
              end
            end
            PHASE_STAGE: begin
              if (stage == 4'd8) begin
                phase <= PHASE_SPLIT;
              end else begin
                stage <= stage + 4'd1;
              end
              issuing <= 1'b1;
            end
            default: begin
              done <= 1'b1;
              done_ok <= 1'b1;
            end
          endcase
        end
      end
    end
  end

  // working memory, word a in the bank given by the parity of a
  logic [1:0][7:0] read_address;
  logic [1:0][35:0] read_data;
  logic [1:0] write_enable;
  logic [1:0][7:0] write_address;
  logic [1:0][35:0] write_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [35:0] words [256];
    logic [35:0] word;

    always_ff @(posedge clk) begin
      if (write_enable[bank]) words[write_address[bank]] <= write_data[bank];
      word <= words[read_address[bank]];
    end

    assign read_data[bank] = word;
  end

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    for (int bit_index = 0; bit_index < 9; bit_index++) bit_reverse[bit_index] = value[8 - bit_index];
  endfunction

  // window step addresses, the table is symmetric
  logic [9:0] window_index;

  assign capture_address = step[9:0];
  assign window_index = step[9] ? {1'b0, ~step[8:0]} : {1'b0, step[8:0]};

  // butterfly addresses of the stage
  logic [8:0] span, low, top, bottom, twiddle_index;
  logic top_bank;

  assign span = 9'd256 >> stage;
  assign low = {1'b0, step[7:0]} & (span - 9'd1);
  assign top = (({1'b0, step[7:0]} & ~(span - 9'd1)) << 1) | low;
  assign bottom = top | span;
  assign twiddle_index = 9'(low << (stage + 4'd1));
  assign top_bank = ^top;

  // split addresses, two reads per bin
  logic [9:0] split_bin;
  logic split_second;
  logic [8:0] split_address;

  assign split_bin = step[10:1];
  assign split_second = step[0];
  assign split_address = bit_reverse(split_second ? 9'(-split_bin) : split_bin[8:0]);

  // twiddle quadrant and offset, W = exp(-j 2 pi index / 1024)
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [9:0] rom_address_a, rom_address_b;
  logic [16:0] rom_data_a, rom_data_b;

  assign quadrant = phase == PHASE_SPLIT ? split_bin[9:8] : {1'b0, twiddle_index[8]};
  assign offset = phase == PHASE_SPLIT ? split_bin[7:0] : twiddle_index[7:0];
  assign rom_address_a = phase == PHASE_WINDOW ? window_index : 10'd512 + 10'(offset);
  assign rom_address_b = 10'd768 - 10'(offset);

  spectrum_monitor_rom rom (
    .clk(clk),
    .address_a(rom_address_a),
    .address_b(rom_address_b),
    .data_a(rom_data_a),
    .data_b(rom_data_b)
  );

  logic [7:0] top_local, bottom_local, split_local;
  logic split_bank;

  assign top_local = top[8:1];
  assign bottom_local = bottom[8:1];
  assign split_local = split_address[8:1];
  assign split_bank = ^split_address;

  always_comb begin
    read_address[0] = '0;
    read_address[1] = '0;
    if (phase == PHASE_SPLIT) begin
      read_address[split_bank] = split_local;
    end else begin
      read_address[top_bank] = top_local;
      read_address[!top_bank] = bottom_local;
    end
  end

  // issue tags
  logic issue_valid [2];
  phase_t issue_phase [2];
  logic [8:0] issue_top [2];
  logic [8:0] issue_bottom [2];
  logic issue_bank [2];
  logic issue_second [2];
  logic [9:0] issue_bin [2];
  logic [1:0] issue_quadrant [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid[0] <= 1'b0;
      issue_valid[1] <= 1'b0;
    end else begin
      issue_valid[0] <= issuing;
      issue_valid[1] <= issue_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    issue_phase[0] <= phase;
    issue_top[0] <= phase == PHASE_WINDOW ? step[9:1] : top;
    issue_bottom[0] <= bottom;
    issue_bank[0] <= phase == PHASE_SPLIT ? split_bank : top_bank;
    issue_second[0] <= phase == PHASE_WINDOW ? step[0] : split_second;
    issue_bin[0] <= split_bin;
    issue_quadrant[0] <= quadrant;
    issue_phase[1] <= issue_phase[0];
    issue_top[1] <= issue_top[0];
    issue_bottom[1] <= issue_bottom[0];
    issue_bank[1] <= issue_bank[0];
    issue_second[1] <= issue_second[0];
    issue_bin[1] <= issue_bin[0];
    issue_quadrant[1] <= issue_quadrant[0];
  end

  // window and packing
  logic window_valid [3];
  logic window_odd [3];
  logic [8:0] window_address [3];
  logic signed [15:0] window_word;
  logic signed [17:0] window_coefficient;
  logic signed [35:0] window_product;
  logic signed [17:0] window_sample, window_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) window_valid[index] <= 1'b0;
      all_ok <= 1'b1;
    end else begin
      window_valid[0] <= issue_valid[0] && issue_phase[0] == PHASE_WINDOW;
      window_valid[1] <= window_valid[0];
      window_valid[2] <= window_valid[1];
      if (start && !issuing && !waiting) all_ok <= 1'b1;
      else if (issue_valid[0] && issue_phase[0] == PHASE_WINDOW) all_ok <= all_ok && capture_data[16];
    end
  end

  always_ff @(posedge clk) begin
    window_odd[0] <= issue_second[0];
    window_address[0] <= issue_top[0];
    window_word <= capture_data[15:0];
    window_coefficient <= {1'b0, rom_data_a};
    window_odd[1] <= window_odd[0];
    window_address[1] <= window_address[0];
    window_odd[2] <= window_odd[1];
    window_address[2] <= window_address[1];
    window_sample <= 18'((window_product + 36'sd32768) >>> 16);
    if (window_valid[2] && !window_odd[2]) window_even <= window_sample;
  end

  dsp_product #(.A_WIDTH(16), .P_WIDTH(36)) window_multiplier (
    .clk(clk), .a(window_word), .b(window_coefficient), .product(window_product)
  );

  // butterfly and split operands
  logic operand_valid;
  phase_t operand_phase;
  logic [8:0] operand_top, operand_bottom;
  logic operand_bank;
  logic [9:0] operand_bin;
  logic [1:0] operand_quadrant;
  logic [35:0] operand_a, operand_b, split_here;
  logic [16:0] near, far;
  logic [35:0] read_top, read_bottom, read_split;

  assign read_top = read_data[issue_bank[0]];
  assign read_bottom = read_data[!issue_bank[0]];
  assign read_split = read_data[issue_bank[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid[0] && (issue_phase[0] == PHASE_STAGE ||
                       (issue_phase[0] == PHASE_SPLIT && issue_second[0]));
    end
  end

  always_ff @(posedge clk) begin
    operand_phase <= issue_phase[0];
    operand_top <= issue_top[0];
    operand_bottom <= issue_bottom[0];
    operand_bank <= issue_bank[0];
    operand_bin <= issue_bin[0];
    operand_quadrant <= issue_quadrant[0];
    near <= rom_data_a;
    far <= rom_data_b;
    if (issue_phase[0] == PHASE_SPLIT) begin
      if (!issue_second[0]) split_here <= read_split;
      operand_a <= split_here;
      operand_b <= read_split;
    end else begin
      operand_a <= read_top;
      operand_b <= read_bottom;
    end
  end

  // sums, differences and the twiddle
  logic signed [17:0] a_real, a_imag, b_real, b_imag;
  logic signed [18:0] sum_real, sum_imag, difference_real, difference_imag;
  logic signed [18:0] even_real, even_imag;

  assign a_real = operand_a[35:18];
  assign a_imag = operand_a[17:0];
  assign b_real = operand_b[35:18];
  assign b_imag = operand_b[17:0];
  assign sum_real = 19'(a_real) + 19'(b_real) + 19'sd1;
  assign sum_imag = 19'(a_imag) + 19'(b_imag) + 19'sd1;
  assign difference_real = 19'(a_real) - 19'(b_real);
  assign difference_imag = 19'(a_imag) - 19'(b_imag);
  assign even_imag = 19'(a_imag) - 19'(b_imag) + 19'sd1;
  assign even_real = sum_real;

  logic factor_valid [5];
  logic factor_split [5];
  logic [8:0] factor_top [5];
  logic [8:0] factor_bottom [5];
  logic factor_bank [5];
  logic [9:0] factor_bin [5];
  logic signed [17:0] keep_real [5];
  logic signed [17:0] keep_imag [5];
  logic signed [18:0] factor_real, factor_imag;
  logic signed [17:0] cosine, sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 5; index++) factor_valid[index] <= 1'b0;
    end else begin
      factor_valid[0] <= operand_valid;
      for (int index = 1; index < 5; index++) factor_valid[index] <= factor_valid[index - 1];
    end
  end

  always_ff @(posedge clk) begin
    factor_split[0] <= operand_phase == PHASE_SPLIT;
    factor_top[0] <= operand_top;
    factor_bottom[0] <= operand_bottom;
    factor_bank[0] <= operand_bank;
    factor_bin[0] <= operand_bin;
    for (int index = 1; index < 5; index++) begin
      factor_split[index] <= factor_split[index - 1];
      factor_top[index] <= factor_top[index - 1];
      factor_bottom[index] <= factor_bottom[index - 1];
      factor_bank[index] <= factor_bank[index - 1];
      factor_bin[index] <= factor_bin[index - 1];
      keep_real[index] <= keep_real[index - 1];
      keep_imag[index] <= keep_imag[index - 1];
    end

    // the split keeps E and multiplies O, the butterfly keeps the halved sum and multiplies the difference
    if (operand_phase == PHASE_SPLIT) begin
      keep_real[0] <= 18'(even_real >>> 1);
      keep_imag[0] <= 18'(even_imag >>> 1);
      factor_real <= 19'(difference_real + 19'sd1) >>> 1;
      factor_imag <= 19'(sum_imag) >>> 1;
    end else begin
      keep_real[0] <= 18'(sum_real >>> 1);
      keep_imag[0] <= 18'(sum_imag >>> 1);
      factor_real <= difference_real;
      factor_imag <= difference_imag;
    end

    case (operand_quadrant)
      2'd0: begin
        cosine <= 18'(near);
        sine <= -18'(far);
      end
      2'd1: begin
        cosine <= -18'(far);
        sine <= -18'(near);
      end
      default: begin
        cosine <= -18'(near);
        sine <= -18'(far);
      end
    endcase
  end

  // complex product, the 19-bit factor split into its upper 18 bits and its lowest bit so that
  // every product fits one MULT18X18D
  logic signed [17:0] half_real, half_imag;
  logic signed [35:0] product_rc, product_is, product_rs, product_ic;
  logic signed [19:0] carry_real, carry_imag;
  logic signed [36:0] half_product_real, half_product_imag;
  logic signed [19:0] carry_real_d, carry_imag_d;
  logic signed [38:0] product_real, product_imag;

  assign half_real = factor_real[18:1];
  assign half_imag = factor_imag[18:1];

  dsp_product rc_multiplier (.clk(clk), .a(half_real), .b(cosine), .product(product_rc));
  dsp_product is_multiplier (.clk(clk), .a(half_imag), .b(sine), .product(product_is));
  dsp_product rs_multiplier (.clk(clk), .a(half_real), .b(sine), .product(product_rs));
  dsp_product ic_multiplier (.clk(clk), .a(half_imag), .b(cosine), .product(product_ic));

  always_ff @(posedge clk) begin
    carry_real <= (factor_real[0] ? 20'(cosine) : 20'sd0) - (factor_imag[0] ? 20'(sine) : 20'sd0);
    carry_imag <= (factor_real[0] ? 20'(sine) : 20'sd0) + (factor_imag[0] ? 20'(cosine) : 20'sd0);

    half_product_real <= 37'(product_rc) - 37'(product_is);
    half_product_imag <= 37'(product_rs) + 37'(product_ic);
    carry_real_d <= carry_real;
    carry_imag_d <= carry_imag;

    product_real <= (39'(half_product_real) <<< 1) + 39'(carry_real_d);
    product_imag <= (39'(half_product_imag) <<< 1) + 39'(carry_imag_d);
  end

  // rounding and saturation
  function automatic logic signed [17:0] saturate(input logic signed [40:0] value);
    if (value > 41'(DATA_MAX)) return DATA_MAX;
    if (value < 41'(DATA_MIN)) return DATA_MIN;
    return value[17:0];
  endfunction

  logic signed [40:0] total_real, total_imag, rounded_real, rounded_imag;
  logic signed [17:0] out_real, out_imag, out_keep_real, out_keep_imag;
  logic out_valid, out_split, out_bank;
  logic [7:0] out_top, out_bottom;
  logic [9:0] out_bin;

  always_comb begin
    if (factor_split[3]) begin
      total_real = (41'(keep_real[3]) <<< 17) + 41'(product_imag);
      total_imag = (41'(keep_imag[3]) <<< 17) - 41'(product_real);
    end else begin
      total_real = 41'(product_real);
      total_imag = 41'(product_imag);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else out_valid <= factor_valid[4];
  end

  always_ff @(posedge clk) begin
    rounded_real <= total_real + 41'sd131072;
    rounded_imag <= total_imag + 41'sd131072;
    out_real <= saturate(rounded_real >>> 18);
    out_imag <= saturate(rounded_imag >>> 18);
    out_keep_real <= keep_real[4];
    out_keep_imag <= keep_imag[4];
    out_split <= factor_split[4];
    out_bank <= factor_bank[4];
    out_top <= factor_top[4][8:1];
    out_bottom <= factor_bottom[4][8:1];
    out_bin <= factor_bin[4];
  end

  // working memory writes, from the window step or the butterflies
  logic window_bank;
  logic [7:0] window_local;

  assign window_bank = ^window_address[2];
  assign window_local = window_address[2][8:1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_enable[bank] = 1'b0;
      write_address[bank] = '0;
      write_data[bank] = '0;
    end
    if (window_valid[2] && window_odd[2]) begin
      write_enable[window_bank] = 1'b1;
      write_address[window_bank] = window_local;
      write_data[window_bank] = {window_even, window_sample};
    end else if (out_valid && !out_split) begin
      write_enable[out_bank] = 1'b1;
      write_address[out_bank] = out_top;
      write_data[out_bank] = {out_keep_real, out_keep_imag};
      write_enable[!out_bank] = 1'b1;
      write_address[!out_bank] = out_bottom;
      write_data[!out_bank] = {out_real, out_imag};
    end
  end

  // power
  logic square_valid;
  logic [9:0] square_bin;
  logic signed [35:0] square_real, square_imag;
  logic [34:0] square_sum;

  assign square_sum = 35'((37'(unsigned'(square_real)) + 37'(unsigned'(square_imag)) + 37'd2) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      square_valid <= out_valid && out_split;
      bin_valid <= square_valid;
    end
  end

  dsp_product real_square (.clk(clk), .a(out_real), .b(out_real), .product(square_real));
  dsp_product imag_square (.clk(clk), .a(out_imag), .b(out_imag), .product(square_imag));

  always_ff @(posedge clk) begin
    square_bin <= out_bin;
    bin <= square_bin;
    bin_power <= |square_sum[34:30] ? POWER_MAX : square_sum[29:0];
  end

endmodule
