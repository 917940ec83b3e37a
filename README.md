Moth-PBC
========

Moth-PBC is the parameter buffer cache and flat-attribute broadcaster of one
shader core's fragment front end in a mobile GPU. It takes per-tile primitive
entries from the tiling engine's list reader, looks up each primitive's
compressed attribute record in a 32 KB cache, fetches missing lines from the GPU
L2 over AXI4, expands the record to sixteen FP32 components and sends them to
sixteen fragment lanes over credit links. It is built in ASAP7 at 1.0 GHz as one
flat level, `moth_pbc`, with 22 SRAM macros.

![Routed layout](doc/layout.png)

The routed layout: data banks in two rows at the bottom, tag and pending-queue
memories at the left, return buffer at the right, lane outputs along the top
edge.

Release 1.1
-----------

Release 1.1 contains the RTL, testbench, constraints, flow, sign-off
configuration, the timing abstracts and LEF in `views/`, and the documents. Its
release run (`signoff run signoff/moth_pbc.toml --release`, run 13) ran on a
clean build of commit ac8df3b after `make signoff` there, and ended with
SIGNOFF PASS for `moth_pbc` with nothing open. `make signoff` on that build
exited with status 0: the whole sign-off run, the project's checks and the
hand-off checks all passed. The commits after ac8df3b change only the hand-off
timing check's report table (ba12875, its verdict unchanged and rerun on the
same build), documents and run records.

Against release 1.0 (run 11, commit bd31f18), release 1.1 closes the one item
that 1.0 left open: the timing abstracts now give every port's slack within
7.9 ps of the block's flat timing (tolerance 10 ps), where 1.0's were up to
14.0 ps pessimistic. The layout, netlist and every other figure are unchanged.
The GDS, SPEF, netlist and routed database are rebuilt by `make handoff` and
are not committed.

Targets and results
-------------------

Figures come from `make signoff` on a clean checkout of commit ac8df3b (run
13, SIGNOFF PASS, console output in `runs/signoff/ac8df3b-clean.txt`), for the
sign-off command's figures, the project's own checks and the testbench's
workload run in that sign-off. They equal to the last digit those recorded on
the layout of 56b528f (`runs/signoff/56b528f-record.txt`) and of the clean
build of bd31f18 for release 1.0 (run 11). Memory power and every path through a memory rest on the kit's
typical-only memory views, so those figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, SS with 5% OCV, both modes | 0 ps | +67.1 ps | sign-off slack |
| hold, SS and FF, both modes | 0 ps | +11.3 ps (FF) | sign-off slack |
| abstracts' port timing against flat | 10 ps, the project's tolerance | 7.0 (SS) / 7.9 (FF) ps | `checks/handoff_timing.py`, run 13 |
| hit latency, primitive accept to first lane beat | 9 clocks | 8 clocks | `+test=workload`, figure `bench_hit_latency_cycles` |
| hit rate | 1,000 per 1,000 clocks | 1,000 | `+test=workload`, figure `bench_hit_prims_per_kcycle` |
| decompressor width | 12 to 16 | 16 | `+test=workload`, figure `bench_decomp_width` |
| SLVT share of cells | 35% | 0% | `checks/slvt_share.py` |
| static IR drop, VDD / VSS | 3% | 1.64% / 2.48% | sign-off ir |
| idle standard-cell power | 15% of full load | 11.18% (2.49 mW against 22.26 mW, typical) | `checks/idle_power.py` on the routed netlist with SPEF |
| core_clk insertion / skew | 350 / 80 ps | 295.2 / 35.0 ps | `checks/clock_tree.tcl` |
| cfg_clk insertion / skew | 420 / 80 ps | 181.2 / 6.5 ps | `checks/clock_tree.tcl` |
| withdrawn 256x128 macro | none | none in netlist, DEF, GDS, kit copy and views | `checks/withdrawn_macro.py`, `checks/handoff_views.py` |
| router DRC, DRC and LVS decks | 0 | 0 | sign-off routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 100% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 20 of 20 | sign-off mutants |
| scan shift | 16 chains | 16 chains | `checks/scan_shift.py` |
| cells | about 50,000 | 36,442 synthesized, 42,706 routed | sign-off size, run 10 |
| die | 264.06 x 166.32 um (frozen) | 43,918 um2 | sign-off goals |

The specification's estimate of about 50,000 cells is corrected in the plan
to about 36,700 from synthesis, with the reason by unit (run 09).

Status
------

The block is signed off by the sign-off command, and nothing is open. `make
signoff` from a clean checkout of ac8df3b rebuilt the layout with exactly the
figures above, its whole run and the release run both ended with SIGNOFF PASS
for `moth_pbc`, the one flat level, and `make signoff` exited with status 0.
The project's checks of the specification's other targets passed in the same
run: scan shift through all 16 chains, four-state reset on RTL and netlist,
clock insertion and skew, SLVT share, idle power, withdrawn macro and
utilization (53.4%). The hand-off checks passed: the LEF's pins equal the
DEF's, no view names the withdrawn macro, and the timing abstracts give every
port's slack within 7.0 ps (SS) and 7.9 ps (FF) of the block's flat timing,
against a tolerance of 10 ps (run 13). Closed since the first pass: the VSS
drop (run 07), idle power (run 06), the hold buffers on shift paths (run 08,
2,318 to 6), the port buffer of `l2_rvalid`, the function checks at the current
RTL (bench, gatesim, coverage, mutants), and the abstracts' port timing (run
13: the router's timer, which writes them, counted a gate's inputs carrying one
signal as switching together, which sign-off's timer does not).

Known limits of the checks: the sign-off DRC deck samples 92 of the die's 459
windows; the kit has one RC model, so both SPEF files are the same extraction;
paths through the memories and their power rest on typical-only views; one
mutant of 30 survives (`rtl/tile_list.sv:78`, an extra memory read that no
output shows and an RTL assertion catches, see the
verification document).

The RTL is frozen at the outline above. Later RTL changes need a reason from a
report, a review or a failing test.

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
| `make handoff` | the hand-off views in `build/handoff` (see doc/integration.rst) |
| `make handoff-check` | the views' own checks; `make handoff-check-bad` shows each failing on a damaged copy |
| `make synth-units` | cell count by unit with the cache core's borders kept, a report only |
| `make equivalence` | the last flow netlist proved equal to the RTL |
| `make bench` | the testbench's runs in Verilator, as sign-off runs them; `make sim` runs them in the four-state simulator |
| `make tb-assert-cases` | each RTL assertion forced to fire once after reset; `make tb-random-start` runs every test from random starts |
| `make checks` | the project's own checks (see doc/checks.rst) |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make signoff` | the final layout, the hand-off views, the whole sign-off run, the project's checks and the hand-off checks |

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
