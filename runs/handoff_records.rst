.. ==========================================================================
.. handoff_records.rst: worst paths, congestion and pictures at hand-off
.. ==========================================================================

==========================================
Run handoff_records: hand-off records
==========================================

1. Run
======

The records below describe the block of run signoff_closure (commit
65469f7), whose whole sign-off gave SIGNOFF PASS. They were written by
``make records``, which reads that sign-off run, the global-route database
and the routed DEF of the same build, rebuilds nothing and takes about
10 s. The target stops when the sign-off run read another DEF than the
build holds, so the excerpts and the pictures always describe one layout
(here the DEF with sha256 119ec11e2120). ``make signoff`` now ends with the
same target. The pictures carry the commit at which they were drawn
(ff52669), whose build inputs equal those of 65469f7.

Sign-off timing writes, for every mode and corner, the five worst paths of
each path group and every endpoint's worst slack with its startpoint. That
is enough for the excerpts, so the final database was not timed again.

The target writes the files below into build/records.

.. table:: Files of ``make records``

   ==================================  ==================================================  =====================================================
   File                                Contents                                            Generator
   ==================================  ==================================================  =====================================================
   paths.txt                           Worst setup and hold paths by mode, known risks     scripts/path_excerpts.py
   congestion.txt                      Usage by layer and region, crowded windows          flow/congestion_report.tcl, scripts/congestion_map.py
   congestion.png                      Usage map of all signal layers and of each layer    scripts/congestion_map.py
   layout.png, layout_large.png        README picture and a picture 1,600 pixels wide      flow/picture.tcl
   ==================================  ==================================================  =====================================================

2. Worst Paths
==============

Stages count from R, the cycle of the map and color read (Encoder
Specification, section 7), and a register is given the cycle whose work it
captures. The residual path of the RTL takes R+3 to R+5, one cycle more
than the nominal stage table, which the specification allows, so chunks
are registered in R+6 and merged in R+7. The lines below are copied from
paths.txt, without the unit and stage lines that repeat those of the path
above::

    Setup, func, SS: 5 worst paths (timing/func/SS/setup.rpt)
         45.7 ps  clk         wb_ready  ->  u_wb_out.fill[2]/D
                              writeback port, drain phase  ->  writeback out, drain phase
         47.0 ps  clk         wb_ready  ->  u_wb_out.read_select[9][1]/D
         57.7 ps  clk         u_ptr_coder.step_first  ->  u_ptr_coder.state[3]/D
                              pointer coder, R+1 table read  ->  pointer coder, R+2 coding step
         59.5 ps  clk         wb_ready  ->  u_wb_out.fill[1]/D
         60.9 ps  clk         u_code_tab0.u_macro  ->  u_ptr_coder.state[1]/D
                              code table, R+1 table read  ->  pointer coder, R+2 coding step

    Hold, func, FF: 5 worst paths (timing/func/FF/hold.rpt)
          8.0 ps  clk         u_scan.scan_map_wd[2]  ->  u_map_buf0.u_macro/wd_in[2]
                              scan, scan phase  ->  map buffer, scan write, R read
          9.9 ps  clk         u_wb_out.g_entry[2].word[219]  ->  u_wb_out.g_entry[1].word[219]/SI
                              writeback out, drain phase  ->  writeback out, drain phase
         10.2 ps  clk         u_wb_out.g_entry[0].word[121]  ->  u_wb_out.g_entry[2].word[121]/SI
         10.4 ps  clk         u_frag_in.g_entry[1].data[12]  ->  u_frag_in.g_entry[0].data[12]/SI
                              fragment input, scan phase  ->  fragment input, scan phase
         10.4 ps  clk         u_wb_out.g_entry[1].word[21]  ->  u_wb_out.g_entry[2].word[21]/SI

    Setup, shift, SS: 5 worst paths (timing/shift/SS/setup.rpt)
        584.6 ps  path delay  u_apb_regs.table_row[0]  ->  u_code_tab1.u_macro/addr_in[0]
                              APB registers, APB  ->  code table, R+1 table read
        596.0 ps  path delay  u_apb_regs.table_row[0]  ->  u_code_tab0.u_macro/addr_in[0]
        598.3 ps  path delay  u_apb_regs.table_row[3]  ->  u_code_tab1.u_macro/addr_in[3]
        600.8 ps  path delay  u_apb_regs.table_row[1]  ->  u_code_tab1.u_macro/addr_in[1]
        604.4 ps  path delay  u_apb_regs.table_row[2]  ->  u_code_tab1.u_macro/addr_in[2]

