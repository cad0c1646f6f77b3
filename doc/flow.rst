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

   =======================  ======================================  ==========================================
   Target                   Inputs                                  Results (under build/)
   =======================  ======================================  ==========================================
   ``tech``                 tech/asap7.toml, the kit                tech/: LEF, Liberty, cell lists, tech.mk
   ``synth``                rtl/\*.sv, constraints/, tech           synth/piautos_cce.v, cell report, stages
   ``synth-counts``         as ``synth``, each RESIDUAL_LANES       synth/lanes_6, lanes_7, lanes_8
   ``floorplan``            netlist, floorplan, grid and scan swap  flow/results/.../2_floorplan.odb
   ``place``                floorplan, scan stitch, RC table        3_place.odb and .def
   ``cts``                  flow/cts.mk and its hooks               4_cts.odb, clock and stage reports
   ``grt``                  flow/grt.mk and its hooks               5_1_grt.odb, endpoint estimates
   ``route``                flow/route.mk                           5_route.odb, routed and filled
   ``finish``               flow/finish.mk and its hooks            6_final.odb, .def, .spef, .gds
   ``rc-correlation``       the routed block                        rcx/: extraction, endpoint timing
   ``eco``                  the routed block, flow/eco.mk           eco/: hold ECO rounds, eco/flow/results/
   ``eco-picture``          the ECO'd block                         doc/images/eco_cells.png
   ``eco-record``           the ECO'd block                         eco/record.txt: tables of the run record
   ``spare-picture``        the block handed over                   doc/images/spares.png: spare clusters
   ``power-sources``        the placed DEF                          feed points in signoff/piautos_cce.common.toml
   ``early``                the placed DEF                          signoff/early: early sign-off run
   ``clock-report-faults``  4_cts.odb, flow/clock_report.tcl        clock_report_faults/: a log per fault
   ``power-figures``        the block handed over, the bench        power_figures/: tile and idle figures
   ``cell-count-final``     the block handed over                   cell_count_final/: cells by flavour
   ``check-settings``       the makefiles, the level's settings     printed: variables read unassigned
   =======================  ======================================  ==========================================

``finish`` is the default target, and ``gds`` is another name for it. A
stage clears the results of every later stage before it runs, so a change
restarts the chain at the first stage whose inputs changed.

``RESIDUAL_LANES`` (6, 7 or 8, default 8) is a make variable of ``synth``.
Every variable that a recipe reads is assigned in a makefile, with an
explicit default where it is left empty, such as ``RC_FIT`` and
``PICTURE_RUN``. ``make check-settings`` expands every recipe of the level
with none run (make's ``-n -B`` with a shell that does nothing), and the
layout flow's reading of the level's settings in both variants, and fails
on any of make's undefined-variable warnings that points into the
project's files or names a variable that they read
(scripts/check_settings.py). CI runs it on all three levels.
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
cells. Flops are mapped to DFFHQN, because DFFHQx4 is barred. Repair after
synthesis adds SLVT cells, so ``make cell-count-final`` counts the final
netlist of the block handed over as well, with the same cap.

3.2 Floorplan
-------------

flow/floorplan.py derives the outline (section 5) and writes three files
into build/flow: floorplan.mk (die and core), macro_place.tcl and
pin_place.tcl. The macro script finds each macro by its wrapper's instance
name, places it, and cuts the rows inside its keep-out, so the keep-out
holds for every later step and the end caps land outside it. Pins are
constrained by edge and placed after the first global placement.

The hook after the floorplan, flow/floorplan_post.tcl, runs two scripts.
flow/scan_swap.tcl replaces every DFFHQN by the SDFH of the same drive and
flavour, with SE on ``scan_en``. The reset synchronizer stages are
DFFASRHQN, which have no scan twin, and stay as they are.
flow/macro_gates.tcl then finds each macro's clock gate (ICGx5) as the
driver of the macro's clock net and marks the gate and that net dont_touch,
so that no repair resizes the gate or buffers its output. The gate was
sized for one macro pin of about 25 fF. The script stops when a macro pin
is driven by anything but a clock gate or its net has another load.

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

A first global placement without pins gives every flop a location. The
spare cells are placed then (section 13), and flow/scan_stitch.tcl
stitches 16 chains. The clk flops are split into 15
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

Before the tree is built, the hook flow/cts_pre.tcl runs
flow/scan_enable_tree.tcl, which replaces whatever buffers the placement
repair left on ``scan_en`` with a tree of its own.
The functional SDC holds ``scan_en`` at 0, so no repair step buffers it.
Sinks are cut into vertical strips and runs of at most 24 by height, with
BUFx4 (RVT) at the leaves, BUFx8 above them and BUFx12 up to a single
buffer on the port. The dont_touch mark of the macro clock gates would bar
this tree and the clock hooks from their pins, so the hook lifts it first
and the post-tree hook sets it again.

The same hook takes the clock pins of the eight macro clock gates off their
nets, because the tree builder would otherwise give the macros a tree of
their own, clocked well ahead of the registers that feed them. Each gate is
found as the driver of its macro's clock net, and a macro pin driven by
anything but a clock gate stops the flow, since it would be clocked around
its gate.

The trees for ``clk`` and ``apb_clk`` use BUFx12 (LVT) with a BUFx24 root,
leaf clusters of 24 and a skew bound of 30 ps. The hook sets the clock
routing layers to M6 and M7 before the tree, as global route does, so
that the tree and its repair price the trunks on the layers that they are
routed on. Clock wires without a layer take the table's clock values,
fitted over the clock nets of the routed block (section 7).

After the tree, flow/cts_post.tcl finds the leaf net nearest to each macro
clock pin among those of its own clock that drive registers and have no
clock gate on their way. Release 3.0 joined a BUFx12 leaf buffer of the
macro to the net above that leaf. The macro's clock gate now takes that
depth: it hangs on a BUFx12 feed of its own, which is joined one level
higher, to the net that drives the leaf's parent buffer, so the feed stands
beside that buffer and the gate beside the leaf buffer. Gate and feed are
moved beside the macro's pin, just outside its halo, and the feed's net is
a few micrometres long. Joined to the parent's net directly, as first
built, a gate's clock pin made that tree net one with a clock sink on it,
which global routing planned on M2 to M5 and detailed routing laid on M6
and M7, and the 1.0 GHz grade's writeback outputs fell outside the RC
correlation (run macro_gate_feed). The macro is then
clocked with the registers around it. A macro pin joined to a register leaf
directly slowed the leaf's edge to 86 ps at TT, against sign-off's limit
of 60 ps. The hook writes each macro's gate, tree net and distance to
4_macro_clocks.txt. On the 1.0 GHz grade after the tree, the gates' delay
read 61 to 64 ps at SS and the macro pins' slew 52 to 54 ps (run
macro_gates).

The hook then reads the functional SDC again with ``clock_tree_built`` set,
so that port budgets count from the mean register arrival. Setup and hold
repair follow at both corners, with detailed placement. The stock repair
after the tree is switched off, because it would time the ports against the
ideal clock.

The register tree is built through the 71 core clock gates that the RTL
instantiates. Each gate is a sink of the tree above it and drives a
sub-tree of its own bank, which the placer keeps beside the gate (a median
of 2.3 um between gate and bank centre, scripts/clock_gate_distance.py).
With ``scan_en`` at 0 the gates pass the clock, so every repair, before the
tree under ideal clocks and after it with propagated clocks, times the
setup and hold checks of their enables as it does a flop's D pin. The
sub-trees added about 30 ps of insertion and 8 ps of skew against the
ungated block (run clock_gating).

flow/clock_report.tcl gives insertion delay and skew for all registers, for
the registers on port paths and for the macro clock pins, after the tree and
after routing. Late figures are the slow corner's latest arrivals and early
figures the fast corner's earliest, each with its derate. For each macro it
also lists the pin's driver, the gate's delay, the pin's slew and arrival,
and the worst hold slack into the macro's data pins, so that macro input
hold at FF is read after the tree at every stage. Last, it traces each
gate's enable to its startpoints. A port among them stops the flow, because
the gate's clock arrives ahead of the registers' and the port's budget,
counted from the registers' mean arrival, would not hold for it. A macro pin
driven by anything but a clock gate stops it too.

The table below gives the macro clock arrival against the mean arrival at
the registers in the 1.0 GHz grade's final report, with the gates joined
to the parent's net (run macro_gates) and with the feeds (run revb_feed,
the block handed over). The gate is slower than the BUFx12 leaf buffer
that it replaces, so the macros are clocked later than in release 3.0. Every gate enable of that build
starts at registers only, with 5 to 19 startpoints.

