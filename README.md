# Dunoon-MPP

Dunoon-MPP is the midpoint-prediction and fallback trial-coding path of a
VDC-M display stream encoder. Each 8x2 block of 10-bit RGB 4:4:4 video is
coded in three paths at once (midpoint prediction in RGB, midpoint
prediction in YCoCg-R, and fallback at a fixed step size), and the encoder's
mode decision receives each path's reconstruction, quantized residuals and
cost. It is hardened as one flat ASAP7 macro, `dunoon_mpp`, at 1.0 GHz, with
four 256x128 SRAMs that hold the committed row above the block line.

![Placement of run 20 by unit: SRAM row along the north edge, the YCoCg, RGB and fallback paths from north to south, source port at the west, cost unit at the east](runs/placement.png)

Release 1.1 is commit 3483d12. It cuts the power on the sustained workload
from 37.1 to 27.3 mW (an estimate, see below), 26% below release 1.0 and
within the goal of 29.5 mW. Each SRAM bank is clocked only in the cycles
that access it, 76 registers that loaded once a block moved behind clock
gates, and the scan chains are stitched again leaf by leaf once the clock
tree is built, which removed most hold buffers on scan hops. It is a
drop-in replacement for 1.0: the same outline, the same signal pins (placed
from 1.0's final DEF), the same function, latencies and block rate. On a
clean clone of it, run 21 passed `make signoff` (SIGNOFF PASS, 30 checks
passed and 4 not applicable, with the power and die-area goals judged, and
the project's own checks), `make views RUN=21` and `signoff run
signoff/dunoon_mpp.toml --release` (SIGNOFF PASS, nothing pending). Its
final DEF and GDS are byte-identical to those of run 20, the whole sign-off
of commit d074c58, whose figures are those below. The commits after 3483d12
change only documents and records. `doc/release_notes.rst` lists what
changed against 1.0, and `runs/09_power.rst` records each step with its
power by group. The placement above and the signal routing in
`runs/routed.png` are drawn from the layout of run 20.

Release 1.0 is commit 886313e (run 13), and it stays buildable from that
commit. The RTL was frozen at commit b264636 with `LANES` = 8; one change
followed for review case R12, and two for the power of release 1.1. The
outline is that of the RTL freeze: a die of 111.186 x 177.660 um (19,753
um2), a core of 109.026 x 175.500 um (19,134 um2) and 53.94% utilization at
the start of placement.

## Targets and results

Figures come from the sign-off of run 20 (commit d074c58) unless the row
says otherwise. The SRAM has a typical-only timing view, so slack on its
paths, the timing models at SS and FF, power and IR drop are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV; at least 20 ps for release 1.1 | +68.0 ps, TNS 0 | sign-off, func SS |
| Hold | no violation at SS and FF, 10 ps post-route margin in the flow | +9.3 ps at FF | sign-off, func FF |
| Scan shift | 100 MHz | +5.48 ns setup, +9.3 ps hold | sign-off, shift |
| Port budgets | src_ 400, md_ 450, row_ 500, rc_ 550 ps | met, port registers 13.8 ps off the mean arrival | sign-off, clocks |
| Clock slew | at most 60 ps | 28.4 ps, skew 22.4 ps, latency 219.2 ps at SS | sign-off, clocks |
| Block rate | at most 8 cycles a block | 6 cycles | testbench run `workload` |
| Sample latency | at most 12 cycles | 11 | every testbench run, RTL and netlists |
| First sample to costs | at most 23 cycles | 17 | every testbench run, RTL and netlists |
| Lanes per path | 6 or 8, nearer the planned size | 8 | run 01 |
| Cells | ceiling 52,000 (about twice the first synthesis; the planned 48,000 corrected) | 25,124 synthesized, 30,301 placed | sign-off, size and placement |
| Outline | W x 1.6 W at 54%, die 19,750 to 19,757 um2 | 111.186 x 177.660 um, 19,753 um2, 53.94% at the start, 56.4% routed | sign-off goals, floorplan check |
| Pins | `src_` west, rest east, M4 and M6; those of 1.0 for release 1.1 | as specified, every shape equal to 1.0's | floorplan check, pin sheet |
| Layers | signals M1 to M7 | nothing above M7 | sign-off, routing |
| Broadcast registers | at most 32 loads | at most 21 | broadcast report, own checks |
| Vt mix | SLVT at most 32% | 2.88% | own checks |
| Scan | full scan, clock gating | 8 chains of 980 flops, 276 clock gates, shift simulated | own checks |
| Equivalence | final netlist equal to RTL | proved by the own check; the sign-off's rtl check rests 4 of 24,677 compare points on random cycles | own checks, sign-off equiv and rtl |
| Static IR drop | 3% per rail | 0.63% VSS, 0.61% VDD (estimate) | sign-off, ir |
| Power | at most 29.5 mW on the sustained workload at TT (release 1.1) | 27.3 mW, against 37.1 mW for 1.0 (estimates) | sign-off, power and goals |
| DRC, LVS | no error beyond a stock block's | 0 routing and DRC violations, LVS clean | sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30 and 19 of 20 | sign-off |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin and latency sheet | built, checked and listed in a manifest; a trial top of two copies routed and timed with them, every slack positive, views within 0.7 ps of flat timing | `make views`, `make trial-top`, run 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | runs 20 and 21 |

The sign-off's DRC runs the deck on a sample of the die's windows by its
own design (44 of 216 windows of 10 um in each run), so each run checks
part of the die. No further draws are run, and no DRC of the project's own
stands beside it.

## Open items

Every target in the table is met and signed off. These items stay open:

- The SRAM has a typical timing view only, so its paths, the SS and FF
  timing models, the power and the IR drop are estimates. The power also
  leaves out glitches, since the activity comes from a run without delays.
- Two mutants survive. Neither can be seen at the ports, and both are listed
  in `doc/verification.rst`.
- No test patterns have been generated, so the scan capture cycle has not
  been simulated and the fault coverage is not known. Only the shift is
  simulated, and the new clock gates' test enables are checked in shift
  alone.
- The sign-off's rtl check proves all but 4 of 24,677 compare points of the
  final netlist against the RTL (`cost_unit.group_sad` bits), which rest on
  20,000 random cycles. The own equivalence check proves the final netlist
  in full.
- The gated SRAMs keep their read data until their next clock edge, so the
  SRAM model's scrambling now shows read data used a cycle late only where
  the bank is written in between.
- Release 1.1's clock insertion delay at the clock pin is 11 to 14 ps less
  than 1.0's at SS and 3 to 5 ps less at FF (the pin sheet), which a top
  balanced to 1.0 must allow for.
- The SRAMs' write data follows the row return on every beat, written or
  not; its drivers and nets draw 0.15 mW in run 20. It is not held still
  while a bank is idle.

## Build and test

The test command is

    make ci

CI runs it through `.ci/run`, one step at a time (`ci-model`,
`ci-function`, `ci-flow`), and prints how many passed. It runs the model's
self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the
testbench of the SRAM bank clock gates with its three fault patches,
synthesis and the layout flow through placement, the checks on the placed
design (unconstrained endpoints, unmatched constraints, macros, supplies,
floorplan and scan targets, broadcast loads), the equivalence check of the
placed netlist against the RTL, and the early sign-off on the placed DEF.

`make` builds the layout from RTL to GDS. After detailed routing, a
post-route ECO stage (`flow/eco.tcl`, `make eco`) extracts the layout and
repairs what lies below its margins (20 ps setup, 10 ps hold, and the slew,
capacitance and fanout limits), and copies the routed database unchanged
when nothing does. `make signoff` then runs the whole sign-off and the
project's own checks (`make own-checks`: scan shift simulation, four-state
reset run, SRAM bank clock gating, Vt mix, outline, broadcast loads and
equivalence of the final netlist). `scripts/power_table.py` splits the
sign-off's power by cell group, and `make worst-paths` lists the ten worst
setup paths with their clock arrivals. `make views RUN=NN` writes the hand-off package into
`build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each
corner, the mode constraints, the pin sheet and a manifest with the size
and SHA-256 of every file. It checks the views, and fails when the
committed pin sheet (`doc/pin_sheet.rst`) differs from the layout's.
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
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | flow settings, floorplan generator, layout hooks and the pin list of release 1.0 |
| `integration/` | trial top of two macros from the hand-off views |
| `scripts/` | checks on the placed and final design, view check, pin sheet, manifest, pin list, power and path reports |
| `signoff/` | sign-off configuration and the specification's limits |
| `tools/` | tool-specific scripts, make include and notes |
| `runs/` | run table, run records, the sign-off record and the layout pictures |
