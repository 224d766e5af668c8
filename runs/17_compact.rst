Runs 39 to 43: the compact derivative
=====================================

The compact derivative lays release 1.4's RTL out in an outline of 98.010 x
156.600 um (15,348 um2) at 1.0 GHz, 22.3% smaller than the release outline,
with every target of the 1.0 GHz grade (the specification's section
"Compact derivative"). Runs 39 to 42 built it with ``make DERIVATIVE=compact``
on 8 threads, about a minute from RTL to GDS, and run 43 rebuilt the shipped
releases. Figures that rest on the SRAM's typical-only view are estimates.

Floorplan
---------

The floorplan generator derived the compact outline from the synthesized
netlist of the patched RTL (25,297 cells, 7,843 registers):

.. code-block:: text

   floorplan: cell and SRAM area over core area 14803 um2 = 69.70%
   floorplan: die 98.010 x 156.600 um (aspect 1.5978), core 95.850 x 154.440 um
   floorplan: SRAM row from y 69.120, channels 7.992 um (at least 7.93 for 382 nets), corridor 9.666 um

Each channel carries 382 nets against 534 pins: 240 read data, 120 write data
shared by both SRAMs, 16 address and 6 enable and clock nets. The corridor
of 9.666 um east of the SRAM row kept the row-return logic beside the
``row_`` pins. Global placement ran at a density of 0.72, since its cells
fill 64.6% of the area outside the SRAM block and its channels, above
the platform's 0.60. Placement, global routing and
detailed routing of the first try decided the floorplan:

- Global routing had no overflow, with 19.9% of the routing resources used
  and no layer above 0 in either direction.
- The router ended with no violation, and sign-off's routing and DRC checks
  passed.
- In the final layout of run 42 channel A holds 100 cells and channel B 188,
  most of them hold buffers. The corridor holds 3,698: 579 hold buffers, 288
  row-memory cells, 266 of the YCoCg path and 211 of the cost unit.
- The write data crosses the SRAMs on M6 from the corridor (``routed_compact.png``).

At placement setup at SS was +100.1 ps, after the tree +73.9 ps and in the
flow's final report +80.6 ps (``make DERIVATIVE=compact stage-timing``). The
grade's known risks on the final layout of run 42:

.. code-block:: text

   SAD accumulators                           96.2 ps, 87 cells
   step and force broadcast to the lanes     725.9 ps, 464 cells
   SRAM read data                            593.8 ps, 4 cells
   SRAM address, data and enables            302.8 ps, 8 cells
   cost and rate products                    110.2 ps, 126 cells
   src_ inputs                               170.4 ps
   row_ inputs                               109.1 ps
   rc_ inputs                                219.6 ps
   md_ outputs                               297.4 ps

The ten worst setup paths of the flow's final report (``make
DERIVATIVE=compact worst-paths``) run from the group counter
``sequencer.group[7]`` to the ``magnitude_l3`` registers of RGB and YCoCg
lanes, at +80.6 to +95.9 ps. The group counter is clocked 46 ps after the
registers that capture, which is the tree's spread and not a long wire:
these registers lie within the logic region, and no worst path crosses a
channel or the corridor.

Hold repair
-----------

Run 39 kept the hold repair of the 1.0 GHz grade, which pads endpoints that
already meet the margin. Run 40 repaired only the endpoints below the
margin, after global routing and in the post-route ECO. Run 41 did the same
with a post-route margin of 14 ps, in a folder of its own, and was judged on
the ECO's report. Run 42 kept the padding and gave each endpoint that the
post-route repair left under its margin a buffer before its pin
(``ECO_HOLD_MEND``).

.. list-table:: Post-route ECO and sign-off, ps (hold at FF)
   :header-rows: 1

   * - Run
     - Hold repair
     - ECO cells added
     - Flow hold
     - Sign-off hold
     - Cells
     - Area with SRAMs (um2)
   * - 39
     - padded
     - 894
     - +9.8
     - +9.7
     - 33,421
     - 10,824.8
   * - 40
     - missed endpoints only
     - 284
     - +10.0
     - +6.3
     - 32,062
     - 10,715.0
   * - 41
     - missed endpoints only, margin 14 ps
     - 2,397
     - +13.3
     - not run
     - 34,175
     - 10,872.1
   * - 42
     - padded, endpoints left under the margin mended
     - 895
     - +11.3
     - +11.1
     - 33,422
     - 10,824.8

