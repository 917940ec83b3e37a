Run 19: pending-queue grid for the 1.1 GHz grade's drop
========================================================

Three layouts from the same inputs as run 18 with the review fix of the L2 read
slice, differing only in the grid over the two pending-queue macros, each judged
by ``signoff run signoff/moth_pbc.toml -D grade=-1100 --only power,ir``. That
runs the workload at 909 ps on the routed netlist, for the 1.1 GHz grade's
power. The bump plan is that of run 07 throughout.

Cause
-----

The whole sign-off run on run 17's layout read the 1.1 GHz grade's power as
128.3 mW against 120.6 mW at 1.0 GHz. Of the 7.7 mW, 6.4 mW are the memories'
Liberty power at the faster clock, on top of the specification's estimates at
full rate, which stay as they are. The VSS drop rose from 2.48% to 2.68%, at the
lower pending-queue macro again:

.. code-block:: text

   drop/VDD: 1.7734 % (at most 3), 12.4 mV at u_cache_core.u_pend_queue.g_memory[1].u_pq.u_macro (5.26, 51.408)
   drop/VSS: 2.6821 % (at most 3), 18.8 mV at u_cache_core.u_pend_queue.g_memory[0].u_pq.u_macro (5.26, 17.64)

The drop file (``ir/VSS.voltage.csv``) put the grid around that macro at
8.8 mV and the macro's own node 10 mV above it, the same split as run 07 found.
Each pending-queue macro draws about 7 mW over 8.36 by 33.6 um, and its M4
supply pins reached the core grid through M5 straps 2.16 um apart and the one
or two core M6 straps of each net that cross a macro 8.36 um wide.

Fix
---

The pending-queue macro grid now has M5 straps 1.08 um apart, twice as many, and
M6 straps of its own, 0.288 um wide and 2.7 um apart, offset to lie between
the core's M6 straps, with vias up to the core's M7 at the same cut pitch as the
core's M6 to M7 vias. The other macros keep their grid.

Results
-------

======================== ================== ================== ==================
Figure (1.1 GHz grade)   Run 17's grid      M5 at 1.08 um      and M6 at 2.7 um
======================== ================== ================== ==================
VDD drop                 1.773%, 12.4 mV    1.619%, 11.3 mV    1.667%, 11.7 mV
VDD worst point          pending queue 1    tag macro 0        pending queue 1
VSS drop                 2.682%, 18.8 mV    2.283%, 16.0 mV    2.127%, 14.9 mV
VSS worst point          pending queue 0    clock buffer       clock buffer
                                            between the two    between the two
                                            pending-queue      pending-queue
                                            macros             macros
power                    128.3 mW           128.5 mW           128.7 mW
router markers           0                  0                  0
======================== ================== ================== ==================

The second step is kept. The VSS worst point is now a memory clock buffer at
the end of a short rail between the two pending-queue macros (12.31, 35.10 um),
and each rail keeps 0.9% or more of the 3% limit. Memory power and therefore
every figure here are estimates, since the memories' views are typical only and
their power is the specification's estimate at full rate plus what their
Liberty states.

The third layout, built again from commit cdfda66, gave the same DEF, and is the
final layout of release 2.0. On it the router's timer reads setup at SS +26.7 ps
at 909 ps and +117.7 ps at 1,000 ps, and hold at FF +10.2 ps. It carries 1,650
hold buffers: 1,302 behind input ports (901 at ``l2_rdata`` and 373 at
``prim_``), 315 repair margin, 25 between clock-gate branches, 6 on shift paths
and 2 at memory inputs. The input-port class is larger than in run 18 (714),
from the repair's choice of more and smaller buffers there, which was not
traced further.
