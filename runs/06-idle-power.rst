Run 06: idle power
==================

The specification limits standard-cell power at idle to 15% of full load. The
check (``make check_idle_power``) simulates the testbench's workload run on the
routed netlist, cuts its load and idle windows from the trace and reports both at
the typical corner with the extracted parasitics, without the macros. Before this
run it printed one total a window. It now also splits both windows by group and
by unit, and the pass or fail is still the total against 15%.

Both layouts were built by ``make layout-final`` from their own synthesis. The
one before is commit 29ebb98. The one after is 29ebb98 with the RTL changes
that were then committed as 83c96e5, and the flow is unchanged.

Cause
-----

The layout of 29ebb98 passed by a small margin:

.. code-block:: text

   idle_power: load 1415 to 4015 ns, total 90.5491 mW, macros 68.3334 mW, standard cells 22.2157 mW
   idle_power: idle 4299 to 6799 ns, total 70.6430 mW, macros 67.3958 mW, standard cells 3.2472 mW
   idle_power: clock tree up to the gates        1.4122    1.4122        144      43.5%
   idle_power: ungated registers                 0.5171    0.6272        425      15.9%
   idle_power: hold buffers                      0.5150    0.6840       4021      15.9%
   idle_power: other cells                       0.5756   10.4565      28389      17.7%
   CHECK idle_power PASS 14.62 15

The whole sign-off run at 97b6459 had measured 15.26% on an older netlist. At
29ebb98 synthesis left 425 registers without a clock gate, and their own clock
pins and the leaf buffers that drive them made up about half of the idle figure.
They were registers loaded in every clock, so that synthesis found no enable to
turn into a gate: valid flags, credit counters, handshake flags, pointers and
samples of inputs.

========================================== =========== ================
Unit                                       Registers   Idle, ungated
                                                       registers (mW)
========================================== =========== ================
lane state (``bcast_lane``, 16 lanes)      192         0.234
slot state and phase (``bcast``)           80          0.100
pending queue control (``pend_queue``)     44          0.057
miss tracking control (``miss_track``)     46          0.054
counter samples (``perf_count``)           16          0.020
register port (``csr``)                    11          0.007
others                                     36          0.047
========================================== =========== ================

Fix
---

Each group now sits behind one instance of the clock gate wrapper. Its enable
is the condition under which any register of the group can change, and the
synchronized reset, as for every gate of the design. A register is stopped only
in clocks in which its next value equals its present one. The one exception is the
completion slot of miss tracking, which is read only in the clock after a
completion and now holds its value in between. Pipeline, ordering and memories are
as before.

=============== ================== ====================================================
Module          Gate               Opens on
=============== ================== ====================================================
``bcast_lane``  ``u_state_gate``   a credit at the pin or in its sample register, a
                                   lane valid to clear, a slot pending for the lane, a
                                   phase step
``bcast``       ``u_state_gate``   a record at the input, an occupied slot, a freed
                                   slot still being reported
``miss_track``  ``u_control_gate`` a miss, a queued or outstanding request,
                                   ``l2_rvalid``, a buffered beat, a completion to
                                   report, the clear-error command, ``l2_rready`` low
``pend_queue``  ``u_control_gate`` a lookup result, a waiting entry, a record, a
                                   returned token, and two clocks after these
``lookup``      ``u_control_gate`` an entry, a lookup in cycle 2 or 3, drain or sweep,
                                   invalidate
``bank_xbar``   ``u_source_gate``  a release read, or a record source still set
``record_fifo`` ``u_pointer_gate`` a push or a pop
``perf_count``  ``u_sample_gate``  an input that differs from its sample
``csr``         ``u_port_gate``    a request on the port, a transaction in progress, a
                                   command pulse
=============== ================== ====================================================

Two of these need a second look. ``l2_rready`` rises in the first clock after
reset, so the miss tracking gate also opens while it is low. The oldest ring
position in ``pend_queue`` follows the tail through two registered rounds, so two
new flags keep that gate open for two clocks after the queue goes quiet.

Synthesis now leaves 21 registers ungated: eight in the reset synchronizers, the
three valid and ready flags of the list input, the free-slot choice of the slot
table (seven), and single flags in the core status, fill control and decompressor.
The free-slot choice alternates between two slots in every idle clock, and holding
it would change which slot the next miss takes, so it stays as it is.

Results
-------

Typical corner, same workload windows (load 1,415 to 4,015 ns, idle 4,299 to
6,799 ns), macros not counted:

