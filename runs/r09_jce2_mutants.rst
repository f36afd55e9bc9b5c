Run 9: mutants at jce2
======================

We ran the coverage and mutant checks of sign-off for jce2
(``signoff run signoff/jce2.toml --only coverage,mutants``, on 4 threads) on
the working tree of commit 9b7ac23. The RTL and the testbench are the same in
later commits. Coverage passed with 99.167 % of lines and 98.779 % of branches.
The mutant check caught 25 of 30 in the general draw, one short of the 26
needed, and 18 of 20 in the control draw, which passes. Mutant 1 was proved
equivalent and 11 was set aside by rule. Coverage took 81 s and the mutant
check 519 s.

The items of the run's ``report.json``, without the folder paths::

    coverage  pass  80.9 s
        lines     pass  99.167 % (at least 90), 1547 of 1560 covered; not rtl/jce_fetch.sv:547, rtl/jce_fetch.sv:548, rtl/jce_fetch.sv:549, rtl/jce_fetch.sv:986 and 9 more
        branches  pass  98.779 % (at least 90), 647 of 655 covered; not rtl/jce_fetch.sv:448 (cond_then), rtl/jce_fetch.sv:547 (if), rtl/jce_fetch.sv:708 (cond_then), rtl/jce_fetch.sv:770 (cond_then) and 4 more
    mutants   fail  519.1 s
        all       fail  83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
        control   pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
        note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 5 (all): rtl/jce_result.sv:105: u_result.candidate_valid[2] stuck at 0
        note: survivor 12 (all): rtl/jce_top.sv:357: g_caster[0].u_gate.enable stuck at 1
        note: survivor 16 (all): rtl/jce_compact.sv:428: u_compact.start_offset[31] stuck at 0 (Yosys's $dff, pin Q, bit 31 of 32)
        note: survivor 19 (all): rtl/jce_caster.sv:556: g_caster[0].u_caster.tbl_data[23] stuck at 1 in 'tbl_data[2*k +: 2] == 2'd3', in the logic of g_caster[0].u_caster.g_partial[11].use_three (Yosys's $eq, pin A, bit 1 of 2)
        note: survivor 26 (all): rtl/jce_result.sv:131: the value after 'candidate_win[c] = 1'b0;' stuck at 0, in the logic of u_result.candidate_win
        note: survivor 92 (control): rtl/jce_pow5_table.sv:124: g_caster[0].u_caster.rst_n inverted in 'for (int b = 0; b < BANKS; b++) begin', in the logic of u_pow5_table.bank_next
        note: survivor 95 (control): rtl/jce_fetch.sv:449: '~time_take' stuck at 0 in '(source.kind == KIND_TEXT) & source.first & time_busy[source_buffer] & ~time_take', in the logic of u_fetch.buffer_wait

Survivors
---------

We read each change in the mutated netlist of the run, where it is one gate,
and traced it back to the RTL. Note that the netlist numbers the elements of
an unpacked array from the other end, so ``candidate_valid[2]`` in the note
for 5 is element 0 of the RTL, the held slot, which line 105 drives.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Why no run catches it
   * - 5
     - ``rtl/jce_result.sv:105``
     - ``held_valid[0]`` stuck at 0 where it is offered to the merge
     - A caster result is held only when both casters deliver in the same
       cycle, so ``held_valid`` is never set.
   * - 12
     - ``rtl/jce_top.sv:357``
     - enable of the first caster's clock gate stuck at 1
     - An open gate only lets the idle caster's registers load what they
       already hold. ``tbl_req`` would still be up after the number has left
       only if a table grant were refused.
   * - 16
     - ``rtl/jce_compact.sv:428``
     - ``start_offset[31]`` of the compactor stuck at 0
     - Bit 31 of the string stream offset is set only after 2 GB of string
       bytes (134 million beats), far past any run of the bench.
   * - 19
     - ``rtl/jce_caster.sv:556``
     - table data bit 23 of the first caster stuck at 1 in the bypass
       compare of digit 11 (``use_three``)
     - The compare is read only while ``bypass[11]`` is set, which needs the
       table grant a cycle late (``grant_delay1`` in cycle 5).
   * - 26
     - ``rtl/jce_result.sv:131``
     - ``candidate_win`` of the first caster's result forced to 0 whenever
       the second caster's result is valid
     - It changes the merge only when both casters deliver in the same
       cycle.
   * - 92 (control)
     - ``rtl/jce_pow5_table.sv:124``
     - reset inverted in the update of ``bank_next``, so bank 0's pointer is
       not passed to the second caster after a grant to the first
     - The pointer only chooses between two requests to one bank in the
       same cycle.
   * - 95 (control)
     - ``rtl/jce_fetch.sv:449``
     - ``~time_take`` stuck at 0 in ``buffer_wait``
     - It only delays a timestamp in traffic that no bench case has (see
       below).

