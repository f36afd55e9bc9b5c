Runs 14 to 16: spare cells and release 1.3 (jce and jce2)
=========================================================

Release 1.3 adds spare cells to both levels, so that a functional fix after
tape-out changes metal only. The RTL, the synthesized netlists (the CI guard
holds revision 2's), the testbench, the mutant draw and every limit are those
of release 1.2. Three runs built it:

- Run 14 laid out both levels with a first version of the spare stage, in a
  scratch checkout with the flow's changes not yet committed: spares after the
  main global placement, a 22 um pitch and the scan stitch still on the first
  global placement. jce went to global routing and then to the routed
  layout, jce2 to the routed layout and part of the sign-off.
- Run 15 laid out both levels from the content of commit 6afedc4 (spare
  stage, spare check, stitch on the main global placement) and ran the whole
  sign-off with ``--record`` at each level, side by side at ``-j 7``. It
  renewed the record (commit f0c7c54).
- Run 16 is the release run: ``make signoff LEVEL=jce THREADS=7`` and ``make
  signoff LEVEL=jce2 THREADS=7`` side by side in one clean checkout of commit
  f0c7c54 with an empty build folder, then ``make release`` at each level.

.. image:: r16_jce.png
   :width: 300
   :alt: Routed layout of jce, release 1.3

.. image:: r16_jce2.png
   :width: 300
   :alt: Routed layout of jce2, release 1.3

.. image:: r16_jce2_spares.png
   :width: 300
   :alt: jce2 with only the macros and the 75 spare clusters shown

Release run (run 16)
--------------------

``make signoff`` exited 0 at both levels, after 73 minutes for jce and 83 for
jce2 side by side. The layout runs at its own fixed 8 threads, and
``THREADS`` sets the sign-off command's jobs. The routed DEFs, final netlists,
scan chains and spare plans of both levels are those of run 15 byte for
byte, so every layout figure of run 15 holds for the release. The excerpt
gives the slowest checks and those that the spares touch::

    PASS  structure    6 of 6 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 508 s
    PASS  lvs          7 of 7 items passed, 692 s
    PASS  slack        36 of 36 items passed, 1058 s
    PASS  gatesim      22 of 22 items passed, 1885 s
    PASS  drc          3 of 3 items passed, 2578 s
    PASS  mutants      2 of 2 items passed, 2750 s
    PASS  faults       2 of 2 items passed, 160 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  structure    6 of 6 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 632 s
    PASS  lvs          7 of 7 items passed, 895 s
    PASS  slack        36 of 36 items passed, 805 s
    PASS  gatesim      22 of 22 items passed, 2460 s
    PASS  drc          3 of 3 items passed, 2989 s
    PASS  mutants      2 of 2 items passed, 3048 s
    PASS  faults       4 of 4 items passed, 271 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make release`` then ran the release bars on each level's build, into a
folder of its own, under which nothing may stand on a pending list. It took
38 minutes for jce and 41 for jce2, both exiting 0::

    PASS  mutants      2 of 2 items passed, 2198 s
    PASS  faults       2 of 2 items passed, 97 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  mutants      2 of 2 items passed, 2302 s
    PASS  faults       4 of 4 items passed, 160 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both levels are signed off. The four checks that did not apply gave the
reasons of run 13 (nothing frozen, no rebuilt view, no antenna rules in the
kit, no hardened block).

Every own check passed at both levels::

    spare check: PASS, 72 clusters, 720 cells, 88.2 um2, largest distance 13.4 um (cell u_compact._15459_)
    spare fault: PASS, the check failed the faulty layout
    utilization: 56.55% (cells 9422.1 + taps 219.8 + macros 11235.8 um2 over core 36921.7 um2), target 56% +- 1 point: PASS
    scan_shift: 16 chains, 826 cycles, 0 wrong bits: PASS
    check_floorplan: all passed
    spare check: PASS, 75 clusters, 750 cells, 91.9 um2, largest distance 14.1 um (cell g_caster\[1\].u_caster._14990_)
    spare fault: PASS, the check failed the faulty layout
    utilization: 56.22% (cells 11228.7 + taps 228.5 + macros 11235.8 um2 over core 40361.9 um2), target 56% +- 1 point: PASS
    scan_shift: 16 chains, 912 cycles, 0 wrong bits: PASS
    check_floorplan: all passed

The SLVT share, the trunk wire below M6 and the reserved-track shapes were 0
at both levels, and the four-state reset left no control output unknown. The
floorplan check compared both levels' west and east pins with release 1.0's,
all within 1 nm. The abstracts and reserved-track lists equal release 1.2's,
and the route trial crossed them on the same tracks with no violation. The
model checks stayed within 0.9 ps of flat timing at zero input slew and
2.7 ps at the driving cell's transition (jce), and 0.8 and 1.7 ps (jce2).
The mutant check drew the same mutants as in run 13 and gave the same
counts: 26 of 30 and 19 of 20 at jce, 27 of 30 and 19 of 20 at jce2.

The pictures are ``make picture`` and ``make spare-picture`` output from run
16's routed layouts after the ECO, scaled down with ImageMagick's
``convert``. The marks of the spare picture were widened by 5 pixels before
scaling, so that the clusters show.

Why jce2's wire grew in revision 2
----------------------------------

Run 12 gave jce2 a global placement with 8.6% more HPWL than run 11 and 9.7%
more routed wire, for a smaller netlist. We rebuilt both placements (commits
1a92571 and 882acf8, which gave the recorded 541,028 and 587,758 um) and
compared them unit by unit. Nothing in the flow, the pins, the macros or the
placer's settings differed, and neither placement hit an iteration limit
(final overflow 0.0991 and 0.0986).

The cause is where the scan chains were stitched. The flow stitched them by
location on its first global placement, which leaves the pins out, and the
main global placement then starts again from the centre. In run 11 both
placements arranged the units alike. In run 12 the first one put the register
file on the south edge and caster 1 in the north band, and the chains built
on that arrangement pulled the main placement out of shape::

    Scan: chain 15 on reg_clk,  122 flops, from 230.1 to 231.3 um north    (run 11)
    Scan: chain 15 on reg_clk,  122 flops, from 14.2 to 169.6 um north     (run 12)

Scan flops moved 77 um on average between the two placements in run 12,
against 13 um in run 11. At global placement 390 chain links were longer
than 20 um (19,593 um in all), against 171 (5,665 um), and the scan-enable
leaf buffers, built for groups of 32 flops of the first placement, spanned
flops far apart. The fix is in the flow: the stitch now runs on the main
global placement (commit a6b0a8d), and the spares follow it in the same step.

.. list-table:: jce2 at global placement, HPWL by net type (um)
   :header-rows: 1

   * - Nets
     - Run 11
     - Run 12
     - Run 12's netlist, stitch moved
   * - Scan chain
     - 85,372
     - 94,363
     - 65,929
   * - Scan enable
     - 14,448
     - 23,883
     - 12,326
   * - Functional logic
     - 431,180
     - 462,927
     - 459,467
   * - Ports and clock
     - 10,028
     - 6,586
     - 4,821
   * - Total
     - 541,028
     - 587,758
     - 542,543

The last column is one placement of run 12's netlist with only the stitch
moved, taken to global routing: its routed-estimate wire fell from 835,700 to
769,684 um and the derated overflow from 148 to 17. The functional wire stays
about 28,000 um above run 11, because caster 0 now fills the west columns.
That part appears before any chain exists, so we take it as the placer's
answer to the changed netlist. With the spares as well, run 15 gave jce2
770,701 um at global routing, an overflow of 16 and 598,844 um of routed
signal wire, 9.4% less than run 13. jce's routed wire fell by 0.6%.

Spare cells
-----------

The stage (``flow/spares.tcl``) runs right after the stitch. It found six
regions at each level, the five channels and the north band, and placed a
cluster of ten cells on each grid point. Detailed placement legalized them,
and ``flow/spares_fix.tcl`` fixed them and wrote the plan. From run 16's
place logs, jce and then jce2::

    Spare cells: 72 clusters of 10 cells in 6 regions
    Spare cells: 720 cells in 72 clusters fixed
    Spare cells within reach of u_regs.*: 9 clusters, 9 NAND2x1_ASAP7_75t_R, 18 NOR2x1_ASAP7_75t_R, 9 AO22x1_ASAP7_75t_R, 9 XOR2x2_ASAP7_75t_R, 9 TIELOx1_ASAP7_75t_R, 9 INVx1_ASAP7_75t_R, 9 BUFx2_ASAP7_75t_R, 9 OA22x2_ASAP7_75t_R, 9 SDFHx1_ASAP7_75t_R
    Spare cells: 75 clusters of 10 cells in 6 regions
    Spare cells: 750 cells in 75 clusters fixed
    Spare cells within reach of u_regs.*: 6 clusters, 6 NAND2x1_ASAP7_75t_R, 12 NOR2x1_ASAP7_75t_R, 6 AO22x1_ASAP7_75t_R, 6 XOR2x2_ASAP7_75t_R, 6 TIELOx1_ASAP7_75t_R, 6 INVx1_ASAP7_75t_R, 6 BUFx2_ASAP7_75t_R, 6 OA22x2_ASAP7_75t_R, 6 SDFHx1_ASAP7_75t_R

The planned ``REVISION`` change at jce2 takes four NOR2 and one each of
NAND2, INV, OA22, AO22 and XOR2, so the six clusters near the register block
hold it twice over with four NOR2 to spare.

.. list-table:: Spare cells on the routed layouts (spare check, run 15)
   :header-rows: 1

   * - Figure
     - jce
     - jce2
   * - Clusters
     - 72
     - 75
   * - Cells by kind
     - 72 each of NAND2x1, INVx1, BUFx2, AO22x1, OA22x2, XOR2x2, SDFHx1 and
       TIELOx1, 144 NOR2x1
     - 75 each, 150 NOR2x1
   * - Cells
     - 720
     - 750
   * - Area
     - 88.2 um2 (85.0 of spares, 3.1 of tie cells)
     - 91.9 um2
   * - Utilization, run 13 / run 15
     - 56.20% / 56.55%
     - 56.09% / 56.22%
   * - Largest distance to a cluster
     - 13.4 um (``u_compact._15459_``)
     - 14.1 um (``g_caster[1].u_caster._14990_``)

The tree builder took the spare flops with dont_touch set and did not stop.
They hang on leaf nets of the core_clk tree (``spare_000_sdfh_0`` on
``clknet_leaf_118_core_clk`` in run 14), so the spares keep dont_touch at
every step. Resizing and buffering leave them alone, and each repair step
notes that it left the 72 or 75 tie nets (19 pins each) as they are.

Sign-off accepted the spares as they stand. Equivalence, the RTL match,
structure, crossings, the constraint checks, LVS and the gate simulations
passed at both levels in run 15, with no entry for the spares in the
configuration. The spare flops are timed registers whose D, SI and SE are
constant.

The spare check failed once on a bad layout, as it must. ``make
check-spares-fault`` writes a copy of the routed DEF with one spare moved by
one site and one spare input taken off its tie net, and passes only if the
check fails on exactly those two. On run 15's jce2 layout::

    spare fault: spare_000_nand2_0 moved by 162 dbu, spare_074_nand2_0 A off spare_074_low, in build/jce2/checks/spare_fault.def
    fault: spare_000_nand2_0 moved to (8586 12420) N, the plan has (8424 12420) N
    fault: spare_074_nand2_0 input A is unconnected
    spare check: FAIL, 2 faults
    spare fault: PASS, the check failed the faulty layout

Run 14 found two faults of the first stage. The first grid put eight
clusters across jce2's north band, and the farthest cell lay 14.92 um from a
cluster, 0.08 um inside the limit. A 21.5 um pitch gives nine, and the worst
case fell to 14.1 um in the caster channel. The tie nets first had the tie
cells' names, which a Verilog netlist cannot hold, so sign-off's equivalence,
RTL and structure checks could not read the final netlist (``Cannot add cell
`\spare_000_tie' because a signal with the same name was already created``).
The nets are now ``spare_<n>_low``. The same partial run passed LVS,
placement, grid, macros, electrical and slack with the spares.

Merge fault
-----------

``tests/faults/busy_one_stage_short.patch`` (commit 6ce40c9) leaves the
caster's output stage out of its busy term. An idle caster's gated clock then
stops with its result valid, until the other caster's next result meets it
at the merge. In the ``numbers`` run the table is not yet loaded, so no
number strobes a bank, and the first failing line of the hand run was the
merge assertion::

    [720000] %Error: jce_result.sv:114: Assertion failed in jce_tb.dut.u_result: jce_result: two caster results in one cycle

Its ``[[fault]]`` entry is pinned to ``bench:run/test=numbers``, because most
other runs fail first on the testbench's own tag check. Sign-off's faults
check caught it at jce2 in run 15 (4 of 4).

Before and after
----------------

.. list-table:: Run 13 (release 1.2) against runs 15 and 16 (release 1.3)
   :header-rows: 1

   * - Figure
     - jce, run 13 / run 16
     - jce2, run 13 / run 16
   * - Placed cells (spare cells)
     - 64,089 / 64,924 (720)
     - 77,689 / 77,240 (750)
   * - Cell area, standard cells and taps
     - 9,293 / 9,422 um2
     - 11,173 / 11,229 um2
   * - Utilization
     - 56.20 / 56.55%
     - 56.09 / 56.22%
   * - Setup at SS, func
     - +27.3 / +21.5 ps
     - +19.9 / +28.1 ps
   * - Worst setup path, run 16
     - ``east_val_ready`` to ``u_result.accept_ok``
     - ``west_desc[16]`` to ``u_fetch.in_window_q``
   * - Hold at FF
     - +12.4 / +11.1 ps
     - +8.4 / +11.9 ps
   * - Worst hold path, run 16
     - ``u_pow5_table.write_data[95]`` to the write data of P0
     - ``u_timestamp.century_days2[18]`` to the scan input of
       ``g_caster[1].u_caster.out_tag[2]``
   * - Port skew, worst corner
     - 26.7 / 37.4 ps (limit 47.2)
     - 19.6 / 22.8 ps
   * - core_clk sinks (spare flops), tree buffers
     - 10,456 (0) / 10,528 (72), 427 / 346
     - 11,751 (0) / 11,826 (75), 342 / 479
   * - Routed signal wire
     - 527,260 / 524,051 um
     - 661,300 / 598,844 um
   * - Global-route overflow against the derated capacity
     - 163 / 192
     - 148 / 16
   * - DRC violations
     - 0 / 0
     - 0 / 0
   * - IR drop (*estimate*)
     - 1.72 / 1.76%
     - 1.78 / 1.74%
   * - Power (*estimate*)
     - 62.2 / 62.6 mW
     - 63.8 / 64.0 mW

jce's derated overflow rose by 29, all of it on M6, where a fifth of the
tracks are reserved, and the detailed router left no violation. jce's port
skew rose to 37.4 ps, still within the limit, and its setup fell by 5.8 ps.
jce2 gained on every timing figure. Power rose by 0.2 to 0.4 mW, mostly in
the clock (3.28 to 3.49 mW at jce), because the spare flops are clocked.

What was not checked
--------------------

- A spare output on a net with a port, and a tie net that reaches a port,
  were never planted in the bad layout.
- The distance rule counts cell centres, not the wire that an ECO would add,
  and no ECO has been routed with the spares yet.
- The ``REVISION`` change itself is the next job. Only the count of spares
  within reach was checked here.
