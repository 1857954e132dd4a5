module spectrum_monitor_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        front,

  input  logic        bin_valid,
  input  logic [9:0]  bin,
  input  logic [29:0] bin_power,
  input  logic        polarization,
  input  logic        first,

  input  logic [8:0]  read_bin,
  output logic [1:0][69:0] read_word,
  output logic [1:0][69:0] read_last
);

  // one 512 x 70 memory per buffer and polarization, the front one read by the host. Every EBR
  // output is registered in the fabric, because its clock-to-output leaves no time for a mux.
  logic [3:0][69:0] data;
  logic [3:0][69:0] last;
  logic store_valid;
  logic [9:0] store_bin;
  logic store_polarization;
  logic [69:0] store_word;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
      logic [69:0] words [512];
      logic [8:0] address;
      logic write;
      logic [69:0] word;

      assign address = front == 1'(buffer) ? read_bin : bin[8:0];
      assign write = store_valid && !store_bin[9] && front != 1'(buffer) && store_polarization == 1'(pol);

      always_ff @(posedge clk) begin
        if (write) words[store_bin[8:0]] <= store_word;
        word <= words[address];
        data[2 * buffer + pol] <= word;
      end
    end
  end

  // accumulate on the back buffer: read, register, add and compare, write
  logic fetch_valid, add_valid;
  logic [9:0] fetch_bin, add_bin;
  logic [29:0] fetch_power, add_power;
  logic fetch_polarization, add_polarization;
  logic fetch_first, add_first;
  logic [69:0] old_word;
  logic [39:0] old_sum;
  logic [29:0] old_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      add_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      fetch_valid <= bin_valid;
      add_valid <= fetch_valid;
      store_valid <= add_valid;
    end
  end

  assign old_word = add_bin[9] ? last[{!front, add_polarization}] : data[{!front, add_polarization}];
  assign old_sum = old_word[69:30];
  assign old_peak = old_word[29:0];

  always_ff @(posedge clk) begin
    fetch_bin <= bin;
    fetch_power <= bin_power;
    fetch_polarization <= polarization;
    fetch_first <= first;
    add_bin <= fetch_bin;
    add_power <= fetch_power;
    add_polarization <= fetch_polarization;
    add_first <= fetch_first;
    store_bin <= add_bin;
    store_polarization <= add_polarization;
    if (add_first) store_word <= {10'd0, add_power, add_power};
    else store_word <= {old_sum + 40'(add_power), add_power > old_peak ? add_power : old_peak};
  end

  // bin 512 of every buffer sits in flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else if (store_valid && store_bin[9]) begin
      last[{!front, store_polarization}] <= store_word;
    end
  end

  // host side, two cycles after read_bin
  logic [1:0] front_read;

  always_ff @(posedge clk) begin
    front_read <= {front_read[0], front};
  end

  assign read_word = front_read[1] ? data[3:2] : data[1:0];
  assign read_last = front_read[1] ? last[3:2] : last[1:0];

endmodule
