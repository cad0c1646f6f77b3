.. ==========================================================================
.. grade_freeze.rst: both grades on the frozen RTL of release 2.0
.. ==========================================================================

=====================================================
Run grade_freeze: Both Grades on the Frozen RTL
=====================================================

1. Runs
=======

The RTL was frozen for release 2.0 at commit 4df0226, after the changes of
the Encoder Specification, section 7 (table words registered, coding step
in R+3, subtraction stage, the staging read address and the writeback
select copies). Both grades were built from it with ``make eco`` and ``make
GRADE=1250 eco``, with the layer table fitted again at commit 8afcb18 and
the ECO settings of commit decec4d, which gave the same DEFs. Each base
block and each ECO'd block was then signed off with ``signoff run ...
--record``, and the project's own checks ran on both grades.

.. table:: Layouts of the run

   ====================  ================  ================
   Block                 DEF (SHA-256)     Placed cells
   ====================  ================  ================
   1.0 GHz, base         773f3ea1...       35,380
   1.0 GHz, ECO          9e8c8075...       35,444
   1.25 GHz, base        6044177b...       36,695
   1.25 GHz, ECO         9382039b...       36,705
   ====================  ================  ================

The whole chain from synthesis to the ECO'd GDS took about three minutes
a grade on six threads. Each sign-off run took 8 to 10 minutes.

2. Placed Timing at the RTL Freeze
==================================

Placed timing of the frozen RTL at the 1.25 GHz grade, with scan, clock
gates, 5% OCV and 30 ps of uncertainty, was -0.3 ps at SS (2 endpoints,
-0.6 ps in all), within the 40 ps (5% of the period) that the plan asks
before freeze. The 1.0 GHz grade placed at +42.7 ps. The path classes of
run grade_measure all met after the tree: the worst register paths of the
grade are now the scan unit's range tree (``s2_min``, ``s2_max``) and the
coder's code finish, each with 35 to 45 ps at global route.

3. Layer Table
==============

On the frozen RTL the release 1.2 table read the 1.0 GHz grade's 200 worst
endpoints up to 6.36% late at FF (8 endpoints over 5%, all ``wb_data``),
and the 1.25 GHz grade's M3 capacitance 5.3% high. The late endpoints
share a 147 um clock net (``clknet_leaf_13_clk``) whose capacitance the
estimate read at 21.8 fF against 18.2 fF extracted. ``make rc-correlation
RC_FIT=--write`` on the 1.0 GHz layout moved the per-layer C by at most
1.6% and the via values by up to 8%, and both grades were rebuilt on it.

.. table:: RC correlation before and after the refit (max error of the 200 worst endpoints)

   ===============  ==================  ==================  ==================  ==================
   Grade            SS before           FF before           SS after            FF after
   ===============  ==================  ==================  ==================  ==================
   1.0 GHz          +3.17%              +6.36%              +2.21%              +3.26%
   1.25 GHz         +2.98% (ECO'd)      +5.76% (ECO'd)      +2.17%              +3.73%
   ===============  ==================  ==================  ==================  ==================

Per-layer R is within 0.1% and C within 1.6% (1.0 GHz) and 2.1% (1.25
GHz) of the fit on each grade's own layout. rcx/correlation.rst and
rcx/correlation_1250.rst hold the records.

4. Hold at Global Route
=======================

The first build of the grade on the frozen RTL kept 12.0 ps of hold at FF
after the tree, 2.3 ps at global route and -0.02 ps routed, at
``u_map_buf0.u_macro/wd_in[17]``. The repair at global route had resized
that endpoint's hold cell from HB3xp67 in RVT to HB1xp67 in SLVT while it
sized every cell for slack and area, and then judged hold on its live
routes, which read the cell's 12 fF net to the macro short. A hold margin
of 22 ps took 5,010 hold cells after the tree instead of 2,668, could not
reach its margin and left 3.7 ps routed. Repairing hold once more on the
guides' estimate took 225 cells and left 12.1 ps at global route and
11.2 ps routed, and the grade keeps it (Piautos-CCE Implementation Flow,
section 12).

