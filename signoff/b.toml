[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.13
uncertainty_ns = [0.05, 0.22]
