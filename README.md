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

The same RTL is also built as a 1.2 GHz speed grade (`make GRADE=1200 ...`,
configuration `elaenia_seq_1200`): closed at 0.833 ns on the late kit release,
in the same outline, pins, macro places and scan structure, so that a chip
can carry either grade in the same slot. Its results are in the table's last
column, and its hand-off views in `views/grade_1200/`.

![Routed layout of the 1.2 GHz grade](doc/layout_1200.png)

The grade's routed layout as `make GRADE=1200 final` draws it
(`build/grade_1200/pnr/reports/6_route.png`), scaled to 400 pixels wide: the
same outline, pins and macro places, with the wider M6 and M7 straps over
the FIFO macros at the east edge.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review is `doc/design_review.rst`, and what
chip integration needs is in `doc/integration.rst`.

## Targets and results

Every figure below is from run r26: the frozen flow's layout of the current
RTL, the kit-update ECO on that database and the 1.2 GHz grade, in one build,
with the three whole sign-offs run one at a time (on commit 19f956c) and the
project's own checks beside them. Each sign-off gave SIGNOFF OPEN, every
check passing but the latency goal, which the pending list holds (section
Status). `make signoff` was not run as a whole for these layouts; its parts
were run one by one on the same build (runs/r26). Earlier figures are kept
in `runs/`. Power and IR figures rest on the macros' typical views and are
estimates.

| target | limit | frozen | ECO, updated kit | 1.2 GHz grade, updated kit |
|---|---|---|---|---|
| throughput (workload) | 15.5 bytes per cycle or more; grade also 18.6 GB/s | 15.96 | 15.96 | 15.96, 19.15 GB/s |
| latency | 14 cycles for every step without back-pressure | not met: 39 (bench, `capture` and `reset_pair` runs, heavy steps) | not met: 39 (same RTL) | not met: 39 (same RTL) |
| size | about 50,000 cells | 49,730 cells, 12,449 flops (SLOTS = 4) | same netlist | 52,924 cells from synthesis, 52,781 at sign-off, 12,449 flops |
| outline | die 23,600 to 24,200 um2, aspect 1.495 to 1.505 | die 190.350 x 126.900 um (24,155.4 um2, 1.5000), core 183.870 x 122.580 um | unchanged | same as release 1.2 |
| starting utilization | 53% (grade: within one point, same core) | 53.10% | | 53.99% |
| setup, both modes, SS/TT/FF | met (grade at 0.833 ns) | +105.0 ps (func, SS) | +95.4 ps (func, SS) | +65.6 ps (func, SS) |
| hold, both modes, SS/TT/FF | met | +8.6 ps (FF) | +9.0 ps (FF) | +6.3 ps (FF) |
| clock skew at clk port registers | 50 ps (grade 41.65 ps) | 17.4 ps at SS | 16.8 ps at SS | 13.6 ps at SS |
| SLVT share | at most 35% of cells | 13.2% (8,437 of 63,924) | 13.7% (9,315 of 68,044) | 9.5% (6,319 of 66,841) |
| scan chains | at most 500 flops (plan 450) | 29 chains, 96 to 442 flops, all shift through | all shift through | same chains, all shift through |
| static IR drop, centred bump map | 3% per rail | 0.71% VDD, 0.64% VSS | 0.72% VDD, 0.65% VSS | 0.88% VDD, 0.82% VSS |
| static IR drop, bump map vdd_1, (3.12, 20) um | 3% per rail | 1.13% VDD, 0.68% VSS | 1.14% VDD, 0.69% VSS | 1.12% VDD, 0.89% VSS |
| static IR drop, bump map vdd_2, (3.12, 28.5) um | 3% per rail | 1.03% VDD, 0.66% VSS | 1.03% VDD, 0.67% VSS | 1.01% VDD, 0.84% VSS |
| static IR drop, bump map vdd_3, (3.12, 10) um | 3% per rail | 1.02% VDD, 0.68% VSS | 1.02% VDD, 0.69% VSS | 0.99% VDD, 0.88% VSS |
| static IR drop, bump map vdd_4, (3.12, 30) um | 3% per rail | 1.03% VDD, 0.66% VSS | 1.03% VDD, 0.67% VSS | 1.01% VDD, 0.84% VSS |
| static IR drop, bump map vss_1, (28.12, 46.4) um | 3% per rail | 0.68% VDD, 0.92% VSS | 0.70% VDD, 0.92% VSS | 0.83% VDD, 0.93% VSS |
| static IR drop, bump map vss_2, (28.12, 0) um | 3% per rail | 0.68% VDD, 0.88% VSS | 0.69% VDD, 0.88% VSS | 0.80% VDD, 0.91% VSS |
| static IR drop, bump map vss_3, (28.12, 3.5) um | 3% per rail | 0.66% VDD, 0.85% VSS | 0.67% VDD, 0.85% VSS | 0.77% VDD, 0.92% VSS |
| static IR drop, bump map vss_4, (25, 46.4) um | 3% per rail | 0.70% VDD, 0.73% VSS | 0.72% VDD, 0.73% VSS | 0.80% VDD, 0.98% VSS |
| static IR drop, bump map vss_5, (20, 20) um | 3% per rail | 0.66% VDD, 0.68% VSS | 0.67% VDD, 0.69% VSS | 0.75% VDD, 0.96% VSS |
| static IR drop, bump map vss_6, (25, 3.5) um | 3% per rail | 0.68% VDD, 0.67% VSS | 0.69% VDD, 0.68% VSS | 0.74% VDD, 0.96% VSS |
| power (workload, TT) | at most 70 mW (aim at 1.0 GHz; the plan expects about 72 mW for the grade) | 60.5 mW (38.3 mW in the macros) | 60.9 mW | 71.2 mW (45.1 mW in the macros) |
| DRC, LVS | no error beyond a stock block's | 0 violations in 52 of 260 windows; 0 shorts, 0 opens | 0 violations in 52 of 260 windows; 0 shorts, 0 opens | 0 violations in 52 of 260 windows; 0 shorts, 0 opens |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | same | 100% lines, 100% branches |
| mutants | 85%, 70% in control | 27 of 30 (90%), 20 of 20 in control | same | 26 of 30 (86.7%), 20 of 20 in control |
| banned cells after the kit update | none | | 0 (4,004 replaced by 8,124 cells, 2 SLVT flip-flops swapped to LVT) | 0 (excluded from synthesis on) |
| other instances changed by the ECO | at most 3% | | 0 of 67,085 (0.00%) | no ECO |
| macros, pins, outline moved by the ECO | none | | none | same pins and outline as the 1.0 GHz abstract (`make GRADE=1200 check_abstract`) |

