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
slot of an encoder.

![Placement of run 20 by unit: SRAM row along the north edge, the YCoCg, RGB and fallback paths from north to south, source port at the west, cost unit at the east](runs/placement.png)

Release 1.2 is commit 3cd1729. It adds the 1.2 GHz grade (period 833 ps)
beside the 1.0 GHz grade of release 1.1. On a clean clone of it, run 30
passed `make signoff` and `signoff run signoff/dunoon_mpp.toml --release`
for the 1.0 GHz grade, and `make GRADE=1g2 signoff` and `signoff run
signoff/dunoon_mpp_1g2.toml --release` for the 1.2 GHz grade, each SIGNOFF
PASS with nothing pending and with the own checks passed, and it built the
views of both grades and the 1.2 GHz grade's trial top from that build. The
1.0 GHz grade's final DEF and GDS are byte-identical to those of release 1.1
(runs 20 and 21), and the 1.2 GHz grade's to those of run 23, whose whole
sign-off is run 27. `runs/11_grade_1g2.rst` records how the grade was
closed, attempt by attempt. `doc/release_notes.rst` lists the changes.

Release 1.1 is commit 3483d12 (run 21), and release 1.0 is commit 886313e
(run 13); both stay buildable from their commits. The RTL was frozen at
commit b264636 with `LANES` = 8; one change followed for review case R12,
and two for the power of release 1.1. The 1.2 GHz grade needed none. The
outline is that of the RTL freeze: a die of 111.186 x 177.660 um (19,753
um2), a core of 109.026 x 175.500 um (19,134 um2) and 53.94% utilization at
the start of placement.

## Targets and results

The 1.0 GHz grade's figures come from the sign-off of run 20 (commit
d074c58), and the 1.2 GHz grade's from that of run 27 (commit 6329854, on
the layout that run 23 built at commit 01d05d3), unless the row says
otherwise. Run 30 rebuilt both
layouts byte for byte. The SRAM has a typical-only timing view, so slack on
its paths, the timing models at SS and FF, power and IR drop are estimates.
`make GRADE=1g2 ...` builds and checks the 1.2 GHz grade; without `GRADE`,
make builds the 1.0 GHz grade.

