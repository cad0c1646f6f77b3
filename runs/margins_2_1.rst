.. ==========================================================================
.. margins_2_1.rst: stage margins and hold repair for release 2.1
.. ==========================================================================

==========================================
Run Record: Stage Margins for Release 2.1
==========================================

1. Trigger
==========

The RC correlation of release 2.0 (run grade_freeze) listed a largest setup
loss from global route to extraction of 47.5 ps at 1.0 GHz
(``u_stage_buf1.u_macro/addr_in[4]``) and 34.5 ps at 1.25 GHz
(``u_frag_in.beat_tile_addr[23]``), against the 30 ps margin at global route
and the flow's own rule, which called for the margins to be derived again
above 25 ps. The runs below trace those losses and decide the rule. They
build the released RTL (commit aa4ad63, without spare cells) in a work
folder of their own, at 8 threads in two runs of 4, with the settings named
in each row. The 1.0 GHz runs also carry the hold repair of section 4.

2. Trace
========

The 47.5 ps endpoint was timed in the router's timer on the global-route
database with the estimate from the guides, and on the routed database with
the kit's extraction. Its path runs from ``u_packer.tail_valid`` through an
INVx2, an AO32x1 and two HB1xp67 delay cells to the staging buffer's
address pin. The data arrival grows by 42.7 ps on two nets.

.. table:: Nets of the 47.5 ps loss (run grade_freeze, 1.0 GHz, SS)

   =========  ===================  ========================  ===========  ============  ==========================
   Net        Guide (um)           Route (um)                C estimate   C extracted   Delay of the next cell
   =========  ===================  ========================  ===========  ============  ==========================
   net2230    M3 37.6, M5 20.5     M7 53.9, M6 4.0, M5 3.1   15.4 fF      17.3 fF       INVx2 68.1 to 75.2 ps
   _10027_    M5 25.7, M3 9.1      M7 16.3, M5 10.6, M3 7.5  7.1 fF       8.6 fF        AO32x1 107.7 to 119.4 ps
   =========  ===================  ========================  ===========  ============  ==========================

Detailed routing lifted both nets off their guides onto M7, where wire
capacitance is a third higher than on M3, beside the staging buffer's pin
column. The slower edges then passed through the HB1xp67 delay cells,
whose delay follows their input slew: 50.0 to 62.1 ps and 90.5 to 94.8 ps.
The 1.25 GHz endpoint of run margin_refit_1250 has the same cause on an
input port: ``frag_addr[18]`` was guided on M2 (43.9 um) and M4 (55.9 um),
routed on M4 (31.0 um) and M6 (68.7 um), and read 13.5 fF against
19.7 fF, which slowed the HB1xp67 behind it from 86.5 to 113.2 ps.

Across the block, 866 signal nets were routed over 10 um longer on M6 and
M7 than their guides (21 mm of wire in all, run grade_freeze), most of them
near the macros' pin columns and the input ports. The summed length by
layer moves far less than that, so the guides are right on average and
wrong on a tail of single nets.

3. Runs
=======

The table below gives each run's settings and its losses. Largest loss is
over every endpoint that met the margin, under 100 and under 200 are the
largest losses of endpoints under that much global-route slack, and share
is the largest loss above 100 ps as a part of the endpoint's global-route
slack. Slack is the worst extracted setup slack at SS.

.. table:: Losses from global route to extraction at SS (ps)

   =================  =====  ================================================  =======  =========  =========  =====  =====  ==================
   Run                Grade  Settings                                          Largest  Under 200  Under 100  Share  Slack  Correlation at FF
   =================  =====  ================================================  =======  =========  =========  =====  =====  ==================
   grade_freeze       1.0    release 2.0                                       47.5     47.5       9.3        27%    40.8   3.26%, PASS
   grade_freeze       1.25   release 2.0                                       34.5     34.5       7.8        20%    37.9   3.73%, PASS
   margin_hold        1.0    hold repaired again on the guides                 39.8     38.1       --         --     36.2   3.25%, PASS
   margin_capacity    1.0    M3, M4, M5 adjustments 0.45, 0.40, 0.40           32.5     18.4       --         --     44.5   6.25%, FAIL
   margin_refit       1.0    as margin_capacity, layer table refitted          34.7     24.6       5.8        --     40.2   5.42%, FAIL
   margin_refit_1250  1.25   settings of margin_refit                          43.9     43.9       7.6        --     37.8   2.91%, PASS
   margin_grt50       1.0    2.0 settings, setup margin 50 ps at global route  33.8     20.7       6.1        12%    69.9   4.59%, PASS
   margin_grt50       1.25   2.0 settings, setup margin 50 ps at global route  31.5     31.5       6.1        18%    20.2   3.66%, PASS
   =================  =====  ================================================  =======  =========  =========  =====  =====  ==================

Lower global-route capacity on M3 to M5 made the estimate price the crowded
areas higher, and cut the 1.0 GHz tail to 18.4 ps. It also read the
writeback outputs up to 6.25% late at FF, over the correlation's 5% limit,
and a refit of the layer table left them at 5.42%. At 1.25 GHz the same
settings lost 43.9 ps on ``frag_addr[18]``, so the change was not taken.

Deriving the margin again by the released rule would have set it to 50 ps
at global route. The 1.0 GHz grade met that with 69.9 ps after extraction,
but the 1.25 GHz grade's repair reached only 18.4 ps at global route
(margin missed) and 20.2 ps after extraction, against 37.9 ps with the
30 ps margin. So the 50 ps margin was not taken either.

4. Rule
=======

In every run of both grades, the endpoints under 100 ps of global-route
slack lost 9.3 ps or less, and every loss over 20 ps was on an endpoint with
150 ps or more, whose path carries delay cells. The loss follows the delay
that a slower edge adds along such a path, so it is a share of the path's
slack rather than a fixed amount: 27% at most. The margins stay at 30 ps
of setup and 12 ps of hold, and the RC correlation now judges them by slack
band. Endpoints under 100 ps must lose at least 5 ps less than the margin,
and endpoints above it at most half their global-route slack. A build that
breaks either rule fails the correlation, and the margins must then be
derived again. The planted fault ``correlation_lossy_endpoint.py`` breaks
both and fails it.

The hold repair is now the same at both grades. At 1.0 GHz the second
repair on the guides' estimate took hold at global route from 1.5 ps (run
grade_freeze) to 12.1 ps at FF (run margin_hold). Setup at global route
stayed at 40.6 ps (40.3 ps before), and the extracted setup slack read
36.2 ps (40.8 ps before).

5. Not Checked
==============

These runs stop at the flow's own extraction and correlation. None was
signed off, and none carries the spare cells, so their slack figures only
compare settings.
