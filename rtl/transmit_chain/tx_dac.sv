module tx_dac (
  input  logic        clk,
  input  logic        rst,

  input  logic        dac_write,
  input  logic [31:0] dac_sample_a,
  input  logic [31:0] dac_sample_b,
  output logic [4:0]  dac_fill,
  output logic        dac_running,
  output logic        reload_request,
  output logic        underflow_a,
  output logic        underflow_b,
  output logic        saturation_a,
  output logic        saturation_b,

  input  logic        dac_clk,
  input  logic        dac_rst_n,
  input  logic        output_enable,
  input  logic        spectral_invert,
  output logic [3:0]  lane_bits [8],
  output logic [3:0]  frame_bits
);

  localparam logic [4:0] START_FILL = 5'd12;

  // Either reset empties both sides, and each side stays in reset until both are released. One pointer
  // pair serves both polarizations, so their samples can never be read from different entries.
  logic dp_side_rst_n;
  logic dac_side_rst_n;

  reset_sync dp_reset (
    .clk    (clk),
    .arst_n (dac_rst_n && !rst),
    .rst_n  (dp_side_rst_n)
  );

  reset_sync dac_reset (
    .clk    (dac_clk),
    .arst_n (dac_rst_n && !rst),
    .rst_n  (dac_side_rst_n)
  );

  always_ff @(posedge clk or negedge dp_side_rst_n) begin
    if (!dp_side_rst_n) dac_running <= 1'b0;
    else dac_running <= 1'b1;
  end

  function automatic logic [4:0] gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] binary_of(input logic [4:0] code);
    logic [4:0] binary;
    binary[4] = code[4];
    for (int k = 3; k >= 0; k--) binary[k] = binary[k + 1] ^ code[k];
    return binary;
  endfunction

  logic [63:0] memory [16];

  // write side
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] write_next;
  logic [4:0] read_gray_at_dp;
  logic accept;

  assign accept = dac_write && dac_fill != 5'd16;
  assign write_next = write_pointer + 5'(accept);

  always_ff @(posedge clk or negedge dp_side_rst_n) begin
    if (!dp_side_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      dac_fill <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= gray(write_next);
      dac_fill <= write_next - binary_of(read_gray_at_dp);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) memory[write_pointer[3:0]] <= {dac_sample_a, dac_sample_b};
  end

  logic [4:0] read_gray;

  sync_bits #(.WIDTH(5)) read_pointer_sync (
    .clk   (clk),
    .rst_n (dp_side_rst_n),
    .d     (read_gray),
    .q     (read_gray_at_dp)
  );

  // read side, idle until 12 entries are held, then one read every fourth cycle
  logic [4:0] write_gray_at_dac;
  logic [4:0] write_pointer_at_dac;
  logic [4:0] read_pointer;
  logic [4:0] held;
  logic held_none, held_enough;
  logic started;
  logic [1:0] phase;
  logic empty_read;
  logic load;
  logic [63:0] sample;
  logic underflow_toggle;

  sync_bits #(.WIDTH(5)) write_pointer_sync (
    .clk   (dac_clk),
    .rst_n (dac_side_rst_n),
    .d     (write_gray),
    .q     (write_gray_at_dac)
  );

  // The fill is registered, so a read sees it as it stood a cycle before. The pointer moves only at a
  // read, so the flags are current again three cycles before the next one.
  assign held = write_pointer_at_dac - read_pointer;
  assign empty_read = started && phase == 2'd0 && held_none;

  always_ff @(posedge dac_clk or negedge dac_side_rst_n) begin
    if (!dac_side_rst_n) begin
      write_pointer_at_dac <= '0;
      held_none <= 1'b1;
      held_enough <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
      started <= 1'b0;
      phase <= '0;
      load <= 1'b0;
      sample <= '0;
      underflow_toggle <= 1'b0;
    end else begin
      load <= 1'b0;
      write_pointer_at_dac <= binary_of(write_gray_at_dac);
      held_none <= held == '0;
      held_enough <= held >= START_FILL;
      if (!started) begin
        started <= held_enough;
      end else begin
        phase <= phase + 1'b1;
        if (phase == 2'd0) begin
          load <= 1'b1;
          sample <= empty_read ? '0 : memory[read_pointer[3:0]];
          if (!empty_read) begin
            read_pointer <= read_pointer + 1'b1;
            read_gray <= gray(read_pointer + 1'b1);
          end
        end
      end
      if (empty_read) underflow_toggle <= !underflow_toggle;
    end
  end

  // interpolators and up-mix
  logic [15:0] words [2];
  logic [1:0] saturated;

  tx_dac_path path (
    .clk             (dac_clk),
    .rst_n           (dac_side_rst_n),
    .load            (load),
    .sample_i        ('{sample[63:48], sample[31:16]}),
    .sample_q        ('{sample[47:32], sample[15:0]}),
    .spectral_invert (spectral_invert),
    .output_enable   (output_enable),
    .word            (words),
    .saturated       (saturated)
  );

  // lanes, A on 0 to 3 and B on 4 to 7, most significant nibble on the lowest lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_bits[lane] = words[0][15 - 4 * lane -: 4];
    assign lane_bits[lane + 4] = words[1][15 - 4 * lane -: 4];
  end

  always_ff @(posedge dac_clk or negedge dac_side_rst_n) begin
    if (!dac_side_rst_n) frame_bits <= 4'b0000;
    else frame_bits <= xpic_pkg::FRAME_PATTERN;
  end

  // events to dp as toggles, at most one per polarization every fourth dac cycle
  logic [1:0] saturation_toggle;

  always_ff @(posedge dac_clk or negedge dac_side_rst_n) begin
    if (!dac_side_rst_n) saturation_toggle <= '0;
    else saturation_toggle <= saturation_toggle ^ saturated;
  end

  logic [2:0] toggles_at_dp;
  logic [2:0] toggles_seen;
  logic running_seen;

  sync_bits #(.WIDTH(3)) event_sync (
    .clk   (clk),
    .rst_n (dp_side_rst_n),
    .d     ({saturation_toggle, underflow_toggle}),
    .q     (toggles_at_dp)
  );

  always_ff @(posedge clk or negedge dp_side_rst_n) begin
    if (!dp_side_rst_n) toggles_seen <= '0;
    else toggles_seen <= toggles_at_dp;
  end

  assign underflow_a = toggles_at_dp[0] != toggles_seen[0];
  assign underflow_b = underflow_a;
  assign saturation_a = toggles_at_dp[1] != toggles_seen[1];
  assign saturation_b = toggles_at_dp[2] != toggles_seen[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      running_seen <= 1'b0;
      reload_request <= 1'b0;
    end else begin
      running_seen <= dac_running;
      reload_request <= dac_running && !running_seen;
    end
  end

endmodule
