Project checks
==============

The sign-off command judges timing, layout, the testbench and equivalence. The
targets of the specification that it does not measure are held by short scripts
in ``checks/``, one for each target. Each script prints one result line and
exits with a non-zero status when the target is missed or when the check could
not run::

   CHECK <name> PASS|FAIL <figure> <limit>

A missing input file, an unreadable report, a crash or a simulation that does
not finish is a failure, and the figure is then ``-``. The line before the
result says what was read and what was not.

========================= ================================================ ================== ===================================
Check                     Figure                                           Limit              Stated in *Moth-PBC design plan*
========================= ================================================ ================== ===================================
``withdrawn_macro``       references to ``fakeram_256x128``                0                  Memories
``slvt_share``            SLVT share of standard cells (%)                 35                 Scan and cells
``clock_tree``            insertion delay and skew of each clock (ps)      350 and 80         Clock tree
                                                                           (``cfg_clk`` 420)
``idle_power``            idle standard-cell power, share of full load (%) 15                 Idle power
``idle_power_1100``       the same with the workload run at 909 ps         15                 Idle power
``reset_xstate``          unknown control outputs after reset (RTL)        0                  Resets
``reset_xstate_netlist``  the same on the synthesized netlist              0                  Resets
``scan_shift``            chains that shift exactly their length           16                 Scan and cells
``utilization``           placed utilization (%)                           60                 Outline
``spares``                spares missing, moved, untied, driving or        0                  Spare cells
                          chained, clusters off the planned mix, and
                          logic out of the spares' reach
========================= ================================================ ================== ===================================

Every limit except the utilization's and the spares' is the specification's. The
utilization's is the project's own bound on the frozen outline, and the spares
must match the plan and the committed list that a metal-only change starts from. The plan restates
it in the section named.

Running the checks
------------------

``make checks`` runs every check and lists those that failed. ``make
check_<name>`` runs one of them. Logs and intermediate files are written to
``build/checks``. The layout's own scripts and the sign-off command are not run
by these targets, so the inputs below must be built first.

========================= ============================== ==========================================
Variable                  Default                        Content
========================= ============================== ==========================================
``CHECK_SYNTH_NETLIST``   ``build/synth/moth_pbc.v``     synthesized netlist
``CHECK_FINAL_NETLIST``   ``build/layout/final.v``       routed netlist
``CHECK_FINAL_DEF``       ``build/layout/final.def``     routed layout
``CHECK_FINAL_GDS``       ``build/layout/final.gds``     merged GDS
``CHECK_FINAL_SPEF``      ``build/layout/final.spef``    extracted parasitics of the routed layout
``CHECK_SCAN_NETLIST``    the routed netlist             stitched netlist for the scan shift
``CHECK_FUNC_SDC``        ``constraints/func.sdc``       sign-off constraints of mode ``func``
``KIT_DIR``               ``build/kit``                  kit copy with its memory list
========================= ============================== ==========================================

The simulator, the layout tool and their options come from ``tools/tools.mk``.
Any variable can be set on the command line, for example to check the placed
design before it is routed (``make check_utilization
CHECK_FINAL_DEF=build/layout/placed.def``).

Misses that stand in the pending list
-------------------------------------

The requirements let a miss stand in the pending list with its figure until the
design is signed off, a row whose key has no colon for one of the project's own
scripts. A release's checks (``make release-signoff RELEASE=R``, which ``make
signoff`` and ``make signoff-2.3`` run) read ``tb/pending`` under the key
``release-R/NAME``, for example ``release-3.1/scan_shift``; ``checks/run_check.sh``
judges each result line:

- a check that fails with a figure and has a row is open: it prints ``CHECK
  NAME OPEN FIGURE LIMIT [open: REASON]`` and does not fail the run;
- a check that passes under a row fails, since the row must go;
- a check that fails without a figure (it could not run or read its inputs)
  fails with or without a row, and so does a row without a reason or a
  missing pending list.

``make checks`` and ``make handoff-check`` then end with the names of the open
checks, and fail on any other failure. Checks run outside a release
(``make checks``, ``make check_NAME``) and the checks of bad inputs read no
pending list. ``make checks-pending-cases`` shows each rule on made-up results
(``tests/cases/checks/pending``): the listed failure is open, and a failure
without a row, a pass under a row, a failure without a figure under a row, a
row without a reason, a missing list and a check that reads no list all fail.

