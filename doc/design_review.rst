Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. The first review gave findings 1 to 20 and a second one findings 21
to 26. A third reading took the plan of the derivative jce2 (two casters)
against the RTL and flow of release 1.0 and gave findings 29 to 33, and the
review of revision 2's plan gave its findings 26 to 29, kept here as 35 to 38.
The review of release 1.3's plan gave findings 30 to 33, kept as 39 to 42,
the review of the plan for release 1.4 of jce2 gave five findings, kept as
43 to 47, and the review of the grade jce2_fast gave findings 39 to 43, kept
as 48 to 52.
Each finding that held changed the plan as shown here, and the specification
states the fix. The last column names the testbench run (``+test=``), the
flow check or the record that covers the finding.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 15

   * - #
     - Failing case
     - Fix
     - Covered by
   * - 1
     - Two casters give a result every two cycles. The column writer stalls
       for 100 cycles and 42 results spill into the store. With ready high
       again, a single-ported store writes one and reads one every two cycles,
       so the backlog never drains and every later float leaves about 105
       cycles after acceptance.
     - After a spill no descriptor is accepted until the store is empty, and
       the store reads every cycle while it drains.
     - ``stalls``
   * - 2
     - The fetch stopped only at a full store, while up to 32 fields were
       still inside the casters and the compactor with nowhere to go.
     - A descriptor is accepted only while queue, store and fields in flight
       stay below 264.
     - ``stalls`` (600-cycle stall, every tag once)
   * - 3
     - A float accepted together with a timestamp, a string commit and a
       descriptor error timed to meet it at the merge left at cycle 25 or 26,
       because the budget had no start cycle and no merge wait.
     - A descriptor is accepted only if it starts in the next cycle, casters
       go first at the merge, and the budget is 21 cycles plus three
       single-cycle waits (two of which can't occur, see row 29).
     - ``mixed``, assertion on every float in every run
   * - 4
     - A partial beat of 15 bytes, then a beat whose first lane ends a
       surrogate pair (4 bytes) and whose other lanes are plain, gives 34
       bytes before a full beat exists. Two beats of accumulator hold 32.
     - The accumulator holds three beats (48 bytes).
     - ``strings``
   * - 5
     - String A commits 10 bytes in beat 0, string B fills the rest of beat 0
       and two more beats, then B turns out malformed. Rewriting beat 0
       without a write mask loses A's bytes.
     - The beat in which each string starts is kept in flops until the string
       commits.
     - ``strings``
   * - 6
     - A record holds "ms" followed by 600 numbers. The string's result leaves
       at once but its bytes wait in the partial beat until the record ends,
       so a writer that retires in order stalls.
     - The partial beat is padded and written when the fetch leaves strings
       or the string path goes idle, and offsets count the padding.
     - ``mixed`` (bound from result to last byte)
   * - 7
     - The host reads an error count and writes 0 to clear it about 26 core
       cycles later. A column of malformed strings counts once a cycle, so
       counts in between are lost.
     - A write subtracts the value written.
     - ``registers``
   * - 8
     - With every record starting on a beat, 100-byte records take seven beats
       (14.3 bytes a cycle), so the string rate fails by construction.
     - Records are packed back to back with ``west_data_end``, and a field is
       fetched as soon as its own bytes are written.
     - ``workload`` (string figure)
   * - 9
     - A 600-beat record fills the window. A field waits for its record's last
       beat and a record is freed by its last descriptor, so both readies stay
       low until reset.
     - A record keeps its first 4,096 bytes, the rest is dropped up to
       ``west_data_last``, and fields past that return a descriptor error.
     - ``errors``
   * - 10
     - The string path is idle and gated while ``core_rst_n`` is held for 10
       cycles. The compactor sees no clock edge and keeps its pointers, so
       stale beats leave after the reset and the first offset is not 0.
     - The synchronized reset forces every clock gate open.
     - ``core_reset``, four-state reset simulation
   * - 11
     - Column 64 left as column 0 with status null and could overwrite a good
       value.
     - A fourth status, descriptor error, names no column.
     - ``errors``
   * - 12
     - The core acknowledges a read and ``core_rst_n`` lands 5 to 8 core
       cycles later, while reg_clk captures the data, so a mixed word could be
       acknowledged.
     - The core-side read data register has no reset.
     - ``core_reset``
   * - 13
     - An empty string has no lane to carry its marks, so it never commits and
       its tag never returns.
     - A token with no lanes carries both marks and commits length 0.
     - ``strings``
   * - 21
     - The last record of a query ends at byte 5 of a beat and no next record
       exists yet. Holding the beat hangs the record's last fields. Sending it
       makes the window take bytes 6 to 15 as the next record, so every later
       field is read 10 bytes early and can leave with status ok.
     - A ``west_data_flush`` bit with ``west_data_last`` says the rest of the
       beat is unused. It is required whenever a second record would end in
       the beat.
     - ``errors``
   * - 22
     - The string stream is stalled, so string S (tag 0) can't commit, while
       numbers flow. Only about 11 fields are ever in flight, so the limit of
       32 in flight never acts, and more than 32 later results leave ahead of
       S. The column writer's window is full and it stops taking results,
       while S sits behind them. The block deadlocks.
     - A descriptor is accepted only while it is fewer than 32 fields younger
       than the oldest field not yet in the result store.
     - ``stalls`` (writer window check)
   * - 23
     - One-digit numbers and one-character strings alternate, one result a
       cycle. A seven-cycle output stall leaves seven results in the flop
       queue without a spill, and they stay there. A float 100 cycles later
       leaves after 28 to 31 cycles.
     - Once the flop queue holds more than one result, no descriptor is
       accepted until queue and store are both empty.
     - ``stalls`` (seven-cycle stall)
   * - 24
     - The host writes 3 to clear ``ERROR_COUNT5``. The core subtracts and
       acknowledges, then ``core_rst_n`` clears the acknowledge while
       ``reg_req`` is still high. ``reg_ack`` falls early, and after the
       reset the core performs the write again: 0 - 3 gives 65,533.
     - reg_clk holds ``reg_ack`` until ``reg_req`` falls and withdraws the
       crossing request once acknowledged. An access not yet acknowledged is
       performed after the reset, read data is captured in reg_clk, and
       counters stop at zero.
     - ``core_reset``
   * - 25
     - ``west_desc_ready`` depends on the descriptor (bytes written, caster
       free), and the port budgets leave 943 - 28 - 380 - 470 = 65 ps for that
       path. A ready from a register accepts a float whose bytes come 30
       cycles later, and it leaves after about 50 cycles.
     - The offered descriptor is copied into a register without accepting it,
       and ready is raised from checks on that copy. At most one descriptor
       is accepted every two cycles, which still meets the number and
       timestamp rates.
     - ``numbers`` (float before its bytes), placed timing of the ready path
   * - 26
     - Records of 60 bytes each hold one 49-character string. Padding at every
       record end makes four output beats a record, and the fetch presents a
       beat shared by two strings twice, so the engine takes 15 bytes a cycle.
     - No padding between strings that follow directly, and one presentation
       carries the end of one string and the start of the next.
     - ``strings``, ``workload`` (string figure)
   * - 30
     - jce2's outline at 1.3:1 and 56% makes the core only about 8 um wider
       and 10 um taller than jce's. The caster channel gains a few um, while
       the second caster adds about 1,700 um2 of cells, so the channel's
       density rises from about 55% to about 75% before padding. That is
       where jce's two worst placed paths already run (the caster's digit
       tree and the timestamp seconds sum).
     - The extra height goes to the north band and the extra width to the
       channels. The timestamp parser moves up into the north band if the
       channel's density with padding would pass the placement density. The
       channel and band densities are measured at the first placement.
     - run 8, the channel and band densities at placement (53.1% with
       padding in the channel, so the timestamp parser stayed)
   * - 32
     - The floorplan check derives the pin spans from the macros of the
       layout it checks. If jce2 raised its macro columns, every west and
       east pin would move and the check would still pass, although the chip
       places jce2 against the same tokenizer and column writer as jce.
     - The macro columns keep their heights from the south edge, and the
       check compares jce2's west and east pin centres with those of release
       1.0 and fails on any difference.
     - the floorplan check with ``flow/pins_released.txt``, which failed on
       a copy of the release placement with ``west_data[5]`` one slot north
   * - 33
     - Synthesis, equivalence and the own checks' simulations took only the
       file list from the design description, not its defines. A jce2 build
       would have laid out a block with one caster, and only the late
       throughput and area goals would have shown it.
     - Every step takes its files and defines from the level's design
       description. jce2 builds in its own folder with its own flow settings,
       so nothing that jce reads changes.
     - jce2's synthesized cell count (70,043) and the caster count that the
       testbench reads from the ID register (2), run 8

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 15

   * - #
     - Failing case
     - Fix
     - Covered by
   * - 27
     - At power-up the core's reset ends after 8 core cycles, before
       ``reg_rst_n`` has reached the register port's request flop (two
       ``reg_clk`` cycles of synchronizer). The core sees that flop's
       power-up value as a request and performs an access that no host made,
       with a random address. The four-state reset simulation showed it as an
       unknown ``reg_ack``.
     - The interface requires ``core_rst_n`` to stay asserted at power-up
       until ``reg_rst_n`` has been asserted for four ``reg_clk`` cycles. A
       reset of one domain alone is unaffected.
     - four-state reset simulation
   * - 28
     - The fetch's timestamp order table had no reset, and ``ts_valid`` was
       selected through it, so it was unknown after reset in four-state
       simulation and the timestamp parser's clock gate opened on it.
     - The order table is reset.
     - four-state reset simulation
   * - 34
     - Three pieces of contention logic are never used at any caster count:
       the table arbiter's refusal of a request, the caster's bypass for a
       table word granted a cycle late, and the merge's held slots (finding
       29). The requirements ask that every cell serve the function.
     - Removed in revision 2 (run 12). Not changed in releases 1.0 and 1.1,
       because jce must rebuild byte for byte,
       and the design is not edited to remove a mutant. A scratch synthesis
       with the unused conditions tied to their constant values (not
       committed) removed 98 flops at one caster and 118 at two. The held
       slots are about 300 cells and 44 to 52 um2 of the result store at
       either level. The totals moved by -43 cells and -49.4 um2 at one
       caster and by +266 cells and -13.1 um2 at two, within the variation
       that any logic change gives the untouched units (up to 590 cells and
       42 um2). ``integration.rst``, Known limits, lists it for releases 1.0
       and 1.1.
     - scratch synthesis at both levels, and the 11 testbench runs on the
       tied RTL, all passing

