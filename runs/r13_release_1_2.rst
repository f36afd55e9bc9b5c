Run 13: release run of 1.2 (jce and jce2)
=========================================

The release run rebuilt both levels from one clean checkout of commit 42a9e8d
with an empty build folder: ``make signoff LEVEL=jce THREADS=7`` and ``make
signoff LEVEL=jce2 THREADS=7`` side by side, then ``make release`` at each
level once its sign-off had ended. The layout runs at its own fixed 8 threads,
and ``THREADS`` sets the sign-off command's jobs. ``make signoff`` took 85
minutes for jce and 99 minutes for jce2, both exiting 0, with a CI check of commit 42a9e8d running
beside them at low priority for their first 55 minutes.

Against run 12 the commit adds the planted faults, the renewed record, the
pin comparison at jce, the model check at the driver's transition and the
documents. The synthesized netlists, routed DEFs, final netlists and scan
chains of both levels are those of run 12 byte for byte, so every layout
figure of run 12's record holds for the release.

.. image:: r13_jce.png
   :width: 300
   :alt: Routed layout of jce, release 1.2

.. image:: r13_jce2.png
   :width: 300
   :alt: Routed layout of jce2, release 1.2

Sign-off
--------

Both levels passed every check that applies to them. The excerpt gives the
slowest checks and those that were open or new in earlier runs::

    PASS  slack        36 of 36 items passed, 743 s
    PASS  coverage     3 of 3 items passed, 992 s
    PASS  ir           2 of 2 items passed, 1992 s
    PASS  gatesim      22 of 22 items passed, 2022 s
    PASS  drc          3 of 3 items passed, 2664 s
    PASS  mutants      2 of 2 items passed, 2791 s
    PASS  faults       2 of 2 items passed, 165 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  slack        36 of 36 items passed, 979 s
    PASS  coverage     3 of 3 items passed, 1106 s
    PASS  gatesim      22 of 22 items passed, 2529 s
    PASS  ir           2 of 2 items passed, 2577 s
    PASS  drc          3 of 3 items passed, 3163 s
    PASS  mutants      2 of 2 items passed, 3246 s
    PASS  faults       3 of 3 items passed, 212 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The mutant check drew the same mutants as in run 12 and gave each the same
verdict (its ``mutants.csv`` differs only in the run named for a few caught
mutants, since the runs go in parallel): 26 of 30 and
19 of 20 at jce, 27 of 30 and 19 of 20 at jce2. Every figure of the report
equals run 12's but the simulation times. Setup is +27.3 ps (jce) and +19.9
ps (jce2) at SS, hold +12.4 and +8.4 ps at FF, and IR drop 1.72% and 1.78%
with 62.2 and 63.8 mW (*estimates*).

Planted faults
--------------

The faults check planted each patch under ``tests/faults/`` in a copy of the
project and ran the bench. Each failed the run it is pinned to, on the
assertion it breaks (report items, paths cut)::

    jce   spacing_one_short            caught by bench:run/test=workload: jce_caster.sv:99: Assertion failed in jce_tb.dut.g_caster[0].u_caster: jce_caster: input within three cycles of the previous one
    jce   load_with_number_in_flight   caught by bench:run/test=registers: jce_pow5_table.sv:185: Assertion failed in jce_tb.dut.u_pow5_table: jce_pow5_table: caster strobe during a table write
    jce2  second_number_same_cycle     caught by bench:run/test=mixed: jce_pow5_table.sv:182: Assertion failed in jce_tb.dut.u_pow5_table.unnamedblk5: jce_pow5_table: two caster strobes in bank 2
    jce2  load_with_number_in_flight   caught by bench:run/test=registers: jce_pow5_table.sv:185: Assertion failed in jce_tb.dut.u_pow5_table: jce_pow5_table: caster strobe during a table write
    jce2  spacing_one_short            caught by bench:run/test=workload: jce_caster.sv:99: Assertion failed in jce_tb.dut.g_caster[1].u_caster: jce_caster: input within three cycles of the previous one

Before they were committed, each patch was run by hand on a scratch copy
with the bench built as ``make sim`` builds it. There the spacing fault failed
9 runs at jce and 2 at jce2, the load fault the registers run (and the numbers
run on the bench's own ready check), and the dealing fault 8 runs on the bank
assertion and 2 on the caster assertion. The merge assertion
(``jce_result: two caster results in one cycle``) fired 8 ns after the bank
assertion in the mixed run only with the simulator's error limit raised,
since the first failed assertion ends a normal run. So the merge assertion
has been seen to fire but is not what the faults check catches.

Release bars
------------

``make release`` ran the release bars on each level's build, into a folder
of its own, under which nothing may stand on a pending list. It took 51
minutes for jce and 55 for jce2, both exiting 0::

    PASS  mutants      2 of 2 items passed, 2798 s
    PASS  faults       2 of 2 items passed, 161 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  mutants      2 of 2 items passed, 3118 s
    PASS  faults       3 of 3 items passed, 186 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both levels are signed off. The four checks that did not apply gave their
reasons in the report::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist

Own checks and views
--------------------

Every own check passed at both levels, with the figures of run 12::

    scan_shift: 16 chains, 826 cycles, 0 wrong bits: PASS
    reserved_tracks: 0 of 120149 M6/M7 shapes on reserved tracks (wires 0, vias 0, supply 0, pins 0), must be 0: PASS
    check_floorplan: all passed
    scan_shift: 16 chains, 912 cycles, 0 wrong bits: PASS
    reserved_tracks: 0 of 144837 M6/M7 shapes on reserved tracks (wires 0, vias 0, supply 0, pins 0), must be 0: PASS
    check_floorplan: all passed

The floorplan check compared both levels' west and east pins with release
1.0's, all within 1 nm. The model checks ran at zero input slew and at the
transition that the functional driving cell gives at the west and east
inputs, measured at each corner:

.. list-table:: Largest difference of the model from flat timing at one port, ps
   :header-rows: 1

   * - Level and point
     - SS
     - TT
     - FF
   * - jce, zero slew
     - +1.0
     - +0.7
     - +0.6
   * - jce, driver's transition (59.3, 37.9, 26.7 ps)
     - -2.3
     - -1.9
     - -2.0
   * - jce2, zero slew
     - +0.8
     - +0.7
     - +0.5
   * - jce2, driver's transition (59.8, 38.2, 26.8 ps)
     - -1.8
     - -1.5
     - -1.6

At the driver's transition the largest differences sit on ``west_desc[32]``
(jce) and ``west_desc[33]`` (jce2), the two inputs with the largest slew,
whose checks were not corrected. The models' own correction raised 1 of 916
input checks at jce and 20, 16 and 11 at jce2. The route trial crossed both
abstracts on the same reserved tracks as before (jce k = 349 and 269, jce2
k = 365 and 282), with 0 violations.

The SRAM path report rests on the SRAMs' typical-only view, so its figures
are estimates. The worst setup is the window read at SS at both levels
(+99.5 ps at jce, +89.6 ps at jce2, both from W0), and the worst hold at FF, +14.2 ps into R1 at jce and +14.9 ps into R0 at jce2.
