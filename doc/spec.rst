Lightship-JCE specification
===========================

Lightship-JCE is the JSON string-unescape and type-cast engine of a query
projection accelerator. The chip has eight engines, one behind each JSON
tokenizer. Each engine takes record bytes and field descriptors on its west
edge and returns unescaped strings and binary values (float64, timestamps) to
the column writer on its east edge. It is one flat ASAP7 block with nine SRAM
macros, clocked at 943 ps at the SS corner (0.63 V, 100 C). Eight engines at 16 bytes a cycle match the chip's DRAM bandwidth,
which sets that clock.

The ports, registers and results are specified in ``interface.rst``. This page
describes how the block is built: its units, their pipelines and stalls, the
float latency budget, clocks and resets, test, the floorplan and the power
grid. The review of this plan is in ``design_review.rst``.

Data flow
---------

The flow runs west to east. Record beats go into the window. The fetch takes
each descriptor, looks up its column's type and reads the field's beats from
the window once. Strings go through the escape decoder and the compactor into
the string store, which feeds ``east_str``. Numbers go to one of the casters,
timestamps to the timestamp parser. Every field ends as one result in the
result store, which feeds ``east_val``.

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Job
     - Macros
     - Cells (plan)
   * - ``jce_window``
     - 8 KB circular window of packed records, even beats in W0 and odd beats
       in W1, and the table-load path
     - W0, W1 (256x128)
     - 1,500
   * - ``jce_fetch``
     - descriptor check and acceptance, type lookup, window reads, string
       lanes, number and timestamp text
     -
     - 4,000
   * - ``jce_escape``
     - 16-lane unescape and UTF-8 encode
     -
     - 7,000
   * - ``jce_compact``
     - 16-lane prefix sum, byte shifter, 48-byte accumulator, commit and
       rollback, string store
     - O0, O1 (256x128)
     - 9,000
   * - ``jce_caster`` (N_CASTERS)
     - number grammar, digits to significand, 64x128 multiply, exact rounding
     -
     - 11,000 each
   * - ``jce_pow5_table``
     - in-band table load, table reads for the casters
     - P0, P1, P2 (256x128)
     - 1,500
   * - ``jce_timestamp``
     - ISO 8601 to int64 microseconds
     -
     - 5,000
   * - ``jce_result``
     - merge, flop queue, result store, acceptance limits
     - R0, R1 (256x64)
     - 3,500
   * - ``jce_regs``, ``jce_reg_port``
     - register file and counters in core_clk, handshake in reg_clk
     -
     - 2,000

SRAMs, clock gates and synchronizers sit behind the wrappers
``jce_sram_256x128``, ``jce_sram_256x64``, ``jce_clock_gate`` and ``jce_sync``.
The caster count N_CASTERS is a parameter of ``jce_top`` (1 to 3), whose
default comes from the define ``JCE_N_CASTERS`` of the level's design
description, 1 when it is not defined. It was set after the first synthesis to
the value nearest 50,000 cells, as recorded in ``runs/``. The derivative jce2
has two casters (see Derivative jce2).

The plan estimated the block at about 50,000 cells, which the Cells column
above follows. The first synthesis (run 1 in ``runs/``, commit e35b19e) gave
58,296 cells with one caster and 71,099 with two, so N_CASTERS is 1 and the
block is about 57,500 cells (57,492 at RTL freeze). The window and the fetch
take about 12,600 of them, against 5,500 planned, because they carry the full
string and timestamp rates.

Every SRAM reads one cycle after its address: the address is presented in
cycle n and the data is registered by its reader at the end of cycle n + 1.
The SRAM's access time is 218 ps in its typical-only model, derated 10%. Its
``ce_in`` is high only in cycles with a real read or write, and its output is
used only in the cycle after a read.

Window
------

The window holds 512 beats (8 KB) of packed records, beat *b* at W[b mod 2],
address b / 2. A record starts at any byte. The window keeps a small table of
the records it holds: start byte, bytes written so far (up to 4,096), and
whether the record has ended. The fetch reads that table for the record whose
descriptors it is taking. A record's bytes are released once the fetch has
read its last field, and a beat shared by two records once both are released.

A write and a read go in the same cycle when they fall in different banks.
Reads win a conflict, and the writes wait in a skid of six beats. The two
oldest beats in the skid always fall in different banks, so when a read holds
one bank the other beat is written first, and with no read both are written in
the same cycle. Such a pair may end one record with its first beat and start
the next with its second, but never ends two. When two reads in a row take the
head's bank, the skid grows by a beat, and while the fetch reads every cycle
it shrinks only when the read port rests. The two beats beyond the four that
the pairs need absorb that, so short records of short strings lose no input
cycle to it.
``west_data_ready`` comes from a register and is high while the skid will
still have a place for the next beat, the window has room, ``CONTROL.enable``
is set and the core is out of reset. Bytes of a record past 4,095 are taken
and not written.

While ``CONTROL.table_load`` is set, the window passes beats to the table
loader instead.

Fetch
-----

The fetch copies the offered descriptor into a register in the cycle it is
first offered, together with its column's type. In the next cycle it checks the
copy, and ``west_desc_ready`` is a function of registers only. A descriptor is
accepted when:

