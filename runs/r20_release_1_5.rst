Runs 20 to 22: release 1.5, the grade jce2_fast at 855 ps
=========================================================

Release 1.5 is the grade ``jce2_fast``: jce2 with release 1.4's function at
a core clock of 855 ps, in jce2's outline, with SLVT open to timing repair.
Run 19 (``r19_jce2_fast_profile.rst``) found no class of path that needed
the RTL, so the grade is revision 2's RTL with ``REVISION`` under its define,
and the work was the layout's. Run 20 is the trial in the working tree: the
layout of df89d10, the whole sign-off with ``--record`` (committed as
956f750), the own checks, the views and their comparison with jce2's. Run 21
was the first release run: one clean checkout of 956f750 with an empty build
folder, ``make signoff LEVEL=jce THREADS=7`` and ``make signoff LEVEL=jce2
THREADS=7`` side by side, then ``make signoff LEVEL=jce2_rev THREADS=7`` and
``make signoff LEVEL=jce2_fast THREADS=7`` side by side. Its ``make release
LEVEL=jce2_fast THREADS=7`` had not ended when this record was first
committed. Run 22 is the release run: one clean checkout of a0a5623 with an
empty build folder, every level's ``make signoff`` again and then ``make
release LEVEL=jce2_fast THREADS=7`` (section Run 22). The commits from
956f750 to a0a5623 change only documents, run records and the reason text
of a pending row, so run 22 builds the layouts of run 21. The layout steps
run at the router's fixed 8 threads.

.. image:: r21_jce2_fast.png
   :width: 420
   :alt: Routed layout of jce2_fast: jce2's outline, macros and pins

The picture is run 21's routed jce2_fast, scaled down with ImageMagick's
``convert``. Outline, macros, pins and the M6 and M7 clock trunks are
jce2's. The cells sit as at jce2, a little denser in the fetch and casters.

Layouts tried
-------------

Each layout ran from placement to the routed DEF in two to three minutes, so
each idea was judged on a routed layout with the flow's final report, and
the SRAM path report where it mattered.

.. list-table:: Routed layouts of the grade (flow's final report, SS setup and FF hold)
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Port registers from the mean
     - SRAM path report, SS
     - Outcome
   * - A: jce2's settings with SLVT loaded (2a80b45)
     - +32.1 ps
     - +3.3 ps
     - 16.0 ps
     - +88.9 ps
     - sign-off passed every check but the record, which had no row yet,
       and the SLVT check failed: 9 scan flops were SLVT
   * - B: SLVT taken back off registers and clock cells (00c130f)
     - +29.9 ps
     - +5.6 ps
     - 33.4 ps
     - +85.8 ps
     - chosen, runs 20 and 21
   * - C: B with a hold margin of 18 ps (7fcb2d3)
     - +23.6 ps
     - +14.4 ps
     - 28.5 ps
     - +42.6 ps
     - sign-off passed (hold +14.5 ps), SRAM goal missed
   * - D: C with the SRAMs timed 1.5 times slower in repair (b6b2040)
     - +36.5 ps
     - +8.6 ps
     - 46.3 ps, 12 over 43
     - +132.0 ps
     - sign-off failed port skew (42.80 ps against 42.75) and kept +2.5
       ps of hold
   * - E: D without the repair's last steps
     - +36.5 ps
     - +8.6 ps
     - 46.3 ps
     - not run
     - D's figures to 0.1 ps

A's repair gave SLVT to 12 scan flops although the dont-use list bars every
SLVT register: the router's threshold swap does not consult that list
(``tools/README.rst``). The flow now takes SLVT registers and clock cells back
to LVT after each repair and marks them dont_touch (``flow/register_vt.tcl``),
and the SLVT check fails on any. In B the placement's repair took 12 back and
no later stage any.

B's hold of 5.6 ps is on ``scan_in[13]`` into a counter flop, about half of
jce2's 11.9 ps. A hold margin of 18 ps (C) raised it to 14.4 ps for 2,792
hold buffers and 56.79% utilization (21 ps gave 57.02%, 25 ps 57.62%, both
over the utilization check's 57%), but it moved the text alignment behind
the window read of W0 (eight AO32 levels into ``u_fetch.text_buffer``) and
left that read 42.6 ps, under the 80 ps that the typical-only SRAM view needs
(``doc/design_review.rst``, row 50). ``make sram-timing`` now fails under the
level's goal, and it failed C.

D timed the SRAMs' own delay 1.5 times slower in every repair (the kit's SS
to TT ratio), which lifted the SRAM paths to 132.0 ps. The extra repair
spread the clock arrivals of the fetch's port registers after global routing
(spread 79.7 ps against 51.3 in B), and sign-off failed port skew on
``u_fetch.error_ok_q``, 42.80 ps from the mean against 42.75 allowed. E
skipped the repair's last steps, which may move the clock tree, and gave D's
figures again, so those steps did not cause the skew. We did not trace which
of D's placement changes moved the fetch's clock arrivals.
With three well-founded changes each costing something that B does not, we
went back to B (df89d10): every check passes with margin, its SRAM paths keep
85.8 ps, and its hold is the one figure below jce2's.

Sign-off
--------

Run 20, with ``--record`` (1,668 s at ``-j 8``)::

    SIGNOFF PASS jce2_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Run 21, normal and release::

    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2_rev: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS jce2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run 21's ``make release LEVEL=jce2_fast THREADS=7`` was still running when
this record was first committed: its sign-off with ``--release`` had passed
corners, LVS and bench, and had not given its verdict line. The machine was
replaced before it ended, so run 21 has no release verdict, and run 22 was
made to give one.

jce2_fast's record check passes in run 21 against run 20's row, and its
routed DEF is the trial's of run 20. Run 21's routed DEFs of jce and jce2
have the sha256 recorded for release 1.3 in run 18 (3d9c9fbf and 57c8d52a),
its jce2_rev DEF and netlist those recorded for release 1.4 (1197c831 and
84bf282f), and CI's guard holds the synthesized netlists of jce and jce2.
The build folders of run 18 were no longer on the machine, so the final
netlists, scan chains and spare plans of jce and jce2 were not compared file
by file in this run. Their sha256 in run 21, for the next rebuild: netlists
0b1ddcbf and ec7726d4, scan chains a27df7b2 and 2d80dde9, spare plans
f3979de8 and bd4bbab8 (jce, jce2); jce2_fast's routed DEF d46610f4.

Run 22
~~~~~~

Run 22 ran from one clean checkout of a0a5623 with an empty build folder, on
a machine of 15 cores and 47 GB, with the layout steps at the router's fixed
8 threads and sign-off at ``THREADS=7``: ``make signoff LEVEL=jce2`` and
``make signoff LEVEL=jce2_fast`` side by side, then ``LEVEL=jce2_rev`` and
``LEVEL=jce``, each started as one of the first two ended, then
``LEVEL=jce2`` once more beside the end of ``LEVEL=jce``, and ``make release
LEVEL=jce2_fast``, whose sign-off with ``--release`` wrote its report with
the release flag set and no check left out.

An earlier start of run 22, from a checkout that had no locked limits beside
it, gave SIGNOFF PASS at jce, jce2, jce2_rev and jce2_fast with the lock check
not applicable (29 passed, 30 at jce2_rev), and its routed DEFs had the same
sha256 as those below. It was set aside, but two of its sign-offs, run again
there with the limits in place, were left running beside run 22's first two:
four sign-offs at once. The machine's out-of-memory killer then stopped one
of the leftover sign-offs and run 22's first sign-off of jce2 (the process
held 9 GB), so that ``make signoff LEVEL=jce2`` failed at its leakage step,
which reads sign-off's power table. The second ``make signoff LEVEL=jce2`` in
run 22's checkout found every layout step's inputs unchanged, kept their
results, and ran the sign-off and the own checks again. Two sign-offs side by
side, as in every other step of runs 21 and 22, ran within the memory.

