Run 25: release 2.2's change, estimate and mapping onto spares
===============================================================

The change of release 2.2 (``L2_ERROR_INFO`` at ``0x02C``, ``CTRL.STOP_ON_ERROR``
and ``ID`` version 2; *Moth-PBC interface*, Registers) estimated from the
resynthesized RTL against the spares of release 2.1, then mapped onto them,
wired and routed on release 2.1's base layers by ``make eco`` (``eco/README.rst``).

The figures below come from runs on this machine on 2026-12-23: ``make eco`` of
the tree at c67f6e9 (the same ``eco/patch.py`` and ``eco/01_l2_error.patch`` as
the release, ef1ce91), and ``make eco-patch`` with ``ECO_DIR=build/est/COMMIT`` and
``ECO_PATCHES`` set to ``git diff bfc8e9c COMMIT -- rtl`` for the two earlier
builds of the RTL, with the flow of 1e6a81c (the extraction and the mapped gates
are the same in both; the spare counts of those two builds are that flow's). The base is release 2.1 (bfc8e9c),
rebuilt by ``make eco-base`` with the released checksum of its final DEF.

Spares of release 2.1
---------------------

26 clusters, each with one ``AO22x1``, ``AOI21x1``, ``AOI22x1``, ``BUFx2``,
``ICGx1``, ``NOR2x1``, ``OAI21x1``, ``OAI22x1``, ``XOR2x1`` and ``TIEHIx1``,
three ``INVx1``, two ``NAND2x1``, two ``SDFHx1`` and two ``TIELOx1`` (one of
them holding the spare inputs): 364 gates, 26 clock gates and 52 flops in all
(*Moth-PBC design plan*, Spare cells). The change's logic lies at the left edge
(register file, primitive input), in the miss tracking of the cache core and in
the L2 read slice at the right; about a third of the clusters lie within the
mapping's reach of 60 um of it, about 100 gates and 16 flops, which is the
spare plan's figure for one change.

Estimate: registers
-------------------

The extraction on the synthesized netlist of each RTL build found the same
registers in all three: 11 changed and 14 new, 10,715 registers against the
base's 10,701.

============================================ =================================================
Registers                                    Change
============================================ =================================================
``u_csr.csr_rdata[0..5]``, ``[8]``, ``[9]``  read data: the new address, version 2 of ``ID``,
                                             ``CTRL`` bit 2
``u_csr.csr_rresp[1]``, ``csr_bresp[1]``     ``0x02C`` answered OKAY
``u_cache_core.u_prim_in.prim_ready``        the stop on error
new: ``l2_error_info[0..5]`` (miss tracking) the report, behind a new clock gate
new: ``u_l2_read_slice.error_beat[0..5]``    ID and response of the held beat
new: ``u_csr.control[2]`` (cfg_clk)          the setting, behind a new clock gate
new: ``u_perf_count.stop_on_error_seen``     the setting's core sample
============================================ =================================================

Two clock gates are new, ``u_cache_core.clockgate$_384`` for the six report
registers and ``u_csr.clockgate$_1`` for ``control[2]``. Release 2.1's flow
refused both kinds (a register behind a clock gate needed a spare clock gate,
which it did not wire: read from release 2.1's ``eco/patch.py``, not run to
that step), and its register in the cfg_clk domain and its changed output
registers were outside what the rehearsal had tried. Release 2.1's extraction,
run on 2.2's netlist, found only 5 of the 11 changed registers: with 8,192
random vectors the read data of the new address went unseen. The flow now
draws 65,536.

Estimate: gates by master, and the RTL built three ways
-------------------------------------------------------

The function is the same in all three builds; only how the RTL builds it
differs (commit messages of fad1a7c, ccf4bb5 and 98707ce).

=============== ========= ======== ================================================ ==================================
RTL             Patch     Mapped   Mapped gates by master                           Result
                cone      gates
=============== ========= ======== ================================================ ==================================
fad1a7c         77        137      27 AO22, 16 AOI21, 2 AOI22, 22 INV, 27 NAND2,    refused: ``no free spare
                                   32 NOR2, 10 OAI21, 1 OAI22                       AO22x1_ASAP7_75t_R is left``
ccf4bb5         50        67       7 AO22, 6 AOI21, 16 INV, 14 NAND2, 17 NOR2,      128 spares in 18 clusters
                                   7 OAI21
98707ce         32        42       1 AO22, 2 AOI21, 19 INV, 5 NAND2, 5 NOR2,        96 spares in 16 clusters
(release 2.2)                      8 OAI21, 2 XOR2
=============== ========= ======== ================================================ ==================================

The first build rebuilt the register read mux: 27 ``AO22x1`` and 32 ``NOR2x1``
against 26 of each on the whole die, so it could not be made in metal. The
second kept the read mux and the input's ready term as nets of the base
(``(* keep *)``) and joined the new terms after them (67 gates). The third took
``prim_ready`` from the released ready term in one gate beside the register,
loaded ``L2_ERROR_INFO`` only on the first error with no reset or clear term
(it reads 0 while the flag is 0), and applied the new ``ID`` version after the
kept mux (42 gates). The design review of the change (*Moth-PBC design review*,
Review of release 2.2's change) read each build's function.

Mapping
-------

``make eco`` at c67f6e9, from ``build/eco/patch/assign.rpt``:

.. code-block:: text

   spares used: 96 (1 AO22x1, 1 AOI21x1, 1 AOI22x1, 14 BUFx2, 4 ICGx1, 39 INVx1, 7 NAND2x1,
                    4 NOR2x1, 5 OAI21x1, 4 OAI22x1, 14 SDFHx1, 2 XOR2x1)
   clusters: 16 (c05 c06 c07 c08 c09 c10 c11 c12 c13 c14 c15 c16 c17 c19 c20 c22)
   verify: the patched base equals the new netlist at every register, macro input and output
   eco: 303 pins connected, 96 nets added, 175 nets touched, wires of 79 taken up
   eco: detailed route leaves 0 violations

Of the 96 spares, 42 are the mapped gates (7 of them built from a larger master:
two inverters from ``NAND2x1`` and an ``AOI21`` from an ``AOI22x1`` with the
extra input joined to another, a ``NOR2`` from an ``OAI22x1`` with both pairs
joined, and three ``OAI21`` from ``OAI22x1`` with one input on the cluster's
tie net), 14 are the new registers, 4 the clock gates (the report registers'
gate cloned into c08, c09 and c16, so that each drives two flops in its own
cluster, and ``control[2]``'s in c15), 11 the hold delay of the five slice
registers fed from ``l2_rid`` and ``l2_rresp`` through one to three buffers
(two inverter pairs for each of those one buffer deep), 8 the hold delay of
four chain hops, and 17 buffers and inverter pairs on long or loaded nets. No
tie-high cell is used. Each cone stays in one to three clusters. The most used
clusters are c15 (the register file at the left edge: 15 spares), c16 and c06
(11 each).

Clock gating and clocks
~~~~~~~~~~~~~~~~~~~~~~~

The six ``L2_ERROR_INFO`` registers hold their state behind the spare clock
gates of ``clockgate$_384``, whose enable is the first error beat; the
``control[2]`` register behind ``clockgate$_1``'s spare gate, enabled by a
``CTRL`` write. Each spare gate takes its clock from the net of the tree whose
arrival with the gate's delay comes nearest to the leaf beside it, and its test
enable from the nearest base gate's, on ``scan_en``. The six slice registers sit
behind the slice's clock gate like the slice's own registers, on nets of its
tree that feed other gates (arrival about 268 ps at the driver), not on the leaf
that the base clocks 40 ps later on purpose; those fed from ports through up to
three buffers are clocked about 42 ps ahead of that leaf for their hold time,
and no earlier than 5 ps ahead of the base's earliest flop.
``stop_on_error_seen`` is clocked every cycle from a core_clk leaf 12 um away.

Scan
~~~~

The 14 new registers joined the chains in seven segments, one for each clock
net, each through the chain hop of a flop on the same clock nearest to its
start, whose scan enable it shares; four hops took spare inverters or a buffer
for hold in shift. The scan chain check (``checks/scan_shift.py``, run in
``make checks``) shifts all 16 chains through the changed layout (run 27).

Long nets
~~~~~~~~~

For 17 nets the mapping found no free buffer or inverter pair within 30 um of
the driver (29 load groups), most beside the slice in c12 to c14 and at the
register file's edge, where the hold delays and the other nets had taken them;
those groups are driven unbuffered, and the router's electrical report after
the ECO (``eco_metal_electrical.rpt``) is empty: no slew, capacitance or fanout
violation.

Iterations
~~~~~~~~~~

Two layouts of the mapping before this one were run through the checks of
``make signoff`` and its frozen group:

1. Gates built from a larger master took a spare tie-high cell for an input
   held at 1. A spare tie-high cell has no connection in the base, and
   sign-off's ``[frozen]`` check counted each one used as a cell added:
   ``cells_added`` 3 (the rehearsal: 1), with ``base_layers`` passing. The
   mapping now joins the extra inputs to the gate's own inputs instead
   (``cells_added`` 0 in a ``--only frozen`` run).
2. The hand-off timing check (abstract against flat) failed at 24.2 ps against
   its 10 ps: error_beat[3] tapped the slice's late leaf from 62 um, slowing it
   and making it the latest of the tree (core_clk 320.3 ps with 77.4 ps of
   skew, against 302.6 / 59.9 in release 2.1), and the abstract's insertion
   range widened by that much. With the slice registers on the nets that feed
   the slice's gates it read 10.4 ps, then 13.4 ps once those nets no longer
   slowed the late leaf but the two registers one buffer behind ``l2_rresp``
   were clocked beside a leaf driver, 8 ps ahead of the earliest flop of the
   base. The floor of 5 ps under the earliest flop and a second inverter pair
   for those two registers gave 6.8 ps at SS and 7.3 ps at FF (release 2.1:
   6.9 and 7.4) and a clock tree of 302.8 / 60.0 ps.

Timing after the ECO, router's timer
------------------------------------

Flow constraints (909 ps), from ``eco_base_summary.txt`` and
``eco_metal_summary.txt`` in the ECO's layout folder:

=================== =============== ===============
Group               Base            ECO
=================== =============== ===============
core_clk setup SS   +20.2           +17.8
cfg_clk setup SS    +190.8          +119.8
core_clk hold SS    +35.1           +29.5
core_clk hold FF    +9.4            +6.5
cfg_clk hold FF     +18.2           +18.7
=================== =============== ===============

Slack at the touched pins, before (base) and after (ECO), hand-off mode
constraints with their 5% derates, ``make eco-endpoints``; setup in mode
``func`` at SS, hold at FF (the same in modes func and scan), ps:

===================================================== ======== ======== ======== ======== ======== ========
Pin                                                   Setup    Setup    Setup    Setup    Hold FF  Hold FF
                                                      1.0 base 1.0 ECO  1.1 base 1.1 ECO  base     ECO
===================================================== ======== ======== ======== ======== ======== ========
``prim_ready`` D                                      +221.8   +175.7   +130.8   +84.7    +41.8    +46.9
``csr_rdata[0]`` D                                    +291.9   +210.8   +200.9   +119.8   +55.1    +83.7
``csr_rdata[2]`` D                                    +527.0   +313.7   +413.5   +222.7   +61.4    +80.8
``csr_rdata[8]`` D                                    +554.4   +412.5   +408.5   +242.6   +70.8    +94.3
``csr_rresp[1]`` D                                    +846.4   +547.5   +664.4   +365.5   +18.3    +119.9
``csr_bresp[1]`` D                                    +797.9   +592.1   +615.9   +410.1   +20.4    +50.6
``error_beat[4]`` (``spare_c14_flop_0``) D            unused   +107.2   unused   +16.2    unused   +51.8
``error_beat[5]`` (``spare_c14_flop_1``) D            unused   +167.4   unused   +76.4    unused   +24.4
``error_beat[1]`` (``spare_c12_flop_1``) D            unused   +136.7   unused   +45.7    unused   +46.7
``l2_error_info`` gate (``spare_c08_icg_0``) ENA      unused   +418.4   unused   +327.4   unused   +124.7
``control[2]`` gate (``spare_c15_icg_0``) ENA         unused   +683.9   unused   +501.9   unused   +55.5
``stop_on_error_seen`` (``spare_c06_flop_0``) D       unused   +309.1   unused   +218.1   unused   +51.2
scan segment ``spare_c13_flop_0`` SI                  unused   +821.1   unused   +730.1   unused   +6.5
scan hop ``position[29][1]`` SI                       +793.1   +789.3   +702.1   +698.3   +36.8    +8.4
scan hop ``command[0]`` SI                            +1129.0  +1811.3  +947.0   +1629.3  +91.2    +26.8
===================================================== ======== ======== ======== ======== ======== ========

The full table of 50 pins, each mode, grade and corner, is written to
``build/eco/endpoints/`` by ``make eco-endpoints``. The least setup slack of a
touched pin is ``error_beat[4]`` at 1.1 GHz, +16.2 ps (``l2_rresp[0]`` through
its two inverter pairs); the least hold slack is the scan input of the slice's
segment into ``spare_c13_flop_0``, +6.5 ps at FF, then the chain hop into
``position[29][1]``, +8.4 ps. Sign-off's figures for the whole block are in
run 27.

What was not done
-----------------

The mapping's estimate of wire loads and clock arrivals is its own and was
checked only through the router's timing after routing, not stage by stage.
The extraction's 65,536 random vectors are a sample; the proof that the wired
layout does what the RTL says is sign-off's ``equiv`` (run 27).
