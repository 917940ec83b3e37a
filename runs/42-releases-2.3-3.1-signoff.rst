Run 42: sign-off of releases 3.1 and 2.3 with the register-domain repairs
=========================================================================

Clean clones of 1ab40f2 and 514aab5, each beside the lock (``signoff lock``: LOCK PASS)
with ``build/`` a new folder under ``/var/cache``:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, from 07:25: release 3.0's
  base rebuilt and held to ``8a1a25e4...``, release 3.1 wired
  (``4115bd38e1bff4558d2983be8ea01b38``, the same final DEF as run 41), the
  flow's checks on bad inputs (all rejected), the views, both grades' whole
  sign-off side by side, the project's checks and the hand-off checks, then
  release 2.1, 2.2 and 2.3 rebuilt (``053e7313...`` and ``ccd7c6ba...`` equal to
  their releases, 2.3 to ``fd8eed2300a5b1ba73d97c9723396fa0``). Exit status 2.
- ``make signoff-2.3 THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
  1ab40f2, from 07:58 (a first
  start at 07:33 was stopped during its base build, so that no more than two
  sign-off runs shared the machine's memory): release 2.3 wired to
  ``fd8eed23...``, its views, both grades' sign-off and its checks. Exit status
  2. Besides the groups and checks that the rerun below reports, the project's
  spare check failed: release 2.2's ``spare_c06_xor2_0`` and
  ``spare_c15_ao22_0``, whose loads the change moves to new logic, were dropped
  from the list of uses but kept their inputs on signal nets (six pins). The
  flow now ties such spares back to their cluster's tie net, and a spare whose
  loads were all such spares in turn (34b1009): ten of release 2.2's spares on
  this layout. Release 3.1's connection list under that flow is the same file
  as at 1ab40f2, so its layout did not change.
- ``make signoff-2.3 THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
  514aab5, from 09:11: release 2.3 wired to
  ``ef0cf5dcec6d8823be44b59380f27427``, its views, both grades' sign-off and its
  checks. Exit status 2.

Console excerpts: ``runs/signoff/1ab40f2-clean-3.1.txt`` and
``runs/signoff/514aab5-clean-2.3.txt``; ``runs/signoff.csv`` holds the figures
that both runs recorded.

Results
-------

.. code-block:: text

   SIGNOFF FAIL moth_pbc-compact (not signed off): 27 passed; failed: slack, clocks, electrical
   SIGNOFF FAIL moth_pbc-compact-1100 (not signed off): 27 passed; failed: slack, clocks, electrical
   SIGNOFF FAIL moth_pbc (not signed off): 27 passed; failed: slack, clocks, electrical
   SIGNOFF FAIL moth_pbc-1100 (not signed off): 27 passed; failed: slack, clocks, electrical

Every other group passes in all four runs, ``frozen`` (``cells_added`` 0,
nothing moved, resized or removed), ``equiv``, ``rtl``, ``lvs``, ``drc``,
``crossings``, ``rebuilt``, ``ir``, ``power``, ``bench``, ``coverage``,
``gatesim`` and ``mutants`` among them.

============================ ================================== ==================================
Figure                       Release 3.1 (against run 40)       Release 2.3
============================ ================================== ==================================
setup, 1.0 GHz               -31.6 ps, 1 endpoint (+83.0)       -480.9 ps, 10 endpoints
setup, 1.1 GHz               -213.6 ps, 9 endpoints (-99.0)     -662.9 ps, 21 endpoints
hold (FF)                    +6.4 ps (+2.1)                     -10.9 ps, 2 endpoints
electrical, SS               300 slew pins, 13 capacitance      332 slew pins, 9 capacitance
                             (278, 8)
clock slew                   117 ps at 16 pins (191 ps, 34)     226 ps at 36 pins
nets rerouted (frozen)       532                                492
power, 1.0 / 1.1 GHz         121.8 / 129.6 mW                   121.0 / 128.7 mW
worst static drop            2.11% / 2.30%                      1.94% / 2.12%
============================ ================================== ==================================

The worst setup path of release 3.1 is ``csr_wdata[9]`` into a lane flop
(``spare_c21_flop_1``) through nine spares, the last of them an inverter
driving 34 fF to the flop. Release 2.3's are ``csr_awvalid`` into release 2.2's
two spare flops of the register port (``spare_c15_flop_0`` and ``_1``, the
first ``CTRL.STOP_ON_ERROR``, which now holds its state through its data pin
while the port's gate is off), into the port gate's new enable and
into two of the new flops, all built in clusters away from the port, and, by up
to 38 ps, into the input register's masked entry bits. The electrical failures are
x1 spare gates and flops driving nets across the die (worst slew 1.32 ns on
3.1, at an ``OAI22x1`` input), and the clock slew is at new flops that take
their clock from nets far from them.

Project's and hand-off checks
-----------------------------

.. code-block:: text

   release 3.1                                  release 2.3
   CHECK withdrawn_macro PASS                   CHECK withdrawn_macro PASS
   CHECK slvt_share PASS 7.35 (35)              CHECK slvt_share PASS 7.08 (35)
   CHECK clock_tree PASS core 311.5/54.3,       CHECK clock_tree FAIL core 303.8/60.1,
         cfg 226.2/46.2                               cfg 295.2/123.9 (skew bound 80)
   CHECK idle_power PASS 10.42 / 10.40 (15)     CHECK idle_power PASS 10.73 / 10.70
   CHECK reset_xstate, _netlist PASS            CHECK reset_xstate, _netlist PASS
   CHECK scan_shift FAIL (chain 15)             CHECK scan_shift FAIL (chain 15)
   CHECK utilization PASS 66.5 (72)             CHECK utilization PASS 54.1 (60)
   CHECK spares PASS                            CHECK spares PASS (FAIL at 1ab40f2)
   CHECK handoff_pins, handoff_views PASS       CHECK handoff_pins, handoff_views PASS
   CHECK handoff_timing FAIL 37.9 (SS) /        CHECK handoff_timing FAIL 111.5 (SS) /
         34.7 (FF), 10 allowed                        76.6 (FF)

``scan_shift`` traces chain 15 for 40 flops and then stops, after
``u_csr.csr_rdata[26]``, at the spare gate that the read data's functional
capture puts into a flop's scan input, and counts 31 scan flops on no chain
(the new flops among them). Its simulation shifts the 40 flops it traced, so
the rest of chain 15 through the capture gates is not shown to shift. The same
holds on release 2.3. The abstracts' worst port on release 3.1 is
``csr_wdata[9]`` on both corners (37.9 ps at SS, 34.7 ps at FF; run 40 read
62.9 and 51.4), and on release 2.3 ``csr_awvalid`` (111.5 ps) and
``csr_bready`` (29.3 ps of hold). The worst ports' paths run through x1 spares
with slow edges; the gap was not traced further. Release 2.3's cfg_clk skew
(123.9 ps, release 2.2: 7.8 ps) rose with the new flops on the register port's
gated clock net; which sinks set it was not read.

Not made: the ``--release`` runs (both releases fail sign-off), the hold buffer
counts of the changed layouts and the slack tables at every touched pin.