With the core clock gated, the worst setup paths in ``func`` are the
writeback port's: ``wb_ready`` arrives 650 ps into the cycle and sets the
fill count and the ten copies of the output select, which stay ungated for
that reason (Encoder Specification, section 10). The code finish step from
``gather_first``, which led the first sign-off at 39.2 ps, is no longer
among the five worst. The coding step (R+2) follows, from
``step_first`` and from the code table's read data. In ``shift`` the worst
setup paths are the table row crossings from ``apb_clk`` to the code
tables, which ``set_max_delay`` bounds at 1,000 ps in both modes.

Hold at FF gives the same five paths in ``shift`` as in ``func``. The worst
is a data path, the scan unit's pointer-map write data into a map buffer,
whose typical-only view carries the 10% derate. The four after it are scan
inputs (SI) of the output queue and the fragment input entries, which are
timed in both modes, near the 12 ps repair margin.

3. Known-Risk Paths
===================

In the RTL, ``wb_ready`` reaches only the fill count and the output select
copies of the writeback queue. The staging read enable follows from the
packer's fill count, so it is no port path. The table below gives the
worst setup endpoint of each known-risk path in ``func`` at SS.

.. table:: Known-risk paths, setup, func, SS

   ===========================================  ==========  =========  ==================================  ==============================
   Path                                         Slack (ps)  Endpoints  Worst endpoint                      Its startpoint
   ===========================================  ==========  =========  ==================================  ==============================
   ``wb_ready`` to fill count and select         45.7       33         ``u_wb_out.fill[2]``                ``wb_ready``
   Staging read enable                          266.5        2         ``u_stage_buf0.u_macro/ce_in``      ``u_packer.fill[0]``
   Output flop to ``wb_data``                    73.0       256        ``wb_data[198]``                    ``u_wb_out.read_select[6][1]``
   Coding step, next state                       57.7        4         ``u_ptr_coder.state[3]``            ``u_ptr_coder.step_first``
   Coding step, lane 1 entry                    129.0       16         ``u_ptr_coder.gather_entry1[4]``    ``u_ptr_coder.step_first``
   Coding step, lane 0 entry                    481.1       16         ``u_ptr_coder.gather_entry0[6]``    ``u_ptr_coder.step_first``
   ===========================================  ==========  =========  ==================================  ==============================

The coding step (R+2) is held to one cycle. Its worst endpoint is the
adaptation state, from ``step_first``, which forces state 0 on a tile's
first pair.

4. Routing Congestion
=====================

The figures are used tracks over capacity for each gcell (0.57 um square,
432 x 219) of the global-route database, as the router stores them. That
usage includes blocked tracks and the reserve of each layer's capacity
adjustment, so a gcell with no wire reads the adjustment (M2 50%, M3 35%,
M4 and M5 25%, M6 and M7 20%), and a gcell under a macro or a power strap
reads 100%. A peak of 100% therefore marks a blocked gcell, not a full one.

Only registers and clock gates keep their unit's name after synthesis, so
the coder and packer regions follow their registers. The regions are given
in the table below.

.. table:: Regions

   =============  ================  ===============  ======  ================================================================
   Region         x (um)            y (um)           Gcells  Chosen as
   =============  ================  ===============  ======  ================================================================
   Coder channel  107.99 to 138.24  75.60 to 122.40  4,428   Between the facing edges of the two code tables, over their height
   Coder          70.00 to 122.86   48.73 to 75.41   4,371   10th to 90th percentile of the 195 u_ptr_coder registers
   Packer         153.42 to 181.25  34.42 to 62.51   2,450   10th to 90th percentile of the 867 u_packer registers
   Die            0 to 246.24       0 to 125.28      94,608  Whole die, for comparison
   =============  ================  ===============  ======  ================================================================

