module channel_estimator_position #(
  parameter int POL = 0,
  parameter int LOCK_COUNT = 2,
  parameter int UNLOCK_COUNT = 3
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               fd_valid,
  input  logic               fd_first,
  input  logic [8:0]         fd_bin,
  input  logic signed [15:0] fd_i,
  input  logic signed [15:0] fd_q,
  input  logic               fd_ok,

  output logic [5:0]         position,
  output logic               locked,
  output logic               detected,
  output logic [5:0]         detected_position,
  output logic [16:0]        detected_margin
);

  localparam int CYCLE = 42;
  localparam int HALF = CYCLE / 2;
  localparam logic [8:0] LAST_BIN = 9'(xpic_pkg::USED_BINS - 1);
  localparam int SUM_WIDTH = 17;

  // comb phase of each data-capable bin, counted along the symbol
  logic [5:0] comb;
  logic [8:0] capable;
  logic [8:0] expected;
  logic intact, ok;
  logic hit;
  logic continual;
  logic [12:0] size;

  channel_estimator_continual continual_bins (.u(fd_bin), .continual(continual), .continual_b());

  assign hit = fd_valid && (fd_first ? fd_bin == '0 : (intact && fd_bin == expected)) && !continual;
  // a one's complement magnitude is close enough for a comparison of sums
  assign size = 13'((17'(fd_i ^ {16{fd_i[15]}}) + 17'(fd_q ^ {16{fd_q[15]}})) >> 4);

  // comb sums, the two halves of the cycle side by side so that one read gives both candidates
  logic [SUM_WIDTH-1:0] low [HALF];
  logic [SUM_WIDTH-1:0] high [HALF];
  logic [SUM_WIDTH-1:0] low_read, high_read;
  logic add, add_upper, add_first_visit;
  logic [4:0] add_slot;
  logic [12:0] add_size;
  logic [4:0] scan;
  logic scanning, start_scan;

  assign low_read = low[scanning ? scan : add_slot];
  assign high_read = high[scanning ? scan : add_slot];

  always_ff @(posedge clk) begin
    add <= hit && !rst;
    add_upper <= !fd_first && comb >= 6'(HALF);
    add_slot <= fd_first ? 5'd0 : (comb >= 6'(HALF) ? 5'(comb - 6'(HALF)) : 5'(comb));
    add_first_visit <= fd_first || capable < 9'(CYCLE);
    add_size <= size;
    if (add && !add_upper) low[add_slot] <= add_first_visit ? SUM_WIDTH'(add_size) : low_read + SUM_WIDTH'(add_size);
    if (add && add_upper) high[add_slot] <= add_first_visit ? SUM_WIDTH'(add_size) : high_read + SUM_WIDTH'(add_size);
  end

  // scan for the largest difference between the own comb and the other polarization's comb
  logic signed [SUM_WIDTH:0] difference, magnitude, best;
  logic [5:0] best_position;
  logic [SUM_WIDTH-1:0] low_scan, high_scan;
  logic [4:0] index_1, index_2, index_3;
  logic scan_1, scan_2, scan_3, last_1, last_2, last_3, negative;
  logic finish;

  always_ff @(posedge clk) begin
    scan_1 <= scanning && !rst;
    last_1 <= scan == 5'(HALF - 1);
    index_1 <= scan;
    low_scan <= low_read;
    high_scan <= high_read;
    scan_2 <= scan_1 && !rst;
    last_2 <= last_1;
    index_2 <= index_1;
    difference <= POL == 0 ? signed'((SUM_WIDTH + 1)'(low_scan)) - signed'((SUM_WIDTH + 1)'(high_scan))
                           : signed'((SUM_WIDTH + 1)'(high_scan)) - signed'((SUM_WIDTH + 1)'(low_scan));

    // magnitude registered apart from the compare, which keeps two carry chains out of one cycle
    scan_3 <= scan_2 && !rst;
    last_3 <= last_2;
    index_3 <= index_2;
    negative <= difference[SUM_WIDTH];
    magnitude <= difference[SUM_WIDTH] ? -difference : difference;
  end

  // tracking
  logic [2:0] hits, misses;
  logic open;
  logic trusted;
  logic [5:0] next_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      comb <= '0;
      capable <= '0;
      expected <= '0;
      intact <= 1'b0;
      ok <= 1'b0;
      scanning <= 1'b0;
      start_scan <= 1'b0;
      scan <= '0;
      finish <= 1'b0;
      best <= '0;
      best_position <= '0;
      hits <= '0;
      misses <= '0;
      open <= 1'b0;
      trusted <= 1'b0;
      position <= '0;
      locked <= 1'b0;
      detected <= 1'b0;
      detected_position <= '0;
      detected_margin <= '0;
    end else begin
      detected <= 1'b0;
      finish <= 1'b0;

      // the scan waits one cycle for the last bin's own addition
      start_scan <= 1'b0;
      if (start_scan) scanning <= 1'b1;

      if (fd_valid) begin
        if (fd_first ? fd_bin == '0 : (intact && fd_bin == expected)) begin
          intact <= fd_bin != LAST_BIN;
          expected <= fd_bin + 1'b1;
          ok <= fd_first ? fd_ok : ok && fd_ok;
          if (hit) begin
            comb <= (fd_first || comb == 6'(CYCLE - 1)) ? (fd_first ? 6'd1 : 6'd0) : comb + 1'b1;
            capable <= fd_first ? 9'd1 : capable + 1'b1;
          end else if (fd_first) begin
            comb <= '0;
            capable <= '0;
          end
          if (fd_bin == LAST_BIN) begin
            start_scan <= 1'b1;
            scan <= '0;
            best <= {1'b1, {SUM_WIDTH{1'b0}}};
          end
        end else begin
          intact <= 1'b0;
        end
      end

      if (scanning) begin
        scan <= scan + 1'b1;
        if (scan == 5'(HALF - 1)) scanning <= 1'b0;
      end
      if (scan_3) begin
        if (magnitude > best) begin
          best <= magnitude;
          best_position <= negative ? 6'(index_3) + 6'(HALF) : 6'(index_3);
        end
        if (last_3) finish <= 1'b1;
      end

      // a symbol that never completed still takes its place in the cycle
      if (fd_valid && fd_first) begin
        open <= 1'b1;
        if (open) position <= (position == 6'(CYCLE - 1)) ? 6'd0 : position + 1'b1;
      end

      if (finish) begin
        open <= 1'b0;
        position <= next_position;
        if (ok) begin
          detected <= 1'b1;
          detected_position <= best_position;
          detected_margin <= SUM_WIDTH'(best);
          if (best_position == position) begin
            hits <= (hits == 3'(LOCK_COUNT)) ? hits : hits + 1'b1;
            misses <= '0;
            if (hits + 1'b1 >= 3'(LOCK_COUNT)) trusted <= 1'b1;
            locked <= trusted || hits + 1'b1 >= 3'(LOCK_COUNT);
          end else begin
            hits <= '0;
            misses <= (misses == 3'(UNLOCK_COUNT)) ? misses : misses + 1'b1;
            if (misses + 1'b1 >= 3'(UNLOCK_COUNT)) trusted <= 1'b0;
            locked <= 1'b0;
          end
        end
      end
    end
  end

  // The next symbol is one further on, from the flywheel while trusted and from the detection otherwise.
  // The lock output drops at the first miss so that no symbol is paired on a doubtful position.
  always_comb begin
    logic [5:0] base;
    base = position;
    if (ok && !(trusted && best_position != position && misses + 1'b1 < 3'(UNLOCK_COUNT))) base = best_position;
    next_position = (base == 6'(CYCLE - 1)) ? 6'd0 : base + 1'b1;
  end

endmodule
