.. ==========================================================================
.. size_by_unit.rst: cells by unit against the plan's estimate
.. ==========================================================================

================================================
Run size_by_unit: Cells by Unit Against the Plan
================================================

1. Run
======

The RTL at commit 5aa3cea (unchanged since RTL freeze at 2f48997) was
synthesized with ``RESIDUAL_LANES`` = 8 by ``make size-by-unit``, with the
same libraries, don't-use list, register policy and ``func`` constraints as
the main synthesis, but with every module kept. flow/size_by_unit.py counts
the cells of each top-level unit from that netlist, puts the wrappers
(SRAM, clock gate, synchronizer and reset synchronizer) in a row of their
own wherever they sit, and sets each unit beside the plan's estimate.

The flat netlist cannot be counted by unit. Only its registers and clock
gates keep their unit's name, and every other cell has a made-up name, as
the report shows:

::

    Flat netlist: 31,788 cells, 4478.0 um2. 6,032 carry a unit's name
    (5,999 flops, 33 others) and 25,756 made-up names.
    Kept modules: +1,128 cells (+3.5%), +69.2 um2 against the flat netlist.

Kept modules cost 3.5% more cells, because no logic is shared across unit
borders. A synthesis that optimizes across the borders and then groups the
cells into modules gave the flat total exactly, but left 3,503 cells at the
top level and dissolved the raw expander, so it was not used.

2. Results
==========

The table below gives each unit's cells from the kept-module netlist beside
the plan's estimate, which was made before the first synthesis. Macros are
not counted.

.. table:: Cells by unit, kept modules, RESIDUAL_LANES = 8

   ================  ===============  ======  =====  ==========  ===========
   Unit              Plan's estimate  Cells   Flops  Area (um2)  Difference
   ================  ===============  ======  =====  ==========  ===========
   ``u_frag_in``     1,500            2,201   901    419.5       +701
   ``u_scan``        6,000            3,573   532    464.0       -2,427
   ``u_tile_ctrl``   1,500            1,395   331    194.9       -105
   ``u_ptr_coder``   3,000            1,479   190    189.7       -1,521
   ``u_residual``    14,000           12,272  1,734  1,625.0     -1,728
   ``u_packer``      9,000            6,391   861    824.8       -2,609
   ``u_raw_expand``  700              338     0      42.4        -362
   ``u_wb_out``      2,500            3,887   1,062  589.3       +1,387
   ``u_apb_regs``    1,500            957     312    142.2       -543
   ``u_cfg_cdc``     800              193     52     26.9        -607
   Wrappers          200              93      24     18.5        -107
   Top level         --               137     0      10.2        --
   Total             40,700           32,916  5,999  4,547.3     -7,784
   ================  ===============  ======  =====  ==========  ===========

The totals at each step are set against the plan below. The plan added 15%
to its 40,700 cells for buffers, repair and the clock tree, and gave the
block as about 48,000 cells. The figure after layout is the placed cell
count of run signoff_full, on the same RTL.

.. table:: Block size, plan against result

   ======================  ===============  ========  ===========
   Step                    Plan's estimate  Result    Difference
   ======================  ===============  ========  ===========
   Synthesis (flat)        40,700           31,788    -8,912
   After layout            46,805           36,294    -10,511
   Layout's share          15%              14.2%
   ======================  ===============  ========  ===========

2.1 Gated RTL
-------------

The core clock gates (run clock_gating) took the hold multiplexer off
every gated register bank. ``make size-by-unit`` on the RTL of commit
65469f7 gave the table below, with the frozen RTL's cells beside it. The
flat netlist has 26,231 cells (3,914.9 um2), and the kept modules add 629
cells (2.4%). The run gated_vias placed 31,493 cells, 20.1% over the flat
netlist, because the gates lengthen the tree and the hold repair after it.

.. table:: Cells by unit, kept modules, gated RTL

   ================  ===============  ======  =====  ==========  ==========
   Unit              Plan's estimate  Cells   Flops  Area (um2)  Frozen RTL
   ================  ===============  ======  =====  ==========  ==========
   ``u_frag_in``     1,500            1,868   901    341.2       2,201
   ``u_scan``        6,000            3,195   532    417.7       3,573
   ``u_tile_ctrl``   1,500            1,272   331    177.9       1,395
   ``u_ptr_coder``   3,000            1,288   190    169.6       1,479
   ``u_residual``    14,000           10,197  1,734  1,398.3     12,272
   ``u_packer``      9,000            4,778   861    719.0       6,391
   ``u_raw_expand``  700              338     0      42.4        338
   ``u_wb_out``      2,500            2,481   1,062  468.3       3,887
   ``u_apb_regs``    1,500            982     312    143.4       957
   ``u_cfg_cdc``     800              191     52     26.0        193
   Wrappers          200              131     24     28.4        93
   Top level         --               139     0      9.7         137
   Total             40,700           26,860  5,999  3,941.8     32,916
   ================  ===============  ======  =====  ==========  ==========

The register-heavy units lost most: the residual path 2,075 cells, the
packer 1,613 and the writeback unit 1,406, each about one multiplexer per
gated flop. The APB registers were gated already and did not change.

3. Where the Gap Comes From
===========================

The whole gap arises at synthesis. Layout added 14.2% to the flat netlist,
close to the plan's 15%, so the estimates of the logic were high, not the
allowance for layout.

Four units hold 8,285 cells less than their estimates: the packer (2,609),
the scan unit (2,427), the residual path (1,728) and the pointer coder
(1,521). Their shifters, field selects and multiplexers map mostly onto
AND-OR and OR-AND cells (AO21x1 to AO332x1 and their twins), which make up
65% of the packer, 56% of the residual path, 53% of the scan unit and 47%
of the pointer coder. Each such cell does the work of two to four simple
gates, and AO32x1 alone is 4,304 of the residual path's 12,272 cells.

Two units exceed their estimates by 2,088 cells together, and both are
mostly register storage. Of the writeback unit's 1,062 flops, 888 hold its
three-entry output queue of 256-bit words with address and size. Of the
fragment input unit's 901 flops, 272 hold the input register and 544 its
two skid entries.

The crossings, the APB registers and the wrappers come to 1,257 cells less
than estimated, and the tile control and raw expander to 467 less. The 137
cells at the top level select the address and enable of each shared macro
port between its writer and its reader, and have no estimate.

4. Not Checked
==============

Cells after layout cannot be split by unit, because the clock tree, hold
and repair buffers carry made-up names. The per-unit figures are those of
the kept-module netlist, 3.5% above the flat netlist that the layout uses.
