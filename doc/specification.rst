Elaenia-SEQ specification
=========================

Elaenia-SEQ (top module ``elaenia_seq``) is the match and literal sequencer of
an LZ4/Snappy compression engine. Each core clock it accepts one step from the
match finder: sixteen raw bytes and sixteen match proposals. It resolves the
proposals against the coverage carried from earlier steps, forms match records,
gathers the bytes that no match covers into a packed literal stream, and hands
both to the output formatter on its east edge. It is one flat hardened block on
ASAP7, closed at 1.0 GHz at the SS corner (0.63 V, 100 C). The ports and
registers are specified in the interface document; this document gives the
function, the pipeline, the memories, clocking and reset, and the physical plan.

Steps and blocks
----------------

A step is one transfer on the west stream. Steps are numbered from 0 after
every window restart. The raw part of step *s* holds the sixteen bytes that
the match finder read in that cycle. The proposal part of step *s* describes
the bytes that arrived as the raw part of step *s* - *D*, where *D* is the
applied PROP_DELAY (16 to 192). The window keeps raw bytes until their
proposals arrive.

A block is a run of consecutive proposal steps. Its first step carries
``in_prop_first`` and the block length *E* (1 to 65,536 bytes) on
``in_prop_block_bytes``. Step *k* of a block has base position *b* = 16 *k*,
and lane *i* describes byte *b* + *i*. Positions are block-relative 17-bit
byte indices. The block's last step is the first one with *b* + 16 >= *E*;
its lanes at or beyond *E* are ignored, as are the raw bytes behind them.
A step whose ``in_prop_valid`` is low carries no proposal part. Inside an open
block such a step is skipped: it leaves the block open and does not advance
*b*, so a block's proposal steps need not be consecutive transfers.

Coverage rule
-------------

The carried coverage *C* is the end of the block's last taken match, and 0 at
the block's start. Every byte below *C* has been accounted for by a record or
by the literal stream.

For lane *i* with length *L* and offset *O* the proposal covers [*p*, *e*)
with *p* = *b* + *i* and *e* = min(*p* + *L*, *E*\ :sub:`clip`), where
*E*\ :sub:`clip` is *E* - 5 for LZ4 and *E* for Snappy. With *M* the applied
MIN_MATCH (4 to 16), the lane's threshold is

* *t* = min(*e* - *M*, *E* - 12) for LZ4,
* *t* = *e* - *M* for Snappy.

All of *e*, *t* and the clipped ends are formed as 18-bit signed values, so
that none of *e* - *M*, *E* - 5 and *E* - 12 can wrap. A lane is enabled when
*L* is not 0, *O* is not 0, *p* < *E* and *p* <= *t*. An LZ4 block shorter
than 12 bytes therefore has no enabled lane, and a 12-byte block can take only
lane 0.

The lanes of a step are resolved in order 0 to 15. Lane *i* is taken exactly
when it is enabled and *C* <= *t*; *C* then becomes *e*. This is the same as
taking a proposal when it extends coverage by at least *M* bytes
(*e* - max(*C*, *p*) >= *M*) and, for LZ4, when its trimmed start is at most
*E* - 12. Because *e* is already clipped, every LZ4 block ends with at least
five literal bytes and no match starts within its last twelve.

Records
-------

Each taken lane produces one record. With *C*\ :sub:`prev` the coverage
before the lane was taken:

* trimmed start *a* = max(*C*\ :sub:`prev`, *p*),
* literal length = *a* - *C*\ :sub:`prev` (the literal bytes that come
  before the match, possibly spread over many earlier steps),
* match length = *e* - *a*, at least *M*,
* offset = *O*, unchanged by the trim.

Every block ends with exactly one record whose block-end flag is set:

* When the block's last step takes at least one match, its last record carries
  the flag, and its trailing length holds *E* - *C* (at most 16 - *M*, and 5
  or more for LZ4). These are the literal bytes that follow the block's last match.
* When the last step takes no match, a closing record is formed with literal
  length *E* - *C*, match length 0, offset 0 and trailing length 0.

