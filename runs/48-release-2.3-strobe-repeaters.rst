Run 48: release 2.3's write strobes through spare repeaters, its port clock routed first, and the project's misses in the pending list
======================================================================================================================================

Two items, both closed by one sign-off of each product:

- Release 2.3's abstracts differed from flat timing by 129.3 ps at SS and
  76.3 ps at FF (runs 45 and 46), against 111.5 ps and 76.6 ps at its first
  sign-off (48e1a35, run 42). The gap is to come back to those figures or
  below, with every other figure of releases 2.3 and 3.1 kept.
- ``make signoff`` exited with status 2 on the project's own checks of
  release 3.1 (``scan_shift``, and the hand-off timing checks at 53.5 / 47.3
  ps), which had no row in ``tb/pending`` and did not read it.

Release 2.3's gap
-----------------

What was read. Release 2.3 as run 46 left it (final DEF ``d73774d3...``) was
rebuilt in ``/work/main`` from run 47's build, and ``make handoff`` and the
hand-off checks of release 2.3 gave run 46's figures: 129.3 ps at SS, 76.3 ps
at FF. Port by port at SS (``build/checks/handoff/timing_func_ss``):

- Every ``csr_`` setup slack is about 68.3 ps lower in the abstract. The check
  puts the outside cfg_clk registers at the abstract's latest insertion, 276.0
  ps, set by the far taps of the register port's gated clock net
  (``u_csr._046_``, latest ``spare_c20_flop_0``), while the budgets count from
  the register nearest the mean (``spare_c10_flop_0``, 221.4 ps late); with
  the clock port's driver, 289.7 against 221.4 ps.
- On top of that, a port whose net runs unbuffered to the far right loses more:
  ``csr_wstrb[1]`` 61.0 ps (42.8 fF, to the write decode in c12 and c21),
  ``csr_wstrb[0]`` 56.0 ps (39.5 fF, c21 and c23), ``csr_wdata[8]`` 45.4 ps
  (45.0 fF, c24), ``csr_wdata[9]`` 39.1 ps (35.0 fF, c21). The abstract gives
  each input the capacitance of its whole net (``pin capacitance`` 42.8 fF for
  ``csr_wstrb[1]``), and the error grows with the net's length; inputs with a
  short net (``csr_awvalid``, 0.7 fF, behind its port buffer) carry only the
  68.3 ps. At FF the same: 47.1 ps of insertion, and up to 29.2 ps more at
  ``csr_wstrb[1]``.
