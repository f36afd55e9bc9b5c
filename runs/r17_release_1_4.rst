Runs 17 and 18: release 1.4 of jce2, the REVISION register by a metal-only ECO
================================================================================

Release 1.4 adds a read-only ``REVISION`` register at word address 0x0C to
jce2, reading 1, by new masks of M1 to M4 and V1 to V3 on release 1.3's
routed database. Run 17 was the trial in the working tree: the gate change,
its route, the whole sign-off of level ``jce2_rev`` with ``--record``, and the
own checks, views and comparisons. Its scripts were committed in c56f408 to
489059a, and the later edits (wire lengths in the log, the obstructions kept
in the database, each round's check kept) left its DEF and netlist as they
were. Run 18 is the release run: one clean checkout of commit 489059a with an
empty build folder, ``make signoff LEVEL=jce THREADS=7`` and ``make signoff
LEVEL=jce2 THREADS=7`` side by side, then ``make signoff LEVEL=jce2_rev
THREADS=7``, which found jce2's layout built, and ``make release
LEVEL=jce2_rev THREADS=7``. The layout steps run at the router's fixed 8
threads. A first start of run 18 in a checkout outside the project's usual
place was stopped after jce's sign-off, because the lock check had no locked
files to compare there (``not applicable: lock``).

.. image:: r18_jce2_rev_eco.png
   :width: 600
   :alt: The changed region of jce2 at release 1.4: the used spares, the
         touched registers and the wires of the 22 changed nets

The picture is ``make eco-picture LEVEL=jce2_rev`` from run 18: only the ten
used spares (clusters 072 on the left and 073 on the right), the touched
registers of ``u_regs`` and the wires of the changed nets are drawn.

The change
----------

``flow/eco_revision.tcl`` found the registers and nets by query and chose the
clusters by distance. From run 18's log::

    revision: touched net u_regs._1171_, 7 pins
    ...
    revision: touched net u_regs._1186_, 3 pins
    revision: touched net u_regs._2564_, 2 pins
    revision: compare cluster spare_073 at (148.167 222.135) um
    revision: merge cluster spare_072 at (128.595 221.715) um
    revision: wire of the changed nets before, by layer: M2 16.2 um, M3 20.6 um, M4 2.5 um
    revision: 10 spares used, 22 nets changed
    revision: used spare_073_nor2_0 A u_regs._1174_ B u_regs._1173_ Y revision_bits_3_2
    revision: used spare_073_oa22_0 A1 u_regs._1178_ A2 spare_073_low B1 u_regs._1177_ B2 spare_073_low Y revision_bits_7_6
    revision: used spare_073_ao22_0 A1 u_regs._1172_ A2 u_regs._1171_ B1 spare_073_low B2 spare_073_low Y revision_bits_1_0
    revision: used spare_073_nand2_0 A revision_bits_3_2 B revision_bits_7_6 Y revision_miss_7_2
    revision: used spare_073_inv_0 A revision_bits_1_0 Y revision_miss_1_0
    revision: used spare_073_nor2_1 A revision_miss_7_2 B revision_miss_1_0 Y revision_bits_7_6_3_0
    revision: used spare_072_oa22_0 A1 u_regs._1176_ A2 spare_072_low B1 u_regs._1175_ B2 spare_072_low Y revision_bits_5_4
    revision: used spare_072_nand2_0 A revision_bits_5_4 B revision_bits_7_6_3_0 Y revision_miss
    revision: used spare_072_nor2_0 A revision_miss B u_regs._1186_ Y revision_read
    revision: used spare_072_ao22_0 A1 revision_read A2 revision_read B1 u_regs._2564_ B2 u_regs._2564_ Y revision_xrdata_0_next

``u_regs._1171_`` to ``u_regs._1178_`` are the QN nets of ``acc_addr[0]`` to
``acc_addr[7]``, ``u_regs._1186_`` the QN net of ``performed`` and
``u_regs._2564_`` the old D net of ``xrdata[0]``, driven by the AO32 of the
hold. The merge cluster is 072, the nearest to ``xrdata[0]`` (at 136.2,
225.5 um), its AO32 and ``performed``, because the counter and register reads
into ``xrdata[0]`` take its gate. The compare went to 073, 19.6 um east. The
gate list, as ``doc/spec.rst`` gives it, is three NOR2, two NAND2, one INV,
two OA22 and two AO22: the registers give only QN, so a NOR2 can join only
signals that are low on a match, and the review's count of four NOR2 could
not be wired.

Route
-----

The route session holds every other routed net as a special net with its
shapes as special wires, routes the 22 nets on M2 to M4, and the splice puts
their wiring into the patched layout. The router does not hold every rule
against special wires. In the first round the check of the spliced layout,
with every wire as it stands, found seven violations on two changed nets::

    revision route: 81047 nets held as special wires, 1551739 shapes
    revision route: 22 nets routed, 201.1 um of wire, by layer: M2 92.1 um, M3 51.8 um, M4 57.2 um
    revision route: 0 router violations on changed nets, 87888 among held shapes
    revision views: 7 router violations in (125.885 217.640) to (151.135 228.697) um

    violation type: Lef58EolKeepOut
            srcs: net:_01456_ net:u_regs._1186_
            bbox = (129.9610, 223.4400) - (129.9850, 223.4400) on Layer M4
    violation type: Lef58SpacingEndOfLine
            srcs: net:u_regs._1173_ net:u_regs._2269_
            bbox = (142.1420, 221.5440) - (142.1590, 221.5620) on Layer M2
    violation type: Metal Spacing
            srcs: net:u_regs._1173_ net:u_regs._2269_

Each became a keep-out one pitch around on its layer, and the second round
was clean::

    revision route: 7 keep-outs
    revision route: 22 nets routed, 201.3 um of wire, by layer: M2 92.2 um, M3 52.1 um, M4 57.1 um
    revision route: 0 router violations on changed nets, 87902 among held shapes
    revision views: 0 router violations in (125.885 217.640) to (151.135 228.697) um

The first round's full report (``region_drc_1.rpt``) holds four
``Lef58EolKeepOut``, two ``Lef58SpacingEndOfLine`` and one ``Metal Spacing``,
all on M4 between ``u_regs._1186_`` and ``_01456_`` and on M2 between
``u_regs._1173_`` and ``u_regs._2269_``. The 87,888 violations among the held
shapes are between special wires of nets that the change does not touch. The
same wires as regular nets passed sign-off's DRC in run 16, and again in the
ECO layout here. The global route of the 22 nets ended with no overflow on
M2 to M4. The stage took about 40 seconds, and four runs of it (three in run
17, one in run 18) gave the same DEF and netlist byte for byte (sha256
1197c831 and 84bf282f). The GDS does not repeat byte for byte. We did not
compare its shapes between runs, and sign-off's DRC and LVS judged run 18's.

After the release, commit adc1c45 moved the three walks over a wire's
shapes in the edit and route sessions into one proc. The stage then gave
run 18's DEF, netlist and 1.4 spare list byte for byte (sha256 1197c831,
84bf282f and 634ab5bd), so the release's figures hold for it.

