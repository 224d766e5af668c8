Run 54: the broadcast set named by stem
========================================

Run 54 rebuilt every level from commit dbb0cc8 in an empty build folder of
the working checkout, on 8 threads for the layouts and the sign-offs and 4
for the own checks, and signed each level off with its own checks, one
whole sign-off at a time.

What was wrong
--------------

Each lane holds two copies of its step in L4 and two in L5 since run 03, so
that each copy drives one half of the quantizer's or the dequantizer's
shifter (``step_l4`` and ``step_upper_l4``, ``step_l5`` and
``step_upper_l5``). The broadcast register set in
``scripts/broadcast_report.tcl`` was a list of name suffixes
(``*step_east* *force_word* *valid_east* *step_l* *force_l* *force_late*
*pred_l* *pred_rgb* *pred_ycocg* *step_first* *force_first*
*force_second*``), and ``*step_l*`` does not match ``step_upper_l4``. The
report and the clone step after placement, which takes its registers from
the same procedure, therefore left out the upper copies, 24 lanes x 2 copies
x 4 bits = 192 register bits in every level, and the source port's fallback
step register (4 bits), which no pattern matched either. The 1,836
registers of the reports since run 03 are exactly the old set.

The set is now named by stem, ``*step* *force* *pred_* *valid_east*``
(2,032 registers in every level), and the specification (Broadcast
registers) states it.

The fault case before and after the change
------------------------------------------

``make check-broadcast-fault`` plants 33 NAND2 inputs on
``fallback_path.lanes[0].unit.step_upper_l4[0]`` in the checked database
(``scripts/broadcast_plant.tcl``) and passes only if the report then fails
and names that register. It was run on the 1.0 GHz grade's placed database
of this run, first with the old list given through ``BROADCAST_PATTERNS``,
which is the report before the change, then with the stems:

.. code-block:: text

   old list:  broadcast: 1836 registers and clones, at most 21 leaf loads, 0 above 32
              check-broadcast-fault: FAIL, the report did not fail on the planted loads (exit 0)
   stems:     broadcast_plant: fallback_path.lanes[0].unit.step_upper_l4[0]$_DFF_P_ from 11 to 44 leaf loads
              broadcast: 2032 registers and clones, at most 44 leaf loads, 1 above 32
              check-broadcast-fault: pass, the report fails on fallback_path.lanes[0].unit.step_upper_l4[0]$_DFF_P_

The check now runs in every level's own checks and, in CI, on each level's
placed database.

Layouts
-------

The clone step read the new set at placement in every level and placed no
clone (``clone_broadcast: 0 clones placed``), so every layout is the
released one. Each final DEF and GDS equals its release's:

.. list-table:: Final layouts of run 54, SHA-256 of the DEF and the GDS
   :header-rows: 1

   * - Level
     - DEF
     - GDS
     - Equal to
   * - 1.0 GHz grade, base
     - 24630a4d
     - d1313b35
     - release 1.6 (run 48) and 1.8 (run 53)
   * - 1.0 GHz grade, mode header change
     - 46a32e5a
     - df0b1b2c
     - the same
   * - 1.2 GHz grade, base
     - 771b034b
     - b7a8f290
     - the same
   * - 1.2 GHz grade, mode header change
     - 9b8b857b
     - b94adfd0
     - the same
   * - compact derivative
     - 9b258c31
     - 9adc26b3
     - the same
   * - wide-word derivative
     - 923a287e
     - a230641e
     - the same
   * - memory test derivative
     - d13037dd
     - a00367f4
     - release 1.8 (runs 52 and 53)

Broadcast report on the final databases
---------------------------------------

The own check ``broadcast`` ran the report on each level's final database.
No register is above 32 leaf loads. The upper L4 copies carry the most
loads in every level; the old set's figure is given for comparison.

.. list-table:: Leaf loads, most on one register
   :header-rows: 1

   * - Level
     - Registers
     - Most, whole set
     - ``step_upper_l4``
     - ``step_upper_l5``
     - fallback step
     - Old set
   * - 1.0 GHz grade, base and change
     - 2,032
     - 27
     - 27
     - 22
     - 3
     - 21
   * - 1.2 GHz grade, base and change
     - 2,032
     - 30
     - 30
     - 22
     - 3
     - 19
   * - compact derivative
     - 2,032
     - 27
     - 27
     - 22
     - 3
     - 21
   * - wide-word derivative
     - 2,032
     - 27
     - 27
     - 22
     - 3
     - 20
   * - memory test derivative
     - 2,032
     - 26
     - 26
     - 22
     - 3
     - 22

The 1.2 GHz grade's most loaded registers are bit 1 of the upper L4 copy in
lanes 0 and 4 of the YCoCg path:

.. code-block:: text

   ycocg_path.lanes[4].unit.step_upper_l4[1]$_DFF_P_  SDFHx2_ASAP7_75t_L  30 ok
   ycocg_path.lanes[0].unit.step_upper_l4[1]$_DFF_P_  SDFHx2_ASAP7_75t_L  30 ok
   ycocg_path.lanes[2].unit.step_upper_l4[1]$_DFF_P_  SDFHx2_ASAP7_75t_L  29 ok
   broadcast: 2032 registers and clones, at most 30 leaf loads, 0 above 32

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dunoon_mpp_mode_header: 31 passed; not applicable: antenna, rebuilt, levels
   base: sign-off exit 0, own checks exit 0
   mode header change: build exit 0, sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dunoon_mpp_1g2_mode_header: 31 passed; not applicable: antenna, rebuilt, levels
   base: sign-off exit 0, own checks exit 0
   mode header change: build exit 0, sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp_wide_mbist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   wide_mbist: sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   wide: sign-off exit 0, own checks exit 0

   SIGNOFF PASS dunoon_mpp_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   compact: sign-off exit 0, own checks exit 0

Every own check passed in every level, ``broadcast-fault`` among them. The
sign-off figures are those of the releases, as the layouts are: setup at SS
+79.5 ps (1.0 GHz), +26.7 ps (1.2 GHz), +88.0 ps (compact), +65.7 ps
(wide-word) and +41.9 ps (memory test); hold at FF +10.0, +11.3, +11.1, +11.2
and +11.0 ps; power at TT 27.29, 31.36, 27.37, 26.47 and 26.72 mW
(estimates).

.. list-table:: Time of each whole sign-off with its own checks (layout already built)
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff`` (1.0 GHz grade, base and mode header change)
     - 23 minutes 56 seconds
   * - ``make GRADE=1g2 signoff``
     - 23 minutes 31 seconds
   * - ``make DERIVATIVE=wide_mbist signoff``
     - 12 minutes 59 seconds
   * - ``make DERIVATIVE=wide signoff``
     - 11 minutes 48 seconds
   * - ``make DERIVATIVE=compact signoff``
     - 12 minutes 12 seconds

Not run: the views, trial tops and fault gradings, whose inputs the change
leaves as they were (the same DEF, GDS and netlists).
The release notes of releases 1.0 to 1.8 give the broadcast figures that
were measured then, with the old set.