- its bytes are in the window, or its record has ended, or it is a descriptor
  error (column 64 or more, reserved type, past the record's end or byte 4,095);
- the unit that it needs can start it in the next cycle: for a number, the
  caster next in turn will be free when the number reaches it (see below); for a
  timestamp, an empty job queue (it takes one of three text buffers with its
  first window read); for a string or a descriptor error, a place in the job
  queue;
- the window read port is free for the field's beats;
- ``accept_ok`` from the result unit is high, and ``CONTROL.enable`` is set
  and ``CONTROL.table_load`` is clear.

So a number starts in the cycle after its acceptance, which is where the
float budget starts, and reaches its caster in cycle 7. A number may also be
accepted while the field ahead of it still has one window read left, and it
then reaches its caster in cycle 8 instead of 7, which is the budget's
window-port wait. This early acceptance (``sequencer_late``) is allowed only
behind a number or a timestamp and only when no other field is queued. It is
never allowed behind a string, because a string's last beat can wait on a full
string store for any number of cycles, and the number would wait with it. A
timestamp may wait behind the field in progress for the window read port or
the parser, which its rate allows because only floats have a latency bound.
The type is read from the map in the cycle of acceptance.

Behind the field in progress, six accepted fields can wait: the next one in a
register and five in a ring. The window delivers a beat a cycle and the read
port reads a beat a cycle, so the reads have no slack, while descriptors are
accepted one every two cycles at most. A run of short strings after a long
one is therefore read from fields accepted while the long one was read, and
the queue must hold them. Numbers and timestamps enter only an empty queue,
so the ring holds strings and descriptor errors alone, in 89 bits each, 56 of
them for the riders that join an entry.

A caster's multiply array serves a number for four cycles, so a caster takes a
new number only when its previous input is at least four cycles back. The
fetch counts this from the caster's input, not from acceptance, because the
window-port wait moves the input by a cycle. Each caster has a down-counter
that is loaded, in the cycle after a number is accepted for it, with the
cycles from then until the caster can take its next input: 10, or 11 when the
number waits for the read port. The next number is accepted for that caster
only if the counter will read 7 or less in the cycle of acceptance, since a
number reaches its caster seven cycles after acceptance at the earliest. For
example, a number accepted in cycle 2 behind a field with one read left
reaches its caster in cycle 10. The next number for that caster can be
accepted in cycle 7 at the earliest and reaches it in cycle 14. Counted from
acceptance instead, a number accepted in cycle 6 would reach the caster in
cycle 13, and both would need its multiply array in cycle 19.

A number or timestamp touches at most three beats (32 or 35 bytes). The fetch
reads them in consecutive cycles, aligns the text to byte 0 of a 32-byte
(number) or 35-byte (timestamp) register, and hands it on. Longer text is sent
with a flag and returns software (number) or null (timestamp). A beat that the
previous field already read is reused without a read.

A string is streamed to the escape decoder one beat a cycle. Each
presentation carries the beat, a mask of the lanes that hold string content,
the lanes where strings start and the lanes where they end, so it holds every
string that has bytes in that beat. A beat that holds the end of one string
and the start of the next is read and presented once, so a record with one
49-character string takes about four cycles, not five. A string that lies
wholly in the last beat of the string before it, after that string's end, is
marked at acceptance as a rider. It joins the job that holds the string before
it, wherever that job waits, and is taken with its last read, so a beat of
short strings such as ``["a","b","c","d"]`` is read and presented once, with
the start of the next string if it begins there. A rider accepted when no job
waits or is in progress has nothing to join and is read again as a field of
its own. The strings of one presentation were accepted one after the other,
so it carries only the tag of the last one, and the tags of the others count
down from it. Columns do not travel with the beats: the compactor looks up a
string's column by its tag, in a table written in the cycle after the
string's acceptance. A zero-length string that directly follows a string
rides on that string's job as well, wherever it lies, with both marks on the
lane after the last mark of the job's last beat and no lane of its own. When
that last mark is on lane 15, up to seven zero-length strings in a row trail
the presentation instead. They carry no marks, and the presentation carries
their count. One that follows any other field or finds no job to join is a
token with no lanes that carries both marks, and up to seven zero-length
strings after it trail the token in the same way. An eighth in a row is a
token again. The fetch marks a string "pad after" when, as it presents
the string's last beat, the next field is not a string or the next string has
not been accepted yet. The compactor also pads after a string that adds no
bytes (empty or malformed), so the bytes of the string before it never wait
for a later string.

Escape decoder
--------------

The decoder works on 16 lanes a cycle. The state carried between beats is the
escape in progress (after a backslash, 0 to 3 hex digits taken and their value)
and a high surrogate waiting for its low half. That state is a one-cycle loop,
so every lane's result is computed in parallel for every entry state and the
registered state selects among them at the end. Only a mux sits in the loop.
An escape's output bytes (1 to 4) are placed on the lane of its last input
byte. A surrogate pair gives its four bytes on the lane of the low half's last
hex digit. The state resets at a string's first lane. Errors are flagged on the
lane where they are found, gathered for each string by a segmented OR from its
first lane, and reach the compactor on the string's last lane. A segmented OR
from that end back to the end of the string before it, or to lane 0, then
marks every lane of a malformed string that ends in the presentation, and the
compactor drops those lanes. The lanes between the two strings are marked
too, which does no harm, because they hold no bytes.

Compactor and string store
--------------------------

The compactor packs each beat's lane bytes by a 16-lane prefix sum and a byte
shifter into an accumulator of three beats (48 bytes). A beat can yield 19
bytes (an escape from the previous beat ending in lane 0 gives 4, and 15 plain
lanes), and the partial beat can already hold 15, so two beats are not
enough. When the accumulator can't take a beat, it stalls the decoder.

Full beats go to O0 (even) and O1 (odd), an 8 KB circular store with one write
and one read a cycle. A write and a read of the same bank collide, and the
write goes first, because the padding after an empty string can fill the
accumulator faster than a beat a cycle for a while. The read then goes in
the next cycle. A string is committed at its end, which makes its beats
readable and sends its result. A malformed string rolls the write pointer and
the accumulator back to the string's start, so none of its bytes leave. The
beat in which each string starts is kept in flops until the string commits,
because the SRAMs have no write mask and a rollback must restore the bytes of
the string before it. Padding (see ``interface.rst``) fills the partial beat
with zeros and writes it.

The lanes of a malformed string are dropped before the merge, so only a
malformed string that began in an earlier presentation rolls back. A string
that adds no bytes pads, so when a later string starts after it in the same
presentation, the bytes after it are placed from the next beat of the
accumulator, in the same cycle as the bytes ahead of it. For example, in
``...xyz","","ab`` the tail ``xyz`` completes the partial beat, the empty
string's pad fills it, and ``ab`` starts the next beat. Further strings that
add no bytes before the next byte only move that point along, and their pads
are empty. Such a pass needs the beat after the split inside the
accumulator, so it waits while the fill is above 32 less the bytes ahead of
the split. A second split point that bytes separate from the first ends the
pass, and the presentation is taken again in the next cycle from the lane
after it. So is a first point on lane 14 with bytes on lane 15, where the
bytes ahead of it could leave no room for the next beat.

A presentation can end several strings. For each one that does, the
compactor queues a record (four deep) with the write offset, the open
string's start, the start and end lanes, the malformed ends, the bytes of
each lane, the split lane and its pad and the count of trailing empty
strings. It unpacks the records into one string result a cycle, lowest end
first. The trailing empty strings come last, the first at the end of the
pass's bytes and the others at the next beat, after its pad. When the string
that ends on lane 15 adds no bytes, or behind a token, they all go at the next
beat.

Casters
-------

Each caster takes a number every four cycles, 12 cycles from text to result.

.. list-table::
   :header-rows: 1

   * - Cycle (from text)
     - Step
   * - 0 to 2
     - grammar check, digits to a 64-bit significand w, decimal exponent q,
       significant-digit count, leading-zero count and normalize
   * - 3 to 5
     - table strobe, SRAM read, register
   * - 6 to 9
     - 64x128 multiply in four passes of a 64x32 array
   * - 10 to 11
     - rounding, pack, flags

The algorithm is the fast_float library's ``compute_float`` for binary64
(Lemire, "Number Parsing at a Gigabyte per Second"). Both the caster and the
reference model follow these steps exactly, so that they agree on every flag:

1. A text over 32 bytes is software, without a grammar check. A text that
   breaks the JSON number grammar is null. A well-formed text with more than
   19 significant digits, or accepted while ``STATUS.table_ready`` is 0, is
   software.
2. w is the significant digits as an integer and q the exponent minus the
   count of fraction digits, where an exponent above 99,999 counts as
   99,999. If w = 0 or q < -342 the result is zero, and if
   q > 308 it is infinity, each with the text's sign.
3. lz is the count of leading zeros of w in 64 bits, and w is shifted left by
   lz. T is the table entry for q, with T_hi its upper and T_lo its lower 64
   bits.
4. The 128-bit product (hi, lo) is w x T_hi. If the low 9 bits of hi are all
   ones, w x T_lo is also formed, its upper 64 bits are added to lo and the
   carry to hi.
5. If lo is all ones and q is below -27 or above 55, the rounding is
   undecided: software.
6. u is bit 63 of hi. The mantissa m is hi shifted right by u + 9. The binary
   exponent e is floor(217706 q / 65536) + 63 + u - lz + 1023.
7. If e <= 0 (subnormal): if 1 - e >= 64 the result is zero with the text's
   sign. Otherwise m is shifted right by 1 - e, then m = (m + (m & 1)) / 2,
   and e is 1 if m has reached 2^52, else 0. The result is the sign, e and
   the low 52 bits of m.
8. Otherwise, if lo <= 1, q is within -4 to 23, m & 3 = 1 and m shifted left by
   u + 9 equals hi, then bit 0 of m is cleared (a tie to even). Then
   m = (m + (m & 1)) / 2. If m reaches 2^53, m = 2^52 and e grows by one.
   If e >= 2047 the result is infinity with the text's sign. Otherwise the
   result is the sign, e and the low 52 bits of m.

The reference model runs these steps and also checks every ok result against
the correctly rounded double of the text.

The table P0 to P2 holds entry q + 342 at P[(q + 342) / 256], address
(q + 342) mod 256. Each bank serves one read a cycle, and there is no arbiter.
Each caster gives a read strobe and its index three cycles after its input. A
bank reads when a caster's strobe selects it, with that caster's address, and
the data returns registered to that caster at a fixed latency, in time for its
first multiply pass. The loader writes only while the engine is idle. The
float budget below explains why two strobes never select one bank in the same
cycle and why no strobe meets a load write.

Timestamp parser
----------------

The parser takes one timestamp every two cycles. It checks the form and the
ranges, computes days since 1970-01-01 from year, month and day (civil-date
arithmetic with leap years), then seconds, microseconds and the zone offset.

Result store
------------

The merge takes one result a cycle from the casters, the timestamp parser, the
compactor and the fetch (descriptor errors). A caster result goes first,
because only floats have a latency bound. At most one caster result arrives in
a cycle (see the float budget), so the merge ORs the casters' outputs,
with no held slots and no choice between casters. The timestamp parser, the
compactor and the fetch each keep their result in a slot of the merge and wait
while it takes a caster result or an earlier slot. A null result increments
its column's error count, so there is at most one increment a cycle.

R0 holds the value and R1 the sideband (tag, column, kind, status) at the same
address, a 256-entry FIFO. Since the macros are single-ported, an eight-entry
flop queue passes results straight to ``east_val`` while the store is empty.
Results spill into the store only while the column writer stalls, and the
store reads every cycle while it drains. The acceptance rules in
``interface.rst`` (264 places, the 32-field window, no acceptance after a spill
or after the queue held more than one result until the backlog has left) are
computed here into the registered ``accept_ok``.

Float budget
------------

.. list-table:: Cycle after acceptance
   :header-rows: 1

   * - Step
     - jce, jce2, jce2_rev (943 ps)
     - jce2_fast (855 ps)
   * - ``west_desc`` handshake
     - 0
     - 0
   * - descriptor in the fetch, beat addresses
     - 1
     - 1
   * - up to three window beats read
     - 2 to 4
     - 2 to 4
   * - last beat registered, text aligned into the caster's input register
     - 5 to 6
     - 5 to 6
   * - grammar, significand, exponent, normalize
     - 7 to 9
     - 7 to 9
   * - table strobe, read, register
     - 10 to 12
     - 10 to 12
   * - multiply
     - 13 to 16
     - 13 to 16
   * - round, pack, flags
     - 17 to 18
     - 17 to 18
   * - merge
     - 19
     - 19
   * - flop queue head, output register
     - 20
     - 20
   * - ``east_val`` handshake
     - 21
     - 21

The grade jce2_fast keeps every cycle. Its profile at 855 ps sent no stage
to the RTL (Grade jce2_fast below), so its float latency is that of jce2.

Only the window read port can add a cycle. A number accepted while the field
ahead of it still has a window read left reaches its caster in cycle 8
instead of 7 (see Fetch). The float latency is therefore 21 cycles, or 22 with
that wait. The specification's limit is 24 cycles, and the testbench asserts
it on every float accepted while ``east_val_ready`` is high.

The casters add no wait, at any caster count. The fetch hands at most one
number a cycle to the casters, in turn, and a caster is a fixed pipeline that
strobes its table bank three cycles after its input and delivers its result
twelve cycles after it. Two casters therefore never read a bank in the same
cycle and never reach the merge together. The table is written only while the
engine is idle, because no number is accepted from the start of a table load
until its last write.

Releases 1.0 and 1.1 still carried logic for those cases, which never acted.
Revision 2 (release 1.2 of both levels) removed it:

- the arbiter's path for a request it does not grant (the round-robin pointer
  and the loser's wait, or a bank taken by a loader write);
- the caster's bypass for an entry granted a cycle late (``grant_delay1`` and
  the ``bypass`` flops);
