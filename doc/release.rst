Lightship-JCE releases
======================

Each release hands a routed ``jce_top`` block to the chip. All are the flat
ASAP7 block described in ``spec.rst``, closed at 943 ps at the SS corner,
but for the grade ``jce2_fast``, closed at 855 ps in jce2's outline, which
drops into jce2's place (``integration.rst``, Release 1.5). Release 1.8
presents every string of a beat at once and places the strings that follow a
string adding no bytes in the same cycle, so that the string rate holds
however many strings a beat holds and whatever they add, and lays out every
level again (``integration.rst``, Release 1.8). It is not signed off, because
its utilization check fails at every level, though sign-off passes. Release 1.7 makes
jce2_rev again on release 1.6 of jce2 (``integration.rst``, Release 1.7 of
jce2_rev). Release 1.6
repairs three faults of the string path and the register crossing in the RTL
that every level shares, and lays out jce, jce2 and jce2_fast again
(``integration.rst``, Release 1.6). Release 1.5 was the grade, release 1.4
jce2 changed after release 1.3 by new masks of M1 to M4 and V1 to V3 only to
add the ``REVISION`` register (level ``jce2_rev``), release 1.3 the layout of
revision 2 with spare cells for metal-only fixes, release 1.2 revision 2
without spares, release 1.1 jce2 and release 1.0 jce, both before revision
2. ``integration.rst`` tells the chip how to place, power, time and test the
block. Its section Derivative jce2 lists what changes when jce is swapped for
jce2, and its sections Release 1.2 to Release 1.6 what changes from the
releases before. An ECO team finds in Release 1.3 where the spares stand,
and in Release 1.4 of jce2 which of them the ``REVISION`` change took.

Release 1.8 gives ``SIGNOFF PASS`` at jce, jce2, jce2_fast and jce2_rev, but
the own utilization check fails there (61.14%, 60.85%, 60.34% and 60.85%
against 56% +- 1 point), so it is not signed off (section Open items). Release 1.7 is signed
off at jce2_rev and release 1.6 at jce, jce2 and jce2_fast, each with SIGNOFF PASS, under the release bars too, and every own
check passed. Releases 1.5, 1.4, 1.3 and 1.2 are signed off at every level
they hold: their release runs gave SIGNOFF PASS, under the release bars too, and every own
check passed at each level. Releases 1.0 and 1.1 were not signed off, because
their mutant check caught 25 of 30 mutants against 26 needed. Every other
check passed there. Revision 2, whose draw no longer holds the removed logic,
catches 26 at jce and 27 at jce2.

Release history
---------------

Each release run ran ``make signoff`` in a clean checkout with an empty build
folder, then the sign-off command's release bars. The commits from the built
commit to the release commit change mostly documents and run records, and
each release below names what they change.

Release 1.8 (string rate, not signed off)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 mends the string rate on beats that hold parts of three or more
strings and on strings that add no bytes (``runs/r33_release_1_8.rst`` and
``runs/r37_release_1_8_voids.rst``). A string that lies wholly in the last
beat of the string before it joins that string's job wherever it waits and
is read and presented with it, and an empty string rides in the same way or
trails the presentation. The compactor drops a malformed string's lanes
before the merge and places the strings after an empty or malformed one past
its pad in the same cycle, and it unpacks the results of a presentation one a
cycle. The window's write skid holds six beats. Every level keeps its
outline, pins, macros, grid and scan ports and is placed and routed again, so
a chip must time release 1.8 with its own views. ``ID`` still reads version 1.

Run 40 built jce, jce2 and jce2_fast from one clean checkout of 1161ba3 with
an empty build folder and ``SIGNOFF_FLAGS=--record``::

    SIGNOFF PASS jce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jce2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jce2_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

