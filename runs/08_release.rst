Run 13: release 1.0
===================

Run 13 built commit 886313e on a clean clone, with an empty build folder,
in three steps that each passed: ``make signoff`` (RTL to GDS, the whole
sign-off and the own checks, 13 minutes 18 seconds on 8 threads), ``make
views RUN=13`` (22 seconds) and ``signoff run signoff/dunoon_mpp.toml
--release``. Its final DEF and GDS are byte-identical to those of run 12
(SHA-256 ``fc5cdb76...f963`` and ``25f5a4cf...ce50``), so its figures are
run 12's and the record check passed against them.

.. code-block:: text

   PASS  goals        5 of 5 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_recon_latency_cycles=11 bench_cost_latency_cycles=17 bench_cycles_per_block=6
     synth_cells=25403 die_area_um2=19753 core_area_um2=19134 cell_area_um2=5210.6
     wire_length_um=1.8527e+05 power_mw=37.094 period_ns=1 setup_slack_ns=0.079537
     hold_slack_ns=0.009468 timed_endpoints=34122 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks passed: scan fourstate-rtl fourstate-netlist vt-mix outline broadcast equivalence
   sign-off exit 0, own checks exit 0

The release run, ``signoff run signoff/dunoon_mpp.toml --release`` on the
same build, took 11 minutes 42 seconds and wrote ``"release": true`` into
its report, with no check left out and nothing pending:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The view check and the comparison of the pin sheet passed:

.. code-block:: text

   LEF: 111.186 x 177.660 um, 809 signal pins, supplies VDD, VSS
   GDS: top cell dunoon_mpp, 111.186 x 177.660 um
   corner  outputs  clock to output, ps  minimum period, ps
   SS          605       302.4 to 413.1               901.2
   TT          605       217.6 to 295.3               644.9
   FF          605       168.4 to 228.1               508.4
   SPEF SS: 34524 nets, 34524 routed in the DEF, 64 nets without wires
   SDC func: clocks clk 1000 ps, 808 ports with delays
   SDC shift: clocks clk 10000 ps, 808 ports with delays
   check_views: pass, 809 ports in the LEF, the Liberty at SS, TT and FF, the SPEF and the SDC of every mode
   pin sheet: doc/pin_sheet.rst is the sheet of this layout

The manifest of the package:

.. code-block:: text

   design  dunoon_mpp
   commit  886313e8f7f32c2615b30f5bd4dc116b1657e75a (clean)
   run     13

   # estimate: rests on the SRAM's typical-only timing view
   file                       bytes  sha256                                                            note
   dunoon_mpp.gds          39643926  25f5a4cf98d0e3e9e13fe145b13f7308bdf2da94f1a4dfb12e74a72864e0ce50
   dunoon_mpp.v             3906484  a4be9b5896321989984dbcbf3167b7c628ff5558aa780cf31b55afa983d642e6
   dunoon_mpp_SS.spef      28905693  7ceee4c789bb343666ede9b6bd3cfbe6af4aad7a6bb900ee407c5f9f1c44883f
   dunoon_mpp_TT.spef      28905693  7ceee4c789bb343666ede9b6bd3cfbe6af4aad7a6bb900ee407c5f9f1c44883f  same as dunoon_mpp_SS.spef
   dunoon_mpp_FF.spef      28905693  7ceee4c789bb343666ede9b6bd3cfbe6af4aad7a6bb900ee407c5f9f1c44883f  same as dunoon_mpp_SS.spef
   dunoon_mpp.lef            138503  63f17d98063245d1598318e92cae815671a848409880b618771146a4ebdea9ad
   dunoon_mpp_SS.lib        2184786  b502ceefe3e223817bc009c67ba47e84e82300ae1f77aa6f3fb251af13057df3  estimate
   dunoon_mpp_TT.lib        2273113  f2b56156b13dcd4e48f9a43416c1f2bf4ff5a530d8a9a53be48d65cda8fc0bec
   dunoon_mpp_FF.lib        2220274  1c6c247bdd94f65ef3fe8282f7602f90d7798ee428029c13bf802fc8ff7a40ca  estimate
   dunoon_mpp_func.sdc       332935  30aec25aa346c8fc9c37c771bab8be156b8885800d1784a8e448491d000aa84e
   dunoon_mpp_shift.sdc      333744  56ddb9ec89fbb77fe5fa74e94afc728b05098ca3f8c73ef5f576c3c6390e048b
   pin_sheet.rst               3187  d312edf5a3b77d847fc3106494a9c71ccb4da81030afeab7e5229c2bce8a61c1
   check.rpt                    810  8ef37c19340af66e114f32482df39dd141105f6e49ddbebc96453a701de350f6  estimate

Every file of the package has the same SHA-256 as the one that ``make
views`` wrote in the work tree of run 12.
