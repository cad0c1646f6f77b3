.. ==========================================================================
.. signoff_full.rst: whole sign-off runs of the routed block
.. ==========================================================================

======================================
Run signoff_full: whole sign-off
======================================

1. Runs
=======

Four whole sign-off runs (``signoff run signoff/piautos_cce.toml``) were
made on routed blocks. The last one is ``make signoff`` from a clean
checkout, which rebuilt the block from the RTL and the kit, ran the whole
sign-off and then the project's own checks. It gave the same figures as the
run at commit 1e40066, and its record check found them within 2% of
runs/signoff.csv.

.. table:: Whole runs

   ==========  ==========================  ==========================================
   Commit      Verdict                     Failed
   ==========  ==========================  ==========================================
   f8875a1     SIGNOFF FAIL, 27 passed     ir (3.1% on VDD; run ir_grid)
   2f48997     stopped after the failure   electrical (frag_valid without a buffer)
   1e40066     SIGNOFF PASS, 28 passed     none
   fc09f8b     SIGNOFF PASS, 29 passed     none (``make signoff``, clean checkout)
   ==========  ==========================  ==========================================

2. The port buffer
==================

The layout of the frozen RTL (commit 2f48997) failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: frag_valid

The flow's port buffering after global placement buffered 374 of the 375
switching inputs, and frag_valid drove an AND gate directly from then on. A
hook after the placement repair (flow/port_buffers.tcl) now gives every
input that drives anything but one buffer a buffer of its own. It repaired
three ports, and the next run passed every check.

3. Excerpt of the passing run
=============================

The lines below are copied from the log of the run at commit 1e40066
(``-v --record``), which also wrote runs/signoff.csv.

::

    PASS  bench        16 of 16 items passed, 93 s
    PASS  coverage     3 of 3 items passed
            pass lines: 98.859 % (at least 90), 953 of 964 covered
            pass branches: 99.584 % (at least 90), 479 of 481 covered
    PASS  mutants      2 of 2 items passed
            pass all: 96.667 % (at least 85), 29 of 30 caught
            pass control: 95 % (at least 70), 19 of 20 caught
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
            pass setup/func/SS: 0.039225 ns
    PASS  clocks       16 of 16 items passed
            pass port_skew/func/SS/clk: 0.011386 ns (at most 0.05)
    PASS  power        4 of 4 items passed
            pass total: 60.94 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 0.79943 % (at most 2), 5.6 mV at u_map_buf0.u_macro
            pass drop/VSS: 1.0624 % (at most 2), 7.44 mV at u_map_buf0.u_macro
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS piautos_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Main figures of the passing run

   ======================================  ==================
   Figure                                  Value
   ======================================  ==================
   Setup slack, func, SS / FF              39.2 / 180.5 ps
   Hold slack, func, SS / FF               29.6 / 10.0 ps
   Setup slack, shift, SS                  628.5 ps
   Clock latency (clk, SS)                 201.7 ps
   Clock skew / port register skew         19.1 / 11.4 ps
   Clock slew at TT                        24.1 ps
   Power (workload, TT)                    60.9 mW
   Macro power                             44.4 mW
   Placed cells / cell area                36,294 / 5,304 um2
   Utilization                             50.7%
   Wire length                             313,180 um
   Router and DRC violations               0 / 0
   ======================================  ==================

Not checked by this run: the per-instance file of the power check gives the
Liberty share of each macro only, and the fakeram views are typical only, so
power, drop and the macros' timing are estimates. The project's own checks
(scan shift on the final netlist, four-state reset, floorplan and RC
correlation) ran on the same layout and passed.
