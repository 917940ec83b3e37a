Moth-PBC design plan
====================

Moth-PBC is the parameter buffer cache and flat-attribute broadcaster of one
shader core's fragment front end. The tiling engine's list reader sends it one
primitive entry per clock. For each entry the block finds the compressed
attribute record of the provoking vertex in a 32 KB cache, fetches the line from
the GPU L2 when it misses, expands the record to sixteen FP32 components and
sends them as four 128-bit beats to each of the sixteen fragment lanes that
shade the primitive. On hits it takes one primitive per clock.

The block is built in ASAP7 at 1.0 GHz, with about 50,000 cells and 22 SRAM
macros, as one flat level named ``moth_pbc``. It is flat because any partition
boundary would cut either the bank read path or the broadcast bus, and these two
structures decide its timing and routing. What is seen at the ports and
registers is specified in *Moth-PBC interface*. This document gives the
structure behind it, the floorplan and the clocking, and derives the main sizes
and margins. Figures marked as estimates are hand calculations. They rest on
the kit's typical-only memory views or on assumed cell areas, and are replaced
by the figures of the first synthesis and layout runs.

Units
-----

================================ ========================= ==================================================== ==========
Unit                             Modules                   Contents                                             Cells
================================ ========================= ==================================================== ==========
list input                       ``prim_in``               skid buffer, entry decode                            part of
                                                                                                                9,000
lookup and bank crossbar         ``lookup``, ``bank_xbar`` tag array, 4-way compare, pseudo-LRU in flops,       8,000
                                                           victim choice, eight data banks, bank arbitration,
                                                           256-bit pair select
miss and return tracking         ``miss_track``,           16-ID request table, AXI4 read master, 64-line       9,000
                                 ``pend_queue``,           return buffer and its slot table, pending queue,
                                 ``l2_read_slice``         scoreboard, fill control, register slice at the
                                                           L2 read data ports
decompress                       ``decomp``                ``DECOMP_WIDTH`` components per clock, FP16 or       6,000
                                                           base plus delta to FP32, two stages
broadcast                        ``record_fifo``,          record FIFO, four 512-bit slots, quarter bus, 16     18,000
                                 ``bcast``                 lane selects and credit counters, lane output
                                                           registers
registers                        ``csr``, ``perf_count``   AXI4-Lite slave, control, status, counters           part of
                                                                                                                9,000
wrappers                         ``sram_*``,               one module per macro type, clock gate, reset
                                 ``clock_gate``,           synchronizer
                                 ``reset_sync``
================================ ========================= ==================================================== ==========

The cell counts are the specification's estimates. The record FIFO was added
after the second plan review and adds about 1,700 cells (1,100 flops, four
clock gates and a 275-bit read multiplexer, an estimate) to the broadcast. The
register slice at the L2 read data ports was added for the 1.1 GHz grade and
synthesizes to about 1,400 cells with 520 flops (runs 15 and 16).
``cache_core`` groups the list input, lookup, miss tracking, pending queue and
bank crossbar under one module boundary.

The synthesis of the frozen RTL corrects the planned size to about 36,700 cells,
and about 45,000 once scan, the clock trees, port buffers and timing repair are
added. The table gives the count by unit from a synthesis that keeps each unit's
border (``make synth-units``, run 09 in runs/).

========================== ========== ========= ===================================================
Unit                       Estimate   Synthesis Reason for the difference
========================== ========== ========= ===================================================
broadcast with record FIFO 19,700     15,412    slots and lane registers as planned, smaller selects
miss and return tracking   9,000      12,347    slot, request and tile tables in flops
lookup and bank crossbar   8,000      2,638     tags and data in macros, crossbar is an AND-OR select
decompress                 6,000      4,563     converters work on 16-bit fields
the rest                   9,000      1,744     control sits in the other units
Total                      51,700     36,704
========================== ========== ========= ===================================================

``DECOMP_WIDTH`` is the sizing parameter, set in the package between 12 and 16,
and the hit rate is ``DECOMP_WIDTH``/16 primitives per clock. It is 16. A
narrower decompressor needs a gearbox that carries components across primitive
boundaries and finishes a slot one clock later, which spends the spare latency
clock (see `Hit latency`_). The width therefore stays 16 unless the first
synthesis counts well over 50,000 cells and placed timing has shown that the
bank read register is not needed.

Hit pipeline
------------

Clocks are counted from the rising edge E0 of ``core_clk`` at which the entry
is accepted. Clock *n* is the interval that ends at edge E\ *n*, and its result
is captured there.

===== ==============================================================================
Clock Work
===== ==============================================================================
1     entry in the input register, set index to the tag macros, set lookup in the
      slot table
2     tag read and 4-way compare, hit way, fill-pending check, replay check against
      the lookup one clock ahead and every allocation not yet written
3     scoreboard release decision and release token, bank arbitration, bank address
      to the two banks of the record (captured by the macros at E3)
4     bank read, pair select, record written into the record FIFO at E4
5     decompress, first stage
6     decompress, second stage, slot write at E6
7     quarter bus and lane select into the lane output register at E7
8     first lane beat on the ports, sampled by the lane at E8
===== ==============================================================================

Broadcast slots and the quarter bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The broadcast holds four slots of 512 bits, each with the lane mask and tile of
its primitive. In every clock all slots present the same quarter, chosen by a
two-bit phase, on a 512-bit quarter bus (four slots of 128 bits), and each lane
selects one slot from it. A lane that starts a primitive takes the quarter that
is on the bus and then the next three in turn, so a primitive's four beats leave
in four consecutive clocks. A full 16-to-1 select for every lane would need
2,048 bus wires across the whole width of the block, which the outline cannot
route beside the data banks. The quarter bus needs 512. The phase advances only
while a slot is occupied, so the bus is still at idle (design review, R8).

A slot is freed when every lane in its mask has taken all four quarters, and it
can be rewritten on the same edge that its last quarter is taken. At full rate
a slot therefore lives exactly four clocks, which is what four slots need for one
primitive per clock.

Release tokens
~~~~~~~~~~~~~~

The release decision in clock 3 takes a token, and the token comes back when the
primitive's slot has been freed. The decision is made at the bottom left of the
block and the last quarter is taken at the lane output registers, up to lane 15
at the top right, so the freeing is registered in the broadcast
(``slot_freed``) before it travels back, and the token counter adds it one edge
later. This keeps lane credits, masks and about 480 um of wire out of the
release clock (design review, case 5 of the second review).

At one release per clock the loop needs as many tokens as clocks a token is
out. A primitive released in clock 3 is read in clock 4, passes the two
decompress stages in clocks 5 and 6, has its quarters taken at E7 to E10 and its
slot freed at E10. ``slot_freed`` is high in clock 11 and the counter adds it at
E11, so the decision in clock 12 is the first that can use the token again. The
token is out for clocks 3 to 11, and ``RELEASE_TOKENS`` is 9.

Record FIFO
~~~~~~~~~~~

When no slot can be written, the two decompress stages stall and the record FIFO
holds its entries. It still takes every record at E4 from the pair select,
whether or not the stages behind it move. A record therefore never waits at the
macro outputs, where a fill, a beat write or the macro's own idle output would
replace it (design review, case 1 of the second review). An entry written into
an empty FIFO is its head in the next clock, so the FIFO adds no latency.

Its depth follows from the token count. In the longest stall every slot waits on
lane credits and no token returns, so at most nine primitives lie between release
and slot. Four are in slots and one is in the first decompress stage, which
leaves four in the FIFO, and ``RECORD_FIFO_DEPTH`` is 4. An entry holds the
256-bit record, the 16-bit mask, the tile and the format bit (275 bits).

Rate rule
~~~~~~~~~

A lane takes one beat per clock, and a primitive's beats on one lane come in
consecutive clocks. If a lane is in the masks of two releases fewer than four
apart, the second waits for the first on that lane and its slot lives past four
clocks, which costs a release. One primitive per clock therefore holds only while
no lane is in the masks of two of any four consecutive releases, and while
credits keep up.

A credit sampled at edge E\ *k* can pay for a beat that the lane samples at
E\ *k+3*. A lane that returns each credit within four clocks of its beat gets it
back for the seventh beat after it, so seven credits carry one beat per clock.
Each link has eight, one to spare. The testbench's workload must build its
masks by this rule to measure the full rate (``hit_prims_per_kcycle``).