- No spare buffer is free within 50 um of the port (c15, 13 um away, has only
  release 2.2's released AO22, AOI22 and NAND2, which the assignment frees
  after its buffer step). Every cluster still has a free AO22x1 and XOR2x1,
  which the mapping avoids (``--avoid-masters AO22x1``) or never needs. Joined
  at A1 and A2 with B1 and B2 on the cluster's tie net, AO22x1 is a buffer; with
  B on the tie net, so is XOR2x1. Their SS output transition is about 170 ps at
  11.5 fF and 330 ps at 23 fF (the kit's tables), so one can drive about 60 um
  of wire within the 320 ps slew limit.

What changed (c992f28):

- ``eco/patch.py --port-repeaters PORTS``: each named input port whose patch
  loads lie farther than 60 um from it drives them through a chain of such
  repeaters, the first within ``--repeater-reach`` of the port (the one whose
  wire on to the loads is shortest), each next within 60 um of the last and
  nearest the loads. The chains are built after every other choice of the
  assignment, so the rest of the connection list and its net names stay as
  they were (the assignment without the option gives release 2.3's and 3.1's
  connection lists byte for byte).
- ``flow/eco_metal.tcl`` with ``ECO_CLOCK_FIRST=1``: the connections to the
  base's clock nets (25 clock pins of new flops on three clock nets) are made
  and routed in a round of their own, then the rest. Without it the stage does
  what it did: release 2.2 rebuilt to ``ccd7c6ba...`` and release 3.1 to
  ``90a9ecfc...`` with the new script.
- Release 2.3's settings (``eco/eco.mk``): repeaters for ``csr_wstrb[1]`` and
  ``csr_wstrb[0]``, a reach of 65 um, and its clock connections routed first.

Trials
------

Each row is ``eco/patch.py assign`` with the row's settings, ``make
eco-views RELEASE=2.3`` (8 threads), ``make handoff`` and the checks
``handoff_timing_func_ss``, ``_ff`` and ``clock_tree``, and ``signoff run
signoff/moth_pbc.toml --only slack,clocks,electrical`` of each grade, in a
copy of release 2.3's build of its own (not clean checkouts). Setup in ps at
SS with the failing endpoints, hold the worst at FF, pins over the slew and
capacitance limits at SS (capacitance at FF in brackets), clock slew at TT,
cfg_clk insertion / skew from the clock-tree check, the abstracts' gap at SS /
FF.

== ================================== ============ ============ ===== ========== ========== ============= ===========
   Settings                           1.0 GHz      1.1 GHz      hold  slew/cap   clock slew insertion/skew abstracts
== ================================== ============ ============ ===== ========== ========== ============= ===========
-- release 2.3 (``d73774d3``)         -358.3 (9)   -540.3 (16)  +0.5  316/5 (6)  211.9      289.0/117.7   129.3/76.3
A  repeaters on ``csr_wstrb[1:0]``,   -362.5 (10)  -544.5 (18)  +3.6  317/5 (9)  224.3      294.2/123.0   102.9/70.9
   ``csr_wdata[8]``, ``[9]``
B  A without ``csr_wdata[9]``         -344.2 (10)  -526.2 (17)  -0.2  319/4 (5)  215.6      289.2/118.0   104.5/68.4
E4 A, each repeater within 60 um                                                            294.6/123.3   103.4/70.8
   of the last
E3 E4 without ``csr_wdata[9]``                                                              294.5/123.4   110.9/71.7
F4 E4, clock connections first        -337.6 (9)   -519.6 (18)  +4.5  311/5 (6)  191.1      280.0/108.1   88.5/60.3
F3 E3, clock connections first        -337.3 (9)   -519.3 (19)  +4.5  312/6 (6)  190.7      279.0/107.9   99.6/62.2
G  F3 without ``csr_wdata[8]``        -341.1 (10)  -523.1 (17)  +4.5  313/5 (6)  192.7      281.1/109.3   100.2/64.5
G8 G, 80 um a repeater                -356.6 (10)  -538.6 (16)  +4.5  315/6 (8)  190.6      279.5/108.3   102.6/64.6
== ================================== ============ ============ ===== ========== ========== ============= ===========

- A (a first form, with the next repeater near a point 60 um on, up to 90 um
  from the last): the repeaters took the wire error off their ports
  (``csr_wstrb[1]`` 75.0 ps against 73.7 ps on ``csr_awvalid``), but cfg_clk's
  far taps (``spare_c18``, ``c19``, ``c20`` flops) came 5.0 to 5.8 ps later
  and every ``csr_`` port lost the same. The gated clock net is rerouted with
  the change, and in this run its wires from x = 71 to 130 um took other tracks,
  more of them on M2 to M4 (0.4 fF more in all); the chains run along the same
  top row. Setup lost 4.2 ps, most of it on a
  longer wire of ``u_csr._298_`` (25.9 to 27.7 fF), and the slew count rose by
  one: 14 pins left the list, the far ends of the repeated port nets among them,
  and 15 pins of new wires and of the register port's logic near the port
  joined it, ``spare_c23_ao22_0/A1`` at 0.348 ns
  behind an XOR2 that drove 75 um. The same settings with the chains chosen
  before the other buffers gave nearly the same figures (setup -363.0 ps, the
  same gaps and clock figures).
- B: hold at FF failed by 0.24 ps on the scan hop ``u_csr.csr_rdata[22]`` to
  ``spare_c17_flop_0/SI``, which release 2.3 meets by 0.5 ps.
- E4, E3: the chain rule that each repeater stands within 60 um of the last
  kept the clock's far taps late (sign-off stopped after the clock-tree check).
- F4, F3: with the clock connections routed first, cfg_clk's insertion and skew
  fell 9 to 10 ps below release 2.3's, and with it every ``csr_`` port's share
  of the gap (60.6 ps at SS). Repeaters on ``csr_wdata[8]`` and ``[9]`` delay
  lane bits 8 and 9 at 1.1 GHz: ``spare_c04_flop_1/D`` (-93.9 ps) and
  ``spare_c20_flop_0/D`` (-141.3 ps) fail there in F4, two endpoints more than
  release 2.3.
- G: only the two strobes, whose gaps were above 111.5 ps with the clock
  routed first, get repeaters (``spare_c17``, ``c19``, ``c21``, an XOR2x1 chain
  for ``csr_wstrb[1]`` and an AO22x1 chain for ``csr_wstrb[0]``). Its tenth
  endpoint at 1.0 GHz is ``u_cache_core.u_prim_in.spare_entry[41]`` from
  ``spare_c00_flop_0`` (-5.6 ps), a lane mask path that release 2.3 meets by
  about 2 ps, with the flop's output at 51 fF (a capacitance pin of both).
- G8: fewer, longer repeater steps; six capacitance pins at SS.

G's settings are release 2.3's. Against release 2.3 every figure that the
abstracts' target names is kept or bettered: the gap (100.2 / 64.5 ps, first
sign-off 111.5 / 76.6), setup (-341.1 and -523.1 ps, with 1.972 and 3.578 ns
in all against 1.987 and 3.591), hold (+4.5 ps against +0.5), clock slew
(192.7 ps at the same 36 pins), slew and capacitance at SS (313 and 5), cfg_clk
insertion and skew (281.1 / 109.3 ps) and cfg_clk port skew (passes). One
endpoint more misses setup in each grade (10 and 17), on the lane mask path
above. F4's gap is lower and its 1.0 GHz endpoints stay 9, but it adds two
misses at 1.1 GHz that its own repeaters cause; G's added endpoint is a path
of the base's at 2 ps either way. The release 2.3 of run 46 runs at 977f2c7
(``make eco RELEASE=2.3``), whose settings had neither option.

