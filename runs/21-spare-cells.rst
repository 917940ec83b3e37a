Run 21: spare cells
===================

``make layout-final`` on c01cd9a with the spare stage of cf83a2c added
(``flow/spares.tcl``, stage ``5_spares``), in a build folder of its own, then
the project's checks and the sign-off command's structure, equiv, rtl,
placement, routing, electrical, slack and gatesim checks on its final views.
Release 2.0 had no spare cells, so any functional change would have needed new
base layers.

Change
------

The stage runs after the scan chains are stitched and before detailed
placement. It places 24 clusters by k-means on the cell count of the globally
placed logic, in bins of 2.16 um, from eight fixed seeds, and adds clusters at
the farthest logic until every logic cell lies within 60 um of a cluster. Each
cluster holds 13 logic gates, two ``SDFHx1``, an ``ICGx1``, a ``TIEHIx1`` and a
``TIELOx1`` as spares, and a ``TIELOx1`` that holds every spare input. The plan
derives the mix and the count (*Moth-PBC design plan*, Spare cells).

.. code-block:: text

   spares: 41282 logic cells in 3645 bins of 2.16 um
   spares: seed 8, 127.4 um2 of squared distance per cell
   spares: farthest bin 106.6 um at 102362 1215
   spares: farthest bin 62.4 um at 104753 64110
   spares: farthest bin 59.9 um at 154197 46708
   spares: 24 clusters by cell count and 2 for reach
   26 clusters, 468 spare cells and 26 tie cells that hold their inputs
   spare cell area 61.79 um2, with the tie cells 62.93 um2

Three faults showed on the way and were fixed in the same commit. The
constraint check of detailed placement took the tied clock pins of the spare
flops for unclocked registers, and now leaves out pins that a spare tie cell
holds, with their count. The clock tree stage stitches the chains again by
clock arrival and stopped at ``no rising clock at spare_c00_flop_0/CLK``; it now
skips spare flops. The sign-off command's netlist reader refused the final
netlist (``Cannot add cell `\spare_c00_tie'``) because each tie cell and its net
had one name; the cell is now ``spare_cNN_hold``. The scan shift, floorplan
and clock tree checks skip spare flops whose clock and scan input are tied, and
print how many.

Results
-------

Every stage after the spare stage was read back: all 494 spare and tie cells
keep their masters and tie connections, 442 keep their do-not-touch mark (all
but the 52 flops), and 12 moved by less than 0.3 um when the clock tree stage
legalized.

Sign-off command on the final views (1.0 GHz unless named):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  placement    4 of 4 items passed, 159 s
   PASS  rtl          6 of 6 items passed, 192 s
   PASS  electrical   13 of 13 items passed, 304 s
   PASS  slack        42 of 42 items passed, 304 s
   PASS  routing      6 of 6 items passed, 365 s
   PASS  gatesim      22 of 22 items passed, 205 s
   moth_pbc-1100: PASS  electrical 13 of 13, PASS  slack 42 of 42

No ``[[allow]]`` entry was needed. Structure, equiv and rtl take the unloaded
spares as dead logic.

================================== ================== ==================
Figure                             Release 2.0 (run   Run 21
                                   20)
================================== ================== ==================
cells, final, without taps/fill    44,059             44,463 (494 spare)
spare cell area                    none               62.93 um2
utilization                        54.0%              54.1%
setup at SS, 1.0 / 1.1 GHz         +114.5 / +23.5 ps  +126.3 / +35.3 ps
hold at FF                         +8.3 ps            +9.8 ps
idle power, 1.0 / 1.1 GHz          11.83% / 11.82%    10.56% / 10.54%
spare leakage (typical)            none               0.0001 mW
SLVT share                         4.85%              6.51%
core_clk insertion / skew          306.3 / 68.4 ps    300.0 / 58.2 ps
================================== ================== ==================

Setup and hold are the sign-off command's. The layout differs from release 2.0
in every cell's place, since the spares shift the placement, so the gains in
setup, hold and idle power are not the spares' doing. Farthest logic cell
from the nearest spare of each master, on the routed layout: 59.6 um (tie
cells) to 63.3 um (``AOI21x1``). From the nearest cluster centre, by clock
domain, before legalization: core_clk logic 60.2 um, cfg_clk logic 23.2 um.

``make checks_spares_bad`` rejects three damaged copies of the final DEF, each
with its own message:

.. code-block:: text

   spare_c00_flop_0 at (21.492, 38.340) um is not at its location in the view (21.438, 38.340)
   spare_c00_nand2_0/A: inputs tied to spare_c00_tie, found no net
   spare_c00_flop_0 on no scan chain, found its scan pins on net127

Not checked: the do-not-touch marks in the final DEF, which DEF does not carry
(they were read in the databases). The spare list was compared with the
layout by the project's spare check only; from the release run on, the sign-off
command's ``[[rebuilt]]`` compares it too. Power at full load with the spares
was not run here; the release run has it.
