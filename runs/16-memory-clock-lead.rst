Run 16: memory clock branches aimed at their launching registers
=================================================================

``make layout-final`` from an empty build folder on 46fa5ad with the slice of
run 15 (before its review fix) and the memory clock lead of this record, and
without SLVT. Run 15 is the run before. Both lay out at 909 ps.

Cause
-----

The clock tree stage builds one branch for each group of memory clock pins,
from the tree net whose arrival comes nearest a target. The target was the mean
arrival of all core_clk registers. Run 14's worst path ended at a tag macro's
address through 106 ps of hold buffers, and after run 15 the return buffer and
tag macros carried 747 hold buffers on their input nets
(``flow/memory_timing.tcl``, counted back from each input pin):

==================== ============== ========== ============= ==============
Memory               Clock less its Hold        Setup at its  Setup of its
                     launching      buffers on  inputs, SS    reads, SS
                     registers, SS  its inputs  (ps)          (ps)
==================== ============== ========== ============= ==============
tag (2)              +5 ps          39         +24.1         +51.2
return buffer (2)    -1 ps          708        +93.6         +215.0
pending queue (2)    -9 ps          5          +75.2         +285.7
data banks (16)      -9 ps          0          +74.5         +298.0
==================== ============== ========== ============= ==============

The return buffer's write data and the tag macros' address and data come
straight from registers, and the macros want 50 ps of hold at every corner.
With the macro clocked with its registers, every such input needs about 50 ps
of buffers at FF, which also sit in the setup path of any longer path into the
same pin. The banks' and the pending queue's inputs pass through the crossbar
and queue logic, and need none.

Fix
---

Before the tree is built, the stage collects the registers that launch into
each memory, from the four shortest paths to each of its inputs. Each memory
group's target is now the mean slow-corner arrival of those registers, less a
lead by memory type (``memory_clock_lead`` in ``flow/settings.tcl``): 40 ps for
the return buffer and tag macros, none for the banks and the pending queue.
The lead is held to 40 ps by the skew limit, because the memories are clock
sinks and the registers already spread over about 35 ps of the 80 ps.

Results
-------

==================== ============== ========== ============= ==============
Memory (run 16)      Clock less its Hold        Setup at its  Setup of its
                     launching      buffers on  inputs, SS    reads, SS
                     registers, SS  its inputs  (ps)          (ps)
==================== ============== ========== ============= ==============
tag (2)              -34 ps         0          +44.2         +44.2
return buffer (2)    -44 ps         67         +78.0         +226.7
pending queue (2)    +4 ps          73         +60.0         +247.4
data banks (16)      +6 ps          1          +78.7         +255.9
==================== ============== ========== ============= ==============

The hold buffers on memory inputs fell from 752 to 141, and none is left at the
tag macros, so the path of run 14 no longer carries any. Setup at SS rose from
+8.6 to +10.7 ps and hold at FF from +9.6 to +11.5 ps. The pending queue, at no
lead, took 73 buffers where run 15 had 5: its branch came out 4 ps after its
registers where run 15's was 9 ps before them. ``checks/clock_tree.tcl`` on run
17's layout, which has the same branches, gives 65.2 ps of core_clk skew
against 80, with a tag macro as the earliest sink (254.0 ps) and a bank as the
latest (319.2 ps).

The tag macros' worst read runs through the compare and the lookup's stall logic
into their own address pins, so the same path heads both of their columns. Not
checked in this run: the sign-off command's timing.
