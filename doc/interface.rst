Lightship-JCE interface
=======================

Lightship-JCE (level ``jce``, top module ``jce_top``) takes the raw bytes of JSON
records and one descriptor per value from a tokenizer on the west edge. It hands
each value to the column writer on the east edge, either unescaped (strings) or
cast to binary (float64 and timestamps). A host programs it through a
request/acknowledge register port on the north edge. This page is what a
verification engineer needs: the ports, their protocols, the registers, the
results and the outcome wherever two requests meet on one address or resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``core_clk``
     - Core clock, 943 ps (1.06 GHz) in functional mode, 5 ns in scan shift.
       Every port except the register port and scan is synchronous to it.
   * - ``reg_clk``
     - Register port clock, 4 ns (250 MHz) in functional mode, 5 ns in scan
       shift. Asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - Active-low reset of the core domain. Asserted asynchronously by the chip,
       released at any time. Synchronized inside by two ``core_clk`` flops.
   * - ``reg_rst_n``
     - Active-low reset of the register port's handshake logic. Asserted
       asynchronously, synchronized inside by two ``reg_clk`` flops.

Both clocks must run while their resets are asserted, because every flop is
reset through its D input. A reset must be held for at least four cycles of its
own clock. At power-up both resets are asserted together, and ``core_rst_n``
must stay asserted until ``reg_rst_n`` has been asserted for four ``reg_clk``
cycles. Otherwise the core can leave reset while the register port's request
flop still holds its power-up value, and perform an access that no host made. A reset takes effect two or three cycles after the pin falls, and
the logic leaves reset two or three cycles after the pin rises.

What a reset of one domain does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears the window, every field in flight, the string and result stores,
       the field sequence number, the string stream offset and the register
       file (type map, counters, ``CONTROL``, ``STATUS.table_ready``). The
       power-of-five table must be loaded again. ``west_data_ready``,
       ``west_desc_ready``, ``east_str_valid`` and ``east_val_valid`` are low
       from the cycle the synchronized reset acts until it ends. A transfer
       accepted on a west port in the two cycles between the pin falling and
       the synchronized reset acting is discarded with everything else in
       flight. A register access that the core has not performed when the
       reset acts, or that arrives during the reset, is performed once on the
       cleared registers after the reset ends, and only then acknowledged. One
       that the core has already performed is not performed again (see Where
       requests meet). ``reg_ack`` that was already high stays high until
       ``reg_req`` falls.
   * - ``reg_rst_n`` alone
     - Clears only the register port's handshake logic. ``reg_ack`` is low
       while the synchronized reset is asserted. A core-side access already
       started completes exactly once and its read data is dropped. After the
       reset the port takes a new request only once it has seen ``reg_req``
       low, so a request held through the reset is not performed again. West
       and east traffic goes on.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``west_data_valid``
     - in
     - 1
     - west
     - A record beat is offered. An offered beat need not be held; only a
       beat taken with valid and ready high counts.
   * - ``west_data_ready``
     - out
     - 1
     - west
     - The beat is taken in a cycle where valid and ready are both high.
   * - ``west_data``
     - in
     - 128
     - west
     - Record bytes, byte 0 in bits 7:0.
   * - ``west_data_last``
     - in
     - 1
     - west
     - A record ends in this beat.
   * - ``west_data_end``
     - in
     - 4
     - west
     - Index of the record's last byte in this beat, valid with ``west_data_last``.
   * - ``west_data_flush``
     - in
     - 1
     - west
     - Valid with ``west_data_last``. The bytes after ``west_data_end`` are
       unused and the next record starts at byte 0 of the next beat.
   * - ``west_desc_valid``
     - in
     - 1
     - west
     - A field descriptor is offered.
   * - ``west_desc_ready``
     - out
     - 1
     - west
     - The descriptor is accepted in a cycle where valid and ready are both high.
   * - ``west_desc``
     - in
     - 48
     - west
     - Column [47:32], byte offset in the record [31:16], length [15:0].
   * - ``west_desc_last``
     - in
     - 1
     - west
     - This is the record's last descriptor.
   * - ``east_str_valid``
     - out
     - 1
     - east
     - A beat of decoded string bytes is offered.
   * - ``east_str_ready``
     - in
     - 1
     - east
     - The column writer takes the beat.
   * - ``east_str_data``
     - out
     - 128
     - east
     - Sixteen decoded bytes, byte 0 in bits 7:0.
   * - ``east_val_valid``
     - out
     - 1
     - east
     - A result is offered.
   * - ``east_val_ready``
     - in
     - 1
     - east
     - The column writer takes the result.
   * - ``east_val_data``
     - out
     - 64
     - east
     - The value (see Results).
   * - ``east_val_tag``
     - out
     - 6
     - east
     - The field's sequence number modulo 64.
   * - ``east_val_column``
     - out
     - 6
     - east
     - The field's column. Zero for a descriptor error.
   * - ``east_val_kind``
     - out
     - 2
     - east
     - 0 string, 1 float64, 2 timestamp, 3 none (descriptor error).
   * - ``east_val_status``
     - out
     - 2
     - east
     - 0 ok, 1 null, 2 software, 3 descriptor error.
   * - ``reg_req``
     - in
     - 1
     - north
     - Register access request (four-phase).
   * - ``reg_write``
     - in
     - 1
     - north
     - 1 for a write, held with ``reg_req``.
   * - ``reg_addr``
     - in
     - 8
     - north
     - Word address, held with ``reg_req``.
   * - ``reg_wdata``
     - in
     - 32
     - north
     - Write data, held with ``reg_req``.
   * - ``reg_ack``
     - out
     - 1
     - north
     - Acknowledge. Read data is valid while it is high.
   * - ``reg_rdata``
     - out
     - 32
     - north
     - Read data.
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     - north
     - Test mode. Bypasses both reset synchronizers, so that a tester drives
       the resets directly.
   * - ``scan_in``
     - in
     - 16
     - north
     - Scan chain inputs. Chains 0 to 14 are on ``core_clk``, chain 15 on
       ``reg_clk``.
   * - ``scan_out``
     - out
     - 16
     - north
     - Scan chain outputs. The chain description is written by the flow.

