Moth-PBC interface
==================

Moth-PBC takes per-tile primitive entries from the list reader, looks up each
primitive's compressed attribute record in a 32 KB cache, fetches missing lines
from the GPU L2, expands the record to sixteen FP32 components and sends them to
sixteen fragment lanes. This document states what is seen at the ports and
registers. It is the reference for the testbench and the reference model.

Clocks and resets
-----------------

========== ========= ===================================================
Port       Direction Description
========== ========= ===================================================
core_clk   input     1.0 GHz, clocks every port except ``csr_``
cfg_clk    input     500 MHz, core_clk divided by two, rising edges aligned
                     with core_clk at the pins, clocks the ``csr_`` port
core_rst_n input     active low, reset of the core domain and of the
                     ``prim_``, ``l2_`` and lane ports
cfg_rst_n  input     active low, reset of the register domain and of the
                     ``csr_`` port
========== ========= ===================================================

Both resets are asserted asynchronously and must be held low for at least
eight cycles of their own clock, with the clock running, because the domain
enters reset on its clock edges. Inside the block each reset passes through a
two-flop synchronizer and two further flops, so the domain's logic enters reset
on the third or fourth rising edge of its clock after the pin falls, and leaves it
on the fourth or fifth rising edge after the pin rises (the later count applies
when the pin changes within a setup time of an edge). The partner of each port is
reset by the same pin, so outputs seen during the first four edges of an
assertion have no meaning, and a protocol checker starts its reset rules from
the fourth edge. A register write accepted before the register domain enters
reset takes effect, and its response may be lost. A write or read that the
master withdraws when it is reset is not accepted (see Register port).

While a domain is in reset, no port behind it accepts a transfer:

* core reset: ``prim_ready``, ``l2_arvalid``, ``l2_rready`` and every
  ``lane<n>_valid`` are low, and ``lane<n>_credit`` is ignored.
* register reset: ``csr_awready``, ``csr_wready``, ``csr_arready``,
  ``csr_bvalid`` and ``csr_rvalid`` are low.

Reset of core_rst_n alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Every primitive in the block is dropped, every outstanding L2 request is
forgotten (the L2 is reset with it), each lane link returns to eight credits,
the counters, ``STATUS.L2_ERROR`` and ``L2_ERROR_INFO`` clear, and all 128 sets
of the tag array are cleared by a sweep of 128 clocks after the reset ends.
``prim_ready`` first rises after the sweep. The register port keeps working:
``CTRL`` and ``LANE_ENABLE`` keep their values, ``STATUS.BUSY`` and
``STATUS.CORE_RESET`` read 1, counters read 0, and a ``CMD`` write made while
the core is in reset or in the sweep after it has no effect. Lanes that were
off stay off, and their links return to eight credits like the others.

Reset of cfg_rst_n alone
~~~~~~~~~~~~~~~~~~~~~~~~

The register port and ``CTRL`` return to their reset values, and a register
transaction in progress is abandoned (its master is reset too). The core keeps
running: primitives in flight complete, no invalidate starts, and no counter
clears. ``STATUS.L2_ERROR``, ``L2_ERROR_INFO`` and ``LANE_ENABLE`` keep their
values, so lanes that were off stay off. Because ``CTRL.RUN`` resets to 1 and
``CTRL.STOP_ON_ERROR`` to 0, a core that had been stopped by either resumes
accepting primitives.

Reset of both domains
~~~~~~~~~~~~~~~~~~~~~

``LANE_ENABLE`` returns to 0xFFFF at the first cfg_clk edge at which the
register domain is in reset and both domains were in reset at the edge before.
Each domain otherwise resets as when it is reset alone. Where a lane has no power, software must clear its bit again
after cfg_rst_n rises and receive the write's response before core_rst_n
rises (see Lanes switched off).

Primitive stream
----------------

=========== ========= ========= ==============================================
Port        Direction Width     Description
=========== ========= ========= ==============================================
prim_valid  input     1         an entry is offered
prim_ready  output    1         the block can take an entry
prim_data   input     128       the entry
=========== ========= ========= ==============================================

An entry is transferred at a rising edge of core_clk where ``prim_valid`` and
``prim_ready`` are both 1. Once ``prim_valid`` is raised, it and ``prim_data``
must hold until the transfer. ``prim_ready`` does not depend combinationally on
``prim_valid``.

================ ======= ========================================================
Bits             Field   Use
================ ======= ========================================================
[31:0]           id      primitive ID, not read by the block (lanes identify
                         primitives by their order)
