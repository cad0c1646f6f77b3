.. ==========================================================================
.. README.rst: changes made on a routed block that the layout no longer needs
.. ==========================================================================

===========================
Metal-Only Changes Kept
===========================

The files here made a change on a routed block that the current layout no
longer needs. They are kept as the change ran, outside the build and CI:
no make step, test or sign-off configuration of this commit reads them.
Each runs at the commit named below, whose Makefile holds its steps.

.. table:: Changes kept

   ==============  ==========  ================================================================
   Folder          Runs at     Change
   ==============  ==========  ================================================================
   status/         595c4a7     The STATUS overflow bit of release 2.1 as a metal-only change on
                               the spare cells of both grades' hold ECO'd blocks: the RTL patch
                               (status.patch), the cone mapping (scripts/status_cones.py), the
                               held-wiring route (flow/status_route.tcl), the splice and its
                               check, the netlist session, the picture, the route's own test
                               and the change's two sign-off configurations. Make steps
                               ``status-src``, ``status-map``, ``status-route``,
                               ``status-route-record`` and ``status-route-test``.
   ==============  ==========  ================================================================

The files under status/ keep the paths that they had in the project at that
commit, below the folder: scripts/, flow/ and signoff/, with the patch at
eco/status.patch there. The overflow bit is now in rtl/, and each level
hands over its hold ECO'd block (Piautos-CCE Implementation Flow, section
11, describes the procedure).