The patched layout without its route passed sign-off's equivalence check on
its own (``--only equiv``, 6 of 6 items, 45 s), the check that fails the two
wrong merges below.

Along the way
-------------

- The frozen check's start was first the routed database of release 1.3. The
  sign-off command's OpenROAD could not read it::

      ERROR frozen       0 of 1 items passed, 37 s
              error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

  The start is now release 1.3's final DEF, which the trunk ECO writes from
  that database in the same session.
- Two wrong merges were mapped as scratch variants of the script, without a
  route, and sign-off's equivalence and RTL checks run on their layouts
  (``--only equiv,rtl``). An unqualified OR (the NOR2 that takes
  ``performed`` given the miss on both inputs) and an XOR2 merge of the
  unqualified match each failed both at ``xrdata[0]``::

      FAIL  equiv        5 of 6 items passed, 106 s
              fail registers: 1 of 11874 registers' next states differ from the synthesised netlist: u_regs.xrdata[0]
      FAIL  rtl          5 of 6 items passed, 221 s
              fail registers: 1 of 11874 registers' next states differ from the RTL: u_regs.xrdata[0]

  The XOR2 variant gave the same lines (131 s and 237 s).
- The floorplan check of jce2 reads the placed DEF, which carries the
  reserved-track obstructions. On the ECO's final DEF it failed with ``FAIL  0
  reserved tracks blocked, 0 supply straps on them``, since a final DEF is
  written without them. The ECO's database now carries the obstructions of
  1.3's database again (1,295), and the check reads that database at
  ``jce2_rev``: every item passed, with ``1295 reserved tracks blocked, 0
  supply straps on them``.
