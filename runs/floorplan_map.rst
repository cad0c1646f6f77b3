.. ==========================================================================
.. floorplan_map.rst: map buffer placement against the floorplan check
.. ==========================================================================

=========================================
Run floorplan_map: map buffer placement
=========================================

1. Run
======

The floorplan check (``make check-floorplan``) ran on the placed block of
commit 662e95d and failed two of its 27 items::

    FAIL  floorplan.macro.u_map_buf0  (60.48, 47.52)  east of the input channel (y 48.96 to 75.60)
    FAIL  floorplan.macro.u_map_buf1  (60.48, 66.96)  east of the input channel (y 48.96 to 75.60)

2. Cause and fix
================

The two map buffers were stacked about the core's centre line with 6 um
between them. Stacked, with their keep-outs, they are taller than the input
channel between the color buffers (26.6 um), so the lower one sat below it.
They now sit side by side, centred on the channel's own centre line, with
6 um between them for the second buffer's pin side. The layout was rebuilt
from the floorplan.

.. table:: Before and after

   ==========================  ==============  ==============
   Figure                      Before          After
   ==========================  ==============  ==============
   Floorplan check             25 of 27        27 of 27
   Setup slack SS, final (ps)  32.7            43.5
   Hold slack FF, final (ps)   9.3             10.3
   ==========================  ==============  ==============
