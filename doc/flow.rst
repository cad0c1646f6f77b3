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

   ==================  ======================================  ==========================================
   Target              Inputs                                  Results (under build/)
   ==================  ======================================  ==========================================
   ``tech``            tech/asap7.toml, the kit                tech/: LEF, Liberty, cell lists, tech.mk
   ``synth``           rtl/\*.sv, constraints/, tech           synth/piautos_cce.v, cell report, stages
   ``synth-counts``    as ``synth``, each RESIDUAL_LANES       synth/lanes_6, lanes_7, lanes_8
   ``floorplan``       netlist, floorplan, grid and scan swap  flow/results/.../2_floorplan.odb
   ``place``           floorplan, scan stitch, RC table        3_place.odb and .def
   ``cts``             flow/cts.mk and its hooks               4_cts.odb, clock and stage reports
   ``grt``             flow/grt.mk and its hooks               5_1_grt.odb, endpoint estimates
   ``route``           flow/route.mk                           5_route.odb, routed and filled
   ``finish``          flow/finish.mk and its hooks            6_final.odb, .def, .spef, .gds
   ``rc-correlation``  the routed block                        rcx/: extraction, endpoint timing
   ``power-sources``   the placed DEF                          feed points in signoff/piautos_cce.toml
   ``early``           the placed DEF                          signoff/early: early sign-off run
   ==================  ======================================  ==========================================

``finish`` is the default target, and ``gds`` is another name for it. A
stage clears the results of every later stage before it runs, so a change
restarts the chain at the first stage whose inputs changed.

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

The parent grid is taken to join each M9 strap at least every 40 um.
flow/power_sources.py reads the straps from the placed DEF and writes feed
points at both ends of each strap and at equal steps of at most 40 um
between them into the ``[power]`` table of the sign-off configuration
(``make power-sources``). The points must be written again whenever the
outline or the grid changes.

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

3.5 Clock tree
--------------

Before the tree is built, flow/scan_enable_tree.tcl replaces whatever
buffers the placement repair left on ``scan_en`` with a tree of its own.
The functional SDC holds ``scan_en`` at 0, so no repair step buffers it.
Sinks are cut into vertical strips and runs of at most 24 by height, with
BUFx4 (RVT) at the leaves, BUFx8 above them and BUFx12 up to a single
buffer on the port. The same hook takes the clock pins of the eight macros
off their nets, because the tree builder would otherwise give them a macro
tree of their own, clocked well ahead of the registers that feed them.

The trees for ``clk`` and ``apb_clk`` use BUFx12 (LVT) with a BUFx24 root,
leaf clusters of 24 and a skew bound of 30 ps. Clock wires are estimated
with the fitted R and C of M5. After the tree, flow/cts_post.tcl finds
the leaf net nearest to each macro clock pin among those of its own clock
that drive registers and have no clock gate on their way. The macro gets a
BUFx12 leaf buffer of its own beside its pin, driven from the net above
that leaf, so it is clocked with the registers around it. A macro pin
joined to a register leaf directly slowed the leaf's edge to 86 ps at TT,
against sign-off's limit of 60 ps. The hook then reads the functional SDC
again with ``clock_tree_built`` set, so that port budgets count from the
mean register arrival. Setup and hold repair follow at both corners, with
detailed placement. The stock repair after the tree is switched off,
because it would time the ports against the ideal clock.

flow/clock_report.tcl gives insertion delay and skew for all registers,
for the registers on port paths and for the macro clock pins, after the
tree and after routing. Late figures are the slow corner's latest arrivals
and early figures the fast corner's earliest, each with its derate.

3.6 Routing
-----------

Global routing keeps signals on M2 to M7 and clocks on M4 to M7, so M8 and
M9 carry power only. The capacity adjustments are set in the hook before
global routing, because the placer reads the same settings and would
spread cells for them.

