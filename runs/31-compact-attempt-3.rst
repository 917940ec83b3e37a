Run 31: compact layout, attempt 3, the return channel kept clear
================================================================

``make VARIANT=compact layout-final`` and the derivative's hand-off views,
sign-off runs of both grades (``make VARIANT=compact signoff-grades``), the
project's checks and the hand-off checks in ``/work/main`` at 512d696, with
the return buffer channel's blockage in place (run 30, design review D1). The
derivative's floorplan check passed, and each of its bad inputs failed it with
its own line. The router left no marker.

Sign-off passed every group but ``slack`` in both grades (28 passed, and
``record``, which fails whenever another group does). The project's checks all
passed. The hand-off checks failed on the abstracts.

================================ ======================= =======================
Figure                           1.0 GHz                 1.1 GHz
================================ ======================= =======================
setup at SS, mode func           +105.1 ps               +14.1 ps
hold at SS / FF                  +20.3 / -0.4 ps         +20.3 / -0.4 ps
static IR drop, worst rail       2.11% (14.8 mV)         2.30% (16.1 mV)
power (sign-off)                 122.3 mW                130.2 mW
core_clk insertion / skew        322.1 / 64.3 ps         the same
abstracts against flat, SS / FF  15.2 / 21.5 ps          15.2 / 21.5 ps
idle standard-cell power         9.90%                   9.86%
SLVT share                       10.81%                  the same
utilization                      66.7% (limit 72%)       the same
wire length                      765,631 um              the same
placed cells                     44,595                  the same
================================ ======================= =======================

Causes
------

The hold miss is one path at FF, an L2 input into the L2 read slice's beat
registers::

   fail hold/func/FF: -0.000407 ns (at least 0), l2_rid[3] to
     u_l2_read_slice.spare_beat[259]$_DFFE_PP_/D; 1 of 24099 endpoints miss

The port's minimum delay of 0 counts from the clock of the register nearest
the mean (159.9 ps at FF), while the slice's beat register is clocked at
216.5 ps, behind the slice's own clock gate, a second gate from synthesis and
two buffers. The ECO stage left the path at +2.3 ps on the router's timer,
because it repairs only when an endpoint misses, and sign-off read 2.7 ps
less. In 3477462 the ECO also repairs when hold is under ``eco_hold_trigger``
(0 ps in the full size, so its layouts do not move), and the derivative repairs
to 6 ps (``eco_hold_margin`` and ``eco_hold_trigger``). The rebuilt layout
reads +6.6 ps on the router's timer and +3.8 ps in sign-off's ``slack`` group
(run with ``--only slack`` on the same DEF), and is the release layout (run 32).

The abstracts miss for the same reason. Their clock insertion runs from the
earliest sink to the latest, and the outside registers' late arrival follows
the latest. The latest core_clk sinks are the slice's 260 beat registers
(322.1 ps at SS, against about 290 ps for the mean), so the outside registers'
late arrival is 20.9 ps after that of the budget's register at FF (205.6
against 184.7 ps), where release 2.2 had 7.1 ps. Every port then reads about
21 ps apart between abstract and flat, pessimistic on inputs and optimistic on
outputs (``lane15_credit`` setup 344.4 ps flat, 323.3 ps abstract).

The clock tree stage already moves a clock gate whose group is mostly port
registers towards an earlier tap, by 10 ps ahead of the mean. For the slice's
gate (526 of 530 registers on ports, 317.5 ps against a target of 302.9 ps) the
one tree net within a repeater span gave 359.6 ps, so the gate kept its feed.
A trial that let it take nets two repeater spans away gave 338.6 to 412.5 ps
for the seven candidates, all later than its own feed, and was not kept. The
lateness is inside the slice's gated subtree, in the right gap beside the bank
rows, not in the tap. Release 2.2 has the same structure (306.5 ps against
292.3 ps) on a die where it stays under the mean register's late arrival.

The abstracts were not fixed. A tighter skew bound for the tree (40 ps, in a
copy of the tree) left the final DEF unchanged, since the tree before the
gates and memories are joined already has 22.6 ps of skew. The abstracts'
tolerance stays open for release 3.0 (README, Status).
