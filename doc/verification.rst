Moth-PBC verification
=====================

The top-level testbench ``moth_pbc_tb`` drives Moth-PBC at its ports only and
checks every output against a reference model written from the interface
specification (Moth-PBC interface). It instantiates the block once, as ``dut``,
uses no DPI, writes no files and overrides no parameter. Each run is selected by
a plusarg, ends with ``BENCH PASS`` or ``BENCH FAIL``, and stops soon after its
first error.

Testbench
---------

============================ ===================================================
Part                         Function
============================ ===================================================
``moth_pbc_ref`` (package)   memory image, FP16 and base-plus-delta expansion,
                             entry packing, register map, the byte rule of
                             ``LANE_ENABLE`` writes and port timing figures
``moth_pbc_l2``              AXI4 read slave for ``l2_``: random ``l2_arready``,
                             latency, gaps and interleaving of returns, holds,
                             error responses, request checks
``moth_pbc_lane``            one fragment lane: returns credits promptly, at a
                             random rate, never, or as junk while in reset
``moth_pbc_csr_check``       AXI4-Lite checks on every ``csr_`` output
``moth_pbc_tb``              clocks, resets, entry driver, register master,
                             scoreboard, lane checker and the runs
============================ ===================================================

The L2 memory holds no data. A 32-byte record is a hash of its address and a
generation number, so the L2 model and the checker compute the same record
independently. A run changes the generation only while the block is quiet and
then invalidates, so every record after the sweep must carry the new value.

core_clk comes from ``+period_ns``, and cfg_clk has twice that period with
rising edges aligned to core_clk. Resets are asserted and released between clock
edges and held for at least eight clocks. Every input of the block changes on the
falling edge of core_clk. Registers behind the block's clock gates see their
clock a delta after the rising edge, so an input changed on that edge would reach
them one cycle early in a zero-delay simulation. Outputs are sampled on the
rising edge.

Register accesses and the longer composite steps (waiting for the block to go
quiet, counter checks) each run in one process of their own, and the runs only
queue requests to them. Verilator copies a task with timing controls into every
caller, and this arrangement keeps the largest generated function near 20,000
lines, so that the testbench builds in well under a minute.

The kit clock gate ``ICGx1_ASAP7_75t_R`` has a behavioural model in
``tb/cells`` for the project's own simulations. The sign-off command models kit
cells itself, so that file is not one of the testbench's sources.

Reference model
---------------

For each accepted entry the model takes the record address (bits [39:5]), the
format bit, the tile and the lane mask, and computes the sixteen FP32
components from the record of the current generation as the interface
specification's section Records and decompression defines them. Quarter ``q``
of a lane beat is components ``4q`` to ``4q+3``, component ``4q`` in bits
[31:0]. The entry's ID, vertex, address bits [4:0] and reserved bits are drawn at
random, because the block must not read them. Lines that a run fetches for the
first time get tags spread over all 27 bits by an odd multiplier, so that every
tag bit takes both values, and bit 22 of these tags is always set, which no fixed
tag of the runs has.

An entry is sent to the lanes of its mask whose ``LANE_ENABLE`` bit is 1 just
before its accept edge. The model decodes ``LANE_ENABLE`` writes at the register
port, each byte only where its strobe is 1, and applies a write with a
nonblocking update at the cfg_clk edge that accepts it. An entry accepted at that
same edge therefore takes the old value, and one accepted at the next core_clk
edge the new value. A core reset leaves the register alone. A register reset
returns it to 0xFFFF one cfg_clk edge after the register domain enters reset.
The testbench never moves a reset pin within a setup time of an edge, so the
domain enters reset on the third edge after the pin falls, and the model
returns the register to 0xFFFF on the fourth, exactly. An entry left with no
lane is handled as one with an empty mask: no beat is expected, and a request for its
line is allowed. The protocol models in ``model/`` hold neither lane masks nor
registers, so they did not change with ``LANE_ENABLE``.

The expansion is checked against hand-worked vectors in
``tests/cases/decompress_vectors.txt``: 21 FP16 values (signed zeros, normals,
the largest normal, subnormals down to 2^-24, infinities, quiet and signalling
NaNs), six base-plus-delta sums including wrap-around, and one whole record of
each format, which also fixes the component order. ``make -f tb/bench.mk
tb-model`` runs them and prints ``MODEL PASS``. With one expected value changed
(0x0155 to 0x37AA0000) it printed ``MODEL FAIL`` and named the vector.

Checks at the ports
-------------------

Outputs are judged from the fourth rising edge after a reset pin falls, where
the interface specification starts a protocol checker's reset rules. From then
until the fourth edge after release the outputs must show the domain in reset.

=================== ===============================================================
Ports               Rules checked in every clock
=================== ===============================================================
``lane<n>_``        Valid low in core reset and never unknown. Every beat belongs
                    to the oldest undelivered primitive of its tile on that lane,
                    carries its tile and the expected 128 bits of its quarter.
                    Each quarter exactly once and the four beats of a primitive
                    with no other beat between them. Beats in consecutive clocks
                    have consecutive quarters. No pause inside a primitive while
                    the lane holds a credit returned three edges earlier. Never a
                    beat without a credit. Only lanes in the mask that were on
                    in ``LANE_ENABLE`` at the accept. Between beats,
                    data, quarter and tile equal those of the lane's last beat,
                    from its first beat after a core reset
``prim_ready``      Low in core reset and for the 128-clock sweep after it. Low
                    from the fifth clock after a write of ``CTRL.RUN`` = 0. Low
                    from the fifth clock after ``CMD.INVALIDATE`` until the drain
                    and a 128-clock sweep can have finished. No entry accepted in
                    reset. Unchanged when ``prim_valid`` changes between edges