| Target | Specification | 1.0 GHz grade | 1.2 GHz grade | Source |
|---|---|---|---|---|
| Clock, setup | 1.0 GHz or 1.2 GHz (833 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty; at least 20 ps at 1.0 GHz | +68.0 ps, TNS 0 | +29.2 ps, TNS 0 | sign-off, func SS |
| Hold | no violation at SS and FF, 10 ps post-route margin in the flow | +9.3 ps at FF | +10.3 ps at FF | sign-off, func FF |
| Scan shift | 100 MHz | +5.48 ns setup | +5.61 ns setup | sign-off, shift |
| Port budgets | src_ 400, md_ 450, row_ 500, rc_ 550 ps outside, in both grades | met, port registers 13.8 ps off the mean arrival | met, 14.1 ps off | sign-off, clocks |
| Clock slew | at most 60 ps | 28.4 ps, skew 22.4 ps, latency 219.2 ps at SS | 29.0 ps, skew 28.0 ps, latency 214.7 ps | sign-off, clocks |
| Block rate | at most 8 cycles a block | 6 cycles | 6 cycles | testbench run `workload` |
| Sample latency | at most 12 cycles | 11 | 11 | every testbench run, RTL and netlists |
| First sample to costs | at most 23 cycles | 17 | 17 | every testbench run, RTL and netlists |
| Lanes per path | 6 or 8, nearer the planned size | 8 | 8 | run 01 |
| Cells | ceiling 52,000 (about twice the first synthesis; the planned 48,000 corrected) | 25,124 synthesized, 30,301 placed | 25,658 synthesized, 30,726 placed | sign-off, size and placement |
| Outline | W x 1.6 W at 54%, die 19,750 to 19,757 um2 | 111.186 x 177.660 um, 19,753 um2, 53.94% at the start, 56.4% routed | the same outline, 56.7% routed | sign-off goals, floorplan check |
| Pins | `src_` west, rest east, M4 and M6; those of 1.0 from release 1.1 on | as specified, every shape equal to 1.0's | the same pins | floorplan check, pin sheets |
| Layers | signals M1 to M7 | nothing above M7 | nothing above M7 | sign-off, routing |
| Broadcast registers | at most 32 loads | at most 21 | at most 19 | broadcast report, own checks |
| Vt mix | SLVT at most 32% | 2.88% | 7.56% | own checks |
| Scan | full scan, clock gating | 8 chains of 980 flops, 276 clock gates, shift simulated | the same | own checks |
| Equivalence | final netlist equal to RTL | proved by the own check; the sign-off's rtl check rests 4 of 24,677 compare points on random cycles | proved by the own check; the sign-off's equiv and rtl checks pass | own checks, sign-off equiv and rtl |
| Static IR drop | 3% per rail | 0.63% VSS, 0.61% VDD (estimate) | 0.75% VSS, 0.89% VDD (estimate) | sign-off, ir |
| Power | 1.0 GHz: at most 29.5 mW (release 1.1); 1.2 GHz: at most 33.0 mW; on the sustained workload at TT | 27.3 mW (estimate) | 31.4 mW (estimate) | sign-off, power and goals |
| DRC, LVS | no error beyond a stock block's | 0 routing and DRC violations, LVS clean | the same | sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30 and 19 of 20 | the same | sign-off |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin and latency sheet | built and checked; trial top at 1.0 GHz, views within 0.7 ps of flat timing (run 20) | built and checked; trial top at 1.2 GHz, every slack positive, views within 0.9 ps of flat timing on the macro paths | `make views`, `make trial-top`, runs 20, 23 and 30 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, also with `--release` | runs 20, 27 and 30 |

The sign-off's DRC runs the deck on a sample of the die's windows by its
own design (44 of 216 windows of 10 um in each run), so each run checks
part of the die. No further draws are run, and no DRC of the project's own
stands beside it.

## Open items

Every target in the table is met and signed off in both grades. These items
stay open:

- The SRAM has a typical timing view only, so its paths, the SS and FF
  timing models, the power and the IR drop are estimates. The power also
  leaves out glitches, since the activity comes from a run without delays.
- Two mutants survive. Neither can be seen at the ports, and both are listed
  in `doc/verification.rst`.
- No test patterns have been generated, so the scan capture cycle has not
  been simulated and the fault coverage is not known. Only the shift is
  simulated, and the clock gates' test enables are checked in shift alone.
- In the 1.0 GHz grade the sign-off's rtl check proves all but 4 of 24,677
  compare points of the final netlist against the RTL (`cost_unit.group_sad`
  bits), which rest on 20,000 random cycles. The own equivalence check proves
  the final netlist of each grade in full.
- The gated SRAMs keep their read data until their next clock edge, so the
  SRAM model's scrambling now shows read data used a cycle late only where
  the bank is written in between.
- Release 1.1's clock insertion delay at the clock pin is 11 to 14 ps less
  than 1.0's at SS and 3 to 5 ps less at FF, and the 1.2 GHz grade's differs
  again (the pin sheets), which a top balanced to another grade must allow
  for.
- The SRAMs' write data follows the row return on every beat, written or
  not; its drivers and nets draw 0.15 mW in run 20. It is not held still
  while a bank is idle.
- The 1.2 GHz grade closes with 29.2 ps of setup slack. Its worst paths run
  from `rst_n` (550 ps outside) to clock-gate enables, whose clock pins the
  tree reaches about 100 ps before the mean arrival, and to free-running
  control registers clocked 30 to 50 ps early. None was skewed on purpose.
- The hold repair pads endpoints that already meet its margin, and that
  padding placed about half of the 1.2 GHz grade's 2,773 hold buffers. Repairing only missed
  endpoints saved 1,465 buffers and 0.39 mW in the 1.2 GHz grade but left
  6.9 ps of hold at FF, so the padding stays.

## Build and test

The test command is

    make ci

CI runs it through `.ci/run`, one step at a time (`ci-model`,
`ci-function`, `ci-flow`, `ci-grade`), and prints how many passed. It runs
the model's self-checks, `signoff run --only
lock,design,bench,coverage,mutants`, the testbench of the SRAM bank clock
gates with its three fault patches, synthesis and the layout flow through
placement, the checks on the placed design (unconstrained endpoints,
unmatched constraints, macros, supplies, floorplan and scan targets,
broadcast loads), the equivalence check of the placed netlist against the
RTL, and the early sign-off on the placed DEF. `ci-grade` repeats the flow
steps for the 1.2 GHz grade, up to its early sign-off; with it CI takes
about 5.7 minutes, against 3.7 before.

`make` builds the 1.0 GHz grade's layout from RTL to GDS, and `make
GRADE=1g2` the 1.2 GHz grade's, with `flow/config_1g2.mk`, in
`build/flow_1g2`; every target below takes `GRADE=1g2` alike, with its
views, own checks and sign-off in folders of their own. After detailed routing, a
post-route ECO stage (`flow/eco.tcl`, `make eco`) extracts the layout and
repairs what lies below its margins (20 ps setup, 10 ps hold, and the slew,
capacitance and fanout limits), and copies the routed database unchanged
when nothing does. `make signoff` then runs the whole sign-off and the
project's own checks (`make own-checks`: scan shift simulation, four-state
reset run, SRAM bank clock gating on the RTL and on the final netlist, Vt
mix, outline, broadcast loads and equivalence of the final netlist). `scripts/power_table.py` splits the
sign-off's power by cell group, and `make worst-paths` lists the ten worst
setup paths with their clock arrivals. `make stage-timing` gives setup
at SS after placement, the tree and routing and on the grade's known
risks, and `make GRADE=1g2 paths-of OTHER_RESULTS=...` times another
layout at the grade's period. `make views RUN=NN` writes the hand-off package into
`build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each
corner, the mode constraints, the pin sheet and a manifest with the size
and SHA-256 of every file. It checks the views, and fails when the
committed pin sheet (`doc/pin_sheet.rst`, `doc/pin_sheet_1g2.rst` for the
1.2 GHz grade in `build/views_1g2`) differs from the layout's.
`make trial-top` places two copies of the macro from those views in a trial
top, routes it, and times it with the views and flat. `make picture
RUN=NN` draws the placement by unit and the signal routing. `make -f
tests/bench.mk bench` runs every testbench case in the simulator, both lane
counts included.

## Tools

The project needs the `signoff` command (the project's sign-off), Python 3,
GNU make, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. Everything that names those
tools is in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes with the pin sheet, release notes |
| `rtl/` | SystemVerilog of `dunoon_mpp` |
| `model/` | Python reference model and the case generator |
| `tests/` | testbench, scan, four-state and clock-gating benches, the project's SRAM and clock-gate models, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow, the period set by each grade |
| `flow/` | flow settings of each grade, floorplan generator, layout hooks and the pin list of release 1.0 |
| `integration/` | trial top of two macros from the hand-off views |
| `scripts/` | checks on the placed and final design, view check, pin sheet, manifest, pin list, power and path reports |
| `signoff/` | sign-off configuration and the specification's limits of each grade |
| `tools/` | tool-specific scripts, make include and notes |
| `runs/` | run table, run records, the sign-off record and the layout pictures |
