.. ==========================================================================
.. README.rst: run table of piautos_cce
.. ==========================================================================

=====================
Piautos-CCE Runs
=====================

1. Run table
============

Each run that decided something is listed below with the stage it reached
and its figures. Slack is in ps at the SS corner in ``func`` unless noted,
area is the standard-cell area in um2, and a record of each run stands in
this folder under the run's name.

.. table:: Runs

   ===================  =======  ==========================  ======  =======  =========  ==========  ===  =====  =======================
   Run                  Commit   Stage reached               WNS     TNS      Hold       Overflow    DRC  Area   Record
   ===================  =======  ==========================  ======  =======  =========  ==========  ===  =====  =======================
   synth_lanes          5fc56a8  synthesis                   --      --       --         --          --   4,486  synth_lanes.rst
   layout_first         67056e4  GDS                         +32.7   0        +9.3       3 gcells    0    5,304  layout_first.rst
   signoff_first        67056e4  sign-off (partial)          +37.7   0        +8.6       --          0    5,304  signoff_first.rst
   mutants_first        e72d90e  function sign-off           --      --       --         --          --   --     mutants_first.rst
   floorplan_map        db23919  GDS                         +43.5   0        +10.3      --          0    5,296  floorplan_map.rst
   signoff_full         f8875a1  sign-off (FAIL: ir)         +42.5   0        +8.8       --          0    5,296  signoff_full.rst
   ir_grid              fe74d17  sign-off power, ir          +26.3   0        +9.7       few gcells  0    --     ir_grid.rst
   signoff_full         1e40066  sign-off PASS               +39.2   0        +10.0      few gcells  0    5,304  signoff_full.rst
   signoff_clean        fc09f8b  sign-off PASS               +39.2   0        +10.0      few gcells  0    5,304  signoff_full.rst
   clock_gating         8357380  clock tree                  +30.8   0        +10.0      --          --   4,692  clock_gating.rst
   grt_margins          5aa3cea  sign-off (partial)          +53.8   0        +10.2      --          0    5,335  grt_estimates.rst
   gated_trial          0d73a41  sign-off (FAIL: slew)       +55.1   0        +8.5       18 gcells   0    4,760  signoff_closure.rst
   gated_rules          8357380  GDS                         +34.7   0        +11.2      --          0    --     grt_estimates.rst
   size_by_unit         65469f7  synthesis                   --      --       --         --          --   3,915  size_by_unit.rst
   signoff_closure      65469f7  sign-off PASS               +45.7   0        +8.0       16 gcells   0    4,809  signoff_closure.rst
   handoff_records      65469f7  records                     +45.7   0        +8.0       16 gcells   0    4,809  handoff_records.rst
   release_1.0          1011103  sign-off PASS               +45.7   0        +8.0       16 gcells   0    4,809  release_1.0.rst
   eco_hold             3b433e2  ECO sign-off PASS           +45.9   0        +12.1      --          0    4,824  eco_hold.rst
   release_1.1          63a9766  sign-off PASS, both         +45.9   0        +12.1      --          0    4,824  release_1.1.rst
   rc_derived           d19a0e8  sign-off PASS, both         +43.2   0        +12.1      29 gcells   0    4,869  rc_derived.rst
   release_1.2          30e4ff3  sign-off PASS, both         +43.2   0        +12.1      29 gcells   0    4,869  release_1.2.rst
   grade_measure        0d95c4e  timing at 0.800 ns          -156.8  -57,880  +12.1      --          --   4,869  grade_measure.rst
   grade_place          06fd6fc  placement at 0.800 ns       +10.0   0        --         --          --   --     grade_measure.rst
   grade_first          0d95c4e  sign-off 1.25 GHz           +39.9   0        +5.5       --          0    5,009  grade_measure.rst
   grade_freeze         decec4d  sign-off PASS, 1.0          +50.5   0        +12.1      16 gcells   0    5,515  grade_freeze.rst
   grade_freeze         decec4d  sign-off PASS, 1.25         +41.1   0        +12.1      8 gcells    0    5,638  grade_freeze.rst
   release_2.0          dafe7a1  sign-off PASS, 1.0          +50.5   0        +12.1      16 gcells   0    5,515  release_2.0.rst
   release_2.0          dafe7a1  sign-off PASS, 1.25         +41.1   0        +12.1      8 gcells    0    5,638  release_2.0.rst
   spare_base           cba5645  sign-off partial 1.0        +65.3   0        +12.1      --          0    5,607  spare_base.rst
   spare_base           cba5645  sign-off partial 1.25       +36.5   0        +12.1      --          0    5,692  spare_base.rst
   status_route         2f8fef6  sign-off (partial)          --      --       --         --          0    5,515  status_route_test.rst
   margin_hold          aa4ad63  GDS, correlation 1.0        +36.2   0        +12.1 grt  --          0    --     margins_2_1.rst
   margin_capacity      aa4ad63  GDS, correlation 1.0        +44.5   0        --         --          0    --     margins_2_1.rst
   margin_refit         aa4ad63  GDS, correlation 1.0        +40.2   0        --         --          0    --     margins_2_1.rst
   margin_refit         aa4ad63  GDS, correlation 1.25       +37.8   0        +12.1 grt  --          0    --     margins_2_1.rst
   margin_grt50         aa4ad63  GDS, correlation 1.0        +69.9   0        +12.1 grt  --          0    --     margins_2_1.rst
   margin_grt50         aa4ad63  GDS, correlation 1.25       +20.2   0        +12.0 grt  --          0    --     margins_2_1.rst
   spare_freeze         09feb8e  sign-off PASS, 1.0          +64.8   0        +12.1      17 gcells   0    5,621  spare_freeze.rst
   spare_freeze         09feb8e  sign-off PASS, 1.25         +36.5   0        +12.1      25 gcells   0    5,692  spare_freeze.rst
   status_eco           09feb8e  sign-off PASS, 1.0          +64.8   0        +12.1      --          0    5,621  status_eco.rst
   status_eco           09feb8e  sign-off PASS, 1.25         +36.5   0        +12.1      --          0    5,692  status_eco.rst
   release_2.1          19738aa  sign-off PASS, 1.0          +64.8   0        +12.1      17 gcells   0    5,621  release_2.1.rst
   release_2.1          19738aa  sign-off PASS, 1.25         +36.5   0        +12.1      25 gcells   0    5,692  release_2.1.rst
   compact_first_route  4860b3d  sign-off (FAIL: crossings)  +56.5   0        +10.5      36 gcells   0    5,551  compact_first_route.rst
   compact_fit          f8d423b  GDS, correlation            +48.1   0        +10.3      --          --   --     compact_fit.rst
   compact_scan_fix     8b9d3f4  GDS, correlation            +57.5   0        --         --          --   --     compact_fit.rst
   compact_spares       da2f1fa  hold ECO, compact           +34.9   0        +11.9      --          0    5,560  compact_spares.rst
   compact_signoff      14553d4  sign-off PASS, compact      +50.1   0        +12.1      9 gcells    0    5,549  compact_signoff.rst
   release_3.0          815ca0d  sign-off PASS, 1.0          +64.8   0        +12.1      17 gcells   0    5,621  release_3.0.rst
   release_3.0          815ca0d  sign-off PASS, 1.25         +36.5   0        +12.1      25 gcells   0    5,692  release_3.0.rst
   release_3.0          815ca0d  sign-off PASS, compact      +50.1   0        +12.1      9 gcells    0    5,549  release_3.0.rst
   power_baseline       595c4a7  sign-off power, ir          --      --       --         --          --   --     power_baseline.rst
   macro_gates          7ff2c8b  clock tree, 1.0             +44.0   0        +12.0      --          --   --     macro_gates.rst
   revb_idle_gates      7ff02cb  hold ECO, 1.0               +38.0   0        +12.3      --          0    5,604  revb_idle_gates.rst
   revb_freeze          7ff02cb  placement, all three        +10.8   0        --         --          --   --     revb_freeze.rst
   revb_closure         c55453d  sign-off PASS, 1.0          +38.9   0        +12.2      --          0    5,604  revb_closure.rst
   revb_closure         c55453d  sign-off PASS, 1.25         +40.0   0        +12.1      --          0    5,749  revb_closure.rst
   revb_closure         7589f06  sign-off PASS, compact      +57.0   0        +12.1      --          0    5,601  revb_closure.rst
   power_revb           7589f06  power figures, all three    --      --       --         --          --   --     power_revb.rst
   release_4.0          3a86c61  sign-off PASS, all six      --      --       --         --          --   --     release_4.0.rst
   macro_gate_feed      d76cbf6  RC correlation, 1.0 base    +44.1   --       --         --          --   --     macro_gate_feed.rst
   spare_cover          d7ef519  placement, all three        --      --       --         --          --   --     spare_cover.rst
   revb_feed            ccd9586  sign-off PASS, 1.0          +44.9   0        +12.3      --          0    5,597  revb_feed.rst
   revb_feed            ccd9586  sign-off PASS, 1.25         +33.3   0        +12.2      --          0    5,718  revb_feed.rst
   revb_feed            ccd9586  sign-off PASS, compact      +65.3   0        +12.1      --          0    5,554  revb_feed.rst
   ci_time              a1e5c93  CI, 434 s                   --      --       --         --          --   --     ci_time.rst
   ci_rounds            f3355ca  CI, 689 s                   --      --       --         --          --   --     release_4.0_rounds.rst
   release_4.0_feed     997b8c0  sign-off PASS, all six      --      --       --         --          --   --     release_4.0_feed.rst
   release_4.0_rounds   a3e5736  sign-off PASS, all six      --      --       --         --          --   --     release_4.0_rounds.rst
   ===================  =======  ==========================  ======  =======  =========  ==========  ===  =====  =======================

WNS is the setup slack at SS in ``func`` and hold the hold slack at FF, from
sign-off where the run reached it and from the flow's final report
otherwise, or from the clock tree stage's report for clock_gating. The
margin runs give the extracted setup slack of the RC correlation and, marked
``grt``, the hold at global route.
Overflow is the global route's, counted in gcells over their adjusted
capacity, all of which the detailed router cleared. The ECO routes
incrementally on the base layout and has no overflow figure of its own, so
the rows of ECO'd blocks give the base layout's.
The status_route row is the metal-only route of a test change on the
1.0 GHz block, judged by sign-off's placement, routing and frozen checks
only, so it has no timing figures.
The compact_spares row is the compact derivative's hold ECO'd block, with
the flow's own timing and no overflow count. The compact_first_route row is
the derivative's base block on the released layer table, signed off before
the scan stitch fix; the compact_fit and compact_scan_fix rows give the
flow's final report, their hold before the ECO; the compact_signoff row is
the sign-off of the derivative's hold ECO'd block, with its base layout's
overflow.
Area is the
standard-cell area after routing (at synthesis for synth_lanes, after the
clock tree for clock_gating).