jce2_rev, the ``REVISION`` change made again on that jce2, gave ``SIGNOFF
PASS jce2_rev: 30 passed`` in the same checkout, with the frozen check at 17
of 17 items. jce2_fast's abstract, reserved tracks and model tables equal
jce2's. The own checks that miss are listed under Open items. The commits after 1161ba3 change documents,
run records, the unit testbenches and CI's netlist guard only.

Release 1.7 (jce2_rev)
~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 is jce2_rev made on release 1.6 of jce2: the ten spare cells of
the ``REVISION`` change, wired and routed on M1 to M4 on 1.6's routed
database, so that jce2_rev holds the repairs of 1.6
(``runs/r29_release_1_7.rst``). On that database the QN net of
``acc_addr[3]``, one of the nets that the compare taps, jogs through V4 and
M5. Routing it again on M2 to M4 failed the frozen check in run 27, so the
net now keeps its old wire and the router adds a branch to it from the new
spare input (aa862ca). The views equal jce2 1.6's but for the netlist,
parasitics and GDS, so a chip that holds jce2 1.6 takes 1.7 without new
models or abstract.

Run 29 built it in the working tree at aa862ca::

    SIGNOFF PASS jce2_rev: 31 passed; not applicable: antenna, rebuilt, levels

Run 30 is the release run: one clean checkout of 109f4af with an empty
build folder, ``make signoff LEVEL=jce2_rev THREADS=7`` and then ``make
release LEVEL=jce2_rev THREADS=7``. jce2's routed DEF and final netlist
equal run 27's by sha256 (2d7ffbbf and 13f895c3), and the change joined the
kept wire at the same place and routed the same 22 nets with 169.5 um of
wire. Both runs gave ``SIGNOFF PASS`` as above, the record check against run
27's figures included, and every own check and the comparison with jce2's
views passed. The routed DEF of jce2_rev has sha256 03d68898 and its final
netlist 50e9b386. The commits after 109f4af change documents only.

Release 1.6 (repairs)
~~~~~~~~~~~~~~~~~~~~~

Release 1.6 repairs three faults that were seen at the ports of every level
(``runs/r23_release_1_6.rst``). The compactor pads the partial beat after a
string that adds no bytes, so the bytes of the string before it no longer
wait for the next string with bytes. The fetch keeps six jobs behind the one
in progress, a beat holding a whole string and the start of the next, or the
end of one string and the whole next one, is read and presented once, and
the compactor pushes two results in one cycle, so the string rate holds on
records that mix short and long strings. A core reset drops only a register
access that is not performed yet, and the acknowledge of one already
performed falls only with the request. The testbench checks each repair, and
each check fails on the RTL before it. Every level keeps its outline, pins,
macros, grid and scan ports, and is placed and routed again, so a chip must
time release 1.6 with its own views. ``ID`` still reads version 1.

Run 27 built the three full levels in the working tree at 657e4e0 with
``make signoff LEVEL=... THREADS=7 SIGNOFF_FLAGS=--record``, two at a time,
and the recorded figures are committed in ``runs/signoff.csv``::

    SIGNOFF PASS jce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jce2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jce2_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Run 28, the release run, ran ``make signoff`` at jce2, jce and jce2_fast in
one clean checkout of c01fa37 with an empty build folder, three side by side
at ``THREADS=5``::

    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its routed DEFs and final netlists equal run 27's by sha256. Every own
check passed at the three levels. Run 31 then ran the release bars on the
same layouts, rebuilt from the checkout of release 1.7's run 30 and equal to
run 27's by sha256, and each level gave the line above under them too
(``runs/r31_release_bars_1_6.rst``). jce2_rev's metal-only change failed the frozen check on jce2's new
database, and is release 1.7 (section Release 1.7).

