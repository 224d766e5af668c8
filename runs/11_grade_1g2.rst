Runs 22 to 29: the 1.2 GHz grade
================================

The 1.2 GHz grade is the macro of release 1.1 closed at a period of 833 ps,
in the same outline and with the same signal pins, beside the 1.0 GHz grade.
Its limits differ from the 1.0 GHz grade's only in the period and in a power
goal of 33.0 mW on the sustained workload at TT. The delays outside the
macro stay as they were (``src_`` 400, ``row_`` 500, ``rc_`` 550 and ``md_``
450 ps), so every port path loses 167 ps. ``make GRADE=1g2`` builds it with
``flow/config_1g2.mk``, in ``build/flow_1g2``, and ``signoff/dunoon_mpp_1g2.toml``
signs it off. Both grades read the same ``constraints/func.sdc``, whose
period comes from ``CLOCK_PERIOD_PS``.

The RTL is release 1.1's. Every path closed by synthesis at the period,
placement, the tree, Vt and sizing, so no RTL change was needed, and the 1.0
GHz grade's DEF and GDS stayed byte-identical to run 21's after each flow
change below.

Starting point
--------------

Run 22 timed release 1.1's routed layout (run 21) against the grade with the
sign-off's own timing check (``signoff run signoff/dunoon_mpp_1g2.toml
--only timing -D results=...``). Setup at SS missed by 99.0 ps, with 668 of
16,468 endpoints failing by 23.12 ns in all. ``make GRADE=1g2 paths-of``
timed the same layout with the flow's extraction:

.. code-block:: text

   period 833 ps, setup WNS -104.7 ps, TNS -28904.7 ps, 730 failing endpoints
     -120 to -100 ps: 1
     -100 to  -80 ps: 14
      -80 to  -60 ps: 162
      -60 to  -40 ps: 181
      -40 to  -20 ps: 195
      -20 to    0 ps: 177

Attempts
--------

Each attempt was built to GDS in a work folder of its own. Where only a later
stage changed, its placement came out the same as run 23's. Each was judged by
``make GRADE=1g2 stage-timing``: setup at SS under the
functional constraints after placement (ideal clock, estimated wires), after
the tree (propagated clock, estimated wires) and on the final layout
(extracted). The final hold is the flow's at FF. Power is the sign-off's
power check at TT (``--only power``); it rests on the SRAM's typical-only
view and leaves out glitch power, so it is an estimate. SLVT is the share of
logic cells in the final DEF.

.. list-table:: Attempts at 833 ps (setup WNS / TNS in ps, failing endpoints)
   :header-rows: 1

   * - Run
     - What changed
     - Placement
     - Tree
     - Final
     - Hold, FF
     - Hold buffers
     - SLVT
     - Power (mW)
   * - 22
     - release 1.1's layout, timed only
     - not run
     - not run
     - -99.0 / -23,120, 668 (sign-off)
     - not run
     - 3,093
     - 2.88%
     - not run
   * - 23
     - synthesis at 833 ps, 1.1's settings
     - -43.2 / -485, 32
     - -8.6 / -8.6, 1
     - +28.5 / 0, 0
     - +11.5
     - 2,773
     - 7.56%
     - 31.43
   * - 24
     - tree skew bound 30 ps, not 50
     - as run 23
     - -5.6 / -6.3, 2
     - +21.9 / 0, 0
     - +11.5
     - 2,495
     - 7.14%
     - 31.33
   * - 25
     - synthesis at high effort
     - -79.3 / -79, 1
     - -23.6 / -61.4, 7
     - +26.1 / 0, 0
     - +11.2
     - 2,675
     - 8.94%
     - 31.38
   * - 26
     - tree builder free to copy clock gates
     - as run 23
     - as run 23
     - as run 23 (the same DEF)
     - +11.5
     - 2,773
     - 7.56%
     - 31.43
   * - 28
     - hold repair on missed endpoints only, after global route and in the ECO
     - as run 23
     - as run 23
     - +28.4 / 0, 0
     - +6.9
     - 1,308
     - 7.95%
     - 31.04
   * - 29
     - as run 28, ECO hold margin 13 ps
     - as run 23
     - as run 23
     - +28.4 / 0, 0
     - +9.9
     - 2,452
     - 7.65%
     - not run