``l2_ar*``          While ``l2_arvalid`` is 1: ``l2_arlen`` 1, ``l2_arsize`` 5,
                    ``l2_arburst`` 1, ID and address known. A request holds until
                    accepted. Line-aligned address. At most one transaction for
                    each ID. No two outstanding requests for one line. A request
                    only for the line of an accepted primitive. No second request
                    for the only line ever used in its set since the last
                    invalidate or reset
``l2_rready``       Low in core reset, never unknown
``csr_``            Readies, ``csr_bvalid`` and ``csr_rvalid`` low in register
                    reset. ``csr_awready`` equal to ``csr_wready`` and high only
                    for one clock with both valids. One transaction at a time.
                    No response without a request. Responses hold until taken.
                    Responses OKAY or SLVERR. A write offered no later than a
                    read goes first. Read data never unknown, reserved bits of
                    ``CTRL``, ``CMD``, ``STATUS``, ``L2_ERROR_INFO`` and
                    ``LANE_ENABLE`` read 0, values as the
                    register map states
=================== ===============================================================

The scoreboard also requires a request for a primitive's line after the last
invalidate or core reset that came before the primitive was accepted, so a stale
hit fails even when the data happens to agree. Once the block is quiet, STATUS
must show BUSY 0 and L2_ERROR exactly when an error response has been returned
since the last clear, HIT + MISS + MERGE must equal PRIM and MISS must equal
L2_REQ, and PRIM_COUNT, L2_REQ_COUNT and INPUT_STALL_COUNT must equal the
events counted at the ports since the last clear.

STATUS.IDLE also waits for every fill, and fills are not seen at the ports, so
STATUS is read again until IDLE is 1. It must be 1 in a read accepted later than
T + 4N + 3 clocks, where T is the last of the last lane beat, the last L2 beat
and the last accept plus the hit latency, and N counts the lines whose second
beat came after the last read that showed IDLE (less three clocks). The three
clocks are the reach that the interface specification gives commands, taken
here for STATUS in the other direction.

IDLE is also bounded from below where fills are known to be pending. The plan
(section Miss handling and ordering) fences a fill until every older queue entry
has been released, and keeps beat 0 of every line in the first of two single-port
return buffer macros, so a fill reads that macro once and at most one fill is
written per clock. When 60 lines have returned behind entries that no release
token lets go, none of their fills can be written before the lanes return
credits at clock C, and a read that returns IDLE = 1 before C + 60 fails.

``CMD.CLEAR_COUNTERS`` and ``CMD.CLEAR_ERROR`` act within three core clocks of
the write's acceptance. An increment or an error response up to three clocks
after the write may or may not be cleared. One before the write must be cleared,
and one later than three clocks after it must be kept.

``scan_out`` is not checked. It is driven low in the RTL, but the netlists that
the sign-off command simulates drive it from the scan chains.

RTL checks
----------

The RTL holds 36 concurrent assertions, which the simulators evaluate in every
run. Each is disabled while the module's synchronized reset is 1 or unknown, and
until that reset has been 1 on two rising edges in a row of the module's own
clock. The second edge lets registers behind clock gates take the reset too.
The flag that records this (``checks_on``) and the checks stand together under
``ifndef SYNTHESIS``, so synthesis reads none of them. Synthesis of the changed
RTL gave a netlist identical to that of the RTL at 29ebb98.

================= ======================================================== ===========
Module            Checks                                                   Seen before
                                                                           reset
================= ======================================================== ===========
``bcast``         ``pending_in_use``, ``no_overwrite``, ``single_write``    1 of 3
``bcast_lane``    ``credit_range``, ``one_slot``, ``slot_held``,            5 of 5
                  ``quarter_flags``, ``slot_steady``
``cache_core``    ``no_bank_clash``                                         0 of 1
``lookup``        ``no_lookup_in_sweep``, ``no_line_twice``                 1 of 2
``miss_track``    ``no_queue_overflow``, ``one_per_id``,                    3 of 3
                  ``no_beat_overflow``
``slot_table``    ``one_slot_per_line``, ``no_reader_overflow``,            5 of 6
                  ``no_reader_underflow``, ``no_merge_on_free``,
                  ``no_alloc_in_use``, ``no_free_with_readers``
``pend_queue``    ``token_taken``, ``token_flag``, ``token_bound``,         5 of 7
                  ``ring_bound``, ``stale_oldest``, ``one_read``,
                  ``one_write``
``tile_list``     ``tail_behind_second``, ``second_behind_head``,           3 of 4
                  ``one_next``, ``leave_ready``
``prim_in``       ``no_input_overflow``                                     0 of 1
``record_fifo``   ``no_overflow``, ``no_underflow``                         1 of 2
``l2_read_slice`` ``beat_held``, ``no_spare_overrun``                       added later
================= ======================================================== ===========

The last column counts the checks that failed before reset on the RTL of
29ebb98, whose checks waited only for a known reset. The block's reset pin is
low from 0.2 ns, but the synchronizer's output flops keep their random start
values for two edges, and the checks judged that random state.
``+test=registers`` was run from 300 random starts in Verilator
(``+verilator+rand+reset+2``, seeds 1 to 300) and from 100 random two-state starts
in the four-state simulator (seeds 1 to 100). Checks failed in 147 and 47 of
them, 24 checks in all, and ``ring_bound`` and ``stale_oldest`` only in the
simulator. In Verilator every failure came on the first two edges. The
simulator prints no time with a failure. The ten checks never seen failing
depend on register values as well, and are gated in the same way. With the
gated checks, no start of either set failed, and every run of ``tb/runs.txt``
passed from random starts with seeds 1, 4, 6, 7 and 8 and from all ones, 66
runs (``tb-random-start``). Seeds 4, 6, 7 and 8 are among those that failed
before.

