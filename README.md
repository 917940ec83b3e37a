Moth-PBC
========

Moth-PBC is the parameter buffer cache and flat-attribute broadcaster of one
shader core's fragment front end in a mobile GPU. It takes per-tile primitive
entries from the tiling engine's list reader, looks up each primitive's
compressed attribute record in a 32 KB cache, fetches missing lines from the GPU
L2 over AXI4, expands the record to sixteen FP32 components and sends them to
sixteen fragment lanes over credit links. It is built in ASAP7 as one flat
level, `moth_pbc`, with 22 SRAM macros. One layout is signed off in two clock
grades: 1.0 GHz, the specification's, and 1.1 GHz (core_clk at 909 ps).

![Routed layout](doc/layout.png)

The routed layout: data banks in two rows at the bottom, tag and pending-queue
memories at the left, return buffer at the right, lane outputs along the top
edge.

Release 2.1
-----------

Release 2.1 is release 2.0's block, function and outline with spare cells in
the layout, a metal-only ECO flow for later changes, and the input-port hold
buffers traced and cut. Its release runs (`signoff run signoff/moth_pbc.toml
--release` and the same with `-D grade=-1100`, run 24) ran on a clean build of
commit bfc8e9c after `make signoff` there, beside the lock, and both ended with
SIGNOFF PASS with the release flag set and nothing open (`moth_pbc`, 30 checks passed, and `moth_pbc-1100`, 30 checks passed;
console output in `runs/signoff/bfc8e9c-release.txt`). In the `make signoff`
run before them, both grades' whole sign-off runs ended with SIGNOFF PASS and
every project check and hand-off check passed. The commits after bfc8e9c
change documents, run records, `eco/base.txt` and `runs/signoff.csv` (the
figures that run recorded) only.

Against release 2.0 (run 20, commit b01ecb7), release 2.1 changes:

- Spare cells: 26 clusters of 13 gates, two scan flops, a clock gate and two
  tie cells each, 468 spares and 26 tie cells that hold their inputs, 62.9 um2
  in all, placed by a layout stage of their own in proportion to the logic, so
  that no logic cell lies more than 63.3 um (Manhattan) from a spare of each
  kind (plan, Spare cells; run 21). Spare gates and ties are held from repair; spare flops are
  on no scan chain. Their list is a new hand-off view,
  `views/moth_pbc_spares.csv`, checked against the layout.
- A metal-only ECO flow (`make eco`, see [eco/README.rst](eco/README.rst)):
  the released layout is rebuilt from the commit and DEF checksum in
  `eco/base.txt`, and a changed RTL is mapped onto free spares and routed on
  the metal layers alone. Its rehearsal on this layout, with a scratch change
  that is not released, signed off the function, logic and timing groups of
  both grades with no base cell added, moved, resized or removed (run 23).
- Hold buffers fall from 1,650 to 1,026, those behind input ports from 1,302
  to 811 (run 22): the clock gates of the primitive input's registers are fed
  about 10 ps ahead of the mean arrival, and the hold repair pads to a 15 ps
  margin and no further. The input budgets and their minimum delay of 0 are
  unchanged. Hold buffer power falls from 0.679 to 0.347 mW idle.
- The layout is new, so the timing abstracts of both grades differ from release
  2.0's. The ports and the LEF are unchanged: `views/moth_pbc.lef` is release
  2.0's file, which the release runs' view comparison rebuilt byte for byte.

Open: nothing in the sign-off sense. The testbench is locked as in release
2.0, and `tb/pending` lists two things that it does not cover: an error beat
held in the L2 read slice around a CLEAR_ERROR write, which the design review's
own test covered, and a surviving mutant of the slice's clock-gate enable that
changes only power. The ECO flow's result was not run through the layout, deck,
power and project groups of sign-off, and the flow writes no timing abstracts.

Release 2.0
-----------

Release 2.0 (run 20, commit b01ecb7) closed the block at 1.1 GHz on the
outline, memories and kit set-up of release 1.1, with the 1.0 GHz grade signed
off on the same layout. It added the L2 read slice (run 15), the memory clock
lead (run 16), SLVT cells in repair (run 17), hold repair from global routes
(run 18) and the pending-queue grid (run 19). Its release runs' console output
is in `runs/signoff/b01ecb7-release.txt`.

Targets and results
-------------------

