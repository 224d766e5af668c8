Dunoon-MPP release notes
========================

1.8
---

Release 1.8 adds a level, ``dunoon_mpp_wide_mbist``: the wide-word
derivative with a built-in memory test of its two SRAMs and their test
isolation, in the same slot, with the same function, latencies and block
rate, and five test pins on the east edge. The four shipped layouts do not
change. Release 1.8 is commit 364e712. Run 52 built and signed off the new
level, and run 53 built the release commit on clean clones: the new level's
sign-off with its own checks and with ``--release``, its views, trial top,
grading and agreement, and the whole sign-off and own checks of the four
shipped levels, whose DEF and GDS equal release 1.6's.

Changes
~~~~~~~

- New level ``make DERIVATIVE=wide_mbist``, signed off by
  ``signoff/dunoon_mpp_wide_mbist.toml`` with the specification's limits
  for it. Its RTL is the wide-word derivative's sources assembled in
  ``build/wide_mbist/source``, with ``rtl_mbist/mpp_mbist.sv`` and
  ``rtl_mbist/test_logic.patch``; ``rtl/`` and ``rtl_wide/`` are unchanged.
- Memory test: March C- at the functional clock on both SRAMs at once,
  with a solid and a checkerboard background, over all 256 words and all
  256 bits, in 5,121 cycles (5.121 us at 1.0 GHz); ``mbist_fail[n]`` is
  sticky for SRAM n, and ``mbist_done`` holds until ``mbist_start`` falls.
- Test isolation: with ``test_mode`` and ``scan_en`` at 1 the SRAMs' chip
  enables are off, and with ``test_mode`` at 1 a bypass of each SRAM's
  input pins stands in for its read data before the bank select and the
  compare. The functional constraints leave the test pins free with the
  budgets of the other control pins.
- The level's bench is the locked testbench with added lines only
  (``scripts/wide_mbist_bench.py``); eleven of its twelve runs run the
  memory test before their case, with good SRAMs and with seven SRAM faults
  that the level's SRAM model plants by instance
  (``tests/models/fakeram7_256x256_faults.sv``). A memory test bench of its
  own runs every fault in each SRAM and the mode changes.
- The equivalence tool proves the level equal to the wide-word derivative
  from reset with the test pins at 0, after an unbounded proof that the
  controller stays idle.
- The scan test, the STIL procedures and the fault simulator hold a level's
  constant inputs (``test_mode`` at 1 on this level) and trace cones with
  them. The shipped levels have none, and their figures are unchanged.
- Views, trial top and pin sheet of the level (``doc/pin_sheet_wide_mbist.rst``);
  the view check also fails a model whose corner voltages are out of order.
- CI runs the level's function steps, memory test bench, proof and flow
  through placement in a third lane.

Figures
~~~~~~~

Runs 52 and 53 (the release run gave the same figures and the same DEF and
GDS). Power, IR drop and the coverage figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Wide-word derivative (release 1.6)
     - Memory test derivative
   * - setup slack at SS
     - +65.7 ps
     - +41.9 ps
   * - hold slack at FF
     - +11.2 ps
     - +11.0 ps
   * - synthesized cells, standard-cell area
     - 25,447, 5,200 um2
     - 27,590, 5,393 um2
   * - utilization at the start of placement
     - 69.52%
     - 71.24%
   * - power on the sustained workload at TT
     - 26.47 mW
     - 26.72 mW
   * - scan flops, left out of the scan test
     - 7,902, 240
     - 7,922, 0
   * - SRAM-only faults
     - 8,955
     - 838
   * - coverage after 64 / 65,600 patterns
     - 85.25% / 93.39%
     - 85.61% / 94.35%
   * - memory test
     - none
     - 5,121 cycles, every SRAM fault kind detected in its own SRAM alone

Open
~~~~

- Some test logic is reached by no bench run in a way that a fault shows
  (R58), and 542 faults that override ``test_mode`` stay not classified.
- No test tool has read the level's STIL files, and the SRAM fault model
  is the project's own; the memory test has not met a real SRAM defect.
- The SRAM channel carries 34 nets more than the floorplan rule allows for
  its width; global routing is a track short on five edges, which detailed
  routing clears (R54).

1.7
---

Release 1.7 of ``dunoon_mpp`` is commit e388ada. It adds test views, a
simulated scan test and a stuck-at fault grading to the four shipped
layouts, and changes no layout, RTL, constraint or limit: the 1.0 GHz and
1.2 GHz grades with the mode header change, the compact derivative and the
wide-word derivative keep release 1.6's DEF and GDS byte for byte. Run 51
built it on a clean checkout and passed the whole sign-off and own checks
of the four levels, built and checked their views and graded their faults
with the figures of run 50.

Changes
~~~~~~~

- Each level's views hold a scan DEF (``dunoon_mpp.scandef``), the DEF
  ``SCANCHAINS`` section with each chain from ``scan_in[n]`` to
  ``scan_out[n]`` and its flops in shift order with their pins, written
  from the final netlist and the layout's chain record. The view check
  traces every chain in the final netlist against it.