Hit latency
~~~~~~~~~~~

The first beat of a hit is sampled at E8, so the hit latency is 8 clocks against
the specification's 9. The spare clock is reserved for a register on the bank
read wires, between the macro outputs and the pair select, and is spent nowhere
else. The two clocks with the longest wires are budgeted below at the slow corner
(estimates, since the memory view is typical-only and is derated by 10%).

=================================================== ============ ============
Item                                                Clock 3 (ps) Clock 4 (ps)
=================================================== ============ ============
launch (flop clock to output, or macro access       45           240
218 ps derated)
logic (release and arbitration, or pair select and  230          110
FIFO input)
wire (arbiter to the far bank, about 200 um, or     110          95
lower bank row to the datapath, about 170 um)
capture (macro setup 50 ps derated, or flop setup)  55           20
setup uncertainty                                   30           30
total                                               470          495
=================================================== ============ ============

Both clocks keep about half the period. If placed timing still needs the bank
read register, the loop gains a place, ``RELEASE_TOKENS`` becomes 10 and
``RECORD_FIFO_DEPTH`` 5 by the counts above, and the latency becomes 9.

Memories
--------

================ ==================== ===== ============================================ ================
Use              Macro                Count Organization                                 Size (um)
================ ==================== ===== ============================================ ================
tag array        fakeram7_128x64      2     128 sets by 4 ways of 32 bits (27-bit tag    16.72 x 21.60
                                            and valid), two ways in each macro word
data banks       fakeram_256x64       16    8 banks of 256 by 128 bits, each bank two    16.72 x 42.00
                                            macros side by side
return buffer    fakeram7_64x256      2     64 slots of two 256-bit beats, beat 0 in     33.25 x 46.80
                                            the first macro and beat 1 in the second
pending queue    fakeregfile_128x64   2     256 entries of 64 bits, entries 0 to 127 in   8.36 x 33.60
                                            the first, one write and one read port
================ ==================== ===== ============================================ ================

The cache holds 512 lines of 64 bytes (128 sets by 4 ways). A line fills one row
of a bank group of four banks, and a 256-bit record, half a line, lies in two
banks of the group, so every record read uses one bank pair out of four. All
memories are single port except the pending queue. Every macro has all its
signal pins on one side edge (M4), with the read data at the low end and the
clock at the high end, and its supply pins as M4 stripes across its width.

The memory release withdraws the 256x128 single-port macro
(``fakeram_256x128``, 16.72 by 84.0 um) on which the data banks were planned.
Each bank is now two 256x64 macros with the same rows, area and access time in
the kit's views, so the hit latency is unchanged. The shape changes from one tall
macro with one pin edge to two with a pin edge each, which is why the two macros
of a bank face a shared channel (see `Macro placement`_). The kit set-up script
(``kit/setup.sh``) copies the installed ASAP7 memory views into the build folder
without the withdrawn macro or any file that names it, and checks that each of
the four memories in ``kit/memories.txt`` is there. Synthesis and layout read
memories only from that copy, so no netlist, DEF or GDS can hold the withdrawn
macro. Nothing else in the kit changes.

The kit ships empty models for the two ``fakeram7`` macros, a register file
model with the ports of a single-port memory, and a ``fakeram_256x64`` model
that ORs new data into the old word on a write. The project has its own models
with exactly the LEF's pins. Read data appears after a rising edge with the
macro enabled and is unknown after an edge with it disabled, so every macro
output is captured in the clock after the read. A write writes the whole word.

Miss handling and ordering
--------------------------

These rules are the protocol that the two Murphi models in *Protocol models*
check before the miss and return tracking RTL is written.

- Lookups happen in list order. A line is invalid, valid or fill pending. Fill
  pending means that the tag names the new line but its data is still in return
  buffer slot *r*. It is recorded in the slot table, not in the tag array.
- A hit on a valid line is released at once if its tile has no older unreleased
  entry. Otherwise it enters the pending queue as a hit entry.
- A hit on a fill-pending line enters the queue as a miss entry on slot *r* and
  raises slot *r*'s reader count.
- A miss chooses a victim by pseudo-LRU among the ways that are not fill
  pending, takes a free return buffer slot, writes the new tag and enters the
  queue as the slot's first reader. The tag write costs one lookup cycle. The
  tag macros have no write mask, so the write carries the other way of the same
  word from this lookup's own read. The lookup stalls if every way of the set is
  fill pending or no slot is free.
- A lookup of a set on which the lookup one clock ahead, or any allocation not
  yet written, has missed is squashed in clock 2 and replayed after the tag
  write. New allocations are forwarded into the fill-pending check. No two ways
  hold one line, and no entry hits a tag that is being replaced (design review,
  R1). The common case is the second half of a line right behind a miss on its
  first half.
- The pending queue is a ring in list order, and any tile can use any entry. The
  scoreboard keeps each tile's oldest unreleased entry and its readiness in
  flops and releases one entry per clock, round robin among ready tiles, while a
  release token is free. The ring's oldest unreleased entry moves past released
  entries.
- A fill writes a line from slot *r* into its bank group only when both beats
  have arrived and every queue entry older than the miss that allocated it has
  been released. This fence keeps a victim's data in the banks until every
  earlier reader has read it, although tiles release out of list order. The line
  is then valid.
- Slot *r* is freed when its line has been filled, its reader count is zero and
  no lookup in clocks 1 or 2 carries *r* (design review, R2). Miss entries read
  their record from the return buffer.
- Bank and return buffer macros are single port. Release reads go first, and a
  fill that has waited eight clocks takes the next one. On a return buffer macro
  the order is record read, waiting fill read, beat write, other fill read, and
  ``l2_rready`` falls once four beats wait to be written, two in the port's
  register slice and two in the miss tracking. Because the record FIFO
  captures every read at E4, a fill or beat write in any later clock cannot
  reach a released record.
- Invalidate holds ``prim_ready`` low and waits until the input buffer, the
  lookup clocks 1 to 3, replays, unwritten tag allocations, the pending queue,
  outstanding requests and return buffer slots are all empty. Only then does it
  clear the valid bits of the 128 sets, one set a clock. A lookup accepted just
  before the command can therefore not write back a tag word read before the
  sweep (design review, case 3 of the second review). Records already released
  are unaffected, since they were captured from the banks. After ``core_rst_n``
  the same sweep runs before ``prim_ready`` first rises.

Clocks, resets and modes
------------------------

=========== ============= ======================== ========================================
Clock       Period        Domain                   Notes
=========== ============= ======================== ========================================
core_clk    1.0 ns        everything but registers SS, 0.63 V, 100 C
            (909 ps)
cfg_clk     2.0 ns        AXI4-Lite slave and      core_clk divided by two outside the
            (1,818 ps)    register file            block, rising edges aligned at the pins
=========== ============= ======================== ========================================

One layout serves two clock grades. The 1.0 GHz grade is the specification's.
The 1.1 GHz grade, in parentheses, runs core_clk at 909 ps with every other
target unchanged, the port budgets included, so the block's own share of each
port path is 91 ps shorter (182 ps on cfg_clk). The layout is closed at 909 ps,
and both grades are signed off on it.

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks, with 5% OCV.
The memories' timing arcs are derated by 10% instead, because their views are
typical-only. The two clocks are synchronous, so paths between them are timed as
ordinary paths. Settings cross from cfg_clk to core_clk as levels. Commands cross
as pulses one cfg_clk cycle long, and the core side acts on the rising edge only,
because it samples every cfg_clk value twice. A reset of either domain can then
clear a command but never create one (design review, R7). Counters live in
core_clk and are read by the cfg_clk read multiplexer as held values.

Resets
~~~~~~

Each domain has its own reset pin (``core_rst_n``, ``cfg_rst_n``, active low) and
its own ``reset_sync``. Two flops cleared asynchronously by the pin synchronize
the release, and two further flops without a clear follow them. Only the last
flop's output is used. Every other register resets synchronously from it, because
ASAP7's scan flops have no reset pin, and the same output forces every
clock-gate enable on, so that gated registers see the reset (design review, R5).