5. Sign-off of the Base Blocks
==============================

Both base blocks gave SIGNOFF PASS with 28 checks passed and none open.
The report lines of the slack check::

    piautos_cce       setup/func/SS +50.5 ps   hold/func/FF +2.3 ps
    piautos_cce_1250  setup/func/SS +41.1 ps   hold/func/FF +11.5 ps

Hold at FF of both is under the 12 ps margin, so each grade takes its hold
ECO. The ECO goals were set from these figures: setup at SS at least
45.5 ps and 36.1 ps, and at most 290 and 300 cells (1% of 29,088 and
30,013 synthesized cells).

6. Writeback Paths Through the Select Copies
============================================

The ready path ends at each select copy and the output path starts there,
so their sum is what the copies' clock cannot move. The table gives the
time used by each on the extracted base blocks at SS, out of the cycle
left to the block (the period less the 65% budget and 30 ps), from
rcx/wb_paths.tsv of ``make rc-correlation``.

.. table:: Ready and output paths by select copy at SS (ps)

   ==========  ===========  ===========  ============  ==========  ==========
   Grade       Worst copy   Ready used   Output used   Sum         Available
   ==========  ===========  ===========  ============  ==========  ==========
   1.0 GHz     4            267.2        270.1         537.3       640.0
   1.25 GHz    2            210.2        196.1         406.3       500.0
   ==========  ===========  ===========  ============  ==========  ==========

At 1.25 GHz the ten copies sum to 378.3 to 406.3 ps, 94 ps under the 500 ps
of the review (G3). Release 1.2 used about 520 ps at 1.0 GHz (275 + 245).

7. Clock Tree by Stage
======================

Insertion at SS (late) and FF (early) and skew over the group, from the
flow's reports after the tree, at global route and routed
(scripts/clock_by_stage.py, ps).

.. table:: Core clock by stage

   ========  ========  ====================  ==========  ========  ==========  ========
   Grade     Stage     Group                 SS insert   SS skew   FF insert   FF skew
   ========  ========  ====================  ==========  ========  ==========  ========
   1.0 GHz   Tree      all registers         255.7       34.8      131.3       20.2
   1.0 GHz   Global    all registers         247.6       37.8      127.8       22.9
   1.0 GHz   Routed    all registers         245.3       36.2      126.0       21.0
   1.0 GHz   Routed    port registers        245.9       29.8      127.4       16.4
   1.25 GHz  Tree      all registers         258.8       37.9      131.9       17.9
   1.25 GHz  Global    all registers         249.6       32.0      128.0       18.7
   1.25 GHz  Routed    all registers         247.8       33.2      126.6       17.9
   1.25 GHz  Routed    port registers        252.6       29.4      129.9       15.3
   ========  ========  ====================  ==========  ========  ==========  ========

Sign-off reads the mean ``clk`` arrival at the port registers as 226.8 ps
(1.0 GHz) and 229.4 ps (1.25 GHz) at SS, skew over all ``clk`` registers
as 31.9 and 29.9 ps, port register skew as 16.6 and 13.3 ps, and the
worst clock slew as 41.6 and 27.0 ps.

8. Power and IR Drop
====================

Power comes from sign-off on the bench's workload at TT, with leakage
shown apart. The fakeram figures are the Liberty's clock pin power and the
specification's macro power, so they are estimates.

.. table:: Power and static IR drop of the base blocks

   ====================  ==========  ==========  ==========
   Figure                1.0 GHz     1.25 GHz    Release 1.2
   ====================  ==========  ==========  ==========
   Total (mW)            58.86       73.42       56.86
   Internal (mW)         31.12       39.05       29.52
   Switching (mW)        6.83        8.45        6.44
   Leakage (mW)          1.05        1.07        1.05
   Clock network (mW)    3.57        4.50        2.89
   Macros (mW)           44.47       55.42       44.43
   IR drop VDD           0.80%       0.99%       0.79%
   IR drop VSS           1.04%       1.28%       1.03%
   ====================  ==========  ==========  ==========