Trailing length is 0 on every other record. A decoder therefore copies, for
each record in order, the literal length in bytes from the literal stream, then
the match, then, on the block's final record, the trailing length in bytes from
the literal stream.

Literals
--------

A byte *x* of a step is a literal when *x* < *E*, *x* >= *C* at the start of
the step, and *x* lies in no taken interval [*a*, *e*) of the step. The literal
bytes of a step enter the literal stream in byte order. The stream is
continuous across steps and blocks: it holds exactly the literal bytes that
the records account for, in record order, and nothing else.

The packer fills 16-byte words from byte 0 upward. A word leaves when it holds
sixteen bytes, or as a partial word when its oldest byte has been held for
four cycles, so that no literal misses the latency bound. A partial word that
leaves by age also takes the bytes that arrive in that cycle, up to sixteen in
all, and the rest start the next word. ``lit_bytes`` gives
the number of valid bytes (1 to 16) and the unused bytes are zero. A word can
hold the last literals of one block and the first of the next; the formatter
splits the stream by the records' literal and trailing lengths.

Steps without output
--------------------

A step produces no record and no literal when it is a lead-in step, when it has
no proposal part, or when its proposal part is discarded by a protocol error.
Its raw part is stored in the window in every case.

Lead-in
~~~~~~~

After every window restart (a core reset, or a capture that changes
PROP_DELAY) the first *D* accepted steps are lead-in: their raw parts fill the
window, and no proposal can refer to them yet. Step *D* is the first that may
carry a proposal part, which then describes step 0's raw bytes.

Protocol errors
~~~~~~~~~~~~~~~

Each error is checked at intake, sets its sticky STATUS bit and raises the
protocol-error count by one for the step, however many errors the step has.
No error stalls the pipeline or makes an output unknown.

.. list-table::
   :header-rows: 1

   * - error
     - condition
     - outcome
   * - LEAD_IN
     - ``in_prop_valid`` high in a lead-in step
     - proposal part discarded
   * - FIRST_WHILE_OPEN
     - ``in_prop_valid`` and ``in_prop_first`` high while a block is open
     - proposal part discarded; the open block stays open
   * - BLOCK_LENGTH
     - ``in_prop_valid`` and ``in_prop_first`` high, no block open, and a
       block length of 0 or more than 65,536
     - proposal part discarded; no block is opened
   * - NO_BLOCK
     - ``in_prop_valid`` high, ``in_prop_first`` low, and no block open
     - proposal part discarded
   * - ZERO_OFFSET
     - in a step whose proposal part is used, a lane inside the block with a
       nonzero length and offset 0
     - that lane is treated as having no proposal; the rest of the step is
       processed normally

The checks are made in the order of the table, and a step raises at most one of
the first four. ZERO_OFFSET is checked only in a step whose proposal part is
used, so it comes with none of the others; several lanes with offset 0 in one
step set the bit once and count once. A discarded proposal part still uses up
its raw step *s* - *D*, which the upstream must treat as outside the stream.

Block cut
~~~~~~~~~

A capture can change the applied configuration while a block is open. An LZ4
block is never cut, because the bytes under the matches already sent cannot
become the trailing literals that the format's end rules require. The capture
then sets ACTIVE, clears the sticky bits and copies the new configuration into
the core as a waiting change, but the applied configuration stays in force
until the block's last step. The west port accepts no step behind the block's
last step while the change waits: ``in_ready`` stays high only while the
block has more steps left than the steps already accepted and not yet taken.
Once the block's last step and every step before it have left stage 7, the
core applies the waiting change, restarting the window when PROP_DELAY
changed. The sticky bits are not cleared again and no record is formed.
``in_ready`` rises again two cycles after the apply, 11 cycles after the
block's last step was accepted when no step in flight needs more than one
record transfer. No accepted step waits for the apply.

The waiting change is applied at the block's end whatever ENABLE and the APB
reset do meanwhile. While ENABLE is clear no step is accepted, so a block
whose last step was accepted still ends, the change is applied and IDLE sets;
the next capture compares the registers with the configuration so applied.
When ENABLE falls before the block's last step is accepted, the block stays
open and the change keeps waiting; the next capture replaces it with the
configuration then written, which waits in turn if it differs from the
applied one, and otherwise leaves nothing waiting.

