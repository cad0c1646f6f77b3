.. ==========================================================================
.. spare_base.rst: both grades with spare cells, release 2.1 base
.. ==========================================================================

=====================================================
Run spare_base: Both Grades with Spare Cells
=====================================================

1. Runs
=======

Both grades were built from the RTL frozen for release 2.0 with the spare
cells of the Piautos-CCE Implementation Flow, section 13, by ``make eco``
and ``make GRADE=1250 eco`` at commit cba5645 on four threads. Each grade
reached GDS and its hold ECO without router violations. The ECO'd blocks
were then checked by partial sign-off runs and by the project's own checks.
No whole sign-off run was made, so the checks of section 5 stand open for
the release run.

.. table:: Layouts of the run

   ====================  ================  ============  ============
   Block                 DEF (SHA-256)     Placed cells  Spare cells
   ====================  ================  ============  ============
   1.0 GHz, base         1aece2c9...       36,125        364
   1.0 GHz, ECO          53fa3771...       36,160        364
   1.25 GHz, base        abdbd325...       37,327        364
   1.25 GHz, ECO         c8975fbb...       37,342        364
   ====================  ================  ============  ============

Placed cells are counted from the routed DEF without fill, decap, tap cells
and macros.

2. Cluster Among the Select Copies
==================================

The first build at commit 93fdc24 placed each cluster at the centre of its
group of registers. At 1.25 GHz the east cluster of the output queue,
wb2, landed at (221.7, 62.7) um, among the writeback select copies and the
fill count (x 214 to 221 um, y 55 to 66 um), beside ``wb_ready``'s pin at
y = 61.7 um. Global route then read 11.3 ps of setup at SS against 35.9 ps
in release 2.0, all of it on ``wb_ready`` paths::

    u_wb_out.read_select[3][2]$_SDFFE_PP0P_/D   986.839  998.125   11.286
    u_wb_out.read_select[3][1]$_SDFFE_PP0P_/D   986.482  998.115   11.633
    u_wb_out.read_select[3][0]$_SDFFE_PP1P_/D   986.302  998.079   11.777

The routed block kept 11.0 ps, and ``u_wb_out.read_select[5][2]`` was
under the hold margin at FF (11.5 ps) with 32.7 ps of setup, so the hold
ECO stopped on its setup floor::

    eco_hold: no delay cell at u_wb_out.read_select[5][2]$_SDFFE_PP0P_/D keeps 100.0 ps of setup

The fix at commit cba5645 keeps every cluster 8 um clear of the 44
registers that ``wb_ready`` reaches through logic (``clear`` in
flow/spare_cells.txt). wb2 moved to (231.9, 61.8) um and wb1 south of the
queue, and the grade read 30.9 ps at global route. The 1.0 GHz grade was
not hurt by the first places (63.6 ps routed), and both grades were built
again with the clearance.

3. Results
==========

The table below sets the sign-off figures of both ECO'd blocks against
release 2.0 (run grade_freeze). Slack is in ps.

.. table:: Sign-off figures of the ECO'd blocks

   ==============================  ===========  ===========  ===========  ===========
   Figure                          1.0 GHz 2.0  1.0 GHz 2.1  1.25 GHz     1.25 GHz
                                                             2.0          2.1
   ==============================  ===========  ===========  ===========  ===========
   Setup, func, SS                 +50.5        +65.3        +41.1        +36.5
   Setup, func, FF                 +173.4       +179.5       +133.4       +129.1
   Hold, func and shift, FF        +12.1        +12.1        +12.1        +12.1
   Setup, shift, SS                +619.0       +645.6       +408.6       +395.3
   ``clk`` skew                    --           33.8         --           29.3
   Hold ECO rounds, cells          2, 64        1, 35        1, 10        1, 15
   Placed cells                    35,444       36,160       36,705       37,342
   Cell area (um2)                 5,515.2      5,606.6      5,638.1      5,692.0
   ==============================  ===========  ===========  ===========  ===========

The worst setup path at 1.0 GHz is now the residual path's
``u_residual.tree_quads[189]`` (65.3 ps), and the ``wb_ready`` paths, the
worst of release 2.0, no longer lead. At 1.25 GHz the worst paths are::

    36.5 ps  u_residual.lane_result[113]  ->  u_residual.tree_quads[51]/D
    38.2 ps  wb_ready  ->  u_wb_out.read_select[9][2]/D
    39.0 ps  wb_ready  ->  u_wb_out.read_select[9][1]/D
    39.1 ps  wb_ready  ->  u_wb_out.fill_valid/D

The 1.25 GHz grade lost 4.6 ps against release 2.0 and keeps 0.4 ps over
the ECO configuration's setup goal (36.1 ps), which was set from the
release 2.0 base block. The loss is spread over the residual tree and the
``wb_ready`` paths, and was not traced to a single cluster.

The flow's own slack by stage is given below (setup at SS, hold at FF).

.. table:: Slack by stage, flow's estimates

   ============  ===============  ===============  ===============  ===============
   Stage         1.0 GHz 2.0      1.0 GHz 2.1      1.25 GHz 2.0     1.25 GHz 2.1
   ============  ===============  ===============  ===============  ===============
   Placement     +42.7 / -8.4     +41.1 / -6.3     -0.3 / -9.2      -4.8 / -9.1
   Clock tree    +42.9 / +12.0    +34.4 / +12.0    +30.1 / +12.0    +31.2 / +12.0
   Global route  +40.3 / +1.5     +56.9 / +10.1    +35.9 / +12.1    +30.9 / +12.1
   Routed        +41.5 / +3.8     +50.1 / +10.4    +33.7 / +11.5    +28.0 / +11.4
   ============  ===============  ===============  ===============  ===============

4. Checks
=========

The partial sign-off runs below passed at both grades, each with SIGNOFF
PARTIAL for the groups left out.

.. table:: Partial sign-off runs

   ====================================  ==========================  ==========================
   Groups                                1.0 GHz (build/signoff/)    1.25 GHz (build/signoff/)
   ====================================  ==========================  ==========================
   slack, electrical, clocks             spare_timing: 3 passed      spare_timing_1250: 3 passed
   equiv, rtl, structure, crossings,     spare_logic: 5 passed       spare_logic_1250: 5 passed
   frozen
   placement, routing, antenna           spare_layout: 2 passed      spare_layout_1250: 2 passed
   ====================================  ==========================  ==========================

The antenna check is not applicable, since the kit has no antenna rules.
The 364 spare cells add 51.8 um2 of the cell area.

``make check-floorplan-final`` passed 53 of 53 items at both grades, and
the distance from the farthest register of every unit to a cluster was
at most 21.3 um (u_wb_out, 1.0 GHz). ``make scan-shift-final`` passed 32
of 32 (16 chains, 7,517 flops) and ``make reset-xcheck`` 4 of 4 at both
grades. Each spare item of the floorplan check failed on its planted fault
in tests/faults and passed without it.

5. Not Run
==========

No whole sign-off run was made. The groups left out (bench, gatesim,
power, ir, drc, lvs, sdc, goals, record and the rest) stand for the
release run, and runs/signoff.csv was not renewed. The hand-off views and
the RC correlation were not built again with the spares.
