Integration notes
=================

Moth-PBC is delivered as one hard block, ``moth_pbc``, for each of the four
shader cores. It sits between the tiling engine's list reader (``prim_``), the
GPU L2 (``l2_``), the register interconnect (``csr_``) and the sixteen fragment
lanes of its core (``lane0_`` to ``lane15_``). The core of the block is about
265 by 166 um (an estimate, fixed at RTL freeze), with a margin of 1.08 um to the
die edge. The port protocols are specified in *Moth-PBC interface*, and the
layout in *Moth-PBC design plan*. These notes cover what the shader core must
provide around the block.

Compact derivative
------------------

Release 3.0 is the same block on a smaller outline, for a slot of at most
36,000 um2, and release 2.2 stays the full-size product. Both are built from
the same RTL and netlist, so the ports, the function, the register map
(``ID`` reads ``0x4D50_0210`` in both), the clocks, resets, port budgets and
scan chains are the same, and everything below that does not name the
derivative holds for both. What changes for an integrator is the layout.

================================ =============================== ===============================
Item                             Release 2.2                     Release 3.0
================================ =============================== ===============================
die                              264.06 x 166.32 um, 43,918 um2  238.68 x 150.12 um, 35,831 um2
core                             261.90 x 164.16 um              236.52 x 147.96 um
lane segment of the top edge     16.50 um                        14.92 um
``prim_`` on the left edge       above the memory stack          112.8 to 132.8 um from the bottom
``csr_`` on the left edge        upper part of the edge          132.9 to 148.0 um
``l2_`` on the right edge        above the return buffers        2.1 to 86.3 um, below the
                                                                 return buffers
bump sites, VDD / VSS            40, 20 / 20                     27, 14 / 13
LEF                              ``views/moth_pbc.lef``          ``views/compact/moth_pbc.lef``
timing abstracts                 ``views/moth_pbc*_ss.lib``,     ``views/compact/moth_pbc*_ss.lib``,
                                 ``_ff.lib``                     ``_ff.lib``
spare list                       ``views/moth_pbc_spares.csv``   ``views/compact/moth_pbc_spares.csv``
================================ =============================== ===============================

The pins keep their edges, layers and the lane order, and the clocks, resets
and scan pins stay at the middle of the bottom edge. Pin positions within each
group come from the pin placer, so the derivative's LEF is the only source for
them. The return buffers stand above the bank rows at the top right, which
moves the ``l2_`` pins into the lower part of the right edge. The same power
(about 121 mW at 1.0 GHz and 129 mW at 1.1 GHz, estimates) is drawn over 18%
less area, so the block's mean power density rises from about 2.8 to
3.4 W/mm2, and each bump carries about half as much current again. The
derivative's own IR analysis uses its 27 bump sites (``signoff/power-compact.toml``);
a different bump plan needs that analysis rerun. The timing abstracts of the
derivative differ from release 2.2's, since the layout is new, and the
derivative's clock insertion and port timing are given in the README's target
table of release 3.0. They match flat timing within 7.2 ps at SS and 7.7 ps at
FF on every port (runs 34 and 36), within the project's 10 ps, so the shader core may
balance its registers that face the block to their clock insertion as for
release 2.2. The views of release 3.0's first layout (0c0a1a5, run 32) missed
that by up to 25.0 ps and are replaced. The derivative holds 29 clusters of
spare cells (551 spare and tie cells), one of them added after routing in the
bank channel at x = 105 um, so that no logic cell lies more than 48.8 um
(Manhattan) from a spare of each kind (run 35); its spare list replaces that
of run 34's layout, whose reach missed the plan. The derivative is built with ``make VARIANT=compact``
into ``build/compact`` (``make VARIANT=compact handoff`` for its hand-off
views), and a later metal-only change of it starts from the commit and final
DEF checksum in ``eco/releases.txt`` (``make eco-base-check RELEASE=3.1``
rebuilds that layout in a worktree and compares the checksum).

Clocks
------

The block comes in two clock grades on one layout. The 1.0 GHz grade is the
specification's, and the 1.1 GHz grade runs core_clk at 909 ps for the shader
cores of the faster part. Every other target is the same in both.