Power rises 24.7% with the clock, and the drop stays under the 2% limit, so
the grid is kept. Leakage is at TT, sign-off's power corner. It hardly
moves (1.05 and 1.07 mW) although the grade holds 18.3% LVT and 7.3% SLVT
cells against 6.5% and 2.0%, which was not traced further.

9. Hold ECOs and Their Sign-off
===============================

Each grade's hold ECO ran with the settings of the Piautos-CCE
Implementation Flow, section 10. The 1.0 GHz grade's took two rounds and
64 delay cells (58 and 6), the 1.25 GHz grade's one round and 10 cells,
all of the latter at scan inputs. Both ECO'd blocks gave SIGNOFF PASS with
29 checks passed, ``frozen`` among them, and none open.

.. table:: Sign-off of the ECO'd blocks against their goals

   ===============================  ==================  ==================
   Figure                           1.0 GHz             1.25 GHz
   ===============================  ==================  ==================
   Setup, func, SS (goal)           +50.5 ps (45.5)     +41.1 ps (36.1)
   Setup, func, FF                  +173.4 ps           +133.4 ps
   Hold, func and shift, FF (goal)  +12.1 ps (12.0)     +12.1 ps (12.0)
   Setup, shift, SS                 +619.0 ps           +408.6 ps
   Cells added (goal)               64 (290)            10 (300)
   Placed cells                     35,444              36,705
   Cell area                        5,515.2 um2         5,638.1 um2
   Utilization                      51.5%               51.9%
   Mutants, control mutants         96.7%, 95.0%        96.7%, 95.0%
   ===============================  ==================  ==================

The worst setup path of both grades is ``wb_ready`` to the fill count and
the select copies (``u_wb_out.fill[1]`` at 1.0 GHz). The hand-off views of
both grades passed their check, 27 of 27 each, and the project's scan shift
(32 of 32), reset (4 of 4) and floorplan checks (27 of 27) passed at both.

10. Worst Paths of the 1.25 GHz Grade
=====================================

The excerpt below comes from ``make GRADE=1250 records``
(scripts/path_excerpts.py on the ECO'd block's sign-off run). The five
worst setup paths::

     41.1 ps  wb_ready  ->  u_wb_out.read_select[2][2]/D
     41.2 ps  wb_ready  ->  u_wb_out.read_select[2][1]/D
     41.6 ps  wb_ready  ->  u_wb_out.read_select[4][1]/D
     42.3 ps  wb_ready  ->  u_wb_out.read_select[4][2]/D
     43.6 ps  u_residual.lane_frag_bits[0]  ->  u_residual.tree_quads[61]/D

The known-risk paths, each at its worst endpoint::

  wb_ready to fill count and output select        41.1  u_wb_out.read_select[2][2]/D
  staging read address                           129.1  u_wb_out.read_addr[23]/D
  staging read enable (ce_in)                    100.7  u_stage_buf0.u_macro/ce_in
  output select to wb_data                        72.6  wb_data[65]
  coding step, next state                        111.9  u_ptr_coder.state[3]/D
  coding step, lane 1 state and lengths          135.1  u_ptr_coder.gather_length1[0]/D
  code finish, split and head bits                74.9  u_ptr_coder.pair_bits_head[8]/D
  residual lanes                                 155.3  u_residual.lane_result[204]/D
  scan range tree                                 47.5  u_scan.s2_min[12]/D

The staging read address went from -156.8 ps (release 1.2 timed at
0.800 ns, run grade_measure) to +129.1 ps, and the coding step's next
state from -136.3 ps (``step_first`` to ``state[1]``, the same run) to
+111.9 ps.
