Run 23: rehearsal of the metal-only ECO
=======================================

``make eco-rehearsal`` on the layout of bfc8e9c (release 2.1's base, in
``build/layout``), which applies ``tests/cases/eco_rehearsal.patch`` to a copy
of the tree in ``build/eco-rehearsal``, then sign-off of the result with
``signoff/moth_pbc_eco.toml``, the function, logic and timing groups, for each
grade with its own ``--out``. The change is never released.

Change
------

The patch sets the version field of the ``ID`` register to 2 (``0x4D50_0210``)
and adds ``STATUS`` bit 4, ``BACKPRESSURE``, a new core_clk register in the
event counters that is 1 after a clock in which a lane had a beat and no credit
while the primitive input stalled. Its inputs come from the broadcast at the top
edge and the primitive input at the left. The copy of the testbench follows the
new ``ID`` and the reserved ``STATUS`` bits. The flow (``eco/README.rst``)
resynthesizes the copy, finds the changed registers by simulated signatures
against the routed netlist, maps their new logic onto the masters of free
spares, picks the nearest free spare of each master, checks the connection list
by simulation, and wires and routes only the touched nets on the routed base
(``flow/eco_metal.tcl``).

.. code-block:: text

   registers: 10702 in the new netlist, 10701 also in the base, 1 new, 0 of the base not in the new netlist
   changed registers: 3
     u_csr.csr_rdata[4]$_DFFE_PP_
     u_csr.csr_rdata[8]$_DFFE_PP_
     u_csr.csr_rdata[9]$_DFFE_PP_
     new: u_perf_count.backpressure$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)
   patch cone: 13 gates of the new netlist, 37 inputs, 4 endpoints
   u_perf_count.backpressure$_DFF_P_: SDFHx1_ASAP7_75t_R -> spare_c16_flop_0 at (44.44, 123.39), 15.8 um from its aim
   clusters: spare_c06 spare_c07 spare_c08 spare_c15 spare_c16 spare_c17 spare_c18
   ECO nets: 29, connections: 108
   eco: 108 pins connected, 29 nets added, 76 nets touched, wires of 47 taken up
   eco: detailed route leaves 0 violations

The 13 gates mapped to 28 spare gates (7 ``AO22x1``, 4 ``AOI21x1``, an
``AOI22x1``, 5 ``INVx1``, 4 ``NAND2x1``, 4 ``NOR2x1``, 3 ``OAI21x1``) and the
spare flop, in seven clusters from c06 at (23, 112) um to c18 at (77, 150) um,
93 um apart (Manhattan). Each cluster has one ``AO22x1``, so the seven of them
spread the patch, up to 74 um from where each gate aimed.

The patch check passed (every register's next state, memory input and output
equal on fresh signatures), and ``make eco-check-bad`` then rejected a
connection list with one data pin moved to another net:

.. code-block:: text

   eco-check-bad: rejected (FAIL u_perf_count.backpressure$_DFF_P_: next state differs)

Verdicts
--------

``make eco-rehearsal ECO_THREADS=4`` in ``/work/main`` on bfc8e9c with this
record's changes, with ``build/layout`` rebuilt by ``make layout-final`` (its
``final.def`` has the checksum of the release, ``053e7313...``). Sign-off
ran ``--only function,logic,timing`` with ``signoff/moth_pbc_eco.toml``, one
grade after the other, into ``build/eco-rehearsal/signoff-1000`` and
``signoff-1100``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 194 s
   PASS  slack        42 of 42 items passed, 439 s
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  rtl          6 of 6 items passed, 492 s
   PASS  gatesim      22 of 22 items passed, 657 s
   SIGNOFF PARTIAL moth_pbc-eco (not signed off): 19 passed; not run: lock, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

   PASS  frozen       3 of 3 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  rtl          6 of 6 items passed, 402 s
   SIGNOFF PARTIAL moth_pbc-eco-1100 (not signed off): 19 passed; not run: lock, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

All 19 checks of the three groups passed in each grade (size, structure, design,
frozen, crossings, electrical, parasitics, corners, slack, equiv, coverage, rtl,
bench, gatesim, mutants, exceptions, clocks, constrained, sdc). PARTIAL is the
verdict of a run with ``--only``: the layout, deck and project groups were not
run on the ECO result.