Run 23 is the grade's layout. Run 27 signed it off in full and recorded its
figures. Runs 24 to 29 are reproduced by ``make GRADE=1g2`` with
``CTS_SKEW_BOUND_PS=30``, ``SYNTH_EFFORT=high``, ``HOLD_REPAIR_MISSED_ONLY=1``
and ``ECO_HOLD_MARGIN=13`` on the command line; run 26 gave the tree builder
its option in ``CTS_ARGS`` (``tools/log_excerpts.rst``).

Synthesis at the period
-----------------------

Synthesis chooses the form of each adder, compare and product from the clock
and the library, so building at 833 ps was the first step. The estimate met
833 ps with 1 ps to spare, and synthesis built 25,658 cells (1.1: 25,124),
with 1,675 full adders against 1,829. The late ripple chains of release
1.1's worst paths (``fallback_product`` and ``md_rgb_cost``) were rebuilt,
and the cost unit's worst path is now ``product`` to ``rate_cost`` at
+33.8 ps, still through a ripple chain of full adders that the estimate
judged fast enough. High effort (run 25) built 388 fewer cells, but its
layout ended 3 ps worse and missed more after the tree, so medium effort
stays.

Clock skew on the worst paths
-----------------------------

The tree is balanced. The tree builder reported a latency of 218.8 to 238.0
ps over the 7,844 sinks, a skew of 19.2 ps, and that skew on purpose within 9
ps would gain nothing. The 30 to 40 ps between launch and capture on the
worst reg-to-reg paths is that spread plus the derates on the part of the
clock path that launch and capture do not share. On ``product[18]`` to
``rate_cost[43]`` the two clock paths part after 108 ps, and 5% late on the
launch and 5% early on the capture over the rest add about 11 ps. With a
bound of 30 ps (run 24) the tree builder kept 39 ps back for what cells,
legalizing and routing may add, which took up the whole bound, and built
exactly the same tree, with the same 495 buffers and the same latency. The
repair after the tree then had less room, and the final slack fell by 6.6 ps.
No register was skewed on purpose, because every path closed without.

Clock-gate enables from ports
-----------------------------

Five clock gates take their enable from a port. Each gate's clock pin is
early, because its own subtree lies behind it, and the gate needs its
enable about 50 ps before that clock:

.. list-table:: Gate enables from ports, run 23, SS
   :header-rows: 1

   * - Gate
     - Port
     - Setup slack (ps)
   * - ``source_port.config_gate``
     - ``rst_n``
     - +28.5
   * - ``source_port.column_gate``
     - ``rst_n``
     - +39.7
   * - ``row_memory.column_gate``
     - ``rst_n``
     - +40.5
   * - ``row_memory.row_gate``
     - ``row_valid``
     - +119.1
   * - ``source_port.input_gate``
     - ``src_valid``
     - +218.8

``source_port.config_gate`` sets the grade's worst slack. Its clock pin sees
the clock at 126 ps in the capture path, 107 ps before the mean arrival that
the input budget counts from. The tree builder was allowed to copy clock gates
nearer their registers (run 26) and copied none. The enables were left in the
RTL as they are, since the path meets.

Vt
--

Repair used SLVT on the failing cones: 7.56% of the logic cells, against a
ceiling of 32% and 2.88% in release 1.1. Leakage at TT is 0.577 mW of the
31.43 mW, against 0.558 mW in 1.1, so SLVT costs the power goal nothing of
note.

Hold buffers
------------

Release 1.1 left open why the functional hold buffers rose from 1,808 to
2,229 when the scan chains were stitched again after the tree. Both builds of
that change (3b512c0 and 13eb4d1) were rebuilt, and every hold repair of the
tree, global-route and ECO steps was replayed from the saved databases with
the hold slack of each endpoint written before and after it. The replays added
exactly the buffers of the flow's logs.

