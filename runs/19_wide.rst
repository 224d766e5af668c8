Runs 45 to 47: the wide-word derivative
=======================================

The wide-word derivative holds the committed row in two ``fakeram7_256x256``
in place of four ``fakeram_256x128``, in the compact derivative's die and
pins, with release 1.4's function (the specification's section "Wide-word
derivative"). Runs 45 to 47 built it with ``make DERIVATIVE=wide`` on 8
threads, about two minutes from RTL to GDS. Figures that rest on the SRAM's
typical-only view are estimates.

RTL and function
----------------

The new row memory (``rtl_wide/mpp_row_memory.sv``) passed the sign-off's
bench with the derivative's twelve runs on its first build, with latencies of
11 and 17 cycles and a block every 6 cycles, and the directed cases at eight
and six lanes by hand. The sign-off's function steps (``make DERIVATIVE=wide
ci-wide-function``) gave 411 of 411 lines and 131 of 131 branches covered and
29 of 30 mutants caught (19 of 20 in control logic). Ten mutants were drawn in
the new row memory: eight were caught, by ``overlap``, ``rows`` and ``bank``,
and two were proved equivalent. The two survivors are the ones listed for
every level. The two-bank gating bench passed on the RTL and, later, on the
final netlist, and each of its six fault runs failed as it must.

Floorplan
---------

The floorplan generator placed the two SRAMs from the synthesized netlist
(25,447 cells, 7,902 registers):

.. code-block:: text

   floorplan: cell and SRAM area over core area 14803 um2 = 69.48%
   floorplan: die 98.010 x 156.600 um (aspect 1.5978), core 95.850 x 154.440 um
   floorplan: SRAM row from y 69.120, channels 15.444 um (at least 15.40 for 742 nets), corridor 12.798 um
   floorplan: bank 0 row_memory.memories[0].sram at 1.080 71.280 MY
   floorplan: bank 1 row_memory.memories[1].sram at 49.788 71.280 R0

The channel carries 742 nets against 1,046 pins, as the work order had
counted. The first placement, global route and detailed route decided the
floorplan:

- Global routing had no overflow, with 21.0% of the routing resources used
  against 19.9% in the compact derivative.
- The router ended with no violation, and sign-off's routing and DRC checks
  passed.
- In the final layout the channel holds 328 cells, 136 of them hold buffers
  and 34 of the row memory. The corridor holds 4,896: 1,177 hold buffers,
  760 cells of the YCoCg path, 321 of the row memory and 51 of the cost unit.
- The write data crosses bank 1 on M6 from the corridor into the channel
  (``routed_wide.png``).

At placement setup at SS was +73.8 ps, after the tree +57.5 ps and in the
flow's final report +59.7 ps (``make DERIVATIVE=wide stage-timing``), against
+100.1, +73.9 and +80.6 ps in the compact derivative. The known risks on the
final layout:

.. code-block:: text

   SAD accumulators                           77.3 ps, 87 cells
   step and force broadcast to the lanes     682.7 ps, 464 cells
   SRAM read data                            584.3 ps, 2 cells
   SRAM address, data and enables            192.0 ps, 4 cells
   cost and rate products                     87.2 ps, 126 cells
   src_ inputs                               206.4 ps
   row_ inputs                                97.0 ps
   rc_ inputs                                233.8 ps
   md_ outputs                               272.1 ps

The SRAM paths keep more than 190 ps. The SRAM address, data and enables
lost 110 ps against the compact derivative, because the shared write data
now reaches bank 1 across the 33.25 um macro from the corridor. The worst
paths run from the group counter ``sequencer.group[6]`` to
``magnitude_l3`` registers of a YCoCg lane (+59.7 ps) and from
``cost_unit.rate_cost[23]`` to the YCoCg cost (+69.6 ps). Their launching
registers are clocked 36 to 43 ps after the capturing ones, the tree's
spread inside the logic region, as in the compact derivative. The tree's
latency at SS fell from 233 to 196 ps.

Hold repair
-----------

Run 45 kept the compact derivative's hold repair, which pads endpoints that
already meet the margin and mends those that the post-route repair leaves
under it (none in this run). Run 46 built the same RTL with
``HOLD_REPAIR_MISSED_ONLY=1`` in a work folder of its own and timed it with
sign-off's slack, electrical, corners and parasitics checks.

