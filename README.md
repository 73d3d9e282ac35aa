# Elaenia-SEQ

Elaenia-SEQ (`elaenia_seq`) is the match and literal sequencer of a 400G
SmartNIC's LZ4/Snappy compression engine. Each 1.0 GHz cycle it takes one
step of sixteen raw bytes and sixteen match proposals from the match finder,
resolves the proposals against the coverage carried from earlier steps, and
sends match records and a packed literal stream to the output formatter. It is
one flat hardened block on ASAP7 with ten SRAM macros, closed at the SS corner
(0.63 V, 100 C).

![Routed layout](doc/layout.png)

The picture is the routed ECO layout under the late kit release that `make
eco_picture` draws (`build/eco/eco.png`), scaled to 400 pixels wide: the
window banks stand in two columns in the middle, the FIFO macros at the east
edge, and the step pins along the west edge.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review is `doc/design_review.rst`, and what
chip integration needs is in `doc/integration.rst`.

## Targets and results

Every figure below is from run r20 on a fresh clone of commit d8c1ee5
(release 1.2) with an empty build folder. Its `make signoff` exited 0 after
6,604 s: SIGNOFF PASS for the frozen design (`elaenia_seq`, installed kit)
and for the ECO (`elaenia_seq_eco`, updated kit), and every own check
passing, sign-off's IR check at every bump map of `signoff/bump_maps.txt` on
both layouts among them. `signoff run --release` then passed on both, one at
a time (section Status). Both layouts equal run r19's, whose figures are the
same. Earlier figures are kept in `runs/`.
Power and IR figures rest on the macros' typical views and are estimates.

