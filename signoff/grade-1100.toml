# the 1.1 GHz grade: core_clk at 909 ps and cfg_clk at twice that, on the same layout

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "909" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[power]
workload = "test=workload +period_ns=0.909"