- Each level's views hold a STIL test protocol (``dunoon_mpp.stil``): the
  signals and their groups, the chains with their lengths and inversions,
  the 100 MHz timing and the ``load_unload``, ``capture`` and ``test_setup``
  procedures, and a second file (``dunoon_mpp_patterns.stil``) with the scan
  test's 64 patterns and their expected responses. Both are checked against
  the scan DEF and the netlist, and both are in the manifest.
- The scan test runs in every level's own checks, so ``make signoff`` runs
  it: random patterns loaded serially through ``scan_in``, one capture with
  ``scan_en`` at 0, the unload through ``scan_out``, each captured bit and
  output compared with the level's RTL, with RTL registers paired to flops
  by synthesis's register record. It fails on a swapped pair of flops, on a
  clock gate held open and on a flop that captures its scan input.
- ``make fault-grade`` grades the level's final netlist for stuck-at faults
  with a fault simulator of the project's own (``scripts/fault_sim``, cell
  functions from the Liberty files), on the scan test's 64 patterns and
  65,536 more random ones; faults that break the shift are credited to it,
  SRAM-only faults are counted apart, and the undetected faults go to the
  ``z3`` solver, which proves them redundant or finds a pattern. ``make
  fault-grade-agreement`` puts ten graded faults into copies of the netlist
  and runs the scan test on each.
- CI runs the fault simulator's hand-counted case and, on the 1.0 GHz
  grade's placed netlist, the chain trace with its two damaged scan DEFs
  and four patterns of the scan test. ``.ci/run`` installs ``g++`` and
  ``z3`` where they are missing.
- The integration notes (Scan) describe the protocol, the clock gates in
  shift and capture, the SRAMs, which lose their contents in shift and are
  not tested, the chains of each level and the results with the test holes.
  The text that called every chain's inversion count even is corrected: a
  chain of an odd number of flops inverts.

Figures
~~~~~~~

Runs 50 and 51 (the release run gave the same figures); the coverage figures
are estimates from random patterns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - 1.2 GHz grade
     - compact
     - wide-word
   * - chains, shift cycles a load
     - 980 to 983 flops, 983
     - 980 to 982 flops, 982
     - 980 or 981 flops, 981
     - 987 or 988 flops, 988
   * - scan test, 64 patterns
     - 0 mismatches in 524,800 bits
     - 0 in 524,800
     - 0 in 524,800
     - 0 in 528,576
   * - stuck-at faults
     - 232,048
     - 236,342
     - 233,204
     - 235,648
   * - coverage after the 64 patterns
     - 85.13%
     - 84.78%
     - 86.76%
     - 85.25%
   * - coverage after 65,600 patterns
     - 94.44%
     - 94.39%
     - 94.45%
     - 93.39%
   * - redundant, proved; not classified
     - 6,464; 0
     - 7,133; 0
     - 6,719; 0
     - 5,763; 0

Open
~~~~

- The items of 1.6 and earlier stay open.
- No commercial test pattern generator or fault simulator is installed,
  the coverage is an estimate from random patterns, and no coverage target
  is set. Transition faults are not graded.
- The SRAMs are not tested by the patterns, and the design has no memory
  test.
- No test tool has read the STIL files.
- The scan test's 64 patterns cannot tell release 1.4's yield rule from
  release 1.3's; the grading's 1,234 first-detecting patterns can (R42).

1.6
---

Release 1.6 of ``dunoon_mpp`` is commit ccecdf6. It adds the wide-word
derivative, release 1.5's compact derivative with the committed row in two
``fakeram7_256x256`` in place of four ``fakeram_256x128``, for the SoC's
memory plan with one 256-word SRAM type. It drops into release 1.5's slot
with the same die, pins, function, latencies and block rate, and meets every
target of the 1.0 GHz grade. Run 48 built it on a clean checkout and passed its
whole sign-off with the own checks, ``signoff run --release`` with nothing
pending, and its views and trial top, and rebuilt release 1.5's compact
derivative, the shipped grades, their mode header changes and the rehearsal
byte for byte, each signed off again.

Changes
~~~~~~~

- The row memory of the derivative, ``rtl_wide/mpp_row_memory.sv``, has the
  ports of the four-bank one. A word holds one block column's eight pixels,
  block column b in bank b mod 2 at address b >> 1, written once after the
  column's fourth row-return beat. A write that meets a read of its bank
  waits one cycle, and each bank keeps its own clock gate. ``make
  wide-source`` assembles the derivative's RTL from release 1.4's patched
  copy and the new module and writes its design description.
- ``make DERIVATIVE=wide`` builds it in ``build/flow_wide`` with
  ``flow/config_wide.mk`` and signs it off with
  ``signoff/dunoon_mpp_wide.toml``. Its views are in ``build/views_wide`` and
  its trial top in ``build/trial_wide``. The targets of the metal-only change
  refuse to run under it.
- Every file that names the SRAM takes the master from the level's
  ``SRAM_MASTER``: the derate in the constraints, the floorplan generator
  and its SRAM row, the SRAM grid, the floorplan and outline checks, the own
  checks, the power table, the pictures and the trial top. A master that
  matches no loaded cell stops the constraints. The shipped layouts are
  unchanged.
