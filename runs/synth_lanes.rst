.. ==========================================================================
.. synth_lanes.rst: first synthesis at each residual lane count
.. ==========================================================================

==========================================
Run synth_lanes: choice of RESIDUAL_LANES
==========================================

1. Run
======

The whole RTL at commit 5fc56a8 was synthesized once for each legal value of
``RESIDUAL_LANES`` (``make synth-counts``), at the SS corner with the
project's don't-use list and register policy, against the ``func``
constraints. The counts below come from the netlists that this run wrote,
counted by ``flow/count_cells.py``.

.. table:: Cells at synthesis

   ================  ======  =====  ==========  ======  ====================
   RESIDUAL_LANES    Cells   Flops  Area (um2)  SLVT    Estimated miss (ps)
   ================  ======  =====  ==========  ======  ====================
   6                 31,003  6,063  4,388       7.5%    15
   7                 31,239  6,031  4,410       4.4%    43
   8                 31,948  5,999  4,486       7.6%    12
   ================  ======  =====  ==========  ======  ====================

2. Decision
===========

The specification sets ``RESIDUAL_LANES`` once, after the first synthesis, to
the value whose cell count lies nearest the planned 48,000. Every value lands
well below that figure, because the residual lanes are a small part of the
block, and 8 lies nearest, so the planned 8 stands. The gap to 48,000 is
expected to close partly with scan, repair buffers and the clock tree, and is
not filled by adding logic.

The synthesis estimate of the layout missed 1.0 ns by 12 ps at 8 lanes. The
latest path runs from a replicated select flop of the writeback queue to
``wb_data``, inside the 650 ps output budget (review R9). Placed timing
decides whether it needs an RTL change.
