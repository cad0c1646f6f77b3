.. ==========================================================================
.. compact_first_route.rst: derivative's first route on released values
.. ==========================================================================

=====================================================================
Run compact_first_route: First Route of the Compact Derivative
=====================================================================

1. Run
======

The compact derivative was built with ``make LEVEL=piautos_cce_compact
finish`` on eight threads at commit 4860b3d, with its layer table a byte
copy of the released rcx/layer_rc.tcl, the released stage margins (30 ps
setup and 12 ps hold), and its spare table still a copy of the released
one. The feed points were then written from its placed grid (commit
a28c9f1), the RC correlation was run with ``make LEVEL=piautos_cce_compact
rc-correlation``, and the routed base block was signed off in full with
``signoff run signoff/piautos_cce_compact.toml`` from a checkout of that
commit. This run measures how far the released values carry to another
layout of the same design (Piautos-CCE Implementation Flow, section 9.2).

2. Floorplan and Congestion
===========================

The core is 177.552 x 120.960 um (die 181.872 x 125.280 um, 22,785 um2).
The corner macros keep their released places relative to the core's
edges. The code tables sit at the north edge with a 28.09 um channel
between their facing edges (x = 76.882 to 104.976 um), so that their 2 um
halos clear the 6 um halos of the corner columns, and the map buffers keep
their released places at y = 56.16 um. Placement read 69% utilization in
the flow's own count, with 54.3 ps of setup slack at SS.

Global route ended with 36 gcells over their adjusted capacity (M2 14, M3
8, M4 11, M5 3), each with free tracks, against 17 on the released 1.0 GHz
block (run spare_freeze). The usage map of the global-route database gave
the figures below::

    Layer          CHANNEL           CODER          PACKER             DIE
              mean    peak    mean    peak    mean    peak    mean    peak
    M2-M7    62.1%   94.4%   58.9%   86.3%   63.9%   91.8%   66.1%  102.7%

    Most crowded 10 um windows outside the macros (center, M2-M7 mean, fullest layer)
      (  39.0,   66.4) um   91.3%  M3  94.7%
      (  39.6,   56.1) um   90.6%  M5  95.6%
      ( 147.3,   63.0) um   88.4%  M2  93.5%

The die's mean use of M2 to M7 rose from 59.7% to 66.1%. The three most
crowded windows lie at the pin columns of the color buffers and of the
staging buffers, as on the released block (90.4% there), and not in the
coder channel or around the packer. Detailed routing ended with no
violation, so the floorplan was kept as it is.

3. Correlation on the Released Table
====================================

The released table read the derivative's extraction as below. Every
figure but M7 capacitance lies within 5%.

.. table:: Per-layer values of the released table against the derivative's fit

   =====  ======  ==========  ==========  =======  =======
   Layer  Wire %  C fit       C table     R diff   C diff
   =====  ======  ==========  ==========  =======  =======
   M2     13.8    0.1459      0.1428      -0.0%    -2.2%
   M3     23.3    0.1529      0.1478      -0.0%    -3.3%
   M4     22.7    0.1607      0.1579      -0.0%    -1.8%
   M5     18.7    0.1503      0.1514      +0.0%    +0.7%
   M6     11.5    0.1550      0.1536      -0.0%    -0.9%
   M7     9.9     0.1886      0.1985      +0.0%    +5.3%
   =====  ======  ==========  ==========  =======  =======

Capacitance is in fF per um. The derivative's crowded centre raises the
capacitance of M2 to M4 by 2 to 3% against the released mean, and M7, with
less room for its long wires to be crowded, reads 5% less.

.. table:: Endpoints on the released table

   ====================================  ==========  ==========
   Figure                                SS          FF
   ====================================  ==========  ==========
   200 worst endpoints, mean error       +0.58%      +1.59%
   200 worst endpoints, max error        -2.34%      +3.61%
   Endpoints over 5%                     0           0
   Worst extracted slack (ps)            57.4        180.5
   Largest loss, all endpoints (ps)      33.6        23.3
   Largest loss under 100 ps (ps)        9.9         0.0
   Largest share above 100 ps            14.5%       3.1%
   ====================================  ==========  ==========

The largest loss, 33.6 ps at ``u_color_buf1`` ``wd_in[139]``, is on an
endpoint with more than 200 ps of slack at global route, which keeps its
share under the band rule's 50%. The run fails correlation on M7
capacitance alone, so the released values carry to the derivative's layout
within the limits except for one layer. The derivative takes its own table
in run compact_fit.

4. Sign-off
===========

Every check of the routed base block passed except ``crossings``::

    FAIL  crossings    6 of 7 items passed, 120 s
          fail synchroniser/u_cfg_cdc.cfg_request: u_cfg_cdc.commit_request_toggle to
          u_cfg_cdc.u_commit_request_sync.first_stage: stage 1 of 2 must feed one flip-flop
          of its own clock and nothing else, and feeds scan_out[6], ...second_stage

Scan chain 6 ended on the first stage of the commit request synchronizer.
The stitch swaps such a flop with its predecessor, but found the first
stage by tracing its data input through buffers to a register of the other
clock. This synchronizer's clear is gated (the core holds it clear until
both domains are out of reset), so the trace met a gate and gave up. On the
released layouts no chain happened to end there. The stitch now also treats
a register named as a synchronizer's first stage as one (commit 8b9d3f4),
and chain ends on released layouts are unchanged.

.. table:: Sign-off figures of the first route

   ==============================  ==============
   Figure                          Value
   ==============================  ==============
   Setup SS / FF (ps)              +56.5 / +183.9
   Hold FF (ps)                    +10.5
   Placed cells                    35,219
   Cell area (um2)                 5,550.5
   Power at TT (mW)                58.89
   Static drop, worst rail         1.06%
   Clock insertion SS (ps)         235.0
   Clock skew (ps)                 32.2
   DRC                             0
   ==============================  ==============

Hold is under the 12 ps goal before the hold ECO, as on the released grade.
The fakeram views are typical only, so power, drop and macro timing are
estimates.
