.. ==========================================================================
.. flow.rst: implementation flow of piautos_cce
.. ==========================================================================

=====================================
Piautos-CCE Implementation Flow
=====================================

1. Design
=========

``piautos_cce`` is built flat on ASAP7 at 1.0 GHz at SS (0.63 V, 100 C) with
eight fakeram macros. The flow generates its technology set-up from the
installed kit, synthesizes the RTL with LVT as the main flavour, and lays
the block out on OpenROAD-flow-scripts with Tcl hooks for the floorplan,
scan and power grid. The tools that run each step are listed in tools/.

Every stage is a make target, and each is redone when the content of its
inputs changes. A stamp file under build/stamps holds the hash of a stage's
inputs and is rewritten only when that hash changes, so file dates never
decide a rebuild.

.. table:: Make targets

   =================  ======================================  ==========================================
   Target             Inputs                                  Results (under build/)
   =================  ======================================  ==========================================
   ``tech``           tech/asap7.toml, the kit                tech/: LEF, Liberty, cell lists, tech.mk
   ``synth``          rtl/\*.sv, constraints/, tech           synth/piautos_cce.v, cell report, stages
   ``synth-counts``   as ``synth``, each RESIDUAL_LANES       synth/lanes_6, lanes_7, lanes_8
   ``floorplan``      netlist, floorplan, grid and scan swap  flow/results/.../2_floorplan.odb
   ``place``          floorplan, scan stitch                  flow/results/.../3_place.odb and .def
   =================  ======================================  ==========================================

``RESIDUAL_LANES`` (6, 7 or 8, default 8) is a make variable of ``synth``.
``FLOORPLAN_CELL_AREA`` freezes the outline at RTL freeze (section 5).

2. Technology Set-up
====================

tech/make_tech.py reads tech/asap7.toml and the kit in
``$FLOW_HOME/platforms/asap7`` and writes build/tech. Nothing from the kit
is committed or edited by hand. Every cell list is a subset of the kit's
cells, and the generator stops if a list names a cell that the kit lacks or
if the clock tree or hold list holds a don't-use cell.

.. table:: Generated views

   ======================  =====================================================================
   File                    Contents
   ======================  =====================================================================
   lef/tech.lef            The technology LEF
   lef/cells.lef           LVT, RVT and SLVT cells with fakeram7_64x256 and fakeram7_64x21
   lef/merged.lef          Both of the above in one library
   lib/SS, lib/TT, lib/FF  Unzipped Liberty of the three flavours, fakeram views last
   lists/\*.txt            Don't-use, synthesis don't-use, clock tree, hold, tie, tap, fill
   tech.mk                 The same as make variables
   manifest.json           SHA-256 of every kit file read, and the list sizes
   ======================  =====================================================================

The fakeram views are typical only, so the same file serves all three
corners and the constraints derate the macros by 10% (section 6).

.. table:: Cell lists

   =====================  ====================================  ==================================================
   List                   Cells                                 Reason
   =====================  ====================================  ==================================================
   Don't-use              \*x1p\*, \*xp\* (but HB1-4xp67),      Weak cells crowd pins. DFFHQx4 has no scan twin.
                          DFFHQx4, DFFLQx4, DFFLQN\*, SDFL\*    The design has no falling-edge flops.
   Synthesis don't-use    Don't-use, SDF\*, ICG\*, HB\*,        Scan flops come from the scan swap, clock gates
                          DECAP\*, FILLER\*, TAPCELL\*          from their wrapper, delay cells from hold repair.
   Clock tree             BUFx4 to BUFx24, CKINVDC\* (LVT)      The main flavour gives the tree.
   Hold                   HB1xp67 to HB4xp67, BUFx2 (RVT)       Delay cells cover the 50 ps macro hold in few cells.
   Tie, tap               TIEHIx1, TIELOx1, TAPCELL (LVT)
   Fill                   FILLERxp5, FILLER, DECAPx1 to x10
   =====================  ====================================  ==================================================

3. Flow by Stage
================

3.1 Synthesis
-------------

