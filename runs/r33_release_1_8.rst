Runs 33 to 36: release 1.8, the string rate on beats of many strings
=====================================================================

Release 1.6 held the string rate only where no beat held parts of three
strings. A presentation to the escape decoder held at most two strings, so a
third string that started in such a beat read and presented the beat again,
and each time a cycle was lost for good. The testbench's three array streams
show it on the RTL of 5dc304c (``tb/README.rst``, string rate streams):

.. list-table::
   :header-rows: 1

   * - Stream
     - 5dc304c
     - 5c136b1
   * - ``rate_array_3x2_120``, ``{"t":["ab","cd","ef"],"d":"<120>"}``
     - 14,716
     - 16,000
   * - ``rate_array_4x2_200``
     - 14,512
     - 16,000
   * - ``rate_array_6x1_340``
     - 14,131
     - 16,000
   * - ``rate_empty_55``, ``{"k":"","k":"<55>"}`` (added in cbc4990)
     - 13,209
     - 16,000

Record bytes per 1,000 cycles, the same at jce and jce2. The eight earlier
streams give 16,000 before and after.

.. image:: r36_jce2.png
   :width: 420
   :alt: Routed layout of jce2 at release 1.8

The picture is run 36's routed jce2, scaled down with ImageMagick's
``convert`` (``r36_jce.png`` and ``r36_jce2_fast.png`` show the other two
full layouts). Outline, macros, pins and trunks are those of release 1.6.

The mend
--------

A string that lies wholly in the last beat of the string before it now joins
the job that holds that string wherever the job waits (eafe73f). The job
carries the riders' start and end lanes as masks, the presentation holds them
all, and its tag is the last string's. The escape decoder marks each
string's errors on its last lane. The compactor queues one record for each
pass that ends strings and unpacks the records into one result a cycle, and
it takes a column by tag from a table written at acceptance. An empty string
that follows a string rides in the same way, on the lane after the last mark
(5c136b1). The probe of ``rate_empty_55`` then still gave 14,947, because a
store read that won a bank collision let the accumulator fill past its room
check behind the padding after each empty string, so a write now wins every
collision.

Run 33 placed eafe73f at jce, jce2 and jce2_fast and was stopped at the clock
tree. Placement missed setup by 285 ps from the compactor's record read
through the unpacker's byte counts and 32-bit adds, by 202 ps through a
16-lane parity chain into ``str_lane``, by 175 ps from the job registers
through the issue into the rider join and on to the acceptance check, and by
103 ps into ``write_offset``. 6d68cf8 decides the join from registers alone,
builds the rider lanes by a prefix tree, sums the offsets behind the result
register and writes the column table a cycle after acceptance.

Run 34 laid out 6d68cf8 at every level and ran ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Utilization (own check)
   * - jce
     - FAIL: slack (hold -1.9 ps at FF into ``wd_in[121]`` of P0 from
       ``u_pow5_table.write_data[121]``), record
     - 60.42%
   * - jce2
     - FAIL: record
     - 59.86%
   * - jce2_fast
     - FAIL: record
     - 59.50%

The record check compares with run 27's figures, which the new string path
changes (jce: 58,410 to 64,548 synthesized cells), so the later runs record
again. Its mutant check left one new survivor, first lane 14 stuck in the
escape decoder's segmented OR, and 6e6fc5d adds malformed strings abutting an
ok string at every start lane, which kill it. Run 35 laid out 5c136b1 in the
same working tree with ``--record``. It was stopped when four sign-off runs
side by side ran out of memory and killed jce2_rev's, and run 36 replaced it.

Run 36
------

Run 36 is one clean checkout of b27cffd with an empty build folder, ``make
signoff LEVEL=... THREADS=4 SIGNOFF_FLAGS=--record`` at jce, jce2 and
jce2_fast side by side and then at jce2_rev (``THREADS=3``)::

    SIGNOFF PASS jce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jce2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jce2_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

jce2_rev, the ``REVISION`` change made again on run 36's routed jce2 with
the same ten spares' functions (clusters 064 and 056 this time), gave::

    SIGNOFF PASS jce2_rev: 30 passed; not applicable: antenna, rebuilt, levels, record

with the frozen check at 17 of 17 items, and its views equal jce2's but for
the netlist, parasitics and GDS (models within 0.02 ps). The figures that
run 36 recorded at the four levels are committed in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - jce
     - jce2
     - jce2_fast
   * - Setup at SS (func), hold
     - +10.9 ps, +13.1 ps
     - +15.9 ps, +9.7 ps
     - +9.8 ps at 855 ps, +8.7 ps
   * - Synthesized cells (release 1.6)
     - 64,923 (58,410)
     - 77,317 (70,115)
     - 78,210 (72,059)
   * - Cell area (release 1.6)
     - 10,977 um2 (9,512)
     - 12,745 um2 (11,385)
     - 12,831 um2 (11,480)
   * - Utilization, own check against 56% +- 1 point
     - 60.76%, FAIL
     - 59.98%, FAIL
     - 60.19%, FAIL
   * - Power at the workload (*estimate*)
     - 64.9 mW
     - 66.3 mW
     - 73.0 mW
   * - Static IR drop, worst rail (*estimate*)
     - 1.76%
     - 1.76%
     - 1.93%
   * - Worst SRAM setup at SS (*estimate*)
     - +53.8 ps
     - +117.6 ps
     - +99.5 ps, goal 80 ps
   * - Mutants caught (general, control)
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Coverage is 99.6% of lines (1,667 of 1,674) and 98.7% of branches (665 of
674) at each level. Every other own check passed: floorplan and pins, spares
and the spare check's bad-layout run, SLVT share (0.0%, 0.0%, 15.3%), clock
trunk layers, reserved tracks, scan shift through every chain, the four-state
reset, and the hand-off models within 10 ps of flat timing.

The survivors are the four of release 1.6, a caster clock gate held open, bit
31 of the string start offset, lane 8's compare for ``\t`` in the escape byte
(now at every level; the byte belongs to an invalid escape whose string is
malformed, so it never leaves) and the timestamp buffer wait of the control
draw.

What is open
------------

The utilization check fails at every level (jce2_rev 59.98%, as jce2). The string path of release 1.8
added 6,513 synthesized cells at jce and 1,465 um2 of cell area, and the
outline, frozen with the RTL so that every release keeps its pins and its
place in the chip, left 77 um2 of room under 57% in release 1.6. The layouts
route clean and close timing at about 60%, and sign-off passes on them, but
the check fails (``signoff/pending``, rows ``utilization/...``).
``r37_release_1_8_voids.rst`` records the two further layouts of different
design that missed it.

Two empty strings in a row still split a compactor pass, because the padding
after the first moves the second. A probe of ``{"k":"","k":"","k":"<120>"}``
outside the testbench gave 15,425 record bytes per 1,000 cycles. Runs 37 to
40 mend it. No release
run without ``--record`` was made for release 1.8, so the record check
against an earlier run of the same release did not run.
