Runs 37 to 40: release 1.8, strings that add no bytes
=====================================================

Run 36's RTL still lost cycles where a string that adds no bytes, empty or
malformed, shared a beat with a later string start. The compactor took such a
presentation in two passes, because the pad after the void string moves the
strings after it to the next beat, and an empty string after a string that
ended on lane 15 found no lane to ride on and became a presentation of its
own. The window delivers a beat a cycle and the read port reads one, so each
such cycle was lost for good. The testbench's eight void rate streams show it
(``tb/README.rst``). The table gives record bytes per 1,000 cycles in the
mixed run, the same at every level and by both of the bench's measures: on
the RTL of b27cffd with the testbench of 6bc7ebf, and in run 40's sign-off
bench:

.. list-table::
   :header-rows: 1

   * - Stream
     - RTL of b27cffd
     - 1161ba3, run 40
   * - ``rate_void_2x0_120``, ``{"k":"","k":"","k":"<120>"}``
     - 14,947
     - 16,000
   * - ``rate_void_3x0_150``
     - 14,465
     - 16,000
   * - ``rate_void_0_55``, ``{"k":"","k":"<55>"}``
     - 15,556
     - 16,000
   * - ``rate_void_array_4x0_180``
     - 13,508
     - 16,000
   * - ``rate_void_random``
     - 15,539
     - 16,000
   * - ``rate_void_bad_100``, ``{"k":"\q","k":"<100>"}``
     - 14,976
     - 16,000
   * - ``rate_void_array_bad_130``
     - 14,877
     - 16,000
   * - ``rate_void_array_surrogate_150``
     - 14,136
     - 16,000

.. image:: r40_jce.png
   :width: 420
   :alt: Routed layout of jce at release 1.8, run 40

The picture is run 40's routed jce, scaled down with ImageMagick's
``convert`` (``r40_jce2.png`` and ``r40_jce2_fast.png`` show the other two
full layouts). Outline, macros, pins and trunks are those of release 1.6.

The mend
--------

efdb80d drops a malformed string's lanes before the merge, from a mask that
the escape decoder builds from the string's bad end, so only a malformed
string that began in an earlier presentation still rolls back. The bytes
after the first void end of a presentation are shifted down by the bytes
ahead of it and placed from the next beat of the accumulator, after the pad,
in the same cycle as the bytes ahead. Records carry the split lane and its
pad. Up to three empty strings after a mark on lane 15 trail the
presentation, and the unpacker gives their results last. The same commit
made the string path smaller: three records, a column table of 32 rows, no
flops for the rider bits of a just-accepted field and no column in the job
ring.

Probes outside the testbench then gave 16,000 on streams 1 to 4 and 6 to 8,
but ``rate_void_random`` lost input cycles in three ways:

- Three records stalled the pass on records of many short strings (104
  cycles in 2,000 at the default seed). Four records, as in run 36, remove
  nearly all of it.
- An empty string behind an empty string that had found no job became a
  token. 88d12f9 lets up to seven empty strings trail a token, or a mark on
  lane 15.
- The window's skid of four beats filled when two reads in a row took the
  head's bank, since pairs could not cross a record end and the skid drains
  only when the read port rests (0 to 5 input cycles lost at seeds 1 to 8).
  A pair may now end one record and start the next, and the skid holds six
  beats, after which ``west_data_ready`` no longer fell with data offered at
  any of those seeds. Five beats still lost a cycle at seed 8.

The testbench's acceptance figure for the random stream moves by up to 1.5%
with no input cycle lost, because descriptor acceptance lags the data by a
different amount at the two ends of its span, so 7a617f6 also times every
stream by the beats taken at the data port and judges the random one by that
alone. The string path unit testbench then found that the first empty string
trailing a void string on lane 15 was given the end of the pass's bytes and
not the next beat, which 1161ba3 mends.

Runs 37 to 39: the utilization target
-------------------------------------

Each run laid out jce in a working tree to the routed layout, judged by the
flow's final report and the own utilization check:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, synthesis
     - Synthesized cells, area (with macros)
     - Setup, hold (flow report)
     - Utilization
   * - 37
     - 540a000, medium effort
     - 66,717, 20,320.0 um2
     - +10.4 ps, +10.4 ps
     - 60.75%
   * - 38
     - 540a000, high effort (00f51a1)
     - 64,745, 20,215.3 um2
     - +12.6 ps, +13.0 ps
     - 60.47%
   * - 39
     - 88d12f9, high effort
     - 65,595, 20,354.2 um2
     - +16.5 ps, +7.3 ps
     - 61.06%

High effort also builds at medium and keeps the better, and it gave 105 um2
less cell area in layout than medium on the same RTL. The four records and
the six-beat skid that keep the rate on ``rate_void_random`` cost about 220
um2 of cells at jce, so run 39 and the release run end above run 38.

