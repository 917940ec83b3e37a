Moth-PBC
========

Moth-PBC is the parameter buffer cache and flat-attribute broadcaster of one
shader core's fragment front end in a mobile GPU. It takes per-tile primitive
entries from the tiling engine's list reader, looks up each primitive's
compressed attribute record in a 32 KB cache, fetches missing lines from the GPU
L2 over AXI4, expands the record to sixteen FP32 components and sends them to
sixteen fragment lanes over credit links. It is built in ASAP7 as one flat
level, `moth_pbc`, with 22 SRAM macros. Each layout is signed off in two clock
grades: 1.0 GHz, the specification's, and 1.1 GHz (core_clk at 909 ps).

There are two products of the block. Release 2.2 is the full-size block
(264.06 by 166.32 um), and release 3.0 is the compact derivative for a slot of
at most 36,000 um2 (238.68 by 150.12 um, 35,831 um2), a new layout of the same
netlist with the same ports, memories and function. This tree's RTL, testbench
and documents carry the next function: `LANE_ENABLE` (register 0x030, which
switches fragment lanes off), with the register domain's reset behaviour
repaired, made in metal alone as release 2.3 on release 2.2's layout and
release 3.1 on release 3.0's. Neither is signed off: see Releases 2.3 and 3.1
below. Releases 2.2 and 3.0 stay buildable as the bases (`make eco-release
RELEASE=2.2`, `make eco-base-check RELEASE=3.1`).

![Routed layout, release 2.1 and 2.2](doc/layout.png)

The full-size layout (releases 2.1 and 2.2): data banks in two rows at the
bottom, tag and pending-queue memories at the left, return buffers at the
right, lane outputs along the top edge.

![Routed layout, release 3.0](doc/layout-3.0.png)

Release 3.0 at the same scale (`doc/layout-3.0.png`, drawn by `flow/picture.tcl`
from the final DEF): the return buffers stand side by side above the bank rows
at the top right, around a channel of their own, and the AXI4 pins take the
right edge below them.

![Release 2.2, changed in metal](doc/layout-2.2.png)

Release 2.2 (`doc/layout-2.2.png`, drawn by `flow/eco_picture.py`): the spare
clusters (green), the 96 spares that the change uses (red) and the nets that
it routed (blue), on release 2.1's base layers.

Releases 2.3 and 3.1: lane enables (open)
-----------------------------------------

The change of function is in the RTL, the specification (*Moth-PBC interface*:
Registers, Register port, Lanes switched off, Where requests meet, the reset
sections), the integration notes and the testbench. It is two patches, the
lane enables (`eco/02_lane_enable.patch`) and the register domain's repairs
(`eco/03_register_reset.patch`: a write or read withdrawn by the master's reset
has no effect, and `LANE_ENABLE` clears only when both domains are in reset),
wired together as one metal change on each product by the ECO flow, which
takes any release as its base by commit and checksum (`eco/releases.txt`,
`make eco RELEASE=R`; see [eco/README.rst](eco/README.rst)). Each bit of
`LANE_ENABLE` is one gate of its own flop, the write data and its nibble's load
and hold flops. The first form of the repairs, with a load and a clear flop a
nibble and three spares in series at each bit, is kept as
`eco/superseded/03_register_reset.patch` and runs at 48e1a35; no target
applies it. Neither layout passes sign-off, so neither is released and
`eco/releases.txt` gives them no checksum.

| | Release 3.1 (on 3.0) | Release 2.3 (on 2.2) |
|---|---|---|
| new / changed registers | 25 / 50, and the register port's clock-gate enable | 25 / 51, and the same gate |
| spares used (cells added) | 202 (0) | 201 (0), 287 with release 2.2's |
| sign-off, 1.0 GHz | setup +13.1 ps; hold +7.0 ps | setup -341.1 ps (10 endpoints); hold +4.5 ps |
| sign-off, 1.1 GHz | setup -77.9 ps (4 endpoints); hold +7.0 ps | setup -523.1 ps (17 endpoints); hold +4.5 ps |
| pins over the slew / capacitance limits, SS | 207 / 3 | 313 / 5 |
| nets touched by the change, rerouted against the base (sign-off) | 323, 368 | 364, and 18 in its clock round; 480 |
| sign-off, both grades | slack passes at 1.0 GHz and fails at 1.1 GHz; electrical (slew, capacitance, and port buffers at 7 inputs) and clock slew (133.9 ps, 15 pins) fail; every other group passes. Each failing item stands in `tb/pending` with its figure, so both grades end SIGNOFF OPEN: open, not signed off (runs 47, 48) | electrical, clock slew (192.7 ps at 36 pins) and setup fail; cfg_clk port skew and hold pass, as does every other group. These items have no rows (see Status), so both grades end SIGNOFF FAIL |
| project's checks | all pass but `scan_shift` (chain 15), open with its row in `tb/pending` | all pass but `scan_shift` (chain 15) and `clock_tree` (cfg_clk skew 109.3 ps, 80 allowed), open with their rows |
| abstracts against flat timing | 53.5 ps (SS) / 47.3 ps (FF), 10 allowed, open with their rows | 100.2 ps (SS) / 64.5 ps (FF), open with their rows |
| power, IR (1.0 / 1.1 GHz) | 121.8 / 129.6 mW, worst drop 2.11% / 2.30% | 121.0 / 128.7 mW, 1.94% / 2.12% |
| idle standard-cell power | 10.43% / 10.41% | 10.73% / 10.70% |
| final DEF (not released) | `90a9ecfc805be7dd23be8ea0fae5d482` | `4e0a22997aeed7cb107ccbd89cd14e80` |
| record | runs 43, 44, 46, 47, 48 | runs 45, 46, 48 |