Each check is shown to fail on a bad state. ``moth_pbc_assert_tb`` in
``tests/cases/assertions`` holds every input of the block idle, applies both
resets for 20 clocks, waits 200 clocks for the sweep, and then forces internal
signals into a state that one check forbids, over one rising edge (two for
``slot_steady`` and ``no_free_with_readers``, whose checks span two clocks). The
cases of the tile lists also force the lists' clock gate open.
``tests/cases/assertions/cases.txt`` names each case and the check that must
fail. ``tb-assert-cases`` runs each case from a random start of its own seed
and passes it only if no check fails before the force and the named check fails
after it. The case ``none`` forces nothing and must see no check fail. All 37
cases passed, the two of the L2 read slice included. Other checks may fail on the same forced state, and the log of
each case counts them. On the RTL of 29ebb98 the same target failed 16 of the
35 cases, each on checks that failed before reset, and ``tb-random-start``
failed 44 of its 66 runs.

Runs
----

The runs are listed in ``tb/runs.txt``, one plusargs entry a line, and the same
list belongs in the bench entry of the design description. The sign-off command
takes at most twelve runs, and release 2.2 had reached twelve. A run may
therefore name several tests separated by commas (``+test=l2_errors,lanes``).
They run in that order in one simulation, each from a reset of both domains,
and the end-of-run checks (quiet block, STATUS, counters) also run between
them. A test named alone runs exactly as it did before this was added, and
``l2_errors`` in the shared run gave the same notes and clock count as alone.

======================= ==============================================================
Run                     Content
======================= ==============================================================
``+test=workload``      One line warmed in each of the 128 sets. 16 uncontended hits
                        whose first beat must come at E8. 3,000 back-to-back hits
                        in random tiles and formats with masks built so that no lane
                        is in two of any four consecutive entries and credits come
                        back at once. Then 2,500 clocks with clocks running and no
                        entries. Exact counters and LANE_STALL_COUNT 0
``+test=miss``          Four empty sets filled in list order with tags of all ones,
                        all zeros and alternating bits, rotated over the ways, then
                        every line read again (16 hits). Two lines of a cold set back
                        to back, then the first again (one hit). A and C of one line
                        in tile 1 around B of tile 0, whose return is held, with A's
                        return 0 to 6 clocks after its request (one merge). 16
                        misses holding every ID after their first beats, and a 17th
                        that must wait for an ID. 300 entries over 16 sets
                        with random L2 latency (5 to 120), ``l2_arready`` 60% and
                        returns interleaved, one error response. Two halves of a
                        cold line back to back in three orders (one request, MISS 1,
                        MERGE 1). The same with the set's other three ways fill
                        pending. A fifth line of a set whose four ways are pending,
                        with a hit behind it that must wait. 80 misses to 80 sets
                        with every response held, then all 80 lines read again (80
                        hits). 150 entries with ``l2_arready`` at 10%. In every set,
                        a line is used, another line misses and the first must still
                        hit, twice
``+test=tiles``         400 hits in four tiles with slow credits. Each tile in turn
                        behind a held miss while the other tiles must complete.
                        STATUS with a miss outstanding. 321 entries behind a held
                        miss (more than the pending queue holds). A victim's later
                        readers in one tile behind a held miss while another tile
                        replaces the whole set. For each tile, its old queue
                        positions taken by 241 entries of another tile behind a held
                        miss, and a new entry of the first tile while they wait. A
                        queued entry of a valid line while a miss with an immediate
                        return takes the line's way, the set's other ways held fill
                        pending
``+test=credits``       Eight beats and no more on a lane that returns no credit,
                        right after reset. Eight one-lane hits on a starved lane.
                        Five rounds of single-lane entries on held and trickled
                        lanes. Four rounds of a starved lane filling the broadcast
                        while 70 misses return and fill behind it. Two rounds of a
                        starved lane's entries reading the four lines of a set while
                        another tile replaces all four, after a lone miss has left
                        the return buffer empty. A miss waiting for a release token
                        with every lane's credits held while its line is filled,
                        with 63 later misses in the other slots and one more miss
                        needing a slot. A miss and a merge of one line, then a hit,
                        held behind a starved lane with the broadcast full while
                        their slot or bank row is rewritten. LANE_STALL_COUNT
``+test=invalidate``    Three invalidates in traffic. A new generation behind a
                        drained invalidate. A drain held by an outstanding miss
                        (BUSY, no early sweep) with a second command merged.
                        16 invalidates, each on a different clock around three
                        entries of a missing line of set 0 while set 0 holds stale
                        lines
``+test=reset_core``    Core reset in traffic with COUNT_EN at 0, STATUS and all
                        counters read in reset, CTRL kept, INVALIDATE and
                        CLEAR_COUNTERS written in reset and in the sweep without
                        effect, junk credits in reset, an entry offered across the
                        release, a STATUS read in the first clock after it. Eight
                        credits on a lane after reset. L2_ERROR and held requests
                        dropped by a reset. A reset that cuts an invalidate
``+test=reset_cfg``     One line per set, invalidated and warmed again. An error
                        response before the register reset, and STATUS.L2_ERROR
                        still 1 after it. A core stopped by RUN restarts when
                        cfg_rst_n returns CTRL to its reset value. A read left open
                        across the reset. A CTRL read offered in the first clock
                        after release. No sweep and no counter cleared. A second
                        reset in a full-rate stream with a write in the first clock
                        after
``write_abandon``       In one line with ``reset_cfg``. CTRL with RUN 0, each CMD
                        command, LANE_ENABLE 0 and a STATUS read, each offered to
                        the free port in traffic with misses outstanding and
                        withdrawn by a register reset before the edge at which
                        the readies are 1: no response, no command, registers,
                        counters and the error flag unchanged, every beat of every
                        mask delivered. ``+abandon=NAME`` runs one case
``reset_cfg_lane_off``  In the same line. Lane 5 powered down by the documented
                        procedure, its model flagging any beat, then cfg_rst_n
                        alone in a full-rate stream of mask 0xFFFF: every
                        primitive reaches the other fifteen lanes, none lane 5,
                        and LANE_ENABLE keeps bit 5 at 0
