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

Clocks
------

========== ========== ==========================================================
Pin        Frequency  Requirement
========== ========== ==========================================================
core_clk   1.0 GHz    clocks every port except ``csr_``
cfg_clk    500 MHz    core_clk divided by two, with its rising edges aligned with
                      core_clk's at the block's pins
========== ========== ==========================================================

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
and the lanes' credit return therefore set the sustained rate.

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

Register port
-------------

The ``csr_`` port is an AXI4-Lite slave on ``cfg_clk`` with a 12-bit address
(one 4 KB region) and 32-bit data. It has no ``AWPROT`` or ``ARPROT`` inputs.
It serves one transaction at a time and answers SLVERR for an unmapped address.
The registers are listed in *Moth-PBC interface*, section Registers.

Timing at the ports
-------------------

The external delays are the shader core's share of each path, counted from the
mean clock arrival at the block's port registers. The block keeps the rest of
the period less the 30 ps setup uncertainty. Hold is checked with a minimum
external delay of 0 on every port. Inputs are assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and each output to carry 5 fF.

============================= ========== ====================== ==================
Ports                         Clock      Shader core's share    Block's share
============================= ========== ====================== ==================
``prim_``                     core_clk   450 ps each way        520 ps
``l2_``                       core_clk   550 ps each way        420 ps
``lane<n>_``                  core_clk   400 ps out, 400 ps in  570 ps
``csr_``                      cfg_clk    900 ps each way        1,070 ps
``scan_in``, ``scan_out``     core_clk   500 ps each way        470 ps at 1 GHz
                              (chain 15
                              cfg_clk)
``scan_en``                   core_clk   200 ps in
============================= ========== ====================== ==================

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
power model. The standard-cell figure is an estimate until the workload has run
on the routed netlist. At idle (clocks running, no primitives) standard-cell
power is at most 15% of its full-load figure.

The block's grid is fed from bumps of 16 um in four rows 50 um apart and ten
columns 25 um apart, centred on the block. The rails alternate along each row,
VDD first at the bottom left, and the order is reversed from one row to the next,
so each rail has 20 bumps, 50 um apart along a row. Each bump lies over two M9
straps of its own net, which are the block's supply pins. The block's static
drop, from feed points on those straps under each bump down to the cells and
macro supply pins, must stay within the specification's 3% of the supply on each
rail. Sign-off's ir check measured 1.64% on VDD and 2.48% on VSS on the routed
layout of run 07 (29ebb98 with that run's grid). The drop above the feed points
(bumps, package and the shader core's own grid) adds to it, and is the shader
core's share. A different bump plan needs the block's analysis rerun with its
feed points.

Hand-off views
--------------

=============================== ==================================================== ==========
View                            Content                                              State
=============================== ==================================================== ==========
routed database                 final layout as DEF, with the router's database      built
GDS                             merged layout of the block                           built  
SPEF                            extracted parasitics at the slow and fast corners    built  
Liberty                         timing abstract at the slow and fast corners, one    built
                                corner a file
LEF                             abstract with pins, supply straps and obstructions   built  
netlist                         final netlist, scan chains stitched                  built  
SDC                             ``func.sdc`` and ``scan.sdc``                        written
kit set-up                      ``kit/setup.sh`` with ``kit/memories.txt``           written
=============================== ==================================================== ==========

``kit/setup.sh DIR`` copies the installed ASAP7 memory views into ``DIR``
without the withdrawn ``fakeram_256x128`` or any file that names it, and
``kit/setup.sh --check DIR`` checks such a copy. ``kit/memories.txt`` lists the
four memories that the block uses. The kit has no layout for these memories, so
the block's GDS holds them as empty cells under the macros' names, and the
memory release's layouts are merged at chip level.

Not yet delivered
-----------------

``make layout-final`` builds the routed database, DEF, GDS, SPEF, LEF, Liberty
views at the slow, typical and fast corners, the final netlist and the mode
SDCs in ``build/layout/final*``. The whole sign-off run of commit 97b6459 left
two items open: static IR drop on VSS (3.15% against 3%) and standard-cell idle
power (15.26% of full load against 15%). The views have not been rebuilt since
the fill-aging fix that followed that run, so the block is not signed off and
its views are not yet a release.
