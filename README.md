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
`doc/interface.rst`, the design review is `doc/design_review.rst`, and what
chip integration needs is in `doc/integration.rst`.

## Targets and results

Every figure below is from the whole sign-off run r11 (`make signoff` on a
fresh clone of commit bd37e01 with an empty build folder, SIGNOFF PASS) or
from the project's own checks in that run, except the IR study, which is its
own run (r10) on the same power grid. Earlier figures are kept in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput (workload) | 15.5 bytes per cycle or more | 15.96 | r11 |
| latency | 14 cycles (with the specification's condition) | 14 | r11 |
| size | about 50,000 cells | 49,572 cells, 12,414 flops (SLOTS = 4) | r11 |
| outline | die 23,600 to 24,200 um2, aspect 1.495 to 1.505 | die 190.350 x 126.900 um (24,155.4 um2, 1.5000), core 183.870 x 122.580 um | r11 |
| starting utilization | 53% | 52.99% | r11 |
| setup, both modes, SS/TT/FF | met | +78.3 ps (func, SS) | r11 |
| hold, both modes, SS/TT/FF | met | +7.1 ps (func and shift, FF) | r11 |
| clock skew at port registers | 50 ps (clk) | 8.1 ps at SS | r11 |
| SLVT share | at most 35% of cells | 5.7% | r11 |
| scan chains | at most 500 flops (plan 450) | 29 chains, 77 to 441 flops, all shift through | r11 |
| static IR drop, chip bump feeds | 3% per rail | 1.32% VDD, 1.15% VSS | r11 |
| static IR drop, bump map shifted over one pitch | 3% per rail | at most 2.20% VDD, 2.60% VSS (floorplan estimate) | r10 |
| power (workload, TT) | | 96.9 mW (74.4 mW in the macros, an estimate) | r11 |
| DRC, LVS | no error beyond a stock block's | 0 violations; 0 shorts, 0 opens | r11 |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | r11 |
| mutants | 85%, 70% in control | 27 of 30 (90%), 20 of 20 in control (one more proved equivalent) | r11 |

## Building

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (see below); `.ci/run` calls it |
| `make synth` | synthesis to `build/synth/elaenia_seq.v` |
| `make place` | floorplan, power grid, IR estimate, scan swap, placement and scan stitching |
| `make equivalence` | equivalence of the last netlist of the flow with the RTL |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make check_layout` | the placed design held to the floorplan and scan targets |
| `make final` | clock tree, routing, extraction, GDS and the layout picture |
| `make ir_offsets` | the floorplan IR estimate with the bump map shifted over one pitch |
| `make signoff` | the whole flow, the sign-off command with every check, and the own checks; exits 0 only on SIGNOFF PASS with every own check passing |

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

The frozen design is signed off: run r11 rebuilt it from a clean checkout of
bd37e01 and gave SIGNOFF PASS for `elaenia_seq` in both modes, with every own
check passing. The RTL is frozen (RTL of 9d6d498), and a later RTL change
needs a reason from a report, a review or a failing test. The late kit update,
its ECO and the hand-off views are in progress and not signed off. Three
mutants survive the testbench, none reachable by a test
(`doc/verification.rst`).