Synthesis maps to the SS Liberty of all three flavours with LVT first, so
LVT gives the flops and ties. Registers keep their RTL names and polarity,
so that the RTL checks and the equivalence checker pair them one to one.
The stages and hints for the equivalence checker are written beside the
netlist. flow/count_cells.py counts cells, flops and macros by flavour from
the netlist and the LEF, and fails when SLVT exceeds 32% of the standard
cells. Flops are mapped to DFFHQN, because DFFHQx4 is barred.

3.2 Floorplan
-------------

flow/floorplan.py derives the outline (section 5) and writes three files
into build/flow: floorplan.mk (die and core), macro_place.tcl and
pin_place.tcl. The macro script finds each macro by its wrapper's instance
name, places it, and cuts the rows inside its keep-out, so the keep-out
holds for every later step and the end caps land outside it. Pins are
constrained by edge and placed after the first global placement.

After the floorplan, flow/scan_swap.tcl replaces every DFFHQN by the SDFH of
the same drive and flavour, with SE on ``scan_en``. The reset synchronizer
stages are DFFASRHQN, which have no scan twin, and stay as they are.

3.3 Power grid
--------------

flow/pdn.tcl builds the grid below. The block's supply pins are the M9
straps. The fakeram supply rails are M4 and are joined by M5 straps of a
macro grid.

.. table:: Power grid

   =========  ======================  ===========  ========  ======================
   Layer      Use                     Width (um)   Pitch     Via to next layer
   =========  ======================  ===========  ========  ======================
   M1, M2     Followpins              0.018        0.54      M2 to M5
   M5         Straps, macro straps    0.120        5.4, 2.7
   M6         Straps                  0.288        5.4       cut pitch 0.078 to M7
   M7         Straps                  0.544        10.8
   M8         Straps                  1.600        21.6      cut pitch 0.114 to M9
   M9         Straps, supply pins     1.600        21.6
   =========  ======================  ===========  ========  ======================

The two cut pitches keep the deck's via spacing above M6. Signals route on
M2 to M7, so M8 and M9 carry power only.

3.4 Placement
-------------

A first global placement without pins gives every flop a location. Then
flow/scan_stitch.tcl stitches 16 chains. The clk flops are split into 15
vertical strips of equal count, and each chain runs down the west half of
its strip and back up the east half, so both ends lie near the north pins.
The apb_clk flops form chain 15. A chain that would end on a
synchronizer's first stage (a flop whose data comes from the other clock
domain) ends on an earlier flop instead. SDFH has only QN, so every stage
inverts. The chains are listed in reports/.../scan_chains.txt.

Pins are placed next, then global placement with timing, repair and
detailed placement. flow/place_report.tcl writes the SS timing report
(3_place_timing.rpt) with scan flops, clock gates, 5% OCV and 30 ps of
uncertainty in, and the DEF of the placed block.

4. Stage Margins
================

Each stage must show the setup slack below against the functional SDC,
which already holds 30 ps of uncertainty and 5% derates. The repair steps
of the layout flow take a setup margin of 20 ps and a hold margin of 10 ps.

.. table:: Setup margin by stage

   ================  ===============  ==================================================================
   Stage             Slack            Reason
   ================  ===============  ==================================================================
   Synthesis         0 ps or more     Wires and the clock tree are estimated, and scan is not yet in.
   Placement         -50 ps or more   5% of the period, which the tree and repair recover. A longer miss
                                      is fixed in the RTL, because repair then spends area and power.
   Clock tree        20 ps or more    Propagated clocks. Routing detours remain, and the global-route
                                      estimates may differ from extraction by up to 5%.
   Global route      15 ps or more    An endpoint that meets this margin may not miss sign-off by more
                                      than 15 ps.
   Detailed route    0 ps or more     The sign-off limit, on extracted parasitics.
   ================  ===============  ==================================================================

The hold margin of 10 ps covers flat timing inside the block, which reads
4 to 6 ps worse than the block alone, on top of the 8 ps hold uncertainty.
Every fakeram input needs 50 ps of hold, which the delay cells on the hold
list cover.

