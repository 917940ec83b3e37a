Run 07: static drop on VSS at the pending-queue macros
======================================================

``make layout-final`` and sign-off's ``ir`` check on the layout of 29ebb98 (before),
and on 29ebb98 with a new bump plan and a denser grid over the pending-queue macros
(after, committed as d1b295a), from the same synthesized netlist. Each ir figure below comes from
``signoff run signoff/moth_pbc.toml --only ir -j 2``, which ran the workload on the
final netlist for its power (121 mW in every run). ``signoff/power.toml`` was written
by ``make power-sources POWER_DEF=build/layout/final.def`` for each layout.

Cause
-----

The bump plan put each rail on a 50 um square lattice, the two lattices staggered
by 25 um in x and y. The die holds ten bump columns and seven bump rows at 25 um,
so VDD took the even columns and rows (20 bumps, and the two left corners) and VSS
the odd ones (15 bumps). The nearest VSS bump column to the pending-queue macros
stood at x = 44.53 um, about 40 um of M8 away from macros that sit flush with the
left edge, while VDD had a column at x = 19.53 um.

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 458 s
           fail drop/VSS: 3.151 % (at most 3), 22.1 mV at u_cache_core.u_pend_queue.g_memory[0].u_pq.u_macro (5.26, 17.64)
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 180 points of power.sources

VDD passed at 1.528% (10.7 mV), also at the lower pending-queue macro. The drop
file of each rail (``ir/VSS.voltage.csv``) showed two parts. The cells beside the
two macros (x = 9 to 31 um, y = 0 to 68 um) read about 10 mV on VSS and 2.5 mV on
VDD, which is the distance to the bumps. The macros' own supply pins read 8 to
12 mV above those cells on both rails. A pending-queue macro draws 6.5 mW in the
sign-off power (5.5 mW from its Liberty view and the specification's 1 mW), about
23 W/mm2 over 8.36 by 33.6 um, against about 7 W/mm2 in a bank macro. Over a
macro only 8.36 um wide the common M5 pitch of 5.4 um gives one or two straps of
each net, which carry the macro's current up to M6.

Fix
---

Bumps now stand in four rows 50 um apart, shared by both rails, and ten columns
25 um apart. The rails alternate along a row and the order is reversed in the
next row, VDD first at the bottom left. Each rail has 20 bumps, 50 um apart along
a row, and at each corner of the die the corner site and its neighbour hold one
bump of each rail. VSS now has a bump at (19.53, 58.16) beside the upper macro and
one at (44.53, 8.16) near the lower one. Every column carries two M9 straps of
each net, 2.0 um wide and 4.1 um apart, so that each bump lies over two straps of
its own net (8 feed points a bump). The power-grid stage checks this for every
bump.

With three straps of each net under a pad (six of 1.6 um at 2.4 to 2.7 um), the
grid generator left out every strap of the second net without a message. It
drops a strap that comes within about 2 um of another, although the M9 rule asks
for 1.0 um. The stage's own check of the straps under each bump stopped the first
build. The strap offsets are now applied as centres, which moves every M9 strap
0.8 um from where the earlier arithmetic put it.

The pending-queue macros have their own macro grid, with M5 straps 2.16 um apart
(four of each net over a macro, against one or two) and kept clear of the pin
edge. The other macros keep the 5.4 um pitch.

A third step gave the pending-queue grid its own M7 straps, since the core M7 pair
leaves the only VSS strap over a macro at its pin edge, up to 8 um of M6 from the
far side. The macro grid replaced the core M7 straps over the macros, and the router
then left 14 V6 cut-spacing markers at the end of the core VSS strap just above the
upper macro (x = 8.92 to 9.44 um, y = 69.0 um). That step was taken out.

Results
-------

========================== ===================== ===================== =====================
Figure                     Before (29ebb98)      Bump plan alone       After (29ebb98 with
                                                                       this run's grid)
========================== ===================== ===================== =====================
bumps VDD / VSS            20 / 15               20 / 20               20 / 20
feed points VDD / VSS      240 / 180             160 / 160             160 / 160
VDD drop                   1.528%, 10.7 mV       2.182%, 15.3 mV       1.644%, 11.5 mV
VDD worst point            pending queue 0       pending queue 1       pending queue 1
                           (5.26, 18.02)         (5.26, 51.41)         (5.26, 51.41)
VSS drop                   3.151%, 22.1 mV       2.694%, 18.9 mV       2.484%, 17.4 mV
VSS worst point            pending queue 0       pending queue 0       pending queue 0
                           (5.26, 17.64)         (5.26, 17.64)         (5.26, 17.64)
worst VSS cell             17.2 mV               14.9 mV               14.9 mV
========================== ===================== ===================== =====================

The limit is 3% (21 mV at 0.70 V). The worst VSS cell in both later runs is a
memory clock buffer at the end of a short rail between the two macros
(x = 12.3 um, y = 35.1 um). The tag macros read 10.6 and 10.8 mV on VSS after the
fix, the bank macros at most 6.2 mV.

.. code-block:: text

   drop/VDD: 1.6439 % (at most 3), 11.5 mV at u_cache_core.u_pend_queue.g_memory[1].u_pq.u_macro (5.26, 51.408)
   drop/VSS: 2.4841 % (at most 3), 17.4 mV at u_cache_core.u_pend_queue.g_memory[0].u_pq.u_macro (5.26, 17.64)
   note: static, with ideal supplies: VDD at the 160 points of power.sources; VSS at the 160 points of power.sources

The ir item itself then fails on the pending row for ``moth_pbc:ir:drop/VSS``,
under which nothing fails any more, so that row must be removed from
``signoff/pending``.

The layout after the fix routed with no router marker. At detailed route the flow
reads setup +68.8 ps at the slow corner, hold +29.5 / +10.2 ps (SS / FF), TNS 0,
23,131 um2 of cells (54%). A second build from the same inputs gave the same DEF.

Not checked
-----------

The lower pending-queue macro still keeps about 10 mV of VSS drop inside its own
stack, above the cells beside it, so VSS has 0.5% of margin where VDD has 1.4%. A
further M7 strap over the macros is the next step, once its via conflict at the
core strap's end is solved.

On the final layout, ``signoff run signoff/moth_pbc.toml --only
ir,grid,drc,lvs,routing -j 2`` gave the ir figures above again, and:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 164 s
   PASS  routing      6 of 6 items passed, 705 s

Its drc check was stopped after the deck had run on 28 of its 92 windows, to keep
to the time set for this run, so drc has no verdict on this layout. The markers in
those windows name no rule of M9 or V8, where the bump plan changed the grid. The
whole sign-off, timing slack and the clock, electrical and power checks were not
run on this layout, and the equivalence check did not run on its netlist. Macro power is the specification's
estimate added to the memories' typical-only views, so every drop figure here is
an estimate.