.. table:: Macro clock arrival after the register mean, 1.0 GHz grade (ps)

   ======  ===========  ===========  =========
   Corner  Release 3.0  macro_gates  revb_feed
   ======  ===========  ===========  =========
   SS      13.4         25.3         29.3
   FF      7.5          9.6          13.6
   ======  ===========  ===========  =========

``make clock-report-faults`` runs the report twice on the level's tree
database, each time damaged in the router's session: once with a gate's
enable taken from ``wb_ready`` and once with a macro pin clocked around its
gate. Each session must stop with the report's own error. The target fails
when a fault is not caught or the session stops elsewhere.

3.6 Routing
-----------

Global routing keeps signals on M2 to M7 and clock trunks on M6 and M7,
where detailed routing lays them, so M8 and M9 carry power only. The
capacity adjustments are set in the hook before global routing, because the
placer reads the same settings and would spread cells for them.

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

Global-route estimates take the fitted table (section 7), and repair at
this stage runs on them. The stage report and the endpoint arrival times at
both corners, which the correlation reads, are estimated from the routing
guides that detailed routing follows (section 4.2). Detailed routing runs
up to 64 iterations and must end with no violation. Filler and decap cells
from the generated fill list fill every row.

3.7 Final report and stream-out
-------------------------------

The final report extracts the block with the kit's rules and reads the
SPEF once for each corner, because one read leaves fast-corner hold a few
ps off. M8 and M9 have no resistance in the technology LEF, which stops the
power grid analysis, so they get the rules' 8.4e-3 and 8.9e-3 kohm per um
before it. The routed block is written as DEF (6_final.def), which sign-off
reads, because the router's database cannot be read by the open tools. The
GDS is merged by KLayout from that DEF.

3.8 Power Figures
-----------------

Sign-off gives power on the whole workload. ``make power-figures`` (power.mk)
adds the tile-window and idle figures of the block handed over at TT, as
the Piautos-CCE Encoder Specification, section 12 defines them. The final
netlist is simulated with the bench's SRAM models, in the workload run for
the tile window and in an idle bench (tb/cce_idle_tb.sv) for idle power.
A first run finds the window. A second run traces every net over exactly
the window's clock edges, and scripts/power_figures.py sets each net's
toggle rate and duty from that trace in OpenSTA, with the extraction read
at TT. The figures are Liberty only, without the macro power that the
sign-off limits add for the drop, because that constant would hide the
change between blocks.

The step stops when the bench fails, when the tile window holds no fragment
beat, when the idle window sees a beat, a writeback word, an APB access or a
low ``wb_ready`` or lasts under 2 us, when a net is unknown for part of the
window, and when a power report cannot be read. On the 1.0 GHz block the
idle figure read 8.28 mW while the stall-only clock gates of the residual
path, pointer coder and packer stayed open in idle, and 2.71 mW once they
also close while the core is idle (run revb_idle_gates).

4. Stage Margins
================

Each stage must show the setup slack below against the functional SDC,
which already holds 30 ps of uncertainty and 5% derates. The repairs after
the clock tree and at global route take a setup margin of 30 ps and a hold
margin of 12 ps. Every stage writes its slack at both corners into
reports/.../STAGE_stage.rpt with the verdict against this table.

.. table:: Setup margin by stage

   ================  ===============  ==================================================================
   Stage             Slack            Reason
   ================  ===============  ==================================================================
   Synthesis         0 ps or more     Wires and the clock tree are estimated, and scan is not yet in.
   Placement         -50 ps or more   5% of the period, which the tree and repair recover. A longer miss
                                      is fixed in the RTL, because repair then spends area and power.
   Clock tree        30 ps or more    On the netlist of the tree, global routing took up to 28.3 ps
                                      from an endpoint under 100 ps (section 4.1). An endpoint that
                                      meets the margin reaches global route with slack in hand.
   Global route      30 ps or more    Endpoints under 100 ps lost up to 9.3 ps on extraction in every
                                      build of both grades, and those above it at most 27% of their
                                      slack (section 4.1), so one that meets the margin passes sign-off.
   Detailed route    0 ps or more     The sign-off limit, on extracted parasitics.
   ================  ===============  ==================================================================

4.1 Setup Loss
--------------

The loss of an endpoint is its slack at a stage less its slack on the
extracted block, timed in the same timer. The table below gives the largest
losses at SS in the runs of record grt_estimates. Losses at FF were 16.1 ps
at most.

.. table:: Largest setup loss at SS (ps)

   ============  ==================  =====================  =====================
   Run           Tree to global      Global route to        Global route to
                 route, under 100    extraction, under 200  extraction, all
   ============  ==================  =====================  =====================
   signoff_full  45.2                8.6                    24.1
   grt_trunk     20.9                22.7                   31.5
   grt_guides    20.9                18.7                   25.6
   margins_h12   28.3                11.9                   24.9
   grt_margins   23.1                12.0                   34.5
   ============  ==================  =====================  =====================

The first column compares the two estimates on the netlist of the tree,
before the repair at global route. Run signoff_full read the kit's
extraction rules at global route, which price data wires about 7% above
extraction, and lost 45.2 ps there. With the fitted table at both stages
the loss is 28.3 ps or less. From the tree straight to extraction the
losses reach 189 ps, but no endpoint under 50 ps at the tree lost more than
2.6 ps. The repair at global route moves cells of paths with slack to spare
to a slower threshold voltage (5,454 cells in run grt_margins) and adds
hold cells (661), so that comparison measures the repair and sets no
margin.

Every large loss is on a path that carries delay cells: the fragment
input registers, the data and address inputs of the staging and color
buffers, and the scan copy of the color data. Detailed routing lifts a
tail of single nets off their guides onto M6 and M7 near the macros' pin
columns and the input ports, and the HB1xp67 delay cells, whose delay
follows their input slew, turn the extra capacitance into delay. In run
grade_freeze that cost 47.5 ps at ``u_stage_buf1`` ``addr_in[4]`` at
1.0 GHz, where two nets guided on M3 and M5 were routed on M7, and 34.5 ps
at ``u_frag_in`` ``beat_tile_addr[23]`` at 1.25 GHz. Both endpoints had over
170 ps of slack at global route.

The loss is therefore a share of an endpoint's slack rather than a fixed
amount. In eight builds of both grades (run margins_2_1), endpoints under
100 ps of global-route slack lost 9.3 ps or less, and those above it at
most 27% of their slack. The RC correlation judges each build by both
bands: endpoints under 100 ps must lose at least 5 ps less than the margin,
and endpoints above it at most half their slack. A build that breaks either
fails the correlation, and the margins are then derived again. Taking the
largest loss under 200 ps as the margin, as release 2.0 did, would have set
50 ps at global route, which the 1.25 GHz grade's repair missed by 31.6 ps.
Raising the global router's M3 to M5 adjustments cut the 1.0 GHz tail but
put the writeback outputs over the 5% correlation limit at FF and left the
1.25 GHz tail at 43.9 ps, so the routing settings stay as released.

4.2 Macro Data Inputs
---------------------

The largest loss of the signed-off layout was 24.1 ps at
``u_stage_buf0.u_macro/wd_in[150]``, which kept 345 ps of slack. Each data
bit reaches both staging buffers through one repair buffer and a net of
111 um to a hold cell beside each buffer's pins. The router estimated that
net at 13.7 fF from its live routes, where extraction reads 19.7 fF, and
the hold cell, whose delay follows its input slew, added to the miss. Pin
access and detours add nothing. The stub from hold cell to pin is 6.7 um
on M4 and estimated right, and the routed net is shorter than its global
route (111.4 against 115.7 um).

The estimate from the guides that detailed routing follows reads the same
net at 18.2 fF, so the global-route hook estimates from them before it
reports. The routed block is unchanged, and the largest loss fell from
31.5 ps (run grt_trunk) to 25.6 ps (run grt_guides). The repair at global
route still works on the live routes, which read at most 3.6 ps more slack
than the guides for endpoints under 100 ps.

4.3 Hold Margin
---------------