The two plain flops make the assertion synchronous too. Without them an
assertion just before a clock edge would reach the synchronous resets and gate
enables of a running domain between edges, and registers of one setting could
reset on different edges, or be sampled by the other domain in between (design
review, case 4 of the second review). A domain enters reset within three rising
edges of its clock after its pin falls and leaves it on the fourth rising edge
after the pin rises. Each reset pin is bounded to its synchronizer by a maximum
delay of half its clock's period and has no hold check, because its assertion is
asynchronous there. The synchronizer flops are on no scan chain.

``core_rst_n`` also resets the partners of the ``prim_``, ``l2_`` and lane ports,
and ``cfg_rst_n`` the master of the ``csr_`` port. What a reset of one domain
alone does is stated in *Moth-PBC interface*, section Clocks and resets.

Modes and constraints
~~~~~~~~~~~~~~~~~~~~~

=============== ======================= =============================== ===========================
File            Clocks                  ``scan_en``                     Used by
=============== ======================= =============================== ===========================
func.sdc        1.0 ns and 2.0 ns, or   held at 0                       sign-off, mode ``func``
                909 and 1,818 ps
scan.sdc        both at 10 ns (100 MHz) free                            sign-off, mode ``scan``
flow.sdc        909 and 1,818 ps        free                            synthesis and layout repair
=============== ======================= =============================== ===========================

The three files share the port budgets and differ in clocks and ``scan_en``.
``func.sdc`` and ``flow.sdc`` take the core_clk period from the environment
variable ``CORE_CLK_PERIOD`` in ps, which the sign-off configuration sets for each
grade, and cfg_clk follows at twice the period.
Clock gates are ICG cells whose test enable is ``scan_en``, and the timer passes
no rising edge through an ICG whose enable or test enable is held at 1. If
``scan.sdc`` held ``scan_en`` at 1, every register behind a gate (slots, lane
output registers, decompress stages, record FIFO, counters) would be unclocked
in scan sign-off, and a hold violation on its shift path would go unreported
(design review, case 2 of the second review). ``scan.sdc`` therefore leaves it
free, which times the shift and capture paths of every scan register at the
shift period, hold at the fast corner included.

The flow needs a third file for the same reason. With ``scan_en`` held at 0 the
flow would repair no shift path, and held at 1 it would leave the gated registers
untimed (design review, R6). ``flow.sdc`` has the functional clocks and leaves
``scan_en`` free, with a 200 ps input delay, so that synthesis and repair work on
functional and shift paths together.

Scan and cells
~~~~~~~~~~~~~~

Full scan uses 16 chains, 15 on core_clk and one on cfg_clk, each within one
domain. Flops are swapped for scan flops after the floorplan and stitched by
location after a first global placement, so that the placed design has its chains.
Once the clock trees stand, the chains are stitched again along each tree, leaf by
leaf, with the later-clocked branch first, because a shift hop between two leaves
needs hold delay under the 5% derate while a hop within a leaf needs none (run 08
in runs/). The 15 core chains are balanced at 674 or 675 flops and the cfg_clk
chain has 45. ``scan_en`` gets its own buffer tree.
Cells are RVT and LVT, with SLVT only where timing needs it, up to the
specification's 35% of cells.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle of aspect ratio *r* = 1.6, long edges top and bottom,
sized for a starting utilization *U* = 50% of cells and macros together::

    A_core = (A_macro + A_cell) / U
    W      = sqrt(r * A_core)
    H      = W / r

The macro area follows from the LEF sizes.

================== ===== ================== ============
Macro              Count Size (um)          Area (um2)
================== ===== ================== ============
fakeram_256x64     16    16.72 x 42.00      11,235.8
fakeram7_64x256    2     33.25 x 46.80      3,112.2
fakeram7_128x64    2     16.72 x 21.60      722.3
fakeregfile_128x64 2     8.36 x 33.60       561.8
total              22                       15,632.1
================== ===== ================== ============

*A_cell* is the cell area of the synthesized netlist, before the scan swap.
Until the first synthesis it is estimated from about 8,800 flops at 0.29 um2
(``DFFHQNx1``) and about 41,200 other cells at an assumed mean of 0.09 um2, which
gives 6,300 um2 (estimate). The register estimate is by group.

=========================================================== ======================
Register group                                              Flops (estimate)
=========================================================== ======================
broadcast slots with masks and tiles                        2,100
lane output registers, credit counters and lane state       2,300
record FIFO                                                 1,100
return buffer slot table and reader counts                  1,400
first decompress stage                                      530
pseudo-LRU                                                  380
input, lookup pipeline, request table, scoreboard, tokens   650
counters and registers                                      330
total                                                       8,790
=========================================================== ======================

With these, *A_core* is about 43,900 um2 and the core about 265 by 166 um
(estimate). The die adds a margin of 1.08 um on each side. Each 1,000 um2 of cell
area moves the core by about 6 um in width and 4 um in height. The floorplan
script derives the outline from the netlist it reads and rounds it to a 0.54 um
grid, and the outline is frozen with the synthesized figure at RTL freeze. The
scan swap then adds about 0.07 um2 for each flop (about 640 um2), which raises the
utilization by about 1.5 points.

The macros set a lower bound on the width. The lookup stack (16.72 um), the bank
rows (181.28 um, see `Macro placement`_), the return buffers (33.25 um) and at
least 20 um of logic beside the banks need 251.3 um. The outline stays set by area
as long as the synthesized cell area is above about 4,100 um2. In height the
tallest stack is the lookup stack at 110.4 um, which leaves about 55 um of the
left edge for its pins.

Regions
~~~~~~~

=============== ========================================== ===========================================
Region          Place                                      Contents
=============== ========================================== ===========================================
lane band       top edge, full width                       lane output registers under their pins in
                                                           lane order, lane selects and credit
                                                           counters, quarter bus, slots in the middle
datapath        center, above the banks                    pair select, record FIFO, decompress
data banks      bottom, between the edge stacks            16 macros in two rows, 181.3 by 84.0 um
lookup          bottom left                                pending queue and tag macros against the
                                                           left edge, list input, lookup, scoreboard,
                                                           registers
return path     bottom right                               return buffer macros against the right
                                                           edge, AXI4 master, request table, fill
                                                           control
=============== ========================================== ===========================================

Macro placement
~~~~~~~~~~~~~~~

Macros are placed by the floorplan script, which finds them by master and checks
their count. None is rotated by 90 degrees, so every pin edge stays vertical, and
macros that touch the core edge sit flush against it.

=========================================== ============= ========== =============================
Macros                                      Orientation   Pin edge   Place
=========================================== ============= ========== =============================
lower bank row, left macro of each bank     MY            right      from the bottom edge
lower bank row, right macro of each bank    R0            left
upper bank row, left macro of each bank     R180          right      on the lower row
upper bank row, right macro of each bank    MX            left
pending queue 0, tag 0                      MY            right      left edge, stacked from the
pending queue 1, tag 1                      R180          right      bottom corner
return buffer 0                             R0            left       right edge, from the bottom
return buffer 1                             MX            left       corner
=========================================== ============= ========== =============================

Each bank is a mirrored pair whose pin edges face an 11.88 um channel, and four
pairs side by side make a row of 4 x (2 x 16.72 + 11.88) = 181.28 um. The upper
row is mirrored in y, so the address and clock pins of both rows meet at the
boundary between them, where one address run and one clock branch serve all 16
macros. The upper row's read data leaves at its top, next to the pair select. The
lower row's read data runs up its channel, which makes the longest bank read
wire, and the spare latency clock is kept for that wire. The bank block is
centred between the two edge stacks. The stack macros face their pins into the
lookup logic, and the return buffers face theirs toward the banks.

Each channel serves four macros. It carries about 530 wires out of the bank block
(read and write data, address and control of the two banks stacked in it) over
about 760 vertical tracks on M3, M5 and M7 (estimate), and holds the hold buffers
of the macro inputs, which need about 50 ps of hold at every corner. A partial
placement blockage keeps the channels at 50% density, so that the placer cannot
fill them with other logic. Rows keep a halo of 2.16 um beside and 1.08 um above
and below every macro, and the macro power grid a halo of 0.54 um.

Pins
~~~~

========= =============================== ===== ========== ==========================================
Edge      Ports                           Pins  Layers     Place
========= =============================== ===== ========== ==========================================
top       ``lane0_`` to ``lane15_``       2,144 M3 M5 M7   lane *n* in the *n*-th sixteenth from the
                                                           left