- The two SRAMs face one pin channel of 15.444 um, sized for the 742 nets
  that leave it, and the corridor east of the SRAM row is 12.798 um.
- The project's model of ``fakeram7_256x256`` serves every simulation of the
  derivative, and the SRAM write fault has a patch on it.
- A two-bank gating bench checks every bank clock edge and every row write,
  counts the writes that wait for a read on each bank, and has five fault
  patches. It runs on the ``workload``, ``bank`` and ``rows`` cases and on
  the final netlist.
- The spare plan of the derivative is ``flow/spare_plan_wide.txt``, 36
  groups on a 15 um grid over its own regions.
- CI runs the derivative's bench, coverage, mutants and gating faults, then
  its flow through placement with its checks, equivalence and early
  sign-off (``ci-wide``).
- The pin sheet of the derivative is ``doc/pin_sheet_wide.rst``, and the
  integration notes say what a top changes when it takes this macro in place
  of release 1.5's.

Figures
~~~~~~~

The derivative's figures are from the sign-off of run 47. Estimates rest on
the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact, 1.5
     - wide-word, 1.6
   * - die
     - 98.010 x 156.600 um, 15,348 um2
     - the same
   * - SRAMs
     - 4 x ``fakeram_256x128``, two channels of 7.992 um
     - 2 x ``fakeram7_256x256``, one channel of 15.444 um
   * - utilization at the start and routed
     - 69.74%, 73.13%
     - 69.52%, 73.29%
   * - setup at SS, hold at FF
     - +88.0 ps, +11.1 ps
     - +65.7 ps, +11.2 ps
   * - SRAM accesses per block
     - 2 reads, 2 writes
     - 1 read, 1 write
   * - power at TT (estimate)
     - 27.37 mW
     - 26.47 mW
   * - placed cells, SLVT
     - 30,613, 2.94%
     - 31,237, 1.05%
   * - spares
     - 432 in 36 groups, all free
     - 432 in 36 groups, all free
   * - IR drop, worst rail (estimate)
     - 0.82%
     - 0.82%

Open
~~~~

- The items of 1.5 and earlier stay open for the derivative too, but for
  those of the metal-only change, which it does not have.
- A row block whose framing breaks before its fourth beat writes nothing in
  the derivative, where the four-bank memory keeps its first word. No read
  within the row-return rules can see it, which rests on reasoning, not on a
  test.
- The derivative keeps the hold padding, since repairing only missed
  endpoints left 8.2 ps of hold at FF in sign-off (run 46).
- The sign-off's rtl check rests 4 of 24,839 compare points of the
  derivative on random cycles. The own equivalence check proves its final
  netlist in full.

1.5
---

Release 1.5 of ``dunoon_mpp`` is commit 94cf3a5. It adds the macro in the
compact outline, a derivative of the 1.0 GHz grade for the SoC's revised
slot of 98.10 x 156.96 um. It carries
release 1.4's function, laid out from its RTL, so the three registers of the
limit's bit 1 come from synthesis and every layer is new. It runs at 1.0 GHz
and meets every target of the 1.0 GHz grade. Run 44 built it on a clean
checkout and passed its whole sign-off with the own checks, ``signoff run
--release`` with nothing pending, and its views and trial top, and rebuilt
the shipped grades, their mode header changes and the rehearsal byte for
byte, each signed off again.

Changes
~~~~~~~

- ``make DERIVATIVE=compact`` builds the derivative from the patched RTL in
  ``build/flow_compact``, with ``flow/config_compact.mk``, its sign-off
  configuration ``signoff/dunoon_mpp_compact.toml``, its views in
  ``build/views_compact`` and its trial top in ``build/trial_compact``. The
  targets of the metal-only change refuse to run under it.
- The floorplan generator lays out the release outline and the compact one.
  In the compact outline each SRAM pin channel is cut to the distinct nets
  that leave it, 382 against 534 pins, which the generator counts from the
  netlist, so the channels are 7.992 um and a corridor of 9.666 um stays
  east of the SRAM row for the row-return logic.
- The derivative's pins are release 1.0's, moved onto the new edges by the
  rule of the specification, and ``scripts/pin_map.py`` writes them to
  ``flow/pins_compact.txt``, which the pin step reads through ``PIN_LIST``.
  ``make check-pin-lists`` holds the list to its rule.
- Its spares keep the kinds and rules of release 1.3 on a 15 um grid
  (``flow/spare_plan_compact.txt``, read through ``SPARE_PLAN_FILE``), 36
  groups and 432 cells. The spare check now holds the plan's share to 1 to 2%
  of the placed cells.
- Hold is repaired as in the 1.0 GHz grade, and the derivative's post-route
  ECO buffers each endpoint that its hold repair leaves under the margin
  (``ECO_HOLD_MEND``).
- The pin sheet of the derivative is ``doc/pin_sheet_compact.rst``, and the
  integration notes give its outline, views and trial top.

Figures
~~~~~~~