From global route to extraction, endpoints under 25 ps of hold slack at FF
lost at most 5.8 ps (run grt_trunk, 4.4 ps in run grt_margins). The hold
margin of 12 ps covers that and leaves 6 ps for flat timing inside the
block, which reads 4 to 6 ps worse than the block alone, on top of the 8 ps
hold uncertainty. The largest loss of any endpoint, 15.3 to 18.5 ps, is on
scan inputs whose input net global routing overestimates (11.6 fF against
7.2 fF in run grt_trunk), and those endpoints kept 15 ps or more. With the
kit's rules at global route the loss under 25 ps was 10.0 ps (run
signoff_full). A margin of 20 ps (run margins_h20) took 606 more hold cells
and raised the largest setup loss at the staging buffers to 31.9 ps, so it
was not taken. Every fakeram input needs 50 ps of hold, which the delay
cells on the hold list cover.

4.4 Slack by Stage
------------------

The figures below are from run grt_margins, on the netlist of commit
5aa3cea (31,788 cells and 5,999 flops after synthesis). The final row is
timed on the flow's own extraction, and the sign-off row comes from the
slack check of the sign-off command on the same layout. The fakeram views
are typical only, so every figure on a macro path is an estimate.

.. table:: Slack by stage, run grt_margins (ps)

   ================  ==========  ==========  ==========  ==========
   Stage             Setup SS    Setup FF    Hold SS     Hold FF
   ================  ==========  ==========  ==========  ==========
   Placement         42.0        169.0       23.2        -11.8
   Clock tree        32.6        172.6       29.5        12.0
   Global route      41.4        169.3       30.4        12.0
   Final (routed)    40.1        170.7       30.5        11.9
   Sign-off          53.8        178.9       30.2        10.2
   ================  ==========  ==========  ==========  ==========

Placement is timed with ideal clocks, so its hold figure only shows what
the tree and repair must mend. Hold repair added 1,082 buffers after the
tree and 661 at global route.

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

5.1 Floorplan Check Targets
---------------------------

scripts/check_floorplan.py holds every placed block to the outline that it
was sized for. The released block's targets stand in the script. A level
with an outline of its own gives all of them in the ``[check]`` table of
its floorplan settings (flow/floorplan_compact.toml), which the Makefile
passes with ``--targets`` for that level alone. The targets of both levels
are given below.

.. table:: Floorplan check targets

   ================================  ======================  ======================
   Target                            Released block          Compact derivative
   ================================  ======================  ======================
   Core                              241.920 x 120.960 um    177.552 x 120.960 um
   Core aspect ratio                 2.00 +/- 0.02           1.468 +/- 0.02
   Utilization at the check's count  48 +/- 2%               67.6 +/- 2%
   ================================  ======================  ======================

The check counts the cells as they stand at the floorplan, after the scan
swap and the tap cells, and leaves out the spare cells and the cells that
the placement's repair adds. The released block reads 49.7% at that count
against 47.7% at sizing, because every scan flop is 0.07 um2 larger than
its plain twin and the taps are added. Its target keeps the specification's
48%, and the tolerance takes up the difference.

The compact derivative keeps the released core height and takes its width
from 65% utilization at sizing, which gives 64.9% of a 21,477 um2 core and
an aspect ratio of 1.468. It departs from the 48% and the 2:1 outline on
purpose, because a 2:1 core at 65% would be 103.68 um high and leave 10 um
between two stacked 64x256 macros for the 307 fragment or 298 writeback
pins. The same cells at the check's count, 49.65% of 29,263 um2 or about
14,530 um2, are 67.6% of the derivative's core, and that is its target. A
target of 65 +/- 2% would fail it by construction, and the die area goal
of 22,790 um2 leaves no wider core, since the next 0.432 um step gives a
die of 22,839 um2.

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

rcx/layer_rc.tcl holds the values that every stage reads for its
estimates. It is written by the fit below and by nothing else.

.. table:: Values of the layer table

   ==============================  ==========================================================
   Value                           Source
   ==============================  ==========================================================
   R and C per um, M2 to M7        Fit of each net's extracted total to its routed length by
                                   layer
   Via resistance, V1 to V6        Fitted resistance per routed via, times routed over
                                   estimated via count of the layer
   Capacitance factors, M2 to M7   Fit of each net's extracted capacitance to the router's
                                   estimate with only lone and only crowded wires on a layer
   Signal wires                    Mean of M2 to M7 weighted by routed length
   Clock wires                     Fit over the clock nets' routed length, vias at their fit
   ==============================  ==========================================================

``make rc-correlation`` extracts the routed DEF with the kit's rules in
OpenROAD, as sign-off does, and times the routed database on that SPEF in
the flow's own timer. It then writes probe SPEF files of the router's
global-route estimate (rcx/estimate_nets.tcl) and of the extraction
(rcx/extract_nets.tcl): every via at zero, each cut layer alone at 1 kohm,
and, for the estimate, each layer's lone and crowded capacitance alone.
rcx/net_compare.py sets every net's estimate against its extraction from
them, and stops on a net missing from one side, a missing guide file or
an unreadable SPEF line. rcx/correlate.py fits the values above by least
squares on the relative error with no negative value, compares them with
the table in force and compares the global-route arrival of the 200
endpoints with least extracted slack with their extracted arrival. It
writes the record to rcx/correlation.rst and fails when a layer or an
endpoint is more than 5% off. ``make rc-correlation RC_FIT=--write``
writes the fit into the table, which restarts the flow at placement.

The via values differ from the resistance of one cut (17.2, 11.8 and
8.2 ohm in the kit's rules) because the estimate builds its own vias from
the guides. It builds 4% fewer than the route on V1 to V3, 8% more on V4,
5% more on V5 and 16% fewer on V6 (fit of run rc_derived), so each layer's
value keeps the layer's total via resistance. The capacitance factors exist because the
router's global-route estimate scales a layer's capacitance by its own
factors for a lone and a crowded wire, 0.68 and 1.64 unless set, on top of
the table's mean. The router's hook (tools/estimate.tcl) applies the
fitted factors, and the table stops when no hook is named.

Release 1.1 gave every via 1 ohm, calibrated on endpoint arrival, because
with the fitted vias the estimate read up to 6.6% late at FF. The net
comparison traced that to capacitance and not to the vias. The router's
factors put 13 to 19% extra capacitance on the clock trunks and on the nets
of the worst paths, and the missing via resistance hid it (run rc_derived).
With the fitted factors and the derived via values the 200 worst
endpoints read within 3.6% at SS and 4.5% at FF.

.. table:: Correlation of run rc_derived

   ==============================  ==============================
   Figure                          Value
   ==============================  ==============================
   Per-layer C, table against fit  within 1.3% (M3)
   Per-layer R, table against fit  within 0.1%
   Endpoints at SS, mean and max   +1.2%, +3.6%
   Endpoints at FF, mean and max   +2.1%, +4.5%
   ==============================  ==============================

The remaining error lies in the clock nets, whose estimate reads their
capacitance a few percent high, while the layer values and factors are
fitted to all nets. M7 carries 9% of the wire, and its fitted capacitance
moves by about 5% from one placement to the next, so it is the first
layer to leave the limit. The table is written again when the record shows
that.

The re-pipelined RTL of release 2.0 changed the block, and the release 1.2
table read it outside the limits: the 200 worst endpoints up to 6.4% late
at FF on the 1.0 GHz grade (``wb_data`` outputs, whose launch clock runs
through a 147 um clock net estimated 19% high in capacitance), and M3
capacitance 5.3% high on the 1.25 GHz grade. The table was fitted again on
the 1.0 GHz grade's layout of the new RTL. It moved by at most 1.6% in C
and 8% in one via value, and with it both grades' own layouts read within
the limits (run grade_freeze).

.. table:: Correlation of run grade_freeze, each grade on its own layout

   ==============================  ==============  ==============
   Figure                          1.0 GHz         1.25 GHz
   ==============================  ==============  ==============
   Per-layer C, table against fit  within 1.6%     within 2.1%
   Per-layer R, table against fit  within 0.1%     within 0.1%
   Endpoints at SS, mean and max   +1.1%, +2.2%    +0.6%, +2.2%
   Endpoints at FF, mean and max   +1.5%, +3.3%    +1.4%, +3.7%
   ==============================  ==============  ==============

8. Status
=========

The whole chain runs from ``make synth`` to ``make finish`` in under two
minutes on eight threads (1 min 30 s in the rebuild of run rc_derived),
with no router violation, and ``make eco`` takes about three more.
``make rc-correlation`` takes 1 min 25 s with its probes. The block's sign-off
figures, the run behind each and what is still open are kept in the README
and in runs/, and the last RC correlation in rcx/correlation.rst. The flow's
own final report reads about 5 ps more setup pessimism than sign-off's
extraction. The flow times the functional mode only, and the hold ECO and
sign-off time both modes.

From revision B every level hands over its hold ECO'd block, and
``make signoff`` builds the 1.0 GHz grade, the 1.25 GHz grade and the
compact derivative one after the other from a clean checkout. For each
level it runs the sign-off command on the routed base block and on the
hold ECO'd block at the release bars, which allow nothing open, and then
the steps below on the block handed over:

- ``check-settings``, no recipe or setting of the level read unassigned
- ``cell-count-final``, the final netlist's cells by flavour, failing
  above 32% SLVT
- ``scan-shift-final``, a shift through every chain of the final netlist
- ``reset-xcheck``, the four-state reset simulation of the RTL
- ``check-floorplan-final``, the floorplan, scan and spare cell targets
- ``rc-correlation`` and ``rc-correlation-eco``, on the base and the hold
  ECO'd block
- ``handoff``, the hand-off views and their check
- ``power-figures``, the tile-window and idle power (section 3.8)
- ``clock-report-faults``, the planted faults of the clock report
  (section 3.5)
- ``records``, the path excerpts, the congestion map and the layout
  pictures

In release 3.0, at eight threads, the compact derivative ran from synthesis
to its hold ECO'd GDS in about five minutes, and ``make signoff`` took 115
minutes for eight sign-off runs with the checks and hand-off views of three
blocks (run release_3.0). Two of those runs signed off the metal-only
status change of the grades, which revision B no longer makes.

9. Technology Set-up for Later Blocks
=====================================

Every later render-backend block on ASAP7 builds its technology set-up with
the same generator and kit settings as ``piautos_cce``. tech/ holds only
what belongs to the kit and the team's flow. The block's own additions stand
in flow/technology.toml: the SRAM macros that it instantiates, and the cells
that it bars beyond the kit's list (here the falling-edge flops, which this
design never uses). ``make tech`` passes both files to the generator.

