Runs
====

Each row is one run of the flow that decided something. Stage is the last
stage reached. Slack is setup at the slow corner (SS, 0.63 V, 100 C) under
the layout constraints, hold is at the fast corner. Area is the die. Figures
that rest on the SRAM's typical-only timing view are estimates.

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
