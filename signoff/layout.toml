# release 2.3 at 1.0 GHz: the synthesis of the patched copy, from which the change was wired,
# and the layout that the change left on release 2.2's layout
[files]
synth = "build/eco-2.3/src/build/synth/moth_pbc.v"
def = "build/eco-2.3/src/build/eco/final.def"
gds = "build/eco-2.3/src/build/eco/final.gds"

[frozen]
start = "build/eco-2.3/src/build/eco/base.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 2.3 is a metal-only change on the free spare cells of release 2.2's layout, itself a metal-only change of release 2.1"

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