Release 1.5 (jce2_fast)
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is the grade ``jce2_fast``, built from ``rtl/`` with the
defines of ``designs/jce2_fast.json`` (two casters and ``REVISION``), timed
at 855 ps with the port budgets scaled to the period, and laid out in jce2's
floorplan with SLVT cells where timing repair chose them (``spec.rst``,
Grade jce2_fast). Its sign-off configuration is ``signoff/jce2_fast.toml``,
which includes the locked limits of the grade. The timing profile of run 19
sent no stage to the RTL, so every cycle at the ports is jce2's. The abstract
and reserved tracks equal jce2's but for the SLVT implant obstructions, and
the models have jce2's arcs, so the chip can swap the blocks and must time
the grade with its own views.

The release run is run 22 (``runs/r20_release_1_5.rst``): in one clean
checkout of commit a0a5623 with an empty build folder, ``make signoff
LEVEL=jce2 THREADS=7`` and ``make signoff LEVEL=jce2_fast THREADS=7`` side
by side, then ``make signoff LEVEL=jce2_rev THREADS=7`` and ``make signoff
LEVEL=jce THREADS=7`` side by side, ``make signoff LEVEL=jce2 THREADS=7``
once more (its first sign-off was stopped for want of memory), and ``make
release LEVEL=jce2_fast THREADS=7``. jce and jce2 gave release 1.3's routed
DEFs, jce2_rev release 1.4's routed DEF and netlist, and jce2_fast the
routed DEF of run 21, the first release run from 956f750, byte for byte by
sha256. Sign-off's lines in run 22, ``make signoff`` at each level::

    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2_rev: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and of ``make release LEVEL=jce2_fast``, the release bars::

    SIGNOFF PASS jce2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run 21 had given SIGNOFF PASS at every level too, but the machine was
replaced before its ``make release`` gave a verdict.

Release 1.4 (jce2)
~~~~~~~~~~~~~~~~~~

Release 1.4 of jce2 (level ``jce2_rev``) is release 1.3's routed database of
jce2 with ten spare cells wired into a compare of the access address with
0x0C and an OR into read-data bit 0, so that ``REVISION`` reads 1
(``spec.rst``, Level jce2_rev). Its RTL and testbench are release 1.3's
with the patches in ``eco/``, which make applies to copies, and its sign-off
configuration is ``signoff/jce2_rev.toml``, with a frozen table and its own
goals. The gate change and its route on M2 to M4 are a scripted stage on
1.3's routed database. The abstract, reserved tracks, timing models and scan
chains equal 1.3's, so 1.4 is pin- and timing-compatible with it
(``integration.rst``, Release 1.4 of jce2). Its views are built into
``build/jce2_rev/handoff/`` under the same names and compared with 1.3's, and
its ``jce_top_spares.txt`` marks the ten used spares. Every own check runs on
the ECO layout, the spare check with the used spares among them.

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

and the release bars at jce2_rev, under which nothing may be open, the same
line. Every own check passed at each level.

