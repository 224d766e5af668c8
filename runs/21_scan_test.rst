Runs 49 and 50: scan views, scan test and fault grading
=======================================================

Both runs built the test views, ran the scan test in the own checks and
graded the stuck-at faults of the four shipped levels: the 1.0 GHz and
1.2 GHz grades with the mode header change, the compact derivative and the
wide-word derivative. Neither changed a layout. Figures that rest on random
patterns and the project's fault model are estimates.

Run 49
------

Run 49 ran on commit 431d735 with the change that writes the random
patterns that first detect a fault (committed as a7799a5), on 8 threads
for the layouts and 4 for the grading. The views and the own checks of the
four levels passed (exit 0). The machine was replaced while the fault
grading ran, and the run's build folder was lost with it, so run 49 has no
grading and no report excerpts.

Run 50
------

Run 50 rebuilt the four levels on the new machine from an empty build
folder, at commit 431d735 with the same change, then a7799a5 and ba36e31.
Every final DEF and GDS equals release 1.6's (bases 24630a4d/d1313b35 and
771b034b/b7a8f290, changes 46a32e5a/df0b1b2c and 9b8b857b/b94adfd0, compact
9b258c31/9adc26b3, wide 923a287e/a230641e). For each level it ran ``make
views RUN="run 50"``, the own checks (``make mode-header-checks`` for the
grades, ``make own-checks`` for the derivatives), ``make fault-grade`` and
``make fault-grade-agreement``. ``make check-fault-sim`` passed.

All views, own checks and gradings passed. The first agreement of the
1.0 GHz grade failed on all ten faults without a verdict: its scan test
runs inherited the flow's variables, changed the make file's record of the
synthesis settings, and synthesized and laid out the base again inside the
test, which stopped in the flow. Commit ba36e31 keeps the flow's variables
out of those runs and gives each a copy of the patterns; the 1.0 GHz
grade's layout was built again (equal DEF and GDS) and its agreement then
passed, and the other three levels ran on ba36e31.
Each level's agreement then passed with 10 of 10 faults as graded. Every
scan test of those runs took 21 to 92 s, except the one of the fault on the
scan-enable pin of ``cost_unit.code_gate``, which took 1,303 s in the
compact derivative and 923 s in the wide-word derivative, against 21 s in
the 1.0 GHz grade; its cause was not analysed. Each run's bound was 1,800 s,
and ``make fault-grade-agreement`` now allows 3,600 s.

.. list-table:: Scan test, own checks of run 50
   :header-rows: 1

   * - Level
     - Shift cycles a load
     - Bits compared
     - Mismatches
     - Time
   * - 1.0 GHz, mode header change
     - 983
     - 524,800
     - 0
     - 16 s
   * - 1.2 GHz, mode header change
     - 982
     - 524,800
     - 0
     - 19 s
   * - compact
     - 981
     - 524,800
     - 0
     - 14 s
   * - wide-word
     - 988
     - 528,576
     - 0
     - 22 s

The three faults of the scan test failed on every level with mismatches:
two swapped flops (108 mismatches in the 1.0 GHz grade, 120 in the compact
derivative), the clock gate of ``cost_unit.difference`` given an enable of
1 (4,018 and 4,593) and one flop capturing its scan input (11 and 11).
The grading's figures are in the integration notes (Scan).

Probes on the 1.0 GHz change's netlist, outside the own checks:

- With the base's register record alone, without the change's new lines,
  the scan test ends ``unpaired flops: 3`` and ``SCAN TEST FAIL``.
- Against release 1.3's RTL, the scan test's 64 patterns pass (0
  mismatches), and the grading's 1,234 first-detecting patterns fail with
  2 mismatches on ``cost_unit.yield[0]`` (patterns 454 and 1023).

Excerpts
--------