left      ``prim_``, then ``csr_``        236   M4 M6      above the lookup stack, ``prim_`` lower
right     ``l2_``                         324   M4 M6      above the return buffers
bottom    ``core_clk``, ``cfg_clk``       2     M7         middle of the edge
bottom    ``core_rst_n``, ``cfg_rst_n``,  35    M5         beside the clocks
          ``scan_``
========= =============================== ===== ========== ==========================================

Each lane has 134 pins (133 outputs and ``lane<n>_credit``) in a segment of about
16.7 um of the estimated die width. The vertical signal layers of the technology
LEF have these pitches, and a pin is given one free track on each side, so each
pin takes two tracks of its layer.

===== ============ ============== ======================== ======================
Layer Pitch (um)   Pin step (um)  Slots in 16.7 um         Edge for 134 pins (um)
===== ============ ============== ======================== ======================
M3    0.036        0.072          231                      9.6
M5    0.048        0.096          173                      12.9
M7    0.064        0.128          130                      17.2
===== ============ ============== ======================== ======================

M7 alone cannot hold a lane. M5 alone holds it at 77% of its slots, so that
nearly every free M5 track next to the edge is a pin stub. M3 lies under the
dense register band, where the cells need it for pin access. Two layers are
therefore the least that works. M5 and M7 together give 303 slots a lane, 44% in
use, and a lane needs only 7.4 um of edge. The pin placer is also given M3, which
brings the use to 25% and leaves the lanes' pins well clear of the outline even
if synthesis shrinks it. The sides need a single layer each (236 pins take
23 um of M4, and 324 take 31 um) and get M4 and M6.

Power grid and IR drop
----------------------

Signals route on M1 to M7, and M5 to M7 pass over the macros. M8 and M9 carry
power only. The grid has these straps on each rail.

===== ========== ============= ================================= ===========================================
Layer Direction  Width (um)    Pitch on each rail (um)           Role
===== ========== ============= ================================= ===========================================
M1 M2 horizontal 0.018         0.54 (cell rows)                  cell rails
M5    vertical   0.12          10.8, and 5.4 over the macros     rails up, macros' M4 supply stripes up
M6    horizontal 0.288         10.8
M7    vertical   0.544         10.8
M8    horizontal 1.6           12.5
M9    vertical   2 x 2.0       25, in every bump column, 4.1     block supply pins
                               um from the other net's straps
===== ========== ============= ================================= ===========================================

The vias between M6 and M7 and between M8 and M9 are drawn at a wider cut pitch
than the grid generator's default, whose arrays break the via spacing rules.

Bumps of 16 um stand in four rows 50 um apart and ten columns 25 um apart,
centred on the die. Both rails share the rows. They alternate along each row, so
that the bumps of one rail are 50 um apart, and the order is reversed from one
row to the next, VDD first in the bottom row. Each rail then has 20 bumps, and
at every corner of the die the corner site and its neighbour in the row hold one
bump of each rail. Each bump lies over the two M9 straps of its net in its
column. The IR analysis feeds each bump's current in at four
points along each of these straps, 8 points a bump spread over the pad, as the
pad itself would, and not at one point in its centre (design review, R9). The limit
is the specification's 3% on each rail, judged at the typical supply of 0.70 V,
which is 21 mV.

Derivation
~~~~~~~~~~

The densest area is the bank rows. Their macros draw 16 x 2 mW = 32 mW in
181.3 by 84.0 um, which is 2.1 W/mm2, and about 0.4 W/mm2 is allowed for the
cells in the channels, so the derivation uses 2.5 W/mm2, or *J* = 3.6 uA/um2 at
0.70 V. Sheet resistance is about 0.4 ohm a square on M6 to M9 (the value that
sign-off uses for M9) and 0.46 on M5. A strap of resistance *r* per um that
collects *j* per um of its length and is fed at points 2\ *L* apart drops
*r j L*\ :sup:`2`/2 at its middle. The drop is the sum of such steps from the
bumps down.

The M8 straps (*r* = 0.25 ohm/um) each collect a band 12.5 um wide
(*j* = 45 uA/um) and carry it to the nearest M9 strap of the rail, at most about
12.5 um away, since every bump column carries both rails. That step is under
1 mV. The M9 straps of a rail are fed at the rail's bumps, which stand 50 um
apart along each row and 100 um apart in a column, so that the M8 mesh between
neighbouring columns carries a share of each column's current to the bump of the
next one. The figures below were derived for the earlier plan, in which the rails
took alternate columns on staggered 50 um lattices, and are kept as its record.
That plan gave VSS only 15 bumps over this die and failed sign-off's limit at
the left edge (run 07 in runs/). For the plan above the figure that counts is
sign-off's on the routed layout.

Below M8, each M5 strap over a macro (*r* = 3.9 ohm/um) collects a band 5.4 um
wide of the macro's 2.85 W/mm2 and is fed by M6 every 10.8 um, which is 1.3 mV.
M6 and M7 add 0.9 and 0.6 mV, and the vias a few tenths, so the drop from M8 to
a macro's M4 supply pins is about 3.0 mV. In the lane band the cells draw about
2.1 W/mm2 (estimate), and the rails, M5, M6 and M7 add about 3.6 mV.

The pending-queue macros are the exception. In sign-off's power each draws
6.5 mW (5.5 mW from its Liberty view and the specification's 1 mW) over 8.36 by
33.6 um, about 23 W/mm2, and at the 5.4 um pitch only one or two M5 straps of
each net cross a macro that narrow. They get their own M5 straps 1.08 um apart,
eight of each net over each macro, and M6 straps 2.7 um apart between the
core's, which join the M5 straps to the core's M7. At 1.1 GHz the memories'
Liberty power rises with the clock, and this grid keeps the VSS drop there at
2.1% (run 19 in runs/, an estimate).

================================================== =========== ========== ========== ==========
Place                                              Above M8    Below M8   Total      Of 0.70 V
                                                   (mV)        (mV)       (mV)
================================================== =========== ========== ========== ==========
bank rows, away from the edges                     4.7         3.0        7.7        1.1%
bank rows, bottom edge, estimated outline          7.9         3.0        10.9       1.6%
bank rows, bottom edge, worst bump offset          13.7        3.0        16.7       2.4%
lane band, top edge, estimated outline             6.6         3.6        10.2       1.5%
================================================== =========== ========== ========== ==========

All figures are estimates. The macro power is the specification's assumption,
because the macros have no power model. The worst case leaves about 4 mV to the
limit. The figure that counts is sign-off's on the routed layout, at the
workload's power. The drop above the feed points (bumps, package and the SoC's
grid) is not part of the block's share.

Clock tree
----------

The clock pins enter at the middle of the bottom edge. ``core_clk`` must reach
every sink within 350 ps with at most 80 ps of skew, and ``cfg_clk`` within
420 ps. The farthest sinks are the lane output registers at the top corners,
about 170 um up and 135 um across from the root.

The idle limit (see `Idle power`_) puts the large register groups behind clock
gates: each broadcast slot, each lane's output register, the decompress stages,
each record FIFO entry and the counters. Each gate sits at the root of its group's
branch, so that the whole subtree stops at idle, and the gate's delay is then part
of that branch's insertion.

======================================================== ==================
Part of the longest core_clk path                        Estimate (ps)
======================================================== ==================
pin to the root buffer                                   30
trunk to the lane band, about 300 um of buffered M5 at   165
about 55 ps per 100 um
clock gate at the root of the group's branch             30
two buffer levels inside the group                       80
insertion                                                305
======================================================== ==================

The estimate is for LVT clock buffers at the slow corner, and leaves about 45 ps
to the limit. The nearest sinks (lookup, bank control and the memories' clock
pins) would see about 150 ps, so the tree adds about 150 ps of delay to their
branches to hold skew within 80 ps.

The memories' clock pins hang on the register tree. They are taken off the clock
net while the tree is built and joined to it afterward, at a point balanced with
the flops that drive their inputs. A separate memory tree would put their clock
far from those flops and turn the macros' hold requirement into many hold
buffers. The return buffer and tag macros take data straight from registers and
want 50 ps of hold, so their branches are aimed 40 ps ahead of those registers,
which meets that hold by clock arrival (run 16 in runs/). The lead is bounded by
the skew limit, because the memories count as clock sinks. The banks and the
pending queue, whose inputs pass through logic, are aimed at their registers.

