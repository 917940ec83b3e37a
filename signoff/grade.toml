# the 1.0 GHz grade: the specification's clocks

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "1000" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]