========== ================ ================ ==========================================
Pin        1.0 GHz grade    1.1 GHz grade    Requirement
========== ================ ================ ==========================================
core_clk   1.0 GHz          1.1 GHz (909 ps) clocks every port except ``csr_``
cfg_clk    500 MHz          550 MHz          core_clk divided by two, with its rising
                            (1,818 ps)       edges aligned with core_clk's at the
                                             block's pins
========== ================ ================ ==========================================

``cfg_clk`` must be divided from ``core_clk``, because the block times the paths
between them as synchronous paths. Its timing assumes no offset between their
rising edges at the pins beyond the clock uncertainty (30 ps for setup, 8 ps for
hold), so any offset there is taken from the slack of those paths. There are no
asynchronous clocks.

Inside the block the insertion delay is limited to 350 ps for ``core_clk`` and
420 ps for ``cfg_clk``, with at most 80 ps of skew. The port budgets count from
the mean clock arrival at the block's port registers. The shader core therefore
balances the clock of its registers that face the block to the block's insertion
delay, which the Liberty abstract gives for each clock.

Both clocks must keep running while a reset is asserted, and in scan mode both
shift at 100 MHz.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released through a synchronizer inside the block. Each must be held low for at
least eight cycles of its own clock, with that clock running, because the
domain's logic enters reset only on clock edges (within three edges after the
pin falls). A domain leaves reset on the fourth rising edge after its pin rises.
The two resets may be asserted and released in any order, together or alone.

``core_rst_n`` must also reset the partners of the core-domain ports: the list
reader's stream, the credit logic of all sixteen lanes, and the L2 port's slave
side, which must forget every request made before the reset. ``cfg_rst_n`` must
reset the ``csr_`` master. While a domain is in reset, no port behind it accepts
a transfer.

After ``core_rst_n`` rises, the block clears its 128 tag sets in 128 clocks
before ``prim_ready`` first rises, so the first entry can be taken about 132
clocks after the release. A core reset alone drops every primitive in flight and
returns each lane link to eight credits, while the register port keeps working.
A register reset alone returns the registers to their reset values and leaves
traffic running. Both are stated in full in *Moth-PBC interface*, section Clocks
and resets.

Ports and pins
--------------

========= ================================== ====== =========== ===========================================
Edge      Ports                              Pins   Layers      Place
========= ================================== ====== =========== ===========================================
top       ``lane0_`` to ``lane15_``          2,144  M3, M5, M7  lane *n* in the *n*-th sixteenth of the edge
                                                                from the left
left      ``prim_``                          130    M4, M6      above the block's memory stack, below
                                                                ``csr_``
left      ``csr_``                           106    M4, M6      upper part of the edge
right     ``l2_``                            324    M4, M6      above the block's memory stack
bottom    ``core_clk``, ``cfg_clk``          2      M7          middle of the edge
bottom    ``core_rst_n``, ``cfg_rst_n``,     35     M5          beside the clocks
          ``scan_en``, ``scan_in``,
          ``scan_out``
========= ================================== ====== =========== ===========================================

The lanes are in lane order so that each link runs straight up to its lane.
Within each group the pin placer chooses the order. The LEF of each hand-off
gives every pin's position and layer, and positions can change until the outline
is frozen. Signals use M1 to M7 only, and M8 and M9 carry power.

Fragment lanes
--------------

Each lane sees a stream of 128-bit beats, each carrying one quarter of one
primitive's sixteen FP32 components with the quarter index and the tile slot.
On the lane side the integrator provides:

- a buffer of at least eight beats, since the block sends up to eight beats
  before it needs a credit back,
- one ``lane<n>_credit`` pulse for each beat taken out of that buffer, and never
  more credits than beats received,
- reset of the credit logic with ``core_rst_n``.

A primitive's four beats on a lane come in consecutive beats, starting with any
quarter and taking the others in turn. Primitives of one tile reach every lane in
list order. A hit reaches the lanes 8 clocks after its entry is accepted when
nothing is in its way. The block keeps one primitive per clock on hits only while
no lane is in the masks of two of any four consecutive primitives and each lane
returns each credit within four clocks of its beat. The list reader's mask order
and the lanes' credit return therefore set the sustained rate. A lane that the
shader core powers down is first switched off in ``LANE_ENABLE`` (see Lane
enables below).

L2 read port
------------