``reset_both_lane_off`` In the same line. Lane 10 without power across resets of
                        both domains (together, cfg_rst_n first, core_rst_n
                        first), LANE_ENABLE reading 0xFFFF and its bit cleared
                        again before core_rst_n rises, then a core reset alone
``+test=registers``     Reset values. CTRL bits, strobes and address bits [1:0].
                        Writes to read-only registers. A write and a read offered
                        together. 15 unmapped addresses from ``0x034`` up,
                        including every alias of CTRL and CMD (SLVERR, reads 0,
                        no effect). CMD without
                        strobe 0. RUN. INPUT_STALL_COUNT. COUNT_EN and
                        CLEAR_COUNTERS in traffic against the three-clock bound.
                        CLEAR_ERROR. CLEAR_ERROR against an error response on 16
                        offsets, from 4 clocks before the write to 11 after. A miss,
                        a merge and a hit counted. All three commands at once
``+test=fill_race``     24 lines, each a miss followed by 40 reads of the line in
                        consecutive clocks while its return arrives after 8 to 31
                        clocks, some with reads of other lines of the set. A re-read
                        of a line on each clock from 0 to 12 after its second beat,
                        while every other return buffer slot is held and a miss
                        waits for a slot. A miss
                        with an empty mask in way 0 of a set while 600 hits on the
                        way-0 lines of the other 127 sets keep that bank group busy
                        in every clock. Its line must count as a hit in four
                        lookups from 150 clocks on. Every lane out of credits, a
                        hit for each lane so that some wait for a release token,
                        and 60 misses with empty masks returned behind them.
                        STATUS.IDLE must read 0 until 60 clocks after the credits
                        come back
``+test=random +seed``  Eight phases of 250 entries over 1 to 8 sets of 1 to 8
                        lines, random masks (empty ones too), tiles, formats, gaps,
                        L2 behaviour and credit return, with invalidates, error
                        responses, counter reads, new generations and clears. Then
                        300 entries on six lines of one set from four tiles with
                        credit stalls. Run with seeds 1 and 2
``+test=l2_errors``     Release 2.2's registers. ``L2_ERROR_INFO`` reads 0 after
                        reset and at ``0x02C`` answers OKAY, writes to it are
                        ignored and answered OKAY, ``0x034`` to ``0x037``
                        answer SLVERR. The first error beat's ``l2_rid`` and
                        ``l2_rresp`` kept whatever the ID and response, and held over later error
                        beats. RUN and STOP_ON_ERROR in every combination, with
                        the flag at 0 and at 1. An error beat in a stream of hits
                        with STOP_ON_ERROR set: ``prim_ready`` low from the stated
                        clock (E2), and each way of release (CLEAR_ERROR, a CTRL
                        write clearing the bit, a ``cfg_rst_n`` reset returning
                        it to 0) opening the input within its bound. CLEAR_ERROR against an
                        error beat on each offset around the write, with and
                        without STOP_ON_ERROR. An error beat held in the L2 read
                        slice around a CLEAR_ERROR write, the beat first or the
                        write first. The flag and the report kept over a
                        ``cfg_rst_n`` reset alone and cleared by a core reset
``+test=lanes``         Release 2.3's ``LANE_ENABLE``, run after ``l2_errors`` in
                        one entry. Reset value 0xFFFF. Each byte written only under
                        its strobe (strobe 0 alone, 1 alone, both, neither, with and
                        without strobes 2 and 3), reserved bits and address bits
                        [1:0]. ``0x034``, ``0x038``, ``0x03C`` and
                        the aliases of ``0x030`` under a partial decode (SLVERR,
                        reads 0, no effect). A write offered with a read. Kept over
                        a register reset alone and over a core reset alone, each
                        read in the first clock after, and back to 0xFFFF after a
                        reset of both domains from 0x5AA5. Six
                        settings (lane 0 or 15 off, either byte off, alternate
                        lanes, random) under 150 entries each, with random masks,
                        credits and misses, and the beats of every lane counted.
                        Eight writes of one lane's byte alone into a full-rate
                        stream whose entries all hold that lane, turning it off
                        or on. Entries must be accepted at the write's edge and at
                        the next, and the lane must take the beats of exactly the
                        entries up to the edge, or of those after it. Four writes
                        while two entries wait in the input register and its spare
                        behind a lookup stopped by four pending ways: they keep
                        their lanes. Entries whose lanes are all off: PRIM, HIT,
                        MISS and MERGE exact (26, 20, 5, 1), lines fetched for them
                        and later hit, a held miss letting the later entries of its
                        tile pass as one with an empty mask does, and 300 of them
                        (one in six with an empty mask) all taken within 400 clocks
                        while a starved lane holds every release token. Four
                        rounds of the power rules between tiles: lanes cleared
                        with eight beats owed, credits returned while off, IDLE,
                        60 entries with the lanes off and their credits held at 0,
                        the bit set again with credits still at 0 and exactly
                        eight beats taken. A lane turned off and on with four
                        credits left keeps them. A lane cleared in the middle of
                        an entry takes the rest of it. A register reset in a
                        full-rate stream whose entries all hold a lane that is
                        off: the lane takes none of them, and the input keeps its
                        full rate while the domain enters reset. A core reset in
                        traffic, and a write while the core is in reset
======================= ==============================================================

Review findings and cases
-------------------------

======================================== ======================================================
Finding or case                          Covered by
======================================== ======================================================
R1 back-to-back lookups of one line      ``miss``: cold halves and halves behind three pending
                                         ways, with exact request and MISS/MERGE counts
R2 case A, slot freed under a reader     ``credits``: a miss waits behind a starved lane while
                                         70 misses allocate, return and fill
R2 case B, re-read in the fill clock     ``fill_race``: reads around each return, and re-reads
                                         0 to 12 clocks after the second beat with every
                                         other slot held
R3 slot overflow, rate                   ``credits`` one-lane masks on a starved lane.
                                         ``workload`` rate on masks built to the rule
