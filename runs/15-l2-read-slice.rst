Run 15: the L2 read channel registered at the port
===================================================

``make layout-final`` from an empty build folder on the RTL with the register
slice of this record, with the layout's constraints (``constraints/flow.sdc``)
at 909 ps. Synthesis and every layout stage worked to 909 ps for the first
time. Nothing else changed against run 14's layout: no SLVT, memory clock
branches aimed at the registers' mean arrival as before.

Cause
-----

Run 14 found 72 of the 88 failing endpoints at 909 ps behind the L2 read data
inputs. ``l2_rvalid`` entered the miss tracking's clock-gate enable, its beat
counter and the register of ``l2_rready`` straight from the port, and
``l2_rdata`` went to the two beat registers through a select that the same
beat counter drove. The specification keeps 550 ps of the cycle outside the
block, so at 909 ps these paths have about 330 ps from the mean register
clock, less setup and the clock uncertainty, and they needed about 350.

Fix
---

A register slice (``rtl/l2_read_slice.sv``) now stands between the R channel
ports and the miss tracking. It holds a main register and a spare register of
one beat each (ID, response and 256 data bits). The main register takes a beat
whenever it is free, and the spare takes one beat while the main one is
stalled. ``l2_rready`` is a register, low in reset and while the spare is full,
so the slice keeps AXI4's valid and ready rules and one beat per clock. Both
data registers load on register states alone, so a port input meets at most a
two-input select before its register. The slice's clock gate opens for
``l2_rvalid``, for a beat in the slice and while ``l2_rready`` is low, and is
closed at idle. The miss tracking sees the slice's output as its R channel and
is otherwise unchanged, so every returned beat reaches it one clock later. The
change had the one-reviewer design review first (*Design review*, review of
the L2 read slice).

The layout of this run carries the slice as it stood before its design review.
The review's one serious finding (S1, an error response held in the slice
could survive a later CLEAR_ERROR) was fixed afterwards: the slice now flags an
error response one clock after the port takes it, and the miss tracking sets
``STATUS.L2_ERROR`` from that pulse. Runs 16 on carry the fixed slice.

The testbench is locked and unchanged. All eleven of its runs pass on the new
RTL in Verilator (``make tb-verilator``), among them ``miss``, ``fill_race``,
``invalidate`` and ``random`` for list order, fill aging, the invalidate drain
and STATUS.IDLE. The sign-off command's design, bench, coverage, mutant,
equivalence and RTL checks pass on it (``--only``). One new mutant survives:
``~port_ready`` stuck at 1 in the slice's clock-gate enable, which leaves the
gate open and changes only power. No run of the locked testbench can see it,
so it is listed in ``tb/pending``. The slice's two assertions fire on their
forced cases in ``make tb-assert-cases``.

Results
-------

Router's timer on the routed layout, mode ``func``, one corner a session
(``flow/timing_classes.tcl``):

=============================== ================= ================
Figure                          Run 14            Run 15
=============================== ================= ================
setup at SS, 909 ps             -33.8 ps          +8.6 ps
failing endpoints at 909 ps     88                0
L2 read inputs failing          72 (TNS -842 ps)  0
hold at FF                      +11.4 ps          +9.6 ps
synthesized cells               36,442            38,119
slice                                             1,416 cells, 527 flip-flops,
                                                  89 clock gates
hold buffers on memory inputs   579               752
=============================== ================= ================

Synthesis at 909 ps also took the event counters' increments off the failing
list. The hold buffers on the memories' input nets, counted back from each
input pin (``flow/memory_timing.tcl``), rose from 579 to 752, 708 of them at
the return buffer. They are the subject of run 16.

Not checked in this run: the sign-off command's timing, and the idle power of
the slice.
