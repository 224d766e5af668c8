Run 53: release 1.8
===================

Run 53 built commit 364e712 on two clean clones, each with an empty build
folder and the specification lock beside it, on 8 threads for the layouts
and the sign-offs and 4 for the fault grading. The first clone built the
memory test derivative: its whole sign-off with its own checks, the sign-off
with ``--release``, its views, trial top, fault grading and agreement. The
second rebuilt the four shipped levels and signed each off with its own
checks, one at a time, the wide-word derivative starting once the memory
test derivative's sign-offs had ended, beside its grading. No two whole
sign-offs ran at once.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make DERIVATIVE=wide_mbist signoff``
     - 25 minutes 10 seconds
   * - ``signoff run signoff/dunoon_mpp_wide_mbist.toml --release``
     - 15 minutes 59 seconds
   * - views and trial top of the memory test derivative
     - 56 s and 58 s
   * - ``fault-grade`` and ``fault-grade-agreement`` of the memory test
       derivative
     - 15 minutes 45 seconds and 14 minutes 31 seconds
   * - ``make DERIVATIVE=wide signoff``
     - 25 minutes 7 seconds
   * - ``make DERIVATIVE=compact signoff``
     - 25 minutes 27 seconds
   * - ``make signoff`` (1.0 GHz grade, base and mode header change)
     - 52 minutes 54 seconds
   * - ``make GRADE=1g2 signoff``
     - 53 minutes 27 seconds

.. code-block:: text

   SIGNOFF PASS dunoon_mpp_wide_mbist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   wide_mbist: sign-off exit 0, own checks exit 0
   SIGNOFF PASS dunoon_mpp_wide_mbist: 30 passed; not applicable: frozen, antenna, rebuilt, levels    (--release)

   SIGNOFF PASS dunoon_mpp_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   wide: sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   compact: sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dunoon_mpp_mode_header: 31 passed; not applicable: antenna, rebuilt, levels
   base: sign-off exit 0, own checks exit 0
   mode header change: build exit 0, sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dunoon_mpp_1g2_mode_header: 31 passed; not applicable: antenna, rebuilt, levels
   base: sign-off exit 0, own checks exit 0
   mode header change: build exit 0, sign-off exit 0, own checks exit 0

The memory test derivative's own checks passed all 27, with the memory test
bench, the proof against the wide-word derivative and the scan test among
them. Its views passed their check on 814 ports with the scan DEF and STIL
checks, the trial top passed with run 52's slack, and the fault grading gave
run 52's figures (85.61% after the 64 patterns, 94.35% after 65,600, 838
SRAM-only faults, estimates), with the agreement at 11 of 11.

.. list-table:: Final layouts, SHA-256 of the DEF and the GDS
   :header-rows: 1

   * - Level
     - DEF
     - GDS
     - Against
   * - memory test derivative
     - d13037dd
     - a00367f4
     - equal to run 52
   * - wide-word derivative
     - 923a287e
     - a230641e
     - equal to release 1.6
   * - compact derivative
     - 9b258c31
     - 9adc26b3
     - equal to release 1.6
   * - 1.0 GHz grade, base
     - 24630a4d
     - d1313b35
     - equal to release 1.6
   * - 1.0 GHz grade, mode header change
     - 46a32e5a
     - df0b1b2c
     - equal to release 1.6
   * - 1.2 GHz grade, base
     - 771b034b
     - b7a8f290
     - equal to release 1.6
   * - 1.2 GHz grade, mode header change
     - 9b8b857b
     - b94adfd0
     - equal to release 1.6

The run script was stopped while the memory test derivative's grading ran,
to move the shipped levels to the second clone so that the grading and the
agreement could run beside their sign-offs; the grading ran on to its end,
and the agreement was started by hand once it had. Not run in this release
run: the views, grading and agreement of the four shipped levels, whose
scan test and grading figures run 52 showed unchanged with the release's
scripts.
