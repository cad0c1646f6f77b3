.. ==========================================================================
.. release_3.0.rst: release run of piautos_cce 3.0
.. ==========================================================================

===============================
Run release_3.0: Release Run
===============================

1. Run
======

Release 3.0 was built by ``make signoff`` from a clean checkout of commit
815ca0d beside the project's locked limits, with build/ a link to an empty
folder under /var/cache, an empty HOME and eight threads. For each grade in
turn the target rebuilt the base block from the RTL to GDS, ran the hold
ECO on it, applied the status patch to a copy of the sources, synthesized
the copy twice, mapped the change onto the spare cells and routed it, ran
the whole sign-off of the base, hold ECO and status ECO layouts at the
release bars (``--release``, nothing may be open), then the scan shift
through every chain of the status ECO'd netlist, the four-state reset check
of the patched RTL, the floorplan, scan and spare check, the RC correlation
of each of the three blocks, the route record of the change, the hand-off
views with their check, and the records. For the compact derivative it then
built the base block from the patched copy to GDS and its hold ECO, signed
off both layouts at the release bars, and ran the same checks on the hold
ECO'd block, which is handed over. It took 114 min 52 s, with ``make ci``
running beside it on a clean clone of the same commit for 20 min 11 s of
that; CI passed (5 steps passed, none failed).

The six released DEFs of the run equal those of run spare_freeze (SHA-256
ef0cb36d..., 3b09cc03... and d5368004... at 1.0 GHz, abdbd325...,
c8975fbb... and 03d98ca1... at 1.25 GHz), and the derivative's equal those
of run compact_signoff (cb186245... and b48a5853...). The RC correlation
wrote the three correlation records again: rcx/correlation.rst and
rcx/correlation_compact.rst equal the committed ones, and
rcx/correlation_1250.rst differs only in its header line, which has named
its own file since the correlation script took the level's name (commit
f8d423b); the regenerated file is committed after the run.

2. Results
==========

All eight sign-off runs gave SIGNOFF PASS with nothing open, the lock and
record checks among the passed ones::

    SIGNOFF PASS piautos_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_status_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS piautos_cce_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS piautos_cce_1250_status_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS piautos_cce_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS piautos_cce_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels

The ECOs took the same cells and nets as runs spare_freeze and
compact_signoff::

    1.0 GHz:   eco_hold: 29 delay cells inserted
               spares taken: 60 (6 flops), changed nets: 101
               status_route_check: PASS, 101 changed nets, no other net moved,
                 shapes changed only on M1 M2 M3 M4 M5 V1 V2 V3 V4
    1.25 GHz:  eco_hold: 15 delay cells inserted
               spares taken: 62 (6 flops), changed nets: 104
               status_route_check: PASS, 104 changed nets, no other net moved,
                 shapes changed only on M1 M2 M3 M4 M5 V1 V2 V3 V4
    compact:   eco_hold: 29 delay cells inserted

The project's own checks passed on the three blocks handed over::

    1.0 GHz and 1.25 GHz, each:
      scan_shift: 32 passed, 0 failed, 0 open
      reset_xcheck: 4 passed, 0 failed, 0 open
      floorplan: 54 passed, 0 failed, 0 open
      correlate: PASS (base block, hold ECO'd block, status ECO'd block)
      views: 29 passed, 0 failed, 0 open
    compact derivative, hold ECO'd block:
      scan_shift: 32 passed, 0 failed, 0 open
      reset_xcheck: 4 passed, 0 failed, 0 open (patched copy)
      floorplan: 53 passed, 0 failed, 0 open
      correlate: PASS (base block, hold ECO'd block)
      views: 29 passed, 0 failed, 0 open

From this release each block's shift SDC holds ``scan_en`` on the pins of
its buffer tree, and read alone in OpenSTA it clocks every register and
reads sign-off's worst setup and hold in shift mode::

    1.0 GHz:   scan_en held at 1 on 929 pins; 0 of 7533 registers unclocked; +645.4 / +12.1 ps
    1.25 GHz:  scan_en held at 1 on 942 pins; 0 of 7533 registers unclocked; +395.0 / +12.1 ps
    compact:   scan_en held at 1 on 965 pins; 0 of 7529 registers unclocked; +643.5 / +12.1 ps

3. Not Checked
==============

The release run does not run the project's bench runs outside the sign-off
bench, which ``make ci`` runs, nor the planted faults of tests/faults,
which were run one at a time (tests/faults/README.rst). The planted faults
of the status change ran inside the status ECO sign-offs.
