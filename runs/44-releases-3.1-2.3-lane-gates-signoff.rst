Run 44: sign-off of releases 3.1 and 2.3 with one gate a lane bit
=================================================================

Clean clones of 12b02be, each beside the lock (``signoff lock``: LOCK PASS) with
``build/`` a new folder under ``/var/cache``:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, from 13:08: release 3.0's
  base rebuilt and held to ``8a1a25e4...``, release 3.1 wired
  (``90a9ecfc805be7dd23be8ea0fae5d482``, the final DEF of run 43's trial S), the
  flow's checks on bad inputs (all rejected), the views, both grades' whole
  sign-off side by side, the project's checks and the hand-off checks, then
  release 2.1, 2.2 and 2.3 rebuilt (``053e7313...`` and ``ccd7c6ba...`` equal to
  their releases, 2.3 to ``8d6cf2c8e8e1432c3b3e98136c1bbaeb``). Exit status 2.
- ``make signoff-2.3 THREADS=8 SIGNOFF_FLAGS=--record``, from 13:31: release
  2.3 wired to ``8d6cf2c8...``, its views, both grades' sign-off and its checks.
  Its two sign-off processes were stopped for four minutes at 13:47, while
  release 3.1's pair finished, so that the machine's memory held both. Exit
  status 2.

Earlier starts did not finish. ``make signoff`` at 12:43 on 1a12c3f was stopped
by hand, since its committed views were still those of the repairs' first form
(``rebuilt`` would have failed), and at 12:48 on 12b02be it was lost when the
machine's disk filled with the trials' folders and every run stopped. The same
stop ended ``make signoff-2.3`` on 3ced3b5 (from 12:16) in its project checks:
its sign-off of both grades had ended with the figures below, ``rebuilt``
failing on the old views.

Console excerpts: ``runs/signoff/12b02be-clean-3.1.txt`` and
``runs/signoff/12b02be-clean-2.3.txt``; ``runs/signoff.csv`` holds the figures
that both runs recorded.

Results
-------

.. code-block:: text

   SIGNOFF FAIL moth_pbc-compact (not signed off): 28 passed; failed: clocks, electrical
   SIGNOFF FAIL moth_pbc-compact-1100 (not signed off): 27 passed; failed: slack, clocks, electrical
   SIGNOFF FAIL moth_pbc (not signed off): 27 passed; failed: slack, clocks, electrical
   SIGNOFF FAIL moth_pbc-1100 (not signed off): 27 passed; failed: slack, clocks, electrical

Every other group passes in all four runs, ``slack`` of release 3.1 at 1.0 GHz,
``frozen`` (``cells_added`` 0, nothing moved, resized or removed), ``equiv``,
``rtl``, ``lvs``, ``drc``, ``crossings``, ``rebuilt``, ``ir``, ``power``,
``bench``, ``coverage``, ``gatesim`` and ``mutants`` among them.

=========================== ============================= ============================= =============================
Figure                      Release 3.1 before the        Release 3.1                   Release 2.3
                            repairs (run 40) / run 42
=========================== ============================= ============================= =============================
setup, 1.0 GHz              +83.0 / -31.6 ps              +13.1 ps                      -383.6 ps, 9 endpoints
                                                                                        (run 42: -480.9)
setup, 1.1 GHz              -99.0 / -213.6 ps             -77.9 ps, 4 endpoints         -565.6 ps, 20 endpoints
                                                                                        (-662.9)
hold (FF)                   +2.1 / +6.4 ps                +7.0 ps                       -12.4 ps, 2 endpoints (-10.9)
slew / capacitance pins, SS 278 / 8, 300 / 13             207 / 3                       402 / 5 (332 / 9)
clock slew                  191.5 ps at 34 pins /         133.9 ps at 15 pins           379.4 ps at 36 pins (226)
                            117.2 ps at 16
nets touched, rerouted      run 42: 364, 532              323, 368                      324, 503 (326, 492)
power, 1.0 / 1.1 GHz        121.8 / 129.6 mW              121.8 / 129.6 mW              121.0 / 128.7 mW
IR drop, 1.0 / 1.1 GHz      2.11 / 2.30%                  2.11 / 2.30%                  1.94 / 2.12%
=========================== ============================= ============================= =============================

Release 3.1's worst path at 1.1 GHz runs from the lane flop in c17
(``spare_c17_flop_1``, whose output carries 59.9 fF, the worst capacitance pin)
to the mask of ``spare_entry[50]`` in the input register. Release 2.3's worst
setup path runs from ``csr_awvalid`` to a load flop in c10, and its port skew
on cfg_clk (133 ps at ``spare_c23_flop_0``) fails in ``clocks`` as well.

The project's checks of release 3.1: ``withdrawn_macro``, ``slvt_share``
(7.35%), ``clock_tree`` (core_clk 310.9 ps insertion, 54.3 ps skew; cfg_clk
230.8 ps, 60.3 ps), ``idle_power`` (10.43%, 10.41% at 1.1 GHz),
``reset_xstate``, ``reset_xstate_netlist``, ``utilization`` (66.5%) and
``spares`` pass; ``scan_shift`` fails on chain 15 as in run 42. The hand-off
checks: pins and views pass, and the abstracts miss flat timing by 53.5 ps at
SS and 47.3 ps at FF, worst at ``csr_araddr[8]`` (run 42: 37.9 and 34.7 ps;
run 40: 62.9 and 51.4 ps).

The project's checks of release 2.3: ``withdrawn_macro``, ``slvt_share``
(7.08%), ``idle_power`` (10.72%, 10.69% at 1.1 GHz), ``reset_xstate``,
``reset_xstate_netlist``, ``utilization`` (54.1%) and ``spares`` pass;
``clock_tree`` fails (cfg_clk 355.0 ps insertion with 183.8 ps of skew, against
420 and 80; run 42: 123.9 ps) and ``scan_shift`` fails on chain 15 (its trace
stops after ``csr_bresp[1]``). The abstracts miss flat timing by 205.1 ps at SS
and 141.2 ps at FF, worst at ``csr_awvalid`` (run 42: 111.5 and 76.6 ps).

Not done
--------

- The ``--release`` runs: both releases fail sign-off.
- Hold-buffer counts of the changed layouts and the slack tables at every
  touched pin (``make eco-endpoints``).