9.1 Taken as It Is
------------------

A new block copies the items below unchanged. Changing any of them changes
the set-up of every block, so it is done in tech/ or constraints/ for all of
them, with its reason in section 2 or 6.

.. table:: Items taken as they are

   =========================  ===============================  ==========================================
   Item                       Where                            Procedure for a new block
   =========================  ===============================  ==========================================
   Generator                  tech/make_tech.py                Copy. Run ``make tech``, then
                                                               ``make tech-repeat``.
   Kit settings, cell lists   tech/asap7.toml                  Copy. The reasons stand beside each list
   and their reasons                                           and in section 2.
   Corners                    tech/asap7.toml ``[corners]``    SS (0.63 V, 100 C) for setup, FF for hold,
                                                               TT for power. Name them the same in the
                                                               block's sign-off configuration.
   Derates                    constraints/common.sdc           5% on every cell and net, 10% on cells
                                                               and checks of the typical-only fakeram
                                                               views. Copy the derate group.
   Uncertainty                Mode SDCs                        30 ps setup and 8 ps hold on every clock
                                                               in every mode.
   =========================  ===============================  ==========================================

The block writes its own flow/technology.toml with its macros by kit name.
The generator stops when a list entry names no cell of the kit, and names
the settings file, the list, the entry and the LEF it searched, for example::

    make_tech: tech/asap7.toml [lists] clock_tree names 'BUFx32f', which is
    no cell of the kit in LVT (lef/asap7sc7p5t_28_L_1x_220121a.lef)

It also stops when a macro has no view in the kit, or when the clock tree or
hold list holds a don't-use cell. ``make tech-repeat`` builds the set-up
twice more, each into a folder of its own under build/tech_repeat, and
fails unless both manifests equal build/tech/manifest.json. The manifest
holds the SHA-256 of every kit file read, of both settings files and of
every generated view and list. tech.mk is left out, because it names the
output folder.

9.2 Redone by Each Block
------------------------

The items below depend on the block's own layout and are derived again for
each block, from its own runs.

.. table:: Items redone by each block

   ==========================  ==============================  ==========================================
   Item                        Where                           Procedure
   ==========================  ==============================  ==========================================
   Layer table                 rcx/layer_rc.tcl                Route the block once with the inherited
                                                               table, run ``make rc-correlation``, and
                                                               write the fit with ``RC_FIT=--write``:
                                                               per-layer R and C, via values, the
                                                               estimate's capacitance factors and the
                                                               clock wire values (section 7). Repeat
                                                               from placement until every layer and the
                                                               200 worst endpoints are within 5%.
   Floorplan                   flow/floorplan.py,              Size the core from the block's first
                               ``FLOORPLAN_CELL_AREA``         synthesis and macro area (section 5),
                                                               place the macros along its data flow and
                                                               freeze the cell area at RTL freeze.
   Stage margins               flow/config.mk, section 4       Start from the margins of section 4. Over
                                                               at least two full runs, compare each
                                                               stage's worst slack with the extracted
                                                               routed block, and set each margin to
                                                               cover the largest move, with its reason.
   Hold ECO endpoint timing    flow/eco.mk ``ECO_ONE_CORNER``  Keep the default of 1, so that the
                                                               endpoint lists count port delays from
                                                               sign-off's reference register (section
                                                               14.4), and check the first ECO'd block's
                                                               hold at FF in sign-off against the
                                                               router's figure.
   ==========================  ==============================  ==========================================

The fitted values of ``piautos_cce`` describe its wire mix, its via mix,
its crowding and the double-spaced trunks of its tree, so they are a
starting point for the first routed run of another block and never its
result. The method is taken as it is: the probe scripts, the net
comparison, the fit and the router's hook. A block with another router
replaces the hook and the probe of the capacitance factors, or drops both
where its router has no such factors.

10. Hold ECO
============

The block handed over at every level is the routed base block with delay
cells added by an ECO. The ECO changes none of the base block's RTL,
constraints, flow scripts or settings, so ``make finish`` rebuilds the base
database exactly, and ``make eco`` works on that database in build/eco.
Its settings are in flow/eco.mk, and every level takes them as they are.
The hold ECO'd block is the one that the final checks, the records, the
power figures and the hand-off views read.

10.1 Margin
-----------

Every endpoint whose hold slack at FF lies under 12 ps, in the functional
or the shift mode, takes a delay cell at its load pin. The margin is the
flow's own hold margin (section 4.3). It leaves room for flat timing
inside a parent, which reads 4 to 6 ps worse than the block alone, and for
the typical-only fakeram views, whose real hold time at FF is not known.
Of the 25 such endpoints of the base layout, 13 are pointer-map buffer
data inputs, 10 are scan inputs driven straight from the neighbouring flop
of the chain and two are APB register data inputs (run rc_derived). In
1.1 the ECO took 181 endpoints, 174 of them scan inputs (run eco_hold).

.. table:: ECO settings

   ==================  =======  ===========================================================
   Setting             Value    Reason
   ==================  =======  ===========================================================
   Hold margin         12 ps    The flow's hold margin (section 4.3).
   Timer gap           0.1 ps   Endpoints under the margin and this gap are listed, because
                                sign-off's timer read hold up to 0.044 ps below the router's
                                on the same layout.
   Guard               3 ps     The new nets have no parasitics while a cell is chosen, and
                                the router may move neighbouring wires. A cell is chosen to
                                reach the margin with this much over it.
   Setup floor         100 ps   A delay cell is taken only if its endpoint keeps this much
                                setup slack at SS. No endpoint of the base layout under the
                                margin has less than 600 ps.
   Rounds              3        At most, as in section 10.3 (``ECO_ROUNDS``). The ECO
                                stops before its first round unless this is a whole
                                number of at least 1.
   ==================  =======  ===========================================================

10.2 Round
----------

A round runs in the router on the last routed database, read with the SPEF
of the kit's extraction rules for both corners, as sign-off extracts.

1. The endpoints under the margin at FF are listed for each mode, in a
   session of the fast corner alone with the extraction read ahead of the
   constraints, as sign-off reads them (section 14.4). A session of the
   slow corner alone adds each endpoint's setup slack at SS.
2. Each endpoint takes the first cell of the hold list (BUFx2, HB1xp67 to
   HB4xp67, in RVT) that reaches the margin and the guard, given the
   endpoint's listed slack and the change in slack that the cell makes.
3. Each new cell takes the nearest stretch of fill and decap cells wide
   enough for it, in its load's row or a row near it, and only the fill
   under it is removed. Every other cell is locked while the placer checks
   the result, which moves nothing.
4. The nets whose pins changed lose their wires and are routed again in
   one incremental global and detailed route. The gaps are filled again,
   with the prefix ECO_FILL\_, and the supplies are connected.
5. The DEF is extracted, and the next round starts from it.

