Layout runs
===========

Each row is one run of the layout flow that decided something. Setup is the worst
slack at the slow corner (SS), hold the worst slack at the slow and the fast corner
(SS / FF), both in ps on the parasitics of the stage reached: placement estimates
through the clock tree, global routes at global route, extraction from detailed
route on. Overflow counts gcell edges over the adjusted capacity of global
routing, and DRC the markers the router leaves. Cells are standard cells without
taps and fillers. The core is 261.90 by 164.16 um (42,994 um2) in every run up
to 27. Runs 28 to 36 are the compact derivative (release 3.0), on the cores that
their Core column gives. Runs 38 and 39 are metal-only changes, whose slack is
the ECO stage's at the rewired pins, with paths from ``scan_en`` left out, and
run 41's rows are the flat timing of the wired layout with the hand-off mode
constraints of the 1.1 GHz grade.
Runs 00 to 05 lay out the synthesized netlist of the RTL of dc74845, and later
runs that of their own commit. From run 14 on, setup is at 909 ps, the 1.1 GHz
grade's period, on the router's timer with a gate's inputs timed one by one, and
from run 20 on, setup and hold are the sign-off command's, as are the cell
counts of runs 22 to 27, except run 25, whose slack is the router's timer after
the ECO. Run 00's cell count is that netlist's. A commit with
a plus sign is that commit with the changes of the run's record, before they were
committed. A field that the run's record does not give is left empty.

==================================== ========= ================ ======== ======== ================= ========== ======= ======== ========
Run                                  Commit    Stage reached    Setup    TNS      Hold SS / FF      Overflow   DRC     Core um2 Cells
==================================== ========= ================ ======== ======== ================= ========== ======= ======== ========
00 placement                         dc74845   6_detail_place   +42.1    0        not timed         not routed         42,994   36,389
01 memory clocks (`01`_)             a2a9f4c+  7_cts            +4.4     0        +26.5 / +10.0     not routed         42,994   43,561
02 lane band, before (`02`_)         a2a9f4c+  8_grt, no repair +10.6    0        +4.7 / -15.3      1,288              42,994   43,561
02 lane band, regions (`02`_)        a2a9f4c+  8_grt            +41.9    0        +37.2 / +10.4     36                 42,994   45,139
03 memory pins (`03`_)               a2a9f4c+  9_route failed                                       42         1,955   42,994   44,912
                                                                                                               pins