In functional mode ``scan_en`` and ``scan_mode`` are 0. Port timing is in the
constraints: inputs arrive 380 ps after the clock on the west edge, 425 ps on
the east edge and 2.0 ns on the register port, and outputs must be valid 470 ps
(west), 425 ps (east) and 2.0 ns (register port) before the next edge.

Record stream
-------------

Records are packed back to back with no padding, so a beat can hold the end of
one record and the start of the next. ``west_data_last`` marks the beat in
which a record ends and ``west_data_end`` gives the index of its last byte.

At most one record ends in a beat. A tokenizer that would end a second record
in the same beat, or that has no next record to send, must set
``west_data_flush`` with the first record's end. The rest of that beat is then
ignored and the next record starts at byte 0 of the next beat. For example, a
query whose last record ends at byte 5 sends that beat with ``west_data_last``,
``west_data_end = 5`` and ``west_data_flush``, and the first record of the next
query starts at byte 0 of a new beat.

A record keeps its first 4,096 bytes. Later bytes are taken and dropped up to
``west_data_last``, and each field that reaches past byte 4,095 returns a
descriptor error. Every record holds at least one byte.

The window holds 512 beats and at most six ended records, and the beat that
ends the sixth may also start a seventh. A record leaves it once its last
descriptor has been accepted and its fields have been read. While five ended
records are held, ``west_data_ready`` is low, although the beat taken as
ready falls can still end a sixth record. So the tokenizer must
never make a record's descriptors wait for the bytes of the records after it,
or both west ports stall for good.

While ``CONTROL.table_load`` is set, beats are not records: see the
power-of-five table below.

Descriptor stream
-----------------

One descriptor is sent per value, in record order, and every record has at
least one descriptor. Within a record the descriptors may come in any order. ``west_desc_last`` marks a record's last descriptor. The
descriptor's offset counts from the record's first byte. For a string or a
timestamp, offset and length cover the characters between the quotes, and for
a number the number's text.

An offered descriptor must be held, with ``west_desc_last``, until it is
accepted. The engine copies the offered descriptor into a register and raises
``west_desc_ready`` only once it has checked that copy: the field's bytes are
in the window (or the record has ended, or the field is a descriptor error),
the caster, timestamp parser or string path that it needs can start it in the
next cycle, and the result path has room for it. Ready never depends on
``west_desc`` in the same cycle. So at most one descriptor is accepted every
two cycles, and a descriptor may be offered before its bytes have been sent.