``frozen`` compares the result with ``build/eco/base.def``, the released DEF:

=============== ======== ========
Figure          1.0 GHz  1.1 GHz
=============== ======== ========
cells_added     0        0
cells_removed   0        0
cells_resized   0        0
cells_moved     0        0
nets_rerouted   81       81
base_layers     0 changes
pins            0 changes
outline         0 changes
=============== ======== ========

The flow's own count is 76 touched nets and 29 new ones; the sign-off command
counts 81 nets whose wires differ from the base.

Timing
------

Worst paths of the whole block, sign-off command, mode func:

=============================== ============================================ =========== ===========
Check                           Path                                         1.0 GHz     1.1 GHz
=============================== ============================================ =========== ===========
setup at SS                     ``l2_rdata[222]`` to the L2 read slice's     +114.0 ps   +23.0 ps
                                ``main_beat[222]``
hold at FF (both modes)         ``beat_head_data[224]`` to the return        +8.2 ps     +8.2 ps
                                buffer's ``wd_in[224]``
hold at SS                      scan hop ``pending[58]`` to ``pending[26]``  +34.0 ps    +34.0 ps
=============================== ============================================ =========== ===========

These are the base's paths, whose cells and wires the ECO did not touch. The
base's sign-off runs (run 24) give +111.1 and +20.1 ps for the same setup path:
the 2.9 ps differ in the input's budget, which counts from a register near
the mean clock arrival. The base run took ``line_set[4][4]`` of the slot table
(arrival 302.9 ps), the ECO run ``stored[81]`` of the record FIFO (300.0 ps),
since the spare flop joined the tree. Hold is the same to 0.1 fs.

The rewired registers, worst path to each data pin, against the base (run 24):

====================================== ================= ================= =================
Endpoint and check                     Base, 1.0 GHz     ECO, 1.0 GHz      ECO, 1.1 GHz
====================================== ================= ================= =================
``csr_rdata[8]`` setup at SS           +558.0 ps         +184.9 ps         +54.4 ps
``csr_rdata[9]`` setup at SS           +537.2 ps         +220.8 ps         +129.8 ps
``csr_rdata[4]`` setup at SS           +554.0 ps         +304.5 ps         +159.8 ps
``spare_c16_flop_0`` setup at SS       (unused spare)    +216.0 ps         +125.0 ps
``csr_rdata[8]`` hold at FF            +70.0 ps          +30.7 ps          +30.7 ps
``csr_rdata[9]`` hold at FF            +63.4 ps          +54.8 ps          +54.8 ps
``csr_rdata[4]`` hold at FF            +73.1 ps          +67.7 ps          +67.7 ps
``spare_c16_flop_0`` hold at FF        (unused spare)    +60.2 ps          +60.2 ps
====================================== ================= ================= =================

The read data of ``csr_rdata[8]`` now passes five spares in four clusters and
loses 373 ps of setup slack at 1.0 GHz, and its worst path at 1.1 GHz starts at
``csr_araddr[8]``. It keeps +54.4 ps. No repair was needed, so none was made.

First attempt
-------------

The first rehearsal ran on a layout of c01cd9a with the spare stage as it stood
before it was committed, with ``ECO_REHEARSAL_BASE`` set to that layout. Its sign-off ended with
ERROR in rtl, structure, crossings, equiv, frozen and gatesim and FAIL in
parasitics, in both grades. The cause was in the spare stage: the tie cell of
each cluster and the net that it drives were both named ``spare_cNN_tie``, and
the sign-off command's netlist reader refused the ECO's final netlist, which
had one name for two objects. The spare stage now names the cell
``spare_cNN_hold``; the fix is part of cf83a2c, and run 21 lists it among the
faults found on the way. The rerun on the layout rebuilt with the fix gave
SIGNOFF PARTIAL with 19 passed and none failed in both grades, ``cells_added``
0 and ``nets_rerouted`` 91. Its console output was kept in a build folder that
no longer exists, so only these figures of it are given here.

Not run
-------

The layout group (placement, macros, grid, routing, antenna), the decks (drc,
lvs), power and IR drop, and the project's own checks were not run on the ECO
result. The ECO writes no timing abstracts. The patch is not minimal: each
cluster holds one ``AO22x1``, so the seven of them spread the logic over seven
clusters, and the mapping does not weigh how scarce a master is.