A Snappy block is closed before the new configuration takes effect. A closing
record is formed with literal length max(0, *B* - *C*), where *B* is the base
of the block's next step (16 times the steps processed), match length 0,
offset 0, trailing length 0 and the block-end flag set. The literals already
sent are thereby accounted for, and the decoded block is the first max(*B*,
*C*) bytes of the original. The capture clears the sticky bits first, then
the cut sets STATUS.CUT, and the block is counted. The
closing record is formed ahead of every step accepted under the new
configuration. A cut's closing record is sent in a transfer of its own.

Pipeline
--------

Stage *n* holds a step in the cycle after the *n*-th rising edge that follows
its acceptance; stage 0 is the west port register, loaded at the accepting
edge.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - 0
     - ``seq_intake``
     - west port register and two-entry skid buffer
   * - 1
     - ``seq_intake``
     - block tracking, lane positions and ends, clipping, thresholds,
       enables, protocol errors; window write (two raw steps combined)
   * - 2
     - ``seq_scan``
     - successor search: for each lane *j*, the next lane *k* > *j* that
       *e*\ :sub:`j` would take (enabled and *e*\ :sub:`j` <= *t*\ :sub:`k`)
   * - 3, 4
     - ``seq_scan``
     - pointer doubling: for each lane *j* as the first taken lane, the final
       coverage *G*\ :sub:`j` and the mask of lanes taken after it
   * - 5
     - ``seq_scan``
     - recurrence: the first enabled lane *j* with *C* <= *t*\ :sub:`j`
       selects *G*\ :sub:`j` and its mask, else *C* holds; window read issued
   * - 6
     - ``seq_trim``
     - trimmed starts, record fields, literal mask, record count *r* and
       group count *g*; window data registered
   * - 7
     - ``seq_trim``, ``seq_literal``
     - records compacted into SLOTS slots per cycle for *g* cycles; byte
       crossbar gathers the literals
   * - 8
     - ``seq_outfifo``, ``seq_literal``
     - record FIFO write, or bypass into the east record register; literal
       packing
   * - 9
     - ``seq_outfifo``
     - literal FIFO write, or bypass into the east literal register

The recurrence in stage 5 is the only loop from one step into the next. Its
path is a 17-bit comparison per lane, a 16-lane priority pick and a 16-to-1
selection, with *C* reset to 0 by the block's first step. Everything that does
not depend on *C* is computed in stages 1 to 4.

Record groups
~~~~~~~~~~~~~

A step forms *r* records (its taken lanes, plus a closing record when it is a
block's last step and takes none). Stage 7 sends them to the record
FIFO in *g* = max(1, ceil(*r* / SLOTS)) transfers, SLOTS records each except
the last, in record order from slot 0. A transfer never holds records of two
steps, and a step with no record sends no transfer. The count *g* is formed and
registered in stage 6, so the ``advance`` enable that holds stages 0 to 7 is
already low in a heavy step's first cycle in stage 7. Each extra cycle delays
every step behind it by one cycle.

Latency
~~~~~~~

The latency of a step is counted in cycles from the rising edge that accepts it
on the west port to the rising edge at which the east port could first take its
last record or its last literal byte (``rec_valid`` or ``lit_valid`` high with
that item on the port). Without back-pressure (``rec_ready`` and ``lit_ready``
high since the step was accepted, and both FIFOs empty at its acceptance):

* a record leaves 9 cycles after its step's acceptance, plus *g* - 1 for the
  later transfers of a heavy step,
* a literal byte leaves 10 to 14 cycles after its step's acceptance (10 when
  its word fills at once, up to 14 through the four-cycle age flush).

The design bounds a step's latency at 14 cycles when neither the step nor any
of the nine steps accepted before it needs more than one record transfer
(*g* = 1). Otherwise the design's bound is 14 plus the sum of *g* - 1 over the
step and those nine steps.

