Runs
====

Each row is one run of the flow that decided something. ``signoff.csv`` is
written by ``signoff run --record`` and holds the figures that later whole
runs are compared with. Stage is the last
stage reached. Slack is setup at the slow corner (SS, 0.63 V, 100 C), from
the layout constraints up to placement and from the sign-off's timing with
extracted parasitics after routing. Hold is at the fast corner. Area is the die. Figures
that rest on the SRAM's typical-only timing view are estimates.
``placement.png`` (cells by unit), ``routed.png`` (signal routing, supply
nets hidden) and ``spares.png`` (spare groups over the cells by unit) were
drawn by ``make picture`` from the layout of run 33, and ``placement_1g2.png``
and ``routed_1g2.png`` by ``make GRADE=1g2 picture`` from the 1.2 GHz grade's
layout of run 33. ``placement_compact.png``, ``routed_compact.png`` and
``spares_compact.png`` were drawn by ``make DERIVATIVE=compact picture`` from
the compact derivative's layout of run 42, and ``placement_wide.png``,
``routed_wide.png`` and ``spares_wide.png`` by ``make DERIVATIVE=wide picture``
from the wide-word derivative's layout of run 47, and ``placement_wide_mbist.png``,
``routed_wide_mbist.png`` and ``spares_wide_mbist.png`` by ``make
DERIVATIVE=wide_mbist picture`` from the memory test derivative's layout of
run 52. Rows marked (flow) give the flow's own
final timing, where no sign-off ran; the 1.2 GHz grade's figures are at 833 ps.
For runs 23 to 29 Overflow is the global router's last count of tracks over
capacity.
Runs 14 to 18 ran only the sign-off's power check, whose figure the Power
column gives; the runs after release 1.0 give it for the whole sign-off too.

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
     - Power (mW)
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
     - not run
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
     - not run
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
     - not run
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
     - not run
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
     - not run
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
     - not run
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
     - not run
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
     - not run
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
     - not run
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
     - not run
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
     - 37.2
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
     - 37.09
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
     - 37.09
     - ``08_release.rst``
   * - 14
     - 4c24a95
     - ``make gds``; ``--only power``, pass
     - +91.8 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - not run
     - 19,871
     - 27.77
     - ``09_power.rst``
   * - 15
     - acd70cb
     - ``make gds``; ``--only power``, pass
     - +72.0 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - not run
     - 19,725
     - 27.49
     - ``09_power.rst``
   * - 16
     - acd70cb and chains by clock gate
     - ``make gds``; ``--only power``, pass
     - +60.6 (flow)
     - 0
     - +10.9 (flow)
     - 0
     - not run
     - 19,725
     - 27.36
     - ``09_power.rst``
   * - 17
     - acd70cb and chains by leaf
     - ``make gds``; ``--only power``, pass
     - +62.0 (flow)
     - 0
     - +11.3 (flow)
     - 0
     - not run
     - 19,725
     - 27.30
     - ``09_power.rst``
   * - 18
     - 13eb4d1
     - ``make gds``; ``--only power``, pass
     - +68.9 (flow)
     - 0
     - +10.4 (flow)
     - 0
     - not run
     - 19,725
     - 27.23
     - ``09_power.rst``
   * - 19
     - 41fe171
     - sign-off, PASS, recorded
     - +77.6
     - 0
     - +8.6
     - 0
     - 0
     - 19,753
     - 27.43
     - ``09_power.rst``
   * - 20
     - d074c58
     - sign-off, PASS; views and trial top, pass
     - +68.0
     - 0
     - +9.3
     - 0
     - 0
     - 19,753
     - 27.28
     - ``09_power.rst``
   * - 21
     - 3483d12, clean clone, release 1.1
     - ``make signoff``, PASS; ``make views``, pass; ``--release``, PASS
     - +68.0
     - 0
     - +9.3
     - 0
     - 0
     - 19,753
     - 27.28
     - ``10_release_1_1.rst``
   * - 22
     - 3483d12 layout (run 21), timed at 833 ps
     - sign-off timing only, 1.2 GHz grade
     - -99.0
     - -23,120
     - not run
     - not run
     - not run
     - 19,753
     - not run
     - ``11_grade_1g2.rst``
   * - 23
     - 01d05d3, 1.2 GHz grade
     - sign-off, FAIL on the record alone (no row yet)
     - +29.2
     - 0
     - +10.3
     - 1 track, no edge short
     - 0
     - 19,753
     - 31.43
     - ``11_grade_1g2.rst``
   * - 24
     - ae6fc55, 1.2 GHz grade, skew bound 30 ps
     - GDS, power check
     - +21.9 (flow)
     - 0
     - +11.5 (flow)
     - 1 track, no edge short
     - not run
     - 19,753
     - 31.33
     - ``11_grade_1g2.rst``
   * - 25
     - ae6fc55, 1.2 GHz grade, synthesis at high effort
     - GDS, power check
     - +26.1 (flow)
     - 0
     - +11.2 (flow)
     - 4 tracks, no edge short
     - not run
     - 19,753
     - 31.38
     - ``11_grade_1g2.rst``
   * - 26
     - ae6fc55, 1.2 GHz grade, gate copies allowed
     - GDS, the DEF of run 23
     - +28.5 (flow)
     - 0
     - +11.5 (flow)
     - 1 track, no edge short
     - not run
     - 19,753
     - 31.43
     - ``11_grade_1g2.rst``
   * - 27
     - 6329854, the layout of run 23
     - sign-off, PASS, recorded
     - +29.2
     - 0
     - +10.3
     - 1 track, no edge short
     - 0
     - 19,753
     - 31.43
     - ``11_grade_1g2.rst``
   * - 28
     - 51683af, 1.2 GHz grade, hold repair on missed endpoints
     - GDS, power check
     - +28.4 (flow)
     - 0
     - +6.9 (flow)
     - 1 track, no edge short
     - not run
     - 19,753
     - 31.04
     - ``11_grade_1g2.rst``
   * - 29
     - 51683af, as run 28 with an ECO hold margin of 13 ps
     - GDS
     - +28.4 (flow)
     - 0
     - +9.9 (flow)
     - 1 track, no edge short
     - not run
     - 19,753
     - not run
     - ``11_grade_1g2.rst``
   * - 30
     - 3cd1729, clean clone, release 1.2, both grades
     - ``make signoff`` and ``--release`` for each grade, PASS; views of both and the 1.2 GHz trial top, pass
     - +68.0 and +29.2
     - 0
     - +9.3 and +10.3
     - 0
     - 0
     - 19,753
     - 27.28 and 31.43
     - ``12_release_1_2.rst``
   * - 31
     - 1e808c2, spares, 1.0 GHz grade
     - ``make signoff``, PASS
     - +80.0
     - 0
     - +9.2
     - 3 tracks, no edge short
     - 0
     - 19,753
     - 27.29
     - ``13_spares.rst``
   * - 32
     - 1e808c2, spares, 1.2 GHz grade
     - ``make GRADE=1g2 signoff``, FAIL: ``rst_n`` without a port buffer
     - +28.9
     - 0
     - +11.4
     - 11 tracks, no edge short
     - 0
     - 19,753
     - 31.51
     - ``13_spares.rst``
   * - 33
     - 0c82d1a, port buffers kept, ECO timed as the final report, both grades
     - ``make signoff`` for each grade, PASS, recorded
     - +79.6 and +26.7
     - 0
     - +10.0 and +11.3
     - 1 track, no edge short
     - 0
     - 19,753
     - 27.29 and 31.36
     - ``13_spares.rst``
   * - 34
     - 281dd34, metal-only rehearsal on run 33's 1.0 GHz layout
     - ``make rehearsal-signoff``, PASS with the frozen check, recorded
     - +79.6
     - 0
     - +10.0
     - not run (incremental)
     - 0
     - 19,753
     - 27.29
     - ``13_spares.rst``
   * - 35
     - e2bb38f, clean clone, release 1.3, both grades and the rehearsal
     - ``make signoff`` and ``--release`` for each grade, PASS; ``make rehearsal-signoff``, PASS; views and trial tops of both, pass
     - +79.6 and +26.7
     - 0
     - +10.0 and +11.3
     - 1 track, no edge short
     - 0
     - 19,753
     - 27.29 and 31.36
     - ``14_release_1_3.rst``
   * - 36
     - 15a97c2, mode header change in metal on run 35's 1.0 GHz layout
     - ``make mode-header``, stage tries of the new flops' chain places and the OR's group, then ``make mode-header-signoff``, PASS with the frozen check and its goals, recorded; own checks pass
     - +79.5
     - 0
     - +10.0
     - not run (incremental)
     - 0
     - 19,753
     - 27.29
     - ``15_mode_header.rst``
   * - 37
     - 15a97c2, the same on run 35's 1.2 GHz layout
     - ``make GRADE=1g2 mode-header``, stage tries as run 36, then ``make GRADE=1g2 mode-header-signoff``, PASS, recorded; own checks pass
     - +26.7
     - 0
     - +11.3
     - not run (incremental)
     - 0
     - 19,753
     - 31.36
     - ``15_mode_header.rst``
   * - 38
     - 15a97c2, clean clone, release 1.4, both grades with the mode header change and the rehearsal
     - ``make signoff`` for each grade (base and change, PASS, own checks pass), ``--release`` on each change, PASS; ``make rehearsal-signoff``, PASS; views and trial tops of both changed layouts, pass
     - +79.5 and +26.7
     - 0
     - +10.0 and +11.3
     - 1 track, no edge short (bases)
     - 0
     - 19,753
     - 27.29 and 31.36
     - ``16_release_1_4.rst``
   * - 39
     - f8aae77 without ``HOLD_REPAIR_MISSED_ONLY``, compact derivative, hold padded as in the 1.0 GHz grade
     - ``make DERIVATIVE=compact gds``, whole sign-off, which failed only on its missing record
     - +87.9
     - 0
     - +9.7
     - 0
     - 0
     - 15,348
     - 27.37
     - ``17_compact.rst``
   * - 40
     - f8aae77, compact derivative, hold repaired on missed endpoints only
     - ``make DERIVATIVE=compact gds``, whole sign-off with ``--record``, PASS with 87 hold endpoints under 10 ps
     - +89.0
     - 0
     - +6.3
     - 0
     - 0
     - 15,348
     - 27.05
     - ``17_compact.rst``
   * - 41
     - f8aae77 with a post-route hold margin of 14 ps, compact derivative, missed endpoints only
     - through GDS in a folder of its own, judged on the ECO's report (flow)
     - +81.5 (flow)
     - 0
     - +13.3 (flow)
     - 0
     - 0
     - 15,348
     - not run
     - ``17_compact.rst``
   * - 42
     - bf03e2d, compact derivative, hold padded, endpoints left under the margin mended
     - ``make DERIVATIVE=compact gds``, whole sign-off with ``--record``, PASS; own checks pass; views and trial top, pass
     - +88.0
     - 0
     - +11.1
     - 0
     - 0
     - 15,348
     - 27.37
     - ``17_compact.rst``
   * - 43
     - bf03e2d, both grades, their mode header changes and the rehearsal made again
     - ``make gds``, ``make mode-header``, ``make rehearsal`` for each grade; every final DEF and GDS equal to run 38's
     - not run (same layouts)
     - 0
     - not run
     - not run
     - 0
     - 19,753
     - not run
     - ``17_compact.rst``
   * - 44
     - 94cf3a5, clean clone, release 1.5: the compact derivative, both grades with the mode header change and the rehearsal
     - ``make DERIVATIVE=compact signoff`` (PASS, own checks pass), ``--release`` on it, PASS; views, trial top and pin lists, pass; ``make signoff`` for each grade (base and change, PASS, own checks pass); ``make rehearsal-signoff``, PASS; views and trial tops of both grades, pass; every DEF and GDS equal to runs 42 and 38
     - +88.0, +79.5 and +26.7
     - 0
     - +11.1, +10.0 and +11.3
     - 0 (compact)
     - 0
     - 15,348 and 19,753
     - 27.37, 27.29 and 31.36
     - ``18_release_1_5.rst``
   * - 45
     - 09a5bd3, wide-word derivative, hold padded, endpoints left under the margin mended
     - ``make DERIVATIVE=wide gds``, whole sign-off, FAIL on the record alone; own checks pass; views and trial top, pass
     - +65.7
     - 0
     - +11.2
     - 0
     - 0
     - 15,348
     - 26.47
     - ``19_wide.rst``
   * - 46
     - 2e11496, wide-word derivative, hold repaired on missed endpoints only
     - ``make DERIVATIVE=wide gds HOLD_REPAIR_MISSED_ONLY=1`` in a work folder of its own; sign-off's slack, electrical, corners and parasitics, pass
     - +65.4
     - 0
     - +8.2
     - 0
     - 0
     - 15,348
     - not run
     - ``19_wide.rst``
   * - 47
     - 2e11496 and uncommitted documents, wide-word derivative as run 45
     - ``make DERIVATIVE=wide signoff SIGNOFF_ARGS=--record``, PASS; own checks pass; DEF and GDS equal to run 45's
     - +65.7
     - 0
     - +11.2
     - 0
     - 0
     - 15,348
     - 26.47
     - ``19_wide.rst``
   * - 48
     - ccecdf6, clean clone, release 1.6: the wide-word derivative, the compact derivative, both grades with the mode header change and the rehearsal
     - ``make DERIVATIVE=wide signoff`` (PASS, own checks pass), ``--release`` on it, PASS; views and trial top, pass; ``make DERIVATIVE=compact signoff``, PASS; ``make signoff`` for each grade (base and change, PASS, own checks pass); ``make rehearsal-signoff``, PASS; views and trial tops of the compact derivative and both grades, pass; every DEF and GDS equal to runs 47, 42 and 38. A first try on e405b22 stopped on the missing design description of the derivative.
     - +65.7, +88.0, +79.5 and +26.7
     - 0
     - +11.2, +11.1, +10.0 and +11.3
     - 0 (wide)
     - 0
     - 15,348 and 19,753
     - 26.47, 27.37, 27.29 and 31.36
     - ``20_release_1_6.rst``
   * - 49
     - 431d735 and the first-detecting patterns (a7799a5), the four shipped levels: scan views, scan test, fault grading
     - views and own checks of each level, pass; the fault grading cut off by the machine's replacement, its results lost
     - not run (same layouts)
     - 0
     - not run
     - not run
     - 0
     - 19,753 and 15,348
     - not run
     - ``21_scan_test.rst``
   * - 50
     - 431d735 with a7799a5, then ba36e31, the four shipped levels on a new machine
     - every layout made again from an empty build folder, DEF and GDS equal to release 1.6; views, own checks with the scan test (0 mismatches), fault grading and agreement of each level, pass; the first agreement of the 1.0 GHz grade failed in the flow (fixed in ba36e31)
     - not run (same layouts)
     - 0
     - not run
     - not run
     - 0
     - 19,753 and 15,348
     - not run
     - ``21_scan_test.rst``
   * - 51
     - e388ada, clean clone, release 1.7: both grades with the mode header change, the compact and the wide-word derivative
     - ``make signoff`` and ``make GRADE=1g2 signoff`` (base and change, PASS, own checks with the scan test pass), ``make DERIVATIVE=compact signoff`` and ``make DERIVATIVE=wide signoff`` (PASS, own checks pass); views, fault grading and agreement of the four levels, pass, with run 50's figures; every DEF and GDS equal to release 1.6's. Two starts of the compact sign-off met and stopped on a half-built floorplan; the compact and wide-word folders were emptied and built again.
     - +79.5, +26.7, +88.0 and +65.7
     - 0
     - +10.0, +11.3, +11.1 and +11.2
     - 0
     - 0
     - 19,753 and 15,348
     - 27.29, 31.36, 27.37 and 26.47
     - ``22_release_1_7.rst``
   * - 52
     - 66794f6 to 8b4c19d, the memory test derivative (``DERIVATIVE=wide_mbist``)
     - RTL, memory test bench, proof against the wide-word derivative, layout, sign-off (PASS after a first run that failed only the record check), own checks, views, trial top, fault grading and agreement
     - +41.9
     - 0
     - +11.0
     - 5 edges of one track in global routing, 0 after detailed routing
     - 0
     - 15,348
     - 26.72
     - ``23_wide_mbist.rst``
   * - 53
     - 364e712, two clean clones, release 1.8: the memory test derivative and the four shipped levels
     - ``make DERIVATIVE=wide_mbist signoff`` (PASS, record check passed, own checks pass) and its sign-off with ``--release`` (PASS, nothing pending); its views, trial top, fault grading and agreement, pass, with run 52's figures; ``make signoff``, ``make GRADE=1g2 signoff`` (base and change), ``make DERIVATIVE=compact signoff`` and ``make DERIVATIVE=wide signoff``, PASS with own checks; every DEF and GDS equal to release 1.6's, the new level's to run 52's
     - +41.9 (new level)
     - 0
     - +11.0 (new level)
     - 0
     - 0
     - 15,348 and 19,753
     - 26.72 (new level)
     - ``24_release_1_8.rst``
   * - 54
     - dbb0cc8, working checkout with an empty build folder: the broadcast set named by stem
     - every level rebuilt; the clone step placed no clone; ``make signoff``, ``make GRADE=1g2 signoff`` (base and change), ``make DERIVATIVE=wide_mbist signoff``, ``make DERIVATIVE=wide signoff`` and ``make DERIVATIVE=compact signoff``, PASS with own checks, ``broadcast-fault`` among them; 2,032 broadcast registers, at most 27, 30, 27, 27 and 26 loads; every DEF and GDS equal to its release's
     - +79.5, +26.7, +88.0, +65.7, +41.9
     - 0
     - +10.0, +11.3, +11.1, +11.2, +11.0
     - 0
     - 0
     - 19,753 and 15,348
     - 27.29, 31.36, 27.37, 26.47, 26.72
     - ``25_broadcast_set.rst``
