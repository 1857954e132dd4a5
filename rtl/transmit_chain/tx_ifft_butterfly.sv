module tx_ifft_butterfly #(
  parameter int SPAN = 256,
  parameter int SHIFT = 1,
  parameter bit ROTATE = 1'b0,
  parameter int POSITION_BITS = $clog2(4 * SPAN)
) (
  input  logic                     clk,
  input  logic                     valid,
  input  logic [POSITION_BITS-1:0] position,
  input  logic signed [17:0]       in_word,
  output logic signed [17:0]       out_word,
  output logic                     saturated
);

  localparam int WORDS = 2 * SPAN;
  localparam int SLOT_BITS = POSITION_BITS - 1;

  logic second, turn, swap;
  logic signed [17:0] line_word;

  assign second = position[POSITION_BITS-1];

  // +j on the upper quarter of the differences: the Q word's difference is negated, and the two
  // words of the beat trade places in the line
  generate
    if (ROTATE) begin : g_rotate
      assign swap = second && position[POSITION_BITS-2];
    end else begin : g_plain
      assign swap = 1'b0;
    end
  endgenerate

  assign turn = swap && position[0];

  // The difference comes from the sum, so that a halving stage needs two adders. Rounded half up,
  // round((a - b) / 2) = round((a + b) / 2) - b, and round((b - a) / 2) takes a instead of b.
  logic signed [17:0] sum_word, difference_word;
  logic sum_clipped, difference_clipped;

  generate
    if (SHIFT == 0) begin : g_full
      logic signed [18:0] sum;
      logic signed [19:0] difference;

      assign sum = 19'(line_word) + 19'(in_word);
      assign sum_clipped = sum[18] != sum[17];
      assign sum_word = sum_clipped ? {sum[18], {17{!sum[18]}}} : sum[17:0];

      // a - b = (a + b) - 2b
      assign difference = 20'(sum) - 20'($signed({turn ? line_word : in_word, 1'b0}));

      assign difference_clipped = difference[19:17] != {3{difference[17]}};
      assign difference_word = difference_clipped ? {difference[19], {17{!difference[19]}}} : difference[17:0];

    end else begin : g_halved
      logic [19:0] sum;
      logic [18:0] difference;
      logic signed [17:0] taken;

      // (a + b + 1) >> 1 in one adder, and it cannot leave s18
      assign sum = 20'($signed({line_word, 1'b1})) + 20'($signed({in_word, 1'b1}));
      assign sum_word = 18'(sum >> 2);
      assign sum_clipped = 1'b0;

      // Only 2^17 leaves s18, as 0 - (-2^17). One less is taken off there through the low bit, which
      // gives 2^17 - 1 in the same adder.
      assign taken = turn ? line_word : in_word;
      assign difference_clipped = sum_word == 18'sd0 && taken == -18'sd131072;
      assign difference = {sum_word, 1'b0} - {taken, difference_clipped};
      assign difference_word = 18'(difference >> 1);
    end
  endgenerate

  // output and the word for the line
  logic signed [17:0] line_in;

  always_ff @(posedge clk) begin
    if (valid) begin
      out_word <= second ? sum_word : line_word;
      line_in <= second ? difference_word : in_word;
    end
    saturated <= valid && second && (sum_clipped || difference_clipped);
  end

  // The line is written one word late, so a word can go to its partner's slot before that slot is
  // read. The word read at slot s was written 2 x SPAN words earlier. Reads run ahead of the words, so
  // the adders start from a register.
  generate
    if (SPAN >= 32) begin : g_block
      logic [SLOT_BITS-1:0] slot, line_slot, ahead;
      logic signed [17:0] fetched;
      (* ram_style = "block", no_rw_check *) logic signed [17:0] memory [WORDS];

      assign slot = position[SLOT_BITS-1:0];
      assign ahead = slot + SLOT_BITS'(2);

      always_ff @(posedge clk) begin
        if (valid) begin
          line_slot <= slot ^ SLOT_BITS'(swap);
          memory[line_slot] <= line_in;
          fetched <= memory[ahead];
          line_word <= fetched;
        end
      end

    end else if (SPAN >= 4) begin : g_distributed
      logic [SLOT_BITS-1:0] slot, line_slot;
      (* ram_style = "distributed" *) logic signed [17:0] memory [WORDS];

      assign slot = position[SLOT_BITS-1:0];

      always_ff @(posedge clk) begin
        if (valid) begin
          line_slot <= slot ^ SLOT_BITS'(swap);
          memory[line_slot] <= line_in;
          line_word <= memory[slot + 1'b1];
        end
      end

    end else begin : g_shift
      // the shift register needs no address
      /* verilator lint_off UNUSEDSIGNAL */
      logic [SLOT_BITS-1:0] unused_slot;
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [17:0] taps [WORDS - 1];

      assign unused_slot = position[SLOT_BITS-1:0];

      always_ff @(posedge clk) begin
        if (valid) begin
          taps[0] <= line_in;
          for (int i = 1; i < WORDS - 1; i++) taps[i] <= taps[i - 1];
        end
      end

      assign line_word = taps[WORDS - 2];
    end
  endgenerate

endmodule
