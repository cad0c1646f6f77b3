.. ==========================================================================
.. eco_hold.rst: hold ECO on the routed 1.0 block
.. ==========================================================================

=================================
Run eco_hold: Hold ECO
=================================

1. Run
======

The hold ECO (Piautos-CCE Implementation Flow, section 10) ran with
``make eco`` at commit 3b433e2 on the routed 1.0 database, which ``make
finish`` rebuilt with the DEF of the release run (SHA-256 119ec11e...). It
took two rounds. The rounds took 90 s and the final report and stream-out
18 s, on eight threads. ``signoff run signoff/piautos_cce_eco.toml
--record`` then took 12 min 45 s and gave SIGNOFF PASS, with 29 checks
passed and none open. Its figures are in runs/signoff.csv under
``piautos_cce_eco``.

The 1.0 layout had 181 endpoints under 12 ps of hold at FF, the same in
both modes. 174 are scan inputs driven straight from the neighbouring
flop of a chain, mostly in the writeback queue and the fragment input
entries. Four are fakeram data inputs (``wd_in`` of both pointer-map
buffers), and three are APB register data inputs fed from
``apb_pwdata``. With the timer gap of 0.1 ps, 211 endpoints were listed.

2. Results
==========

The sign-off report's lines::

    PASS  slack        42 of 42 items passed
        pass setup/func/SS: 0.045885 ns, wb_ready to u_wb_out.fill[2]$_SDFFE_PP0P_/D
        pass hold/func/FF: 0.01208 ns, u_wb_out.g_entry[2].word[213]$_DFF_P_/QN to u_wb_out.g_entry[1].word[213]$_DFF_P_/SI
        pass hold/shift/FF: 0.01208 ns, the same path
    PASS  frozen       6 of 6 items passed (ports, pins, outline, logic, placement, clock_tree: 0 changes)
    PASS  goals        7 of 7 items passed
        pass hold_slack_func_FF_ns: 0.01208 (at least 0.012)
        pass setup_slack_func_SS_ns: 0.045885 (at least 0.0407)
        pass cells_added: 214 (at most 262)
    SIGNOFF PASS piautos_cce_eco: 29 passed

The table below sets the sign-off figures of the ECO'd block against those
of 1.0 (run signoff_closure).

.. table:: Sign-off figures, 1.0 and ECO

   ==============================  ===========  ===========
   Figure                          1.0          ECO
   ==============================  ===========  ===========
   Hold, func and shift, FF        +8.0 ps      +12.1 ps
   Hold, func, SS / TT             +34.1 ps /   +34.1 ps /
                                   +21.2 ps     +21.2 ps
   Setup, func, SS / FF            +45.7 ps /   +45.9 ps /
                                   +170.6 ps    +170.4 ps
   Setup, shift, SS                +584.6 ps    +584.6 ps
   ``clk`` insertion SS, skew      230.2, 27.1  230.2, 27.1
   Placed cells                    31,493       31,707
   Cell area                       4,808.6 um2  4,824.2 um2
   Wire length                     293,563 um   293,741 um
   Power at TT                     56.94 mW     56.95 mW
   Static drop, worse rail         1.03%        1.03%
   Cells added, resized, moved     --           214, 0, 0
   Nets rerouted                   --           433
   ==============================  ===========  ===========

The tables below come from ``make eco-record``. Every endpoint that the
ECO took is timed on the 1.0 database and on the last round's, each on its
own extraction, in the router's timer, at both corners and in each mode.

.. table:: Endpoints under the margin and cells by round

   =====  ==================  ===================  ===========  ============
   Round  Under margin, func  Under margin, shift  Delay cells  Fill removed
   =====  ==================  ===================  ===========  ============
   1      211                 211                  211          256
   2      3                   3                    3            3
   after  0                   0
   =====  ==================  ===================  ===========  ============

Every delay cell is a BUFx2_ASAP7_75t_R, which reached the margin and
guard at each endpoint. The cells lie next to their loads, as the table
below shows by unit. The pointer-map buffers' pins lie on the macro
edge behind its keep-out, so those cells stand 4 to 9 um away.

.. table:: Delay cells by unit, distance from the load pin (um)

   ===========  =====  ======  =======
   Unit         Cells  Median  Largest
   ===========  =====  ======  =======
   u_wb_out     127    0.28    0.98
   u_frag_in    49     0.38    0.70
   u_tile_ctrl  23     0.28    0.65
   u_apb_regs   4      0.31    0.41
   u_map_buf0   3      4.36    4.39
   u_map_buf1   2      8.51    8.58
   u_packer     2      0.42    0.55
   u_scan       2      0.27    0.28
   u_cfg_cdc    1      0.33    0.33
   u_residual   1      0.31    0.31
   ===========  =====  ======  =======

