Metal-only ECO
==============

A functional change after the release is made in metal only, on the spare cells
of the released layout. The released RTL, scripts and layout stay as they are.
The change is a patch of the RTL, kept in ``eco/`` and applied to a copy of the
released tree; this tree's RTL, testbench and documents carry the changed
function. The copy
is synthesized, and the registers whose next state differs are wired to new
logic built from free spares. Only the nets whose pins change are routed again.
No cell of the base is added, moved, resized or removed, fillers and taps
included.

Flow
----

``make eco RELEASE=R`` runs the steps below from ``eco-base-check`` to
``eco-views`` in ``build/eco-R``, then the checks of the flow on bad inputs.
Each step is also a target of its own.

======================== ========================================================
Target                   Step
======================== ========================================================
``eco-base``             rebuilds the released layout from its commit (see below)
``eco-base-check``       compares the rebuilt final DEF with the released checksum
``eco-tree``             copies the released tree to ``build/eco/src``, adds the
                         ECO scripts of this tree and applies ``eco/*.patch`` in
                         the order of their names
``eco-tree-check``       requires the patched copy's RTL to equal this tree's
``eco-synth``            synthesizes the patched copy, with its own kit copy
``eco-patch``            finds the changed registers and clock gates, maps their
                         new logic onto spare masters, chooses the spares and
                         checks the result
``eco-layout``           wires the spares into the routed base and routes the
                         touched nets (``flow/eco_metal.tcl``)
``eco-views``            writes the final DEF, netlist, SPEF and GDS by the rules
                         of the layout flow
``eco-check-bad``        shows the patch check failing on a damaged data pin and
                         a damaged clock-gate enable
``eco-extract-bad``      shows the extraction refusing a register moved to another
                         clock gate and a clock gate that matches none of the base

``eco-picture``          draws the changed layout (``doc/layout-2.2.png``)
``eco-signoff``          sign-off of the function, logic and timing groups of both
                         grades from the patched copy (the rehearsal's)
``eco-rehearsal``        the whole flow with the rehearsal change (see below)
======================== ========================================================

=================================== ===============================================
File                                Content
=================================== ===============================================
``eco/eco.mk``                      the make rules above
``eco/patch.py``                    netlist comparison, spare choice and the check
                                    of the patched netlist
``eco/releases.txt``                every release, its base, commit, variant,
                                    patches and final DEF checksum
``eco/*.patch``                     the change itself, for ``patch -p1``
``flow/eco_metal.tcl``              the wiring and routing on the routed base
``flow/eco_slack.tcl``              setup slack and clock arrivals of the base, which
                                    order the spare choice
``flow/eco_picture.py``             the picture of the changed layout
``tests/cases/eco_bad_*.py``        the damaged inputs of the flow's bad checks
``signoff/moth_pbc_eco.toml``       sign-off of the rehearsal, from its patched copy
``signoff/moth_pbc.toml``           sign-off of releases 2.3 and 3.1
``tools/eco.mk``, ``eco_map.tcl``   synthesis of the patch onto the spare masters
``tests/cases/eco_rehearsal.patch`` the rehearsal change
=================================== ===============================================

Releases and their bases
------------------------

``eco/releases.txt`` lists every release of the block, one a line. A layout
release names its commit and its ``VARIANT``; a metal-only change names its
base release and the patches that, applied in order to the first layout
release's tree, give its RTL. Each line carries the MD5 checksum of the
release's ``final.def``, which later changes start from; a release without one
is not released yet. ``RELEASE`` chooses the change that the targets build
(2.3 by default), in ``build/eco-RELEASE``.

======= ====== ======== ======= ============================= ======================================
Release Base   Commit   Variant Patches                       Layout
======= ====== ======== ======= ============================= ======================================
2.1     --     bfc8e9c  --      --                            ``build/eco-base/bfc8e9c.../build/layout``
2.2     2.1    --       --      ``01_l2_error``               ``build/eco-2.2/src/build/eco``
2.3     2.2    --       --      ``01_l2_error``,              ``build/eco-2.3/src/build/eco``
                                ``02_lane_enable``,
                                ``03_register_reset``
3.0     --     4a8a3eb  compact --                            ``build/eco-base/4a8a3eb.../build/compact/layout``
3.1     3.0    --       compact ``02_lane_enable``,           ``build/eco-3.1/src/build/eco``
                                ``03_register_reset``
======= ====== ======== ======= ============================= ======================================

``make eco RELEASE=R`` first builds R's base and holds it to the base's
checksum (``eco-base-check``). A layout release is rebuilt from its commit in a
worktree (``make layout-final``, with its variant). A base that is itself a
metal-only change is built by this flow in its own folder (``make eco-release
RELEASE=BASE``, which rebuilds its own base in turn) and held to its checksum,
so release 2.3 rebuilds 2.1, then 2.2, then itself, each checked. Then it
copies the first layout release's tree, applies the patches
(``eco-tree``), requires the copy's RTL to equal this tree's (``eco-tree-check``),
wires the change (``eco-patch``, ``eco-layout``), writes the views
(``eco-views``), compares the final DEF with R's checksum where it has one
(``eco-final-check``) and runs the checks on bad inputs. ``make eco-release
RELEASE=R`` does the same without the tree check and the bad inputs, for a
release whose RTL is no longer this tree's (2.2 and 3.0 stay buildable as bases
this way). The layout stages of a change on the compact derivative run with its
settings (``flow/compact.tcl``).

``eco/superseded/03_register_reset.patch`` is the first form of the register
domain's repairs, which release 3.1's layout no longer uses. No target applies
it. It gives the same function with a load and a clear flip-flop for each
nibble, and runs as ``eco/03_register_reset.patch`` at commit 48e1a35.

The tree's ``rtl/``, ``tb/`` and documents carry the function of releases 2.3
and 3.1. The patched copy of 2.3 holds 2.1's tree with both patches, and that
of 3.1 holds 3.0's tree with the second patch; both give this tree's RTL.

A base that is a metal-only change
----------------------------------

In the routed netlist of a change, the registers that it added are named after
their spare flops (``spare_c08_flop_0`` and so on), while the synthesis of the
next change names them by their RTL. The extraction takes the base's
``spare_use.csv`` (``--base-renames``), in which each such flop is listed as
``register NAME``, and gives those registers of the new netlist their spares'
names, so that both sides simulate them from one state. A spare counts as free
only while no output of it drives a load: used spares, their nets and the clock
gates among them are logic of the base. The numbered nets of the change follow
those of the base's changes, and the changed layout's ``spare_use.csv`` carries
the base's uses after its own, so that the spare list of release 2.3 marks the
spares of both changes. ``make eco-extract-bad`` shows the extraction failing
on release 2.2's base with the renaming left out (``register names differ``).

Finding the change
------------------

``eco/patch.py extract`` reads the base's routed netlist (``final.v``), the
synthesized netlist of the patched copy and the Liberty functions of the cells.
Register outputs (by register name, which synthesis keeps), memory outputs and
input ports are the common inputs of both netlists. Each gets a random signature
of 65,536 bits, and every net of both netlists is simulated from them. Half of
the bits are drawn with a bias of 1/4, 1/16 or their complements, so that
address decodes and other rare terms are seen too. ``scan_en`` is held at 0,
and the scan outputs are not compared. The signatures are a sample, not a
proof: with 8,192 bits (release 2.1's flow) six of the 2.2 change's eleven
changed registers, the read data bits of the new address, went unseen. The
proof is sign-off's ``equiv``, which compares the ECO's final netlist with the
RTL.

Synthesis numbers its inferred clock gates anew, so each clock gate of the new
netlist is first matched to one of the base: by name where it is instantiated,
by the function of its enable where that is unique, then by the registers
behind it and by its child gates. A register's next state is taken behind its
clock gates: where the gate's enable is 0 the register keeps its state. A
register whose next state differs from the base's is changed, and a register
that the base lacks is new. A matched gate whose enable or test input computes
another function is rewired like a data pin. A register whose next state
differs only through such a gate's new enable is left alone, and one that the
changed gate clocks in the new netlist but not in the base (a spare clock gate
of an earlier change that takes its clock above the gate) holds its state
through its data pin while that gate is off. A gate of the new netlist that
clocks only new registers is a new clock gate. The step stops where

- a register's clock root differs from the base's,
- a register's clock gates are not those of the base: its enable changed but
  none of its gates did, or none of its gates is one of the base's
  (``moved_register`` in ``make eco-extract-bad``),
- a clock gate matches no gate of the base and clocks registers of the base
  (``unmatched_gate`` in ``make eco-extract-bad``),
- an output port or a macro input that the base lacks appears, or an output
  port changes other than through its register,
- a net reaches an input that the base lacks.

From the data pin of each changed or new register, and from the enable of each
changed or new clock gate, the new netlist is walked back. The walk stops at a
net whose signature, or its complement, equals a net of the base. Of several
such nets the one driven nearest to the register is taken. Clock nets,
constant nets and the spares' own nets are never reused. The gates passed on
the way form the patch, which is written as a module of plain assignments
(``patch.v``).

Moving a pin, and the scan mux
------------------------------

A change whose new next state leaves the base's gates in the path but needs
another value at one of their inputs is cheaper, and faster, as a move of that
input than as a new cone after the last gate. With ``--substitute-pins`` the
extraction tries, for each changed register whose data net has a single load,
every input pin of the gate that drives it and of the gates one level further
back: it forces the pin to 0 and to 1 in the base's simulation, derives the
value that the pin must take where it matters, and looks for a net of the new
netlist in the register's new cone that carries it. A move is taken where the
net needs fewer new gates than the register's own cone, or as many where the pin
is not the gate's deepest input (the gate's late path then stays as it was).
A signature match can be luck where the pin matters
only in rare states (an address decode behind a handshake), so each move is
checked on every combination of the inputs that its cones read, where they
read 16 or fewer, and otherwise on four more random samples; a candidate that
fails is reported and passed over. The nets behind a moved pin change their
function and are no boundary of the patch. On the lane enables each bit of the input register takes its mask from
an AND placed in front of the base's entry mux (``AO32/A1`` moved).

With ``--scan-capture PATTERNS``, a changed register whose new next state
equals the base's wherever an early select is 0, and a value of few gates where
the select is 1, takes that value through its scan mux: its scan enable becomes
``scan_en`` or the select, and its scan input ``scan_en`` AND the chain OR the
other polarity of ``scan_en`` (from the inverter that drives the flop's scan
enable) AND the value. Its data path stays as the base has it. The selects are
outputs of new registers. Registers with one select share one scan-enable gate.
A register so changed is no scan hop for a new segment. In functional mode
(``scan_en`` at 0) the flop loads the value when the select is 1; in shift it
takes the chain as before, which the project's scan check flushes. The lane
enables take the register read data of bits 0 to 15 this way, selected by the
registered ``lane_read``.

Further options for a large change: ``--avoid-masters`` leaves a master that
each cluster has once out of the mapping, ``--more-rewrites`` also builds NOR2,
NAND2 and inverters from AOI21, AOI22, OAI21 and OAI22 with inputs joined,
``--rewrite-cost`` sets the um that a built gate costs against a spare of its
own master, ``--pair-loads`` the loads that an inverter pair drives in a
buffer's place and ``--buffer-reach`` how far from a driver its buffer may sit.
``--port-repeaters PORTS`` gives each named input port whose patch loads lie
farther than ``--repeater-step`` um from it a chain of spare repeaters: the
first within ``--repeater-reach`` um of the port, chosen so that its wire on to
the loads is shortest, then one near every further ``--repeater-step`` um
towards the loads, each driving the next and the last the loads. A repeater is
a spare of ``--repeater-masters`` (AO22x1 with A1 and A2 joined, XOR2x1, or
BUFx2), whose other inputs keep the cluster's tie net, as a free spare's
already do. The port then carries a short net, as the block's own input
buffers keep it. The timing abstract gives an input the capacitance of its
whole net, and the longer an unbuffered port net runs, the further the port's
slack in the abstract falls short of flat timing (on release 2.3 by up to 61 ps
at SS on 42.8 fF, beyond the 68 ps that every register port input shares;
runs 45 and 48). The heaviest port nets choose first, and the chains are built after
every other spare choice, so that the rest of the patch and the names of its
nets stay as they are without them.
``ECO_OPTIONS_R`` in ``eco/eco.mk`` holds the settings of release R's change;
release 2.2 takes none, so that it rebuilds to its checksum.

Spares
------

The patch is synthesized for area with only the masters of the free spare gates
allowed (``tools/eco_map.tcl``). A spare is free while no output of it drives a
load, so a second ECO on a patched layout finds the spares that the first one
left.

Each mapped gate aims at the centre of the base pins that it connects and of
the gates around it. The cones of the endpoints with the least setup slack in
the base (``flow/eco_slack.tcl``) choose first. A new register has no slack in
the base, so the cones named by ``--first-cones`` (in the order of the
patterns) choose before all of them: those whose data come from input ports
through several gates and so spend the port's budget. With ``--data-weight``
a new register chooses its flop before the gates of its cone, and the gate
that drives its data pin aims at the flop with that weight, so that the gate
sits beside the flop and the wire from the input port runs to the flop's
cluster, as its clock does. Within a cone, gates with the
most base pins choose first, and of those the ones whose master has the fewest
free spares, so that a scarce master (one ``AO22x1`` a cluster) goes where it
is needed most. A spare outside the clusters that the cone already uses costs a
penalty, so that each cone stays in as few clusters as its reach allows. A gate
with no free spare of its master in reach is built from a larger master with
its extra inputs tied to the cluster's tie net (0) or joined to another input
of the gate: an inverter from a ``NAND2x1`` with both inputs joined, an
``OAI21x1`` from an ``OAI22x1`` with one input at 0, a ``NOR2x1`` from an
``OAI22x1`` with both pairs joined. No spare tie-high cell is used: such a cell
has no connection in the base, and sign-off's ``[frozen]`` check counts it as
a cell added.

A larger master stands in only while enough of it are left for the gates still
to come that need it. Where the mapping takes more ``AOI22x1`` than the base
has free, an ``AOI22x1`` whose only load is an inverter is assigned as an
``AO22x1`` and the inverter goes (release 2.3 takes 22 and needs none). A
spare of an earlier change whose loads the change moves to new logic drives
nothing afterwards and leaves the list of uses.

A new register takes a spare scan flop. A new register behind a new clock gate
takes a spare clock gate, cloned into each cluster of its registers so that
each clock net stays short; its clock comes from the net of its parent's tree
whose arrival, with the gate's delay, comes nearest to that of the leaf beside
it, its enable from the patch and its test enable from the base clock gate
nearest to it. Where a new gate's enable implies those of gates above it, the
spare gate may sit on the tree above them. With ``--new-gates hold`` a new
register holds its state through its data path on the leaf of the gate's parent
instead, and no spare clock gate is used. A register behind no new gate takes,
of the nets that carry its clock behind the same gates (those that feed other
clock gates included), the one within 30 um, or else any, whose arrival with
the wire to it comes nearest the median arrival of its clock's leaves; a net
that feeds other clock buffers is tapped only within 15 um, since a long tap
slows every leaf behind it. The arrivals come from the base's timing
(``flow/eco_slack.tcl``), which also gives the arrival at every flop and clock
gate of the base.

New registers on one clock net form one segment of a scan chain, from spare to
spare. The chain hop nearest to the segment's start, on a flop of the same
clock, is broken and passes through the segment, whose scan enable is that
flop's, on ``scan_en``. The hop is chosen by the clock arrivals of the flops
around it, and a hop whose flops lag by more than 5 ps takes spare inverters
or a buffer for hold in shift. The segment runs from the flop nearest the hop
onwards to the nearest flop left; with ``--scan-loop`` it runs instead as a round
from the hop and back (reversals of stretches of the path while they shorten
it, the end nearer the hop last), where that shortens the longer of the wires
into and out of the segment, so that no new flop's output carries the chain
back across the die.

With ``--local-scan-enable PORT`` every pin of a used spare on a copy of the
scan enable (a net of the port's buffer tree in the base, of even inversion,
that drives scan enable pins of base flops) takes the copy nearest to the
spare instead of the hop's, and a spare that only inverts the enable is left
free: each of its loads takes the nearest net of odd inversion in the same
tree. ``verify`` holds ``scan_en`` at 0, so these pins are not compared there.
On release 2.3 the project's ``scan_shift`` check lists the new flops among 51
scan flops that its trace of chain 15 does not reach (the trace stops at the
read data's spare gate), and fails; its shift of chain 15 gives the output
after 71 clocks. No passing check covers these pins.

``--spare-of REGISTER=SPARE`` gives a new register its spare flop, which no
other object takes; the register still chooses in its turn. Release 2.3 names
three, so that the 17 flops on the register port's gated clock (``lane_read``
and the lane register) take the 17 free spare flops clocked earliest on that
net (run 45). By place alone ``lane_read`` went to c23, 180 um from the net, and
two lane bits to c20 and c22, which left c04 to a write flop of the ungated
clock.

A new register fed from an input port through fewer than four buffers lacks
the hold delay that the base put in front of its port registers: it is clocked
about 65 ps ahead of its leaf where the tree has such a net, but no more than
5 ps ahead of the base's earliest flop, so that the block's clock insertion,
which the timing abstracts give the integrator, stays; and it takes a spare
inverter pair or buffer within 25 um, or two pairs within 50 um when it is one
buffer behind its port, set aside before the chain and the long nets take
theirs. A register named by ``--hold-registers`` takes its pairs the same way.
With ``--hold-rounds`` every such register takes its first pair (or a buffer)
before any takes its second, and with ``--hold-nands`` a free NAND2 with its
inputs joined may stand in for an inverter of a pair. Release 3.1's lane flops
take the write data through one gate, so they are named, with a reach of 50 um. Loads of a net are grouped by cluster: a group far from the
driver is driven by a spare buffer beside the driver, a group beyond twice that
distance also gets a repeater half way, and a net with several loads and much
wire gets a buffer at its centre.

``eco/patch.py verify`` then applies the connection list to the base netlist
and simulates it against the new netlist on other random signatures. Every
register's next state, every memory input and every output but the scan
outputs must agree, otherwise the step fails. ``make eco-check-bad`` wires one
register's data pin, and then one spare clock gate's enable, to another net
and checks that the step fails with ``next state differs`` each time. The step
writes ``spare_use.csv`` (each used spare with its function and net), from
which the spare list of the changed layout is written.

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

With ``ECO_CLOCK_FIRST=1`` (``ECO_CLOCK_FIRST_R`` in ``eco/eco.mk``; release
2.3 only) the connections to the base's clock nets, the new flip-flops' clock
pins, are made and routed in a round of their own before the rest, so that the
change's signal nets cannot take the clock nets' tracks. On release 2.3 the
register port's gated clock net runs along the top row to its far flops, where
the write strobes' repeater chains run too: routed in one round with them, the
far taps came about 5 ps later (run 48). Releases 2.2 and 3.1 route in one
round, and rebuild to the same final DEFs as before.

The result is written as ``11_fill.odb`` of the ECO's layout folder, because
the fillers are untouched, and ``flow/final.tcl`` and the GDS rule of the
layout flow write the views from it. The stage reports timing of the whole
block before and after (``eco_base_summary.txt``, ``eco_metal_summary.txt``)
and the setup and hold paths to every rewired register
(``eco_metal_setup.rpt``, ``eco_metal_hold.rpt``). Timing is repaired only with
free spares and routing: the mapping's own buffers, hold inverters and clock
choice (above) are that repair, and neither the rehearsal nor release 2.2
needed a further round.

The released bases
------------------

A base is rebuilt, not kept, because a routed database is not committed. ``make
eco-base`` checks out the commit of the first layout release as a git worktree
in ``build/eco-base/COMMIT`` and runs ``make layout-final`` there (with
``VARIANT=compact`` for release 3.0), at the layout's pinned eight threads,
with its own synthesis and kit copy. ``make eco-base-check`` fails unless the
rebuilt ``final.def`` has the base's checksum (``make eco-base-check
ECO_BASE_DEF_MD5=0`` shows it failing). Release 2.1 (bfc8e9c,
``053e73138b3b5a21be1e4caa67700973``) was rebuilt to its checksum in runs 24
and 36, release 2.2 (``ccd7c6ba68e77ba714a538e3a6b9833a``) in runs 27 and 36
and again by ``make eco-release RELEASE=2.2`` with this flow, and release 3.0
(4a8a3eb, ``8a1a25e44ec87f29dbb2e199c88c446f``) in run 36.

The patched copy is made from the files of the first layout release's worktree,
not from the current tree, so that later changes on the main line never enter
the ECO. Only the ECO's own scripts (``ECO_FLOW_FILES`` in ``eco/eco.mk``) are
taken from the current tree.

Sign-off
--------

Release 3.1 is signed off by ``make signoff`` and release 2.3 by ``make
signoff-2.3``, both with ``signoff/moth_pbc.toml`` (release 3.1 with ``-D
variant=-compact``), from this tree, whose RTL and testbench are theirs. Each
netlist is the synthesis of its patched copy, and each layout the ECO's
``final.def`` and ``final.gds``.
Its ``[frozen]`` table starts from the base's ``final.def`` (copied to
``base.def`` in the ECO's layout folder) and keeps the base layers, pins and
outline, so that sign-off fails on any cell or filler added, moved, resized or
removed. The hand-off views, power sources and the project's checks of ``make
signoff`` are taken from the ECO's layout folder.

The rehearsal is signed off by ``make eco-signoff`` with
``signoff/moth_pbc_eco.toml``, which includes the same limits, power sources
and grade file and repeats the port budgets, macros and listed exceptions. It
runs from the root of the patched copy, so that the RTL and the testbench are
the patched ones::

   cd build/eco-rehearsal/src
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