Release 1.3 (jce and jce2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is revision 2 of the RTL laid out with spare cells for metal-only
fixes (``spec.rst``, Spare cells). It adds 72 clusters of spare cells at jce
and 75 at jce2, each with two NOR2, a NAND2, an INV, a BUF, an AO22, an OA22,
an XOR2 and a scan flop, tied low by a tie cell of its own. The flow creates
them right after the scan stitch, which now runs on the main global
placement. The RTL, the synthesized netlists, the testbench, the outlines,
pins, macros, bumps and grid are those of release 1.2, so 1.3 is
pin-compatible with it. The placement, scan chains, clock tree and routing
were built again, and a chip must time 1.3 with its own views
(``integration.rst``, Release 1.3).

At both levels release 1.3 holds the specification, the reference model and
its cases, the full RTL of every unit with all nine SRAMs, revision 2 with its
four assertions, the testbench (eleven runs, all passing at one and two
casters), the planted faults, constraints for both modes and synthesis. The
layout goes to a routed and filled GDS with a fixed pin plan, scan in 16
chains, clock trunks on M6 and M7 with the trunk ECO, and the spare cells with
their own check. Every sign-off check and every own check passes, and the
hand-off views come with their model checks at two input transitions, the
spare plan, the route trial and the SRAM path report. The west and east pins
of both levels stand where release 1.0's do, within 1 nm, which the floorplan
check holds.

The release run is run 16 (``runs/r14_release_1_3.rst``): ``make signoff
LEVEL=jce THREADS=7`` and ``make signoff LEVEL=jce2 THREADS=7`` side by side
in one clean checkout of commit f0c7c54 with an empty build folder, then
``make release LEVEL=jce THREADS=7`` and ``make release LEVEL=jce2
THREADS=7``. The release is commit 62531fc. The commits from f0c7c54 to
62531fc change only documents, run records and the layout pictures.

::

    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both lines came from the whole runs and again from the release bars, and
every own check passed at both levels. ``make signoff`` took 73 minutes for
jce and 83 for jce2 side by side, and the release bars 38 and 41 minutes. Run
16's layouts are those of run 15, which renewed the record, byte for byte.

Release 1.2 (jce and jce2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2 removes the contention logic that never acted (the table
arbiter's grant and pointer, the caster's late-grant bypass, and the merge's
held slots and candidate logic), for finding 34 of ``design_review.rst``, and
asserts in its place that no two casters meet at a table bank or at the
merge, that no table read meets a load write, and that no caster input
follows the previous one within three cycles. Ports, registers, clocks,
outlines, pins, bumps and the grid are those of releases 1.0 and 1.1, so 1.2
is pin-compatible with them. Its port timing moved, and a chip must time it
again with the 1.2 views (``integration.rst``, Release 1.2).

The release run is run 13 (``runs/r13_release_1_2.rst``): ``make signoff
LEVEL=jce THREADS=7`` and ``make signoff LEVEL=jce2 THREADS=7`` side by side
in one clean checkout of commit 42a9e8d with an empty build folder, then
``make release LEVEL=jce THREADS=7`` and ``make release LEVEL=jce2
THREADS=7``. The release is commit 3d2194b. The commits from 42a9e8d to
3d2194b change only documents, run records, the layout pictures and the tool
table. Run 13's netlists, routed DEFs and scan chains are those of run 12
byte for byte.

::

    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both lines came from the whole runs and again from the release bars, under
which nothing may stay open, and every own check passed at both levels.
``make signoff`` took 85 minutes for jce and 99 for jce2 side by side, and the
release bars 51 and 55 minutes.

Release 1.1 (jce2)
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
Each target builds jce, jce2 with ``LEVEL=jce2``, jce2_rev with
``LEVEL=jce2_rev``, or the grade with ``LEVEL=jce2_fast``. The views land in ``build/handoff/`` for jce,
``build/jce2/handoff/`` for jce2 and ``build/jce2_rev/handoff/`` for jce2_rev,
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

At ``LEVEL=jce2_fast`` the views land in ``build/jce2_fast/handoff/`` under
the same names, timed at 855 ps, and the SRAM path report must reach 80 ps
at SS. ``make signoff`` also runs ``make leakage``
(``build/jce2_fast/checks/leakage.log``, leakage by cell flavour at the power
corner) and ``make grade-compare``
(``build/jce2_fast/checks/grade_compare.log``), which holds the grade's
abstract (without its implant-layer obstructions) and reserved tracks equal
to jce2's and its models to jce2's arcs, so that the chip can swap the
blocks. jce2's layout and views must be built first.

None of these files is committed. The netlist, the GDS and the SPEF come only
from a build, and the release runs' records give the figures of each.

The project's SDC files in ``constraints/`` place the port budgets through a
helper of the sign-off command. ``flow/handoff/constraints.tcl`` reads each of
them on the final layout with the SS SPEF and writes it out again, each budget
resolved against a reference register, so the hand-off copies need no helper.
They hold only for the layout they were written from.

To build the views from another layout into a folder of their own::

    make handoff handoff-trial HANDOFF_DIR=build/handoff-dev HANDOFF_LAYOUT=build/flow-eco/final

Rebuilding a release
--------------------

Every release rebuilds from its built commit, in a clean checkout with an
empty ``build`` folder (a link to a folder outside the checkout serves):

.. list-table::
   :header-rows: 1

   * - Release
     - Commands
   * - 1.7
     - ``git checkout 109f4af``, then ``make signoff LEVEL=jce2_rev
       THREADS=7``, which builds jce2's layout first in jce2's folder, and
       ``make release LEVEL=jce2_rev THREADS=7``
   * - 1.6
     - ``git checkout c01fa37``, then ``make signoff LEVEL=jce2 THREADS=5``,
       ``make signoff LEVEL=jce THREADS=5`` and, a few minutes later,
       ``make signoff LEVEL=jce2_fast THREADS=5``, three side by side. The
       grade's comparison with jce2's views builds jce2's if they are
       missing; starting it later lets jce2's own make build them first.
   * - 1.5
     - ``git checkout a0a5623``, then ``make signoff LEVEL=jce2 THREADS=7``
       and ``make signoff LEVEL=jce2_fast THREADS=7`` (side by side), then
       ``make signoff LEVEL=jce2_rev THREADS=7`` and ``make signoff
       LEVEL=jce THREADS=7`` (side by side), then ``make release
       LEVEL=jce2_fast THREADS=7``. The grade's comparison with jce2's views
       reads jce2's views and builds them if they are missing; in run 22
       jce2's were built first. Two sign-offs side by side fit in 47 GB;
       four did not.
   * - 1.4
     - ``git checkout 489059a``, then ``make signoff LEVEL=jce THREADS=7``
       and ``make signoff LEVEL=jce2 THREADS=7`` (side by side), then
       ``make signoff LEVEL=jce2_rev THREADS=7`` and ``make release
       LEVEL=jce2_rev THREADS=7``. ``make signoff LEVEL=jce2_rev`` alone also
       builds release 1.3 of jce2 first, in jce2's folder.
   * - 1.3
     - ``git checkout f0c7c54``, then ``make signoff LEVEL=jce THREADS=7``
       and ``make signoff LEVEL=jce2 THREADS=7`` (side by side), then
       ``make release LEVEL=jce THREADS=7`` and ``make release LEVEL=jce2
       THREADS=7``. The same commands at 489059a give 1.3's layouts byte for
       byte (run 18).
   * - 1.2
     - ``git checkout 42a9e8d``, then ``make signoff LEVEL=jce THREADS=7``
       and ``make signoff LEVEL=jce2 THREADS=7`` (side by side), then
       ``make release LEVEL=jce THREADS=7`` and ``make release LEVEL=jce2
       THREADS=7``
   * - 1.1
     - ``git checkout e71040a``, then ``make signoff LEVEL=jce2 THREADS=8``
       and ``make release LEVEL=jce2 THREADS=8``
   * - 1.0
     - ``git checkout 479be07``, then ``make signoff THREADS=8`` and
       ``signoff run signoff/jce.toml --release``

``THREADS`` sets only the sign-off command's jobs. The layout runs at a fixed
8 threads whatever it says, so each rebuild gives its release's layout byte
for byte. Run 11 rebuilt release 1.0 at e71040a and gave its netlist and
routed DEF byte for byte, and run 16 gave run 15's layouts of 1.3 byte for
byte. Run 18 gave 1.3's layouts of both levels again at 489059a, the same
routed DEF, netlist, scan chains and spare plan as a rebuild of f0c7c54 on
the same machine.

RTL freeze
----------

The RTL is frozen at commit bd385c9. A later RTL change needs a reason from a
report, a review or a failing test, and two were made. For the derivative
jce2, commit daa472f makes ``jce_top`` take its caster count from the level's
define, with 1 as before when none is given, and jce's synthesized netlist
stayed byte for byte the same. Revision 2, commit c3b46f5, removes the
contention logic that never acted, for finding 34 of the design review, and
adds four assertions. It removed 98 flops at jce and 118 at jce2 and kept
both outlines.

Release 1.3 changed only the flow, with the spare cells and the scan stitch on
the main global placement. Its synthesized netlists are revision 2's byte for
byte, which CI's netlist guard holds. Release 1.4 of jce2 leaves ``rtl/`` and
``tb/`` as they are. Its RTL change is ``eco/revision_rtl.patch``, which make
applies to a copy, so the guard still holds revision 2's netlists.

jce's outline is frozen with the RTL. The core is 167.994 by 219.780 um
(36,922 um2) and the die 172.314 by 224.100 um (38,616 um2), with a 2.16 um
margin on every side. The flow derived that core from the synthesized cell
area of the frozen RTL (8,010 um2), with 15% allowed for scan, clock tree and
repair, plus 216 um2 of taps and 11,236 um2 of macros, at 56% utilization.
jce2's outline was derived by the same rule from its own synthesis and frozen
in ``flow/jce2.mk`` before its first placement, with a core of 175.662 by
229.770 um and a die of 179.982 by 234.090 um (42,132 um2). The section
Derivative jce2 of ``spec.rst`` gives the derivation.

Known weaknesses
----------------

- In release 1.8 a presentation is still taken in two compactor passes when
  a second string that adds no bytes ends ahead of a later start with bytes
  between the two, or when the first such end is on lane 14 and lane 15 holds
  bytes. An eighth empty string in a row after lane 15 or behind a token is a
  token again, and a rider that is accepted when no job waits or is in
  progress is read again as a field of its own. Each costs a cycle where it
  occurs. Probes of the void rate streams outside the testbench counted no
  second pass.
- The window's write skid of six beats was sized on ``rate_void_random`` at
  seeds 1 to 8, where five beats still lost an input cycle at seed 8. A
  stream whose reads take the head's bank twice in a row more often than the
  read port rests can still fill it.
- The testbench's string rate check runs twenty streams at full readies with
  no back-pressure. Streams of one record shape are timed by acceptance and
  at the data port, and ``rate_void_random`` at the data port only, because
  acceptance lags its data by a varying amount at the two ends of the span
  (``tb/README.rst``).
- The core reset sweep runs at four ``reg_clk`` phases and places the switch
  between "performed after the reset" and "before it" only to within a
  cycle. That ``xrdata`` is still when captured is checked by an assertion
  in the RTL, not at the ports.
- jce2_fast's hold at FF is +2.4 ps at sign-off on ``scan_in`` into a
  counter flop; the flow's own report of the same layout gave -3.0 ps.
- jce's mutant check catches 27 of 30 against 26 needed (run 32).
- The SRAMs have a typical-only view, so their paths and power are estimates.
- Releases 1.2 and 1.3 are pin-compatible with 1.0 and 1.1 but not
  timing-compatible at the ports. The port registers were placed and clocked
  again in each, and single ports moved by up to 85 ps (jce) and 100 ps
  (jce2) at SS from 1.2 to 1.3. A chip must time 1.3 again with its own views
  (``integration.rst``, Release 1.3).
- Release 1.4's change sits ahead of the hold of ``xrdata[0]``, so the
  counter and register reads into that bit gained a gate and about 20 um of
  wire. Their setup slack at SS fell from 184.9 to 103.8 ps (run 18). The
  compare path has 513.6 ps.
- The route of a metal-only change holds every other wire as a special wire,
  and the router does not hold every end-of-line and spacing rule against
  those. The stage therefore checks the spliced layout around the changed
  wires and routes again with keep-outs, and the first round of runs 17 and
  18 left seven violations that the second round cleared. Beyond that box
  only sign-off's DRC, which runs on a draw of windows, and the frozen check
  look at the layout.
- In release 1.7 a net that keeps its old wire is routed in a session where
  its old pins have left it, so the router's markers on the old wire alone
  (16 in run 29) are set aside, and only the check of the spliced layout,
  with every wire as it stands, judges the join.
- The ``revision`` run checks bit 0 of ``REVISION`` against a fixed value and
  reads 0x0B, 0x0D and the eight one-bit neighbours of 0x0C. A decode that
  also matched an address two or more bits away that no run reads (0x1D,
  say) would pass it. Equivalence and the RTL comparison of sign-off would
  not.
- jce's spares are unused. The distance rule counts cell centres, not the
  wire that an ECO adds, and jce2's largest distance is 14.1 um against the
  15 um allowed.
- jce's port skew rose from 26.7 to 37.4 ps in 1.3 (limit 47.2 ps), and its
  global routes end with 192 gcells over the derated capacity against 163 in
  1.2, all but 10 on M6. The detailed router left no violation.
- Release 1.0's SS model gives the setup of nine ``west_desc`` inputs up to
  2.2 ps short, because the model builder does not follow a full adder's
  ``CON`` to ``SN`` arc. Later views raise such checks to flat timing, and
  from release 1.2 a second model check at the driving cell's transition
  tests them where they were not set. At FF that transition moves the input
  checks by less than the 10 ps tolerance, so only SS and TT would catch a
  model that ignored input slew.
- With one caster, jce's number rate is one every four cycles. jce2 gives the
  specification's one every two.
- The ID register's version field reads 1 in every release, because the
  locked testbench expects it. Software tells the levels apart by
  ``ID.casters``, and release 1.4 of jce2 from earlier parts by ``REVISION``,
  which reads 1 there and 0 before. It cannot tell jce's 1.3 from its 1.2,
  1.1 or 1.0.

Open items
----------

Release 1.8 is not signed off. Its own utilization check fails at every
level: 61.14% at jce, 60.85% at jce2 and jce2_rev and 60.34% at jce2_fast in
run 40, against 56% within one point. The outlines are frozen with the RTL
and no target is relaxed, so three layouts of different design were made
(``runs/r37_release_1_8_voids.rst``). Run 36 laid out the first string path
of release 1.8 (60.76% at jce). Run 37 laid out a smaller string path, with
three records, a column table of 32 rows, no flops for the rider bits of a
just-accepted field and no column in the job ring, synthesized as before
(60.75%). Run 38 synthesized the same RTL at high effort (60.47%, the best).
That RTL still lost cycles on ``rate_void_random``, and the four records and
six-beat window skid that keep the rate there bring jce to 61.14%. The cause
is the cell area that the frozen outline leaves no room for. The outline was
derived from 8,010 um2 of synthesized cells with 15% for scan, tree and
repair, and it has room for 9,590 um2 of cells at 57%. Release 1.8
synthesizes to 9,378 um2 of cells at jce, and the scan versions of its flops
add about 940 um2, so the cells exceed that room before any layout. The
release goes on from run 40's routed layouts, and ``signoff/pending`` lists
the target with its best figure and cause (rows ``utilization/...``). The
floorplan check's utilization item fails at jce and jce2_rev for the same
cause, and jce's
SS timing model misses the 10 ps tolerance of its check at one input by
0.5 ps, on the pessimistic side (rows ``floorplan/...`` and
``models/jce:ss_slew``). At jce2_fast the setup into the window's W1 at SS
has 68.0 ps against the grade's goal of 80 ps, because the six-beat skid
picks the beats to write through a longer choice (row
``sram_timing/jce2_fast``).
Nothing is open in release 1.7 of jce2_rev or in release 1.6 of jce, jce2
and jce2_fast. The pending list holds three rows of the early check that CI runs on
synthesized netlists, a fault of the sign-off command that the whole runs
stand in for (``README.rst``, Status). The weaknesses above are what the releases leave
for later, and the known limits that a chip must plan for are listed at the
end of ``integration.rst``.