## Building

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (see below); `.ci/run` calls it |
| `make synth` | synthesis to `build/synth/elaenia_seq.v` |
| `make place` | floorplan, power grid, IR estimate, scan swap, placement and scan stitching |
| `make equivalence` | equivalence of the last netlist of the flow with the RTL |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make check_layout` | the placed design held to the floorplan and scan targets |
| `make final` | clock tree, routing with a slew ECO on the detailed-routed database, extraction, GDS and the layout picture |
| `make ir_offsets` | the floorplan IR estimate with the bump map shifted over one pitch |
| `make ir_study` | the IR drop of both routed layouts at 374 alignments of the bump map, with sign-off's workload power, and the three worst alignments of each rail |
| `make bump_maps` | the sign-off bump maps that `signoff/bump_maps.txt` lists: centred, and the three worst alignments of each rail in the studies of the frozen and grade layouts (ten maps beside the centred one) |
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
| `make GRADE=1200 TARGET` | any target above for the 1.2 GHz grade, in `build/grade_1200`, with its constraints (`constraints/grade_1200`), design description (`design_1200.json`), sign-off configuration and layout settings (`flow/grade_1200.tcl`), on the updated kit from synthesis on |
| `make GRADE=1200 check_abstract` | holds the grade's abstract to the 1.0 GHz one: outline, pins, pin layers and supply pins |
| `make path_classes` | the worst setup path of each class (ports, macros, macro gate enables, intake, coverage scan, stage 5 recurrence, trim and record formation, literal crossbar, output FIFOs, registers) at placement, or after routing with `PATHS_STAGE=6_route` |
| `make GRADE=1200 ir_backlog` | the IR study of the grade's routed layout with a backlog draining: each FIFO macro at its every-edge clock power on both pins and the macro allowance, the rest at sign-off's workload power, at every alignment, held to 3% less the study's probe margin |
| `make GRADE=1200 ir_backlog_breakdown` | the drop at the worst alignment of each rail of the last `ir_backlog`, split by layer |
| `make power_groups` | sign-off's workload power of a whole run split into the window banks, the literal FIFO, the record FIFO, the clock tree and the logic |
| `make signoff` | the frozen flow and its sign-off, the kit update, the ECO and its sign-off, the 1.2 GHz grade and its sign-off, and every own check on each layout, among them the IR study of the frozen and grade layouts, the grade's study with a backlog draining, and sign-off's IR check at every listed bump map, side by side where they are independent (one whole sign-off at a time), with each part's log and time in `build/signoff/parts`; exits 0 only on SIGNOFF PASS for all three with every own check passing |

`make ci` runs the model tests, `signoff run signoff/elaenia_seq.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the layout check, the equivalence
check of the placed netlist and the early sign-off checks on the placed DEF,
the same from synthesis to the early checks for the 1.2 GHz grade, and the
bad-input tests of the layout check, the flow's checks, the IR estimate, the
IR study, and the ECO, view, hand-off SDC, DRC window, abstract, power group
and kit-update checks.

