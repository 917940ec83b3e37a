Run 47: release 3.1's sign-off misses, their causes and the pending list
======================================================================

Release 3.1's sign-off (runs 44 and 46) fails 16 items of ``moth_pbc-compact``
and 17 of ``moth_pbc-compact-1100`` that ``tb/pending`` did not list, so both
grades ended SIGNOFF FAIL. This run reads each of them on the layout, finds
what causes it, and lists each in ``tb/pending`` with its figure. No setting,
script, patch or limit changed: the layout is run 44's, final DEF
``90a9ecfc805be7dd23be8ea0fae5d482``.

What was run
------------

- ``make signoff THREADS=8`` in ``/work/main`` at 9f5e972, on a new machine
  with an empty ``build/`` under ``/var/cache``, beside the lock (``signoff
  lock``: LOCK PASS). Release 3.0's base was rebuilt and held to
  ``8a1a25e4...``, release 3.1 wired to ``90a9ecfc...``, and both grades'
  sign-off gave the failures of run 46 line for line, with the record check
  passing (23 of 23 figures within their bounds of ``runs/signoff.csv``).
- On that build, the slew and capacitance reports of sign-off's SS timing, the
  routed netlist, the final DEF, the ECO's assignment report and spare list
  were read, and OpenROAD timed the register port's gated clock net at TT on
  sign-off's TT parasitics (below).
- With the rows of ``tb/pending`` added, ``signoff run ... --only
  electrical,clocks,slack`` of each grade (each with its own ``--out``) marked
  every failing item open with its row.
- ``make signoff THREADS=8`` on a clean clone of 02d73ce, the commit that
  adds the rows, beside the lock with ``build/`` a new folder under
  ``/var/cache``, 12:37 to 13:59 UTC (console excerpt in
  ``runs/signoff/02d73ce-clean-3.1.txt``). CI (``.ci/run`` with an empty HOME,
  on another clean clone of 02d73ce) passed its 14 steps in the same hour.

The misses and their causes
---------------------------

Both grades share the layout, so slew, capacitance, port buffers and clock
slew carry the same figures in both; setup fails at 1.1 GHz only.

**Slew** (207 pins over 0.32 ns at SS, 88 at TT, 29 at FF; the scan mode's
are the same pins). Grouped by the net that each pin is on, at SS:

- 150 pins on 24 nets driven by the QN outputs of the change's new
  flip-flops: the spare flop is SDFHx1, with only QN at x1 drive, and each of
  these nets has 6 or 7 loads (the bit's own gate, the read data mux, the next
  flop's scan input and the input register's masks). The worst, LANE_ENABLE
  bit 11 (``spare_c18_flop_1``), drives its own gate in cluster c16, about
  160 um away: 0.969 ns at ``spare_c16_oai22_0/A1``.
- 16 pins on one NAND2x1 spare (``spare_c20_nand2_0``) that drives the
  scan-mux selects of 16 read data flops, through which the change captures
  the read data (0.417 ns).
- 9 pins on the base's scan-enable buffer net ``net2766``, to which the change
  adds the scan-enable pins of its 17 flops on the port clock and one gate, 39
  pins in all (0.337 ns).
- 13 pins on the outputs of five read data flops of the base, each of which
  now also drives a gate of the change (0.397 ns at most).
- 19 pins on seven other nets of spare gates.

The mapping asked for a spare buffer or an inverter pair on 103 of the
change's nets, 321 requests in all, and found none free within 50 um
(``build/eco-3.1/patch/assign.rpt``). Of release 3.0's 29 spare buffers 24 are
used, and the 5 free ones stand at x = 197 um and beyond; left of x = 120 um
only 2 inverters and 6 NAND2s are free, against 18 clock gates and 18 XOR2s.

**Capacitance** (3 pins over 46.08 fF at every corner): the outputs of
LANE_ENABLE bits 11 and 13 (``spare_c18_flop_1`` 59.94 fF,
``spare_c17_flop_1`` 58.73 fF at SS) and of the nibble load flop
``lane_load[3]`` (``spare_c00_flop_1``, 49.91 fF), nets of 5 or 6 loads spread
over the die, with no spare buffer free near their drivers.

