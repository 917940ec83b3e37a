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

# release views, equal to the ones that make handoff builds
[[rebuilt]]
committed = "views/moth_pbc_1100_ss.lib"
built = "build/handoff/moth_pbc_1100_ss.lib"

[[rebuilt]]
committed = "views/moth_pbc_1100_ff.lib"
built = "build/handoff/moth_pbc_1100_ff.lib"

[[rebuilt]]
committed = "views/moth_pbc.lef"
built = "build/handoff/moth_pbc.lef"

# the workload runs at the grade's period, for power and IR drop
[power]
workload = "test=workload +period_ns=0.909"

[[rebuilt]]
committed = "views/moth_pbc_spares.csv"
built = "build/handoff/moth_pbc_spares.csv"
