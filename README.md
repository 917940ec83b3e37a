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

Release 2.0
-----------

Release 2.0 is the block closed at 1.1 GHz on the outline, memories and kit
set-up of release 1.1, with the 1.0 GHz grade signed off on the same layout.
Its release runs (`signoff run signoff/moth_pbc.toml --release` and the same
with `-D grade=-1100`, run 20) ran on a clean build of commit b01ecb7 after
`make signoff` there, beside the lock, and both ended with SIGNOFF PASS with the
release flag set and nothing open (`moth_pbc`, 30 checks passed, and
`moth_pbc-1100`, 30 checks passed; console output in
`runs/signoff/b01ecb7-release.txt`). `make signoff` on that build exited with
status 0: both grades' whole sign-off runs, the project's checks and the
hand-off checks all passed. The commits after b01ecb7 change documents, run
records and `runs/signoff.csv` (the figures that run recorded) only.

Against release 1.1 (run 13, commit ac8df3b), release 2.0 changes:

- The L2 read data channel is registered at the port by a register slice, so
  a returned beat reaches the miss tracking one clock later, `l2_rready` falls
  once four beats wait, and an error response sets `STATUS.L2_ERROR` in the
  clock after the port takes it (run 15, with its design review in
  doc/design_review.rst). The integration notes say what the shader core sees.
- The clock branches of the return buffer and tag macros lead the registers
  that feed them by 40 ps, hold is repaired from global routes on, and the
  hold buffers fall from 2,173 to 1,650 (runs 16 and 18).
- SLVT cells are open to the layout's timing repair, which uses them for
  4.85% of the cells (run 17).
- The pending-queue macros get a denser grid, which keeps the VSS drop at
  2.13% in the 1.1 GHz grade (run 19).
- Synthesis and layout close at 909 ps, and the sign-off configuration has a
  variant for each grade (`moth_pbc` and `moth_pbc-1100`, see
  signoff/moth_pbc.toml), with timing abstracts and mode constraints of its
  own. The layout is new, so the LEF's pin positions and the abstracts differ
  from release 1.1's. The two grades' abstracts differ only in their library
  names and one minimum pulse width figure by 0.2 fs.
- The utilization check now has a bound, 60% of the core (53.4% in release 1.1,
  54.0% now).

No RTL change was made for logic depth. At 909 ps the worst paths are port
inputs into clock-gate enables, not deep logic (run 20).

Open: nothing in the sign-off sense. The testbench is locked for this release,
and `tb/pending` lists two things that it does not cover: an error beat held in
the L2 read slice around a CLEAR_ERROR write, which the design review's own
test covered, and a surviving mutant of the slice's clock-gate enable that
changes only power.

Targets and results
-------------------

Figures come from `make signoff` on a clean checkout of commit b01ecb7 (run 20,
console output in `runs/signoff/b01ecb7-clean.txt`): the sign-off command's
runs of both grades, the project's own checks and the testbench's workload run
in those runs. Both grades are timed on the same layout, so every figure that
does not depend on the clock is the same in both. Memory power and every path
through a memory rest on the kit's typical-only memory views, so those figures
are estimates.

