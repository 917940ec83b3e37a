Run 22: hold buffers behind the input ports
===========================================

Release 2.0 carries 1,650 hold buffers, 1,302 of them behind input ports (901 at
``l2_rdata``), where run 18 had 714 in that class. This run traces the rise and
the class as a whole, then changes the clock branches of the input-port
registers and the hold repair. Buffers are counted by ``flow/hold_buffers.tcl``
(``make layout-hold-buffers``) at FF in the flow's constraints at 909 ps, which
now also prints the buffers' leakage.

Cause
-----

Run 18's layout could not be rebuilt as it was, because it was laid out with the
L2 read slice before its review fix, which no commit holds. Its commit 1da22d1
rebuilt with today's netlist gives 1,513 hold buffers, 951 behind input ports
(726 ``l2_``, 194 ``prim_``), and stands for run 18 below (run 18'). The only
flow change between it and release 2.0 is the pending-queue grid of run 19,
which moved 39,582 of 46,427 cells and gave a different clock tree.

Sign-off times an input's hold from a minimum external delay of 0 after the
early clock arrival of the reference register, which sits at the mean arrival.
The port register captures at its own late arrival. At FF after extraction that
gap is about 26.5 ps for a register exactly at the mean, with 5% OCV and no
reconvergence credit. With the 8 ps uncertainty, the flop's hold time and the
repair margin, each such register needs 45 to 49 ps in front of it. The port
buffer, wire and select give 37.8 ps into the slice's ``main_beat`` and 19.8 ps
into ``spare_beat``, which the port buffer drives directly. Most of the class is
therefore built in. It is the specification's minimum delay of 0, and stays.

The rise from run 18' is not in the registers' placement. The slice's registers
stand 20.7 um (``main_beat``) and 17.5 um (``spare_beat``) from their ports in
both layouts, and the port paths take the same 37.8 and 19.8 ps. It is in the
clock arrivals that the hold repair reads, on global routes at FF, against the
mean:

============================ ========== ============= ======================
Registers                    Run 18'    Release 2.0   Both, after extraction
============================ ========== ============= ======================
L2 read slice                -4.7 ps    -1.4 to -1.9  within 0.5 ps
``prim_in`` entries          0.0 ps     +6.3 to +8.2  within 1.1 ps
============================ ========== ============= ======================

The repair therefore saw the slice's inputs miss by 18.3 ps where run 18' had
13.6, and ``prim_in``'s by 37.6 where it had 28.6, and added whole buffers. It
also keeps slack in hand at ends that already meet its margin, up to about 20
to 22 ps at FF on global routes, where the margin is 10. After extraction these
paths read +25 to +57 ps. ``prim_data[100]`` into ``spare_entry[47]`` carries six
buffers and +56.8 ps of hold.

Change
------

1. Clock branches (e19b9bf). Registers that take an input port through buffers
   and at most one gate are found on the tree; where they make up at least half
   of a clock gate's group, the gate is fed from a nearby tree net aimed 10 ps
   ahead of their mean at SS on placement estimates. The nine ``prim_in`` gates
   moved, and their registers sit 4 to 7 ps ahead of the mean at FF after
   extraction. The slice's gate found no better feed within one repeater span.
   A feed through a 5-repeater chain put the slice 33 ps ahead on global routes
   but only 16 ps after extraction, and the repair then padded the paths out of
   the slice (2,016 buffers). A feed through one repeater beside the gate's own
   buffer put it 9.6 ps ahead on global routes and 9.0 ps after extraction, and
   cut the ``l2_`` buffers from 647 to 465, but the paths from the slice into
   miss tracking, at 18 ps and more, then took 240 buffers, so the total rose
   from 1,390 to 1,414. That feed was not kept.
2. Hold repair (715c26e, 85655f1). The router's hold repair now keeps no slack
   in hand beyond the margin, and the margin rises from 10 to 15 ps, because
   global routes read the return buffer's write data up to 7 ps early. The
   budgets and their minimum delay of 0 are unchanged.

Results
-------

``flow/hold_buffers.tcl`` at FF (leakage at TT, the idle power check's corner).
Release 2.0 is ``build/layout`` of b01ecb7; the next two columns are layouts of
the working tree with the spare stage, in build folders of their own; the last
is ``make layout-final`` on 51fe675, which gave the same DEF as the column before
it.

=============================== =========== =========== =========== ===========
Hold buffers                    Release 2.0 Branches    Branches,   51fe675
                                            only        margin 10,
                                                        no padding
=============================== =========== =========== =========== ===========
total                           1,650       1,390       930         1,026
input ports                     1,302       790         702         811
  of them ``l2_``               901         647         589         669
  of them ``prim_``             373         119         89          108
repair margin                   315         515         151         94
memory inputs                   2           48          51          46
clock-gate branches             25          13          10          10
shift paths                     6           24          16          65
leakage at TT (uW)              0.166                               0.091
sign-off hold at FF (ps)        +8.3        +9.9        +4.9        +8.2
sign-off setup at SS, 1.0 GHz   +114.5      +119.0      +128.5      +111.1
sign-off setup at SS, 1.1 GHz   +23.5       +28.0                   +20.1
=============================== =========== =========== =========== ===========

Sign-off's hold at FF is the same in modes func and scan in every column. The
worst hold path at FF of 51fe675 is the miss tracking's ``beat_head_data[224]``
into the return buffer's write data, against the macro's 50 ps of hold, at
+8.2 ps; the worst at SS is a scan hop in the broadcast, at +34.0 ps. Setup at
1.0 GHz is limited by ``l2_rdata[222]`` into the slice's ``main_beat``, an input
path, which the slice's hold buffers lengthen.

Power, from the idle power check of each release's clean run (typical
corner, workload at 1.0 GHz; release 2.0 is run 20, 51fe675's layout is run
24, whose DEF is the same):

=================================== =============== ===============
Power                               Release 2.0     Run 24
=================================== =============== ===============
hold buffers, idle                  0.679 mW        0.347 mW
hold buffers, full load             0.592 mW        0.332 mW
idle standard-cell power            2.693 mW        2.361 mW
full-load standard-cell power       22.76 mW        22.79 mW
idle share of full load             11.83%          10.36%
sign-off power at full load         121.0 mW        120.9 mW
=================================== =============== ===============

The hold buffers' power is almost all switching: the testbench drives random
data on ``l2_rdata`` while idle, and their leakage is 0.091 uW at TT.

Not traced: why the repair's own view reads the slice's branch offsets several
ps away from extraction (the mean arrival is about 193 ps at FF on global routes
and 166 ps after extraction). Whole-layout counts move by about 100 buffers
between layouts of one flow for small changes, so differences smaller than
that are not read as causes.
