Run 39: the lane enables wired on release 2.2's spares (release 2.3)
====================================================================

The same change was wired into release 2.2's layout by ``make eco-views
RELEASE=2.3`` in ``/work/main``, with every attempt of run 38 repeated on this
base (A, B, C, F, G, I, J and L to M), from 3429604 to 30f75a7. Release 2.2 was
rebuilt first with the new flow: release 2.1 to ``053e7313...``, then the first
change to ``ccd7c6ba...`` (``make eco-release RELEASE=2.2``, twice, in two
folders). The extraction renamed the 14 registers of 2.2's change from 2.2's
spare list and found only the 25 registers of this change new; without the
renaming it stops (``register names differ``, ``make eco-extract-bad``).
Timing as in run 38: the ECO stage's, at the 1.1 GHz grade.

Result at 30f75a7
-----------------

``ECO_OPTIONS_2.3`` in ``eco/eco.mk`` (run 38's, with the new flops weighted
to their clock leaf): 25 new registers, 50 changed, 183 spares in 26 clusters,
739 pins connected, 287 nets touched, detailed route with 0 violations; final
DEF ``daf806168016f018fb100f12d32c1c0c`` (not released). 126 of the 165
mapped cells stand more than 60 um from their aim.

.. code-block:: text

   ss setup   cfg_clk -1586.3 (scan_en paths included)   core_clk -292.5
   ss hold    cfg_clk  -187.2                             core_clk  +30.1
   ff hold    cfg_clk  -154.1                             core_clk   +6.4
   cfg_clk arrival at the new flops 179.1 to 425.0 ps (slow corner)

13 rewired pins miss setup (the worst into the spare register's mask bits,
-292.5 ps, and the register read data, -285.4 ps) and 9 miss hold (the read
select from ``csr_araddr``, -187.2 ps, and the nibble clears from the
domain's reset, -75.0 ps at FF).

Every attempt of run 38 left release 2.3 further from timing than release 3.1,
for the cause that run 37 estimated: within 60 um of the register port release
2.2 has 35 free spares (6 flops, 1 buffer) and within 60 um of the input
register 60 (8 flops, 2 buffers), against 25 flops and about 190 cells. Its
first change took the clusters beside the register file (c06, c08, c15, c16).
The new flops land up to 150 um from the register port, their clocks up to
235 ps after its reference, and the gates of one cone zig-zag between clusters.

Release 2.3 is not signed off and has no release checksum. A metal-only
change of this size on release 2.2 needs spares that its layout does not have
beside the register port; the function could be wired on release 2.1's base
with both patches, but that is a different release 2.3 than the issue asks
for, and was not tried.