.. table:: The 214 endpoints of the ECO, before and after

   =====  ======================  ======  ======
   Mode   Figure                  1.0     ECO
   =====  ======================  ======  ======
   func   Hold FF, worst (ps)     8.0     12.5
   func   Hold SS, worst (ps)     33.0    57.3
   func   Setup SS, worst (ps)    675.8   656.2
   func   Setup FF, worst (ps)    796.1   788.1
   func   Slew, largest (ps)      156.0   39.5
   func   Net load, largest (fF)  13.0    6.2
   shift  Hold FF, worst (ps)     8.0     12.5
   shift  Hold SS, worst (ps)     33.0    57.3
   shift  Setup SS, worst (ps)    4364.0  4334.5
   shift  Setup FF, worst (ps)    4679.1  4665.7
   shift  Slew, largest (ps)      156.0   39.5
   shift  Net load, largest (fF)  13.0    6.2
   =====  ======================  ======  ======

.. table:: Worst endpoints of 1.0 at FF, functional mode (ps)

   ========================================  ===========  ===========  ============  ============
   Endpoint                                  Hold FF 1.0  Hold FF ECO  Setup SS 1.0  Setup SS ECO
   ========================================  ===========  ===========  ============  ============
   u_map_buf0.u_macro/wd_in[2]               8.045        20.577       687.078       656.219
   u_apb_regs.escape_prefix[6]$_DFFE_PP_/D   9.387        20.445       1864.258      1835.548
   u_wb_out.g_entry[1].word[219]$_DFF_P_/SI  9.937        22.369       834.682       807.520
   u_wb_out.g_entry[2].word[121]$_DFF_P_/SI  10.195       22.669       835.601       808.393
   u_frag_in.g_entry[0].data[12]$_DFF_P_/SI  10.337       23.027       837.036       809.240
   u_apb_regs.escape_prefix[5]$_DFFE_PP_/D   10.338       21.525       1864.085      1835.015
   u_wb_out.g_entry[2].word[21]$_DFF_P_/SI   10.386       23.891       833.921       804.223
   u_wb_out.g_entry[0].word[225]$_DFF_P_/SI  10.511       23.092       833.580       805.830
   ========================================  ===========  ===========  ============  ============

The largest slew and load fell because the 1.0 values belong to the
pointer-map data inputs, whose long nets from the 1.0 hold cells now end
at the new cells. The record script classes the rerouted nets as below.
Sign-off counts 433, one fewer than these classes add up to, and the
difference was not traced.

.. table:: Nets rerouted

   ===================================  =====
   Nets                                 Count
   ===================================  =====
   Nets of the new cells' outputs       214
   Nets that feed a new cell, rerouted  212
   Other nets moved by the router       8
   ===================================  =====

The router moved eight other nets to make way: ``_00928_``, ``_01849_``,
``_06960_``, ``_07095_``, ``_14838_``, ``_14879_``, the clock leaf net
``clknet_leaf_2__07647_`` and the scan enable tree net
``scan_en_tree_scan_en_tree_2_1_net``. The clock tree check of [frozen]
passes, and the clock figures are unchanged to 0.1 ps.

doc/images/eco_cells.png marks the delay cells on the block.

3. Failed on the Way
====================

1. The first placement removed every fill cell within 1 um and one row of
   each new cell and let the placer legalize. It removed 1,133 fill
   cells for 181 new cells, and four of them moved across more than 12
   rows (one by 12.2 um), since no freed site was nearer. Each cell now
   takes the nearest stretch of fill itself. For the same 181 cells that
   removed 217 fill cells, the placer moved nothing, and the largest
   distance from a load pin was 8.4 um.
2. dont_touch on every other net did not stop the router from moving ten
   neighbouring nets. It also stayed in the database, so that the second
   round's insertion stopped on a held net. It was taken out.
3. The first round brought in ``u_map_buf1.u_macro/wd_in[11]`` at
   +1.0 ps, from +12.0 ps. Its hold cell also drove the same bit of the
   other pointer-map buffer, which took a delay cell, so the net fell from
   13.0 to 8.9 fF and its slew from 90 to 62 ps. The second round mended it, as the stop rule
   intends.
4. The first sign-off of the ECO, with endpoints listed under 12.0 ps,
   failed two checks. Hold at FF was +11.986 ps at
   ``u_wb_out.g_entry[2].word[81]$_DFF_P_/SI``, which the router's timer
   read at 12.0 ps or more, and the ECO's [frozen] table excepted 222
   names (the new cells, the new fill and every fill cell removed), all
   of which "match no change", since the frozen check passes fill by and
   allows added buffers. On 660 endpoints under 15 ps, sign-off's timer
   read from 0.044 ps below to 0.067 ps above the router's, with one APB
   input 9.8 ps above. The timer gap of 0.1 ps and an empty except list
   followed, and the second sign-off passed.

4. Not Checked
==============

The ECO's own timing covers the slow and fast corners only. Sign-off
times TT, where hold is +21.2 ps, as in 1.0. The fakeram views are
typical only, so the hold at the ``wd_in`` pins is an estimate. The
router's move of eight neighbouring nets is recorded but not prevented.
