Run 35: compact layout, the spare reach (design review D6)
==========================================================

The open item of release 3.0 after run 34: on the final layout the farthest
logic cell lies 55.8 to 58.1 um from the nearest spare of each master, against
the plan's 50 um and 3.78 um for legalization, so the spare check fails. Run in
``/work/main`` on the machine of run 34, whose build of release 3.0 had the
final DEF ``e89fd4e0a220b42241cb2e4402c5c09e`` (2ca701e).

Cause
-----

The farthest cells, from the final DEF of run 34 (a script outside the
project, not committed, with the spare check's distances):

* 7 cells over 53.78 um and 15 over 50 um, all in the bank channel at
  x = 99 to 111 um, y = 13 to 60 um: repair buffers (``rebuffer7702`` at
  58.1 um, ``rebuffer4183``, ``rebuffer6815``, ``rebuffer4950``) and gates
  of the cache core (``_18808_``, ``_18805_``);
* the spare stage placed reach cluster c02 at (82.2, 1.2) um, a bin of global
  placement's logic that lies on the boundary of two bank macros, below the
  first row: legalization split it to x = 61.6 and 103.2 um. c04 moved from
  x = 165.0 to 153.0 um, c16 from 183.9 to 190.6 um, and c07, whose rows crossed a
  macro edge, from 66.4 to 62.8 um.

Attempt 1 (not kept): clusters placed anew before the tree
------------------------------------------------------------

The spare stage held the reach over every bin of the rows outside macros
(3,946 bins), moved each centre to the nearest bin where all of its cluster's
lines fall on rows, laid the lines on rows and sites, and placed to 47 um (a
margin of 3 um under the plan's 50 um for a cell's offset in its bin and the
spread of a cluster in legalization). It added 5 clusters for reach (29 in all),
three of them in bank channels. On the final layout the farthest logic cell
lay 40.9 um from the nearest ``BUFx2`` spare (the same script as above).

The new clusters changed detailed placement and its repair (94% of the cells
moved, by 0.5 um at the median), and the tree builder drew another tree, 9 ps
later at both ends (294.4 to 318.1 ps against 285.8 to 308.4 ps in its own
report). With the layout's SPEF, at SS, derated:

================================ ===================== =====================
core_clk register clocks         run 34 (e89fd4e0)     attempt 1
================================ ===================== =====================
mean of 10,665                   307.2 ps              314.6 ps
99th percentile                  320.4 ps              333.4 ps
latest                           326.3 ps              346.3 ps
                                 (``credit_in``,       (``spare_beat[258]``)
                                 lane 14)
================================ ===================== =====================

``make VARIANT=compact handoff-check`` then failed: the abstracts stood
16.8 ps (SS) and 14.3 ps (FF) from flat timing, over the project's 10 ps. The
abstracts' most clock insertion follows the latest register, and 76 registers
were later than 334 ps: 52 of the record FIFO in the decompress unit behind
tree buffers in the bank channel at x = 152 um, and the four
``spare_beat[256..259]`` of the L2 read slice, whose leaf buffer stood 65 um
from its gate. ``make VARIANT=compact checks`` also failed its clock tree
check: the late-register step of the tree stage had moved every register of
six gates of the cache core's lookup to equal gates, and left those gates
driving nets without loads, which the extraction leaves out. The step now
keeps a gate's last register (``flow/gate_groups.tcl``); no gate was emptied
in run 34, so its layout does not change. Rerun on attempt 1's placement (a
worktree of 4a8a3eb with attempt 1's spare stage, through the tree stage), the
step kept the last register of each of the six gates (``clockgate$_28``,
``$_33``, ``$_44``, ``$_47``, ``$_49`` and ``$_51``) and moved 76 registers in
place of 82.

Placement before the tree decides the tree, so any change to the spare stage
draws a new tree and a new chance at the abstracts' tolerance (run 32 missed
it, run 33 met it, attempt 1 missed it). The change was taken out.

Change: clusters added after routing
------------------------------------

A layout stage after the routed ECO (``flow/spare_reach.tcl``, stage
``10_spare_reach``, on with ``spare_reach_final`` in ``flow/compact.tcl``
only; the full-size layouts pass through it unchanged) measures the reach on
the routed layout, from every logic cell to the farthest member of the nearest
cluster. Where logic lies beyond the plan's reach it adds a cluster of the
plan's mix, with its tie cell, at the centre of that logic's bounding box, up to
the plan's cap of clusters. Every other cell is held in place through detailed
placement, so only the new cells move into free sites; their tie net is routed
incrementally, and the stage fails if the router leaves a violation. All that
comes before it is the layout of run 34: ``10_eco.odb`` has the same MD5
checksum as run 34's build.

On release 3.0's layout it found 17 logic cells beyond 50 um, at x = 101.5 to
108.6 um and y = 13.9 to 60.1 um (farthest 59.6 um from a whole cluster), and
added cluster c28 of 19 cells at (105.1, 37.0) um; legalized, it stands at
(105.3, 37.1) um in the bank channel, and the router left no violation. The
abstracts moved by 0.01 ps where they moved at all.

Result
------

``make VARIANT=compact handoff`` and ``handoff-release``, then
``make VARIANT=compact check_spares``:

============================== ===================== =====================
Figure                         run 34 (e89fd4e0)     run 35
============================== ===================== =====================
clusters                       28                    29 (one after routing)
spare and tie cells            532                   551
farthest logic cell, by master 55.8 to 58.1 um       46.4 to 48.8 um
spare check                    FAIL (13 masters)     PASS
============================== ===================== =====================

The whole sign-off of both grades, the project's checks and the hand-off
checks from a clean checkout are run 36.
