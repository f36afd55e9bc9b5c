Run 12: revision 2 at both levels
=================================

Revision 2 removes the contention logic that never acts (the design review,
finding 34): the table arbiter's grant, round-robin pointer and loser's wait,
the caster's late-grant register and bypass, and the merge's held slots and
candidate logic. Four assertions in the RTL stand where the logic stood. Run
12 built both levels from a clean checkout of commit 882acf8 with an empty
build folder, ``make signoff LEVEL=jce THREADS=7`` and ``make signoff
LEVEL=jce2 THREADS=7`` side by side. The layout ran at its own fixed 8
threads and took about 5 minutes a level, and sign-off about an hour.

Nothing in the flow was changed for the revision. The outlines, macro
placement, pin plan, grid, scan and flow settings are those of releases 1.0
and 1.1.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (without the SRAMs)
     - Registers
     - Cell area (um2)
   * - jce, release 1.0
     - 57,492
     - 10,676
     - 19,017.6
   * - jce, revision 2
     - 57,480
     - 10,578
     - 18,970.1
   * - jce2, release 1.1
     - 70,034
     - 11,991
     - 20,685.7
   * - jce2, revision 2
     - 70,010
     - 11,873
     - 20,644.5

The revision removes 98 flops at one caster and 118 at two, as the scratch
synthesis behind finding 34 predicted. The cell count moves far less, since
synthesis maps the untouched units a little differently after any change.
The cell area includes the nine SRAMs (11,235.8 um2).

Sign-off
--------

