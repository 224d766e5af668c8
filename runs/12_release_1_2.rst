Run 30: release 1.2
===================

Run 30 built commit 3cd1729 on a clean clone, with an empty build folder, both
grades one after the other on 8 threads. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff`` (1.0 GHz grade, RTL to GDS, whole sign-off, own checks)
     - 12 minutes 16 seconds
   * - ``make views RUN=30``
     - 22 seconds
   * - ``signoff run signoff/dunoon_mpp.toml --release``
     - 9 minutes 25 seconds
   * - ``make GRADE=1g2 signoff``
     - 13 minutes 8 seconds
   * - ``make GRADE=1g2 views RUN=30``
     - 20 seconds
   * - ``make GRADE=1g2 trial-top RUN=30``
     - 45 seconds
   * - ``signoff run signoff/dunoon_mpp_1g2.toml --release``
     - 10 minutes 9 seconds
   * - ``make GRADE=1g2 picture``
     - 7 seconds

The 1.0 GHz grade's final DEF and GDS are byte-identical to those of runs 20
and 21 (SHA-256 ``1fdfd1f3...`` and ``1f82d65b...``), and the 1.2 GHz grade's
to those of run 23 (``ea5719b6...`` and ``27dcc632...``), so their figures are
those of runs 20 and 27. Both record checks passed against ``runs/signoff.csv``.

.. code-block:: text

   figures: bench_recon_latency_cycles=11 bench_cost_latency_cycles=17 bench_cycles_per_block=6
     synth_cells=25124 die_area_um2=19753 core_area_um2=19134 cell_area_um2=5075.8
     wire_length_um=1.9041e+05 power_mw=27.282 period_ns=1 setup_slack_ns=0.068003
     hold_slack_ns=0.009302 timed_endpoints=34146 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off exit 0, own checks exit 0

   figures: bench_recon_latency_cycles=11 bench_cost_latency_cycles=17 bench_cycles_per_block=6
     synth_cells=25658 die_area_um2=19753 core_area_um2=19134 cell_area_um2=5131.8
     wire_length_um=1.8999e+05 power_mw=31.434 period_ns=0.833 setup_slack_ns=0.029238
     hold_slack_ns=0.010267 timed_endpoints=34146 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dunoon_mpp_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off exit 0, own checks exit 0

The own checks passed on both grades: scan, fourstate-rtl, fourstate-netlist,
gating, gating-netlist, vt-mix, outline, broadcast and equivalence. The goals
judged are the block rate, both latencies, the die area and the power, at most
29.5 mW for the 1.0 GHz grade and 33.0 mW for the 1.2 GHz grade. Both release
runs wrote ``"release": true`` into their reports, with no check left out and
nothing pending.

Views
-----

Both view checks and both pin-sheet comparisons passed. The two LEF files are
the same text, and the manifests name commit ``3cd17296376945cb...`` (clean)
and run 30.

.. code-block:: text

   1.0 GHz grade, build/views
   corner  outputs  clock to output, ps  minimum period, ps
   SS          605       289.6 to 407.4               907.7
   TT          605       211.7 to 290.1               638.1
   FF          605       166.7 to 223.2               500.5
   check_views: pass, 809 ports in the LEF, the Liberty at SS, TT and FF, the SPEF and the SDC of every mode
   pin sheet: doc/pin_sheet.rst is the sheet of this layout

   1.2 GHz grade, build/views_1g2
   corner  outputs  clock to output, ps  minimum period, ps
   SS          605       285.1 to 370.6               769.2
   TT          605       210.2 to 262.4               544.4
   FF          605       164.9 to 202.8               435.0
   check_views: pass, 809 ports in the LEF, the Liberty at SS, TT and FF, the SPEF and the SDC of every mode
   pin sheet: doc/pin_sheet_1g2.rst is the sheet of this layout

Trial top at 1.2 GHz
--------------------

The trial top of two copies, with the 1.2 GHz grade's views and constraints at
833 ps, routed with no overflow, and every slack is positive. On the paths
into and out of the macros the views came within 0.9 ps of flat timing:

.. code-block:: text

   worst slack of the whole top, ps
   mode   corner   setup    hold  hold inside the macros
   views  SS        46.7    48.2  -
   views  FF       165.3    25.3  -
   flat   SS        33.8    31.6  left_eye 31.6, right_eye 31.6
   flat   FF       173.3    11.5  left_eye 11.5, right_eye 11.5
   block  SS        29.2    31.6  the macro alone, its final report
   block  FF       120.7    11.5  the macro alone, its final report

Hold inside the copies in flat timing equals the block's own final report on
the same layout, and the worst flat setup slack lies inside the block. After the
steps above, ``make trial-top RUN=30`` also ran the 1.0 GHz grade's trial top
in the same build, with the shared constraints at 1000 ps. It passed with the
worst slacks of run 20, to the tenth of a ps (views 235.6 and 42.0 ps at SS,
flat 10.5 ps of hold at FF).

CI, ``.ci/run`` with an empty home on a clean clone of commit 736ce2e, passed
its four steps in 5 minutes 45 seconds.
