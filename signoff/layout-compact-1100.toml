# release 3.0 at 1.1 GHz: the compact derivative, a full layout of this tree's netlist
# (make VARIANT=compact). It has no frozen base, since nothing of release 2.2's layout is kept.
[files]
synth = "build/synth/moth_pbc.v"
def = "build/compact/layout/final.def"
gds = "build/compact/layout/final.gds"

# the derivative's slot: at most 36,000 um2, 18% under the full-size outline
[[goal]]
figure = "die_area_um2"
max = 36000

# release views, equal to the ones that make VARIANT=compact handoff builds

[[rebuilt]]
committed = "views/compact/moth_pbc_1100_ss.lib"
built = "build/compact/handoff/moth_pbc_1100_ss.lib"

[[rebuilt]]
committed = "views/compact/moth_pbc_1100_ff.lib"
built = "build/compact/handoff/moth_pbc_1100_ff.lib"

[[rebuilt]]
committed = "views/compact/moth_pbc.lef"
built = "build/compact/handoff/moth_pbc.lef"

[[rebuilt]]
committed = "views/compact/moth_pbc_spares.csv"
built = "build/compact/handoff/moth_pbc_spares.csv"