R4 latency with a narrow decompressor    ``workload``: hit latency and decomp_width figures
R5 gated registers see reset             ``credits`` and ``reset_core``: lane valids low, eight
                                         credits after reset. Gate-level runs from all ones
R6 shift hold in the flow                not a testbench item
R7 no sweep after cfg_rst_n              ``reset_cfg``: BUSY, no second request for a cached
                                         line, counters kept
R8 idle quarter bus                      ``workload`` idle window for the power analysis
R9 IR drop                               not a testbench item
Case 1, fills during a credit stall      ``credits``, the starved-lane rounds and the victim
                                         rounds
Case 2, scan timing                      not a testbench item
Case 3, invalidate around a miss         ``invalidate``, 16 offsets against set 0
Case 4, reset assertion                  resets asserted between edges in every run.
                                         Metastability is not simulated
Case 5, release tokens                   ``workload`` rate
======================================== ======================================================

Protocol model cases
--------------------

Each test case that *Miss handling protocol models*, section Test cases, derives
from a counterexample is a directed scenario in one run. Beyond its own
outcome, each is held to every check at the ports.

============================== ============== ===============================================
Case                           Run            Scenario
============================== ============== ===============================================
``back_to_back_same_line``     ``miss``       halves of a cold line in three orders and
                                              behind three pending ways (it was there before)
``back_to_back_two_lines``     ``miss``       two lines of a cold set, then the first
                                              again, four sets
``reread_in_fill_clock``       ``fill_race``  re-reads 0 to 12 clocks after the second
                                              beat, every other slot held
``merge_after_early_release``  ``miss``       A, B, C with A's return after 0 to 6 clocks
``miss_waits_for_credits``     ``credits``    10, 11 and 12 full-mask hits ahead of the miss
``queued_hit_before_eviction`` ``tiles``      two rounds after an invalidate
``record_stall_against_fill``  ``credits``    a merge record and a hit record, two rounds each
``invalidate_around_miss``     ``invalidate`` three entries of the line, 16 offsets
``request_id_reuse``           ``miss``       16 IDs held after the first beat, a 17th miss
``drain_after_stress``         ``random``     the last phase, six lines of one set
============================== ============== ===============================================

Where a case keeps the other return buffer slots busy, the misses that fill them
wait behind an older miss whose return is held, as the case describes, or behind
a miss that waits for a release token.

Results
-------

Release 2.3 (``LANE_ENABLE``) was checked on 2026-12-24 on the RTL of commit
2de8a83, which stood in the working tree before it was committed. Against
3429604 it changes ``rtl/csr.sv`` and ``rtl/prim_in.sv``: the address, strobes
and reset of ``LANE_ENABLE`` taken into flip-flops at the start of a
transaction, with one load and one clear for each four bits, its value placed in
the low half of the read data, and the lane mask applied on the way into either
input register. The RTL changed several times during the work, and every run
below was made again on this version. The testbench changed only where the
specification changed: the ID's version byte (3), ``0x030`` now mapped (the
first unmapped offset in ``registers`` and ``l2_errors`` is ``0x034``), and the
lanes of each entry in the model. The eleven runs other than the shared one kept
their stimulus. With the RTL and testbench of 7be2b31, and with those described
here, each gave the same clock count and the same number of accepted entries,
and ``l2_errors`` in the shared run printed the same notes as it did alone.
Every run below used the build folder ``build/h-tb`` (sign-off:
``build/h-tb-signoff``).

======================= ======================================================= ==========================================
Run                     Command                                                 Outcome
======================= ======================================================= ==========================================
Verilator               ``make -f tb/bench.mk BUILD=build/h-tb tb-verilator``   12 of 12 runs pass
four-state simulator    ``make sim BUILD=build/h-tb``                           12 of 12 runs pass
random starts           ``make -f tb/bench.mk BUILD=build/h-tb                  72 of 72 pass
                        tb-random-start``
RTL check cases         ``make -f tb/bench.mk BUILD=build/h-tb                  37 of 37 pass
                        tb-assert-cases``
reference model         ``make -f tb/bench.mk BUILD=build/h-tb tb-model``       ``MODEL PASS``
sign-off, function      ``signoff run signoff/moth_pbc.toml --only              lock, design, bench, coverage and mutants
                        lock,design,bench,coverage,mutants -j 4 --out           pass, ``SIGNOFF PARTIAL``, exit 0
                        build/h-tb-signoff``
======================= ======================================================= ==========================================

============================== ================================================= =========================
Figure                         Value                                             Source
============================== ================================================= =========================
bench                          16 of 16 items, all 12 runs pass                  sign-off bench
line coverage                  100% (731 of 731)                                 sign-off coverage
branch coverage                100% (306 of 306)                                 sign-off coverage
mutants, all modules           28 of 30 (bar 85%), survivors in                  sign-off mutants
                               ``tile_list.sv`` and ``l2_read_slice.sv``, as
                               in release 2.2
mutants, control logic         20 of 20 (bar 70%), 2 others proved equivalent    sign-off mutants
``hit_latency_cycles``         8 (limit 9)                                       ``+test=workload``
``hit_prims_per_kcycle``       1000 with ``decomp_width`` 16                     ``+test=workload``
load and idle windows          1,420 to 4,020 ns and 4,304 to 6,804 ns           ``+test=workload``
simulation time                7.4 s for all 12 runs                             sign-off bench
                                                                                 (``rtl_simulation_s``)
============================== ================================================= =========================

