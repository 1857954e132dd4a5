module host_snapshot (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        eq_valid,
  input  logic        eq_first,
  input  logic        eq_stream,
  input  logic [15:0] eq_i,
  input  logic [15:0] eq_q,

  input  logic        start,
  input  logic        start_stream,
  input  logic [9:0]  start_length,
  output logic        busy,
  output logic        done,
  output logic [7:0]  sequence_count,
  output logic        done_event,

  input  logic        read_request,
  input  logic [9:0]  read_address,
  output logic        read_valid,
  output logic [31:0] read_data
);

  (* ram_style = "block" *) logic [31:0] buffer [1024];

  logic armed, capturing;
  logic stream;
  logic [9:0] last_index;
  logic [9:0] index;

  logic write_enable;
  logic [9:0] write_address;
  logic [31:0] write_data;

  // captures write upward from address 0, so the words written since reset
  // are those below written
  logic [10:0] written;
  logic unwritten;

  logic read_pending;
  logic [9:0] pending_address;
  logic [9:0] address;
  logic read_go;
  logic read_fetched;

  logic take;
  assign take = eq_valid && eq_stream == stream
             && (capturing || (armed && eq_first));

  // capture control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      stream <= 1'b0;
      last_index <= '0;
      index <= '0;
      done <= 1'b0;
      done_event <= 1'b0;
      sequence_count <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      written <= '0;
    end else begin
      done_event <= 1'b0;
      write_enable <= 1'b0;
      if (write_enable && write_address == written[9:0] && !written[10])
        written <= written + 11'd1;
      if (start) begin
        armed <= 1'b1;
        capturing <= 1'b0;
        stream <= start_stream;
        last_index <= start_length;
        index <= '0;
        done <= 1'b0;
        sequence_count <= sequence_count + 8'd1;
      end else if (take) begin
        armed <= 1'b0;
        capturing <= index != last_index;
        index <= index + 10'd1;
        write_enable <= 1'b1;
        write_address <= index;
        write_data <= {eq_i, eq_q};
        if (index == last_index) begin
          done <= 1'b1;
          done_event <= 1'b1;
        end
      end
    end
  end

  assign busy = armed || capturing;

  // A read that meets the capture's write to the same address waits one
  // cycle, so that it returns the new word rather than an undefined one.
  assign address = read_request ? read_address : pending_address;
  assign read_go = (read_request || read_pending)
                && !(write_enable && write_address == address);
  assign unwritten = {1'b0, address} >= written;

  // The read register is zero outside the cycle of read_valid and for an
  // unwritten address. The zero goes through the register's own reset.
  always_ff @(posedge clk) begin
    if (write_enable)
      buffer[write_address] <= write_data;
    if (!read_go || unwritten)
      read_data <= '0;
    else
      read_data <= buffer[address];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      pending_address <= '0;
      read_fetched <= 1'b0;
    end else begin
      if (read_request)
        pending_address <= read_address;
      read_pending <= (read_request || read_pending) && !read_go;
      read_fetched <= read_go;
    end
  end

  assign read_valid = read_fetched;

endmodule
