Run 32: release 3.0, the compact derivative in both grades
==========================================================

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on a clean checkout of
0c0a1a5 in ``/work/rel30``, beside the lock, with an empty build folder, from
22:06 to 22:58 (52 minutes). It built the derivative (``make VARIANT=compact``)
from synthesis to its hand-off views, checked its IR feed points, ran the whole
sign-off of ``moth_pbc-compact`` and ``moth_pbc-compact-1100`` side by side,
the project's checks and the hand-off checks on the derivative, and then
``make eco``, which rebuilt release 2.1's base and release 2.2's change and
held both final DEFs to their checksums. ``runs/signoff.csv`` holds the figures
that it recorded. Console excerpt: ``runs/signoff/0c0a1a5-clean.txt``. Its exit
status was 2 (make's), because the hand-off timing checks failed.

The final DEF of release 3.0 has the MD5 checksum
``177a24470dde0fa3e2dba5f3b09e49a8``, the same as the build in ``/work/main``;
``eco/base-3.0.txt`` keeps it with the commit.

.. code-block:: text

   SIGNOFF PASS moth_pbc-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS moth_pbc-compact-1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   checks passed
   CHECK handoff_timing_func_ff FAIL 24.8 10
   CHECK handoff_timing_func_ss FAIL 15.9 10
   base bfc8e9c...: final DEF equals the release (053e73138b3b5a21be1e4caa67700973)
   release 2.2: final DEF equals the release (ccd7c6ba68e77ba714a538e3a6b9833a)

The release runs followed on the same build, each configuration with its own
``--out``, and ended with SIGNOFF PASS with the release flag set
(``moth_pbc-compact`` and ``moth_pbc-compact-1100``, 30 passed each; console
output in ``runs/signoff/0c0a1a5-release.txt``).

Release 2.2's own whole sign-off (``make signoff-2.2 THREADS=8``) ran once on a
clean checkout of 680f5da in ``/work/rel22``, from 18:54 to 20:00, and ended
with SIGNOFF PASS for ``moth_pbc`` and ``moth_pbc-1100`` (31 passed each), every
project check and hand-off check passing, and exit status 0
(``runs/signoff/680f5da-release-2.2.txt``). Its figures equal run 27's.

Release 2.2 against release 3.0
-------------------------------

Release 2.2's figures are run 27's. Figures that do not depend on the clock
are the same in both grades.

================================= ======================= =======================
Figure                            Release 2.2 (run 27)    Release 3.0 (run 32)
================================= ======================= =======================
die                               264.06 x 166.32 um,     238.68 x 150.12 um,
                                  43,918 um2              35,831 um2
utilization                       54.1%                   66.7%
wire length                       683,378 um              765,706 um
global route overflow             34 gcell edges          2,161 gcell edges
                                                          (run 31's, same flow)
setup at SS, 1.0 / 1.1 GHz        +110.0 / +19.0 ps       +105.5 / +14.5 ps
hold at FF / SS                   +5.9 / +28.7 ps         +3.8 / +20.5 ps
core_clk insertion / skew         302.8 / 60.0 ps         325.1 / 67.1 ps
cfg_clk insertion / skew          177.1 / 7.8 ps          182.3 / 4.4 ps
power, 1.0 / 1.1 GHz (sign-off)   120.9 / 128.6 mW        122.3 / 130.2 mW
idle standard-cell power,         10.43 / 10.41%          9.90 / 9.86%
1.0 / 1.1 GHz
IR drop VDD / VSS, 1.0 GHz        1.55 / 1.94%            1.56 / 2.11%
IR drop VDD / VSS, 1.1 GHz        1.67 / 2.12%            1.67 / 2.30%
SLVT share                        7.08%                   10.81%
placed cells                      43,960                  44,598
spare clusters, spare reach       26, 63.3 um             28, within 50 um at the
                                                          spare stage
abstracts against flat, SS / FF   6.8 / 7.3 ps            15.9 / 25.0 ps (missed)
make signoff run time             56 min                  52 min
================================= ======================= =======================

The hold figure of release 2.2 at FF counts the new register's scan input;
release 3.0's worst hold path is ``lane4_credit`` into its lane's
``credit_in`` register (+3.8 ps at FF), and its worst setup path
``l2_arready`` into a clock gate of the cache core (+105.5 ps at 1.0 GHz,
+14.5 ps at 1.1 GHz). The hand-off timing checks miss for the reason that run
31 gives: the L2 read slice's beat registers are the latest core_clk sinks,
and the outside registers' late arrival of the abstracts follows them. The
spare reach on the final layout was not measured against the 50 um bound,
which no check holds (design review D6).
