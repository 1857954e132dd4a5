module tx_prefix (
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,

  input  logic               map_busy,
  output logic               symbol_start,

  input  logic               fft_valid,
  input  logic               fft_first,
  input  logic [8:0]         fft_index,
  input  logic signed [17:0] fft_i [2],
  input  logic signed [17:0] fft_q [2],
  input  logic [1:0]         fft_saturated,

  input  logic               freq_load,
  input  logic [13:0]        freq_a,
  input  logic [13:0]        freq_b,
  output logic signed [17:0] shift_a,
  output logic signed [17:0] shift_b,

  input  logic [4:0]         dac_fill,
  input  logic               dac_running,
  output logic               dac_write,
  output logic [31:0]        dac_sample_a,
  output logic [31:0]        dac_sample_b,
  output logic               saturation_a,
  output logic               saturation_b
);

  localparam logic [5:0] FILL_LIMIT = 6'd12;
  localparam logic [9:0] LAST_SAMPLE = 10'd575;
  localparam logic [8:0] PREFIX_START = 9'd448;
  localparam logic [9:0] BANK_WORDS = 10'd512;
  localparam int WRITE_STAGE = 7;
  localparam int FLIGHT = 8;

  // symbols started and symbols the rotator has begun, both modulo 4
  logic [1:0] started;
  logic [1:0] begun;
  logic [1:0] ahead;

  assign ahead = started - begun;

  // Symbol k claims the bank for the output of symbol k - 1, so it may start once the rotator has begun
  // symbol k - 2. The pulse is never repeated in the next cycle, when map_busy may not be raised yet.
  logic start_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ready <= 1'b0;
      started <= '0;
    end else begin
      start_ready <= enable && !map_busy && !symbol_start && ahead < 2'd2;
      if (symbol_start) started <= started + 1'b1;
    end
  end

  assign symbol_start = start_ready && dac_running;

  // freq fields taken by each start, held until the rotator begins that symbol
  logic [1:0][13:0] fields [4];

  always_ff @(posedge clk) begin
    if (symbol_start) fields[started] <= freq_load ? {freq_b, freq_a} : '0;
  end

  // ifft output into the banks
  logic       write_bank;
  logic [9:0] written;
  logic [9:0] written_next;
  logic [1:0] full;
  logic       bank_done;

  assign written_next = fft_first ? 10'd1 : written + 10'd1;
  assign bank_done = fft_valid && written_next == BANK_WORDS;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
      written <= '0;
    end else if (fft_valid) begin
      written <= bank_done ? '0 : written_next;
      if (bank_done) write_bank <= !write_bank;
    end
  end

  // read sequence
  logic                   active;
  logic                   read_bank;
  logic [9:0]             count;
  logic [FLIGHT:1]        flight;
  logic [WRITE_STAGE-1:1] flight_last;
  logic [2:0]             in_flight;
  logic                   room;
  logic                   begin_symbol;
  logic                   issue;
  logic                   last_issue;
  logic                   abandon;
  logic [9:0]             read_address;

  always_comb begin
    in_flight = '0;
    for (int k = 1; k <= FLIGHT; k++) in_flight += 3'(flight[k]);
  end

  // dac_fill may not show the samples still in the pipeline, so they are counted here
  assign room = 6'(dac_fill) + 6'(in_flight) < FILL_LIMIT;
  assign begin_symbol = !active && dac_running && full[begun[0]];
  assign issue = active && dac_running && !flight[1] && room;
  assign last_issue = issue && count == LAST_SAMPLE;
  assign abandon = active && !dac_running;
  assign read_address = {read_bank, PREFIX_START + count[8:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      active <= 1'b0;
      read_bank <= 1'b0;
      count <= '0;
      begun <= '0;
      flight <= '0;
      flight_last <= '0;
    end else begin
      if (bank_done) full[write_bank] <= 1'b1;
      if (last_issue || abandon) begin
        full[read_bank] <= 1'b0;
        active <= 1'b0;
      end
      if (begin_symbol) begin
        active <= 1'b1;
        read_bank <= begun[0];
        count <= '0;
        begun <= begun + 1'b1;
      end else if (issue) begin
        count <= count + 10'd1;
      end

      // samples in flight are dropped with dac_running
      flight <= dac_running ? {flight[FLIGHT-1:1], issue} : '0;
      flight_last <= dac_running ? {flight_last[WRITE_STAGE-2:1], last_issue} : '0;
    end
  end

  // shift words, each field adds 16 nco steps and the word saturates to s18
  logic signed [17:0] shift [2];
  logic signed [17:0] field_shift [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_shift
    logic [13:0]        field;
    logic signed [18:0] moved;

    assign field = fields[begun][pol];
    assign moved = 19'(shift[pol]) + signed'({field[13], field, 4'b0000});
    assign field_shift[pol] = moved > 19'sd131071 ? 18'sd131071 : moved < -19'sd131072 ? -18'sd131072 : 18'(moved);

    always_ff @(posedge clk) begin
      if (rst) shift[pol] <= '0;
      else if (begin_symbol) shift[pol] <= field_shift[pol];
    end
  end

  assign shift_a = shift[0];
  assign shift_b = shift[1];

  // buffers and rotators
  logic [15:0] out_i [2];
  logic [15:0] out_q [2];
  logic [1:0]  out_saturated;

  for (genvar pol = 0; pol < 2; pol++) begin : g_polarization
    logic signed [17:0] read_i;
    logic signed [17:0] read_q;

    tx_prefix_buffer buffer (
      .clk           (clk),
      .write         (fft_valid),
      .write_address ({write_bank, fft_index}),
      .write_i       (fft_i[pol]),
      .write_q       (fft_q[pol]),
      .read_address  (read_address),
      .read_i        (read_i),
      .read_q        (read_q)
    );

    tx_prefix_rotator rotator (
      .clk           (clk),
      .rst           (rst),
      .shift         (shift[pol]),
      .begin_symbol  (begin_symbol),
      .abandon       (abandon),
      .issue         (issue),
      .sample_i      (read_i),
      .sample_q      (read_q),
      .out_i         (out_i[pol]),
      .out_q         (out_q[pol]),
      .out_saturated (out_saturated[pol])
    );
  end

  // fifo writes, gated so that none is made in the first cycle without dac_running
  logic write_ready;
  logic write_last_ready;
  logic write_last;
  logic [1:0] flagged;
  logic [1:0] saturation;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      write_last_ready <= 1'b0;
    end else begin
      write_ready <= flight[WRITE_STAGE-1] && dac_running;
      write_last_ready <= flight_last[WRITE_STAGE-1] && dac_running;
    end
  end

  assign dac_write = write_ready && dac_running;
  assign write_last = write_last_ready && dac_running;

  assign dac_sample_a = {out_i[0], out_q[0]};
  assign dac_sample_b = {out_i[1], out_q[1]};

  // One pulse per symbol with a saturated word, after its last write. An ifft pulse counts for the
  // symbol being sent when it arrives, and a lost symbol reports nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      flagged <= '0;
      saturation <= '0;
    end else begin
      saturation <= write_last ? flagged | out_saturated : '0;
      if (abandon) flagged <= fft_saturated;
      else if (write_last) flagged <= fft_saturated;
      else flagged <= flagged | fft_saturated | (dac_write ? out_saturated : 2'b00);
    end
  end

  assign saturation_a = saturation[0];
  assign saturation_b = saturation[1];

endmodule