5. Floorplan Sizes
==================

The core is sized for 48% utilization, counted as standard cells plus
macros over the core, with an aspect ratio of 2:1. The height is rounded to
2.16 um, the common multiple of the row (0.27 um) and the M4 pitch
(0.048 um), so that every macro's pins sit on track, and the width to
0.432 um. The die adds a margin of 2.16 um on each side for pin access.

    core area = (cell area + macro area) / 0.48

The macro area is 6 x 33.25 x 46.8 + 2 x 5.51 x 11.2 = 9,460 um2. The cell
area comes from the netlist of the first synthesis of the full RTL and is
frozen with ``FLOORPLAN_CELL_AREA``. Until that netlist exists, the planned
6,000 um2 gives the sizes below.

.. table:: Outline from 6,000 um2 of cells

   ======================  ======================
   Quantity                Value
   ======================  ======================
   Core area needed        32,208 um2
   Core                    254.880 x 127.440 um
   Die                     259.200 x 131.760 um
   Utilization             47.6%
   ======================  ======================

The macros follow the data flow from west to east, as the table below gives.
Keep-outs are in um on the west, south, east and north sides, zero on core
edges. The pin side of each 64x256 gets 6 um for hold buffers, and the code
tables face each other across a 30 um coder channel with 3 um each.
Vertical flips are avoided, because a flipped fakeram's pins fall half a
track off the M4 grid.

.. table:: Macro placement (outline above)

   ================  =========  ===========  ======  ================
   Instance          x (um)     y (um)       Orient  Keep-out W S E N
   ================  =========  ===========  ======  ================
   u_color_buf0        2.160      2.160      MY      0 0 6 2
   u_color_buf1        2.160     82.080      MY      0 2 6 0
   u_code_tab0        81.216     82.080      MY      2 2 3 0
   u_code_tab1       144.720     82.080      R0      3 2 2 0
   u_stage_buf0      223.776      2.160      R0      6 0 0 2
   u_stage_buf1      223.776     82.080      R0      6 2 0 0
   u_map_buf0         60.480     49.680      R0      4 2 2 2
   u_map_buf1         60.480     69.120      R0      4 2 2 2
   ================  =========  ===========  ======  ================

The pins are placed by edge as below. Horizontal pins use M4 and M6, and
vertical pins M5 and M7.

.. table:: Pin edges

   ================================  ======  ===================================
   Ports                             Edge    Span (um)
   ================================  ======  ===================================
   ``frag_*`` (307)                  West    48.96 to 82.08, between color buffers
   ``wb_*`` (298)                    East    48.96 to 82.08, between staging buffers
   ``apb_*``, ``scan_*``, clocks,    North   Whole edge
   resets (125)
   ================================  ======  ===================================

6. Constraints
==============

Each mode has its own SDC in constraints/, in ps and fF. Both source
common.sdc (drivers, loads, derates, crossings and reset inputs) and
scan_ports.sdc. Port budgets count from the mean clock arrival at the
registers through the sign-off helper.

.. table:: Modes

   =========  ===========  ===============  =============  ==============================
   Mode       ``clk``      ``apb_clk``      ``scan_en``    Port budgets
   =========  ===========  ===============  =============  ==============================
   ``func``   1,000 ps     5,000 ps         0              frag 450, wb 650, APB 2,500,
                                                           scan half a period
   ``shift``  10,000 ps    10,000 ps        1              Every port 5,000
   =========  ===========  ===============  =============  ==============================

The layout flow times the functional mode. The exceptions are the
crossings between the two clocks and the two reset inputs, each bounded by
``set_max_delay 1000 -ignore_clock_latency`` without a hold check.

7. Status
=========

The flow has run from ``make tech`` to ``make place`` on a bring-up top with
the block's ports, its eight macros and about 9,300 cells, because the top
of the RTL is not yet in the repository. Those runs check the scripts, not
the design's timing. Clock tree synthesis, routing, the second corner, the
shift mode in the flow and the fitted per-layer RC are not yet part of the
flow.
