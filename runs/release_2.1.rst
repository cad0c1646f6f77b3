.. ==========================================================================
.. release_2.1.rst: release run of piautos_cce 2.1
.. ==========================================================================

===============================
Run release_2.1: Release Run
===============================

1. Run
======

Release 2.1 was built by ``make signoff`` from a clean checkout of commit
19738aa beside the project's locked limits, with build/ a link to an empty
folder under /var/cache, an empty HOME and eight threads. For each grade in
turn the target rebuilt the base block from the RTL to GDS, ran the hold
ECO on it, applied the status patch to a copy of the sources, synthesized
the copy twice, mapped the change onto the spare cells and routed it, ran
the whole sign-off of the base, hold ECO and status ECO layouts at the
release bars (``--release``, nothing may be open), then the scan shift
through every chain of the status ECO'd netlist, the four-state reset check
of the patched RTL, the floorplan, scan and spare check, the RC correlation
of each of the three blocks, the route record of the change, the hand-off
views with their check, and the records. It took 73 min 37 s, with ``make ci``
running beside it for 17 minutes of that.

The six DEFs of the run equal those of run spare_freeze (SHA-256
ef0cb36d..., 3b09cc03... and d5368004... at 1.0 GHz, abdbd325...,
c8975fbb... and 03d98ca1... at 1.25 GHz), and the checkout was left
unchanged: the RC correlation wrote rcx/correlation.rst and
rcx/correlation_1250.rst again, equal to the committed ones.

2. Results
==========

All six sign-off runs gave SIGNOFF PASS with nothing open, the lock and
record checks among the passed ones::

    SIGNOFF PASS piautos_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_status_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS piautos_cce_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_1250_status_eco: 31 passed; not applicable: antenna, rebuilt, levels

The ECOs took the same cells and nets as run spare_freeze::

    1.0 GHz:   eco_hold: 29 delay cells inserted
               spares taken: 60 (6 flops), changed nets: 101
               status_route_check: PASS, 101 changed nets, no other net moved,
                 shapes changed only on M1 M2 M3 M4 M5 V1 V2 V3 V4
    1.25 GHz:  eco_hold: 15 delay cells inserted
               spares taken: 62 (6 flops), changed nets: 104
               status_route_check: PASS, 104 changed nets, no other net moved,
                 shapes changed only on M1 M2 M3 M4 M5 V1 V2 V3 V4

The project's own checks passed at both grades::

    scan_shift: 32 passed, 0 failed, 0 open
    reset_xcheck: 4 passed, 0 failed, 0 open
    floorplan: 54 passed, 0 failed, 0 open
    correlate: PASS (base block, hold ECO'd block, status ECO'd block)
    views: 27 passed, 0 failed, 0 open

3. Not Checked
==============

The release run does not run the project's bench runs outside the sign-off
bench, which ``make ci`` runs, nor the planted faults of tests/faults,
which were run one at a time (tests/faults/README.rst). The planted faults
of the status change ran inside the status ECO sign-offs.