The ``l2_`` port is an AXI4 read master with a 4-bit ID, a 40-bit address and
256-bit data. It reads whole 64-byte lines (``ARLEN`` 1, ``ARSIZE`` 5, ``INCR``,
address 64-byte aligned), keeps at most one transaction outstanding for each of
the 16 IDs, and takes beats of different IDs interleaved. It has no write
channels and no ``ARLOCK``, ``ARCACHE``, ``ARPROT``, ``ARQOS``, ``ARREGION`` or
user signals, so the interconnect supplies the values that the L2 needs for
them. ``l2_rlast`` must follow the AXI4 rules but is not read. A response other
than OKAY sets ``STATUS.L2_ERROR``, and its data is used as returned.
``l2_rready`` can be low for several clocks while the return buffer is busy.

From release 2.0 the read data channel is registered at the port. A beat reaches
the miss tracking one clock after the port takes it, so a line's return costs
one clock more than in release 1.1, and every port input of the channel ends on
a register. ``l2_rready`` comes from a register: it is low in reset, rises in
the first clock after it, and falls once four beats wait inside the block. A
response other than OKAY sets ``STATUS.L2_ERROR`` in the clock after the port
takes it. The pins and the protocol are otherwise unchanged.

Register port
-------------

The ``csr_`` port is an AXI4-Lite slave on ``cfg_clk`` with a 12-bit address
(one 4 KB region) and 32-bit data. It has no ``AWPROT`` or ``ARPROT`` inputs.
It serves one transaction at a time and answers SLVERR for an unmapped address.
The registers are listed in *Moth-PBC interface*, section Registers.

Release 2.2 changes the register map for software, and nothing else at the
port:

- ``ID`` reads ``0x4D50_0210`` (version field 2, ``DECOMP_WIDTH`` unchanged).
- ``L2_ERROR_INFO`` at ``0x02C``, read-only in the core domain: bits [3:0] the
  ``l2_rid`` and bits [5:4] the ``l2_rresp`` of the first L2 read beat with a
  response other than OKAY since the core's reset or the last
  ``CMD.CLEAR_ERROR``. It reads 0 while ``STATUS.L2_ERROR`` is 0, clears with
  the flag and survives a ``cfg_rst_n`` reset alone. Reads and writes of
  ``0x02C`` are answered OKAY (writes are ignored); ``0x030`` upward stay
  unmapped.
