module host_interface #(
  parameter logic [7:0] IMAGE = 8'h01,
  parameter logic [31:0] VERSION = 32'h0000_0100,
  parameter int TURNAROUND = 8,
  parameter int MONITOR_LATENCY = 4
) (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        spi_rst_n,

  input  logic        dp_clk,
  input  logic        dp_rst_n,

  input  logic [3:0]  pll_lock,
  input  logic [1:0]  adc_active,
  input  logic [1:0]  sync_lock,
  input  logic        mode_2x2,
  input  logic [23:0] freq_offset_a,
  input  logic [23:0] freq_offset_b,
  input  logic [23:0] tx_freq_difference,
  input  logic [23:0] tx_freq_shift_a,
  input  logic [23:0] tx_freq_shift_b,
  input  logic [3:0]  tx_order_a,
  input  logic [3:0]  tx_order_b,
  input  logic        tx_blank_a,
  input  logic        tx_blank_b,
  input  logic [16:0] order_schedule,
  input  logic [1:0]  blank_next,
  input  logic [31:0] count_event,
  input  logic        monitor_irq,

  input  logic        eq_valid,
  input  logic        eq_first,
  input  logic        eq_stream,
  input  logic [15:0] eq_i,
  input  logic [15:0] eq_q,
  input  logic [3:0]  eq_order,

  output logic [3:0]  order_request_a,
  output logic [3:0]  order_request_b,
  output logic        tx_enable,
  output logic        host_irq,

  output logic        mon_request,
  output logic        mon_write,
  output logic [14:0] mon_address,
  output logic [31:0] mon_wdata,
  input  logic [31:0] mon_rdata,

  input  logic        adc_a_clk,
  input  logic        adc_a_rst_n,
  output logic        rx_spectral_invert_a,
  input  logic        adc_b_clk,
  input  logic        adc_b_rst_n,
  output logic        rx_spectral_invert_b,
  input  logic        dac_clk,
  input  logic        dac_rst_n,
  output logic        dac_output_enable,
  output logic        dac_spectral_invert
);

  localparam logic [31:0] IDENTITY = 32'h5850_4943;
  localparam bit MONITOR = IMAGE == 8'h02;

  // spi side
  logic request_toggle;
  logic request_read;
  logic [14:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_data;

  host_spi #(.TURNAROUND(TURNAROUND)) spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_rst_n(spi_rst_n),
    .request_toggle(request_toggle),
    .request_read(request_read),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .response_data(response_data)
  );

  // request crossing
  (* async_reg = "true" *) logic [1:0] request_sync;
  logic request_seen;
  logic armed;
  logic accept;

  always_ff @(posedge dp_clk) begin
    request_sync <= {request_sync[0], request_toggle};
  end

  assign accept = armed && request_sync[1] != request_seen;

  logic counters_ready;

  // Until the counters are cleared, request_seen follows the toggle, so a
  // request made during or just after a dp reset is dropped, never taken late.
  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      request_seen <= 1'b0;
      armed <= 1'b0;
    end else begin
      request_seen <= request_sync[1];
      armed <= counters_ready;
    end
  end

  logic op_valid;
  logic op_read;
  logic [14:0] op_address;
  logic [31:0] op_wdata;

  // address and data were written with the toggle and are stable here
  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      op_valid <= 1'b0;
      op_read <= 1'b0;
      op_address <= '0;
      op_wdata <= '0;
    end else begin
      op_valid <= accept;
      if (accept) begin
        op_read <= request_read;
        op_address <= request_address;
        op_wdata <= request_wdata;
      end
    end
  end

  logic op_write;
  logic in_counters, in_snapshot, in_monitor;

  assign op_write = op_valid && !op_read;
  assign in_counters = op_address[14:5] == 10'h008;
  assign in_snapshot = op_address[14:10] == 5'h08;
  assign in_monitor = MONITOR && (op_address[14:8] == 7'h02 || op_address[14:12] == 3'h4);

  // status inputs and their edges
  logic [3:0] pll_lock_last;
  logic [1:0] adc_active_last;
  logic [1:0] sync_lock_last;
  logic mode_2x2_last;
  logic [3:0] pll_fall;
  logic [1:0] adc_fall, sync_fall, sync_change;
  logic mode_change;

  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pll_lock_last <= '0;
      adc_active_last <= '0;
      sync_lock_last <= '0;
      mode_2x2_last <= 1'b0;
    end else begin
      pll_lock_last <= pll_lock;
      adc_active_last <= adc_active;
      sync_lock_last <= sync_lock;
      mode_2x2_last <= mode_2x2;
    end
  end

  // edges count only once the register file is armed
  assign pll_fall = armed ? pll_lock_last & ~pll_lock : '0;
  assign adc_fall = armed ? adc_active_last & ~adc_active : '0;
  assign sync_fall = armed ? sync_lock_last & ~sync_lock : '0;
  assign sync_change = armed ? sync_lock_last ^ sync_lock : '0;
  assign mode_change = armed && (mode_2x2_last != mode_2x2);

  // receive order in force
  logic [3:0] order_rx_a, order_rx_b;
  logic order_change;

  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      order_rx_a <= '0;
      order_rx_b <= '0;
      order_change <= 1'b0;
    end else begin
      order_change <= 1'b0;
      if (eq_valid && eq_first) begin
        if (!eq_stream) begin
          order_rx_a <= eq_order;
          order_change <= armed && eq_order != order_rx_a;
        end else begin
          order_rx_b <= eq_order;
          order_change <= armed && eq_order != order_rx_b;
        end
      end
    end
  end

  // counters
  logic [31:0] counter_events;
  logic counter_valid;
  logic [31:0] counter_data;

  assign counter_events = {count_event[31:30], adc_fall, sync_fall, count_event[25:0]};

  host_counters counters (
    .clk(dp_clk),
    .rst_n(dp_rst_n),
    .event_in(counter_events),
    .read_request(op_valid && op_read && in_counters),
    .read_index(op_address[4:0]),
    .read_valid(counter_valid),
    .read_data(counter_data),
    .ready(counters_ready)
  );

  // snapshot
  logic snapshot_start;
  logic snapshot_busy, snapshot_done, snapshot_done_event;
  logic [7:0] snapshot_sequence;
  logic snapshot_valid;
  logic [31:0] snapshot_data;

  assign snapshot_start = op_write && op_address == 15'h0040 && op_wdata[0];

  host_snapshot snapshot (
    .clk(dp_clk),
    .rst_n(dp_rst_n),
    .eq_valid(eq_valid),
    .eq_first(eq_first),
    .eq_stream(eq_stream),
    .eq_i(eq_i),
    .eq_q(eq_q),
    .start(snapshot_start),
    .start_stream(op_wdata[4]),
    .start_length(op_wdata[25:16]),
    .busy(snapshot_busy),
    .done(snapshot_done),
    .sequence_count(snapshot_sequence),
    .done_event(snapshot_done_event),
    .read_request(op_valid && op_read && in_snapshot),
    .read_address(op_address[9:0]),
    .read_valid(snapshot_valid),
    .read_data(snapshot_data)
  );

  // monitor port
  logic [MONITOR_LATENCY-1:0] monitor_pending;
  logic monitor_valid;

  assign mon_request = op_valid && in_monitor;
  assign mon_write = !op_read;
  assign mon_address = op_address;
  assign mon_wdata = op_wdata;

  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n)
      monitor_pending <= '0;
    else
      monitor_pending <= {monitor_pending[MONITOR_LATENCY-2:0], mon_request && op_read};
  end

  assign monitor_valid = monitor_pending[MONITOR_LATENCY-1];

  // register file
  logic [31:0] scratch;
  logic [9:0] interrupt_status;
  logic [9:0] interrupt_enable;
  logic [1:0] rx_control;
  logic [1:0] dac_control;
  logic qs_load_a, qs_load_b, qs_load_dac;
  logic [9:0] interrupt_event;
  logic [9:0] interrupt_clear;

  function automatic logic order_valid(input logic [3:0] order);
    return order == 4'd2 || order == 4'd4 || order == 4'd6 || order == 4'd8 || order == 4'd10;
  endfunction

  assign interrupt_event = {monitor_irq && MONITOR, order_change,
                            armed && (count_event[5] || count_event[6] || count_event[7]),
                            snapshot_done_event, adc_fall, |pll_fall, mode_change, sync_change};
  assign interrupt_clear = op_write && op_address == 15'h0004 ? op_wdata[9:0] : '0;

  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      scratch <= '0;
      interrupt_status <= '0;
      interrupt_enable <= '0;
      order_request_a <= 4'd2;
      order_request_b <= 4'd2;
      rx_control <= '0;
      tx_enable <= 1'b0;
      dac_control <= '0;
      qs_load_a <= 1'b0;
      qs_load_b <= 1'b0;
      qs_load_dac <= 1'b0;
      host_irq <= 1'b0;
    end else begin
      qs_load_a <= 1'b0;
      qs_load_b <= 1'b0;
      qs_load_dac <= 1'b0;

      // a new event wins over a clear of the same bit
      interrupt_status <= (interrupt_status & ~interrupt_clear) | interrupt_event;
      host_irq <= |(interrupt_status & interrupt_enable);

      if (op_write) begin
        case (op_address)
          15'h0003: scratch <= op_wdata;
          15'h0005: interrupt_enable <= op_wdata[9:0];
          15'h0011: begin
            if (order_valid(op_wdata[3:0]))
              order_request_a <= op_wdata[3:0];
            if (order_valid(op_wdata[7:4]))
              order_request_b <= op_wdata[7:4];
          end
          15'h0030: begin
            rx_control[0] <= op_wdata[0];
            qs_load_a <= 1'b1;
          end
          15'h0031: begin
            rx_control[1] <= op_wdata[0];
            qs_load_b <= 1'b1;
          end
          15'h0032: tx_enable <= op_wdata[0];
          15'h0033: begin
            dac_control <= op_wdata[1:0];
            qs_load_dac <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // snapshot control read-back
  logic snapshot_stream_reg;
  logic [9:0] snapshot_length_reg;

  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      snapshot_stream_reg <= 1'b0;
      snapshot_length_reg <= 10'h3FF;
    end else if (op_write && op_address == 15'h0040) begin
      snapshot_stream_reg <= op_wdata[4];
      snapshot_length_reg <= op_wdata[25:16];
    end
  end

  // quasi-static crossings
  logic current_a, current_b, current_dac;
  logic update_a, update_b, update_dac;

  qs_reg_cdc #(.WIDTH(1)) rx_control_a_cdc (
    .src_clk(dp_clk),
    .src_rst_n(dp_rst_n),
    .src_load(qs_load_a),
    .src_data(rx_control[0]),
    .src_current(current_a),
    .dst_clk(adc_a_clk),
    .dst_rst_n(adc_a_rst_n),
    .dst_data(rx_spectral_invert_a),
    .dst_update(update_a)
  );

  qs_reg_cdc #(.WIDTH(1)) rx_control_b_cdc (
    .src_clk(dp_clk),
    .src_rst_n(dp_rst_n),
    .src_load(qs_load_b),
    .src_data(rx_control[1]),
    .src_current(current_b),
    .dst_clk(adc_b_clk),
    .dst_rst_n(adc_b_rst_n),
    .dst_data(rx_spectral_invert_b),
    .dst_update(update_b)
  );

  qs_reg_cdc #(.WIDTH(2)) dac_control_cdc (
    .src_clk(dp_clk),
    .src_rst_n(dp_rst_n),
    .src_load(qs_load_dac),
    .src_data(dac_control),
    .src_current(current_dac),
    .dst_clk(dac_clk),
    .dst_rst_n(dac_rst_n),
    .dst_data({dac_spectral_invert, dac_output_enable}),
    .dst_update(update_dac)
  );

  // register read
  logic [31:0] status_word;
  logic [31:0] register_word;
  logic register_valid;

  assign status_word = {15'd0, snapshot_busy, 1'b0, current_dac, current_b, current_a,
                        3'd0, mode_2x2, sync_lock, adc_active,
                        pll_lock[3], pll_lock[2], pll_lock[1], pll_lock[0]};

  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      register_word <= '0;
      register_valid <= 1'b0;
    end else begin
      register_valid <= op_valid && op_read && !in_counters && !in_snapshot && !in_monitor;
      case (op_address)
        15'h0000: register_word <= IDENTITY;
        15'h0001: register_word <= {24'd0, IMAGE};
        15'h0002: register_word <= VERSION;
        15'h0003: register_word <= scratch;
        15'h0004: register_word <= {22'd0, interrupt_status};
        15'h0005: register_word <= {22'd0, interrupt_enable};
        15'h0010: register_word <= status_word;
        15'h0011: register_word <= {24'd0, order_request_b, order_request_a};
        15'h0012: register_word <= {14'd0, tx_blank_b, tx_blank_a, tx_order_b, tx_order_a, order_rx_b, order_rx_a};
        15'h0013: register_word <= {13'd0, blank_next, order_schedule};
        15'h0020: register_word <= {{8{freq_offset_a[23]}}, freq_offset_a};
        15'h0021: register_word <= {{8{freq_offset_b[23]}}, freq_offset_b};
        15'h0022: register_word <= {{8{tx_freq_difference[23]}}, tx_freq_difference};
        15'h0023: register_word <= {{8{tx_freq_shift_a[23]}}, tx_freq_shift_a};
        15'h0024: register_word <= {{8{tx_freq_shift_b[23]}}, tx_freq_shift_b};
        15'h0030: register_word <= {31'd0, rx_control[0]};
        15'h0031: register_word <= {31'd0, rx_control[1]};
        15'h0032: register_word <= {31'd0, tx_enable};
        15'h0033: register_word <= {30'd0, dac_control};
        15'h0040: register_word <= {6'd0, snapshot_length_reg, 11'd0, snapshot_stream_reg, 4'd0};
        15'h0041: register_word <= {16'd0, snapshot_sequence, 6'd0, snapshot_done, snapshot_busy};
        default: register_word <= '0;
      endcase
    end
  end

  // response, held until the next read is served
  // Only the valid source is nonzero, because the register word of a counter,
  // snapshot or monitor address is zero and the counter and snapshot data are
  // zero outside their valid cycle.
  always_ff @(posedge dp_clk or negedge dp_rst_n) begin
    if (!dp_rst_n)
      response_data <= '0;
    else if (register_valid || counter_valid || snapshot_valid || monitor_valid)
      response_data <= register_word | counter_data | snapshot_data | (monitor_valid ? mon_rdata : '0);
  end

  logic unused;
  assign unused = ^{update_a, update_b, update_dac, count_event[31:26]};

endmodule
