Dunoon-MPP design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete
cases through the plan and reported the faults that they could show. The
plan was fixed as the table says, and every row names the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With one copy of step, force and predictor in each lane, loaded for
       block n at the end of c2 or c3, block n-1's group 7 is still in L5 in
       block n's c4. It is dequantized with block n's step and rebuilt with
       block n's predictor (R = 305 comes back as 705), and a forced block n
       closes the gates under block n-1's last three groups.
     - The copy that stage Lk uses is loaded at the end of c(k-1) from the
       previous stage's copy. The cost unit takes its own copy.
     - Testbench run ``overlap``: back-to-back blocks at the smallest spacing
       whose step, predictor and force differ, forced after unforced and the
       reverse, bit-exact on every ``md_`` field.
   * - R2
     - serious
     - The kit's SRAM model ORs each write into the old word, so the third
       block line reads the OR of the first two (511 then 512 reads back
       1023), and idle reads give X.
     - The project's own model overwrites, and scrambles its output on every
       cycle without a read. It serves every RTL and netlist simulation.
     - Testbench run ``rows``: a slice of three or more block lines whose
       returned rows differ bit by bit, on RTL and on the routed netlist.
   * - R3
     - serious
     - Four lanes put the last group at ``md_`` in c19, a sample latency of
       16 against 12, and one block per 12 cycles against 8.
     - ``LANES`` is 6 or 8. At eight lanes a regroup stage is added to all
       three paths, which keeps ``md_`` aligned with a sample latency of 11.
     - Every run prints both latencies, and the sustained run the block
       rate. The build at six lanes, the other legal value, runs the
       directed case ``l6_directed``.
   * - R4
     - serious
     - A configuration-valid flag behind a clock gate that opens only on
       packet beats is not cleared by the synchronous reset. A four-state
       run leaves it X, and a reset in mid-traffic leaves the old
       configuration live.
     - A register that reset clears is ungated or behind a gate that is open
       while ``rst_n`` is 0.
     - The four-state run after reset with no packet. Testbench run
       ``reset``: a block right after a reset in mid-traffic is dropped and
       flagged.
   * - R5
     - serious
     - The SAD reads source samples up to c8 + g, but the next block's beat
       0 replaces buffer slot 0 at the end of c8, so every group from 1 on
       would use the next block's source.
     - Each group's source samples travel with it from L1 to L7 on one
       delay line that the force never gates.
     - Testbench run ``source``: back-to-back blocks with unrelated source
       content, costs bit-exact.
   * - R6
     - minor
     - A second SRAM read cycle built as a two-cycle path loses the read
       data, which the SRAM holds for one cycle, and meets the delayed write.
     - A second cycle, if needed, is a register stage at the SRAM outputs.
     - Testbench run ``bank``: a row-return write to the bank being read in
       the same cycle.
   * - R7
     - minor
     - A dropped block in mid-line leaves the write column one behind the
       read column for the rest of the slice.
     - A dropped block still advances the read-side counters. Predictions
       below it are undefined until the next slice start, which restarts
       both counters.
     - Testbench run ``dropped``: an early block in mid-line, two more
       lines, then a new slice that must be bit-exact.
   * - R8
     - minor
     - Sizing the outline before the scan swap puts placed utilization near
       55.7% against 54%.
     - The outline is sized from the cells as placed at the start, with the
       scan flops.
     - The floorplan check in CI reports the utilization at the start of
       placement.

One suggestion was not taken in full. Fixing ``LANES`` at 6 was asked for,
because a cell count should not choose the lane count. ``LANES`` is the
sizing parameter of the requirements, and both remaining values meet the
block rate and both latency bounds, so it stays a choice between 6 and 8,
made once at the first synthesis and recorded for the mode decision.

Second review
-------------

