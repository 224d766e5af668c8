Run 35: release 1.3
===================

Run 35 built commit e2bb38f on a clean clone, with an empty build folder, on 8
threads: the 1.0 GHz grade, the metal-only rehearsal on it, then the 1.2 GHz
grade. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff`` (1.0 GHz grade, RTL to GDS, whole sign-off, own checks)
     - 11 minutes 57 seconds
   * - ``make views RUN="run 35"``
     - 27 seconds
   * - ``make trial-top RUN="run 35"``
     - 46 seconds
   * - ``signoff run signoff/dunoon_mpp.toml --release``
     - 10 minutes 19 seconds
   * - ``make rehearsal-signoff`` (metal-only change on the 1.0 GHz layout, own
       scan shift and equivalence, whole sign-off with the frozen check)
     - 10 minutes 50 seconds
   * - ``make GRADE=1g2 signoff``
     - 12 minutes 37 seconds
   * - ``make GRADE=1g2 views RUN="run 35"``
     - 21 seconds
   * - ``make GRADE=1g2 trial-top RUN="run 35"``
     - 42 seconds
   * - ``signoff run signoff/dunoon_mpp_1g2.toml --release``
     - 10 minutes 59 seconds
   * - ``make picture`` and ``make GRADE=1g2 picture``
     - 9 and 10 seconds

The final DEF and GDS of both grades and of the rehearsal are byte-identical
to those of runs 33 and 34 (SHA-256 ``24630a4d...`` and ``d1313b35...`` for
the 1.0 GHz grade, ``771b034b...`` and ``b7a8f290...`` for the 1.2 GHz grade,
``065ec99b...`` and ``4c83b887...`` for the rehearsal), so their figures are
those of runs 33 and 34, and the three record checks passed against
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off exit 0, own checks exit 0

   cells: 0 added, 0 removed, 0 resized, 0 moved
   names exchanged between cells: 2 (predictor.mean_q[5]$_DFF_P_, spare_g19_sdfh_1)
   eco_compare: connections and signal wires alone changed
   SCAN PASS
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS dunoon_mpp_rehearsal: 31 passed; not applicable: antenna, rebuilt, levels

   SIGNOFF PASS dunoon_mpp_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off exit 0, own checks exit 0

The own checks passed on both grades: scan, fourstate-rtl, fourstate-netlist,
gating, gating-netlist, vt-mix, outline, spares, spares-fault, spare-counts,
spare-counts-fault, broadcast and equivalence. The rehearsal's frozen check
read 0 cells added, removed and resized, 2 moved (the exchanged names) and 15
nets rerouted. Both release runs wrote ``"release": true`` into their
reports, with no check left out and nothing pending.

Views
-----

Both view checks, with the spare list, and both pin-sheet comparisons passed.
The manifests name commit ``e2bb38f9...`` (clean) and run 35. The two grades'
LEF files are the same text, and the same as release 1.2's.

.. code-block:: text

   1.0 GHz grade, build/views
   corner  outputs  clock to output, ps  minimum period, ps
   SS          605       293.1 to 402.9               896.0
   TT          605       213.3 to 287.8               638.1
   FF          605       166.5 to 221.9               501.5
   spares: 420 cells in 35 groups of 12, 420 cells with the prefix spare_ in the DEF
   check_views: pass, 809 ports in the LEF, the Liberty at SS, TT and FF, the SPEF and the SDC of every mode, and the spare list

   1.2 GHz grade, build/views_1g2
   corner  outputs  clock to output, ps  minimum period, ps
   SS          605       290.2 to 384.6               774.5
   TT          605       213.4 to 275.8               554.3
   FF          605       167.4 to 214.4               440.6
   spares: 420 cells in 35 groups of 12, 420 cells with the prefix spare_ in the DEF
   check_views: pass, 809 ports in the LEF, the Liberty at SS, TT and FF, the SPEF and the SDC of every mode, and the spare list

Trial tops
----------

Both trial tops of two copies routed and passed, each at its grade's period,
with every slack positive. On the paths into and out of the macros the views
came within 0.7 ps of flat timing in the 1.0 GHz grade and within 1.1 ps in
the 1.2 GHz grade (setup out of the macros at SS, where the views read less
slack than flat timing).

.. code-block:: text

   1.0 GHz grade                                   1.2 GHz grade
   mode   corner   setup    hold                   mode   corner   setup    hold
   views  SS       242.7    39.9                   views  SS        61.5    45.3
   views  FF       342.2    21.4                   views  FF       176.6    16.9
   flat   SS        74.0    29.7                   flat   SS        28.5    31.0
   flat   FF       344.0    10.2                   flat   FF       171.1    11.7

A first attempt on commit fbf9a9c passed ``make signoff`` and ``make views``
for the 1.0 GHz grade and then stopped in the trial top's flat timing, with a
domain error: the spare flops' tied clock pins have no arrival, and they
entered the mean clock arrival of the macro's registers. Commit 48ba4c3
leaves them out of that mean, and run 35 started again from a clean clone.

CI, ``.ci/run`` with an empty home on a clean clone of commit fbf9a9c, passed
its four steps in 5 minutes 18 seconds. A clean clone of commit f0c2192 had
failed its floorplan check, which counted the 35 spare flops as scan flops in
no chain, and commit fbf9a9c leaves them out by name.
