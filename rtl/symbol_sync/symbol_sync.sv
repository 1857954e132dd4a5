module symbol_sync
  import xpic_pkg::FFT_SIZE;
  import xpic_pkg::PREFIX;
#(
  parameter int POL = 0
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     bb_valid,
  input  logic signed [15:0]       bb_i,
  input  logic signed [15:0]       bb_q,
  input  logic                     bb_ok,
  output logic signed [23:0]       nco_step,
  output logic                     nco_load,
  output logic [7:0]               nco_sample,

  output logic                     fd_valid,
  output logic                     fd_first,
  output logic [8:0]               fd_bin,
  output logic signed [15:0]       fd_i,
  output logic signed [15:0]       fd_q,
  output logic [15:0]              fd_symbol,
  output logic                     fd_ok,
  output logic signed [1:0]        fd_slip,

  output logic [1:0]               sync_state,
  output logic [15:0]              sat_count,
  output logic                     overrun
);

  localparam int SYMBOL = FFT_SIZE + PREFIX;
  localparam logic [9:0] PEAK_PHASE = 10'(SYMBOL - 1);
  localparam logic [9:0] WINDOW_START = 10'(PREFIX - 8);
  localparam logic [9:0] UPDATE_PHASE = 10'd32;
  localparam logic [9:0] PERIOD_END = 10'd287;
  localparam logic [9:0] RETIME_PHASE = 10'd303;
  localparam logic [7:0] NCO_LEAD = 8'd16;

  localparam int QUIET_BITS = 6;
  localparam logic [7:0] ACQ_THRESHOLD = 8'd36;
  localparam logic [7:0] TRACK_THRESHOLD = 8'd24;
  localparam logic [3:0] LOSS_COUNT = 4'd8;
  localparam logic [1:0] INT_COUNT = 2'd3;
  localparam logic [2:0] INT_THRESHOLD = 3'd4;
  localparam logic signed [23:0] NCO_LIMIT = 24'sd524288;
  localparam logic signed [19:0] RATE_LIMIT = 20'sd256;
  localparam logic signed [19:0] SLIP_LIMIT = 20'sd768;

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] FREQ = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;

  logic accept;
  logic [1:0] state;

  assign accept = bb_valid && !rst;
  assign sync_state = state;

  // symbol grid
  logic [9:0] phase;
  logic hold;
  logic [1:0] grid;
  logic signed [1:0] grid_slip;
  logic update;

  assign update = accept && phase == UPDATE_PHASE && !hold;

  // correlator
  logic corr_valid;
  logic [9:0] corr_phase;
  logic at_period_start, at_period_end, at_early, at_peak, at_after;
  logic signed [7:0] corr_re, corr_im;
  logic [7:0] metric;
  logic quiet_i, quiet_q, usable;

  // A sample without bb_ok or with both rails inside the quiet band gives no
  // correlation term, because a stream of zeros or of a small constant would
  // otherwise correlate perfectly at every phase.
  assign quiet_i = bb_i[15:QUIET_BITS] == '0 || bb_i[15:QUIET_BITS] == '1;
  assign quiet_q = bb_q[15:QUIET_BITS] == '0 || bb_q[15:QUIET_BITS] == '1;
  assign usable = bb_ok && !(quiet_i && quiet_q);

  // the phases the search and the tracking look for are decoded on the way in
  symbol_sync_correlator #(.TAG_WIDTH(15)) correlator (
    .clk(clk), .rst(rst), .in_valid(accept), .sign_i(bb_i[15]), .sign_q(bb_q[15]), .usable(usable),
    .in_tag({phase == PERIOD_END + 10'd1, phase == PERIOD_END, phase == PEAK_PHASE - 10'd1, phase == PEAK_PHASE,
             phase == 10'd0, phase}),
    .out_valid(corr_valid),
    .out_tag({at_period_start, at_period_end, at_early, at_peak, at_after, corr_phase}),
    .corr_re(corr_re), .corr_im(corr_im), .metric(metric));

  // acquisition search
  logic period_open;
  logic [7:0] best_metric, period_metric;
  logic [9:0] best_phase, period_phase;
  logic [9:0] best_width, period_width;
  logic in_best, period_in_best;
  logic [4:0] search_step;
  logic [7:0] end_metric;
  logic [9:0] end_phase;
  logic [8:0] end_half;
  logic [10:0] centre_sum;
  logic [9:0] centre;
  logic signed [9:0] candidate, offset;
  logic signed [10:0] distance, wrapped, retime_phase;
  logic candidate_valid, retime, peak_seen, near;
  logic [1:0] agree;

  // The candidate is the centre of the run of samples that share the largest
  // metric. On a clean link the metric is flat over the last samples of the
  // symbol, and the first of them would place the grid several samples early.
  always_comb begin
    period_metric = best_metric;
    period_phase = best_phase;
    period_width = best_width;
    period_in_best = in_best;
    if (metric > best_metric) begin
      period_metric = metric;
      period_phase = corr_phase;
      period_width = '0;
      period_in_best = 1'b1;
    end else if (metric == best_metric && in_best) begin
      period_width = best_width + 10'd1;
    end else begin
      period_in_best = 1'b0;
    end
    wrapped = distance;
    if (distance > 11'sd287) wrapped = distance - 11'sd576;
    else if (distance < -11'sd288) wrapped = distance + 11'sd576;
    retime_phase = 11'sd304 - 11'(candidate);
  end

  assign centre_sum = 11'(end_phase) + 11'(end_half);

  // tracking
  logic [7:0] early;
  logic signed [7:0] peak_re, peak_im;
  logic [1:0] seen;
  logic signed [8:0] track_error;
  logic [2:0] track_step;
  logic track_found;
  logic signed [19:0] timing, rate, predicted, innovation, timing_next;
  logic [3:0] miss;
  logic signed [1:0] pending_slip;
  logic signed [15:0] pending_step;
  logic found_peak;
  logic evaluate;

  assign evaluate = corr_valid && state != SEARCH && at_after && seen == 2'd2;

  // fine frequency
  logic cordic_start, cordic_done;
  logic [11:0] angle;
  logic lock_gain;
  logic signed [15:0] angle_step, fine_step;

  symbol_sync_cordic cordic (
    .clk(clk), .rst(rst), .start(cordic_start), .in_re(peak_re), .in_im(peak_im),
    .done(cordic_done), .angle(angle));

  assign cordic_start = evaluate && found_peak;
  assign angle_step = 16'($signed(angle)) * 16'sd8;
  assign fine_step = lock_gain ? (angle_step + 16'sd8) >>> 4 : (angle_step + 16'sd1) >>> 1;

  // integer search results
  logic result_valid;
  logic [1:0] result_grid;
  logic signed [4:0] result_offset;
  logic [2:0] result_score;
  logic [1:0] int_agree;
  logic signed [4:0] int_last;
  logic [1:0] epoch;
  logic consume, int_confirmed;
  logic [1:0] int_agree_next;
  logic result_store, result_late;
  logic [1:0] result_age;

  // sticky, read by testbenches only
  /* verilator lint_off UNUSEDSIGNAL */
  logic late;
  /* verilator lint_on UNUSEDSIGNAL */

  assign consume = result_valid && result_grid == grid - 2'd1;

  always_comb begin
    int_agree_next = int_agree;
    if (result_score < INT_THRESHOLD) int_agree_next = 2'd0;
    else if (int_agree != 2'd0 && result_offset == int_last) int_agree_next = int_agree + 2'd1;
    else int_agree_next = 2'd1;
    int_confirmed = consume && int_agree_next >= INT_COUNT;
  end

  // nco_step follows an update by three cycles
  logic [1:0] nco_stage;
  logic [7:0] sample_count;
  logic [7:0] update_number;
  logic signed [15:0] update_step;
  logic signed [20:0] update_correction;
  logic signed [23:0] step_sum;

  // transform and search
  logic fft_start, fft_idle, fft_active;
  logic [8:0] read_address;
  logic out_valid;
  logic [8:0] out_position;
  logic signed [15:0] out_re, out_im;
  logic [3:0] saturations;
  logic frame_ok, frame_emit, frame_adjacent, prev_valid;
  logic signed [1:0] frame_slip;
  logic [1:0] frame_grid, frame_epoch, prev_grid, prev_epoch;
  logic search_adjacent;
  logic [1:0] search_grid, search_epoch;
  logic search_done;
  logic signed [4:0] search_offset;
  logic [2:0] search_score;

  // A result must be stored before the update sample two symbols after its
  // window. Input faster than the specification can break that, so a late
  // result raises the sticky late flag and pulses overrun.
  assign result_store = search_done && search_adjacent && search_epoch == epoch;
  assign result_age = grid + 2'(update) - search_grid;
  assign result_late = result_store && state != SEARCH && result_age >= 2'd2;

  // window capture
  // The transform reads only a full bank and capture writes only an empty one,
  // so the ports never meet on a read that is used.
  (* no_rw_check *) logic [31:0] window_memory [1024];
  logic [31:0] window_data;
  logic capturing;
  logic [8:0] capture_index;
  logic write_bank, read_bank;
  logic [1:0] bank_full;
  logic window_start_now;
  logic [1:0] meta_ok, meta_emit;
  logic [1:0] meta_slip [2];
  logic [1:0] meta_grid [2];
  logic [1:0] meta_epoch [2];

  assign window_start_now = accept && !capturing && phase == WINDOW_START && state != SEARCH;

  always_ff @(posedge clk) begin
    if (accept && (capturing || window_start_now))
      window_memory[{write_bank, capturing ? capture_index : 9'd0}] <= {bb_i, bb_q};
  end

  // control
  always_ff @(posedge clk) begin
    overrun <= 1'b0;
    if (rst) begin
      state <= SEARCH;
      phase <= '0;
      hold <= 1'b0;
      grid <= '0;
      grid_slip <= '0;
      nco_step <= '0;
      nco_load <= 1'b0;
      nco_sample <= '0;
      sample_count <= '0;
      period_open <= 1'b0;
      best_metric <= '0;
      best_phase <= '0;
      best_width <= '0;
      in_best <= 1'b0;
      candidate <= '0;
      candidate_valid <= 1'b0;
      agree <= '0;
      retime <= 1'b0;
      seen <= '0;
      timing <= '0;
      rate <= '0;
      miss <= '0;
      pending_slip <= '0;
      pending_step <= '0;
      lock_gain <= 1'b0;
      search_step <= '0;
      track_step <= '0;
      nco_stage <= '0;
      result_valid <= 1'b0;
      int_agree <= '0;
      int_last <= '0;
      epoch <= '0;
      capturing <= 1'b0;
      capture_index <= '0;
      write_bank <= 1'b0;
      bank_full <= '0;
      fft_active <= 1'b0;
      read_bank <= 1'b0;
      prev_valid <= 1'b0;
      late <= 1'b0;
    end else begin

      nco_stage <= {nco_stage[0], 1'b0};
      nco_load <= 1'b0;

      // input side: grid, updates and capture
      if (accept) begin
        sample_count <= sample_count + 8'd1;
        phase <= (phase == PEAK_PHASE) ? '0 : phase + 10'd1;
        hold <= 1'b0;

        if (update) begin
          grid <= grid + 2'd1;
          result_valid <= 1'b0;
          grid_slip <= '0;
          if (state != SEARCH) begin
            nco_stage[0] <= 1'b1;
            update_step <= pending_step;
            update_number <= sample_count + NCO_LEAD;
            update_correction <= int_confirmed ? 21'(result_offset) * 21'sd32768 : 21'sd0;
            grid_slip <= pending_slip;
            pending_slip <= '0;
            pending_step <= '0;
            if (consume) begin
              int_agree <= int_agree_next;
              int_last <= result_offset;
            end

            if (int_confirmed) begin
              int_agree <= '0;
              if (result_offset == '0) begin
                state <= LOCK;
              end else begin
                epoch <= epoch + 2'd1;
                state <= FREQ;
              end
            end
            if (pending_slip == 2'sd1) begin
              phase <= phase;
              hold <= 1'b1;
            end else if (pending_slip == -2'sd1) begin
              phase <= phase + 10'd2;
            end
          end
        end

        if (state == SEARCH && phase == RETIME_PHASE && retime) begin
          phase <= (retime_phase >= 11'sd576) ? 10'(retime_phase - 11'sd576) : 10'(retime_phase);
          state <= FREQ;
          retime <= 1'b0;
          timing <= '0;
          rate <= '0;
          miss <= '0;
          seen <= '0;
          pending_slip <= '0;
          pending_step <= '0;
          prev_valid <= 1'b0;
          int_agree <= '0;
          result_valid <= 1'b0;
        end

        if (capturing) begin
          capture_index <= capture_index + 9'd1;
          meta_ok[write_bank] <= meta_ok[write_bank] & bb_ok;
          if (capture_index == 9'd511) begin
            capturing <= 1'b0;
            bank_full[write_bank] <= 1'b1;
            write_bank <= ~write_bank;
          end
        end else if (window_start_now) begin
          if (bank_full[write_bank]) begin
            overrun <= 1'b1;
          end else begin
            capturing <= 1'b1;
            capture_index <= 9'd1;
            meta_ok[write_bank] <= bb_ok;
            meta_emit[write_bank] <= state == LOCK;
            meta_slip[write_bank] <= grid_slip;
            meta_grid[write_bank] <= grid;
            meta_epoch[write_bank] <= epoch;
          end
        end
      end

      // correlator side: search, evaluated over five cycles after the period end
      search_step <= {search_step[3:0], 1'b0};
      if (corr_valid && state == SEARCH) begin
        if (at_period_start) begin
          period_open <= 1'b1;
          best_metric <= metric;
          best_phase <= corr_phase;
          best_width <= '0;
          in_best <= 1'b1;
        end else if (period_open) begin
          best_metric <= period_metric;
          best_phase <= period_phase;
          best_width <= period_width;
          in_best <= period_in_best;
        end
        if (at_period_end && period_open) begin
          search_step[0] <= 1'b1;
          end_metric <= period_metric;
          end_phase <= period_phase;
          end_half <= period_width[9:1];
        end
      end
      if (search_step[0]) begin
        peak_seen <= end_metric >= ACQ_THRESHOLD;
        centre <= (centre_sum >= 11'(SYMBOL)) ? 10'(centre_sum - 11'(SYMBOL)) : 10'(centre_sum);
      end
      if (search_step[1]) offset <= (centre < PERIOD_END) ? $signed(centre + 10'd1) : $signed(centre - PEAK_PHASE);
      if (search_step[2]) distance <= 11'(offset) - 11'(candidate);
      if (search_step[3]) near <= wrapped <= 11'sd2 && wrapped >= -11'sd2;
      if (search_step[4] && state == SEARCH) begin
        if (peak_seen) begin
          if (candidate_valid && near) begin
            if (agree != 2'd3) agree <= agree + 2'd1;
            if (agree >= 2'd2) retime <= 1'b1;
          end else begin
            agree <= 2'd1;
          end
          candidate <= offset;
          candidate_valid <= 1'b1;
        end else begin
          agree <= '0;
          candidate_valid <= 1'b0;
        end
      end

      // correlator side: tracking
      if (corr_valid && state != SEARCH) begin
        if (at_early) begin
          early <= metric;
          seen <= 2'd1;
        end else if (at_peak && seen == 2'd1) begin
          found_peak <= metric >= TRACK_THRESHOLD;
          peak_re <= corr_re;
          peak_im <= corr_im;
          seen <= 2'd2;
        end else begin
          seen <= '0;
        end
      end

      // timing loop, over four cycles after the evaluation
      track_step <= {track_step[1:0], 1'b0};
      if (evaluate) begin
        track_step[0] <= 1'b1;
        track_error <= $signed({1'b0, metric}) - $signed({1'b0, early});
        track_found <= found_peak;
        predicted <= timing + rate;
        miss <= found_peak ? 4'd0 : miss + 4'd1;
        lock_gain <= state == LOCK;
        if (!found_peak) pending_step <= '0;

        // loss of the prefix peak
        if (!found_peak && miss + 4'd1 >= LOSS_COUNT) begin
          state <= SEARCH;
          period_open <= 1'b0;
          candidate_valid <= 1'b0;
          agree <= '0;
          retime <= 1'b0;
          capturing <= 1'b0;
          int_agree <= '0;
          pending_step <= '0;
          result_valid <= 1'b0;
        end
      end
      if (track_step[0]) innovation <= 20'(track_error) * 20'sd512 - predicted;
      if (track_step[1]) begin
        timing_next <= track_found ? predicted + (innovation >>> 3) : predicted;
        if (track_found) begin
          if (rate + (innovation >>> 7) > RATE_LIMIT) rate <= RATE_LIMIT;
          else if (rate + (innovation >>> 7) < -RATE_LIMIT) rate <= -RATE_LIMIT;
          else rate <= rate + (innovation >>> 7);
        end
      end
      if (track_step[2]) begin
        if (timing_next > SLIP_LIMIT) begin
          pending_slip <= 2'sd1;
          timing <= timing_next - 20'sd1024;
        end else if (timing_next < -SLIP_LIMIT) begin
          pending_slip <= -2'sd1;
          timing <= timing_next + 20'sd1024;
        end else begin
          pending_slip <= '0;
          timing <= timing_next;
        end
      end

      // nco_step
      if (nco_stage[0]) step_sum <= nco_step + 24'(update_step) + 24'(update_correction);
      if (nco_stage[1]) begin
        nco_load <= 1'b1;
        nco_sample <= update_number;
        if (step_sum > NCO_LIMIT) nco_step <= NCO_LIMIT;
        else if (step_sum < -NCO_LIMIT) nco_step <= -NCO_LIMIT;
        else nco_step <= step_sum;
      end

      if (cordic_done) pending_step <= fine_step;

      // transform frames
      if (fft_start) begin
        fft_active <= 1'b1;
        frame_ok <= meta_ok[read_bank];
        frame_emit <= meta_emit[read_bank];
        frame_slip <= meta_slip[read_bank];
        frame_grid <= meta_grid[read_bank];
        frame_epoch <= meta_epoch[read_bank];
        frame_adjacent <= prev_valid && prev_grid == meta_grid[read_bank] - 2'd1
                          && prev_epoch == meta_epoch[read_bank];
        prev_valid <= 1'b1;
        prev_grid <= meta_grid[read_bank];
        prev_epoch <= meta_epoch[read_bank];
      end else if (fft_active && fft_idle) begin
        fft_active <= 1'b0;
        bank_full[read_bank] <= 1'b0;
        read_bank <= ~read_bank;
      end

      // The search of polarization B ends a few cycles after the transform
      // goes idle, when back-to-back windows have already replaced the frame
      // fields, so the search keeps its own copy from the first output.
      if (out_valid && out_position == '0) begin
        search_adjacent <= frame_adjacent;
        search_grid <= frame_grid;
        search_epoch <= frame_epoch;
      end

      // search result of an adjacent window
      if (result_store) begin
        result_valid <= 1'b1;
        result_grid <= search_grid;
        result_offset <= search_offset;
        result_score <= search_score;
      end
      if (result_late) begin
        late <= 1'b1;
        overrun <= 1'b1;
      end
    end
  end

  // transform

  assign fft_start = fft_idle && !fft_active && bank_full[read_bank] && !rst;

  always_ff @(posedge clk) window_data <= window_memory[{read_bank, read_address}];

  symbol_sync_fft fft (
    .clk(clk), .rst(rst), .start(fft_start), .idle(fft_idle),
    .read_address(read_address), .read_data(window_data),
    .out_valid(out_valid), .out_position(out_position), .out_re(out_re), .out_im(out_im),
    .saturations(saturations));

  // integer offset search

  symbol_sync_search #(.POL(POL)) search (
    .clk(clk), .rst(rst), .in_valid(out_valid), .in_position(out_position),
    .in_re(out_re), .in_im(out_im),
    .done(search_done), .offset(search_offset), .score(search_score));

  // used bins out
  logic used;
  logic [15:0] symbol_count;

  assign used = out_valid && frame_emit && out_position >= 9'd40 && out_position <= 9'd472
                && out_position != 9'd256;

  always_ff @(posedge clk) begin
    if (rst) begin
      fd_valid <= 1'b0;
      fd_first <= 1'b0;
      fd_bin <= '0;
      fd_i <= '0;
      fd_q <= '0;
      fd_symbol <= '0;
      fd_ok <= 1'b0;
      fd_slip <= '0;
      symbol_count <= '0;
      sat_count <= '0;
    end else begin
      fd_valid <= used;
      fd_first <= used && out_position == 9'd40;
      fd_bin <= (out_position > 9'd256) ? out_position - 9'd41 : out_position - 9'd40;
      fd_i <= out_re;
      fd_q <= out_im;
      if (used && out_position == 9'd40) begin
        fd_symbol <= symbol_count;
        fd_ok <= frame_ok;
        fd_slip <= frame_slip;
        symbol_count <= symbol_count + 16'd1;
      end
      if (32'(sat_count) + 32'(saturations) > 32'hFFFF) sat_count <= 16'hFFFF;
      else sat_count <= sat_count + 16'(saturations);
    end
  end

endmodule
