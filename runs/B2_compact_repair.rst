.. -----------------------------------------------------------------------------
.. B2_compact_repair.rst
.. Driver sizing of the compact outline against the bound
.. -----------------------------------------------------------------------------

=======================================================
Run record: B2, driver sizing of the compact outline
=======================================================

1 Cause
=======

Run B1 left one endpoint of the compact outline below 0 at the bound, at
130 MHz at the slow corner, in both revisions:
``u_candidate_list.entry_out[128]`` at -0.260 ns. Its path crosses the
candidate group from ``entry_high`` through a drive-1 buffer whose wire holds
178 fF, two thirds of it coupling (record B1, section 4). The next endpoints
at the bound have the same shape. The bound's cost there comes from a weak
driver on a long, coupled wire, so the fix is driver sizing in the base. A
spacing rule was not needed, so the flight revision has no extra spacing to
keep (review finding X2).

2 Change
========

A stage between detailed routing and finish (``flow/si_repair.tcl``,
``make`` stage ``si_repair``) times the routed block at the bound on the
flow's extraction at the slow corner (capacitance x 1.12, couplings x 2 late,
x 0 early, 130 MHz). On every path below 0 it resizes to drive 4 each buffer
or inverter of drive 1 or 2 whose stage takes over 0.25 ns, in up to three
rounds, leaving the clock tree, the spares, the ``downlink_ready`` trunk and
fixed cells alone. The resized cells are legalized with every other cell
locked, their nets' wires are removed, and the router routes them again
incrementally. The product's layout passes the bound on sign-off's extraction
and goes through the stage unchanged.

The stage's log on the compact base (slack estimated on the old wires):

.. code-block:: text

    before: worst setup -0.514 ns at the bound, 101 endpoints below 0
    round 1: 65 cells resized, worst setup -0.287 ns, 41 endpoints below 0
    round 2: 2 cells resized, worst setup -0.234 ns, 36 endpoints below 0
    round 3: 2 cells resized, worst setup -0.213 ns, 36 endpoints below 0
    resized cells 69, rerouted nets 107
    router violations 0
    antenna violations 0

The 69 cells are 43 ``inv_1``, 25 ``buf_1`` and one ``buf_2``, now ``inv_4``
and ``buf_4``: 421 um2 more. The floorplan check reads 64.9% (534,225 um2 of
cells) against the compact outline's band of 64% to 66%. The flight revision
was made again by the late change's flow from the new base.

3 Result
========

``make OUTLINE=compact si-timing`` on sign-off's extractions of the new
layouts gives the worst slack below (nominal / bound, ns; summary
``B2_si_timing_compact.txt``, and on the flow's extraction
``B2_si_timing_compact_flow.txt``).

================  ==================  ==================  ==================
Check             B1 compact base     B2 compact base     B2 compact flight
================  ==================  ==================  ==================
115 MHz setup     +1.354 / +0.750     +1.353 / +1.285     +1.353 / +1.053
130 MHz setup     +0.344 / -0.260     +0.343 / +0.275     +0.343 / +0.043
Hold, fast        +0.081 / +0.080     +0.081 / +0.080     +0.083 / +0.080
Hold, slow        +0.299 / +0.286     +0.298 / +0.282     +0.298 / +0.282
Shift setup       +18.649 / +18.584   +18.649 / +18.584   +18.649 / +18.584
================  ==================  ==================  ==================

Every check of both revisions is at or above 0 at the bound. The flight
revision's worst path at 130 MHz runs from ``u_cluster.elapsed[8]``, whose
copies the late change routes again, through an ``o21ai_1`` driving a
148 fF wire into ``u_window_store.bank_address[2][13]`` (+0.043 ns). That
path has +0.275 ns or more in the base, so the base's stage does not see it,
and a metal-only revision cannot resize the driver.

On the flow's extraction, which keeps about twice the coupling, the new base
reads -0.263 ns at 130 MHz at the bound (36 endpoints, was -0.514 ns and 101)
and its flight revision -0.587 ns (84 endpoints, was -0.568 ns and 142), and
hold at the fast corner -0.037 ns on 7 endpoints in both (candidate-list
addresses, capture registers and window-store inputs), as before. These figures stay a listed weakness.

4 Checks of the new layouts
===========================

The base passed ``make OUTLINE=compact scan-sim``, ``xcheck`` and
``check-floorplan``; the flight revision's routing ended with
``ECO ROUTE PASS`` (0 router violations), ``eco-eqcheck`` EQUIVALENT and
``eco-scan-sim`` (9 chains shifted at 40 ns). The sign-offs of both revisions
at both grades are runs S21 to S24, all SIGNOFF PASS. ``make OUTLINE=compact
gds eco`` on a clean clone of commit ``ccb3bcd`` rebuilt the base's final
DEF, netlist and SPEF and the flight revision's final DEF equal to these,
byte for byte.
