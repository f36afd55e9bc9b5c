Lightship-JCE release 1.0
=========================

Release 1.0 hands the routed ``jce_top`` block to the chip. It is the flat
ASAP7 block described in ``spec.rst``, with one caster, closed at 943 ps at the
SS corner. ``integration.rst`` tells the chip how to place, power, time and
test it.

Release run
-----------

The release run is run 7 (``runs/r07_release.rst``): ``make signoff`` in a
clean checkout of commit 479be07 with an empty build folder, then
``signoff run signoff/jce.toml --release``. The release is commit 6704a4d.
The commits from 479be07 to 6704a4d change only documents, run records, the
wording of the pending list and the project's own mutant proofs, which the
build does not use.

::

    SIGNOFF OPEN jce (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL jce (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is the whole run and the second the release bars, under which
nothing may stay open. The block is not signed off: the mutant check caught
25 of 30 mutants against 26 needed, for the reasons in ``signoff/pending``.
Every other check and every own script passed, and the views below come from
that run's layout.

Views
-----

``make signoff`` builds the layout and runs sign-off, the block's own checks
and the floorplan check. It then builds the views from the final layout
(``build/flow-eco/final``) with ``make handoff``, routes a trial net across the
abstract with ``make handoff-trial``, and reports the SRAM paths with
``make sram-timing``. The views land in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``jce_top.gds``
     - Layout, a copy of the final GDS
   * - ``jce_top.v``
     - Final netlist, with the scan chains and the clock tree
   * - ``jce_top.lef``
     - Abstract with the signal pins, the M9 supply pins and obstructions that
       leave the reserved M6 and M7 tracks open
   * - ``jce_top_reserved_tracks.txt``
     - The reserved M6 and M7 tracks, one a line
   * - ``jce_top_ss.lib``, ``jce_top_tt.lib``, ``jce_top_ff.lib``
     - Timing models of the functional mode, one for each corner
   * - ``jce_top_ss.spef``, ``jce_top_tt.spef``, ``jce_top_ff.spef``
     - Parasitics extracted from the final layout
   * - ``jce_func.sdc``, ``jce_shift.sdc``
     - Constraints of the functional and scan shift modes, read on the final
       layout at SS and written out with the port budgets as plain numbers
   * - ``scan_chains.txt``
     - Scan chains traced in the final layout, with the shift settings

The project's SDC files in ``constraints/`` place the port budgets through a
helper of the sign-off command. ``flow/handoff/constraints.tcl`` reads each of
them on the final layout with the SS SPEF and writes it out again, each budget
resolved against a reference register, so the hand-off copies need no helper.
They hold only for this layout.

The checks and logs of each view are in ``build/handoff/views/``. The model
checks against flat timing are ``model_check_ss.txt``, ``model_check_tt.txt``
and ``model_check_ff.txt``. The route trial crosses the abstract on a reserved
track of each layer and logs the result in ``route_trial_M6.log`` and
``route_trial_M7.log``. The SRAM report is in ``build/checks/sram_timing/``,
one log for each corner (``ss.log``, ``tt.log`` and ``ff.log``).

To build the views from another layout into a folder of their own::

    make handoff handoff-trial HANDOFF_DIR=build/handoff-dev HANDOFF_LAYOUT=build/flow-eco/final

Open items
----------

The known limits of the block are listed at the end of ``integration.rst``.
Items that sign-off leaves open are in ``signoff/pending``.