The workload run is unchanged and runs with every lane on, so its figures are
release 2.2's. One of the mutants drawn falls in the new logic, bit 0 of the
load enable of ``LANE_ENABLE`` stuck at 1, and it was caught. The sign-off runs
on earlier versions of the RTL drew two others there (a bit of the upper byte
inverted, and a byte's load enable stuck at 0), and both were caught. Because a
draw of 50 can miss the new logic, ten faults were also planted by hand in the
last version, each in a copy of the RTL under ``build/h-tb/faults``, and
``+test=lanes`` was run on each. Every one failed the run. With the held-miss
part cut from a copy of the testbench, ``token`` (on an earlier version of the
RTL) failed the release-token part on its own: 256 of 300 entries with no lane
were taken, because the pending queue filled.

================ ========================================================== ====================================================
Fault            Change                                                     First failure in ``+test=lanes``
================ ========================================================== ====================================================
``no_mask``      lane mask not applied on the way into the input            lane 0 beat with no entry expected (1,125 ns)
                 registers (``prim_in.sv``)
``late``         enables taken one core clock after the accept              boundary, first write: a beat with no entry
                                                                            expected (3,591 ns)
``early``        the written value seen from the clock before the           boundary, first write: two entries never
                 write's edge (``csr.sv``)                                  delivered (5,019 ns)
``spare_remask`` an entry leaving the spare register masked again           input register, first round: one entry never
                 with the present value                                     delivered (6,517 ns)
``strobe``       upper byte loaded under strobe 0                           0x0000A55A read after a write with strobe 0
                                                                            alone (204 ns)
``no_reset``     no clear on a register reset                               0x0000F00F read after a register reset (586 ns)
``mapped_034``   ``0x034`` decoded as mapped                                ``0x034`` answered OKAY (306 ns)
``any_address``  write decode without the address                           0 read after writes to unmapped addresses
                                                                            (502 ns)
``credit_gate``  credit pulses of lanes that are off ignored                a pause with five credits held (3,522 ns)
                 (``moth_pbc.sv``)
``token``        every entry put in the pending queue, empty                a held miss whose lanes are all off holds up
                 masks too (``lookup.sv``)                                  its tile (8,004 ns)
================ ========================================================== ====================================================

The register domain's repairs (``write_abandon``, ``reset_cfg_lane_off``,
``reset_both_lane_off``) and the later change of ``LANE_ENABLE``'s nibble
flip-flops from load and clear to load and hold, which keeps the function, were
run on the RTL of 12b02be: all 12 runs pass in the four-state simulator
(``make sim``), and the whole sign-off of both grades of both products in runs
44 and 46 (4405616, the same RTL) passed bench (16 of 16), gatesim, coverage and
mutants.

Release 2.2's figures come from ``make signoff`` on a clean checkout of ef1ce91
(run 27), whose sign-off runs of both grades ran the bench, gatesim, coverage
and mutant checks on release 2.2's RTL and testbench, with the ``l2_errors``
run. The testbench is no longer locked: its runs changed only where the
specification changed (the ``ID`` value, ``CTRL`` bit 2, ``0x02C``), and the
``tb/pending`` row of an error beat held in the L2 read slice around a
``CLEAR_ERROR`` write was dropped, since ``l2_errors`` holds that case and
passes.

============================== ================================================= =========================
Figure                         Value                                             Source
============================== ================================================= =========================
bench                          16 of 16 items, all 12 runs pass                  sign-off bench
gatesim                        24 of 24 items, on the synthesized and the final  sign-off gatesim
                               netlists
line coverage                  100% (722 of 722)                                 sign-off coverage
branch coverage                100% (300 of 300)                                 sign-off coverage
mutants, all modules           28 of 30 (bar 85%), survivors in                  sign-off mutants
                               ``tile_list.sv`` and ``l2_read_slice.sv``, as
                               in release 2.1
mutants, control logic         20 of 20 (bar 70%), 2 others proved equivalent    sign-off mutants
``hit_latency_cycles``         8 (limit 9)                                       ``+test=workload``
``hit_prims_per_kcycle``       1000 with ``decomp_width`` 16                     ``+test=workload``
idle standard-cell power       2.38 mW against 22.82 mW at full load, 10.43%     ``checks/idle_power.py``,
                               (limit 15%), typical corner, at 1 ns              routed netlist and SPEF
============================== ================================================= =========================

The mutants are the sign-off command's draw over the whole RTL, the new logic
included; its two survivors are release 2.1's two. The lines and branches of
the new logic are covered with the rest (100%). The figures below are those of
earlier releases.

The figures of release 2.0 come from ``make signoff`` on a clean checkout of b01ecb7
(release 2.0, run 20), whose sign-off runs of both grades ran the bench,
gatesim, coverage and mutant checks on the RTL with the L2 read slice, and from
the project's idle-power checks in the same run. The testbench is the one of
release 1.1, unchanged. The two grades' runs gave the same figures below, since
the bench runs at its own clock.

============================== ================================================= =========================
Figure                         Value                                             Source
============================== ================================================= =========================
bench                          15 of 15 items, all 11 runs pass                  sign-off bench
gatesim                        22 of 22 items, on the synthesized and the final  sign-off gatesim
                               netlists
line coverage                  100% (715 of 715)                                 sign-off coverage
branch coverage                100% (298 of 298)                                 sign-off coverage
mutants, all modules           28 of 30 (bar 85%), survivors in                  sign-off mutants
                               ``tile_list.sv`` and ``l2_read_slice.sv``, see
                               Mutants
mutants, control logic         20 of 20 (bar 70%), 2 others proved equivalent    sign-off mutants
``hit_latency_cycles``         8 (limit 9)                                       ``+test=workload``
``hit_prims_per_kcycle``       1000 with ``decomp_width`` 16                     ``+test=workload``
load window                    1,420 to 4,020 ns                                 ``+test=workload``
idle window                    4,304 to 6,804 ns                                 ``+test=workload``
idle standard-cell power       2.69 mW against 22.76 mW at full load, 11.83%     ``checks/idle_power.py``,
                               (limit 15%), typical corner, at 1 ns; 2.96 mW     routed netlist and SPEF
                               against 25.01 mW, 11.82%, at 909 ps
============================== ================================================= =========================

