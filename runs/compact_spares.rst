.. ==========================================================================
.. compact_spares.rst: spare cells and check targets of the compact derivative
.. ==========================================================================

==========================================================
Run compact_spares: Spare Cells of the Compact Derivative
==========================================================

1. Runs
=======

The compact derivative was placed with ``make LEVEL=piautos_cce_compact
place`` on eight threads, first at commit 4860b3d with its spare table
still a copy of the released one, then with its own table (Piautos-CCE
Implementation Flow, section 13.7). The second layout was taken on to GDS
and its hold ECO with ``make LEVEL=piautos_cce_compact check-floorplan-final``,
and the checks and the picture below were run at commit da2f1fa, whose
layout inputs are those of the build. Both released grades were placed
again with the changed spare script and floorplan check.

2. Cause and Fix
================

The floorplan check held every level to 48 +/- 2% and 2:1, and read the
derivative as below, although its outline is right by construction::

    FAIL  floorplan.utilization   67.5 %   target 48 +/- 2, cells and macros at the floorplan over 21477 um2
    FAIL  floorplan.outline       1.468    core 177.552 x 120.960 um, target 241.920 x 120.960 um and 2 +/- 0.02

The check now takes the derivative's core, aspect ratio and utilization
from the ``[check]`` table of flow/floorplan_compact.toml, 67.6 +/- 2% at
the check's own count (Piautos-CCE Implementation Flow, section 5.1). The
released targets stay the default. A copy of the settings with the
released targets (tests/faults/floorplan_released_targets.py) fails with
the two lines above.

The released table on the derivative's core gave 28 clusters of 13 cells,
1.15% of the placed cells, and APB clusters too small for the change of
release 2.1, whose APB side filled every NAND2 and NOR2 of them and spilled
15 gates into other regions. The derivative's table has 23 clusters, and
its four APB clusters a mix of their own with twice the APB-side gates of
that change by master. The table below compares the two placements.

.. table:: Spare cells of the derivative, released table and own table

   ==============================  ==================  ==================
   Figure                          Released table      Own table
   ==============================  ==================  ==================
   Clusters                        28                  23
   Spare cells                     364                 355
   APB cluster                     13 cells, 10 gates  27 cells, 24 gates
   APB gates, NAND2/NOR2/INV       8/8/4               24/28/24
   Share of placed cells           1.15% (placement)   1.01% (routed)
   Farthest unit register (um)     18.1 (u_wb_out)     19.3 (u_packer)
   ==============================  ==================  ==================

3. Results
==========

The derivative with its own table routed with no router violation. The
hold ECO took one round and inserted 59 delay cells. The flow's own final
report reads as below (ps), before and after the hold ECO.

.. table:: Flow's final timing of the derivative

   ================  ==============  ==============
   Block             Setup SS / FF   Hold SS / FF
   ================  ==============  ==============
   Base              +34.9 / +170.5  +30.7 / +11.4
   Hold ECO          +34.9 / +170.5  +37.6 / +11.9
   ================  ==============  ==============

The routed base block holds 34,977 placed cells and the hold ECO'd block
35,036, each with 355 spares, and the cell area after the ECO is
5,560.3 um2, of which the spares take 46.9 um2.

The released 1.0 GHz placement built with the changed scripts is the file
of release 2.1, and so is the 1.25 GHz one::

    6a95cc6daa5bffb7786ae86e876447d444723539949ad22b49280af9d4797e53  build/flow/results/asap7/piautos_cce/base/3_place.def
    6a95cc6daa5bffb7786ae86e876447d444723539949ad22b49280af9d4797e53  release 2.1, 1.0 GHz
    17f4889b9dccaf8370cb8c691f388875c0f14cf2550a363f8128c06193028200  build/grade_1250/flow/results/asap7/piautos_cce/base/3_place.def
    17f4889b9dccaf8370cb8c691f388875c0f14cf2550a363f8128c06193028200  release 2.1, 1.25 GHz

The placement stage ran again in both builds (``changed: place.sha``), and
the spare report of the 1.0 GHz grade equals release 2.1's. The changed
picture script draws both released spare pictures byte for byte as they
are committed.

The derivative's table was also placed once on the released 1.0 GHz core,
which is 36% larger, to see how far its counts carry. Every check item
passed, with the farthest register at 24.9 um (u_residual) and 24.6 um
(u_wb_out). The released placement was then built again and gave the
release 2.1 file above.

4. Checks
=========

The floorplan check gave the results below.

.. table:: Floorplan check

   ========================================  ============  ===========  =======
   Layout                                    Items passed  Utilization  Outline
   ========================================  ============  ===========  =======
   Derivative, placed                        53 of 53      67.5%        1.468
   Derivative, hold ECO'd                    53 of 53      66.0%        1.468
   Derivative, placed, released targets      51 of 53      67.5%        1.468
   1.0 GHz, placed                           53 of 53      49.6%        2.000
   1.25 GHz, placed                          53 of 53      49.9%        2.000
   1.0 GHz, status ECO of release 2.1        54 of 54      49.7%        2.000
   1.25 GHz, status ECO of release 2.1       54 of 54      49.9%        2.000
   ========================================  ============  ===========  =======

The status ECO rows are the blocks handed over in release 2.1, read from
the release build with the change's mapping (``--taken``).

The derivative's spare items passed at placement and after the hold ECO,
with its 46 spare flops on their root clocks through the tree and on the
chains of their clocks. ``make LEVEL=piautos_cce_compact scan-shift-final``
passed 32 of 32 (16 chains, 7,513 flops). Each spare fault of the
floorplan check failed on the released 1.0 GHz placement as listed in
tests/faults, and on the derivative's, and passed without it.

.. figure:: ../doc/images/compact/spares.png
   :width: 100%

   Spare clusters of the derivative, run compact_spares.

5. Not Checked
==============

No sign-off run was made on the derivative, so its timing figures are the
flow's own. The derivative's floorplan, placement settings and layer table
are those of commit 4860b3d and will change, so the cluster places and
distances above hold for this layout only. The core side of the change
(16 and 17 gates in release 2.1) was not mapped again on the derivative,
and its tile and crossing clusters keep the released mix, which holds four
inverters against the eight that side took at 1.25 GHz.
