.. ==========================================================================
.. grade_measure.rst: release 1.2 and its RTL timed at 0.800 ns
.. ==========================================================================

=====================================================
Run grade_measure: Release 1.2 at 0.800 ns
=====================================================

1. Runs
=======

The 1.25 GHz grade keeps the function, macros, outline and port shares of
the 1.0 GHz grade and runs ``clk`` at 0.800 ns. Before any RTL change the
paths to fix were measured twice, and both lists are given below by unit
and path class. The endpoint lists come from scripts/endpoint_classes.py,
which reads either a sign-off timing run or the endpoint files that the
placement now writes.

.. table:: Measurement runs

   ==================  =======  ===========================================================
   Run                 Commit   What was timed
   ==================  =======  ===========================================================
   grade_measure       0d95c4e  The routed and ECO'd block of release 1.2 (DEF of the
                                release run of 30e4ff3), timed by ``signoff run
                                signoff/piautos_cce_1250.toml --only timing`` with the
                                grade's SDCs, SS and FF, both modes
   grade_place_stock   48806c7  Placement of the release 1.2 RTL at 0.800 ns with the
                                1.0 GHz grade's synthesis (every flavour), with the
                                endpoint files of 06fd6fc
   grade_place_first   06fd6fc  Placement of the release 1.2 RTL with the grade's flow
                                settings: flops in LVT, logic in LVT or RVT, no SLVT
                                before repair
   ==================  =======  ===========================================================

2. Release 1.2 at 0.800 ns
==========================

Only ``func`` at SS fails. 1,057 of 13,696 endpoints miss, by 57.9 ns in
all, and the worst is the staging read address at -156.8 ps, as the design
review foresaw (G1). ``shift`` keeps 340.0 ps at SS, and FF keeps 104.2 ps
in ``func``. Hold is unchanged by the period (12.1 ps at FF). No crossing
fails against the 0.8 ns bound, and no ``frag_*`` path fails.

.. table:: Failing endpoints of release 1.2 at 0.800 ns, func, SS

   ============  =========  =====  ==========  ===========================================================
   Unit          Class      Count  Worst (ps)  Worst endpoint, from
   ============  =========  =====  ==========  ===========================================================
   u_wb_out      register      53      -156.8  ``read_addr[31]``, from ``stage_rd_addr[0]``
   u_residual    register     518      -151.4  ``lane_result[7]``, from ``u_ptr_coder.pair_split``
   u_ptr_coder   register      40      -149.7  ``pair_bits_head[8]``, from ``gather_buf``
   u_scan        register     113      -147.3  ``s2_max[11]``, from ``scan_color_wd[106]``
   u_tile_ctrl   register      20      -137.1  ``g_slot[1].bits[4]``, from ``u_scan.scan_max[24]``
   u_ptr_coder   macro         16       -86.2  ``gather_entry1[6]``, from ``u_code_tab0`` ``rd_out[62]``
   u_packer      register     257       -84.7  ``acc[244]``, from ``fill[0]``
   u_stage_buf1  macro         21       -65.1  ``addr_in[5]``, from ``u_packer.tail_valid``
   u_stage_buf0  macro         16       -38.6  ``wd_in[11]``, from ``u_packer.tail_valid``
   u_code_tab1   macro          1       -30.3  ``addr_in[4]``, from ``u_ptr_coder.map_buf``
   u_wb_out      wb_*           2       -19.0  ``fill[1]``, from ``wb_ready``
   ============  =========  =====  ==========  ===========================================================

Most of these paths were repaired only as far as 1.0 GHz needed. The
placements below show how much of the list a synthesis and repair aimed
at 0.800 ns recover on the same RTL.

3. First Placement at 0.800 ns
==============================

Both placements of the release 1.2 RTL meet setup at SS with ideal
clocks. The table gives each unit and class within 40 ps (5% of the
period) of failing on the grade's settings.