None of the three designs comes near 57%, because the synthesized cells
alone nearly fill the room that the frozen outline leaves. The outline was
derived from 8,010 um2 of synthesized cells with 15% for scan, tree and
repair, and at 57% it has room for 9,590 um2 of cells. Release 1.8
synthesizes to 9,378 um2 at jce, and the scan swap of its 12,885 flops adds
about 940 um2 before placement. Timing repair, the clock tree, hold buffers
and spares add the rest.

Run 40
------

Run 40 is one clean checkout of 1161ba3 with an empty build folder, ``make
signoff LEVEL=... THREADS=4 SIGNOFF_FLAGS=--record`` at jce, jce2 and
jce2_fast side by side and then at jce2_rev::

    SIGNOFF PASS jce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jce2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jce2_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A first clean run of 0604d19 was stopped before its end, when the string
path unit testbench found the offset fault that 1161ba3 mends. In run 40 the
disk filled while jce2_fast's last own checks and jce2_rev's sign-off ran.
jce2_fast's SRAM timing, leakage and grade comparison were run again on its
finished layout (``make sram-timing leakage grade-compare``), and jce2_rev's
build folder was emptied and its ``make signoff`` run again from the start,
which gave::

    SIGNOFF PASS jce2_rev: 30 passed; not applicable: antenna, rebuilt, levels, record

with the frozen check at 17 of 17 items against run 40's jce2 (no cell
added, removed, moved or resized). Its figures are jce2's: setup +17.7 ps,
hold +13.3 ps, 60.85% utilization, mutants 28 of 30 and 19 of 20. Its
abstract and reserved tracks equal jce2's, its models differ from jce2's by
at most 0.08 ps (``make release-compare``), and the setup slack into
``xrdata[0]`` at SS is 99.1 ps (171.7 ps on jce2). The
floorplan check reads its database after the clock tree and repair and
gives 60.8% there, outside the 4 points it allows
(``floorplan/jce2_rev:utilization``).

.. list-table::
   :header-rows: 1

   * - Figure
     - jce
     - jce2
     - jce2_fast
   * - Setup at SS (func), hold
     - +20.4 ps, +6.9 ps
     - +17.7 ps, +13.3 ps
     - +26.6 ps at 855 ps, +12.2 ps
   * - Synthesized cells (run 36)
     - 66,000 (64,923)
     - 80,113 (77,317)
     - 77,742 (78,210)
   * - Cell area (run 36)
     - 11,118 um2 (10,977)
     - 13,094 um2 (12,745)
     - 12,892 um2 (12,831)
   * - Utilization, own check against 56% +- 1 point
     - 61.14%, FAIL
     - 60.85%, FAIL
     - 60.34%, FAIL
   * - Utilization of the placed layout, floorplan check (56% within 4 points)
     - 60.5%, FAIL
     - 59.9%
     - 59.5%
   * - Power at the workload (*estimate*)
     - 65.0 mW
     - 66.9 mW
     - 73.5 mW
   * - Static IR drop, worst rail (*estimate*)
     - 1.77%
     - 1.76%
     - 1.94%
   * - Worst SRAM setup at SS (*estimate*)
     - +80.1 ps
     - +99.8 ps
     - +68.0 ps into W1, goal 80 ps, FAIL
   * - Mutants caught (general, control)
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Coverage is 99.6% of lines and 99.0% of branches at each level. The survivors
are the four of release 1.6: a caster clock gate held open, bit 31 of the
string start offset, lane 8's compare for ``\t`` in the escape byte (jce
only) and the timestamp buffer wait of the control draw. Every other own
check passed: floorplan and pins (but jce's placed utilization), spares and
the spare check's bad-layout run, SLVT share (0.0%, 0.0%, 14.7%), clock
trunk layers, reserved tracks, scan shift through every chain, the
four-state reset, and the hand-off models within 10 ps of flat timing at
jce2 and jce2_fast. At jce the SS model checked at the driving cell's
transition (74.0 ps) puts the hold check of ``east_val_ready`` 10.5 ps above
flat timing (139.6 against 129.0 ps), so the model is pessimistic by 0.5 ps
more than the check allows there (``signoff/pending``, row
``models/jce:ss_slew``). At jce2_fast the setup into W1's inputs at SS has
68.0 ps, short of the grade's goal of 80 ps, because the choice of the skid
beats to write now comes through a modulo pointer and six entries
(``sram_timing/jce2_fast``). jce2_fast's abstract, reserved tracks and 1,060
model tables equal jce2's (``make grade-compare``).

What is open
------------

The utilization check fails at every level, so release 1.8 is not signed off
(``signoff/pending``, rows ``utilization/...``). The floorplan check's
placement item fails at jce for the same cause (``floorplan/jce:utilization``),
and jce's SS timing model misses the 10 ps tolerance at one input by 0.5 ps
(``models/jce:ss_slew``). A presentation still takes two passes when a
second string that adds no bytes ends ahead of a later start with bytes
between the two, and probes of the void rate streams counted none. The
release bars were not run on run 40, and no release run without
``--record`` was made, so the record check against an earlier run of the
same release did not run.