- The region check first gave its box in um, which the router's check takes
  in database units, so it looked at a box near the origin and found nothing.
  The same check over the right box on the route session's own layout found
  703 violations among the held shapes, so it does report.
- CI's early check on the synthesized netlists, whose scan chains are not
  stitched, failed on the two scan exceptions (``fail paths: 2 of 18
  exceptions match no path in any mode``), though the command's notes say it
  does not judge that before the chains exist. ``signoff/pending`` holds it
  as a ``tool:`` row for jce and jce2_rev, and the whole runs' exceptions
  check stands in.

Testbench run and planted fault
-------------------------------

The ``revision`` run (``eco/revision_tb.patch``) passes on the patched RTL
and in sign-off's gate simulation of the ECO netlist. With the RTL patch
reversed by hand on the copy, as ``tests/faults/revision_reverted.patch``
does, the run failed 68 checks, among them::

    ERROR cycle 137: REVISION after start-up: register 0c reads 00000000, expected 00000001
    ERROR cycle 1999: REVISION reads 00000000 while descriptors flow
    ERROR cycle 8837: REVISION after a core reset: register 0c reads 00000000, expected 00000001
    ERROR cycle 9083: REVISION after a register port reset: register 0c reads 00000000, expected 00000001
    68 check(s) failed
    BENCH FAIL

Sign-off's faults check planted the same patch and caught it (1 of 1).
The twelve runs passed at ``jce2_rev``. Coverage is 99.404% of lines and
98.908% of branches, and the mutant check caught 27 of 30 (survivors 11, 16
and 30 of ``runs/r12_revision2.rst``) and 19 of 20 in the control draw
(survivor 94). No drawn mutant touched the ``REVISION`` line.

Verdicts
--------