The idle-power check runs the workload on the routed netlist in the four-state
simulator with the memory models and cuts the two windows from its trace, so its
window bounds (1,429 to 4,029 ns and 4,313 to 6,813 ns at 1 ns) differ from the
sign-off run's by a few clocks. Release 1.1 (ac8df3b, run 13) gave 100% of 691
lines and 284 branches, 29 of 30 mutants and 11.18% idle power.

The function checks below ran at commit 29ebb98, with ``signoff run
signoff/moth_pbc.toml --only lock,design,bench,coverage,mutants -j 3``.
``signoff-func`` ran on that commit as it stands. ``signoff-func2`` ran with the
changes described here on top of it, before they were committed as 3eb1ffc: the
gated RTL checks, the fenced-fill scenario in ``fill_race`` and the check cases.
The lock check had no lock to compare in that checkout (N/A).

================= ============= ========== ========== ================= ========
Run folder        Bench runs    Lines      Branches   Mutants, all      Control
================= ============= ========== ========== ================= ========
``signoff-func``  11 of 11 pass 629 of 629 264 of 264 29 of 30 (bar 26) 19 of 20
``signoff-func2`` 11 of 11 pass 689 of 689 284 of 284 29 of 30 (bar 26) 20 of 20
================= ============= ========== ========== ================= ========

The coverage check reads the RTL without ``SYNTHESIS`` defined, so it counts the
60 lines and 20 branches of the checks' reset flags, all of which are reached.
The figures of the workload run (hit latency 8, rate 1,000, width 16, the load
and idle windows below) were the same in both runs.

Earlier runs were made on the RTL of commits 8de83fc and 97b6459, which do not
differ in the RTL or the design description, with the testbench of that time.
The figures below name the run folder under ``build/tb2``.

=============== ============================================ =====================================
Run folder      Configuration                                Outcome
=============== ============================================ =====================================
``signoff-1``   project, before the aged-fill scenario and   bench, coverage and mutants pass
                the protocol model cases (8de83fc)
``signoff-2``   project, before the protocol model cases     ``fill_race`` fails, so coverage and
                (8de83fc)                                    mutants can't run
``signoff-3``   as ``signoff-2``, with the aged-fill         bench, coverage and mutants pass
                scenario cut from a copy of the testbench
``signoff-5``   project (97b6459)                            ``fill_race`` fails, so coverage and
                                                             mutants can't run
``signoff-6``   as ``signoff-5``, with the aged-fill         bench and coverage pass, mutants pass
                scenario cut from a copy of the testbench    their bars (the check fails only on a
                                                             stale open item)
=============== ============================================ =====================================

A fourth run, with the failing run listed as an open item in the testbench's own
list, was refused by the sign-off command because the project keeps its open
items in ``signoff/pending``. That list then carried a row for the mutant
check, under which ``signoff-6`` found nothing failing.

========================== =========================== =============================================
Figure                     Value                       Run
========================== =========================== =============================================
``decomp_width``           16                          ``+test=workload`` in ``signoff-5``
``hit_latency_cycles``     8                           ``+test=workload`` in ``signoff-5``
``hit_prims_per_kcycle``   1000                        ``+test=workload`` in ``signoff-5``, accepts
                                                       200 to 2,800
load window                2.6 us (1,424 to 4,024 ns)  ``+test=workload`` in ``signoff-5``
idle window                2.5 us (4,308 to 6,808 ns)  ``+test=workload`` in ``signoff-5``
line coverage              100% (629 of 629)           all runs, ``signoff-6``
branch coverage            100% (264 of 264)           all runs, ``signoff-6``
mutants, all modules       28 of 30 (bar 26)           ``signoff-6``
mutants, control logic     19 of 20 (bar 14)           ``signoff-6``
simulation time            3.2 s for all 11 runs       ``signoff-5`` (``rtl_simulation_s``)
========================== =========================== =============================================

The rate figure gives 1000 x 1.6 / 16 = 100% of the plan. At 97b6459, in
Verilator 5.046, every run but ``fill_race`` passed, each in under 0.5 s, after a
build of about 40 s, and a random start stopped at 1 ns on the check
``pending_in_use`` in the broadcast unit. Both are answered at 29ebb98 (see
RTL checks and Misses).

Misses
------

No run fails on the RTL of release 2.3 checked here. While the work went on,
the register reset of ``LANE_ENABLE`` in ``rtl/csr.sv`` moved one cfg_clk edge
later than in 3429604, and the interface specification (Reset of cfg_rst_n
alone) was changed with it: the register returns to 0xFFFF at the edge after
the one at which the register domain enters reset. The model follows that text.
The register-reset scenario of ``lanes`` tells the two rules apart. With the
model returning the register at the entry edge itself, the RTL of that time gave
88 of 96 beats on the lane, two entries short, and with the present model the
RTL of 3429604 sends the lane beats of those two entries, which no primitive
expects.

No run fails at 29ebb98. ``+test=fill_race`` failed at 97b6459, before the fill
age fix in ``rtl/fill_ctrl.sv``. A fill whose bank group release reads kept busy
was offered every third clock and never went first, so it waited from 4,186 ns
to 4,309 ns in a Verilator run and was written only in a clock that happened to
have no release read. The interface specification lets a fill wait eight
clocks. One of the four lookups, the first of which came about 150 clocks after
the miss, counted as a merge (``PRIM/HIT/MISS/MERGE 601/599/1/1, expected
601/600/1/0``). The scenario stays in the run, and it passed in ``signoff-func``
and ``signoff-func2``.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control logic.
In ``signoff-func`` (29ebb98) two survived. Both keep their numbers in
``signoff-func2``.

======== =================================================== =================================
Mutant   Change                                              Answer
======== =================================================== =================================
99       the miss tracking's empty flag ignores occupied     caught in ``signoff-func2`` by the
         return buffer slots                                 fenced fills of ``fill_race``
         (``rtl/miss_track.sv``, ``~any_occupied`` stuck at
         1), so STATUS.IDLE and the end of a drain do not
         wait for pending fills
