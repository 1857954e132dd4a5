  // transmit side of xpic_modem_top, by hierarchical reference
  tx_probe symbols (
    .clk(dut.dp_clk), .rst_n(dut.dp_rst_n), .symbol_start(dut.tx_symbol_start), .symbol_count(dut.tx_symbol_count),
    .filler(dut.tx_filler), .order_a(dut.tx_order_a), .order_b(dut.tx_order_b), .blank_a(dut.tx_blank_a),
    .blank_b(dut.tx_blank_b), .shift_a(dut.tx_shift_a), .shift_b(dut.tx_shift_b),
    .waiting(dut.transmit.intake.tag_count + 5'(dut.transmit.intake.finishing)),
    .dropped(dut.transmit.intake.pair_drop), .sent_blank(dut.transmit.symbol.blanked));

  pair_probe pairs (
    .clk(dut.dp_clk), .rst(dut.transmit.intake.rst), .starts(dut.transmit.intake.starts),
    .none(dut.transmit.intake.live_none), .order_a(dut.transmit.intake.live_order[0]),
    .order_b(dut.transmit.intake.live_order[1]), .blank_a(dut.transmit.intake.blank_a),
    .blank_b(dut.transmit.intake.blank_b), .framing_error(dut.transmit.intake.framing_error),
    .order_discard(dut.transmit.intake.order_discard));

  // bytes of the pair the intake is steering, zero between pairs
  assign pair_bytes = dut.transmit.intake.pair_start ? 0 :
                      (dut.transmit.intake.steer_blank[0] ? 0 : 50 * int'(dut.transmit.intake.steer_order[0])) +
                      (dut.transmit.intake.steer_blank[1] ? 0 : 50 * int'(dut.transmit.intake.steer_order[1]));