The router may move a few neighbouring wires to make way for the new ones.
Marking the other nets dont_touch does not stop it, so the run record lists
those nets.

10.3 Stop Rule
--------------

A round that leaves endpoints under the margin is followed by another on
its own routed database. Removing a load from a shared net can speed up
the other loads of that net, and the router may move a neighbouring wire,
so a round can bring in an endpoint that met the margin before. After the
third round, ``make eco`` stops with the count of endpoints still under the
margin, and the ECO'd block is not written. A round that leaves router
violations stops it too.

The last round's database then takes the flow's final report and
stream-out as the variant ``eco``. Its sign-off configuration,
signoff/piautos_cce_eco.toml, includes the same limits and the same modes,
ports and crossings (signoff/piautos_cce.common.toml) as the base
configuration. Its [frozen] table keeps the ports, pin shapes, outline,
logic, placement and clock tree of the base DEF. The frozen check passes
fill cells by and allows added buffers, so the table excepts no name. The
goals are set again from each new base block: hold at FF of at least 12 ps
in both modes, setup at SS at least the base block's less 5 ps, and cells
added at most 1% of the synthesized cells. For revision B's 1.0 GHz block
they are setup of at least 39.9 ps (the base block read 44.9 ps, run
revb_feed) and at most 288 cells added (of 28,853). Like the base
configuration, each ECO configuration also holds its level's goal for power
on the workload, 90% of release 3.0's block as measured again with the
bench's changed SRAM models (run power_baseline).

11. Metal-Only Change
=====================

A functional change after tape-out is made on the routed, hold ECO'd block
of each level with the spare cells that the placement left in every region
(section 13), so that only metal and via shapes change. Release 2.1 made its
status change (``STATUS.OVERFLOW``) this way on both grades, and revision B
takes that change into the RTL as ordinary logic. The spares stay as the
released rules place them, and this section is the procedure for the next
such change.

The patch, scripts and sign-off configurations of the 2.1 change are kept
in eco/status/, outside the build and CI. They run at commit 595c4a7, the
commit of release 3.0, whose make steps build them, and the next change
takes them from there (eco/README.rst).
The change's sign-off configuration keeps the ports, pins, outline, base
layers and clock tree of the hold ECO'd block, and holds M6 to M9 with
their vias from V5 up, so only shapes on M1 to M5 and V1 to V4 may move. Its
goals are set from the block that it starts from: setup at SS within 5 ps
of it, hold at FF of at least 12 ps in both modes, and no cell added,
removed, moved or resized. A new register read on the other clock is a new
crossing, which the configuration lists under the name that the mapping
gives the spare flop.

The change passes through three steps. The mapping writes a patched DEF in
which the changed nets have no wiring, with the list of their names. The
route then wires those nets alone, and the check compares the result with
the hold ECO'd DEF before the GDS and netlist are written. A record and a
map of the changed nets close the change. Both grades ran the same scripts
in release 2.1.

11.1 Cone Mapping
-----------------

The change is a patch in eco/ to the RTL, the model and the bench, which
make applies to a copy of the frozen sources. The copy is synthesized twice
with the level's libraries: as the block is, which gives sign-off's
reference netlist, and with only the spare cells' gate masters allowed and
the shift constraints, whose relaxed clocks let the mapping use few gates.
The second netlist gives the new registers' fan-in cones in cells that the
spares hold. The mapping script reads it and the hold ECO'd DEF, and works
by query:

1. The new registers are those of the copy that the block's own synthesis
   lacks, and the changed sinks are their D inputs and every register or
   output port whose cone reads one of them (``apb_prdata[3]`` in the
   status change).
2. Each cone is traced back through gates to registers, ports and tie
   cells, and buffers are passed over, since they carry no function.
3. Each new register takes the nearest free spare flop on the root clock of
   its domain to the centre of its inputs' drivers. Each gate then takes the
   nearest free spare of its master, from the sinks back. An inverter may
   take a spare NAND2 or NOR2 with its inputs joined, at a cost of 3 um
   against a spare inverter, because every register output reaches the
   cones inverted and the clusters hold one inverter each.
4. A register's output is tapped on its own net, and a port on the net
   behind its input buffer. A net that gains or loses a pin is routed
   again, so the mapping refuses to tap a net that holds wiring above M5.
5. The spares' pins move off their tie nets onto the cones' nets in the
   DEF's text, the changed nets lose their wiring, and the list of changed
   nets goes to the route.

In release 2.1 the first mapping at 1.25 GHz tapped the APB reset's
synchronizer in the core, whose net to ``scan_out[6]`` runs on M6 and M7.
The change's pending flop was then given the core reset alone, because a
status send falls in every cycle while the link is down and clears it as
the link's reset did (run status_eco).

11.2 Held Wiring
----------------

An incremental route of the whole database moves neighbouring wires and
the clock trunks on M6 and M7, whatever their wire type. The changed nets
are therefore routed in a scratch session of their own, read from the
patched DEF, in which every other signal and clock net is made a special
net with its wire shapes copied one for one into special wires. The global
and detailed routers then see that metal as fixed and route only the
changed nets, on M2 to M5, with V1 for pin access.

The detailed router keeps only the LEF's spacing to special wiring, also
for a net with a non-default rule. On the 1.25 GHz test change it laid a
wire 24 nm from a clock leaf net on M5, whose rule asks for 48 nm. Each
held net with a rule therefore gets a second copy of its metal, widened by
the rule's spacing less the LEF's, which exists only in the scratch
session. The router's last check marks these copies against their
neighbours (about 700 markers on either grade), so the route fails only on
a marker that names a changed net.

The changed nets' wiring is then copied as text from the scratch DEF into
the patched DEF, together with any via that the router defined for them,
and the patched DEF is not rewritten otherwise. The GDS is streamed with
the flow's own stream-out from the results folder, because its technology
file finds the LEFs relative to the DEF's folder. The netlist is written
from the final DEF without fill, decap and tap cells, as the flow's final
netlist is.

11.3 Check
----------

The final DEF, which sign-off reads, is compared with the hold ECO'd DEF
net by net. Each net's wiring is read as a set of segments, patches and
vias, so that a writer's order or formatting does not count as a change.
The step fails and removes the DEF when any of the rules below is broken.

.. table:: Rules of the metal-only route

   ===================================================  ==========================================
   Rule                                                 Checked against
   ===================================================  ==========================================
   Every changed net is unrouted in the patched DEF     Patched DEF
   Every changed net is routed, wires on M2 to M5 and   Final DEF
   vias on V1 to V4 only
   No other net, special nets included, has other       Hold ECO'd DEF
   wiring than at the start
   Shapes change on M1 to M5 and V1 to V4 only          Hold ECO'd DEF
   Every net keeps the patched DEF's pins, and the DEF  Patched DEF
   outside its nets and vias is the patched DEF's
   No changed net lies closer to a net with a           Final DEF
   non-default rule than that rule's spacing
   ===================================================  ==========================================

Note that a changed net which used M6 or M7 at the start loses those
shapes, so such a net fails the layer rule. The new logic must then take
its signal from a net routed on M5 or below, or from a spare buffer.

11.4 Test Change
----------------

The scripts were brought up on a test change of the 2.0 hold ECO'd block
of each grade, which a test script of their own made by stripping the
wiring of twelve nets: seven short nets on M2 and M3, two of 15 to 40 um
that reach M5, the longest net routed on M5 or below, and two nets of one
connectivity edit, in which a load pin moves to another net whose driver
has the same cell. The next change should run the test again on its own
starting block before the mapping. The table below gives the result (run
status_route_test).

.. table:: Test change by grade

   =========================================  ==========  ==========
   Figure                                     1.0 GHz     1.25 GHz
   =========================================  ==========  ==========
   Nets held in the scratch session           37,746      38,964
   Held shapes (widened for a rule)           775,000     789,461
                                              (1,032)     (1,160)
   Changed nets, wire length (um)             162.8       171.4
   Global and detailed route, wall (s)        4.1         3.9
   Markers on changed nets                    0           0
   Nets moved beyond the changed nets         0           0
   Layers with changed shapes                 M1 to M5,   M1 to M5,
                                              V1 to V4    V1 to V4
   =========================================  ==========  ==========

The figure below shows the 1.0 GHz test change. Each changed net is drawn
in its layers' colors inside a white frame, on the block's cells (grey)
and macros (blue). The long net on the right runs on M5 beside the east
macros.

.. figure:: images/status_route.png
   :width: 100%

   Changed nets of the test change on the 1.0 GHz block (M2 blue, M3
   green, M4 yellow, M5 red).

