# release 2.2 at 1.0 GHz: the synthesis of the patched copy, from which the change was wired,
# and the layout that the change left on release 2.1's base layers
[files]
synth = "build/eco/src/build/synth/moth_pbc.v"
def = "build/eco/src/build/eco/final.def"
gds = "build/eco/src/build/eco/final.gds"

[frozen]
start = "build/eco/src/build/eco/base.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 2.2 is a metal-only change on the spare cells of release 2.1's layout"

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