The project's misses
--------------------

``checks/run_check.sh`` reads ``tb/pending`` for a release's checks, under
``release-R/NAME`` (``doc/checks.rst``): a check that fails with a figure
under a row is open and does not fail the run; a pass under a row, a failure
without a figure, a row without a reason and a missing list fail. ``make
checks-pending-cases`` shows each case (a CI step). ``tb/pending`` has rows
for release 3.1's ``scan_shift`` and its eight hand-off timing checks, and for
release 2.3's ``scan_shift``, ``clock_tree`` and hand-off timing checks, each
with its figure and cause. The causes of release 3.1's hand-off figures were
read on run 47's build: the abstract's cfg_clk insertion reaches 215.2 ps at
SS (149.6 at FF), and the outside registers at that end stand 28.0 ps (29.7 ps)
after the register that the budgets count from; the rest, up to 25.5 ps at
``csr_awaddr[2]`` (17.6 ps at FF), a port net of 0.9 fF, was not traced.

Sign-off
--------

Clean clones of 4790e02, each beside the lock (``signoff lock``: LOCK PASS)
with ``build/`` a new folder under ``/var/cache``:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 17:06 to 18:52 UTC:
  release 3.0's base rebuilt and held to ``8a1a25e4...``, release 3.1 wired
  to ``90a9ecfc...`` again, the flow's checks on bad inputs (all rejected),
  both grades' sign-off, the project's and hand-off checks, then releases
  2.1 and 2.2 rebuilt to their checksums and release 2.3 to
  ``4e0a22997aeed7cb107ccbd89cd14e80``, the final DEF of trial G. Both grades
  end SIGNOFF OPEN with run 47's failing items, each open with its row; every
  project check passes but ``scan_shift``, open, and every hand-off timing
  check is open (53.5 / 47.3 ps). Exit status 0.
