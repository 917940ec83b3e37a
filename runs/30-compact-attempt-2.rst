Run 30: compact layout, attempt 2, the outline at 62%
=====================================================

``make VARIANT=compact layout-final`` in ``/work/main`` at fb37d06 with the
settings that 512d696 committed except the return channel's blockage: the
plan's fallback outline at 62% (core 236.52 by 147.96 um, die 238.68 by
150.12 um, 35,831 um2, aspect 1.59), the return buffers 2.23 um over the bank
rows, so that the lanes over them keep 10.6 um of rows. The whole flow took
about 5 minutes at 8 threads, and a second build with the outline frozen gave
the same final DEF (MD5 ``67279347ff2db95c96fecc3bbb18cde9``).

================================ ============== ============== ==============
Figure                           Clock tree     Global route   Routed, ECO
================================ ============== ============== ==============
setup at SS, 909 ps              +8.4 ps        +3.1 ps        +11.4 ps
hold at SS / FF                  -22.6 / -22.8  +38.3 / +15.0  +38.5 / +11.7
core_clk arrival, SS (derated)   262.9 to       266.2 to       253.3 to
                                 320.5 ps       375.1 ps       321.6 ps
gcell edges over the adjusted                   1,675
capacity
router DRC                                                     0
================================ ============== ============== ==============

Global routing no longer warned that any part of the die asks for more than
detailed routing can fill. The remaining edges over the adjusted capacity all
had free tracks, and the worst lay in the right gap beside the bank rows at the
bottom edge, where the AXI4 logic and the ``l2_`` pins meet. The router left no
marker.

The project's checks on this layout passed: ``CHECK clock_tree PASS
core_clk:306.3/65.1,cfg_clk:180.5/4.1``, SLVT 6.76%, idle power 10.64% and
10.62% of full load, utilization 66.5% against 72%, 16 scan chains, spares and
reset checks. The sign-off runs of both grades passed every group that they
reached (26 of them, ``ir`` among them with a worst drop of 15.5 mV on one rail
and 11.0 mV on the other), and were stopped before ``drc``, ``mutants``,
``goals`` and ``record``, because of the fault below. Which rail had which
figure was not kept.

Fault
-----

The design review of the derivative (D1, *Design review*, Review of the
compact derivative) found that the return buffer channel's soft blockage was
drawn from the last bank channel's edge: it covered 187.04 to 204.32 um while
the channel runs from 181.67 to 198.95 um, so lane selects and spare cells
were placed in 3.2 um of the channel's rows. The floorplan check did not catch
it, because its pair test read the macros that the bank loop had left in its
variables. With the check fixed, this layout's placed DEF fails it::

   FAIL placement blockage over the return buffer channel
   floorplan check: 1 failed

Both were fixed in 512d696, which also holds the core to its frozen outline
and the die to the slot, and gives the derivative's check bad inputs of its
own. Run 31 is the layout with the blockage in place.