A second review, made by reading the plan and the requirements, raised four
more cases. Three had been settled in the specification already, and each
now has a directed run. The fourth changed the design.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Row
     - Outcome
     - Failing case
     - Fix
     - Covered by
   * - R9
     - already handled
     - The plan fixes the fallback rate by the fallback step without a
       formula. At step 4, a predictor of 0 and a sample of 1023 give
       ``q = 64``, which needs 8 bits, while the obvious 11 - s gives 7.
       The rate could be read as 336, 384 or 396 bits, which moves the
       fallback cost by up to 3,840 at lambda 64.
     - The specification gives 11 bits at step 0, 12 - s at steps 1 to 10
       and 0 above, with no size prefix. This is the width of the largest
       quantized magnitude at each step.
     - Testbench run ``arith``, fallback-range section: both residual
       extremes at every fallback step. Model checks of the width at every
       step.
   * - R10
     - already handled
     - The midpoint rate uses the width of a component's largest residual,
       which is not defined. Residuals from -4 to +3 give 3 or 4 bits, and
       an all-zero component 0 or 1, so a flat block costs 12 or 60 bits
       and the yield against the bit limit can flip.
     - The specification defines the width as the least ``n`` for which
       every residual fits ``n``-bit two's complement, 0 when all are zero.
     - Testbench run ``arith``, residual-width section: residuals at -2^k
       and +2^k, their neighbours, all-zero components, and bit limits at
       and one below the rate.
   * - R11
     - already handled
     - No rule says that a block's four beats are consecutive. With beats at
       c0, c1, c2 and c7, group 6 would use the previous block's beat 3 and
       give wrong results with no error.
     - The interface requires four consecutive cycles. A gap breaks framing,
       so the block is dropped with ``md_error[0]`` and the late beats are
       stray.
     - Testbench run ``errors``, beat-gap section: a gap after each beat,
       beats at c0, c1, c2 and c7, and beats at every other cycle.
   * - R12
     - fixed
     - The effect of an illegal packet after a valid one is open. The
       specification kept the previous configuration, so a frame whose
       packet was illegal was coded at the previous frame's slice width and
       lambdas.
     - A packet that is not taken, because its slice width is illegal or
       its framing breaks, changes no field and clears the
       configuration-valid flag. Blocks are dropped with ``md_error[1]``
       until the next legal packet.
     - Testbench run ``errors``, lost-packet section: illegal and broken
       packets after a valid frame, each followed by dropped blocks and a
       legal packet. The section failed on the RTL before the fix.

The plan for the spare cells and the metal-only ECO of release 1.3 was
reviewed in the same way against the flow as built, and rows R13 to R17 are
its result.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R13
     - serious
     - Spares inserted after global placement meet the hook after the tree,
       which stitches every scan flop into a chain and deletes every buffer
       or inverter without a load. With dont_touch the step stops with an
       error, and without it the spare flops join the chains and the spare
       buffers and inverters are removed.
     - The steps that pick cells by kind skip spares by name. The ECO stage
       clears dont_touch only on the spares that a patch uses, and sets it
       again.
     - ``make check-spare-counts``: spares by kind after placement, after
       the tree and in the final layout (420 in 35 groups in each, runs 31
       to 33), seen to fail with one spare taken out. Chains keep 980 flops
       each.
   * - R14
     - serious
     - The placed-design check in CI reports every register clock pin that
       no clock reaches, tied ones included, so every spare flop fails the
       flow steps of CI in both grades.
     - The check leaves out the clock pins of spare flops by name, with its
       reason.
     - ``make checks`` passes with spares, and ``make check-placed-fault``
       fails on a tied register that is not a spare (CI, both grades).
   * - R15
     - serious
     - A rehearsal that joins the spare flop's clock to the nearest leaf net
       is likely to take another clock gate's leaf among 276 gates, so the
       register loads on the wrong cycles, and equivalence and the testbench
       fail on a change that was meant to keep the function.
     - The spare flop's clock joins a leaf of the original register's own
       clock gate or free-running branch, and the patch reader refuses any
       other clock net.
     - The rehearsal's own equivalence proof, sign-off's equiv, rtl and
       gatesim on its netlist (run 34), and a patch with another gate's
       leaf refused by ``make eco-metal-faults``. Equivalence fails when a
       NOR2 takes the NAND2's place (``make rehearsal-fault``).
   * - R16
     - serious
     - The frozen check opens an .odb start with the open tools, which
       cannot read the router's database, so the rehearsal's sign-off would
       fail by construction.
     - The start is the base's final DEF, and the configuration gives
       ``def``.
     - The rehearsal's frozen check passes with its figures (run 34).
   * - R17
     - serious
     - A rehearsal run by hand and recorded would break the rule that make
       rebuilds every layout, ECOs included, from a clean checkout with the
       patch in ``eco/``. Its configuration would also miss the 1.0 GHz
       grade's power goal of 29.5 mW, which is not among the locked limits,
       and the record check would have no rows for it.
     - The patch is in ``eco/``, a make target rebuilds and signs it off in
       the release run, the power goal is copied into its configuration,
       and its rows are written with ``--record``.
     - The rehearsal rebuilt and signed off from a clean checkout in the
       release run (run 35), with its rows written in run 34.

