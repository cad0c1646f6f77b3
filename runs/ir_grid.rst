.. ==========================================================================
.. ir_grid.rst: static IR drop and the power grid
.. ==========================================================================

=================================
Run ir_grid: static IR drop
=================================

1. Run
======

The first whole sign-off of the routed block (commit f8875a1, run
signoff_full) passed every check but the static drop::

    fail drop/VDD: 3.1161 % (at most 2), 21.8 mV at u_map_buf0.u_macro (63.235, 61.584)
    fail drop/VSS: 3.0334 % (at most 2), 21.2 mV at u_map_buf0.u_macro (63.235, 61.584)

The cells near the map buffers read about 1.5%, so the grid itself left
little room, and the map buffers added about 11 mV of their own.

2. Causes and fixes
===================

A 64x21 macro is 5.5 um wide, so at the 2.7 um pitch of the large macros
its M4 rails met only two M5 straps of each net, and those carried its
whole 3.8 mA along their length. The first fix gave the 64x21 macros a
grid of their own with M5 straps at 0.54 um. It brought VDD to 2.65% and
VSS to 2.21%, with most of the remaining current in the two M6 core straps
that cross each map buffer. The second fix halved the pitch of the M6 core
straps to 2.7 um and of the M8 and M9 straps to 10.8 um, which also cut the
drop that the M9 straps take between the parent's feed points. The feed
points were written again for the new straps (``make power-sources``).

.. table:: Before and after (``signoff run --only power,ir``)

   ===============================  ==========  ==========  ==========
   Figure                           First grid  Small grid  Dense grid
   ===============================  ==========  ==========  ==========
   Drop on VDD                      3.12%       2.65%       0.80%
   Drop on VSS                      3.03%       2.21%       1.07%
   Setup slack SS, flow final (ps)  43.5        35.4        26.3
   Router violations                0           0           0
   ===============================  ==========  ==========  ==========

The denser M6 straps take about a quarter of the M6 tracks. Global route
left a few gcells one or two tracks over their adjusted capacity, and the
detailed router ended with no violation. The power figures rest on the
fakeram Liberty, which is typical only, with 3.31 mW added to each 64x256,
so the drop is an estimate.
