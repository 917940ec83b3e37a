Run 33: compact layout, the abstracts' tolerance, attempt 3 (late registers moved)
==================================================================================

The third attempt at the open item of release 3.0: the timing abstracts of both
grades read up to 15.9 ps (SS) and 25.0 ps (FF) apart from flat timing, over
the project's tolerance of 10 ps (run 32). Run in ``/work/main`` on a new
machine: ``make VARIANT=compact handoff`` at 61aac2e rebuilt release 3.0's
layout to its checksum (final DEF MD5 ``177a24470dde0fa3e2dba5f3b09e49a8``, as
in ``eco/base-3.0.txt``), and ``make VARIANT=compact handoff-check`` failed
with the figures of run 32 (15.9 / 24.8 / 25.0 ps).

Cause
-----

All core_clk register clock pins of that layout, timed with its SPEF in the
router's timer (a script outside the project, not committed), at SS and FF:

================================================= =========== ========== ==================================
Registers                                         SS          FF         Clock driver
================================================= =========== ========== ==================================
mean of 10,687                                    309.5 ps    184.1 ps
``u_l2_read_slice.spare_beat[256..259]``          341.3 ps    217.5 ps   leaf of ``clockgate$_44``, 4 sinks
``u_l2_read_slice.spare_beat[255]``               333.9 ps    211.6 ps   leaf of ``clockgate$_44``, 1 sink
``u_cache_core.u_miss_track.beat_head_data[0,1]`` 324.4 ps    203.3 ps   leaves 20 um and more away
``u_l2_read_slice.main_beat[255]``                319.8 ps    202.5 ps   leaf 34 um away
slice control registers                           324.3 ps    201.6 ps   slice gate's centre branch
``u_cache_core.u_miss_track.beat_tail_data``      329.1 ps    201.2 ps   a leaf of the miss tracker
================================================= =========== ========== ==================================

The abstract's most clock insertion is its latest register, so the outside
registers' late arrival in the check followed these few registers: 207.7 ps at
FF against 183.5 ps for the register that the budgets count from. The late
ones share one pattern. Synthesis gives one enable as many clock gates as its
registers need at six registers a gate, and fills them in bit order, so
``clockgate$_44`` of the slice clocks one data bit at the right edge
(``spare_beat[255]``, x = 227 um) and four control bits near the middle
(``[256..259]``, x = 139 to 148 um). The gate stood between the two, at
x = 190 um, fed from a buffer at x = 146 um, and its clock crossed 45 um out and
45 um back before its leaf buffer: the detour and the long wires' slew made
those four the latest sinks. Gates of one enable have the same clock, enable
and test enable sources (through buffers), so each passes the same gated clock
and a register may hang on any of them.

Trials not kept
---------------

Both regrouped registers among equal gates by place before the tree, with each
gate at its group's centre (a copy of the tree stage on the same placed
database, clock tree stage only, placement estimates):

* every set of equal gates (285 gates in 103 sets, 741 register clocks moved,
  gate to register wire 18,186 um down to 4,308 um): the tree builder gave the
  ungated tree one more level, and the registers arrived at 312.9 to 343.6 ps
  (mean 334.7) against 300.1 to 323.8 ps (mean 312.9) without the change;
* only sets with a gate whose registers span over 40 um (28 gates in 7 sets,
  108 moved): 325.2 to 350.4 ps (mean 341.7).

Moving gates before the tree changes the tree's upper levels, whose depth
costs more than the detours save, so the change is made on the built tree.

Change
------

ba074c4 adds a step to the clock tree stage (``flow/gate_groups.tcl``, on with
``clock_late_repair`` in ``flow/compact.tcl`` only; the full-size layouts do
not run it). After the tree, the memory branches and the port-gate feeds:

1. each register later than the mean by 15 ps at SS or 12 ps at FF, or further
   than 25 um from its clock driver (placement estimates read long clock wires
   short: the slice's four read 322 ps at SS there, 341 ps extracted), moves to
   a leaf net of an equal gate whose driver stands within 25 um of it, where
   the timer finds it at least 2 ps earlier at FF and less than 2 ps later at
   SS, else it stays;
2. clock buffers left without loads are removed;
3. each gate that lost a register is placed between its clock driver and its
   loads, and detailed placement legalizes.

On the compact layout it found 70 such registers (57 of them by distance),
moved 13 (``spare_beat[255]``, ``beat_head_data[0,1]``, ``[253,254]``, and
eight lookup stage-3 registers), removed 3 buffers and placed 5 gates again,
``clockgate$_44`` by 46.6 um. Registers with no equal leaf within reach, such
as ``spare_beat[256..259]``, stay on their gate, which now stands beside them.
Function is unchanged: sign-off's ``equiv`` passed on the result.

Result
------

``make VARIANT=compact handoff`` and ``handoff-check`` at ba074c4, then the
sign-off command on that build with ``--only equiv,slack,clocks,electrical,
gatesim`` (1.0 GHz) and ``--only slack,clocks`` (1.1 GHz), each with its own
``--out``, and ``make VARIANT=compact checks``:

================================ ======================= =======================
Figure                           run 32 (0c0a1a5)        run 33 (ba074c4)
================================ ======================= =======================
latest register, SS / FF         341.3 / 217.5 ps        326.3 / 197.7 ps
mean register, SS / FF           309.5 / 184.1 ps        307.1 / 182.9 ps
abstracts against flat, SS / FF  15.9 / 25.0 ps (miss)   7.2 / 7.7 ps (pass)
core_clk insertion / skew        325.1 / 67.1 ps         310.7 / 54.8 ps
setup at SS, 1.0 / 1.1 GHz       +105.5 / +14.5 ps       +108.9 / +17.9 ps
hold at SS / FF                  +20.5 / +3.8 ps         +23.4 / +6.1 ps
SLVT share                       10.81%                  7.36%
idle standard-cell power, 1.0    9.90%                   10.23%
================================ ======================= =======================

Every hand-off check passed (pins, views, and the eight timing checks of both
grades, modes and corners). The final picture (``doc/layout-3.0.png``) is
unchanged to the eye. The whole sign-off of both grades from a clean checkout
is run 34.

Spare reach (design review D6)
------------------------------

The spare check now fails where a master's farthest logic cell lies further
than the plan's reach and the 3.78 um that legalization may move a cluster
(2ca701e). On this layout it fails for every master, 55.8 to 58.1 um against
53.78 um (``make VARIANT=compact check_spares``). The farthest cells are repair
buffers (``rebuffer*``) and one gate of the cache core in the bank channel at
x = 108 um, from y = 14 to 56 um, which come after the spare stage, and the
spare stage's reach clusters were moved by legalization: c02, centred at
x = 82.2 um on the bottom row, stands in halves at x = 62 and 101 um, and the
nearest ``AO22x1`` spare to ``rebuffer4183`` is 57.7 um away. A trial that also held the reach
over every free bin of the rows (outside macros, their halos and blockages)
chose the same four reach clusters at the same places and left the layout
unchanged, and was not kept. The miss stays open.
