Run 28: the compact derivative's plan against its first placement
=================================================================

``make VARIANT=compact layout`` and then ``build/compact/layout/8_grt.odb`` in
``/work/main`` at fb37d06, the first layout of the derivative, after its plan
(*Moth-PBC design plan*, Compact derivative) was committed. It placed the
netlist that synthesis gives at cc1fa76's RTL (38,052 cells) by the settings of
``flow/compact.tcl`` with the outline derived at 65%. Placement through global
route took 3 minutes at 8 threads. The layout attempt itself is run 29.

The plan took the cell area from synthesis, whose Liberty areas differ from the
LEF sizes. The floorplan measures 6,000.3 um2 of cells from the LEF, 351 um2 more
than the plan's 5,648.9 um2, and the outline grew by three grid steps in width
and in height.

==================================== ============================== ==============================
Figure                               Plan (estimate)                First placement (run 29)
==================================== ============================== ==============================
cell area at the floorplan           5,648.9 um2                    6,000.3 um2 (LEF)
core                                 228.96 x 143.10 um             231.12 x 144.72 um
die                                  231.12 x 145.26 um,            233.28 x 146.88 um,
                                     33,572.5 um2                   34,264.2 um2
utilization at the floorplan         65.0%                          64.7%
utilization after detailed placement 70.9% (placed, with repair)    69.2%
bank rows, gaps beside them          15.48 um each                  16.56 um each
return buffers, lower edge (die)     87.624 um, 2.47 um over banks  89.256 um, 4.10 um over banks
lane segment, slots M3 / M5 / M7     14.445 um, 200 / 150 / 112     14.58 um, 202 / 151 / 113
spare clusters                       27 or 28 (3 or 4 for reach)    29 (5 for reach)
wire length                          about 610,000 um               688,120 um (placed, HPWL)
congestion                           cut west of the return         7,559 gcell edges over the
                                     buffers at 93% of its tracks   adjusted capacity, up to 135%
                                                                    near (179.0, 94.6) um
core_clk insertion                   about 275 ps                   280.1 to 352.0 ps at the clock
                                                                    tree stage (derated)
==================================== ============================== ==============================

The bank rows, the lookup stack, the return buffer pair and its 17.28 um
channel, the pin edges and the lane order came out as planned. The return
buffers stand 1.6 um higher than planned because the core is taller. The
placed wire length is the placement's half-perimeter estimate, and the plan's
figure scaled release 2.2's routed length, so the two are not alike. No routed
length was reached on this outline.

The congestion that the plan named as its main risk is there. Global routing
reported ``8% of the die asks for more than detailed routing can fill, up to
134% near (188.1, 135.7) um`` on its first pass and 11% and 135% near
(179.0, 94.6) um after repair, at the west edge and the bottom corner of return
buffer 0, where the plan's cut lies. The plan's fallback outline follows in
run 30. IR drop, routed wire length and the clock figures of sign-off were not
reached on this outline.
