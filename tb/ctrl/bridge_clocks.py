# Bridge crossing design clocks
ctx.addClock("clk_dsp", 120)
ctx.addClock("clk_ctrl", 60)
ctx.addClock("clk_loop", 90)
