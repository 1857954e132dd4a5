module host_counters #(
  parameter int COUNT = 32,
  parameter int PRE_WIDTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] event_in,

  input  logic             read_request,
  input  logic [4:0]       read_index,
  output logic             read_valid,
  output logic [31:0]      read_data,
  output logic             ready
);

  // Each counter keeps a short pre-count in flops and its total in EBR. A
  // scanner adds the pre-counts into the EBR one counter per cycle. A host
  // read is served by an extra visit, so the value returned is exact at the
  // cycle of that visit.
  (* ram_style = "block" *) logic [31:0] total [COUNT];
  logic [PRE_WIDTH-1:0] pre [COUNT];

  logic [4:0] round_robin;
  logic first_round;
  logic force_pending;
  logic [4:0] force_index;

  logic [4:0] candidate;
  logic blocked;
  logic issue;

  logic issue_valid, issue_forced, issue_first;
  logic [4:0] issue_index;
  logic fetch_valid, fetch_forced;
  logic [4:0] fetch_index;
  logic [31:0] fetch_total;
  logic [PRE_WIDTH:0] fetch_pre;
  logic sum_valid, sum_forced;
  logic [4:0] sum_index;
  logic [31:0] sum;

  assign candidate = force_pending ? force_index : round_robin;

  // an index may not be fetched again before its previous sum is written back
  assign blocked = (issue_valid && issue_index == candidate)
                || (fetch_valid && fetch_index == candidate);
  assign issue = !blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= '0;
      first_round <= 1'b1;
      force_pending <= 1'b0;
      force_index <= '0;
      issue_valid <= 1'b0;
      issue_forced <= 1'b0;
      issue_first <= 1'b0;
      issue_index <= '0;
    end else begin
      if (read_request) begin
        force_pending <= 1'b1;
        force_index <= read_index;
      end

      issue_valid <= issue;
      issue_forced <= issue && force_pending;
      issue_first <= first_round;
      issue_index <= candidate;
      if (issue && force_pending) begin
        force_pending <= read_request;
      end else if (issue) begin
        round_robin <= round_robin + 5'd1;
        if (round_robin == 5'(COUNT - 1))
          first_round <= 1'b0;
      end
    end
  end

  // pre-counts
  // The increment is written as a ripple of gates, because a 6-bit carry
  // chain takes more slices once packed than the same logic in LUTs.
  function automatic logic [PRE_WIDTH-1:0] count_up(input logic [PRE_WIDTH-1:0] value, input logic up);
    logic carry;
    carry = up;
    for (int b = 0; b < PRE_WIDTH; b++) begin
      count_up[b] = value[b] ^ carry;
      carry = carry & value[b];
    end
  endfunction

  // The clear is synchronous, so that it uses the flop's own reset input
  // instead of a multiplexer on every bit. rst_n is released synchronously.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNT; n++) begin
      if (!rst_n || (issue_valid && issue_index == 5'(n)))
        pre[n] <= '0;
      else
        pre[n] <= count_up(pre[n], event_in[n]);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // fetch, add and write back
  // The first round after reset clears the EBR instead of adding to it. The
  // zero comes from the read register's own reset, which costs no logic.
  always_ff @(posedge clk) begin
    if (issue_first)
      fetch_total <= '0;
    else
      fetch_total <= total[issue_index];
    if (sum_valid)
      total[sum_index] <= sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_forced <= 1'b0;
      fetch_index <= '0;
      fetch_pre <= '0;
      sum_valid <= 1'b0;
      sum_forced <= 1'b0;
      sum_index <= '0;
      sum <= '0;
      read_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_forced <= issue_forced;
      fetch_index <= issue_index;
      // the event of the fetch cycle goes with the fetch, as the pre-count restarts at zero
      fetch_pre <= (PRE_WIDTH+1)'(pre[issue_index]) + (PRE_WIDTH+1)'(event_in[issue_index]);

      sum_valid <= fetch_valid;
      sum_forced <= fetch_forced;
      sum_index <= fetch_index;
      sum <= fetch_total + 32'(fetch_pre);

      read_valid <= sum_forced;
    end
  end

  // read_data is zero outside the cycle of read_valid, so that the response
  // can take the OR of its sources
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst_n || !sum_forced)
      read_data <= '0;
    else
      read_data <= sum;
  end
  /* verilator lint_on SYNCASYNCNET */

  assign ready = !first_round;

endmodule
