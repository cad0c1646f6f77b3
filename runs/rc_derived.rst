.. ==========================================================================
.. rc_derived.rst: derived via values and fitted estimate capacitance
.. ==========================================================================

===================================================
Run rc_derived: Global-Route Estimates from the Fit
===================================================

1. Cause, Net by Net
====================

Release 1.1 gave every via of the layer table 1 ohm, a value calibrated on
endpoint arrival. With the fitted via resistance (9 to 18 ohm a cut) the
global-route estimate read the 200 worst endpoints up to 7% late at FF.
rcx/net_compare.py now sets each net's estimate against its extraction.
It reads the routed DEF, the guides and two sets of probe SPEF files, one
from the router's estimate and one from OpenRCX. In each set every via is
at zero once, and each cut layer alone is at 1 kohm once. The differences
give each net's vias by cut layer and the share of every sink's Elmore
delay that they carry. The estimate side is written by
rcx/estimate_nets.tcl from the global-route database and its guides, and
the extraction side by rcx/extract_nets.tcl from the routed DEF.

The table below is the comparison on the routed 1.1 base block (commit
56318e9), with the 1.1 table in the estimate and the kit's via resistance
on both sides. Ratios are estimate over extraction, summed over the class.
Elmore is taken to the sink with the largest extracted delay, with vias at
zero (wire) and as the part that the vias add (via). The path rows hold
the launch clock and data nets of the 200 worst endpoints at each corner.

.. table:: Estimate against extraction by net class, 1.1 block

   ============  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Nets          Count   Vias    Vias    C       C tab   Wire R  Wire T  Via T   Elmore
                         est     route           route
   ============  ======  ======  ======  ======  ======  ======  ======  ======  ======
   1 sink        14,602  5.2     4.9     1.054   0.912   0.956   0.897   0.824   0.885
   2-3 sinks     14,730  8.9     8.4     1.022   0.929   0.926   0.957   0.903   0.946
   4-7 sinks      2,368  16.1    16.5    1.027   0.926   0.972   0.938   0.802   0.898
   8-15 sinks       546  30.0    32.7    1.020   0.975   0.992   0.944   0.720   0.875
   16+ sinks      1,077  75.5    84.9    1.042   0.934   0.898   0.950   0.747   0.866
   Over 20 fF       156  27.2    41.8    0.986   0.872   1.140   1.012   0.679   0.956
   Clock nets       406  49.1    49.3    1.176   1.158   0.987   1.064   1.236   1.129
   SS clock          83  41.0    45.1    1.138   1.165   1.051   1.274   1.330   1.292
   SS data          767  7.7     7.6     1.163   1.060   0.957   0.984   1.015   0.992
   FF clock          30  60.4    70.0    1.134   1.146   0.999   1.327   1.449   1.364
   FF data          591  6.1     6.7     1.185   1.079   0.905   0.920   0.913   0.918
   ============  ======  ======  ======  ======  ======  ======  ======  ======  ======

The estimate counts the route's vias closely. Over all signal nets it
builds 10.3 a net against 10.3 routed, and by cut layer V1 111,293 against
115,550, V2 139,976 against 142,442 and V3 53,733 against 51,635. It puts
more of them at the sink pins (127,786 against 95,676 in resistors that
touch a sink) and fewer along the route. Over all signal nets its Elmore
delay reads 9% early, and its vias 17% early.

The late reading lies in capacitance. The estimate's capacitance is 3.6%
over extraction on all nets, but 13 to 19% over on the clock nets and on
the data nets of the worst paths. The table itself, set on the routed
lengths, reads those nets 6 to 17% high (C tab route), and the router adds
the rest. Its global-route estimate scales each layer's capacitance by a
factor of its own, 0.68 for a lone wire and 1.64 for a crowded one, on top
of the table, whose capacitance is already the block's mean. A solve of
the estimate with only lone and only crowded wires gave those factors on
every net to 0.0002 fF (tools/README.rst, section 3). The clock trunks,
which route with double spacing, and the long nets of the worst paths are
priced as crowded.