The steps run in two lanes of at most four threads each. Place takes eight
threads and runs alone, after synthesis and the tests that need no build.
The sign-off, which needs no build either, starts after place, beside a lane
with the checks of the placed design, the grade's steps and the kit-update
test. The grade's placement takes eight threads beside the sign-off's four,
so the run holds twelve threads for those 15 seconds and at most eight
otherwise. Each step writes its log to
`build/ci/STEP.log`, and `build/ci/times.txt` gives each step's start,
length, threads and result. After a failure no further step starts, and
`make ci` fails once the running steps have ended.

| step | what it runs | start (s) | seconds | threads |
|---|---|---|---|---|
| model | model tests | 0 | 4 | 1 |
| synth | synthesis | 0 | 32 | 4 |
| checks_bad | bad-input tests of the layout check, IR estimate, IR study, ECO, views, hand-off SDC, DRC windows, abstract check and power groups | 4 | 24 | 2 |
| place | floorplan to global placement with the flow's checks, and its picture | 32 | 12 | 8 |
| equivalence | equivalence of the placed netlist with the RTL | 44 | 11 | 4 |
| signoff | sign-off's lock, design, bench, mutants and coverage | 44 | 241 | 4 |
| grade_synth | the grade's kit update and synthesis | 55 | 55 | 4 |
| layout | layout check, and the bad-input test of the flow's checks on the placed design | 110 | 12 | 4 |
| grade_place | the grade's floorplan to global placement with the flow's checks | 122 | 15 | 8 |
| early | sign-off's early checks on the placed DEF | 137 | 101 | 4 |
| grade_equivalence | equivalence of the grade's placed netlist with the RTL | 238 | 12 | 4 |
| kit_update_bad | bad-input test of the kit update | 250 | 62 | 4 |
| grade_layout | layout check of the grade's placed design | 285 | 7 | 4 |
| grade_early | sign-off's early checks on the grade's placed DEF | 292 | 105 | 4 |
| total | | | 397 | 12 at most (grade_place beside signoff) |

The figures are from one run of `.ci/run` with an empty HOME, in a fresh
clone of commit dda560b with an empty build folder and no other job on the
machine: it passed all 14 steps in 400 s, 397 s of them in `make ci`. The
grade's steps form a chain of their own after place, in whichever lane is
free, and the grade's early sign-off checks end the run. The run is within
the 20-minute aim with 800 s to spare. The run records list the times of
other runs.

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

`views/grade_1200/` holds the same set for the 1.2 GHz grade, generated by
`make GRADE=1200 handoff_views` from the grade's routed database, each
timing model in a session of its own corner; the grade's `rebuilt` check
holds them to a fresh build (run r26), and `make GRADE=1200 check_abstract`
holds its abstract to the 1.0 GHz one.

## Status

None of the three configurations is signed off: each whole sign-off ends
SIGNOFF OPEN, every check passing but the latency goal, which
`signoff/pending` holds (run r26, commit 19f956c):

