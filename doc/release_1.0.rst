.. ==========================================================================
.. release_1.0.rst: release note of piautos_cce 1.0
.. ==========================================================================

==============================
Piautos-CCE Release 1.0
==============================

1. Release
==========

Release 1.0 of ``piautos_cce`` is the hardened color compression encoder
of one render backend on ASAP7 at 1.0 GHz at SS, with eight SRAM macros,
26,231 cells at synthesis and 31,493 after layout. It is built by
``make signoff`` from a clean checkout of the release commit, which rebuilds
the block to GDS, runs the whole sign-off at the release bars (nothing may
be open), the project's own checks and the hand-off view check. The release
run, of commit 1011103, gave SIGNOFF PASS with 29 checks passed and none
open, and its report lines are in runs/release_1.0.rst.

The release holds the items below. The views are built, never committed.

.. table:: Contents

   ==========================  ===================================================================
   Item                        Where
   ==========================  ===================================================================
   RTL and testbench           rtl/, tb/, with the reference model in model/
   Constraints                 constraints/ (``func`` and ``shift``)
   Hand-off views              ``make handoff``: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC
   Integration notes           doc/integration.rst
   Technology set-up           tech/, with its use by later blocks in the Piautos-CCE
                               Implementation Flow, section 9
   RC table and margins        rcx/layer_rc.tcl, rcx/correlation.rst, the flow document's section 4
   Sign-off configuration      signoff/
   ==========================  ===================================================================

2. Sign-Off
===========

The table below gives the main figures of run signoff_closure, whose
layout the release run rebuilds (runs/signoff_closure.rst).

.. table:: Main figures

   ====================================  ===================================
   Figure                                Value
   ====================================  ===================================
   Setup slack, func, SS / FF            +45.7 ps / +170.6 ps
   Hold slack, func, SS / FF             +34.1 ps / +8.0 ps
   Clock-gating checks, SS setup / FF    +191.8 ps / +42.0 ps
   ``clk`` insertion at SS, port skew    230.2 ps, 14.2 ps
   Power at TT on the workload           56.9 mW, 44.5 mW of it macros
   Static drop, worse rail               1.03%
   Router violations, DRC, LVS           0, 0, pass
   Rate                                  12,890 cycles for 12,890 allowed
   Coverage, lines and branches          98.8%, 99.5%
   Mutants, all and control              29 of 30, 19 of 20
   Global route against extraction       within 2.9% (SS), 1.9% (FF)
   ====================================  ===================================

3. Open Items
=============

The items below are open at the release and are listed in the README and
in doc/integration.rst, section 8.

- The macros have typical-only views, timed with a 10% derate, so their
  timing, the block's power and its IR drop are estimates.
- Hold slack at FF is +8.0 ps, into a pointer-map buffer data input.
- The table's via resistance is calibrated on endpoint arrival, not fitted.
- Mutant 9 survives and is thought equivalent without proof. Mutant 100 is
  caught only by a project run outside the sign-off bench.
- The hand-off Liberty lists the supplies as plain inputs, and the hand-off
  SDC reads two files by path.

4. Not Checked
==============

Sign-off does not trace the scan chains, judge the block's Liberty or LEF
against its layout, or check the RC correlation. The project's own checks
cover those (``make scan-shift-final``, ``make check-views``,
``make rc-correlation``), and the release run runs them. No ATPG pattern
set was made. Timing at the parent, with the block's views beside other
blocks, was not run, and the block's hold at the parent may be a few
picoseconds worse than alone. Glitch power is left out, because activity
comes from a simulation without cell delays.
