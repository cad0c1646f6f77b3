.. ==========================================================================
.. layout_first.rst: first routed layout of the full RTL
.. ==========================================================================

=================================
Run layout_first: first route
=================================

1. Run
======

The netlist of run synth_lanes (31,948 cells at ``RESIDUAL_LANES`` = 8) was
taken from floorplan to GDS at commit 67056e4 with ``make finish`` on four
threads, in about a minute of layout time. The figures are the flow's own
stage reports (slack in ps, its own extraction at the final stage).

.. table:: Slack by stage

   ========================  =========  =========  ========  ========
   Stage                     Setup SS   Setup FF   Hold SS   Hold FF
   ========================  =========  =========  ========  ========
   Placement, ideal clocks   46.8       179.1      22.3      -10.2
   Clock tree                24.0       171.2      24.5      10.0
   Global route              26.7       167.6      29.5      10.6
   Final                     32.7       170.3      26.9      9.3
   ========================  =========  =========  ========  ========

TNS was 0 at every stage after placement. Global route left three gcell
edges over their adjusted capacity, each with free tracks, and the detailed
router ended with no violation. Hold repair inserted 1,026 buffers after the
clock tree and 472 at global route. Utilization after routing was 51%.

2. Failures and fixes
=====================

The first timing run of sign-off on this layout failed clock slew at 86 ps
against the limit of 60 ps. Both code tables' clock pins hung on one leaf
buffer of the register tree. Each macro clock pin now gets its own leaf
buffer after the tree, which also brought the clock skew from 46 to 19 ps.

The first early sign-off failed the constraint check on the macro hold
derate, which was 0.90 early and so loosened the macros' hold checks. The
early derate of the hold checks on the fakeram instances is now 1.10.

.. table:: Before and after

   ========================  ========  ========
   Figure                    Before    After
   ========================  ========  ========
   Clock slew at TT (ps)     86        23
   Clock skew (ps)           46        17.4
   ========================  ========  ========
