Lightship-JCE releases
======================

Each release hands a routed ``jce_top`` block to the chip. All are the flat
ASAP7 block described in ``spec.rst``, closed at 943 ps at the SS corner.
Release 1.4 is jce2, with the two casters that give the specification's full
number rate, changed after release 1.3 by new masks of M1 to M4 and V1 to V3
only: it adds the ``REVISION`` register. jce stays at release 1.3, the layout
of revision 2 with spare cells for metal-only fixes. Release 1.2 was revision
2 without spares, release 1.1 jce2 and release 1.0 jce, both before revision
2. ``integration.rst`` tells the chip how to place, power, time and test the
block. Its section Derivative jce2 lists what changes when jce is swapped for
jce2, and its sections Release 1.2, Release 1.3 and Release 1.4 of jce2 what
changes from the releases before.

Releases 1.4, 1.3 and 1.2 are signed off at every level they hold: their
release runs gave SIGNOFF PASS, under the release bars too. Releases 1.0 and
1.1 were not signed off, because their mutant check caught 25 of 30 mutants
against 26 needed. Every other check passed there.

Release 1.4 (jce2)
------------------

Release 1.4 of jce2 (level ``jce2_rev``) is release 1.3's routed database of
jce2 with ten spare cells wired into a compare of the access address with
0x0C and an OR into read-data bit 0, so that ``REVISION`` reads 1. Its RTL and
testbench are release 1.3's with the patches in ``eco/``, which make applies
to copies, and its sign-off configuration is ``signoff/jce2_rev.toml``. The
abstract, reserved tracks, timing models and scan chains equal 1.3's, so 1.4
is pin- and timing-compatible with it (``integration.rst``, Release 1.4 of
jce2). Its views are built into ``build/jce2_rev/handoff/`` under the same
names, and its ``jce_top_spares.txt`` marks the ten used spares.

The release run is run 18 (``runs/r17_release_1_4.rst``): in one clean
checkout of commit 489059a with an empty build folder, ``make signoff
LEVEL=jce THREADS=7`` and ``make signoff LEVEL=jce2 THREADS=7`` side by side,
then ``make signoff LEVEL=jce2_rev THREADS=7``, which found jce2's 1.3 layout
built and made the change on it, then ``make release LEVEL=jce2_rev
THREADS=7``. jce and jce2 passed again, since the Makefile had changed, and
their layouts are byte for byte those of a rebuild of release 1.3's commit,
f0c7c54, on the same machine. The release is commit a1e1c6e. The commits from
489059a to a1e1c6e change only documents, run records, the picture and the
tools note. Run 18 gave::

    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2_rev: 31 passed; not applicable: antenna, rebuilt, levels

and the release bars at jce2_rev the same line.

Release 1.3 (jce and jce2)
--------------------------

Release 1.3 adds 72 clusters of spare cells at jce and 75 at jce2, each with
two NOR2, a NAND2, an INV, a BUF, an AO22, an OA22, an XOR2 and a scan flop,
tied low by a tie cell of its own. The flow creates them right after the scan
stitch, which now runs on the main global placement. The RTL, the synthesized
netlists, the testbench, the outlines, pins, macros, bumps and grid are those
of release 1.2, so 1.3 is pin-compatible with it. The placement, scan chains,
clock tree and routing were built again, and a chip must time 1.3 with its own
views (``integration.rst``, Release 1.3).

The release run is run 16 (``runs/r14_release_1_3.rst``): ``make signoff
LEVEL=jce THREADS=7`` and ``make signoff LEVEL=jce2 THREADS=7`` side by side
in one clean checkout of commit f0c7c54 with an empty build folder, then
``make release LEVEL=jce THREADS=7`` and ``make release LEVEL=jce2
THREADS=7``. The release is commit 62531fc. The commits from f0c7c54 to
62531fc change only documents, run records and the layout pictures.

::

    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both lines came from the whole runs and again from the release bars.
``make signoff`` took 73 minutes for jce and 83 for jce2 side by side, and the
release bars 38 and 41 minutes. Run 16's layouts are those of run 15, which
renewed the record, byte for byte.

Release 1.2 (jce and jce2)
--------------------------

Revision 2 removes the contention logic that never acted (the table
arbiter's grant and pointer, the caster's late-grant bypass, and the merge's
held slots and candidate logic) and asserts in its place that no two casters
meet at a table bank or at the merge, that no table read meets a load write,
and that no caster input follows the previous one within three cycles. Ports,
registers, clocks, outlines, pins, bumps and the grid are those of releases
1.0 and 1.1, so 1.2 is pin-compatible with them. Its port timing moved, and a
chip must time it again with the 1.2 views (``integration.rst``, Release
1.2).

The release run is run 13 (``runs/r13_release_1_2.rst``): ``make signoff
LEVEL=jce THREADS=7`` and ``make signoff LEVEL=jce2 THREADS=7`` side by side
in one clean checkout of commit 42a9e8d with an empty build folder, then
``make release LEVEL=jce THREADS=7`` and ``make release LEVEL=jce2
THREADS=7``. The release is commit 3d2194b. The commits from 42a9e8d to
3d2194b change only documents, run records, the layout pictures and the tool
table. Run 13's netlists,
routed DEFs and scan chains are those of run 12 byte for byte.

::

    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both lines came from the whole runs and again from the release bars, under
which nothing may stay open. ``make signoff`` took 85 minutes for jce and 99
for jce2 side by side, and the release bars 51 and 55 minutes.

Release 1.1 (jce2)
------------------

