module rx_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic [23:0] nco_step,
  input  logic        nco_load,
  input  logic [7:0]  nco_sample,

  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        sample_ok,
  input  logic        sample_saturated,

  output logic        bb_valid,
  output logic [15:0] bb_i,
  output logic [15:0] bb_q,
  output logic        bb_ok,
  output logic        bb_saturated
);

  localparam int STAGES = 5;

  // valid and phase restart with the reset; data registers need none
  logic [STAGES-1:0] valid;
  logic [23:0]       phase;
  logic signed [15:0] stage_i [3];
  logic signed [15:0] stage_q [3];
  logic [STAGES-1:0]  stage_ok;
  logic [STAGES-1:0]  stage_saturated;
  logic [11:0]        used_phase;
  logic [1:0]         quadrant;

  // sample numbers and the step in force, kept through an adc reset
  logic        started;
  logic [7:0]  delivered;
  logic [7:0]  next_number;
  logic [7:0]  number;
  logic [7:0]  lead;
  logic [23:0] step;
  logic [23:0] load_step;
  logic [7:0]  load_number;
  logic        load_pending;
  logic        due;
  logic [23:0] used_step;

  // sticky, read by testbenches only
  /* verilator lint_off UNUSEDSIGNAL */
  logic        late;
  /* verilator lint_on UNUSEDSIGNAL */

  // An adc reset drops the samples in flight, so the number of the next sample is taken
  // again from the count of delivered samples until the pipeline runs.
  assign number = started ? next_number : delivered;
  assign lead = number - load_number;
  assign due = load_pending && !lead[7];
  assign used_step = due ? load_step : step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      delivered <= '0;
      next_number <= '0;
      step <= '0;
      load_step <= '0;
      load_number <= '0;
      load_pending <= 1'b0;
      late <= 1'b0;
    end else begin
      if (bb_valid) delivered <= delivered + 8'd1;
      next_number <= sample_valid ? number + 8'd1 : number;
      if (sample_valid && due) begin
        step <= load_step;
        load_pending <= 1'b0;
        if (lead != '0) late <= 1'b1;
      end
      if (nco_load) begin
        load_step <= nco_step;
        load_number <= nco_sample;
        load_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      phase <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], sample_valid};
      if (sample_valid) phase <= phase + used_step;
    end
  end

  always_ff @(posedge clk) begin
    stage_i[0] <= sample_i;
    stage_q[0] <= sample_q;
    for (int k = 1; k < 3; k++) begin
      stage_i[k] <= stage_i[k-1];
      stage_q[k] <= stage_q[k-1];
    end
    stage_ok <= {stage_ok[STAGES-2:0], sample_ok};
    stage_saturated <= {stage_saturated[STAGES-2:0], sample_saturated};
    used_phase <= phase[23:12];
    quadrant <= used_phase[11:10];
  end

  // quarter-wave table, cos from the mirrored address
  logic [9:0]  table_index;
  logic [16:0] table_sin;
  logic [16:0] table_cos;

  assign table_index = used_phase[9:0];

  rx_nco_table nco_table (
    .clk         (clk),
    .sin_address (table_index),
    .cos_address (~table_index),
    .sin_value   (table_sin),
    .cos_value   (table_cos)
  );

  logic signed [17:0] cosine;
  logic signed [17:0] sine;
  logic signed [17:0] plus_sin;
  logic signed [17:0] plus_cos;

  assign plus_sin = {1'b0, table_sin};
  assign plus_cos = {1'b0, table_cos};

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin cosine <= plus_cos;  sine <= plus_sin;  end
      2'd1: begin cosine <= -plus_sin; sine <= plus_cos;  end
      2'd2: begin cosine <= -plus_cos; sine <= -plus_sin; end
      default: begin cosine <= plus_sin; sine <= -plus_cos; end
    endcase
  end

  // multiply by exp(-j phase)
  logic signed [33:0] product_ic;
  logic signed [33:0] product_qs;
  logic signed [33:0] product_qc;
  logic signed [33:0] product_is;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  dsp_product #(.A_WIDTH(16)) multiply_ic (.clk(clk), .a(stage_i[2]), .b(cosine), .product(product_ic));
  dsp_product #(.A_WIDTH(16)) multiply_qs (.clk(clk), .a(stage_q[2]), .b(sine), .product(product_qs));
  dsp_product #(.A_WIDTH(16)) multiply_qc (.clk(clk), .a(stage_q[2]), .b(cosine), .product(product_qc));
  dsp_product #(.A_WIDTH(16)) multiply_is (.clk(clk), .a(stage_i[2]), .b(sine), .product(product_is));

  always_ff @(posedge clk) begin
    sum_i <= 35'(product_ic) + 35'(product_qs) + 35'sd65536;
    sum_q <= 35'(product_qc) - 35'(product_is) + 35'sd65536;
  end

  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic               limit_i;
  logic               limit_q;

  assign rounded_i = 18'(sum_i >>> 17);
  assign rounded_q = 18'(sum_q >>> 17);
  assign limit_i = rounded_i > 18'sd32767 || rounded_i < -18'sd32768;
  assign limit_q = rounded_q > 18'sd32767 || rounded_q < -18'sd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_valid <= 1'b0;
    end else begin
      bb_valid <= valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    bb_i <= !limit_i ? rounded_i[15:0] : rounded_i < 0 ? 16'h8000 : 16'h7FFF;
    bb_q <= !limit_q ? rounded_q[15:0] : rounded_q < 0 ? 16'h8000 : 16'h7FFF;
    bb_ok <= stage_ok[STAGES-1];
    bb_saturated <= stage_saturated[STAGES-1] || limit_i || limit_q;
  end

endmodule