Before the repair after the tree, functional hold was the same in both
builds: the capture clock agreed within 0.01 ps at all 7,643 functional
endpoints within 50 ps of failing. The repair after global route and the
post-route ECO pad endpoints that already meet their margin, up to an
allowance for each call. Global route found 8 and 1 endpoints under its 5 ps
margin and still added 780 and 766 buffers, and the ECO found 451 and 35
under 10 ps and added 1,296 and 875. The allowance goes to the endpoints of
least slack of any kind. Once the chains were stitched by leaf, few scan
endpoints were left near the margin (91 under 12 ps going into the ECO,
against 742), so the allowance went to functional endpoints that already had
15 to 20 ps. The rise is therefore padding, not a path that became harder to
hold.

In run 23, 10 of the 2,141 functional hold buffers lie on paths with less than
50 ps of setup slack at SS, and none on a path under 30 ps, so they cost the
grade no setup. Repairing only missed endpoints (run 28) removed 1,465 hold
buffers and 0.39 mW with setup unchanged, but the final hold at FF fell from
+11.5 to +6.9 ps on input ports (``rc_step``, ``src_data``), below the 10 ps
policy. The ECO itself had read +10.1 ps after its repair, and why the final
report reads 3.2 ps less on those port paths was not found. With an ECO margin of 13 ps (run 29) hold came back to +9.9 ps and
only 321 buffers were saved. The grade keeps the 1.0 GHz grade's hold repair.

Known risks at the shorter period
---------------------------------

.. list-table:: Worst setup slack at SS, run 23 (flow extraction)
   :header-rows: 1

   * - Paths
     - Slack (ps)
   * - SAD accumulators (``sad``, ``group_sad``)
     - +40.6
   * - step and force broadcast to the lanes
     - +554.2
   * - SRAM read data
     - +426.4 (estimate)
   * - SRAM address, write data and enables
     - +184.5 (estimate)
   * - cost unit products (``product``, ``fallback_product``, ``rate_cost``)
     - +33.8
   * - ``src_`` inputs
     - +39.3
   * - ``row_`` inputs
     - +36.7
   * - ``rc_`` inputs
     - +73.0
   * - ``md_`` outputs
     - +143.7

The port registers lie within the clocks check's window, and the sign-off's
clocks check passed in run 27.

Ten worst setup paths
---------------------

Before, release 1.1's layout at 833 ps (``make GRADE=1g2 paths-of``, flow
extraction, SS):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - launch clock (ps)
     - capture clock (ps)
     - startpoint
     - endpoint
   * - -104.7
     - 238.2
     - 202.9
     - ``cost_unit.fallback_width_second[1]``
     - ``cost_unit.fallback_product[15]``
   * - -94.0
     - 238.2
     - 203.1
     - ``cost_unit.fallback_width_second[1]``
     - ``cost_unit.fallback_product[14]``
   * - -90.5
     - 240.8
     - 199.3
     - ``cost_unit.group_sad[2]``
     - ``cost_unit.md_rgb_cost[14]``
   * - -88.4
     - 227.4
     - 197.0
     - ``sequencer.group[7]``
     - ``ycocg_path.lanes[0].unit.magnitude_l3[2]``
   * - -87.6
     - 227.4
     - 196.9
     - ``sequencer.group[7]``
     - ``ycocg_path.lanes[0].unit.magnitude_l3[6]``
   * - -87.4
     - 227.4
     - 198.9
     - ``sequencer.group[8]``
     - ``ycocg_path.lanes[6].unit.magnitude_l3[2]``
   * - -85.8
     - 227.4
     - 196.3
     - ``sequencer.group[8]``
     - ``rgb_path.lanes[2].unit.magnitude_l3[2]``
   * - -84.4
     - 239.3
     - 203.9
     - ``cost_unit.rate_cost[46]``
     - ``cost_unit.md_fallback_cost[13]``
   * - -84.3
     - 238.0
     - 128.5
     - ``src_data[83]``
     - ``source_port.config_gate.icg``
   * - -83.8
     - 236.0
     - 205.3
     - ``cost_unit.lambda_midpoint_second[2]``
     - ``cost_unit.product[16]``