The release run is run 11 (``runs/r11_release_jce2.rst``): ``make signoff
LEVEL=jce2 THREADS=8`` in a clean checkout of commit e71040a with an empty
build folder, then ``make release LEVEL=jce2 THREADS=8``, which runs the
command's release bars. The release is commit 91b7739. The commits from
e71040a to 91b7739 change only documents and run records.

::

    SIGNOFF OPEN jce2 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL jce2 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is the whole run and the second the release bars, under which
nothing may stay open. The same run rebuilt jce from the same checkout: its
synthesized netlist and its routed DEF are those of release 1.0, byte for
byte, and its views were built again with the corrected timing models.

Release 1.0 (jce)
-----------------

The release run is run 7 (``runs/r07_release.rst``): ``make signoff`` in a
clean checkout of commit 479be07 with an empty build folder, then
``signoff run signoff/jce.toml --release``. The release is commit 6704a4d.
The commits from 479be07 to 6704a4d change only documents, run records, the
wording of the pending list and the project's own mutant proofs, which the
build does not use.

::

    SIGNOFF OPEN jce (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL jce (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

``make signoff`` builds the layout and runs sign-off, the block's own checks
and the floorplan check. It then builds the views from the final layout with
``make handoff``, routes a trial net across the abstract with
``make handoff-trial``, and reports the SRAM paths with ``make sram-timing``.
Each target builds jce, jce2 with ``LEVEL=jce2``, or release 1.4 of jce2
with ``LEVEL=jce2_rev``. The views land in ``build/handoff/`` for jce,
``build/jce2/handoff/`` for jce2 and ``build/jce2_rev/handoff/`` for 1.4,
with the same file names:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Built by
   * - ``jce_top.gds``
     - Layout, a copy of the final GDS
     - ``make handoff``
   * - ``jce_top.v``
     - Final netlist, with the scan chains and the clock tree
     - ``make handoff``
   * - ``jce_top.lef``
     - Abstract with the signal pins, the M9 supply pins and obstructions that
       leave the reserved M6 and M7 tracks open, which a comment above the
       macro states
     - ``make handoff``
   * - ``jce_top_reserved_tracks.txt``
     - The reserved M6 and M7 tracks, one a line
     - ``make handoff``
   * - ``jce_top_ss.lib``, ``jce_top_tt.lib``, ``jce_top_ff.lib``
     - Timing models of the functional mode, one for each corner, with the
       input checks raised to flat timing where the model builder gave less
     - ``make handoff``
   * - ``jce_top_ss.spef``, ``jce_top_tt.spef``, ``jce_top_ff.spef``
     - Parasitics extracted from the final layout
     - ``make handoff``
   * - ``jce_func.sdc``, ``jce_shift.sdc``
     - Constraints of the functional and scan shift modes, read on the final
       layout at SS and written out with the port budgets as plain numbers
     - ``make handoff``
   * - ``scan_chains.txt``
     - Scan chains traced in the final layout, with the shift settings
     - ``make handoff``
   * - ``jce_top_spares.txt``
     - The spare cells from release 1.3 on: each cluster's grid point, and
       each spare's master, fixed place and orientation. From release 1.4 of
       jce2, a ``used`` line for each spare that a change took, with every
       signal pin and its net.
     - ``make handoff``
   * - ``views/model_check_ss.txt``, ``_tt``, ``_ff``
     - Each model against flat timing of the block, by port group, at zero
       input slew
     - ``make handoff``
   * - ``views/model_check_ss_slew.txt``, ``_tt``, ``_ff``
     - The same check with the driving cell's slew on every functional input
     - ``make handoff``
   * - ``views/input_transition_ss.txt``, ``_tt``, ``_ff``
     - The input transition of that check, with the range of slews at the west
       and east inputs it was taken from
     - ``make handoff``
   * - ``views/model_correction_ss.txt``, ``_tt``, ``_ff``
     - Every input check of the model against its flat margin, with the shift
       applied
     - ``make handoff``
   * - ``views/route_trial_M6.log``, ``views/route_trial_M7.log``
     - A net routed across the abstract on a reserved track of each layer
     - ``make handoff-trial``
   * - ``ss.log``, ``tt.log``, ``ff.log`` in ``build/checks/sram_timing/``
       (``build/jce2/checks/sram_timing/``)
     - Slack into and out of each SRAM, and of the float path's three SRAM
       reads (window, table and result store), one corner a log
     - ``make sram-timing``

At ``LEVEL=jce2_rev``, ``make signoff`` also runs ``make release-compare``,
which compares the 1.4 views with 1.3's (its log is
``build/jce2_rev/checks/release_compare.log``), ``make revision-paths``, the
slack into ``xrdata[0]`` on both layouts, and ``make eco-picture``, a picture
of the changed region (``build/jce2_rev/flow-rev/eco_region.png``).

None of these files is committed. The netlist, the GDS and the SPEF come only
from a build, and the release runs' records give the figures of each.

The project's SDC files in ``constraints/`` place the port budgets through a
helper of the sign-off command. ``flow/handoff/constraints.tcl`` reads each of
them on the final layout with the SS SPEF and writes it out again, each budget
resolved against a reference register, so the hand-off copies need no helper.
They hold only for the layout they were written from.

To build the views from another layout into a folder of their own::

    make handoff handoff-trial HANDOFF_DIR=build/handoff-dev HANDOFF_LAYOUT=build/flow-eco/final

Open items
----------

The known limits of both levels are listed at the end of ``integration.rst``.
Nothing is open in release 1.4 of jce2 or in release 1.3 of jce. The pending
list holds two rows of the early check that CI runs on synthesized netlists,
a fault of the sign-off command that the whole runs stand in for (README,
Status).
