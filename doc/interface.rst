Elaenia-SEQ interface
=====================

``elaenia_seq`` has three groups of ports: the step stream on the west edge,
the record and literal streams on the east edge, and APB3, clocks, resets and
scan on the south edge. Every stream uses a valid and ready handshake: a
transfer happens at a rising edge of ``clk`` at which both are high. A source
keeps valid and its data stable until the transfer, and ready may depend on
nothing but the sink's own state.

West port
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``in_valid``
     - 1
     - in
     - a step is offered
   * - ``in_ready``
     - 1
     - out
     - the block takes a step; driven from a flip-flop
   * - ``in_raw``
     - 128
     - in
     - raw bytes of the step, byte *i* on bits 8 *i* + 7 to 8 *i*
   * - ``in_prop_valid``
     - 1
     - in
     - the step carries a proposal part
   * - ``in_prop_first``
     - 1
     - in
     - first step of a block
   * - ``in_prop_block_bytes``
     - 17
     - in
     - block length in bytes (1 to 65,536), read with ``in_prop_first``
   * - ``in_prop_offset``
     - 256
     - in
     - offset of lane *i* on bits 16 *i* + 15 to 16 *i* (1 to 65,535)
   * - ``in_prop_length``
     - 256
     - in
     - length of lane *i* on bits 16 *i* + 15 to 16 *i*, 0 for no proposal

The proposal part of a step describes the raw bytes that arrived PROP_DELAY
steps earlier. A proposal (offset *O*, length *L*) for byte position *p*
states that the *L* bytes from *p* equal the *L* bytes from *p* - *O* of the
byte stream; the block relies on this and does not check it.

While ``rst_n`` is asserted the match finder may keep its offer or withdraw it.
A step that it keeps offered is taken after the capture that follows the
reset, as step 0.

East ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``rec_valid``
     - 1
     - out
     - a record transfer is offered
   * - ``rec_ready``
     - 1
     - in
     - the formatter takes it
   * - ``rec_slot_valid``
     - 4
     - out
     - slot *j* holds a record; the used slots are a prefix from slot 0
   * - ``rec_literal_length``
     - 68
     - out
     - slot *j* on bits 17 *j* + 16 to 17 *j*
   * - ``rec_match_length``
     - 64
     - out
     - slot *j* on bits 16 *j* + 15 to 16 *j*; 0 in a closing record
   * - ``rec_offset``
     - 64
     - out
     - slot *j* on bits 16 *j* + 15 to 16 *j*; 0 in a closing record
   * - ``rec_block_end``
     - 4
     - out
     - the slot's record is its block's last
   * - ``rec_trailing_length``
     - 16
     - out
     - slot *j* on bits 4 *j* + 3 to 4 *j*: literal bytes after the match, on
       a block's last record only
   * - ``lit_valid``
     - 1
     - out
     - a literal word is offered
   * - ``lit_ready``
     - 1
     - in
     - the formatter takes it
   * - ``lit_data``
     - 128
     - out
     - literal bytes from byte 0 (bits 7 to 0) upward
   * - ``lit_bytes``
     - 5
     - out
     - number of valid bytes, 1 to 16

While ``rec_valid`` is low every ``rec_*`` output is zero, and the fields of
an unused slot are zero. While ``lit_valid`` is low ``lit_data`` and
``lit_bytes`` are zero, and the bytes of a partial word above ``lit_bytes``
are zero. With SLOTS = 3 slot 3 is never used.

The formatter must take literal words without waiting for a record:
``lit_ready`` must never depend on ``rec_valid`` or on records not yet taken.
The literals of a long run leave thousands of cycles before the record that
counts them (a 65,536-byte LZ4 block without
matches sends all but its last literal words before its only record). The
formatter must therefore be able to hold 4,097 literal words ahead of a record,
because a 65,536-byte block can span that many words. ``rec_ready`` may wait
for literals.

South ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous to both clocks
   * - ``apb_pclk``
     - 1
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - 1
     - in
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - APB3 control
   * - ``apb_paddr``
     - 12
     - in
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - 32
     - in
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - read data, valid while ``apb_pready`` is high, else zero
   * - ``apb_pready``
     - 1
     - out
     - access completes
   * - ``apb_pslverr``
     - 1
     - out
     - access failed, valid while ``apb_pready`` is high, else zero
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - K
     - in
     - scan chain inputs
   * - ``scan_out``
     - K
     - out
     - scan chain outputs, low in the RTL and driven after stitching

Every APB access has exactly one wait state: in the first cycle of the access
phase ``apb_pready`` is low and the slave registers its response, and in the
second it is high. A write takes effect at the edge that completes it. While
the APB logic is in reset ``apb_pready`` stays low; an access that is still
pending when the reset ends, even one whose setup phase fell in reset,
completes normally with its one wait state.

Registers
---------

