.. ==========================================================================
.. release_3.0.rst: release note of piautos_cce 3.0
.. ==========================================================================

==============================
Piautos-CCE Release 3.0
==============================

1. Release
==========

Release 3.0 adds a compact derivative of the 1.0 GHz grade,
``piautos_cce_compact``, for a cost-reduced part whose render backend row
keeps its height and gives up width. It is the release 2.1 function at
1.0 GHz, ``STATUS.OVERFLOW`` included, on a core of 177.552 x 120.960 um
(die 181.872 x 125.280 um, 22,785 um2), sized for 65% utilization against
the grades' 48% (Piautos-CCE Encoder Specification, section 11.1). It is
synthesized from the patched copy of the sources that make writes from
eco/status.patch, so the status bit is ordinary logic in it, and its block
handed over is its hold ECO'd block. It is the first later block laid out
on the released technology set-up, by the flow document's procedure for
later blocks (Piautos-CCE Implementation Flow, sections 9 and 14).

The two grades of release 2.1 are unchanged: rtl/, tb/, eco/status.patch,
every released configuration, table and list keep their contents, and the
six released layouts come out with the DEFs of run spare_freeze.

From this release the shift SDC of every block handed over times every
register in OpenSTA (Piautos-CCE Integration Notes, section 4), and the
hand-off check counts unclocked registers.

``make signoff`` from a clean checkout builds and signs off the eight
layouts at the release bars and runs the project's own checks and the
hand-off view check on the three blocks handed over. Run
compact_signoff gave SIGNOFF PASS on the derivative's two layouts with
every goal met (runs/compact_signoff.rst). The release run, of commit
815ca0d, gave SIGNOFF PASS on all eight layouts with the six released DEFs
of run spare_freeze, and the project's checks and the view check passed on
the three blocks handed over (runs/release_3.0.rst).

2. Changes
==========

The table below lists what changed since 2.1.

.. table:: Changes since 2.1

   ===============================  ===============================================================
   Change                           Where
   ===============================  ===============================================================
   Level selection                  ``make LEVEL=piautos_cce_compact``, build/compact, the files of
                                    each level (Implementation Flow, section 14.1)
   Floorplan of the derivative      flow/floorplan_compact.toml, read by flow/floorplan.py
                                    (section 14.2)
   Floorplan check targets          Per level, the ``[check]`` table; planted fault
                                    tests/faults/floorplan_released_targets.py
   Layer table and margins          rcx/layer_rc_compact.tcl, rcx/correlation_compact.rst,
                                    flow/compact.mk (section 14.3)
   Spare cells                      flow/spare_cells_compact.txt, 23 clusters, APB mix from the
                                    2.1 change (section 13.7)
   Feed points, crossings           signoff/piautos_cce_compact.common.toml
   Sign-off                         signoff/piautos_cce_compact.toml and
                                    signoff/piautos_cce_compact_eco.toml
   Scan stitching                   No chain ends on a synchronizer's first stage, by name
   Hold ECO endpoint lists          One corner a session for the derivative (section 14.4)
   Hand-off shift SDC               ``scan_en``'s constant held on its buffer tree, clock gates
                                    free; ``views.sdc.MODE.clocked``; planted fault
                                    tests/faults/views_held_clock_gates.py
   CI                               The derivative's flow through placement, its early sign-off
                                    and its floorplan check (``ci-compact``)
   ===============================  ===============================================================

3. Sign-Off
===========

The table below gives the main figures of the three blocks handed over:
the two grades' status ECO'd blocks of run spare_freeze, unchanged since
2.1, and the derivative's hold ECO'd block of run compact_signoff.

.. table:: Main figures of the blocks handed over

   ====================================  ===================  ===================  ===================
   Figure                                1.0 GHz              1.25 GHz             Compact derivative
   ====================================  ===================  ===================  ===================
   Verdict                               SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
   Die (um2)                             30,849               30,849               22,785
   Setup slack, func, SS / FF            +64.8 / +179.6 ps    +36.5 / +128.7 ps    +50.1 / +180.9 ps
   Hold slack, func and shift, FF        +12.1 ps             +12.1 ps             +12.1 ps
   ``clk`` insertion at SS, port skew    230.4 ps, 8.1 ps     244.2 ps, 16.1 ps    225.7 ps, 14.5 ps
   Placed cells, of them spares          36,404, 364          37,342, 364          35,331, 355
   Hold ECO cells added                  29                   15                   29
   Power at TT, of it leakage            59.05, 1.05 mW       73.51, 1.07 mW       58.79, 1.05 mW
   Static drop, worse rail               1.04%                1.28%                1.06%
   Router violations, DRC, LVS           0, 0, pass           0, 0, pass           0, 0, pass
   ====================================  ===================  ===================  ===================

4. Open Items
=============

The items below are open at this release, each with its figure in the
README.

- The fakeram views are typical only, so power, IR drop and the macros'
  timing are estimates.
- The derivative's 200 worst endpoints at FF read up to 4.88% apart between
  global route and extraction, near the 5% limit.
- The derivative's routing layers are fuller (M2 to M7 at 66.0% over the
  die against 59.7%), and its setup at SS is +50.1 ps against +64.8 ps.
- The derivative's hold ECO times its endpoint lists one corner a session;
  the released grades keep the session that built their frozen layouts.
- The 1.25 GHz grade's setup at SS fell from +41.1 to +36.5 ps with the spare
  cells.
- The 2.1 change took 54 and 56 spare gates against the plan's estimate of
  about 13, and about half of the APB clusters' cells.
- The scan unit's range tree and tile control's descriptor were not
  re-pipelined, since a stage there would move the descriptor a cycle.
- Mutant 9 is unproved, mutant 99 is caught only by the synchronizer
  latency build, and mutant 20 of the patched copy changes no output at
  the ports.