The requirement of at most 14 cycles for every step without back-pressure is
not met by heavy steps and the steps behind them. Over every step of the
testbench's runs, the worst latency is 39 cycles, for the fourth record
transfer of a step in the ``capture`` and ``reset_pair`` runs that, like each
of the nine steps before it, needs four transfers (SLOTS = 4). The worst
literal byte leaves after 18 cycles in the ``reset_pair`` run, behind heavy
steps, and the ``workload`` run reaches 15 cycles.

Throughput
~~~~~~~~~~

With the east port ready and no step that needs more than one record transfer,
``in_ready`` stays high in every cycle while the core is active, so the block
takes 16 bytes per cycle. Each extra record transfer costs one cycle.
``in_ready`` also falls when a FIFO holds more than its credit threshold
(section Credits), and for 11 cycles behind an LZ4 block's last step while a
configuration change waits for that block's end (section Block cut).

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organization
   * - literal window
     - 4 x fakeram_256x64 (``u_bank0`` to ``u_bank3``)
     - 256 rows of two raw steps: banks 0 and 1 hold the even step (bytes 0
       to 7 and 8 to 15), banks 2 and 3 the odd step; 512 step slots
   * - literal FIFO
     - 2 x fakeregfile_128x64 (``u_lit_lo``, ``u_lit_hi``)
     - 128 words of 128 bits; the 5-bit byte count of each word is kept in
       flip-flops beside the macros
   * - record FIFO
     - 4 x fakeregfile_128x64 (``u_rec0`` to ``u_rec3``)
     - 128 transfers, one macro for each record slot

Each macro clock pin is driven by a clock gate of its own inside the SRAM
wrapper (``seq_macro_clock_gate``, an ICGx5 LVT cell, strong enough for the
25 fF pin), enabled by the access enable that the pin already takes:
``ce_in`` for a window bank's ``clk``, ``wen_in`` for a FIFO macro's ``wclk``
and ``ren_in`` for its ``rclk``. A macro is therefore clocked only in cycles
with an access, and a FIFO macro's write and read ports are clocked apart.
A macro that is not clocked keeps its read data. The design uses read data
only in the cycle after a read (the window's read row capture and the FIFO
landing registers), so the held data is never read.

Window schedule
~~~~~~~~~~~~~~~

Raw step *s* belongs to slot *s* mod 512, in row (*s* mod 512) / 2. An even
step waits in the combine register until the odd step that follows it reaches
stage 1, and the row is then written in all four banks at once. From step *D*
onward every step reads its raw step *s* - *D* in stage 5: when *s* - *D* is
even the whole row is read and its odd half is held for the next step, and when
it is odd the held half is used. Each bank therefore sees at most one write and
one read for every two steps. A read has priority; a write that meets a read in
the same cycle waits one cycle in the one-row write buffer, and the schedule
never leaves two writes waiting. A raw step is read at least *D* steps after
it was written, and the window needs at most *D* + 12 slots.

Record FIFO word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 16:0
     - literal length
   * - 32:17
     - match length
   * - 48:33
     - offset
   * - 49
     - block end
   * - 53:50
     - trailing length
   * - 54
     - slot valid
   * - 63:55
     - zero

Both FIFOs write and read on ``clk`` at both ports. An entry is read at the
earliest in the cycle after it was written, so a FIFO never reads and writes
one address in the same cycle. When a FIFO and the east register behind it
are empty, a new transfer is loaded straight into the east register
(bypass), which is what the nominal latency assumes.

Credits
~~~~~~~

``in_ready`` is high only while the record FIFO holds at most
128 - 16 ceil(16 / SLOTS) transfers (64 with SLOTS = 4, 32 with SLOTS = 3)
and the literal FIFO at most 96 words. The free entries then hold the
worst-case output of 16 steps (ceil(16 / SLOTS) record transfers and two
literal words for each), which covers every step that can be in flight
between the west port and the FIFO write. The pipeline itself never waits on
the east port, so steps in flight always drain.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 1.000 ns (5 ns in scan shift)
     - every macro and all logic except the APB registers
   * - ``apb_pclk``
     - 10.0 ns, asynchronous to ``clk`` (5 ns in scan shift)
     - ``seq_regs`` APB side only