- the merge's held slots and its candidate logic between caster results.

In their place the RTL asserts the conditions that made that logic
unnecessary, in the units where it stood. The assertions are held off while
the unit is in reset and while ``scan_en`` is high, because shifting puts
arbitrary values on the pipelines' valid bits.

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
   * - ``jce_pow5_table``
     - at most one caster strobe per bank in a cycle
   * - ``jce_pow5_table``
     - no caster strobe in a cycle where the loader writes
   * - ``jce_result``
     - at most one caster result in a cycle
   * - ``jce_caster``
     - no input within three cycles of the previous one

A third caster adds no rate. Descriptors are accepted one every two cycles at
most, so three casters give no more than 500 numbers per 1,000 cycles (one
every two cycles), the same as two. The argument above also leans on that
spacing, and the bank and merge assertions guard it against a later change to
the fetch.

The bench measured at most 22 cycles at both caster counts: at one caster in
the release run (run 7), with 250 numbers per 1,000 cycles, and at two casters
in jce2's first full pass (run 8), with 500 numbers per 1,000 cycles. Revision
2's bench runs (commit c3b46f5) gave the same rates, with a float latency of
21 cycles at jce and 22 at jce2.

Registers and the register port
-------------------------------

The register file sits in core_clk. The reg_clk side registers the port and
raises a crossing request, which is synchronized into core_clk. Address, write
flag and data are held by the four-phase protocol, so they cross qualified by
the request. The core performs the access on the synchronized request's rising
edge, captures read data in a register without reset, and raises its
acknowledge, which is synchronized back. The reg_clk side captures the read
data on the synchronized acknowledge, raises ``reg_ack`` and withdraws the
crossing request. ``reg_ack`` then stays high until ``reg_req`` falls, whatever
the core does. The core drops its acknowledge when the request falls.