At the worst FF endpoint (``wb_data[58]``) the launch clock read 159.7 ps
extracted, 158.9 ps estimated with vias at zero and 168.9 ps with the
kit's vias. The trunk ``clknet_1_0__f_clk`` was estimated at 38.4 fF
against 33.7 fF extracted, and the data net after the launching register
at 34.0 fF against 28.8 fF. With vias at 1 ohm the missing via resistance
hid that capacitance, which is why the calibration held.

2. Derivation
=============

The fit now sets two more groups of values from the same extraction, and
rcx/correlate.py writes both into rcx/layer_rc.tcl each time the table is
fitted (``make rc-correlation RC_FIT=--write``).

Capacitance factors. For each of M2 to M7 the estimate is probed with
only lone and only crowded wire capacitance on that layer, and the twelve
factors are fitted by least squares on relative error to each net's
extracted capacitance, as the table is. A hook of the router
(tools/estimate.tcl) applies them in every session that reads the table.

Vias. The estimate counts its vias differently from the route, so each cut
layer gets its fitted resistance per routed via times the routed over the
estimated via count of the fitted nets. That keeps each layer's total via
resistance. The Elmore shares of the vias were weighed as a basis as well
and not used. On the rc_derived block, kit resistance times the ratio of extracted to estimated
share gave V2 19.6, V3 24.2 and V6 14.9 ohm over the signal nets, but V2
11.1 and V6 5.6 ohm over the clock nets, and V6 35 to 88 ohm over the path
nets. No one value a cut layer holds both kinds of net.

The clock wire values (``set_wire_rc -clock``) are fitted over the clock
nets' routed length, with their vias at the fitted values.

.. table:: Derived table (fitted on the 1.1 block)

   =====  ===========  ===========  ===========  ===========
   Layer  Lone         Crowded      Cut          Via (ohm)
   =====  ===========  ===========  ===========  ===========
   M2     0.382        2.301        V1           18.40
   M3     0.555        1.750        V2           18.52
   M4     0.650        1.332        V3           18.36
   M5     0.665        1.637        V4           11.37
   M6     0.670        1.438        V5           11.71
   M7     0.541        1.263        V6           10.14
   =====  ===========  ===========  ===========  ===========

Clock wires came to 19.66 ohm/um and 0.1351 fF/um (the table had M5,
18.99 ohm/um and 0.1519 fF/um). The resistance fit has a median error of
34%, because the leaves route on M2 to M5 and the trunks on M6 and M7 and
one value serves both. Clock trunks are routed globally on M6 and M7, and
the tree now sees those layers too (flow/cts_pre.tcl).

3. Attempts
===========

Each idea was judged on the 1.1 block first. The estimate with the idea's
settings was written as SPEF from the global-route database and timed on
the routed database in the router, against the extracted timing of the
same endpoints. The last row is the full build on the derived table,
judged by ``make rc-correlation``.

.. table:: Global-route arrival against extraction, 200 worst endpoints

   ==================================================  ================  ================
   Estimate                                            SS max (over 5%)  FF max (over 5%)
   ==================================================  ================  ================
   1.1 flow, vias at 1 ohm (rc-correlation of 1.1)     +2.91% (0)        +1.90% (0)
   1.1 table, vias at zero                             +2.71% (0)        -1.91% (0)
   1.1 table, kit vias                                 +5.49% (1)        +6.56% (12)
   Crowding off (both factors 1), kit vias             +7.92% (138)      +9.70% (183)
   One factor pair, absolute error fit, kit vias       +4.49% (0)        +5.88% (4)
   One factor pair, relative error fit, kit vias       +2.98% (0)        +4.74% (0)
   Per-layer factors, vias derived from counts         +2.77% (0)        +4.58% (0)
   Derived table as written, same block                +3.06% (0)        +4.97% (0)
   Full build on the derived table (rc_derived)        +3.59% (0)        +4.54% (0)
   ==================================================  ================  ================

