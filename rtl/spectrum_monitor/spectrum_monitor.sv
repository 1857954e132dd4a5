module spectrum_monitor (
  input  logic        adc_a_clk,
  input  logic        adc_a_rst_n,
  input  logic [15:0] adc_a_word,
  input  logic        adc_a_word_ok,
  input  logic        adc_b_clk,
  input  logic        adc_b_rst_n,
  input  logic [15:0] adc_b_word,
  input  logic        adc_b_word_ok,

  input  logic        dp_clk,
  input  logic        dp_rst_n,
  input  logic [1:0]  adc_down,
  input  logic [1:0]  reload_request,

  input  logic        mon_request,
  input  logic        mon_write,
  input  logic [14:0] mon_address,
  input  logic [31:0] mon_wdata,
  output logic [31:0] mon_rdata,
  output logic        monitor_irq
);

  localparam logic [14:0] CONTROL_ADDRESS = 15'h0200;
  localparam logic [14:0] RANGE_ADDRESS = 15'h0201;
  localparam logic [14:0] STATUS_ADDRESS = 15'h0202;
  localparam logic [3:0] MAX_AVERAGE = 4'd10;

  // registers
  logic [11:0] control;
  logic [31:0] range_register;
  logic enable, hold;
  logic [3:0] average;
  logic control_write, range_write;
  logic start_block, abandon;

  assign enable = control[0];
  assign hold = control[1];
  assign average = control[11:8] > MAX_AVERAGE ? MAX_AVERAGE : control[11:8];
  assign control_write = mon_request && mon_write && mon_address == CONTROL_ADDRESS;
  assign range_write = mon_request && mon_write && mon_address == RANGE_ADDRESS;
  assign start_block = control_write && mon_wdata[0] && !enable;
  assign abandon = control_write && !mon_wdata[0];

  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      control <= '0;
      range_register <= 32'd512 << 16;
    end else begin
      if (control_write) control <= mon_wdata[11:0] & 12'hF03;
      if (range_write) range_register <= mon_wdata & 32'h03FF_03FF;
    end
  end

  // block state
  typedef enum logic [2:0] {SEQ_IDLE, SEQ_TURN, SEQ_RUN, SEQ_CHECK, SEQ_WAIT} sequence_t;

  sequence_t state;
  logic turn;
  logic [10:0] count [2];
  logic [3:0] block_average;
  logic [10:0] block_length;
  logic front;
  logic [7:0] swaps;
  logic [1:0] front_full;
  logic [3:0] front_average;
  logic swap;
  logic engine_start, engine_done, engine_ok, engine_consumed;
  logic polarization, first;
  logic [1:0] armed, ready, in_use;

  assign block_length = 11'd1 << block_average;
  assign swap = (state == SEQ_CHECK && !hold && (count[0] == block_length || count[1] == block_length)) ||
                (state == SEQ_WAIT && !hold);
  assign engine_start = state == SEQ_TURN && armed[turn] && ready[turn];

  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      state <= SEQ_IDLE;
      turn <= 1'b0;
      count[0] <= '0;
      count[1] <= '0;
      block_average <= '0;
      front <= 1'b0;
      swaps <= '0;
      front_full <= '0;
      front_average <= '0;
      monitor_irq <= 1'b0;
      polarization <= 1'b0;
      first <= 1'b0;
    end else begin
      monitor_irq <= swap;

      case (state)
        SEQ_IDLE: begin
          if (enable) state <= SEQ_TURN;
          turn <= 1'b0;
        end
        SEQ_TURN: begin
          if (engine_start) begin
            state <= SEQ_RUN;
            polarization <= turn;
            first <= count[turn] == '0;
          end else if (!armed[turn]) begin
            turn <= !turn;
            if (turn) state <= SEQ_CHECK;
          end
        end
        SEQ_RUN: begin
          if (engine_done) begin
            if (engine_ok) count[turn] <= count[turn] + 11'd1;
            turn <= !turn;
            if (turn) state <= SEQ_CHECK;
            else state <= SEQ_TURN;
          end
        end
        SEQ_CHECK: begin
          if ((count[0] == block_length || count[1] == block_length) && hold) state <= SEQ_WAIT;
          else state <= SEQ_TURN;
        end
        default: begin
          if (!hold) state <= SEQ_TURN;
        end
      endcase

      if (swap) begin
        front <= !front;
        swaps <= swaps + 8'd1;
        front_full <= {count[1] == block_length, count[0] == block_length};
        front_average <= block_average;
        count[0] <= '0;
        count[1] <= '0;
        block_average <= average;
      end

      if (start_block) begin
        count[0] <= '0;
        count[1] <= '0;
        block_average <= mon_wdata[11:8] > MAX_AVERAGE ? MAX_AVERAGE : mon_wdata[11:8];
      end

      if (abandon) begin
        state <= SEQ_IDLE;
        turn <= 1'b0;
        count[0] <= '0;
        count[1] <= '0;
      end
    end
  end

  // capture handshakes, the dp end disarmed from adc_down to the next reload_request
  logic [1:0] request_toggle, done_toggle, done_sync, done_seen, pending, stale;
  logic want, restart;

  assign want = enable && state != SEQ_WAIT;
  assign restart = swap || start_block;

  sync_bits #(.WIDTH(2)) done_synchronizer (
    .clk(dp_clk),
    .rst_n(dp_rst_n),
    .d(done_toggle),
    .q(done_sync)
  );

  for (genvar pol = 0; pol < 2; pol++) begin : g_handshake
    always_ff @(posedge dp_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        armed[pol] <= 1'b0;
        request_toggle[pol] <= 1'b0;
        done_seen[pol] <= 1'b0;
        pending[pol] <= 1'b0;
        stale[pol] <= 1'b0;
        ready[pol] <= 1'b0;
        in_use[pol] <= 1'b0;
      end else begin
        if (adc_down[pol]) armed[pol] <= 1'b0;
        else if (reload_request[pol]) armed[pol] <= 1'b1;

        if (engine_start && turn == 1'(pol)) in_use[pol] <= 1'b1;
        else if (engine_consumed || state == SEQ_IDLE) in_use[pol] <= 1'b0;

        // a capture requested before a swap or an enable is dropped, ready or still being written
        if (!armed[pol]) begin
          request_toggle[pol] <= 1'b0;
          done_seen[pol] <= 1'b0;
          pending[pol] <= 1'b0;
          stale[pol] <= 1'b0;
          ready[pol] <= 1'b0;
        end else if (pending[pol]) begin
          if (done_sync[pol] != done_seen[pol]) begin
            done_seen[pol] <= done_sync[pol];
            pending[pol] <= 1'b0;
            stale[pol] <= 1'b0;
            ready[pol] <= want && !stale[pol] && !restart;
          end else if (restart) begin
            stale[pol] <= 1'b1;
          end
        end else if (ready[pol]) begin
          if (!want || restart || (engine_consumed && polarization == 1'(pol))) ready[pol] <= 1'b0;
        end else if (want && !in_use[pol]) begin
          request_toggle[pol] <= !request_toggle[pol];
          pending[pol] <= 1'b1;
        end
      end
    end
  end

  // adc ends
  logic [9:0] capture_address;
  logic [1:0][16:0] capture_data;

  spectrum_monitor_capture capture_a (
    .adc_clk(adc_a_clk),
    .adc_rst_n(adc_a_rst_n),
    .adc_word(adc_a_word),
    .adc_word_ok(adc_a_word_ok),
    .request_toggle(request_toggle[0]),
    .done_toggle(done_toggle[0]),
    .dp_clk(dp_clk),
    .read_address(capture_address),
    .read_data(capture_data[0])
  );

  spectrum_monitor_capture capture_b (
    .adc_clk(adc_b_clk),
    .adc_rst_n(adc_b_rst_n),
    .adc_word(adc_b_word),
    .adc_word_ok(adc_b_word_ok),
    .request_toggle(request_toggle[1]),
    .done_toggle(done_toggle[1]),
    .dp_clk(dp_clk),
    .read_address(capture_address),
    .read_data(capture_data[1])
  );

  // window, FFT, split and power
  logic bin_valid;
  logic [9:0] bin;
  logic [29:0] bin_power;

  spectrum_monitor_engine engine (
    .clk(dp_clk),
    .rst_n(dp_rst_n),
    .start(engine_start),
    .abort(abandon),
    .capture_address(capture_address),
    .capture_data(capture_data[polarization]),
    .capture_consumed(engine_consumed),
    .done(engine_done),
    .done_ok(engine_ok),
    .bin_valid(bin_valid),
    .bin(bin),
    .bin_power(bin_power)
  );

  // averages and peak holds
  logic [1:0][69:0] read_word;
  logic [1:0][69:0] read_last;

  spectrum_monitor_buffers buffers (
    .clk(dp_clk),
    .rst_n(dp_rst_n),
    .front(front),
    .bin_valid(bin_valid),
    .bin(bin),
    .bin_power(bin_power),
    .polarization(polarization),
    .first(first),
    .read_bin(mon_address[8:0]),
    .read_word(read_word),
    .read_last(read_last)
  );

  // host reads, four cycles from mon_request to mon_rdata
  logic [9:0] request_bin;
  logic in_range;
  logic request_data;
  logic [31:0] request_word;

  assign request_bin = mon_address[9:0];
  assign in_range = request_bin <= 10'd512 && request_bin >= range_register[9:0] &&
                    request_bin <= range_register[25:16];
  assign request_data = mon_address[14:12] == 3'h4 && in_range && front_full[mon_address[11]];

  always_comb begin
    case (mon_address)
      CONTROL_ADDRESS: request_word = {20'd0, control};
      RANGE_ADDRESS: request_word = range_register;
      STATUS_ADDRESS: request_word = {12'd0, front_average, swaps, 4'd0, front_full, state == SEQ_WAIT, front};
      default: request_word = '0;
    endcase
  end

  logic [1:0] read_data_valid, read_peak, read_last_bin, read_polarization;
  logic [1:0][3:0] read_average;
  logic [1:0][31:0] read_register;
  logic [69:0] read_entry;
  logic [39:0] selected;
  logic [3:0] selected_shift;

  always_ff @(posedge dp_clk) begin
    read_data_valid <= {read_data_valid[0], request_data};
    read_peak <= {read_peak[0], mon_address[10]};
    read_last_bin <= {read_last_bin[0], request_bin[9]};
    read_polarization <= {read_polarization[0], mon_address[11]};
    read_average <= {read_average[0], mon_address[10] ? 4'd0 : front_average};
    read_register <= {read_register[0], request_word};
  end

  assign read_entry = read_last_bin[1] ? read_last[read_polarization[1]] : read_word[read_polarization[1]];

  always_ff @(posedge dp_clk) begin
    if (!read_data_valid[1]) selected <= 40'(read_register[1]);
    else if (read_peak[1]) selected <= 40'(read_entry[29:0]);
    else selected <= read_entry[69:30];
    selected_shift <= read_data_valid[1] ? read_average[1] : 4'd0;
    mon_rdata <= 32'((selected + ((40'd1 << selected_shift) >> 1)) >> selected_shift);
  end

endmodule