A core reset drops an access that the core has not performed yet, and the
standing request starts it again once the reset ends. An access that the core
has already performed keeps its read data and its acknowledge through the
reset, and the acknowledge falls only with the request. A pulse cut short by
the reset could be caught or missed by reg_clk depending on phase, and a
restarted access would reload the read data while reg_clk captures it. Such an
access is therefore not performed again, and the reset clears what it wrote.
After ``reg_rst_n`` the reg_clk side takes a request only once it has seen
``reg_req`` low.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Relation
   * - ``core_clk``
     - 943 ps, setup uncertainty 28 ps, hold 8 ps
     - 5.0 ns
     -
   * - ``reg_clk``
     - 4.0 ns, setup uncertainty 120 ps, hold 8 ps
     - 5.0 ns
     - asynchronous to core_clk

Modes are ``func`` (scan_en = 0, scan_mode = 0) and ``shift`` (scan_en = 1,
scan_mode = 1). Each reset passes through a two-flop synchronizer in its own
domain and then acts through the flops' D inputs, because ASAP7's scan flops
have no asynchronous reset. In test mode ``scan_mode`` selects the reset pin
directly.

Clock gates (the kit's ICG cells behind ``jce_clock_gate``, test enable from
``scan_en``) gate each caster, the timestamp parser, the escape decoder with
the compactor, the table loader and the counter bank when idle. A gate's enable
is the unit's busy flag, its input valid, or the synchronized reset: the reset
acts through the D inputs, so it forces every gate open.

Every flop is scanned. Scan flops are swapped in after the floorplan and
stitched by location on the main global placement, the one that sees the pins,
into 16 chains: 0 to 14 on core_clk and 15 on reg_clk. No chain ends on a synchronizer's first stage.
Chains start and end near the north edge, where the scan ports are.

Floorplan
---------

The die is 1.3 times as tall as it is wide. Its size follows from 56%
utilization, counting standard cells, tap cells and macros over the core area.
The macros take 11,236 um2: seven 256x128 at 16.72 by 84 um and two 256x64 at
16.72 by 42 um. The plan guessed 7,000 um2 of cells after scan, clock tree and
repair, which gave a core near 160 by 207 um. The frozen RTL synthesizes to
8,010 um2 of cells. With 15% allowed for scan, tree and repair and 216 um2 of
taps, the core needs (8,010 x 1.15 + 216 + 11,236) / 0.56 = 36,899 um2. Rounded
up to the site and row grid that is 167.994 by 219.780 um (36,922 um2), and the die adds a margin of 2.16 um on
every side (172.314 by 224.100 um). The outline was fixed at RTL freeze, and
the routed layout measured 56.66%.

::

                north: register port, scan, clocks
      +-------------------------------------------------------------+
      |  escape decoder and compactor (string path, west to east)   |
      |---+----------+----+--------------------+----+----------+----|
      | W1|  fetch   | P1 |  caster 0          | P2 |  result  | O1 |
     w|   |  number  |    |  table read ports  |    |  merge   |    |e
     e|---|  gather  |----|  caster 1          |----|  string  |----|a
     s| W0|          | P0 |  timestamp parser  | R0 |  reader  | O0 |s
     t|   |          |    |                    | R1 |          |    |t
      +-------------------------------------------------------------+

Every SRAM has its pins on its left edge (M4), so each is turned to face its
logic. Macros stand in four columns of 168 um from the south edge, leaving a
band of about 38 um along the north edge for the string path. W0 and W1 stand
inset from the west edge by a port channel, mirrored so their pins face east
into the fetch. P0 and P1 face east and P2 faces west, so all three open into
the caster channel. R0 and R1 stand under P2 and face the result merge. O0 and
O1 stand inset from the east edge and face west.