Every check passed at both levels but two. The mutant check now passes at
both levels, so sign-off failed the pending rows under which nothing failed
any more, and the recorded figures of run 11 and run 7 no longer held::

    FAIL  mutants      2 of 3 items passed, 2961 s
            fail pending/*: nothing fails under the pending row jce:mutants: remove the row
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 5850, recorded as 5886 (within 0.02)
    SIGNOFF FAIL jce (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  mutants      2 of 3 items passed, 3473 s
            fail pending/*: nothing fails under the pending row jce2:mutants: remove the row
    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 5900, recorded as 5974 (within 0.02)
            fail wire_length_um: 6.613e+05, recorded as 6.0276e+05 (within 1.21e+04)
    SIGNOFF FAIL jce2 (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both rows and the pending list went (commit 843e0f3), and the record was
renewed from this run's layout with ``signoff run ... --record`` on the
checks that give its figures (commit 51f8893). The excepted endpoints
fall with the removed registers. The run did not hold the faults yet, which
landed after it (commit fa555c6).

.. list-table:: Before and after, from sign-off's report
   :header-rows: 1

   * - Figure
     - jce, run 7
     - jce, run 12
     - jce2, run 11
     - jce2, run 12
   * - Cells placed, cell area (um2)
     - 64,520, 9,471
     - 64,089, 9,293
     - 77,214, 11,200
     - 77,689, 11,173
   * - Utilization (own check)
     - 56.68%
     - 56.20%
     - 56.15%
     - 56.09%
   * - Setup, SS
     - +35.2 ps, ``west_desc[0]`` to ``u_fetch.in_window_q``
     - +27.3 ps, ``u_caster.digit_three[0]`` to ``u_caster.acc_sum[56]``
     - +33.4 ps, ``u_caster.s2_digits[26]`` to ``u_caster.s3_octet_low[26]``
     - +19.9 ps, ``west_desc[7]`` to ``u_fetch.held_sum[13]``
   * - Hold, FF
     - +11.8 ps, ``scan_in[9]`` to the scan input of ``u_regs.xrdata[9]``
     - +12.4 ps, ``u_fetch.text_buffer[2][259]`` to the scan input of
       ``text_buffer[0][259]``
     - +9.4 ps, ``reg_wdata[18]`` to ``u_reg_port.wdata_q[18]``
     - +8.4 ps, ``scan_in[10]`` to ``u_escape.dec_bytes[498]``
   * - Port skew
     - 23.0 ps
     - 26.7 ps
     - 13.0 ps
     - 19.6 ps
   * - Power (*estimate*)
     - 62.6 mW
     - 62.2 mW
     - 64.0 mW
     - 63.8 mW
   * - IR drop, VSS (*estimate*)
     - 1.72%
     - 1.72%
     - 1.76%
     - 1.78%
   * - Signal wire
     - 525,455 um
     - 527,260 um
     - 602,762 um
     - 661,300 um
   * - Global route overflow (final)
     - 55 tracks
     - 163 tracks
     - 43 tracks
     - 148 tracks
   * - DRC beyond the stock markers
     - 0
     - 0
     - 0
     - 0
   * - Model check, largest difference at SS / TT / FF (ps)
     - -2.2 / -0.8 / -0.5 as released, +0.9 / +0.5 / +0.4 corrected (run 11)
     - +1.0 / +0.7 / +0.6, and -2.3 / -1.9 / -2.0 at the driver's transition
     - +0.6 / +0.5 / +0.5
     - +0.8 / +0.7 / +0.5, and -1.8 / -1.5 / -1.6 at the driver's transition

The caster paths in the table are those of caster 0. Setup fell by 7.9 ps at
jce and 13.5 ps at jce2, and jce2's wire grew by 9.7%. The wire comes from
global placement, not from routing: jce2's final HPWL rose from 541,028 um
(release 1.1, rebuilt at commit 1a92571 for this comparison) to 587,758 um,
and global routing's wire from 777,705 to 835,700 um, while jce's HPWL fell
from 472,154 to 466,721 um. The placer spread the smaller netlist
differently, with more logic down the west columns and less in the north
band. jce2's worst setup path now starts at an input port (``west_desc[7]``
into the descriptor's held sum). Every check passed with margin, so the flow was not retuned for the
revision. The endpoints of runs 7 and 11 come from that rebuild of their
layouts, which gave the same slacks, and from run 8, whose layout run 11
repeated.

Mutants and coverage
--------------------

Coverage passed at both levels with 99.404% of lines (1,501 of 1,510) and
98.908% of branches (634 of 641), up from 99.2% and 98.8%, because the
branches that only contention reached are gone. The mutant check drew from
the revised RTL with the default draw::

    jce   all      pass  86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
    jce   control  pass  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    jce2  all      pass  90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    jce2  control  pass  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The draw comes from each expression's own text, so it lost the mutants that
stood in the removed logic (12, 18 and 19 of the earlier draws, the merge's 5
and 26 and the pointer's 92) and drew others in their place. Every survivor
below also survived in runs 5 and 9, and the bench is unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Why no run of the locked bench catches it
   * - 11 (both)
     - ``rtl/jce_top.sv:356``
     - enable of the first caster's clock gate stuck at 1
     - The gate stays open through the caster's twelve stages, so every
       register has settled when it would close. An open gate then only
       lets the idle caster's registers load what they already hold. With
       the late grant gone there is no longer any request left waiting.
   * - 16 (both)
     - ``rtl/jce_compact.sv:428``
     - ``start_offset[31]`` of the compactor stuck at 0
     - Bit 31 of the string stream offset is set only after 2 GB of string
       bytes (134 million beats), far past any run of the bench.
   * - 27 (jce), 30 (jce2)
     - ``rtl/jce_escape.sv:198``
     - ``\p`` on lane 8 decoded as ``\t`` (the byte only, the escape stays
       invalid)
     - The escape still marks the string malformed, so its bytes are rolled
       back. They reach the string store's write data when the string spans
       a full beat, and are overwritten before any read.
   * - 29 (jce)
     - ``rtl/jce_compact.sv:48``
     - bit 6 of byte 7 of the first half beat forced to 1 when lanes 0 to 3
       hold 2 bytes
     - The byte counts only when lanes 4 to 7 also hold 6 or more bytes,
       which no escape sequence gives (run 5 works the cases).
   * - 94 (control, both)
     - ``rtl/jce_fetch.sv:449``
     - ``~time_take`` stuck at 0 in ``buffer_wait``
     - A timestamp's first operation waits one cycle more only when its text
       buffer is freed in that cycle, which no bench case gives (run 9 shows
       the 11 runs with the same ports in every cycle).

No design edit was made at a survivor.

Own checks and views
--------------------

::

    slvt: 0.0% of 64089 cells are SLVT (0), limit 32%: PASS
    utilization: 56.20% (cells 9292.9 + taps 219.8 + macros 11235.8 um2 over core 36921.7 um2), target 56% +- 1 point: PASS
    clock_layers: 0.000 um of trunk wire below M6 in 0 of 104 trunk nets (504 clock nets), must be 0: PASS
    reserved_tracks: 0 of 120149 M6/M7 shapes on reserved tracks (wires 0, vias 0, supply 0, pins 0), must be 0: PASS
    reset_x: 3 start states on rtl, 0 samples with an unknown control output: PASS
    reset_x: 2 start states on build/synth/jce_top.v, 0 samples with an unknown control output: PASS
    scan_shift: 16 chains, 826 cycles, 0 wrong bits: PASS
    check_floorplan: all passed

jce2::

    slvt: 0.0% of 77689 cells are SLVT (0), limit 32%: PASS
    utilization: 56.09% (cells 11172.6 + taps 228.5 + macros 11235.8 um2 over core 40361.9 um2), target 56% +- 1 point: PASS
    clock_layers: 0.000 um of trunk wire below M6 in 0 of 109 trunk nets (420 clock nets), must be 0: PASS
    reserved_tracks: 0 of 144837 M6/M7 shapes on reserved tracks (wires 0, vias 0, supply 0, pins 0), must be 0: PASS
    reset_x: 3 start states on rtl, 0 samples with an unknown control output: PASS
    reset_x: 2 start states on build/jce2/synth/jce_top.v, 0 samples with an unknown control output: PASS
    scan_shift: 16 chains, 912 cycles, 0 wrong bits: PASS
    check_floorplan: all passed

The floorplan check compared jce2's west and east pins with release 1.0's
as before. For jce the comparison was not yet set in this commit; run by hand
on this run's jce layout, it passed with 187 west and 212 east pins within
1 nm, and it is part of the target from commit 5fb7196. The PINS sections of
both levels' routed DEFs equal those of releases 1.0 and 1.1 byte for byte,
and the nine SRAMs stand where they did.

The model check at the driver's input transition landed after this run
(commit 91a590e). Its figures on this run's layouts are in that commit and in
run 13, which repeats them.
