# Dunoon-MPP

Dunoon-MPP is the midpoint-prediction and fallback trial-coding path of a
VDC-M display stream encoder. Each 8x2 block of 10-bit RGB 4:4:4 video is
coded in three paths at once (midpoint prediction in RGB, midpoint
prediction in YCoCg-R, and fallback at a fixed step size), and the encoder's
mode decision receives each path's reconstruction, quantized residuals and
cost. It is hardened as one flat ASAP7 macro, `dunoon_mpp`, with four
256x128 SRAMs that hold the committed row above the block line, in two
speed grades: 1.0 GHz and 1.2 GHz. Both grades have the same RTL, outline,
signal pins, function, latencies and block rate, so either fits the same
slot of an encoder. A compact derivative of the 1.0 GHz grade carries release
1.4's function in an outline 22.3% smaller, for the SoC's revised slot, and a
wide-word derivative keeps that outline with two 256x256 SRAMs in place of the
four 256x128. A memory test derivative adds a built-in memory test of those
two SRAMs and their isolation in the scan test to the wide-word derivative.

![Placement of run 33 by unit: SRAM row along the north edge, the YCoCg, RGB and fallback paths from north to south, source port at the west, cost unit at the east](runs/placement.png)

The compact derivative (release 1.5) is laid out from release 1.4's RTL in
a die of 98.010 x 156.600 um (15,348 um2) inside the slot of 98.10 x 156.96
um, at 1.0 GHz and with every target of the 1.0 GHz grade. Its SRAM pin
channels are cut to the distinct nets that leave them (382 against 534 pins,
7.992 um against 11.34 um), which keeps a corridor for the row-return logic
beside the `row_` pins. Its pins are release 1.0's, moved onto the new edges
by a rule that `scripts/pin_map.py` applies, and its spares stand on a 15 um
grid. `make DERIVATIVE=compact ...` builds and checks it in folders of its
own, and run 42 signed it off (SIGNOFF PASS, `runs/17_compact.rst`).

Release 1.5 is commit 94cf3a5. On a clean clone of it, run 44 passed `make
DERIVATIVE=compact signoff` (SIGNOFF PASS and every own check) and `signoff
run signoff/dunoon_mpp_compact.toml --release` with nothing pending, built
the derivative's views and trial top, and passed `make signoff` for both
grades (base and mode header change) and `make rehearsal-signoff`. The
derivative's DEF and GDS equal run 42's, and every layout of release 1.4
rebuilt byte for byte (`runs/18_release_1_5.rst`).

The wide-word derivative (release 1.6) holds the committed row in two
`fakeram7_256x256`, for the SoC's memory plan with one 256-word SRAM type, in
the compact derivative's die with its pins, function, latencies and block
rate. Its row memory (`rtl_wide/mpp_row_memory.sv`) writes one 240-bit word
for each block column, after the column's fourth row-return beat, and reads
one word a block, so the SRAMs see half the accesses. The two SRAMs face one
pin channel of 15.444 um for the 742 nets that leave it, and the corridor
east of them widens to 12.798 um. Every file that names the SRAM takes the
master from the level's `SRAM_MASTER`. `make DERIVATIVE=wide ...` builds and
checks it, and run 47 signed it off (SIGNOFF PASS, `runs/19_wide.rst`).