The plan for the mode header change of release 1.4 was reviewed in the same
way against the flow and the layouts of release 1.3, and rows R18 to R22 are
its result.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R18
     - serious
     - The locked bench reads ``tests/cases/NAME.*`` from the project's
       root, so cases that exist only in a build copy are never read, and
       the change is judged against the expected files of release 1.3.
       Blocks of ``arith`` sit on the new boundary, so ``arith`` fails. A
       thirteenth run would break the rule of twelve runs.
     - The change's cases stand in ``tests/cases`` under names of their own,
       and make generates them from the patched model. The change's design
       description keeps twelve runs, with the new cases in place of those
       they replace.
     - The change's function sign-off and ``make check-mode-header-cases``
       (run 36).
   * - R19
     - serious
     - A boundary case stated by the bit limit modulo 16 asks for rates that
       no block has, because every midpoint rate is 12 modulo 16.
     - The case is stated by rate, with limits from R - 1 to R + 2 for every
       reachable rate.
     - The boundary section of ``header_arith`` and ``make
       mode-header-boundary`` (run 36).
   * - R20
     - serious
     - Pointing the own proof at the patched RTL through ``RTL_FILES`` makes
       the base's synthesis stale, and the own checks rebuild the base from
       the patched RTL. The frozen start then changes, and the next patch
       names cells that no longer exist.
     - The change has variables and folders of its own, and make checks
       that the base is unchanged after the change's targets.
     - ``make mode-header``, which hashes the base's final DEF and GDS
       before the change and makes the base again afterwards, and the
       release run (run 38).
   * - R21
     - serious
     - The spare check fails on the changed layout. It finds used spares off
       their tie nets and freed cells on them, and using a group's only cell
       of a kind breaks the bound of 15 um.
     - The check reads the patch's used and freed cells. After a change the
       distance to the nearest free spare is reported as a figure.
     - ``check-spares`` with the patch and its planted faults (run 36).
   * - R22
     - serious
     - The new rule reads bit 1 of the limit, whose registers synthesis
       removed in all three stages, so a patch of the comparators alone
       cannot express the change.
     - Three new registers on spare flops, each on a leaf of its own clock
       gate, stitched into a scan chain in metal and named as synthesis
       names them. The patch format gains a ``new`` line for them.
     - The stage's ``new`` line and its faults, the change's own equivalence
       proof against the patched and the unpatched RTL, and sign-off's
       equiv and rtl checks (runs 36 and 37).