Figures come from `make signoff` on a clean checkout of commit bfc8e9c (run 24,
console output in `runs/signoff/bfc8e9c-clean.txt`): the sign-off command's
runs of both grades, the project's own checks and the testbench's workload run
in those runs. Both grades are timed on the same layout, so every figure that
does not depend on the clock is the same in both. Memory power and every path
through a memory rest on the kit's typical-only memory views, so those figures
are estimates.

| Target | Limit | 1.0 GHz grade | 1.1 GHz grade | Source (run 24, bfc8e9c) |
|---|---|---|---|---|
| core_clk period | 1,000 ps (909 ps for the 1.1 GHz grade) | 1,000 ps | 909 ps | sign-off sdc |
| setup, SS with 5% OCV, both modes | 0 ps | +111.1 ps | +20.1 ps | sign-off slack |
| hold, SS and FF, both modes | 0 ps | +8.2 ps (FF) | +8.2 ps (FF) | sign-off slack |
| abstracts' port timing against flat | 10 ps, the project's tolerance | 6.9 (SS) / 7.4 (FF) ps | 6.9 (SS) / 7.4 (FF) ps | `checks/handoff_timing.py` |
| hit latency, primitive accept to first lane beat | 9 clocks | 8 clocks | 8 clocks | `+test=workload`, figure `bench_hit_latency_cycles` |
| hit rate | 1,000 per 1,000 clocks | 1,000 | 1,000 | `+test=workload`, figure `bench_hit_prims_per_kcycle` |
| decompressor width | 12 to 16 | 16 | 16 | `+test=workload`, figure `bench_decomp_width` |
| SLVT share of cells | 35% | 7.08% | 7.08% | `checks/slvt_share.py` |
| static IR drop, VDD / VSS | 3% | 1.55% / 1.94% | 1.67% / 2.12% | sign-off ir, at 120.9 and 128.6 mW; estimates, with the memories at the specification's power at full rate plus their Liberty power |
| idle standard-cell power | 15% of full load | 10.36% (2.36 mW against 22.79 mW, typical) | 10.33% (2.59 mW against 25.04 mW, typical) | `checks/idle_power.py` on the routed netlist with SPEF, workload at the grade's period |
| core_clk insertion / skew | 350 / 80 ps | 302.6 / 59.9 ps | 302.6 / 59.9 ps | `checks/clock_tree.tcl` |
| cfg_clk insertion / skew | 420 / 80 ps | 173.5 / 5.5 ps | 173.5 / 5.5 ps | `checks/clock_tree.tcl` |
| withdrawn 256x128 macro | none | none in netlist, DEF, GDS, kit copy and views | the same | `checks/withdrawn_macro.py`, `checks/handoff_views.py` |
| router DRC, DRC and LVS decks | 0 | 0 | 0 | sign-off routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | sign-off mutants |
| scan shift | 16 chains | 16 chains | the same | `checks/scan_shift.py` |
| cells | about 50,000 | 37,978 synthesized, 43,960 placed (494 of them spare and tie cells, 1,026 hold buffers) | the same | sign-off size and goals, `checks/spares.py`, run 22 |
| spare cells | the plan's 26 clusters, each within reach of the logic | 468 spares and 26 tie cells as listed in `views/moth_pbc_spares.csv`; farthest logic cell 63.3 um from a spare of its kind | the same | `checks/spares.py`, sign-off rebuilt |
| die | 264.06 x 166.32 um (frozen) | 43,918 um2 | the same | sign-off goals |
| utilization | 60%, the project's bound on the frozen outline | 54.1% | the same | `checks/utilization.tcl` |

The specification's estimate of about 50,000 cells is corrected in the plan
to about 36,700 from synthesis, with the reason by unit (run 09). The register
slice of release 2.0 adds about 1,400.

Status
------