Not a fault as stated
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 15

   * - #
     - Case
     - Outcome
     - Covered by
   * - 14
     - A tree latency of 330 to 440 ps against the 470 ps output budgets.
     - Port budgets count from the mean clock arrival at the port registers,
       so latency cancels. The port registers are ungated and balanced across
       the three edges to keep them near that mean at every corner.
     - sign-off clocks and sdc checks

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 15

   * - #
     - Failing case
     - Fix
     - Covered by
   * - 15
     - The typical-only SRAM model asks 50 ps of hold, and short flop-to-SRAM
       paths miss it by 15 to 20 ps at the fast corner.
     - SRAM clocks a little ahead of their driving flops, with room for hold
       buffers at the pin faces.
     - sign-off slack at the fast corner
   * - 16
     - The cell estimate fell exactly between one and two casters, and taps
       were left out of utilization.
     - Two casters at a tie, and taps counted.
     - first synthesis record, utilization check
   * - 17
     - Reserved tracks are 0.32 um apart, so a 0.16 um strap doesn't fit
       between them.
     - M6 and M7 straps and trunks are single-track wires.
     - reserved-track check, sign-off ir
   * - 18
     - ``west_data_ready`` can take a beat in the two cycles before the
       synchronized reset acts.
     - Such a transfer is discarded, as the interface states.
     - ``core_reset``
   * - 19
     - A host holding ``reg_req`` through ``reg_rst_n`` had its access
       performed again.
     - A request is taken only after ``reg_req`` has been seen low.
     - ``reg_reset``
   * - 20
     - With two full 4 KB records the window freed the first a few cycles
       late.
     - Fields are fetched as soon as their own bytes are written.
     - ``errors`` (back-to-back 4 KB records)
   * - 29
     - The plan for jce2 counted a lost table arbitration and a merge
       collision between the two casters as waits, and asked the testbench
       to show both. Neither can occur. The fetch deals at most one number a
       cycle, in turn, and a caster is a fixed pipeline that asks for its
       table entry three cycles after its input and delivers twelve cycles
       after it. The table is written only while the engine is idle.
     - The float budget is 21 cycles plus the window-port wait, 22 at most,
       against the specification's limit of 24. The arbiter's refused
       request, the caster's table bypass and the merge's held slots were
       described as unused, and mutant survivors in them were listed in
       ``signoff/pending`` with that reason instead of a test, until revision
       2 removed them (row 34).
     - mutant check at jce2 and its row in ``signoff/pending`` (run 9)
   * - 31
     - jce2's outline was to be frozen only before its layout closed, so it
       could have grown below 56% utilization to ease finding 30.
     - The outline is derived from jce2's synthesis by jce's rule and frozen
       at once, and its die area joins jce2's locked limits.
     - run 8 and the die area goal in ``signoff/jce2.toml`` (42,132 um2)

