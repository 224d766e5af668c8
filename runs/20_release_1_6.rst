Run 48: release 1.6
===================

Run 48 built commit ccecdf6 on a clean clone, with an empty build folder, on
8 threads: the wide-word derivative first, then the compact derivative, the
1.0 GHz grade with its mode header change, the 1.2 GHz grade with its
change, and the rehearsal of release 1.3.

A first try on commit e405b22 stopped at its first step. ``make
DERIVATIVE=wide signoff`` built the layout and the patched copy, but not the
derivative's design description, which only ``make wide-source`` wrote, so
every sign-off check stopped on ``there is no file build/wide/design.json``
(the own checks passed). The earlier runs had that file from ``make
wide-source`` in the working folder. Commit ccecdf6 makes the description a
file target of the copy, the wide row memory and its generator, on which
``signoff`` and ``early`` depend, and run 48 started again on it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make DERIVATIVE=wide signoff`` (RTL to GDS, whole sign-off, own
       checks)
     - 10 minutes 29 seconds
   * - ``make DERIVATIVE=wide views RUN="run 48"``, ``make DERIVATIVE=wide
       trial-top RUN="run 48"``
     - 19 and 37 seconds
   * - ``signoff run signoff/dunoon_mpp_wide.toml --release``
     - 8 minutes 38 seconds
   * - ``make DERIVATIVE=wide picture RUN="run 48"``, ``make check-pin-lists
       check-pin-lists-fault``
     - 7 and 2 seconds
   * - ``make DERIVATIVE=compact signoff``
     - 12 minutes 50 seconds
   * - ``make signoff`` (1.0 GHz grade, base and mode header change)
     - 26 minutes 20 seconds
   * - ``make GRADE=1g2 signoff``
     - 27 minutes 52 seconds
   * - ``make rehearsal-signoff``
     - 11 minutes 41 seconds
   * - views and trial tops of the compact derivative and of both grades
     - 20 to 23 seconds for each view package, 39 to 42 seconds for each trial top

.. code-block:: text

   SIGNOFF PASS dunoon_mpp_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   wide: sign-off exit 0, own checks exit 0
   SIGNOFF PASS dunoon_mpp_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
   check-pin-lists: pass, flow/pins_compact.txt as generated, and the rule gives release 1.0's list back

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

   SIGNOFF PASS dunoon_mpp_rehearsal: 31 passed; not applicable: antenna, rebuilt, levels

The ``--release`` run of the wide-word derivative gave ``"release": true``
with nothing pending, and the record check passed against the rows of run
47. The four trial tops ended with ``trial: pass``, and the four view checks
with ``check_views: pass``, each with its committed pin sheet as the sheet of
its layout.

Every final DEF and GDS equals its earlier build: the wide-word
derivative's those of runs 45 and 47, the compact derivative's those of run
42 (release 1.5), and the grades, their changes and the rehearsal those of
run 38 (release 1.4). The shipped layouts are thus unchanged by the SRAM
master's move into the level's settings.

.. code-block:: text

   923a287e  build/flow_wide/results/asap7/dunoon_mpp/wide/6_final.def
   a230641e  build/flow_wide/results/asap7/dunoon_mpp/wide/6_final.gds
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

The figures of the wide-word derivative therefore stand as run 47 gave them
(``19_wide.rst``), those of the compact derivative as run 42 gave them, and
those of the grades as runs 36 and 37 gave them. CI passed on a clean clone
of commit ccecdf6 (six steps) in 10.9 minutes, while run 48 ran beside it.
Not run in run 48: ``--release`` on the compact derivative and on the
grades' changes (runs 44 and 38 ran it on the same layouts), ``make
mode-header-boundary`` and ``make eco-metal-faults``.
