# Dunoon-MPP

Dunoon-MPP is the midpoint-prediction and fallback trial-coding path of a
VDC-M display stream encoder. Each 8x2 block of 10-bit RGB 4:4:4 video is
coded in three paths at once (midpoint prediction in RGB, midpoint
prediction in YCoCg-R, and fallback at a fixed step size), and the encoder's
mode decision receives each path's reconstruction, quantized residuals and
cost. It is hardened as one flat ASAP7 macro, `dunoon_mpp`, at 1.0 GHz, with
four 256x128 SRAMs that hold the committed row above the block line.

![Placement of runs 12 and 13 by unit: SRAM row along the north edge, the YCoCg, RGB and fallback paths from north to south, source port at the west, cost unit at the east](runs/placement.png)

Release 1.0 is commit 886313e. On a clean clone of it, run 13 rebuilt the
design from RTL to GDS and passed `make signoff` (SIGNOFF PASS, 30 checks
passed and 4 not applicable, with the goal on the die area judged, and the
project's own checks), `make views RUN=13` (the hand-off package and its
manifest) and `signoff run signoff/dunoon_mpp.toml --release` (SIGNOFF
PASS, nothing pending). Its final DEF and GDS are byte-identical to those of
run 12, whose figures the record holds. The RTL was frozen at commit b264636
with `LANES` = 8, and one change followed for review case R12. The outline
is that of the RTL freeze: a die of 111.186 x 177.660 um (19,753 um2), a
core of 109.026 x 175.500 um (19,134 um2) and 54.0% utilization at the
start of placement. `doc/release_notes.rst` lists what 1.0 delivers, and
the signal routing of the same layout is in `runs/routed.png`.

## Targets and results

Figures come from the sign-off of run 13 (release 1.0, commit 886313e),
which equal those of run 12, unless the row says otherwise. The SRAM has a typical-only timing view, so slack on its
paths, the timing models at SS and FF, power and IR drop are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | +79.5 ps, TNS 0 | sign-off, func SS |
| Hold | no violation at SS and FF | +9.5 ps at FF | sign-off, func FF |
| Scan shift | 100 MHz | +5.51 ns setup, +9.5 ps hold | sign-off, shift |
| Port budgets | src_ 400, md_ 450, row_ 500, rc_ 550 ps | met, port registers 7.5 ps off the mean arrival | sign-off, clocks |
| Clock slew | at most 60 ps | 23.8 ps, skew 22.4 ps, latency 232.5 ps at SS | sign-off, clocks |
| Block rate | at most 8 cycles a block | 6 cycles | testbench run `workload` |
| Sample latency | at most 12 cycles | 11 | every testbench run, RTL and netlists |
| First sample to costs | at most 23 cycles | 17 | every testbench run, RTL and netlists |
| Lanes per path | 6 or 8, nearer the planned size | 8 | run 01 |
| Cells | ceiling 52,000 (about twice the first synthesis; the planned 48,000 corrected) | 25,403 synthesized, 32,058 placed | sign-off, size and placement |
| Outline | W x 1.6 W at 54%, die 19,750 to 19,757 um2 | 111.186 x 177.660 um, 19,753 um2, 54.04% at the start, 57.1% routed | sign-off goals, floorplan check |
| Pins | `src_` west, rest east, M4 and M6 | as specified | floorplan check, pin sheet |
| Layers | signals M1 to M7 | nothing above M7 | sign-off, routing |
| Broadcast registers | at most 32 loads | at most 20 | broadcast report, own checks |
| Vt mix | SLVT at most 32% | 1.19% | own checks |
| Scan | full scan, clock gating | 8 chains of 980 flops, 264 clock gates, shift simulated | own checks |
| Equivalence | final netlist equal to RTL | proved | sign-off equiv and rtl, own checks |
| Static IR drop | 3% per rail | 0.64% VSS, 0.51% VDD (estimate) | sign-off, ir |
| Power | none | 37.1 mW on the sustained workload (estimate) | sign-off, power |
| DRC, LVS | no error beyond a stock block's | 0 routing and DRC violations, LVS clean | sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30 and 19 of 20 | sign-off |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin and latency sheet | built, checked and listed in a manifest; a trial top of two copies routed and timed with them, every slack positive, views within 1.7 ps of flat timing | `make views`, `make trial-top`, run 12 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | runs 12 and 13 |

The sign-off's DRC runs the deck on a sample of the die's windows by its
own design (44 of 216 windows of 10 um in each run), so each run checks
part of the die. No further draws are run, and no DRC of the project's own
stands beside it.

## Open items

Every target in the table is met and signed off. These items stay open:

- The SRAM has a typical timing view only, so its paths, the SS and FF
  timing models, the power and the IR drop are estimates.
- Two mutants survive. Neither can be seen at the ports, and both are listed
  in `doc/verification.rst`.
- No test patterns have been generated, so the scan capture cycle has not
  been simulated and the fault coverage is not known. Only the shift is
  simulated.
- In the trial top, hold into the macros at SS reads 1.7 ps better with the
  views than flat (run 12). Every slack there stays positive.

## Build and test

The test command is

    make ci

CI runs it through `.ci/run`, one step at a time (`ci-model`,
`ci-function`, `ci-flow`), and prints how many passed. It runs the model's
self-checks, `signoff run --only lock,design,bench,coverage,mutants`,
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
reset run, Vt mix, outline, broadcast loads and equivalence of the final
netlist). `make views RUN=NN` writes the hand-off package into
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
| `tests/` | testbench, scan and four-state benches, the project's SRAM and clock-gate models, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | flow settings, floorplan generator and layout hooks |
| `integration/` | trial top of two macros from the hand-off views |
| `scripts/` | checks on the placed and final design, view check, pin sheet and manifest |
| `signoff/` | sign-off configuration and the specification's limits |
| `tools/` | tool-specific scripts, make include and notes |
| `runs/` | run table, run records, the sign-off record and the layout pictures |