04 extraction (`04`_)                a2a9f4c+  9_route          +77.2    0        +30.6 / +9.4      42         0       42,994   44,912
05 final views (`05`_)               a2a9f4c+  final views      +58.1    0        +32.3 / +10.5     34         0       42,994   44,794
06 idle power (`06`_)                29ebb98+  final views      +50.0    0        +31.4 / +9.1                         42,994   44,413
07 VSS drop (`07`_)                  29ebb98+  final views      +68.8    0        +29.5 / +10.2                0       42,994
08 shift hold (`08`_)                29ebb98+  final views      +68.1    0        +43.0 / +13.0     18         0       42,994   42,113
09 cells by unit (`09`_)             35d9570   synthesis only                     not timed         not routed                  36,704
10 closure (`10`_)                   56b528f   final views      +56.9    0        +33.7 / +11.4     17         0       42,994   42,706
11 release (`11`_)                   bd31f18   final views      +56.9    0        +33.7 / +11.4     17         0       42,994   42,706
12 abstract timing (`12`_)           56b528f   hand-off views                     not timed
13 release 1.1 (`13`_)               ac8df3b   final views      +56.9    0        +33.7 / +11.4     17         0       42,994   42,706
14 release 1.1 at 909 ps (`14`_)     ac8df3b   timed at 909 ps  -33.8    -1,133   +33.7 / +11.4     17         0       42,994   42,706
15 L2 read slice (`15`_)             46fa5ad+  final views      +8.6     0        +19.7 / +9.6      15         0       42,994
16 memory clock lead (`16`_)         46fa5ad+  final views      +10.7    0        +25.7 / +11.5     16         0       42,994   44,294
17 SLVT in repair (`17`_)            46fa5ad+  final views      +30.9    0        +24.9 / +10.5     21         0       42,994   43,630
18 hold repair (`18`_)               46fa5ad+  final views      +31.6    0        +25.0 / +10.6     17         0       42,994   43,523
19 pending-queue grid (`19`_)        cdfda66   final views      +26.7    0        +26.3 / +10.2     34         0       42,994   44,059
20 release 2.0 (`20`_)               b01ecb7   sign-off         +23.5    0        +25.3 / +8.3      34         0       42,994   44,059
21 spare cells (`21`_)               c01cd9a+  sign-off checks  +35.3    0        / +9.8                       0       42,994   44,463
22 input hold buffers (`22`_)        51fe675   sign-off slack   +20.1    0        +34.0 / +8.2      33         0       42,994   43,960
23 ECO rehearsal (`23`_)             bfc8e9c+  metal ECO        +23.0    0        +34.0 / +8.2                 0       42,994   43,960
24 release 2.1 (`24`_)               bfc8e9c   sign-off         +20.1    0        +34.0 / +8.2      33         0       42,994   43,960
25 2.2 change, mapping (`25`_)       c67f6e9   metal ECO        +17.8    0        +29.5 / +6.5                 0       42,994   43,960
26 ECO rehearsal again (`26`_)       af5d911   metal ECO        +20.7    0        +34.0 / +8.2                 0       42,994   43,960
27 release 2.2 (`27`_)               ef1ce91   sign-off         +19.0    0        +28.7 / +5.9                 0       42,994   43,960
28 compact, first placement (`28`_)  fb37d06   6_detail_place   -6.8              not timed                            33,448
29 compact at 65% (`29`_)            fb37d06   8_grt            -86.9             -75.9 / -113.9    7,559              33,448
30 compact at 62% (`30`_)            fb37d06+  final views      +11.4    0        +38.5 / +11.7     1,675      0       34,995
31 compact, channel clear (`31`_)    512d696   sign-off         +14.1             +20.3 / -0.4      2,161      0       34,995   44,595
32 release 3.0 (`32`_)               0c0a1a5   sign-off         +14.5    0        +20.5 / +3.8      2,161      0       34,995   44,598
33 compact, late registers (`33`_)   ba074c4   sign-off, slack  +17.9    0        +23.4 / +6.1      2,424      0       34,995
34 release 3.0 (`34`_)               2ca701e   sign-off         +17.9    0        +23.4 / +6.1      2,424      0       34,995   44,787
35 spares placed anew (`35`_)        7d11a26+  final views                                                             34,995
35 spares after routing (`35`_)      4a8a3eb   final views                                          2,424      0       34,995   44,806
36 release 3.0 (`36`_)               4a8a3eb   sign-off         +17.9    0        +23.4 / +6.1      2,424      0       34,995   44,806
37 lane enables, estimate (`37`_)    7be2b31   mapping                                                                                  
38 release 3.1 in metal (`38`_)      30f75a7   ECO route        -16.6             +13.7 / -13.2                0       34,995          
39 release 2.3 in metal (`39`_)      30f75a7   ECO route        -292.5            -187.2 / -154.1              0       42,994          
40 release 3.1 sign-off (`40`_)      68ffff8   sign-off         -99.0             pass                         0       34,995          
41 release 3.1, repairs (`41`_)      1ab40f2   ECO route        -271.7            met / met                    0       34,995          
41 release 2.3, repairs (`41`_)      1ab40f2   ECO route        -678.3            -18.5 / -18.3                0       42,994          
42 release 3.1 sign-off (`42`_)      1ab40f2   sign-off         -213.6            +20.6 / +6.4                 0       34,995   44,806
42 release 2.3 sign-off (`42`_)      514aab5   sign-off         -662.9            +4.7 / -10.9                 0       42,994   43,960
43 release 3.1, lane gates (`43`_)   1a12c3f+  sign-off, slack  -77.9             met / +7.0                   0       34,995
44 release 3.1 sign-off (`44`_)      12b02be   sign-off         -77.9             +31.4 / +7.0                 0       34,995   44,806
44 release 2.3 sign-off (`44`_)      12b02be   sign-off         -565.6            +5.8 / -12.4                 0       42,994   43,960
45 release 2.3, port clock (`45`_)   4867549+  sign-off, slack  -540.3            met / +0.5                   0       42,994
46 release 3.1 sign-off (`46`_)      4405616   sign-off         -77.9             +31.4 / +7.0                 0       34,995   44,806
46 release 2.3 sign-off (`46`_)      4405616   sign-off         -540.3            +3.5 / +0.5                  0       42,994   43,960
47 release 3.1 open items (`47`_)    02d73ce   sign-off         -77.9             +23.1 / +7.0                 0       34,995   44,806
48 release 2.3, repeaters (`48`_)    977f2c7+  sign-off, slack  -523.1            met / +4.5                   0       42,994
48 release 3.1 sign-off (`48`_)      4790e02   sign-off         -77.9             +23.1 / +7.0                 0       34,995   44,806
48 release 2.3 sign-off (`48`_)      4790e02   sign-off         -523.1            +7.2 / +4.5                  0       42,994   43,960
==================================== ========= ================ ======== ======== ================= ========== ======= ======== ========

