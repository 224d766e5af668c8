Run 51: release 1.7
===================

Run 51 built commit e388ada on a clean clone, with an empty build folder,
on 8 threads for the layouts and 4 for the fault grading: the fault
simulator's own check, then the whole sign-off of each shipped level one at
a time (the 1.0 GHz grade with its mode header change, the 1.2 GHz grade
with its change, the compact derivative, the wide-word derivative), each
with its own checks and so with its scan test. Each level's view package,
fault grading and agreement ran beside the next sign-off, started once that
sign-off had made the patched copy again and begun synthesis: the grades'
beside the compact derivative's sign-off, the compact derivative's beside
the wide-word one, and the wide-word derivative's after it.

Two starts of the compact derivative's sign-off met: the 1.2 GHz grade's
sign-off ended just as the script that ran the steps was stopped to run the
views beside the sign-offs, so the stopped script had already started
``make DERIVATIVE=compact signoff`` and the new one started it again. Both
built the same floorplan at once, and the sign-off stopped after 11 s on a
floorplan stage (``macro_place.tcl``, ``ORD-0007``). The new script then
started the wide-word sign-off and the views of the three other levels, and
all of them were stopped (the 1.0 GHz grade's views had passed in 97 s). The
compact and wide-word layout folders and the grades' view folders were
emptied, and the compact and wide-word sign-offs ran again from the start,
one at a time; the rows below are those of the runs that completed. The
grades' layouts and sign-offs were not touched.

The clone had no specification lock beside it when the 1.0 GHz grade's two
sign-offs ran, so their ``lock`` check was not applicable; ``signoff run
--only lock`` of both configurations passed on the same clone afterwards,
and the later sign-offs ran with the lock.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make check-fault-sim``
     - 28 seconds
   * - ``make signoff`` (1.0 GHz grade, base and mode header change)
     - 54 minutes 26 seconds
   * - ``make GRADE=1g2 signoff``
     - 56 minutes 5 seconds
   * - ``make DERIVATIVE=compact signoff``
     - 28 minutes 0 seconds
   * - ``make DERIVATIVE=wide signoff``
     - 27 minutes 5 seconds
   * - views, ``fault-grade`` and ``fault-grade-agreement`` of the 1.0 GHz grade
     - 79 s, 10 minutes 28 seconds and 7 minutes 18 seconds
   * - views, ``fault-grade`` and ``fault-grade-agreement`` of the 1.2 GHz grade
     - 81 s, 11 minutes 24 seconds and 7 minutes 18 seconds
   * - views, ``fault-grade`` and ``fault-grade-agreement`` of the compact derivative
     - 70 s, 9 minutes 41 seconds and 29 minutes 23 seconds
   * - views, ``fault-grade`` and ``fault-grade-agreement`` of the wide-word derivative
     - 77 s, 9 minutes 5 seconds and 20 minutes 58 seconds

.. code-block:: text

   SIGNOFF PASS dunoon_mpp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS dunoon_mpp_mode_header: 30 passed; not applicable: lock, antenna, rebuilt, levels
   base: sign-off exit 0, own checks exit 0
   mode header change: build exit 0, sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dunoon_mpp_1g2_mode_header: 31 passed; not applicable: antenna, rebuilt, levels
   base: sign-off exit 0, own checks exit 0
   mode header change: build exit 0, sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   compact: sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   wide: sign-off exit 0, own checks exit 0

The scan test passed with no mismatch in the own checks of every level,
the STIL and scan DEF checks passed in every view package, and the fault
grading gave run 50's figures in every level, with every agreement at 10 of
10:

.. code-block:: text

   1.0 GHz grade: scan test mismatches 0; faults 232048, detected 158586, shift 60553, SRAM-only 5599, redundant 6464, pattern found 846, not classified 0; coverage 85.13% / 94.44%; AGREEMENT PASS: 10 of 10 faults as graded
   1.2 GHz grade: scan test mismatches 0; faults 236342, detected 161418, shift 61659, SRAM-only 5281, redundant 7133, pattern found 851, not classified 0; coverage 84.78% / 94.39%; AGREEMENT PASS: 10 of 10 faults as graded
   compact derivative: scan test mismatches 0; faults 233204, detected 158843, shift 61413, SRAM-only 5423, redundant 6719, pattern found 806, not classified 0; coverage 86.76% / 94.45%; AGREEMENT PASS: 10 of 10 faults as graded
   wide-word derivative: scan test mismatches 0; faults 235648, detected 158645, shift 61422, SRAM-only 8955, redundant 5763, pattern found 863, not classified 0; coverage 85.25% / 93.39%; AGREEMENT PASS: 10 of 10 faults as graded

Every final DEF and GDS equals release 1.6's:

.. code-block:: text

   46a32e5a ./eco_mode_header/results/asap7/dunoon_mpp/mode_header/6_final.def
   df0b1b2c ./eco_mode_header/results/asap7/dunoon_mpp/mode_header/6_final.gds
   9b8b857b ./eco_mode_header_1g2/results/asap7/dunoon_mpp/mode_header_1g2/6_final.def
   b94adfd0 ./eco_mode_header_1g2/results/asap7/dunoon_mpp/mode_header_1g2/6_final.gds
   24630a4d ./flow/results/asap7/dunoon_mpp/base/6_final.def
   d1313b35 ./flow/results/asap7/dunoon_mpp/base/6_final.gds
   771b034b ./flow_1g2/results/asap7/dunoon_mpp/1g2/6_final.def
   b7a8f290 ./flow_1g2/results/asap7/dunoon_mpp/1g2/6_final.gds
   9b258c31 ./flow_compact/results/asap7/dunoon_mpp/compact/6_final.def
   9adc26b3 ./flow_compact/results/asap7/dunoon_mpp/compact/6_final.gds
   923a287e ./flow_wide/results/asap7/dunoon_mpp/wide/6_final.def
   a230641e ./flow_wide/results/asap7/dunoon_mpp/wide/6_final.gds