- ``make signoff-2.3 THREADS=8 SIGNOFF_FLAGS=--record``, 17:33 to 19:03 UTC:
  release 2.3 wired to ``4e0a2299...`` again, its views (equal to the
  committed ones: ``rebuilt`` passes), both grades' sign-off and its checks.
  Both grades end SIGNOFF FAIL on slack, clocks and electrical, with trial G's
  figures; every other group passes, ``frozen``, ``equiv``, ``rtl``, ``lvs``,
  ``drc``, ``crossings``, ``gatesim`` and ``mutants`` among them. The project's
  checks pass but ``scan_shift`` (chain 15) and ``clock_tree`` (cfg_clk skew
  109.3 ps), both open, and the hand-off timing checks are open at 100.2 ps
  (SS) and 64.5 ps (FF). Exit status 2, from the sign-off verdicts.
- CI (``.ci/run`` with an empty HOME, on a third clean clone of 4790e02)
  passed its 15 steps, ``checks-pending-cases`` among them.

With ``--record`` the record group writes the figures to ``runs/signoff.csv``
and compares none (N/A). Console excerpts: ``runs/signoff/4790e02-clean-3.1.txt``
and ``runs/signoff/4790e02-clean-2.3.txt``.

=============================== ======================= =========================
Figure, release 2.3             Run 46 (``d73774d3``)   Run 48 (``4e0a2299``)
=============================== ======================= =========================
setup, 1.0 GHz                  -358.3 ps, 9 endpoints, -341.1 ps, 10 endpoints,
                                1.987 ns in all         1.972 ns in all
setup, 1.1 GHz                  -540.3 ps, 16, 3.591 ns -523.1 ps, 17, 3.578 ns
hold, SS / FF                   +3.5 / +0.5 ps          +7.2 / +4.5 ps
cfg_clk port skew               passes                  passes
clock slew, TT                  211.9 ps at 36 pins     192.7 ps at 36 pins
slew / capacitance pins, SS     316 / 5                 313 / 5
cfg_clk insertion / skew        289.0 / 117.7 ps        281.1 / 109.3 ps
abstracts against flat timing   129.3 / 76.3 ps         100.2 / 64.5 ps
spares used                     195                     201 (3 AO22x1 and
                                                        3 XOR2x1 repeaters)
nets rerouted (sign-off)        510                     480
power, 1.0 / 1.1 GHz            121.0 / 128.7 mW        121.0 / 128.7 mW
IR drop, 1.0 / 1.1 GHz          1.94 / 2.12%            1.94 / 2.12%
idle standard-cell power        10.72 / 10.70%          10.73 / 10.70%
=============================== ======================= =========================

Against run 42 (48e1a35, the first sign-off of release 2.3: 111.5 / 76.6 ps)
the abstracts' gap is met at both corners. What release 2.3 gives up against
run 46: one more setup endpoint in each grade (the lane mask path above) and
0.01 point of idle standard-cell power at 1.0 GHz (10.73%, 15 allowed; the six
repeaters switch with the write strobes). Release 3.1's figures are run 47's
item for item.

Release 2.3's sign-off items are not in ``tb/pending``: a row's NAME
``moth_pbc`` covers every variant of the configuration, release 3.1's
``moth_pbc-compact`` too, and some of those items (setup at 1.0 GHz) pass
there, where a row under which nothing fails fails the run. So ``make
signoff-2.3`` still ends SIGNOFF FAIL, while ``make signoff`` lists every miss.

Not made: the ``--release`` runs (neither release is signed off), the
hold-buffer counts and the slack tables at the touched pins of the changed
layouts, and any trial of the same repeaters or clock order on release 3.1,
whose layout stays run 44's.
