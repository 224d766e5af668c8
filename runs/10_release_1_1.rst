Run 21: release 1.1
===================

Run 21 built commit 3483d12 on a clean clone, with an empty build folder,
in three steps that each passed: ``make signoff`` (RTL to GDS, the whole
sign-off and the own checks, 10 minutes 56 seconds on 8 threads), ``make
views RUN=21`` and ``signoff run signoff/dunoon_mpp.toml --release`` (9
minutes 9 seconds). Its final DEF and GDS are byte-identical to those of
run 20 (SHA-256 ``1fdfd1f3...`` and ``1f82d65b...``), so its figures are
run 20's, and the record check passed against run 19's record.

.. code-block:: text

   PASS  goals        6 of 6 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_recon_latency_cycles=11 bench_cost_latency_cycles=17 bench_cycles_per_block=6
     synth_cells=25124 die_area_um2=19753 core_area_um2=19134 cell_area_um2=5075.8
     wire_length_um=1.9041e+05 power_mw=27.282 period_ns=1 setup_slack_ns=0.068003
     hold_slack_ns=0.009302 timed_endpoints=34146 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks passed: scan fourstate-rtl fourstate-netlist gating vt-mix outline broadcast equivalence
   sign-off exit 0, own checks exit 0

The goals judged are the block rate, both latencies, the die area and the
power of at most 29.5 mW. The release run wrote ``"release": true`` into its
report, with no check left out and nothing pending:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The view check and the comparison of the pin sheet passed:

.. code-block:: text

   LEF: 111.186 x 177.660 um, 809 signal pins, supplies VDD, VSS
   corner  outputs  clock to output, ps  minimum period, ps
   SS          605       289.6 to 407.4               907.7
   TT          605       211.7 to 290.1               638.1
   FF          605       166.7 to 223.2               500.5
   check_views: pass, 809 ports in the LEF, the Liberty at SS, TT and FF, the SPEF and the SDC of every mode
   pin sheet: doc/pin_sheet.rst is the sheet of this layout

All 811 pins of its LEF, the supplies included, have the same text as in
release 1.0's LEF (run 13), so the abstract's pins are those of 1.0. The
manifest names commit ``3483d12c1c2b...`` (clean) and run 21. The SS and FF
models and the check report are marked as estimates, as in 1.0.

CI, ``.ci/run`` with an empty home on a clean clone of the same commit,
passed its three steps in 3 minutes 40 seconds.
