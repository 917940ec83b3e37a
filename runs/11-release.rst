Run 11: release 1.0
===================

``make signoff THREADS=8`` in a clean checkout of commit bd31f18 with an empty
build folder, then ``signoff run signoff/moth_pbc.toml --release -j 8`` on the
same build. Both console outputs are in ``runs/signoff/`` (``bd31f18-clean.txt``
and ``bd31f18-release.txt``).

The whole sign-off run of ``make signoff`` ended with SIGNOFF PASS for
``moth_pbc``, record included (23 of 23 figures within their bounds), and the
release run ended with SIGNOFF PASS and the release flag set in its report.
The rebuilt layout gave exactly the figures of run 10, which were recorded on
the layout of 56b528f:

========================== ==================== ====================
Figure                     56b528f, recorded    bd31f18, clean build
========================== ==================== ====================
setup slack                +67.069 ps           +67.069 ps
hold slack                 +11.349 ps           +11.349 ps
cells, synthesis           36,442               36,442
cell area                  7,175 um2            7,175 um2
wire length                667,930 um           667,930 um
power, workload            120.55 mW            120.55 mW
========================== ==================== ====================

The project's checks in the same ``make signoff`` passed: withdrawn macro,
SLVT share 0%, clock insertion and skew (core_clk 295.2 / 35.0 ps, cfg_clk
181.2 / 6.5 ps), idle power 11.18%, four-state reset on RTL and netlist, scan
shift through all 16 chains and utilization 53.4%. Of the hand-off checks, pins
and the withdrawn macro passed, and the abstracts' port timing failed in every
mode and corner (14.0 ps at SS, 11.4 ps at FF, against 10), so ``make signoff``
exited with status 2. That check stands in ``signoff/pending``, and the
integration notes give its figures and what was found of its cause.

The release views in ``views/`` were held to the rebuilt ones by the sign-off
command (rebuilt, 3 of 3). DRC ran on 92 of the die's 459 windows, as the
sign-off command samples them.
