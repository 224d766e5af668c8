Runs
====

Each row is one run of the flow that decided something. ``signoff.csv`` is
written by ``signoff run --record`` and holds the figures that later whole
runs are compared with. Stage is the last
stage reached. Slack is setup at the slow corner (SS, 0.63 V, 100 C), from
the layout constraints up to placement and from the sign-off's timing with
extracted parasitics after routing. Hold is at the fast corner. Area is the die. Figures
that rest on the SRAM's typical-only timing view are estimates.
``placement.png`` (cells by unit) and ``routed.png`` (signal routing, supply
nets hidden) were drawn by ``make picture`` from the layout of run 12.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Die (um2)
     - Record
   * - 01
     - ed6ac07
     - synthesis
     - +24 (estimate)
     - 0
     - not run
     - not run
     - not run
     - none
     - ``01_sizing.rst``
   * - 02
     - ed6ac07
     - placement
     - +84.5
     - 0
     - not run
     - not run
     - not run
     - 17,197
     - ``02_first_placement.rst``
   * - 03
     - d995c82
     - placement
     - +75.9
     - 0
     - not run
     - not run
     - not run
     - 19,754
     - ``02_first_placement.rst``
   * - 04
     - 1b17b2c (tree unbounded)
     - sign-off
     - +62.9
     - 0
     - +3.7
     - 0
     - 0
     - 19,754
     - ``03_back_end.rst``
   * - 05
     - 1b17b2c
     - sign-off, PASS
     - +75.1
     - 0
     - +5.2
     - 0
     - 0
     - 19,754
     - ``03_back_end.rst``, ``04_signoff.rst``
   * - 06
     - 9ac52d2, clean checkout
     - ``make signoff``, PASS
     - +75.1
     - 0
     - +5.2
     - 0
     - 0
     - 19,754
     - ``04_signoff.rst``
   * - 07
     - 56a7742, working tree
     - ``make signoff``, PASS
     - +78.8
     - 0
     - +5.0
     - 0
     - 0
     - 19,754
     - ``05_second_review.rst``
   * - 08
     - cf301aa, trial top
     - ``make trial-top``, pass
     - +70.7 (flat)
     - 0
     - +5.7 (flat)
     - 0
     - 0 (router)
     - 59,025 (top)
     - ``06_trial_top.rst``
   * - 09
     - a7a6ce3, clean checkout
     - ``make signoff``, PASS
     - +78.8
     - 0
     - +5.0
     - 0
     - 0
     - 19,754
     - ``05_second_review.rst``
   * - 10
     - 8d6220b and the derated models, trial top
     - ``make trial-top``, pass
     - +70.7 (flat)
     - 0
     - +5.7 (flat)
     - 0
     - 0 (router)
     - 59,025 (top)
     - ``06_trial_top.rst``
   * - 11
     - 1adaba4 and e1ea62d, ECO stage
     - ``make gds``; ``--only timing,power``, 9 checks passed
     - +78.6
     - 0
     - +7.2
     - 0
     - not run
     - 19,753
     - ``07_closure.rst``
   * - 12
     - b8a5c3c, working tree
     - sign-off, PASS, recorded; trial top, pass
     - +79.5
     - 0
     - +9.5
     - 0
     - 0
     - 19,753
     - ``07_closure.rst``
   * - 13
     - 886313e, clean clone, release 1.0
     - ``make signoff``, PASS; ``make views``, pass; ``--release``, PASS
     - +79.5
     - 0
     - +9.5
     - 0
     - 0
     - 19,753
     - ``08_release.rst``