- ``CTRL`` bit 2, ``STOP_ON_ERROR``, read-write, reset 0 (``CTRL`` still
  resets to ``0x3``): while it and ``STATUS.L2_ERROR`` are 1, ``prim_ready``
  is low from the second rising edge after the edge at which the port takes
  the error beat (E2 in the interface's L2 errors section), as with ``RUN`` at
  0; entries already taken complete. ``CMD.CLEAR_ERROR`` or a ``CTRL`` write
  clearing the bit opens the input again within three core clocks of the
  write's acceptance.

Software written for release 2.1 sees only the new ``ID`` value: with
``STOP_ON_ERROR`` at its reset value 0, the block takes primitives after an L2
error as before.

Lane enables
------------

Release 2.3 of the full-size block and release 3.1 of the compact derivative
let the shader core switch fragment lanes off in its low-power states. The
register ``LANE_ENABLE`` stops the block from sending to a lane that is off.
The ports and their protocols are unchanged, and with every lane enabled, which
is the reset value, the block behaves as releases 2.2 and 3.0, hit latency and
rate included.

The register map changes for software as follows:

- ``ID`` reads ``0x4D50_0310`` (version field 3, ``DECOMP_WIDTH`` unchanged).
- ``LANE_ENABLE`` at ``0x030`` is read-write and resets to ``0xFFFF``. Bit *n*
  at 1 enables lane *n*, and bits [31:16] read 0. Reads and writes of ``0x030``
  are now answered OKAY, and ``0x034`` upward stay unmapped.
- Each byte of a write lands only where its strobe is 1. ``LANE_ENABLE`` bits
  [7:0] are written with ``csr_wstrb[0]`` and bits [15:8] with
  ``csr_wstrb[1]``. The fields of ``CTRL`` and ``CMD`` still lie in byte 0.
- A primitive takes the enables that hold when it is accepted. One accepted at
  the core_clk edge at which a ``LANE_ENABLE`` write is accepted keeps the old
  enables, and every primitive accepted later uses the new ones. Primitives
  accepted before the write keep their lanes.
- A reset of either domain alone leaves ``LANE_ENABLE`` unchanged, and a
  reset of both domains returns it to ``0xFFFF``.
- A write or read that the ``csr_`` master withdraws at its reset, before the
  edge at which the port's readies are 1, is not accepted: no register changes,
  no command starts and no response follows. Releases 2.2 and 3.0 let such a
  ``CTRL`` or ``CMD`` write take effect.

Software written for releases 2.2 and 3.0 sees only the new ``ID`` value and an
OKAY response at ``0x030``, because every lane is enabled at reset.

A primitive whose mask holds only lanes that are off is looked up and counted,
and a miss fetches its line, but it is sent nowhere, as with an empty mask. The
block counts every credit pulse of a lane that is off, as for a lane that is
on, so the lane's credit input must stay quiet while the lane has no power.
To power a lane down, the shader core:

1. clears bit *n* of ``LANE_ENABLE``,
2. waits until ``STATUS.IDLE`` reads 1 in a read made after the write's
   response, which shows that every primitive accepted before the write has been
   sent,
3. waits until the lane has returned the credit of every beat it received, so
   that its link holds eight credits again,
4. holds ``lane<n>_credit`` at 0 and removes the lane's power.

``STATUS.IDLE`` covers the whole block, so it can stay 0 while the list reader
keeps the input busy. Software can close the input with ``CTRL.RUN`` at 0 for
the wait. To power the lane up again, the shader core restores its power, holds
``lane<n>_credit`` at 0 until the lane is ready to take eight beats, and then
sets bit *n*. The link starts again with its eight credits.

A reset of either domain alone keeps the lanes that are off switched off, and
a reset of ``core_rst_n`` returns every link to eight credits. A reset of both
domains enables every lane again. Where a lane has no power at such a reset,
software clears the lane's bit once ``cfg_rst_n`` has risen, and the reset
controller holds ``core_rst_n`` low until the write's response. Otherwise the
block sends beats to the lane that is off, which returns no credits, and once
the link's eight credits are spent the broadcast waits for that lane. The rules
are stated in full in *Moth-PBC interface*, sections Reset of both domains and
Lanes switched off.

Neither release is delivered yet. The change, with the register domain's
repairs, is wired in metal on both bases with no cell added, but neither layout
passes sign-off. Release 3.1 meets setup and hold at 1.0 GHz and misses setup
at 1.1 GHz by 77.9 ps, while its x1 spares break the slew and capacitance
limits, the new flops' clock breaks the clock slew limit, and seven register
port inputs (``csr_awaddr[3]``, ``csr_wdata[3]``, ``[5]``, ``[6]``, ``[8]``,
``[9]`` and ``csr_wstrb[1]``) reach its spare gates with no input buffer. Each
of these misses is listed with its figure in ``tb/pending``, and so are its
abstracts' differences from flat timing, up to 53.5 ps at SS and 47.3 ps at FF.
Release 2.3 meets hold and the port skew of cfg_clk, and misses setup by
341.1 ps (523.1 ps at 1.1 GHz), because release 2.2's spares beside the
register port are used; its abstracts differ from flat timing by up to
100.2 ps at SS and 64.5 ps at FF, on the write data inputs, which run
unbuffered to gates at the far right. Its write strobes reach the write decode
through spare repeaters that start beside the port. On both releases the
abstract's latest cfg_clk insertion is set by the new flip-flops at the far
end of the register port's gated clock, so that in the abstract every ``csr_``
input's setup slack is lower than in flat timing and every ``csr_`` output's
higher: at SS by 55 to 100 ps and by about 60 ps on release 2.3, by 28 to 54 ps
and by about 28 ps on release 3.1. Both LEFs are their bases' byte for
byte, and the timing abstracts change with the layouts. The figures and what
limits them are in the project's run records 43 to 48.

Timing at the ports
-------------------

The external delays are the shader core's share of each path, counted from the
mean clock arrival at the block's port registers. The block keeps the rest of
the period less the 30 ps setup uncertainty. Hold is checked with a minimum
external delay of 0 on every port. Inputs are assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and each output to carry 5 fF.

The shader core's shares are the same in both grades, so the block's own share
is 91 ps shorter in the 1.1 GHz grade (182 ps on cfg_clk).

============================= ========== ====================== ============ ============
Ports                         Clock      Shader core's share    Block's      Block's
                                                                share,       share,
                                                                1.0 GHz      1.1 GHz
============================= ========== ====================== ============ ============
``prim_``                     core_clk   450 ps each way        520 ps       429 ps
``l2_``                       core_clk   550 ps each way        420 ps       329 ps
``lane<n>_``                  core_clk   400 ps out, 400 ps in  570 ps       479 ps
``csr_``                      cfg_clk    900 ps each way        1,070 ps     888 ps
``scan_in``, ``scan_out``     core_clk   500 ps each way        470 ps       379 ps
                              (chain 15
                              cfg_clk)
``scan_en``                   core_clk   200 ps in
============================= ========== ====================== ============ ============

The reset pins carry no timing requirement on the shader core's side, since
their release is synchronized in the block.

Power and IR drop
-----------------

============================================= ===================================
Consumer at full rate                         Power (estimate)
============================================= ===================================
16 data bank macros (fakeram_256x64)          2 mW each, 32 mW
2 return buffer macros (fakeram7_64x256)      2 mW each, 4 mW
2 tag macros (fakeram7_128x64)                1 mW each, 2 mW
2 pending queue macros (fakeregfile_128x64)   1 mW each, 2 mW
standard cells                                about 30 mW
total                                         about 70 mW, 100 mA on each rail
                                              at 0.70 V
============================================= ===================================

The macro figures are the specification's assumptions, since the macros have no
power model. On the routed layout of release 2.0 (run 20) the workload run gives
22.76 mW of standard-cell power at full load and 2.69 mW at idle (11.83%, limit
15%) at 1.0 GHz, and 25.01 mW and 2.96 mW (11.82%) at 1.1 GHz, at the typical corner.
Sign-off's power check on the same layout reads 121.0 mW for the whole block at
1.0 GHz and 128.7 mW at 1.1 GHz, with the memories' Liberty power added to the
specification's figures, which is about 173 and 184 mA on each rail at 0.70 V.
All are estimates, because the memory views are typical only.

The block's grid is fed from bumps of 16 um in four rows 50 um apart and ten
columns 25 um apart, centred on the block. The rails alternate along each row,
VDD first at the bottom left, and the order is reversed from one row to the next,
so each rail has 20 bumps, 50 um apart along a row. Each bump lies over two M9
straps of its own net, which are the block's supply pins. The block's static
drop, from feed points on those straps under each bump down to the cells and
macro supply pins, must stay within the specification's 3% of the supply on each
rail. Sign-off's ir check measured 1.55% on VDD and 1.95% on VSS at 1.0 GHz,
and 1.67% and 2.13% at 1.1 GHz, on the routed layout of release 2.0 (run 20),
whose pending-queue macros have a denser grid than release 1.1's (run 19). The drop above the feed points
(bumps, package and the shader core's own grid) adds to it, and is the shader
core's share. A different bump plan needs the block's analysis rerun with its
feed points.

Scan
----

Scan has 16 chains of ``SDFH`` flops, each within one clock domain. In release
2.2, chains 0 to 14 are on ``core_clk`` with 709 to 713 flops each, and chain
15 is on ``cfg_clk`` with 46 flops; the change's 14 new registers joined the
chains in metal (``checks/scan_shift.py``: 10,707 flops on chains, 38 unused
spare flops off them). Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``. The flops have only an inverted output, so a chain inverts
between some of its flops, and the scan shift check flushes every chain with
that in mind. The reset synchronizers are on no chain. ``scan_en`` selects the
shift path of every scan flop and the test enable of every clock gate, so the
gated registers shift too. In mode ``func`` the shader core must hold
``scan_en`` at 0. Shift is timed at 100 MHz (mode ``scan``), with both clocks
running. The chains follow the clock trees of the routed layout, so their
order changes with every layout, and the final netlist gives it.

Memories
--------

=================== ====== ====================================== =========================
Memory              Count  Use                                    Unit
=================== ====== ====================================== =========================
fakeram_256x64      16     data banks, four bank pairs of four    bank crossbar
                           macros, in two groups
fakeram7_128x64     2      tags                                   lookup
fakeram7_64x256     2      return buffer                          miss and return tracking
fakeregfile_128x64  2      pending queue                          miss and return tracking
=================== ====== ====================================== =========================

The block uses these four memories of the kit's memory release and never the
withdrawn ``fakeram_256x128``. ``kit/setup.sh DIR`` copies the installed ASAP7
memory views into ``DIR`` without ``fakeram_256x128`` or any file that names
it, and ``kit/setup.sh --check DIR`` checks such a copy. ``kit/memories.txt``
lists the four memories used. Nothing else in the kit is copied or changed.
The kit has no layout for these memories, so the block's GDS holds them as
empty cells under their names, and the memory release's layouts are merged at
chip level.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into
``build/handoff``, and runs the layout flow through ``make layout-final`` first
where that is not up to date. The timing abstracts and the LEF are also
committed in ``views/`` (``make handoff-release`` copies them there), and
sign-off fails when the committed copies differ from the ones just built.

============================ =========================== ================================================ ==========
View                         File                        Content                                          Committed
============================ =========================== ================================================ ==========
routed database              ``moth_pbc.odb``,           final layout, as the router's database and as    no
                             ``moth_pbc.def``            DEF
GDS                          ``moth_pbc.gds``            merged layout, memories as empty cells under     no
                                                         their names
SPEF                         ``moth_pbc_ss.spef``,       extracted parasitics for the slow and the fast   no
                             ``moth_pbc_ff.spef``        corner
Liberty                      ``moth_pbc_ss.lib``,        timing abstract at SS and at FF, 1.0 GHz grade   ``views/``
                             ``moth_pbc_ff.lib``
Liberty, 1.1 GHz             ``moth_pbc_1100_ss.lib``,   the same, written with core_clk at 909 ps        ``views/``
                             ``moth_pbc_1100_ff.lib``
LEF                          ``moth_pbc.lef``            outline, signal pins as placed, VDD and VSS on   ``views/``
                                                         M9, obstructions on M1 to M9
netlist                      ``moth_pbc.v``              final netlist, scan chains stitched, without     no
                                                         fill and tap cells
SDC                          ``moth_pbc_func.sdc``,      the mode's constraints as they resolve on the    no
                             ``moth_pbc_scan.sdc``       routed netlist, 1.0 GHz grade
SDC, 1.1 GHz                 ``moth_pbc_1100_func.sdc``, the same with core_clk at 909 ps                 no
                             ``moth_pbc_1100_scan.sdc``
spare list                   ``moth_pbc_spares.csv``     every spare and tie cell with its master,        ``views/``
                                                         place (um), orientation, cluster, kind, and
                                                         function and net (``free`` where unused)
============================ =========================== ================================================ ==========

The kit's extraction rules hold one RC model, so there is no separate maximum
and minimum RC. Both SPEF files hold the same extraction, named for the corner
whose Liberty they are read with. The step stops if the rules ever hold more
than one model, because each corner would then need its own extraction.

Each timing abstract is written in a session with only its own corner loaded,
from the layout's constraints without their driving cells, so that no arc
includes a driver at a port. ``scan_en`` is left free there, so one abstract
serves both modes. The setup and hold arcs already contain the block's 5% OCV
derates, and the clock-to-output arcs do not, so the shader core's own derate of
cell delays applies to them. The abstracts' clock insertion (their fewest and
most clock tree path) counts the registers only. The memories' clocks lead
their own registers by up to 40 ps by design and never face a port, so those
two tables come from a second model written with the memories' clock pins
disabled. Every other group of the abstract, its minimum period included, is
that of the whole block.

The two grades' abstracts differ only in their library name and in one minimum
pulse width figure by 0.2 fs, because no arc of a port depends on the period.
Their mode constraints differ in the clock periods. The LEF serves both grades.

The SDC files are the block's sign-off constraints read on the routed netlist
at the slow corner, with every port budget resolved against the register
nearest the mean clock arrival (``-reference_pin``). They serve a flat run of
the shader core with the block's netlist and SPEF. A run that uses the abstract
instead counts the budgets from the insertion delay below.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The abstracts give each clock's insertion delay from its pin to the registers
as a fewest and a most figure (``min_clock_tree_path`` and
``max_clock_tree_path``). The shader core balances the clock of its registers
that face the block to these figures. At the slew that a ``BUFx2_ASAP7_75t_R``
gives the clock pin, the views of release 2.0 give, in both grades:

========== ======= ============ ========== ==========
Clock      Corner  Pin slew     Fewest     Most
========== ======= ============ ========== ==========
core_clk   SS      43 ps        233 ps     273 ps
cfg_clk    SS      33 ps        151 ps     163 ps
core_clk   FF      20 ps        144 ps     172 ps
cfg_clk    FF      16 ps        100 ps     108 ps
========== ======= ============ ========== ==========

These figures leave out the 5% derate and the memories. With the derate and the
memories' clock pins, the project's clock tree check on the same layout reads a
latest arrival of 306.3 ps with 68.4 ps of skew for ``core_clk`` and 176.8 ps
with 4.8 ps for ``cfg_clk``, at SS. Most of the core_clk skew is the 40 ps lead
of the return buffer and tag macros, which sit at the low end.

Spare cells
~~~~~~~~~~~

The layout holds 26 clusters of spare cells for changes in the metal layers
alone (see *Moth-PBC design plan*, Spare cells). ``moth_pbc_spares.csv`` lists
each spare and each cluster's tie cell by instance name, master, lower-left
corner in um as the final DEF places it, orientation, cluster and kind. Its
first line says that it is generated. A change connects spare inputs and
outputs to its nets and takes the spare's inputs off the cluster's tie net
``spare_c<cluster>_tie``, which the tie cell ``spare_c<cluster>_hold`` drives.
A spare flop's clock pin goes to a clock net of the domain it joins. The spare
flops are on no scan chain, so the chains and their lengths are those of the
logic alone, and a flop that a change takes stays off the chains, with ``SE``
and ``SI`` tied low, unless the change also stitches it. The spare flops are
not held from repair, since the clock tree builder stops on a flop that is,
and the spare gates, clock gates and tie cells are. The project's spare check
and the sign-off command's comparison of rebuilt views both fail when the routed
layout and the committed list differ, so the list is rebuilt with every layout
(``make handoff-release``).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A functional change after release 2.1 is made on the spares, in the metal and
via layers alone, so that the base layers of the released layout stay as they
are. The RTL change is a patch in ``eco/``. ``make eco`` rebuilds the released
layout from the commit in ``eco/releases.txt`` and checks its DEF against the
released checksum, applies the patch to a copy of the released tree,
synthesizes the copy, maps the logic of each changed register and clock gate
onto free spares, stitches new registers into the scan chains, routes only the
nets whose pins changed, and writes the views; ``make signoff`` then signs the
result off in both grades with a ``[frozen]`` table that holds the base layers,
pins and outline. ``eco/README.rst`` gives the steps.

Release 2.2 is the first such change (run 25 for the mapping, run 27 for the
release): the L2 error report and the stop on error (Register port, above) on
96 spares in 16 clusters, 14 new registers and 11 changed ones, with no base
cell added, moved, resized or removed. The ports, the pins, the outline and the
LEF are release 2.1's; the timing abstracts are new, since the layout changed.
The spare list marks each used spare with its function and net and leaves 372
spare and tie cells free. The block's clock insertion stays within 0.2 ps of
release 2.1's (the clock tree check reads 302.8 ps and 60.0 ps of skew on
core_clk, against 302.6 and 59.9), so a shader core balanced to release 2.1
needs no change of its clock for 2.2.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check`` checks the built views, and ``make handoff-check-bad``
shows each check failing on a damaged copy.

