# release 3.1 at 1.0 GHz: the compact derivative, the synthesis of the patched copy from which
# the change was wired, and the layout that the change left on release 3.0's layout
[files]
synth = "build/eco-3.1/src/build/synth/moth_pbc.v"
def = "build/eco-3.1/src/build/eco/final.def"
gds = "build/eco-3.1/src/build/eco/final.gds"

[frozen]
start = "build/eco-3.1/src/build/eco/base.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 3.1 is a metal-only change on the spare cells of release 3.0's layout"

# the derivative's slot: at most 36,000 um2, 18% under the full-size outline
[[goal]]
figure = "die_area_um2"
max = 36000

# release views, equal to the ones that make VARIANT=compact handoff builds

[[rebuilt]]
committed = "views/compact/moth_pbc_ss.lib"
built = "build/compact/handoff/moth_pbc_ss.lib"

[[rebuilt]]
committed = "views/compact/moth_pbc_ff.lib"
built = "build/compact/handoff/moth_pbc_ff.lib"

[[rebuilt]]
committed = "views/compact/moth_pbc.lef"
built = "build/compact/handoff/moth_pbc.lef"

[[rebuilt]]
committed = "views/compact/moth_pbc_spares.csv"
built = "build/compact/handoff/moth_pbc_spares.csv"