The coder's registers sit mostly below the mouth of the channel (x 110 to
130 um, y 50 to 80 um), with the pointer fields trailing west toward the
map buffers. The channel itself holds the APB registers and the
configuration crossing. The table below gives the mean and peak usage of
each layer over each region.

.. table:: Global-route usage, mean and peak (%)

   ======  =============  =============  =============  =============
   Layer   Channel        Coder          Packer         Die
   ======  =============  =============  =============  =============
   M2      73.1 / 106.7   75.2 / 100.0   82.6 / 100.0   78.7 / 106.7
   M3      52.9 / 100.0   52.7 / 100.0   58.7 / 100.0   66.8 / 106.7
   M4      51.2 / 108.3   55.6 / 100.0   66.4 / 100.0   62.9 / 108.3
   M5      38.4 / 100.0   38.6 / 91.7    38.2 / 83.3    40.6 / 100.0
   M6      60.9 / 100.0   62.6 / 100.0   71.1 / 100.0   54.2 / 100.0
   M7      36.4 / 100.0   35.2 / 88.9    35.9 / 100.0   38.1 / 100.0
   M2-M7   53.4 / 93.2    54.5 / 93.2    60.2 / 82.2    59.2 / 100.0
   ======  =============  =============  =============  =============

Neither the coder channel nor the packer is crowded. Over all signal layers
they read 53 to 60%, as the die does, reserve included. The most crowded
10 um windows outside the macros lie at the pin side of the color buffers
(x = 40 to 43 um, 87 to 91%, M3 up to 96%), where the buses of the upper
and lower macros meet and run north and south. 16 gcells are over capacity
(M2 7, M3 2, M4 7), and the detailed router cleared all of them. The map is
doc/images/congestion.png (also build/records/congestion.png), with the die
over all signal layers at the top and each layer beneath it.

.. image:: ../doc/images/congestion.png
   :width: 800
   :alt: Global-route usage of piautos_cce, drawn by scripts/congestion_map.py

5. Layout Picture
=================

The picture below is drawn by flow/picture.tcl from the routed DEF of run
signoff_closure, 1,600 pixels wide, beside the README's small picture from
the same script. The batch drawing leaves out labels, so the PNG text of
the large picture names its generator and commit.

.. image:: ../doc/images/layout_large.png
   :width: 800
   :alt: Routed piautos_cce, run signoff_closure, drawn by flow/picture.tcl

6. Next Steps
=============

Port delays are fixed in ps, so every setup slack at SS falls one for one
with the period. At 45.7 ps the block would close near 955 ps (1.05 GHz)
as built, and the next limits are the writeback port (45.7 ps), the
coding step (57.7 ps) and ``wb_data`` (73.0 ps). A faster grade first needs
``wb_ready`` taken into a flop before it steers the queue, which costs a
word of queue depth, or a larger share of the cycle than the cache slice's
650 ps leaves.

The macros take 44.5 mW of the 56.9 mW (estimate), and 87.6% of the
instances are RVT, so a Vt swap by slack has little left to recover. The
clock gates took 4.2 mW on the first workload. The next power step is the
macros: a clock enable on the code tables and map buffers in the cycles
that read nothing, which their real views would have to support.

Hold repair holds the worst scan inputs near its 12 ps margin, and the
worst data endpoint is a map buffer input at 8.0 ps. A small ECO of delay
cells on those macro inputs would buy hold margin at FF without touching
setup, which has over 200 ps there. The outline is fixed, so area
recovered from hold cells buys power and routing room only. The color
buffers' pin side is the place to watch for routing.

7. Not Checked
==============

The fakeram views are typical only, so the staging read enable, the table
row crossings, the macro hold paths and the power figures are estimates.
Usage is that of global routing, before detailed routing and its repairs.
The regions follow registers only, because combinational cells carry no
unit name. The excerpts read the sign-off command's own endpoint file
(sign-off 1.6d) and fail if its layout changes.