- The LEF's pins equal the DEF's in name, direction, layer, shape and edge, the
  lanes lie in order along the top edge, the supply pins lie on M9 alone and
  M1 to M9 are obstructed.
- No view names ``fakeram_256x128``.
- Each abstract, read into OpenSTA as one cell in a wrapper with the port
  budgets, gives every port's setup and hold slack within 10 ps of the block's
  own flat timing with its SPEF, in both modes at both corners, in each grade
  at its own period.

On the clean build of release 2.0 (commit b01ecb7, run 20) all of them pass. The
worst port slack of each interface in mode ``func`` at SS (ps), flat and through
the abstract, with the largest difference of any port of the interface
(negative where the abstract reads less slack), from ``make handoff-check``
there:

========= ====== ========== ========== ========== ========== ========== ==========
Ports     Check  1.0 GHz    1.0 GHz    1.0 GHz    1.1 GHz    1.1 GHz    1.1 GHz
                 flat       abstract   largest    flat       abstract   largest
========= ====== ========== ========== ========== ========== ========== ==========
prim\_    setup  120.2      118.1      -2.2       29.2       27.1       -2.2
prim\_    hold   87.1       87.4       -0.6       87.1       87.4       -0.6
csr\_     setup  585.0      590.3      -5.9       403.0      408.3      -5.9
csr\_     hold   47.3       54.4       -7.2       47.3       54.4       -7.2
l2\_      setup  117.6      115.4      -2.2       26.6       24.4       -2.2
l2\_      hold   70.5       70.8       -1.1       70.5       70.8       -1.1
lane      setup  230.5      228.3      -2.6       139.5      137.3      -2.6
lane      hold   65.7       66.0       +0.8       65.7       66.0       +0.8
scan\_    setup  164.1      165.5      -5.8       73.1       74.5       -5.8
scan\_    hold   62.6       63.0       +7.4       62.6       63.0       +7.4
========= ====== ========== ========== ========== ========== ========== ==========

