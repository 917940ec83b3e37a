Run 08: scan chains stitched in clock-tree order
================================================

``make kit`` and ``make layout-final`` from an empty build folder at 29ebb98
(before), and ``make layout-final`` from an empty layout folder at 29ebb98+
(after), which is that commit with the changes to ``flow/cts.tcl`` and
``flow/scan_stitch.tcl`` that this record describes (committed as 064b131). Synthesis, the floorplan
and placement through stage 6 are identical in both builds. Only the clock
tree stage and the stages after it differ.

Cause
-----

The final layout at 29ebb98 carries 4,021 hold buffers, about a tenth of its
44,480 standard cells, and 2,318 of them sit on shift paths. The chains are
stitched by location after the first global placement (stage 5), before any
clock tree exists, so two flops that follow each other in a chain are often
clocked from different leaves of the tree. The hold check of such a hop applies
the 5% early and late derates to both clock branches below the point where the
two clock paths part, and that takes most of the fast-corner hold that a direct
hop from ``QN`` to ``SI`` has.

The hops of the final layout at 29ebb98 were sorted by whether the two flops
share a leaf net (the net on their ``CLK`` pins), with the clock arrivals taken at
the fast corner from the final SPEF:

========================================== ============ ===================
Hops (10,151 in 16 chains)                 Count        Hold buffers on them
========================================== ============ ===================
launch and capture flop on the same leaf   3,484        0
on different leaves                        6,667        2,318
========================================== ============ ===================

No hop within a leaf needed a buffer. Across leaves, 1,983 buffers sit on hops
whose capture clock is within 5 ps of the launch clock either way, so the
derated clock paths cost more than the nominal skew. The remaining 335 sit on
hops whose clocks differ by more than 5 ps, 313 of them with the capture clock
later.

Fix
---

The clock tree stage now stitches the chains again once the tree is built and
the memory branches are joined, ahead of timing repair. Every scan flop is
found by a walk from each clock port down through the tree's buffers and clock
gates. The flops on one leaf net are taken together, nearest first, and among
the branches of a net the one with the later mean fast-corner arrival comes
first, because a hop from a later to an earlier clock gains hold. The walk of
``core_clk`` is cut into the 15 core chains of equal length (674 or 675 flops),
and the walk of ``cfg_clk`` makes chain 15 (45 flops). Each chain keeps its
``scan_in`` net behind the port buffer and its ``scan_out`` buffer, which moves
to the new last flop. The 27 buffers that stage 6 had put on the old hops and
that drive nothing after the new stitch are removed. Reset synchronizer flops
are not scan flops, so no chain can end on one, and the stage stops if a chain
would.

The stitch by location in stage 5 stays, because placement, the floorplan check
and the equivalence check in CI work on the placed design before any tree.
The new order is written to ``reports/cts_scan_chains.txt`` in the form of
stage 5's ``scan_chains.txt``, and the stage log gives the leaf changes of each
chain:

.. code-block:: text

   scan chain  0:   675 flops,  131 changes of leaf
   scan chain  8:   675 flops,   37 changes of leaf
   scan chain 15:    45 flops,    7 changes of leaf
   scan chains: 1031 core_clk and 8 cfg_clk leaves, 27 old hop buffers removed