The cfg_clk domain is small and sits at the left, above the lookup stack. Its own
tree would be short, but its paths to and from core_clk registers are timed as
synchronous, so its insertion at those registers is matched to core_clk's (about
250 ps, an estimate), well within 420 ps.

Idle power
----------

Idle means clocks running and no primitives, because the GPU keeps the block
powered between tiles. The specification limits standard-cell power at idle to
15% of its power at full load. Both are measured on the routed netlist with
extracted parasitics and the activity of the same workload run, which ends with
an idle stretch. Full load is about 30 mW of standard-cell power (estimate), so
idle must stay under about 4.5 mW.

At idle every explicit gate is closed, synthesis gates further register banks
whose enables are low (slot table, pseudo-LRU, request table), and the quarter
phase stops, so the 512-bit bus and the slot data do not switch (design review,
R8). What still switches is the clock to the ungated control registers, the trunk
and the gates themselves.

===================================================================== ==================
Idle contributor                                                      Estimate (mW)
===================================================================== ==================
ungated registers, about 1,500 at about 1.5 uW each with their share  2.2
of the leaf tree
clock trunk, about 60 clock gates and the cfg_clk tree                0.6
leakage at the typical corner                                         0.1
quarter bus and slots                                                 0
total                                                                 2.9
===================================================================== ==================

The estimate uses the kit's typical Liberty values and leaves about 1.6 mW. Each
register left ungated costs about 1.5 uW at idle, so the ungated count must stay
under about 2,500.

The routed layout showed a different split (run 06). Full load is 22.3 mW, and
the clock tree up to the gates, not the ungated registers, is the largest idle
part at 1.1 mW, with the hold buffers and the data pins that the testbench keeps
switching at idle next. The 425 registers that synthesis left ungated, because
they loaded every clock, cost 0.5 mW at their clock pins and about 0.3 mW more in
the leaf buffers that fed them, about 1.9 uW each, and are now behind clock
gates of their own (21 remain). Idle is
2.5 mW, 11.2% of full load.

Spare cells
-----------

The base layout carries clusters of spare cells, so that a later functional
change can be made in the metal layers alone. They are sized for a change of up
to about 100 gates and 16 registers anywhere in the standard-cell logic, in
either clock domain. The layout stage ``5_spares`` adds them after the scan
chains are stitched and before detailed placement, so that no chain takes a
spare flop and detailed placement legalizes them with the rest.

Mix
~~~

The mix of each cluster follows the functions that the synthesized netlist
uses. Its 26,561 logic cells, flops, clock gates and ties aside, divide as
below.

=============================== ========= ====== ======================================
Function                        Cells     Share  Spares in each cluster
=============================== ========= ====== ======================================
AND-OR (``AO``, ``AOI``)        9,290     35.0%  ``AOI21x1``, ``AOI22x1``, ``AO22x1``
inverters                       7,830     29.5%  3 ``INVx1``
OR-AND (``OA``, ``OAI``)        3,812     14.4%  ``OAI21x1``, ``OAI22x1``
AND, NAND                       2,815     10.6%  2 ``NAND2x1``
OR, NOR                         1,703     6.4%   ``NOR2x1``
XOR, XNOR                       558       2.1%   ``XOR2x1``
full adders, majority           456       1.7%   none
buffers                         97        0.4%   ``BUFx2``
flops (``SDFHx1`` after scan)   10,701           2 ``SDFHx1``
clock gates                     714              ``ICGx1``
tie cells                       2                ``TIEHIx1``, ``TIELOx1``
=============================== ========= ====== ======================================

The logic spares are inverting gates, because these build every function of the
netlist in the fewest cells: an AND is a NAND with an inverter, and an AO22 is
an AOI22 with one. ASAP7 has no multiplexer cell, so a 2-to-1 multiplexer is
the ``AO22x1`` with an inverter on its select. An XNOR is the ``XOR2x1`` with an
inverter, and a full adder is two XORs with an AOI and an inverter for the
carry. The buffer and the XOR stand above their share, since a change cannot do
without a buffer on a long wire from its cluster or an XOR in a compare. The
flop is the scan swap's ``SDFHx1``, so a new register can join a chain, and the
clock gate is the one that synthesis instantiates. All are RVT and none is an
``xp`` size, which the flow does not use. Each cluster therefore holds 13 logic
gates, 2 flops, a clock gate, a spare ``TIEHIx1`` and ``TIELOx1``, and the
``TIELOx1`` that holds every spare input of the cluster.

Count and placement
~~~~~~~~~~~~~~~~~~~

Twenty-four clusters are placed in proportion to the logic: k-means on the cell
count in bins of 2.16 um over the globally placed cells, macros and taps left
out, from eight fixed seeds, of which the tightest result is kept. They carry
312 logic gates and 48 flops, about three times the largest planned change in
its own ratio of registers to gates, so that a change confined to a third of the
die (about eight clusters) still finds 100 gates and 16 flops there.

k-means leaves sparse logic far from every cluster, such as the bank pair
selects in the channel between the bank rows and the port buffers along the
bottom edge (107 um away). Clusters are added at the farthest cell until every
logic cell lies within 60 um (Manhattan) of a cluster centre. Two were needed. A
bound of 40 um would have taken ten more clusters for about 200 cells. Each
cluster is laid out in rows 3.24 um wide around its centre, and detailed
placement legalizes it.

=============================== ==========================================
Figure                          Release 2.1 layout (bfc8e9c, run 24)
=============================== ==========================================
clusters                        26 (24 by cell count, 2 for reach)
spare and tie cells             494 (468 spares, and 26 tie cells that hold them)
cell area                       62.9 um2, 0.15% of the core
=============================== ==========================================

The farthest logic cell from the nearest spare of each master on the routed
layout, as the spare check measures it, and from the nearest cluster centre for
the logic of each clock domain, as the spare stage reports it before
legalization (Manhattan, um):

============================== ======= ============================== =======
Spare                          Reach   Spare                          Reach
============================== ======= ============================== =======
``INVx1``                      60.8    ``OAI22x1``                    61.0
``BUFx2``                      60.9    ``XOR2x1``                     61.5
``NAND2x1``                    61.7    ``SDFHx1``                     60.4
``NOR2x1``                     62.2    ``ICGx1``                      61.5
``AOI21x1``                    63.3    ``TIEHIx1``                    59.6
``AOI22x1``                    62.0    ``TIELOx1``                    59.6
``AO22x1``                     61.2    core_clk logic (40,907 cells)  60.2
``OAI21x1``                    60.8    cfg_clk logic (304 cells)      23.2
============================== ======= ============================== =======

The clock domain of a cell is that of the registers and input ports whose
signals reach it. The cfg_clk logic sits in the register block at the left, so
its reach is short.

Use by release 2.2
~~~~~~~~~~~~~~~~~~

Release 2.2's change (the L2 error report and stop on error) uses 96 spares in
16 clusters and leaves 372 spare and tie cells free (run 25):

============= ====== ======= ======= ============= ====== ======= =======
Spare         Base   Used    Free    Spare         Base   Used    Free
============= ====== ======= ======= ============= ====== ======= =======
``INVx1``     78     39      39      ``OAI22x1``   26     4       22
``BUFx2``     26     14      12      ``XOR2x1``    26     2       24
``NAND2x1``   52     7       45      ``SDFHx1``    52     14      38
``NOR2x1``    26     4       22      ``ICGx1``     26     4       22
``AOI21x1``   26     1       25      ``TIEHIx1``   26     0       26
``AOI22x1``   26     1       25      ``TIELOx1``   26     0       26
``AO22x1``    26     1       25      ``OAI21x1``   26     5       21
============= ====== ======= ======= ============= ====== ======= =======

The change took most of the buffers and inverters near the register file
(clusters c06, c08, c15 and c16) and beside the L2 read slice (c12 to c14): the plan's mix holds one buffer a cluster,
and a change whose registers take ports straight from the pins, or whose nets
run far, needs more. The ``TIELOx1`` column counts the spare tie-low cells; the
26 tie cells that hold the spare inputs stay in use as before.

Names and ties
~~~~~~~~~~~~~~

