Run 41: the register-domain repairs wired with the lane enables on both products
================================================================================

Two faults of the register domain were mended in the RTL (95697b3): a write or
read that the master withdraws at its reset no longer acts, and
``LANE_ENABLE`` clears only when both domains are in reset. The repair is
``eco/03_register_reset.patch``, applied after ``02_lane_enable`` in one metal
change on each product, so that each layout is wired once. The runs were
``make eco RELEASE=3.1`` and ``make eco RELEASE=2.3`` in ``/work/main`` on a new
machine, with the bases rebuilt first: release 3.0 to ``8a1a25e4...``, release
2.1 to ``053e7313...`` and release 2.2 to ``ccd7c6ba...``. Each attempt below was
judged at the ECO stage, from the patch check and a flat timing report of the
wired layout with the hand-off mode constraints (made for this record with
the router's timer, not a target of the project). Sign-off of the result is
run 42.

Attempt A: loads qualified by the valids
----------------------------------------

The first RTL added ``csr_awvalid && csr_wvalid`` (and ``csr_arvalid``) to
every load and response at the acceptance edge, as the fault's description
suggests. The extraction moved the data input of ``CMD`` bits 1 and 2 onto bit
0's new net: the random signatures matched because the care set, an address
decode behind the handshake, was almost never 1 in the sample. The patch check
caught it:

.. code-block:: text

   FAIL u_csr.command[1]$_DFF_P_: next state differs
   FAIL u_csr.command[2]$_DFF_P_: next state differs
   eco: the patched base differs from the new netlist at 2 points

Each pin move is now checked on every combination of the inputs that its cones
read (16 or fewer), or on four more random samples; on that netlist the check
refused 29 candidates, ``csr_awaddr[10]`` among them, before it took the right
net for each bit. The mapping then ran out of ``OAI22x1`` on release 3.0
(rewrites of smaller gates had taken the spares that the mapped ``OAI22x1``
gates needed), so a larger master now stands in only while enough are left for
the gates that need it. Release 3.1 then wired, but the late valid inputs
(900 ps of the 2 ns cfg_clk period are the shader core's) reached every lane
flop and the ``CMD`` flops through spares across the die:

.. code-block:: text

   -659.9 ps  csr_awvalid -> spare_c11_flop_0/D   (1.0 GHz, SS; 24 endpoints, -9.37 ns in all)
   -344.0 ps  csr_wvalid  -> u_csr.command[0]/D
   slew 811 ps on spare_c14_aoi22_0/Y (51.2 fF, 4 loads in 4 clusters)

The hand-off timing check on that layout read a gap of 82.9 ps at SS between
the abstracts and flat timing at ``csr_awvalid``.

Attempt B: the port's clock gate closes on a withdrawn transfer
----------------------------------------------------------------

The register port's clock gate now stays closed at an edge where the readies
are up and the valids withdrawn, so no register of the port acts, and only the
gate's enable changes in the base. ``LANE_ENABLE``'s loads, still on the
gated clock, then stayed 1 until the reset opened the gate, so the register
took the withdrawn data at the reset's first edge unless its select also read
the reset. With that select, and the clear taken from both reset synchronizers:

.. code-block:: text

   -481.7 ps  u_core_reset_sync.held/QN -> spare_c21_flop_0/D   (core_clk to cfg_clk, 1 ns)
   -437.3 ps  u_cfg_reset_sync.held/QN  -> spare_c20_flop_1/D   (AOI22 with 68.6 fF, 1,089 ps slew)

A first simulation of this RTL failed ``write_abandon`` with the port not idle
in reset: ``rst | port_request && !port_withdrawn`` binds as
``(rst | port_request) && !port_withdrawn``, so the gate stayed shut in
reset. The parentheses are in place.

Attempt C: loads and clears on the ungated clock
------------------------------------------------

The four load and four clear flops run on the ungated clock, so a load left by
a withdrawn write ends at the next edge, and the register's select reads
flops only. At 1.0 GHz three endpoints missed by up to 102.4 ps
(``csr_awaddr[5]`` into a load flop): three of the load flops took their clock
from trunk nets of the cfg_clk tree at 51.8 to 83.7 ps, against 190 ps at the
leaves, because the leaf choice took any net in reach. A trunk net in reach is
now passed over for a leaf near the median arrival. Two mappings of that flow
were compared:

============================== ================ ================ ==========
Release 3.1 mapping            1.0 GHz setup    1.1 GHz setup    FF hold
============================== ================ ================ ==========
leaf weight 2 (the default)    -96.7 ps, 2      -278.7 ps        -25.6 ps
leaf weight 30                 -89.7 ps, 1      -271.7 ps        met
endpoint weight 6              -222.5 ps        -404.5 ps        met
============================== ================ ================ ==========

The leaf weight of 30, which release 2.3 already used, keeps each new flop
beside the clock leaf that it taps, and is release 3.1's setting.

Release 2.3
-----------

Release 2.2's layout has 22 ``OAI22x1``, 25 ``AOI22x1`` and 25 ``AO22x1`` free,
and the read data and lane register muxes map onto 32 or more of one of them. Mapped
without ``AO22x1`` and ``OAI22x1``, the assignment now gives 9 ``AOI22x1``
with their inverters as ``AO22x1``. The patch check then failed at ``CTRL``
bits 0 and 1 and at ``spare_c15_flop_0`` (release 2.2's ``STOP_ON_ERROR``),
whose spare clock gate takes its clock above the register port's gate: the
extraction had rewired the data pins of registers whose only change was the
port gate's enable. Such registers are now left alone (10 on release 2.3, 11 on
3.1), and ``spare_c15_flop_0`` holds its state through its data pin while the
port's gate is off. Two of release 2.2's spares (``spare_c06_xor2_0``,
``spare_c15_ao22_0``) drive nothing once their loads move to the new logic; the
spare check refused the list that still named them, and the flow now drops
them from the list of uses. Release 2.2 was rebuilt to its checksum with the
final flow.

Result at 1ab40f2
-----------------

=================================== ============================ ============================
                                    Release 3.1 (on 3.0)         Release 2.3 (on 2.2)
=================================== ============================ ============================
new / changed registers             25 / 50 (11 covered by the   25 / 51 (10 covered)
                                    port gate's new enable)
changed clock gate enables          the register port's          the register port's
spares used                         238 in 29 clusters           198 in 26 clusters
nets touched, router violations     364, 0                       317, 0
flat timing, 1.0 GHz SS setup       -89.7 ps (1 endpoint,        -496.3 ps (lane flops and the
                                    ``csr_wdata[9]``)            port gate's enable)
flat timing, hold SS / FF           met / met                    -18.5 / -18.3 ps
ECO stage (1.1 GHz, scan_en free)   core_clk -36.8 ps, cfg_clk   core_clk -127.6 ps, cfg_clk
                                    hold FF +3.2 ps              hold SS -52.9 ps
final DEF (not released)            ``4115bd38e1bff4558d2983``   ``fd8eed2300a5b1ba73d97c97``
                                    ``be8ea01b38``               ``23396fa0``
=================================== ============================ ============================

The flow's checks on bad inputs rejected each of their inputs on both
releases (damaged data pin and clock-gate enable, moved register, unmatched
gate, the base without its renaming on 2.3, a copy without
``03_register_reset.patch``, a changed final DEF). Release 3.1's layout
repeated to the same checksum in a second run. The change's nets on release
3.0's congestion map: 339 nets, 27,141 um routed against 25,059 um of straight
distance (worst ratio 2.67), 32 of them crossing overflowed gcell edges
(``doc/eco-congestion-3.1.png``). Pictures: ``doc/layout-3.1.png``,
``doc/layout-2.3.png``.

Not done: the hold buffer counts of the changed layouts, power and IR before
and after beyond sign-off's figures (run 42), and slack tables at every touched
pin. The boundary of each patch (new nets matched to base nets) is still taken
on random signatures alone; the patch check and sign-off's equivalence are
what stand behind it.
