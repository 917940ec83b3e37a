Run 26: the ECO rehearsal again, with the mapping of release 2.2
================================================================

``make eco-rehearsal`` in ``/work/main`` at af5d911 (the flow of release 2.2's
ECO, ``eco/patch.py`` as in c67f6e9), on release 2.1's base (bfc8e9c, rebuilt by
``make eco-base`` with the released checksum of its final DEF), with the same
scratch change as run 23 (``tests/cases/eco_rehearsal.patch``: ``ID`` version 2
and ``STATUS.BACKPRESSURE``). Sign-off ran ``--only function,logic,timing`` with
``signoff/moth_pbc_eco.toml`` for each grade into
``build/eco-rehearsal/signoff-1000`` and ``signoff-1100``. The slack at the
touched pins comes from ``make eco-endpoints ECO_DIR=build/eco-rehearsal
ECO_PATCHES=tests/cases/eco_rehearsal.patch`` (the router's timer with the
hand-off mode constraints, one grade, mode and corner a session).

Mapping
-------

The extraction found the same three changed registers (``csr_rdata[4]``,
``[8]``, ``[9]``) and the new ``backpressure`` register, and a patch cone of 13
gates, which mapped to 28 gates (7 ``AO22x1``, 4 ``AOI21x1``, an ``AOI22x1``, 5
``INVx1``, 4 ``NAND2x1``, 4 ``NOR2x1``, 3 ``OAI21x1``), as in run 23.

======================== =================================== ===================================
Figure                   Run 23 (flow of release 2.1)        Run 26 (flow of release 2.2)
======================== =================================== ===================================
spares                   28 gates and 1 flop                 33: 28 gates (2 of them built from
                                                             a larger master), 1 flop, 2 buffers
                                                             on long nets, 2 inverters for the
                                                             scan hop
clusters                 7 (c06, c07, c08, c15 to c18)       7 (c06, c07, c08, c15 to c18)
new register's scan      on no chain                         stitched into the chain ahead of
                                                             ``u_prim_in.entry[13]``
ECO nets, pins           29 nets, 108 pins                   33 nets, 121 pins
nets touched / rerouted  76 / 81 (sign-off)                  82 / 87 (sign-off)
cells_added              0                                   0
======================== =================================== ===================================

The mapping now weighs how scarce a master is and charges a spare outside the
cone's clusters: the seven ``AO22x1`` of ``csr_rdata[4]``'s cone still need
seven clusters, since each cluster holds one, so the cluster count stays at
seven. Cones ``[8]`` and ``[9]`` stay in three and two clusters.

Slack at the touched pins
-------------------------

Setup at SS, mode func, ps. Run 23's figures are the sign-off command's; run
26's are the router's timer with the hand-off constraints, whose base figures
lie within 4 ps of sign-off's (``csr_rdata[8]``: 554.4 against 558.0).

=========================== ========== ========== ========== ========== ==========
Endpoint                    Base       Run 23     Run 26     Run 23     Run 26
                            1.0 GHz    1.0 GHz    1.0 GHz    1.1 GHz    1.1 GHz
=========================== ========== ========== ========== ========== ==========
``csr_rdata[8]`` D          +554.4     +184.9     +336.2     +54.4      +181.3
``csr_rdata[9]`` D          +529.5     +220.8     +398.2     +129.8     +270.7
``csr_rdata[4]`` D          +549.7     +304.5     +209.1     +159.8     +118.1
``backpressure`` D          unused     +216.0     +256.3     +125.0     +165.3
=========================== ========== ========== ========== ========== ==========

``csr_rdata[8]`` now loses 218 ps at 1.0 GHz, not 373, since its cone takes the
clusters nearest the slack-critical endpoints first. ``csr_rdata[4]``, whose
cone spans the seven ``AO22x1``, loses 341 ps and is now the worst touched
endpoint: +209.1 ps at 1.0 GHz and +118.1 ps at 1.1 GHz, against run 23's
worst, +184.9 and +54.4 ps. Hold at FF at the touched pins is at least +32.6
ps (the chain hop into ``entry[13]``).

Verdicts
--------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  slack        42 of 42 items passed, 527 s
   SIGNOFF PARTIAL moth_pbc-eco (not signed off): 19 passed; not run: lock, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The 19 checks of the function, logic and timing groups passed at 1.0 GHz (size,
structure, design, frozen, crossings, equiv, bench, coverage, rtl, parasitics,
electrical, corners, slack, gatesim, mutants, exceptions, clocks, constrained,
sdc), with setup +111.7 ps and hold +8.2 ps for the whole block, the base's
paths. The 1.1 GHz run: see the last section.

A first rerun with the flow before c67f6e9 (the rehearsal's gate built from an
``AOI22x1`` took a spare tie-high cell for its fourth input) passed its 19
checks at 1.0 GHz with ``cells_added`` 1: a spare tie-high cell has no
connection in the base, so the ``[frozen]`` check counts it as added once it
drives a net, while ``base_layers`` still passes. That finding changed the
mapping (run 25, Iterations); its 1.1 GHz run was stopped.

Not run
-------

The layout, deck, power and project groups of sign-off were not run on the
rehearsal's result; release 2.2 (run 27) runs them on its own change.
