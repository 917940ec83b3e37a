Run 14: the release 1.1 layout timed at 909 ps
===============================================

The routed layout of release 1.1 (clean build of ac8df3b, run 13) was timed as
it stands with core_clk at 909 ps and cfg_clk at 1,818 ps, the clocks of the
1.1 GHz grade, and every other constraint unchanged. No layout was made. The
timer is the router's, one corner a session, on the layout's own extraction
(``final.spef``), in mode ``func`` and ``scan`` (``flow/timing_classes.tcl``
with ``CORE_CLK_PERIOD=909``). Each failing endpoint is put in one class by
the ends of its worst path: a port at either end names the interface, then a
memory pin at the end or the start, then a clock-gate enable, and the rest are
register to register.

On the same layout at 1,000 ps this timer reads setup at SS as +57.2 ps where
sign-off read +67.1 ps (run 13), and hold at FF as +11.4 ps against sign-off's
+11.3 ps. Its setup figures below are therefore up to about 10 ps pessimistic
against sign-off. The difference was not traced further.

Failing endpoints
-----------------

Setup at SS in mode ``func``, 88 failing endpoints, worst -33.8 ps:

====================== ========= ========= ========= ================================================
Class                  Endpoints Worst ps  TNS ps    Worst path
====================== ========= ========= ========= ================================================
L2 read inputs (l2\_)  72        -18.1     -842.3    ``l2_rvalid`` to ``u_miss_track.l2_rready``
memory inputs          12        -33.8     -275.6    ``u_slot_table.filled[12]`` to the tag macro's
                                                     ``addr_in[3]``
register to register   4         -9.8      -15.3     ``u_perf_count.g_counter[5].value[0]`` to
                                                     ``value[31]``
memory outputs         0
clock-gate enables     0
other port interfaces  0                             ``prim_``, ``csr_``, ``lane``, ``scan_``, and
                                                     every output
====================== ========= ========= ========= ================================================

Hold at FF passes in both modes (+11.4 ps), and so does setup in mode ``scan``
(+263.4 ps at SS). Setup at FF passes by 130.6 ps.

The worst L2 path enters at the port 550 ps after the mean register clock and
passes five inverters and gates of the beat counter and the clock-gate enable
before ``l2_rready``'s register, whose own clock arrives through the miss
tracking's clock gate:

.. code-block:: text

                      550.0  838.4 v input external delay
     1    3.5   25.7   11.5  849.9 v l2_rvalid (in)
     ...
     1    0.7   13.9   30.7 1105.9 v u_cache_core._25401_/Y (AO21x1_ASAP7_75t_L)
                13.9    0.1 1105.9 v u_cache_core.u_miss_track.l2_rready$_DFF_P_/D (SDFHx4_ASAP7_75t_R)
                      -35.3 1087.8   library setup time
                             -18.1   slack (VIOLATED)

The worst memory path runs 17 cells from the slot table's ``filled`` flags
through the lookup's stall logic to the tag macro's address, and ends in two
hold buffers (``hold5617``, ``hold5618``, 106 ps) that a short path into the
same pin asked for. The tag macros' clock reaches them about 40 ps before the
launching flop's once the derates are applied:

.. code-block:: text

     1    4.4   28.1   40.7 1023.5 v u_cache_core._19481_/Y (AO21x2_ASAP7_75t_L)
     1    0.7   15.2   47.2 1070.7 v hold5617/Y (BUFx4_ASAP7_75t_R)
     2   11.0   65.3   59.1 1129.7 v hold5618/Y (BUFx2_ASAP7_75t_R)
                49.0    1.1 1130.8 v u_cache_core.u_lookup.g_tag[1].u_tag.u_macro/addr_in[3] (fakeram7_128x64)
     ...
                40.2    5.1 1161.6 ^ u_cache_core.u_lookup.g_tag[1].u_tag.u_macro/clk (fakeram7_128x64)
                             -33.8   slack (VIOLATED)

The register paths are the 32-bit increments of the event counters, which
synthesis had mapped for 1,000 ps.

Decisions
---------

Each class gets a fix at its cause, and all of them go into one run (run 15):

* L2 read inputs: a register slice at the port, so that no port input reaches
  logic before a register (run 15, design review in *Design review*).
* Memory inputs: each memory clock branch is aimed at the registers that launch
  into it, with a lead for the memories fed straight from registers, so that
  their hold is met by clock arrival and not by buffers on shared pins (run 16).
* Register paths and the remaining long paths: synthesis and layout repair at
  909 ps, with SLVT open to timing repair in the layout (run 17).

Not checked here: the sign-off command's own timing at 909 ps on this layout,
and the hold buffers by cause, which run 16 counts.