.. table:: Global routing capacity adjustment

   ======  ==========  ================================================
   Layer   Adjustment  Reason
   ======  ==========  ================================================
   M2      0.50        Cell pins and the followpin vias
   M3      0.35        Pin access from M2
   M4      0.25        Macro pins and the macro power rails
   M5      0.25        Macro straps every 2.7 um over the macros
   M6      0.20        Power straps every 5.4 um
   M7      0.20        Power straps every 10.8 um
   ======  ==========  ================================================

Global-route estimates take the kit's extraction rules (section 7), and
repair at this stage runs on them. The endpoint arrival times at both
corners are written for the correlation. Detailed routing runs up to 64
iterations and must end with no violation. Filler and decap cells from the
generated fill list fill every row.

3.7 Final report and stream-out
-------------------------------

The final report extracts the block with the kit's rules and reads the
SPEF once for each corner, because one read leaves fast-corner hold a few
ps off. M8 and M9 have no resistance in the technology LEF, which stops the
power grid analysis, so they get the rules' 8.4e-3 and 8.9e-3 kohm per um
before it. The routed block is written as DEF (6_final.def), which sign-off
reads, because the router's database cannot be read by the open tools. The
GDS is merged by KLayout from that DEF.

4. Stage Margins
================

Each stage must show the setup slack below against the functional SDC,
which already holds 30 ps of uncertainty and 5% derates. The repair steps
take a setup margin of 20 ps and a hold margin of 10 ps. Every stage writes
its slack at both corners into reports/.../STAGE_stage.rpt with the verdict
against this table.

.. table:: Setup margin by stage

   ================  ===============  ==================================================================
   Stage             Slack            Reason
   ================  ===============  ==================================================================
   Synthesis         0 ps or more     Wires and the clock tree are estimated, and scan is not yet in.
   Placement         -50 ps or more   5% of the period, which the tree and repair recover. A longer miss
                                      is fixed in the RTL, because repair then spends area and power.
   Clock tree        20 ps or more    Data wires are still placement estimates. From here to the
                                      extracted block the worst slack moved by -10 to +9 ps over three
                                      runs.
   Global route      15 ps or more    An endpoint that meets this margin may not miss sign-off by more
                                      than 15 ps. The estimates read 1 to 4% late against extraction,
                                      and no endpoint under 100 ps lost slack on extraction.
   Detailed route    0 ps or more     The sign-off limit, on extracted parasitics.
   ================  ===============  ==================================================================

The hold margin of 10 ps covers flat timing inside the block, which reads
4 to 6 ps worse than the block alone, on top of the 8 ps hold uncertainty.
Routing took about 1 ps of it, and sign-off read fast-corner hold 0.7 to
2.3 ps below the flow's own final figure over two runs. Every fakeram input
needs 50 ps of hold, which the delay cells on the hold list cover.

The figures below are from the last full run of the RTL at
``RESIDUAL_LANES`` = 8 (31,948 cells and 5,999 flops after synthesis). The
final row is timed on the flow's own extraction. The fakeram views are
typical only, so every figure on a macro path is an estimate.

.. table:: Slack by stage, last full run (ps)

   ================  ==========  ==========  ==========  ==========
   Stage             Setup SS    Setup FF    Hold SS     Hold FF
   ================  ==========  ==========  ==========  ==========
   Placement         46.8        179.1       22.3        -10.2
   Clock tree        24.0        171.2       24.5        10.0
   Global route      26.7        167.6       29.5        10.6
   Final (routed)    32.7        170.3       26.9        9.3
   ================  ==========  ==========  ==========  ==========

Placement is timed with ideal clocks, so its hold figure only shows what
the tree and repair must mend. Hold repair added 1,026 buffers after the
tree and 472 at global route.

5. Floorplan Sizes
==================

The core is sized for 48% utilization, counted as standard cells plus
macros over the core, with an aspect ratio of 2:1. The height is rounded to
2.16 um, the common multiple of the row (0.27 um) and the M4 pitch
(0.048 um), so that every macro's pins sit on track, and the width to
0.432 um. The die adds a margin of 2.16 um on each side for pin access.

    core area = (cell area + macro area) / 0.48