Withdrawn macro
---------------

The check reads the synthesized and routed netlists, the routed DEF, the GDS
and the memory lists, and counts every place that names ``fakeram_256x128``: a
module or instance in a netlist, a component in the DEF, a cell or an instance
of a cell whose name contains it in the GDS (read with KLayout's Python
module), and a file or a line in the kit copy and in ``kit/memories.txt``. A
comment line in a memory list may name the macro, because the set-up script
records its removal there.

SLVT share
----------

The specification limits SLVT to 35% of cells. The check counts the standard
cells of the routed DEF by their master, whose suffix gives the flavor (``_R``,
``_L``, ``_SL``). Fill, decap and tap cells are not counted, since they are
placed after the logic and would dilute the share. Macros are not counted. The
share with fill, decap and tap cells included is printed beside it.

Clock tree
----------

The routed DEF is read with the slow-corner Liberty (SS) of every flavor and the
memories' views, the extracted SPEF is annotated, and the sign-off constraints of
mode ``func`` are sourced with propagated clocks. The sinks are the clock pins of
all edge-triggered registers and of the memories. Gated sinks are included.
Insertion delay is the late arrival of the clock's rising edge at a sink, less
its arrival at the clock port. Skew is the largest insertion of a clock less its
smallest. The derates of the constraints are removed, so that the figures are
the tree's own delays at the corner.

The clock pins of spare flops, tied low by their cluster's tie cell, are not
sinks. The check fails when a sink is reached by neither clock, when a clock net has no
parasitics, or when the constraints do not define both clocks. The latency of
every sink is written to ``build/checks/clock_tree_latency.txt``.

Idle power
----------

The testbench's workload run (``+test=workload``) is simulated on the routed
netlist with the kit's cell models and the project's memory models, and the
simulator writes a VCD of the whole run. The bench prints the four window
bounds ``load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and
``idle_end_ns``. Each window is cut from the VCD into a file of its own that
starts with every signal's value at the window's start. The routed DEF and its
SPEF are read at the typical corner (TT), which is also the sign-off command's
power corner, with the sign-off constraints of mode ``func``. The power of each
window is reported from its activity, and the macros' row is subtracted from the
total, because the memories have no usable power model.

The check fails when the run does not end with ``BENCH PASS``, when a window
bound is missing, or when less than 95% of the pins receive activity from the
trace.

The log also breaks both windows down by group (the clock tree up to the clock
gates, the gates, the tree behind them, gated and ungated registers, hold
buffers, other cells and ports), by unit, and by threshold flavour with each
flavour's leakage. The breakdown is a report only, and the pass or fail rests on
the total.

``idle_power`` runs the workload at 1 ns for the 1.0 GHz grade and
``idle_power_1100`` at 909 ps for the 1.1 GHz grade, each with its grade's
constraints. The layout is the same.

Reset and unknown values
------------------------

A harness of the check's own drives the top with unknown data inputs, valids and
credits at 0, and every register and memory starting unknown. Both resets start
unknown, are asserted together and released, then ``core_rst_n`` is asserted
alone and later ``cfg_rst_n`` alone. From the fourth edge of a domain's clock
after its reset is first asserted, every control output of that domain is
sampled once a ``core_clk`` cycle to the end of the run:

========== ===============================================================
Domain     Control outputs
========== ===============================================================
core_clk   ``prim_ready``, ``l2_arvalid``, ``l2_rready``, ``lane<n>_valid``
cfg_clk    ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``,
           ``csr_rvalid``
========== ===============================================================

Any unknown sample fails the check. The run prints when ``prim_ready`` first
rises after each core reset, which shows that the sweep ended. The design's
assertions are left out of this run, because they fire while the synchronized
reset is still unknown before the first assertion. The same harness runs on the
synthesized netlist with the kit's cell models.

Scan shift
----------

