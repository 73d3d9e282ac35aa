# Elaenia-SEQ

Elaenia-SEQ (`elaenia_seq`) is the match and literal sequencer of a 400G
SmartNIC's LZ4/Snappy compression engine. Each 1.0 GHz cycle it takes one
step of sixteen raw bytes and sixteen match proposals from the match finder,
resolves the proposals against the coverage carried from earlier steps, and
sends match records and a packed literal stream to the output formatter. It is
one flat hardened block on ASAP7 with ten SRAM macros, closed at the SS corner
(0.63 V, 100 C).

![Routed layout](doc/layout.png)

The picture is the routed layout that `make final` draws
(`build/pnr/reports/6_route.png`), scaled to 400 pixels wide: the window banks
stand in two columns in the middle, the FIFO macros at the east edge, and the
step pins along the west edge.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the design review is `doc/design_review.rst`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (workload) | 15.5 bytes per cycle or more | 15.96 | testbench `workload`, 099e7a2 |
| latency | 14 cycles (with the specification's condition) | 14 worst in the workload; held on every step of eleven runs | r06, b1e820b |
| size | about 50,000 cells | 49,572 cells, 12,414 flops (SLOTS = 4) | r01, 9d6d498 |
| SLVT share | at most 35% of cells | 10.4% synthesized, 6.1% routed | r01, 9d6d498; r06, b1e820b |
| starting utilization | 53% | 52.99% (core 183.870 x 122.580 um) | r02, 7229c4f |
| placed setup at SS | WNS -50 ps or better | -2.9 ps (TNS -2.9 ps), ideal clocks | r03, 7229c4f |
| scan chains | at most 500 flops (plan 450) | 29 chains, 77 to 441 flops | r03, 7229c4f |
| static IR drop, floorplan estimate | 3% per rail | 2.22% VDD, 1.91% VSS (40 mW of logic assumed) | r02, 7229c4f |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | sign-off coverage, 099e7a2 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 21 (one equivalent) | sign-off mutants, 22a5fff |
| setup at SS, hold at SS and FF, routed, both modes | met | setup +84.6 ps, hold +5.8 ps, TNS 0 | r07, a28af10 |
| DRC, LVS | no error beyond a stock block's | both pass | r07, a28af10 |
| static IR drop, chip bump feeds | 3% per rail | 1.27% VDD, 1.15% VSS (5.36% and 3.40% with the first grid, r06) | r07, a28af10 |
| trial ECO, late kit update | no banned instance, at most 3% other changes | 3,844 replaced, 0 other; setup at SS +72.1 ps after | r08, 5b30e59 |
| outline | | die 188.190 x 126.900 um, core 183.870 x 122.580 um | r02, 7229c4f |

## Building

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (see below); `.ci/run` calls it |
| `make synth` | synthesis to `build/synth/elaenia_seq.v` |
| `make place` | floorplan, power grid, IR estimate, scan swap, placement and scan stitching |
| `make equivalence` | equivalence of the last netlist of the flow with the RTL |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make check_layout` | the placed design held to the floorplan and scan targets |

`make ci` runs the model tests, `signoff run signoff/elaenia_seq.toml --only
lock,design,bench,mutants`, the flow through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the layout check and its bad-input test, the
equivalence check of the placed netlist and the early sign-off checks.

Stages are redone when the content of their inputs changes. `build/` holds
every result and is rebuilt from the committed files.

## Tools

The project needs the installed sign-off command `signoff` (only its verdict
SIGNOFF PASS signs the block off), and the synthesis, place-and-route,
simulation and equivalence tools described in `tools/README.rst`, with the
ASAP7 kit and the OpenROAD flow scripts' platform files in `$FLOW_HOME`.
Python 3 with pytest runs the model tests.

## Status

The RTL is frozen: the first whole sign-off run found nothing that calls for
an RTL change, and a later RTL change needs a reason from a report, a review
or a failing test. That run (r06) passed every check in both modes but the
static IR drop. With the grid reworked (r07), the IR drop reads 1.27% on VDD
and 1.15% on VSS, and every check that the layout can move passes again. No
single whole `signoff` run has been made on the reworked layout yet, so the
block is **not signed off**: `make signoff` is the next step. A trial of the
late kit update (r08) replaced all 3,844 banned instances with setup at SS
still at +72.1 ps; the ECO itself, its sign-off configuration and the
hand-off views are not started. The locked limits plan 100,000 cells where
the requirements estimate about 50,000 (`signoff/pending`). Three mutants
survive the testbench, none reachable by a test (`doc/verification.rst`).