Figures from `make signoff` (release 3.1) and `make signoff-2.3` (release 2.3)
on clean clones of 4790e02, each beside the lock, with `--record` (run 48;
excerpts in `runs/signoff/4790e02-clean-3.1.txt` and
`runs/signoff/4790e02-clean-2.3.txt`). Release 3.1's layout and figures are
run 44's. The checks of a release read `tb/pending` (doc/checks.rst), so
`make signoff` ends with both grades SIGNOFF OPEN and every project and
hand-off check passed or open, exit status 0; `make signoff-2.3` ends SIGNOFF
FAIL in both grades, exit status 2. Before the repairs release 3.1 met setup
at 1.0 GHz by 83.0 ps and missed 1.1 GHz by 99.0 ps, with 278 slew and 8
capacitance pins over (run 40); with the repairs' first form it missed by
31.6 ps and 213.6 ps, with 300 and 13 (run 42).

What limits them: the spare plan gives each cluster two flops, one clock gate,
one buffer and three inverters, and a 16-bit register with its read path and 32
masked register bits needs 25 flops and about 200 cells between the register
port and the input register. Release 3.1's change now stays in the left half
of the die: the write decode and the port's clock enable choose their spares
first, each lane bit's gate sits beside its flop, and each lane flop has a
spare buffer or one or two inverter pairs in front of its data pin for hold
(run 43). The x1 spares still drive long nets
(electrical), the new flops hang on the register port's gated clock net (clock
slew), and the worst path at 1.1 GHz runs from a lane flop into the input
register's mask. Release 2.2's first change used the spares beside the register
port, so on release 2.3 the port gate's new enable and the load decode are built
far from the port (review finding L1): its worst path runs from `csr_awvalid`
to a load flop in c22, and the write data reach gates in c12 to c24 over
unbuffered port nets of up to 46 fF, where the abstracts differ most from flat
timing. The write strobes, worst there before, drive the write decode through
chains of three spare repeaters each (AO22x1 or XOR2x1 with inputs joined, one
every 60 um or less from beside the port), and the change's clock pins and the
clock nets that they join are routed before its signal nets, which took 8 ps
off cfg_clk's insertion and skew (run 48). Release 2.3 as runs 45 to 47 had it
(final DEF `d73774d3...`, without either) builds at 977f2c7.
Release 3.1's spare choice made it worse there (runs 43 and 45). On release 2.3
the 17 flops of the register port's gated clock stand on the 17 free spares
clocked earliest on it, three of them named in its settings, and the spares'
scan enables come from the nearest copy of `scan_en` (run 45). `scan_shift` stops its trace of chain 15 at the spare gate that
the read data's functional capture puts into a flop's scan input, which the
check does not follow.

![Release 3.1, changed in metal (not released)](doc/layout-3.1.png)

Release 3.1's layout at 12b02be (`doc/layout-3.1.png`, `flow/eco_picture.py`):
spare clusters green, the 202 spares used red, the rerouted nets blue. On
release 3.0's congestion map (`doc/eco-congestion-3.1.png`,
`flow/eco_congestion.py`) the change's 299 nets run in the left half, 20,651 um
routed against 19,229 um of straight distance between their pins (worst ratio
1.80); 17 of them cross overflowed gcell edges of release 3.0's global route.
Release 2.3's layout at 4790e02: `doc/layout-2.3.png`.

For software (*Moth-PBC interface*, Registers and Register port):

- `LANE_ENABLE` at `0x030`, read-write, bits [15:0], reset `0xFFFF`; bit n at 0
  switches lane n off for primitives accepted after the write's acceptance
  edge. Each byte is written under its own strobe. `0x034` upward stay
  unmapped (SLVERR).
