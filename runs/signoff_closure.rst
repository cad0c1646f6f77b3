.. ==========================================================================
.. signoff_closure.rst: sign-off of the gated block
.. ==========================================================================

=========================================
Run signoff_closure: Gated Block Sign-Off
=========================================

1. Run
======

The block with core clock gating (run clock_gating), the reset change of
the second review, the closed testbench holes and the flow settings of run
grt_estimates was built from synthesis to GDS on eight threads and signed
off with ``signoff run signoff/piautos_cce.toml --record``. The sign-off
gave SIGNOFF PASS with 28 checks passed and none open, and renewed
runs/signoff.csv. The RTL and bench are those of commit 65469f7, and the
layout that of run gated_vias.

Three layouts came before it. Run gated_trial (commit 0d73a41) failed
only the slew check, at a hold cell (HB1xp67) that drove both color
buffers' write enables at 366 ps against 320 ps. Hold repair at global
route follows the stage's last repair_design, so flow/grt_post.tcl now runs
repair_design again with a 20% slew and capacitance margin and routes the
changed nets before the guides are written. The next two layouts passed
every layout and timing check, and were rebuilt only for the RC
correlation (runs gated_table2 and gated_rules in run grt_estimates).

2. Results
==========

The table below sets the closed block against the first signed-off block
(run signoff_full, commit 1e40066).

.. table:: Sign-off figures

   ====================================  ==============  ===============
   Figure                                signoff_full    signoff_closure
   ====================================  ==============  ===============
   Cells at synthesis                    31,788          26,231
   Placed cells                          36,294          31,493
   Standard-cell area (um2)              5,304           4,809
   Utilization after routing             50.7%           49.0%
   Setup slack, func, SS / FF (ps)       +39.2 / +180.5  +45.7 / +170.6
   Hold slack, func, SS / FF (ps)        +29.6 / +10.0   +34.1 / +8.0
   Setup slack, shift, SS (ps)           +628.5          +584.6
   Worst gating check, setup SS (ps)     --              +191.8
   Worst gating check, hold FF (ps)      --              +42.0
   ``clk`` latency at SS (ps)            201.7           230.2
   Clock skew / port skew (ps)           19.1 / 11.4     27.1 / 14.2
   Clock slew at TT (ps)                 24.1            26.1
   Power at TT (mW)                      60.9            56.9
   Static drop VDD / VSS                 0.80% / 1.06%   0.79% / 1.03%
   Router violations, DRC, LVS           0, 0, pass      0, 0, pass
   Rate, cycles for allowed              12,800/12,800   12,890/12,890
   Largest rate excess of any run        --              0
   Line and branch coverage              98.9% / 99.6%   98.8% / 99.5%
   Mutants, all / control                29/30, 19/20    29/30, 19/20
   ====================================  ==============  ===============

The workload of signoff_closure holds five dense tiles in 200, so its rate
and power figures count long pixel pairs that the first workload lacked.
SLVT cells are 3.0% of the final netlist (LVT 9.4%, RVT 87.6%), counted by
suffix in 6_final.v.

Lines from the sign-off report::

    pass setup/func/SS: 0.045656 ns (at least 0), wb_ready to u_wb_out.fill[2]$_SDFFE_PP0P_/D
    pass hold/func/FF: 0.008045 ns (at least 0), u_scan.scan_map_wd[2]$_DFF_P_/QN to u_map_buf0.u_macro/wd_in[2]
    pass port_skew/func/SS/clk: 0.014216 ns (at most 0.05), 0 of 1256 port registers over
    pass total: 56.94 mW on the run test=workload, mode func, corner TT
    pass drop/VSS: 1.0341 % (at most 2), 7.24 mV at u_map_buf0.u_macro (63.235, 61.584)
    pass all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS piautos_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout: the scan shift through
all 16 chains of the final netlist, the four-state reset check, the
floorplan and scan check, the RC correlation (rcx/correlation.rst) and the
hand-off view check.

3. Open
=======

Hold at FF is +8.0 ps, into a pointer-map buffer data input, against a
repair margin of 12 ps. The macros' typical-only views carry a 10% derate
at FF, so the figure is an estimate. No hold ECO was run.

Two mutants survive. Mutant 9 (``s2_valid`` stuck at 1 in the descriptor
valid of the scan unit) rewrites a slot with equal or unused values and is
thought equivalent, which no proof shows. Mutant 100 (the second status
word's count) is caught only by the project run with random synchronizer
latency, which the sign-off figure does not include (tb/README.rst).