The one-pair fits served to show that the factors carry the error, and
the per-layer fit is the table's. The two per-layer rows differ in the nets
that the fit takes (all nets over 0.05 fF against the table's nets of 2 um
or more). The full build was not tuned on. Per-layer R and C of the table
stayed within 1.3% of the refit on its layout.

4. Clock Tree
=============

The table below gives the core clock before (1.1 base block) and after
(rc_derived). Insertion is the mean register clock arrival, late at SS and
early at FF, from the flow's clock reports at the tree, at global route and
after routing with extraction. Net delays are the largest sink delay of a
net in the placement estimate of the tree stage, in the global-route
estimate with the table in force, and extracted.

.. table:: Core clock by stage

   =======================================  ========================  ========================
   Figure                                   1.1                       rc_derived
   =======================================  ========================  ========================
   Insertion SS, tree / route / extracted   251.6 / 251.2 / 240.1 ps  247.3 / 239.8 / 236.5 ps
   Insertion FF, tree / route / extracted   130.8 / 130.8 / 124.6 ps  128.7 / 125.9 / 123.7 ps
   Skew SS, tree / route / extracted        25.5 / 31.6 / 28.9 ps     35.0 / 29.9 / 33.8 ps
   Skew FF, tree / route / extracted        16.8 / 19.9 / 18.9 ps     19.2 / 18.5 / 20.5 ps
   Root trunk ``clknet_1_0__f_clk``         12.27 / 12.72 / 13.28 ps  8.91 / 8.68 / 8.78 ps
   Second trunk                             6.94 / 7.75 / 7.43 ps     7.10 / 8.05 / 7.55 ps
   Largest leaf net                         4.92 / 5.53 / 5.05 ps     13.66 / 15.01 / 14.83 ps
   Median leaf net                          0.14 / 0.22 / 0.38 ps     0.17 / 0.35 / 0.35 ps
   Leaf nets, estimate over extracted       0.41 / 0.55 (median)      0.59 / 1.11 (median)
   =======================================  ========================  ========================

The second trunk is ``clknet_4_3__f_clk`` in 1.1 and ``clknet_3_0__f_clk``
in rc_derived. At global route the insertion now reads within 3.3 ps of the
extracted figure at SS, against 11.1 ps in 1.1. The tree stage still reads
about 11 ps high, and its skew rose from 25.5 to 35.0 ps with the trunk
layers set, against the tree's bound of 30 ps. After routing the skew is
33.8 ps at SS. The largest leaf net is new and longer in rc_derived.

5. Rebuild and Sign-off
=======================

``make`` rebuilt the block on the derived table from the floorplan, with
the RTL, constraints and floorplan of 1.1, and ``make eco`` ran the hold ECO
on it unchanged. The ECO took two rounds and 35 delay cells (24 and 11),
and its incremental route moved two untouched nets (``_09736_`` and
``net4294``), no clock net among them. The ECO configuration's setup goal
now follows the new base (43.2 ps less 5 ps). Both sign-offs ran at commit
d19a0e8 on the layout of e6951b4::

    SIGNOFF PASS piautos_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass setup/func/SS: 0.043236 ns (at least 0), u_wb_out.stage_rd_addr[0]$_SDFFE_PP0P_/QN to u_wb_out.read_addr[31]$_DFF_P_/D
    pass hold/func/FF: 0.012112 ns (at least 0), u_wb_out.g_entry[2].word[180]$_DFF_P_/QN to u_wb_out.g_entry[1].word[180]$_DFF_P_/SI
    pass cells_added 35 (at most 262)
    SIGNOFF PASS piautos_cce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The table below sets the handed-over block against that of 1.1 (run
eco_hold).