Acceptance assigns the field its tag, the count of descriptors accepted since
the core reset, modulo 64. A descriptor is a descriptor error when its column
is 64 or more, its column's type is reserved, or offset + length is greater than
its record's length or than 4,096. A zero-length field at the record's end is
not an error.

Fields in flight are limited so that the column writer's reorder window of 32
fields is never overrun. A descriptor is accepted only while it is fewer than
32 fields younger than the oldest field whose result has not yet entered the
result store.

Results
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Status
     - ``east_val_data``
   * - string (0)
     - ok
     - Decoded length [63:32], offset on the string stream [31:0]
   * - string (0)
     - null
     - 0. The string was malformed, and none of its bytes leave.
   * - float64 (1)
     - ok
     - The IEEE 754 double, correctly rounded to nearest even from the text
   * - float64 (1)
     - null
     - 0. The text breaks the JSON number grammar.
   * - float64 (1)
     - software
     - 0. Text over 32 bytes (not checked further), more than 19 significant
       digits, a product
       whose rounding the 128-bit table entry can't decide, or the table not
       loaded.
   * - timestamp (2)
     - ok
     - Signed microseconds since 1970-01-01T00:00:00Z
   * - timestamp (2)
     - null
     - 0. The text is not a valid timestamp (which includes any text over 35
       bytes).
   * - none (3)
     - descriptor error
     - 0

Results leave in any order on ``east_val``, one per accepted descriptor, each
with its tag. A null result increments its column's error count, a software
result ``SOFTWARE_COUNT`` and a descriptor error ``DESC_ERRORS``. The engine
never holds ``east_val_valid`` high waiting for the string stream, nor the
reverse: the column writer must take each stream without waiting for the other.

**Strings.** The eight single-character escapes (``\"``, ``\\``, ``\/``,
``\b``, ``\f``, ``\n``, ``\r``, ``\t``) and ``\uXXXX`` (hex digits in either
case) are decoded, a high surrogate (D800 to DBFF) followed at once by a low
one (DC00 to DFFF) is joined, and each code point is encoded as UTF-8.
``\u0000`` gives a zero byte. A string is malformed if it has any other
character after a backslash, a bad hex digit, a lone or reversed surrogate,
ends inside an escape, or has a raw byte below 0x20. Other bytes, including
non-ASCII ones, pass unchanged and unchecked. A zero-length string is ok, with
length 0 at the current offset.

**Numbers.** The grammar is ``-?(0|[1-9][0-9]*)(\.[0-9]+)?([eE][+-]?[0-9]+)?``
and nothing else: no leading ``+``, spaces, ``Infinity`` or ``NaN``. The
significant digits run from the first non-zero digit to the last digit before
the exponent, trailing zeros included. So ``0.00012`` has two and
``1200.0`` has five. An empty text is null. A valid number with no non-zero
digit is zero with its sign. A decimal exponent (the exponent minus the number
of fraction digits) below -342 gives zero, and above 308 gives infinity, both
with the number's sign. An explicit exponent larger than 99,999 is taken as
99,999, which gives the same result. A result that overflows rounds to
infinity (status ok).

**Timestamps.** The form is ``YYYY-MM-DDTHH:MM:SS``, then optionally ``.``
and 1 to 9 fraction digits, then ``Z`` or ``+HH:MM`` or ``-HH:MM``. ``T`` and
``Z`` are upper case. Years run from 0000 to 9999 in the proleptic Gregorian
calendar with real month lengths and leap years, hours to 23, minutes and
seconds to 59, and zone offsets to 23:59. Fraction digits past the sixth are
dropped. The result is the local time minus the offset, in microseconds since
1970-01-01T00:00:00Z. For example ``1970-01-01T01:00:00.5+01:00`` gives 500000
and ``0000-01-01T00:00:00Z`` gives -62167219200000000.

String stream
-------------

``east_str`` carries the decoded bytes of ok strings in field order, packed
with no gaps. The stream offset of a byte counts every byte sent since the
core reset, padding included, so beat *n* holds offsets 16 *n* to 16 *n* + 15.
A malformed string leaves no bytes. A string's result may leave before or
after its bytes.