The derivative's figures are from the sign-off of run 42. Estimates rest on
the SRAM's typical-only view.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade, 1.4
     - compact, 1.5
   * - die
     - 111.186 x 177.660 um, 19,753 um2
     - 98.010 x 156.600 um, 15,348 um2
   * - utilization at the start and routed
     - 53.94%, 56.56%
     - 69.74%, 73.13%
   * - setup at SS, hold at FF
     - +79.5 ps, +10.0 ps
     - +88.0 ps, +11.1 ps
   * - power at TT (estimate)
     - 27.29 mW
     - 27.37 mW
   * - wire length
     - 188,609 um
     - 186,173 um
   * - placed cells, SLVT
     - 30,371, 1.72%
     - 30,613, 2.94%
   * - spares
     - 420 in 35 groups, 378 free
     - 432 in 36 groups, all free
   * - IR drop, worst rail (estimate)
     - 0.67%
     - 0.82%

Open
~~~~

- The items of 1.4 and earlier below stay open for the derivative too, but
  for those of the metal-only change, which it does not have.
- The derivative keeps the hold padding, since repairing only missed
  endpoints left 87 endpoints under 10 ps in sign-off (run 40).
- The compact trial top has 12.6 ps of hold at FF on the paths out of the
  macros against 34.6 ps in the release trial top, and took 1,123 hold
  buffers against 627. Its own tree clocks its registers 34.4 ps later, and
  that tree was not tuned.

1.4
---

Release 1.4 of ``dunoon_mpp`` is commit 15a97c2. A midpoint path now yields
when its rate plus the coder's 2-bit mode header exceeds the bit limit.
Releases 1.0 to 1.3 yield when the rate alone exceeds it. The cost of a path
that does not yield still leaves the header out, and forcing, fallback, the
timing of flags and costs, latencies, block rate, ports and pins are those
of release 1.3. The change is made in metal alone on release 1.3's routed
layouts in both grades, so the base layers of both grades are release
1.3's, cell for cell and place for place. Run 38 built it on a clean
checkout and passed, for each grade, the whole sign-off of the base and of
the change with both sets of own checks, ``signoff run --release`` on the
change, and the views and trial top of the change's layout. It also rebuilt
and signed off the rehearsal of release 1.3. The base layouts are
byte-identical to release 1.3's (run 35).

Changes
~~~~~~~

- The RTL, model and specification change is ``eco/mode_header_function.patch``,
  which make applies to a copy in ``build/mode_header/source``. The frozen
  RTL, model, testbench and cases of release 1.3 are unchanged, and ``make``
  still builds release 1.3's layouts.
- Two new testbench cases, ``header_arith`` with a boundary section at limits
  R - 1 to R + 2 for every reachable rate R, and ``header_random``, take the
  place of ``arith`` and ``random`` in the change's design description, whose
  expected output changes in 906 and 10 lines.
- Each grade's gate patch (``eco/mode_header.patch``,
  ``eco/mode_header_1g2.patch``) brings back bit 1 of the bit limit as three
  registers on spare flops, each on a leaf of its own clock gate and in a
  scan chain, and adds the bit to both yield comparators with a NOR2 and an
  inverter. Seven spares are used in each grade, none is freed, and 378 stay
  free.
- The metal-only stage takes ``new`` lines, which make a spare flop a register
  under its RTL name and stitch it into a scan chain, and ``connect`` lines,
  which move input pins of a cell of the layout.
- ``signoff/dunoon_mpp_mode_header.toml`` and
  ``signoff/dunoon_mpp_1g2_mode_header.toml`` sign the change off against the
  patched RTL, with the base layers, pins and outline frozen and goals on the
  cells and nets that the patch may touch. ``make signoff`` signs off the
  base and the change of its grade and runs both sets of own checks.
- The own checks read the patch: the spare check accepts the spares that it
  uses and the cells that it frees, the count compares the change's DEF with
  the base's, and the proof runs against the patched RTL, and against the
  release RTL, where it must fail.
- The views are those of the change's layout. The LEF is the same text as
  release 1.3's, the spare list gives each spare's state, and the pin sheets
  move by 0.1 ps at most.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from the sign-offs of runs 36 (1.0 GHz) and 37 (1.2 GHz),
which run 38 rebuilt byte for byte. Estimates rest on the SRAM's
typical-only view.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.3
     - 1.0 GHz, 1.4
     - 1.2 GHz, 1.3
     - 1.2 GHz, 1.4
   * - setup at SS
     - +79.6 ps
     - +79.5 ps
     - +26.7 ps
     - +26.7 ps
   * - hold at FF
     - +10.0 ps
     - +10.0 ps
     - +11.3 ps
     - +11.3 ps
   * - power at TT (estimate)
     - 27.29 mW
     - 27.29 mW
     - 31.36 mW
     - 31.36 mW
   * - wire length
     - 188,489 um
     - 188,609 um
     - 189,525 um
     - 189,640 um
   * - cells added, removed, resized, moved against 1.3
     - the base
     - 3, 3, 0, 0 (the renamed spare flops)
     - the base
     - 3, 3, 0, 0
   * - nets rerouted
     - the base
     - 23
     - the base
     - 20
   * - free spares, farthest logic cell from a free scan flop
     - 420, 12.96 um
     - 378, 19.76 um
     - 420, 12.96 um
     - 378, 19.73 um

