.. ==========================================================================
.. spare_freeze.rst: both grades of release 2.1, signed off
.. ==========================================================================

=================================================
Run spare_freeze: Both Grades of Release 2.1
=================================================

1. Runs
=======

Both grades were built from the RTL frozen for release 2.0 (commit 4df0226)
with the flow of commit 09feb8e: the spare cells of the Piautos-CCE
Implementation Flow, section 13, the hold repair on the guides at both
grades, and the metal-only status change of section 11 (run status_eco).
``make eco status-route-record`` and the same with ``GRADE=1250`` ran at 8
threads. The 1.0 GHz hold ECO'd DEF is byte for byte the one of a run at 4
threads. Each of the six layouts was then signed off with ``signoff run
... --record``, one after the other, with the configurations of commit
e064ae2, and the project's own checks ran on both blocks handed over.

.. table:: Layouts of the run

   ======================  ================  ============
   Block                   DEF (SHA-256)     Placed cells
   ======================  ================  ============
   1.0 GHz, base           ef0cb36d...       36,375
   1.0 GHz, hold ECO       3b09cc03...       36,404
   1.0 GHz, status ECO     d5368004...       36,404
   1.25 GHz, base          abdbd325...       37,327
   1.25 GHz, hold ECO      c8975fbb...       37,342
   1.25 GHz, status ECO    03d98ca1...       37,342
   ======================  ================  ============

Each grade took about five minutes from synthesis to the status ECO's GDS,
and each sign-off run 7 to 10 minutes.

2. Slack by Stage
=================

The table below gives each grade's slack by stage in the flow's own
estimates and extraction (ps). Both grades now repair hold once more on
the guides' estimate at global route.

.. table:: Slack by stage, run spare_freeze

   ============  ============  ============  ============  ============
   Stage         1.0 GHz SS    1.0 GHz FF    1.25 GHz SS   1.25 GHz FF
                 setup         hold          setup         hold
   ============  ============  ============  ============  ============
   Placement     +41.1         -6.3          -4.8          -9.1
   Clock tree    +34.4         +12.0         +31.2         +12.0
   Global route  +56.6         +12.2         +30.9         +12.1
   Routed        +51.1         +10.7         +28.0         +11.4
   ============  ============  ============  ============  ============

Placement hold is with ideal clocks. The 1.0 GHz grade's hold at global
route rose from 1.5 ps in release 2.0 to 12.2 ps, and its hold ECO took 29
cells against 64. The 1.25 GHz grade's took 15 against 10.

3. Stage Margins
================

The RC correlation of each base block judges the setup margin of global
route by slack band (runs/margins_2_1.rst). Both grades keep it.

.. table:: Losses from global route to extraction at SS, run spare_freeze

   ========  ==============  ==============  =============  ==========  ==============
   Grade     Largest loss    Under 100 ps    Share above    Max error   Max error
                                             100 ps         at SS       at FF
   ========  ==============  ==============  =============  ==========  ==============
   1.0 GHz   33.1 ps         4.8 ps          13.0%          +2.74%      +4.65%
   1.25 GHz  33.3 ps         8.8 ps          20.8%          +2.65%      +3.06%
   ========  ==============  ==============  =============  ==========  ==============

4. Sign-Off
===========

The table below gives each configuration's verdict and main figures.

.. table:: Sign-off of the six layouts, run spare_freeze

   ============================  =======  ==============  ============  ==========  ==========
   Configuration                 Checks   Setup SS / FF   Hold FF       Cells       Power (mW)
   ============================  =======  ==============  ============  ==========  ==========
   piautos_cce                   28 PASS  +64.8 / +179.6  +10.7         36,375      59.05
   piautos_cce_eco               29 PASS  +64.8 / +179.6  +12.1 (both)  +29         59.05
   piautos_cce_status_eco        30 PASS  +64.8 / +179.6  +12.1 (both)  0 changed   59.05
   piautos_cce_1250              28 PASS  +36.5 / +129.1  +10.5         37,327      73.51
   piautos_cce_1250_eco          29 PASS  +36.5 / +129.1  +12.1 (both)  +15         73.51
   piautos_cce_1250_status_eco   30 PASS  +36.5 / +128.7  +12.1 (both)  0 changed   73.51
   ============================  =======  ==============  ============  ==========  ==========

The hold ECO goals were set again from the 2.1 base blocks: setup at SS at
least the base less 5 ps (59.8 and 31.5 ps), hold at FF at least 12 ps in
both modes, and cells added at most 1% of the synthesized cells. The status
ECO goals were set from the hold ECO'd blocks the same way (59.8 and 31.5
ps), with no cell added, removed, moved or resized.