The chip places eight copies of the block against its tokenizers and column
writers, so the pins are part of the block's contract and must not move in a
later ECO or derivative. ``flow/pins.tcl`` places every signal pin itself, fixed,
before the flow's pin placer runs, which then has nothing left to choose. Each
interface is one contiguous group on its edge, with the bus bits in ascending
order (bit 0 at the south end of the west and east edges and at the west end of
the north edge) and the handshake and control pins together at one end. Groups
on one edge stand at least four empty slots apart. The flow stops if a group
does not fit its span or a port belongs to no group, and
``scripts/check_floorplan.tcl`` holds the placed layout to the plan.

Every pin is centred on a routing track of its layer. West and east pins are on
M4 at a pitch of six tracks (0.288 um), which leaves five free tracks between
neighbours for our router and for the top level's. North pins are on M5 at a
pitch of eight tracks (0.384 um). The M5 supply straps come in pairs every 56
tracks and each pair blocks four tracks, so the north slots start on a track
from which no slot meets a strap, and every north pin runs straight into the
core.

Each group starts from an edge of a macro column, read from the placed macros,
so the plan follows the floorplan. The record stream ends at the top of the
window column, beside the window it writes. The descriptors start just above
W1, where their wires turn round the column's top corner into the fetch channel.
The value stream ends at the top of the result column. The string stream starts
just above it, beside the read port of O1, rather than below it beside O0. Every
ready and valid output is gated by the core reset synchronizer next to
``core_rst_n``, and ``east_val_ready`` feeds the result unit's acceptance logic
above R0. With the string stream on top, both east handshakes stand at the
north ends of their groups, nearer to both. On the north edge
``core_clk`` takes the slot nearest the middle, where its trunk starts. The scan
ports start over the east side of the table column, and the register port over
the west side of the result column.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge, layer
     - Order (south to north, west to east)
     - Span (um)
   * - Record stream
     - west, M4
     - ``west_data`` 0 to 127, ``west_data_end`` 0 to 3, ``west_data_last``,
       ``west_data_flush``, ``west_data_valid``, ``west_data_ready``
     - 131.340 to 170.220, ending at the top of W1
   * - Descriptor stream
     - west, M4
     - ``west_desc_valid``, ``west_desc_ready``, ``west_desc_last``,
       ``west_desc`` 0 to 47
     - 171.660 to 186.060
   * - Value stream
     - east, M4
     - ``east_val_data`` 0 to 63, ``east_val_tag`` 0 to 5, ``east_val_column``
       0 to 5, ``east_val_kind`` 0 to 1, ``east_val_status`` 0 to 1,
       ``east_val_valid``, ``east_val_ready``
     - 62.796 to 86.124, ending at the top of R0
   * - String stream
     - east, M4
     - ``east_str_data`` 0 to 127, ``east_str_valid``, ``east_str_ready``
     - 87.564 to 124.716
   * - Scan
     - north, M5
     - ``scan_in`` 0 to 15, ``scan_out`` 0 to 15, ``scan_en``, ``scan_mode``
     - 69.900 to 82.572, from the east side of P0 and P1
   * - Core clock and reset
     - north, M5
     - ``core_clk``, ``core_rst_n``
     - 86.028 to 86.412
   * - Register port
     - north, M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_addr`` 0 to 7, ``reg_wdata`` 0 to 31, ``reg_rdata`` 0 to 31
     - 102.924 to 132.108, from the west side of R0 and R1

Spans are pin centres along the edge, on the frozen outline.

Spare cells
~~~~~~~~~~~

From release 1.3 both levels carry spare cells, so that a functional fix after
tape-out changes metal only. They stand in clusters of ten. Each cluster can
build a fix of a few gates, and its own tie cell holds every spare input low.
All are RVT at the smallest size the flow allows, since ``xp`` and ``x1p``
cells are barred (XOR2x2 is the smaller XOR of the library). The flop is the
design's own scan flop.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - NAND2x1
     - 1
     - 0.087
   * - NOR2x1
     - 2
     - 0.175
   * - INVx1
     - 1
     - 0.044
   * - BUFx2
     - 1
     - 0.073
   * - AO22x1 (AND-OR of two pairs)
     - 1
     - 0.131
   * - OA22x2 (OR-AND of two pairs)
     - 1
     - 0.146
   * - XOR2x2
     - 1
     - 0.160
   * - SDFHx1 (scan flop)
     - 1
     - 0.365
   * - TIELOx1 (tie-low)
     - 1
     - 0.044
   * - Cluster
     - 10
     - 1.225

The clusters stand on a grid over the standard-cell rows. The rows fall into
six regions: the five channels beside the four macro columns (the west and east
port channels included) and the north band above the columns. Each region is
cut into equal cells of at most 21.5 um a side, and a cluster stands at the
centre of each cell. In both levels that gives one column of clusters in each
port channel and in the fetch and result channels, two in the caster channel,
and eight rows in the channels (21.05 um apart), so 48 clusters. The north band
takes three rows of eight clusters at jce (21.0 um apart) and of nine at jce2,
whose band is 175.7 um wide (19.5 um apart). That makes 72 clusters at jce and
75 at jce2. A cluster's centre keeps 4 um from the west, east and north
core edges, where the port flops sit on the pin side, and 5 um from the pin edge
of an SRAM, where the hold buffers of its inputs go. Macro keep-outs hold no
rows, so no cluster lands in one.

.. list-table:: Spare cells by level
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Share of synthesized cells
     - Area (um2)
     - Share of the core
   * - jce
     - 72
     - 720
     - 1.25% of 57,480
     - 88.2
     - 0.24 points of 36,922 um2
   * - jce2
     - 75
     - 750
     - 1.07% of 70,010
     - 91.9
     - 0.23 points of 40,362 um2

Within a region the farthest cell from every cluster lies at a corner of a grid
cell, at most half the pitch away in each direction. In the channels that is
10.5 um in y and at most 9.4 um in x (the caster channel of jce2, 37.8 um wide
with two columns), or 14.1 um. In the north band of jce2 it is 9.8 um in x and
10.0 um in y, or 14.0 um. Every standard cell must therefore lie within 15 um of
a cluster's centre, which leaves about 1 um for legalization to move a cluster,
and the spare check holds the routed layout to that. A pitch of 22 um gave eight
clusters across jce2's band, 14.8 um by the same reckoning, and run 14's
layout measured 14.92 um.