Every other target of release 1.3 holds in both grades.

Open
~~~~

- The items of 1.3 and earlier below stay open, except that a new register
  on a spare flop can now be named by a patch.
- The scan capture of the three new registers is not simulated, as for the
  base.
- Groups g18 to g20 have no free scan flop left, so 913 (1.0 GHz) and 985
  (1.2 GHz) logic cells lie more than 15 um from a free one.

1.3
---

Release 1.3 of ``dunoon_mpp`` is commit e2bb38f. It puts 420 spare cells for
metal-only changes into the base layers of both grades, and adds a stage that
makes such a change on a routed layout. The RTL, function, outline, signal
pins, LEF abstract, latencies and block rate are those of release 1.2. Run 35
built it on a clean checkout and passed, for each grade, the whole sign-off
with the own checks and ``signoff run --release`` with nothing pending, built
each grade's views and trial top, and rebuilt and signed off the rehearsal of
a metal-only change on the 1.0 GHz grade with the frozen check. Its layouts
are byte-identical to those of runs 33 (both grades) and 34 (the rehearsal),
whose figures are given below. Release 1.2 (commit 3cd1729) stays buildable
from its commit.

Changes
~~~~~~~

- 35 spare groups on an 18 um grid, each with a scan flop, an XOR2, two
  inverters, an AOI22, an OAI22, two NAND2, two NOR2, a buffer and a tie
  cell, inserted after the first global placement, fixed and dont_touch, with
  inputs tied low and outputs open. The specification's section Spare cells
  gives the plan. The scan chains and the clean-up after the tree leave them
  out, and the placed-design check leaves out their tied clock pins.
- Own checks on the final layout: the spares against their plan (kinds,
  ties, open outputs, distance to every logic cell) and by stage, each with
  planted faults that must fail it.
- ``make eco-metal PATCH=eco/NAME.patch``: a gate patch applied to a grade's
  routed database by its connections alone, with incremental routing,
  extraction, timing of every touched pin and the final files and GDS of a
  flow variant. ``eco/README.rst`` gives the patch lines, and the integration
  notes the procedure for a change of the RTL.
- ``eco/rehearsal.patch`` with ``signoff/dunoon_mpp_rehearsal.toml``: a change
  that keeps the function, signed off with the base layers, pins and outline
  frozen against the base's final DEF (``make rehearsal-signoff``).
- Every net between a port and its buffer is dont_touch after the second
  global placement, and an input that lost its buffer gets one again. In the
  1.2 GHz grade, repair after the tree had left ``rst_n`` driving logic
  without a buffer (run 32).
- The post-route ECO times with the constraints written after global route,
  as the final report does. It had read 3.2 ps more hold on input ports than
  the final report in release 1.2's run 28, because it chose the port
  budgets' reference register before any parasitics were read.
- The views carry ``spares.txt``, the list of every spare with its place and
  tie net, and the pictures include the spare groups (``runs/spares.png``).

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from the sign-off of run 33 unless the row says otherwise.
Estimates rest on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.2
     - 1.0 GHz, 1.3
     - 1.2 GHz, 1.2
     - 1.2 GHz, 1.3
   * - setup at SS
     - +68.0 ps
     - +79.6 ps
     - +29.2 ps
     - +26.7 ps
   * - hold at FF
     - +9.3 ps
     - +10.0 ps
     - +10.3 ps
     - +11.3 ps
   * - scan shift setup at SS
     - +5.48 ns
     - +5.59 ns
     - +5.61 ns
     - +5.61 ns
   * - power at TT (estimate)
     - 27.28 mW
     - 27.29 mW
     - 31.43 mW
     - 31.36 mW
   * - placed cells
     - 30,301
     - 30,371
     - 30,726
     - 31,129
   * - utilization, routed
     - 56.4%
     - 56.6%
     - 56.7%
     - 56.9%
   * - hold buffers
     - 3,093
     - 2,854
     - 2,773
     - 2,725
   * - SLVT
     - 2.88%
     - 1.72%
     - 7.56%
     - 7.49%
   * - IR drop, worst rail (estimate)
     - 0.63%
     - 0.67%
     - 0.89%
     - 0.68%

Every other target of release 1.2 holds in both grades: the port budgets with
the port registers in the clocks check's window, clock slew, latencies of 11
and 17 cycles, a block every 6 cycles, at most 21 and 19 loads on a broadcast
register, signals on M1 to M7, the cell ceiling and the outline. The signal
pins are those of release 1.0, and both grades' LEF files are the same text
as release 1.2's. The clock insertion delay moved (the pin sheets). The spare
cells draw 0.4 uW, all leakage.

Open
~~~~

- The items of 1.2 and 1.1 below stay open.
- The router's extraction and timer read less slack than sign-off on long or
  joined nets, so the flow's and the metal-only stage's figures are on the
  safe side of sign-off's (``runs/13_spares.rst``).
- Five spare groups stand where the placer puts no logic.
- The metal-only flow was rehearsed on the 1.0 GHz grade alone, and a new
  register on a spare flop cannot yet be renamed by a patch.

