Metal-only ECO
==============

A functional change after the release is made in metal only, on the spare cells
of the released layout. The released RTL, scripts and layout stay as they are.
The change is a patch of the RTL and, where the ports or registers change, of the
testbench, kept in ``eco/`` and applied to a copy of the released tree. The copy
is synthesized, and the registers whose next state differs are wired to new
logic built from free spares. Only the nets whose pins change are routed again.
No cell of the base is added, moved, resized or removed, fillers and taps
included.

Flow
----

``make eco`` runs every step below in ``build/eco``. Each step is also a target
of its own.

===================== ===========================================================
Target                Step
===================== ===========================================================
``eco-base``          rebuilds the released layout from its commit (see below)
``eco-base-check``    compares the rebuilt final DEF with the released checksum
``eco-tree``          copies the released tree to ``build/eco/src``, adds the ECO
                      scripts of this tree and applies ``eco/*.patch``
``eco-synth``         synthesizes the patched copy, with its own kit copy
``eco-patch``         finds the changed registers, maps their new logic onto
                      spare masters, chooses the spares and checks the result
``eco-layout``        wires the spares into the routed base and routes the
                      touched nets (``flow/eco_metal.tcl``)
``eco-views``         writes the final DEF, netlist, SPEF and GDS by the rules of
                      the layout flow
``eco-signoff``       runs sign-off on both grades from the patched copy
``eco-check-bad``     shows the patch check failing on a damaged connection list
``eco-rehearsal``     the whole flow with the rehearsal change (see below)
===================== ===========================================================

=================================== ===============================================
File                                Content
=================================== ===============================================
``eco/eco.mk``                      the make rules above
``eco/patch.py``                    netlist comparison, spare choice and the check
                                    of the patched netlist
``eco/base.txt``                    release commit and checksum of its final DEF,
                                    written at the release
``eco/*.patch``                     the change itself, for ``patch -p1``
``flow/eco_metal.tcl``              the wiring and routing on the routed base
``signoff/moth_pbc_eco.toml``       sign-off of the result
``tools/eco.mk``, ``eco_map.tcl``   synthesis of the patch onto the spare masters
``tests/cases/eco_rehearsal.patch`` the rehearsal change
=================================== ===============================================

Finding the change
------------------

``eco/patch.py extract`` reads the base's routed netlist (``final.v``), the
synthesized netlist of the patched copy and the Liberty functions of the cells.
Register outputs (by register name, which synthesis keeps), memory outputs and
input ports are the common inputs of both netlists. Each gets a random signature
of 8,192 bits, and every net of both netlists is simulated from them. Half of
the bits are drawn with a bias of 1/4, 1/16 or their complements, so that
address decodes and other rare terms are seen too. ``scan_en`` is held at 0,
and the scan outputs are not compared.

A register's next state is taken behind its clock gates: where the gate's
enable is 0 the register keeps its state. A register whose next state differs
from the base's is changed, and a register that the base lacks is new. A
changed register whose clock root or clock enable differs, a changed output
port or a net that reaches an input the base lacks stops the step, because
these need a spare clock gate or a port buffer that the flow does not wire.

From the data pin of each changed or new register the new netlist is walked
back. The walk stops at a net whose signature, or its complement, equals a net
of the base. Of several such nets the one driven nearest to the register is
taken. Clock nets, constant nets and the spares' own nets are never reused. The
gates passed on the way form the patch, which is written as a module of plain
assignments (``patch.v``).

Spares
------

The patch is synthesized for area with only the masters of the free spare gates
allowed (``tools/eco_map.tcl``). A spare is free while no output of it drives a
load, so a second ECO on a patched layout finds the spares that the first one
left. Each mapped gate aims at the centre of the base pins that it connects and
of the gates around it. The gates with most base pins take the nearest free
spare of their master first. A new register takes a spare scan flop, whose
scan enable and scan input stay on the tie net, and its clock pin joins the
nearest leaf net of the same clock that is behind no clock gate.

``eco/patch.py verify`` then applies the connection list to the base netlist
and simulates it against the new netlist on other random signatures. Every
register's next state, every memory input and every output but the scan
outputs must agree, otherwise the step fails. ``make eco-check-bad`` wires one
register's data pin of the list to another net and checks that this step then
fails with ``next state differs``.

Wiring and routing
------------------

``flow/eco_metal.tcl`` reads the base's ``final.odb`` and its parasitics for
the timing before the change. It disconnects each spare pin from its tie net
and each changed register's data pin from its old net, and connects them to the
base nets and to the new nets that the connection list names. The spares and
their tie nets are dont_touch, which is lifted for the edit and set again after
it, so that no later repair sizes the used spares. Every net that lost or gained
a pin, tie nets and the old data nets included, loses its wires and is routed
again between ``global_route -start_incremental`` and ``-end_incremental``,
then by ``detailed_route``. The stage fails on any router violation. The old
logic stays in place, with its outputs unloaded.

The result is written as ``11_fill.odb`` of the ECO's layout folder, because
the fillers are untouched, and ``flow/final.tcl`` and the GDS rule of the
layout flow write the views from it. The stage reports timing of the whole
block before and after (``eco_base_summary.txt``, ``eco_metal_summary.txt``)
and the setup and hold paths to every rewired register
(``eco_metal_setup.rpt``, ``eco_metal_hold.rpt``). Timing is repaired only if
these show a miss, and then only with free spares (a buffer or a stronger
gate) and routing. The rehearsal needed none.

The released base
-----------------

The base is rebuilt, not kept, because a routed database is not committed.
``eco/base.txt`` names the release commit and the MD5 checksum of its
``final.def``, one ``name value`` pair a line::

   commit 0123456789abcdef0123456789abcdef01234567
   final_def_md5 0123456789abcdef0123456789abcdef

``make eco-base`` checks out that commit as a git worktree in
``build/eco-base/COMMIT`` and runs ``make layout-final`` there, at the layout's
pinned eight threads, with its own synthesis and kit copy. ``make
eco-base-check`` fails unless the rebuilt ``final.def`` has the released
checksum. ``eco/base.txt`` names release 2.1, bfc8e9c, whose ``final.def`` has
the checksum ``053e73138b3b5a21be1e4caa67700973``. ``make eco-base-check``
rebuilt it in a worktree and found that checksum, as did the release's clean
run and ``make layout-final`` in another checkout, all on one machine (run
24). An earlier worktree build of c01cd9a (release 2.0, without spares), on
another machine, also gave its ``build/layout`` DEF byte for byte.

The patched copy is made from the files of the base's worktree, not from the
current tree, so that later changes on the main line never enter the ECO. Only
the ECO's own scripts (``ECO_FLOW_FILES`` in ``eco/eco.mk``) are taken from the
current tree. ``make eco`` stops at its first step when ``eco/base.txt`` names
no commit or the rebuilt DEF differs from its checksum.

Sign-off
--------

``signoff/moth_pbc_eco.toml`` includes the same limits, power sources and grade
file as ``signoff/moth_pbc.toml`` and repeats its port budgets, macros and
listed exceptions. Its netlist is the synthesis of the patched copy, and its
layout the ECO's ``final.def`` and ``final.gds``. Its ``[frozen]`` table starts
from the base's ``final.def`` and keeps the base layers, pins and outline, so
that sign-off fails on any cell or filler that moved. It runs from the root of
the patched copy, so that the RTL and the testbench are the patched ones::

   cd build/eco/src
   signoff run signoff/moth_pbc_eco.toml --only function,logic,timing -j 4 --out ../signoff-1000
   signoff run signoff/moth_pbc_eco.toml -D grade=-1100 --only function,logic,timing -j 4 --out ../signoff-1100

Rehearsal
---------

``make eco-rehearsal`` runs the flow in ``build/eco-rehearsal`` with
``tests/cases/eco_rehearsal.patch``, a change that is never released. It sets
the version field of the ``ID`` register to 2 (``0x4D50_0210``) and adds
``STATUS`` bit 4, ``BACKPRESSURE``, a new core_clk register that is 1 after a
clock in which a lane stalled for want of credit while the primitive input
stalled. Its inputs come from the broadcast at the top edge and from the
primitive input at the left edge. The testbench's copy of the ID and of the
reserved ``STATUS`` bits follows the change. The rehearsal copies the current
tree and takes the layout of ``LAYOUT_DIR`` as its base, or
``ECO_REHEARSAL_BASE``.

The rehearsal was last run on release 2.1's layout (bfc8e9c, rebuilt with the
release checksum) and is recorded as run 23. It changed the data pins of
``csr_rdata[4]``, ``[8]`` and ``[9]`` and added one register. The patch of 13
gates of the new netlist mapped to 28 spare gates and one spare flop in seven
clusters (c06, c07, c08 and c15 to c18), with 29 new nets. The router left no
violation. Sign-off with ``--only function,logic,timing`` gave:

============ ======== ============ =========== ============= ==============
Grade        Verdict  Checks       Setup (ps)  Hold (ps)     nets_rerouted
============ ======== ============ =========== ============= ==============
1.0 GHz      PARTIAL  19 passed    +114.0      +8.2          81
1.1 GHz      PARTIAL  19 passed    +23.0       +8.2          81
============ ======== ============ =========== ============= ==============

``frozen`` found no cell added, removed, resized or moved. The worst setup and
hold paths are the base's. The patched ``csr_rdata[8]`` lost 373 ps of its
setup slack at 1.0 GHz through five spares in four clusters and keeps +54.4 ps
at 1.1 GHz. The layout, decks and project groups of sign-off were not run on
the result. The first attempt, on a layout of the spare stage before it was
committed, failed on a name that a tie cell and its net shared; run 23 gives
its verdicts and the fix.
