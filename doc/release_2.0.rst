.. ==========================================================================
.. release_2.0.rst: release note of piautos_cce 2.0
.. ==========================================================================

==============================
Piautos-CCE Release 2.0
==============================

1. Release
==========

Release 2.0 of ``piautos_cce`` adds a 1.25 GHz grade for the performance
part of the GPU and releases the 1.0 GHz grade again on the same RTL. The
grade keeps the function, the rate rule in cycles, the macros, the
outline, the pin edges, the layers and the grid, and runs ``clk`` at
0.800 ns with the port budgets at the same share of the period, 45% for
the fragment input and 65% for the writeback, which the parent must give
(Encoder Specification, section 10).

The RTL was re-pipelined for the faster grade and frozen at commit
4df0226. The code table words are registered ahead of the coding step, the
state loop holds only the selects, the lanes take a subtraction stage, the
staging read address adds the word index to its low bits only, and each
writeback select copy takes ``wb_ready`` through a gate of its own
(Encoder Specification, section 7). The function and the buffer schedule
are unchanged, and the locked bench passes at 1.000 and 0.800 ns with the
rate at 0 excess.

``make signoff`` from a clean checkout builds both grades, each with its
hold ECO, signs off the four layouts at the release bars and runs the
project's own checks and the hand-off view check on both blocks handed
over. Run grade_freeze gave SIGNOFF PASS on all four, with nothing open
(runs/grade_freeze.rst). The release run, of commit dafe7a1, gave SIGNOFF
PASS on all four with the same DEFs and figures, and the project's checks
and the view check passed at both grades (runs/release_2.0.rst).

2. Changes
==========

The table below lists what changed since 1.2.

.. table:: Changes since 1.2

   ===============================  ===============================================================
   Change                           Where
   ===============================  ===============================================================
   Grade selection                  ``make GRADE=1250``: build/grade_1250, constraints/*_1250.sdc,
                                    flow/grade_1250.mk, signoff/piautos_cce_1250*.toml
   Constraints by grade             The grade files set the core period, and the shared mode files
                                    derive the port budgets, the scan budget and the crossing bound
   Coding step and lanes            rtl/cce_ptr_coder.sv, rtl/cce_residual.sv, rtl/piautos_cce.sv
   Staging read address, select     rtl/cce_wb_out.sv
   copies
   Synthesis of the grade           Flops in LVT, logic in LVT or RVT, no SLVT before repair
   Hold at global route             Repaired again on the guides at the 1.25 GHz grade
   Layer table                      Fitted again on the re-pipelined block
   ECO goals                        Set again from each grade's base block
   Measurement scripts              scripts/endpoint_classes.py, scripts/clock_by_stage.py,
                                    flow/wb_paths.tcl
   View check                       Port budgets given as a share of the period
   CI                               The grade's bench and its flow through placement with the
                                    early sign-off and the floorplan check
   ===============================  ===============================================================

3. Sign-Off
===========

The table below gives the main figures of the block handed over, the
ECO'd one, for release 1.2 (run rc_derived) and both grades of 2.0 (run
grade_freeze).

.. table:: Main figures of the ECO'd blocks

   ====================================  ===================  ===================  ===================
   Figure                                1.2, 1.0 GHz         2.0, 1.0 GHz         2.0, 1.25 GHz
   ====================================  ===================  ===================  ===================
   Verdict                               SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
   Setup slack, func, SS / FF            +43.2 / +174.2 ps    +50.5 / +173.4 ps    +41.1 / +133.4 ps
   Hold slack, func and shift, FF        +12.1 ps             +12.1 ps             +12.1 ps
   ``clk`` insertion at SS, port skew    218.2 ps, 18.2 ps    226.8 ps, 16.6 ps    229.4 ps, 13.3 ps
   Synthesized cells, flops              26,231, 5,999        29,088, 7,469        30,013, 7,469
   Placed cells, cell area               32,416, 4,869 um2    35,444, 5,515 um2    36,705, 5,638 um2
   SLVT share, final netlist             1.7%                 2.0%                 7.3%
   ECO cells added, moved, resized       35, 0, 0             64, 0, 0             10, 0, 0
   Power at TT, of it leakage            56.9, 1.05 mW        58.9, 1.05 mW        73.4, 1.07 mW
   Static drop, worse rail               1.03%                1.04%                1.28%
   Global route against extraction, FF   +4.5%                +3.3%                +3.7%
   Router violations, DRC, LVS           0, 0, pass           0, 0, pass           0, 0, pass
   ====================================  ===================  ===================  ===================

The 1.0 GHz grade gained 7.3 ps of setup at SS and 13% of cell area
against 1.2, most of it from the 1,470 flops of the new stages. Its
worst path is still ``wb_ready`` to the fill count and select copies.

4. Open Items
=============

The items below are open at this release, each with its figure in the
README and the integration notes.

- The fakeram views are typical only, so power, IR drop and the macros'
  timing, the hold at their data inputs among it, are estimates.
- The largest setup loss from global route to extraction exceeds the 30 ps
  margin at both grades (47.5 and 34.5 ps), and the margins were not
  derived again.
- The 1.0 GHz grade keeps its released flow settings, so its hold at global
  route reads 1.5 ps on the guides and its ECO takes 64 cells.
- The scan unit's range tree and tile control's descriptor were not
  re-pipelined, since a stage there would move the descriptor a cycle.
- Mutant 9 is unproved and no test kills it. Mutant 99 (100 before the
  RTL changes) can't be caught by any sign-off run and is caught only by
  the synchronizer latency build (tb/README.rst, section 6.2).
- Read in OpenSTA, the shift SDC leaves the registers behind the clock
  gates untimed, because case analysis holds their test enable at 1.
