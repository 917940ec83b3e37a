Run 43: release 3.1, one gate a lane bit and the spare choice
=============================================================

Release 3.1 at 48e1a35 missed setup by 31.6 ps at 1.0 GHz and by 213.6 ps at
1.1 GHz, against +83.0 ps and -99.0 ps before the register domain's repairs
(run 40), with 300 slew and 13 capacitance pins over at SS (278 and 8). This run
records the trials that found the cause and the fix. Each row is
``make eco-views RELEASE=3.1`` in ``/work/main`` with its own ``ECO_DIR``,
then ``signoff run signoff/moth_pbc.toml -D variant=...`` with
``--only slack,electrical`` (1.0 GHz) and ``--only slack`` (1.1 GHz) on the
row's views, through a layout file that named the row's folder (not committed).
None of them is a clean checkout. Run 44 is the sign-off of the result.

Cause
-----

The repair gave each lane bit three spares in series, an inverter of the write
data, a NAND2 for clear-or-data and the OAI22 of the hold mux, because the
load and clear flip-flops could both be 1. The mapping ranks cones by the base's
setup slack, and a new register has none, so the lane muxes chose last and took
the OAI22s that the read data's capture had left, across the die. The worst
path ran from ``csr_wdata[9]`` at the left edge through c23, c21, c14, c25 and
c27 back to its flop in c21, eight x1 spares and about 600 um of wire. The far
OAI22s were also the worst slew pins (1.3 ns at SS).

Trials
------

Slack in ps at SS, hold at FF, pins over the slew and capacitance limits at SS.
"first" is ``--first-cones`` (cones that choose before the base's), "data" is
``--data-weight 30`` (the flop chooses first and its data gate aims at it).

== ================================================== ======== ======== ====== ===== ====
   Change                                             1.0 GHz  1.1 GHz  hold   slew  cap
== ================================================== ======== ======== ====== ===== ====
-- 48e1a35 (run 42)                                   -31.6    -213.6   +6.4   300   13
A  take and load flip-flops (one NAND2 less a nibble) -427.1   -609.1   met    293   10
B  48e1a35's RTL, first: lane flops, port gate        -449.3   -631.3   -14.9  338   6
C  load and hold flip-flops, first as B               met      -109.4   -32.3  261   5
D  load and hold flip-flops, no first                 met      -148.0   met    257   13
E  D, first: write decode, port gate                  -4.6     -95.6    -25.2  268   14
F  E with AO22x1 allowed                              -5.7     -150.5   -26.7  255   7
G  F, first also lane flops and read data             -247.7   -429.7   -26.8  240   0
H  G with data                                        -120.8   -247.0   -30.0  262   2
I  H with leaf weight 2                               -207.6   -389.6   -38.1  231   1
J  H with leaf weight 10                              -137.3   -289.1   -34.0  242   1
K  F's first, data, leaf weight 30                    -36.7    -127.7   -32.2  230   5
M  K with leaf weight 2                               met      -67.1    -21.1  208   3
N  M with hold pairs at the lane flops                met      -79.4    -19.3  207   3
O  K without data, hold pairs                         met      -80.8    -15.2  238   4
P  N with hold cells from up to 50 um                 met      -67.5    -4.8   202   3
Q  N with leaf weight 30 for the lane flops           met      -18.9    -43.7  232   3
R  P with hold cells in rounds                        met      -75.6    -4.6   203   3
S  R with NAND2s as hold inverters                    +13.1    -77.9    +7.0   207   3
== ================================================== ======== ======== ====== ===== ====

A was the first change of the RTL: ``lane_take`` (load or clear) and
``lane_load`` (load and not clear) registered, but synthesis cannot know that a
load comes with a take, so each bit kept a NOR2 and an inverter. From C on, the
nibble's flip-flops are ``lane_load`` and ``lane_hold`` and the register is
written as their sum, which synthesis maps to one OAI22 of the flop's own output,
the write data and the two nibble flops. That alone (D) met setup at 1.0 GHz
and hold, with the OAI22s still chosen last and far. The write decode then
missed at 1.1 GHz (``csr_awvalid`` through five spares from c21 to c07).

Ranking the decode and the port's clock enable first (E, F) moved the decode
beside the port but left the lane OAI22s wherever they fell. Where they fell
near the port, the write data reached a far lane flop through one gate while
its clock came down a tap of up to 146 um from the port's gated clock net, and
hold missed. Ranking the lane flops first too (G to J) took the spares of the
input register's masks and of the read data (``prim_data[105]`` and
``csr_araddr[8]`` paths). With the data weight and only the decode first (K to
M) each OAI22 sits beside its flop and every setup target is met, but hold
still missed by 21 ps: the port's driver charges the wire to the flop's cluster
faster than the clock tap does. Hold pairs in front of the lane flops' data pins
(N to S) close it once every flop gets its first pair before any gets its
second and free NAND2s may stand in for inverters (S): lane flop 3, which P
left with one buffer, took a pair, and of the 16 lane flops three have a
buffer, nine one pair and four two pairs, twelve NAND2s among their cells.

Result
------

Trial S is release 3.1 at 1a12c3f (``ECO_OPTIONS_3.1``), final DEF
``90a9ecfc805be7dd23be8ea0fae5d482``: 202 spares used (238 before), 299 nets of
the change. The worst path at 1.1 GHz runs from a lane flop in c17 to the mask
of ``spare_entry[50]`` in the input register (-77.9 ps, 4 endpoints), where the
flop's output carries 58.7 fF (one of the 3 capacitance pins). Release 2.3 keeps
its settings and takes the new RTL (final DEF
``8d6cf2c8e8e1432c3b3e98136c1bbaeb``).

Release 2.3
-----------

Release 2.3 takes the same RTL. Its change starts from release 2.2's layout,
whose spares beside the register port are used (review finding L1), and two
trials gave it release 3.1's spare choice (``make eco-views RELEASE=2.3`` with
``ECO_DIR`` of their own, sign-off as above):

== ================================================== ======== ======== ====== ===== ====
   Settings                                           1.0 GHz  1.1 GHz  hold   slew  cap
== ================================================== ======== ======== ====== ===== ====
-- release 2.3's own (run 44)                         -383.6   -565.6   -12.4  402   5
T1 its own with release 3.1's first cones, data
   weight and hold pairs                              -445.7   -536.7   -84.5  414   14
T2 release 3.1's settings                             -415.3   -506.3   -60.9  335   9
== ================================================== ======== ======== ====== ===== ====

Both moved the lane flops' gates beside flops that stand far from the port and
lost hold, so release 2.3 keeps its settings. The new RTL gains it 97 ps of
setup in both grades against run 42 and costs it 70 slew pins.

Not done
--------

- Leaf weight, data weight and the hold reach were set from the rows above, not
  swept; no row combined the data weight with the lane flops first and the
  decode after them.
- The trials ran at most six sign-off runs side by side; their figures rank the
  rows only. Run 44's clean runs give the figures of record.
