.. ==========================================================================
.. release_2.0.rst: release run of piautos_cce 2.0
.. ==========================================================================

===============================
Run release_2.0: Release Run
===============================

1. Run
======

Release 2.0 was built by ``make signoff`` from a clean checkout of commit
dafe7a1 beside the project's locked limits, with build/ a link to an empty
folder under /var/cache, an empty HOME and eight threads. For each grade
in turn the target rebuilt the base block from the RTL to GDS, ran the
hold ECO on it, ran the whole sign-off of the base layout and then of the
ECO'd layout at the release bars (``--release``, nothing may be open),
then the scan shift through every chain of the ECO'd netlist, the
four-state reset check, the floorplan and scan check, the RC correlation
of the base block with its net comparison and that of the ECO'd block, the
hand-off views with their check, and the records. It took 60 min 1 s.

The four DEFs of the run equal those of run grade_freeze (SHA-256
773f3ea1... and 9e8c8075... at 1.0 GHz, 6044177b... and 9382039b... at
1.25 GHz). Every figure of the four sign-off reports equals run
grade_freeze's but the simulation time (``rtl_simulation_s``), and the
checkout was left unchanged: the RC correlation wrote rcx/correlation.rst
and rcx/correlation_1250.rst again, equal to the committed ones.

2. Results
==========

All four sign-off runs gave SIGNOFF PASS with nothing open, the lock and
record checks among the passed ones::

    SIGNOFF PASS piautos_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECOs took the same rounds as run grade_freeze::

    1.0 GHz:   eco_hold: 58 delay cells inserted, round 2: 6 delay cells inserted
    1.25 GHz:  eco_hold: 10 delay cells inserted
               eco: 1 rounds, no endpoint under the margin

The project's own checks passed at both grades::

    scan_shift: 32 passed, 0 failed, 0 open
    reset_xcheck: 4 passed, 0 failed, 0 open
    floorplan: 27 passed, 0 failed, 0 open
    correlate: PASS (base block)
    correlate: PASS (ECO'd block against the base block's estimates)
    views: 27 passed, 0 failed, 0 open

3. Not Checked
==============

The release run does not run the project's bench runs outside the sign-off
bench (random synchronizer latency, the descriptor proof, six and seven
lanes, the mutant miter), which ``make ci`` runs, nor the planted faults of
tests/faults, which were run one at a time (tests/faults/README.rst).
