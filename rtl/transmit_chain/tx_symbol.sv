module tx_symbol (
  input  logic                clk,
  input  logic                rst,
  input  logic                symbol_start,

  input  logic [3:0]          order_a,
  input  logic [3:0]          order_b,
  input  logic                blank_a,
  input  logic                blank_b,
  input  logic [41:0]         frame_a,
  input  logic [41:0]         frame_b,

  input  logic                pair_ready,
  input  logic                pair_stale,
  input  logic [1:0]          pair_blank,
  output logic                pair_take,
  output logic                pair_drop,
  output logic [1:0]          byte_read,
  input  logic [1:0][7:0]     byte_data,

  output logic                map_busy,
  output logic                map_valid,
  output logic                map_first,
  output logic signed [17:0]  map_i [2],
  output logic signed [17:0]  map_q [2],
  output logic                symbol_filler,
  output logic [15:0]         symbol_count,
  output logic [5:0]          position
);

  localparam logic [5:0] LAST_POSITION = 6'd41;
  localparam logic [5:0] COMB_OFFSET_B = 6'd21;
  localparam logic [8:0] FIRST_USED = 9'd40;
  localparam logic [8:0] LAST_USED = 9'd472;
  localparam logic [8:0] DC_SLOT = 9'd256;
  localparam logic [8:0] LAST_SLOT = 9'd511;
  localparam logic signed [17:0] PILOT = 18'sd24576;
  localparam logic [22:0] FILLER_SEED_A = 23'h7FFFFF;
  localparam logic [22:0] FILLER_SEED_B = 23'h555555;
  localparam logic [10:0] SIGN_SEED = 11'h7FF;
  localparam int USED_BINS = 432;

  function automatic logic [10:0] sign_step(input logic [10:0] state);
    return {state[9:0], state[10] ^ state[8]};
  endfunction

  // pilot signs of B continue the sequence after the 432 bins of A
  function automatic logic [10:0] sign_seed_b();
    logic [10:0] state;
    state = SIGN_SEED;
    for (int n = 0; n < USED_BINS; n++) state = sign_step(state);
    return state;
  endfunction

  localparam logic [10:0] SIGN_SEED_B = sign_seed_b();

  // continual pilots at k + 256
  function automatic logic continual_a(input logic [8:0] slot);
    return slot == 9'd43 || slot == 9'd115 || slot == 9'd187 || slot == 9'd291 || slot == 9'd363
        || slot == 9'd435;
  endfunction

  function automatic logic continual_b(input logic [8:0] slot);
    return slot == 9'd77 || slot == 9'd149 || slot == 9'd221 || slot == 9'd325 || slot == 9'd397
        || slot == 9'd469;
  endfunction

  function automatic logic [9:0] block_bytes(input logic [3:0] order);
    case (order)
      4'd2: return 10'd100;
      4'd4: return 10'd200;
      4'd6: return 10'd300;
      4'd8: return 10'd400;
      4'd10: return 10'd500;
      default: return 10'd0;
    endcase
  endfunction

  // data or filler, both polarizations together. A data symbol also leaves at zero the data bins of a
  // polarization that its pair has no block for.
  logic [1:0] blanks, sent_blanks;
  logic filler;

  assign blanks = {blank_b, blank_a};
  assign filler = blanks != 2'b11 && !pair_ready;
  assign pair_take = symbol_start && blanks != 2'b11 && pair_ready;
  assign pair_drop = symbol_start && blanks != 2'b11 && pair_stale;
  assign sent_blanks = filler ? blanks : blanks | pair_blank;

  // counter and symbol state
  logic [15:0] next_count;
  logic [5:0] next_position;
  logic [1:0][1:0] phase;
  logic [1:0][3:0] orders;
  logic [1:0] blanked;
  logic [5:0] comb_b;
  logic running, beat;
  logic [1:0] message_bit;

  assign message_bit = {frame_b[next_position], frame_a[next_position]};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_count <= '0;
      next_position <= '0;
      symbol_count <= '0;
      position <= '0;
      symbol_filler <= 1'b0;
      phase <= '0;
      orders <= '0;
      blanked <= '0;
      comb_b <= COMB_OFFSET_B;
    end else if (symbol_start) begin
      next_count <= next_count + 16'd1;
      next_position <= next_position == LAST_POSITION ? 6'd0 : next_position + 6'd1;
      symbol_count <= next_count;
      position <= next_position;
      symbol_filler <= filler;
      for (int p = 0; p < 2; p++) phase[p] <= phase[p] + {message_bit[p], message_bit[p] ^ filler};
      orders <= {order_b, order_a};
      blanked <= sent_blanks;
      comb_b <= next_position >= COMB_OFFSET_B ? next_position - COMB_OFFSET_B : next_position + COMB_OFFSET_B;
    end
  end

  // bin sequence, one slot every second cycle
  logic [8:0] slot;
  logic [5:0] comb;
  logic [1:0][10:0] sign_state;
  logic used, capable, data_bin, issue;
  logic [1:0] continual, scattered;

  assign issue = running && !beat;
  assign used = slot >= FIRST_USED && slot <= LAST_USED && slot != DC_SLOT;
  assign continual = {continual_b(slot), continual_a(slot)};
  assign capable = used && continual == 2'b00;
  assign scattered = {capable && comb == comb_b, capable && comb == position};
  assign data_bin = capable && scattered == 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      beat <= 1'b0;
      slot <= '0;
      comb <= '0;
      sign_state <= '0;
    end else if (symbol_start) begin
      running <= 1'b1;
      beat <= 1'b0;
      slot <= '0;
      comb <= '0;
      sign_state <= {SIGN_SEED_B, SIGN_SEED};
    end else if (running) begin
      beat <= !beat;
      if (issue) begin
        slot <= slot + 9'd1;
        if (slot == LAST_SLOT) running <= 1'b0;
        if (capable) comb <= comb == LAST_POSITION ? 6'd0 : comb + 6'd1;
        if (used) sign_state <= {sign_step(sign_state[1]), sign_step(sign_state[0])};
      end
    end
  end

  // labels from bytes or from the filler sequence, one byte buffer per polarization
  logic [1:0][9:0] label;
  logic [1:0][2:0] half;

  for (genvar p = 0; p < 2; p++) begin : g_lane
    logic [7:0] store [4];
    logic [1:0] write_at, head, skip;
    logic [2:0] reserved;
    logic [9:0] bytes_left;
    logic from_filler, arriving;
    logic [22:0] filler_state;
    logic [7:0] filler_byte;
    logic fetch, take;
    logic [15:0] window;
    logic [3:0] taken;
    logic [1:0] pops;

    assign half[p] = orders[p][3:1];
    assign fetch = running && bytes_left != '0 && reserved != 3'd4;
    assign byte_read[p] = fetch && !from_filler;
    assign take = issue && data_bin && (from_filler || !blanked[p]);
    assign window = {store[head], store[head + 2'd1]};
    assign taken = 4'(skip) + 4'(half[p]);
    assign pops = take ? taken[3:2] : 2'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_at <= '0;
        head <= '0;
        skip <= '0;
        reserved <= '0;
        bytes_left <= '0;
        from_filler <= 1'b0;
        arriving <= 1'b0;
        filler_state <= p == 0 ? FILLER_SEED_A : FILLER_SEED_B;
        filler_byte <= '0;
      end else if (symbol_start) begin
        write_at <= '0;
        head <= '0;
        skip <= '0;
        reserved <= '0;
        bytes_left <= filler || !sent_blanks[p] ? block_bytes(p == 0 ? order_a : order_b) : 10'd0;
        from_filler <= filler;
        arriving <= 1'b0;
      end else begin
        arriving <= fetch;
        if (fetch) begin
          bytes_left <= bytes_left - 10'd1;
          if (from_filler) begin
            filler_byte <= filler_state[22:15];
            for (int n = 0; n < 8; n++)
              filler_state[7 - n] <= filler_state[22 - n] ^ filler_state[17 - n];
            filler_state[22:8] <= filler_state[14:0];
          end
        end
        if (arriving) write_at <= write_at + 2'd1;
        reserved <= reserved + 3'(fetch) - 3'(pops);
        if (take) begin
          head <= head + pops;
          skip <= taken[1:0];
        end
      end
    end

    always_ff @(posedge clk)
      if (arriving) store[write_at] <= from_filler ? filler_byte : byte_data[p];

    always_ff @(posedge clk)
      if (take) label[p] <= window[15 - 2 * skip -: 10];
  end

  // levels, I in the first cycle of a beat and Q in the second
  logic [1:0][15:0] level;

  for (genvar p = 0; p < 2; p++) begin : g_levels
    logic [4:0] axis;

    assign axis = beat ? {label[p][9], label[p][7], label[p][5], label[p][3], label[p][1]}
                       : {label[p][8], label[p][6], label[p][4], label[p][2], label[p][0]};

    tx_levels_rom levels (
        .clk(clk),
        .address({half[p], axis}),
        .word(level[p])
    );
  end

  // roles of the slot, carried to the output stage
  typedef struct packed {
    logic valid;
    logic first;
    logic [1:0] data;
    logic [1:0] pilot;
    logic [1:0] on_q;
    logic [1:0] negative;
  } role_t;

  role_t issued, role_level, role_out, role_next;
  logic [1:0][1:0] turn;
  logic [1:0] pilot_sign;

  for (genvar p = 0; p < 2; p++) begin : g_turn
    assign turn[p] = continual[p] ? phase[p] : 2'd0;
    assign pilot_sign[p] = sign_state[p][10];
  end

  assign role_next = {issue, slot == '0, data_bin ? ~blanked : 2'b00, continual | scattered,
                      turn[1][0], turn[0][0], pilot_sign ^ {turn[1][1], turn[0][1]}};

  always_ff @(posedge clk) begin
    if (rst || symbol_start) begin
      issued <= '0;
      role_level <= '0;
      role_out <= '0;
    end else begin
      issued <= issue ? role_next : '0;
      role_level <= issued;
      role_out <= role_level;
    end
  end

  // output words
  logic [1:0][15:0] level_i;

  always_ff @(posedge clk) level_i <= level;

  function automatic logic signed [17:0] word(input logic data, input logic signed [15:0] value, input logic pilot,
                                              input logic negative);
    if (data) return 18'(value);
    if (pilot) return negative ? -PILOT : PILOT;
    return '0;
  endfunction

  logic [1:0] out_data, out_on_i, out_on_q, out_negative;

  assign out_data = role_out.data;
  assign out_on_i = role_out.pilot & ~role_out.on_q;
  assign out_on_q = role_out.pilot & role_out.on_q;
  assign out_negative = role_out.negative;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= 1'b0;
      map_first <= 1'b0;
      map_busy <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        map_i[p] <= '0;
        map_q[p] <= '0;
      end
    end else begin
      map_valid <= role_out.valid;
      map_first <= role_out.first;
      if (symbol_start) map_busy <= 1'b1;
      else if (!running && issued == '0 && role_level == '0 && role_out == '0) map_busy <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        map_i[p] <= word(out_data[p], level_i[p], out_on_i[p], out_negative[p]);
        map_q[p] <= word(out_data[p], level[p], out_on_q[p], out_negative[p]);
      end
    end
  end

endmodule