The work order of the compact derivative was reviewed against the project
before its layout. The faults found and their fixes are in the table, with
the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R23
     - serious
     - The release arrangement does not fit the compact core of 95.85 um.
       The SRAM row with two channels of 11.34 um ends 92.88 um from the
       core's west edge, and a row-return corridor of 5.4 um needs a core
       of 98.28 um, a die of about 16,100 um2.
     - Each channel is sized by the distinct nets that leave it, 382 rather
       than 534 pins, because facing SRAMs share their write data and each
       pair its address. The channels are 7.992 um and the corridor 9.666
       um.
     - The floorplan generator, which counts the nets from the netlist and
       stops on a corridor under 5.4 um, and the global and detailed routes
       of run 42 with no overflow and no violation.
   * - R24
     - serious
     - The shipped grades fix every pin at the shapes of
       ``flow/pins_release.txt``, which lie on the release die's east edge
       at 111.186 um, outside the compact die. Editing that list would move
       the pins of releases 1.0 to 1.4.
     - The derivative has a pin list of its own, derived from release 1.0's
       by a rule of the specification and generated by
       ``scripts/pin_map.py``, and the pin step reads it through
       ``PIN_LIST``.
     - ``make check-pin-lists``, which regenerates the list and gets
       release 1.0's list back from the rule on the release outline, with
       its fault; the floorplan check and the pin sheet of run 42; the
       releases rebuilt byte for byte (run 43).
   * - R25
     - serious
     - At the shipped 18 um pitch the compact regions hold 25 spare groups,
       300 cells or 0.99% of the placed cells, under the 1% of the
       specification, and ``flow/spare_plan.txt`` is an input of the
       shipped grades' placement.
     - A plan of its own at 15 um (36 groups, 1.43%), read through
       ``SPARE_PLAN_FILE``. The spare check holds the plan's share to 1 to
       2% of the placed cells.
     - The ``share`` item of ``check-spares`` and its ``sparse_plan`` fault
       (run 42).
   * - R26
     - serious
     - A derivative built like a grade would read ``rtl/``, which is
       release 1.3's RTL, and its targets would carry release 1.4's metal
       change, the shipped view folders and their patches.
     - A make variable of its own, ``DERIVATIVE``, under which synthesis,
       the proof and the RTL checks read the patched copy, the views and
       spares read the derivative's own final layout, and the targets of
       the metal change refuse to run.
     - Sign-off's rtl and equiv checks and the own equivalence proof
       against the patched RTL (run 42).
   * - R27
     - serious
     - The 1.0 GHz grade's design description runs ``arith`` and
       ``random`` with release 1.3's expected output, which release 1.4's
       function fails in 906 and 10 lines.
     - The derivative's sign-off reads the design description of the mode
       header change, whose twelve runs take ``header_arith`` and
       ``header_random`` in their place. The grade's faults are planted in
       ``rtl/`` and carried into the copy by its build.
     - Sign-off's bench, gatesim and faults (run 42).
   * - R28
     - moderate
     - The floorplan generator and the floorplan check hold the starting
       utilization to 54 +/- 1%, so the compact outline at 69.7% stops the
       flow.
     - An outline of fixed size reports its utilization and is held to the
       generator's estimate within 1%.
     - The floorplan check of run 42 and of CI.
   * - R29
     - minor
     - The order takes the hold padding for the largest block of area after
       the outline. In the 1.0 GHz grade's layout of run 33 the 2,854 hold
       buffers take 231 um2, 4.4% of the 5,204 um2 of standard cells,
       against 2,861 um2 of flops.
     - Hold is repaired as in the 1.0 GHz grade. Repairing only missed
       endpoints saved 1,359 cells and 110 um2, but left 87 endpoints under
       10 ps in sign-off, and a higher margin cost more than the padding.
     - Runs 39 to 42.

