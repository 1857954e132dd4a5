module spectrum_monitor_capture (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [15:0] adc_word,
  input  logic        adc_word_ok,
  input  logic        request_toggle,
  output logic        done_toggle,

  input  logic        dp_clk,
  input  logic [9:0]  read_address,
  output logic [16:0] read_data
);

  (* async_reg = "true" *) logic [1:0] request_sync;
  logic request_seen;
  logic busy;
  logic [9:0] write_address;
  logic [16:0] words [1024];

  // adc end of the handshake, reset with the domain
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      request_sync <= '0;
      request_seen <= 1'b0;
      busy <= 1'b0;
      write_address <= '0;
      done_toggle <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], request_toggle};
      if (busy) begin
        write_address <= write_address + 10'd1;
        if (&write_address) begin
          busy <= 1'b0;
          done_toggle <= !done_toggle;
        end
      end else if (request_sync[1] != request_seen) begin
        request_seen <= request_sync[1];
        busy <= 1'b1;
        write_address <= '0;
      end
    end
  end

  // dual-clock EBR
  always_ff @(posedge adc_clk) begin
    if (busy) words[write_address] <= {adc_word_ok, adc_word};
  end

  always_ff @(posedge dp_clk) begin
    read_data <= words[read_address];
  end

endmodule
