Run 36: release 3.0 with the spare clusters added after routing
================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
4a8a3eb in ``/work/rel36``, beside the lock (``signoff lock``: LOCK PASS), with
an empty build folder, from 06:55:11 to 08:54:04 (119 minutes, with the first
try of ``make signoff-2.2`` beside it for twenty minutes and the release runs for the last
hour). It built the derivative (``make VARIANT=compact``) from synthesis to
its hand-off views, checked its IR feed points, ran the whole sign-off of
``moth_pbc-compact`` and ``moth_pbc-compact-1100`` side by side, the project's
checks and the hand-off checks on the derivative, and then ``make eco``, which
rebuilt release 2.1's base and release 2.2's change and held both final DEFs to
their checksums. Its exit status was 0. ``runs/signoff.csv`` holds the figures
that it recorded (cell area and wire length differ from run 34's by the added
cluster). Console excerpt: ``runs/signoff/4a8a3eb-clean.txt``.

The final DEF of release 3.0 has the MD5 checksum
``8a1a25e44ec87f29dbb2e199c88c446f``, the same as the build of run 35 in
``/work/main``; ``eco/base-3.0.txt`` keeps it with the commit.

.. code-block:: text

   SIGNOFF PASS moth_pbc-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS moth_pbc-compact-1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   CHECK utilization PASS 66.5 72
   CHECK spares PASS 0 0
   checks passed
   CHECK handoff_timing_func_ss PASS 7.2 10
   CHECK handoff_timing_func_ff PASS 7.3 10
   CHECK handoff_timing_scan_ss PASS 7.2 10
   CHECK handoff_timing_scan_ff PASS 7.7 10
   CHECK handoff_timing_1100_func_ss PASS 7.2 10
   CHECK handoff_timing_1100_func_ff PASS 7.3 10
   CHECK handoff_timing_1100_scan_ss PASS 7.2 10
   CHECK handoff_timing_1100_scan_ff PASS 7.7 10
   hand-off checks passed
   base bfc8e9c165735510ec86359103d7b1b989fdd8c6: final DEF equals the release (053e73138b3b5a21be1e4caa67700973)
   release 2.2: final DEF equals the release (ccd7c6ba68e77ba714a538e3a6b9833a)

The release runs (``signoff run signoff/moth_pbc.toml -D variant=-compact
[-D grade=-1100] --release -j 4``, each with its own ``--out``) ran on that
build while ``make signoff`` was in its checks: SIGNOFF PASS with the release
flag set for both (``moth_pbc-compact`` and ``moth_pbc-compact-1100``, 30
checks passed each, exit status 0). Console output:
``runs/signoff/4a8a3eb-release.txt``.

After the run, in ``/work/main`` on the same layout (final DEF
``8a1a25e4...``), ``make VARIANT=compact checks_spares_bad`` rejected each of
the four damaged copies of the DEF with its own message (``gathered_nand2`` with
a NAND2 reach of 344.2 um), and then stopped with exit status 2 at the damaged
list: that case calls a used spare free, and release 3.0's list has no used
spare (``views/compact/moth_pbc_spares.csv: no used spare to call free``). The
case is covered on release 2.2's list (run 34).

Release 2.2's own whole sign-off
--------------------------------

``make signoff-2.2 THREADS=8`` was started on a second clean checkout of
4a8a3eb (``/work/rel36b``) beside ``make signoff``. Twenty minutes in, with
four sign-off runs at once, the machine ran out of memory (47 GB) and the
kernel stopped its 1.0 GHz sign-off run; the rest of that try was stopped by
hand and its results were not used. It ran again alone on an emptied build
folder once the release runs had ended, from 09:21:48 to 11:19:52: release 2.1's
base and release 2.2's final DEF equal to their checksums, SIGNOFF PASS for
``moth_pbc`` and ``moth_pbc-1100`` (31 passed each, the recorded figures
compared and equal), every project check and hand-off check passing (abstracts
6.8 ps at SS and 7.3 ps at FF; spare reach within its bound), exit status 0
(``runs/signoff/4a8a3eb-release-2.2.txt``).

Release 2.2 against release 3.0
-------------------------------

Release 2.2's figures are run 27's, and run 34's layout is given for
comparison. Figures that do not depend on the clock are the same in both
grades.

================================= ===================== ===================== =====================
Figure                            Release 2.2 (run 27)  3.0, run 34           3.0 (run 36)
================================= ===================== ===================== =====================
die                               264.06 x 166.32 um,   238.68 x 150.12 um,   the same
                                  43,918 um2            35,831 um2
utilization                       54.1%                 66.5%                 66.5%
wire length                       683,378 um            762,661 um            762,669 um
global route overflow             34 gcell edges        2,424 gcell edges     the same (one layout
                                                                              through routing)
setup at SS, 1.0 / 1.1 GHz        +110.0 / +19.0 ps     +108.9 / +17.9 ps     the same
hold at FF / SS                   +5.9 / +28.7 ps       +6.1 / +23.4 ps       the same
core_clk insertion / skew         302.8 / 60.0 ps       310.7 / 54.8 ps       the same
cfg_clk insertion / skew          177.1 / 7.8 ps        181.6 / 4.1 ps        the same
power, 1.0 / 1.1 GHz (sign-off)   120.9 / 128.6 mW      121.7 / 129.5 mW      the same
idle standard-cell power,         10.43 / 10.41%        10.23 / 10.21%        the same
1.0 / 1.1 GHz
IR drop VDD / VSS, 1.0 GHz        1.55 / 1.94%          1.56 / 2.11%          the same
IR drop VDD / VSS, 1.1 GHz        1.67 / 2.12%          1.67 / 2.30%          the same
SLVT share                        7.08%                 7.36%                 7.35%
standard cells without taps and   43,960                44,787                44,806
fillers
spare clusters, spare and tie     26, 494               28, 532               29, 551
cells
spare reach, by master            63.3 um               55.8 to 58.1 um       46.4 to 48.8 um
                                                        (missed)
abstracts against flat, SS / FF   6.8 / 7.3 ps          7.2 / 7.7 ps          the same
make signoff run time             56 min                102 min               119 min
================================= ===================== ===================== =====================

Release 3.0's worst paths are run 34's, at the same slack: setup at SS from
``l2_rdata[255]`` into ``u_l2_read_slice.main_beat[255]`` (+108.9 ps at
1.0 GHz, +17.9 ps at 1.1 GHz), hold at FF from ``l2_rresp[0]`` into
``u_l2_read_slice.error_beat[4]`` (+6.1 ps), read from the sign-off runs'
timing reports. Hold buffers were not counted in this run.
