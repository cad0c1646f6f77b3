.. ==========================================================================
.. grt_estimates.rst: global-route estimates from the fitted table
.. ==========================================================================

===============================================
Run grt_estimates: fitted table at global route
===============================================

1. Runs
=======

Global-route estimates read the kit's extraction rules, because the fitted
per-layer table alone put endpoints more than 5% off extraction. The runs
below tried the table again and reset the stage margins. Every run took the
synthesized netlist of commit 5aa3cea (31,788 cells) from the floorplan to
the extracted block on four threads, and every run has the same placement
as the signed-off layout. The figures are those of the RC correlation
(``make rc-correlation``): data arrival of the 200 endpoints with least
extracted setup slack, global-route estimate against OpenRCX extraction in
the same timer.

.. table:: Runs

   ===============  ==============================================================
   Run              Change against the signed-off flow
   ===============  ==============================================================
   signoff_full     None (kit's extraction rules at global route)
   grt_table        Fitted table alone at global route
   grt_trunk        As grt_table, clock trunks routed globally on M6 and M7
   grt_guides       As grt_trunk, stage report estimated from the written guides
   margins_h12      As grt_guides, setup margins 25 (tree) and 30, hold margin 12
   margins_h20      As margins_h12 with a hold margin of 20 ps
   grt_margins      As grt_guides, setup margin 30 and hold margin 12
   ===============  ==============================================================

2. Diagnosis
============

With the table alone, the signed-off database read at most 5.43% at SS
(1 of 200 endpoints over 5%) and 5.99% at FF (37 of 200). The endpoints
off are ``wb_data`` outputs, whose arrival at FF (256 ps) is half launch
clock. The estimate put the launch clock 8.9 ps late on average over the
200 endpoints and the data paths 2.3 ps late. At the worst endpoint::

    estimate   141.632 ^ u_wb_out.read_select[0][2]$_SDFFE_PP0P_/CLK
               271.992   data arrival time
    extracted  131.540 ^ u_wb_out.read_select[0][2]$_SDFFE_PP0P_/CLK
               256.614   data arrival time

The capture clock was 4 ps late as well, so slack hides most of this while
the arrival counts the launch clock whole. Timing the same netlist with
extracted parasitics on the clock nets and estimates on the rest left no
endpoint over 2.03% (SS) and 1.61% (FF). Extraction of the five root nets
of the trees alone brought the worst to 4.30% and 4.19%.

Net by net, the 21 clock trunks were estimated 18% high in resistance,
because global routing laid them on M4 and M5 (18 to 19 ohm/um) and
detailed routing moved them to M6 and M7 (11.9 and 12.5 ohm/um). The root
net ``clknet_0_clk`` had 62.1 um on M5 in the guides and 65.5 um on M7 once
routed, and 1,288 ohm estimated against 856 extracted. The clock nets were
also 15% high in capacitance, since they extract at 0.12 to 0.14 fF/um on
every layer while the table, fitted to all nets, holds 0.14 to 0.21 fF/um.

.. table:: Clock trunk wire by layer, signed-off database (um)

   ================  ======  ======  ======  ======
   Route             M4      M5      M6      M7
   ================  ======  ======  ======  ======
   Global            591     1035    543     127
   Detailed          148     474     838     519
   ================  ======  ======  ======  ======

3. Attempts
===========

Clock values of their own. The clock nets were fitted apart from the
signal nets (24.5 ohm/um and 0.136 fF/um over their routed length, 0.120
to 0.138 fF/um by layer) and given to the estimate with
``set_wire_rc -clock``, and in a second try as the values of M6. The
estimates of all endpoints came out equal to the last digit to those of the
table alone. The router prices clock trunks by the layers of their routes
and does not read clock wire values, at placement or at global route. This
attempt failed, and the router leaves no other way to price clock nets
apart from signal nets.

Clock trunks on the layers that they are routed on. Global routing now
takes clock trunks on M6 and M7 (``set_routing_layers -clock M6-M7``), so
the global route lays them where detailed routing puts them and the
estimate prices them at the resistance that they will have. In run
grt_trunk the trunks had 1,140 um on M6 and 1,163 um on M7 in the guides,
979 um and 968 um once routed. Their estimated resistance came within
1.2% of extraction, while their capacitance went from 15% to 28% over it,
because M7 holds the table's highest capacitance. The block routed with no
violation, and clock latency rose by 0.5 ps and skew by 0.6 ps. Every
endpoint came within 5% at both corners, and the table with this setting
is now the flow's.

A third attempt was not needed, and the two left were weighed and dropped.
To price the clock trunks right, a fit to endpoint arrival would have to
lower M7 toward 0.124 fF/um, where the trunks extract, from 0.209 fF/um
over all nets, which breaks the 5% limit on per-layer C. A fit on absolute
rather than relative error raises the clock nets' estimate from 13% to 18%
over extraction.

4. Estimates from the Guides
============================

The largest loss of setup slack from global route to extraction, 24.1 ps in
the signed-off run and 31.5 ps in run grt_trunk, lies on staging buffer
data inputs with 240 ps or more of slack::

    u_stage_buf0.u_macro/wd_in[150]    global route 369.2 ps, extracted 345.2 ps

The data reach both staging buffers through one repair buffer
(``rebuffer2108``, BUFx2) and a net of 111 um to a hold cell (HB1xp67)
beside each buffer's pin column. The router estimated that net at 13.7 fF
from its live routes, while the guides that it writes gave 18.2 fF and
extraction 19.7 fF. The repair buffer then took 89.0 ps against 72.8 ps
estimated, and the hold cell, whose delay follows its input slew, 133.5 ps
against 116.4 ps. The 6.7 um stub from hold cell to pin on M4 was estimated
right, and the net was 115.7 um long in the guides against 111.4 um routed,
so neither pin access nor a detour adds to the loss.

The two estimates differed by more than 0.5 fF on 431 nets, 249 of them
with a macro pin and 200 with a hold cell pin. flow/grt_post.tcl now reads the guides back before it estimates, so the
stage report and the endpoint estimates follow the guides. The routed block
of run grt_guides was the same as that of grt_trunk, and the largest loss
fell from 31.5 to 25.6 ps at SS. The repair at global route still sees the
live routes, which read at most 3.6 ps more slack than the guides for the
endpoints under 100 ps.

5. Before and After
===================

The table below gives the correlation of each run. Loss is global-route
slack less extracted slack, at SS for the largest loss, and under 200 ps
for the endpoints within 200 ps of global-route slack.

.. table:: Global-route arrival against extraction, 200 worst endpoints

   ==============  ================  ================  ==========  ==========  =========
   Run             SS max (over 5%)  FF max (over 5%)  Loss, all   Loss <200   Worst SS
   ==============  ================  ================  ==========  ==========  =========
   signoff_full    +3.87% (0)        +3.40% (0)        24.1 ps     8.6 ps      37.2 ps
   grt_table       +4.44% (0)        +5.20% (5)        33.3 ps     14.2 ps     40.0 ps
   grt_trunk       +4.30% (0)        +4.37% (0)        31.5 ps     22.7 ps     43.6 ps
   grt_guides      +4.31% (0)        +4.33% (0)        25.6 ps     18.7 ps     43.6 ps
   margins_h12     +4.66% (0)        +4.72% (0)        24.9 ps     11.9 ps     46.8 ps
   margins_h20     +4.48% (0)        +4.87% (0)        31.9 ps     13.3 ps     44.7 ps
   grt_margins     +4.76% (0)        +4.52% (0)        34.5 ps     12.0 ps     42.3 ps
   ==============  ================  ================  ==========  ==========  =========

Per-layer R and C stayed within 0.1% and 3.0% of the fit in every run. Worst
SS is the least extracted setup slack. The first attempt gave the figures
of the table alone on the signed-off database (5.43% and 5.99%).

The sign-off command's slack, clocks and electrical checks passed on run
grt_margins (``--only slack,clocks,electrical``)::

    pass setup/func/SS: 0.053765 ns (at least 0)
    pass hold/func/FF: 0.010244 ns (at least 0), u_packer.acc[391]$_DFFE_PP_/QN to u_packer.acc[99]$_DFFE_PP_/SI
    pass port_skew/func/SS/clk: 0.011715 ns (at most 0.05)
    SIGNOFF PARTIAL piautos_cce (not signed off): 3 passed

The table below sets its figures against those of the signed-off layout.

.. table:: Sign-off figures

   ==================================  ==============  ==============
   Figure                              signoff_full    grt_margins
   ==================================  ==============  ==============
   Setup slack, func, SS / FF (ps)     39.2 / 180.5    53.8 / 178.9
   Hold slack, func, SS / FF (ps)      29.6 / 10.0     30.2 / 10.2
   Clock latency, clk, SS (ps)         201.7           203.2
   Clock skew / port skew (ps)         19.1 / 11.4     18.3 / 11.7
   Clock slew at TT (ps)               24.1            25.3
   Worst slew at SS (ps, limit 320)    285.9           301.9
   Delay cells (HB)                    2,154           2,377
   Standard-cell area (um2)            5,304           5,335
   ==================================  ==============  ==============

6. Gated RTL
============

The core clock gates (run clock_gating) add a gate and a sub-tree in front
of almost every register bank. The next builds took the gated RTL from the
floorplan to extraction on eight threads. Extraction now also carries the
kit's via resistance (6 to 17 ohm a cut), which sign-off's extraction uses
and the earlier runs lacked, and the table was refitted to it.

.. table:: Runs on the gated RTL

   ============  =============================================  ================  ================
   Run           Global-route estimate                          SS max (over 5%)  FF max (over 5%)
   ============  =============================================  ================  ================
   gated_table1  Table fitted on the trial layout, fitted vias  +5.07% (1)        +5.87% (3)
   gated_table2  Table refitted on gated_table1, fitted vias    +5.38% (10)       +6.95% (63)
   gated_rules   Kit's extraction rules, fitted vias            +3.32% (0)        +5.69% (6)
   gated_vias    Table refitted, every via at 1 ohm             +2.91% (0)        +1.90% (0)
   ============  =============================================  ================  ================

In gated_table1 the per-layer check failed as well (M7 C 5.7% over the fit),
because M7's fitted capacitance moved from 0.212 to 0.201 fF/um between the
trial and the gated layout, so the table was refitted for gated_table2. Its
per-layer R and C then held within 0.6%, while the endpoints grew worse.

The endpoints over 5% at FF were ``wb_addr`` and ``wb_data`` outputs. At
the worst of them in gated_rules (``wb_addr[23]``, 284.8 ps estimated
against 269.5 ps extracted) the launch clock was within 2.2 ps, and 16 ps
lay in one stage, the 33 fF net from a repair buffer to the address select.
Over all nets the estimate's total resistance was within 1.7% of
extraction (median), but 12% high on the 179 nets over 20 fF. Estimated
again on the gated_rules database with every via at 1 ohm, the 200 worst
endpoints read +1.83% and -3.56% with the rules, and +4.00% and +4.30% with
the table alone. The router's estimate counts the vias of its guides at
more than their share of the delay, and the cause within the router was not
found.

The third attempt therefore gives the table's vias a value calibrated on
endpoint arrival rather than fitted to net resistance: 1 ohm for every
cut, while the metal layers keep their fitted values. rcx/correlate.py
writes that value into the table with each fit and lists the fitted via
resistance beside it in the correlation record. Run gated_vias, the first
full build with it, read within 2.91% at SS and 1.90% at FF, with per-layer
R and C within 1.5% of the fit, and the fitted table is the global-route
setting again. The calibration was made on the gated_rules database and
checked on the next layout, which it was not tuned on. Placement and the
clock tree read no via resistance, so the calibrated value acts only at
global route.

7. Not Checked
==============

On the ungated RTL the table met 5% with 0.13 to 0.7 points to spare at
FF, and the rest of the error there was the clock trunks' capacitance (M7
priced at 0.207 fF/um against 0.124). On the gated RTL that margin was gone
until the via calibration of section 6. The calibrated via value is one
number for every cut and was not split by layer.

The tree is still built and repaired with clock trunks priced on the
default layers, because the clock layers are set at global route only.
Setting them before the tree moved one trunk's estimate by 5%, and was not
tried in a full run. Margin trials ran on this RTL only.

The whole sign-off was not run on run grt_margins, only its slack, clocks
and electrical checks. The worst data slew, at a hold cell, rose to
301.9 ps against the limit of 320 ps.