| Target | Limit | 1.0 GHz grade | 1.1 GHz grade | Source (run 20, b01ecb7) |
|---|---|---|---|---|
| core_clk period | 1,000 ps (909 ps for the 1.1 GHz grade) | 1,000 ps | 909 ps | sign-off sdc |
| setup, SS with 5% OCV, both modes | 0 ps | +114.5 ps | +23.5 ps | sign-off slack |
| hold, SS and FF, both modes | 0 ps | +8.3 ps (FF) | +8.3 ps (FF) | sign-off slack |
| abstracts' port timing against flat | 10 ps, the project's tolerance | 7.4 (SS) / 4.3 (FF) ps | 7.4 (SS) / 4.3 (FF) ps | `checks/handoff_timing.py` |
| hit latency, primitive accept to first lane beat | 9 clocks | 8 clocks | 8 clocks | `+test=workload`, figure `bench_hit_latency_cycles` |
| hit rate | 1,000 per 1,000 clocks | 1,000 | 1,000 | `+test=workload`, figure `bench_hit_prims_per_kcycle` |
| decompressor width | 12 to 16 | 16 | 16 | `+test=workload`, figure `bench_decomp_width` |
| SLVT share of cells | 35% | 4.85% | 4.85% | `checks/slvt_share.py` |
| static IR drop, VDD / VSS | 3% | 1.55% / 1.95% | 1.67% / 2.13% | sign-off ir, at 121.0 and 128.7 mW; estimates, with the memories at the specification's power at full rate plus their Liberty power |
| idle standard-cell power | 15% of full load | 11.83% (2.69 mW against 22.76 mW, typical) | 11.82% (2.96 mW against 25.01 mW, typical) | `checks/idle_power.py` on the routed netlist with SPEF, workload at the grade's period |
| core_clk insertion / skew | 350 / 80 ps | 306.3 / 68.4 ps | 306.3 / 68.4 ps | `checks/clock_tree.tcl` |
| cfg_clk insertion / skew | 420 / 80 ps | 176.8 / 4.8 ps | 176.8 / 4.8 ps | `checks/clock_tree.tcl` |
| withdrawn 256x128 macro | none | none in netlist, DEF, GDS, kit copy and views | the same | `checks/withdrawn_macro.py`, `checks/handoff_views.py` |
| router DRC, DRC and LVS decks | 0 | 0 | 0 | sign-off routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | sign-off mutants |
| scan shift | 16 chains | 16 chains | the same | `checks/scan_shift.py` |
| cells | about 50,000 | 37,978 synthesized, 44,059 placed | the same | sign-off size |
| die | 264.06 x 166.32 um (frozen) | 43,918 um2 | the same | sign-off goals |
| utilization | 60%, the project's bound on the frozen outline | 54.0% | the same | `checks/utilization.tcl` |

The specification's estimate of about 50,000 cells is corrected in the plan
to about 36,700 from synthesis, with the reason by unit (run 09). The register
slice of release 2.0 adds about 1,400.

Status
------

Both grades are signed off by the sign-off command on one layout. `make
signoff` from a clean checkout of b01ecb7 rebuilt the layout, ran the whole
sign-off of each grade, both ending with SIGNOFF PASS (`moth_pbc` and
`moth_pbc-1100`), and then the project's checks and the hand-off checks
all passed, and `make signoff` exited with status 0 after 52 minutes. The release runs of both grades on the same build ended with SIGNOFF PASS
with nothing open. Nothing is open in the sign-off sense.

Known limits of the checks: the sign-off DRC deck samples 92 of the die's 459
windows; the kit has one RC model, so both SPEF files are the same extraction;
paths through the memories and their power rest on typical-only views; two
mutants of 30 survive (`rtl/tile_list.sv:78`, an extra memory read that no
output shows and an RTL assertion catches, and the L2 read slice's clock-gate
enable held open, which changes only power, see the verification document);
the locked testbench does not hold an error beat in the L2 read slice around
a CLEAR_ERROR write (`tb/pending`).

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
| `make handoff` | the hand-off views of both grades in `build/handoff` (see doc/integration.rst) |
| `make handoff-check` | the views' own checks; `make handoff-check-bad` shows each failing on a damaged copy |
| `make synth-units` | cell count by unit with the cache core's borders kept, a report only |
| `make equivalence` | the last flow netlist proved equal to the RTL |
| `make bench` | the testbench's runs in Verilator, as sign-off runs them; `make sim` runs them in the four-state simulator |
| `make tb-assert-cases` | each RTL assertion forced to fire once after reset; `make tb-random-start` runs every test from random starts |
| `make checks` | the project's own checks (see doc/checks.rst) |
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
