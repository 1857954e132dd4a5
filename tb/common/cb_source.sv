`timescale 1ps/1ps

module cb_source #(
  parameter PLUSARG = "cb_file"
) (
  input  logic       clk,
  input  logic       cb_ready,
  output logic [7:0] cb_data,
  output logic       cb_valid,
  output logic       cb_first
);

  bit enable_traffic = 1'b0;
  int pause_percent = 0;
  longint unsigned bytes = 0;
  integer file = 0;
  string path;
  logic ready_seen = 1'b0;

  initial begin
    cb_data = 8'h00;
    cb_valid = 1'b0;
    cb_first = 1'b0;
    if ($value$plusargs({PLUSARG, "=%s"}, path)) begin
      file = $fopen(path, "r");
      if (file == 0)
        $fatal(1, "cb_source: cannot open %s", path);
    end
  end

  // One line a byte: first-byte flag, then the byte in hex. Every offered byte is taken, so a byte is
  // offered only where cb_ready was sampled high two edges before the edge that transfers it.
  always @(posedge clk) begin
    int first;
    logic [7:0] value;
    if (cb_valid)
      bytes <= bytes + 1;
    ready_seen <= cb_ready === 1'b1;
    if (enable_traffic && ready_seen && file != 0 && $urandom_range(99) >= pause_percent &&
        $fscanf(file, "%d %h\n", first, value) == 2) begin
      cb_valid <= 1'b1;
      cb_first <= first[0];
      cb_data <= value;
    end else begin
      cb_valid <= 1'b0;
      cb_first <= 1'b0;
    end
  end

endmodule
