Runs 14 to 20: power recovery for release 1.1
=============================================

Release 1.0 drew 37.09 mW on the sustained workload at TT in the sign-off's
power check (run 13). The SRAMs' Liberty charges 1.345 pJ on each edge of
the clock pin whatever ``ce_in`` is, and all four banks ran on the free
clock, so 10.8 mW went into SRAM clock edges while each bank was accessed in
about one cycle of six. Release 1.1 aims at 29.5 mW, 20% below 1.0, set as a
goal in ``signoff/dunoon_mpp.toml``, with the outline, pins, function,
latencies and block rate of 1.0.

Each lever was built to GDS and judged by the sign-off's power check (``signoff
run --only power``), and ``scripts/power_table.py`` split the figure by cell
group from that check's own instance table. All power figures rest on the
SRAM's typical-only view and leave out glitch power, so they are estimates.
The sign-off adds the 1.5 mW per SRAM that the limits state for the IR
analysis (6.00 mW in all) to every total below.

.. list-table:: Power by group, mW, sign-off power check at TT
   :header-rows: 1

   * - Group
     - Run 13 (1.0)
     - Run 14
     - Run 15
     - Run 18
     - Run 20 (1.1)
   * - SRAM macros, Liberty
     - 11.43
     - 2.30
     - 2.31
     - 2.31
     - 2.30
   * - registers
     - 9.62
     - 9.58
     - 9.51
     - 9.53
     - 9.53
   * - logic
     - 4.08
     - 4.20
     - 3.93
     - 3.94
     - 4.00
   * - clock buffers
     - 3.32
     - 3.03
     - 3.10
     - 3.10
     - 3.08
   * - clock gates
     - 0.39
     - 0.40
     - 0.40
     - 0.40
     - 0.41
   * - hold buffers, scan hops
     - 0.44
     - 0.43
     - 0.41
     - 0.09
     - 0.11
   * - hold buffers, functional
     - 0.44
     - 0.45
     - 0.45
     - 0.54
     - 0.57
   * - repair buffers
     - 0.79
     - 0.78
     - 0.79
     - 0.74
     - 0.69
   * - port buffers
     - 0.59
     - 0.59
     - 0.59
     - 0.59
     - 0.60
   * - SRAM power stated for the IR analysis
     - 6.00
     - 6.00
     - 6.00
     - 6.00
     - 6.00
   * - total
     - 37.09
     - 27.77
     - 27.49
     - 27.23
     - 27.28
   * - of it leakage
     - 0.560
     - 0.560
     - 0.559
     - 0.559
     - 0.558

Runs 14 to 18 were sized by the floorplan generator from their own
synthesis, so their dies differ from 1.0's by up to 0.6% (run 14 19,871 um2,
runs 15 to 18 19,725 um2). Run 20 has the outline and the pins of 1.0.

SRAM clocks (run 14, commit 4c24a95)
------------------------------------

Each bank's clock now comes from a clock gate of its own, enabled by the
bank's chip enable. The SRAMs' Liberty power fell from 11.43 to 2.30 mW and
the total from 37.09 to 27.77 mW. The gating testbench counts 384 edges on
each bank in the 2,370 cycles of the workload run, a duty of 0.162.