Five of these rest on the contention argument of the specification's float
budget section. The fetch deals at most one number a cycle, in turn, and a
caster is a fixed pipeline that asks for its table word three cycles after
its input and delivers twelve cycles after it. Two casters therefore never ask
for a bank in the same cycle or reach the merge together, and the table is
written only while the engine is idle. The held slots, the candidate logic
between two caster results, the round-robin pointer, the refused grant and
the bypass are never used.

To check this against the bench, a wrapper outside the repository ran the
11 tests unchanged and counted events inside the design. Over the 11 runs
there were 8,087 table grants, no refused request, no two requests to one
bank in a cycle, no bypass, no cycle with results from both casters, and no
held result. Branch coverage also misses ``rtl/jce_result.sv:178``, the branch
that fills a held slot.

Mutant 95
---------

Each timestamp gets one of the three text buffers at acceptance, and its
first operation waits while the field that held the buffer before it has not
gone to the parser (``time_busy``). The ``~time_take`` term lets the operation
go in the cycle where the parser takes the old text. With the term stuck at 0
the timestamp waits one cycle more, and its text, the parser, the results
behind it and the acceptance of later descriptors can slip with it. Numbers
are not delayed, because a number is accepted only when ``time_busy_next``
shows that no timestamp ahead of it will wait, and the change adds a wait
only where those bits already show the buffer busy.

We built the bench with Verilator as ``make sim LEVEL=jce2`` does, once on
the RTL and once on a copy with only this change applied by hand, and ran all
11 tests on both. A second build with the wrapper printed every port in every
core cycle. The logs (apart from Verilator's wall time) and the port traces
were the same in all 11 tests, and the counter showed why. No timestamp's
first operation met a busy buffer in any run. That needs the timestamp three
text fields back to be still waiting for the parser when the operation comes
up, and in the bench's traffic the parser has always taken it by then.

To make the change show, we wrote a case outside the repository with the
builders of ``tests/gen_cases.py``. It has 160 records, each a string of 60 to
200 characters followed by 3 to 8 timestamp fields, three in four of them 1 to
10 bytes long (null results). It replaced ``timestamps_directed`` for the
timestamps test (``+cases=``), which runs the case twice, the second time with
gaps on the west ports and ``east_val_ready`` high 70 % of the time. On the
RTL, 416 first operations met a buffer that the parser freed in the same
cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Mutant 95
   * - 11 bench tests, ports in every cycle
     - BENCH PASS
     - BENCH PASS, the same
   * - ``timestamps_per_kcycle`` (workload)
     - 500
     - 500
   * - ``numbers_per_kcycle`` (workload)
     - 500
     - 500
   * - ``float_latency_cycles`` (workload, mixed, stalls, random)
     - 22, 22, 22, 21
     - 22, 22, 22, 21
   * - Case of short timestamps, cycles of the test
     - 14,207
     - 14,351
   * - Same, first to last acceptance of 1,032 fields, first pass
     - 2,727
     - 2,774
   * - Same, second pass
     - 4,735
     - 4,832
   * - Same, results on ``east_val``
     - 2,064
     - the same 2,064, 9 adjacent pairs swapped
   * - Same, beats on ``east_str``
     - 2,720
     - the same, in the same order
   * - Same, verdict
     - BENCH PASS
     - BENCH PASS

The first difference came at core edge 1,240, where a descriptor was
accepted one cycle later. So 95 does change ports, but only the cycles of
acceptance and results and the order of results, which the interface leaves
free, and only when short timestamp texts queue behind a longer field. The
timestamp rate bar of 500 per 1,000 cycles is measured on the workload case,
where the term is never used. A test would need cycle-exact expectations or a
rate bar for such traffic, which the specification does not give, so none
was added.

The mutant check stays open, one short of its bar, and ``signoff/pending``
gives each survivor's reason. The bench and the cases are unchanged. We did
not repeat the command's proofs by hand or run ``make mutant-proof`` at jce2,
and 92 was not simulated with its change. The reasons for 5, 12, 19, 26 and 92
rest on the float budget's argument, the netlist and the counts in the 11
runs, not on a proof.
