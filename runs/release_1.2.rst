.. ==========================================================================
.. release_1.2.rst: release run of piautos_cce 1.2
.. ==========================================================================

===============================
Run release_1.2: Release Run
===============================

1. Run
======

Release 1.2 was built by ``make signoff`` from a clean checkout of commit
30e4ff3 beside the project's locked limits, with build/ a link to an empty
folder under /var/cache and eight threads. The target rebuilt the base
block from the RTL to GDS on the derived layer table, ran the hold ECO on
it, ran the whole sign-off of the base layout and then of the ECO'd layout
at the release bars (``--release``, nothing may be open), then the scan
shift through every chain of the ECO'd netlist, the four-state reset
check, the floorplan and scan check, the RC correlation of the base block
with its net comparison and that of the ECO'd block, the hand-off views
with their check, and the records. It took 33 min 36 s.

The base DEF of the run equals that of run rc_derived (SHA-256
9b845c94...), and so does the ECO'd DEF (2818cb17...). Every figure of the
ECO'd block's report equals run rc_derived's but the simulation time.

2. Results
==========

Both sign-off runs gave SIGNOFF PASS with nothing open. Lines from their
reports::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS piautos_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS piautos_cce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO took the same two rounds as run rc_derived::

    eco_endpoints: func, 24 endpoints under 12.1 ps hold at the fast corner
    eco_hold: 24 delay cells inserted
    eco_hold: 34 fill cells removed
    eco_hold: round 2, 11 endpoints listed
    eco_hold: 11 delay cells inserted

The project's own checks::

    scan_shift: 32 passed, 0 failed, 0 open
    reset_xcheck: 4 passed, 0 failed, 0 open
    floorplan: 27 passed, 0 failed, 0 open
    correlate: PASS (base: 200 worst endpoints within 3.59% at SS, 4.54% at FF)
    correlate: PASS (ECO'd block against the base block's estimates)
    views: 27 passed, 0 failed, 0 open

The RC correlation wrote rcx/correlation.rst again, equal to the committed
one.

3. Not Checked
==============

The release run does not run the project's bench runs outside the sign-off
bench (random synchronizer latency, the descriptor proof, six and seven
lanes, the mutant miter), which ``make ci`` runs. The mutant miter run was
added after the release commit. The hand-off views are built and checked
but not committed.
