.. ==========================================================================
.. release_4.0.rst: release note of piautos_cce 4.0
.. ==========================================================================

==============================
Piautos-CCE Release 4.0
==============================

1. Release
==========

Release 4.0 is revision B of the block, for the GPU's next tape-out. Each
SRAM macro's clock is gated by a strong clock gate in every cycle without
an access, the stall-only core clock gates behind tile control also close
while the core is idle, and the status change of release 2.1
(``STATUS.OVERFLOW``) is ordinary source. All three blocks, the 1.0 GHz
and 1.25 GHz grades and the compact derivative, are built from one RTL
freeze (commit 7ff02cb) on their released outlines, floorplans, technology
set-up and layer tables, and each hands over its hold ECO'd block
(Piautos-CCE Encoder Specification, sections 3 and 12; Piautos-CCE
Implementation Flow, sections 3.5, 3.8 and 11). Release 3.0 stays buildable
from its own commit, 595c4a7.

Power on the workload falls to 84.0%, 82.6% and 84.3% (1.0 GHz, 1.25 GHz,
compact) of release 3.0's, measured again with the bench's changed SRAM
models and the whole macro estimate, in the tile window to 88.6 to 89.3%,
and idle to about 9% (runs/revb_feed.rst, section 4). Most
of the saving rests on the kit's fakeram Liberty, which charges a macro's
whole energy to its clock pin, and is an estimate.

All six layouts give SIGNOFF PASS at the release bars with every goal met
(run revb_feed). The block is not signed off in full: the 1.25 GHz grade's
M7 capacitance is 5.5% off its released table in the RC correlation,
against 5%, listed in signoff/pending with its figure and what was read.

2. Changes
==========

The table below lists what changed since 3.0.

.. table:: Changes since 3.0

   ===============================  ===============================================================
   Change                           Where
   ===============================  ===============================================================
   Status change in the sources     rtl/, model/, tb/; eco/status.patch, the status ECO
                                    configurations, the patched copy and the metal-only scripts
                                    removed (at commit 595c4a7); the procedure stays in the flow
                                    document (section 11)
   Bench SRAM models                tb/models: ``rd_out`` inverted once after a read, then held
   Macro clock gates                rtl/cce_macro_clock_gate.sv (ICGx5), the SRAM wrappers'
                                    ``clk_en`` and ``access_clocked``; tb/models/ICGx5
   Core gates in idle               ``core_busy`` into thirteen stall-only gates
   Tree hooks                       flow/macro_gates.tcl, flow/cts_pre.tcl, flow/cts_post.tcl;
                                    each gate on a BUFx12 feed one tree level higher; the
                                    derivative seats its gates early (flow/macro_gate_place.tcl)
                                    and repairs slew after hold repair on the guides
   Spare placement                  Every unit register within 21 um of a group centre before the
                                    clusters are seated (flow/spare_cells.tcl)
   Clock report                     Driver, gate delay, slew, arrival, macro input hold and
                                    enable startpoints of each macro; ``make clock-report-faults``
   Power figures                    ``make power-figures`` (power.mk, scripts/power_figures.py,
                                    tb/cce_idle_tb.sv)
   Hold ECO                         Endpoint lists one corner a session on every level; up to
                                    three rounds (``ECO_ROUNDS``), none on a bad round count
   Settings and SLVT                ``make check-settings`` and ``make cell-count-final`` on every
                                    level in ``make signoff``
   Sign-off                         Limits of revision B (whole macro estimate, power goal), own
                                    power goals, signoff/piautos_cce.faults.toml
   Project bench runs               Listed misses (``BENCH_MISSES``), ``make bench-survivors``
   Release run                      Every level and check runs to its end
   Continuous integration           Steps side by side, four at a time
   ===============================  ===============================================================

3. Sign-Off
===========

The release run built commit a3e5736 from a clean clone with an empty
home (runs/release_4.0_rounds.rst). Each hold ECO closed in one round, and
the three blocks handed over are the DEFs of run release_4.0_feed, byte
for byte, with 1.07%, 9.01% and 2.16% SLVT in their final netlists.

.. table:: Release run of commit a3e5736

   ==========================  ===============  =====================================
   Configuration               Verdict          Items
   ==========================  ===============  =====================================
   piautos_cce                 SIGNOFF PASS     30 passed
   piautos_cce_eco             SIGNOFF PASS     30 passed, DEF sha256 1d0381ddab0e
   piautos_cce_1250            SIGNOFF PASS     30 passed
   piautos_cce_1250_eco        SIGNOFF PASS     30 passed, DEF sha256 d0b3d9705599
   piautos_cce_compact         SIGNOFF PASS     30 passed
   piautos_cce_compact_eco     SIGNOFF PASS     30 passed, DEF sha256 533e121883a3
   ==========================  ===============  =====================================

The project's checks failed on one item, in signoff/pending: the RC
correlation of the 1.25 GHz grade, whose M7 capacitance is 5.5% off the
released table (limit 5%). The first release run, of commit 3a86c61,
failed two more, the 1.0 GHz grade's endpoint correlation and the
derivative's spare distance (runs/release_4.0.rst); the macro gate feeds
and the spare placement's distance pass closed both (run revb_feed).
Continuous integration passed on a clean clone of commit f3355ca, with the
settings check of every level, in 689 s (run ci_rounds), and on commit
a1e5c93 in 434 s (run ci_time).