A spare is named ``spare_c<cluster>_<kind>_<index>``, for example
``spare_c07_nand2_0``, with the kinds ``inv``, ``buf``, ``nand2``, ``nor2``,
``aoi21``, ``aoi22``, ``ao22``, ``oai21``, ``oai22``, ``xor2``, ``flop``,
``icg``, ``tiehi`` and ``tielo``. Clusters are numbered from the bottom left, by
quarters of the core height and then from left to right. The tie cell that
holds a cluster's inputs is ``spare_c<cluster>_hold`` and drives the net
``spare_c<cluster>_tie``. The two names differ because a netlist reader takes a
cell and a net of one name for a clash.

Every input of a spare, the clock pins of the flops and clock gates included, is
tied low to its cluster's tie cell, and every output is left open. The gates,
clock gates and tie cells are marked do-not-touch, so that no repair sizes,
moves or removes them. The flops are left free, because the clock tree builder
stops on a flop that is held from repair, and no repair touches a flop with no
clock. A spare flop is on no scan chain, because the chains are stitched before
the spares are added and the clock tree stage stitches again only the flops on
a clock tree. The spare check compares the routed layout with the committed
list of spares (see *Moth-PBC integration notes*, Spare cells).

Compact derivative
------------------

Release 3.0 is the same block on a smaller die, for a slot of at most 36,000 um2
in the shader core. RTL, ports, memories, clocks, constraints and targets are
those of release 2.2. The layout is built anew from the same synthesized netlist
by the full-size flow with a few settings of its own. No layout of the
derivative has been run. The figures below are computed from the LEF sizes, the
pitches of the technology LEF, the flow's settings and release 2.2's measured
figures (run 27 in runs/), and the IR figures also from a resistive model of the
grid. Every one of them is an estimate until the first layout.

The layouts that followed replace them (runs 28 to 32 in runs/). The floorplan
measures 6,000.3 um2 of cells from the LEF sizes, not the 5,648.9 um2 used
below, so the outline at 65% came out at a die of 233.28 by 146.88 um, and its
global route overflowed at the cut that `Routing demand`_ names (run 29). The
derivative is built on the fallback outline of that section, which the
floorplan's own cell area gives at 62%: a core of 236.52 by 147.96 um and a die
of 238.68 by 150.12 um (35,831 um2), with the return buffers just over the bank
rows. The settings table at the end of the section gives the settings as built.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the formula of `Outline`_ with *U* = 65% and *r* = 1.6, each
side rounded up to the 0.54 um grid.

=========================================== ==========================================
Figure                                      Value (estimate)
=========================================== ==========================================
*A_macro*, LEF sizes                        15,632.1 um2
*A_cell*, synthesized netlist               5,648.9 um2
*A_core* = (*A_macro* + *A_cell*) / 0.65    32,740.0 um2
*W* = sqrt(1.6 *A_core*) = 228.88 um        228.96 um
*H* = *W* / 1.6 = 143.10 um                 143.10 um
core                                        228.96 x 143.10 um, 32,764.2 um2, 1.60 to 1
die, 1.08 um margin on each side            231.12 x 145.26 um, 33,572.5 um2, 1.59 to 1
=========================================== ==========================================

*A_cell* is the synthesized figure (21,281.0 um2 with the memories in the
Liberty views, less the macros), and the floorplan measures it again from LEF
sizes. The outline stays at 228.96 by 143.10 um for any cell area from 5,564.3
to 5,664.6 um2, and 15.7 um2 more moves it to 229.50 by 143.64 um (die
33,776 um2), so it is frozen with the first floorplan, as the full-size outline
was. The die is 2,427 um2 under the slot and 24% under release 2.2's 43,918 um2.

=================================================== ========================
Stage                                               Utilization (estimate)
=================================================== ========================
floorplan, synthesized cells and macros             65.0%
after the scan swap (0.07 um2 on each of 10,715     67.2%
flops, 750 um2)
placed, 7,460 um2 of cells as in release 2.2 and    70.9%
about 140 um2 of taps
=================================================== ========================

The placed figure stays under the utilization check's 75% (the planned 65% and
10 points). Cells and taps cover 44% of the area that the macros leave, against
28% in release 2.2.

The outline cannot shrink much further, and the height limits it first. At the
right the core stacks the bank rows (84.07 um with the upper row's raise), a
halo above them and one below the return buffers, the return buffers (46.8 um),
their top halo and the lane band (8.64 um), 142.75 um in all, while the next
grid step down is 142.56 um. At 1.6 to 1 only one step of width can go
(228.42 um, up to *U* = 65.5%). With the aspect ratio free, the bottom edge
needs the lookup stack, the bank rows and the floorplan's minimum of 20 um of
logic, 218.0 um or 4.8% less, but the right gap would then hold its logic (AXI4
master, L2 read slice, beat registers and the ``l2_`` hold buffers, about
600 um2) in 7.8 um of rows at about 90% (estimate). Pins limit nothing at this
size, the IR drop keeps about 5 mV in hand, and the top right is already the
most congested place of the block (see `Routing demand`_).

Macro arrangement
~~~~~~~~~~~~~~~~~

Beside the bank rows the core leaves 30.96 um, less than one return buffer
(33.25 um). The two return buffers therefore stand side by side above the bank
rows at the top right, flush right, as a mirrored pair around a channel. The
lookup stack is unchanged, and the bank rows keep their form, centred in the
width beside the stack. No macro is rotated by 90 degrees.

=================================== =========== ======== ============================
Macros                              Orientation Pin edge Lower left, die (um,
                                                         estimate)
=================================== =========== ======== ============================
pending queue 0                     MY          right    1.08, 1.08
pending queue 1                     R180        right    1.08, 34.752
tag 0                               MY          right    1.08, 68.352
tag 1                               R180        right    1.08, 90.096
lower bank row, left macro          MY          right    33.28 + 45.32 *k*, 1.08
lower bank row, right macro         R0          left     61.88 + 45.32 *k*, 1.08
upper bank row, left macro          R180        right    33.28 + 45.32 *k*, 43.152
upper bank row, right macro         MX          left     61.88 + 45.32 *k*, 43.152
return buffer 0                     MY          right    146.26, 87.624
return buffer 1                     R0          left     196.79, 87.624
=================================== =========== ======== ============================

Bank *k* counts from 0 to 3 from the left in each row. The lookup stack is
110.62 um tall with its raises. The bank block (181.28 by 84.07 um) leaves
15.48 um of logic on each side (release 2.2 had 15.3 um). The return buffer pair
is 83.78 um wide with its channel, its top under the lane band's 1.08 um halo
and its bottom 2.47 um above the upper bank row.

The arrangement follows the data flow. A release reads one bank pair, and the
pair select, the record FIFO and decompress sit just above the bank rows, left
of the return buffers, as in release 2.2. The tag and pending-queue macros stay
at the left beside the list input and the scoreboard, which use them every
clock. The return buffers are written from the L2 port, so the AXI4 pins take
the right edge below them and the L2 read slice and the beat registers fill the
right gap of the banks. A return buffer's read data sit at the bottom of its pin
edge and leave through the bottom of the channel. Return buffer 1 fills bank
channels 2 and 3, and channel 3 lies under the return buffer channel (10.8 um of
its 11.88 um overlap). Return buffer 0 fills channels 0 and 1, and its read data
run west over the bank rows on M6, together with both buffers' records for the
pair select. The longest bank read wire now runs from the lower row of channel 3
up its channel and west to the pair select, about 140 um (estimate), within the
170 um that `Hit latency`_ budgets for clock 4.

Channels and halos
~~~~~~~~~~~~~~~~~~

A return buffer has 521 signal pins on its pin edge, one on every M4 track: read
data from 0.06 to 12.30 um, write data from 19.55 to 31.79 um, address at 39 um,
and the enables and clock at the top. The pair thus puts 1,042 pins into one
channel. Both macros are written from the same beat register, so each write pin
faces the other macro's write pin on the same net and track. The channel carries
785 nets: 512 read data, 256 write data, 12 address, 4 enables and the clock. By
the argument of `Macro placement`_, which weighs the nets leaving a channel
against the vertical tracks of M3, M5 and M7 across it, the channel needs more
than the banks' 11.88 um.

===================================== ========== ====== ============== ======
Channel                               Width (um) Nets   Tracks on M3   Share
                                                        M5 M7
===================================== ========== ====== ============== ======
bank pair, unchanged                  11.88      405    763            53%
return buffers, at the banks' width   11.88      785    763            103%
return buffers, chosen                17.28      785    1,110          71%
release 2.2, logic gap beside the     15.30      785    983            80%
stacked return buffers
===================================== ========== ====== ============== ======

The bank channel's nets are counted from the RTL (256 read data of its four
macros, 128 write data shared by the two rows, 16 address, 4 enables and the
clock), where `Macro placement`_ estimated 530. At 11.88 um the return buffer
channel would carry more nets than it has tracks, which does not fit. The
derivative's channel is 17.28 um (32 grid steps), 71% of its tracks. That is
under the 80% at which release 2.2's gap carried the same nets without a router
marker, and leaves room for pins that now stand on both sides of one channel.
The channel carries a soft blockage at 50% density like the bank channels, for
the hold buffers at the macro inputs and the memory clock buffer.

