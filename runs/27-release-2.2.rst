Run 27: release 2.2, a metal-only change of release 2.1 in both grades
======================================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on a clean checkout of
ef1ce91 in ``/work/release22``, beside the lock, with an empty build folder. It
rebuilt release 2.1's base from bfc8e9c in a worktree and checked it (``base
bfc8e9c...: final DEF equals the release (053e73138b3b5a21be1e4caa67700973)``),
patched a copy of that tree with ``eco/01_l2_error.patch``, checked the copy's
RTL against the tree's, synthesized it, mapped and wired the change on the
spares (run 25), wrote the views, ran the flow's checks on bad inputs, the
hand-off views of both grades (equal to the committed ``views/``), the whole
sign-off of each grade side by side, then the project's checks and the hand-off
checks. ``runs/signoff.csv`` holds the figures that it recorded for
``moth_pbc`` and ``moth_pbc-1100``. The release runs followed on the same
build. Console output: ``runs/signoff/ef1ce91-clean.txt`` and
``runs/signoff/ef1ce91-release.txt``.

The final DEF of release 2.2 has the MD5 checksum
``ccd7c6ba68e77ba714a538e3a6b9833a``, the same as that of ``make eco`` in
``/work/main`` at c67f6e9; ``eco/base.txt`` keeps it.

Steps of the flow and their checks
----------------------------------

.. code-block:: text

   base bfc8e9c165735510ec86359103d7b1b989fdd8c6: final DEF equals the release (053e73138b3b5a21be1e4caa67700973)
   eco-tree-check: the patched copy's RTL equals this tree's
   verify: the patched base equals the new netlist at every register, macro input and output
   eco: detailed route leaves 0 violations
   eco-check-bad: damaged D rejected (FAIL u_cache_core.u_miss_track.l2_error_info[0]$_DFFE_PP_: next state differs)
   eco-check-bad: damaged ENA rejected (FAIL u_cache_core.u_miss_track.l2_error_info[0]$_DFFE_PP_: next state differs)
   eco-extract-bad: moved_register rejected (eco: u_csr.csr_rdata[0]$_DFFE_PP_: its clock enable changed, but none of its clock gates did)
   eco-extract-bad: unmatched_gate rejected (eco: clock gate u_csr.clockgate$_5 of the new netlist matches no gate of the base)
   eco-tree-check-bad: a copy with another patch rejected (8 files differ)

Each new check of the flow is shown failing on a bad input there: a damaged
data pin and a damaged clock-gate enable in the connection list, a register
moved to another clock gate and a clock gate that matches none of the base in
the new netlist, and a copy patched with another change. The spare check's
bad case of a used spare listed free is part of ``make checks_spares_bad``,
which is not in ``make signoff``; run afterwards in ``/work/main`` on this
layout (same checksum) it gave::

   used_listed_free: rejected (spares: spare_c05_inv_0/Y: listed free, but its output drives spare_c14_flop_1/D)

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 9 s
   PASS  frozen       3 of 3 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  rtl          6 of 6 items passed, 578 s
   PASS  slack        42 of 42 items passed, 428 s
   PASS  drc          3 of 3 items passed, 1771 s
   PASS  mutants      2 of 2 items passed, 1774 s
   SIGNOFF PASS moth_pbc: 30 passed; not applicable: antenna, levels, faults, record

   SIGNOFF PASS moth_pbc-1100: 30 passed; not applicable: antenna, levels, faults, record

Every group ran: lock, rebuilt, size, structure, design, frozen, placement,
crossings, parasitics, electrical, corners, slack, equiv, lvs, grid, rtl,
coverage, power, routing, bench, ir, exceptions, constrained, clocks, sdc,
macros, gatesim, drc, mutants and goals passed in each grade; antenna (the kit
has no antenna rules), levels (no hardened block), faults (none listed) and
record (a run that writes the record) read N/A. The lock line compared the
project's copy of the lock, since the checkout stood beside it.

The release runs (``--release``, and ``-D grade=-1100 --release``) on the same
build, each into a folder of its own (``build/release-1000``,
``build/release-1100``), exit status 0 each:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  frozen       3 of 3 items passed, 166 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS moth_pbc: 31 passed; not applicable: antenna, levels, faults

   SIGNOFF PASS moth_pbc-1100: 31 passed; not applicable: antenna, levels, faults

Both reports carry the release flag (``release: true`` in each
``report.json``), and neither lists a check that was not run.

``[frozen]`` compares the final DEF with release 2.1's (``base.def`` in the ECO's
layout folder) and keeps ``base_layers``, ``pins`` and ``outline``, with no
``except``:

=============== ======== ========
Figure          1.0 GHz  1.1 GHz
=============== ======== ========
cells_added     0        0
cells_removed   0        0
cells_resized   0        0
cells_moved     0        0
nets_rerouted   180      180
base_layers     none     none
pins            none     none
outline         none     none
=============== ======== ========

The flow's own count is 175 touched nets and 96 new ones; the sign-off command
counts 180 nets whose wires differ from the base.

The project's checks and the hand-off checks that followed in the same run:

.. code-block:: text

   CHECK withdrawn_macro PASS 0 0
   CHECK slvt_share PASS 7.08 35
   CHECK clock_tree PASS core_clk:302.8/60.0,cfg_clk:177.1/7.8 core_clk:350/80,cfg_clk:420/80
   CHECK idle_power PASS 10.43 15
   CHECK idle_power_1100 PASS 10.41 15
   CHECK reset_xstate PASS 0 0
   CHECK reset_xstate_netlist PASS 0 0
   CHECK scan_shift PASS 16 16
   CHECK utilization PASS 54.1 60
   CHECK spares PASS 0 0
   CHECK handoff_pins PASS 0 0
   CHECK handoff_views PASS 0 0
   CHECK handoff_timing_func_ss PASS 6.8 10
   CHECK handoff_timing_func_ff PASS 7.3 10
   CHECK handoff_timing_scan_ss PASS 6.8 10
   CHECK handoff_timing_scan_ff PASS 7.3 10
   CHECK handoff_timing_1100_func_ss PASS 6.8 10
   CHECK handoff_timing_1100_func_ff PASS 7.3 10
   CHECK handoff_timing_1100_scan_ss PASS 6.8 10
   CHECK handoff_timing_1100_scan_ff PASS 7.3 10

``make signoff`` ran from 15:14 to 16:10 (about 56 minutes) and its exit status,
captured by the shell that ran it, was 0 (``make signoff exit status: 0``, the
last line of ``runs/signoff/ef1ce91-clean.txt``). The hand-off timing check's
abstract-against-flat difference is 6.8 ps at SS and 7.3 ps at FF in both modes
and grades (release 2.1: 6.9 and 7.4, against a tolerance of 10).

Figures
-------

Release 2.1 is run 24 (bfc8e9c). Figures that do not depend on the clock are
the same in both grades.

================================= ================== ================== ==================
Figure                            Release 2.1,       Run 27, 1.0 GHz    Run 27, 1.1 GHz
                                  1.0 / 1.1 GHz
================================= ================== ================== ==================
setup at SS, mode func            +111.1 / +20.1 ps  +110.0 ps          +19.0 ps
setup at SS, mode scan            +216.8 ps          +216.8 ps          +216.8 ps
hold at FF, both modes            +8.2 ps            +5.9 ps            +5.9 ps
hold at SS, both modes            +34.0 ps           +28.7 ps           +28.7 ps
power (sign-off, typical)         120.9 / 128.6 mW   120.9 mW           128.6 mW
  of it memories                  108.0 / 114.4 mW   108.0 mW           114.4 mW
static IR drop VDD / VSS          1.55 / 1.94%,      1.55% / 1.94%      1.67% / 2.12%
                                  1.67 / 2.12%
idle standard-cell power          10.36 / 10.33%     10.43%             10.41%
  idle / full load, mW            2.36 / 22.79,      2.38 / 22.82       2.61 / 25.07
                                  2.59 / 25.04
synthesized cells                 37,978             38,030             38,030
registers                         10,701             10,715             10,715
placed cells (sign-off)           43,960             43,960             43,960
spares in use                     none               96                 96
cell area                         7,460 um2          7,460 um2          7,460 um2
utilization                       54.1%              54.1%              54.1%
SLVT share                        7.08%              7.08%              7.08%
core_clk insertion / skew         302.6 / 59.9 ps    302.8 / 60.0 ps    302.8 / 60.0 ps
cfg_clk insertion / skew          173.5 / 5.5 ps     177.1 / 7.8 ps     177.1 / 7.8 ps
abstracts against flat, SS / FF   6.9 / 7.4 ps       6.8 / 7.3 ps       6.8 / 7.3 ps
wire length                       678,741 um         683,378 um         683,378 um
scan chains                       16                 16, 10,707 flops   16
coverage, lines / branches        100% / 100%        100% / 100%        100% / 100%
mutants caught, all / control     28 of 30 / 20      28 of 30 / 20      28 of 30 / 20
================================= ================== ================== ==================

The used spares were already placed, powered and counted in release 2.1, so
cell count, area and utilization do not move. Power at full load moves by less
than 0.1 mW; idle power rises by 0.02 mW (1.0 GHz), the new registers' clocks
and the longer wires. The cfg_clk skew rises by 2.3 ps: ``control[2]`` and its
spare clock gate sit at the register file's edge, 59 um from the gate's sinks.

Worst paths
-----------

Setup at SS, mode func: in both grades the worst path is now the change's,
``l2_rresp[0]`` through its port buffer and two inverter pairs into
``error_beat[4]`` (``spare_c14_flop_0``), +110.0 ps at 1.0 GHz and +19.0 ps at
1.1 GHz; release 2.1's worst, ``l2_rdata[222]`` into ``main_beat[222]``, is
next with +114.3 and +23.3 ps.

Hold at FF, both modes and grades: the chain hop into the slice's new scan
segment, ``u_decomp.u_record_fifo.read_ptr[1]`` through a base hold buffer into
``spare_c13_flop_0``'s scan input, +5.9 ps; its capture clock, on a slice leaf,
arrives 28 ps after the launch. Next is the hop out of the miss tracking's
segment into ``position[29][1]`` (+7.8 ps) and release 2.1's worst,
``beat_head_data[224]`` into the return buffer (+8.2 ps). Hold at SS: the same
hop, +28.7 ps.

Before and after at the touched pins (router's timer, hand-off constraints,
each grade, mode and corner) are in run 25; the layout there is this one (same
checksum).

Not checked
-----------

The sign-off DRC deck ran on 92 of the die's 459 windows, as the command samples
them. The kit has one RC model, so the slow and fast SPEF are one extraction.
Paths through the memories and their power rest on typical-only views.