Revision 2
----------

These four minor findings come from the review of revision 2's plan, and 35
and 36 were faults of the specification's text, not of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 15

   * - #
     - Failing case
     - Fix
     - Covered by
   * - 35
     - The specification let a caster take a number when it had taken none in
       the last three cycles, counted at acceptance. Number A, accepted in
       cycle 2 behind a field with one window read left, reaches its caster in
       cycle 10. B, accepted in cycle 6, reaches it in cycle 13, so both need
       the caster's multiply array in cycle 19.
     - The fetch already counts the spacing from the caster's input (loaded
       with 10 or 11 after acceptance), and the specification now states the
       rule as built. ``jce_caster`` asserts that no input follows the
       previous one within three cycles.
     - the caster spacing assertion in the 11 testbench runs at both levels,
       and the planted fault ``tests/faults/spacing_one_short.patch`` (faults
       check, run 13)
   * - 36
     - The specification let a number be accepted while the field ahead of it
       still had one window read left. If that field is a string whose last
       beat waits on a full string store (``east_str_ready`` low,
       ``east_val_ready`` high), the number is held far past 24 cycles.
     - The fetch accepts a number early only behind a number or a timestamp
       (``sequencer_late``), and the specification's Fetch section now says
       so.
     - ``stalls`` (latency assertion), the Fetch section of the specification
   * - 37
     - The first text of revision 2's plan raised ``ID.version`` to 2, while
       the locked testbench expects version 1 after every reset.
     - ``ID.version`` stays 1, since nothing seen at the ports or registers
       changes. Releases are named by commit.
     - the testbench's ID read after every reset (``ID.version`` 1)
   * - 38
     - Descriptors are accepted one every two cycles at most, so three casters
       give 500 numbers per 1,000 cycles, not 750, and the argument that
       casters never meet rests on that spacing. A later change that accepted
       a descriptor every cycle could let two casters strobe one bank in the
       same cycle.
     - The specification states the rate at three casters, and that the bank
       and merge assertions guard the spacing.
     - the bank assertions, each seen to fail on a planted fault:
       ``tests/faults/second_number_same_cycle.patch`` at jce2 and
       ``tests/faults/load_with_number_in_flight.patch`` at both levels
       (faults check, run 13). The merge assertion fails alone on
       ``tests/faults/busy_one_stage_short.patch`` at jce2, in the
       ``numbers`` run, where no number strobes the table (faults check,
       run 16).

