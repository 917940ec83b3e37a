Run 45: release 2.3, the port clock's flops and the scan enables
================================================================

At 4867549 (run 44) release 2.3 had lost figures that it had at 48e1a35 (run 42):
cfg_clk port skew failed in sign-off's ``clocks`` group (133.1 ps at SS, 100
allowed), hold at FF was -12.4 ps (-10.9), clock slew 379.4 ps (225.7), 402 slew
pins over at SS (332), the clock-tree check's cfg_clk skew 183.8 ps (123.9) and
the abstracts' gap 205.1 / 141.2 ps (111.5 / 76.6). This run records the trials
that looked for the cause and the settings that mend most of it. Each row is
``make eco-views RELEASE=2.3`` in ``/work/main`` at 4867549 with the patch
script of 947861d and its own ``ECO_DIR`` and settings, then ``signoff run
signoff/moth_pbc.toml --only slack,clocks,electrical`` (1.0 GHz) and ``--only
slack,clocks`` (1.1 GHz) through a layout file that named the row's folder (not
committed), and ``make check_clock_tree`` on the row's layout. Rows C, E and F
also built the abstracts (``flow/timing_model.tcl``) and ran
``check_handoff_timing_func_ss`` and ``_ff``. None of them is a clean checkout.
Run 46 is the sign-off of the result.

Cause
-----

The change of 3ced3b5 turned ``lane_clear`` into ``lane_hold``. The spare
mapping ranks cones by the base's setup slack, and the read select
``lane_read`` ties on slack with the lane register bits, so it chooses after
them by name; ``lane_hold[0]`` then took ``spare_c20_flop_1``, which
``lane_read`` had at 48e1a35, and ``lane_read`` went to ``spare_c23_flop_0``,
182 um from the register port's gated clock net (``u_csr._046_``, driven by the
port's clock gate at the left edge). That net carries ``lane_read`` and the 16
lane register bits; its far taps decide the port registers' skew, the clock
slew and the cfg_clk insertion that the abstracts give. Run 44's worst port
register, clock slew pin and hold endpoint were all ``spare_c23_flop_0``.

The trials found two more causes of the slew count. The scan muxes of the read
data take the inverted scan enable from one spare inverter (``_163_``, built
from ``spare_c00_aoi21_0`` at the bottom left), which drove 14 loads across the
die (1.4 ns at SS, the worst slew pins); and every new flop's scan enable, and
the scan muxes' other input, hung on the one copy of ``scan_en`` that the chain
hop gave (``net4064``, ``net4065``: 24 and 21 loads). The base's buffer tree of
``scan_en`` has 542 copies that drive scan enable pins and 51 inverted copies
spread over the die.

The abstracts' gap is the cfg_clk insertion that they give (fewest to most,
most set by the far taps of the port clock) against the register that the
budgets count from, about 69 ps, plus an error that grows with the wire on an
input port: ``csr_wstrb[1]`` carries 42.8 fF to the write decode at c12 and
c21 and misses by 129.3 ps, ``csr_wdata[10]`` carries 18.4 fF and misses by
about 72 ps, ``csr_awvalid`` 0.7 fF and 70 ps (row F).

Trials
------

Slack in ps at SS, hold at FF, pins over the slew and capacitance limits at SS,
clock slew at TT, cfg_clk insertion / skew from the clock-tree check, the
abstracts' gap at SS / FF. "Port skew" is cfg_clk's port skew in sign-off.

== ================================================== ======= ======= ======== ======== ========== ========= ================ =============
   Change (final DEF)                                 1.0 GHz 1.1 GHz hold     slew/cap clock slew port skew insertion / skew abstracts
