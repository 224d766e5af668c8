Run 05: whole sign-off
======================

The layout of run 05 (commit 1b17b2c) went through the whole sign-off twice:
once with ``--record``, which wrote ``runs/signoff.csv`` and left the record
unjudged, and once as ``make signoff`` does, which compared the figures with
that record. The second run ended as follows.

.. code-block:: text

   SIGNOFF PASS dunoon_mpp
   29 checks passed: lock design bench coverage mutants gatesim size equiv rtl
     structure crossings placement macros grid routing power ir drc lvs corners
     parasitics slack clocks electrical sdc constrained exceptions goals record
   not applicable: frozen (nothing frozen), antenna (the kit has no antenna
     rules), rebuilt (no view listed), levels (no hardened block), faults (none listed)

The sign-off's notes that qualify the figures:

.. code-block:: text

   slack   paths that touch fakeram_256x128 are estimates: the timing views are typical only
   power   the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything,
           so power and IR drop are estimates
   drc     the deck ran on 44 of the die's 216 windows; --seed draws others
   drc     32684 markers lie in 13 rules that stock blocks break too, and are not judged
   lvs     asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
           and no device was extracted
   equiv   compared only with scan_en = 0

.. list-table:: Timing, slack in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func, 1,000 ps
     - SS
     - 75.1
     - 21.1
   * - func
     - TT
     - 205.3
     - 11.4
   * - func
     - FF
     - 249.1
     - 5.2
   * - shift, 10 ns
     - SS
     - 5,494.5
     - 21.1
   * - shift
     - FF
     - 5,719.2
     - 5.2

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - clock latency at SS, skew, port registers off the mean
     - 221.8 ps, 14.9 ps, 6.2 ps
   * - clock slew at TT
     - 24.0 ps
   * - die and core
     - 111.186 x 177.660 um, 109.026 x 175.500 um
   * - placed cells and area (no fill or taps)
     - 31,211 cells, 5,150 um2
   * - utilization, cells, taps and SRAMs over the core
     - 56.8%
   * - wire length and vias
     - 193,109 um, 277,728; nothing on M8 or M9
   * - router and DRC violations
     - 0 and 0
   * - power on the sustained workload, TT (estimate)
     - 37.3 mW, of which SRAMs 17.7, clock 3.9, leakage 0.56
   * - static IR drop (estimate)
     - 0.69%, 4.86 mV
   * - coverage, lines and branches
     - 100% and 100%
   * - mutants caught
     - 29 of 30, and 19 of 20 in control logic

The project's own checks (``make own-checks``) passed on the same layout:
scan shift through the eight chains of 980 flops, the four-state runs on
RTL and netlist, SLVT at 0.84% of standard cells, the outline's aspect of
1.598 and utilization, the broadcast report (at most 20 leaf loads), and
the equivalence of the final netlist with the RTL.

Run 06: clean build
-------------------

``make signoff`` on a clean clone of commit 9ac52d2, which adds the
sign-off's faults, rebuilt the design from RTL to GDS and ran the whole
sign-off and the own checks in 22 minutes. Its final DEF is byte-identical
to that of run 05.

.. code-block:: text

   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       3 of 3 items passed
   PASS  record       17 of 17 items passed
   own checks passed: scan fourstate-rtl fourstate-netlist vt-mix outline broadcast equivalence
   sign-off exit 0, own checks exit 0

The own checks of that run rebuilt the layout once more, because a thread
count set for the broadcast check reached the layout's settings stamp. The
rebuild gave the same DEF, and commit fce52b5 passes the count to the
check's command alone.

DRC samples 44 of the die's 216 windows in each run. Three more runs of the
DRC alone on the same GDS, with the seeds 2, 3 and 4, drew other windows and
passed each time. The four draws cover at most 176 of the 216 windows, and
their overlap was not counted, so part of the die has not been through the
deck. Nothing inside the SRAMs is checked, since they have no layout or
netlist here.