The partial beat is padded with zero bytes to the beat boundary, so that a
string's bytes never wait behind later fields. It is padded when a string
commits and the next field that the fetch starts is not a string or has not
been accepted yet, and when a string that adds no bytes (empty or malformed)
commits. So two strings that follow each other directly, within a record or
across a record end, share a beat only when the second was accepted in time.
Each result's offset gives where its bytes start.

Fields in flight and output stalls
----------------------------------

The value stream has an eight-entry flop queue ahead of a 256-entry store in
SRAM. While the column writer keeps ``east_val_ready`` high, results pass
through the queue. A descriptor is accepted only while:

- queue, store and fields in flight together hold fewer than 264 entries, so
  every field in flight has a place;
- it is fewer than 32 fields younger than the oldest field not yet in the
  result store;
- no result has spilled into the store since the store was last empty;
- the flop queue has held no more than one result since queue and store were
  last both empty.

So after any stall of ``east_val_ready`` the engine takes no descriptor until
the backlog has left, and a float accepted with ``east_val_ready`` high in
every cycle from the acceptance to the result leaves within 24 cycles.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Float latency, from the ``west_desc`` handshake to the ``east_val``
       handshake, with ``east_val_ready`` high in every cycle from the
       acceptance to the result
     - at most 24 cycles
   * - Descriptors
     - one every two cycles at most
   * - Numbers
     - one every four cycles for each caster (``ID.casters``)
   * - Timestamps
     - one every two cycles
   * - Strings
     - 16 record bytes a cycle, where every 12 consecutive string fields hold
       at least 384 record bytes (32 a field)

Power-of-five table
-------------------

The casters scale by 128-bit entries for 5^q, q from -342 to 308 (651
entries). Entry q + 342 is loaded from the (q + 342)-th beat. The host loads
the table in-band:

1. Wait until ``STATUS.idle`` is 1.
2. Write ``CONTROL.table_load`` = 1 (with ``enable`` = 1). ``STATUS.table_ready``
   falls. ``west_desc_ready`` stays low while ``table_load`` is set.
3. Send 651 beats on ``west_data``, each an entry with its most significant
   bit in bit 127. ``west_data_last``, ``west_data_end`` and
   ``west_data_flush`` are ignored. Beats after the 651st are taken and
   dropped.
4. ``STATUS.table_ready`` rises after the 651st beat. Write ``table_load`` = 0,
   and send no record beat until that write is acknowledged.

Clearing ``enable`` during a load pauses it, and the load goes on when
``enable`` is set again.

The entries follow Lemire, "Number Parsing at a Gigabyte per Second". For
q >= 0 an entry is 5^q shifted left or right, truncating, until it has exactly
128 bits. For q < 0, with z the bit length of 5^-q, it is
floor(2^b / 5^-q) + 1, where b = z + 127 for q >= -27 and b = 2z + 128 below
that, truncated to its leading 128 bits. A well-formed
number accepted while ``STATUS.table_ready`` is 0 returns software.

Registers
---------

Word addresses on ``reg_addr``. Unlisted addresses read 0 and ignore writes,
and are acknowledged. Bits that no field names read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x0000_01NN
     - [15:8] version 1, [7:0] casters (N_CASTERS)
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x1
     - [0] enable, [1] table_load
   * - 0x02
     - ``STATUS``
     - RO
     - 0x1
     - [0] idle, [1] table_ready
   * - 0x04 to 0x07
     - ``TYPE_MAP0`` to ``TYPE_MAP3``
     - RW
     - 0
     - Two bits for each of 16 columns: ``TYPE_MAPk`` [2i+1:2i] is column
       16k+i. 0 string, 1 float64, 2 timestamp, 3 reserved.
   * - 0x08
     - ``DESC_ERRORS``
     - RW
     - 0
     - [15:0] descriptor errors, saturating. A write subtracts.
   * - 0x09
     - ``SOFTWARE_COUNT``
     - RW
     - 0
     - [15:0] software results, saturating. A write subtracts.
   * - 0x0C
     - ``REVISION``
     - RO
     - 0x0000_0001
     - [0] revision, 1 at release 1.4 of jce2 and at jce2_fast, 0 on earlier
       releases and at jce. Writes are ignored.
   * - 0x40 to 0x7F
     - ``ERROR_COUNT0`` to ``ERROR_COUNT63``
     - RW
     - 0
     - [15:0] null results of the column, saturating. A write subtracts.

