Run 10: whole sign-off on the current RTL
=========================================

Three whole runs of ``signoff run signoff/moth_pbc.toml -j 8`` on layouts built
by ``make layout-final`` from an empty build folder. The first (d235144) is the
RTL with the fill-aging fix and the flow of the earlier pass. The second
(56b528f) adds the changes of runs 06 to 08, the port-buffer fix below and the
release views, through ``make signoff``. The third is the same tree run again
with ``--record``. Their console output is in ``runs/signoff/``.

Port buffers
------------

The run at d235144 failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 276 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_rvalid

Placement had put its own buffer on ``l2_rvalid``, so detailed placement added no
port buffer there, and the setup repair later removed that buffer and tied the
port to an AND gate. Buffers and inverters that placement leaves on a port are
now held from repair like the port buffers (2,361 ports). A first fix that put a
new buffer on every port added 2,250 cells and was dropped. Holding the scan_out
buffers broke two later steps, which were fixed in turn: the restitch of run 08
could not move them (ODB-0370), and a held buffer moved to a chain's last flop
drove 290 um of wire to its port at 0.335 ns of slew. The restitch now leaves
each scan_out buffer at its port.

Results
-------

=================================== =============== =============== ===============
Figure                              97b6459         d235144         56b528f
=================================== =============== =============== ===============
verdict                             FAIL            FAIL            PASS with
                                                                    ``--record``
failed items                        bench, gatesim, electrical,     record (before
                                    coverage,       record          ``--record``)
                                    record, ir
setup, SS, worst of both modes      +62.8 ps        +73.8 ps        +67.1 ps
hold, worst of both modes (FF)      +10.3 ps        +9.9 ps         +11.3 ps
VDD / VSS static drop               within / 3.15%  within / 3.15%  1.64% / 2.48%
idle standard-cell power            15.26%          14.62%          11.18%
cells, synthesis                    36,389          36,413          36,442
cells, routed, without fill         44,794          44,480          42,706
hold buffers                        4,601           4,021           2,173
mutants, all / control              not run         29 of 30 /      29 of 30 /
                                                    19 of 20        20 of 20
coverage, lines / branches          error           passed          100% / 100%
core_clk insertion / skew           295.0 / 26.7    301.3 / 30.9    295.2 / 35.0
=================================== =============== =============== ===============

The hold-buffer count of 56b528f is the 1,794 of run 08 plus those that the
clock-gated RTL of run 06 brought. Global routing leaves 17 gcell edges over the
adjusted capacity by 18 tracks, all with free tracks, at the ``l2_rdata`` pins on
the right edge. The router leaves no marker.

Worst paths
-----------

The three worst setup paths in mode ``func`` at SS, from
``timing/func/SS/setup.rpt``:

.. code-block:: text

   0.0671 slack  u_miss_track.u_slot_table.filled[12] -> u_lookup.g_tag[1].u_tag.u_macro/addr_in[3]
   0.0673 slack  u_miss_track.u_slot_table.filled[12] -> u_lookup.g_tag[0].u_tag.u_macro/addr_in[3]
   0.0705 slack  l2_rvalid (input, 550 ps budget) -> u_miss_track.l2_rready

The first two are one path to the two tag macros. It launches 295 ps into the
cycle from a flop behind the slot table's clock gate, takes 16 levels of logic
to the tag macro's address, and ends in two hold
buffers (``hold5617``, ``hold5618``) that add 106 ps before the macro's address
pin. The memory clock reaches the tag macro at 255 ps through three repeaters,
so the macro is clocked 40 ps before the launching flop. The hold buffers are
needed because the tag macros want 50 ps of hold at every corner and their
clock comes early. The next step would be to clock the tag macros later (one
repeater more on their branch), which takes the hold buffers off this path, and
then to check the macro's read path into ``s3_tag``, which that delay shortens.

The third path is the L2 read valid. The budget leaves 450 ps of the cycle, and
the path passes an inverter pair that placement left on the port, the enable of
the miss-tracking clock gate and the beat counter's next state. The next step
would be to register ``l2_rvalid`` at the port before it reaches the gate enable
and the counter. That moves the miss tracking by a clock, so it needs a design
review first.

The worst hold path at FF is the same in both modes:

.. code-block:: text

   func FF  0.0113 slack  u_pend_queue.g_tile[3].u_list.head_entry[26] -> head_entry[23]/SI
   scan FF  0.0113 slack  u_pend_queue.g_tile[3].u_list.head_entry[26] -> head_entry[23]/SI

It is a shift hop between two flops on one leaf behind the same clock gate, with
29 ps of reconvergence credit and no buffer. The hold margin of the repair (10 ps)
is what sets it, and a larger margin would add buffers on every such hop.

Own checks
----------

``make signoff`` at 56b528f ran the project's checks on the same layout: withdrawn
macro, SLVT share 0%, clock insertion and skew (core_clk 295.2 / 35.0 ps,
cfg_clk 181.2 / 6.5 ps), idle power 11.18%, four-state reset on RTL and netlist,
scan shift through all 16 chains and utilization 53.4%, all passing. The
hand-off checks passed for pins and the withdrawn macro and failed for the
abstracts' port timing (14.0 ps at SS and 11.4 ps at FF, against 10), which
stands in ``signoff/pending``. The integration notes give the port table.

Not run
-------

DRC ran on the deck's sampled windows only (92 of the die's 459), as sign-off
chooses them. The block was not timed inside a shader core.
