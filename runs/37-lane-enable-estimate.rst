Run 37: the lane enables on the spares of releases 2.2 and 3.0, estimate and mapping
====================================================================================

The change of ``eco/02_lane_enable.patch`` (``LANE_ENABLE`` at 0x030) was
extracted and mapped onto the free spares of both released layouts on 3429604
and 7be2b31 (the first RTL of the change; runs 38 and 39 change it), with ``make eco-patch RELEASE=2.3`` and
``make eco-patch RELEASE=3.1``. Release 2.2 was first rebuilt with the new flow
(``make eco-release RELEASE=2.2``: release 2.1's base to
``053e7313...``, then the change to ``ccd7c6ba...``), and release 3.0's base was
held to ``8a1a25e4...``.

What the change needs
---------------------

The extraction finds the same change on both bases. On release 2.2 the 14
registers of the first change, which sit on spare flops, match the new netlist
once they are renamed from 2.2's spare list; without the renaming the
extraction stops with ``register names differ`` (``eco-extract-bad``).

================================== ================================ ================================
Item                               On release 2.2 (for 2.3)         On release 3.0 (for 3.1)
================================== ================================ ================================
registers of the new netlist       10,731, 10,715 in the base       10,731, 10,715 in the base
new registers                      16 (``lane_off[15:0]``)          16 (``lane_off[15:0]``)
changed registers                  50: 16 input-register and 16     50, the same
                                   spare-register mask bits, 16
                                   read data bits, bresp[1],
                                   rresp[1]
new clock gates                    4 (4 flops each)                 4 (4 flops each)
patch cone                         113 gates, 104 inputs            110 gates, 105 inputs
mapped gates                       138: 55 INVx1, 25 NOR2x1,        137: 56 INVx1, 21 NOR2x1,
                                   21 NAND2x1, 18 AOI21x1,          22 NAND2x1, 19 AOI21x1,
                                   17 OAI21x1, 2 AO22x1             17 OAI21x1, 2 AO22x1
spare cells used (first mapping)   182                              204
gates more than 60 um from aim     110 of 158                       47 of 157
================================== ================================ ================================

The new flops also take a spare clock gate in each cluster that holds them, the
nets that drive far loads a buffer or an inverter pair, the new ports' data an
inverter pair for hold, and each scan segment a hop delay.

What the bases offer
--------------------

Free spares (tie cells aside) near the two places that the change rewires,
from the released spare lists, ``views/moth_pbc_spares.csv`` and
``views/compact/moth_pbc_spares.csv``:

============================== ================================= =================================
Within                         Release 2.2                       Release 3.0
============================== ================================= =================================
30 um of the register port     1 (1 flop)                        43 in 3 clusters (6 flops,
                                                                 3 clock gates, 3 buffers)
60 um of the register port     35 in 5 clusters (6 flops,        106 in 7 clusters (13 flops,
                               3 clock gates, 1 buffer)          7 clock gates, 7 buffers)
30 um of the input register    5 in 1 cluster (1 flop)           32 in 2 clusters (4 flops)
60 um of the input register    60 in 7 clusters (8 flops,        112 in 7 clusters (14 flops,
                               4 clock gates, 2 buffers)         7 clock gates, 7 buffers)
============================== ================================= =================================

The register port's flip-flops sit at x 3 to 13 um, y 137 to 142 um on
release 2.2 and at x 7 to 9 um, y 123 to 139 um on release 3.0; the input
register's mask bits at x 6 to 16 um, y 113 to 117 um and at x 12 to 14 um, y
57 to 67 um. The change needs 16 flops and about 140 gates beside these two
places. Release 2.2 offers a quarter of that within 60 um, because its first
change used the clusters beside the register file (c06, c08, c15, c16). Release
3.0 offers about two thirds, but only 13 flops and 7 buffers.

Estimate
--------

The change does not fit the spares in reach on release 2.2, and fits release
3.0 only with gates up to 100 um from their pins. The spare plan gives each
cluster 2 flops, 1 clock gate, 1 buffer and 3 inverters, so a 16-bit register
with a 16-bit read path and 32 masked register bits spreads over at least eight
clusters at each end. Runs 38 and 39 lay both out.