The work order of the wide-word derivative was reviewed against the
constraints, the Makefile's function and CI targets, the sign-off command's
design and bench rules, the fault patches and the macro views before its
RTL. Rows R30 to R34 are the faults found then. Rows R35 and R36 were found
while the derivative was built.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R30
     - serious
     - The SRAM derate in the functional, shift and view constraints names
       ``fakeram_256x128``, so with the wide macros it matches nothing. The
       placed check and the sign-off's constraint check fail, and the trial
       top's quiet lookup drops the 10% derate without a word.
     - Every constraint file, the floorplan generator, the grid, the
       checks, the pictures, the power table and the trial top take the
       master from the level's ``SRAM_MASTER``, ``fakeram_256x128`` by
       default. A master that matches no loaded cell stops the
       constraints.
     - The derivative's placed check, early and full sign-off (run 45); the
       same constraints failing on a master that does not exist; the
       shipped layouts rebuilt byte for byte.
   * - R31
     - serious
     - CI runs the function checks and the gating faults on ``rtl/`` and
       the mode header copy only, so the new row memory is never
       simulated, covered or mutated in CI, and no two-bank gating fault
       runs anywhere.
     - ``ci-wide`` runs the derivative's bench, coverage and mutants and
       its two-bank gating bench with the fault patches, then its flow
       through placement. The derivative's own checks run the gating bench
       on its RTL and final netlist.
     - CI on a clean clone.
   * - R32
     - serious
     - Release 1.5 already has twelve bench runs, the sign-off's maximum,
       so a run for the collision or for every locked case fails the
       design check.
     - The derivative keeps release 1.5's twelve runs. The collision is
       shown in the gating bench, which follows every row write and counts
       the writes that wait for a read on the locked ``bank`` case (block
       i's write against block i+3's read of column i+4).
     - ``check-gating`` (10 blocked writes on the ``bank`` case) and the
       faults ``wide_dropped_write`` and ``wide_late_write``.
   * - R33
     - serious
     - ``tests/faults/sram_or_write.patch`` edits the 256x128 model, which
       the derivative's bench never compiles, so the fault changes nothing
       and the faults check fails.
     - ``tests/faults/sram_or_write_wide.patch`` on the write of the
       256x256 model. The two RTL faults keep their patches, and their
       build remakes the derivative's RTL (``make wide-source``).
     - The derivative's faults check, all three failing the bench (run
       45).
   * - R34
     - serious
     - A design description copied from the patched copy names
       ``fakeram_256x128`` and lists the four-bank row memory, so the
       design check fails and the old row memory is simulated.
     - ``make wide-source`` writes the derivative's own description: the
       copy's files with ``rtl_wide/mpp_row_memory.sv`` in place of the
       four-bank module, ``fakeram7_256x256`` and the copy's twelve runs.
     - The derivative's design and bench checks (run 45).
   * - R35
     - minor
     - A block column is one word and the SRAM has no write mask, so a row
       block that breaks before its fourth beat writes nothing, where the
       four-bank memory and the model keep the word of its first two
       beats.
     - No change to the RTL. Within the row-return rules no read can see
       the difference (Row memory, Wide-word row memory), and the interface
       specification states it.
     - Reasoning only. No test reads a column after such a break.
   * - R36
     - moderate
     - The locked ``bank`` case meets a read and a write on bank 1 only, and
       the workload never, so a write that waits for a read on bank 0 is
       checked by no gating run.
     - The two-bank gating bench also runs the ``rows`` case, which meets
       four times on bank 0, and fails if none meets there.
     - ``check-gating`` (``gating-rows``) and the fault
       ``wide_late_write_rows``.

