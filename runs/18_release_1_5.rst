Run 44: release 1.5
===================

Run 44 built commit 94cf3a5 on a clean clone, with an empty build folder, on
8 threads: the compact derivative first, then the 1.0 GHz grade with its
mode header change, the rehearsal of release 1.3, and the 1.2 GHz grade with
its change. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make DERIVATIVE=compact signoff`` (RTL to GDS, whole sign-off, own
       checks)
     - 12 minutes 10 seconds
   * - ``make DERIVATIVE=compact views RUN="run 44"``
     - 18 seconds
   * - ``make DERIVATIVE=compact trial-top RUN="run 44"``
     - 36 seconds
   * - ``signoff run signoff/dunoon_mpp_compact.toml --release``
     - 9 minutes 21 seconds
   * - ``make check-pin-lists check-pin-lists-fault``
     - 2 seconds
   * - ``make DERIVATIVE=compact picture RUN="run 44"``
     - 7 seconds
   * - ``make signoff`` (1.0 GHz grade, base and mode header change)
     - 27 minutes 36 seconds
   * - ``make views RUN="run 44"``, ``make trial-top RUN="run 44"``
     - 18 and 34 seconds
   * - ``make rehearsal-signoff``
     - 10 minutes 41 seconds
   * - ``make GRADE=1g2 signoff``
     - 27 minutes 4 seconds
   * - ``make GRADE=1g2 views RUN="run 44"``, ``make GRADE=1g2 trial-top
       RUN="run 44"``
     - 24 and 40 seconds

.. code-block:: text

   SIGNOFF PASS dunoon_mpp_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   compact: sign-off exit 0, own checks exit 0
   SIGNOFF PASS dunoon_mpp_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
   check-pin-lists: pass, flow/pins_compact.txt as generated, and the rule gives release 1.0's list back
   check-pin-lists-fault: the check fails on a moved pin, as it must

   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dunoon_mpp_mode_header: 31 passed; not applicable: antenna, rebuilt, levels
   mode-header-equivalence-fault: the proof rejects the change against the unpatched RTL, as it must
   base: sign-off exit 0, own checks exit 0
   mode header change: build exit 0, sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp_rehearsal: 31 passed; not applicable: antenna, rebuilt, levels

   SIGNOFF PASS dunoon_mpp_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dunoon_mpp_1g2_mode_header: 31 passed; not applicable: antenna, rebuilt, levels
   base: sign-off exit 0, own checks exit 0
   mode header change: build exit 0, sign-off exit 0, own checks exit 0

The ``--release`` run of the compact derivative gave ``"release": true``
with nothing pending, and the record check passed against the rows of run
42. The three trial tops ended with ``trial: pass``, and the three view
checks with ``check_views: pass``.

Every final DEF and GDS equals its earlier build: the compact derivative's
those of run 42, and the shipped grades, their changes and the rehearsal
those of run 38 (release 1.4):

.. code-block:: text

   9b258c31  build/flow_compact/results/asap7/dunoon_mpp/compact/6_final.def
   9adc26b3  build/flow_compact/results/asap7/dunoon_mpp/compact/6_final.gds
   24630a4d  build/flow/results/asap7/dunoon_mpp/base/6_final.def
   d1313b35  build/flow/results/asap7/dunoon_mpp/base/6_final.gds
   771b034b  build/flow_1g2/results/asap7/dunoon_mpp/1g2/6_final.def
   b7a8f290  build/flow_1g2/results/asap7/dunoon_mpp/1g2/6_final.gds
   46a32e5a  build/eco_mode_header/results/asap7/dunoon_mpp/mode_header/6_final.def
   df0b1b2c  build/eco_mode_header/results/asap7/dunoon_mpp/mode_header/6_final.gds
   9b8b857b  build/eco_mode_header_1g2/results/asap7/dunoon_mpp/mode_header_1g2/6_final.def
   b94adfd0  build/eco_mode_header_1g2/results/asap7/dunoon_mpp/mode_header_1g2/6_final.gds
   065ec99b  build/eco_rehearsal/results/asap7/dunoon_mpp/rehearsal/6_final.def
   4c83b887  build/eco_rehearsal/results/asap7/dunoon_mpp/rehearsal/6_final.gds

The figures of the compact derivative therefore stand as run 42 gave them
(``17_compact.rst``), and those of the grades as runs 36 and 37 gave them.
Not run in run 44: ``--release`` on the grades' changes (run 38 ran it on
the same layouts), ``make mode-header-boundary`` and ``make
eco-metal-faults``. The RTL, model, cases, patches, metal-only stage and its
make file are those of release 1.4, and CI runs the mode header cases
against their generator.