Sign-off's lines in run 22, ``make signoff`` at each level::

    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2_rev: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and of ``make release LEVEL=jce2_fast``, the release bars::

    SIGNOFF PASS jce2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Byte for byte, by sha256: jce2_fast's routed DEF is run 21's (d46610f4),
jce2_rev's routed DEF and netlist are release 1.4's (1197c831, 84bf282f),
and jce's and jce2's routed DEFs (3d9c9fbf, 57c8d52a), final netlists
(0b1ddcbf, ec7726d4), scan chains (a27df7b2, 2d80dde9) and spare plans
(f3979de8, bd4bbab8) are run 21's, so release 1.3's. Their synthesized
netlists are the ones that CI's guard holds. jce2_fast's final netlist has
sha256 47f2b799. Every figure and own check of run 22's jce2_fast equals run
21's in the tables of this record.

Own checks on run 21's routed grade::

    slvt: 13.7% of 78239 cells are SLVT (10682), limit 32%, 0 on registers or clock cells: PASS
    utilization: 56.50% (cells 11338.3 + taps 228.5 + macros 11235.8 um2 over core 40361.9 um2), target 56% +- 1 point: PASS
    clock_layers: 0.000 um of trunk wire below M6 in 0 of 113 trunk nets (469 clock nets), must be 0: PASS
    reserved_tracks: 0 of 129738 M6/M7 shapes on reserved tracks (wires 0, vias 0, supply 0, pins 0), must be 0: PASS
    spare check: PASS, 75 clusters, 750 cells, 91.9 um2, largest distance 14.2 um (cell g_caster\[0\].u_caster._19352_)
    spare fault: PASS, the check failed the faulty layout
    reset_x: 3 start states on rtl, 0 samples with an unknown control output: PASS
    reset_x: 2 start states on build/jce2_fast/synth/jce_top.v, 0 samples with an unknown control output: PASS
    scan_shift: 16 chains, 912 cycles, 0 wrong bits: PASS
    check_floorplan: all passed
    sram timing: worst setup at SS 85.8 ps, goal 80 ps: PASS
    release compare: jce_top.lef equal (5510 lines)
    release compare: jce_top_reserved_tracks.txt equal (1297 lines)
    release compare: PASS

