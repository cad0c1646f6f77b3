.. ==========================================================================
.. release_1.2.rst: release note of piautos_cce 1.2
.. ==========================================================================

==============================
Piautos-CCE Release 1.2
==============================

1. Release
==========

Release 1.2 of ``piautos_cce`` keeps the RTL, constraints and floorplan of
1.1 and rebuilds the block on a layer table that is fitted to extraction
in every value. Release 1.1 gave every via of the table 1 ohm, calibrated
on endpoint arrival at global route. A net-by-net comparison of the
router's estimate with extraction found the late reading of the fitted
vias in capacitance: the router's global-route estimate scales each
layer's capacitance by factors of its own for lone and crowded wires, on
top of the table's mean. The table now carries those factors, fitted per
layer, and via values derived from the fitted per-via resistance and the
routed and estimated via counts (Piautos-CCE Implementation Flow,
section 7). The hold ECO ran again, unchanged, on the rebuilt base block,
and the block handed over is the ECO'd one.

``make signoff`` from a clean checkout rebuilds the base block to GDS, runs
the ECO, signs off both layouts at the release bars and runs the project's
own checks and the hand-off view check on the ECO'd block. The release
run, of commit 30e4ff3, gave SIGNOFF PASS on both layouts with nothing
open, the same layouts as run rc_derived, and the project's checks and the
view check passed (runs/release_1.2.rst).

2. Changes
==========

The table below lists what changed since 1.1.

.. table:: Changes since 1.1

   ===============================  ===============================================================
   Change                           Where
   ===============================  ===============================================================
   Net comparison                   rcx/net_compare.py, with probe estimates and extractions
                                    (rcx/estimate_nets.tcl, rcx/extract_nets.tcl) and the nets of
                                    the worst paths (rcx/path_nets.tcl)
   Derived via values               rcx/correlate.py: fitted resistance per via times routed over
                                    estimated count of each cut layer
   Estimate capacitance factors     Fitted per layer by rcx/correlate.py, applied by the router's
                                    hook (tools/estimate.tcl)
   Clock wire values                Fitted over the clock nets (written, not read by the router)
   Clock layers before the tree     flow/cts_pre.tcl sets M6 and M7 for the trunks, as global
                                    route does
   Clock report at global route     flow/grt_post.tcl
   ECO goals                        Setup at SS at least 38.2 ps, 5 ps under the new base's
   ``make signoff``                 Also runs the base block's RC correlation with its net
                                    comparison
   Bench clock drift                ``+apb_period_ns`` and ``+apb_phase_ns`` move ``apb_clk``;
                                    tb/runs_clock_drift.txt, for the study of mutant 100
   Mutant miter project run         ``make bench-mutant-miter``: the design and a copy with
                                    mutant 9 side by side under the bench (after the release
                                    commit)
   ===============================  ===============================================================

3. Sign-Off
===========

The table below gives the main figures of the block handed over, for 1.1
(run eco_hold) and 1.2 (run rc_derived).

.. table:: Main figures of the ECO'd block

   ====================================  ===================  ===================
   Figure                                1.1                  1.2
   ====================================  ===================  ===================
   Verdict                               SIGNOFF PASS         SIGNOFF PASS
   Setup slack, func, SS / FF            +45.9 / +170.4 ps    +43.2 / +174.2 ps
   Hold slack, func and shift, FF        +12.1 ps             +12.1 ps
   Hold slack, func, SS / TT             +34.1 / +21.2 ps     +38.0 / +21.2 ps
   ``clk`` insertion at SS, port skew    230.2 ps, 14.2 ps    218.2 ps, 18.2 ps
   Placed cells, cell area               31,707, 4,824 um2    32,416, 4,869 um2
   ECO cells added, moved, resized       214, 0, 0            35, 0, 0
   Power at TT on the workload           56.9 mW              56.9 mW
   Static drop, worse rail               1.03%                1.03%
   Global route against extraction, FF   +1.9% (1 ohm vias)   +4.5% (derived)
   Router violations, DRC, LVS           0, 0, pass           0, 0, pass
   ====================================  ===================  ===================

Setup at SS fell by 2.7 ps, inside the ECO goal's 5 ps. The base block
has 905 more hold cells from the flow's repair, which the derived via
values bring, since the placement and tree estimates read them too. The
ECO then took 35 cells instead of 214 (runs/rc_derived.rst, section 5).

4. Open Items
=============

The items below are open at this release, each with its figure in the
README and the integration notes.

- The fakeram views are typical only, so power, IR drop and the macros'
  timing, the hold at their data inputs among it, are estimates.
- The estimate reads the 200 worst endpoints up to 4.5% late at FF, most
  of it in the double-spaced clock trunks, which the table's factors,
  fitted to all nets, price high.
- The tree stage's skew rose from 25.5 to 35.0 ps against 1.1 with every
  new table, and the cause was not traced.
- Mutant 9 is unproved and no test kills it. Mutant 100 can't be caught by
  any sign-off run and is caught only by the synchronizer latency build
  (tb/README.rst, section 6.2).
- Read in OpenSTA, the shift SDC leaves the registers behind the clock
  gates untimed, because case analysis holds their test enable at 1.