``clk`` enters at the middle of the south edge. Clock gates (``seq_clock_gate``,
an integrated clock gate whose test enable is ``scan_en``) sit on each
pipeline stage group, driven by ``advance``, and on the register banks. Each
macro clock pin has its own gate (``seq_macro_clock_gate``, section
Memories), also with ``scan_en`` as its test enable.

Crossings
~~~~~~~~~

All crossings between the two clocks go through ``seq_sync`` (two flip-flops)
or are held data qualified by one:

* CTRL.ENABLE crosses to the core through ``seq_sync``. The core samples a
  held copy of FORMAT, MIN_MATCH and PROP_DELAY, and only while its
  synchronized ENABLE is high, at a capture; a change that waits for an LZ4
  block's end is applied from the core's own copy taken at that capture
  (section Block cut). The held copy follows the registers only while
  ENABLE is clear and the core's synchronized ENABLE, echoed back through
  ``seq_sync``, is seen low. An APB reset returns the registers to their
  defaults at once but the copy only after that, so the core captures either
  the words that were written or nothing.
* ACTIVE, CORE_RESET, IDLE, the ENABLE echo and each sticky error bit cross to
  the APB side through ``seq_sync``.
* A counter snapshot is a toggle request from the APB side and a toggle
  acknowledge from the core, each through ``seq_sync``. The core copies all
  counters into its snapshot bank in one cycle when it sees the request, then
  toggles the acknowledge; the APB side reads the bank only when the
  synchronized acknowledge equals the request, and the bank does not change
  until the next request. While the APB side sees CORE_RESET it holds the
  request at 0, and the acknowledge follows it. The APB side shows CORE_RESET
  for seven more ``apb_pclk`` cycles after its synchronized copy falls, so the
  handshake has settled when it clears. An APB reset leaves the request as it
  is, so a snapshot already requested completes.

Resets
------

``rst_n`` (core) and ``apb_presetn`` (APB) are active low. Each passes a
two-flip-flop synchronizer in its own domain and then acts synchronously,
because the ASAP7 scan flip-flop has no reset pin. Assertion and release both
reach the synchronizer output at the second edge of the domain's clock and
take effect on the registers at the third, so each clock must run during its
reset.

Core reset alone
~~~~~~~~~~~~~~~~

From the edge at which the core reset takes effect until the core is active
again, ``in_ready``, ``rec_valid`` and ``lit_valid`` are low. Every step in
flight, including those accepted while ``rst_n`` passed its synchronizer, is
discarded, as are the FIFOs, the packer, the window, the open block and the
counters. Records or literal words offered in the three cycles before the
reset takes effect may or may not be taken; the formatter is reset with the
sequencer and discards the partial block. The APB side keeps running:
accesses complete, the configuration registers keep their values, STATUS
shows CORE_RESET, and counters read as zero. After release, if ENABLE is set,
the core captures the configuration, restarts the window and raises
``in_ready``; the first *D* steps are then lead-in.

APB reset alone
~~~~~~~~~~~~~~~

The APB registers return to their defaults, which clears ENABLE. While the APB
logic is in reset ``apb_pready`` is low, so no access completes. The held
copy of the configuration words keeps its value until the core has seen
ENABLE low (section Crossings), so a capture that waits for steps in flight
takes the words that were written or does not happen. The core
sees ENABLE fall and behaves as for a cleared ENABLE: ``in_ready`` falls,
the steps in flight drain normally to the east port, and the window, the open
block, the counters and the applied configuration are kept. Software then
writes the configuration and sets ENABLE again; with the same configuration
the stream resumes where it stopped.

Enable and configuration capture
--------------------------------

The core accepts steps only while its synchronized ENABLE is high and its
configuration has been captured, and not behind an LZ4 block's last step
while a change waits for that block's end (section Block cut). Clearing ENABLE keeps all state, and a step
can be accepted up to the fourth ``clk`` edge after the ``apb_pclk`` edge that
completes the write and never after it. The steps already accepted finish
normally. When the core sees ENABLE high while ACTIVE is clear, is out of
reset and has no step in flight, it captures FORMAT, MIN_MATCH and PROP_DELAY (the
applied configuration) and sets ACTIVE. A capture after a core reset, or one
that changes PROP_DELAY, restarts the window. A capture that changes any field
while a block is open first cuts a Snappy block, while an open LZ4 block keeps
the applied configuration to its end (section Block cut). ACTIVE falls when the core sees
ENABLE low. The configuration registers can be written only while both ENABLE
and ACTIVE are clear, so the registers and the applied configuration never
disagree while the core is active.