SLVT by unit: the casters 19 and 22% of their cells, the fetch 18%, the
timestamp parser 13%, and the cells outside the units (repair buffers,
spares) 20%. Every other unit has 3.3% or less, and no unit is SLVT
throughout.

Before and after
----------------

.. list-table:: jce2 (run 18, 943 ps) and jce2_fast (runs 20 and 21, 855 ps)
   :header-rows: 1

   * - Figure
     - jce2
     - jce2_fast
   * - Setup at SS, func, worst path
     - +28.1 ps, ``west_desc[16]`` to ``u_fetch.in_window_q``
     - +35.0 ps, ``west_desc[1]`` to ``u_fetch.in_window_q``
   * - Setup at SS, shift
     - +582.2 ps
     - +472.3 ps
   * - Hold at FF, worst path
     - +11.9 ps, ``u_timestamp.century_days2[18]`` to the scan input of
       ``g_caster[1].u_caster.out_tag[2]``
     - +5.8 ps, ``scan_in[13]`` to the scan input of
       ``u_regs.g_counter[50].value[8]``
   * - Slack at placement by class, SS (``scripts/timing_profile.tcl``):
       west inputs, east inputs, west outputs
     - +25.2, +65.8, +84.6 ps
     - +24.1, +51.3, +60.9 ps
   * - The same: escape loop, compactor, caster array, timestamp parser
     - +49.0, +52.5, +30.3, +40.9 ps
     - +51.2, +72.2, +18.0, +24.7 ps
   * - The same: SRAM reads, register file, fetch, window, result store
     - +88.0, > +100, +85.0, +71.7, +89.8 ps
     - > +100, +70.1, +62.2, +29.6, +34.6 ps
   * - SRAM paths, worst setup at SS and hold at FF (*estimate*)
     - +89.8 ps (read of W0), +15.3 ps (into P0)
     - +85.8 ps (read of W0), +19.5 ps (into R0)
   * - SLVT share
     - 0.0%
     - 13.7%
   * - Cell area (sign-off), utilization
     - 11,229 um2, 56.22%
     - 11,338 um2, 56.50%
   * - Leakage at TT (``make leakage``)
     - 1.20 mW, 36 uW in cells
     - 1.31 mW, 153 uW in cells, 124 uW of it SLVT
   * - Power, workload at TT (*estimate*)
     - 64.0 mW, 47.7 mW in the SRAMs
     - 70.5 mW, 52.5 mW in the SRAMs
   * - Static IR drop, worst rail (*estimate*)
     - 1.74%
     - 1.91%
   * - Port skew, clock skew
     - 22.8 ps, 36.6 ps
     - 32.0 ps, 51.4 ps
   * - Signal wire
     - 598,844 um
     - 590,636 um
   * - DRC, LVS
     - 0 violations, 0 shorts and opens
     - 0 violations, 0 shorts and opens
   * - Float latency, rates per 1,000 cycles
     - 22 cycles; 16,000 bytes, 500 numbers, 500 timestamps
     - the same

The placement figures of jce2 are run 18's placed database timed by the
profile script at 943 ps, those of the grade run 21's at 855 ps, both with
ideal clocks. The SRAM row is ``make sram-timing``, the leakage row ``make
leakage``, and every other row sign-off's.

Runs and threads
----------------

Run 21 ran on one machine of 15 cores and 47 GB, the layout steps at the
router's fixed 8 threads and sign-off at ``THREADS=7``. Each ``make signoff``
builds its level from synthesis to the views and own checks:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ``make signoff LEVEL=jce`` beside ``LEVEL=jce2``
     - 3,715 s and 4,263 s
   * - ``make signoff LEVEL=jce2_rev`` beside ``LEVEL=jce2_fast``
     - 5,810 s and 5,485 s, the last hour beside a CI run at 8 threads
   * - ``make release LEVEL=jce2_fast``
     - not finished when the machine was replaced (over 1,150 s)

Run 22 ran on a machine of the same size, with the same thread counts:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ``make signoff LEVEL=jce2`` beside ``LEVEL=jce2_fast``
     - 1,521 s to the failed leakage step (sign-off stopped for want of
       memory), and 2,779 s
   * - ``make signoff LEVEL=jce2_rev`` beside ``LEVEL=jce``
     - 2,538 s and 1,889 s
   * - ``make signoff LEVEL=jce2`` again, beside the end of ``LEVEL=jce``
     - 1,908 s, with every layout step kept
   * - ``make release LEVEL=jce2_fast``
     - 1,536 s, alone

CI on 5f25242, as ``.ci/run`` with an empty HOME on the same machine beside
the two sign-offs above, passed in 1,038 s.

What was not checked
--------------------

- Hold at the grade's ``scan_in`` ports is 5.8 ps in the block alone. The
  chip's flat timing with its own scan drivers decides it, and the
  integration notes say so.
- The SRAM paths rest on the macros' typical-only view, and the 80 ps goal
  is the project's estimate of their slowing at SS, not a measured figure.
- Sign-off's DRC ran on 87 of the die's 432 windows by its own draw.
- Layouts C, D and E were not taken through the own checks, and D and E not
  through the views.
