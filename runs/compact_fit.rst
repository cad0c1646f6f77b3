.. ==========================================================================
.. compact_fit.rst: the derivative's own layer table and margins
.. ==========================================================================

==================================================================
Run compact_fit: Layer Table and Margins of the Compact Derivative
==================================================================

1. Runs
=======

The fit of run compact_first_route was written into
rcx/layer_rc_compact.tcl with ``make LEVEL=piautos_cce_compact
rc-correlation RC_FIT=--write`` (commit f8d423b), and the derivative was
built again from placement to GDS and correlated on it. Two more full runs
followed on the same table, each correlated the same way, all on eight
threads. They are listed below.

.. table:: Runs of the derivative's own table

   ===================  =======  ===============================================
   Run                  Commit   Change
   ===================  =======  ===============================================
   compact_fit          f8d423b  Own layer table, fitted to compact_first_route
   compact_scan_fix     8b9d3f4  Scan stitch keeps chain ends off a first stage
   compact_spares_main  1bfae57  The derivative's own spare table
   ===================  =======  ===============================================

2. Fit
======

The fit moved M7 capacitance from the released 0.1985 to 0.1886 fF/um and
M2 to M4 up by 2 to 3%. Via values moved by under 1% except V5 (+9%,
10.78 to 11.79 ohm), the clock wire capacitance by 2.5%. The released table
was not changed.

3. Correlation
==============

Each run read the table within the limits, as below. M7, with about 10% of
the wire, moves by up to 6% from one layout to the next, as it does on the
released block (Piautos-CCE Implementation Flow, section 7), so it is the
layer to watch.

.. table:: Correlation on the derivative's own table

   ===================  ============  ============  ==============  ==============
   Run                  Layers, max   M7 C          Endpoints SS    Endpoints FF
   ===================  ============  ============  ==============  ==============
   compact_first_route  +5.3% (M7)    +5.3%         -2.34%          +3.61%
   compact_fit          +3.0% (M7)    +3.0%         +2.66%          +4.25%
   compact_scan_fix     +2.3% (M6)    +1.1%         +2.24%          +3.94%
   compact_spares_main  -3.4% (M7)    -3.4%         +2.72%          +4.88%
   ===================  ============  ============  ==============  ==============

The first row is on the released table. The layer columns give the table
against the run's fit, and the endpoint columns the largest error of the
200 worst endpoints. The FF endpoints of compact_spares_main read 4.88%,
within the limit by 0.12 points, on the ``wb_data`` outputs (``wb_data[238]``
the largest, read early by the estimate). A second fit was not made, because the first moved every layer into
the limit and M7 moved back and forth around it.

4. Margins
==========

The figures of the four runs at SS, in ps, are below. Extracted is the
worst slack of the extracted block in the flow's timer, and the loss
columns compare every endpoint that met the global-route margin.

.. table:: Slack by stage and loss to extraction (ps)

   ===================  =====  =====  ======  =====  =========  ==========  ==========  =========
   Run                  Place  Tree   Global  Final  Extracted  Loss under  Share       Largest
                                      route                     100 ps      above 100   loss
   ===================  =====  =====  ======  =====  =========  ==========  ==========  =========
   compact_first_route  54.3   38.0   45.9    47.6   57.4       9.9         14.5%       33.6
   compact_fit          29.8   44.0   54.6    48.1   59.9       2.5         10.1%       29.6
   compact_scan_fix     36.5   40.8   63.5    57.5   62.2       7.3         10.7%       31.9
   compact_spares_main  12.5   35.4   38.9    38.4   47.1       5.3         11.3%       45.0
   ===================  =====  =====  ======  =====  =========  ==========  ==========  =========

Every loss above 9.9 ps fell on an endpoint with over 100 ps of slack at
global route. The largest were on the data inputs of ``u_color_buf1`` and
on fragment input registers, the paths with delay cells near the macros'
pin columns that section 4.1 of the flow document describes. Hold at FF lost at most 1.7 ps from global route
to the final report (12.0 to 10.3 ps in compact_fit). The margins come out
at the released 30 ps setup and 12 ps hold, with the reasons in the flow
document's section 14.3. The derivative's own spare table cost 15.1 ps of
extracted setup slack against compact_scan_fix (62.2 to 47.1 ps), and the
worst extracted endpoints are then the ``wb_data`` outputs.

5. Not Checked
==============

No per-endpoint comparison from the tree to global route was made for the
derivative. The tree's worst slack stood below that of global route in
every run, so the tree margin was set from the worst slacks alone.
