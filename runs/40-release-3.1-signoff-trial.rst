Run 40: sign-off of release 3.1's layout (trial, not a release)
===============================================================

``make release-signoff RELEASE=3.1 THREADS=8 SIGNOFF_FLAGS=--record`` in
``/work/main`` at 68ffff8 (release 3.1 after the extraction fix of run 38, final
DEF ``9594637c8b7345ed91ea02a7c4149076``), from 21:07, not on a clean
checkout: its bases and the ECO's folders were the ones built in runs 38 and
39. It rebuilt release 3.0's base check (``8a1a25e4...``), the tree check, the
wiring and views, ran the flow's checks on bad inputs (all rejected: damaged
data pin and scan enable, moved register, unmatched gate, a copy without the
change's patch, a changed final DEF), the hand-off views, the IR feed points
and both grades' whole sign-off side by side. An earlier start at 66ec0a3's
layout was stopped when its ``structure`` group found ``csr_wstrb[1]`` unread
(run 38, Correction).

The ``rebuilt`` group compared the committed views with the hand-off build
before the new views were copied into ``views/compact`` (a5b875f), so its
three failures are of that order; the LEF matched.

.. code-block:: text

   moth_pbc-compact (1.0 GHz)           moth_pbc-compact-1100 (1.1 GHz)
   PASS  frozen (cells_added 0)         PASS  frozen
   PASS  structure, design, placement   PASS  structure, design, placement
   PASS  equiv 6/6, rtl 6/6             PASS  equiv, rtl
   PASS  grid, lvs, crossings           PASS  grid, lvs, crossings
   PASS  slack 42/42                    FAIL  slack 41/42: setup/func/SS -0.099 ns,
                                              csr_wdata[12] to spare_c11_flop_1/D,
                                              4 of 24164 endpoints
   FAIL  electrical 0/13: slew 278 pins over at SS (worst spare_c09_aoi21_0/B
         1.256 ns, limit 0.32), capacitance 8 pins (spare_c13_flop_1/QN 78.8 fF,
         limit 46.1), both grades
   FAIL  clocks 14/16: clock slew at TT 191 ps at spare_c07_flop_0/CLK, limit 60,
         34 pins over, both grades
   PASS  parasitics, corners, coverage, bench, power, ir
   FAIL  rebuilt 1/4 (order of the views' copy, above)

So the change of function is proved in the wired layout (``equiv`` and
``rtl``), no base cell moved or was added (``frozen``), hold passes in both
grades at sign-off, and setup passes at 1.0 GHz. What fails is electrical: x1
spare gates and spare flops drive nets across the derivative, and the new
flops' clock taps from the register port's gated clock net reach them with
slow edges, and at 1.1 GHz four write-data paths into far lane flops miss by up
to 99 ps.

The remaining groups, the project's checks and the hand-off checks of this run
are in Results below.

Results
-------

.. code-block:: text

   SIGNOFF FAIL moth_pbc-compact (not signed off): 27 passed; failed: clocks, electrical, rebuilt
   SIGNOFF FAIL moth_pbc-compact-1100 (not signed off): 26 passed; failed: slack, clocks, electrical, rebuilt

``drc`` (3 of 3) and ``mutants`` (2 of 2) passed in both grades as well. Figures
that the run recorded (``runs/signoff.csv``) against release 3.0's (run 36):

=========================== ===================== =====================
Figure                      Release 3.0 (run 36)  Release 3.1 (run 40)
=========================== ===================== =====================
setup slack, 1.0 GHz        +108.9 ps             +83.0 ps
setup slack, 1.1 GHz        +17.9 ps              -99.0 ps
hold slack (both grades)    +6.1 ps               +2.1 ps
power, 1.0 / 1.1 GHz        121.7 / 129.5 mW      121.8 / 129.6 mW
=========================== ===================== =====================

Verdict lines and failures of both runs: ``runs/signoff/68ffff8-trial-3.1.txt``.
The project's checks and the hand-off checks of the same run are below.

The project's checks of the same run, which ended after these records were
first written (23:03): ``withdrawn_macro``, ``slvt_share`` (7.35%, bound 35%),
``clock_tree`` (core_clk 310.9 ps insertion with 54.1 ps of skew, cfg_clk
253.9 ps with 75.6 ps; bounds 350/80 and 420/80), ``idle_power`` (10.36% of
full load, release 3.0 10.23%), ``reset_xstate``, ``reset_xstate_netlist``,
``utilization`` (66.5%, bound 72%) and ``spares`` pass; ``scan_shift`` fails
(15 of 16 chains): chain 15, on cfg_clk, is traced up to ``csr_rdata[26]`` and
then reaches a spare gate of the capture through the scan mux (scan enable AND
chain OR its other polarity AND the lane value), which the check's trace does
not pass, so 23 scan flops are counted on no chain. Whether the chain shifts
through that gate with ``scan_en`` at 1 was not shown by another run; the
check's trace and the capture do not fit, and neither was changed. The
hand-off checks: ``handoff_pins`` and ``handoff_views`` pass; the timing
abstracts miss flat timing by 62.9 ps at SS and 51.4 ps at FF (tolerance 10
ps, release 3.0 7.2 and 7.7), in both modes.