== ================================================== ======= ======= ======== ======== ========== ========= ================ =============
-- 48e1a35 (run 42; rebuilt here to ``ef0cf5dc``)     -480.9  -662.9  -10.9    332 / 9  225.7      passes    295.2 / 123.9    111.5 / 76.6
-- 4867549 (run 44, ``8d6cf2c8``)                     -383.6  -565.6  -12.4    402 / 5  379.4      fails     355.0 / 183.8    205.1 / 141.2
A  read select first in its class (``bb10d932``)      -329.2  -511.2  +2.8     390 / 5  273.0      fails 1.1 314.3 / 143.2
B  read select c20, bits 8, 9 c04 (``a9c8046f``)      -365.6  -547.6  +4.8     392 / 5  236.6      passes    298.1 / 127.0
C  read select c15, bits 8, 9 c04, c20 (``534aa55f``) -328.3  -510.3  +4.3     372 / 4  204.9      passes    286.1 / 114.9    130.7 / 73.4
D  C, read data's cones first (``438912ee``)          -945.4  -1127.4 +2.6     377 / 4  221.2      passes    292.8 / 121.5
E  C, local scan enables (``57ed9430``)               -353.4  -535.4  +4.2     317 / 6  216.9      passes    289.8 / 118.7    131.6 / 79.5
F  E, long segment as a round (``d73774d3``)          -358.3  -540.3  +0.5     316 / 5  211.9      passes    289.0 / 117.7    129.3 / 76.3
H  F, 17 flops named, write decode first              -101.1          -9.6 SS  338 / 11
I  F, 17 flops named, lane bits first                 -603.2          -40.5 SS 378 / 9
== ================================================== ======= ======= ======== ======== ========== ========= ================ =============

- A: with the read select first in its slack class it took ``spare_c15_flop_1``
  beside the gate's net, but the lane bits then moved by one spare each and bit
  9 took ``spare_c22_flop_0`` (314 ps), which failed port skew at 1.1 GHz.
  (The setting that did this was taken out again.)
- B, C: ``--spare-of`` names three spares, so that the 17 flops of the port
  clock take the 17 free spares that row A's clock-tree report clocks earliest
  on it (c15, c06, c17, c07, c03, c00, c04, c18, c19, and one of c20's; row A
  had c04's second flop on the ungated clock, beside the first at 279 ps). C, with ``lane_read`` beside
  the net, has the earlier clock and the better hold and setup.
- D: ranking the read data's cones first put the inverted scan enable at the
  centre, but moved the write decode far from the port (setup -945 ps).
- E: ``--local-scan-enable scan_en``: 45 spare pins moved to nearby copies of
  ``scan_en``, and ``_163_`` and a second inverter (``_174_``) were left free,
  their loads on inverted copies. Slew pins fell from 372 to 317; capacitance
  rose to 6 pins, the worst the QN of ``spare_c00_flop_1``, which drove the
  17-flop chain segment's last hop back to ``csr_rdata[27]`` (about 100 um).
- F: ``--scan-loop`` runs that segment from its hop round and back, last
  through ``spare_c15_flop_1`` 3.3 um from the hop; capacitance 5 pins.
- H, I: naming all 17 flops and letting the write decode (H) or the lane bits
  (I) choose first moved the input ports' gates nearer the port (``csr_wstrb``
  to c07 and c08) and gave H a far better setup, but both broke hold at SS on
  paths from the register port's inputs and the capacitance limit; they were
  stopped before their 1.1 GHz sign-off ended. Their settings are not kept.

Row F's settings are release 2.3's (0db0b48): of the figures in the first
paragraph, each is met again or bettered, and run 44's setup is bettered,
except the abstracts' gap at SS (129.3 ps against 111.5). The ports over 111.5
are ``csr_wstrb[1]`` (129.3), ``csr_wstrb[0]`` (124.3) and ``csr_wdata[8]``
(113.7), whose nets run to gates in c12, c21, c23 and c24; no spare buffer is
free within 50 um of the port (one spare buffer a cluster, all but c02's used).

Release 2.2 and 3.1's connection lists and spare use are unchanged by 947861d
with the settings off (compared file by file on this machine's patch folders).
``verify`` holds ``scan_en`` at 0, so it does not compare the moved scan enable
pins. ``scan_shift`` lists the new flops among 51 scan flops that its trace of
chain 15 does not reach, and fails (run 46, as in run 44); its shift of chain
15 gives the output after 71 clocks. No passing check covers these pins.
