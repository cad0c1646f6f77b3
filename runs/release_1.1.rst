.. ==========================================================================
.. release_1.1.rst: release run of piautos_cce 1.1
.. ==========================================================================

===============================
Run release_1.1: Release Run
===============================

1. Run
======

Release 1.1 was built by ``make signoff`` from a clean checkout of commit
63a9766 beside the project's locked limits, with an empty HOME and eight
threads. The target rebuilt the 1.0 block from the RTL to GDS, ran the
hold ECO on it, ran the whole sign-off of the 1.0 layout and then of the
ECO'd layout at the release bars (``--release``, nothing may be open),
then on the ECO'd block the scan shift through every chain of its netlist,
the four-state reset check, the floorplan and scan check, the RC
correlation, the hand-off views with their check, and the records. It
took 29 min 54 s.

The 1.0 DEF of the run equals that of release 1.0 (SHA-256 119ec11e...),
and the ECO'd DEF equals that of run eco_hold (3e93bf13...). Every figure
of the ECO'd block's report equals run eco_hold's but the simulation time.

2. Results
==========

Both sign-off runs gave SIGNOFF PASS with nothing open. Lines from their
reports::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
        pass setup/func/SS: 0.045656 ns, wb_ready to u_wb_out.fill[2]$_SDFFE_PP0P_/D
        pass hold/func/FF: 0.008045 ns, u_scan.scan_map_wd[2]$_DFF_P_/QN to u_map_buf0.u_macro/wd_in[2]
    PASS  record       19 of 19 items passed
    SIGNOFF PASS piautos_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed
    PASS  slack        42 of 42 items passed
        pass setup/func/SS: 0.045885 ns, wb_ready to u_wb_out.fill[2]$_SDFFE_PP0P_/D
        pass hold/func/FF: 0.01208 ns, u_wb_out.g_entry[2].word[213]$_DFF_P_/QN to u_wb_out.g_entry[1].word[213]$_DFF_P_/SI
        pass hold/shift/FF: 0.01208 ns, the same path
    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS piautos_cce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO took the same two rounds as run eco_hold::

    eco_endpoints: func, 211 endpoints under 12.1 ps hold at the fast corner
    eco_hold: 211 delay cells inserted
    eco_hold: 256 fill cells removed
    eco_hold: round 2, 3 endpoints listed
    eco: 2 rounds, no endpoint under the margin

The project's own checks on the ECO'd block::

    scan_shift: 32 passed, 0 failed, 0 open
    reset_xcheck: 4 passed, 0 failed, 0 open
    floorplan: 27 passed, 0 failed, 0 open
    correlate: PASS (200 worst endpoints within 2.92% at SS, 1.90% at FF)
    views: 27 passed, 0 failed, 0 open

3. Not Checked
==============

The release run does not run the project's bench runs outside the sign-off
bench (random synchronizer latency, the descriptor proof, six and seven
lanes), which ``make ci`` runs. The hand-off views are built and checked
but not committed. The ECO's own timing covers the slow and fast corners,
and sign-off the typical one as well.