.. table:: Handed-over block, 1.1 and 1.2

   ==============================  =================  =================
   Figure                          1.1                rc_derived
   ==============================  =================  =================
   Setup SS / FF (ps)              45.9 / 170.4       43.2 / 174.2
   Hold FF, func and shift (ps)    12.1               12.1
   Clock latency, SS (ps)          230.2              218.2
   Clock skew / port skew (ps)     27.1 / 14.2        30.8 / 18.2
   Clock slew at TT (ps)           26.1               31.4
   Placed cells                    31,707             32,416
   Standard-cell area (um2)        4,824.2            4,868.7
   Hold cells at tree / route      1,482 / 1,220      2,187 / 1,420
   ECO delay cells                 214                35
   SLVT / LVT / RVT (%)            3.0 / 9.3 / 87.7   1.7 / 9.2 / 89.1
   Power at TT (mW)                56.95              56.87
   IR drop, VDD / VSS (%)          0.79 / 1.03        0.79 / 1.03
   Gating checks, SS setup (ps)    197.5              144.4
   Gating checks, FF hold (ps)     42.5               42.3
   ==============================  =================  =================

Setup at SS lost 2.7 ps, inside the 5 ps that the ECO goal allows, and
power and drop did not move. The cells did move, by 709. The flow's hold
repair at the tree and at global route inserted 905 more cells than in
1.1, the ECO 179 fewer, and the other repairs 17 fewer.

The via values carry the extra hold cells. Four more builds to global
route, each with one setting of rc_derived put back, separate the causes.

.. table:: Tree stage and global route, one setting put back at a time

   ======================================  =========  ===========  ===========  =========
   Build                                   Tree skew  Hold cells,  Hold cells,  Placed
                                           SS (ps)    tree         route        cells
   ======================================  =========  ===========  ===========  =========
   1.1 (rebuild of 56318e9)                25.5       1,482        1,220        31,409
   rc_derived                              35.0       2,187        1,420        31,418
   Clock layers not set before the tree    33.4       2,346        1,296        31,418
   Clock wires at M5, as in 1.1            35.0       2,187        1,420        31,418
   Router's own capacitance factors        35.0       2,187        1,480        31,418
   Every via at 1 ohm, as in 1.1           36.0       1,382        862          31,400
   ======================================  =========  ===========  ===========  =========

Placed cells are counted after placement. With the vias at 1 ohm and the
rest of the new table the two repairs took 2,244 cells, fewer than 1.1, so
the derived via values, which the placement and tree estimates read as
well, bring the extra hold cells. The hold repair at the tree found 2,209
endpoints under the margin with them and 1,540 without. The capacitance
factors act at global route only, and the clock wire values nowhere, so
the router reads no clock wire values at the tree either. The tree's skew
rose to 33.4 to 36.0 ps with every new table, whatever the via values, and
that rise was not traced further, nor was the fall of the SLVT share from
3.0 to 1.7%. Run grt_estimates held that placement and the tree read no
via resistance, and these builds show that they do. The base block still met hold at FF with +3.4 ps before the
ECO, against +8.0 ps in 1.1, so the extra repair did not go beyond what
sign-off needs, and the ECO took 35 cells instead of 214.

The 1.1 figures of the tree stage and its hold cells come from a rebuild
of commit 56318e9, which gave the 1.1 clock report of the tree to the
last digit. The gating checks of both are the router's timing of the base
block on the flow's own extraction, the same way for both. Their worst
setup moved from one enable path from ``frag_valid`` to another
(``u_frag_in.u_settings_gate``), and it was not traced further.

6. Not Checked
==============

The crowding factors are fitted to all nets. Clock nets alone would take
lower factors (0.57 and 1.29 as one pair), which the router cannot apply
to clock nets apart. The factors of one block were judged on its next
build only. The fitted clock wire values are written into the table, but
the router uses none of them, so they were checked against the clock nets
only, not in a build that reads them.