================================ ============ ============ ============ ============
Group                            Idle before  Idle after   Load before  Load after
                                 (mW)         (mW)         (mW)         (mW)
================================ ============ ============ ============ ============
clock tree up to the gates       1.4122       1.1127       1.4122       1.1127
clock gates                      0.0621       0.0642       0.3648       0.5169
clock tree behind the gates      0.0021       0.0023       1.7637       1.9479
gated registers                  0.1631       0.1640       6.9073       7.4261
ungated registers                0.5171       0.0271       0.6272       0.0271
hold buffers                     0.5150       0.4758       0.6840       0.7013
other cells                      0.5756       0.5627       10.4565      10.5429
standard cells                   3.2472       2.4088       22.2157      22.2749
idle share of full load          14.62%       10.81%
================================ ============ ============ ============ ============

.. code-block:: text

   idle_power: idle 4299 to 6799 ns, total 69.8046 mW, macros 67.3958 mW, standard cells 2.4088 mW
   idle_power: typical corner, idle standard-cell power 10.81% of full load
   CHECK idle_power PASS 10.81 15

Full load rose by 0.06 mW. Under load the new gates and the buffers behind them
switch as well, and they take back most of what the shorter tree up to the gates
saves. Synthesis and layout:

============================================== ==================== ====================
Figure                                         Before               After
============================================== ==================== ====================
cells, synthesis                               36,435               36,464
registers / clock gates, synthesis             10,175 / 601         10,177 / 625
cell area, synthesis                           21,011.5 um2         21,020.7 um2
standard cells, routed                         44,480               44,413
clock buffers / hold buffers, routed           620 / 4,021          589 / 3,674
setup WNS, slow corner, core_clk / cfg_clk     +68.7 / +295.1 ps    +50.0 / +149.1 ps
hold WNS, slow corner, core_clk / cfg_clk      +31.7 / +51.7 ps     +31.4 / +45.0 ps
hold WNS, fast corner, core_clk / cfg_clk      +10.1 / +13.6 ps     +9.1 / +11.6 ps
core_clk insertion / skew, own clock check     301.3 / 30.9 ps      303.1 / 41.0 ps
cfg_clk insertion / skew, own clock check      183.8 / 3.1 ps       180.6 / 6.7 ps
============================================== ==================== ====================

Slack comes from the ECO stage's summary, extracted, with the flow's constraints.
The worst core_clk path after the change runs from ``l2_rvalid`` to the enable of
an inferred gate on the beat head register, and the worst cfg_clk path from
``scan_en`` to the test enable of an inferred gate of the register port. Neither
passes through a new gate.

The testbench passed all runs (``signoff run --only lock,design,bench``, design
14 of 14, bench 15 of 15), and so did the four-state simulator with the RTL's
assertions on (``make sim``, 11 of 11). The placed netlist was proved equal to the
RTL (``make equivalence``, exit 0). Coverage held at 100% of 631 lines and 100%
of 264 branches, and the mutant check caught 29 of 30 (control logic 19 of 20).
The reset check passed on the RTL and the synthesized netlist with no unknown
control output in 18,225 samples, and the scan shift check passed through all 16
chains of the new routed netlist, whose new gates take ``scan_en`` as their test
enable. The idle-power check still fails its bad case (a gate whose enable is tied
high, 100.97%) and passes its good one (``make checks_cases``).

Open items
----------

The 10% that was aimed at, for margin over one typical-corner workload on
typical-only memory views, is not reached. What is left at idle has two main
sources that gating registers cannot reach:

- The memories' clock buffers and repeaters draw 0.464 mW in both windows. Only a
  gate on the memories' clocks would stop them, which changes how the memories are
  clocked and needs a design review.
- The testbench drives random data on ``l2_rdata``, ``prim_data`` and ``scan_in``
  while their valids are low. The port buffers take 0.386 mW of the idle figure,
  most of the 0.476 mW of hold buffers sit on the paths from these inputs, and the
  gated registers of miss tracking, whose data pins follow ``l2_rdata``, take
  0.133 mW.

Not checked: the whole sign-off run on the new layout (slack, electrical, clocks,
IR drop, DRC, LVS), and the lock check, which is not applicable in a checkout
without the locked limits. A sequential equivalence run of the RTL of 29ebb98
against the new placed netlist found no difference but ended inconclusive when
its budget ran out (exit 2 after 1,368 s). The two mutant survivors
(``tile_list.sv`` line 78 and the ``empty`` flag in ``miss_track.sv``) lie outside
the changed logic and still need better tests.
