Run 20: release 2.0, both grades on one layout
===============================================

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on a clean checkout of
b01ecb7 in ``/work/release``, beside the lock, with an empty build folder. It
rebuilt the layout of run 19 (the same DEF, byte for byte), the hand-off views
of both grades (equal to the committed ``views/``), ran the whole sign-off of
each grade side by side, then the project's checks and the hand-off checks.
``runs/signoff.csv`` holds the figures that it recorded for ``moth_pbc`` and
``moth_pbc-1100``. The release runs followed on the same build. The console
output is in ``runs/signoff/b01ecb7-clean.txt`` and
``runs/signoff/b01ecb7-release.txt``.

Verdicts
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 7 s
   PASS  slack        42 of 42 items passed, 368 s
   PASS  ir           2 of 2 items passed, 1020 s
   SIGNOFF PASS moth_pbc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 6 s
   PASS  slack        42 of 42 items passed, 380 s
   PASS  ir           2 of 2 items passed, 1082 s
   SIGNOFF PASS moth_pbc-1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check reads N/A in a run that writes the record. The release runs
(``--release``, and ``-D grade=-1100 --release``) on the same build, each into
a folder of its own:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 10 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS moth_pbc: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 9 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS moth_pbc-1100: 30 passed; not applicable: frozen, antenna, levels, faults

Both reports carry the release flag. The lock line compared the project's copy
of the lock this time, because the checkout stood beside it. Release 1.1's
clean-run excerpt (``runs/signoff/ac8df3b-clean.txt``) reads N/A there, because
that checkout lay elsewhere.

The project's checks and the hand-off checks that followed in the same run:

.. code-block:: text

   CHECK withdrawn_macro PASS 0 0
   CHECK slvt_share PASS 4.85 35
   CHECK clock_tree PASS core_clk:306.3/68.4,cfg_clk:176.8/4.8 core_clk:350/80,cfg_clk:420/80
   CHECK idle_power PASS 11.83 15
   CHECK idle_power_1100 PASS 11.82 15
   CHECK reset_xstate PASS 0 0
   CHECK reset_xstate_netlist PASS 0 0
   CHECK scan_shift PASS 16 16
   CHECK utilization PASS 54.0 60
   CHECK handoff_pins PASS 0 0
   CHECK handoff_views PASS 0 0
   CHECK handoff_timing_func_ss PASS 7.4 10
   CHECK handoff_timing_func_ff PASS 4.3 10
   CHECK handoff_timing_scan_ss PASS 7.4 10
   CHECK handoff_timing_scan_ff PASS 4.3 10
   CHECK handoff_timing_1100_func_ss PASS 7.4 10
   CHECK handoff_timing_1100_func_ff PASS 4.3 10
   CHECK handoff_timing_1100_scan_ss PASS 7.4 10
   CHECK handoff_timing_1100_scan_ff PASS 4.3 10

``make signoff`` exited with status 0 after 51 minutes 51 seconds.

Figures
-------

================================= ================== ==================
Figure                            1.0 GHz grade      1.1 GHz grade
================================= ================== ==================
period of core_clk                1,000 ps           909 ps
setup at SS, mode func            +114.5 ps          +23.5 ps
setup at SS, mode scan            +196.0 ps          +196.0 ps
hold at FF, both modes            +8.3 ps            +8.3 ps
hold at SS, mode func             +25.3 ps           +25.3 ps
power (sign-off, typical)         121.0 mW           128.7 mW
  of it memories                  108.0 mW           114.4 mW
static IR drop VDD / VSS          1.55% / 1.95%      1.67% / 2.13%
synthesized cells                 37,978             37,978
placed cells                      44,059             44,059
cell area                         7,413 um2          7,413 um2
wire length                       674,810 um         674,810 um
================================= ================== ==================

Memory power, and with it every drop figure, is the specification's estimate at
full rate plus what the memories' typical-only Liberty states, so both are
estimates.

Worst paths
-----------

The three worst setup endpoints in mode ``func`` at SS are the same in both
grades, each 91 ps apart between the grades. All three are inputs from ports
whose budget counts from the registers' mean clock arrival, ending where the
clock comes earlier:

================================================ =========== =========== =====================================
Path                                             1.0 GHz     1.1 GHz     What limits it
================================================ =========== =========== =====================================
``l2_arready`` to the event counters' sample     +114.5 ps   +23.5 ps    550 ps outside, and the gate's clock
gate enable (``u_perf_count.u_sample_gate``)                             arrives 76 ps before the registers
                                                                         the budget counts from
``l2_rdata[173]`` to the L2 read slice's main    +119.9 ps   +28.9 ps    550 ps outside, two hold buffers for
register                                                                 the minimum delay of 0, a port buffer
                                                                         and the main register's select
``prim_valid`` to the list input's clock gate    +124.6 ps   +33.6 ps    450 ps outside, and the gate's clock
(``u_cache_core.clockgate$_7``)                                          arrives 69 ps before the registers
================================================ =========== =========== =====================================

.. code-block:: text

   Startpoint: l2_arready (input port clocked by core_clk)
   Endpoint: u_perf_count.u_sample_gate.u_icg
                    0.0326    0.0019    0.2943 ^ u_bcast.g_lane[1].u_lane.lane_data[82]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                              0.5500    0.8443 v input external delay
                    0.0200    0.0000    1.0387 v u_perf_count.u_sample_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)
                    0.0084    0.0001    1.1274 ^ u_perf_count.u_sample_gate.u_icg/CLK (ICGx5_ASAP7_75t_SL)
                             -0.0300    1.0974   clock uncertainty
                             -0.0351    1.0623   library setup time
                                        0.0235   slack (MET)

The worst hold path at FF is the same in both modes and grades: the fill
control's write request into a bank macro's write enable, against the macro's
50 ps of hold. The banks' branches take no lead, and this bank's clock arrives
37 ps after the register's, so the path meets hold by its logic and two
inverters alone:

.. code-block:: text

   Startpoint: u_cache_core.u_miss_track.u_fill_ctrl.write_request$_DFF_P_
   Endpoint: u_cache_core.u_bank_xbar.g_bank[2].g_macro[2].u_bank.u_macro
                    0.0038    0.0000    0.1571 ^ u_cache_core.u_miss_track.u_fill_ctrl.write_request$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    0.0302    0.0007    0.2517 ^ u_cache_core.u_bank_xbar.g_bank[2].g_macro[2].u_bank.u_macro/we_in (fakeram_256x64)
                    0.0479    0.0125    0.1944 ^ u_cache_core.u_bank_xbar.g_bank[2].g_macro[2].u_bank.u_macro/clk (fakeram_256x64)
                              0.0080    0.2024   clock uncertainty
                             -0.0090    0.1934   clock reconvergence pessimism
                              0.0500    0.2434   library hold time
                                        0.0083   slack (MET)

No path that sign-off reports near the limit runs through deep logic, so no
pipeline stage or other RTL change was made for logic depth. The 17-cell path
into the tag macros that run 14 found now has +66 ps at 909 ps on the router's
timer, after the memory clock lead took its hold buffers away.

Not checked
-----------

The sign-off DRC deck ran on 92 of the die's 459 windows, as the command samples
them. The kit has one RC model, so the slow and fast SPEF are one extraction.
