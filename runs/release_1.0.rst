.. ==========================================================================
.. release_1.0.rst: release run of piautos_cce 1.0
.. ==========================================================================

===============================
Run release_1.0: Release Run
===============================

1. Run
======

Release 1.0 was built by ``make signoff`` from a clean checkout of commit
1011103 beside the project's locked limits, with an empty HOME and eight
threads. The target rebuilt the block from the RTL to GDS, ran the whole
sign-off at the release bars (``--release``, nothing may be open), then the
scan shift through every chain of the final netlist, the four-state reset
check, the floorplan and scan check, the RC correlation, the hand-off
views with their check, and the records. It took about 20 minutes.

A first clean checkout of commit fc94613, built outside the project's
folder so that the lock could not be compared, gave the same verdict and
the same figures.

2. Results
==========

The sign-off gave SIGNOFF PASS with 29 checks passed and none open, the
lock and record checks among them. Every figure of the report equals that
of run signoff_closure but the simulation time, so the README's figures
are the release run's. Lines from its report::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
        pass setup/func/SS: 0.045656 ns (at least 0), wb_ready to u_wb_out.fill[2]$_SDFFE_PP0P_/D
        pass hold/func/FF: 0.008045 ns (at least 0), u_scan.scan_map_wd[2]$_DFF_P_/QN to u_map_buf0.u_macro/wd_in[2]
    PASS  record       19 of 19 items passed
    SIGNOFF PASS piautos_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the same layout::

    scan_shift: 32 passed, 0 failed, 0 open
    reset_xcheck: 4 passed, 0 failed, 0 open
    correlate: PASS
    views: 18 passed, 0 failed, 0 open

3. Not Checked
==============

The release run does not run the project's bench runs outside the sign-off
bench (random synchronizer latency, the descriptor proof, six and seven
lanes). ``make ci`` runs them, and passed on a clean checkout of commit
fc94613 with an empty HOME (5 passed, 0 failed). The hand-off views are
built and checked but not committed.