Both grades are signed off by the sign-off command on one layout. `make
signoff` from a clean checkout of bfc8e9c rebuilt the layout (its DEF equal
byte for byte to the release's), ran the whole sign-off of each grade, both
ending with SIGNOFF PASS (`moth_pbc` and `moth_pbc-1100`), and then the
project's checks and the hand-off checks, which all passed, in about 61
minutes. The release runs of both grades on the same build ended with SIGNOFF
PASS with nothing open. Nothing is open in the sign-off sense. The ECO
rehearsal (run 23) is a rehearsal, not a release: its sign-off ran the
function, logic and timing groups only and ended PARTIAL, with all 19 checks
passed in each grade.

Known limits of the checks: the sign-off DRC deck samples 92 of the die's 459
windows; the kit has one RC model, so both SPEF files are the same extraction;
paths through the memories and their power rest on typical-only views; two
mutants of 30 survive (`rtl/tile_list.sv:78`, an extra memory read that no
output shows and an RTL assertion catches, and the L2 read slice's clock-gate
enable held open, which changes only power, see the verification document);
the locked testbench does not hold an error beat in the L2 read slice around
a CLEAR_ERROR write (`tb/pending`). The spares' do-not-touch marks are not in
the DEF, which does not carry them, so the spare check reads the layout's
cells, ties and places but not the marks. The ECO flow maps each gate to the
nearest free spare of its master without weighing how scarce a master is, so
a patch can spread over more clusters than it needs; it refuses a change that
needs a new port, a changed clock enable or a changed output.

The RTL is frozen at the outline above. Later RTL changes need a reason from a
report, a review or a failing test, and can go into the released layout as a
metal-only ECO (doc/integration.rst, Metal-only changes).

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
the testbench's assertion cases and random-start runs, the kit set-up with its
bad inputs, synthesis, the layout flow through
detailed placement, the equivalence check of the placed netlist against the
RTL, the sign-off command's early check on the placed DEF, and the floorplan
and scan check. `make signoff` rebuilds every result from a clean checkout to
GDS and runs the whole sign-off and the project's own checks.

| Target | Result |
|---|---|
| `make kit` | run-time copy of the ASAP7 memory views without the withdrawn 256x128 shape, in `build/kit` |
| `make synth` | netlist and cell count by unit in `build/synth` |
| `make layout` | floorplan, power grid, scan, placement, `build/layout/placed.def` |
| `make layout-final` | clock trees, routing, ECO, fill, GDS, DEF, netlist, SPEF, LEF and Liberty in `build/layout/final.*` |
| `make handoff` | the hand-off views of both grades in `build/handoff` (see doc/integration.rst) |
| `make handoff-check` | the views' own checks; `make handoff-check-bad` shows each failing on a damaged copy |
| `make synth-units` | cell count by unit with the cache core's borders kept, a report only |
| `make equivalence` | the last flow netlist proved equal to the RTL |
| `make bench` | the testbench's runs in Verilator, as sign-off runs them; `make sim` runs them in the four-state simulator |
| `make tb-assert-cases` | each RTL assertion forced to fire once after reset; `make tb-random-start` runs every test from random starts |
| `make checks` | the project's own checks (see doc/checks.rst) |
| `make checks_spares_bad` | the spare check failing on three damaged copies of the final DEF |
| `make layout-hold-buffers` | the final layout's hold buffers by the cause of their repair, with their leakage (`CLASS_CORNER=ff` or `tt`) |
| `make handoff-release` | the hand-off views and the spare list copied into `views/` after a layout change |
| `make eco` | the metal-only ECO of `eco/*.patch` on the released layout of `eco/base.txt`, to sign-off of both grades in `build/eco` (see [eco/README.rst](eco/README.rst)); `make eco-base-check` rebuilds the base alone and checks its DEF |
| `make eco-rehearsal` | the same flow with the scratch change `tests/cases/eco_rehearsal.patch` on the layout in `build/layout`, in `build/eco-rehearsal`; `make eco-check-bad` then shows the patch check failing on a damaged connection list |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make signoff` | the final layout, the hand-off views of both grades, the whole sign-off run of each grade (`moth_pbc` at 1.0 GHz and `moth_pbc-1100` at 1.1 GHz, side by side), the project's checks and the hand-off checks; `SIGNOFF_FLAGS=--record` or `--release` passes to both runs |

The project needs these installed tools: the sign-off command `signoff`
(only its SIGNOFF PASS counts as signed off), OpenROAD and KLayout (pictures,
the GDS merge and the checks), Verilator (the sign-off command's testbench
runs), and the synthesis, layout, simulation and equivalence tools named with
their versions in [tools/README.rst](tools/README.rst). The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a folder
outside the checkout.

Documents
---------

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the plan: units, pipeline, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, ordering and resets, fully enough to verify from |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the Murphi models of miss handling |
| [doc/verification.rst](doc/verification.rst) | the testbench's runs and results |
| [doc/checks.rst](doc/checks.rst) | the project's own checks |
| [doc/integration.rst](doc/integration.rst) | notes for the shader-core integrator |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs and their records |
| [eco/README.rst](eco/README.rst) | the metal-only ECO flow, its base and its rehearsal |
