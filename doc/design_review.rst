Design review
=============

The plan has had three reviews by reviewers who had no part in it, the first
before any design work. All worked from the requirements and the plan alone,
and nothing was run. Each finding below came from working a concrete case
through the plan step by step, and each is fixed in *Moth-PBC design plan* and,
where the ports see it, in *Moth-PBC interface*. A serious finding gives a wrong
result, a lost primitive or a missed target. A minor one wastes work without a
wrong result.

The run names are those of the self-checking testbench (``+test=NAME``). The
pipeline model and the message model are described in *Protocol models*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The two halves of a cold line are accepted back to back. The second's tag
       read comes before the first's tag write, so it misses again, takes a
       second way and slot and sends a second L2 read. If it hits instead, its
       fill-pending check is stale and it reads the victim's data.
     - serious
     - Replay check in clock 2 against the lookup ahead and every unwritten
       allocation. New allocations are forwarded into the fill-pending check.
       The tag write carries the other way from the lookup's own read.
     - ``miss`` (halves back to back, cold and behind three pending ways),
       pipeline model
   * - R2
     - A miss waits behind lanes without credits while its line is filled. Its
       slot is freed because only merged hits counted as readers, a later miss
       takes the slot, and the first primitive is sent the wrong record. A
       lookup that reads the slot table just before a fill frees the slot can
       also count itself as a reader of a free slot.
     - serious
     - The allocating miss is the slot's first reader. No slot is freed while a
       lookup in clock 1 or 2 carries it.
     - ``credits`` (credits held off behind a miss), ``fill_race`` (a line re-read
       in the clock of its fill), message and pipeline models
   * - R3
     - Eight hits of one tile, each for lane 0 only, are released together and
       overwrite live slots from the sixth on. Reserving a slot at release
       instead holds it seven clocks (571 primitives per 1,000 clocks), and
       masks of four lanes on average do not give one primitive per clock.
     - serious
     - Release tokens cover the slots and the stages in front of them. A slot is
       rewritten on the edge that its last quarter is taken. The rate rule is
       stated per lane. Four slots are kept.
     - ``workload`` (``hit_prims_per_kcycle`` on masks built to the rule),
       ``credits`` (one-lane masks with starved credits, nothing lost or
       corrupted), pipeline model
   * - R4
     - At a decompressor width of 12 a slot is complete one clock later, and with
       a bank read register as well the hit latency is 10 clocks against 9.
     - serious if both are taken
     - The width stays 16 unless the first synthesis counts well over 50,000
       cells and placed timing shows no need for the bank read register.
     - cell count of the first synthesis, ``workload`` (``hit_latency_cycles``,
       ``decomp_width``)
   * - R5
     - The lane output registers sit behind a clock gate that is closed during
       reset, so ``lane<n>_valid`` keeps its power-up value. From all ones every
       lane sees a beat after reset, returns a credit, and its credit counter
       later overruns the lane buffer.
     - serious
     - The synchronized reset forces every clock-gate enable on.
     - four-state reset simulation, gate-level runs from random start states,
       ``reset_core`` (valids low and eight credits in the first clocks after
       reset)
   * - R6
     - With only the two mode files, the flow times no shift path while
       ``scan_en`` is held at 0 and no gated register while it is held at 1, so
       shift hold is never repaired before sign-off.
     - serious
     - A third constraint file with ``scan_en`` free for synthesis and layout
       repair. The mode files are for sign-off.
     - sign-off slack in mode ``scan`` at the fast corner, scan shift simulation
       through every chain
   * - R7
     - Invalidate sent as a toggle is returned to 0 by a ``cfg_rst_n`` reset. The
       core sees a change, drains, sweeps all 128 sets and refetches.
     - minor
     - Commands cross as pulses one cfg_clk cycle long, and the core acts on the
       rising edge only.
     - ``reset_cfg`` (register reset alone after an invalidate, no sweep starts)
   * - R8
     - After the workload the slots keep stale data and a free-running quarter
       phase switches the 512-bit bus every clock, about 3.4 mW against an idle
       limit near 4.5 mW (estimate).
     - serious (estimate)
     - The phase advances only while a slot is occupied.
     - idle power on the routed netlist from the ``workload`` run
   * - R9
     - The bank rows draw 32 mW in about 174 by 84 um (2.2 W/mm2). With one feed
       point per bump at 50 um the drop was estimated at about 3.7% before the
       drop down to the macros' M4 supply pins.
     - serious (estimate)
     - Feed points on the M9 straps under each 16 um bump, straps on M5 to M7
       over every macro row, and the drop derived for the chosen grid (at most
       about 2.4%, an estimate).
     - sign-off IR drop on the routed layout

Second review
-------------