``REVISION`` was added at release 1.4 of jce2, the two-caster derivative, by a
metal-only change (level name ``jce2_rev``). On every earlier release and at
jce, 0x0C is an unlisted address and reads 0. ``ID`` keeps version 1 in every
release, so software tells release 1.4 from earlier parts by ``REVISION``
alone. A write to 0x0C changes nothing in any release.

The grade jce2_fast (release 1.5) is jce2 with release 1.4's function at a
core clock of 855 ps. Every port, protocol, register and cycle count on this
page holds for it unchanged. Only the period and the outside budgets that
scale with it differ (see the integration notes), and software tells it from
release 1.4 of jce2 by nothing at the register port.

``CONTROL.enable`` = 0 stops the engine taking beats and descriptors. Fields
already accepted complete. ``STATUS.idle`` is 1 when the window, every unit
and both stores are empty and no field is in flight.

A write to a counter subtracts ``reg_wdata[15:0]`` from it, so the host reads a
count and writes back what it read, and counts that arrived in between are
kept. When an increment and a subtracting write meet in one cycle, the counter
becomes old + 1 - written, limited to 0 and 65,535.

The register port is four-phase. ``reg_req`` rises with ``reg_write``,
``reg_addr`` and ``reg_wdata`` held. ``reg_ack`` rises once the access has been
performed, with ``reg_rdata`` valid. ``reg_req`` falls, then ``reg_ack``
falls. Each access is performed exactly once. ``reg_rdata`` holds its value
between accesses.

At the rated clocks ``reg_ack`` rises at most five ``reg_clk`` cycles and six
``core_clk`` cycles after ``reg_req`` rises (26 ns). A counter access can wait
up to 65 more ``core_clk`` cycles for a cycle in which no other counter is
incremented, 87 ns in all. The wait is bounded because at most 32 fields are
in flight and descriptors are accepted one every two cycles at most, so
results are counted in at most 65 cycles in a row. ``reg_ack`` falls at most
two ``reg_clk`` cycles after ``reg_req`` falls.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter write and increment in one cycle
     - Both apply: old + 1 - written, limited to 0 and 65,535.
   * - Counter read, then increments, then the write of the read value
     - Increments between the two are kept.
   * - ``TYPE_MAPk`` write and descriptors in flight
     - The map is read when a descriptor is accepted. Descriptors accepted after
       ``reg_ack`` rises use the new map, fields accepted before it was written
       keep the old one, and a descriptor accepted while the write is in
       flight may see either.
   * - ``CONTROL.table_load`` write while not idle
     - ``table_load`` stays 0, and ``enable`` takes the written value.
   * - Numbers against a table load
     - No descriptor is accepted while ``table_load`` is set. A number accepted
       while ``table_ready`` is 0 returns software.
   * - Two casters' reads of one table bank
     - Never meet, so the table has no arbiter. The fetch hands at most one
       number a cycle to the casters, in turn, and keeps each caster's inputs
       at least four cycles apart. A caster reads its table entry in a fixed
       cycle, three cycles after its input, so no two reads fall in one cycle.
   * - A caster's table read and a table load write
     - Never meet. The table is written only while the engine is idle,
       because no number is accepted from the start of a table load until its
       last write.
   * - Two caster results at the result merge
     - Never meet. A caster result leaves a fixed twelve cycles after the
       caster's input, and the casters together take at most one input a
       cycle. The caster result is merged ahead of timestamp, string and
       descriptor-error results, which wait.
   * - Results of one record
     - May leave in any order. Order is free.
   * - A string's result and its bytes
     - Order is free between the two streams.
   * - Two record ends in one beat
     - Not allowed. The tokenizer flushes at the first.
   * - A register access during ``core_rst_n``
     - Performed on the cleared registers after the reset, then acknowledged.
   * - ``core_rst_n`` after the core performed an access but before ``reg_ack``
     - The access is not performed again. The core's acknowledge stays up
       until the request falls, so ``reg_ack`` rises once, with the data read
       before the reset, and the reset clears what a write wrote.
   * - ``reg_rst_n`` during an access
     - The core performs it once, and its read data is dropped. ``reg_ack``
       stays low until a new request.
