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

   ====  ==========  ==================  =======  ========  ======  ==========  =====  ========  ============================
   Run   Commit      Stage reached       WNS      TNS       Hold    Overflow    DRC    Area      Record
   ====  ==========  ==================  =======  ========  ======  ==========  =====  ========  ============================
   ====  ==========  ==================  =======  ========  ======  ==========  =====  ========  ============================
