Run 13: port timing of the hand-off abstracts closed, release 1.1
==================================================================

``make signoff THREADS=8`` in a clean checkout of commit ac8df3b with an empty
build folder (25 min 25 s), ``make handoff-check`` again on the same build at
commit ba12875, whose only change is the check's report table, and then
``signoff run signoff/moth_pbc.toml --release -j 8`` on the same build in a
second checkout of ac8df3b. The console outputs are in ``runs/signoff/``
(``ac8df3b-clean.txt`` and ``ac8df3b-release.txt``).

Cause
-----

Run 12 left open a setup difference of up to 14.0 ps between the abstracts and
the block's flat timing, with cells such as ``u_csr._365_`` (AO332x1, A2 to Y
rising) at 90.5 ps in the router's timer and 78.6 ps in sign-off's timer at the
same slew and load. The router's timer reports each arc's delay in parts: the
table's value for that arc was 74.727 ps, the same as sign-off's timer (74.730
ps), and the timer added 11.371 ps because it counts the gate's inputs that carry
one signal as switching together. Sign-off's timer times them one by one. The
excerpt of that report and the setting are in ``tools/README.rst``.

Fix
---

The session that writes each abstract now applies the router's own timer
settings from ``tools/layout_options.tcl`` after it reads the constraints and
before it writes the model, and that setting times a gate's inputs one by one.
The abstracts are rebuilt when those settings change. The layout stages keep the
router's default, which times such gates later than sign-off does, so the
layout's own timing stays on the safe side.

Results
-------

The clean build gave exactly the layout of runs 10 and 11 (setup +67.069 ps,
hold +11.349 ps, 36,442 cells from synthesis, 7,175 um2, wire length 667,930
um, 120.55 mW), and the rebuilt abstracts and LEF equal the release views in
``views/`` byte for byte (sign-off's rebuilt check, 3 of 3). The hand-off checks
all pass:

============================ ====== ======================== ===================
Check                        Result Largest port difference  Tolerance
============================ ====== ======================== ===================
``handoff_pins``             PASS   2,743 pins of the LEF
                                    equal the DEF's
``handoff_views``            PASS   no view names the
                                    withdrawn macro
``handoff_timing_func_ss``   PASS   7.0 ps                   10 ps
``handoff_timing_func_ff``   PASS   7.8 ps                   10 ps
``handoff_timing_scan_ss``   PASS   7.0 ps                   10 ps
``handoff_timing_scan_ff``   PASS   7.9 ps                   10 ps
============================ ====== ======================== ===================

The differences now go both ways. The abstracts read up to 7.9 ps less slack
(``scan_en`` and ``scan_in[9]`` setup at FF) and up to 7.1 ps more
(``l2_araddr[36]`` setup at FF; ``scan_in[15]`` hold, 7.0 ps, at SS). Most of
it is the wrapper's clock: the check clocks the outside registers at the
abstract's insertion figures, whose latest arrival for ``core_clk`` lies 5.0 ps
(SS) and 7.2 ps (FF) after that of the register that the block's budgets count
from, which takes slack from inputs and gives it to outputs.

The whole sign-off run of ``make signoff`` ended with SIGNOFF PASS for
``moth_pbc`` (29 checks passed, record 23 of 23). Its lock check had nothing
to compare in that checkout, which lay outside the project's usual folder; the
release run's checkout compared it and passed. The project's checks passed with
the figures of run 11: withdrawn macro, SLVT share 0%, clock insertion and skew
(core_clk 295.2 / 35.0 ps, cfg_clk 181.2 / 6.5 ps), idle power 11.18%,
four-state reset on RTL and netlist, scan shift through all 16 chains and
utilization 53.4%. ``make signoff`` exited with status 0, the first time it
has.

Correction to run 12
--------------------

Run 12 and the integration notes of release 1.0 said that no port read more
than 4.3 ps better through the abstract. That figure came from the check's
table, whose column for each interface's largest difference was taken only over
the ports after the one with the worst flat slack. The check's own verdict and
figure were taken over every port and were right. Commit ba12875 takes the
column over every port; the figures above come from it.

Release run
-----------

The release run ended with SIGNOFF PASS for ``moth_pbc`` (30 checks passed,
lock and record included) and the release flag set in its report, with nothing
open. It is recorded as release 1.1: release 1.0 of run 11 with the
abstracts rebuilt and the hand-off timing check closed. The rebuilt views were
held to those in ``views/`` (rebuilt, 3 of 3). DRC ran on 92 of the die's 459
windows, as the sign-off command samples them.
