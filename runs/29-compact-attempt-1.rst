Run 29: compact layout, attempt 1, the outline at 65%
=====================================================

``make VARIANT=compact layout`` and ``build/compact/layout/8_grt.odb`` at
fb37d06: the outline derived at 65% (core 231.12 by 144.72 um, die 233.28 by
146.88 um, 34,264 um2), the return buffers under the lane band, the rest as
planned. Run 28 compares it with the plan. The run stopped at global route.

================================ ============== ============== ==============
Figure                           Placement      Clock tree     Global route
================================ ============== ============== ==============
setup at SS, 909 ps              -6.8 ps        -44.7 ps       -86.9 ps
hold at SS / FF                  not timed      -27.4 / -29.8  -75.9 / -113.9
core_clk arrival, SS (derated)                  280.1 to       311.4 to
                                                352.0 ps       576.0 ps
cells with SLVT                  3.5%           6.2%           7.7%
gcell edges over the adjusted                                  7,559
capacity
================================ ============== ============== ==============

Cause
-----

Global routing found 7,559 gcell edges over the adjusted capacity and reported
``11% of the die asks for more than detailed routing can fill, up to 135% near
(179.0, 94.6) um``. The worst place is the west edge of return buffer 0 and the
strip between the return buffers and the bank rows. Everything east of that
edge is macro except the channels, the right gap, a strip 4.1 um high and the
lane band, so only M6 crosses it over most of its height. The return buffers'
read data, the nets of bank channels 2 and 3 and the outputs of lanes 10 to 15,
whose selects cannot sit in an 8.64 um band over the return buffers, all cross
it, as the plan's cut predicted (93% of its tracks). The detours then spoil
the clock: after global routing the clock nets run around the congested area,
core_clk arrives from 311 to 576 ps, and setup and hold repair stop with 87 ps
of setup and 114 ps of hold left.

The placement itself was legal and its timing nearly met, so the fault is the
outline, not a setting of placement or repair. Lower density in the global
placer would spread the logic, but the cut's supply is set by the macros, and
the logic that crosses it would not shrink.

Fix
---

The plan's fallback: the outline at 62% by the same formula (core 236.52 by
147.96 um, die 238.68 by 150.12 um, 35,831 um2), the return buffers placed just
over the bank rows, and the 5.4 um of extra height left above them, where the
lane band can hold the selects of the lanes over the return buffers. The plan
wrote this outline as 61% of the synthesized cell area. With the 6,000.3 um2
that the floorplan measures, the same outline comes from 62%, since 61% gives a
die of 36,545 um2, over the slot. Run 30 is that attempt.