Counters
--------

Seven 48-bit counters run in the core clock domain and wrap. They are read
through the snapshot bank.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - STEPS
     - steps accepted on the west port
   * - BLOCKS
     - records with the block-end flag (block ends and cuts)
   * - RECORDS
     - records, closing records included
   * - LITERAL_BYTES
     - literal bytes entering the packer
   * - MATCH_BYTES
     - the sum of the records' match lengths
   * - STALL_CYCLES
     - cycles with ``in_valid`` high and ``in_ready`` low while the core is
       out of reset
   * - PROTOCOL_ERRORS
     - steps that raised at least one protocol error

Test
----

Every flip-flop is a scan flip-flop (SDFHx1, which has only QN, so chains
invert). Synthesis maps every register to DFFHQNx1, and the flow swaps each
for SDFHx1 after the floorplan and stitches the chains by location after the
first global placement. A chain holds at most 450 flip-flops (the limit is
500), never mixes the two clock domains, and never ends on a synchronizer's
first stage. With 12,353 flip-flops on ``clk`` and 96 on ``apb_pclk`` this
gives 29 chains (K = 29): 28 on ``clk`` and one on ``apb_pclk``, which takes
the highest port number. ``scan_en`` has a buffer tree and is the test enable
of every clock gate, the macro clock gates included, so the macros are
clocked in scan shift. In scan shift both clocks run at 5 ns.

Physical plan
-------------

The block is flat: there is one level and no hierarchy in the layout, so the
flat timing of the whole block is its sign-off timing.

Outline
~~~~~~~

The core was sized from the standard-cell area, with every flip-flop counted
at its scan size, plus the macro outlines, divided by the 53% starting
utilization, with a width of 1.5 times the height. The die is the outline that
chip integration reserves for the block, and it is 1.5 times as wide as it is
tall too. Its north and south margins are 2.16 um (eight rows), and its east
and west margins 3.24 um (60 sites), wider by half the difference between the
die's width at that aspect and the core's. The outline is held since the
macro clock gates were added, so the starting utilization moves with the
netlist, and the floorplan stops if it moves more than one point from 53%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis (scan size)
     - 7,495.8 um2 (7,449.7 um2 before the macro clock gates)
   * - macros, LEF outlines (4 x 16.72 x 42.0, 6 x 8.36 x 33.6)
     - 4,494.3 um2
   * - core (width x height)
     - 183.870 x 122.580 um
   * - die
     - 190.350 x 126.900 um (24,155.4 um2, aspect 1.5000)
   * - starting utilization
     - 53.20% (52.99% before the macro clock gates)

The FIFO stacks need a core at least 112.8 um high (three macros of 33.6 um
with their halos and channels), which the outline leaves with about 10 um to
spare.

Macros and pins
~~~~~~~~~~~~~~~

The west third of the core holds the input flip-flops and the lane logic. The
``in_*`` pins are ordered by lane along the west edge, so that lane *i*'s
offset, length and raw byte share a band with its logic, on M4 and M5. The
scan stages follow east of them with the recurrence at their east end.

The window banks stand in two columns between x = 62 and 114 um in the
northern part of the core: banks 0 and 1 on the left, mirrored (MY) so that
their pin edge faces east, banks 2 and 3 on the right in their own
orientation. The central channel between the columns is 18.5 um: a 14 um row
between the two 2 um halos, which holds the window control, the write
buffer and the read holding registers. Window data crosses the banks on M5 to
M7, since the macros block only M1 to M4. Trim and record formation run along
the south band below the window; the byte gather and the packer sit east of
it.