1.2
---

Release 1.2 of ``dunoon_mpp`` is commit 3cd1729. It adds a 1.2 GHz speed grade
(period 833 ps) beside the 1.0 GHz grade of release 1.1, in the same outline,
with the same signal pins and LEF abstract, the same RTL, function, latencies
and block rate, and the same delays outside the macro at every port. An
encoder that runs at 1.2 GHz can place it in the slot of the 1.0 GHz grade. Run
30 built both grades on a clean checkout and passed, for each, the whole
sign-off with the own checks (``make signoff``, ``make GRADE=1g2 signoff``) and
``signoff run --release``, with nothing pending, and built each grade's views
and the 1.2 GHz grade's trial top. The 1.0 GHz grade's final DEF and GDS are
byte-identical to release 1.1's, and the 1.2 GHz grade's to those of run 23,
whose whole sign-off is run 27.

Changes
~~~~~~~

- The 1.2 GHz grade: ``flow/config_1g2.mk``, ``design_1g2.json``,
  ``signoff/dunoon_mpp_1g2.toml`` with the locked limits of the grade, and
  ``make GRADE=1g2`` for every target. It is synthesized at 833 ps and laid out
  with the 1.0 GHz grade's settings.
- ``constraints/func.sdc``, ``constraints/views.sdc`` and the trial top's
  constraints take the period from ``CLOCK_PERIOD_PS``, which each grade sets.
- The bank gating bench also runs on the final netlist of each grade, as an own
  check, with a fault that holds one bank's gate open.
- ``make stage-timing`` and ``make paths-of`` time a layout after each stage
  and on the grade's known risks, and another layout at this grade's period.
- CI builds the 1.2 GHz grade through placement, with its equivalence check and
  early sign-off.

1.2 GHz grade against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from the sign-off of run 27 unless the row says otherwise.
Estimates rest on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Run 27
   * - setup at SS, function
     - no violation at 833 ps, 5% OCV, 10% on the SRAM, 30 ps uncertainty
     - +29.2 ps, TNS 0
   * - hold at SS and FF, function and shift
     - no violation, 10 ps uncertainty, 10 ps post-route margin in the flow
     - +10.3 ps at FF
   * - scan shift
     - 100 MHz
     - +5.61 ns setup at SS
   * - port budgets
     - ``src_`` 400, ``md_`` 450, ``row_`` 500, ``rc_`` 550 ps outside
     - met, port registers within 14.1 ps of the mean clock arrival
   * - clock
     - slew at most 60 ps
     - 29.0 ps, skew 28.0 ps, latency 214.7 ps at SS
   * - power
     - at most 33.0 mW on the sustained workload at TT
     - 31.4 mW (estimate)
   * - block rate, latencies
     - at most 8 cycles a block, 12 to the sample, 23 to the costs
     - 6, 11 and 17 cycles, on the RTL and on both netlists at 833 ps
   * - cells
     - at most 52,000
     - 25,658 synthesized, 30,726 placed
   * - die area, pins, layers
     - the 1.0 GHz grade's outline and pins; signals on M1 to M7
     - 19,753 um2, 56.7% utilization routed; the same LEF; nothing above M7
   * - static IR drop
     - 3% per rail
     - 0.89% on ``VDD``, 0.75% on ``VSS`` (estimate)
   * - equivalence
     - final netlist equal to the RTL
     - proved by the own check; the sign-off's equiv and rtl checks pass
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 100% and 100%; 29 of 30 and 19 of 20
   * - own checks
     - scan shift, four-state reset, bank clock gating on RTL and netlist, Vt
       mix, outline, broadcast loads, equivalence
     - all pass; SLVT 7.56% of the logic cells, at most 19 loads a broadcast
       register
   * - hand-off views
     - checked against the netlist and the DEF
     - pass; trial top of two copies at 833 ps with every slack positive

The 1.0 GHz grade's figures are those of release 1.1 (run 20), given below.
Power on the sustained workload at TT is 31.4 mW against 27.3 mW for the 1.0
GHz grade: all that switches scales with the clock, and the 6.00 mW stated for
the SRAMs does not. ``runs/11_grade_1g2.rst`` gives it by group.

Open
~~~~

- The items of 1.1 below stay open in both grades.
- The 1.2 GHz grade's clock insertion delay is 4 to 11 ps less than the 1.0
  GHz grade's at SS and 4 to 8 ps less at FF. A top must take every view from
  one grade's folder.
- The grade's worst paths run from ``rst_n`` to clock-gate enables and to
  free-running control registers that the tree clocks early. No register is
  skewed on purpose.
- The hold repair pads endpoints that already meet its margin. Repairing only
  missed endpoints would save about 1,465 buffers and 0.39 mW in the 1.2 GHz
  grade, but left 6.9 ps of hold at FF, so it is not used.

1.1
---

