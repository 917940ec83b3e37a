# the 1.0 GHz grade: the specification's clocks

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "1000" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# release views, equal to the ones that make handoff builds
[[rebuilt]]
committed = "views/moth_pbc_ss.lib"
built = "build/handoff/moth_pbc_ss.lib"

[[rebuilt]]
committed = "views/moth_pbc_ff.lib"
built = "build/handoff/moth_pbc_ff.lib"

[[rebuilt]]
committed = "views/moth_pbc.lef"
built = "build/handoff/moth_pbc.lef"

[[rebuilt]]
committed = "views/moth_pbc_spares.csv"
built = "build/handoff/moth_pbc_spares.csv"