After, run 23 (``make GRADE=1g2 worst-paths``, the flow's final report, SS):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - launch clock (ps)
     - capture clock (ps)
     - startpoint
     - endpoint
   * - 29.2
     - 233.1
     - 126.2
     - ``rst_n``
     - ``source_port.config_gate.icg``
   * - 33.8
     - 234.9
     - 195.6
     - ``cost_unit.product[18]``
     - ``cost_unit.rate_cost[43]``
   * - 36.1
     - 233.1
     - 202.7
     - ``rst_n``
     - ``row_memory.next_row_column[0]``
   * - 36.2
     - 233.1
     - 195.0
     - ``rst_n``
     - ``source_port.next_first_line``
   * - 36.4
     - 233.1
     - 186.7
     - ``rst_n``
     - ``row_memory.row_next_beat[0]``
   * - 37.4
     - 233.1
     - 186.7
     - ``rst_n``
     - ``row_memory.row_in_block``
   * - 37.4
     - 233.1
     - 186.7
     - ``row_valid``
     - ``row_memory.row_next_beat[1]``
   * - 40.5
     - 233.1
     - 155.7
     - ``rst_n``
     - ``source_port.column_gate.icg``
   * - 40.6
     - 235.1
     - 207.4
     - ``cost_unit.difference[131]``
     - ``cost_unit.group_sad[24]``
   * - 41.3
     - 233.1
     - 159.5
     - ``rst_n``
     - ``row_memory.column_gate.icg``

Register names drop the synthesis suffix (``$_DFF_P_`` and the like). A port's
launch clock is the mean arrival that its budget counts from. The worst paths
now start at ``rst_n``, whose 550 ps budget leaves 253 ps at 833 ps, and end at
clock gates and at free-running control registers that the tree clocks 30 to
50 ps before the mean.

Power
-----

.. list-table:: Power by group, mW, sign-off power check at TT (estimates)
   :header-rows: 1

   * - Group
     - 1.1, run 20
     - 1.2 GHz grade, run 27
   * - registers
     - 9.53
     - 11.36
   * - logic
     - 4.00
     - 4.84
   * - clock buffers
     - 3.08
     - 3.71
   * - SRAM macros, Liberty
     - 2.30
     - 2.66
   * - repair buffers
     - 0.69
     - 0.87
   * - port buffers
     - 0.60
     - 0.73
   * - hold buffers, functional
     - 0.57
     - 0.64
   * - clock gates
     - 0.41
     - 0.47
   * - hold buffers, scan hops
     - 0.11
     - 0.14
   * - SRAM power stated in the limits
     - 6.00
     - 6.00
   * - total
     - 27.28
     - 31.43
   * - of which leakage
     - 0.558
     - 0.577

Everything that switches scales with the clock (1.20 times at 1.2 GHz), and the
6.00 mW stated for the SRAMs does not. The total is 1.57 mW inside the goal.

Sign-off
--------

Run 27 signed off run 23's layout in full and recorded its figures in
``runs/signoff.csv`` under ``dunoon_mpp_1g2``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_recon_latency_cycles=11 bench_cost_latency_cycles=17 bench_cycles_per_block=6
     synth_cells=25658 die_area_um2=19753 core_area_um2=19134 cell_area_um2=5131.8
     wire_length_um=1.8999e+05 power_mw=31.434 period_ns=0.833 setup_slack_ns=0.029238
     hold_slack_ns=0.010267 timed_endpoints=34146 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dunoon_mpp_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks passed on the grade's final netlist and DEF, among them the full
equivalence proof, the scan shift, the four-state reset run and the bank
gating bench on the netlist at 833 ps. The grade's views passed their check,
and the trial top of two copies, timed at 833 ps, passed with every slack
positive. On every path between the top and a macro, the views came within
0.9 ps of flat timing.

``runs/placement_1g2.png`` and ``runs/routed_1g2.png`` show the grade's
layout, drawn from run 30.