Release 1.1 of ``dunoon_mpp`` is commit 3483d12. It lowers the power on the
sustained workload and drops into the place of 1.0: the outline, every
signal pin's shape, the function, the latencies and the block rate are
those of 1.0. Run 21 built it on a clean checkout and passed ``make
signoff``, ``make views RUN=21`` and ``signoff run signoff/dunoon_mpp.toml
--release``, each with nothing pending. Its final DEF and GDS are
byte-identical to those of run 20, the whole sign-off of commit d074c58,
whose figures are given below. The hand-off package has the files of 1.0,
and all 811 pins of its LEF equal those of 1.0's.

Changes
~~~~~~~

- Each SRAM bank has a clock gate enabled by its chip enable, so its clock
  pin toggles only in the cycles that access it (about one in six) and in
  scan shift.
- The force copies after l5 of the RGB and YCoCg paths and the column
  counters of both row sides, 76 registers that loaded once a block on the
  free clock, are behind clock gates of their own. The design has 276 clock
  gates, and 107 of its 7,840 registers run on the free clock.
- After the clock tree is built, each scan chain is stitched again within
  its band, leaf by leaf of the tree. A hop between two leaves needs hold
  buffers, and these switch with the data in functional mode. Hold buffers
  on scan hops fell from 2,495 to 540. The chain ends stay at the port
  buffers, and the chains' order differs from 1.0's.
- The floorplan keeps the core width of the RTL freeze, and every signal
  pin is placed from a list of 1.0's final pins (``flow/pins_release.txt``).
- The clock insertion delay at the clock pin is 11 to 14 ps less at SS and
  3 to 5 ps less at FF (the pin sheet).
- A testbench of the bank clock gates runs in CI and the own checks.

Power
~~~~~

The sign-off's power check on the sustained workload at TT, by cell group.
The figures are estimates, because the SRAM has a typical-only view, and
they leave out glitch power. Both totals include the 6.00 mW that the
specification's limits state for the four SRAMs in the IR analysis.

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - 1.0 (run 13)
     - 1.1 (run 20)
   * - SRAM macros, Liberty
     - 11.43
     - 2.30
   * - SRAM power stated for the IR analysis
     - 6.00
     - 6.00
   * - registers
     - 9.62
     - 9.53
   * - logic
     - 4.08
     - 4.00
   * - clock buffers and gates
     - 3.72
     - 3.48
   * - hold buffers
     - 0.87
     - 0.68
   * - repair and port buffers
     - 1.38
     - 1.29
   * - total
     - 37.09
     - 27.28
   * - of it leakage
     - 0.56
     - 0.56

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from the sign-off of run 20 unless the row says otherwise.
Estimates rest on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Run 20
   * - power
     - at most 29.5 mW on the sustained workload at TT
     - 27.3 mW (estimate)
   * - setup at SS, function
     - no violation at 1.0 GHz, 5% OCV, 30 ps uncertainty; at least 20 ps
     - +68.0 ps, TNS 0
   * - hold at SS and FF, function and shift
     - no violation, 10 ps uncertainty
     - +9.3 ps at FF
   * - scan shift
     - 100 MHz
     - +5.48 ns setup at SS
   * - port budgets
     - ``src_`` 400, ``md_`` 450, ``row_`` 500, ``rc_`` 550 ps outside
     - met, port registers within 13.8 ps of the mean clock arrival
   * - clock
     - slew at most 60 ps
     - 28.4 ps, skew 22.4 ps, latency 219.2 ps at SS
   * - slew, capacitance, fanout
     - Liberty's and the SDC's limits
     - no violation
   * - block rate, latencies
     - at most 8 cycles a block, 12 to the sample, 23 to the costs
     - 6, 11 and 17 cycles
   * - cells
     - at most 52,000
     - 25,124 synthesized, 30,301 placed
   * - die area
     - 19,750 to 19,757 um2
     - 19,753 um2 (111.186 x 177.660 um), 56.4% utilization routed
   * - pins and layers
     - those of 1.0; signals on M1 to M7
     - every pin shape equal to 1.0's; nothing above M7
   * - static IR drop
     - 3% per rail
     - 0.63% on ``VSS``, 0.61% on ``VDD`` (estimate)
   * - DRC, LVS
     - no error beyond a stock block's
     - no DRC or router violation, LVS clean; the deck checks a sample of
       windows by its design
   * - equivalence
     - final netlist equal to the RTL
     - proved with ``scan_en`` at 0 by the own check; the sign-off's rtl
       check leaves 4 of 24,677 compare points to 20,000 random cycles
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 100% and 100%; 29 of 30 and 19 of 20
   * - own checks
     - scan shift, four-state reset, bank clock gating, Vt mix, outline,
       broadcast loads, equivalence
     - all pass; SLVT 2.88% of the logic cells, at most 21 loads a
       broadcast register
   * - hand-off views
     - checked against the netlist and the DEF
     - pass; trial top of two copies with every slack positive, views
       within 0.7 ps of flat timing

Open
~~~~

- The SRAM figures are estimates, as in 1.0.
- Two mutants survive, the same two as in 1.0, neither visible at the ports.
- No test patterns have been generated, so the scan capture cycle is not
  simulated, and the new gates' test enables are checked in shift alone.
- The gated SRAMs keep their read data until their next clock edge, so the
  SRAM model shows read data used a cycle late only where the bank is
  written in between.