Run 17 (``signoff run signoff/jce2_rev.toml --record`` on the trial layout,
which wrote jce2_rev's rows of ``runs/signoff.csv``)::

    SIGNOFF PASS jce2_rev: 30 passed; not applicable: antenna, rebuilt, levels, record

Run 18, ``make signoff`` at each level::

    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2_rev: 31 passed; not applicable: antenna, rebuilt, levels

``make release LEVEL=jce2_rev THREADS=7``, the release bars::

    SIGNOFF PASS jce2_rev: 31 passed; not applicable: antenna, rebuilt, levels

jce's and jce2's routed DEF, final netlist, scan chains and spare plan in run
18 equal those of a rebuild of f0c7c54, release 1.3's built commit, made on
the same machine (sha256 3d9c9fbf and 57c8d52a for the DEFs), and jce2's
synthesized netlist is revision 2's, as CI's guard holds. The frozen check of
jce2_rev read::

    PASS  frozen       17 of 17 items passed, 245 s

Its figures were cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 22, with ``0 changes`` in ports, pins, pin_order, outline, placement, base_layers,
clock_tree and each of layer/V4 to layer/M9. Equivalence with the patched RTL
resynthesized passed (6 of 6 items, 192 s) and so did the RTL comparison (7
of 7, 1,029 s). The goals (no cell added, removed, moved or resized, at most
22 nets rerouted) passed with the bench's figures, 11 of 11.

Own checks on the ECO layout, run 18::

    slvt: 0.0% of 77240 cells are SLVT (0), limit 32%: PASS
    utilization: 56.22% (cells 11228.7 + taps 228.5 + macros 11235.8 um2 over core 40361.9 um2), target 56% +- 1 point: PASS
    clock_layers: 0.000 um of trunk wire below M6 in 0 of 115 trunk nets (558 clock nets), must be 0: PASS
    reserved_tracks: 0 of 132953 M6/M7 shapes on reserved tracks (wires 0, vias 0, supply 0, pins 0), must be 0: PASS
    spare check: PASS, 75 clusters, 750 cells, 91.9 um2, largest distance 14.1 um (cell g_caster\[1\].u_caster._14990_)
    spare fault: PASS, the check failed the faulty layout
    reset_x: 3 start states on rtl, 0 samples with an unknown control output: PASS
    reset_x: 2 start states on build/jce2_rev/flow-rev/final.v, 0 samples with an unknown control output: PASS
    scan_shift: 16 chains, 912 cycles, 0 wrong bits: PASS
    pass  1295 reserved tracks blocked, 0 supply straps on them
    check_floorplan: all passed

The four-state reset and the scan shift ran on the ECO netlist, the scan
shift with release 1.3's chains, and the floorplan check on the ECO database.

The spare check learns the used spares from the 1.4 list and holds the rest
as before. On the ECO layout with that list it passed (``used spares: 10 of
675, as listed``), on release 1.3's layout with the same list it failed with
31 faults, and its bad layout, which moves a spare, opens an unused input and
puts an input of ``spare_073_nor2_0`` on its tie net, failed with the three
faults it planted::

    fault: spare_000_nand2_0 moved to (8586 12420) N, the plan has (8424 12420) N
    fault: spare_073_nor2_0 pin A is on net spare_073_low, the plan lists u_regs._1174_
    fault: spare_074_nand2_0 input A is unconnected
    spare check: FAIL, 3 faults

Views against release 1.3
-------------------------

``make release-compare`` in run 18::

    release compare: jce_top.lef equal (5518 lines)
    release compare: jce_top_reserved_tracks.txt equal (1297 lines)
    release compare: scan_chains.txt equal (11895 lines)
    release compare: jce_top_spares.txt is the old list with 10 used spares marked
    release compare: ss model, 1060 tables, largest difference 0.00 ps, within 10 ps
    release compare: tt model, 1060 tables, largest difference 0.00 ps, within 10 ps
    release compare: ff model, 1060 tables, largest difference 0.00 ps, within 10 ps
    release compare: PASS

So the abstract and reserved tracks are equal, the chains too, and every
table of the three timing models is the same to 0.01 ps: no port arc changed.
The 1.4 models passed their own checks against flat timing, 0.8 ps at most at
zero input slew and 1.7 ps at the driving cell's transition, as 1.3's did.

It failed, as it must, on a copy of the 1.4 views with the FF model in place
of the SS one and one spare line changed (``ss model, 1060 tables, largest
difference 316.81 ps``, ``jce_top_spares.txt is not the old list with used
spares added``).

Before and after
----------------

.. list-table:: jce2 at release 1.3 (runs 16 and 18) and at 1.4 (run 18)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Setup at SS, func, worst path
     - +28.1 ps, ``west_desc[16]`` to ``u_fetch.in_window_q``
     - +29.0 ps, the same path
   * - Hold at FF, worst path
     - +11.9 ps, ``u_timestamp.century_days2[18]`` to the scan input of
       ``g_caster[1].u_caster.out_tag[2]``
     - +11.9 ps, the same path
   * - Setup into ``xrdata[0]``/D at SS (``make revision-paths``)
     - +184.9 ps from ``u_window.tail_ptr[2]``
     - +103.8 ps from the same register, +106.9 ps through the merge's B1
   * - The compare, ``acc_addr`` to ``xrdata[0]``/D
     - none
     - +513.6 ps setup at SS, +67.3 ps hold at FF
   * - Hold into ``xrdata[0]``/D at FF
     - +43.3 ps from ``xrdata[0]`` itself
     - +66.8 ps from ``performed``
   * - Frozen check against 1.3
     - none
     - 0 changes in all 17 items, cells added, removed, resized and moved
       0, 0, 0, 0, nets rerouted 22
   * - Signal wire, M2 / M3 / M4
     - 91,611.7 / 164,270.5 / 74,139.7 um
     - 91,687.0 / 164,300.9 / 74,193.6 um (+75.4, +30.3, +54.0)
   * - Signal wire, M5 / M6 / M7
     - 116,175.2 / 91,078.5 / 61,568.3 um
     - the same
   * - Signal wire, all, and vias
     - 598,843.9 um, 831,184 vias
     - 599,003.5 um (+159.7), 831,334 vias (+150)
   * - Port skew
     - 22.8 ps
     - 22.8 ps
   * - DRC, LVS
     - 0 violations, 0 shorts and opens
     - 0 violations, 0 shorts and opens
   * - IR drop (*estimate*)
     - 1.74%
     - 1.74%
   * - Power at SS (*estimate*)
     - 64.035 mW
     - 64.035 mW

The worst setup path is the same at both releases with the same cell and wire
delays to 0.01 ps. Its budget counts from a reference clock arrival, which the
constraints take from the layout (``at_mean_arrival``), and that arrival came
out 0.92 ps earlier on the 1.4 layout, so the slack rose by 0.9 ps. We did not
trace which clock pins moved it. The paths into ``xrdata[0]`` lost 81 ps to
the merge gate and its wire to cluster 072 and back, about 20 um, and keep
103.8 ps. Release 1.3's column is run 18's sign-off of jce2, whose layout is
byte for byte that of a rebuild of f0c7c54, and each figure that run 16's
record gives is the same there. The ``xrdata[0]`` rows come from ``make revision-paths``, which
times both layouts in OpenROAD with their hand-off SPEF and sign-off's 5%
derates.

Runs and threads
----------------

Run 18 ran ``make signoff`` at jce and jce2 side by side with ``THREADS=7``,
the sign-off command's jobs, while each layout ran at the router's fixed 8
threads: 33 minutes for jce and 38 for jce2. ``make signoff LEVEL=jce2_rev``
followed at ``THREADS=7`` and took 43 minutes. Its ``base`` step found jce2's
synthesis and layout stages unchanged but ran jce2's clock trunk ECO again,
which has no input stamp (``Clock trunk ECO: 0 of 115 trunk nets to route
again``) and gave the same DEF byte for byte. Its view comparison then built
1.3's views again, since their inputs were newer. The gate change itself took
under a minute. ``make release LEVEL=jce2_rev THREADS=7`` took 22
minutes, and the whole run 103 minutes. CI (``.ci/run`` on a clean checkout
with an empty HOME) passed in 390 s on 33789b0, beside run 17's checks, and
in 418 s on 8a1cd78, after which only documents change.

What was not checked
--------------------

- The ECO was judged by sign-off and the own checks on its final layout, not
  by a second extraction of the touched nets alone.
- The region check covers the changed wires' box and 2 um around it. Outside
  it no wire changed, which the frozen check's 0 changes on V4 to M9 and the
  22 rerouted nets bound, and sign-off's DRC ran on 87 of the die's 432
  windows by its own draw.
- The held special wires' own violations in the route session were counted
  and not read one by one.
- The SRAM figures, power and IR drop remain estimates.
