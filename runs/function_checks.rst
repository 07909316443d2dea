.. ============================================================================
.. function_checks.rst
.. Run record: function checks at both levels
.. ============================================================================

=====================================
Run: function checks at both levels
=====================================

``make test-function-core`` and ``make test-function-top`` ran
``signoff run --only lock,design,bench,coverage,mutants`` (signoff 1.6d, 4
jobs) on commit 962121a. Both ended SIGNOFF PARTIAL with every check that
was run passing. The results are listed below.

.. table:: Function checks, commit 962121a

   ==========================  ================  ================
   figure                      ``snn_core``      ``snn_array``
   ==========================  ================  ================
   bench runs                  9 of 9 pass       12 of 12 pass
   updates per cycle           31.88             31.79 (goal 30.4)
   short packets per cycle     \-                0.39
   line coverage               100% (446)        99.78% (903/905)
   branch coverage             100% (202)        99.46% (369/371)
   mutants, all                30 of 30          30 of 30
   mutants, control            20 of 20          20 of 20
   bench time (signoff)        3.2 s             17.5 s
   check time                  3 min             10 min
   ==========================  ================  ================

1 History
=========

The first mutant runs, on commit 56dca38, left one survivor in the core
(an empty packet taken as useful work) and five at the top: the core cycle
counter's carry and bit 14 after reset, the sweep of rows 64 to 127 in one
layer, the error answer of a core's reserved addresses, and one label-table
entry's write select. Each was answered with a test written from the
specification, and the design was not changed. Extra draws at the core
(seeds 1 to 3) and the top (seed 2) were run while writing those tests; the
survivors that remain in them are listed below.

.. table:: Survivors of the extra draws

   ==============  ===================================================  ============================================
   draw            mutant                                               status
   ==============  ===================================================  ============================================
   core seed 2     CORE_CYCLES bit 22 stuck                             open: needs 4,194,304 cycles, over budget
   core seed 3     CORE_UPDATES bit 26 stuck                            open: needs 2,097,152 busy cycles
   core seed 3     scanner mask clock-gate enable stuck at 1            open: not seen at the ports by analysis
   core seed 1     scanner mask clock-gate enable stuck at 1            open: not seen at the ports by analysis
   core seed 3     descriptor range check, extra refusal term           open: not seen at the ports by analysis
   core seed 3     sequencer row registers loaded in idle cycles        open: not seen at the ports by analysis
   ==============  ===================================================  ============================================

"By analysis" is the test writer's reading of the cycles in which the
mutated logic acts. It is not a proof: the command's own short proof found a
difference within five cycles from an all-zero start for three of them, and
that start could not be reached from reset in the bench.

2 Not checked
=============

Gate-level simulation (``gatesim``) needs the final netlists and was not
run. The two uncovered lines at the top are the saturation of DROP and
ERRORS, which needs 2^32 events.
