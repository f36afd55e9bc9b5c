Runs 29 and 30: release 1.7, jce2_rev on jce2's release 1.6
============================================================

Release 1.7 makes the ``REVISION`` change of release 1.4 again, on release
1.6's routed database of jce2, so that jce2_rev holds the repairs of 1.6.
On run 27's base the change failed sign-off's frozen check, because one of
the nets that it taps, the QN net of ``acc_addr[3]`` (``u_regs._1174_``),
has a short jog through V4 and M5, and the change routed every touched net
again on M2 to M4 (``runs/r23_release_1_6.rst``)::

    fail layer/V4: 1 changes: u_regs._1174_ (VIA45 gone from 129.372 209.244)
    fail layer/M5: 1 changes: u_regs._1174_ (VIA45 gone from 129.372 209.244)

Run 29 is the trial in the working tree at aa862ca, and run 30 the release
run from a clean checkout.

.. image:: r29_jce2_rev_eco.png
   :width: 600
   :alt: The changed region of jce2_rev at release 1.7: the used spares, the
         touched registers and the wires of the 22 changed nets

The picture is ``make eco-picture LEVEL=jce2_rev`` from run 29, with only the
ten used spares (cluster 072 at the top, 063 at the bottom), the touched
registers of ``u_regs`` and the wires of the changed nets drawn. The long
magenta piece is the kept M5 jog of ``u_regs._1174_``.

The branch to a kept wire
-------------------------

Two earlier attempts had failed. A second whole route beside the old wire
(4f6b378) put two vias on each old pin, and the rule check of the spliced
layout found overlapping cuts there. A wire left in place in the route
session is ripped up and routed whole by the router, with no M5 left.

Since aa862ca a net that only gains a spare input and reaches V4 keeps its
whole old wire. In the route session it is cut down to the new spare input
and a join pin laid on the old wire's M2 to M4 segment nearest that input.
The old wire is held as a special wire of the same net, and the old pins
leave the net in that session only. The router then routes only the branch,
and the splice appends the old wire behind it. From run 29's logs::

    revision: u_regs._1174_ keeps its wire, which reaches V4 or above
    revision route: u_regs._1174_ keeps its old wire (42 shapes) and joins it on M3 (129060 208044) to (129078 208368), 6936 dbu from spare_063_nor2_0
    revision route: 22 nets routed, 169.5 um of wire, by layer: M2 34.8 um, M3 116.4 um, M4 18.3 um
    revision route: 0 router violations on changed nets, 16 on kept old wires alone, 94062 among held shapes
    revision splice: u_regs._1174_ keeps its old wire and gains a branch of 20 routing items
    revision views: 0 router violations in (120.053 199.244) to (137.860 224.179) um

The 16 violations on the kept wire alone are minimum-area markers on its
held via pads and shorts with the pins that left the net in the session. The
route script counts them apart, since none touches the branch, and the
spliced layout's own check around the change, with the real wires, found
none. The splice was seen to fail on a kept net that the change list does not
name and on a kept net whose route connects its old pins.

Sign-off
--------

Run 29 ran ``make signoff LEVEL=jce2_rev THREADS=7`` in the working tree at
aa862ca, with jce2's layout of run 27 in place (equal to run 28's by sha256)::

    PASS  frozen       17 of 17 items passed, 262 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jce2_rev: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed, and the views compare with jce2's::

    release compare: jce_top.lef equal (5518 lines)
    release compare: jce_top_reserved_tracks.txt equal (1297 lines)
    release compare: scan_chains.txt equal (12128 lines)
    release compare: jce_top_spares.txt is the old list with 10 used spares marked
    release compare: ss model, 1060 tables, largest difference 0.01 ps at reg_rdata[0] (rising_edge from reg_clk, rise_transition), within 10 ps
    release compare: PASS

The record rows of jce2_rev in ``runs/signoff.csv`` were written by run 27
on the failing layout. Run 29's figures equal them as recorded but for the
wire, 647,365 um against 647,366 um, so they were not written again.

.. list-table:: jce2_rev before and after (run 27 at dc7f6fa, run 29 at aa862ca)
   :header-rows: 1

   * - Item
     - Run 27
     - Run 29
   * - Frozen check
     - 15 of 17 items (V4 and M5 fail)
     - 17 of 17 items
   * - Nets routed again, cells added, removed, moved or resized
     - 22, 0
     - 22, 0
   * - Setup at SS (func), hold at FF
     - +20.6 ps, +12.5 ps
     - +20.6 ps, +12.5 ps
   * - Mutants caught (general, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The block's worst setup and hold paths are jce2's. Into ``xrdata[0]``, the
setup slack at SS is 90.0 ps on the ECO layout against 146.6 ps on jce2's,
and the hold slack at FF 47.5 ps against 43.5 ps (``make revision-paths``).

Run 30
------

Run 30 is the release run. One clean checkout of 109f4af, with an empty
build folder on a newly set up machine, ran ``make signoff LEVEL=jce2_rev
THREADS=7``, which built jce2's layout first in jce2's folder, and then
``make release LEVEL=jce2_rev THREADS=7``. jce2's routed DEF and final
netlist equal run 27's by sha256 (2d7ffbbf and 13f895c3). The change's log
lines equal run 29's::

    revision route: u_regs._1174_ keeps its old wire (42 shapes) and joins it on M3 (129060 208044) to (129078 208368), 6936 dbu from spare_063_nor2_0
    revision route: 22 nets routed, 169.5 um of wire, by layer: M2 34.8 um, M3 116.4 um, M4 18.3 um
    revision route: 0 router violations on changed nets, 16 on kept old wires alone, 94062 among held shapes
    revision views: 0 router violations in (120.053 199.244) to (137.860 224.179) um

Both sign-off runs gave the same result, the second under the release bars::

    PASS  frozen       17 of 17 items passed, 149 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jce2_rev: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed, with the same release comparison and
``xrdata[0]`` slacks as run 29. The routed DEF of jce2_rev has sha256
03d68898 and its final netlist 50e9b386. The hashes of run 29's files were
not kept, so the two runs are compared by their logs and figures only.

The mutant check's survivors are numbers 11 (a caster clock gate's enable
stuck at 1), 16 (bit 31 of the compactor's string start offset), 24 (the
escape decoder's look-back across a string start, ``same_string`` stuck at
1) and 94 (a fetch buffer wait on a timestamp take, control draw).

Not run or open
---------------

The early check of jce2_rev's synthesized netlist keeps its ``tool:`` row
(``signoff/pending``). It was run again at jce with sign-off 1.6d on the new
machine and still judges the two scan exceptions as matching no path. The ECO adds no test of its own beyond the
``revision`` run of the testbench copy.