Every case of the second review held for the plan as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Held
     - Fix
     - Shown by
   * - 1
     - Lanes run out of credits with all slots full, and a miss entry's record
       waits at the return buffer outputs in clock 4. With no release read in
       the stall, a fill reads the same macros and replaces the record, so the
       lanes later get another line's attributes. A hit entry meets the same
       fault when a fill writes its banks, and a miss entry when an R beat is
       written.
     - yes
     - A four-entry record FIFO takes every record at E4, so no record waits at
       the macro outputs.
     - ``credits`` (fills and R beats during a credit stall
       with a hit and a miss entry in clock 4), the FIFO's overflow assertion
   * - 2
     - ``scan.sdc`` held ``scan_en`` at 1, and the timer passes no clock through
       an ICG whose test enable is held at 1. The gated registers had no clock
       in scan sign-off, and a hold violation on their shift paths would pass
       both modes and the zero-delay shift simulation.
     - yes
     - ``scan.sdc`` leaves ``scan_en`` free, which times shift and capture of
       every scan register at the shift period.
     - sign-off setup and hold in mode ``scan`` at both corners, with no
       unclocked register, scan shift simulation through every chain
   * - 3
     - Invalidate starts while a miss to set 0 is in clock 1, since the listed
       drain conditions are already met. The sweep clears set 0, and the miss's
       tag write then restores the other way of the word from its earlier read,
       so a stale line stays valid.
     - yes
     - The sweep also waits for the input buffer, lookup clocks 1 to 3,
       replays and unwritten tag allocations.
     - ``invalidate`` (the command on each clock around an accepted miss to
       set 0)
   * - 4
     - ``cfg_rst_n`` is asserted just before a cfg_clk edge. The synchronizer
       clears at once and changes the D inputs of running registers between
       edges, so one setting can reset on different edges and core_clk logic can
       sample both values. The same holds for ``core_rst_n`` and the status read
       by cfg_clk.
     - yes
     - Two plain flops follow each synchronizer, and only their output resets
       the domain and opens its clock gates, so assertion is synchronous too.
     - ``reset_core`` and ``reset_cfg`` (each reset alone in mid-traffic, and an
       access in the first cycle after it), sign-off's crossing check on the
       reset pins
   * - 5
     - With seven release tokens and a registered token return, a released
       primitive's token comes back one clock too late, and the rate is 875 per
       1,000 clocks. Returning it in the same clock would need a path of about
       480 um from lane 15 through the release logic to the far bank in 1 ns.
     - yes
     - The token return is registered, the record FIFO adds the places, and
       the loop has nine tokens.
     - ``workload`` (``hit_prims_per_kcycle`` of 1,000 at width 16), pipeline
       model

Review of the changed plan
--------------------------

The record FIFO, the nine release tokens, the reset synchronizer's two further
flops, the wider start condition of the invalidate sweep and the scan-mode
constraints changed the architecture after the second review. A third reviewer,
with only the requirements, the plan and the interface specification, worked
cases through those changes. The FIFO depth, the token count at full rate and
in the worst stall, the 8-clock hit latency, the sweep's start condition and the
idle-power effect held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
   * - 1
     - The plan text described the token return as one signal, so two slots
       freed on one edge (a lane short of credits finishing late while another
       finishes on time, or an empty mask) would return one token, and nine
       such events stop every release.
     - serious (text only)
     - The return is one registered bit for each slot and the counter adds
       their count, as the RTL already had it. Empty-mask primitives take no
       token.
     - ``credits`` and ``random`` (starved lanes, empty masks, the rate
       recovering afterwards), the FIFO's overflow assertion
   * - 2
     - The interface stated exact edge counts for entering and leaving reset,
       which a pin change inside the first flop's setup window makes one
       longer.
     - minor
     - The interface now states the third or fourth edge in, and the fourth or
       fifth edge out.
     - ``reset_core`` and ``reset_cfg`` (resets asserted between edges)
   * - 3
     - The port outputs stay valid for up to three edges after a reset pin
       falls, and a register write accepted in that time still acts.
     - minor
     - Stated in the interface: protocol checkers start their reset rules from
       the fourth edge, and such a write takes effect with its response lost.
       Gating the valid outputs with the raw reset would add an unbounded
       asynchronous path to every port.
     - ``reset_cfg``
   * - 4
     - The specification shares the IR-drop limit between levels of a
       hierarchy, and the plan gives the block all of the 3%.
     - not a fault here
     - The block is implemented flat, as one level, and the locked limit for
       that level is 3% per rail. What the parent adds above the M9 pins is
       stated as the integrator's in the integration notes.
     - sign-off IR drop on the routed layout
   * - 5
     - The unit cell totals left out the FIFO's read multiplexer, while the
       ``DECOMP_WIDTH`` rule is judged against 50,000 cells.
     - minor
     - The first synthesis counted 36,389 cells in all, so the width stays 16
       with wide margin.
     - cell count by unit of the first synthesis (runs/)
   * - 6
     - ``scan.sdc`` gave no delays to ``scan_in``, ``scan_out`` and ``scan_en``,
       leaving shift paths from unconstrained ports.
     - minor
     - The scan ports have budgets in every mode (500 ps for the chain ports,
       200 ps for ``scan_en``).
     - sign-off's constrained check in mode ``scan``

Review of the L2 read slice
---------------------------

