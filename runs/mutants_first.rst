.. ==========================================================================
.. mutants_first.rst: first mutant run and the scan source slots
.. ==========================================================================

===============================================
Run mutants_first: RTL as synthesis reads it
===============================================

1. Run
======

The function group of sign-off (lock, design, bench, coverage, mutants)
ran at commit e72d90e. The bench passed all twelve runs, with 98.8% of
lines and 99.6% of branches covered. The mutant check stopped before any
mutant, because the unmutated design, as synthesis reads the RTL, failed
the workload::

    BENCH FAIL at 6478.500 ns (cycle 6478): tile 0 word 0: got addr e6a05000 size 12
      expected (force_raw 0 escape 8/ff): addr e6a05000 size 11

The header of the tile gave the minimums 50, 13, 47, 36 where the model
gave 78, 41, 47, 138, so fragments outside a pixel's count had reached the
minimum.

2. Cause and fix
================

``cce_scan`` was read by synthesis on its own and simulated against the RTL
with random beats. The map rows agreed and the color rows did not. The
renumbering function wrote each new fragment's source slot with an indexed
part-select into a field of its result struct, and the two readings of that
write differ. The slot is now chosen by a case on the slot number, and the
fragment by a select function. After the change, the two readings agree on
every row and descriptor of four random tiles, and the mutant check runs.

.. table:: Before and after

   ===================================  ==========  ============================
   Figure                               Before      After (commit db23919)
   ===================================  ==========  ============================
   Unmutated workload, synthesis read   FAIL        PASS
   Mutants caught, all                  not run     28 of 30 (bar 26)
   Mutants caught, control              not run     16 of 20 (bar 14)
   ===================================  ==========  ============================

Four mutants survived: ``STATUS.BUSY`` read as 0, the link delay of the
core side stuck open in the commit answer, a tile's recorded address under
the wrong buffer, and one inverted holding-register clock gate. They are
answered by better tests (run table).
