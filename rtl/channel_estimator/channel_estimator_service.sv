module channel_estimator_service (
  input  logic              clk,
  input  logic              rst,

  input  logic              step_valid,
  input  logic [1:0]        seen,
  input  logic [1:0]        message,
  input  logic [5:0]        position,
  input  logic              position_ok,

  output logic [1:0]        frame_valid,
  output logic [1:0]        frame_good,
  output logic [1:0][3:0]   order,
  output logic [1:0][3:0]   next_order,
  output logic [1:0][2:0]   countdown,
  output logic [1:0][13:0]  freq,
  output logic [1:0][2:0]   request
);

  localparam logic [7:0] SYNC = 8'hE4;
  localparam logic [7:0] POLY = 8'h07;
  localparam logic [5:0] LAST = 6'd41;
  localparam logic [5:0] CRC_FIRST = 6'd8;
  localparam logic [5:0] CRC_LAST = 6'd33;
  localparam logic [2:0] CODE_FIRST = 3'd1;
  localparam logic [2:0] CODE_LAST = 3'd5;

  // one frame a pilot cycle, bit j on the symbol at position j
  logic [41:0] bits [2];
  logic [5:0] count [2];
  logic [7:0] crc [2];

  for (genvar t = 0; t < 2; t++) begin : g_polarization
    logic take, start, next;
    logic [41:0] word;
    logic [7:0] crc_next;
    logic codes_ok;

    assign take = step_valid && seen[t] && position_ok;
    assign start = take && position == 6'd0;
    assign next = take && position != 6'd0 && count[t] == position;
    assign word = {bits[t][40:0], message[t]};
    assign crc_next = {crc[t][6:0], 1'b0} ^ ((crc[t][7] ^ message[t]) ? POLY : 8'h00);

    // order codes of 0, 6 and 7 make the frame bad
    assign codes_ok = word[33:31] >= CODE_FIRST && word[33:31] <= CODE_LAST
                      && word[30:28] >= CODE_FIRST && word[30:28] <= CODE_LAST;

    always_ff @(posedge clk) begin
      if (rst) begin
        count[t] <= '0;
        crc[t] <= '0;
        frame_valid[t] <= 1'b0;
        frame_good[t] <= 1'b0;
        order[t] <= '0;
        next_order[t] <= '0;
        countdown[t] <= '0;
        freq[t] <= '0;
        request[t] <= '0;
      end else begin
        frame_valid[t] <= 1'b0;
        if (step_valid) begin
          if (start || next) begin
            bits[t] <= word;
            count[t] <= position + 1'b1;
            if (start) crc[t] <= '0;
            else if (position >= CRC_FIRST && position <= CRC_LAST) crc[t] <= crc_next;
          end else begin
            count[t] <= '0;
          end
          if (next && position == LAST) begin
            frame_valid[t] <= 1'b1;
            frame_good[t] <= word[41:34] == SYNC && word[7:0] == crc[t] && codes_ok;
            order[t] <= {word[33:31], 1'b0};
            next_order[t] <= {word[30:28], 1'b0};
            countdown[t] <= word[27:25];
            freq[t] <= word[24:11];
            request[t] <= word[10:8];
          end
        end
      end
    end
  end

endmodule