.. list-table:: Post-route ECO and sign-off, ps (hold at FF)
   :header-rows: 1

   * - Run
     - Hold repair
     - ECO cells added
     - Flow hold
     - Sign-off hold
     - Cells
     - Area with SRAMs (um2)
   * - 45
     - padded, endpoints left under the margin mended
     - 894
     - +11.5
     - +11.2
     - 33,404
     - 10,848.8
   * - 46
     - missed endpoints only
     - 211
     - +9.6
     - +8.2
     - 32,010
     - 10,733.8

Repairing only the missed endpoints saves 1,394 cells and 115 um2, but
misses the post-route margin of 10 ps in the flow and in sign-off, as it did
in the compact derivative (run 40). The padding is kept.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dunoon_mpp_wide (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels   (run 45)
   SIGNOFF PASS dunoon_mpp_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record                          (run 47)
   figures: bench_recon_latency_cycles=11 bench_cost_latency_cycles=17 bench_cycles_per_block=6 synth_cells=25447
     die_area_um2=15348 core_area_um2=14803 cell_area_um2=5199.6 wire_length_um=1.9706e+05 power_mw=26.475
     period_ns=1 setup_slack_ns=0.065695 hold_slack_ns=0.011243 timed_endpoints=34354 exceptions=2
   note: not a full proof: 4 of 24839 compare points rest on 20000 random cycles (cost_unit.group_sad[10], cost_unit.group_sad[11], cost_unit.group_sad[12] and 1 more)
   note: the power of fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   note: the deck ran on 36 of the die's 160 windows; --seed draws others

Run 45 failed only on the record, since ``runs/signoff.csv`` had no row for
the derivative yet. Run 47 (``make DERIVATIVE=wide signoff
SIGNOFF_ARGS=--record``) rebuilt the layout from synthesis, because a
setting stamp of synthesis had changed, and got the same DEF and GDS
(SHA-256 923a287e and a230641e) and the same figures. The rows in
``runs/signoff.csv`` are run 47's, and its own checks passed again.

.. list-table:: Run 45
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF
     - +65.7 ps, +11.2 ps
   * - scan shift setup at SS
     - +5.61 ns
   * - clock latency, skew, port skew, slew at SS
     - 196.2 ps, 19.6 ps, 8.9 ps, 24.6 ps
   * - power on the sustained workload at TT
     - 26.47 mW (estimate), of which the SRAMs 7.17 mW with the 6.0 mW stated
   * - IR drop, VDD and VSS
     - 0.82% and 0.54% (estimate)
   * - cells placed, SLVT
     - 31,237, 1.05%
   * - utilization at the start and the end
     - 69.52% and 73.29%
   * - broadcast loads
     - at most 20
   * - spares
     - 36 groups, 432 cells, 1.40% of the placed cells, every logic cell
       outside the channel within 11.18 um of each kind

``make DERIVATIVE=wide own-checks`` passed on run 45's layout: scan shift,
four-state reset on the RTL and the netlist, the two-bank gating bench on
both with its faults, Vt mix, outline, spares with their faults, spares by
stage with its fault, broadcast loads, and the equivalence of the final
netlist with the derivative's RTL.

The SRAM write data changes 107.7 bits a block on the workload with two
banks and 76.8 with four (``make write-toggles``, RTL). Its top 60 bits
follow the row-return register on every beat, and the three held beats
change once a block column each.

Views and trial top
-------------------

``make DERIVATIVE=wide views RUN="run 45"`` built and checked the views. The
pin sheet ``doc/pin_sheet_wide.rst`` differs from the compact derivative's
only in the clock insertion delays, which are 37 to 45 ps lower at SS and
17 to 26 ps lower at FF. ``make
DERIVATIVE=wide trial-top RUN="run 45"`` placed two copies in the compact
trial top of 263.898 x 183.060 um and routed it with no overflow (3.3% of
the tracks used).

.. list-table:: Trial top, worst slack of the paths into and out of the macros, ps
   :header-rows: 1

   * - Path
     - Views at SS
     - Views at FF
     - Flat at FF
   * - into, setup
     - +439.5
     - +679.5
     - +679.5
   * - into, hold
     - +105.1
     - +46.9
     - +46.1
   * - out of, setup
     - +670.3
     - +808.6
     - +809.8
   * - out of, hold
     - +46.2
     - +23.7
     - +23.6

The views stay within 1.2 ps of flat timing. The output hold at FF is 23.7
ps, against 12.6 ps in the compact trial top, with the macro's insertion
delay 29 to 40 ps lower. The top's tree was not examined further.