The six FIFO macros stand in two columns at the east edge, the literal FIFO
(``u_lit_lo``, ``u_lit_hi``) north and the record FIFO (``u_rec0`` to
``u_rec3``) south, in their own orientation with the pin edge facing west.
The channel between the two columns is 5 um and kept free of cells for pin
access. The ``rec_*`` and ``lit_*`` pins are on the east edge, and ``apb_*``,
``clk``, ``rst_n`` and ``scan_*`` on the south edge with ``clk`` near its
middle. Every macro keeps a 2 um halo, and no row narrower than 14 um is left
beside a macro, because such rows get no taps.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7 and the supplies on M8 and M9, which carry the
block's supply pins. The grid has M1 and M2 rails in every row, M5 straps at
5.4 um (2.7 um over the window, 1.536 um over the FIFO strip so that every
macro rail pair is crossed), M6 straps 0.576 um wide, M7 straps in pairs every
5.4 um (0.544 um at a 1.536 um pitch over the FIFO macros), and an M8 and M9
mesh of 2.0 um straps at a 6.0 um pitch, the widest that the deck allows. In
the east margin, from x = 186.24 um to the die edge, M9 runs over every M8
strap of both nets, so that a bump pad over the east edge feeds both rails.

The static drop is held to 3% of the supply on each rail. The feed model is
the chip's bump sites on M9: each rail's bumps stand 50 um apart, the two
rails offset by 25 um, and each bump is a 16 um pad that feeds every strap of
its net under it, modelled as points 2 um apart along those straps. The block
is one of four engines, and the bump map need not be centred on it, so the
grid is held to the limit at every alignment of the map over one bump pitch.
The routed IR study solves 374 of them, and sign-off reads the centred map
and the three worst alignments of each rail (integration notes, section
Power).

Power
~~~~~

Power is read by sign-off in the testbench's workload at TT, with each
macro's own power from its typical view and 3 mW a macro added as the
specification's allowance. The macro views charge every edge of a clock pin
as an access, so before the macro clocks were gated the ten macros drew their
full clock power in every cycle, and the six FIFO macros drew about 5.5 mW
each although the FIFOs are bypassed while the east port keeps up. With each
macro pin clocked only in cycles with an access, the FIFO macros draw little
in the workload, and the window banks draw in the cycles in which the window
is read or written.

.. list-table:: Workload power at TT, frozen layout (mW, estimates)
   :header-rows: 1

   * - group
     - release 1.1 (r17)
     - macro clocks gated (r19)
   * - window banks, 4 macros (own power and 12 mW allowance)
     - 23.3
     - 19.5
   * - literal FIFO, 2 macros (own power and 6 mW allowance)
     - 17.0
     - 6.3
   * - record FIFO, 4 macros (own power and 12 mW allowance)
     - 34.0
     - 12.5
   * - logic, clock tree and clock gates
     - 22.5
     - 21.9
   * - total
     - 96.9
     - 60.2

The saving holds only while the east port keeps up. Under back-pressure both
FIFO ports are clocked in every cycle while a backlog drains, and the FIFO
strip then draws what it drew before the gates. A production SRAM whose clock
power depends on its chip enable would also save less than these views show.

Scan, clock tree and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro clock gates' clock pins are taken off the clock net during the
tree build, and each gate is placed on a legal site beside its macro's clock
pin, past the halo (the east FIFO column's gates stand west of the west
column, because the channel between the columns is blocked). Once the
register tree stands, each gate hangs one level above the nearest leaf
buffer's input, so that the macro pins are clocked at about the register
arrival and the hold margin at the macro inputs is kept. A macro pin stays on
its own gate, so a FIFO macro's two clocks are never merged. The enables meet
the gate's setup at that earlier clock. Every port has a buffer of its own, kept
through timing repair, so that no port meets logic directly. Port registers sit near the mean clock arrival, which the port
budgets count from. The frozen flow repairs toward about 50 ps of setup
margin at SS, which the later kit update (slower replacements for the banned
AOI and OAI cells, 6 to 10% more wire capacitance) can spend without
changing more than 3% of the instances.

Integration notes
~~~~~~~~~~~~~~~~~

The outline, pins, port budgets, clock insertion delays, resets, scan chains,
bump map and hand-off views that chip integration needs are given in the
Elaenia-SEQ integration notes.