All registers are 32 bits wide in the APB clock domain. Unused bits read as
zero and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - CTRL
     - read, write
     - bit 0 ENABLE; bit 1 FORMAT (0 LZ4, 1 Snappy)
     - 0
   * - 0x004
     - MIN_MATCH
     - read, write
     - bits 4 to 0, 4 to 16
     - 4
   * - 0x008
     - PROP_DELAY
     - read, write
     - bits 7 to 0, 16 to 192
     - 16
   * - 0x00C
     - STATUS
     - read
     - bit 0 IDLE, bit 1 CORE_RESET, bit 2 ACTIVE, bit 3 SNAPSHOT_BUSY,
       bit 8 LEAD_IN, bit 9 FIRST_WHILE_OPEN, bit 10 BLOCK_LENGTH,
       bit 11 NO_BLOCK, bit 12 ZERO_OFFSET, bit 13 CUT
     - 0 (CORE_RESET as the core, SNAPSHOT_BUSY until a snapshot requested
       before the reset completes)
   * - 0x010
     - SNAPSHOT
     - write
     - any write requests a counter snapshot; reads as 0
     - 
   * - 0x020 + 8 *n*
     - COUNT\ *n*\ _LO
     - read
     - bits 31 to 0 of counter *n*
     - 0
   * - 0x024 + 8 *n*
     - COUNT\ *n*\ _HI
     - read
     - bits 47 to 32 of counter *n* in bits 15 to 0
     - 0

Counter *n* is 0 STEPS, 1 BLOCKS, 2 RECORDS, 3 LITERAL_BYTES, 4 MATCH_BYTES,
5 STALL_CYCLES, 6 PROTOCOL_ERRORS.

IDLE is set while the core has no step in flight and its FIFOs, packer and east
registers are empty. ACTIVE is set while the core runs with a captured
configuration. CORE_RESET stays set for 15 ``clk`` cycles after the core reset
ends, so that even a one-cycle reset is seen, and then for seven more
``apb_pclk`` cycles while the snapshot handshake settles. SNAPSHOT_BUSY reads
0 while CORE_RESET is set. The error bits and CUT are sticky
in the core and are cleared by a core reset and by every capture. Counter
registers read the snapshot bank. They read as zero while SNAPSHOT_BUSY is set,
while the core is in reset, and after a core or APB reset until the next
snapshot; a snapshot requested while CORE_RESET is set is acknowledged with
zeros.

An access ends with ``apb_pslverr`` high and changes nothing when it is:

* a write to MIN_MATCH or PROP_DELAY while ENABLE or ACTIVE is set,
* a write to CTRL while ENABLE or ACTIVE is set that would change FORMAT,
* a write to MIN_MATCH or PROP_DELAY of a value outside its range,
* a write to STATUS or a counter register,
* a write to SNAPSHOT while SNAPSHOT_BUSY is set,
* any access to an address not in the table (a read returns zero).

A write to CTRL that keeps FORMAT is always accepted, so ENABLE can be cleared
at any time. While ENABLE and ACTIVE are clear, one write to CTRL can change
FORMAT and set ENABLE together; the capture then uses the new FORMAT.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration write while ENABLE is set
     - ``apb_pslverr``, no change
   * - ENABLE cleared in the cycle a step is offered
     - the step is accepted if ``in_ready`` is high in that cycle and is
       processed normally. The last step that can be accepted is given in the
       specification (Enable and configuration capture)
   * - transfer offered in the first cycle after a core reset ends
     - not taken: ``in_ready`` is low until the core has captured the
       configuration and restarted the window; ``rec_valid`` and
       ``lit_valid`` are low
   * - APB access in the first cycle after an APB reset ends
     - completes normally with its one wait state; an access whose setup phase
       fell in reset completes after release
   * - transfer offered in the first cycle after an APB reset ends
     - not taken: ENABLE is clear, so ``in_ready`` is low
   * - window bank read and write in one cycle
     - the read goes first; the write waits one cycle in the write buffer
   * - FIFO entry written and read in one cycle
     - cannot happen: an entry is read at the earliest in the next cycle
   * - memory macro with no access in a cycle, or a FIFO macro written but
       not read (east back-pressure)
     - the clock pin of each idle port does not rise, because each macro
       clock pin has its own gate enabled by that port's enable; an idle
       macro keeps its last read word, which no register takes, since read
       data is taken only in the cycle after a read
   * - counter snapshot while a counter counts
     - the snapshot holds every counter's value before that cycle's count
   * - two protocol errors in one step
     - the step-level errors exclude each other by their order of checks, so
       this is two lanes with offset 0: ZERO_OFFSET is set once and
       PROTOCOL_ERRORS rises by one
   * - ENABLE set again with the same configuration
     - no restart: the window, the open block and the packer resume
   * - ENABLE set with a changed PROP_DELAY
     - an open Snappy block is cut, an open LZ4 block first runs to its end
       under the applied configuration, then the window restarts with lead-in
   * - ENABLE cleared, or an APB reset, while a change waits for an open LZ4
       block's end
     - no step is accepted meanwhile. If the block's last step was accepted,
       the block's steps leave, the change is applied at its end and IDLE
       sets; setting ENABLE again captures the registers against the applied
       change. Otherwise the block stays open and the change waits; the next
       capture replaces it with the configuration then written
   * - APB reset while a capture waits for steps in flight
     - the core captures the configuration words that were written, or sees
       ENABLE low first and captures nothing
   * - APB reset while a snapshot is pending
     - the snapshot completes, and SNAPSHOT_BUSY reads set until it has