The largest differences are 7.4 ps (SS) and 4.3 ps (FF), in both modes and both
grades, against a tolerance of 10 ps (release 1.1: 7.0 and 7.9 ps). The
insertion tables leave the memories' early clocks out, so the check's outside
registers sit within 2.2 ps of the register that the block's budgets count
from (248.6 against 248.0 ps early and 292.6 against 290.4 ps late for
core_clk at SS). A top that times the block through the abstracts should
still keep a margin of 10 ps at the block's ports, or time the block flat from
its netlist and SPEF where a port has less.

Open items
----------

Release 2.2 is signed off by the sign-off command in both grades on one layout,
a metal-only change of release 2.1: ``make signoff`` on a clean checkout of
ef1ce91 gave SIGNOFF PASS for ``moth_pbc`` and ``moth_pbc-1100`` with every
group run and ``[frozen]`` passing with ``cells_added`` 0, the project's checks
and the hand-off checks passed (the abstracts within 6.8 ps of flat timing at
SS and 7.3 ps at FF), and the release runs of both grades on that build passed
with the release flag (run 27). What an integrator of release 2.1 sees change:
the register map (Register port, above) and the timing abstracts; the LEF, the
ports, the pins and the clock insertion stay. Nothing is open in the sign-off
sense. The paragraphs below are those of release 2.0.

