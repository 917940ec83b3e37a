Run 34: release 3.0 on the layout with the late registers moved
===============================================================

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on a clean checkout of
2ca701e in ``/work/rel33``, beside the lock (``signoff lock``: LOCK PASS), with an
empty build folder, from 03:32 to 05:14:49 (102 minutes, with the release runs beside it for the last hour). It built the derivative (``make
VARIANT=compact``) from synthesis to its hand-off views, checked its IR feed
points, ran the whole sign-off of ``moth_pbc-compact`` and
``moth_pbc-compact-1100`` side by side, the project's checks and the hand-off
checks on the derivative, and then ``make eco``, which rebuilt release 2.1's
base and release 2.2's change and held both final DEFs to their checksums.
``runs/signoff.csv`` holds the figures that it recorded. Console excerpt:
``runs/signoff/2ca701e-clean.txt``. Its exit status was 2 (make's), because
the spare check failed.

The final DEF of release 3.0 has the MD5 checksum
``e89fd4e0a220b42241cb2e4402c5c09e``, the same as the build of run 33 in
``/work/main``; ``eco/base-3.0.txt`` keeps it with the commit.

.. code-block:: text

   SIGNOFF PASS moth_pbc-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS moth_pbc-compact-1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   CHECK spares FAIL 13 0
   checks failed: spares
   CHECK handoff_timing_func_ss PASS 7.2 10
   CHECK handoff_timing_func_ff PASS 7.3 10
   CHECK handoff_timing_scan_ss PASS 7.2 10
   CHECK handoff_timing_scan_ff PASS 7.7 10
   CHECK handoff_timing_1100_func_ss PASS 7.2 10
   CHECK handoff_timing_1100_func_ff PASS 7.3 10
   CHECK handoff_timing_1100_scan_ss PASS 7.2 10
   CHECK handoff_timing_1100_scan_ff PASS 7.7 10
   hand-off checks passed

The release runs (``signoff run signoff/moth_pbc.toml -D variant=-compact
[-D grade=-1100] --release -j 4``, each with its own ``--out``) ran on that build
while ``make signoff`` was in its checks: SIGNOFF PASS with the release flag set for both (``moth_pbc-compact`` and ``moth_pbc-compact-1100``, 30 checks passed each, exit status 0). Console output:
``runs/signoff/2ca701e-release.txt``.

Release 2.2 against release 3.0
-------------------------------

Release 2.2's figures are run 27's; release 3.0's first layout (run 32) is
given for comparison. Figures that do not depend on the clock are the same in
both grades.

================================= ===================== ===================== =====================
Figure                            Release 2.2 (run 27)  3.0, first (run 32)   3.0 (run 34)
================================= ===================== ===================== =====================
die                               264.06 x 166.32 um,   238.68 x 150.12 um,   the same
                                  43,918 um2            35,831 um2
utilization                       54.1%                 66.7%                 66.5%
wire length                       683,378 um            765,706 um            762,660 um
global route overflow             34 gcell edges        2,161 gcell edges     2,424 gcell edges
                                                        (run 31's)            (run 33's build)
setup at SS, 1.0 / 1.1 GHz        +110.0 / +19.0 ps     +105.5 / +14.5 ps     +108.9 / +17.9 ps
hold at FF / SS                   +5.9 / +28.7 ps       +3.8 / +20.5 ps       +6.1 / +23.4 ps
core_clk insertion / skew         302.8 / 60.0 ps       325.1 / 67.1 ps       310.7 / 54.8 ps
cfg_clk insertion / skew          177.1 / 7.8 ps        182.3 / 4.4 ps        181.6 / 4.1 ps
power, 1.0 / 1.1 GHz (sign-off)   120.9 / 128.6 mW      122.3 / 130.2 mW      121.7 / 129.5 mW
idle standard-cell power,         10.43 / 10.41%        9.90 / 9.86%          10.23 / 10.21%
1.0 / 1.1 GHz
IR drop VDD / VSS, 1.0 GHz        1.55 / 1.94%          1.56 / 2.11%          1.56 / 2.11%
IR drop VDD / VSS, 1.1 GHz        1.67 / 2.12%          1.67 / 2.30%          1.67 / 2.30%
SLVT share                        7.08%                 10.81%                7.36%
spare clusters, spare reach       26, 63.3 um           28, not measured      28, 58.1 um (missed)
abstracts against flat, SS / FF   6.8 / 7.3 ps          15.9 / 25.0 ps        7.2 / 7.7 ps
                                                        (missed)
make signoff run time             56 min                52 min                102 min
================================= ===================== ===================== =====================

Release 3.0's worst setup and hold paths, from the sign-off runs' timing
reports:

* setup at SS, mode func: ``l2_rdata[255]`` into
  ``u_l2_read_slice.main_beat[255]`` (+108.9 ps at 1.0 GHz, +17.9 ps at
  1.1 GHz);
* hold at FF, both modes: ``l2_rresp[0]`` into
  ``u_l2_read_slice.error_beat[4]`` (+6.1 ps);
* hold at SS: ``prim_data[70]`` into ``u_cache_core.u_prim_in.spare_entry[17]``
  (+23.4 ps).

The spare check's miss and its causes are in run 33. After the run, in the
same checkout, the spare check on release 2.2's rebuilt final DEF
(``ccd7c6ba68e77ba714a538e3a6b9833a``, with release 2.2's spare list) passed
(farthest logic cell 63.3 um, ``AOI21x1``, against 63.78 um), and ``make
checks_spares_bad`` on that DEF rejected each of its four damaged copies and the
damaged list with its own message, the new ``gathered_nand2`` with a NAND2
reach of 357.5 um. ``make signoff-2.2`` was not run again for this change of the
spare check. Hold buffers were not
counted in this run.
