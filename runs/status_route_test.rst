.. ==========================================================================
.. status_route_test.rst: metal-only route on a test change
.. ==========================================================================

=========================================
Run status_route_test: Metal-Only Route
=========================================

1. Run
======

The metal-only route (Piautos-CCE Implementation Flow, section 11) was
brought up at commit 2f8fef6 on a test change of the release 2.0 hold
ECO'd block of each grade, with ``make status-route-test`` and four
threads. The test change strips the wiring of twelve nets and moves one
load pin between two nets whose drivers have the same cell (1.0 GHz:
``_48652_/B1`` from ``_26771_`` to ``_26739_``). The whole target took
1 min 52 s at 1.25 GHz, of which the scratch session took about 5 s
(global and detailed route 4 s), the stream-out 9 s and each of the two
comparisons 30 s.

Partial sign-off runs of a scratch configuration in the build folder, with
[frozen] start at the hold ECO'd DEF, keep ``ports``, ``pins``,
``outline``, ``base_layers`` and ``clock_tree``, and layers M6 to M9 with
V5 to V8, gave the lines below at 1.0 GHz (4 min 25 s)::

    PASS  placement    4 of 4 items passed, 20 s
    PASS  frozen       13 of 13 items passed, 98 s
    PASS  routing      6 of 6 items passed, 262 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: cells_added=0 cells_moved=0 nets_rerouted=12 router_violations=0

The 1.25 GHz test change passed the same three checks in 4 min 16 s
(routing 253 s, frozen 96 s), with 12 nets rerouted and no router
violation. Antenna had nothing to judge on either grade (the kit has no
antenna rules).

2. Clock Spacing
================

The first version held every net as special wiring and nothing more. At
1.25 GHz the route check then failed::

    status_route_check: FAIL: changed net _12729_ lies 24 nm from clknet_leaf_0_clk on M5, under its rule's spacing of 48 nm

The detailed router keeps only the LEF's spacing to special wiring, also
for a held net with a non-default rule, and sign-off's routing check does
not see it either (its note above). The scratch session now adds a copy of
each ruled net's metal, widened by the rule's spacing less the LEF's. The
router's last check marks these copies against their held neighbours, so
only markers that name a changed net fail the route.

.. table:: Test change before and after the widened copies

   =========================================  ===========  ===========
   Figure                                     Held only    Widened
   =========================================  ===========  ===========
   Least margin to a rule's spacing, 1.25     -24 nm       +72 nm
   Least margin to a rule's spacing, 1.0      +1,409 nm    +1,409 nm
   Markers in the router's last check, 1.25   0            715
   Markers on changed nets, 1.25              0            0
   =========================================  ===========  ===========

3. Results
==========

The table below gives the route of both grades' test changes.

.. table:: Test change by grade

   =========================================  ==========  ==========
   Figure                                     1.0 GHz     1.25 GHz
   =========================================  ==========  ==========
   Nets held                                  37,746      38,964
   Changed nets, wire length before (um)      166.0       168.4
   Changed nets, wire length after (um)       162.8       171.4
   Longest changed net after (um)             93.5        112.4
   Nets moved beyond the changed nets         0           0
   Layers with changed shapes                 M1 to M5,   M1 to M5,
                                              V1 to V4    V1 to V4
   =========================================  ==========  ==========

The semantic comparison was checked on the hold ECO'd DEF rewritten with
its paths in reverse order, each segment's ends swapped and every ``*``
written out (1.6 million changed lines). It compared equal net by net.

4. Planted Faults
=================

Each rule of the check was seen to fail once, on the 1.0 GHz test change
with one fault each. The table below gives the failure lines.

.. table:: Planted faults

   =====================================  ======================================================================
   Fault                                  Failure
   =====================================  ======================================================================
   One other net's M3 segment moved by    1 nets beyond the changed nets have other wiring than at the start:
   one track                              net _00001_
   An M6 segment added to a changed net   changed net _01368_ is routed on M6; shapes changed on M6
   A changed net left unrouted            changed net _01368_ has no wiring in the final DEF
   A pin dropped from a changed net       1 nets have other pins than in the patched DEF: _01368_
   A decap cell moved by one site         the final DEF differs from the patched DEF outside its nets and vias
   The start DEF given as patched DEF     changed net _01368_ has wiring in the patched DEF (and the 11 others)
   A wire 30 nm from ``clk`` on M4        changed net _01368_ lies 30 nm from clk on M4, under its rule's
                                          spacing of 48 nm
   A changed net routed on M6 at the      shapes changed on M6 V5 (``STATUS_TEST_UPPER=1``, net ``_18599_``,
   start                                  which the route took down to M4)
   =====================================  ======================================================================

The last case is the one that the real change must avoid. Sign-off's
frozen check of the same DEF failed too (1 min 20 s)::

    FAIL  frozen       11 of 13 items passed, 77 s
        fail layer/M6: 1 changes: _18599_ (VIA56 gone from 169.596 52.176)
        fail layer/V5: 1 changes: _18599_ (VIA56 gone from 169.596 52.176)

The test change's net ``_18599_`` ran 26.6 um with a 13 um stretch on M6,
and its route on M2 to M5 removed that M6 segment and the two V5 vias at
its ends. Sign-off counts the changes by net.

5. Open
=======

The scratch session's gate on router markers was not seen to fail on a
real marker. Two planted inputs, held M2 metal over the output pin of a
changed net's driver, stopped the detailed router with an error (no access
point to the pin) before any marker, and a route limited to M2 stopped
global route with an error (no layer for vertical edges). Both fail the
step. Timing of the changed nets, the GDS against the DEF and the whole
sign-off were not run on the test change, since its netlist edit is not a
function.