The macro area is 6 x 33.25 x 46.8 + 2 x 5.51 x 11.2 = 9,460 um2. The cell
area is that of the first synthesis of the full RTL at RESIDUAL_LANES = 8,
4,486 um2, frozen at RTL freeze with ``FLOORPLAN_CELL_AREA``. It gives the
outline below.

.. table:: Outline at RTL freeze

   ======================  ======================
   Quantity                Value
   ======================  ======================
   Core area needed        29,054 um2
   Core                    241.920 x 120.960 um
   Die                     246.240 x 125.280 um
   Core aspect ratio       2.00
   Utilization at sizing   47.7%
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
   u_color_buf0        2.160       2.160      MY      0 0 6 2
   u_color_buf1        2.160      75.600      MY      0 2 6 0
   u_code_tab0        74.736      75.600      MY      2 2 3 0
   u_code_tab1       138.240      75.600      R0      3 2 2 0
   u_stage_buf0      210.816       2.160      R0      6 0 0 2
   u_stage_buf1      210.816      75.600      R0      6 2 0 0
   u_map_buf0         60.480      56.160      R0      4 2 2 2
   u_map_buf1         72.144      56.160      R0      4 2 2 2
   ================  =========  ===========  ======  ================

The pins are placed by edge as below. Horizontal pins use M4 and M6, and
vertical pins M5 and M7.

.. table:: Pin edges

   ================================  ======  ===================================
   Ports                             Edge    Span (um)
   ================================  ======  ===================================
   ``frag_*`` (307)                  West    48.96 to 75.60, between color buffers
   ``wb_*`` (298)                    East    48.96 to 75.60, between staging buffers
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

7. RC Correlation
=================

rcx/layer_rc.tcl holds the per-layer R and C and the via resistance that
every stage reads for its estimates. ``make rc-correlation`` extracts the
routed DEF with the kit's rules in OpenROAD, as sign-off does, and times
the routed database on that SPEF in the flow's own timer. rcx/correlate.py
then fits, over every routed net, total capacitance to capacitance per um
of each layer and summed resistance to resistance per um and per via, by
least squares on the relative error with no negative value. Layers with
under 1% of the wire are not fitted. It compares the fit with the table in
force and the global-route arrival of the 200 endpoints with least
extracted slack with their extracted arrival, writes the record to
rcx/correlation.rst and fails when either is more than 5% off.
``make rc-correlation RC_FIT=--write`` writes the fitted values into the
table, which restarts the flow at placement.

With the fitted table alone, global-route arrivals read 3 to 5% late at
SS and 4 to 6% at FF, most of it in the clock network (227 ps against
211 ps at one endpoint). The fitted table holds one capacitance per layer,
while the tree's upper nets carry double spacing, which the extraction
sees. Global-route estimates therefore read the kit's extraction rules,
which the router's estimate model takes in place of the table. The table
still serves placement and the clock tree.

.. table:: Correlation of the last full run

   ==============================  ==============================
   Figure                          Value
   ==============================  ==============================
   Per-layer C, table against fit  within 4.4% (M7), others 1.9%
   Per-layer R, table against fit  within 0.1%
   Endpoints at SS, mean and max   +1.4%, +3.3%
   Endpoints at FF, mean and max   +0.9%, +3.1%
   ==============================  ==============================

M7 carries 8% of the wire, and its fitted capacitance moves by about 5%
from one placement to the next, so it is the first layer to leave the
limit. The table is written again when the record shows that.

8. Status
=========

The whole chain runs from ``make synth`` to ``make finish`` in about five
minutes on eight threads, with no router violation. The block's sign-off
figures, the run behind each and what is still open are kept in the README
and in runs/, and the last RC correlation in rcx/correlation.rst. The flow's
own final report reads about 5 ps more setup pessimism than sign-off's
extraction. The flow times the functional mode only, and sign-off times
both modes.