Rows keep a halo of 2.16 um beside and 1.08 um above and below every macro, and
the macro grid a halo of 0.54 um. The bank channels keep 7.56 um of rows and the
return buffer channel 12.96 um. The strip between the upper bank row and the
return buffers (2.47 um) is narrower than both halos and a row, so it holds no
cell and only routes. Above the return buffers the lane band keeps its 8.64 um
of rows. The left gap holds 11.16 um of rows between the halos of the stack and
the banks, and the right gap 13.32 um.

Pin access follows the M4 track fix of run 03 in runs/. The M4 tracks run
through the pins of a macro on the core's bottom edge (36 nm offset), which
serves every macro at R0 or MY whose lower edge lies at 24 nm plus a multiple of
48 nm. The return buffers are placed down from the top, so their lower edge is
rounded down to such a place (87.624 um, not 87.66 um). Raising them to the next
track, as the stacks are raised, would put their top halo 0.11 um into the lane
band's lowest row. In the channel the read pins of the two macros share their M4
tracks, one from each side, so each track carries two stubs of different nets,
which must leave by vias at different places across the channel. The write pins
are joined straight across.

Derivative pins
~~~~~~~~~~~~~~~

========= =============================== ===== ========== ===============================================
Edge      Ports                           Pins  Layers     Place (die, estimate)
========= =============================== ===== ========== ===============================================
top       ``lane0_`` to ``lane15_``       2,144 M3 M5 M7   lane *n* from 14.445 *n* to 14.445 (*n* + 1) um
left      ``prim_``, then ``csr_``        236   M4 M6      above the lookup stack, ``prim_`` from 112.78
                                                           to 130.16 um and ``csr_`` above
right     ``l2_``                         324   M4 M6      below the return buffers, 2.0 to 86.54 um
bottom    ``core_clk``, ``cfg_clk``       2     M7         middle of the edge (115.56 um)
bottom    ``core_rst_n``, ``cfg_rst_n``,  35    M5         beside the clocks
          ``scan_``
========= =============================== ===== ========== ===============================================

A lane's sixteenth of the die is 14.445 um, against 16.50 um in release 2.2, and
each pin takes two tracks of its layer.

===== ============ ============== ======================== ======================
Layer Pitch (um)   Pin step (um)  Slots in 14.445 um       Edge for 134 pins (um)
===== ============ ============== ======================== ======================
M3    0.036        0.072          200                      9.6
M5    0.048        0.096          150                      12.9
M7    0.064        0.128          112                      17.2
===== ============ ============== ======================== ======================

A lane's 134 pins take 29% of its 462 slots, or 51% of the 262 on M5 and M7, and
M5 alone would hold a lane at 89%. The floorplan's rule of two slots a pin needs
8.3 um a lane, which would allow a die down to 134 um wide. The left edge above
the lookup stack shrinks from 53.5 to 32.5 um. ``prim_`` (130 pins) needs
12.5 um of M4 in its 17.4 um, and ``csr_`` (106 pins) 10.2 um in the 13.1 um
left under the corner avoidance. The ``l2_`` pins need 31.1 um of M4 in 84.5 um.
Every side interface therefore still fits on one layer.

Grid, bumps and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 2.2's. The table gives the flow's settings, by which release
2.2 was built (the table in `Power grid and IR drop`_ shows earlier pitches for
M5, M6 and M8).

===== ========== ========== ============================== =======================================
Layer Direction  Width (um) Pitch on each rail (um)        Where
===== ========== ========== ============================== =======================================
M1 M2 horizontal 0.018      0.54                           cell rails
M5    vertical   0.12       5.4                            core, and a second set over the macros
M5    vertical   0.12       1.08                           over the pending-queue macros
M6    horizontal 0.288      5.4, and 2.7 over the          core
                            pending-queue macros
M7    vertical   0.544      10.8                           core
M8    horizontal 2.0        6.0                            core
M9    vertical   2 x 2.0    25, in every bump column       block supply pins
===== ========== ========== ============================== =======================================

The bump rule is unchanged. Pads of 16 um stand in rows 50 um apart, shared by
both rails, and in columns 25 um apart, all centred on the die. The rails
alternate along a row and swap from row to row, VDD at the bottom left. The die
holds three rows and nine columns.

================= ================================== ===== =====
Row, die y (um)   Sites (x = 15.56 + 25 *k* um)      VDD   VSS
================= ================================== ===== =====
122.63            VDD at even *k*                    5     4
72.63             VSS at even *k*                    4     5
22.63             VDD at even *k*                    5     4
total             27                                 14    13
================= ================================== ===== =====

Release 2.2 had 40 sites and 20 bumps a rail. The feed points are now 112 on VDD
and 104 on VSS. Each rail still carries 172.7 mA at 1.0 GHz and 183.7 mA at
1.1 GHz, so a bump carries 12.3 mA (VDD) or 13.3 mA (VSS) at 1.0 GHz and 13.1 or
14.1 mA at 1.1 GHz, against 8.6 and 9.2 mA in release 2.2. The bottom and top
bump rows now stand 21.5 um from the edges of the core, where release 2.2's
stood 7.1 um from them.

The drop is estimated as in `Derivation`_, as a sum of steps from the feed
points down, but anchored on release 2.2's measured figures. Below M8 and inside
the macro stacks nothing changes, so each region keeps release 2.2's drop there
and takes the change that the new bump sites make above it. That change was
computed with a resistive sheet model of each rail's straps (M6 and M8 across,
M5, M7 and M9 up, about 0.4 ohm a square) on a 0.5 um mesh of both dies, with
sign-off's feed points held at the supply. Run 27's power was placed macro by
macro (4.8 mW a bank, 5.1 mW a return buffer, 3.8 mW a tag, 6.5 mW a
pending-queue macro, 108.0 mW in all) and the cells' 12.9 mW over the free area,
twice as dense in the lane band.

=========================== ======================= ============ ================ ================
Region, rail                Release 2.2, 1.0 /      Change       Release 3.0,     Release 3.0,
                            1.1 GHz (mV)            (mV)         1.0 GHz          1.1 GHz
                                                                 (estimate)       (estimate)
=========================== ======================= ============ ================ ================
pending queues, VSS         13.6 / 14.8, measured   +0.6 / +0.7  14.2 mV, 2.0%    15.5 mV, 2.2%
pending queues, VDD         10.9 / 11.7, measured   -1.0 / -1.1  9.8 mV, 1.4%     10.6 mV, 1.5%
bank rows, VSS, bottom edge 6.2 on run 07's layout, +0.2 / +0.2  6.4 mV, 0.9%     6.7 mV, 1.0%
                            6.5 scaled
return buffers, VDD         not reported            model        3.7 mV, 0.5%     3.9 mV, 0.6%
lane band, VSS              not reported            model        6.5 mV, 0.9%     7.1 mV, 1.0%
=========================== ======================= ============ ================ ================

The two model rows add the model's drop above M8 (3.5 and 2.9 mV at 1.0 GHz) to
the drop below it, about 0.2 mV for a return buffer, which draws half a bank's
density, and the 3.6 mV of `Derivation`_ for the cells of the lane band. The
worst point of the bank rows moves to their bottom edge, and the formula of
`Derivation`_ gives the step there. The vertical straps of a rail over a 25 um
column (about 0.06 ohm/um) collect about 180 uA/um from the bank rows and run
21.5 um past the last bump, which drops 2.5 mV, against 0.3 mV over the 7.1 um
of release 2.2. The model's 2.1 mV at that edge agrees.

