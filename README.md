# Hemipode-MTR

Hemipode-MTR is the windowed rate-meter array of a switch ASIC, hardened as one
flat ASAP7 block (`mtr`). It polices 1,024 token-bucket and sliding-window
meters for one group of four ingress pipelines, at up to four updates per cycle
on a 900 MHz core clock. Eight banks each hold 128 meter words in a two-port
128x64 SRAM, sixteen profiles sit in flops, and the chip's register ring reads
and writes both on its own clock. The parser's 512-bit header bus crosses the
block on two register stages.

![Routed layout](doc/layout.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

## Building

You need the installed sign-off command `signoff`, and the synthesis, place
and route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. The ASAP7 platform is read in place from `$FLOW_HOME`. Make `build/` a
link to a folder with room for a few GB before you start.

| Command | What it builds |
|---|---|
| `make synth` | the synthesized netlist, with cell counts by unit |
| `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make final` | clock trees, routing, the final DEF, netlist and GDS |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make bench` | the testbench, coverage and mutants under the sign-off command |
| `make early` | the sign-off command's constraint checks on the placed DEF |
| `make checks` | the project's own checks (scan shift, four-state, header stages, threshold mix) |
| `make signoff` | everything above from a clean checkout, then the whole sign-off |

CI runs `.ci/run`: the testbench with coverage and mutants, the flow through
placement, equivalence of the placed netlist, the early constraint checks and
the floorplan check.

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/specification.rst) | units, pipeline, floorplan, clocking, sizes and margins |
| [Interface](doc/interface.rst) | ports, meter and profile formats, update rules, ring, resets |
| [Design review](doc/design_review.rst) | the review of the plan and of the interface, with the tests that cover each finding |
| [Integration notes](doc/integration.rst) | what the chip team needs to place and connect the block |
| [Runs](runs/index.rst) | every run that decided something, with its record |