.. table:: Placement of the release 1.2 RTL at 0.800 ns, grade settings, SS

   ============  =========  =====  ==========  ===========================================================
   Unit          Class      Count  Worst (ps)  Worst endpoint, from
   ============  =========  =====  ==========  ===========================================================
   u_scan        register      55        10.0  ``s2_max[21]``, from ``scan_color_wd[18]``
   u_tile_ctrl   register       8        13.4  ``tile_raw[1]``, from ``check_bits[2]``
   u_ptr_coder   macro          4        25.5  ``state[0]``, from ``u_code_tab0`` ``rd_out[238]``
   u_wb_out      wb_*          22        27.3  ``read_select[1][2]``, from ``wb_ready``
   ============  =========  =====  ==========  ===========================================================

The table below compares the two synthesis settings on the same RTL.

.. table:: Synthesis settings at 0.800 ns (placement, SS)

   ==================  ===========  ===========  =============  ==========  =========
   Run                 Setup (ps)   Hold FF      Cells (synth)  Area (um2)  SLVT
   ==================  ===========  ===========  =============  ==========  =========
   grade_place_stock   +11.5        -12.5        26,676         3,963.5     14.2%
   grade_place_first   +10.0        -14.9        26,968         3,982.5     0.0%
   ==================  ===========  ===========  =============  ==========  =========

The grade's settings cost 1.5 ps and 19 um2 and take SLVT out of
synthesis, so that only repair adds it. Hold at placement is with ideal
clocks and only shows what the tree and repair must mend.

4. RTL Work Taken From the Lists
================================

Every unit and class of the release 1.2 list was weighed against the
placement. The changes below are in the Encoder Specification, section 7.

.. table:: RTL work by path class

   ====================================  ==========================================================
   Path class                            Work
   ====================================  ==========================================================
   u_wb_out register (read address)      Word index added to the low six bits only, carry selects
                                         a copy of the upper bits incremented once per drain
   u_wb_out wb_* (ready, outputs)        Each select copy and the fill count take ``wb_ready``
                                         through a gate of their own with their own valid bit
   u_ptr_coder register and macro,       Table words registered ahead of the coding step, state
   u_code_tab1 macro, u_residual         loop holding only the selects, lane entries selected a
   register                              stage later, residual lanes split over two stages
   u_scan register (range tree)          No change. Placed at +10.0 ps and routed at +49.2 ps at
                                         the grade (run grade_first). A split would add a cycle between the scan's
                                         last write and the tile's descriptor, which the rate rule
                                         does not allow.
   u_tile_ctrl register (descriptor)     No change, for the same reason (+13.4 ps placed).
   u_packer register (merge) and         No change. The merge was measured as the plan asks and
   u_stage_buf0/1 macro                  does not miss at placement (not within 40 ps) or after
                                         routing (+59.1 ps).
   ====================================  ==========================================================

5. First Build of the Grade
===========================

Run grade_first built the grade at commit 0d95c4e, on the release 1.2 RTL
with only the writeback changes (staging read address and select copies),
to GDS in 1 min 24 s, and signed it off with ``signoff run
signoff/piautos_cce_1250.toml``. 28 checks passed. The ``record`` check
failed, because runs/signoff.csv had no row for the grade yet, which is
what that check requires of a first run.

.. table:: First build of the grade (sign-off, SS and FF)

   ==========================  ==========================================
   Figure                      Value
   ==========================  ==========================================
   Setup, func, SS             +39.9 ps, ``wb_ready`` to ``select_valid[6]``
   Hold, func, FF              +5.5 ps
   Power (TT)                  71.41 mW
   Cell area                   5,008.5 um2
   Mutants, coverage           Passed, the same two survivors
   ==========================  ==========================================

So the grade closed on the release 1.2 RTL with the writeback changes
alone. The coder changes of the plan were still made, because the coding
step and the lanes were the plan's known risks and the release list's
worst register paths, and the run of record for the frozen RTL is
grade_freeze.
