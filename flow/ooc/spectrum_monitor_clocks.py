ctx.addClock("dp_clk", 93)
ctx.addClock("adc_a_clk", 149)
ctx.addClock("adc_b_clk", 149)