The first change the spares serve is the metal-only change of release 1.4 of
jce2, which adds a ``REVISION`` register at word address 0x0C (see Level
jce2_rev). It reads 1 after the change and 0 before, since 0x0C is unlisted,
and ``ID`` keeps version 1. The gates compare the access address with 0x0C,
AND the match with ``performed`` and OR the result into the D net of
``xrdata[0]``. That OR acts ahead of the hold of ``xrdata``, as the OR of the
RTL patch does. The registers give only QN, so on a match the six bits that
must be 0 have QN high and bits 3 and 2 have QN low. A NOR2 can only join
signals that are low on a match, which leaves it bits 3 and 2 and the later
stages of the compare. The other pairs go through OA22 and AO22 cells used as
two-input ANDs. An OA22 computes (A1 + A2)(B1 + B2), so it keeps one input of
each pair tied low (A2 and B2), and an AO22 computes A1A2 + B1B2, so it keeps
its whole second pair tied low. The merge is an OR, built from an AO22 with the
qualified match on both inputs of one pair and the old D net on both inputs of
the other. An XOR2 there would toggle ``xrdata[0]`` every core cycle after a
read of 0x0C until the next access. As built the change takes ten spares from
two neighbouring clusters: three NOR2, two NAND2, one INV, two OA22 and two
AO22.

The flow of release 1.3 reports the clusters whose centre lies in the box of
the middle 80% of the register block's cells (``u_regs``), widened by 15 um
(run 16: six at jce2, nine at jce). That box covers most of the block rather
than the registers that the change touches, and its 15 um margin is shorter
than the change needs. A cluster holds two NOR2, so the change takes two
clusters, and neighbouring clusters stand 19.5 to 21 um apart. The ECO script
therefore picks two neighbouring clusters by their distance to
``acc_addr[7:0]``, ``performed`` and ``xrdata[0]``, and one net of about 20 um
joins them.

Every spare input is tied low through its cluster's tie cell, and every output
is left open. The spare flops hang on the core_clk tree, since a flop with a
tied clock pin would be an unclocked register, and they stay out of the scan
chains with D, SI and SE tied. Every spare is named ``spare_<cluster>_<kind>_<n>``,
with the tie cell ``spare_<cluster>_tie`` driving the net ``spare_<cluster>_low``,
and is fixed and marked dont_touch,
so that no later step removes or resizes it. The padding rule applies to the
spare flop, the AO22 and the OA22, which have five or more signal pins.

The spares are created in the flow right after the main global placement,
after the scan stitch and its dead-logic sweep, so that neither sees them. Each
cluster is placed in two rows at its grid point, legalized by detailed
placement with the rest of the cells, and then fixed. The flow then writes the
plan (``spares.txt``: grid points and the fixed place of every cell), which the
spare check compares with the routed layout.

Product rules
-------------

Three rules of the product are applied by script to the installed kit, and
only tighten it:

1. Clock nets above the final buffer level route on M6 and M7 only. Leaf nets
   from the last buffers to the sinks may use M2 to M7. A script of the project
   reports trunk wire below M6 on the routed database, apart from pin-access
   vias, and it must find none.
2. Scan flops and cells with five or more signal pins get one site of padding
   on each side, in every placement and legalization step. The masters are
   found by a query of the library.
3. Every fifth track of M6 and M7, counted from the die origin, is blocked for
   the chip's cross-engine buses. Routing blockages cover them, the power grid
   avoids them, and the LEF abstract leaves them open and lists them. Between
   two reserved tracks only minimum-width (0.032 um) wires fit, so M6 and M7
   straps and clock trunk wires are single-track wires.

Power grid and clock tree
-------------------------

Signals route on M1 to M7. M8 and M9 carry power from bumps, assumed on a
50 um grid for each rail with VDD and VSS interleaved. The grid has M1 and M2
rails, M5 straps joined to the SRAMs' M4 supply pins, single-track M6 and M7
straps between reserved tracks, and a wide M8 and M9 mesh. Static IR drop is at
most 3% for each rail, counting 3 mW for each 256x128 macro and 2 mW for each
256x64 macro at full rate. The logic runs near 2.5 W/mm2.

core_clk enters at the middle of the north edge. Its trunk runs on M6 and M7
to the centre of each macro column channel. The port registers on the west,
east and north edges sit on branches balanced against each other, because port
budgets count from the mean arrival at the port registers. They are ungated,
except ``east_str_valid`` and the output entries that drive ``east_str_data``,
which run on the string path's gated clock behind ``u_string_gate``. Its enable
includes the compactor's busy flag, so the gate is open while a beat is
offered.
The SRAMs' clock pins are taken off the tree for clock tree synthesis and hung
on the register tree afterwards, slightly ahead of the flops that drive them,
because the typical-only SRAM model asks 50 ps of hold at every corner. reg_clk
serves only the register port flops near the north edge. At most 32% of the
cells are SLVT. Flops and clock buffers are LVT or RVT.

Derivative jce2
---------------

The level ``jce2`` is the same RTL with two casters, for the product's full
number rate of one number every two cycles. Its design description
(``designs/jce2.json``) defines ``JCE_N_CASTERS=2``, which ``jce_top`` reads as
the default of N_CASTERS, and every step takes that define: synthesis, the
equivalence reference, the own simulations, the testbench and sign-off
(``make LEVEL=jce2``). Without the define N_CASTERS stays 1, as in the
level ``jce``. The testbench is the same for both
levels and reads the caster count from the ID register. At two casters it
measures 500 numbers per 1,000 cycles and a float latency of at most 22 cycles.

The second caster adds about 9,900 cells. Synthesis at commit 9b7ac23 gives:

.. list-table:: Synthesized cells by unit
   :header-rows: 1

   * - Unit
     - jce (one caster)
     - jce2 (two casters)
   * - casters
     - 13,925
     - 23,781
   * - fetch
     - 10,177
     - 10,388
   * - compactor
     - 9,573
     - 9,360
   * - escape decoder
     - 5,899
     - 5,812
   * - result store
     - 4,466
     - 4,514
   * - timestamp parser
     - 4,200
     - 4,191
   * - registers and register port
     - 3,073
     - 3,092
   * - window
     - 2,722
     - 3,183
   * - power-of-five table
     - 1,016
     - 1,457
   * - top and wrappers
     - 2,450
     - 4,265
   * - total
     - 57,501
     - 70,043