After the fix, 9,117 hops stay on one leaf, and 1,034 change leaf. Six hold
buffers remain on shift paths. Five sit on hops where the walk goes to a leaf
whose clock is 6.5 to 25.6 ps later at the fast corner, and one between
``scan_in[0]`` and the first flop of chain 0. Each is a single buffer, so the
ASAP7 delay cells (``HB1xp67`` to ``HB4xp67``, barred by the ``*xp*`` pattern
in ``DONT_USE_CELLS`` and in the flow's ``dont_use_cells``) would not reduce
the count. The dont-use lists are unchanged. Before the fix, too, 2,181 of the
2,249 ``SI`` pins with hold delay had a single buffer.

Hold repair
-----------

The repair's own messages, before and after:

.. code-block:: text

   29ebb98, 7_cts   RSZ-0046 Found 1744 endpoints with hold violations.
                    RSZ-0032 Inserted 2232 hold buffers.
   29ebb98, 8_grt   RSZ-0046 Found 192 endpoints with hold violations.
                    RSZ-0032 Inserted 1691 hold buffers.
   29ebb98+, 7_cts  RSZ-0046 Found 697 endpoints with hold violations.
                    RSZ-0032 Inserted 1216 hold buffers.
   29ebb98+, 8_grt  RSZ-0046 Found 49 endpoints with hold violations.
                    RSZ-0032 Inserted 497 hold buffers.

The repair names every buffer it inserts for hold ``hold<N>``, and the setup
repair in stage 7 adds 50 of them in both builds. Each ``hold`` cell of the final
database was traced through any further ``hold`` cells to the pins it drives.
It counts as shift when those are ``SI`` pins of scan flops, as memory input
when they are macro pins, and as functional otherwise. No buffer drives pins of
two classes in either build. The tracing ran in a session of the layout tool on
``final.odb`` and is not part of the flow.

Before the tree is repaired, the new stitch costs setup on the ``scan_in``
ports. A chain now starts wherever the walk is cut, and the inverter pair that
stage 6 had sized for the old first flop then drives a wire to the lane band.
The worst slow-corner setup slack before repair fell from -25.2 ps to -80.4 ps
on ``scan_in[10]``, and the setup repair of stage 7 closed it to +28.6 ps
(+30.0 ps before). The memory inputs gained 88 hold buffers, most likely
because the setup repair then took a different course on other paths, which was
not traced further.

Results
-------

Flow figures come from the ECO stage's summary on extracted parasitics. Sign-off
figures come from ``signoff run signoff/moth_pbc.toml --only
slack,clocks,electrical,crossings,routing -j 2`` on the final views of each
build. Worst hold is the least hold slack over all endpoints of a mode and
corner, and the ``SI`` row gives the least over those pins alone.

============================================ ================ ================
Figure                                       29ebb98          29ebb98+
============================================ ================ ================
hold buffers, shift                          2,318            6
hold buffers, functional                     1,393            1,390
hold buffers, memory inputs                  310              398
hold buffers, total                          4,021            1,794
standard cells (no taps, endcaps or fill)    44,480           42,113
cell area, utilization                       23,072 um2, 54%  22,909 um2, 53%
routed wire length                           654,312 um       661,252 um
setup WNS, SS, flow                          +68.7 ps         +68.1 ps
hold WNS, SS / FF, flow                      +31.7 / +10.1 ps +43.0 / +13.0 ps
setup WNS, SS, sign-off func                 +73.8 ps         +71.9 ps
setup WNS, SS, sign-off scan                 +294.6 ps        +322.7 ps
worst hold, SS, sign-off func and scan       +31.5 ps         +39.5 ps
worst hold, FF, sign-off func                +9.9 ps          +11.9 ps
worst hold, FF, sign-off scan                +9.9 ps          +11.9 ps
worst hold on ``SI``, FF, sign-off scan      +9.9 ps          +13.0 ps
shift simulation (``make check_scan_shift``) 16 of 16 chains  16 of 16 chains
============================================ ================ ================

Both sign-off runs passed slack (42 of 42 items), crossings (6 of 6), routing
(6 of 6) and clocks (16 of 16), and both failed one item of electrical. The
run on 29ebb98+ gave:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 80 s
   FAIL  electrical   12 of 13 items passed, 431 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_rvalid
   PASS  slack        42 of 42 items passed, 431 s
   PASS  routing      6 of 6 items passed, 581 s
   PASS  clocks       16 of 16 items passed, 1402 s
   figures: wire_length_um=6.6125e+05 period_ns=1 setup_slack_ns=0.071945 hold_slack_ns=0.011921

That failure is older than this change. The setup repair of stage 6 rebuilds a
cone of logic (``remap5658``) onto the ``l2_rvalid`` port net after the port
buffers are placed, and it is the same in both builds.

The shift simulation shifted every chain by exactly its traced length, 675 or
674 flops on ``core_clk`` and 45 on ``cfg_clk``, in both builds.
``make floorplan-check`` passed on the placed design, which the change leaves
as it was. The chain part of that check was also run on ``final.def`` of the
new build from a copy of the check in the session, since the whole check stops
at its wiring item on a routed DEF. It passed: 16 chains from ``scan_in`` to
``scan_out``, each on its own clock, every scan flop on a chain, no reset
synchronizer flop on a chain, core chains of 674 to 675 flops. The equivalence
check proved the new ``final.v`` equal to the RTL (``make equivalence`` with
the final netlist in place of the placed one, ``scan_en`` held at 0, exit 0). The
shift check fails as it should on a copy of the new netlist with chain 3 cut
(``make checks_scan_cut``, 15 of 16 chains). The after build was made twice,
incrementally and from an empty layout folder, and gave the same final DEF,
netlist and SPEF.

Not checked
-----------

The shift simulation runs on the netlist without delays, so it shows the order
and the polarity of each chain, and hold on the shift paths rests on the static
timing above. The whole sign-off was not run, so gatesim, equivalence by the
sign-off command, DRC, LVS, power, IR drop, the timing views and the record are
not judged on the new layout. The project's clock-tree, idle-power and SLVT
checks, ``make ci`` and the floorplan check's bad inputs were not rerun. The six
shift paths that still need a buffer were not worked on further.