The register slice at the L2 read data ports, added for the 1.1 GHz grade,
moves every returned beat one clock later into the miss tracking. One reviewer,
with the requirements, the plan, the interface specification and the changed
RTL, worked cases through it before the layout runs were judged. The reviewer
ran the locked testbench and three directed tests of their own on a copy of the
project. Those tests are not part of the locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
   * - S1
     - The miss tracking's beat buffer is full, and the port takes an error
       beat into the slice's spare register two clocks before a CLEAR_ERROR
       write is accepted. The beat reaches the miss tracking in the clock in
       which the clear arrives there, the set wins, and ``STATUS.L2_ERROR``
       reads 1 for a response that came before the write.
     - serious
     - The slice flags an error response one clock after the port takes it,
       and the miss tracking sets the flag from that pulse, however long the
       beat then waits.
     - the reviewer's directed test (a CLEAR_ERROR sweep with the return
       buffer kept busy) fails before the fix and passes after it. The locked
       ``registers`` run never holds an error beat in the slice, which is
       listed in ``tb/pending``.
   * - S2
     - The slice's comment said that a port input meets one gate. In the
       routed netlist ``l2_rvalid`` passes three gates to ``spare_valid`` and
       an OR into the slice's clock-gate enable, whose clock arrives about
       130 ps before the registers' mean.
     - minor
     - The comment states the gates. Timing is met (+30.8 ps at SS and 909 ps
       on the router's timer, on the layout of run 17).
     - sign-off setup in mode ``func`` at SS in both grades
   * - S3
     - The interface and the plan said that ``l2_rready`` is low while a beat
       cannot be written. With the slice, up to four beats (two in the slice,
       two in the miss tracking) are taken before it falls.
     - minor
     - The interface and the plan now say so.
     - none needed

Cases that held: the port never takes a beat while the spare register is full,
and beats keep their order. ``l2_rready`` is low in core reset and rises in
the first clock after it. One beat per clock is kept while the miss tracking
is ready, and each stall of the miss tracking costs one clock at the port. A
beat in the slice belongs to an ID that stays busy until its second beat is
written, so the invalidate drain and ``STATUS.IDLE`` see it. Fill aging and
the fill fence see their input one clock later and are otherwise unchanged. A
core reset alone with beats in the slice left every counter exact (the
reviewer's test of 12 resets). ``STATUS.IDLE`` after a single line now comes
one clock later and still meets the bound that *Moth-PBC verification* gives.

Review of release 2.2's change
------------------------------

Release 2.2 adds ``L2_ERROR_INFO`` and ``CTRL.STOP_ON_ERROR`` as a metal-only
change of release 2.1. One reviewer, with the requirements, the plan, the
changed interface specification and the first RTL of the change (6e0ec56 and
fad1a7c), worked cases through it and through the ECO flow as it then stood.
The reviewer synthesized the change, ran the flow's extraction, mapping and
spare choice on release 2.1's layout, probed wires and gate chains on the
router's timer, and ran three testbench runs. The ECO layout, sign-off and the
four-state runs were not run in the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
   * - T1
     - The extraction compared next states on 8,192 random vectors. A read of
       0x02C is a 10-bit address decode that those vectors never hit, so
       ``csr_rdata[0]``, ``[1]`` and ``[3]`` to ``[5]`` and ``csr_rresp[1]``
       were taken as unchanged: after an error beat with ID 5 and SLVERR a read
       of 0x02C would return 0x4 with SLVERR.
     - serious
     - 65,536 vectors, which find all 11 changed registers. Random vectors
       remain no proof: sign-off's ``equiv`` proves the final netlist equal to
       the synthesis of the changed RTL, and ``rtl`` compares it with the RTL.
     - sign-off ``equiv`` and ``rtl``; ``l2_errors`` reads 0x02C after error
       beats, on the RTL and in ``gatesim`` on the final netlist
   * - T2
     - All 14 new registers sit behind clock gates, two of them gates that
       synthesis infers and numbers anew in each run, and the first RTL also
       changed the enable of the settings' sample gate. The flow refused the
       first and matched gates by name, so it would have paired the wrong
       gates.
     - serious
     - Clock gates are matched by the registers behind them and the function
       of their enables. A new gate takes spare clock gates, one in each
       cluster of its registers. The stop setting's sample is clocked every
       cycle, so that the sample gate keeps its enable.
     - ``make eco``, ``eco-check-bad`` and ``eco-extract-bad``; sign-off
       ``equiv``
   * - T3
     - The mapped patch was 107 spare gates, 25 of them AO22x1, of which the
       die has 26, one in each cluster: the register mux itself changed, so each
       read data bit's cone was its whole mux. Only 8 AO22x1 lie within 100 um
       of ``csr_rdata``.
     - serious
     - The register mux and the input's ready term are kept nets, and the new
       read terms, the stop and the ID's version join them after. The patch is
       42 mapped gates; a gate whose master no spare in reach offers is built
       from a larger master with inputs tied.
     - run 25 (the estimate and the mapping)
   * - T4
     - The flow left the used spare flops' scan pins tied, so the scan check
       counts 14 flops on no chain and the new registers lie outside full scan.
     - serious
     - New registers join the chains in metal, one segment for each clock net,
       with a spare delay at a hop whose clocks differ.
     - ``make check_scan_shift`` on the ECO's layout; sign-off hold in mode
       ``scan`` at FF
   * - T5
     - The testbench failed on the new ID and CTRL bit 2 and had no run for
       the new registers or the new cases of "Where requests meet".
     - minor
     - The ``l2_errors`` run, and the existing runs follow the changed
       specification.
     - ``make tb-verilator`` and sign-off ``bench``
   * - T6
     - The rehearsal's patch no longer applied to this tree, whose RTL is now
       2.2's.
     - minor
     - The rehearsal runs on release 2.1's tree and layout.
     - run 26
   * - T7
     - The invalidate section said that the sweep raises ``prim_ready``
       without condition, and the row for CLEAR_ERROR against an error beat
       with STOP_ON_ERROR said the input stays stopped where it had been open.
     - minor
     - Both now say that the input is closed while RUN is 0 or the stop
       holds, and from E2 after the beat.
     - ``l2_errors``
   * - T8
     - The six ID and response bits cross the die from the L2 port (x 262 um)
       to the register file (x 9 um). An x1 spare driving 150 um gives about
       370 ps of slew, over the 320 ps limit.
     - serious (estimate)
     - Heavy and long nets get spare buffers beside their drivers or at their
       loads, and repeaters half way.
     - sign-off ``electrical`` and setup at SS in both grades

Cases that held: the first error sets the flag and the record at E1, later
errors leave the record, a clear in the clock of the set keeps the flag with
that beat recorded, a clear one clock earlier gives way to the set, and a
clear at E2 or later clears both while the beat still waits in the slice. A
core reset alone clears the flag and the record, a register reset alone keeps
both and reopens the input. ``prim_ready`` falls after E2 and, after a clear,
rises in the clock after the flag clears. A read of ``L2_ERROR_INFO`` returns
the value before or after an update, never a mixture, because the record and
the flag change in one clock and the read takes them as held values.

Review of the compact derivative
--------------------------------

Release 3.0 puts release 2.2's netlist on a die for a slot of at most
36,000 um2. This review read the section Compact derivative of *Moth-PBC design
plan* with the sections it builds on, the derivative's settings over the
full-size ones, the floorplan, power grid, spare and clock tree stages and the
floorplan and utilization checks as they stand at fb37d06, and runs 07, 19 and
27 in runs/. The first placement of the derivative was read from its DEF (die
233.28 by 146.88 um) and its picture. While it was read, the stage logs in its
folder were being rewritten by a later run of the derivative at 62% (die 238.68
by 150.12 um), and the figures of D7 come from that run. No tool was run by
this review. The other figures were computed from the DEF, the LEF sizes and
the settings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - In the pair branch of ``flow/floorplan.tcl`` the loop that draws the
       bank channels' blockages leaves ``channel_x`` at the last bank channel
       (187.04 um), and the return buffer channel's blockage is drawn from
       there. On the first placement it covers 187.04 to 204.32 um, 5.37 um of
       it over return buffer 1, while the channel runs from 181.67 to
       198.95 um. The 3.21 um of rows left open at the channel's west side hold
       818 cells at 46% density, 797 broadcast cells (lane selects) lie in the
       channel whose tracks the plan gives to the buffers' own 785 nets, and
       three spare clusters (c16, c27, c28) follow them there. The floorplan
       check rejects this layout at "placement blockage over the return buffer
       channel", so the derivative's floorplan check in CI fails.
     - serious
     - The pair branch keeps the channel's edge in a variable of its own and
       draws the blockage between the facing edges of the two placed macros.
     - ``make VARIANT=compact floorplan-check`` (in CI): attempt 2's placed
       DEF fails it at that line, attempt 3 passes (runs 30 and 31 in runs/),
       and the bad input ``shifted_return_blockage.def`` of
       ``floorplan-check-bad`` fails it. The channel density was not
       measured
   * - D2
     - The plan sizes the derivative from 5,648.9 um2 of cells in the Liberty
       views, but the floorplan measures LEF sizes, 6,000.3 um2, so the die is
       233.28 by 146.88 um (34,264 um2) and not 231.12 by 145.26 um. Every
       figure computed from the outline moves. A lane gets 14.58 um, each bank
       gap 16.56 um, the return buffers stand at (148.42, 89.256) um, and the
       strip under them is 4.10 um tall and holds six rows (534 cells at 39%)
       where the plan has an empty 2.47 um strip for routes only. Bank channel
       3 lies wholly under the return buffer channel, and the bump rows stand
       22.36 um from the core edges, which makes the step at the bank rows'
       bottom edge 2.70 mV. The fallback is one point off: at *U* = 61% the
       flow's own area gives a core of 238.68 by 149.58 um and a die of 240.84
       by 151.74 um (36,545 um2), over the slot. The outline that the plan
       quotes for 61% needs *U* = 62%.
     - serious
     - The derivative's figures are derived again from the LEF area and the
       first floorplan's core of 231.12 by 144.72 um, the bump sites (x =
       16.64 + 25\ *k* um, y = 23.44, 73.44 and 123.44 um), the IR model and
       the routing demand included. The fallback becomes *U* = 62%, with the
       lane band's height chosen for that outline.
     - Run 28 in runs/ (the plan against the first floorplan), run 29 (the
       fallback taken at 62%), sign-off ``ir`` on the routed layout (run 32).
       The plan's section keeps its estimates and points to these runs
   * - D3
     - ``flow/compact.tcl`` leaves ``frozen_core_size`` empty, so every build
       derives the outline again, although the plan's settings table says it
       is frozen at the first floorplan. With 100 um2 more of cells
       (6,100.3 um2) the core becomes 231.66 by 145.26 um, and the bump sites,
       the M9 straps, the feed points and the LEF handed to the shader core
       move with it. The floorplan check would not notice. It holds the
       floorplan's utilization within 5 points of the plan and the aspect
       between 1.5 and 1.7, and compares the outline with neither the frozen
       size nor the slot. A frozen core of 239.22 by 149.58 um reads 60.5% and
       passes, with a die of 241.38 by 151.74 um (36,627 um2) that does not
       fit the slot. The feed points that the derivative's sign-off
       configuration includes (``signoff/power-compact.toml``) are not yet
       committed.
     - serious
     - The derivative is frozen at ``frozen_core_size {231.12 144.72}``. The
       floorplan check compares the core with the frozen size exactly and the
       die with a slot setting of 36,000 um2 in ``flow/compact.tcl``. The feed
       points are written from the frozen outline (112 on VDD, 104 on VSS) and
       committed.
     - Frozen at attempt 2's outline, 236.52 by 147.96 um. The bad inputs
       ``floorplan_bad_outline.tcl`` (the 239.22 by 149.58 um core) and
       ``floorplan_bad_slot.tcl`` of the derivative's ``floorplan-check-bad``
       fail on the outline and the slot, and ``make signoff`` runs
       ``power-sources-check`` on ``signoff/power-compact.toml``
   * - D4
     - The pair branch of the floorplan check tests flush right, pin sides, a
       common lower edge at or above the bank rows and the channel width. Its
       halo test reads rows that the floorplan stage cut around every macro
       with that same halo, so a pair placed flush with the core top (the lane
       band's height set to 0, for example) passes every line, although the
       output registers of lanes 10 to 15 then have no rows under their pins.
       None of the derivative's lines has been run on a bad input, because the
       bad inputs are made only from the full-size layout.
     - serious
     - The check requires ``lane_band_height`` of rows between the pair's top
       halo and the core top across the full width. The derivative gets bad
       inputs of its own: the pair moved up by 8.64 um, the channel blockage
       of D1 and the outline of D3.
     - The check's line "lane band clear of macros" and the bad input
       ``raised_return.def`` (the pair 10 um higher), in
       ``make VARIANT=compact floorplan-check-bad``, a step of CI
   * - D5
     - The spare stage moves each cluster centre to the nearest bin with cells
       and adds reach clusters at the farthest bin, blockages or not. On the
       first placement 7 of the 29 clusters stand in channels: c02, c07, c08
       and c04 in bank channels 0 to 3, and c16, c27 and c28 in the return
       buffer channel, c27 and c28 at its top beside the buffers' clock and
       enable pins, where the memory clock buffer is placed. Their 133 cells
       take room that the channels keep for hold buffers. The stage also added
       5 clusters for reach against the plan's 3 or 4 (551 spare and tie cells
       against 513 or 532), one under the cap of 6.
     - minor
     - Bins inside a placement blockage are left out when centres move and
       when clusters are added for reach, while their cells still count for
       reach. The plan takes the first placement's cluster count.
     - The spare stage's report on the derivative, with no centre inside a
       blockage and the count within the cap (proposed)
   * - D6
     - The 50 um bound is applied to the centres of 2.16 um bins before
       legalization. The spare check prints the farthest logic cell from each
       master on the final layout but fails on no distance, and release 2.1
       passed with 63.3 um (``AOI21x1``) against its 60 um bound. The plan's
       claim that no logic lies farther than 50 um from a spare is therefore
       held by nothing. The first placement reads 46.3 to 48.5 um.
     - minor
     - The spare check fails when a master's reach on the final layout exceeds
       ``spare_reach`` by more than the legalization allows (the bin's 2.16 um
       and half the 3.24 um cluster row, 3.8 um).
     - ``check_spares`` holds the bound since 2ca701e, with the bad input
       ``gathered_nand2`` (every spare NAND gate moved onto the first). On
       release 3.0's final layout of run 34 it failed: 55.8 to 58.1 um against
       53.78 um, from repair buffers in the bank channel at x = 108 um and
       reach clusters that legalization moved up to 20 um from their centres
       (run 33). A stage after routing now adds clusters where the routed
       logic lies beyond the reach (``flow/spare_reach.tcl``, run 35): one
       cluster in that channel, and the check passes at 46.4 to 48.8 um.
   * - D7
     - The plan estimates about 275 ps of core_clk insertion from the 47 um of
       shorter trunk alone. The tree has 7 to 8 levels over 10,665 sinks with
       the clock gates at its branch roots, and the later run at 62% reads
       262.9 to 320.5 ps at SS after the tree, on placement estimates and with
       the memories joined. That is above release 2.2's routed 302.8 ps, not
       below it, and leaves about 30 ps to the limit of 350 ps before
       extraction. The memory clock lead held in that run (tags and return
       buffers at 262.9 to 266.4 ps against targets of 261.2 and 264.0 ps).
     - minor
     - The plan's clock table takes the first tree's figures, and the latest
       arrival is read at every stage after the tree.
     - ``check_clock_tree`` on the derivative's final layout, and the arrival
       line of each stage summary (proposed)
   * - D8
     - The plan puts about 600 um2 of logic in the gap right of the bank rows.
       On the first placement the gap's 14.36 um of rows hold 833.6 um2 of
       cells at 67%, above the placement density of 0.60, and the left gap
       holds 692.4 um2, also at 67%. The hold buffers behind ``l2_rdata``,
       which repair adds there after global routing (901 in release 2.0,
       run 22 in runs/), come on top.
     - minor
     - The plan's region estimates are replaced by the first placement's, and
       the density of both gaps is reported after the hold repair. If the right
       gap passes about 80%, the fallback outline of D2 is taken.
     - The density of the two gaps on the derivative's global-route database
       (proposed)

Cases that held: each lane gets 466 pin places in 14.58 um for its 134 pins, and
the side interfaces fit on M4 in their ranges (``prim_`` 12.5 um in 18.3 um,
``csr_`` 10.2 um in 13.8 um, ``l2_`` 31.1 um in 86.2 um). The die holds 27 bump
sites, 14 on VDD and 13 on VSS, each over two M9 straps of its net. The return
buffers' lower edge lies on an M4 pin track at 89.256 um with their top halo
0.024 um under the lane band. Without the pair the core would leave 33.12 um
beside the bank rows, 0.13 um short of one return buffer, so the pair
arrangement is still needed. The first placement's utilization is 68.7%, under
the check's 75%, and the plan's arithmetic on its own inputs (outline, bump
currents, channel tracks, spare reach scaling) was found correct.

Every serious finding was fixed before the release layout. D1, D3 and D4 are
covered by the derivative's floorplan check and its bad inputs, which CI runs
on the derivative's placement. D2 was met by taking the plan's fallback at 62%,
the figure that gives the quoted outline with the floorplan's own cell area.
The minor findings were not acted on at release 3.0's first layout and stay
open: spare clusters may stand in channels (D5), the plan's clock and gap
estimates are replaced by the runs' figures (D7, D8), and the gaps' density
after hold repair was not measured. For D6 the spare check fails on a master's
reach over the bound since 2ca701e, and release 3.0's final layout of run 34
missed it (58.1 um against 53.78 um, run 33). The stage that adds clusters after
routing (run 35) brings the reach to 48.8 um, so D6 is met on the layout of
run 36. D5 stays open, and its proposed fix would now work against D6: the
logic that the reach missed lies in a bank channel, over 70 um from the rows
above the banks, so only a cluster in a channel reaches it, and the cluster
that run 35 adds stands in the channel at x = 105 um (19 cells, 2.4 um2 of
its 980 um2).

Review of the lane enables, releases 2.3 and 3.1
------------------------------------------------

Releases 2.3 and 3.1 add ``LANE_ENABLE`` at 0x030 as a metal-only change, 2.3
on release 2.2's layout (itself a metal-only change of release 2.1) and 3.1 on
release 3.0's compact layout. One reviewer read the RTL change
(``eco/02_lane_enable.patch``), the changed sections of *Moth-PBC interface* and
*Moth-PBC integration notes*, the ECO flow as it stands in the working tree
(``eco/eco.mk``, ``eco/patch.py``, ``eco/releases.txt``, ``eco/README.rst`` and
``flow/eco_metal.tcl``) and the released spare lists of releases 2.2 and 3.0.
The placed positions of the new registers' sources and loads were read from the
two bases' final DEFs. The ECO was read in four trials of the flow, none of
them recorded in runs/: trial A is release 3.1 with spare clock gates, trial B
release 3.1 with the new registers holding their state through their data path,
trial C release 2.3 with data-path hold, and mapping D release 2.3 with spare
clock gates, mapped but not laid out. Their reports were read as they stood when
written, and their timing is that of the flow's constraints, at the 1.1 GHz
grade (core_clk 909 ps, cfg_clk 1,818 ps). No tool was run by this review, and
no test, timing or sign-off run was made.

A spare cluster holds 19 cells: one each of ``AO22x1``, ``AOI21x1``,
``AOI22x1``, ``BUFx2``, ``ICGx1``, ``NOR2x1``, ``OAI21x1``, ``OAI22x1`` and
``XOR2x1``, two ``NAND2x1``, three ``INVx1``, two ``SDFHx1`` and the tie cells.
The extraction finds the same change on both bases: 16 new registers
(``lane_off``), 50 changed registers (the 16 mask bits of the input register and
of its spare register, ``csr_rdata[15:0]``, ``csr_rresp[1]`` and
``csr_bresp[1]``) and 4 new clock gates of 4 registers each. It maps to 157
spares on release 3.0 (trial A: 137 gates, 4 clock gates and 16 flops, before
the clock gates' clones and the buffers for hold and scan) and to 158 on
release 2.2 (mapping D).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The new registers have sources and loads in three places: the
       ``csr_wdata`` and ``csr_wstrb`` ports and the ``csr_rdata`` registers at
       the left edge, and the mask bits of the input register. On release 2.2's
       layout the register file lies at x 3 to 13 um, y 137 to 142 um and the
       mask bits at x 6 to 16 um, y 113 to 116 um, and release 2.2 used most of
       the clusters there (c06, c15, c16). One free spare lies within 30 um of
       the register file and 36 within 60 um (6 flops, 3 clock gates), and 60
       within 60 um of the input register (8 flops). The 16 flops cannot all
       stand within 60 um of either, and mapping D placed 110 of its 158 spares more than
       60 um from their aim, ``lane_off[15]`` at (100.9, 65.1) um with the
       clock gate of c01, 232 um from its flops. On release 3.0's layout the register
       file lies at x 2 to 9 um, y 121 to 140 um and the mask bits 70 um lower
       (y 57 to 67 um). 43 free spares lie within 30 um of the register file
       (c17 to c19) and 36 within 30 um of the mask bits (c01, c06, c10), but
       trial A spread the flops over nine clusters from x = 10 to 92 um and
       placed 47 spares more than 60 um from their aim.
     - serious
     - For release 2.3, the change is made on release 2.1's base with both
       patches, as the flow's notes already allow. Its base layers are those
       of releases 2.1 and 2.2, so the change stays metal-only, and the
       clusters beside the register file are free again. Even there the five
       clusters within 60 um of the register file hold 10 flops, so the patch
       must also shrink or reach further. On both releases the
       mapping places the flops as pairs of one clock gate in the clusters
       between the register file and the input register, the read terms beside
       ``csr_rdata`` and the mask gates beside the input register, and stops
       where a gate lands outside the spare reach. If no mapping within reach
       is found, the change cannot be made in metal with this RTL, and the
       release needs a decision on base layers.
     - The mapping report of each release with every spare within the reach
       of the spare check (to be added as a failing step), then L2 to L5
   * - L2
     - Setup at the register port and at the input register. In trial A the
       worst paths at SS are ``csr_araddr[8]`` to ``csr_rresp[1]`` at
       -422.3 ps, through spares in c23, c24, c23, c22 and c20 (x = 109 to
       54 um) and back to the register at x = 5.6 um, and ``spare_valid`` to
       the input register's mask bit 39 at -187.6 ps (cfg_clk -542.7 ps and
       core_clk -187.6 ps by group). ``spare_valid`` gains 16 loads for the
       enables of entries that come from the spare register, and its inverter
       drives 34 loads with 548 ps of slew. With data-path hold the decode of
       the write address drives the holding gates of every flop: trial B
       reads -1,949.1 ps from ``csr_awaddr[5]`` through eight clusters from
       c00 to c22, with 901 ps of slew, and trial C -2,665.9 ps on cfg_clk
       and -479.0 ps on core_clk, with 1,366.9 ps of slew against the 320 ps
       limit.
     - serious
     - The placement of L1. The decode of 0x030 and the two write enables are
       built once beside the register file and buffered to the flops, and
       ``spare_valid`` gets a spare buffer beside its register for the new
       loads. The hit path with every lane enabled is release 2.2's in
       function, but its timing is met only when the mask gates stand beside
       the input register.
     - The ECO summary of each release at SS and FF, then sign-off setup and
       ``electrical`` in both grades (to be run)
   * - L3
     - Hold from the ports that the base never read. ``csr_wdata[3]`` to
       ``[15]`` and ``csr_wstrb[1]`` have no hold delay in either base, and
       their minimum input delay is 0 from the port registers' clock (about
       165 ps at SS). In trial A each spare clock gate is cloned into another
       cluster than its flop where the flop's own cluster gate was taken (c15's
       gate for the flop in c13, 169 um away), and is fed from the net behind
       the register port's gate, so cfg_clk reaches the new flops at 179.4 to
       420.1 ps. ``csr_wdata[15]`` and ``[14]`` miss hold by 159.9 and
       155.1 ps at SS, and seven other ports miss it at FF, ``csr_wdata[7]``
       by 54.8 ps the most. No free
       buffer or inverter pair lay within 30 um of any of these ports, which
       stand at the top of the register port (y = 147.6 to 147.9 um on 3.0,
       163.8 to 164.1 um on 2.2). Trial B, with the flops on the leaf of the
       port gate (186.9 to 245.2 ps), meets hold at +17.7 ps at FF.
     - serious
     - The new flops are clocked no later than the base's port registers. A
       spare clock gate stands in the cluster of the flops it clocks and takes
       its clock from the register file's leaf, or the flops hold through
       their data path on the port gate's leaf. The ports that still lack
       margin get a spare delay. The early clock that the flow gives a new
       register behind a port (65 ps ahead of its leaf) is not used here,
       because of L4.
     - Sign-off hold at SS and FF in mode ``func``, both grades, both releases
       (to be run)
   * - L4
     - The input register reads the cfg_clk register directly, so a
       ``LANE_ENABLE`` write at edge W must reach it by the next core_clk edge
       (909 ps at 1.1 GHz, half a cfg_clk period), and must not reach it at W
       itself. In trial C the flop of ``lane_off[4]`` in c10, at (137.6,
       93.4) um and 125 um from the input register, misses setup by 188.9 ps.
       Its clock arrives at 342.7 ps behind a port gate that now drives 27
       loads, and its output has 619 ps of slew. In
       trial A the same-edge hold of ``lane_off[1]`` into mask bit 38 holds at
       +32.4 ps at FF with the flop's clock at 93.4 ps and the input register's
       at 180.7 ps, helped by about 90 um of wire through c18 and c06. A flop
       clocked 65 ps earlier, or placed beside the input register, misses it.
       A setup miss sends a primitive accepted at W+1 with the old enables, and
       a hold miss a primitive accepted at W with the new ones.
     - serious
     - The flops stand within reach of both the register file and the input
       register, and the hold of L3 is met on the port side, not by an early
       clock. Both paths are plain synchronous paths and need no exception.
     - Sign-off setup at SS in the 1.1 GHz grade and hold at FF on the paths
       from ``lane_off`` to the input register and its spare register, both
       releases (to be run). ``lanes`` (the write against entries at W and
       W+1) covers the function only
   * - L5
     - The new flops join the cfg_clk chain in metal, 14 segments of one or
       two flops in trial A, each at a broken hop. The lag at each hop was
       taken from the leaf that the mapping aimed at (59 ps), not from the
       clock the flops got (up to 420.1 ps), so a base register at about
       165 ps shifting into them meets the hold shortfall of L3 in shift. Two
       hops, into ``csr_rdata[26]`` and ``control[2]``, have no spare delay
       although their flops lag by 58.8 and 57.9 ps. The spare clock gates
       take their test enable from base gates of other units (lane 4's beat
       gate in the broadcast, for example). The trial reports time mode
       ``func`` only.
     - serious
     - The hop delays are chosen from the clocks after the clock choice, and a
       hop without a free delay within reach stops the mapping. The chain
       lengths and order of releases 2.3 and 3.1 are handed to test with the
       views.
     - ``make check_scan_shift`` and sign-off hold in mode ``scan`` at FF on
       both releases (to be run)
   * - L6
     - Lane 5 is off and without power, with its credit input held at 0, and
       ``cfg_rst_n`` falls alone. From the edge at which the register domain
       enters reset, ``LANE_ENABLE`` reads 0xFFFF and ``CTRL.RUN`` 1, so
       entries for lane 5 are accepted and sent. After eight beats lane 5
       has no credit, the slots that hold it are never freed, and once four
       slots wait, release stops for every lane. Only ``core_rst_n`` clears
       it, and it drops every primitive in flight. Both documents now forbid
       the list reader to offer entries from the fall of ``cfg_rst_n`` until
       software has cleared the bit again, but the list reader does not see
       ``cfg_rst_n``.
     - serious
     - ``LANE_ENABLE`` clears only at a cfg_clk edge at which both domains
       are in reset, so a reset of either domain alone keeps the lanes that
       are off. After a reset of both, software clears the bit of a lane
       without power before ``core_rst_n`` rises. The rule for the list reader
       is withdrawn from both documents.
     - ``reset_cfg_lane_off`` (a register reset alone in a full-rate stream
       with lane 5 off and unpowered) and ``reset_both_lane_off`` (both
       resets, the bit cleared again before the core leaves reset)
   * - L7
     - ``STATUS.IDLE`` covers the whole block. Under a steady stream, or while
       an L2 miss waits, it does not read 1, and the power-down of one lane
       waits without bound. The interface's rule gives no way out, and only
       the integration notes suggest ``CTRL.RUN`` at 0, which drains every
       lane for the power-down of one.
     - minor
     - The interface's rule closes the input with ``CTRL.RUN`` at 0 (or has
       the list reader pause) for the wait, and the cost is stated. A status
       for each lane would take more spares than L1 leaves.
     - ``lanes`` (power-down with ``CTRL.RUN`` at 0 under a stream at full
       rate, to be added)
   * - L8
     - The strobe for each byte makes ``csr_wstrb[1]`` a new port read and
       splits the write enable in two, and synthesis gates the 16 flops in
       four groups of four. Flops of different groups then share clusters
       that hold one clock gate each, which sends clones to other clusters in
       L3.
     - minor
     - The behaviour stays as specified. The mapping keeps each cluster's pair
       of flops in one group, or uses data-path hold.
     - ``lanes`` (strobes 0001, 0010, 1100, 0000 and 1110, written and not
       run), the mapping report
   * - L9
     - ``ID`` reads 0x4D50_0310 on both releases, and release 3.0 read
       0x4D50_0210 like release 2.2. The version field identifies the
       register map, not the release or the derivative, which the interface
       does not say. On release 2.2's layout the ID's new value removes the
       inversion of bit 8 that release 2.2 added, and ``csr_rdata[8]`` is
       among the changed registers on both bases.
     - note
     - The interface states that the version names the register map and that
       ``LANE_ENABLE`` exists from version 3.
     - ``registers``, sign-off ``equiv``
   * - L10
     - The text leaves out three cases. A ``LANE_ENABLE`` write made while the
       core is in reset takes effect (only ``CMD`` writes are said to have
       none). The shader core's isolation must clamp ``lane<n>_credit`` to 0
       while the lane has no power, since every pulse counts. The hand-off of
       2.3 and 3.1 changes the timing abstracts where the new loads move the
       clocks of base port registers (the port gate's net in L4).
     - minor
     - The interface and the integration notes state the first two, and the
       release notes the third.
     - ``lanes`` (a write while the core is in reset), sign-off port budgets
       and skew at the port registers
   * - L11
     - ``eco/README.rst`` still says that the renaming of release 2.2's
       registers is not written, names ``eco/base.txt`` and
       ``eco/base-3.0.txt``, which the working tree replaces with
       ``eco/releases.txt``, and says that the steps after the base take
       release 2.1's base only.
     - minor
     - The README describes ``RELEASE``, ``eco/releases.txt``, the
       ``--base-renames`` step with its bad input ``no_renames``, and the
       folder of each release.
     - none needed

Cases that held: a primitive accepted at the core_clk edge of a write's
acceptance takes the old enables and one at the next edge the new ones, in the
RTL. An entry that goes straight to the input register is masked after its kept
input mux with the enables held before the edge, an entry that waits in the
spare register is masked on its way in and passes unchanged later, and every
accepted entry takes one of the two ways, entries waiting when the write lands
included. An entry left with no lane follows the empty-mask path, so counters
and release tokens behave as before. ``LANE_ENABLE`` is kept as the lanes
switched off, so its reset value is 0 in every flop. The register port's gate is
forced on in reset, so a reset of both domains reaches the lane register at the
edge after the one at which both are in reset, and a reset of either alone
leaves it. A read of
``STATUS`` made after the write's response cannot miss a primitive accepted at
the write's edge, since ``status_idle`` falls one core clock after an
acceptance and the earliest such read is captured three cfg_clk edges after the
write. Offsets from 0x034 upward are still answered SLVERR, the reserved bits
read 0, and the sign-off list of unread inputs follows the new strobe rule. The
extraction renames release 2.2's registers on its spare flops and finds the
same 16 new and 50 changed registers on both bases, and the ``[frozen]`` table
of release 2.3 starts from release 2.2's final DEF.

Every serious finding stays open. L1 to L5 are faults of the trials, which met
neither setup nor hold at SS, and which were read and not rerun. Release 2.3 on
release 2.2's layout needs the base of L1 or a smaller patch before a layout
run is worth making. L6 is a fault of the function, mended in the RTL and wired
in metal with the other changes (see the end of this section).

After the review, the RTL and the flow were changed for L2 to L6 and both
releases laid out again (runs 38, 39, 41 and 43). The register port's address
and strobes are registered at the edge that starts the transaction, into one
load and one hold flip-flop a nibble on the ungated clock, so that each lane
bit is one gate of its own flip-flop, the write data and the two (L2, L8); the
input register masks each entry in front of its kept mux by a moved gate input
(L2); the read data of bits 0 to 15 takes the lane value through the scan mux
of its flip-flops, with the data path of the base left alone (L2); the lane
register holds its state through its data path on the register port's clock
(L3); the read select and the lane flip-flops take a hold delay (L3, L4). On
release 3.1 the write decode and the port's clock enable choose their spares
first and each lane bit's gate sits beside its flip-flop (run 43). The
project's scan check (L5) fails on chain 15 (runs 40, 42 and 44): its trace
stops at the first read data flop that takes its value through the scan mux,
whose scan input now passes a spare gate. ``LANE_ENABLE`` clears only when both
domains are in reset (L6), and ``reset_cfg_lane_off`` and
``reset_both_lane_off`` test both cases. On both releases sign-off proves the
wired layout equal to the RTL and finds no base cell moved, but fails
electrical (x1 spares on long nets) and clock slew at the new flops. Release
3.1 meets setup and hold at 1.0 GHz and misses setup by 77.9 ps at 1.1 GHz
(run 46); its sign-off misses, port buffers at seven register port inputs
among them, stand in ``tb/pending`` with their figures (run 47), as do the
misses of the project's checks (run 48). On release 2.3 the 17 flops of the
register port's gated clock stand on the spares clocked earliest on it and
meet hold and port skew, but setup misses by 341.1 ps and 523.1 ps, and the
write data inputs run unbuffered to gates at the far right, for the want of
spares that L1 describes; the write strobes reach the write decode through
spare repeaters from beside the port (runs 45, 46 and 48). L1 stays open for
release 2.3.