- The SRAMs' write data follows the row return on every beat, written or
  not (0.15 mW in its drivers and nets), and is not held still while a
  bank is idle.
- The sign-off's DRC checks a sample of the die's windows in each run.

1.0
---

Release 1.0 of ``dunoon_mpp`` is commit 886313e, built and signed off on a
clean checkout in run 13. The macro is the midpoint-prediction and fallback
trial-coding path at eight lanes, hardened for the ASAP7 kit at 1.0 GHz
with four ``fakeram_256x128`` SRAMs. Every result below comes from that one
build: ``make signoff``, ``make views RUN=13`` and ``signoff run
signoff/dunoon_mpp.toml --release``, each of which passed with nothing
pending.

Delivered
~~~~~~~~~

``make views RUN=13`` writes the hand-off package into ``build/views`` and
lists every file with its size and SHA-256 in ``MANIFEST``. The package is
not committed. The same commit rebuilds it, and the final DEF and GDS of run
13 are byte-identical to those of run 12.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dunoon_mpp.gds``
     - final GDS, top cell ``dunoon_mpp``, write times cleared
   * - ``dunoon_mpp.lef``
     - abstract, M1 to M7 blocked, M8 and M9 open between the macro's straps
   * - ``dunoon_mpp_SS.lib``, ``dunoon_mpp_TT.lib``, ``dunoon_mpp_FF.lib``
     - timing models, one corner a session; SS and FF are estimates
   * - ``dunoon_mpp.v``
     - final netlist, scan chains stitched
   * - ``dunoon_mpp_SS.spef``, ``dunoon_mpp_TT.spef``, ``dunoon_mpp_FF.spef``
     - extracted parasitics, one extraction, since the kit has one RC set
   * - ``dunoon_mpp_func.sdc``, ``dunoon_mpp_shift.sdc``
     - mode constraints for timing the macro at the top
   * - ``pin_sheet.rst``
     - pin groups, supply straps and clock insertion delay, equal to
       the sheet in the integration notes
   * - ``check.rpt``, ``MANIFEST``
     - result of the view check, and the list of files

The documents that go with it are the specification, the interface
specification, the integration notes with the pin and latency sheet, and
the verification document, all in ``doc/``.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from the sign-off of run 13 unless the row says otherwise.
Estimates rest on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Run 13
   * - setup at SS, function
     - no violation at 1.0 GHz, 5% OCV, 30 ps uncertainty
     - +79.5 ps, TNS 0
   * - hold at SS and FF, function and shift
     - no violation, 10 ps uncertainty
     - +9.5 ps at FF
   * - scan shift
     - 100 MHz
     - +5.51 ns setup at SS
   * - port budgets
     - ``src_`` 400, ``md_`` 450, ``row_`` 500, ``rc_`` 550 ps outside
     - met, port registers within 7.5 ps of the mean clock arrival
   * - clock
     - slew at most 60 ps
     - 23.8 ps, skew 22.4 ps, latency 232.5 ps at SS
   * - slew, capacitance, fanout
     - Liberty's and the SDC's limits
     - no violation
   * - block rate, latencies
     - at most 8 cycles a block, 12 to the sample, 23 to the costs
     - 6, 11 and 17 cycles
   * - cells
     - at most 52,000
     - 25,403 synthesized, 32,058 placed
   * - die area
     - 19,750 to 19,757 um2
     - 19,753 um2 (111.186 x 177.660 um), 57.1% utilization routed
   * - pins and layers
     - ``src_`` west, the rest east, on M4 and M6; signals on M1 to M7
     - as specified
   * - static IR drop
     - 3% per rail
     - 0.64% on ``VSS``, 0.51% on ``VDD`` (estimate)
   * - power
     - none
     - 37.1 mW on the sustained workload at TT (estimate)
   * - DRC, LVS
     - no error beyond a stock block's
     - no DRC or router violation, LVS clean; the deck checks a sample of
       windows by its design, and the kit has no antenna rules
   * - equivalence
     - final netlist equal to the RTL
     - proved with ``scan_en`` at 0
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 100% and 100%; 29 of 30 and 19 of 20
   * - own checks
     - scan shift, four-state reset, Vt mix, outline, broadcast loads,
       equivalence
     - all pass; SLVT 1.19% of the logic cells, at most 20 loads a
       broadcast register
   * - hand-off views
     - checked against the netlist and the DEF
     - pass; trial top of two copies with every slack positive (run 12)

Estimates
~~~~~~~~~

The SRAM has a typical Liberty view only. Every corner uses it with a
derate of 10%, so the slack of paths through the SRAMs, the SS and FF
timing models, the power and the IR drop are estimates.

Open
~~~~

- Two mutants survive, neither visible at the ports (Dunoon-MPP
  verification, section Coverage and mutants).
- No test patterns have been generated. The scan shift is simulated, the
  capture cycle is not, and the fault coverage is not known.
- In the trial top, hold into the macros at SS reads 1.7 ps better with the
  views than flat (run 12).
- The sign-off's DRC checks a sample of the die's windows in each run.