Release 1.3
-----------

The review of the plan for release 1.3 (spare cells at both levels) gave four
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 15

   * - #
     - Failing case
     - Fix
     - Covered by
   * - 39
     - The plan sized the spares for an ECO that raises ``ID.version`` to 2.
       The fixed netlist would read ``ID`` as 0x0000_0202 at jce2, and every
       testbench run fails at its first ``ID`` read, which expects
       ``ID[31:8]`` to be 0x000001 (finding 37 kept version 1 for this
       reason).
     - The planned ECO adds a ``REVISION`` register at word address 0x0C,
       reading 1 after the fix and 0 before. The locked testbench never reads
       that address, and ``ID`` keeps version 1. The spares are sized for its
       address compare and read-data OR beside the register block.
     - the ECO's own sign-off, a later job, in which the unchanged testbench
       must pass on the fixed netlist. In 1.3 the flow reports the clusters
       within reach of the register block (runs 15 and 16).
   * - 40
     - The plan kept clusters out of the port channels. At jce the west channel
       runs from x = 2.2 to 16.7 um with W0 and W1 beyond it, so a port flop at
       (9, 86) um is at least 27 um from any allowed cluster. At jce2 about
       10,000 cells sit in the two channels.
     - Clusters stand in the port channels too, 4 um clear of the core edges
       that carry pins.
     - the spare check's distance item on both levels' routed layouts
       (run 16)
   * - 41
     - Spares made before the first global placement break the scan stitch or
       are swept away. The stitch counts every core_clk register with a scan
       input against the loads of the scan-input tie, so a spare scan flop
       stops it, and its dead-logic sweep removes every cell whose outputs
       drive nothing.
     - Spares are created right after the stitch and marked dont_touch. The
       stitch now runs on the main global placement, so both come in one step
       after it.
     - the spare check's count by kind after routing at both levels (run 16).
       The tree builder took the dont_touch spare flops without stopping, so
       they keep dont_touch.
   * - 42
     - The plan asked for about 1% of the cells and about half a point of
       utilization. A cluster without ``xp`` or ``x1p`` cells is about 1.1 to
       1.4 um2, so 1% of jce2's 70,010 cells is about 700 cells and 80 to
       90 um2, 0.2 points of its 40,362 um2 core. Half a point would take
       about 2.4%.
     - The plan states about 1% and 0.2 points, and the specification derives
       both from the grid: 72 and 75 clusters of ten cells, 1.25% and 1.07% of
       the synthesized cells, 0.24 and 0.23 points.
     - the utilization check and the spare check's count (run 16)

