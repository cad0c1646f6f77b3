.. ==========================================================================
.. compact_signoff.rst: sign-off of the compact derivative
.. ==========================================================================

==========================================================
Run compact_signoff: Sign-Off of the Compact Derivative
==========================================================

1. Run
======

The compact derivative was built from a clean build folder with ``make
LEVEL=piautos_cce_compact`` on eight threads: the patched copy of the
sources, synthesis, the layout to GDS and the hold ECO. The base layout
came out with the DEF of run compact_spares (SHA-256 cb186245...). Both
layouts were then signed off with ``signoff run --record``, which wrote
their rows of runs/signoff.csv, and the project's checks ran on the ECO'd
block, which is handed over: ``make LEVEL=piautos_cce_compact
scan-shift-final reset-xcheck-status check-floorplan-final rc-correlation
rc-correlation-eco handoff records``.

The first sign-off of the ECO'd block, at commit ff083e3, failed its hold
goal by 0.06 ps: +11.94 ps at FF against at least 12, at
``u_apb_regs.escape_prefix[0]``, an input from ``apb_pwdata[0]``, which the
router's timer had read at +12.75 ps. The ECO's endpoint lists now count
port delays from sign-off's reference register (Piautos-CCE Implementation
Flow, section 14.4, commit 14553d4). The ECO then took 29 endpoints, that
one among them, and the sign-off of the result, with the checks and
records below, is of commit 14553d4 with the hand-off constraint change of
section 4 beside it (ECO'd DEF SHA-256 b48a5853...).

2. Sign-Off
===========

Both layouts gave SIGNOFF PASS at the derivative's limits, the ECO'd block
with every goal of signoff/piautos_cce_compact_eco.toml met::

    SIGNOFF PASS piautos_cce_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS piautos_cce_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

    goals      die_area_um2                 pass  22785 (at most 22790)
    goals      hold_slack_func_FF_ns        pass  0.012094 (at least 0.012)
    goals      hold_slack_shift_FF_ns       pass  0.012094 (at least 0.012)
    goals      setup_slack_func_SS_ns       pass  0.050068 (at least 0.0451)
    goals      cells_added                  pass  29 (at most 291)

The worst paths of the ECO'd block, from sign-off's reports::

    setup/func/SS   +50.1 ps  u_scan.scan_color_wd[161]$_DFF_P_/QN to u_scan.s2_min[5]$_DFF_P_/D
    setup/func/FF  +180.9 ps  wb_ready to u_wb_out.read_select[7][1]$_SDFFE_PP0P_/D
    hold/func/FF    +12.1 ps  u_residual.diff_value[213]$_DFF_P_/QN to u_residual.frag_list[18]$_DFF_P_/SI
    setup/shift/SS +643.5 ps  u_apb_regs.table_row[0]$_DFFE_PP_/QN to u_code_tab1.u_macro/addr_in[0]
    output_setup/func/SS +70.7 ps  u_wb_out.read_select[0][0]$_SDFFE_PP1P_/QN to wb_data[3]

The project's checks on the ECO'd block::

    scan_shift: 32 passed, 0 failed, 0 open
    reset_xcheck: 4 passed, 0 failed, 0 open
    floorplan: 53 passed, 0 failed, 0 open
    correlate: PASS (base block and hold ECO'd block)
    views: 29 passed, 0 failed, 0 open

3. Against the Released Block
=============================

The table below sets the derivative's block handed over against the
released 1.0 GHz block handed over (run spare_freeze, the status ECO'd
block). Both carry the same function, ``STATUS.OVERFLOW`` included.

.. table:: Compact derivative against the released 1.0 GHz block

   ====================================  ======================  ======================
   Figure                                Released 1.0 GHz        Compact derivative
   ====================================  ======================  ======================
   Die (um2), core (um)                  30,849, 241.920 x       22,785, 177.552 x
                                         120.960                 120.960
   Utilization at sizing, after ECOs     47.7%, 51.8%            64.9%, 70.1%
   Setup slack, func, SS / FF            +64.8 / +179.6 ps       +50.1 / +180.9 ps
   Hold slack, FF, both modes            +12.1 ps                +12.1 ps
   Synthesized cells                     29,088 (rtl/), 29,156   29,156 (patched copy)
                                         (patched copy)
   Placed cells, of them spares          36,404, 364             35,331, 355
   Cell area after routing (um2)         5,621                   5,549
   Hold ECO cells added                  29                      29
   SLVT share, final netlist             1.3%                    1.7%
   Power at TT, of it leakage            59.05, 1.05 mW          58.79, 1.05 mW
   Static drop, VDD / VSS                0.80% / 1.04%           0.80% / 1.06%
   ``clk`` insertion at SS, port skew    230.4 ps, 8.1 ps        225.7 ps, 14.5 ps
   ``clk`` skew over all registers       34 ps                   27.9 ps
   Global-route overflow                 17 gcells               9 gcells
   Mean use of M2 to M7, die             59.7%                   66.0%
   Wire length (um)                      310,364                 297,742
   ====================================  ======================  ======================

The derivative's sign-off figures are those of this run; the released
ones are from run spare_freeze and the README. Overflow counts the gcells
over their capacity in the global-route database, and the mean use is that
of the whole die, both from ``make records`` (build/compact/records/congestion.txt)::

    Layer          CHANNEL           CODER          PACKER             DIE
              mean    peak    mean    peak    mean    peak    mean    peak
    M2-M7    61.8%   91.7%   58.2%   87.3%   63.9%   91.8%   66.0%  100.0%

    Most crowded 10 um windows outside the macros (center, M2-M7 mean, fullest layer)
      (  39.0,   68.7) um   90.6%  M3  94.1%
      ( 147.3,   64.7) um   89.1%  M3  93.0%
      (  39.6,   57.9) um   88.4%  M7  94.5%

    Gcells over capacity: M2 4, M3 1, M4 4, M5 0, M6 0, M7 0

The crowded windows lie at the pin columns of the color and staging
buffers, as in run compact_first_route, which ended global route with 36
gcells over their adjusted capacity before the derivative's own table and
spare cells. The congestion map is doc/images/compact/congestion.png and
the layout doc/images/compact/layout.png.

The hand-off view check passed on the derivative's views, the shift SDC
among them with ``scan_en`` held on 965 pins of its buffer tree::

    PASS  views.outline               181.872 x 125.280  DIEAREA 181.872 x 125.280 um
    PASS  views.pins                  E 298 N 125 W 307  730 signal pins and 2 supplies
    PASS  views.sdc.shift.readback    +643.5 / +12.1 ps  a fresh session read the file alone
    PASS  views.sdc.shift.clocked     0 of 7529 unclocked
    PASS  views.budget.wb_out         margin 32.6 ps     297 ports, worst wb_data[3]

The release 2.1 form of the shift file, planted on the same views
(tests/faults/views_held_clock_gates.py), failed the check::

    FAIL  views.sdc.shift.readback    +643.5 / +12.1 ps  FF min all slack 12.094 ps, read back 13.9; ...
    FAIL  views.sdc.shift.clocked     7205 of 7529 unclocked 7205 of 7529 registers unclocked; 78 clock gate inputs held constant
    views: 27 passed, 2 failed, 0 open

A copy of the new file that drops the constant of one buffer of the
``scan_en`` tree (tests/faults/views_dropped_case.py, run after the release
run at commit 39a6a2e with the check's message reworded) failed on the
constants read back::

    FAIL  views.sdc.shift.readback    +643.5 / +12.1 ps  all case constants count 8420.0, read back 8396.0;
                                                         all case digest count 1900271909.0, read back 1529096863.0
    views: 28 passed, 1 failed, 0 open

4. Not Checked
==============

The derivative's bench, mutants and coverage ran inside both sign-offs on
the patched copy of the sources. The planted faults of tests/faults were
not run again here, except those named in the derivative's records.