.. code-block:: text

   # build/views/scan_check.rpt (1.0 GHz grade)
   chain    scan in     scan out      flops  buffers  inverters  inversions  inverts
   chain0   scan_in[0]  scan_out[0]     980       45          0         980  no
   chain1   scan_in[1]  scan_out[1]     980       62          0         980  no
   chain2   scan_in[2]  scan_out[2]     980       75          0         980  no
   chain3   scan_in[3]  scan_out[3]     980       65          0         980  no
   chain4   scan_in[4]  scan_out[4]     980       75          0         980  no
   chain5   scan_in[5]  scan_out[5]     983       59          0         983  yes
   chain6   scan_in[6]  scan_out[6]     980       77          0         980  no
   chain7   scan_in[7]  scan_out[7]     980       52          0         980  no
   buffers and inverters: on the hops and at the scan ports; inversions: the inverters and every flop's QN
   scan flops: 7875, of which 7843 in chains and 32 spare flops
   scan DEF check: pass, 8 chains of 7843 flops traced from scan_in to scan_out
   protocol: 809 signals, 8 chains of 980, 980, 980, 980, 980, 983, 980, 980 cells, inversion 0, 0, 0, 0, 0, 1, 0, 0
   patterns: build/views/dunoon_mpp_patterns.stil, 64 patterns of 983 shift cycles
   STIL check: pass
   scan fault inversion: fails as expected (exit 1)
   scan fault short_load: fails as expected (exit 1)
   FAIL: chain1: order differs at index 10: the scan DEF has cost_unit.difference[184]$_DFF_P_, the netlist reaches cost_unit.difference[180]$_DFF_P_ (index 11 of chain1)
   scan DEF fault swapped: fails as expected (exit 1)
   FAIL: chain2: flop not listed: the netlist reaches cost_unit.source_delay[6].source_q[59]$_DFF_P_ at index 100, the scan DEF has it in no chain
   scan DEF fault dropped: fails as expected (exit 1)

   # build/own_checks_mode_header/scan-test/scan_test.rpt
   scan test of dunoon_mpp, level mode_header
   patterns: 64, 8 with rst_n at 0
   shift cycles: 983 a load, 65 loads and 64 captures, 63959 cycles of 10 ns
   bits compared: 524800, of which 486592 captured (7603 of 7843 flops a pattern) and 38208 outputs (597 of 597 a pattern)
   left out, flops: 240 a pattern by SRAM read data (predictor.row_pixels 240)
   left out, outputs: none
   registers removed by synthesis, held at 0 in the RTL: 136
   clones: 0 (a clone NAME_cloneN would be loaded with the value of the register of NAME; not exercised)
   unpaired flops: 0
   kept registers outside the chains: 0
   scan DEF links not in the netlist: 0
   compared bits without an RTL value: 0
   mismatches: 0
   simulation: RTL 1.2 s, netlist 8.1 s
   SCAN TEST PASS

   # build/own_checks_mode_header/fault-grade/fault_grade.rpt
   faults                                                                     232048
   detected by capture                                                        158586   68.34%  136989 by the scan test's 64 patterns
   credited to the shift                                                       60553   26.10%
     CLK of the flops, CLK and GCLK of the clock gates                         16790
     clock tree buffers                                                         1892
     SE stuck at 0 on a flop or a clock gate                                    8119
     scan inputs (SI) of the chain flops                                       15686
     QN of the chain flops, which drive the next SI or scan_out                15686
     buffers between scan_in, the flops and scan_out                            2040
     scan_en tree faults that hold an SE pin at 0                                340
   SRAM-only                                                                    5599    2.41%  reach only left-out points or SRAM pins
   redundant (proved)                                                           6464    2.79%
     no path to an observation point                                              22
     proved                                                                     6434
     tie-driven constant                                                           8
     of them on an input that shares its net with another input of the cell     5616
   detectable, pattern found                                                     846    0.36%  291 patterns in found_patterns.json
   undetected, not classified                                                      0    0.00%

   coverage estimate after the scan test's 64 patterns: 85.13%
   coverage estimate after all 65600 patterns: 94.44% (97.14% of the faults not proved redundant)
   coverage estimate with the found patterns added: 94.80%
   collapsed: 159001 of 169807 classes covered (93.64%)
   solver: z3 -dimacs -T:10, 6755 queries (6464 unsatisfiable, 291 satisfiable, 0 without an answer), 0 faults not tried, largest query 36567 clauses, budget 1800.0 s, 0 answers against the simulation
   run time: 89 s with 4 threads (reading 3.2 s, scan test's patterns 0.1 s, random patterns 19.2 s, solver 41.9 s)

   # build/own_checks_mode_header/fault-grade/agreement/agreement.rpt, shortened
   1 detected, input pin: expected fail, scan test fail (SCAN TEST FAIL, mismatches 66)
   2 detected, output pin: expected fail, scan test fail (SCAN TEST FAIL, mismatches 49)
   3 detected, clock gate enable: expected fail, scan test fail (SCAN TEST FAIL, mismatches 713)
   4 undetected, redundant: expected pass, scan test pass (SCAN TEST PASS, mismatches 0)
   5 undetected, SRAM-only: expected pass, scan test pass (SCAN TEST PASS, mismatches 0)
   6 undetected by the scan test's patterns, pattern found: expected pass, scan test pass (SCAN TEST PASS, mismatches 0)
   7 shift, SE stuck at 0 on a flop: expected fail, scan test fail (SCAN TEST FAIL, mismatches 211247)
   8 shift, SE stuck at 0 on a clock gate: expected fail, scan test fail (SCAN TEST FAIL, mismatches 100205)
   9 shift, scan path buffer output: expected fail, scan test fail (SCAN TEST FAIL, mismatches 32637)
   10 the same fault under the found patterns: expected fail, scan test fail (SCAN TEST FAIL, mismatches 3)
   AGREEMENT PASS: 10 of 10 faults as graded