Release 2.0 is signed off by the sign-off command in both grades on one layout:
``make signoff`` on a clean checkout of b01ecb7 gave SIGNOFF PASS for
``moth_pbc`` (1.0 GHz) and ``moth_pbc-1100`` (1.1 GHz), and the project's
checks and the hand-off checks passed (run 20). The release runs of both grades on the same
build ended with SIGNOFF PASS with nothing open. The
project's checks of the specification's other targets gave idle power 11.83%
(1.0 GHz) and 11.82% (1.1 GHz), scan shift through all 16 chains, clock
insertion and skew within their limits, SLVT share 4.85%, utilization 54.0%,
no withdrawn macro and a clean four-state reset.

What an integrator of release 1.1 sees change: the L2 read data channel's extra
clock and its ``l2_rready`` rule (see L2 read port above), new pin positions in
the LEF, new abstracts, and the 1.1 GHz grade's own abstracts and mode
constraints. The port budgets, pins by edge and layer, and every protocol
otherwise stay as they were.

Limits of what was checked, which the integrator should know:

- The sign-off DRC deck ran on 92 of the die's 459 windows, as the sign-off
  command samples them.
- The kit's extraction rules hold one RC model, so the slow and fast SPEF are
  the same extraction.
- The memories have typical-only timing and power views, so paths through them
  and their power are estimates.
- The abstracts match the block's port slacks within 10 ps, not exactly (see
  above).
- The testbench was locked for this release, and the case of an error beat
  held in the L2 read slice around a CLEAR_ERROR write is not in it. The design
  review's own test of that case passed on the released RTL.