| configuration | whole sign-off, run r26 |
|---|---|
| `elaenia_seq` | SIGNOFF OPEN, 27 passed; open: goals |
| `elaenia_seq_eco` | SIGNOFF OPEN, 29 passed; open: goals |
| `elaenia_seq_1200` | SIGNOFF OPEN, 28 passed; open: goals |

The layouts are the frozen flow's on the current RTL (routed DEF
`c8f5ccdce66160b3`), the kit-update ECO on that database (`56806beb536e08a5`)
and the 1.2 GHz grade (`b04c82e483d83a85`), first 16 hex digits of the
sha256. The route stage ends with a slew ECO on the detailed-routed
database: it extracts the wires with the kit's rules and resizes or buffers
every driver within a tenth of its slew, capacitance or fanout limit; on
the grade it resized four hold buffers. The grade is synthesized with seed
2, the draw that fits the fixed core (53.99% starting utilization).
`signoff run --release` was not run, since nothing may be open for it.

Open:

- The latency requirement, 14 cycles for every step without back-pressure,
  is not met. A step that needs more than one record transfer delays itself
  and the nine steps behind it by *g* - 1 cycles each; the worst over every
  step of the testbench is 39 cycles for a record and 18 for a literal byte
  (`capture` and `reset_pair` runs). `signoff/pending` holds the miss for
  all three configurations, so no whole sign-off can end SIGNOFF PASS.
- While a configuration change waits for an open LZ4 block's end, the west
  port stands for 11 cycles behind the block's last step (specification,
  Block cut).
- The grade's starting utilization, 53.99%, lies 0.01 points inside the
  fixed core's one-point tolerance; synthesis draws differ by more than
  that.
- Sign-off's DRC has covered 52 of the 260 windows of each layout, the whole
  run's draw; the other windows are not checked, and `make drc_draws` was
  not run on these layouts.
- Sign-off's IR check has read the centred map and the ten listed maps,
  which hold the three worst alignments of each rail in the IR studies of
  the frozen and grade layouts; every reading passes, at most 1.14% (run
  r26). Elsewhere the figures are the studies', which solve 374 alignments,
  and probes between their points read up to 0.08 points more (run r16).
  The listed maps were read with the power of a run of sign-off's power
  check alone, from the same netlists and workload run as the whole runs.
- The drop with a backlog draining, both FIFO ports clocked in every cycle,
  is solved only for the grade, by the project's IR study and not by
  sign-off: at most 2.854% on VDD and 2.351% on VSS of 3%, with the study's
  0.075-point probe margin 2.929% and 2.426% (run r26). For the 1.0 GHz
  layouts that state draws up to release 1.1's power, which no run
  computes for them.
- The power saving rests on the fakeram views, which charge every clock
  edge as an access. A production SRAM whose clock power depends on its
  enable would save less.
- Sign-off's comparison of the synthesized netlist with the RTL leaves
  register compare points to 64 random runs of 20,000 cycles:
  `u_trim.s6_records[1]` and `[2]` on the frozen netlist, `[1]` on the ECO
  netlist, and `u_trim.s6_extra[0]` and `u_trim.s6_records[1]` to `[3]` on
  the grade's. The equivalence tool proves the routed, ECO and grade
  netlists equal to the RTL as a whole, but not register by register.
- Scan capture is neither timed nor simulated; the scan check shifts only.
- The macros have typical views only, so power, IR drop and paths through
  them are estimates.
- Three mutants survive the testbench at 1.0 GHz and four at 1.2 GHz
  (`doc/verification.rst` lists them with the other known weaknesses).
  That `~cut_pending` in `seq_intake` changes no output rests on reading
  the RTL, with no proof run; the two BLOCKS counter terms survive because
  the runs are too short to reach them; the grade's fourth is
  `seq_scan.v:143`.
- The testbench's cases of ENABLE cleared around an LZ4 block's last step,
  and of an APB reset against a waiting capture, hit their windows through
  the fixed phase between `clk` and `apb_pclk`; a change of the pipeline's
  timing could move them off it unnoticed.
- The flow places the signal pins, so their places along the edges moved
  with the new netlist; the outline, pin layers and supply pins did not.