12. The 1.25 GHz Grade
======================

``make GRADE=1250`` builds the grade in build/grade_1250 from the same RTL,
floorplan script, grid, layer table and hook scripts. The grade's own
inputs are its constraints (constraints/func_1250.sdc and shift_1250.sdc,
which set the core period and source the shared mode files), its flow
settings (flow/grade_1250.mk, read last by config.mk) and its sign-off
configurations (signoff/piautos_cce_1250.toml and the ECO's). Every other
setting is the 1.0 GHz grade's.

.. table:: Settings of the 1.25 GHz grade

   =========================  =================================  =========================================================
   Setting                    Value                              Reason
   =========================  =================================  =========================================================
   Synthesis libraries        LVT, and RVT without flops         LVT gives the flops and the clock buffers, RVT the logic
                                                                 where timing allows, and SLVT comes only from repair. On
                                                                 the release 1.2 RTL this cost 1.5 ps at placement and
                                                                 took SLVT out of synthesis (run grade_measure).
   Placement margin           -40 ps                             5% of the period, as at 1.0 GHz.
   Setup margin, repairs      30 ps                              The losses from tree to extraction are wire and derate
                                                                 effects in ps, which do not scale with the period.
   Hold margin, repairs       12 ps                              As at 1.0 GHz (section 4.3).
   Hold on the guides         Repaired again after global route  The repair at global route resizes most cells, hold
                                                                 cells among them, and mends hold on live routes that read
                                                                 the nets to the fakeram data inputs short. Without the
                                                                 second pass the guides read 2.3 ps at FF and the routed
                                                                 block -0.02 ps at ``u_map_buf0`` ``wd_in[17]``. With it,
                                                                 12.1 ps and 11.2 ps, for 225 more hold cells. From
                                                                 release 2.1 the 1.0 GHz grade takes the same step.
   Hold ECO                   The 1.0 GHz grade's settings       Section 10, with the grade's own configuration and goals.
   =========================  =================================  =========================================================

A hold margin of 22 ps was tried first for the same loss. It took 5,010
hold cells after the tree against 2,668, could not reach its margin
and left 3.7 ps routed, so it was not kept.

The table below gives each grade's slack by stage in the build of run
grade_freeze (ps, flow's own estimates and extraction).

.. table:: Slack by stage and grade, run grade_freeze

   ============  ============  ============  ============  ============
   Stage         1.0 GHz SS    1.0 GHz FF    1.25 GHz SS   1.25 GHz FF
                 setup         hold          setup         hold
   ============  ============  ============  ============  ============
   Placement     +42.7         -8.4          -0.3          -9.2
   Clock tree    +42.9         +12.0         +30.1         +12.0
   Global route  +40.3         +1.5          +35.9         +12.1
   Routed        +41.5         +3.8          +33.7         +11.5
   ============  ============  ============  ============  ============

Placement hold is with ideal clocks. In release 2.0 the 1.0 GHz grade kept
its released settings, so its hold at global route read low on the guides,
and the ECO took its 64 endpoints under the margin. From release 2.1 both
grades repair hold again on the guides, which took the 1.0 GHz grade's hold
at global route to 12.1 ps (run margins_2_1).

13. Spare Cells
===============

From release 2.1 both grades carry spare cells, so that a late functional
change can be made in metal only (section 11). Revision B keeps them as
placed by the same rules, although its RTL holds the status change that
they served in release 2.1. The spares are kit cells that carry no
function until an ECO wires them. They stand in clusters near every unit,
with their inputs tied low, their outputs open, and their flops on the
clock tree and in the scan chains. flow/spare_cells.txt holds the regions,
the cluster contents and the distance rule, and flow/spare_cells.tcl places
the clusters after the first global placement (section 13.4). The compact
derivative has a table of its own (section 13.7).

13.1 Count
----------

About 1% of the block's cells are spares. Release 2.0 placed 35,444 cells
at 1.0 GHz and 36,705 at 1.25 GHz, which asks for about 360 spare cells.
A cluster holds 13 cells, so the block has 28 clusters, 364 cells.

The distance rule asks for fewer. A cluster serves a circle of 25 um, and
clusters on a square grid cover the core when their pitch is at most
25 x 1.414 = 35.4 um, which gives each cluster 1,250 um2. The core less the
macros is 29,263 - 9,460 = 19,803 um2, so 16 clusters cover it. The 12
clusters beyond that go where the logic is densest and where the change
of release 2.1 lands (section 13.3).

13.2 Cluster
------------

Every cluster holds the cells below, all RVT, with drive strengths of x1
and x2, unless its region has a mix of its own (section 13.7). The kit has
no two-input multiplexer, so AO22x1 stands in for it: the select drives A2,
its inverse (from the cluster's INVx2 or a NAND2) drives B2, and the two
data inputs drive A1 and B1.

.. table:: Cells of a cluster

   =========  ===================  =====  ============================================
   Kind       Cell                 Count  Use
   =========  ===================  =====  ============================================
   ff         SDFHx1_ASAP7_75t_R   2      Register, scan flop like every other
   nand2      NAND2x1_ASAP7_75t_R  2
   nor2       NOR2x1_ASAP7_75t_R   2
   inv        INVx2_ASAP7_75t_R    1      Also the inverse select of the multiplexer
   buf        BUFx2_ASAP7_75t_R    1
   aoi22      AOI22x1_ASAP7_75t_R  1
   oai22      OAI22x1_ASAP7_75t_R  1
   xor2       XOR2x1_ASAP7_75t_R   1
   ao22       AO22x1_ASAP7_75t_R   1      Two-input multiplexer in place of MUX2
   tie        TIELOx1_ASAP7_75t_R  1      Drives every input of the cluster
   =========  ===================  =====  ============================================

A cluster takes three rows, 3.24 um wide: the two flops in the first row
and the gates in the other two, with the tie cell in the middle. Two free
sites between cells leave the router room to reach every pin in an ECO.

Instances are named ``spare_<region><k>_<kind><i>``, with ``k`` the
cluster's number in its region and ``i`` the cell's number of its kind in
the cluster, both counted from 0 (``spare_tile1_nand20``,
``spare_apb3_ff1``). The tie cell is ``spare_<region><k>_tie`` and its net
``spare_<region><k>_tie_lo``. The placement writes every spare with its
cell, region, cluster and place into reports/.../spare_cells.txt.

13.3 Places
-----------

The clusters follow the data flow from the fragment input on the west edge
to the writeback on the east, as the table below gives. Registers are the
flops and clock gates that carry the unit's name in the flat netlist.

.. table:: Clusters by region

   ======  =============================================  =========  ========  =======  ==================================================
   Region  Units                                          Registers  Clusters  Clock    Reason
   ======  =============================================  =========  ========  =======  ==================================================
   frag    u_frag_in                                      905        2         clk      Input channel between the color buffers
   scan    u_scan                                         537        4         clk      Map buffers, and the range tree reaching the coder
   tile    u_tile_ctrl                                    337        2         clk      The change's decision and pending flops
   coder   u_ptr_coder                                    1,266      2         clk      Below the channel between the code tables
   pack    u_residual, u_packer                           2,978      9         clk      The south half of the core, about 150 x 45 um
   wb      u_wb_out                                       1,102      3         clk      Output queue between the staging buffers
   cdc     u_cfg_cdc and the four reset synchronizers     77         2         clk      The change's held bit in the status word
   apb     u_apb_regs                                     345        4         apb_clk  The change's set pulse, sticky bit and read data
   ======  =============================================  =========  ========  =======  ==================================================

The change of release 2.1 needed three ``clk`` flops and about ten gates in
tile control and the crossing, and three ``apb_clk`` flops and 15 to 20
gates in the APB registers. Tile control and the crossing area hold 8
``clk`` flops and 40 gates, and the APB area 8 ``apb_clk`` flops and 40
gates, so the change took at most half of the spares near it.

u_raw_expand is combinational and leaves no cell named after it in the flat
netlist. Its gates lie between the residual path's registers and the
packer's, which the pack clusters serve.

13.4 Placement Script
---------------------

flow/place_skip_io_post.tcl is the hook after the first global placement.
It sources flow/spare_cells.tcl and then the scan stitch (section 3.4), so
the spare flops are stitched as every other scan flop is. For each region
the script finds the placed registers of its units by name and groups them
into as many groups as the region has clusters, starting from equal shares
along x so that the clusters follow the data flow. The groups' centres minimise the mean distance to their registers, not
the largest, so once every region has its groups the script measures each
unit register against the nearest centre of any region. While one lies
more than 21 um away, the distance rule less 4 um for the movement of the
placement that follows, the nearest centre of its own region moves towards
it until it stands at 21 um, up to 200 moves, and the centres with the
smallest largest distance are kept. Each cluster then takes
the free seat on the site grid nearest its group's centre, clear of tap
cells and of the clusters already placed.

Both grades have every register within 21 um at that point (20.2 and
20.3 um), so no centre moves and their placed DEFs are those of the script
without the pass. On the compact derivative, the residual unit's registers
at the south edge lay 23.6 um from every centre after the first placement
and 25.5 um after the second, over the rule (run release_4.0); four moves
brought two pack clusters 2 um nearer, and the farthest residual register
lies 23.8 um from a cluster after placement (run spare_cover).

A seat is never within 8 um of a register that ``wb_ready`` reaches through
logic alone. On the 1.25 GHz grade a cluster among the writeback select
copies cost 24 ps at global route on the ``wb_ready`` paths and left a
select copy under the hold margin with 33 ps of setup, which the hold ECO
may not take (run spare_base).

The script places the clusters legally itself and marks them FIXED. The
global placement with the pins that follows starts again from an initial
placement of every movable cell, and a spare has only its tie net, the
clock and its chain neighbours to hold it, so it would drift from its
region. Every later placement then legalizes the
other cells around the clusters, and no stage moves a spare. The table in
reports/ therefore holds for the routed block.

13.5 Ties and Clocks
--------------------

Every gate input and both flops' D inputs are on the cluster's tie net, and
every gate output is left open. Gates, tie cells and tie nets are
dont_touch, so no repair removes, resizes or buffers them. The mark lives
in the database only, and a session that reads the block from DEF must set
it again on the spares that it does not wire.

The spare flops stay free of dont_touch, because the tree builder refuses a
dont_touch sink. Their clock pins are put on the root net of their domain
(``clk``, or ``apb_clk`` in the APB clusters) before the tree is built, so
the tree builder takes them as sinks like every other register. Their SE
pins are on ``scan_en`` and take its buffer tree (section 3.5). The stitch
adds the 48 ``clk`` flops to chains 0 to 14 and the 8 ``apb_clk`` flops to
chain 15, so the chains hold 7,517 flops in all.

13.6 Check
----------

scripts/check_floorplan.py (``make check-floorplan`` and
``check-floorplan-final``) holds the spares to the level's table with the
items below. The distance of a unit is taken from its farthest register,
not from its centroid, because the scan unit, tile control and the coder
spread over 80 to 130 um, and a centroid would pass a unit whose far end
has no spares.

.. table:: Spare cell items of the floorplan check

   ==============================  ====================================================================
   Item                            Holds
   ==============================  ====================================================================
   spares.count.REGION             Clusters 0 to n-1 of the region, each with its region's mix
   spares.names                    Every ``spare_*`` instance named by region, cluster and kind
   spares.distance.UNIT            Every register of the unit within 25 um of a cluster's centre
   spares.ties                     Every gate input and flop D on its cluster's tie net and tie cell
   spares.outputs                  Gate outputs open, flop outputs only on scan inputs and scan_out
   spares.clocks                   Flops on the root clock of the region through no clock gate, and
                                   through the tree's buffers once the block is routed
   spares.scan                     Flops on a chain of their own clock, SE from ``scan_en``
   ==============================  ====================================================================

In run spare_base every item passed at both grades, and the farthest
register of any unit lay 21.3 um from a cluster (u_wb_out at 1.0 GHz).
Each item was seen to fail on a planted fault (tests/faults/spare_*.py).
The utilization item counts the cells at the floorplan, so it leaves the
spares out, as it leaves out the cells of the placement's repair. With them
the 1.25 GHz grade would read 50.1% against 49.9%.
``make spare-picture`` draws the clusters over the macros and the unit
registers into doc/images/spares.png, into
doc/images/grade_1250/spares.png at the 1.25 GHz grade and into
doc/images/compact/spares.png for the compact derivative. ``PICTURE_RUN``
names the run in the caption.

13.7 Compact Derivative
-----------------------

The compact derivative places its spares with the same script and rules
from a table of its own, flow/spare_cells_compact.txt, which flow/compact.mk
names in ``CCE_SPARE_TABLE``. Its clusters are counted again for its core,
and its APB clusters carry a mix of their own.

A region takes its own mix from ``mix`` lines in the table, one for each
kind with its master and count, in place of the ``cell`` lines that the
other regions take. Names, the tie cell and the layout of a cluster are
those of sections 13.2 and 13.4, and the gates are split into two rows of
about equal width however many there are. The released table has no
``mix`` line, and both grades place exactly as in release 2.1 with the
scripts that read it (run compact_spares).

The status change of release 2.1 took far more gates on the APB side than
the plan's 13. Its cones on the APB side, which feed the sticky bit, its
read flop, the set pulse flop and ``apb_prdata[3]``, hold the gates below,
counted by the master of the cone's cell, so that an inverter mapped onto a
spare NAND2 or NOR2 counts as an inverter. At 1.0 GHz they filled every
NAND2 and NOR2 of the four APB clusters and 23 of their 40 gates, and the
other 15 went to the crossing, coder and scan clusters, as far as 47.5 um
from their connections. The derivative's APB clusters hold twice the larger
count of each master, so that a change of that size takes at most half of
them and stays in the APB area.

.. table:: APB-side gates of the 2.1 change and the derivative's APB clusters

   ==========  =======  ========  ================  ===========  ===========
   Master      1.0 GHz  1.25 GHz  Twice the larger  Per cluster  4 clusters
   ==========  =======  ========  ================  ===========  ===========
   NAND2x1     11       12        24                6            24
   NOR2x1      14       12        28                7            28
   INVx2       10       12        24                6            24
   XOR2x1      1        1         2                 1            4
   OAI22x1     1        1         2                 1            4
   AO22x1      1        1         2                 1            4
   BUFx2       0        0         0                 1            4
   AOI22x1     0        0         0                 1            4
   Gates       38       39        82                24           96
   SDFHx1      3        3         6                 2            8
   ==========  =======  ========  ================  ===========  ===========

An APB cluster therefore holds 27 cells with its tie cell, 5.78 um wide on
three rows. The change of release 2.1 would take 39 of the four clusters'
96 gates and 3 of their 8 flops, and at most half of each master.

The derivative places about as many cells as the 1.0 GHz grade (34,977 in
the routed block of run compact_spares, 355 of them spares), so about 350
spares make 1%. The four APB clusters take 108 cells, which leaves about
245, or 19 clusters of 13, for the other regions. The distance rule asks
for fewer, because the core less the macros is 21,477 - 9,460 = 12,017 um2
and 10 clusters of 1,250 um2 cover it. Tile control and the crossing keep
two clusters each for the core side of the change (16 and 17 gates in
release 2.1). The other 15 follow the spread of each region's registers,
with fewer than on the released core where the region is narrower, as the
table below gives. The derivative has 23 clusters and 355 spare cells,
1.01% of its routed cells.

.. table:: Clusters by region, compact derivative

   ======  =========  ========  ==========  ==========================
   Region  Registers  Released  Derivative  Farthest register (um)
   ======  =========  ========  ==========  ==========================
   frag    905        2         2           14.8 (u_frag_in)
   scan    537        4         3           15.5 (u_scan)
   tile    338        2         2           16.2 (u_tile_ctrl)
   coder   1,266      2         2           17.0 (u_ptr_coder)
   pack    2,978      9         6           19.3 (u_packer)
   wb      1,102      3         2           18.0 (u_wb_out)
   cdc     80         2         2           15.3 (u_rst_apb)
   apb     347        4         4           11.9 (u_apb_regs)
   ======  =========  ========  ==========  ==========================

The farthest register of every unit lies within 19.3 um of a cluster
centre, so about 5 um of the rule is kept for a later change of the
derivative's floorplan. The clusters are placed by query at the centres of
their region's placed registers, so they follow such a change. Placed on
the released core, which is 36% larger, the same table still keeps every
register within 24.9 um.

.. figure:: images/compact/spares.png
   :width: 100%

   Spare clusters of the compact derivative over its unit registers, run
   compact_spares.

14. Compact Derivative
======================

The compact derivative, ``piautos_cce_compact``, is the released function
of the 1.0 GHz grade on a core of 177.552 x 120.960 um, sized for 65%
utilization (Piautos-CCE Encoder Specification, section 11.1). It is the
first later block on the released technology set-up, so it takes the items
of section 9.1 as they are and redoes those of section 9.2 from its own
runs. ``make LEVEL=piautos_cce_compact`` selects it for every target, and
it builds in build/compact. From revision B it is synthesized from rtl/
like the grades, and its block handed over is its hold ECO'd block.

14.1 Files of Each Level
------------------------

Whatever follows the outline or the layout is a file of the level, so that
building the derivative changes nothing that a released block reads. The
files are listed below.

.. table:: Files of each level

   ======================  =================================  ==========================================
   Item                    Released block                     Derivative
   ======================  =================================  ==========================================
   Layout settings         flow/config.mk                     flow/compact.mk, which includes the former
   Floorplan settings      flow/floorplan.py                  flow/floorplan_compact.toml ``[floorplan]``
   Floorplan targets       scripts/check_floorplan.py         flow/floorplan_compact.toml ``[check]``
   Layer table             rcx/layer_rc.tcl                   rcx/layer_rc_compact.tcl
   Correlation record      rcx/correlation.rst                rcx/correlation_compact.rst
   Stage margins           flow/config.mk                     flow/compact.mk
   Spare table             flow/spare_cells.txt               flow/spare_cells_compact.txt
   Feed points, crossings  signoff/piautos_cce.common.toml    signoff/piautos_cce_compact.common.toml
   Sign-off                signoff/piautos_cce{,_eco}.toml    signoff/piautos_cce_compact{,_eco}.toml
   ======================  =================================  ==========================================

The derivative's configurations include the released modes file, and its
base configuration the planted faults (signoff/piautos_cce.faults.toml), as
they are. Its crossing list names ``u_cfg_cdc.hold_overflow`` with the other
held bits of the status word, as the grades' list does from revision B.

14.2 Floorplan
--------------

The floorplan script places the derivative from its settings with the
released rules. The core keeps the released height and takes its width
from the area, snapped up to the 0.432 um grid: (4,486 + 9,460) um2 / 0.65
/ 120.96 um = 177.38 um, so 177.552 um. The corner macros and their halos
keep their places against the core's edges, and the pin regions between
the stacked macros keep their 26.64 um spans.

Between the 6 um halos of the corner columns (x = 41.41 to 140.45 um) 99.0
um remain for the two code tables, 66.5 um wide, and their halos of 2 um
outside and 3 um inside. A 30 um channel would put the west table's halo
0.9 um into that of the color buffer above the fragment pins, so the tables
close up to a channel of 28 um, which snaps to 28.09 um between their
facing edges and leaves 0.22 um to each column's halo. The map buffers
keep their places 25 um east of the color buffers, at the height of the
input channel, next to the scan unit. The centre and the coder channel then
hold the scan, residual, packer and control logic at about 58% local
density.

The table below gives the derivative's macro places.

.. table:: Macro places of the derivative (um, lower left corner)

   ============  ==========  ========  ======  ===================
   Macro         x           y         Orient  Halo (W S E N)
   ============  ==========  ========  ======  ===================
   color_buf0    2.160       2.160     MY      0 0 6 2
   color_buf1    2.160       75.600    MY      0 2 6 0
   code_tab0     43.632      75.600    MY      2 2 3 0
   code_tab1     104.976     75.600    R0      3 2 2 0
   map_buf0      60.480      56.160    R0      4 2 2 2
   map_buf1      72.144      56.160    R0      4 2 2 2
   stage_buf0    146.448     2.160     R0      6 0 0 2
   stage_buf1    146.448     75.600    R0      6 2 0 0
   ============  ==========  ========  ======  ===================

Placement reads about 69% utilization, so the placer's target density is
0.74 (flow/compact.mk) against the released 0.60. The released floorplan
settings give the released files byte for byte.

14.3 Layer Table and Stage Margins
----------------------------------

The derivative was routed first with the released table and margins (run
compact_first_route). Every figure but M7 capacitance stood within 5%: the
derivative's crowded centre raises M2 to M4 by 2 to 3%, and M7 read 5.3%
under the released value. The fit of that route was written into
rcx/layer_rc_compact.tcl, and the next route on it (run compact_fit) read
every layer within 3.0% and the 200 worst endpoints within 2.7% at SS and
4.3% at FF, so one fit was enough. The released table is not touched.

The stage margins were derived from the four full runs of the derivative,
by the worst slack at each stage against the extracted block and by each
endpoint's loss from global route to extraction. The table below gives the
figures at SS in ps.

.. table:: Slack by stage and loss to extraction, derivative runs (ps)

   ===================  =====  =====  ======  =====  =========  ===========  ===========
   Run                  Place  Tree   Global  Final  Extracted  Loss under   Share above
                                      route                     100 ps       100 ps
   ===================  =====  =====  ======  =====  =========  ===========  ===========
   compact_first_route  54.3   38.0   45.9    47.6   57.4       9.9          14.5%
   compact_fit          29.8   44.0   54.6    48.1   59.9       2.5          10.1%
   compact_scan_fix     36.5   40.8   63.5    57.5   62.2       7.3          10.7%
   compact_spares_main  12.5   35.4   38.9    38.4   47.1       5.3          11.3%
   ===================  =====  =====  ======  =====  =========  ===========  ===========

The extracted worst slack stood above the global route's in every run, and
above the tree's. Endpoints under 100 ps of global-route slack lost at most
9.9 ps to extraction, and those above it at most 14.5% of their slack, so
the band rule of section 4.1 holds with the released margins. The margins
of the derivative are therefore those below, set in flow/compact.mk.

.. table:: Stage margins of the derivative

   ============  ===========  ==========================================================
   Stage         Margin       Reason
   ============  ===========  ==========================================================
   Placement     -50 ps       5% of the period. The derivative placed at 12.5 ps or more.
   Clock tree    30 ps setup  The same repair margin as global route. Global route read
                 12 ps hold   3.5 to 22.7 ps more setup slack than the tree in every run.
   Global route  30 ps setup  The largest loss under 100 ps was 9.9 ps, which the band
                 12 ps hold   rule's 25 ps covers. The repair never acted on setup here,
                              because global route stood at 38.9 ps or more, so the
                              margin costs no area. Hold lost at most 1.7 ps at FF from
                              global route to the final report.
   Final         0 ps         The sign-off limit, on extracted parasitics.
   ============  ===========  ==========================================================

The RC correlation holds the derivative to the same band rule: an endpoint
under 100 ps must lose at least 5 ps less than the global-route margin, and
one above it at most half its slack.

14.4 Hold ECO
-------------

The derivative's hold ECO follows section 10 with the released settings,
and its goals come from its own base block. In release 3.0 they were setup
at SS at least the base's +50.1 ps less 5, hold at FF at least 12 ps in
both modes, and at most 291 cells added, 1% of its 29,156 synthesized cells
(signoff/piautos_cce_compact_eco.toml).

With the session of the earlier releases, which holds both corners and reads
the extraction after the constraints, the ECO took 28 endpoints and sign-off
read +11.94 ps of hold at FF on the result, 0.06 ps short of the goal, at
``u_apb_regs.escape_prefix[0]``, whose data comes from ``apb_pwdata[0]``.
The router's timer read that endpoint at +12.75 ps. The input's delay counts
from the register nearest the mean clock arrival when the constraints are
read: without the extraction the arrivals carry no wire, and with both
corners loaded the register is the one nearest the mean at both. The
router's session took ``spare_apb0_ff0`` as the reference and sign-off,
which times one corner at a time with the extraction read first, took
``u_apb_regs.g_data_byte[20].data_byte[1]``, 0.75 ps earlier at FF. Read
with the fast corner alone and the extraction first, the router's timer took
a register 0.03 ps from sign-off's and read +12.03 ps.

The derivative therefore set ``ECO_ONE_CORNER`` (flow/eco.mk), so that its
endpoint lists are written by a session of the fast corner alone, with the
extraction read ahead of the constraints, and a session of the slow corner
alone adds their setup slack. The ECO session itself still holds both
corners, since it judges each delay cell by the change it makes at the
endpoint, which does not depend on the reference register. The ECO then
took 29 endpoints, ``escape_prefix[0]`` among them, in one round, and
sign-off read +12.09 ps of hold and +50.1 ps of setup (run
compact_signoff). In release 3.0 the grades kept the two-corner session,
because it had built their frozen layouts. Revision B rebuilds every level
from a new RTL freeze and keeps no released DEF, so ``ECO_ONE_CORNER``
defaults to 1 in flow/eco.mk and all three hold ECOs list their endpoints
this way.
