.. ==========================================================================
.. signoff_first.rst: first sign-off run on the routed block
.. ==========================================================================

=====================================
Run signoff_first: first sign-off
=====================================

1. Run
======

Sign-off ran on the routed block of run layout_first at commit 67056e4,
with every group but function (``--only logic,timing,layout,decks,project``).
It took 14 minutes.

.. table:: Results

   ============  =======  ===============================================================
   Check         Result   Note
   ============  =======  ===============================================================
   slack         PASS     Setup 37.7 ps at SS, hold 8.6 ps at FF
   clocks        PASS     Skew 17.4 ps, port registers 10.7 ps, clock slew 23 ps
   routing       PASS     No router violation, no open or short
   drc           PASS     No violation
   lvs           PASS     Metal and vias traced to every pin
   structure     FAIL     5 unread inputs not listed
   crossings     FAIL     556 crossings with no entry
   power, ir     ERROR    Workload failed on the final netlist
   goals         ERROR    No bench figures in this run
   record        ERROR    runs/signoff.csv missing
   ============  =======  ===============================================================

2. Causes and fixes
===================

The unread inputs were ``apb_paddr[1:0]`` and ``apb_pprot``, which the
registers do not decode. They are now listed under ``[[allow]]`` with that
reason. The crossings are the toggle synchronizers of the three handshakes,
the data they qualify, and the two reset inputs. Each is now listed with its
scheme, and the core side's synchronizers with the link delay flop that
holds them clear after a reset as ``gated_by``. A rerun of structure and
crossings passed both.

The workload failed at cycle 0 on the final netlist::

    BENCH FAIL at 0.500 ns (cycle 0): scan_out ffff in functional mode

The bench expected the scan outputs at 0, which holds in the RTL, where they
are tied low, but not in the netlist, where layout stitches the chains onto
them. The scan outputs are ports added by layout, which sign-off does not
compare, so the bench no longer checks them.

The goals and record items need a whole run, which run signoff_full gives.