Release 1.6 is commit ccecdf6. On a clean clone of it, run 48 passed `make
DERIVATIVE=wide signoff` (SIGNOFF PASS and every own check) and `signoff run
signoff/dunoon_mpp_wide.toml --release` with nothing pending, built the
derivative's views and trial top, and passed `make DERIVATIVE=compact
signoff`, `make signoff` and `make GRADE=1g2 signoff` (base and mode header
change) and `make rehearsal-signoff`. The wide-word derivative's DEF and GDS
equal run 47's, and every layout of releases 1.4 and 1.5 rebuilt byte for
byte (`runs/20_release_1_6.rst`, `doc/release_notes.rst`). Its layout
pictures are `runs/*_wide.png`.

Release 1.7 adds test views and a simulated scan test to the four shipped
layouts and changes none of them: the 1.0 GHz and 1.2 GHz grades with the
mode header change, the compact derivative and the wide-word derivative.
Each level's views gain a scan DEF (`dunoon_mpp.scandef`), a STIL test
protocol (`dunoon_mpp.stil`) and the scan test's 64 patterns with their
expected responses (`dunoon_mpp_patterns.stil`), written from the final
netlist and chain record and checked against both. The scan test loads
random patterns serially through `scan_in`, captures once with `scan_en` at
0 and unloads through `scan_out` on each final netlist in the simulator,
and compares every captured bit and output with the level's RTL; it runs
in each level's own checks, so `make signoff` runs it. A stuck-at fault
grading of its patterns and 65,536 more random ones, by a fault simulator
of the project's own with a satisfiability solver for the undetected
faults, estimates the coverage of each level (`make fault-grade`). The
results are in the integration notes (Scan) and `runs/21_scan_test.rst`.

Release 1.7 is commit e388ada. On a clean clone of it, run 51 passed `make
signoff` and `make GRADE=1g2 signoff` (base and mode header change, SIGNOFF
PASS and every own check, the scan test among them), `make
DERIVATIVE=compact signoff` and `make DERIVATIVE=wide signoff` (SIGNOFF PASS
and every own check), built and checked the four view packages with their
scan DEF and STIL files, and ran the fault grading and its agreement on the
four levels with the figures of run 50. Every final DEF and GDS equals
release 1.6's (`runs/22_release_1_7.rst`, `doc/release_notes.rst`).
The 1.0 GHz grade's two sign-offs ran before the specification lock was
placed beside the clone, so their `lock` check was not applicable; `signoff
run --only lock` passed for both configurations on the same clone, and the
other four sign-offs ran with it.

The memory test derivative (release 1.8), `dunoon_mpp_wide_mbist`, is the
wide-word derivative with a March C- memory test of both SRAMs at the
functional clock (5,121 cycles, 5.121 us at 1.0 GHz, all 256 words and all
256 bits, solid and checkerboard backgrounds), a bypass that stands in for
the SRAM read data while `test_mode` is 1 and SRAM enables held off in scan
shift, and five test pins on the east edge (`test_mode`, `mbist_start`,
`mbist_done`, `mbist_fail[1:0]`). With the test pins at 0 its function is the
wide-word derivative's, which the equivalence tool proves from reset. Its RTL
is the wide-word derivative's assembled sources with `rtl_mbist/` patched in,
and its bench is the locked testbench with added lines only, made by
`scripts/wide_mbist_bench.py`. `make DERIVATIVE=wide_mbist ...` builds and
checks it in folders of its own. Run 52 laid it out in the compact slot with
the wide-word derivative's SRAM places and signed it off (SIGNOFF PASS, setup
+41.9 ps at SS, hold +11.0 ps at FF, 26.72 mW at TT, an estimate), with every
own check, its views and trial top, and graded its faults: no scan flop is
left out with `test_mode` held at 1, and the stuck-at coverage estimate is
85.61% after 64 patterns and 94.35% after 65,600 (`runs/23_wide_mbist.rst`).
Release 1.8 is commit 364e712. On clean clones of it, run 53 passed `make
DERIVATIVE=wide_mbist signoff` (SIGNOFF PASS and every own check, the memory
test bench and the scan test among them) and `signoff run
signoff/dunoon_mpp_wide_mbist.toml --release` with nothing pending, built and
checked the level's views and trial top, and ran its fault grading and
agreement with run 52's figures. It passed `make signoff`, `make GRADE=1g2
signoff`, `make DERIVATIVE=compact signoff` and `make DERIVATIVE=wide
signoff` (SIGNOFF PASS and every own check), and every final DEF and GDS
equals release 1.6's; the new level's equal run 52's
(`runs/24_release_1_8.rst`).

The broadcast report and the clone step after placement read one set of
registers, named by stem (`*step*`, `*force*`, `*pred_*`, `valid_east`), so
that it holds every step, force and predictor register and every copy of
them: 2,032 registers in each level. Run 54 rebuilt every level from commit
dbb0cc8 with that set, found no register above 32 leaf loads and no clone to
place, and signed each level off again with its own checks, every DEF and
GDS equal to its release's. The most loaded registers are the lanes' upper
L4 step copies: 27 loads in the 1.0 GHz grade, 30 in the 1.2 GHz grade, 27
in the compact and wide-word derivatives and 26 in the memory test
derivative (`runs/25_broadcast_set.rst`). A planted case with 33 more loads
on an upper step copy must fail the report (`make check-broadcast-fault`,
in the own checks and in CI).

![Placement of the memory test derivative, run 52, by unit: the wide-word SRAMs around one channel, the test logic and the row memory under the channel's mouth, the test pins on the east edge beside clk](runs/placement_wide_mbist.png)

![Placement of the compact derivative, run 42, by unit: the SRAM row with narrower channels, the corridor at the north-east with the row-return logic, the paths below](runs/placement_compact.png)

Release 1.4 makes a midpoint path yield when its rate plus the coder's 2-bit
mode header exceeds the bit limit (releases 1.0 to 1.3 yield when the rate
alone exceeds it). The change is made in metal alone on release 1.3's routed
layouts in both grades: three spare flops become the registers of bit 1 of
the bit limit, which synthesis had removed, and four spare gates add that bit
to both yield comparators. The RTL in `rtl/` stays release 1.3's, and the
RTL and model change is `eco/mode_header_function.patch`, which make
applies to a copy; the specification states release 1.4's rule. `make signoff` signs off the base and the
change of a grade (`eco/README.rst`, `runs/15_mode_header.rst`).

Release 1.3 put 420 spare cells for metal-only changes into the base layers
of both grades: 35 groups of a scan flop, XOR2, two inverters, AOI22, OAI22,
two NAND2, two NOR2, a buffer and a tie cell, on an 18 um grid, inserted after
the first global placement so that placement, the tree and repair work around
them. `make eco-metal PATCH=eco/NAME.patch` makes a change in metal alone on a
grade's routed layout, and `eco/rehearsal.patch` rehearses it on the 1.0 GHz
grade: `predictor.mean_q[5]` and its D cone move onto a group 11.7 um away,
and `make rehearsal-signoff` rebuilds and signs that off with the base
layers, pins and outline frozen (run 34, SIGNOFF PASS). The rehearsal is not a
release.

Release 1.4 is commit 15a97c2. On a clean clone of it, run 38 passed `make
signoff` for both grades, which signs off the base and the change with SIGNOFF
PASS and runs both sets of own checks, and `signoff run ... --release` on the
change of both grades, with nothing pending. It rebuilt the rehearsal and
signed it off, and built the views and trial tops of both grades from the
changed layouts. The base layouts are byte-identical to release 1.3's, and
the changed ones to those of runs 36 and 37. `runs/16_release_1_4.rst`
records the release run, and `doc/release_notes.rst` lists the changes.

Release 1.3 is commit e2bb38f (run 35), release 1.2 commit 3cd1729 (run 30), release 1.1 commit 3483d12 (run 21)
and release 1.0 commit 886313e (run 13); each stays buildable from its commit.
The RTL was frozen at commit b264636 with `LANES` = 8; one change followed for
review case R12, and two for the power of release 1.1. Releases 1.2 and 1.3
needed none, and release 1.4 changes it by a patch on a copy. The outline is that of the RTL freeze: a die of 111.186 x
177.660 um (19,753 um2), a core of 109.026 x 175.500 um (19,134 um2) and
53.94% utilization at the start of placement.

## Targets and results

The figures of both grades are release 1.4's, from the sign-offs of the
change in runs 36 (1.0 GHz) and 37 (1.2 GHz) at commit 15a97c2, which run 38
rebuilt byte for byte. Rows about the base layers (cells, placement, spares
before the change) give release 1.3's figures from run 33, which the base of
release 1.4 keeps cell for cell. The SRAM has a typical-only timing view, so
slack on its paths, the timing models at SS and FF, power and IR drop are
estimates. `make GRADE=1g2 ...` builds and checks the 1.2 GHz grade; without
`GRADE`, make builds the 1.0 GHz grade. The compact derivative's figures are
from run 42 at commit bf03e2d, its sign-off, own checks, views and trial top,
which run 44 rebuilt byte for byte at commit 94cf3a5 (release 1.5). The
wide-word derivative's figures are from the sign-off of run 47 at commit
2e11496 and from the views and trial top of run 45, on the same DEF and GDS,
which run 48 rebuilt byte for byte at commit ccecdf6 (release 1.6).

| Target | Specification | 1.0 GHz grade | 1.2 GHz grade | Compact derivative | Wide-word derivative | Source |
|---|---|---|---|---|---|---|
| Clock, setup | 1.0 GHz or 1.2 GHz (833 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty; at least 20 ps at 1.0 GHz | +79.5 ps, TNS 0 | +26.7 ps, TNS 0 | +88.0 ps, TNS 0 | +65.7 ps, TNS 0 | sign-off, func SS |
| Hold | no violation at SS and FF, 10 ps post-route margin in the flow | +10.0 ps at FF | +11.3 ps at FF | +11.1 ps at FF | +11.2 ps at FF | sign-off, func FF |
| Scan shift | 100 MHz | +5.59 ns setup | +5.61 ns setup | +5.58 ns setup | +5.61 ns setup | sign-off, shift |
| Port budgets | src_ 400, md_ 450, row_ 500, rc_ 550 ps outside, in both grades | met, port registers 9.1 ps off the mean arrival | met, 16.2 ps off | met, port registers 6.5 ps off the mean arrival | met, port registers 8.9 ps off | sign-off, clocks |
| Clock slew | at most 60 ps | 28.5 ps, skew 16.2 ps, latency 220.2 ps at SS | 28.6 ps, skew 27.7 ps, latency 225.0 ps | 24.2 ps, skew 15.0 ps, latency 233.1 ps | 24.6 ps, skew 19.6 ps, latency 196.2 ps | sign-off, clocks |
| Block rate | at most 8 cycles a block | 6 cycles | 6 cycles | 6 cycles | 6 cycles | testbench run `workload` |
| Sample latency | at most 12 cycles | 11 | 11 | 11 | 11 | every testbench run, RTL and netlists |
| First sample to costs | at most 23 cycles | 17 | 17 | 17 | 17 | every testbench run, RTL and netlists |
| Lanes per path | 6 or 8, nearer the planned size | 8 | 8 | 8 | 8 | run 01 |
| Cells | ceiling 52,000 (about twice the first synthesis; the planned 48,000 corrected) | 25,124 synthesized, 30,371 placed with 420 spares (run 33) | 25,658 synthesized, 31,129 placed with 420 spares (run 33) | 25,297 synthesized, 30,613 placed with 432 spares | 25,447 synthesized, 31,237 placed with 432 spares | sign-off, size and placement |
| Outline | W x 1.6 W at 54%, die 19,750 to 19,757 um2 | 111.186 x 177.660 um, 19,753 um2, 53.94% at the start, 56.6% routed | the same outline, 56.9% routed | 98.010 x 156.600 um, 15,348 um2 (goals: at most 98.10 x 156.96 um and 15,400 um2), 69.74% at the start, 73.13% routed | the compact outline, 69.52% at the start, 73.29% routed; two 256x256 SRAMs around one channel of 15.444 um, corridor 12.798 um | sign-off goals, floorplan check |
| Pins | `src_` west, rest east, M4 and M6; those of 1.0 from release 1.1 on | as specified, every shape equal to 1.0's | the same pins | `src_` west, rest east, M4 and M6, release 1.0's moved by the rule of `scripts/pin_map.py` (`flow/pins_compact.txt`) | the compact derivative's pins; the pin sheet differs only in the clock insertion delay | floorplan check, pin sheets |
| Layers | signals M1 to M7 | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7 | sign-off, routing |
| Broadcast registers | at most 32 loads | 2,032 registers (every step, force and predictor register and copy), at most 27 loads, base and change | the same set, at most 30 | the same set, at most 27 | the same set, at most 27 | broadcast report, own checks (run 54) |
| Vt mix | SLVT at most 32% | 1.72% | 7.49% | 2.94% | 1.05% | own checks |
| Scan | full scan, clock gating | 8 chains of 980 to 983 flops (7,843 with the change's three registers), 276 clock gates; scan DEF and STIL in the views; scan test of 64 patterns, 0 mismatches; stuck-at coverage 85.13% after the 64 patterns, 94.44% after 65,600 (estimates) | 8 chains of 980 to 982 flops; 276 clock gates; the same views; scan test 0 mismatches; coverage 84.78% and 94.39% (estimates) | 8 chains of 980 or 981 flops (7,843), 276 clock gates; the same views; scan test 0 mismatches; coverage 86.76% and 94.45% (estimates) | 8 chains of 987 or 988 flops (7,902), 276 clock gates; the same views; scan test 0 mismatches; coverage 85.25% and 93.39% (estimates) | own checks, views, `make fault-grade` (runs 50 and 51) |
| Equivalence | final netlist equal to RTL | the change's netlist proved equal to the patched RTL by the own check, and not to the release 1.3 RTL; the sign-off's rtl check rests 4 of 24,686 compare points on random cycles | proved likewise; the sign-off's rtl check proves all 24,686 compare points | the final netlist proved equal to the patched RTL by the own check; the sign-off's rtl check rests 2 of 24,686 compare points on random cycles | the final netlist proved equal to the derivative's RTL by the own check; the sign-off's rtl check rests 4 of 24,839 compare points on random cycles | own checks, sign-off equiv and rtl |
| Static IR drop | 3% per rail | 0.67% worst rail (estimate) | 0.68% worst rail (estimate) | 0.82% worst rail (estimate) | 0.82% worst rail (estimate) | sign-off, ir |
| Power | 1.0 GHz: at most 29.5 mW (release 1.1); 1.2 GHz: at most 33.0 mW; on the sustained workload at TT | 27.3 mW (estimate) | 31.4 mW (estimate) | 27.4 mW (estimate), goal 29.5 mW | 26.5 mW (estimate), goal 29.5 mW | sign-off, power and goals |
| DRC, LVS | no error beyond a stock block's | 0 routing and DRC violations, LVS clean | the same | the same, on 36 of 160 windows | the same, on 36 of 160 windows | sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30 and 19 of 20 | the same | the same, 29 of 30 and 19 of 20 | the same, none surviving in the new row memory | sign-off |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin and latency sheet | of the changed layout, built and checked with the spare list and its states; LEF the same text as release 1.3's; trial top at 1.0 GHz, every slack positive (run 38) | the same for the 1.2 GHz grade; trial top at 1.2 GHz, every slack positive (run 38) | of its own layout, checked, with its pin sheet `doc/pin_sheet_compact.rst`; trial top of two compact macros at 1.0 GHz, every slack positive, views within 0.7 ps of flat (run 42) | of its own layout, checked, with its pin sheet `doc/pin_sheet_wide.rst`; trial top of two wide-word macros at 1.0 GHz, every slack positive, views within 1.2 ps of flat (run 45) | `make views`, `make trial-top`, runs 20 and 38 |
| Spare cells | groups of the kinds that fixes need, 1 to 2% of the cells, each kind within about 15 um of every logic cell | 420 in 35 groups (1.4%), every logic cell outside the SRAM pin channels within 12.96 um of each kind, 0.4 uW (run 33); after the change 378 free, and a free scan flop within 19.76 um | the same; after the change 378 free, a free scan flop within 19.73 um | 432 in 36 groups on a 15 um grid (1.43%), every logic cell outside the channels within 11.14 um of each kind, every spare free | 432 in 36 groups on a 15 um grid (1.40%), every logic cell outside the channel within 11.18 um of each kind, every spare free | own checks `spares`, `spare-counts` |
| Metal-only ECO | a change in metal alone, built, timed and signed off against the frozen base | the mode header change: 7 spares, 3 of them new registers, 0 cells resized or moved, 3 renamed spare flops counted as added and removed, 23 nets rerouted, base layers, pins and outline frozen, SIGNOFF PASS; the rehearsal of run 34 rebuilt and signed off | the same change: 7 spares, 20 nets rerouted, SIGNOFF PASS | none: laid out from release 1.4's RTL | none: laid out from release 1.4's RTL with the wide row memory | runs 36, 37 and 38 |
| Sign-off | SIGNOFF PASS | base and change SIGNOFF PASS, the change also with `--release` | the same | SIGNOFF PASS (run 42) | SIGNOFF PASS (run 47) | runs 36 to 38 |

The sign-off's DRC runs the deck on a sample of the die's windows by its
own design (44 of 216 windows of 10 um in each run), so each run checks
part of the die. No further draws are run, and no DRC of the project's own
stands beside it.

## Open items

Every target in the table is met and signed off in both grades and in both
derivatives. These items stay open:

- The SRAM has a typical timing view only, so its paths, the SS and FF
  timing models, the power and the IR drop are estimates. The power also
  leaves out glitches, since the activity comes from a run without delays.
- Two mutants survive. Neither can be seen at the ports, and both are listed
  in `doc/verification.rst`.
- No commercial test pattern generator or fault simulator is installed.
  The scan test's patterns are random, and the stuck-at coverage comes from
  the project's own fault simulator on those patterns and 65,536 more; it
  is an estimate, not the figure of a test tool's patterns, and no
  coverage target is set. Faults that only the SRAM read data or pins
  could reveal are counted apart and stay untested.
- In the four shipped levels the SRAMs are clocked in every shift cycle
  with enables from the shifting registers, so their contents are lost in
  scan and they are not tested by the patterns, and those levels have no
  memory test. The memory test derivative has both (release 1.8).
- In the memory test derivative some test logic is reached by no bench run
  in a way that a fault would show (SRAM 1's bypass bits, the compare
  flag's reset term, the checkerboard's phase, the write phase's reload),
  and 542 faults that override `test_mode` stay not classified in its
  grading. Its layout holds the SRAM channel at 15.444 um with 34 nets more
  than the floorplan rule allows for; global routing is a track short on
  five edges, which detailed routing clears.
- The 1.2 GHz grade's upper L4 step copies carry 30 of the 32 loads
  allowed (run 54). A layout change that adds loads there would meet the
  clone step, whose clones the equivalence check could not pair in run 02.
- No test tool has read the STIL files; they are checked by the project's
  own scripts against the scan DEF and the netlist only.
- Transition (at-speed) faults are not graded, and the capture is simulated
  without delays.
- The scan test's 64 random patterns cannot tell the mode header rule from
  release 1.3's: they pass the 1.0 GHz change's netlist against either RTL.
  The 1,234 patterns of the grading that first detect a fault tell them
  apart (2 mismatches against release 1.3's RTL, run 50), and the
  equivalence proof remains the check of the function.
- The sign-off's rtl check proves all but 4 of 24,686 compare points of the
  1.0 GHz grade's changed netlist against the patched RTL
  (`cost_unit.group_sad` bits), which rest on 20,000 random cycles, and all of
  the 1.2 GHz grade's. The own equivalence check proves the final netlist of
  each grade in full.
- The gated SRAMs keep their read data until their next clock edge, so the
  SRAM model's scrambling shows read data used a cycle late only where the
  bank is written in between.
- The clock insertion delay at the clock pin changes with each layout. In
  release 1.3 it moved by up to 4 ps against release 1.2 in the 1.0 GHz grade
  and rose by 6 to 11 ps in the 1.2 GHz grade, and the two grades now differ
  by -3 to +7 ps at SS (the pin sheets). A top must take every view from one
  grade's folder of one release.
- The SRAMs' write data follows the row return on every beat, written or
  not; its drivers and nets draw 0.15 mW in run 20. It is not held still
  while a bank is idle.
- The 1.2 GHz grade closes with 26.7 ps of setup slack. Its worst paths run
  from `rst_n` (550 ps outside) to clock-gate enables, whose clock pins the
  tree reaches early, and none was skewed on purpose.
- The hold repair pads endpoints that already meet its margin. Repairing
  only missed endpoints saved 1,465 buffers and 0.39 mW in the 1.2 GHz grade
  of release 1.2 but left 6.9 ps of hold at FF, so the padding stays.
- The router's extraction gives about 11% more wire capacitance than the
  sign-off's, and its timer takes two inputs of one gate on one net as
  switching together. The flow's own timing, the post-route ECO's and the
  metal-only stage's therefore read less slack than sign-off on long or
  joined nets (3 to 28 ps on the rehearsal's data path, within 0.7 ps on its
  scan paths). On the mode header change's short paths the stage agreed with
  sign-off within 6.3 ps of setup and 2.2 ps of hold, and on one endpoint it
  read 2.2 ps more hold than sign-off. Sign-off is the figure of record, and
  no other extractor stands in for the router's.
- Five spare groups (g00, g01, g06, g07 and g24) stand in the free area at
  the south-west of the logic region, where the placer puts no logic,
  because the grid is fixed before placement.
- The mode header change used the scan flops of groups g18, g19 and g20, so
  913 logic cells (1.0 GHz) and 985 (1.2 GHz) lie more than 15 um from a free
  spare scan flop, up to 19.8 um. Every other kind stays within 12.96 um.
- The compact derivative keeps the hold padding. Repairing only missed
  endpoints saved 1,359 cells and 110 um2 there, and the flow read 10.0 ps at
  FF, but sign-off read 6.3 ps, with 87 endpoints under 10 ps (run 40). The
  worst are SRAM write data pins, whose nets cross the SRAM row, where the
  router's extraction reads up to 3.7 ps more hold than sign-off. The
  post-route ECO of the compact derivative also buffers the endpoints that
  its hold repair leaves under the margin, which the shipped grades do not.
- In the compact derivative's trial top the paths out of the macros have
  less hold slack at FF than in the release trial top (12.6 ps against 34.6
  ps), and the top took 1,123 hold buffers against 627 (run 42). The trial
  top's own tree clocks its registers 34.4 ps later at FF, against 8 to 12 ps
  later at the macros' clock pins, and the macro's clock to output is 2.9 ps
  longer. That top's tree was not tuned.
- The compact derivative's channels are as narrow as the router's track
  count allows for their 382 nets, with a few tracks to spare. Routing
  passed with no overflow, but a change that adds nets at the SRAMs would
  need the channels widened and a new layout.
- No second change was made on top of the mode header change.
- In the wide-word derivative a row block whose framing breaks before its
  fourth beat writes nothing, where the four-bank memory keeps the word of its
  first two beats. That no read within the row-return rules can tell the two
  apart rests on reasoning (the specification, Row memory), not on a test.
- The wide-word derivative keeps the hold padding. Repairing only missed
  endpoints saved 1,394 cells there, but left 9.6 ps of hold at FF in the flow
  and 8.2 ps in sign-off (run 46).
- The wide-word derivative's sign-off rtl check rests 4 of 24,839 compare
  points on random cycles (`cost_unit.group_sad` bits). The own equivalence
  check proves its final netlist in full.
- The wide-word derivative's setup slack is 22 ps below the compact
  derivative's (+65.7 against +88.0 ps). Its worst paths stay in the logic
  region, where the tree clocks the launching registers 36 to 43 ps after the
  capturing ones, and no skew was set on purpose.

## Build and test

The test command is

    make ci

CI runs it through `.ci/run`. It runs `ci-model` and `ci-function` in
turn, then three lanes side by side, each in turn: `ci-flow` and `ci-grade`
(the grades, which read `rtl/` alone), `ci-derivative` and `ci-wide`
(the derivatives, which read the patched copy and write it again), and
`ci-wide-mbist`. Each
lane's output is printed whole when it ends. It runs
the model's self-checks, the fault simulator's hand-counted cases with a
wrong count that must fail it, `signoff run --only
lock,design,bench,coverage,mutants`, the testbench of the SRAM bank clock
gates with its three fault patches, the mode header change's cases against
its generator and its testbench on the patched copy (`--only
lock,design,bench`), synthesis and the layout flow through
placement, the checks on the placed design (unconstrained endpoints,
unmatched constraints, macros, supplies, floorplan and scan targets,
broadcast loads), with a planted unclocked register, an output without
its buffer and 33 loads on a lane's upper step copy that must fail them, the 1.0 GHz grade's placed chains traced
against their scan DEF with two damaged copies that must fail, four
patterns of the scan test on its placed netlist against `rtl/`, the equivalence check of the placed netlist against the
RTL, and the early sign-off on the placed DEF. `ci-grade` repeats the flow
steps for the 1.2 GHz grade, up to its early sign-off. `ci-derivative` checks
the compact pin list against its rule (`make check-pin-lists`, with a moved
pin that must fail it) and repeats the flow steps for the compact
derivative, up to its early sign-off. `ci-wide` runs the wide-word
derivative's `--only lock,design,bench,coverage,mutants` on its own RTL and
its two-bank gating bench with six fault runs, then repeats the flow steps
for it, up to its early sign-off. A third lane, `ci-wide-mbist`, runs the
memory test derivative's `--only lock,design,bench,coverage,mutants`, the
check of its generated bench with a changed line that must fail it, the
memory test bench on the RTL with its faults and its five bad runs, the
gating bench with its faults, and the proof against the wide-word
derivative, then its flow steps up to its early sign-off, with a patched
copy in folders of its own. With the three lanes CI took 13.0 minutes on
a clean clone of commit 8b4c19d in run 52, while a fault grading ran on 4
threads beside it. On the machine of release 1.7, CI took
13.5 minutes on a clean clone of commit dcc8707 on an otherwise idle
machine, with its two lanes; its six steps in turn had taken 20.5 minutes
on a clean clone of commit ec4969a there. On the machine of release 1.6 the
six steps in turn took 11.7 minutes (commit 2e11496).

`make` builds the 1.0 GHz grade's layout from RTL to GDS, and `make
GRADE=1g2` the 1.2 GHz grade's, with `flow/config_1g2.mk`, in
`build/flow_1g2`; every target below takes `GRADE=1g2` alike, with its
views, own checks and sign-off in folders of their own. `make
DERIVATIVE=compact` builds the compact derivative with
`flow/config_compact.mk` in `build/flow_compact`, from the patched RTL that
`make mode-header-source` writes; its `signoff` runs its sign-off and own
checks, its views, pictures and trial top read its own final layout, and the
targets of the metal-only change refuse to run. `make DERIVATIVE=wide`
builds the wide-word derivative with `flow/config_wide.mk` in
`build/flow_wide`, from the RTL that `make wide-source` assembles (the
patched copy with `rtl_wide/mpp_row_memory.sv` in place of the four-bank row
memory), and takes every target of the compact derivative. `make
DERIVATIVE=wide_mbist` builds the memory test derivative with
`flow/config_wide_mbist.mk` in `build/flow_wide_mbist`, from the sources that
`make wide-mbist-source` assembles, and takes every target of the wide-word
derivative; its own checks add the memory test bench (`make mbist-test`,
`make mbist-test-netlist`), the bench check and the proof against the
wide-word derivative (`make wide-mbist-equivalence`). `make
write-toggles` counts the SRAM write data toggles of a level's RTL on the
workload. After detailed routing, a
post-route ECO stage (`flow/eco.tcl`, `make eco`) extracts the layout and
repairs what lies below its margins (20 ps setup, 10 ps hold, and the slew,
capacitance and fanout limits), and copies the routed database unchanged
when nothing does. `make signoff` then runs the whole sign-off and the
project's own checks (`make own-checks`: scan shift simulation, the scan DEF
traced in the final netlist, the scan test with its three faults,
four-state reset run, SRAM bank clock gating on the RTL and on the final netlist, Vt
mix, outline, the spare cells against their plan and by stage, each with its
planted faults, broadcast loads with their planted fault and equivalence of
the final netlist). `scripts/power_table.py` splits the
sign-off's power by cell group, and `make worst-paths` lists the ten worst
setup paths with their clock arrivals. `make stage-timing` gives setup
at SS after placement, the tree and routing and on the grade's known
risks, and `make GRADE=1g2 paths-of OTHER_RESULTS=...` times another
layout at the grade's period. `make views RUN=NN` writes the hand-off package into
`build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each
corner, the mode constraints, the pin sheet, the spare list and a manifest
with the size and SHA-256 of every file. It checks the views, and fails when the
committed pin sheet (`doc/pin_sheet.rst`, `doc/pin_sheet_1g2.rst` for the
1.2 GHz grade in `build/views_1g2`) differs from the layout's.
The views also hold the scan DEF, the STIL protocol, the scan test's
patterns in STIL and the scan check's report. `make fault-grade` grades
the level's final netlist for stuck-at faults, and `make
fault-grade-agreement` puts ten of its faults into copies of the netlist
and runs the scan test on each.
`make trial-top` places two copies of the macro from those views in a trial
top, routes it, and times it with the views and flat. `make picture
RUN=NN` draws the placement by unit, the signal routing and the spare groups.
`make eco-metal PATCH=eco/NAME.patch` makes a metal-only change on the
grade's routed layout in `build/eco_NAME` (`eco/README.rst`). `make
mode-header` builds release 1.4's change of the grade and checks that the base
is unchanged, `make mode-header-checks` and `make mode-header-signoff` check
and sign it off, and `make mode-header-boundary` shows its boundary case
failing on the release 1.3 RTL and passing on the patched copy. `make
rehearsal-signoff` rebuilds and signs off the rehearsal, and `make
eco-metal-faults` and `make rehearsal-fault` show that bad patches and a
changed function are caught. `make -f
tests/bench.mk bench` runs every testbench case in the simulator, both lane
counts included.

## Tools

The project needs the `signoff` command (the project's sign-off), Python 3,
GNU make, a C++17 compiler (`g++`) for the fault simulator, the `z3`
solver, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. Everything that names those
tools is in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes with the pin sheet, release notes |
| `eco/` | metal-only patches with their format and procedure, and the RTL, model and specification patch of release 1.4 |
| `rtl/` | SystemVerilog of `dunoon_mpp` |
| `rtl_wide/` | the wide-word derivative's row memory, which takes the place of `rtl/mpp_row_memory.sv` in its RTL |
| `rtl_mbist/` | the memory test controller and the patch that adds the test pins and the test logic to the wide-word derivative's sources |
| `model/` | Python reference model and the case generator |
| `tests/` | testbench, scan shift and scan capture benches, the fault simulator's hand-counted case, four-state and clock-gating benches (four-bank and two-bank), the project's SRAM models (one that plants SRAM faults by instance) and clock-gate model, the write data toggle count, generated cases, those of the mode header change among them, the memory test bench, the added lines of the memory test derivative's bench and its proof's properties |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow, the period set by each grade |
| `flow/` | flow settings of each grade and of both derivatives, floorplan generator for both outlines and both SRAM rows, layout hooks, the pin list of release 1.0 and the compact one derived from it, spare plans |
| `integration/` | trial tops of two macros from the hand-off views, of the release outline and of the compact one, for either derivative |
| `scripts/` | checks on the placed and final design, view check, pin sheet, manifest, pin list, power and path reports, scan DEF and STIL writers and checks, the scan test, the fault simulator (`scripts/fault_sim`) and its grading |
| `signoff/` | sign-off configuration and the specification's limits of each grade and of both derivatives, and the configurations of the mode header change and of the rehearsal |
| `tools/` | tool-specific scripts, make include and notes |
| `runs/` | run table, run records, the sign-off record and the layout pictures |