In run 39 the post-route repair stopped with ``sequencer.group[8]/SI`` at
9.79 ps, which the router reported as hold checks it could not repair within
the margin. In run 40 the flow read 10.0 ps, but sign-off found 87 endpoints
under 10 ps: 17 write data pins of the SRAMs, down to 6.3 ps on
``row_memory.memories[3].sram/wd_in[28]``, 53 register data pins and 17 scan
inputs. The write data nets run from the corridor across the SRAM row to
four pins, and the router's extraction reads more wire delay on them than
sign-off, which for hold is optimistic. Raising the margin to 14 ps in that
mode repaired 2,426 endpoints and cost more cells and area than the padding.
The padding was kept, and the mend added one buffer in run 42.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dunoon_mpp_compact (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels   (run 39)
   SIGNOFF PASS dunoon_mpp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record                          (run 40)
   SIGNOFF PASS dunoon_mpp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record                          (run 42)
   figures: bench_recon_latency_cycles=11 bench_cost_latency_cycles=17 bench_cycles_per_block=6 synth_cells=25297
     die_area_um2=15348 core_area_um2=14803 cell_area_um2=5125.1 wire_length_um=1.8617e+05 power_mw=27.372
     period_ns=1 setup_slack_ns=0.087961 hold_slack_ns=0.011085 timed_endpoints=34158 exceptions=2
   note: not a full proof: 2 of 24686 compare points rest on 20000 random cycles (cost_unit.group_sad[10], cost_unit.group_sad[6])
   note: the deck ran on 36 of the die's 160 windows; --seed draws others

Run 39 failed only on the record, since ``runs/signoff.csv`` had no row for
the derivative yet. Runs 40 and 42 ran with ``--record``, and the rows are
run 42's.

.. list-table:: Run 42
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF
     - +88.0 ps, +11.1 ps
   * - scan shift setup at SS
     - +5.58 ns
   * - clock latency, skew, port skew, slew at SS
     - 233.1 ps, 15.0 ps, 6.5 ps, 24.2 ps
   * - power on the sustained workload at TT
     - 27.37 mW (estimate)
   * - IR drop, VDD and VSS
     - 0.82% and 0.60% (estimate)
   * - cells placed, SLVT
     - 30,613, 2.94%
   * - utilization at the start and the end
     - 69.74% and 73.13%
   * - broadcast loads
     - at most 21
   * - spares
     - 36 groups, 432 cells, 1.43% of the placed cells, every logic cell
       outside the channels within 11.14 um of each kind

``make DERIVATIVE=compact own-checks`` passed on run 42's layout: scan shift,
four-state reset on the RTL and the netlist, bank clock gating on both, Vt
mix, outline, spares with their faults (the ``sparse_plan`` fault among
them), spares by stage with its fault, broadcast loads, and the equivalence
of the final netlist with the patched RTL.

Views and trial top
-------------------

``make DERIVATIVE=compact views RUN="run 42"`` built and checked the views,
and ``make DERIVATIVE=compact trial-top RUN="run 42"`` placed two copies in a
trial top of 263.898 x 183.060 um, routed it with no overflow and no
violation, and timed it:

.. code-block:: text

   worst slack of the whole top, ps
   mode   corner   setup    hold  hold inside the macros
   views  SS       240.0    47.1  -
   views  FF       342.1    12.6  -
   flat   SS        80.6    29.4  left_eye 29.4, right_eye 29.4
   flat   FF       338.0    11.3  left_eye 11.3, right_eye 11.3
   trial: pass

The views agreed with flat timing within 0.7 ps on every path into and out
of the macros.

Releases rebuilt
----------------

The compact derivative shares the floorplan generator, the pin and spare
hooks and the ECO stage with the shipped grades. Run 43 made the 1.0 GHz and
1.2 GHz grades, their mode header changes and the rehearsal again at commit
bf03e2d, in the build folder that holds release 1.4, and every final DEF and
GDS equals run 38's:

.. code-block:: text

   24630a4d  build/flow/results/asap7/dunoon_mpp/base/6_final.def
   d1313b35  build/flow/results/asap7/dunoon_mpp/base/6_final.gds
   771b034b  build/flow_1g2/results/asap7/dunoon_mpp/1g2/6_final.def
   b7a8f290  build/flow_1g2/results/asap7/dunoon_mpp/1g2/6_final.gds
   46a32e5a  build/eco_mode_header/results/asap7/dunoon_mpp/mode_header/6_final.def
   df0b1b2c  build/eco_mode_header/results/asap7/dunoon_mpp/mode_header/6_final.gds
   9b8b857b  build/eco_mode_header_1g2/results/asap7/dunoon_mpp/mode_header_1g2/6_final.def
   b94adfd0  build/eco_mode_header_1g2/results/asap7/dunoon_mpp/mode_header_1g2/6_final.gds
   065ec99b  build/eco_rehearsal/results/asap7/dunoon_mpp/rehearsal/6_final.def
   4c83b887  build/eco_rehearsal/results/asap7/dunoon_mpp/rehearsal/6_final.gds

Not run in runs 39 to 43: a second sign-off of run 40's layout without
``--record``, sign-off of run 41, DRC on the windows that the deck's sample
left out, and any capture-mode or ATPG run.
