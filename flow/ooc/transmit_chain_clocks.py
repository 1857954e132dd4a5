# tx_dac alone names its datapath clock clk
for name, frequency in (("dp_clk", 93), ("clk", 93), ("dac_clk", 149)):
    try:
        ctx.nets[name]
    except (KeyError, IndexError):
        continue
    ctx.addClock(name, frequency)
