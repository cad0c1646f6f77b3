.. ==========================================================================
.. clock_gating.rst: core clock gates and reset handshake rule
.. ==========================================================================

===================================================
Run clock_gating: core clock gates through the tree
===================================================

1. Run
======

The RTL at commit 8357380, which gates every ``clk`` register bank with a
common load enable and keeps ``rst_async_n`` off the logic behind the
ports, was synthesized (``make synth``), placed (``make place``) and taken
through the clock tree (``make cts``) at ``RESIDUAL_LANES`` = 8. The frozen
RTL at 5aa3cea was taken through the same steps in a build folder of its
own. Cells and flops come from ``flow/count_cells.py``, gates and gated
flops from ``scripts/clock_gate_count.py``, both on the synthesized
netlists, and the layout figures from the flow's stage reports.

Before the change only the APB holding register and read data had gates.
Every ``clk`` bank with an enable took a hold mux on each bit and a clock
edge in every cycle. With the gates in, the hold muxes are gone (2,184
fewer AO32, 1,320 fewer inverters and about 2,000 fewer other AND-OR cells
at synthesis) and the banks take a clock edge only when they load.

2. Results
==========

The table below compares the two.

.. table:: Frozen RTL against clock gating

   ===================================  ================  ================
   Figure                               5aa3cea           8357380
   ===================================  ================  ================
   Cells at synthesis                   31,788            26,231
   Flops                                5,999             5,999
   Cell area at synthesis (um2)         4,478.0           3,914.9
   Gates on ``clk`` / ``apb_clk``       0 / 33            38 / 33
   ``clk`` flops behind a gate          0 of 5,651        5,465 of 5,651
   Synthesis layout estimate            36 ps short       36 ps short
   Instances after the tree             38,597            33,034
   Cell area after the tree (um2)       5,279             4,692
   Setup WNS after the tree, SS         +22.3 ps          +30.8 ps
   Hold WNS after the tree, SS / FF     +27.0 / +10.0 ps  +22.3 / +10.0 ps
   ``clk`` insertion, late              220.4 ps          249.2 ps
   ``clk`` skew, all / port registers   21.1 / 18.8 ps    33.8 / 27.9 ps
   ``clk`` macro pins, late             235.3 ps          276.0 ps
   ===================================  ================  ================

The count on the synthesized netlist reads::

    Clock        Gates   Flops   Gated    Share
    apb_clk         33     348     288    82.8%
    clk             38    5651    5465    96.7%

The tree now passes through a gate on most branches, which adds about
30 ps of insertion and 13 ps of skew. The port registers' spread after the
tree is 25.1 ps, inside sign-off's 50 ps. The worst gate enable has 398 ps
of setup slack at synthesis with ideal clocks, so the earlier edge that a
gate sees costs nothing that binds.

3. Checks
=========

The testbench passes in both simulators, and its port traces equal the
frozen RTL's cycle for cycle in all twelve runs and six more random seeds,
but for ``wb_data``, ``wb_addr`` and ``wb_size`` while ``wb_valid`` is low
in a core reset. The four-state reset check, the equivalence check of the
synthesized and placed netlists, the scan shift through all 16 chains, the
floorplan check and the early sign-off pass. Sign-off's coverage, mutants
and the gate-level runs of the synthesized netlist pass, as do its
crossing, structure, equivalence and RTL checks on the placed DEF.

Routing and the sign-off of the gated block came after this run, in runs
gated_trial and signoff_closure (section 4).

4. After Routing
================

Run gated_trial took commit 0d73a41 (the gates without the reset change)
through routing with the flow settings of signoff_full, and sign-off read
its power on the same workload as signoff_full. Run signoff_closure is the
whole sign-off of the closed block, whose workload gained five dense tiles
in 200 (tb/README.rst), so its power is not comparable one to one with the
first two.

.. table:: Sign-off power at TT on the workload (mW)

   ===================  ============  ===========  ===============
   Figure               signoff_full  gated_trial  signoff_closure
   ===================  ============  ===========  ===============
   Total                60.9          56.7         56.9
   Macros               44.4          44.4         44.5
   Clock trees          3.7           2.9          3.0
   Sequential           --            6.2          6.3
   Leakage              --            1.0          1.1
   ===================  ============  ===========  ===============

On the same workload the gates took 4.2 mW, a quarter of the power outside
the macros. The worst gating checks of signoff_closure are at the ICG enable
pins::

    setup, func, SS   +191.8 ps   u_frag_in.u_in_gate.u_icg/ENA from frag_valid
    hold,  func, FF    +42.0 ps   u_apb_regs.g_data_byte[3].u_gate.u_icg/ENA from apb_pstrb[3]

Sign-off times them with the setup and hold arcs of the ICG cell, in both
modes. The tree is built through the gates, and the placer puts each gate
by the cells it drives. scripts/clock_gate_distance.py, on the final
netlist and DEF of signoff_closure, puts the 71 gates a median 2.3 um from
the centre of their bank and at most 17.0 um (``u_ptr_coder.u_pair_gate``,
whose 51 flops spread 32 um). The gate-level runs of both netlists, equivalence,
the scan shift through all 16 chains of the final netlist and the
four-state reset check pass on that layout.
