.. ==========================================================================
.. release_2.1.rst: release note of piautos_cce 2.1
.. ==========================================================================

==============================
Piautos-CCE Release 2.1
==============================

1. Release
==========

Release 2.1 of ``piautos_cce`` prepares both grades for changes after
tape-out and makes one. Both grades are built again from the RTL frozen for
release 2.0 (commit 4df0226), with 364 spare cells in 28 clusters placed by
region along the data flow. The function change, ``STATUS.OVERFLOW``
(bit 3), is made as a metal-only ECO on each grade's routed, hold ECO'd
block, which is the block handed over. The bit records that the size bound
of the Encoder Specification, section 4.8, sent a tile uncompressed while
the tile's own ``FORCE_RAW`` was clear (section 4.9). It exists from this
release on, and software that wrote all ones to ``STATUS`` to clear
``MALFORMED`` now clears ``OVERFLOW`` too (Piautos-CCE Integration Notes).

rtl/ and tb/ stay as released. The change to the RTL, the model and the
bench is the patch eco/status.patch, which make applies to a copy of the
frozen sources. The base block of each grade is still built from rtl/,
and release 2.0 stays buildable from its own commit.

``make signoff`` from a clean checkout builds each grade to its base block,
its hold ECO and its status ECO, signs off the six layouts at the release
bars and runs the project's own checks and the hand-off view check on both
blocks handed over. Run spare_freeze gave SIGNOFF PASS on all six, with
nothing open (runs/spare_freeze.rst). The release run, of commit 19738aa,
gave SIGNOFF PASS on all six with the same DEFs, and the project's checks
and the view check passed at both grades (runs/release_2.1.rst).

2. Changes
==========

The table below lists what changed since 2.0.

.. table:: Changes since 2.0

   ===============================  ===============================================================
   Change                           Where
   ===============================  ===============================================================
   Spare cells                      flow/spare_cells.txt, flow/spare_cells.tcl, placed after the
                                    first global placement and stitched into the scan chains
   Floorplan and scan check         Count and mix by region, distance to every unit, ties, open
                                    outputs, clock and chain of every spare flop, spares taken
   STATUS.OVERFLOW                  eco/status.patch (RTL, model, bench), Encoder Specification,
                                    sections 4.9 and 10, Piautos-CCE Interface
   Cone mapping                     scripts/status_cones.py, ``make status-map``
   Metal-only route                 flow/status_route.tcl, scripts/status_splice.py,
                                    scripts/status_route_check.py, ``make status-route``
   Sign-off of the change           signoff/piautos_cce_status_eco.toml and
                                    signoff/piautos_cce_1250_status_eco.toml, with the planted
                                    faults of signoff/piautos_cce.status_faults.toml
   Hold at global route             Repaired again on the guides at both grades
   Setup margin rule                Judged by slack band in the RC correlation (runs/margins_2_1.rst)
   Leakage table                    scripts/leakage_by_flavour.py
   CI                               The patched copy's bench through its design description
   ===============================  ===============================================================

3. Sign-Off
===========

The table below gives the main figures of the block handed over, for
release 2.0 (run grade_freeze, the hold ECO'd blocks) and 2.1 (run
spare_freeze, the status ECO'd blocks).

.. table:: Main figures of the blocks handed over

   ====================================  ===================  ===================  ===================  ===================
   Figure                                2.0, 1.0 GHz         2.1, 1.0 GHz         2.0, 1.25 GHz        2.1, 1.25 GHz
   ====================================  ===================  ===================  ===================  ===================
   Verdict                               SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
   Setup slack, func, SS / FF            +50.5 / +173.4 ps    +64.8 / +179.6 ps    +41.1 / +133.4 ps    +36.5 / +128.7 ps
   Hold slack, func and shift, FF        +12.1 ps             +12.1 ps             +12.1 ps             +12.1 ps
   ``clk`` insertion at SS, port skew    226.8 ps, 16.6 ps    230.4 ps, 8.1 ps     229.4 ps, 13.3 ps    244.2 ps, 16.1 ps
   Placed cells, of them spares          35,444, none         36,404, 364          36,705, none         37,342, 364
   Hold ECO cells added                  64                   29                   10                   15
   Status ECO: spares taken, nets        --                   60, 101              --                   62, 104
   Power at TT, of it leakage            58.9, 1.05 mW        59.05, 1.05 mW       73.4, 1.07 mW        73.51, 1.07 mW
   Static drop, worse rail               1.04%                1.04%                1.28%                1.28%
   Router violations, DRC, LVS           0, 0, pass           0, 0, pass           0, 0, pass           0, 0, pass
   ====================================  ===================  ===================  ===================  ===================

4. Open Items
=============

The items below are open at this release, each with its figure in the
README.

- The fakeram views are typical only, so power, IR drop and the macros'
  timing are estimates.
- The 1.25 GHz grade's setup at SS fell from +41.1 to +36.5 ps with the spare
  cells.
- The change took 54 and 56 spare gates against the plan's estimate of
  about 13, and about half of the APB clusters' cells.
- The scan unit's range tree and tile control's descriptor were not
  re-pipelined, since a stage there would move the descriptor a cycle.
- Mutant 9 is unproved, mutant 99 is caught only by the synchronizer
  latency build, and mutant 20 of the patched copy changes no output at
  the ports.
- Read in OpenSTA, the shift SDC leaves the registers behind the clock
  gates untimed, because case analysis holds their test enable at 1.