The plan of release 1.7 (test views, the scan test and the fault grading)
was read against the synthesis script, the mode header change, the clock
gate model, the chain stitching, the own checks and the Makefile before its
scripts were written. Rows R37 to R41 are the faults found then. Rows R42
to R45 were found while the scan test and the grading were built and run.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R37
     - serious
     - Synthesis removes registers that nothing reads, such as bit 0 of the
       bit limit and of both limit stages. Loaded by name, those RTL
       registers stay unknown, an unknown comparison reaches an ``if`` that
       turns it into a known value, and a good netlist fails or its bits
       are dropped.
     - The RTL registers are paired with the flops by synthesis's register
       record and the change's new lines; a removed register is held at 0
       and listed, and a flop with no register fails the test.
     - The scan test of each level (136 removed registers listed, no
       mismatch, run 50); the 1.0 GHz change's netlist tested with the
       base's record alone, which leaves its three new registers unpaired
       and fails (run 50).
   * - R38
     - serious
     - In a one-capture model the faults on scan inputs, ``scan_en``, its
       tree, the scan-hop buffers and the clock pins change nothing, about
       a quarter of all faults, yet each breaks the load or the unload;
       they would be reported as the largest test hole.
     - They are found by tracing the chains, the ``scan_en`` tree and the
       clock network in the netlist, credited to the shift and reported on
       lines of their own.
     - The hand-counted case (40 of 82 faults credited to the shift); the
       agreement runs, in which every sampled shift fault put into a
       shipped netlist fails the scan test (run 50).
   * - R39
     - serious
     - A fault simulator cannot tell a redundant fault from one that random
       patterns miss.
     - Redundant only where a satisfiability query on the one-capture logic
       is unsatisfiable, 10 s a query; a found pattern is kept and passes
       the scan test; the rest are "undetected, not classified".
     - The hand-counted case (3 redundant, 2 found); the grading of each
       level (no query without an answer, the found patterns pass the scan
       test, run 50).
   * - R40
     - moderate
     - A netlist defect found by the scan test would stay as a failing own
       check, which fails ``make signoff``, so no release could be done.
     - Such a defect is listed in ``signoff/pending`` under a key of its
       own with its figure, and in the overview's open items and the
       release notes as a defect of the release.
     - Not exercised: the scan test found no defect in any shipped netlist
       (run 50), so nothing is listed.
   * - R41
     - serious
     - A DEF ``SCANCHAINS`` section serves layout tools; test tools need a
       protocol with the scan ports, the ``scan_en`` setting, the shift and
       capture procedures and the chains, and prose is read by no tool.
     - A STIL protocol for each level, written from the chain data of the
       scan DEF and checked against it and the netlist, with a second STIL
       file that carries the scan test's patterns.
     - The STIL check in each level's views, and its two damaged files (an
       inversion flipped, a load one bit short) failing it. No test tool is
       installed, so no tool has read the files (R45).
   * - R42
     - moderate
     - The scan test's 64 random patterns pass the 1.0 GHz change's netlist
       against release 1.3's RTL as well as against the patched RTL: the
       two yield rules differ only when the rate is within 2 of the bit
       limit, which random states seldom give. The scan test alone would
       not notice a netlist of the wrong release.
     - The random patterns that first detect a fault in the grading (1,234
       in the 1.0 GHz grade) are run through the scan test of each level
       as well. The equivalence proof against the patched RTL, which fails
       against release 1.3's, stays the check of the function.
     - The 1,234 patterns of the 1.0 GHz grade fail its change's netlist
       against release 1.3's RTL with 2 mismatches on
       ``cost_unit.yield[0]``, and pass it against the patched RTL (run
       50).
   * - R43
     - minor
     - The tree stage stitches the chains again and rewrites the layout's
       chain record, so a scan test of a placed netlist against the record
       of a finished flow reads the wrong order.
     - CI's placed scan test reads the record of its own flow, which stops
       after placement; the final levels read the final record.
     - CI (``check-scan-placed``).
   * - R44
     - moderate
     - The SRAMs are clocked in every shift cycle with enables from the
       shifting registers, so their contents are lost and their read data
       at capture is unknown; their pins and the logic that only they
       observe are not tested, and the design has no memory test.
     - No change to the design. The bits are left out by structure, the
       faults are counted apart as SRAM-only, and the integration notes say
       that the SRAMs are not tested by these patterns.
     - The scan test and the grading of each level (240 flops left out a
       pattern; SRAM-only faults counted, run 50).
   * - R45
     - minor
     - The STIL files are written and checked by the project's own scripts,
       and no test tool has read them, so a construct that a tool reads
       otherwise (the ``!`` inversion marks in ``ScanCells``, the padding
       of the shorter chains) would go unseen.
     - None possible on this machine; stated as open in the overview's open
       items and the release notes.
     - Open.

