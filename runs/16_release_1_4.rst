Run 38: release 1.4
===================

Run 38 built commit 15a97c2 on a clean clone, with an empty build folder, on
8 threads: the 1.0 GHz grade with its mode header change, the checks of the
change's function, the rehearsal of release 1.3, then the 1.2 GHz grade with
its change. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff`` (1.0 GHz grade: base RTL to GDS, its whole sign-off
       and own checks, the change in metal, its whole sign-off and own checks)
     - 29 minutes 12 seconds
   * - ``make views RUN="run 38"``
     - 22 seconds
   * - ``make trial-top RUN="run 38"``
     - 40 seconds
   * - ``signoff run signoff/dunoon_mpp_mode_header.toml --release``
     - 10 minutes 36 seconds
   * - ``make mode-header-boundary``, ``make check-mode-header-cases``,
       ``make eco-metal-faults``
     - 2, 5 and 19 seconds
   * - ``make rehearsal-signoff``
     - 12 minutes 35 seconds
   * - ``make GRADE=1g2 signoff``
     - 28 minutes 34 seconds
   * - ``make GRADE=1g2 views RUN="run 38"``
     - 23 seconds
   * - ``make GRADE=1g2 trial-top RUN="run 38"``
     - 46 seconds
   * - ``signoff run signoff/dunoon_mpp_1g2_mode_header.toml --release``
     - 11 minutes 27 seconds
   * - ``make picture RUN="run 38"``
     - 8 seconds

.. code-block:: text

   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dunoon_mpp_mode_header: 31 passed; not applicable: antenna, rebuilt, levels
   mode-header-equivalence-fault: the proof rejects the change against the unpatched RTL, as it must
   base: sign-off exit 0, own checks exit 0
   mode header change: build exit 0, sign-off exit 0, own checks exit 0

   release RTL: BENCH FAIL, 3324 mismatches, exit 1
   MISMATCH cycle 246 md_rgb_yield value expected 1 got 0
   patched RTL: BENCH PASS, exit 0
   mode-header-boundary: pass
   check-mode-header-cases: pass, header_arith header_random equal to the patched model's, 24 other files unchanged

   SIGNOFF PASS dunoon_mpp_rehearsal: 31 passed; not applicable: antenna, rebuilt, levels

   SIGNOFF PASS dunoon_mpp_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dunoon_mpp_1g2_mode_header: 31 passed; not applicable: antenna, rebuilt, levels
   base: sign-off exit 0, own checks exit 0
   mode header change: build exit 0, sign-off exit 0, own checks exit 0

Both ``--release`` runs of the change gave SIGNOFF PASS with ``"release":
true`` and nothing pending. The record checks passed against the rows of
runs 36 and 37. In both grades ``make mode-header`` made the base again after
the change and found its final DEF and GDS unchanged.

Every final DEF and GDS is byte-identical to its earlier build:

.. list-table:: SHA-256, first eight digits
   :header-rows: 1

   * - Layout
     - DEF
     - GDS
     - Same as
   * - 1.0 GHz base (release 1.3)
     - ``24630a4d``
     - ``d1313b35``
     - runs 33 and 35
   * - 1.2 GHz base (release 1.3)
     - ``771b034b``
     - ``b7a8f290``
     - runs 33 and 35
   * - 1.0 GHz mode header change
     - ``46a32e5a``
     - ``df0b1b2c``
     - run 36
   * - 1.2 GHz mode header change
     - ``9b8b857b``
     - ``b94adfd0``
     - run 37
   * - rehearsal
     - ``065ec99b``
     - ``4c83b887``
     - runs 34 and 35

So the figures of release 1.4 are those of runs 36 and 37
(``15_mode_header.rst``), and those of the base are release 1.3's.

The views of both grades are those of the changed layouts. Their LEF files
are the same text as release 1.3's, the pin sheets equal the committed ones,
which moved by 0.1 ps at most in the clock insertion against release 1.3,
and the spare lists give 378 free spares, 7 used and no freed cell. The
trial tops of both grades passed with every slack positive, and the views
agreed with flat timing at the macros' pins within 0.6 ps (1.0 GHz) and
1.1 ps (1.2 GHz):

.. code-block:: text

   mode   corner   setup    hold  hold inside the macros     (1.0 GHz)
   views  SS       220.8    46.4  -
   flat   FF       340.2    10.2  left_eye 10.2, right_eye 10.2
   mode   corner   setup    hold  hold inside the macros     (1.2 GHz)
   views  SS        61.9    49.1  -
   flat   FF       176.8    11.7  left_eye 11.7, right_eye 11.7

The manifests name commit ``15a97c2c...`` (clean) and run 38.

What was not run
----------------

The sign-off's DRC sampled 44 of 216 windows in each run, as it does by its
own design. The base configurations were not run with ``--release`` again;
release 1.3's run 35 did that on the same layouts. No test patterns were
generated.