Three risks were watched. The gate's enable is the chip enable, from
registers through a bank compare, and has +266 ps of setup slack at SS on
run 20's layout; the SRAM read path into the predictor has +605 ps (the
function mode's constraints on the final database and SPEF). The gated SRAM
clocks arrive within 6.6 ps of the register mean at SS and 7.1 ps at FF
(the flow's tree check, window 30 ps), and the sign-off's clocks check
passed. Scan shift opens the bank gates through their test enable, which
the gating testbench's shift run checks on the RTL.

The address and write data pins were not held still while a bank is idle.
The SRAMs' Liberty charges 0.013 pJ for each transition on them, and all
their pins together drew 0.02 mW in run 13. In run 20 the 524 cells that
drive the write data, with their nets, draw 0.15 mW and those of the
address 0.006 mW. The write data follows the row return on every beat, and
holding it still would need a 120-bit register loaded only for writes,
which would itself draw a good part of that, or a gate at each bank's 120
pins, which leaves the long shared nets toggling. Neither was built. Synthesis built run 14 in 26,288
cells against 25,407 for 1.0, and its logic drew 0.12 mW more; the cause of
the difference was not traced.

Registers (run 15, commit acd70cb)
----------------------------------

Of the 7,840 registers of run 14, 7,657 sat behind the 264 clock gates of
1.0, and 183 ran on the free clock. Behind the gates, 3,934 registers see
90% or more of the clock edges on the workload, because the pipeline
carries a group in almost every cycle, and 3,435 see 20% or less. Among the
183 free-running registers, 76 loaded on an enable once a block: the force
copies after l5 of the RGB and YCoCg paths (48) and the column counters of
both row sides (28). Each group now has a gate of its own, opened in reset
where reset clears it. Their registers' power fell by the 0.07 mW expected
from 1.27 uW a register on the free clock, and the total fell to 27.49 mW.
Most of the difference came from synthesis, which built the design in
25,128 cells, 1,160 fewer than run 14. The change was kept, since it pays
in the sign-off's figure.

Hold buffers (runs 16 to 18, commit 13eb4d1)
--------------------------------------------

Run 15 had 4,438 hold buffers. Counted by where they lead, 2,630 fed only
scan inputs (0.41 mW), because the data of a scan hop switches in
functional mode too. Of the hops, nearly all that needed a buffer joined
flops on two different leaves of the clock tree:

.. list-table:: Scan hops of run 14 by the clock of their two flops
   :header-rows: 1

   * - Hop
     - Hops
     - With hold buffers
   * - both flops on one leaf
     - 4,651
     - 1
   * - under one clock gate, two leaves
     - 168
     - 15
   * - under two clock gates
     - 2,959
     - 2,379
   * - other
     - 62
     - 22

A hop within a leaf has the flop's clock-to-output (about 29 ps at FF)
against a slightly negative hold time, which covers the 10 ps hold
uncertainty and the 10 ps margin. Three orders were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Order
     - Chain wire (mm)
     - Hold buffers on scan hops
     - Total (mW)
     - Flow setup at SS (ps)
   * - 15
     - serpentine by location, after global placement
     - 10.3
     - 2,630
     - 27.49
     - +72.0
   * - 16
     - grouped by clock gate, after global placement
     - 25.0
     - 398
     - 27.36
     - +60.6
   * - 17
     - leaves of the tree in a serpentine of their centroids, after the tree
     - 20.5
     - 494
     - 27.30
     - +62.0
   * - 18
     - as run 17, each leaf's flops nearest first
     - 14.0
     - 521
     - 27.23
     - +68.9

Grouping by gate (run 16) removed most scan hold buffers, but a gate's
flops spread across a band, and the longer chain wire loads every flop
output. After the tree, the leaves are compact clusters, and with each
leaf's flops taken nearest first the chain wire grew only 36%. A first
version of run 17, which ordered the leaves by their mean rank on the
serpentine, gave 30.2 mm of chain wire and was stopped before its power
check. Run 18's order was kept: 2,109 fewer scan hold buffers, and 0.26 mW
less than run 15. Functional hold buffers rose from 1,808 to 2,229 in the
same run, with the same synthesis and placement up to the tree, and the
cause was not found.

Runs 17 and 18 stitched the chains to the scan ports themselves, past the
port buffers, and so lost 16 of them. The first whole sign-off (below) caught
five ``scan_out`` ports that met logic without a buffer. The chains now start
and end at the port buffers (commit 41fe171).

Leakage
-------

Leakage is 0.56 mW, 2% of the total, and the Vt settings were left as they
were. SLVT went from 1.19% to 2.88% of the logic cells, chosen by the
flow's repair.

Outline and pins (runs 19 and 20)
---------------------------------

A first whole sign-off, of commit 13eb4d1, failed three checks: the
die-area goal at 19,725 um2, because the generator had sized the core from
the smaller synthesis, the five ``scan_out`` ports, and the record, whose
power and cell area had moved. The core width is now fixed at the 2,019
sites of the RTL freeze (commit 30145f8). Run 19, the whole sign-off of
commit 41fe171 with ``--record``, passed (power 27.43 mW, setup +77.6 ps,
hold +8.6 ps), and ``runs/signoff.csv`` holds its figures. Its views showed the pin
placer had moved pin groups along both edges, and ``rst_n`` from M6 to M4.
Since commit d074c58 every signal pin is placed, fixed, from the list that
``scripts/pin_placement.py`` wrote from 1.0's final DEF. The PINS section of
run 20 equals 1.0's apart from the placement status, and only the clock
insertion rows of the pin sheet changed.

Run 20 is the whole sign-off of commit d074c58, 13 minutes on 8 threads:

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   figures: bench_recon_latency_cycles=11 bench_cost_latency_cycles=17 bench_cycles_per_block=6
     synth_cells=25124 die_area_um2=19753 core_area_um2=19134 cell_area_um2=5075.8
     wire_length_um=1.9041e+05 power_mw=27.282 period_ns=1 setup_slack_ns=0.068003
     hold_slack_ns=0.009302 timed_endpoints=34146 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared it with run 19's record and passed. The own
checks passed, the gating bench among them.

.. list-table:: Release 1.0 against run 20
   :header-rows: 1

   * - Figure
     - Run 13 (1.0)
     - Run 20
   * - power at TT (estimate)
     - 37.09 mW
     - 27.28 mW
   * - setup at SS
     - +79.5 ps
     - +68.0 ps
   * - hold at FF
     - +9.5 ps
     - +9.3 ps
   * - shift setup at SS
     - +5.51 ns
     - +5.48 ns
   * - clock latency, skew, port skew, slew
     - 232.5, 22.4, 7.5, 23.8 ps
     - 219.2, 22.4, 13.8, 28.4 ps
   * - synthesized cells, placed cells
     - 25,403, 32,058
     - 25,124, 30,301
   * - cell area, utilization routed
     - 5,210.6 um2, 57.1%
     - 5,075.8 um2, 56.4%
   * - wire length
     - 185,275 um
     - 190,410 um
   * - static IR drop (estimate)
     - 0.64% VSS, 0.51% VDD
     - 0.63% VSS, 0.61% VDD
   * - clock gates, registers on the free clock
     - 264, 183
     - 276, 107
   * - SLVT
     - 1.19%
     - 2.88%

Setup fell 11.5 ps, within the 20 ps floor that release 1.1 keeps. The
hold policy of 1.0 (10 ps post-route margin in the flow) is unchanged.

Worst setup paths
-----------------

The ten worst setup paths of run 20 at SS in the flow's final report (``make
worst-paths``), with the clock network delay at each end:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Launch clock (ps)
     - Capture clock (ps)
     - Startpoint
     - Endpoint
   * - 62.3
     - 238.2
     - 202.9
     - ``cost_unit.fallback_width_second[1]``
     - ``cost_unit.fallback_product[15]``
   * - 73.0
     - 238.2
     - 203.1
     - ``cost_unit.fallback_width_second[1]``
     - ``cost_unit.fallback_product[14]``
   * - 76.5
     - 240.8
     - 199.3
     - ``cost_unit.group_sad[2]``
     - ``cost_unit.md_rgb_cost[14]``
   * - 78.6
     - 227.4
     - 197.0
     - ``sequencer.group[7]``
     - ``ycocg_path.lanes[0].unit.magnitude_l3[2]``
   * - 79.4
     - 227.4
     - 196.9
     - ``sequencer.group[7]``
     - ``ycocg_path.lanes[0].unit.magnitude_l3[6]``
   * - 79.6
     - 227.4
     - 198.9
     - ``sequencer.group[8]``
     - ``ycocg_path.lanes[6].unit.magnitude_l3[2]``
   * - 81.0
     - 239.7
     - 128.5
     - ``src_data[83]``
     - ``source_port.config_gate.icg``
   * - 81.2
     - 227.4
     - 196.3
     - ``sequencer.group[8]``
     - ``rgb_path.lanes[2].unit.magnitude_l3[2]``
   * - 82.6
     - 239.3
     - 203.9
     - ``cost_unit.rate_cost[46]``
     - ``cost_unit.md_fallback_cost[13]``
   * - 83.2
     - 236.0
     - 205.3
     - ``cost_unit.lambda_midpoint_second[2]``
     - ``cost_unit.product[16]``

In nine of the ten the launch clock arrives 30 to 40 ps after the capture
clock, so the tree's skew works against them. The sign-off's worst setup
slack, +68.0 ps, differs from the flow's +62.3 ps by its own derates and
extraction.

Trial top
---------

``make views RUN=20`` and ``make trial-top`` passed on run 20's layout.
Views and flat timing agree within 0.7 ps on every path into and out of the
two copies, and within 0.1 ps on hold:

.. code-block:: text

   global route: overflow 0, 3.34% of the tracks used
   mode   corner   setup    hold  hold inside the macros
   views  SS       235.6    42.0  -
   views  FF       344.2    23.1  -
   flat   SS        62.3    31.0  left_eye 31.0, right_eye 31.0
   flat   FF       343.4    10.5  left_eye 10.5, right_eye 10.5
   trial: pass

Not run
-------

The power figures leave out glitch power. Runs 14 to 18 ran only the power
check. Holding the SRAMs' address and data pins still was not built. No
test patterns were generated for the new gates, and scan capture is still
not simulated.
