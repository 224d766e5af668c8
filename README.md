# Dunoon-MPP

Dunoon-MPP is the midpoint-prediction and fallback trial-coding path of a
VDC-M display stream encoder. Each 8x2 block of 10-bit RGB 4:4:4 video is
coded in three paths at once (midpoint prediction in RGB, midpoint
prediction in YCoCg-R, and fallback at a fixed step size), and the encoder's
mode decision receives each path's reconstruction, quantized residuals and
cost. It is hardened as one flat ASAP7 macro, `dunoon_mpp`, at 1.0 GHz, with
four 256x128 SRAMs that hold the committed row above the block line.

![Routed dunoon_mpp: SRAM row along the north edge, logic below, M8 and M9 straps](runs/final_layout.png)

The design is signed off. `make signoff` on a clean checkout of commit
a7a6ce3 rebuilt the design from RTL to GDS in 20 minutes, the whole
sign-off ended in SIGNOFF PASS (30 checks passed, 4 not applicable), and the
project's own checks passed on the same layout (run 09 in `runs/`, which
reproduced the final DEF of run 07 byte for byte). The RTL was frozen at commit b264636 with
`LANES` = 8, a die of 111.186 x 177.660 um (19,753 um2), a core of 109.026 x
175.500 um (19,134 um2) and 54.03% utilization at the start of placement.
One change followed for review case R12 (a packet that is not taken clears
the configuration), which gives 25,403 synthesized cells and keeps the
outline.

## Targets and results

Figures come from the layout of commit 56a7742 (run 07 in `runs/`), which
the clean build of commit a7a6ce3 (run 09) reproduced byte for byte, judged
by the sign-off command unless the row says otherwise. The SRAM has a
typical-only timing view and no power model beyond 1.5 mW, so slack on its
paths, power and IR drop are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | +78.8 ps, TNS 0 | sign-off, func SS |
| Hold | no violation at SS and FF | +5.0 ps at FF | sign-off, func FF |
| Scan shift | 100 MHz | +5.49 ns setup, +5.0 ps hold | sign-off, shift |
| Port budgets | src_ 400, md_ 450, row_ 500, rc_ 550 ps | met, port registers 8.0 ps off the mean arrival | sign-off, clocks |
| Clock slew | at most 60 ps | 28.3 ps, skew 15.6 ps | sign-off, clocks |
| Block rate | at most 8 cycles a block | 6 cycles | testbench run `workload` |
| Sample latency | at most 12 cycles | 11 | every testbench run, RTL and netlists |
| First sample to costs | at most 23 cycles | 17 | every testbench run, RTL and netlists |
| Lanes per path | 6 or 8, nearer the planned size | 8 | run 01 |
| Cells | ceiling 52,000 (about twice the first synthesis; the planned 48,000 corrected) | 25,403 synthesized, 30,875 placed | sign-off, size and placement |
| Outline | W x 1.6 W at 54%, die 19,750 to 19,757 um2 | 111.2 x 177.7 um, 54.03% at the start, 56.6% routed | floorplan check, sign-off |
| Pins | `src_` west, rest east, M4 and M6 | as specified | floorplan check |
| Layers | signals M1 to M7 | nothing above M7 | sign-off, routing |
| Broadcast registers | at most 32 loads | at most 20 | broadcast report, own checks |
| Vt mix | SLVT at most 32% | 0.86% | own checks |
| Scan | full scan, clock gating | 8 chains of 980 flops, 264 clock gates, shift simulated | own checks |
| Equivalence | final netlist equal to RTL | proved | sign-off equiv and rtl, own checks |
| Static IR drop | 3% per rail | 0.63% (estimate) | sign-off, ir |
| Power | none | 36.9 mW on the sustained workload (estimate) | sign-off, power |
| DRC, LVS | no error beyond a stock block's | 0 routing and DRC violations, LVS clean | sign-off, drc and lvs |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30 and 19 of 20 | sign-off |
| Hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | built and checked; a trial top of two copies routed and timed with them, every slack positive, views within 0.7 ps of flat timing | `make views`, run 10 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | runs 07 and 09 |

## Open items

- DRC checks 44 of the die's 216 windows of 10 um in each sign-off run.
  On the layout of run 07, eight more DRC runs with seeds 2 to 9 all passed
  with no violation. The nine draws together reached 114 of the 216
  windows, so about half of the die has not been through the deck.
- The SRAM has a typical timing view and 1.5 mW of power alone, so its
  paths, the power and the IR drop are estimates.
- Hold at FF passes by 5.0 ps on a scan hop into SI, against the flow's
  margin of 5 ps. Timed flat in the trial top (run 10), hold inside the
  block was the same as alone.
- Two mutants survive. Neither can be seen at the ports, and both are listed
  in `doc/verification.rst`.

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

`make` builds the layout from RTL to GDS. `make signoff` then runs the
whole sign-off and the project's own checks (`make own-checks`: scan shift
simulation, four-state reset run, Vt mix, outline, broadcast loads and
equivalence of the final netlist). `make views` writes the hand-off views
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the mode
constraints) into `build/views` and checks them. `make trial-top` places
two copies of the macro from those views in a trial top, routes it, and
times it with the views and flat (runs 08 and 10). `make picture` draws the
layout. `make -f tests/bench.mk bench` runs every testbench case in the
simulator, both lane counts included.

## Tools

The project needs the `signoff` command (the project's sign-off), Python 3,
GNU make, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. Everything that names those
tools is in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes |
| `rtl/` | SystemVerilog of `dunoon_mpp` |
| `model/` | Python reference model and the case generator |
| `tests/` | testbench, scan and four-state benches, the project's SRAM and clock-gate models, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | flow settings, floorplan generator and layout hooks |
| `integration/` | trial top of two macros from the hand-off views |
| `scripts/` | checks on the placed and final design |
| `signoff/` | sign-off configuration and the specification's limits |
| `tools/` | tool-specific scripts, make include and notes |
| `runs/` | run table, run records, the sign-off record and the layout picture |
