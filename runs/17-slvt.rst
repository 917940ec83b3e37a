Run 17: SLVT open to timing repair
===================================

``make layout-final`` from an empty build folder on the working tree of run 16
with the SLVT flavour added to the layout's libraries (before: run 16, after:
this run). Synthesis keeps SLVT out of its mapping, so both runs start from the
same kind of netlist, and only the layout's repair chooses SLVT cells. Both lay
out at 909 ps with the memory clock lead of run 16.

Cause
-----

Release 1.1 used no SLVT cell, and the specification allows 35% of cells. Run
16 met 909 ps at SS by 10.7 ps on the router's timer, with the tag macros'
address logic (17 cells from the slot table's flags through the lookup's stall
logic) and the event counters' increments as the longest paths, all in RVT and
LVT cells. Repair had upsized and moved cells to LVT there, and had no faster
flavour left.

Fix
---

The Makefile's ``VT`` now lists SLVT too, so the layout reads the SLVT views at
every corner, and the fill stage has SLVT fillers for their implant. Synthesis
excludes SLVT by its own don't-use list, so repair swaps a cell to SLVT only on
a path that misses. Clock buffers stay LVT, as the clock tree settings name them.

Results
-------

Timing on the router's timer at 909 ps, power from ``make check_idle_power_1100``
(the workload run at 909 ps on the routed netlist with its SPEF, typical corner):

=================================== ================ ================
Figure                              Run 16           Run 17
=================================== ================ ================
setup at SS, mode func              +10.7 ps         +30.9 ps
hold at FF                          +11.5 ps         +10.5 ps
cells (without taps and fill)       44,294           43,630
RVT / LVT / SLVT cells              36,627 / 6,921   35,796 / 3,557
                                    / 0              / 3,435
SLVT share (``checks/slvt_share``)  0%               8.0%
full-load standard-cell power       24.52 mW         24.51 mW
  RVT / LVT / SLVT                  16.66 / 7.86 / 0 17.37 / 5.00 / 2.13
idle standard-cell power            2.83 mW          2.58 mW
  RVT / LVT / SLVT                  1.36 / 1.47 / 0  1.08 / 1.30 / 0.20
leakage at idle                     0.020 mW         0.081 mW
  RVT / LVT / SLVT                  0.006 / 0.014 /  0.006 / 0.008 /
                                    0                0.067
idle share of full load             11.52%           10.52%
=================================== ================ ================

SLVT took 3,435 cells, 8% of the cells, and repair needed half as many LVT
cells. Leakage at idle quadrupled, to 0.08 mW of 2.58 mW at the typical
corner, while idle power fell by 0.25 mW, because the layout carries fewer and
smaller repair cells. The idle share stays well under the limit of 15%.
Leakage at SS is several times that at the typical corner, which this check
does not report.

The sign-off command's whole run on this layout, in both grades before their
release views existed, read setup at SS +29.9 ps at 909 ps and +120.9 ps at
1,000 ps and hold at FF +10.2 ps, against this timer's +30.9 ps and +10.5 ps.

On the final layout of release 2.0 (run 20) repair used 2,125 SLVT cells
(4.85%), and the idle leakage at the typical corner is 0.055 mW, of which SLVT
0.043 mW, with idle power at 11.83% of full load at 1.0 GHz and 11.82% at
1.1 GHz.