Release 1.4 of jce2
-------------------

The review of the plan for release 1.4 of jce2 (the ``REVISION`` register as a
metal-only change) gave five findings, of which 43 is serious.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 15

   * - #
     - Failing case
     - Fix
     - Covered by
   * - 43
     - The plan merged the match (``acc_addr`` = 0x0C) into the D net of
       ``xrdata[0]``, after the hold. The host reads ``ID`` at jce2 (bit 0 is
       0) and then 0x0C. At the first core edge after the access starts,
       ``performed`` is 0, so the patched RTL holds 0, while gates that OR the
       match into the D net load 1. Equivalence and the RTL comparison fail
       at ``xrdata[0]``.
     - The gates compute D' = D | (match & ``performed``), which acts as an
       OR ahead of the hold, and the RTL patch ORs the match outside the
       counter branch. Both give the same next state from every register
       state.
     - sign-off's equivalence and RTL comparison on the ECO netlist, and
       ``revision`` in gate simulation (runs 17 and 18)
   * - 44
     - The spares were counted for an XOR2 merge. At the D net an XOR toggles
       ``xrdata[0]`` every core cycle after a read of 0x0C until the next
       access, so the reg_clk side copies 0 or 1 depending on phase. Ahead of
       the hold, the state ``acc_counter`` = 1 and ``acc_addr`` = 0x0C with
       bit 0 of the counter at 1 gives 0 against the RTL's 1.
     - The merge is an OR, built from an AO22 with the qualified match on both
       inputs of one pair and D on both inputs of the other. As built the
       change takes ten cells (three NOR2, two NAND2, one INV, two OA22, two
       AO22) rather than the review's four NOR2, one NAND2, one INV, one OA22
       and two AO22.
       The registers give only QN, and a NOR2 joins only signals that are low
       on a match.
     - equivalence, and the mid-traffic reads of ``revision`` on the ECO
       netlist (runs 17 and 18)
   * - 45
     - An OA22 used as an AND with its other pair tied low is constant 0,
       since (A1 + A2)(B1 + B2) with B1 = B2 = 0 is 0. 0x0C would read 0.
     - An OA22 used as an AND keeps one input of each pair tied low (A2 and
       B2).
     - ``revision`` on the RTL bench and in sign-off's gate simulation of the
       ECO netlist (runs 17 and 18)
   * - 46
     - The plan's net budget of 15 um can't hold, and reach was measured to a
       box around 80% of all ``u_regs`` cells rather than to the touched
       registers. The change needs the spares of two clusters whose centres
       are 19.5 to 21 um apart.
     - The budget is two neighbouring clusters joined by one net of about
       20 um. The ECO script picks the clusters by distance to
       ``acc_addr[7:0]``, ``performed`` and ``xrdata[0]``, and it picked
       clusters 072 and 073.
     - the ECO's setup and hold at every corner, and the net lengths in the
       record (runs 17 and 18)
   * - 47
     - The 1.4 hand-off would list the used spares as free, because its spare
       list was the plan of release 1.3.
     - The spare list of release 1.4 is the 1.3 plan with the ten used spares
       marked, each with its pins and nets, and the spare check holds the
       layout to it.
     - the spare check on the ECO layout, and the 1.4 hand-off (runs 17 and 18)

