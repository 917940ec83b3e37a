Run 09: cells by unit against the specification's estimates
=============================================================

``make synth-units`` at commit 35d9570, whose RTL is the frozen RTL with the
fill-aging fix. It is the synthesis of the flow with the borders of the cache
core's units kept as well, so that each unit of the plan gets its own count.
Optimisation still crosses the borders, and the run counts 36,704 cells against
the flow's 36,435 at the same commit (0.7% more, from the kept borders). The
flow's netlist is not changed by it.

Counts
------

Cells include memories, clock gates and tie cells. The estimates are the
specification's, with the record FIFO's 1,700 cells from the second plan review
added to the broadcast.

========================== =========================== ======== ========== ========== ===========
Unit                       Modules                     Estimate Synthesis  Flip-flops Clock gates
========================== =========================== ======== ========== ========== ===========
broadcast                  ``bcast``, ``record_fifo``  19,700   15,412     5,547      25
miss and return tracking   ``miss_track``,             9,000    12,347     3,309      387
                           ``pend_queue``
lookup and bank crossbar   ``lookup``, ``bank_xbar``   8,000    2,638      558        157
decompress                 ``decomp``                  6,000    4,563      356        1
list input, registers,     ``prim_in``, ``csr``,       9,000    1,744      405        31
control and the rest       ``perf_count``, resets, top
Total                                                  51,700   36,704     10,175     601
========================== =========================== ======== ========== ========== ===========

Reasons by unit
---------------

The broadcast is 4,300 cells under its estimate. Its flops are as planned: the
four 512-bit slots (2,048 flops), the sixteen lane output registers of 133 bits
(2,128 flops) and the record FIFO's 1,107. The selects and credit logic between
them came out at about 9,900 cells, smaller than the estimate allowed.

Miss and return tracking is 3,300 cells over. The slot table keeps a reader
count, set, way and ring position for each of the 64 return-buffer slots, the
request table an entry for each of the 16 AXI IDs, and the pending queue a head,
candidate and write index for each of the four tiles, all in flops with their
own clock gates (3,309 flops, 387 gates). The return buffer itself and the
queue's entries are in macros.

Lookup and the bank crossbar are 5,400 cells under. Tags and data are in
macros, and the crossbar is an AND-OR select of six 256-bit sources whose only
register is the 6-bit source choice. The pseudo-LRU tree of 128 sets by 3 bits
(384 flops) is the largest part of ``lookup``.

The decompressor is 1,400 under. Its sixteen converters work on 16-bit fields,
and it has 356 flops.

The rest is 7,300 under. The register file has 45 flops and the performance
counters 240, and the control that the estimate gave to this group sits in the
other units.

Corrected planned size
----------------------

The planned size is about 36,700 cells from synthesis and about 45,000 after
scan, the clock trees, port buffers and timing repair (run 05 routed 44,794).
The plan's units table carries both figures. Neither pads nor cuts were made to
move the count, and ``DECOMP_WIDTH`` is at its maximum of 16.

What was not run
----------------

The count-only synthesis is not laid out. Cells that synthesis moves across a
kept border are counted in the unit where they end up.
