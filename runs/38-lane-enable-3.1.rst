Run 38: the lane enables wired on release 3.0's spares (release 3.1)
====================================================================

The change of ``eco/02_lane_enable.patch`` was wired into release 3.0's routed
layout (4a8a3eb, rebuilt to ``8a1a25e4...``) by ``make eco-views RELEASE=3.1``
in ``/work/main``, in a folder of its own for each attempt, from 3429604 to
30f75a7. The timing below is the ECO stage's own (``eco_metal_summary`` and the
reports of the rewired pins, ``flow/eco_metal.tcl``): the flow's constraints,
which time the 1.1 GHz grade (core_clk 909 ps, cfg_clk 1,818 ps) and leave
``scan_en`` free, on the router's extraction. Sign-off's figures are in the last
section.

Cause
-----

The first mapping (run 37) spread 16 flops and about 140 gates over the die.
Three things failed, each for want of spares beside the register port:

- the register read path, whose base slack is 120 ps at SS: two gates after
  the read mux, placed 50 to 100 um away, cost 300 to 650 ps;
- hold from ``csr_wdata`` into the new flops, up to -160 ps: the spare clock
  gates, cloned into far clusters, took cfg_clk up to 420 ps against 190 ps at
  the register port, and those inputs were never read in the base, so they
  have no hold delay;
- setup into the input register, -188 ps: two gates after the entry mux,
  placed in clusters 40 to 70 um from it.

Attempts
--------

Each row changed the RTL's structure or the flow's mapping for a cause read in
the previous one's paths; rows C to E only changed the mapping's weights and
did not help, and are kept as tried. Slack in ps, rewired pins with
``scan_en`` as startpoint left out (``func`` holds it at 0).

== ========================================================= ============ ============ ======= =======
   Change                                                    setup cfg    setup core   hold FF spares
== ========================================================= ============ ============ ======= =======
A  first RTL, spare clock gates                              -542.7       -187.6       -122.2  204
B  data-path hold instead of spare clock gates               -1,949.1     -177.5       +2.2    207
C  new flops weighted to their clock leaf (30, 10), buffers  -409 to -650 -167 to -282 -24/-39 197-207
F  address and strobes registered                            -371.4       -151.8       -1.7    216
G  input register masked in front of its mux (moved pin)     -251.3       +13.8        -17.9   216
I  load and clear registered as well                         -747.2       +1.9         -19.5   220
J  read data through the scan mux (capture)                  -453.6       +4.5         -8.3    207
K  one load flop a nibble                                    -461.1       -10.2        -11.0   209
L  one load and one clear flop a nibble                      none         -19.1        -27.8   211
M  L with a hold delay on the read select                    none         -16.6        -13.2   216
== ========================================================= ============ ============ ======= =======

In G the extraction moved pin A1 of each entry bit's AO32 mux to a new AND of
the port and the lane enable, in front of the mux, so that the mux and its late
path stay as they were (``--substitute-pins``, *Metal-only ECO*, Moving a pin).
In J the 16 read data flops take ``LANE_ENABLE`` through their scan mux when
the registered select ``lane_read`` is 1, and their data pins keep the base's
read mux alone (``--scan-capture``). F, I, K and L are RTL changes of the
register port: the address, the strobes and the domain's reset are registered
at the edge that starts the transaction, one load and one clear flip-flop a
nibble, so that no spare flip-flop drives more than four muxes and no x1 spare
drives a net across the die. Run M is the state at 30f75a7
(``ECO_OPTIONS_3.1`` in ``eco/eco.mk``).

Result at 30f75a7 (run M)
-------------------------

25 new registers (16 ``lane_off``, ``lane_read``, four ``lane_load``, four
``lane_clear``), 50 changed registers (17 by a moved pin, 16 by capture through
the scan mux, the rest at their data pins), 57 gates of the new netlist in the
patch, mapped and placed on 216 spares in 25 clusters (25 flops, 68 INVx1, 25
AOI21x1, 21 AOI22x1, 22 NAND2x1, 11 OAI22x1, 10 NOR2x1, 9 OAI21x1, 25 BUFx2):
140 for logic, 49 as buffers and hold delay, one scan hold delay. 770 pins
connected, 216 nets added, 321 nets touched, detailed route with 0 violations.
Release 3.0 had 522 free spares; 306 are left.

The ECO stage's timing misses two pins, both at the 1.1 GHz grade:

.. code-block:: text

   setup ss  prim_data[92] -> u_cache_core.u_prim_in.spare_entry[39]  -16.6   (base +245.1)
   hold  ff  csr_araddr[5] -> lane_read (spare_c21_flop_1)           -13.2

The spare register's mask bit takes the AND of the port and the lane enable
from two spares 25 and 27 um away (c10, c01), the nearer clusters being full of
the new flops' hold logic; the read select's flop stands 60 um from the
register port, so its clock arrives 62 ps after the port's reference. The cfg
group's worst slack in this stage, -530 ps, is on paths from ``scan_en`` into
the new scan inputs, which the flow's constraints time at 1 GHz with
``scan_en`` free; sign-off's ``func`` mode holds ``scan_en`` at 0 and its
``scan`` mode shifts at 100 MHz.

Correction after the extraction fix
-----------------------------------

Release 3.1's first sign-off on run M's layout found ``csr_wstrb[1]`` unread
(``structure``): the random signatures had never set the register port's
address compare together with that strobe, so the extraction took the loads of
the upper byte for the reset, which equals them wherever the sample looked, and
the verify step, on the same kind of sample, agreed. The extraction now walks
any net that an input port unread in the base reaches on to the port itself
(68ffff8). Rebuilt at that commit with run M's settings: 25 new and
50 changed registers, 58 gates of the new netlist, 224 spares in 26 clusters,
796 pins connected, 331 nets touched, 0 router violations, final DEF
``9594637c8b7345ed91ea02a7c4149076``. The ECO stage's timing is then worse
than run M's:

.. code-block:: text

   setup ss  csr_wdata[12] -> lane_off flop (spare_c11_flop_1)        -83.9
   setup ss  csr_wdata[13] -> lane_off flop (spare_c10_flop_1)        -35.2
   setup ss  csr_wdata[0]  -> lane_off flop (spare_c18_flop_1)        -20.0
   setup ss  prim_data[92] -> u_cache_core.u_prim_in.spare_entry[39]   -8.6
   hold  ff  csr_wstrb[1]  -> lane_load[2], lane_load[3]              -23.1

Sign-off
--------

See run 40.

Not done
--------

- No metal-only layout of this change met the ECO stage's timing in both
  grades; the two misses above stand. Moving the hold logic of the new flops
  away from the input register's clusters, or a spare cluster beside the
  register port, are the next steps; neither was tried.
- The endpoint tables (``make eco-endpoints``) were not made. The congestion
  picture and net lengths of the corrected layout (``make eco-congestion``):
  303 nets, 21,049 um routed against 19,422 um straight, worst ratio 1.93 on
  the register port's gated clock net, 22 nets crossing 125 overflowed gcell
  edges of release 3.0's global route (``doc/eco-congestion-3.1.png``).