The worst drop stays on VSS at the pending-queue macros, 15.5 mV (2.2%) at
1.1 GHz, 5.5 mV under the specification's 21 mV. The shrink moves it little,
because the lost row and column fed the low-power logic that the shrink removes,
and the bump lattice keeps its spacing around the dense macros. No change is
needed for the estimate. If the routed figure comes near the limit, a fourth
bump row is no option, since it needs a die 166 um tall. Reversing the rails'
order (VSS at the bottom left) would give VSS 14 bumps and the site beside the
pending queues, 1.9 mV less on VSS and 1.5 mV more on VDD there by the model,
but it changes the shader core's bump plan. The block's own step is the further
M7 strap over the pending-queue macros that run 07 in runs/ left open.

Clock trees on the smaller die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pins stay at the middle of the bottom edge. The farthest core_clk
sinks are still the lane output registers at the top corners, now about 143 um
up and 115 um across from the root, against about 170 and 135 um. At the 55 ps
per 100 um of buffered trunk of `Clock tree`_, the 47 um saved is about 26 ps.

================================ ============== ==================== ===========
Figure                           Release 2.2    Release 3.0          Limit
                                 (run 27)       (estimate)
================================ ============== ==================== ===========
core_clk insertion               302.8 ps       about 275 ps         350 ps
core_clk skew                    60.0 ps        about 60 ps          80 ps
cfg_clk insertion                177.1 ps       about 165 ps         420 ps
memory clock lead, return        40 ps          40 ps
buffers and tags
================================ ============== ==================== ===========

The skew follows the tree's bound of 60 ps, which stays. The register file is
about 25 um closer to the root than before. The memory clock leads are kept,
40 ps for the return buffer and tag macros and none for the banks and pending
queues, whose inputs pass through logic. The bank pairs keep their clock pins at
the boundary between the rows, where one branch serves all 16 macros. The return
buffers' clock pins face each other at the top of their channel, 17.3 um apart,
so one memory clock buffer serves both. They lie about 210 um from the root and
50 to 90 um from the beat registers that launch into them, and their branch must
still arrive 40 ps ahead of those registers. The trunk to lanes 10 to 15 has no
buffer sites over the return buffers and is expected to climb the right gap and
the return buffer channel.

Spare clusters
~~~~~~~~~~~~~~

The logic is the same, so the mix and the 24 clusters placed by cell count stay
as in `Spare cells`_. The reach bound scales with the outline's linear size, to
60 um x sqrt(33,572 / 43,918) = 52.5 um. The derivative uses 50 um, rounded
down, so that no logic lies farther from a spare, in proportion to the die, than
in release 2.1. Run 21's farthest distances in turn (106.6, 62.4 and 59.9 um)
scale to 93.2, 54.6 and 52.4 um, all over 50 um, so three clusters are expected
to be added for reach, and perhaps a fourth.

=============================== ==========================================
Figure                          Release 3.0 (estimate)
=============================== ==========================================
clusters                        27 or 28 (24 by cell count, 3 or 4 for reach)
spare and tie cells             513 or 532
cell area                       65.3 or 67.8 um2, 0.2% of the core
=============================== ==========================================

The spare stage stops when it needs more added clusters than its cap of four, so
the derivative raises the cap to six.

The stage holds the bound over the logic that it sees after global placement.
On release 3.0's layout of run 34 the farthest logic cell lay 58.1 um from a
spare (run 33): repair buffers land later in a bank channel, and legalization
moved reach clusters up to 20 um from their centres. The spare check holds the
final layout to 50 um and 3.78 um for legalization. So the derivative takes a
second spare step after routing (``spare_reach_final``, stage
``10_spare_reach``), which measures the reach from the routed logic to the
farthest member of each cluster and adds a cluster among the logic beyond
50 um, in free sites, with every other cell and wire kept, within the same cap
of six added clusters. Placing the clusters anew before the tree met the reach
too, but drew another clock tree, whose abstracts missed their 10 ps (run 35).

=============================== ==========================================
Figure                          Release 3.0 (run 35)
=============================== ==========================================
clusters                        29 (24 by cell count, 4 for reach before the
                                tree, 1 after routing, in the bank channel at
                                x = 105 um)
spare and tie cells             551
cell area                       70.2 um2, 0.2% of the core
farthest logic cell             46.4 to 48.8 um from the nearest spare of
                                each master (bound 53.78 um)
=============================== ==========================================

Routing demand
~~~~~~~~~~~~~~

Signals route on M2 to M7, with 25% of every layer's tracks held back for the
detailed router. The table weighs the nets that cross each narrow place against
its tracks, at the pitches of the technology LEF less the power straps, which
take about 7% of M5, 14% of M6, 12% of M7 and 13% of M2, and 15% more of M5 over
the macros.

=============================================== ============ ======== =======
Place and cut                                   Nets         Usable   Share
                                                (estimate)   tracks
=============================================== ============ ======== =======
bank channel, across (M3 M5 M7)                 405          543      75%
return buffer channel at 17.28 um, across its   529          789      67%
bottom (read data, address, enables, clock)
the same at 11.88 um                            529          543      97%
return buffer write data, up over return        256          787      33%
buffer 1 (M5 M7)
one lane's port wires (M3 M5 M7 across          134          660      20%
14.445 um)
west edge of the return buffers, full height    1,734        1,859    93%
(M6 over macros, M2 M4 M6 in strip and band)
=============================================== ============ ======== =======

The last row is the block's congested place, at 93% (estimate). East of the
return buffers' west edge everything is macro except the channels, the right
gap, the strip and the lane band, so M6 is the only horizontal layer over most
of it. Westward through that cut run the 512 read data of the return buffers,
the 276 read, address and enable nets of bank channel 3 and about half those of
channel 2, and the lane outputs of lanes 10 to 15, which stand over the return
buffers. The band there (724 um2) holds their 785 output registers at about 40%,
but it cannot also take their lane selects (about 58 um2 a lane, from the
broadcast's synthesized logic), so the selects sit west of the return buffers
and their outputs, 133 a lane, cross the cut. Below the return buffers the cut
has 959 usable tracks for 928 nets, and above them 900 for 806.

Total wire length is expected near 610,000 um (estimate). Release 2.2's
683,378 um scaled by the linear size (0.873) gives 596,600 um, and the nets of
the bank block do not shrink. The usable supply of M2 to M7 over the core is
about 2.06 million um of track (M5 to M7 only over the macros), so the average
use is about 30%, against 23% in release 2.2. The cut above, not the average, is
the limit.

The congested cut assumes that the router uses nearly every M6 track over the
return buffers and the bank rows. If the first global route shows overflow
there, the outline goes to *U* = 61% by the same formula, a core of 236.52 by
147.96 um and a die of 238.68 by 150.12 um (35,831 um2, inside the slot), with
the lane band 13.50 um tall. The return buffers stay where they are, and the
4.86 um of extra height goes to the band above them. That band then holds the
selects and output registers of lanes 10 to 15 at about 60%, mainly the 512 nets
of the quarter bus cross above the return buffers, and the cut falls to about
77% (estimate). The bump sites stay at 27, and the placed utilization falls to
about 66%.

Settings of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== =================================================
Setting                         Release 3.0
=============================== =================================================
target utilization              62%, the outline frozen at 236.52 x 147.96 um
die area bound                  36,000 um2, held by the floorplan check
return buffers                  mirrored pair above the banks, flush right,
                                2.16 um over the bank rows
return buffer channel           17.28 um, with a soft blockage
spare reach                     50 um, at most 6 clusters added, and
                                clusters added after routing
clock tree                      late registers moved to equal clock gates near
                                them once the tree stands (run 33)
ECO hold repair                 to 6 ps, also when no endpoint misses but one
                                is under 6 ps
sign-off's IR feed points       112 VDD and 104 VSS, from the new die
=============================== =================================================

Every other setting is release 2.2's. The outline, macro places, halos, pin
slots and bump sites are arithmetic on the LEF sizes and the flow's settings.
The utilization, congestion, wire length, clock and spare figures are scaled
from release 2.2. The IR figures rest on the specification's macro power and the
memories' typical-only views, as release 2.2's did, and on a model of the grid
above M8 that was checked against the formula of `Derivation`_ at one point
only. Timing was not estimated beyond that bank read wire. The first
floorplan, the first global route and the sign-off IR check on the routed layout
replace these figures.
