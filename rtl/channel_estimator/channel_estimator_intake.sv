module channel_estimator_intake #(
  parameter int SLOTS = 2,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               fd_valid,
  input  logic               fd_first,
  input  logic [8:0]         fd_bin,
  input  logic signed [15:0] fd_i,
  input  logic signed [15:0] fd_q,
  input  logic [15:0]        fd_symbol,
  input  logic               fd_ok,
  input  logic signed [1:0]  fd_slip,
  input  logic [5:0]         position,
  input  logic               position_ok,

  output logic               done,
  output logic [SLOT_BITS-1:0] done_slot,
  output logic [15:0]        done_symbol,
  output logic               done_ok,
  output logic signed [1:0]  done_slip,
  output logic [5:0]         done_position,
  output logic               done_locked,

  input  logic [SLOTS-1:0]   release_slots,

  input  logic               read_enable,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [8:0]         read_bin,
  output logic [31:0]        read_data,

  output logic               overrun,
  output logic               broken
);

  localparam logic [8:0] LAST_BIN = 9'(xpic_pkg::USED_BINS - 1);

  logic [31:0] memory [SLOTS * 512];
  logic [SLOTS-1:0] busy;
  logic writing;
  logic [SLOT_BITS-1:0] slot;
  logic [8:0] expected;
  logic ok;
  logic [15:0] symbol;
  logic signed [1:0] slip;

  logic start, accept, stray, finish, full;
  logic [SLOT_BITS-1:0] free_slot;

  // lowest free slot
  always_comb begin
    free_slot = SLOT_BITS'(SLOTS - 1);
    for (int s = SLOTS - 1; s >= 0; s--) if (!busy[s]) free_slot = SLOT_BITS'(s);
  end

  assign full = &busy;
  assign start = fd_valid && fd_first;
  assign accept = fd_valid && (start ? (fd_bin == '0 && !full) : (writing && fd_bin == expected));
  assign stray = fd_valid && !start && writing && fd_bin != expected;
  assign finish = accept && fd_bin == LAST_BIN;

  // bin store
  always_ff @(posedge clk) begin
    if (accept) memory[{start ? free_slot : slot, fd_bin}] <= {fd_q, fd_i};
    if (read_enable) read_data <= memory[{read_slot, read_bin}];
  end

  // symbol tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      writing <= 1'b0;
      slot <= '0;
      expected <= '0;
      ok <= 1'b0;
      symbol <= '0;
      slip <= '0;
      done <= 1'b0;
      done_slot <= '0;
      done_symbol <= '0;
      done_ok <= 1'b0;
      done_slip <= '0;
      done_position <= '0;
      done_locked <= 1'b0;
      overrun <= 1'b0;
      broken <= 1'b0;
    end else begin
      done <= finish;
      overrun <= start && full;
      broken <= stray || (start && writing);

      if (start) begin
        writing <= accept && !finish;
        slot <= free_slot;
        expected <= 9'd1;
        ok <= fd_ok;
        symbol <= fd_symbol;
        slip <= fd_slip;
      end else if (accept) begin
        writing <= !finish;
        expected <= expected + 1'b1;
        ok <= ok && fd_ok;
      end else if (stray) begin
        writing <= 1'b0;
      end

      if (finish) begin
        done_slot <= start ? free_slot : slot;
        done_symbol <= start ? fd_symbol : symbol;
        done_ok <= (start || ok) && fd_ok;
        done_slip <= start ? fd_slip : slip;
        done_position <= position;
        done_locked <= position_ok;
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (finish && (start ? free_slot : slot) == SLOT_BITS'(s)) busy[s] <= 1'b1;
        else if (release_slots[s]) busy[s] <= 1'b0;
      end
    end
  end

endmodule