The reading found the rest of the plan sound. The locked testbench never reads
0x0C (its reads of unlisted addresses are 0x03, 0x0A, 0x0B, 0x20, 0x3F, 0x80,
0xC7 and 0xFF), and a write to 0x0C reaches no write decode. The new logic is
all in core_clk. No flop is added, so the scan chains and the clock tree are
untouched. The LEF abstract is written with its occupied layers bloated, so a
change on M1 to M4 leaves it equal. One hazard stayed open until a routed
database existed: a touched net wired on V4 or above, which the change could
not reroute without touching a held mask. The rebuilt 1.3 layout showed that
this does not arise, because the touched nets run on M1 to M4 with vias up to
V3 only.

Release 1.5 (grade jce2_fast)
-----------------------------

The review of the plan for the grade jce2_fast (jce2 with release 1.4's
function at 855 ps) gave five findings. The timing profile at placement
(run 19) settled four of them before any RTL work: no class needed a stage,
so the loops, ports and SRAM reads keep jce2's cycles.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 15

   * - #
     - Failing case
     - Fix
     - Covered by
   * - 48
     - The descriptor check is a loop of two cycles: an offer is held,
       checked and taken the next cycle, one every two cycles, which gives
       500 numbers and 500 timestamps per 1,000 cycles. A register stage on
       the check or on ready makes it three cycles, 333 of each. jce2's worst
       path, ``west_desc[16]`` to ``u_fetch.in_window_q`` at +28.1 ps, is in
       that loop and comes to about -25 ps at 855 ps.
     - The loop keeps its two cycles. The profile timed its cone first: -2.0
       ps with RVT and LVT (``west_desc[36]`` to ``u_fetch.unit_ok_q``) and
       +24.4 ps with SLVT at placement (``west_desc[17]`` to
       ``in_window_q``), so SLVT and sizing close it with no RTL change.
     - the workload run's number and timestamp rates at jce2_fast, and the
       profile's path table (run 19)
   * - 49
     - A plain register stage on a valid/ready port loses and repeats
       results: with ready registered, a result offered as ready falls is
       passed over and the next one is taken twice. A registered ready into
       ``accept_ok`` also admits one descriptor after a stall begins.
     - No port gains a stage. The east inputs have +36.6 ps with RVT and LVT
       and +51.1 ps with SLVT at placement (``east_val_ready`` into
       ``u_result``), so the ports keep jce2's registers and acceptance
       rules, and the 264-entry admission and 32-field window stand.
     - the stalls run's tag and order checks and the result store's
       admission assertion at jce2_fast, and the profile (run 19)
   * - 50
     - The window read of W0, at +89.8 ps (estimate) at 943 ps, comes to
       about +2 ps at 855 ps. The SRAMs' view is typical-only, and a macro
       that slowed like the kit's cells at SS would lose about 75 ps that
       sign-off does not see.
     - Every path into and out of a macro must keep 80 ps in the SRAM path
       report, which now fails below the level's goal. SLVT and sizing on
       the logic behind the read data keep the W0 read at 85.8 ps, with no
       register stage and no float cycle added.
     - ``make sram-timing`` on the routed grade (runs 20 and 21)
   * - 51
     - Built from ``rtl/`` with only the caster count, the grade reads 0 at
       0x0C, which tells software it has release 1.3 or older, and the
       revision run fails.
     - ``JCE_REVISION`` in the grade's design description ORs the 0x0C match
       into read data bit 0 as the 1.4 patch does. Without the define the
       code is absent, so jce's and jce2's netlists and the 1.4 patch stay
       byte for byte.
     - the revision run at jce2_fast on the RTL and in gate simulation, two
       planted faults on the define's logic, and CI's netlist guard
   * - 52
     - A class brought to -40 ps at placement by SLVT and sizing is inside
       5% of the period and gets no RTL change, but the flow loses 11 to 13
       ps at global route and gains little after it, so it would route near
       -50 ps with the SLVT budget spent.
     - The 5% figure picks RTL candidates only in the profile without SLVT.
       With SLVT and sizing every class must reach +10 ps at placement, or go
       to the RTL before any further flow tuning. Every class reached +19.3
       ps or more.
     - the profile's class tables with and without SLVT (run 19)

The reading found the rest of the plan sound: the scaled budgets (344.5, 426.1
and 385.3 ps, locked as 345, 426 and 385), the scaled SRAM power (3.31 and
2.21 mW), the room in the fixed outline (0.57 x 40,361.9 - 22,693.0 = 313 um2
of cells before utilization passes 57%), 22 + 2 = 24 float cycles, and the
register-port crossing, whose held words the core uses at least two cycles
after the request is captured.
