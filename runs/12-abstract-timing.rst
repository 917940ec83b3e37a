Run 12: port timing of the hand-off abstracts
=============================================

``make handoff-check`` on the layout of 56b528f (and again in run 11 on the
clean build of bd31f18, with the same figures). The abstracts' port timing
check fails in every mode and corner:

.. code-block:: text

   CHECK handoff_timing_func_ss FAIL 14.0 10
   CHECK handoff_timing_func_ff FAIL 11.4 10
     csr_araddr[10] setup: 619.7 ps flat, 607.0 ps abstract
     l2_rvalid setup: 70.3 ps flat, 59.5 ps abstract

Every port beyond the tolerance reads less slack through the abstract, and no
port reads more than 4.3 ps better, so the abstracts are pessimistic.

Diagnosis
---------

The wrapper clocks the outside registers at the abstract's insertion figures,
which for ``core_clk`` lie 5 to 7 ps later than the register that the block's
budgets count from, and for ``cfg_clk`` 3.7 ps earlier. That does not explain
``csr_araddr[10]``, on ``cfg_clk``. There the abstract's setup arc is 290.8 ps
at the wrapper's slews, while the flat path's own delays give 274.9 ps (data
380.6 ps, setup 37.6 ps, clock inside the block 143.3 ps). The flat port paths
get no reconvergence credit (0.0 in the report), so that is not the cause
either.

Three sessions were compared on the same SPEF: the check's flat timing in
OpenSTA, the same in OpenROAD, and the router's own session that writes the
abstract, with the abstract's constraints. OpenSTA and OpenROAD agree (slack
619.7 ps). The router's timer gives the same wire delays but larger delays for
some cells at the same input slew and load:

================================= ============ ============== ==========
Cell and arc                      Input slew   Sign-off timer Router
================================= ============ ============== ==========
``u_csr._365_`` AO332x1, A2 to Y  109.8 ps     78.6 ps        90.5 ps
``u_csr._367_`` AO221x1, A1 to Y  37.1 ps      52.7 ps        58.5 ps
================================= ============ ============== ==========

Attempts
--------

1. An abstract written from the functional constraints in place of the
   layout's gave the same arc, so the mode of the constraints is not the cause.
2. An abstract written without derates gave an arc about 15 ps over the flat
   figure without derates, so the excess is not a doubled derate.
3. An abstract written by OpenROAD from the routed DEF has scalar arcs with no
   slew tables and 2,996 timing groups against 5,226, so it was not taken as a
   hand-off view.

Not done
--------

The cause inside the router's timer was not found, and the check's tolerance
was left at 10 ps. The next step would be to write the abstract in a session
whose delays are checked against sign-off's timer cell by cell before it is
written, or to derive the arcs from sign-off's timer directly.

Closed in run 13: the router's timer added a delay for a gate's inputs that
carry one signal switching together, which sign-off's timer does not, and the
abstracts are now written with that off. The figure of 4.3 ps above for the
most that a port reads better through the abstract came from a report column
that left out some ports; run 13 gives the corrected figures.