| target | limit | frozen | ECO, updated kit |
|---|---|---|---|
| throughput (workload) | 15.5 bytes per cycle or more | 15.96 | 15.96 |
| latency | 14 cycles (with the specification's condition) | 14 | 14 |
| size | about 50,000 cells | 50,234 cells, 12,414 flops (SLOTS = 4) | same netlist |
| outline | die 23,600 to 24,200 um2, aspect 1.495 to 1.505 | die 190.350 x 126.900 um (24,155.4 um2, 1.5000), core 183.870 x 122.580 um | unchanged |
| starting utilization | 53% | 53.20% | |
| setup, both modes, SS/TT/FF | met | +110.6 ps (func, SS) | +100.1 ps (func, SS) |
| hold, both modes, SS/TT/FF | met | +8.2 ps (FF) | +8.1 ps (FF) |
| clock skew at clk port registers | 50 ps | 17.0 ps at SS | 16.6 ps at SS |
| SLVT share | at most 35% of cells | 5.2% (3,311 of 63,961) | 5.2% (3,529 of 68,263) |
| scan chains | at most 500 flops (plan 450) | 29 chains, 77 to 441 flops, all shift through | all shift through |
| static IR drop, centred bump map | 3% per rail | 0.72% VDD, 0.62% VSS | 0.70% VDD, 0.63% VSS |
| static IR drop, bump map vdd_1, (3.12, 20) um | 3% per rail | 1.14% VDD, 0.56% VSS | 1.14% VDD, 0.56% VSS |
| static IR drop, bump map vdd_2, (3.12, 28.5) um | 3% per rail | 1.03% VDD, 0.59% VSS | 1.03% VDD, 0.59% VSS |
| static IR drop, bump map vdd_3, (3.12, 10) um | 3% per rail | 1.02% VDD, 0.54% VSS | 1.02% VDD, 0.55% VSS |
| static IR drop, bump map vss_1, (28.12, 46.4) um | 3% per rail | 0.67% VDD, 0.92% VSS | 0.65% VDD, 0.92% VSS |
| static IR drop, bump map vss_2, (28.12, 0) um | 3% per rail | 0.69% VDD, 0.88% VSS | 0.67% VDD, 0.88% VSS |
| static IR drop, bump map vss_3, (28.12, 3.5) um | 3% per rail | 0.68% VDD, 0.85% VSS | 0.66% VDD, 0.85% VSS |
| power (workload, TT) | at most 70 mW (aim) | 60.2 mW (38.3 mW in the macros) | 60.6 mW |
| DRC, LVS | no error beyond a stock block's | 0 violations in 52 of 260 windows; 0 shorts, 0 opens | 0 violations in 203 of 260 windows over 21 draws; 0 shorts, 0 opens |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | same |
| mutants | 85%, 70% in control | 27 of 30 (90%), 20 of 20 in control | same |
| banned cells after the kit update | none | | 0 (4,091 replaced by 8,393 cells, 2 SLVT flip-flops swapped to LVT) |
| other instances changed by the ECO | at most 3% | | 0 of 67,122 (0.00%) |
| macros, pins, outline moved by the ECO | none | | none |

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
| `make ir_study` | the IR drop of both routed layouts at 374 alignments of the bump map, with sign-off's workload power, and the three worst alignments of each rail |
| `make bump_maps` | the sign-off bump maps that `signoff/bump_maps.txt` lists: centred, and the three worst alignments of each rail |
| `make ir_worst` | sign-off's IR check on both layouts at each of those alignments but the centred one, which the whole runs read |
| `make ir_listed` | holds `signoff/bump_maps.txt` to the study's worst alignments |
| `make ir_records` | power and IR on the ECO layout with the testbench's back-pressure run, and IR with the power of the SS corner, at the centred map and the worst map of each rail, as records |
| `make eco` | the kit update into `build/eco/asap7` and the ECO on the frozen routed database |
| `make handoff` | GDS, netlists, abstract LEF, Liberty and SPEF at SS, TT and FF, and the SDC of each mode with its port budgets resolved, into `build/handoff`, then the checks of the views and of the SDC |
| `make check_handoff_sdc` | the hand-off SDC read in OpenSTA alone, and its slack against the committed SDC's |
| `make handoff_views` | copies the abstract and the timing models into `views/` |
| `make check_eco` | the ECO held to its targets against the frozen layout |
| `make macro_paths` | the worst hold path into a macro input, the worst enable setup path into a macro clock gate and the macro clock transitions, on both layouts at SS and FF |
| `make drc_draws` | sign-off's DRC on the ECO layout with five further seeds, and the count of windows covered |
| `make signoff` | the frozen flow and its sign-off, the kit update, the ECO and its sign-off, and every own check, among them the IR study on the frozen layout and sign-off's IR check at every listed bump map on both layouts, side by side where they are independent (one whole sign-off at a time), with each part's log and time in `build/signoff/parts`; exits 0 only on SIGNOFF PASS for both with every own check passing |

`make ci` runs the model tests, `signoff run signoff/elaenia_seq.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the layout check, the equivalence
check of the placed netlist and the early sign-off checks on the placed DEF,
and the bad-input tests of the layout check, the flow's checks, the IR
estimate, the IR study, and the ECO, view, hand-off SDC, DRC window and
kit-update checks.

The steps run in two lanes of at most four threads each. Place takes eight
threads and runs alone, after synthesis and the tests that need no build.
The sign-off, which needs no build either, starts after place, beside a lane
with the checks of the placed design and the kit-update test, so the run
never holds more than eight threads. Each step writes its log to
`build/ci/STEP.log`, and `build/ci/times.txt` gives each step's start,
length, threads and result. After a failure no further step starts, and
`make ci` fails once the running steps have ended.

| step | what it runs | start (s) | seconds | threads |
|---|---|---|---|---|
| model | model tests | 1 | 6 | 1 |
| synth | synthesis | 1 | 62 | 4 |
| checks_bad | bad-input tests of the layout check, IR estimate, IR study, ECO, views, hand-off SDC and DRC windows | 7 | 25 | 2 |
| place | floorplan to global placement with the flow's checks, and its picture | 63 | 25 | 8 |
| equivalence | equivalence of the placed netlist with the RTL | 88 | 18 | 4 |
| signoff | sign-off's lock, design, bench, mutants and coverage | 88 | 378 | 4 |
| layout | layout check, and the bad-input test of the flow's checks on the placed design | 106 | 17 | 4 |
| early | sign-off's early checks on the placed DEF | 123 | 183 | 4 |
| kit_update_bad | bad-input test of the kit update | 306 | 119 | 4 |
| total | | | 466 | 8 at most |

The figures are from one run of `.ci/run` with an empty HOME, in a fresh
clone of commit c53788c with an empty build folder, while other jobs ran on
the machine; it passed every step in 470 s, 466 s of them in `make ci`. The
lock check was not applicable in that clone, which lacked the locked files,
and takes under a second. The sign-off step holds the total: it starts when
place ends and is the longest step, and the other lane ends 41 s before it.
Later runs of `.ci/run` on fresh clones passed in 816 s at commit 0599304,
beside an IR study of eight processes and a sign-off run of ten (811 s in
`make ci`, the sign-off step 609 s), and in 724 s at commit acfa7a3, beside
six DRC draws (721 s in `make ci`, the sign-off step 615 s). Before the lanes the same steps ran one
after another and took 978 s on a
quiet machine (model 8 s, signoff 471 s, synth 70 s, place 27 s, layout
22 s, checks_bad 145 s with the kit-update test, equivalence 22 s, early
213 s), and 2,663 s on a loaded one.

Stages are redone when the content of their inputs changes. Each layout
stage runs at its own fixed thread count, whatever target builds it, so one
commit gives one layout. `build/` holds every result and is rebuilt from the
committed files.

## Tools

The project needs the installed sign-off command `signoff` (only its verdict
SIGNOFF PASS signs the block off), and the synthesis, place-and-route,
simulation and equivalence tools described in `tools/README.rst`, with the
ASAP7 kit and the OpenROAD flow scripts' platform files in `$FLOW_HOME`.
Python 3 with pytest runs the model tests.

## Late kit release

The late ASAP7 release is applied by `eco/kit_update.py` to a copy of the
installed kit in the build; the installed kit is never edited, so the frozen
design still rebuilds and signs off under it. The ban is read from each
cell's Liberty function, not its name: every SLVT flip-flop, latch and clock
gate, and in every flavour every cell whose output falls with each of five or
more inputs (AOI and OAI cells such as A2O1A1O1Ixp25, and NAND5 and NOR5 as the
conservative reading), 138 cells in all. Wire capacitance rises by 10% on M1
to M3 and 6% on M4 to M7 in the extraction rules and the flow's RC estimates;
the ASAP7 technology LEF holds no capacitance entries. `eco/README.rst` gives
the details.

## Hand-off views

`views/` holds the abstract (`elaenia_seq.lef`) and the Liberty timing models
at SS, TT and FF, generated by `make handoff_views` from the ECO database;
sign-off's `rebuilt` check holds them to a fresh build. `make handoff` writes
the rest (GDS, netlists, SPEF, SDC). The hand-off SDC of each mode names the
reference register of each clock found on the ECO layout and sources
nothing; its check reads it in OpenSTA alone. Figures that rest on the SRAM macros'
typical-only views are estimates. `doc/integration.rst` gives what chip
integration needs.

## Status

Release 1.2 is commit d8c1ee5. It gates each SRAM macro's clock pin with a
clock gate of its own, enabled by the access enable that the pin already
takes, so that the macros are clocked only in cycles with an access (RTL
frozen at aaa816e; runs r18 to r20). The clock tree step hangs the gates on
the register tree in place of the macro pins and keeps every port's buffer,
and the core is held at its release size. Workload power at TT fell from
96.9 mW to 60.2 mW (frozen) and the worst static drop at the listed bump maps
from 2.94% to 1.14%, with function, latency, throughput, memories, outline
and pins unchanged. `make signoff` runs its parts side by side and starts
the IR study once sign-off's IR check at the bump maps has passed, so that
the machine's memory holds the study and the ECO's sign-off together.

Run r20, one `make signoff` of the release commit on an empty build folder,
exited 0 with SIGNOFF PASS for both configurations and every own check
passing. `signoff run --release` then gave SIGNOFF PASS for both, one at a
time (29 and 31 checks passed). Run r19, on commit f239e8a with the same
layouts, had exited 1 when the machine ran out of memory.

`signoff/pending` is empty.

Open:

- Sign-off's DRC has covered 203 of the ECO layout's 260 windows (the
  whole run's draw and twenty further seeds of `make drc_draws`, run r20) and
  52 of the frozen layout's; the other windows are not checked. The last
  draws found no new window; 39 of the 57 unread windows lie over an SRAM
  macro, wholly or partly.
- Sign-off's IR check has read the centred map and the three worst
  alignments of each rail in the IR study; elsewhere the figures are the
  study's, which solves 374 alignments, and probes between its points read
  up to 0.08 points more (run r16). IR with the back-pressure run and at SS
  is read only as a record, at three maps on the ECO layout (run r19).
- The testbench's back-pressure run holds the east port back only in
  bursts; a backlog draining for many cycles, with both FIFO ports clocked in
  every cycle, draws up to release 1.1's power, which no run computes for
  this release.
- The power saving rests on the fakeram views, which charge every clock
  edge as an access. A production SRAM whose clock power depends on its
  enable would save less.
- The register compare point `u_trim.s6_records[1]` rests on random cycles
  in sign-off's own check on both layouts; the
  equivalence tool proves the routed and ECO netlists equal to the RTL as a
  whole, but not register by register.
- Scan capture is neither timed nor simulated; the scan check shifts only.
- The macros have typical views only, so power, IR drop and paths through
  them are estimates.
- Three mutants survive the testbench. That `~cut_pending` in `seq_intake`
  changes no output rests on reading the RTL, with no proof run, and the two
  BLOCKS counter terms survive because the runs are too short to reach them
  (`doc/verification.rst`, which lists the other known weaknesses).