The chains are traced in the stitched netlist from each ``scan_in`` bit through
buffers, inverters and lockup latches to the scan input of each scan flop, until
``scan_out`` is reached. A chain that ends elsewhere, splits or loops fails the
check, and so do scan flops that no chain reaches, except spare flops whose clock
a tie cell holds. The trace gives each chain's
length and whether it inverts (ASAP7's ``SDFH`` cells have only ``QN``).

A harness then holds ``scan_en`` at 1, runs both clocks at 100 MHz and shifts a
random pattern into every chain for its length plus 64 clocks. For each chain the
delay and polarity at which ``scan_out`` repeats ``scan_in`` must match the
traced length and inversion exactly.

Utilization
-----------

The placed utilization is the area of standard cells, taps and macros over the
core area of the DEF, where the core is the extent of the rows. Fill and decap
cells are free space. The plan's starting point of 50% fixed the outline at RTL
freeze, and the check fails above 60%, which leaves 10 points for the clock
trees, timing repair and hold buffers. The share of the area left beside the
macros is printed too.

Spares
------

The check reads the routed DEF, the committed spare list
(``views/moth_pbc_spares.csv``), the planned mix and cluster count from the
flow's settings and the cell LEFs for pin directions. Every listed spare must be
in the layout with its master at its listed place, and every spare in the
layout must be listed. Every input of a spare must be on its cluster's tie net,
which the cluster's ``TIELOx1`` drives and which reaches no cell outside the
cluster, every output must be open, and no scan pin of a spare flop may be on a
chain. Each cluster must hold the planned mix, and there must be the plan's
``spare_clusters`` (24) and up to ``spare_reach_clusters`` more (4 in the
full-size layouts, 6 in the derivative). The farthest logic cell from the nearest spare of each master is
printed, and the check fails where it lies further than the plan's
``spare_reach`` and 3.78 um, the most that legalization moves a cluster from its
bin centre (a 2.16 um bin and half the 3.24 um cluster row), since the spare
stage holds the reach between bin centres (design review of the compact
derivative, D6). The DEF does not carry the do-not-touch marks, so the check
cannot see them. ``make checks_spares_bad`` damages copies of the routed DEF (a
spare flop moved by one site, a spare input untied, a spare flop's scan input
put on a chain, every spare NAND gate moved onto the first), and each must fail
with its own message.

Hand-off views
--------------

``make handoff-check`` checks the views that ``make handoff`` builds in
``build/handoff``, and ``make handoff-check-bad`` (after it) runs the same
scripts on damaged copies, each of which must fail.

============================== ================================================= ==========================================
Check                          Figure                                            Bad input
============================== ================================================= ==========================================
``handoff_pins``               LEF pins that differ from the DEF's in name,      lanes 3 and 4 swapped, a pin moved to
                               direction, layer, shape or edge, lanes out of     another layer, a pin left out
                               order on the top edge, supply pins off M9
``handoff_views``              views that name ``fakeram_256x128``               a netlist that names it
``handoff_timing_MODE_CORNER`` largest difference of any port's setup or hold    the slow abstract read as the fast one,
                               slack, abstract in a wrapper against the block's  and an abstract written with ``scan_en``
                               flat timing with its SPEF (ps), limit 10, for     held at 0 timed in mode scan
                               the 1.0 GHz grade's abstracts, and as
                               ``handoff_timing_1100_MODE_CORNER`` for the 1.1
                               GHz grade's at 909 ps
============================== ================================================= ==========================================

The timing check reads each abstract as one cell, puts the port budgets of the
sign-off configuration around it and clocks the outside registers at the clock
pin's arrival plus the abstract's fewest (early) and most (late) insertion. The
10 ps allow for the difference between that insertion and the register that the
block's budgets count from, and for table interpolation. The abstract cannot
give credit for the clock path that the outside and inside registers share, so
its slack can also read lower than the flat slack by that credit.

Bad inputs
----------

``make checks_cases`` builds small designs in ``build/checks/cases`` from
``tests/cases/checks`` and runs each check on a good and a bad one. It passes only
when every good case passes and every bad case fails.

======================== ===============================================================
Check                    Bad input
======================== ===============================================================
``withdrawn_macro``      an instance of ``fakeram_256x128`` in the netlist, DEF and GDS,
                         and its name in a memory list
``slvt_share``           a clock branch of sixteen SLVT buffers in a small design
``clock_tree``           one register behind those sixteen buffers
``idle_power``           a clock gate whose enable is tied high
``reset_xstate``         lane valids from a register without a reset
``scan_shift``           chain 0 cut in the middle (``cut_chain.py``, which also cuts a
                         copy of the real netlist)
``utilization``          a DEF without rows, and the good case with its core cut to
                         ten rows
======================== ===============================================================