5. Against Release 2.0
======================

The table below compares the blocks handed over by release 2.0 (run
grade_freeze, the hold ECO'd blocks) with those of 2.1 (the status ECO'd
blocks).

.. table:: Release 2.1 against 2.0

   ================================  ==============  ==============  ==============  ==============
   Figure                            2.0, 1.0 GHz    2.1, 1.0 GHz    2.0, 1.25 GHz   2.1, 1.25 GHz
   ================================  ==============  ==============  ==============  ==============
   Setup slack, SS / FF (ps)         +50.5 / +173.4  +64.8 / +179.6  +41.1 / +133.4  +36.5 / +128.7
   Hold slack, FF, both modes (ps)   +12.1           +12.1           +12.1           +12.1
   Placed cells                      35,444          36,404          36,705          37,342
   Hold ECO cells                    64              29              10              15
   Utilization                       51.4%           51.8%           51.9%           52.1%
   Power at TT, leakage (mW)         58.9, 1.05      59.05, 1.05     73.4, 1.07      73.51, 1.07
   Static drop, VDD / VSS            0.80% / 1.04%   0.80% / 1.04%   0.99% / 1.28%   0.99% / 1.28%
   ``clk`` insertion at SS (ps)      226.8           230.4           229.4           244.2
   Clock skew, port skew (ps)        31.9, 16.6      34.2, 8.1       29.9, 13.3      29.3, 16.1
   ================================  ==============  ==============  ==============  ==============

6. Leakage
==========

Leakage at TT is read from each power run's own table of instances
(``scripts/leakage_by_flavour.py --run build/signoff/CONFIG``). The power
run reads every flavour's five Liberty files at TT, the power corner, and
the fakeram views, which are typical only.

.. table:: Leakage at TT by macro and flavour (mW), status ECO'd blocks

   ==========================  ==============  ==============
   Group                       1.0 GHz         1.25 GHz
   ==========================  ==============  ==============
   fakeram7_64x256 (6)         0.7734          0.7734
   fakeram7_64x21 (2)          0.2578          0.2578
   RVT logic                   0.0043           0.0036
   LVT logic                   0.0037           0.0083
   SLVT logic                  0.0067          0.0298
   Fill, decap and taps        0               0
   Total                       1.0459           1.0730
   ==========================  ==============  ==============

The macros hold 98.6% of the leakage at 1.0 GHz and 96.1% at 1.25 GHz. The 1.25 GHz grade's
logic leaks about 2.8 times as much as the 1.0 GHz grade's, mostly in
SLVT, which leaks about a hundred times as much as RVT per cell, but that
is 0.03 mW against the macros' 1.03 mW, so the total barely moves.

7. Project Checks
=================

.. table:: Project checks on the blocks handed over

   ==============================  ===================  ===================
   Check                           1.0 GHz              1.25 GHz
   ==============================  ===================  ===================
   Scan shift, every chain         32 of 32             32 of 32
   Four-state reset, patched RTL   4 of 4               4 of 4
   Floorplan, scan and spares      54 of 54             54 of 54
   RC correlation, base            PASS                 PASS
   RC correlation, ECO'd blocks    PASS, PASS           PASS, PASS
   Hand-off views                  27 of 27             27 of 27
   ==============================  ===================  ===================

The worst setup paths of the blocks handed over, from ``make records``
(build/records/paths.txt and build/grade_1250/records/paths.txt), are
below. The spare cells changed no path class: at 1.0 GHz the residual
tree, the scan unit's range tree and tile control's size check lead, and
at 1.25 GHz the residual tree and ``wb_ready``.

::

    1.0 GHz, setup, func, SS
         64.8 ps  u_residual.lane_frag_bits[0]  ->  u_residual.tree_quads[189]/D
         67.8 ps  u_scan.scan_color_wd[33]      ->  u_scan.s2_min[5]/D
         68.0 ps  u_tile_ctrl.check_bits[3]     ->  u_tile_ctrl.tile_raw[1]/D
    1.25 GHz, setup, func, SS
         36.5 ps  u_residual.lane_result[113]   ->  u_residual.tree_quads[51]/D
         38.0 ps  wb_ready                      ->  u_wb_out.read_select[9][2]/D
         38.9 ps  wb_ready                      ->  u_wb_out.fill_valid/D
    1.25 GHz, hold, func, FF, worst endpoint that is not a scan input
         12.6 ps  u_frag_in.beat_tile_addr[23]/QN  ->  u_scan.tile_addr[23]/D

8. Not Checked
==============

The fakeram views are typical only, so power, drop and the macros' timing
are estimates. The spare cells that the change did not take carry no
function, and no test reaches them beyond the scan chains.