**Port buffers** (7 ports): ``csr_awaddr[3]``, ``csr_wdata[3]``, ``[5]``,
``[6]``, ``[8]``, ``[9]`` and ``csr_wstrb[1]`` reach the change's gates with no
buffer between. Release 3.0's netlist reads none of the six write data and
strobe bits, so they have no input buffer of the base. The change already
uses 24 of the 29 spare buffers: eight buffer other port bits
(``csr_wdata[4]``, ``[7]`` and ``[10]`` to ``[15]``), three stand as hold
delays in front of lane flops, one as a scan hold delay, and twelve buffer the
change's own nets. ``csr_awaddr[3]`` keeps its base inverter and also
drives a spare NOR2.

**Clock slew** (133.92 ps at TT at ``spare_c07_flop_1/CLK``, 15 of 10,740
clock pins over 60 ps). The 17 flip-flops that the change adds on the register
port's gated clock hang on its one leaf net, ``clknet_0_u_csr__047_``, driven
by a BUFx12f at the left edge (1.9, 133.4 um) with 9 base registers beside it.
The spares stand up to about 150 um away; the net carries 40 fF. Timed at TT:

=================================== ============ ==============
Pins                                 Slew, ps     Arrival, ps
=================================== ============ ==============
the buffer's output                  36.8         149.2
the 9 base registers                 36.9 to 40.5 150.2 to 154.9
spares in c17                        49.0, 54.0   158.8, 160.9
spares in c19, c18                   74 to 93     169 to 177
spares in c20, c22, c11, c12, c13    112 to 131   184 to 192
spares in c07                        133.9        193.1
=================================== ============ ==============

With the net's resistance halved in a copy of the TT parasitics, as a wire of
twice the width might give, the worst pin still read 79.3 ps, so a wider route
alone would not meet 60 ps. The spare plan has no clock buffer. A spare clock
gate of its own for each far cluster would need the port gate's enable and a
cfg_clk net beside each of them, but cfg_clk's leaf buffers stand only at the
register port, at (28, 76) um and along the bottom edge, so the gates in c11
to c13, c20 and c22 would take their clock over wires as long as the present
one. That was reasoned from the placement, not tried.

**Setup at 1.1 GHz** (-77.9 ps, 4 of 24,164 endpoints, 98.8 ps in all): from
LANE_ENABLE bit 13 (``spare_c17_flop_1``, 58.7 fF on its output) to the input
register's lane mask of ``spare_entry[50]``, run 43's worst path.

Result
------

.. code-block:: text

   SIGNOFF OPEN moth_pbc-compact (not signed off): 29 passed; open: clocks, electrical
   SIGNOFF OPEN moth_pbc-compact-1100 (not signed off): 28 passed; open: slack, clocks, electrical

Release 3.0's base was rebuilt to ``8a1a25e4...`` and release 3.1 wired to
``90a9ecfc...`` again; every failing item of both grades reads ``open`` with
its row of ``tb/pending``, and every other group passes or is not applicable (antenna, levels, faults), ``record`` included
(23 of 23 figures within their bounds). The figures are run 46's. Hold at SS
reads +23.1 ps (``prim_data[70]`` into the input register) in both grades;
the layout table's rows 44 and 46 give +31.4 ps for this same layout, which
this run does not reproduce. The project's checks and the hand-off checks give
run 46's results: ``scan_shift`` fails on chain 15, and the abstracts miss flat
timing by 53.5 ps at SS and 47.3 ps at FF (10 ps allowed), so ``make signoff``
still exits with status 2. The project's checks do not read ``tb/pending``.
Releases 2.1, 2.2 and 2.3 were rebuilt after it (``053e7313...`` and
``ccd7c6ba...`` equal to their releases, 2.3 to ``d73774d3...``).

Not made: any trial of the mapping or of the clock net's route; the
``--release`` runs; release 2.3's sign-off (``make signoff-2.3``), whose
failures ``tb/pending`` does not list.