- `ID` reads `0x4D50_0310` (version 3).
- A reset of either domain alone keeps `LANE_ENABLE`; a reset of both returns
  it to `0xFFFF`.
- A write or read that the master withdraws at its reset, before the edge at
  which the port's readies are 1, is not accepted: no register changes, no
  command starts and no response follows. Releases 2.2 and 3.0 let such a
  `CTRL` or `CMD` write act.

For an integrator: the lane power-down and power-up rules (*Moth-PBC
integration notes*, Lane enables): clear the bit, wait for `STATUS.IDLE` and
for the lane's credits, hold `lane<n>_credit` at 0 while the lane is off, and,
after a reset of both domains, clear the bit of a lane without power before
`core_rst_n` rises. Both LEFs are their bases' byte for byte; the timing
abstracts change with the layouts.

Release 3.0
-----------

Release 3.0 is the compact derivative: release 2.2's RTL on main, unchanged,
with the same ports on the same edges in the same order, the same memories and
kit set-up and both clock grades, laid out anew on a die of 238.68 by 150.12 um
(35,831 um2, aspect 1.59, on the 0.54 um grid), 18% under release 2.2's
43,918 um2. It is a configuration of the same flow, chosen with
`VARIANT=compact` (`flow/compact.tcl` over `flow/settings.tcl`), and its
sign-off configurations are `moth_pbc-compact` and `moth_pbc-compact-1100`
(`signoff/moth_pbc.toml` with `-D variant=-compact`, and `-D grade=-1100`,
whose differences from release 2.2's stand in `signoff/layout-compact.toml`
and `signoff/layout-compact-1100.toml`: no `[frozen]`, the derivative's files
and views, and a goal of `die_area_um2` at most 36,000).

`make signoff` on a clean checkout of 4a8a3eb, beside the lock, built release
3.0 and ran its whole sign-off in both grades: SIGNOFF PASS for
`moth_pbc-compact` and `moth_pbc-compact-1100` (29 checks passed each). It then
ran the project's checks and the hand-off checks, which all pass: the spares lie
within 48.8 um of every logic cell (the bound is 53.78 um), and the abstracts
match flat timing within 7.2 ps at SS and 7.7 ps at FF (the project's tolerance
is 10 ps). It rebuilt release 2.2 to its checksum, and its exit status was 0
(run 36; console excerpt in `runs/signoff/4a8a3eb-clean.txt`). The release runs
of both configurations on that build (`--release`, each with its own `--out`)
ended with SIGNOFF PASS with the release flag set for both (`moth_pbc-compact`
and `moth_pbc-compact-1100`, 30 checks passed each, exit status 0; console
output in `runs/signoff/4a8a3eb-release.txt`). CI (`.ci/run` with an empty HOME
on a clean clone of e49ea7c, whose later commits change documents and records
only) passed its 14 steps.

Release 3.0's first layout (0c0a1a5, run 32) missed the abstracts' tolerance
(15.9 ps at SS and 25.0 ps at FF): a few registers of the L2 read slice, on a
clock gate that synthesis had filled in bit order with bits at both ends of the
die, were the latest core_clk sinks, and the abstracts' clock insertion
follows the latest sink. The clock tree stage now moves such registers to an
equal clock gate near them once the tree stands (`flow/gate_groups.tcl`, run
33), which made a new layout of the same netlist, outline, pins and macro
places (2ca701e, run 34). That layout missed the spares' reach (58.1 um against
53.78 um): repair buffers land in a bank channel after the spare stage. A stage
after routing now adds a spare cluster where the routed logic lies beyond the
reach (`flow/spare_reach.tcl`, run 35), one cluster of 19 cells in that
channel, with every other cell and wire of run 34's layout kept; that is the
release layout (4a8a3eb, run 36).

Release note 3.0:

- Outline: die 238.68 x 150.12 um (core 236.52 x 147.96 um), from the plan's
  Outline formula at 62% of the synthesized cells and macros; 61.8% at the
  floorplan and 66.5% placed in run 36 (the utilization check's bound for the derivative
  is 72%, its plan's 62% and 10 points). The plan's first outline at 65%
  overflowed global routing west of the return buffers (run 29).
- Macros: the lookup stack and the bank rows as in release 2.2; the two return
  buffers as a mirrored pair above the bank rows at the top right, around a
  17.28 um channel with a placement blockage (*Moth-PBC design plan*, Compact
  derivative).
- Pins: the same edges, layers and order. A lane has 14.92 um of the top edge
  (16.50 um in release 2.2); `l2_` now stands on the lower right edge, below the
  return buffers. New LEF `views/compact/moth_pbc.lef`, timing abstracts
  `views/compact/moth_pbc*_{ss,ff}.lib` and spare list
  `views/compact/moth_pbc_spares.csv`; see doc/integration.rst, Compact
  derivative.
- Power grid and bumps: release 2.2's strap plan and bump rule on the new die,
  27 bump sites (14 VDD, 13 VSS); the worst static drop is 2.30% (VSS, 1.1 GHz).
- Clock trees: registers later than the mean, or far from their clock driver,
  move to an equal clock gate near them after the tree (13 registers and 5
  gates); core_clk insertion 310.7 ps with 54.8 ps of skew.
- Spares: 29 clusters (24 by cell count, 4 for reach at the spare stage and 1
  added after routing), 551 spare and tie cells; no logic cell lies more than
  48.8 um from a spare of each kind. The base of later metal-only changes is
  `eco/releases.txt` (commit 4a8a3eb, final DEF MD5
  `8a1a25e44ec87f29dbb2e199c88c446f`, until 7be2b31 in `eco/base-3.0.txt`);
  `make eco-base-check RELEASE=3.1` rebuilds it.
- Function, register map (`ID` `0x4D50_0210`), clocks, resets, port budgets and
  scan chains are release 2.2's.

Release 2.2
-----------

Release 2.2 is release 2.1's layout with a change of function made in the
metal layers alone, on its spare cells: no base cell added, moved, resized or
removed, fill and taps included (sign-off `frozen`: `cells_added` 0,
`base_layers`, `pins` and `outline` unchanged, 180 nets rerouted). `make
signoff` on a clean checkout of ef1ce91 rebuilt release 2.1's base from its
commit, checked its final DEF against the released checksum, wired the change,
and ended with SIGNOFF PASS for both grades and every project and hand-off
check passing (run 27). The release runs of both grades on that build ended
with SIGNOFF PASS with the release flag set (`runs/signoff/ef1ce91-release.txt`).
The commits after ef1ce91 change documents, run records, `eco/base.txt` (the
checksum of 2.2's final DEF, which no target reads) and `runs/signoff.csv`
(the figures that run recorded) only.

For software (the register map, *Moth-PBC interface*, Registers):

- `ID` reads `0x4D50_0210` (version 2).
- `L2_ERROR_INFO` at `0x02C`, read-only: `l2_rid` in bits [3:0] and `l2_rresp`
  in bits [5:4] of the first L2 read beat with an error response since the core
  reset or the last `CMD.CLEAR_ERROR`; 0 while `STATUS.L2_ERROR` is 0. It
  survives a `cfg_rst_n` reset alone. `0x030` upward stay unmapped (SLVERR).
- `CTRL` bit 2, `STOP_ON_ERROR` (reset 0, so `CTRL` still resets to `0x3`):
  with it and `STATUS.L2_ERROR` at 1, `prim_ready` is low from the second edge
  after the error beat, as with `RUN` at 0; `CLEAR_ERROR` or clearing the bit
  opens the input within three core clocks of the write.

For an integrator: the ports, the pins, the outline and the LEF are release
2.1's (`views/moth_pbc.lef` is byte for byte the same file); the timing
abstracts of both grades are new, since the layout changed, with the clock
insertion within 0.2 ps of release 2.1's (core_clk 302.8 ps with 60.0 ps of
skew at SS, against 302.6 and 59.9); the abstracts match flat timing within
6.8 ps at SS and 7.3 ps at FF (release 2.1: 6.9 and 7.4). The spare list marks
each of the 96 used spares with its function and net; 372 spare and tie cells
stay free for a later change (`eco/README.rst`, A second metal-only change).

What the change costs (run 27 against run 24): setup at 1.1 GHz +19.0 ps
(was +20.1; the worst path is now `l2_rresp[0]` into the new error capture
register), hold at FF +5.9 ps (was +8.2; the scan input of a new register),
idle standard-cell power 10.43% of full load (was 10.36%).

Open: see Status. The testbench is no longer locked: it follows release 2.2's
specification and adds the `l2_errors` run (doc/verification.rst).

Release 2.1
-----------

Release 2.1 (the base of release 2.2) is release 2.0's block, function and outline with spare cells in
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

Open at release 2.1: nothing in the sign-off sense. The testbench was locked as in release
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

### Release 3.0, the compact derivative

Figures come from `make signoff` on a clean checkout of commit 4a8a3eb (run 36,
console excerpt in `runs/signoff/4a8a3eb-clean.txt`): the sign-off command's
runs of `moth_pbc-compact` and `moth_pbc-compact-1100`, the project's own
checks and the hand-off checks on the derivative. Memory power and every path
through a memory rest on the kit's typical-only memory views, so those figures
are estimates.

| Target | Limit | 1.0 GHz grade | 1.1 GHz grade | Source (run 36, 4a8a3eb) |
|---|---|---|---|---|
| die | at most 36,000 um2, aspect 1.5 to 1.7 | 238.68 x 150.12 um, 35,831 um2, 1.59 | the same | sign-off goals, floorplan check |
| setup, SS with 5% OCV, both modes | 0 ps | +108.9 ps | +17.9 ps | sign-off slack |
| hold, SS and FF, both modes | 0 ps | +6.1 ps (FF), +23.4 ps (SS) | the same | sign-off slack |
| abstracts' port timing against flat | 10 ps, the project's tolerance | 7.2 (SS) / 7.7 (FF) ps | the same | `checks/handoff_timing.py` |
| hit latency | 9 clocks | 8 clocks | 8 clocks | `+test=workload` |
| hit rate / decompressor width | 1,000 per 1,000 clocks / 12 to 16 | 1,000 / 16 | the same | `+test=workload` |
| SLVT share of cells | 35% | 7.35% | the same | `checks/slvt_share.py` |
| static IR drop, VDD / VSS | 3% | 1.56% / 2.11% | 1.67% / 2.30% | sign-off ir, at 121.7 and 129.5 mW (estimates) |
| idle standard-cell power | 15% of full load | 10.23% | 10.21% | `checks/idle_power.py` |
| core_clk insertion / skew | 350 / 80 ps | 310.7 / 54.8 ps | the same | `checks/clock_tree.tcl` |
| cfg_clk insertion / skew | 420 / 80 ps | 181.6 / 4.1 ps | the same | `checks/clock_tree.tcl` |
| withdrawn 256x128 macro | none | none in netlist, DEF, GDS, kit copy and views | the same | `checks/withdrawn_macro.py`, `checks/handoff_views.py` |
| router DRC, DRC and LVS decks | 0 | 0 | 0 | sign-off routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 100% | the same | sign-off coverage |
| mutants caught | 85% / 70% | 28 of 30, control all | the same | sign-off mutants |
| scan shift | 16 chains | 16 chains | the same | `checks/scan_shift.py` |
| clock gating throughout | the specification's | as in release 2.2 (same netlist) | the same | sign-off structure |
| cells | about 50,000 | 38,030 synthesized, 44,806 standard cells in the final DEF without taps and fillers (551 spare and tie cells) | the same | sign-off size, final DEF |
| utilization | 72%, the derivative's plan of 62% and 10 points | 66.5% | the same | `checks/utilization.tcl` |
| spare reach | the plan's 50 um, and 3.78 um for legalization | 48.8 um (29 clusters) | the same | `checks/spares.py` |

### Release 2.2, the full-size block

Figures come from `make signoff` (later `make signoff-2.2`) on a clean checkout of commit ef1ce91 (run 27,
release 2.2, console output in `runs/signoff/ef1ce91-clean.txt`): the sign-off
command's runs of both grades, the project's own checks and the testbench's
workload run in those runs. Both grades are timed on the same layout, so every
figure that does not depend on the clock is the same in both. Memory power and
every path through a memory rest on the kit's typical-only memory views, so
those figures are estimates. Release 2.1's figures (run 24, bfc8e9c) are in
`runs/24-release-2.1.rst`.

| Target | Limit | 1.0 GHz grade | 1.1 GHz grade | Source (run 27, ef1ce91) |
|---|---|---|---|---|
| core_clk period | 1,000 ps (909 ps for the 1.1 GHz grade) | 1,000 ps | 909 ps | sign-off sdc |
| setup, SS with 5% OCV, both modes | 0 ps | +110.0 ps | +19.0 ps | sign-off slack |
| hold, SS and FF, both modes | 0 ps | +5.9 ps (FF) | +5.9 ps (FF) | sign-off slack |
| metal-only change of release 2.1 | no base cell added, moved, resized or removed | `cells_added` 0, removed 0, resized 0, moved 0; base layers, pins and outline unchanged; 180 nets rerouted | the same | sign-off frozen |
| abstracts' port timing against flat | 10 ps, the project's tolerance | 6.8 (SS) / 7.3 (FF) ps | 6.8 (SS) / 7.3 (FF) ps | `checks/handoff_timing.py` |
| hit latency, primitive accept to first lane beat | 9 clocks | 8 clocks | 8 clocks | `+test=workload`, figure `bench_hit_latency_cycles` |
| hit rate | 1,000 per 1,000 clocks | 1,000 | 1,000 | `+test=workload`, figure `bench_hit_prims_per_kcycle` |
| decompressor width | 12 to 16 | 16 | 16 | `+test=workload`, figure `bench_decomp_width` |
| SLVT share of cells | 35% | 7.08% | 7.08% | `checks/slvt_share.py` |
| static IR drop, VDD / VSS | 3% | 1.55% / 1.94% | 1.67% / 2.12% | sign-off ir, at 120.9 and 128.6 mW; estimates, with the memories at the specification's power at full rate plus their Liberty power |
| idle standard-cell power | 15% of full load | 10.43% (2.38 mW against 22.82 mW, typical) | 10.41% (2.61 mW against 25.07 mW, typical) | `checks/idle_power.py` on the routed netlist with SPEF, workload at the grade's period |
| core_clk insertion / skew | 350 / 80 ps | 302.8 / 60.0 ps | 302.8 / 60.0 ps | `checks/clock_tree.tcl` |
| cfg_clk insertion / skew | 420 / 80 ps | 177.1 / 7.8 ps | 177.1 / 7.8 ps | `checks/clock_tree.tcl` |
| withdrawn 256x128 macro | none | none in netlist, DEF, GDS, kit copy and views | the same | `checks/withdrawn_macro.py`, `checks/handoff_views.py` |
| router DRC, DRC and LVS decks | 0 | 0 | 0 | sign-off routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 100% (722 lines, 300 branches) | the same | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | sign-off mutants |
| scan shift | 16 chains | 16 chains, with the 14 new registers | the same | `checks/scan_shift.py` |
| cells | about 50,000 | 38,030 synthesized (10,715 registers), 43,960 placed (494 of them spare and tie cells, 96 spares in use) | the same | sign-off size and goals, `checks/spares.py`, run 25 |
| spare cells | the plan's 26 clusters, each within reach of the logic | 96 of 468 spares used, 372 spare and tie cells free, as listed in `views/moth_pbc_spares.csv` | the same | `checks/spares.py`, sign-off rebuilt |
| die | 264.06 x 166.32 um (frozen) | 43,918 um2 | the same | sign-off goals |
| utilization | 60%, the project's bound on the frozen outline | 54.1% | the same | `checks/utilization.tcl` |

The specification's estimate of about 50,000 cells is corrected in the plan
to about 36,700 from synthesis, with the reason by unit (run 09). The register
slice of release 2.0 adds about 1,400.

Status
------

Releases 2.3 and 3.1 (the lane enables, with the register domain's repairs)
are open: the change is in the RTL, the specification, the testbench (12 runs
pass in both simulators, and sign-off's bench, coverage and mutant groups pass
in run 48) and the ECO flow, and both layouts are wired and proved equal to the
RTL with no base cell moved, but neither passes sign-off (run 48, clean clones
of 4790e02). Open for them:

- Release 3.1: setup and hold pass at 1.0 GHz (+13.1 ps, +7.0 ps). Setup at
  1.1 GHz (-77.9 ps, 4 endpoints, from a lane flop into the input register's
  mask), electrical (207 pins over the slew limit, 3 over capacitance, at SS,
  and 7 register port inputs that reach spare gates with no buffer) and clock
  slew (133.9 ps at 15 new flops, 60 allowed) fail; every other group passes.
  `tb/pending` lists each failing item with its figure and cause (run 47: the
  change uses 24 of the 29 spare buffers and the free ones stand at the right
  edge, its spare flops drive nets of 6 or 7 loads at x1, and its 17 flops on
  the register port's gated clock hang on one leaf net up to 150 um from its
  buffer), so both grades end SIGNOFF OPEN. Of the project's checks
  `scan_shift` misses (its trace of chain 15 stops at the spare gate in the
  scan input of a read data flop), and the abstracts miss flat timing by
  53.5 ps at SS and 47.3 ps at FF (10 ps allowed, worst at `csr_awaddr[2]`);
  each stands in `tb/pending` under `release-3.1/` with its figure and cause,
  so `make signoff` exits with status 0 (run 48).
- Release 2.3: electrical (313 slew pins, 5 capacitance), clock slew (192.7 ps
  at 36 pins) and setup (-341.1 ps at 1.0 GHz and -523.1 ps at 1.1 GHz, from
  `csr_awvalid` into a load flop: the port gate's new enable, release 2.2's
  spare flops of the register port and the new flops, built far from the
  register port) fail in sign-off; cfg_clk port skew and hold (+4.5 ps) pass.
  These items have no rows in `tb/pending`: a row's NAME `moth_pbc` covers
  every variant, release 3.1's too, where some of them pass, and a row under
  which nothing fails fails that run. Of the project's checks `scan_shift`
  (chain 15) and `clock_tree` (cfg_clk skew 109.3 ps, 80 allowed) miss, and
  the abstracts miss flat timing by 100.2 ps at SS and 64.5 ps at FF (at
  `csr_wdata[8]`); each stands in `tb/pending` under `release-2.3/`.
  Against run 42 (48e1a35, the first sign-off of release 2.3: abstracts
  111.5 / 76.6 ps) every figure is met again or bettered; against run 46 every
  figure is kept or bettered but one more setup endpoint in each grade (10 and
  17, a lane mask path from `spare_c00_flop_0` at -5.6 ps at 1.0 GHz) and idle
  standard-cell power at 1.0 GHz (10.73% against 10.72%, 15 allowed; run 48).
  The write data inputs still run unbuffered to gates at the far right (up to
  46 fF): repeaters on `csr_wdata[8]` and `[9]` made lane bits 8 and 9 miss
  setup at 1.1 GHz (run 48). Review finding L1 (doc/design_review.rst) stays
  open.
- Neither has a final DEF checksum in `eco/releases.txt`, so `make signoff`
  ends by building release 2.3 without a checksum to hold it to.
- The `--release` runs were not made, since both releases fail sign-off.
- Hold buffers by cause (`make layout-hold-buffers` at FF, on the rebuilt
  bases): release 3.0 822 (674 behind input ports, 104 for the repair margin,
  22 scan shift, 22 clock-gate branches), release 2.2 1,026 (804 behind input
  ports, 101 margin, 65 scan shift, 46 memory inputs, 10 clock-gate branches).
  A metal-only change adds none; its own hold delays are spares, marked in the
  spare list. The count was not rerun on the changed layouts.
- The slack tables at every touched pin (`make eco-endpoints`) were not made.
- CI (`.ci/run` with an empty HOME) passed its 15 steps on a clean clone of
  4790e02 (run 48), whose later commits change documents and records only.
- The ECO flow takes the boundary of each patch (nets of the new netlist
  matched to nets of the base) on random signatures alone; pin moves are
  checked exactly (run 41), and the patch check and sign-off's equivalence
  stand behind the rest.

Release 3.0 (the compact derivative, run 36): both sign-off configurations end
with SIGNOFF PASS from a clean checkout of 4a8a3eb, with and without the release
flag, every project check and hand-off check passes, and release 2.2 was
rebuilt to its checksum in the same `make signoff`, whose exit status was 0.
Open for release 3.0:

- Minor review finding D5 (spare clusters in channels) stays open, and the
  cluster that run 35 adds stands in a bank channel, since only a cluster there
  reaches the channel's logic (doc/design_review.rst).
- Placement before the clock tree decides the tree: a trial that placed the
  spare clusters anew drew a tree whose latest registers put the abstracts
  16.8 ps from flat timing (run 35). The abstracts' margin is 2.3 ps on this
  layout, and a later full layout may miss it again.

The abstracts' tolerance, open at release 3.0's first layout (run 32), was
closed in its third attempt (run 33): 7.2 ps at SS and 7.7 ps at FF against 10 ps.
The spares' reach, open at run 34 (58.1 um), was closed in run 35 (48.8 um).

Release 2.2 is signed off by the sign-off command in both grades on one
layout, a metal-only change of release 2.1: `make signoff` from a clean
checkout of ef1ce91, beside the lock, rebuilt release 2.1's base (its final DEF
equal to the released checksum), wired the change on its spares, wrote the
views and abstracts, ran the whole sign-off of each grade (`moth_pbc` and
`moth_pbc-1100`, both SIGNOFF PASS with every group run, `[frozen]` passing
with `cells_added` 0), then the project's checks and the hand-off checks,
which all passed; its exit status was 0 (run 27). The release runs of both
grades on the same build (`--release`, each with its own `--out`) ended with
SIGNOFF PASS with the release flag set and nothing open (`moth_pbc` and
`moth_pbc-1100`, 31 checks passed each; console output in
`runs/signoff/ef1ce91-release.txt`). Nothing is open in the sign-off sense. CI
(`.ci/run` with an empty HOME on a clean clone of 8709fae, whose later commits
change documents and records only) passed.

Known limits of the checks: the sign-off DRC deck ran on 92 of the die's 459 windows;
the kit has one RC model, so both SPEF files are the same extraction; paths
through the memories and their power rest on typical-only views; two mutants
of 30 survive (`rtl/tile_list.sv:78`, an extra memory read that no output shows
and an RTL assertion catches, and the L2 read slice's clock-gate enable held
open, which changes only power, see the verification document). The spares'
do-not-touch marks are not in the DEF, so the spare check reads the layout's
cells, ties and places but not the marks. The ECO flow finds the change by
simulating 65,536 random vectors, which is a sample (release 2.1's 8,192 missed
six of the eleven changed registers); the proof that the wired layout does what
the RTL says is sign-off's `equiv` and `rtl`. A second metal-only change can
start from release 2.2's layout, since the extraction renames 2.2's registers
from its spare list (runs 37 and 39). Release 2.2's change took most of the
spare buffers and inverters beside the register file and the L2 read slice.
The least hold margin at FF is +5.9 ps, on a new register's scan input.

The RTL carries the function of releases 2.3 and 3.1 (release 2.2's with
`LANE_ENABLE` and the register domain's repairs). Later RTL changes need a reason from a report, a review or a
failing test, and go into a released layout as a metal-only ECO
(doc/integration.rst, Metal-only changes).

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

CI also places release 3.0's floorplan (`make VARIANT=compact layout`) and runs
its floorplan check and that check's bad inputs (`compact-layout`,
`compact-floorplan-check`, `compact-floorplan-check-bad`), beside the
full-size one.

Release 3.0 is built with `make VARIANT=compact TARGET` for any layout, hand-off
or check target below, into `build/compact` and `views/compact`. `make signoff`
builds release 3.1 (`make release-signoff RELEASE=3.1`: release 3.0's base
rebuilt from 4a8a3eb and held to its checksum, the change wired in metal, its
views, the whole sign-off of both grades, `moth_pbc-compact` and
`moth_pbc-compact-1100`, and the project's and hand-off checks) and then
rebuilds release 2.3 (`make eco-release RELEASE=2.3`: release 2.1, 2.2 and 2.3
in turn, each held to its checksum where it has one). `make signoff-2.3` is
release 2.3's own whole sign-off of both grades (`moth_pbc`, `moth_pbc-1100`)
with its checks. The checks of a release read `tb/pending` under
`release-R/NAME`: a miss with a row there is open and does not fail the run
(doc/checks.rst). The release 2.2 build of run 36 (`make signoff-2.2`) was
removed with 2.2's RTL from this tree; 2.2 stays buildable as a base.

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
the project's checks' reading of `tb/pending` on made-up results, the testbench's assertion cases and random-start runs, the kit set-up with its
bad inputs, synthesis, the layout flow through
detailed placement, the equivalence check of the placed netlist against the
RTL, the sign-off command's early check on the placed DEF, and the floorplan
and scan check. `make signoff` rebuilds every result from a clean checkout to
GDS, the releases' bases and their changes in metal, and runs the whole
sign-off and the project's own checks.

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
| `make checks` | the project's own checks (see doc/checks.rst); `make checks-pending-cases` shows their reading of `tb/pending` on made-up results |
| `make checks_spares_bad` | the spare check failing on four damaged copies of the final DEF, and on a damaged spare list where the list has a used spare (release 2.2's) |
| `make layout-hold-buffers` | the final layout's hold buffers by the cause of their repair, with their leakage (`CLASS_CORNER=ff` or `tt`) |
| `make handoff-release` | the hand-off views and the spare list copied into `views/` after a layout change |
| `make eco-base-check RELEASE=R` | release R's base rebuilt (a layout from its commit in a worktree, or an earlier change by this flow) and held to its checksum in `eco/releases.txt`; `ECO_BASE_DEF_MD5=0` shows it failing |
| `make eco RELEASE=R` | release R (2.3 by default, or 3.1): the base, the patches of `eco/releases.txt` applied to a copy of the first layout release's tree and wired in metal on the free spares, the views in `build/eco-R/src/build/eco`, and the flow's checks on bad inputs (see [eco/README.rst](eco/README.rst)) |
| `make eco-release RELEASE=R` | release R rebuilt and held to its checksum, without the tree check (2.2) |
| `make eco-congestion RELEASE=3.1` | the change's nets on release 3.0's congestion map, with their routed length against the straight distance |
| `make eco-endpoints`, `make eco-picture` | the slack at every pin that the change touches, before and after, and the picture of the changed layout |
| `make eco-rehearsal` | the flow with the scratch change `tests/cases/eco_rehearsal.patch` on release 2.1's base, in `build/eco-rehearsal`, with the function, logic and timing groups of sign-off |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make signoff` | release 3.1: release 3.0's base, the change in metal, its views, the whole sign-off run of each grade (`moth_pbc-compact`, `moth_pbc-compact-1100`, side by side), the project's checks and the hand-off checks, then release 2.3 rebuilt (`make eco-release RELEASE=2.3`); `SIGNOFF_FLAGS=--record` or `--release` passes to both runs |
| `make signoff-2.3` | release 2.3's layout (`make eco RELEASE=2.3`), its hand-off views, the whole sign-off run of each grade (`moth_pbc`, `moth_pbc-1100`), the project's checks and the hand-off checks |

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
| [eco/README.rst](eco/README.rst) | the metal-only ECO flow, its base, release 2.2's change and its rehearsal |