The counts come from ``scripts/cells_by_unit.py`` on each level's synthesis
report. The plan's estimate for two casters was about 71,000.

The outline follows jce's rule and was frozen before the first placement.
jce2's cells take 9,678 um2, and with 15% for scan, tree and repair, 220 um2 of
taps and 11,236 um2 of macros at 56% the core is (9,678 x 1.15 + 220 + 11,236)
/ 0.56 = 40,332 um2. At 1.3:1, rounded up to the site and row grid, that is
175.662 by 229.770 um (40,362 um2), and with the same 2.16 um margin the die is
179.982 by 234.090 um (42,132 um2).

The macro columns keep jce's order, orientation and heights from the south
edge. The window and table columns also keep their x, while the result column
moves 7.680 um east and the string store column 7.632 um with the wider
channel (measured on the routed DEFs of runs 7 and 8). The extra height goes
to the north band (59.9 um high against 49.9 um), and the extra width goes to
the caster channel between the table column and the result column (37.8 um
wide against 30.1 um between the halos). The second caster is placed in that
channel beside the first. At the first placement the caster channel held
3,086 um2 of cells, 48.1% of its area and 53.1% with the padding of the
product rules, and the north band 46.9% with padding. The channel stays below
the placement density of 60%, so the timestamp parser was not moved. The
placer put most of it in the north band anyway (287 of its 323 um2 there).
For comparison, jce's release placement has 39.2% in its caster channel.

The pin plan is jce's. Every west and east pin keeps its centre at the
released distance from the south edge of the die, which the floorplan check
compares with ``flow/pins_released.txt``, a list generated from the release 1.0
routed DEF. The north groups keep their order and pitch. The scan group stays
where it is, and ``core_clk``, ``core_rst_n`` and the register port move east
with the middle of the edge and the result column (by 3.840 and 7.680 um).
jce2's ``core_clk`` pin is 0.144 um long instead of 0.084 um. With jce2's die
height the free M6 track next to the north edge starts only 6 nm inside the
shorter pin, and the router joined the pin from the track below with 0.21 um
of M5, which rule 1 of the product rules forbids.

Level jce2_rev
--------------

The level ``jce2_rev`` is jce2 with the read-only register
``REVISION`` at word address 0x0C, which reads 0x0000_0001. On every earlier
part and at jce the address is unlisted and reads 0. Writes to 0x0C are
ignored, because no write decode reaches it. ``ID`` keeps version 1, so
software tells jce2_rev from jce2 by ``REVISION`` alone. Nothing else seen at
the ports or registers changes. The level is a metal-only change on jce2's
routed release database, built from its spare cells. Release 1.4 made it on
release 1.3 of jce2, and release 1.7 makes it on release 1.6.

In the RTL, ``jce_regs`` ORs ``acc_addr == 8'h0c`` into read data bit 0 after
the whole counter and non-counter selection, outside the counter branch.
``xrdata`` loads only when ``performed`` is set, and synthesis built that hold
as a mux in front of the flop's D, since the flops have no enable (the D of
``u_regs.xrdata[0]`` comes from an AO32). The gates therefore sit between that
mux and the flop and compute::

    D' = D | (acc_addr == 0x0C & performed)

This equals the patched RTL's next state in every register state, not only in
the reachable ones, which equivalence needs because it compares next states
from matching states.

Spares used
~~~~~~~~~~~

The merge takes the cluster nearest to ``xrdata[0]``, its D driver and
``performed``, and the compare the cluster nearest to the address bits apart
from the merge cluster. On release 1.6 of jce2 these are clusters 072 and 063
(release 1.4 took 072 and 073). Every input not listed stays on its cluster's
tie net (``spare_072_low`` or ``spare_063_low``). QN7 to QN0 are the QN nets of
``acc_addr[7]`` to ``acc_addr[0]``.

.. list-table:: Spares of the REVISION change
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``spare_063_nor2_0``
     - QN3, QN2
     - ``revision_bits_3_2``, high when bits 3 and 2 are 1
   * - ``spare_063_oa22_0``
     - A1 = QN7, B1 = QN6, A2 and B2 tied low
     - ``revision_bits_7_6``
   * - ``spare_063_ao22_0``
     - A1 = QN1, A2 = QN0, B1 and B2 tied low
     - ``revision_bits_1_0``
   * - ``spare_063_nand2_0``
     - ``revision_bits_3_2``, ``revision_bits_7_6``
     - ``revision_miss_7_2``
   * - ``spare_063_inv_0``
     - ``revision_bits_1_0``
     - ``revision_miss_1_0``
   * - ``spare_063_nor2_1``
     - ``revision_miss_7_2``, ``revision_miss_1_0``
     - ``revision_bits_7_6_3_0``
   * - ``spare_072_oa22_0``
     - A1 = QN5, B1 = QN4, A2 and B2 tied low
     - ``revision_bits_5_4``
   * - ``spare_072_nand2_0``
     - ``revision_bits_5_4``, ``revision_bits_7_6_3_0``
     - ``revision_miss``, low on address 0x0C
   * - ``spare_072_nor2_0``
     - ``revision_miss``, QN of ``performed``
     - ``revision_read``, high when ``performed`` is set and the address is
       0x0C
   * - ``spare_072_ao22_0``
     - A1 and A2 = ``revision_read``, B1 and B2 = the old D net of
       ``xrdata[0]``
     - ``revision_xrdata_0_next``, which now drives ``xrdata[0]``/D

The change touches 22 nets: the eight QN nets of ``acc_addr[7:0]``, the QN net
of ``performed``, the old D net of ``xrdata[0]`` (which loses the flop's pin and
gains both B inputs of the merge), the ten new ``revision_*`` nets and the two
tie nets, which lose inputs. No cell is added, removed, moved or resized, and
no buffer, tie or filler changes.

Masks and routing
~~~~~~~~~~~~~~~~~

The changed nets are routed on M2 to M4 with pin access on M1, so the masks of
M1 to M4 and V1 to V3 change. V4 and every layer above it are held: M5, the M6
and M7 clock trunks and reserved tracks, and the M8 and M9 grid. The chip reuses
its upper masks.

