# Dunoon-MPP

Dunoon-MPP is the midpoint-prediction and fallback trial-coding path of a
VDC-M display stream encoder. Each 8x2 block of 10-bit RGB 4:4:4 video is
coded in three paths at once (midpoint prediction in RGB, midpoint
prediction in YCoCg-R, and fallback at a fixed step size), and the encoder's
mode decision receives each path's reconstruction, quantized residuals and
cost. It is hardened as one flat ASAP7 macro, `dunoon_mpp`, at 1.0 GHz, with
four 256x128 SRAMs that hold the committed row above the block line.

![Placed dunoon_mpp, SRAM row along the north edge](runs/placement.png)

The design is not signed off. It is placed, not yet routed, and no whole
sign-off run has been made.

## Targets and results

Figures come from commit d995c82 (run 03 in `runs/`) unless the row says
otherwise. The SRAM has a typical-only timing view, so every slack that
includes it is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C | placed WNS +75.9 ps, TNS 0 | run 03, estimated wires |
| Hold at FF | no violation | not measured yet | |
| Block rate | at most 8 cycles a block | 6 cycles | testbench run `workload` |
| Sample latency | at most 12 cycles | 11 | every testbench run |
| First sample to costs | at most 23 cycles | 17 | every testbench run |
| Lanes per path | 6 or 8, nearer 48,000 cells | 8 | run 01 |
| Cells | about 48,000, ceiling 96,000 | 25,367 synthesized, 30,487 placed | run 03 |
| Outline | W x 1.6 W at 54% | 111.2 x 177.7 um, 54.03% | run 03 |
| Pins | `src_` west, rest east, M4 and M6 | as specified | floorplan check, run 03 |
| Broadcast registers | at most 32 loads | at most 20 | broadcast report, run 03 |
| Vt mix | SLVT at most 32% | 1.1% | run 03 |
| Scan | full scan, clock gating | 8 chains of 980 flops, 264 gates | run 03 |
| Equivalence | placed netlist equal to RTL | proved | run 03 |
| Static IR drop | 3% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS | not run | |

## Build and test

The test command is

    make ci

CI runs it through `.ci/run`, one step at a time (`ci-model`, `ci-function`,
`ci-flow`), and prints how many passed. It runs the model's self-checks, `signoff run --only lock,design,bench,mutants`,
synthesis and the layout flow through placement, the checks on the placed
design (unconstrained endpoints, unmatched constraints, macros, supplies,
floorplan and scan targets, broadcast loads), the equivalence check of the
placed netlist against the RTL, and the early sign-off on the placed DEF.
`make` builds the layout through placement. `make -f tests/bench.mk bench`
runs every testbench case in the simulator, both lane counts included.

## Tools

The project needs the `signoff` command (the project's sign-off), Python 3,
GNU make, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. Everything that names those
tools is in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog of `dunoon_mpp` |
| `model/` | Python reference model and the case generator |
| `tests/` | testbench, the project's SRAM and clock-gate models, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | flow settings, floorplan generator and layout hooks |
| `scripts/` | checks on the placed design |
| `signoff/` | sign-off configuration and the specification's limits |
| `tools/` | tool-specific scripts, make include and notes |
| `runs/` | run table, run records and the layout picture |