8        tile 0's list reads the queue memory whenever it    equivalent at the ports, argued
         holds a newest entry that is not the next one       below, and kept as a survivor
         (``rtl/tile_list.sv``, ``leave & second_valid``
         stuck at 1)
======== =================================================== =================================

Mutant 99 makes STATUS.IDLE read 1 and an invalidate's drain end while fills
are still waiting. The earlier runs bounded STATUS.IDLE from above only, so an
early IDLE passed them. It is the change of mutant 100 of an earlier draw, which
the re-reads of ``fill_race`` caught while fills did not age. The new scenario fences 60
fills behind queue entries that wait for release tokens. On the RTL,
STATUS.IDLE read 1 93 clocks after the credits came back. With the mutant
applied to a copy of the RTL it read 1 after 34 clocks, below the bound of 60,
and the run failed. In ``signoff-func2`` the sign-off command caught it with
``fill_race``.

Mutant 8 changes only when the queue memory is read, never what the block
uses. The memory has one read port, and its address is the read index of the
tile that wins release, so an extra read by tile 0 in a clock where another
tile reads as it leaves uses the same address. A list uses read data only in
the clock after its own read (``fetch``), when it takes the entry as its next
one. ``fetch`` is set only in a clock where the list leaves, and there the
mutated and the original read differ only when the newest entry is held with
no next one, which the check ``tail_behind_second`` rules out. An extra read
changes the stored index and a macro's read data, but a list uses them only in
the clock after a read of its own, which loads both again. ``scan_out`` is
driven low in the RTL. With the
same change applied to all four tile lists in a copy of the RTL, all eleven runs
passed, while the RTL check ``one_read`` failed in each of them. The sign-off
command runs mutants without assertions, so this mutant stays a survivor within
the bar.

With the register slice at the L2 read port (run 15 on), a further mutant
survives: ``~port_ready`` stuck at 1 in the slice's clock-gate enable keeps the
slice's clock running while nothing is on the port. Function is unchanged, and
only idle power could show it, which no run of the locked testbench measures. It
is listed in ``tb/pending``.

Survivors of earlier draws, at commit c5aaffe and after, and what was done about
each (numbers of those draws):

======== =================================================== =================================
Mutant   Change                                              Answer
======== =================================================== =================================
3        fence check always valid, so a slot allocated       caught by the ``credits`` victim
         where the fence check points is fenced at once      rounds
8        a tile list reads the queue memory when it does     not caught. The read's data is
         not leave                                           used by no one, so no port sees it
17       tag bit 24 of way 3 written as 0                    caught by the tag patterns of
                                                             ``miss``
18       the pseudo-LRU bits of one set never written        caught by the used-line rule of
                                                             ``miss``
20       a waiting fill never ages                           survives, caught by ``fill_race``
                                                             once fills age
30       return buffer slot 62 marked filled at              caught by the 80 lines read again
         allocation                                          in ``miss``
93       the fill age counter cleared while a fill waits     as 20
98       a tile list writes its stale newest entry when      caught by the queue-position
         it has none                                         rounds of ``tiles``
100      the drain and STATUS.IDLE ignore occupied return    caught by the re-reads of
         buffer slots                                        ``fill_race``: after STATUS.IDLE
                                                             read 1, one of 64 misses was not
                                                             requested within 2,000 clocks
======== =================================================== =================================

Mutants 20 and 93 were caught before only because the testbench required
STATUS.IDLE within about 32 clocks of the last beat, which the interface
specification no longer asks for. On a copy of the RTL whose age counter is
cleared only by a written fill, ``fill_race`` passes, and with either mutant
applied to that copy it fails again.

Limits
------

* STATUS.IDLE is bounded from below only in the fenced-fill scenario. The upper
  bound's N counts every line returned since IDLE was last read as 1, which is
  loose after a long busy spell, and a STATUS read is taken to lag the core by
  three clocks, which the interface specification does not state.
* Pseudo-LRU is taken to never choose the way used last, which the interface
  specification implies by the name only.
* The aged-fill scenario relies on lines that land in the same way of an empty
  set sharing a bank group. The interface specification does not say which lines
  share one, so a design that maps them otherwise would pass it without a test
  of the rule.
* A fill is not visible at the ports, so R2 case B is covered by reading the
  line in every clock around its return rather than in a known fill clock.
* A response other than OKAY within three clocks of a CLEAR_ERROR write, and
  the same clock case of the interface specification, are accepted either way,
  because the bench cannot tell the clock in which the command reaches the core.
* The lanes of the testbench never lose power. A lane that is off still
  returns the credit of every beat it received, and its credit input is held at
  0 while its power is taken as removed, but no run sends beats to a lane that
  never answers them, which the interface specification warns of after a
  register reset.
* Resets are asserted between edges, so the register domain always enters
  reset on the third edge after the pin falls. The later edge that the
  interface specification allows for a pin change within a setup time is not
  simulated.
* The testbench is locked while the block is closed at 1.1 GHz, so a case that
  the register slice at the L2 read port brought with it is not in it: no run
  holds an error beat in the slice around a CLEAR_ERROR write. The design
  review's directed test showed the fault there (finding S1) and passes on the
  fixed RTL, and the gap is listed in ``tb/pending``.

Running
-------

From the project's root:

.. code-block:: sh

   make -f tb/bench.mk tb-model       # reference model against the vectors
   make -f tb/bench.mk tb-verilator   # every run in Verilator
   make -f tb/bench.mk tb-fourstate   # every run in the four-state simulator
   make -f tb/bench.mk tb-random-start   # every run from random and all-ones starts
   make -f tb/bench.mk tb-assert-cases   # each RTL check against its forced state

A test that shares a run can be run alone under its own name, for example
``+test=lanes``.

``tb-fourstate`` takes the simulator's command line from ``FOURSTATE_SIM``,
which the tools include sets. Adding ``+trace`` to a run prints the register port
in every cfg_clk cycle and the other handshakes in every core_clk cycle.
