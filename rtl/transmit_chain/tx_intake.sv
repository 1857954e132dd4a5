module tx_intake (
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
  input  logic [16:0]      order_schedule,

  output logic             pair_ready,
  output logic             pair_stale,
  output logic [1:0]       pair_blank,
  input  logic             pair_take,
  input  logic             pair_drop,
  input  logic [1:0]       byte_read,
  output logic [1:0][7:0]  byte_data
);

  localparam logic [5:0] LAST_POSITION = 6'd41;
  localparam logic [10:0] READY_LIMIT = 11'd1000;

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

  // bytes of a block less the one that starts it, from a table to keep a subtractor off the steering path
  function automatic logic [9:0] block_rest(input logic [3:0] order);
    case (order)
      4'd2: return 10'd99;
      4'd4: return 10'd199;
      4'd6: return 10'd299;
      4'd8: return 10'd399;
      4'd10: return 10'd499;
      default: return 10'd0;
    endcase
  endfunction

  // symbols left in the pilot cycle after the next one, and the cycle after it
  logic [5:0] room;
  logic [7:0] cycle_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= LAST_POSITION;
      cycle_after <= 8'd1;
    end else if (symbol_start) begin
      room <= room == '0 ? LAST_POSITION : room - 6'd1;
      if (room == '0) cycle_after <= cycle_after + 8'd1;
    end
  end

  // bus register
  logic byte_valid, byte_first;
  logic [7:0] byte_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_valid <= 1'b0;
      byte_first <= 1'b0;
      byte_value <= '0;
    end else begin
      byte_valid <= cb_valid;
      byte_first <= cb_first;
      byte_value <= cb_data;
    end
  end

  // steering state
  logic pair_start;
  logic steer_pol;
  logic [9:0] left;
  logic [1:0][3:0] steer_order;
  logic [1:0] steer_blank;

  logic [1:0][10:0] write_pointer, commit_pointer;
  logic [4:0] tag_count;

  // room less the pairs waiting, kept as a register of its own to keep a comparator off the steering path.
  // It is negative when the pair that starts now fills a symbol past the next boundary.
  logic signed [6:0] slack;

  // orders of the symbol that the next pair fills if no filler intervenes
  logic landing;
  logic [1:0][3:0] live_order;
  logic live_none, live_pol;

  assign landing = order_schedule[16] && order_schedule[15:8] == cycle_after && slack < 0;
  assign live_order = landing ? order_schedule[7:0] : {order_b, order_a};

  // block sizes of both candidate orders, so that landing selects the count last
  logic [1:0][9:0] rest_now, rest_next;

  for (genvar p = 0; p < 2; p++) begin : g_rest
    assign rest_now[p] = block_rest(p == 0 ? order_a : order_b);
    assign rest_next[p] = block_rest(order_schedule[4 * p +: 4]);
  end
  assign live_none = blank_a && blank_b;
  assign live_pol = blank_a;

  // byte handling
  logic unexpected, stray, starts, continues, target, finishing;
  logic [1:0] write;
  logic [1:0][10:0] base;

  // a byte without cb_first where a pair must start is dropped, so that a B block offered while B is
  // blanked never lands in A
  assign unexpected = byte_valid && byte_first && !pair_start;
  assign stray = byte_valid && !byte_first && pair_start;
  assign starts = byte_valid && byte_first;
  assign continues = byte_valid && !byte_first && !pair_start;
  assign target = starts ? live_pol : steer_pol;

  for (genvar p = 0; p < 2; p++) begin : g_write
    assign base[p] = unexpected ? commit_pointer[p] : write_pointer[p];
    assign write[p] = target == p && (continues || starts && !live_none);
  end

  assign finishing = continues && left == 10'd1 && (steer_pol || steer_blank[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_start <= 1'b1;
      steer_pol <= 1'b0;
      left <= '0;
      steer_order <= '0;
      steer_blank <= '0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= unexpected || stray || starts && live_none;

      if (starts && !live_none) begin
        pair_start <= 1'b0;
        steer_pol <= live_pol;
        steer_order <= live_order;
        steer_blank <= {blank_b, blank_a};
        left <= landing ? rest_next[live_pol] : rest_now[live_pol];
      end else if (continues) begin
        left <= left - 10'd1;
        if (left == 10'd1) begin
          if (!steer_pol && !steer_blank[1]) begin
            steer_pol <= 1'b1;
            left <= block_bytes(steer_order[1]);
          end else begin
            pair_start <= 1'b1;
          end
        end
      end else if (starts) begin
        pair_start <= 1'b1;
      end
    end
  end

  // byte fifos
  logic [1:0][10:0] fill;
  logic [1:0][9:0] head_bytes, skip_bytes;

  for (genvar p = 0; p < 2; p++) begin : g_fifo
    logic [7:0] memory [1024];
    logic [7:0] data;
    logic [10:0] write_at, commit_at, read_at;

    always_ff @(posedge clk) begin
      if (write[p]) memory[base[p][9:0]] <= byte_value;
      if (byte_read[p]) data <= memory[read_at[9:0]];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_at <= '0;
        commit_at <= '0;
        read_at <= '0;
      end else begin
        write_at <= base[p] + 11'(write[p]);
        if (finishing) commit_at <= base[p] + 11'(write[p]);
        if (pair_drop || pair_take) read_at <= read_at + 11'(skip_bytes[p]);
        else if (byte_read[p]) read_at <= read_at + 11'd1;
      end
    end

    assign write_pointer[p] = write_at;
    assign commit_pointer[p] = commit_at;
    assign fill[p] = write_at - read_at;
    assign byte_data[p] = data;
  end

  // pair tags, the orders and blanking each pair was steered at
  logic [9:0] tags [16];
  logic [3:0] tag_write, tag_read;
  logic [9:0] head;
  logic [1:0] head_send, head_skip;
  logic head_valid, head_match;

  always_ff @(posedge clk)
    if (finishing) tags[tag_write] <= {steer_blank, steer_order};

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
      slack <= 7'(LAST_POSITION);
    end else begin
      if (finishing) tag_write <= tag_write + 4'd1;
      if (pair_take || pair_drop) tag_read <= tag_read + 4'd1;
      tag_count <= tag_count + 5'(finishing) - 5'(pair_take || pair_drop);
      slack <= slack + (!symbol_start ? 7'sd0 : room == '0 ? 7'(LAST_POSITION) : -7'sd1) - 7'(finishing)
               + 7'(pair_take || pair_drop);
    end
  end

  // a pair finished by the byte of this cycle is already offered to the symbol start of this cycle
  assign head_valid = tag_count != '0 || finishing;
  assign head = tag_count != '0 ? tags[tag_read] : {steer_blank, steer_order};
  // a block is sent where its polarization is not blanked for the symbol and skipped where it is, so a
  // change of blanking loses no block of a polarization that is sent on both sides of it. Only the orders
  // of the blocks sent must match.
  assign head_send = ~head[9:8] & ~{blank_b, blank_a};
  assign head_skip = ~head[9:8] & {blank_b, blank_a};
  assign head_match = (!head_send[0] || head[3:0] == order_a) && (!head_send[1] || head[7:4] == order_b);
  assign head_bytes[0] = head[8] ? 10'd0 : block_bytes(head[3:0]);
  assign head_bytes[1] = head[9] ? 10'd0 : block_bytes(head[7:4]);
  assign pair_ready = head_valid && head_match;
  assign pair_stale = head_valid && !head_match;
  assign pair_blank = head[9:8];

  for (genvar p = 0; p < 2; p++) begin : g_skip
    assign skip_bytes[p] = pair_drop || head_skip[p] ? head_bytes[p] : 10'd0;
  end

  // ready and events
  logic next_pol, next_none, ready;

  assign next_pol = pair_start ? live_pol : steer_pol;
  assign next_none = pair_start && live_none;
  assign ready = dac_running && !next_none && fill[next_pol] <= READY_LIMIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_ready <= 1'b0;
      coded_stall <= 1'b0;
      order_discard <= 1'b0;
    end else begin
      cb_ready <= ready;
      coded_stall <= !ready;
      order_discard <= pair_drop || pair_take && head_skip != 2'b00;
    end
  end

endmodule
