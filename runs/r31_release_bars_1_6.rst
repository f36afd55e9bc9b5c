Run 31: the release bars of release 1.6
=======================================

Release 1.6 was signed off at jce, jce2 and jce2_fast by run 28's whole
runs, but the sign-off command's release bars (``make release``) were not
run on it (``runs/r23_release_1_6.rst``). Run 31 runs them on the same
layouts, in the clean checkout of 109f4af that run 30 used for release 1.7
(``runs/r29_release_1_7.rst``). The commits from c01fa37 to 109f4af change
the metal-only change of jce2_rev, documents and the pending list, and none
of the inputs of the three layouts.

Run 30 had built jce2's layout as jce2_rev's base. Run 31 then ran, at
``THREADS=5``, ``make release LEVEL=jce2`` on that layout, and side by side
``make signoff LEVEL=jce`` and ``make signoff LEVEL=jce2_fast``, each
followed by ``make release`` at its level. The routed DEFs and final
netlists equal run 27's by sha256:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF
     - Final netlist
   * - jce
     - 421828c7
     - 2afea136
   * - jce2
     - 2d7ffbbf
     - 13f895c3
   * - jce2_fast
     - 1ebb76ae
     - de5a8680

Each release run passed with the record check against run 27's figures::

    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The whole runs of jce and jce2_fast gave the same lines, and every own check
passed at both levels. jce2's whole run and own checks were not run again
here; run 28 is their record.

The mutant check's survivors are those of run 27. At jce they are numbers
11 (a caster clock gate's enable stuck at 1), 16 (bit 31 of the compactor's
string start offset), 23 (the escape decoder's look-back across a string
start), 29 (the compare for ``\t`` in the escape decoder) and 94 (a fetch
buffer wait on a timestamp take, control draw). At jce2 and jce2_fast they are
11, 16, 24 (the look-back) and 94.

Each release run took 20 to 27 minutes, with two or three runs and a
testbench job side by side on 15 cores.