.. _01: 01-cts-memory-clocks.rst
.. _02: 02-grt-lane-band.rst
.. _03: 03-route-macro-pins.rst
.. _04: 04-route-extraction.rst
.. _05: 05-final-views.rst
.. _06: 06-idle-power.rst
.. _07: 07-vss-ir.rst
.. _08: 08-shift-hold.rst
.. _09: 09-cells-by-unit.rst
.. _10: 10-closure.rst
.. _11: 11-release.rst
.. _12: 12-abstract-timing.rst
.. _13: 13-abstract-timing-closed.rst
.. _14: 14-release-at-909.rst
.. _15: 15-l2-read-slice.rst
.. _16: 16-memory-clock-lead.rst
.. _17: 17-slvt.rst
.. _18: 18-hold-repair.rst
.. _19: 19-vss-grid.rst
.. _20: 20-release-2.0.rst
.. _21: 21-spare-cells.rst
.. _22: 22-input-hold-buffers.rst
.. _23: 23-eco-rehearsal.rst
.. _24: 24-release-2.1.rst
.. _25: 25-eco-2.2-estimate-mapping.rst
.. _26: 26-eco-rehearsal-rerun.rst
.. _27: 27-release-2.2.rst
.. _28: 28-compact-plan-vs-placement.rst
.. _29: 29-compact-attempt-1.rst
.. _30: 30-compact-attempt-2.rst
.. _31: 31-compact-attempt-3.rst
.. _32: 32-release-3.0.rst
.. _33: 33-compact-late-registers.rst
.. _34: 34-release-3.0-late-registers.rst
.. _35: 35-compact-spare-reach.rst
.. _36: 36-release-3.0-spare-reach.rst
.. _37: 37-lane-enable-estimate.rst
.. _38: 38-lane-enable-3.1.rst
.. _39: 39-lane-enable-2.3.rst
.. _40: 40-release-3.1-signoff-trial.rst
.. _41: 41-register-reset-repairs.rst
.. _42: 42-releases-2.3-3.1-signoff.rst
.. _43: 43-release-3.1-lane-gates.rst
.. _44: 44-releases-3.1-2.3-lane-gates-signoff.rst
.. _45: 45-release-2.3-port-clock-spares.rst
.. _46: 46-releases-3.1-2.3-port-clock-signoff.rst
.. _47: 47-release-3.1-open-items.rst
.. _48: 48-release-2.3-strobe-repeaters.rst