The plan of release 1.8 (the memory test derivative) was read against the
row memory, the predictor, the SRAM model, the constraints, the sign-off
command's function rules, the CI lanes and the scan test and grading
scripts before the level was built. Rows R46 to R50 are the faults found
then. Rows R51 to R58 were found while the level was built, laid out and
signed off (run 52).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R46
     - serious
     - At a release the sign-off counts coverage and mutants on the level's
       main bench alone, whose twelve runs the wide-word derivative's cases
       take. With the test pins at 0 nothing reaches the controller, the
       compare, the bypass or the SRAM input selects, so the line, branch
       and control mutant bars would fail at the release though CI, which
       counts an extra bench, passes.
     - The twelve runs keep their cases and eleven of them run the memory
       test first, with good SRAMs and with the seven planted faults, an
       abort and a reset among them, with no exclusion and no kept module.
     - The level's sign-off with ``--release`` (run 52): 459 of 459 lines,
       171 of 171 branches, 29 of 30 mutants and 19 of 20 in control logic.
   * - R47
     - serious
     - The scan test and the grading decide left-out bits and SRAM-only
       faults from structure with no constant, and the scan test draws
       ``test_mode`` at random, so with a bypass the 240 ``row_pixels``
       flops stay left out and the SRAM-only count does not fall.
     - ``test_mode`` is held at 1 in every pattern of the level and carried
       through the cells when cones are traced, in the scan test, the STIL
       procedures and the fault simulator; the bypass stands before the
       bank select and the compare.
     - The level's scan test (no bit left out, 242 without the constant)
       and grading (SRAM-only faults 1,002 against 28,835 without the
       constant); the shipped levels' figures unchanged (run 52).
   * - R48
     - moderate
     - As first planned, CI ran the level's RTL alone, without the flow
       through global placement, the equivalence, the early sign-off and the
       floorplan check that every level gets, and the derivatives' lane
       already set CI's time.
     - The level gets the wide-word derivative's CI steps with its memory
       test bench, its bench check and its proof against the wide-word
       derivative, in a third lane with a patched copy in folders of its own.
     - CI on a clean clone (run 52).
   * - R49
     - moderate
     - The specification's lock held no limits of the level's name, so a
       copy made by the project would pass the lock check.
     - The level's limits are in the lock and included unchanged.
     - The sign-off's lock check (run 52).
   * - R50
     - serious
     - Both SRAMs are instances of one model, so a fault patched into the
       model sits in both, both fail bits rise, and "its SRAM and not the
       other's" fails for every fault.
     - The fault is planted from ``+sram_fault=KIND,N`` in the instance
       whose path contains ``memories[N]``, which holds in the RTL and the
       flat netlist alike, and every run checks both fail bits.
     - The memory test bench (each kind in each SRAM on the RTL, two on
       the final netlist) and the level bench's nine fault runs.
   * - R51
     - minor
     - A read that the SRAMs take at the edge where ``mbist_start`` falls is
       compared in the next cycle, so ``mbist_fail`` can still rise after
       the abort, where the first text said that it holds.
     - The specification says so: such a read is still compared.
     - The memory test bench's abort scenario.
   * - R52
     - moderate
     - The functional constraints name each port group, so the test pins
       would have had no budget and their paths would not have been timed.
     - The level reads its own file, which sources the shared one and adds
       550 ps for the test inputs and 450 ps for the outputs; the shipped
       levels keep theirs.
     - The sign-off's sdc and constrained checks (run 52); the view check
       fails a functional view written without them.
   * - R53
     - moderate
     - The path from ``test_mode`` through 512 bypass selects and the
       256-bit compare into ``mbist_fail`` came out as the block's worst,
       +33.0 ps at SS in sign-off.
     - Synthesis reads ``test_mode`` with 650 ps outside and layout with
       600 ps, margins of their own files; the sign-off keeps 550 ps.
     - The level's sign-off: +53.3 ps on that path, +41.9 ps worst at SS
       (run 52).
   * - R54
     - moderate
     - The compare reads and the test writes the 16 upper bits of each
       SRAM, so 776 nets leave the channel against 742, and the floorplan
       rule would widen it to 16.2 um and move bank 1.
     - The channel is held at 15.444 um, so both SRAMs stay where the
       wide-word derivative has them; global routing is a track short on
       five edges, which detailed routing clears.
     - The level's layout: no detailed routing violation, sign-off routing
       and drc pass (run 52).
   * - R55
     - minor
     - The scan shift, four-state and gating benches connect the block with
       ``.*`` and do not build with the test pins, and the gating faults
       patch the wide row memory, which the level does not read as it is.
     - The level's own checks build copies of those benches with the test
       pins held, made by a script that inserts lines at anchors, and carry
       the gating faults on the assembled sources; two faults are added.
     - The level's own checks: every check passes and every fault fails
       (run 52).
   * - R56
     - minor
     - The view check passed a fast-corner timing model written with both
       corners loaded, which carries fast delays under the slow corner's
       voltage.
     - The check requires the nominal voltages to rise from SS to TT to FF,
       and every input but the clock to have setup and hold arcs.
     - Copies of the level's views with the fault, failing the check.
   * - R57
     - minor
     - The level bench's memory test takes 22 to 93 s a run on the
       synthesized netlist, against under a second on the RTL, and the
       sign-off repeats every run on both netlists from four starts.
     - None needed: the sign-off's gate-level check passed in 846 s of the
       run (run 52).
     - The level's sign-off (gatesim).
   * - R58
     - minor
     - Some test logic is reached by no run in a way that a fault would
       show: SRAM 1's bypass bits, the reset term of the compare flag, the
       checkerboard's phase and the reload of the write phase. ``test_mode``
       is raised in the bench only for four compares.
     - No change to the design. The scan test and the grading observe the
       bypass in capture; the gaps are listed in the verification plan.
     - Open, listed.
