Run 52: the memory test derivative
==================================

The memory test derivative (``make DERIVATIVE=wide_mbist``) is the wide-word
derivative with a March C- memory test of both SRAMs, their test isolation
for the scan test and five test pins on the east edge (specification,
Memory test derivative). Run 52 built it from commit 66794f6 on (RTL) to
8b4c19d (sign-off record), on 8 threads for the flow and the sign-off and 4
for the checks. Figures that rest on the SRAM's typical-only views are
estimates.

RTL and function
----------------

The controller (``rtl_mbist/mpp_mbist.sv``) and the patch that joins it to
the wide-word sources (``rtl_mbist/test_logic.patch``) were not changed
after their first commit. The memory test bench passed its 21 RTL runs in
both simulators and three runs on the final netlist, with 5,121 cycles in
each, and its five bad runs failed. The proof against the wide-word
derivative with the test pins at 0 passed in about 25 s, and both planted
faults failed it.

The level's sign-off counted only its main bench, as a release does: 459 of
459 lines and 171 of 171 branches, 29 of 30 mutants and 19 of 20 in control
logic. The two survivors are the shared ones (a lane clock gate's enable,
``block_delay``'s reset). The mutants drawn in the test logic were caught or
set aside by the command's rule (``shift_hold``).

Floorplan and constraints
-------------------------

The test logic adds 34 nets to the SRAM channel (776 against 742), because
the compare reads and the test writes the 16 upper bits of each SRAM. The
floorplan rule would have widened the channel to 16.2 um and moved bank 1,
so the level holds it at 15.444 um (``FLOORPLAN_CHANNEL``). Global routing
ended a track short on five edges, four at the channel's mouth beside bank
1, and detailed routing left no violation. The placer put the bypass
multiplexers and the compare under the channel's mouth with no constraint
(``runs/placement_wide_mbist.png``): 80% of the compare's cells lie at x 32
to 59 um, y 57 to 68 um, and the controller at x 13 to 47 um, y 62 to 69
um. The five test pins stand on the east edge beside ``clk``, at y 69.84 to
72.98 um, the point of that edge nearest the channel.

Utilization at the start of placement was 71.24% (27,590 synthesized cells
and the SRAMs, 10,545 of 14,803 um2 of core), against 69.52% in the
wide-word derivative, and 74.59% routed.

The shared functional constraints name each port group, so the level reads
``constraints/func_wide_mbist.sdc``, which adds 550 ps outside the test
inputs and 450 ps outside the outputs (R52). The first layout's worst path
ran from ``test_mode`` through the bypass selects and the compare into
``mbist_fail``, +33.0 ps at SS in sign-off. Synthesis now reads
``test_mode`` with 650 ps outside and layout with 600 ps, in files of their
own, and the sign-off keeps 550 ps (R53).

.. list-table:: ``test_mode`` to ``mbist_fail``, setup at SS in the flow's final report
   :header-rows: 1

   * - Build
     - Slack
   * - no margins
     - +32.7 ps (+33.0 in sign-off, the block's worst)
   * - synthesis margin alone
     - +35.7 ps
   * - layout margin alone
     - +24.3 ps
   * - both
     - +51.6 ps (+53.3 in sign-off)

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   slack setup/func/SS pass 0.041867 ns (at least 0), cost_unit.width_sum[2]$_DFF_P_/QN to cost_unit.product[16]$_DFF_P_/D
   slack setup/func/TT pass 0.14494 ns (at least 0), test_mode to row_memory.mbist.mbist_fail[1]$_SDFF_PP0_/D
   slack hold/func/FF 0.011028 ns
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed, 846 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dunoon_mpp_wide_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The first whole run failed only the record check, because
``runs/signoff.csv`` had no rows for the level, and the command refuses to
write them in a release run. A run with ``--record`` wrote them, and passed.
The worst path at SS is the cost unit's rate product, which the tree clocks
38 ps against the path; the wide-word derivative had it at +87.2 ps. With
the test logic under the channel's mouth the predictor moved down and the
paths spread, which is where the test logic's cost to the worst slack lies.

.. list-table:: The level against the wide-word derivative (runs 52 and 47)
   :header-rows: 1

   * - Figure
     - Wide-word derivative
     - Memory test derivative
   * - setup slack at SS, function
     - +65.7 ps
     - +41.9 ps
   * - setup slack of the SRAM read paths, flow, SS
     - +584.3 ps
     - +564.4 ps into the predictor, +463.8 ps into the compare
   * - setup slack of the SRAM address, data and enables, flow, SS
     - +192.0 ps
     - +255.9 ps from the function, +159.1 ps from the controller
   * - hold slack at FF
     - +11.2 ps
     - +11.0 ps
   * - shift setup slack at SS
     - +5.61 ns
     - +5.56 ns
   * - synthesized cells
     - 25,447
     - 27,590
   * - placed cells, standard-cell area
     - 31,237, 5,200 um2
     - 33,036, 5,393 um2
   * - utilization, start and routed
     - 69.52% and 73.29%
     - 71.24% and 74.59%
   * - SLVT share of the logic cells
     - 1.05%
     - 6.80%
   * - clock latency and skew at SS
     - 196 and 19.6 ps
     - 185 and 20.4 ps
   * - power on the sustained workload at TT
     - 26.47 mW
     - 26.72 mW
   * - IR drop, worst rail
     - 0.82%
     - 0.75%
   * - wire length, sign-off
     - 197,064 um
     - 243,146 um

The test logic costs 2,143 synthesized cells and 193 um2 of standard-cell
area. Power and IR drop are estimates. The SLVT share rose from 1.05% to
6.80%, within the 32% allowed; which paths took the SLVT cells was not
traced.

Own checks, views and trial top
-------------------------------

``make DERIVATIVE=wide_mbist own-checks`` passed all 27 checks in 387 s,
among them the scan test (545,408 bits, 0 mismatches, no bit left out with
``test_mode`` at 1), the four-state and gating benches on copies with the
test pins held, their faults, the memory test bench and the proof. The views
(``build/views_wide_mbist``) passed their check on 814 ports, with the test
pins in the LEF, the timing models and the functional SDC, and the scan DEF
and STIL with ``test_mode`` held. The trial top with two copies connected
every pin, routed with no violation and met timing in views and flat
(integration notes, Memory test derivative).

Fault grading
-------------

``make DERIVATIVE=wide_mbist fault-grade`` on the final netlist, 4 threads,
169 s:

.. code-block:: text

   faults                                            252764
   detected by capture                               176231   69.72%  154128 by the scan test's 64 patterns
   credited to the shift                              62254   24.63%
   SRAM-only                                            838    0.33%
   redundant (proved)                                  9150    3.62%
     cut off by a held input                           1056
     held at the stuck value by a constant             1150
   detectable, pattern found                           3749    1.48%
   undetected, not classified                           542    0.21%
     overrides a held value, seen only where SRAM read data reaches   542
   coverage estimate after the scan test's 64 patterns: 85.61%
   coverage estimate after all 65600 patterns: 94.35%
   coverage estimate with the found patterns added: 95.83%

Against the wide-word derivative's 85.25% and 93.39% and its 8,955 SRAM-only
faults. Most found patterns (2,913) sit in ``mbist_fail``'s compare, which
random patterns seldom drive to a mismatch. The first-detecting and the
found patterns passed the scan test. ``make DERIVATIVE=wide_mbist
fault-grade-agreement`` passed 11 of 11 faults as graded, among them a fault
cut off by the held ``test_mode`` and the clock gate ``SE`` fault of
``cost_unit.code_gate``, whose scan test took 21 s here; the run with the
1,963 found patterns took 486 s.

With the held-input code in place, the scan test and the grading of the four
shipped levels gave release 1.7's figures. In the 1.0 GHz change and the
wide-word derivative the fault lists and the scan test's files were equal
byte for byte and the STIL files matched the wide-word views' manifest; in
the compact derivative and the 1.2 GHz change the report's figures were
equal (86.76% and 94.45%, 84.78% and 94.39%).

Not run or open
---------------

- The layout was not yet rebuilt on a clean clone; that is the release
  run's.
- The SRAM 1 bypass bits, the compare flag's reset term, the checkerboard's
  phase and the write phase's reload are reached by no bench run in a way a
  fault shows (R58).
- 542 faults that override ``test_mode`` stay not classified.
- Not run at the trial top: scan shift timing, the TT view, IR drop, DRC
  beyond the router's, LVS, the GDS merge and sign-off.