[47:32]          vertex  provoking-vertex index, not read by the block (the
                         record address already locates the vertex's record)
[87:48]          addr    byte address of the compressed record, 32-byte aligned;
                         bits [52:48] (address bits [4:0]) are not read
[89:88]          tile    tile slot, 0 to 3
[105:90]         mask    lane mask, bit n set when lane n shades the primitive
[106]            format  0 for FP16, 1 for base plus delta
[127:107]        --      reserved, not read
================ ======= ========================================================

The address splits as follows: bits [39:6] are the line address, bit 5 selects
the record (half of the 64-byte line), bits [12:6] are the set and bits [39:13]
the tag.

Records and decompression
-------------------------

A record is 32 bytes, one half of a line. Record bit ``8*b + i`` is bit ``i`` of
the record's byte ``b``, and byte 0 is at the record's address. Each primitive
gives sixteen FP32 components ``c0`` to ``c15``.

FP16 format (format 0)
  Component ``c`` is the FP16 value in record bits ``[16c+15:16c]``, converted
  exactly to FP32. Zeros keep their sign, subnormals are normalized,
  infinities stay infinite, and a NaN keeps its sign and has its ten payload
  bits placed at FP32 mantissa bits [22:13], with bits [12:0] zero.

Base plus delta format (format 1)
  Record bits ``[32q+31:32q]`` hold the FP32 base of quarter ``q`` (``q`` = 0 to
  3), and bits ``[128+8c+7:128+8c]`` hold the signed 8-bit delta of component
  ``c``. Component ``c`` is the 32-bit sum of base ``c/4`` (rounded down) and the
  sign-extended delta, modulo 2^32, taken as an FP32 bit pattern. Adjacent
  values of one quarter are thus a few units in the last place apart.

L2 read port
------------

=========== ========= ===== =======================================================
Port        Direction Width Description
=========== ========= ===== =======================================================
l2_arvalid  output    1     read request valid
l2_arready  input     1     read request accepted
l2_arid     output    4     transaction ID
l2_araddr   output    40    line address, bits [5:0] zero
l2_arlen    output    8     always 1 (two beats)
l2_arsize   output    3     always 5 (32 bytes a beat)
l2_arburst  output    2     always 1 (INCR)
l2_rvalid   input     1     read data valid
l2_rready   output    1     read data accepted
l2_rid      input     4     transaction ID of the beat
l2_rdata    input     256   beat data, byte 0 in bits [7:0]
l2_rresp    input     2     response; any value but OKAY sets ``STATUS.L2_ERROR``
                            and may be recorded in ``L2_ERROR_INFO``
l2_rlast    input     1     not read (the block counts two beats for each ID)
=========== ========= ===== =======================================================

The port is an AXI4 read master. Each request fetches one 64-byte line as two
beats, the lower 32 bytes first. At most one transaction is outstanding for each
ID, so at most 16 are outstanding. Returns of different IDs may come in any
order, and beats of different IDs may interleave. Data of a response other than
OKAY is used as returned. Returned beats pass a register slice at the port and
reach the miss tracking one clock after the port takes them. ``l2_rready`` comes
from a register. It is low in reset, rises in the first clock after it, and
falls once four beats wait to be written, two in the slice and two in the miss
tracking, as happens while the return buffer is busy. A request, once valid,
holds until accepted.

While ``l2_arvalid`` is 0 the other request outputs have no meaning, and while
``csr_rvalid`` or ``csr_bvalid`` is 0 the matching data and response outputs have
no meaning.

One request is made for each line that misses. A lookup of a line whose fill is
pending adds no request. The victim of a miss is the lowest invalid way of the
set, else the pseudo-LRU choice among the ways whose fill is not pending, so
which lines stay cached depends on the tree's state and is not part of this
specification beyond that rule.

Fragment lanes
--------------

Sixteen links, ``lane0_`` to ``lane15_``, placed on the top edge in lane order.

=================== ========= ===== ===========================================
Port                Direction Width Description
=================== ========= ===== ===========================================
lane<n>_valid       output    1     a beat is present in this clock
lane<n>_data        output    128   components ``4q`` to ``4q+3``, component
                                    ``4q`` in bits [31:0]
lane<n>_quarter     output    2     the quarter ``q`` of the beat
lane<n>_tile        output    2     the primitive's tile slot
lane<n>_credit      input     1     high for one clock to return one credit
=================== ========= ===== ===========================================

A beat is a clock in which ``lane<n>_valid`` is 1, and each beat uses one credit.
Between beats ``lane<n>_data``, ``lane<n>_quarter`` and ``lane<n>_tile`` hold the
values of the lane's last beat. Before the first beat after a core reset their
values are undefined.
Every link holds eight credits after reset, and the block never sends a beat
without one, so a lane never holds more than eight beats whose credits it has
not returned. A lane may return a credit in any clock, including consecutive
ones, but never more credits than beats it has received. A credit and a beat in
the same clock both count, and leave the number of credits unchanged. A credit
sampled at a rising edge can be spent on a beat that the lane samples three
edges later.

Each primitive is sent to the lanes of its mask that were enabled in
``LANE_ENABLE`` when it was accepted, as four beats on each, one for each
quarter. A primitive with an empty mask is looked up, and a
miss fetches its line, but it is then dropped: it takes no release token and
sends nothing. On one lane the four beats of a primitive come in
consecutive beats, with no beat of another primitive between them, but the
first may be any quarter: a lane starts with the quarter that the block presents
in that clock and then takes the others in turn (for example 2, 3, 0, 1). Quarters
are skipped past and taken later only when the lane runs out of credits.

Order of primitives
~~~~~~~~~~~~~~~~~~~

Primitives of one tile reach every lane in list order. Primitives of different
tiles may pass each other without limit, because a tile whose oldest primitive
waits for a miss does not hold up the others.

Latency and rate
~~~~~~~~~~~~~~~~

A hit accepted at rising edge E0 without contention (empty pipeline, no older
unreleased entry of its tile, lanes holding credits) has its first beat sampled
by each lane of its mask at E8. The hit latency is therefore 8 clocks.

With hits, the block accepts one primitive per clock (``DECOMP_WIDTH``/16, with
``DECOMP_WIDTH`` = 16) as long as no lane is in the masks of two of any four
consecutive primitives and each lane returns every credit within four clocks of
its beat. Lanes that were off at a primitive's acceptance do not count in its
mask for this rule.

With every lane enabled, which is the reset value of ``LANE_ENABLE``, the block
behaves exactly as release 2.2, hit latency and rate included.

Lanes switched off
~~~~~~~~~~~~~~~~~~

The shader core switches fragment lanes off in its low-power states, and
``LANE_ENABLE`` stops the block from sending to them. A primitive takes the lane
enables at its acceptance (see Registers for when a write takes effect), and
primitives accepted before a write keep their lanes, including those still
waiting in the input register when the write lands. A lane whose bit is cleared
therefore still receives every primitive accepted before the write, and a lane
whose bit is newly set receives none of them. A primitive left with no lane is
treated as one with an empty mask. It is looked up, a miss fetches its line,
and it is then dropped, so it takes no release token and sends nothing. It is
counted in ``PRIM_COUNT`` and in one of ``HIT_COUNT``, ``MISS_COUNT`` and
``MERGE_COUNT`` like any other primitive.

The block treats ``lane<n>_credit`` of a lane that is off exactly as that of a
lane that is on, and every credit pulse counts. A lane that is off receives no
beat of a primitive accepted after the write, and its link keeps its credit
count. Its ``lane<n>_data``, ``lane<n>_quarter`` and ``lane<n>_tile`` keep the
values of its last beat.

Before it removes the power of lane *n*, the shader core must clear bit *n* of
``LANE_ENABLE`` and then wait for both of these:

* ``STATUS.IDLE`` reads 1 in a read made after the write's response, which shows
  that every primitive accepted before the write has been sent
* the lane has returned the credit of every beat it received, so its link holds
  eight credits again

While the lane is off, ``lane<n>_credit`` must be held at 0, because a credit
with no beat outstanding would return more credits than the lane received
beats. After power is restored, ``lane<n>_credit`` is held at 0 until the lane
is ready, and then bit *n* is set. The link starts again with its eight
credits.

A reset of either domain alone keeps ``LANE_ENABLE``, so lanes that are off
stay off. A reset of both domains enables every lane again. Where a lane has no
power at such a reset, software clears its bit after cfg_rst_n rises, and
core_rst_n must stay low until the write's response. Otherwise the block can
send that lane beats that it never answers with credits, and once the link's
eight credits are spent the broadcast waits for the lane.

Register port
-------------

=============== ========= ===== ===============================================
Port            Direction Width Description
=============== ========= ===== ===============================================
csr_awvalid     input     1     write address valid
csr_awready     output    1     write address accepted
csr_awaddr      input     12    write byte address
csr_wvalid      input     1     write data valid
csr_wready      output    1     write data accepted
csr_wdata       input     32    write data
csr_wstrb       input     4     write byte strobes
csr_bvalid      output    1     write response valid
csr_bready      input     1     write response accepted
csr_bresp       output    2     OKAY, or SLVERR for an unmapped address
csr_arvalid     input     1     read address valid
csr_arready     output    1     read address accepted
csr_araddr      input     12    read byte address
csr_rvalid      output    1     read data valid
csr_rready      input     1     read data accepted
csr_rdata       output    32    read data
csr_rresp       output    2     OKAY, or SLVERR for an unmapped address
=============== ========= ===== ===============================================

The port is an AXI4-Lite slave on cfg_clk. It serves one transaction at a time.
Once the port is free and sees ``csr_awvalid`` and ``csr_wvalid`` both 1,
``csr_awready`` and ``csr_wready`` rise together for the next clock, and the
write is accepted at the edge that ends it. A read is taken in the same way with
``csr_arvalid`` and ``csr_arready``. Where the master has withdrawn its valid
signals by that edge, as it does when it is reset, nothing is accepted: the
write changes no register and starts no command, and no response follows. The
readies then stay 1 until the register domain enters reset, or until the master
offers a transfer of that kind, which is then accepted at once. Where a write
and a read are both offered to the free port at one cfg_clk edge, the write is
served first, and a read whose ``csr_arready`` is already 1 is taken.

Address bits [1:0] are not read. Each byte of a write lands only where its
strobe is 1. The fields of ``CTRL`` and ``CMD`` lie in byte 0 and are written
with ``csr_wstrb[0]``, and ``LANE_ENABLE`` bits [7:0] are written with
``csr_wstrb[0]`` and bits [15:8] with ``csr_wstrb[1]``. Writes to read-only
registers are ignored and answered OKAY. Offsets from 0x034 upward are
unmapped. Reads and writes of unmapped addresses are answered SLVERR, and reads
then return 0.

Registers
~~~~~~~~~

====== ================= ====== ======= ============================================
Offset Name              Access Reset   Description
====== ================= ====== ======= ============================================
0x000  CTRL              RW     0x3     bit 0 RUN: accept primitives; bit 1
                                        COUNT_EN: counters count; bit 2
                                        STOP_ON_ERROR: take no primitive while
                                        ``STATUS.L2_ERROR`` is 1 (reset 0)
0x004  CMD               WO     --      bit 0 INVALIDATE, bit 1 CLEAR_COUNTERS,
                                        bit 2 CLEAR_ERROR; each 1 starts the
                                        command once, reads 0
0x008  STATUS            RO     --      bit 0 BUSY: core in reset, draining or
                                        sweeping; bit 1 IDLE: no primitive in the
                                        block, no L2 request outstanding and
                                        every fill written (0 while the core is
                                        in reset); bit 2
                                        L2_ERROR: a response other than OKAY was
                                        seen; bit 3 CORE_RESET: core in reset
0x00C  ID                RO     see     0x4D50_0310: bits [7:0] are
                                right   ``DECOMP_WIDTH``, bits [15:8] the version
0x010  PRIM_COUNT        RO     0       primitives accepted
0x014  HIT_COUNT         RO     0       lookups that found their line valid
0x018  MISS_COUNT        RO     0       lookups that allocated a line
0x01C  MERGE_COUNT       RO     0       lookups that found their line's fill
                                        pending
0x020  L2_REQ_COUNT      RO     0       read requests accepted by the L2
0x024  INPUT_STALL_COUNT RO     0       clocks with ``prim_valid`` 1 and
                                        ``prim_ready`` 0
0x028  LANE_STALL_COUNT  RO     0       clocks in which some lane had no credit
                                        while the quarter presented to it was
                                        one it still had to take
0x02C  L2_ERROR_INFO     RO     0       bits [3:0] ``l2_rid`` and bits [5:4]
                                        ``l2_rresp`` of the first beat with a
                                        response other than OKAY since the
                                        core's reset or the last
                                        ``CMD.CLEAR_ERROR``; 0 while
                                        ``STATUS.L2_ERROR`` is 0
0x030  LANE_ENABLE       RW     0xFFFF  bits [15:0]: bit *n* at 1 enables
                                        fragment lane *n*, at 0 switches it off
                                        for primitives accepted later
====== ================= ====== ======= ============================================

Fills of returned lines are written while no release read needs their banks.
``STATUS.IDLE`` rises within 6 clocks plus four for each line whose fill is
still pending, counted from the acceptance of the last L2 beat, or from the last
lane beat where that is later.

Reserved bits of every register read 0. A ``CTRL`` or ``CMD`` write accepted
at cfg_clk edge W reaches the core at core_clk edge W+1: after RUN 0 the last
primitive is accepted at W+2, and after RUN 1 the first can be accepted at W+3.
``STATUS.L2_ERROR`` and ``L2_ERROR_INFO`` belong to the core domain and survive
a reset of cfg_rst_n alone.

Counters are 32 bits, wrap, count core_clk events while ``CTRL.COUNT_EN`` is 1,
and reset with the core. Every accepted primitive is counted once in exactly one
of HIT_COUNT, MISS_COUNT and MERGE_COUNT, after its lookup, however often the
lookup was replayed. A lookup that waits is counted by what it finds when it
goes ahead. Once the block is idle, MISS_COUNT equals L2_REQ_COUNT.

With RUN at 0, ``prim_ready`` stays low, and entries already taken complete.

A ``LANE_ENABLE`` write reaches the core at the edge of its acceptance, the
cfg_clk rising edge at which ``csr_awvalid``, ``csr_wvalid``, ``csr_awready`` and
``csr_wready`` are all 1, which is also a core_clk edge. A primitive accepted at
that core_clk edge keeps the old enables, and every primitive accepted at a
later core_clk edge uses the new ones.

L2 errors
~~~~~~~~~

A beat that the L2 port takes at rising edge E0 with ``l2_rresp`` other than
OKAY sets ``STATUS.L2_ERROR`` at E1, whether or not the beat then waits in the
port's register slice. Where the flag was 0, or a ``CMD.CLEAR_ERROR`` reaches
the core in the same clock, ``L2_ERROR_INFO`` is written at E1 with the beat's
``l2_rid`` and ``l2_rresp``. Later error beats leave it unchanged until the flag
is cleared. ``CMD.CLEAR_ERROR`` clears the flag and ``L2_ERROR_INFO`` together,
and a core reset clears both.

With ``CTRL.STOP_ON_ERROR`` at 1, the block takes no new primitive while
``STATUS.L2_ERROR`` is 1, in the same way as with RUN at 0: ``prim_ready`` is
low from E2 on, so a primitive can still be accepted at E1 and E2, and every
entry already taken completes. Input resumes once the flag or the bit is 0 in
the core. ``CMD.CLEAR_ERROR`` clears the flag, and a ``CTRL`` write that clears
STOP_ON_ERROR reaches the core (at the edge given under Registers), and
``prim_ready`` rises at the next edge unless RUN is 0, an
invalidate is in progress or the input is full. Setting STOP_ON_ERROR while the
flag is already 1 stops the input at the edge after the bit reaches the core.
The input is open only while RUN is 1 and STOP_ON_ERROR and
``STATUS.L2_ERROR`` are not both 1.

Invalidate
~~~~~~~~~~

``CMD.INVALIDATE`` reaches the core at the edge given under Registers, and
``STATUS.BUSY`` reads 1 from then until it ends. The block first
drains, with ``prim_ready`` low: every accepted primitive is looked up and
released to the broadcast, every L2 request returns, every fill is written and
every return buffer slot is free. Then it clears the valid bit of all 128 sets,
one set a clock, and raises ``prim_ready`` again unless the input is closed (RUN at 0,
or STOP_ON_ERROR and ``STATUS.L2_ERROR`` both 1). Primitives accepted up to
W+2 (see Registers) are served from the cache contents of their lookup, and
every primitive accepted later is looked up after the sweep, and so misses
until its line is fetched again. An invalidate that arrives while one is in
progress is merged with it. ``CMD.CLEAR_COUNTERS`` and ``CMD.CLEAR_ERROR`` act
during an invalidate as at other times.

Where requests meet
-------------------

================================================ =====================================================
Case                                             Outcome
================================================ =====================================================
two lookups of one line, back to back (the two   the second waits for the first one's tag write and
halves of a line)                                then finds the line fill pending: one L2 request,
                                                 both primitives served with the line's data
a lookup of a line whose fill already has 15     the lookup waits until the fill completes or
waiting readers                                  readers of the line have been released; later
                                                 entries wait behind it in list order
a lookup that misses on a set whose other ways   the lookup waits until a way's fill completes;
are all fill pending, or with no free return     later entries wait behind it in list order
buffer slot
a lookup of a line in the clock its fill is      served with the fill's data, either from the return
written                                          buffer or from the banks, and counted as a hit or a
                                                 merge; order free
a fill and a release read on one bank group      the release read goes first; a fill that has waited
                                                 eight clocks goes first in the next clock
a beat write, a fill read and a record read on   record read first, then a fill read that has waited
one return buffer macro                          eight clocks, then the beat write, then any other
                                                 fill read; ``l2_rready`` falls once four beats wait
                                                 to be written
invalidate against misses in flight              the misses complete with their fetched data, then the
                                                 sweep runs
invalidate against an entry just accepted        the entry completes before the sweep starts
a credit return and a beat on one lane           both count; the credit count is unchanged
``CMD.CLEAR_COUNTERS`` against a counter         the counter reads 0 afterwards; the event is not
increment in the same clock                      counted
a read of a counter while it increments          the value before or after; order free
``CMD.CLEAR_ERROR`` against a response other     the flag is set in the clock after the port takes
than OKAY                                        the response; where the set and the clear meet in
                                                 one clock, ``STATUS.L2_ERROR`` reads 1 afterwards
                                                 and ``L2_ERROR_INFO`` holds that beat's ID and
                                                 response
``CMD.CLEAR_ERROR`` against an error beat held   the flag is set one clock after the port takes the
in the L2 read slice                             beat, however long the beat waits, so a clear that
                                                 reaches the core after that clock clears it
a second error beat while ``STATUS.L2_ERROR``    the flag stays 1 and ``L2_ERROR_INFO`` keeps the
is 1                                             first beat
``CTRL.STOP_ON_ERROR`` set against an error      ``prim_ready`` is low from the edge after the first
beat                                             one at which both the flag and the bit are 1 in the
                                                 core
``CMD.CLEAR_ERROR`` against an error beat with   where the clear and the set meet in one clock, the
STOP_ON_ERROR at 1                               flag stays 1 and the input is stopped from E2 after
                                                 the beat, whether or not it was stopped before
a ``LANE_ENABLE`` write against a primitive      the primitive accepted at the core_clk edge of the
accepted in the same clock                       write's acceptance keeps the old enables, and one
                                                 accepted at the next core_clk edge uses the new ones
a ``LANE_ENABLE`` write against primitives       they keep the lanes enabled at their acceptance and
waiting in the input register                    are sent to them, a lane just switched off included
a lane's bit cleared while a primitive of that   the primitive keeps the lane, and its remaining
lane is partly sent                              quarters are sent as the lane returns credits
a lane's bit set while primitives accepted       none of them is sent to the lane, and its first beat
before the write are in flight                   belongs to a primitive accepted after the write
a primitive whose mask holds only lanes that are handled as one with an empty mask. It is looked
off                                              up, a miss fetches its line, and it is then dropped
                                                 with no release token and no beat. It is counted
                                                 like any other primitive.
a credit on a lane that is off                   it counts as on a lane that is on. A credit with no
                                                 beat outstanding breaks the link rule, so the input
                                                 is held at 0 while the lane is off
a reset of cfg_rst_n alone while lanes are off   ``LANE_ENABLE`` keeps its value, the lanes stay off,
                                                 and primitives in flight reach the other lanes
a reset of core_rst_n alone while lanes are off  ``LANE_ENABLE`` keeps its value and the lanes stay
                                                 off, and every link returns to eight credits
a reset of both domains while lanes are off      ``LANE_ENABLE`` reads 0xFFFF, and software clears the
                                                 bits of lanes without power before core_rst_n rises
a register write or read withdrawn by a master   not accepted: no register changes, no command
reset at the edge at which the port's readies    starts and no response follows
are 1
a register write and a read offered together     the write first
================================================ =====================================================

Scan
----

========= ========= ===== ===================================================
Port      Direction Width Description
========= ========= ===== ===================================================
scan_en   input     1     shift enable, 0 in functional mode
scan_in   input     16    chain inputs; chains 0 to 14 on core_clk, 15 on cfg_clk
scan_out  output    16    chain outputs
========= ========= ===== ===================================================

Chains are stitched after placement. In the RTL ``scan_in`` is not read and
``scan_out`` is driven low. Scan shift runs at 100 MHz on both clocks with
``scan_en`` at 1.
