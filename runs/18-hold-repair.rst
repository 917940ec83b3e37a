Run 18: hold buffers by cause, and hold repaired from global routes on
======================================================================

``make layout-final`` from an empty build folder on the working tree of run 17
with the clock tree stage's hold repair taken out (before: run 17, after: this
run). ``flow/hold_buffers.tcl`` then counted the hold buffers of each routed
layout at FF in the layout's own constraints (``flow.sdc``, ``scan_en`` free, so
that shift paths count too) and put each chain of buffers in one class by its
worst hold path, first match wins: a shift path, a path that meets hold without
the chain (repair margin), a port at either end, a memory pin at either end, a
clock-gate enable, then register paths whose launch and capture clocks pass
different clock gates or the same ones.

Cause
-----

Release 1.1 carries 2,173 hold buffers. Six of them were on shift paths in run
08's tracing, and this tracing finds 12 on shift paths, 1,249 whose paths met
hold at FF without them, 633 behind input ports, 260 at memory inputs and 19
between registers on different clock-gate branches. No buffer sits on a
memory output, a port output, a clock-gate enable or between registers of one
branch.

* Memory inputs: the return buffer and tag macros take data straight from
  registers and want 50 ps of hold. Run 16 met that by clock arrival.
* Repair margin: the clock tree stage repaired hold on placement estimates,
  which misread fast-corner hold by up to 17 ps, and the routed layout then met
  hold on those paths without the buffers. The repair after global routing,
  whose parasitics read hold within 1 ps of extraction, repairs again anyway.
* Input ports: hold is checked with a minimum external delay of 0 from the
  registers' mean clock arrival, so a register whose clock comes later, or whose
  input wire is short, needs delay in front of it. Almost all are the 256
  ``l2_rdata`` bits, two buffers each, into their first register, which is the
  register slice from run 15 on. The budget is the specification's, so these
  stay.
* Clock-gate branches: 6 to 20 buffers between the register file and the event
  counters, too few to act on.

Fix
---

The clock tree stage now repairs setup only. Hold is repaired from global
routes on, to the same 10 ps margin at both corners (``flow/cts.tcl``,
``flow/settings.tcl``).

Results
-------

Buffers by class at FF:

======================== =============== ========== ==========
Class                    Release 1.1     Run 17     Run 18
======================== =============== ========== ==========
shift paths              12              12         12
repair margin            1,249           513        320
input ports              633             626        714
  of them ``l2_``        554             551        538
  of them ``prim_``      48              60         163
memory inputs            260             1          4
clock-gate branches      19              11         6
total                    2,173           1,163      1,056
======================== =============== ========== ==========

Hold at FF is +10.6 ps in both modes (run 17 +10.5 ps) and setup at SS at
909 ps +31.6 ps (+30.9 ps), on the router's timer. The router left no marker,
and global routing kept 17 gcell edges over the adjusted capacity. The
``prim_`` inputs took more buffers in this run, which the placement of the
input registers decides; it was not traced further.

Not checked in this run: the sign-off command's hold on this layout, which the
final layout of run 19 has.
