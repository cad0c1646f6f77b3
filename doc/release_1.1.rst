.. ==========================================================================
.. release_1.1.rst: release note of piautos_cce 1.1
.. ==========================================================================

==============================
Piautos-CCE Release 1.1
==============================

1. Release
==========

Release 1.1 of ``piautos_cce`` is release 1.0 with a hold ECO on its
routed database. The ECO added 214 delay cells (BUFx2_ASAP7_75t_R) at the
load pins of every fast-corner hold endpoint that was under the flow's
12 ps hold margin in ``func`` or ``shift``, and left every other cell in
its place and of its size. The RTL, constraints, flow scripts and settings
of 1.0 are unchanged, so that ``make finish`` rebuilds the 1.0 database
exactly, and the ECO is a script on that database (Piautos-CCE
Implementation Flow, section 10). The block handed over is the ECO'd one.

``make signoff`` from a clean checkout rebuilds 1.0 to GDS, runs the ECO,
signs off the 1.0 layout (signoff/piautos_cce.toml) and the ECO'd layout
(signoff/piautos_cce_eco.toml) at the release bars, one after the other,
and runs the project's own checks and the hand-off view check on the ECO'd
block. The release run, of commit 63a9766, gave SIGNOFF PASS on both
layouts with nothing open, and the project's checks and the view check
passed (runs/release_1.1.rst).

2. Changes
==========

The table below lists what changed since 1.0.

.. table:: Changes since 1.0

   ===============================  ===============================================================
   Change                           Where
   ===============================  ===============================================================
   Hold ECO, two rounds             ``make eco``, flow/eco.mk, flow/eco_*.tcl, run eco_hold
   ECO sign-off configuration       signoff/piautos_cce_eco.toml: the same limits, a [frozen]
                                    table against the 1.0 DEF and the ECO's goals
   Shared sign-off settings         signoff/piautos_cce.common.toml, included by both
                                    configurations
   Stand-alone hand-off SDC         One file per mode, every constraint resolved, no source
                                    and no machine path (flow/handoff_sdc.tcl)
   Liberty supply pins              VDD and VSS as ``pg_pin`` groups at each corner's voltage,
                                    every signal pin related to them (scripts/liberty_supplies.py)
   View check                       27 items, with the SDC and supply items and their planted
                                    faults (tests/faults)
   Floorplan check on a layout      Fill and decap cells are left out of the utilization, so the
                                    check also reads a routed DEF
   Fast-corner library note         tools/README.rst, section 5
   ===============================  ===============================================================

3. Sign-Off
===========

The table below gives the main figures of both layouts from their
sign-off runs (run eco_hold for the ECO'd block, release_1.0 for 1.0).

.. table:: Main figures

   ====================================  ===================  ===================
   Figure                                1.0                  1.1 (ECO)
   ====================================  ===================  ===================
   Verdict                               SIGNOFF PASS         SIGNOFF PASS
   Setup slack, func, SS / FF            +45.7 / +170.6 ps    +45.9 / +170.4 ps
   Hold slack, func and shift, FF        +8.0 ps              +12.1 ps
   Hold slack, func, SS / TT             +34.1 / +21.2 ps     +34.1 / +21.2 ps
   Clock-gating checks, SS setup / FF    +191.8 / +42.0 ps    +192.1 / +42.0 ps
   ``clk`` insertion at SS, port skew    230.2 ps, 14.2 ps    230.2 ps, 14.2 ps
   Placed cells, cell area               31,493, 4,809 um2    31,707, 4,824 um2
   Power at TT on the workload           56.9 mW              56.9 mW
   Static drop, worse rail               1.03%                1.03%
   Router violations, DRC, LVS           0, 0, pass           0, 0, pass
   Cells added, moved, resized           --                   214, 0, 0
   ====================================  ===================  ===================

4. Open Items
=============

The items below are open at this release, each with its figure in the
README and the integration notes.

- The fakeram views are typical only, so power, IR drop and the macros'
  timing, the hold at their data inputs among it, are estimates.
- The table's via resistance is calibrated on endpoint arrival, not
  fitted.
- Mutant 9 is thought equivalent with no proof, and mutant 100 is caught
  only by the project run with random synchronizer latency.
- The ECO's incremental route moved eight untouched nets, one of them a
  clock leaf net (runs/eco_hold.rst).
- Read in OpenSTA, the shift SDC leaves the registers behind the clock
  gates untimed, because case analysis holds their test enable at 1.
