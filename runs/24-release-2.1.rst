Run 24: release 2.1, the layout with spares in both grades
===========================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on a clean checkout of
bfc8e9c in ``/work/release``, beside the lock, with an empty build folder, on a
machine new to the project. It rebuilt the layout of bfc8e9c (its
``final.def`` has the MD5 checksum ``053e73138b3b5a21be1e4caa67700973``, the
same as the layout of 51fe675 that run 22 measured), the hand-off views of both
grades (equal to the committed ``views/``), ran the whole sign-off of each
grade side by side, then the project's checks and the hand-off checks.
``runs/signoff.csv`` holds the figures that it recorded for ``moth_pbc`` and
``moth_pbc-1100``. The release runs followed on the same build. The console
output is in ``runs/signoff/bfc8e9c-clean.txt`` and
``runs/signoff/bfc8e9c-release.txt``.

A worktree build of bfc8e9c by ``make eco-base-check`` in ``/work/main`` gave
the same checksum (``base bfc8e9c...: final DEF equals the release``), and so
did ``make layout-final`` in ``/work/main``. The commit and checksum are in
``eco/base.txt``, from which the ECO flow rebuilds the base.

Verdicts
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  slack        42 of 42 items passed, 503 s
   PASS  ir           2 of 2 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1830 s
   PASS  mutants      2 of 2 items passed, 1835 s
   SIGNOFF PASS moth_pbc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   SIGNOFF PASS moth_pbc-1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` now compares four views, the spare list among them. The record check
reads N/A in a run that writes the record. The release runs (``--release``,
and ``-D grade=-1100 --release``) on the same build, each into a folder of its
own:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 9 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS moth_pbc: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS moth_pbc-1100: 30 passed; not applicable: frozen, antenna, levels, faults

Both reports carry the release flag (``release: true`` in each
``report.json``), and neither lists a check that was not run. The lock line
compared the project's copy of the lock, because the checkout stood beside it.

The project's checks and the hand-off checks that followed in the same run:

.. code-block:: text

   CHECK withdrawn_macro PASS 0 0
   CHECK slvt_share PASS 7.08 35
   CHECK clock_tree PASS core_clk:302.6/59.9,cfg_clk:173.5/5.5 core_clk:350/80,cfg_clk:420/80
   CHECK idle_power PASS 10.36 15
   CHECK idle_power_1100 PASS 10.33 15
   CHECK reset_xstate PASS 0 0
   CHECK reset_xstate_netlist PASS 0 0
   CHECK scan_shift PASS 16 16
   CHECK utilization PASS 54.1 60
   CHECK spares PASS 0 0
   CHECK handoff_pins PASS 0 0
   CHECK handoff_views PASS 0 0
   CHECK handoff_timing_func_ss PASS 6.9 10
   CHECK handoff_timing_func_ff PASS 7.3 10
   CHECK handoff_timing_scan_ss PASS 6.9 10
   CHECK handoff_timing_scan_ff PASS 7.4 10
   CHECK handoff_timing_1100_func_ss PASS 6.9 10
   CHECK handoff_timing_1100_func_ff PASS 7.3 10
   CHECK handoff_timing_1100_scan_ss PASS 6.9 10
   CHECK handoff_timing_1100_scan_ff PASS 7.4 10

``make signoff`` ran from 03:35 to 04:36 (about 61 minutes). Its exit status was
not captured, since it ran in the background with its output in a file; the
console shows no make error, both sign-off runs ended with SIGNOFF PASS, and
both check targets printed their closing ``checks passed`` line, which each
prints only when every one of its checks passed.

Figures
-------

Release 2.0 is run 20 (b01ecb7). Figures that do not depend on the clock are
the same in both grades.

================================= ================== ================== ==================
Figure                            Release 2.0,       Run 24, 1.0 GHz    Run 24, 1.1 GHz
                                  1.0 / 1.1 GHz
================================= ================== ================== ==================
setup at SS, mode func            +114.5 / +23.5 ps  +111.1 ps          +20.1 ps
setup at SS, mode scan            +196.0 ps          +216.8 ps          +216.8 ps
hold at FF, both modes            +8.3 ps            +8.2 ps            +8.2 ps
hold at SS, both modes            +25.3 ps           +34.0 ps           +34.0 ps
power (sign-off, typical)         121.0 / 128.7 mW   120.9 mW           128.6 mW
  of it memories                  108.0 / 114.4 mW   108.0 mW           114.4 mW
static IR drop VDD / VSS          1.55 / 1.95%,      1.55% / 1.94%      1.67% / 2.12%
                                  1.67 / 2.13%
idle standard-cell power          11.83 / 11.82%     10.36%             10.33%
synthesized cells                 37,978             37,978             37,978
placed cells (sign-off)           44,059             43,960             43,960
  of them spare and tie cells     none               494                494
  of them hold buffers            1,650              1,026              1,026
cell area                         7,413 um2          7,460 um2          7,460 um2
utilization                       54.0%              54.1%              54.1%
SLVT share                        4.85%              7.08%              7.08%
core_clk insertion / skew         306.3 / 68.4 ps    302.6 / 59.9 ps    302.6 / 59.9 ps
cfg_clk insertion / skew          176.8 / 4.8 ps     173.5 / 5.5 ps     173.5 / 5.5 ps
abstracts against flat, SS / FF   7.4 / 4.3 ps       6.9 / 7.4 ps       6.9 / 7.4 ps
wire length                       674,810 um         678,741 um         678,741 um
mutants caught, all / control     28 of 30 / 20      28 of 30 / 20      28 of 30 / 20
================================= ================== ================== ==================

Memory power, and with it every drop figure, is the specification's estimate at
full rate plus what the memories' typical-only Liberty states, so both are
estimates. The idle power check puts the hold buffers at 0.347 mW idle and
0.332 mW at full load (0.679 and 0.592 mW in release 2.0) and the spares'
leakage at 0.0001 mW, in both windows.

Spares in each sign-off check
-----------------------------

``structure`` lists the same 19 constant outputs and 111 unread inputs as in
release 2.0, and takes the unloaded spare outputs as dead logic; ``equiv`` and ``rtl`` compare only what
reaches an output or a register, which no spare does; ``gatesim`` runs the
routed netlist with the spares in it, tied; ``electrical`` checks their pins
like any other, with 13 of 13 items passed; ``placement`` found them placed and
legal. No ``[[allow]]`` entry was needed.

Worst paths
-----------

Setup in mode func at SS, in both grades: ``l2_rdata[222]`` into the L2 read
slice's ``main_beat[222]``, an input with 550 ps outside and four hold buffers
for its minimum delay of 0 (three before the port buffer, one after the
register's select).

Hold at FF, in both modes and grades: the miss tracking's
``beat_head_data[224]`` into the return buffer's write data, against the macro's
50 ps of hold:

.. code-block:: text

   Startpoint: u_cache_core.u_miss_track.beat_head_data[224]$_DFFE_PP_
   Endpoint: u_cache_core.u_miss_track.g_rbuf[0].u_rbuf.u_macro
                    0.0133    0.0003    0.1567 ^ u_cache_core.u_miss_track.beat_head_data[224]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     2    2.9205    0.0267    0.0434    0.2001 ^ u_cache_core.u_miss_track.beat_head_data[224]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     2   11.0114    0.0369    0.0184    0.2185 v u_cache_core._18509_/Y (INVx2_ASAP7_75t_R)
                    0.0311    0.0064    0.2249 v u_cache_core.u_miss_track.g_rbuf[0].u_rbuf.u_macro/wd_in[224] (fakeram7_64x256)
                    0.0242    0.0056    0.1682 ^ u_cache_core.u_miss_track.g_rbuf[0].u_rbuf.u_macro/clk (fakeram7_64x256)
                              0.0080    0.1762   clock uncertainty
                             -0.0095    0.1667   clock reconvergence pessimism
                              0.0500    0.2167   library hold time
                                        0.2167   data required time
                                        0.0082   slack (MET)

The path is a flop and one inverter, 68 ps long, and the macro's clock arrives
11.5 ps after the flop's. What limits hold now is this write data: 50 ps of
macro hold against a two-cell path, which the hold repair on global routes reads
about 7 ps early (run 22) and pads only to its 15 ps margin.

Release 2.0's worst hold path, the fill control's ``write_request`` into the
write enable of bank 2's third macro at +8.3 ps, now has +32.8 ps at FF, and the
worst path into that pin, from ``u_fill_ctrl.write_group``, +29.1 ps (both
modes). The first figure is from ``report_checks -path_delay min`` in OpenROAD's
timer, with the sign-off run's own FF timing script, SPEF and constraints of
mode func and nothing else changed; the second is the sign-off run's. Against
release 2.0 the macro's clock arrives 26.5 ps after the register's, not 37, and
the path is 107.9 ps long, not 94.6, since it now passes an inverter pair that
timing repair added (``rebuffer5897``, ``rebuffer5898``).

Not checked
-----------

The sign-off DRC deck ran on 92 of the die's 459 windows, as the command samples
them. The kit has one RC model, so the slow and fast SPEF are one extraction.
Paths through the memories and their power rest on typical-only views.