The router would rip up and move neighbouring wires, so the change is routed
in a scratch session started from the patched DEF, where every other routed net
becomes a special net whose shapes are special wires. The router treats those
as obstacles and never reroutes them. Only the changed nets are routed, and
their wiring is spliced into the patched layout. The router does not hold
every end-of-line and spacing rule against special wires, so the spliced
layout is then checked around the changed wires with every wire as it stands,
and each violation on a changed net becomes a keep-out for another round,
three rounds at most.

A touched net that only gains a spare input keeps its whole old wire when that
wire reaches V4 or above, because routing it again on M2 to M4 would change
the held layers. On release 1.6 of jce2 this is the QN net of ``acc_addr[3]``,
which jogs through V4 and M5. The router rips up a wire that it finds in
place, so in the scratch session such a net is cut down to its new spare input
and a join pin laid on the old wire's M2 to M4 segment nearest that input,
with the old wire held as a special wire of the same net. The router routes
the branch between the two, and the splice puts the old wire back behind it,
so every old pin keeps its one via. A touched net that loses a pin and has
wire on V4 or above stops the change with an error.

Building the level
~~~~~~~~~~~~~~~~~~

``rtl/``, ``tb/``, the flow scripts and ``signoff/jce2.toml`` are jce2's, and
the Makefile applies ``eco/revision_rtl.patch`` and ``eco/revision_tb.patch``
to copies under ``build/``. ``make signoff LEVEL=jce2_rev`` builds jce2's
layout in jce2's own folder, then the change on its routed database, the GDS
and the hand-off views, and runs sign-off with ``signoff/jce2_rev.toml``. That
configuration includes jce2's locked limits, and its frozen table holds the
ports, pins, pin order, outline, placement, base layers and clock tree, and
the layers V4 to M9, to jce2's layout.

The testbench patch adds the run ``revision``. It expects 1 from 0x0C after
each reset alone, in the first cycle after each reset ends and in mid-traffic.
It also checks that a write to 0x0C changes nothing, that 0x0B and 0x0D read 0
and that ``ID`` still reads version 1. The planted fault
``tests/faults/revision_reverted.patch`` reverses the RTL patch and must fail
that run.

The spare list handed off with jce2_rev is jce2's plan with the ten used
spares marked, each with its pins and nets, and the spare check holds
the layout to it.

Grade jce2_fast
---------------

A variant of the chip carries faster DRAM, about 150 GB/s for its eight
engines, so each engine must take about 18.7 GB/s of record bytes. At 16 bytes
a cycle that is a core clock of 855 ps (1.17 GHz) at the SS corner. The level
``jce2_fast`` is jce2 with release 1.4's function at that clock, built to drop
into jce2's place on the chip. It keeps the top module, ports, pin plan,
outline, macro placement, modes, scan ports and product rules, and
behaves at the ports exactly as jce2 does. Only the clock, the budgets that
scale with it and the cells that timing repair chooses differ.

.. list-table:: jce2 and the grade
   :header-rows: 1

   * - Item
     - jce2 (releases 1.3 and 1.4)
     - jce2_fast (release 1.5)
   * - core_clk, functional mode
     - 943 ps
     - 855 ps, with the same uncertainty (28 ps setup, 8 ps hold)
   * - reg_clk, shift mode, register port and scan budgets
     - 4.0 ns, 5.0 ns, 2.0 ns
     - unchanged
   * - West budgets (inputs, outputs)
     - 380 ps, 470 ps
     - 345 ps, 426 ps
   * - East budgets (both ways)
     - 425 ps
     - 385 ps
   * - SRAM power for the IR analysis (256x128, 256x64)
     - 3 mW, 2 mW
     - 3.31 mW, 2.21 mW
   * - ``REVISION`` at 0x0C
     - 0 at 1.3, 1 at 1.4
     - 1
   * - Float latency, rates per 1,000 cycles
     - at most 24 cycles; 16,000 bytes, 500 numbers, 500 timestamps
     - the same
   * - Cell flavours
     - RVT and LVT
     - RVT and LVT, and SLVT where timing repair chooses it, at most 32% of
       the cells

The budgets keep the neighbours' share of the period. A west input, for
example, leaves the tokenizer 380 / 943 of the cycle at jce2 and 345 / 855 at
the grade, so the block's own share of that path shrinks by 53 ps while the
period shrinks by 88 ps. The constraints take the period from
``JCE_CORE_PERIOD`` (855 here, 943 when it is unset) and pick the budgets of
that period. A period with no budgets stops the constraints with an error.

The RTL is ``rtl/`` with the defines ``JCE_N_CASTERS=2`` and
``JCE_REVISION`` (``designs/jce2_fast.json``). ``JCE_REVISION`` makes
``jce_regs`` OR ``acc_addr == 8'h0c`` into bit 0 of the read data as it is
loaded into ``xrdata``, which is the read data of ``eco/revision_rtl.patch``
in every state. Without the define the code is absent, so the netlists of jce
and jce2 and the patched copy of release 1.4 stay as they were. The testbench
is a copy of ``tb/`` with ``eco/revision_tb.patch``, which adds the run
``revision``.

We placed jce2's netlist at 855 ps before any RTL work and grouped the setup
endpoints by class (run 19, ``runs/r19_jce2_fast_profile.rst``). No class was
worse than 5% of the period with RVT and LVT only, and with SLVT open to the
repair every class had +19 ps or more at placement, so no stage of the RTL
changed for the grade. The descriptor check stays a loop of two cycles, no
port gained a stage, and the window reads keep their cycle.

The layout is jce2's floorplan with SLVT open to setup repair. Repair chooses
SLVT cell by cell on failing paths. The flow keeps it off registers, latches,
clock gates and clock buffers, because the repair's threshold swap does not
consult the dont-use list (``flow/register_vt.tcl``), and the SLVT check
fails on any such cell. The filler placer needs fillers of every implant, so
SLVT fillers are allowed, but decaps stay RVT and LVT.

Every path into and out of an SRAM must keep 80 ps of setup slack at SS in
the project's SRAM path report, because the macros' view is typical-only and
their own delay at SS is not in it. The cells of the kit are about 1.5 times
slower at SS than at TT, so a macro access that slowed alike would lose about
75 ps unseen.
