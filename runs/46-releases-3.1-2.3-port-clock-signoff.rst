Run 46: sign-off of releases 3.1 and 2.3 with the port clock's flops on named spares
===================================================================================

Clean clones of 4405616 (release 2.3's settings of 0db0b48 and its views),
each beside the lock (``signoff lock``: LOCK PASS) with ``build/`` a new folder
under ``/var/cache``:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 18:00 to 19:01: release
  3.0's base rebuilt and held to ``8a1a25e4...``, release 3.1 wired to
  ``90a9ecfc805be7dd23be8ea0fae5d482`` (run 44's), the flow's checks on bad
  inputs (all rejected), the views, both grades' whole sign-off side by side,
  the project's checks and the hand-off checks, then release 2.1, 2.2 and 2.3
  rebuilt (``053e7313...`` and ``ccd7c6ba...`` equal to their releases, 2.3 to
  ``d73774d393166c0417e386d0dcd33e12``). Exit status 2.
- ``make signoff-2.3 THREADS=8 SIGNOFF_FLAGS=--record``, 18:35 to 19:40: release
  2.3 wired to ``d73774d3...``, the final DEF of run 45's trial F, its views,
  both grades' sign-off and its checks. Exit status 2.

A first ``make signoff-2.3`` on another clone of 4405616, from 18:02, reached
its sign-off while release 3.1's pair still ran; the machine's memory ran out
at 18:14 and the kernel stopped its 1.0 GHz run. It was stopped by hand and
its folders deleted, and the run above started on a new clone once release
3.1's pair had ended. CI (``.ci/run`` with an empty HOME, on a third clone of
4405616) passed its 14 steps in the same hour.

Console excerpts: ``runs/signoff/4405616-clean-3.1.txt`` and
``runs/signoff/4405616-clean-2.3.txt``; ``runs/signoff.csv`` holds the figures
that both runs recorded (release 3.1's are run 44's).

Results
-------

.. code-block:: text

   SIGNOFF FAIL moth_pbc-compact (not signed off): 28 passed; failed: clocks, electrical
   SIGNOFF FAIL moth_pbc-compact-1100 (not signed off): 27 passed; failed: slack, clocks, electrical
   SIGNOFF FAIL moth_pbc (not signed off): 27 passed; failed: slack, clocks, electrical
   SIGNOFF FAIL moth_pbc-1100 (not signed off): 27 passed; failed: slack, clocks, electrical

Every other group passes in all four runs, ``frozen`` (``cells_added`` 0),
``equiv``, ``rtl``, ``lvs``, ``drc``, ``crossings``, ``rebuilt``, ``ir``,
``power``, ``bench``, ``coverage``, ``gatesim`` and ``mutants`` among them.
Release 3.1's figures and checks equal run 44's line for line.

=============================== ============================= =============================
Figure, release 2.3             Run 44 (4867549's layout)     Run 46 (run 42 in brackets)
=============================== ============================= =============================
setup, 1.0 GHz                  -383.6 ps, 9 endpoints        -358.3 ps, 9 endpoints (-480.9)
setup, 1.1 GHz                  -565.6 ps, 20 endpoints       -540.3 ps, 16 endpoints (-662.9)
hold                            -12.4 ps at FF, 2 endpoints   +0.5 ps (-10.9)
cfg_clk port skew, SS           133.1 ps, fails               passes in both grades (passes)
clock slew, TT                  379.4 ps at 36 pins           211.9 ps at 36 pins (225.7)
slew / capacitance pins, SS     402 / 5                       316 / 5 (332 / 9)
cfg_clk insertion / skew        355.0 / 183.8 ps              289.0 / 117.7 ps (295.2 / 123.9)
abstracts against flat timing   205.1 / 141.2 ps              129.3 / 76.3 ps (111.5 / 76.6)
nets touched, rerouted          324, 503                      361, 510 (326, 492)
power, 1.0 / 1.1 GHz            121.0 / 128.7 mW              121.0 / 128.7 mW
IR drop, 1.0 / 1.1 GHz          1.94 / 2.12%                  1.94 / 2.12%
idle standard-cell power        10.72 / 10.69%                10.72 / 10.70%
=============================== ============================= =============================

Release 2.3's worst setup path runs from ``csr_awvalid`` to a load flop in
c22 (``spare_c22_flop_1``). The project's checks of release 2.3:
``withdrawn_macro``, ``slvt_share`` (7.08%), ``idle_power``, ``reset_xstate``,
``reset_xstate_netlist``, ``utilization`` (54.1%) and ``spares`` pass;
``clock_tree`` fails on cfg_clk's skew (117.7 ps, 80 allowed) and
``scan_shift`` on chain 15, as in runs 42 and 44. The hand-off checks: pins
and views pass, and the abstracts miss flat timing by 129.3 ps at SS and
76.3 ps at FF, both at ``csr_wstrb[1]``, whose port net carries 42.8 fF to
gates in c12 and c21. Of run 42's figures, the abstracts' gap at SS is the one
not met again.

Not made: the ``--release`` runs (both releases fail sign-off), the hold-buffer
counts and the slack tables at the touched pins of the changed layouts.
