Runs 23 to 28: release 1.6, repairs of the string path and the register crossing
===================================================================================

Release 1.6 repairs three faults that were seen at the ports of every level,
in the RTL that all levels share, and lays out every level again:

- The partial beat of the string stream was not padded after a string that
  adds no bytes (empty or malformed), so an ok string's last beat waited for
  the next string with bytes: 199 cycles behind 100 malformed strings. The
  compactor now pads after such a string as well (51111ae).
- The string rate fell to 13,000 to 15,300 record bytes per 1,000 cycles on
  records that mix short and long strings, because the fetch accepted a
  string only while two job entries were free, and a beat holding a whole
  short string and part of another was read and presented twice. The fetch
  now keeps six jobs behind the one in progress (c656aef, 1add250), a
  carried start may join a string that lies wholly in the beat (c656aef),
  and a string lying wholly in the last beat of the string before it rides
  on that string's last read (9de6d2e). The compactor pushes two results in
  one cycle, and the result merge refills its string slot in the cycle it is
  chosen.
- A core reset cleared the register acknowledge while the request stood, so
  reg_clk caught or missed a pulse of three core cycles by phase, and a read
  was performed again and its data reloaded while reg_clk captured it. A core
  reset now drops only an access that is not performed yet, and the
  acknowledge of one already performed falls only with the request
  (51111ae). The register port asserts that ``xrdata`` has been still for a
  whole reg_clk period whenever it is captured.

The testbench checks each repair, and each check fails on the RTL of 83ae866
(``tb/README.rst``, Checks).

.. image:: r27_jce2_fast.png
   :width: 420
   :alt: Routed layout of jce2_fast at release 1.6

The picture is run 27's routed jce2_fast, scaled down with ImageMagick's
``convert`` (``r27_jce.png`` and ``r27_jce2.png`` show the other two full
layouts). Outline, macros, pins and trunks are those of release 1.5; the
string path along the north band is a little denser.

The repairs at the ports
------------------------

From the testbench on the RTL, before (83ae866) and after (657e4e0):

.. list-table::
   :header-rows: 1

   * - Check
     - 83ae866
     - 657e4e0
   * - Last beat of ``hello`` after its result, with 20 and 100 malformed or
       empty strings after it (``strings``)
     - 39 and 199 cycles
     - 2 cycles in all four records
   * - Records of 8, 8, 8 and 100 characters (``mixed``)
     - 12,968
     - 16,000
   * - Ten 16-character strings, then two of 196
     - 13,364
     - 16,000
   * - Three 16-character strings, then one of 100
     - 14,545
     - 16,000
   * - Two 16-character strings, then one of 80
     - 14,779
     - 16,000
   * - Four 12-character strings and one of 150
     - 13,978
     - 16,000
   * - 16 and 55 characters in turn, 32 record bytes a field, one string of
       49 in 60-byte records
     - 16,000 each
     - 16,000 each
   * - Core reset on each cycle across a ``TYPE_MAP0`` write and read, 4
       phases, 4 and 60 cycles long (``core_reset``)
     - fails: the switch from "performed after the reset" to "performed
       before it" falls between delays 13 and 20 over kinds, phases and
       lengths, so the outcome depends on phase
     - the switch is at delay 8 or 9 everywhere (9 or 10 at 855 ps), and
       ``reg_ack`` rises once in every trial

The rates before are from streams of about 12 KB; the ones after from the
streams that the testbench now uses, 32 KB and 48 KB for the first, so that
the counting window runs past what the job queue and the window buffer. With
the first two repairs of the string rate only, the first stream gave 15,795
in steady state and failed. A scratch harness outside the repository, on
streams of 200 KB and on random streams in which every 12 consecutive fields
hold exactly 384 record bytes, gave 16,000 for each, which is the span that
the interface states.

Layouts tried
-------------

Each layout ran from synthesis to the routed DEF in about eight minutes.
Utilization is the own check's (cells, taps and macros over the core), which
must stay within a point of 56% in the frozen outlines.

.. list-table:: Routed layouts (flow's final report, SS setup and FF hold)
   :header-rows: 1

   * - Run, RTL
     - jce
     - jce2_fast
     - Outcome
   * - 23, 51111ae (padding and crossing only)
     - not built
     - not built
     - jce2_rev's whole sign-off failed frozen (below) and record
   * - 24, c656aef (queue of seven full jobs)
     - 57.47%, +19.4 ps, +12.5 ps
     - 57.24%
     - utilization over 57% at both; the job ring held 74 bits a job
   * - 25, 1add250 (ring of strings and descriptor errors, six deep)
     - 56.68%, +17.7 ps, +7.5 ps
     - not built
     - the clock trunk ECO first stopped on one trunk; sign-off of jce and
       jce2 failed only the steady rate of the first stream and record
   * - 26, 9de6d2e (rider)
     - 57.03%, +18.7 ps, +0.7 ps
     - 57.31%, +8.9 ps, +7.0 ps
     - utilization over 57% at both
   * - 27, ca1b8aa (first string's tag derived)
     - 56.79%, +21.4 ps, +2.1 ps
     - 56.85%, +6.3 ps, -3.0 ps
     - chosen; jce2 gave 56.61%

The ring of run 25 holds only what a string or a descriptor error needs (39
bits): a timestamp is now accepted only into an empty job queue, as a number
already was, the tag follows the job before it, and one bit for a field that
starts in its record's first beat replaces that beat's address. That took
jce from 57.47% to 56.68%. A queue of five jobs saves one more entry, but a
random stream with every 12 fields at exactly 384 bytes then fell to 14,808,
so the queue stays at six. Run 27 takes the first string's tag of a
two-string presentation as one less than the second's, since the two were
accepted one after the other, which removes 42 flops along the string path.

Run 27's flow report gave jce2_fast a hold of -3.0 ps on ``scan_in[14]``
into a counter flop, the input that releases 1.3 to 1.5 list as the block's
weakest hold. Sign-off's own timing of the same layout gives +2.4 ps, and
that is the figure below.

In run 25 the clock trunk ECO left a 40 nm stack beside an ICG's output pin
under an M5 strap. Its keep-outs are cut by the window of every pin of the
net, and a pin far off across the wire cut them all, so no keep-out was
placed. A pin window now cuts only a wire that passes it (1add250), and the
next round routed the trunk on M6.

The metal-only change on the new base
-------------------------------------

jce2_rev is jce2 with ``REVISION`` made by ten spare cells and a route on M2
to M4 only. In run 23 and again on run 27's base, one of the eight address
nets that the compare taps, the QN net of ``acc_addr[3]`` (``u_regs._1174_``),
has a short jog through V4 and M5. The change routes each touched net again
on M2 to M4, which removes that jog, and sign-off's frozen check fails on V4
and M5::

    fail layer/V4: 1 changes: u_regs._1174_ (VIA45 gone from 129.372 209.244)
    fail layer/M5: 1 changes: u_regs._1174_ (VIA45 gone from 129.372 209.244)

Two ways round it were tried and dropped. Keeping the net's old wire beside a
new route (4f6b378) left ten overlapping cuts at its pins in the rule check
of the spliced layout, and a wire left in place in the route session is
ripped up and routed whole by the router, with no M5 left. The change stays
as in release 1.4 (dc7f6fa), and the two items stand in
``signoff/pending``.

Sign-off
--------

Each level ran ``make signoff LEVEL=... THREADS=7 SIGNOFF_FLAGS=--record`` in
the working tree, two at a time, on a machine of 15 cores and 47 GB: jce and
jce2 at 657e4e0, jce2_fast at 657e4e0, and jce2_rev at dc7f6fa, whose RTL and
testbench are 657e4e0's::

    SIGNOFF PASS jce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jce2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jce2_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed at these three levels: utilization, trunk wire below
M6 (0 um), reserved tracks (0 shapes), the spare check and its bad layout,
the four-state reset on RTL and netlist, scan shift through 16 chains, the
floorplan check, the hand-off models within 10 ps of flat timing, the route
trial over the abstract, and the SRAM path report (jce2_fast 95.3 ps against
its goal of 80 ps). jce2_fast's abstract, reserved tracks and model arcs
equal jce2's but for the SLVT implant obstructions (``make grade-compare``).
jce2's placed netlist is equivalent to its RTL (``make eq``).

.. list-table:: Sign-off figures, release 1.6 (run 27) against the release before
   :header-rows: 1

   * - Figure
     - jce 1.3
     - jce 1.6
     - jce2 1.3
     - jce2 1.6
     - jce2_fast 1.5
     - jce2_fast 1.6
   * - Setup, SS, func
     - +21.5 ps
     - +29.2 ps
     - +28.1 ps
     - +20.6 ps
     - +35.0 ps
     - +12.2 ps
   * - Hold, FF
     - +11.1 ps
     - +5.1 ps
     - +11.9 ps
     - +12.5 ps
     - +5.8 ps
     - +2.4 ps
   * - Port registers from the mean
     - 37.4 ps
     - 17.9 ps
     - 22.8 ps
     - 12.7 ps
     - 32.0 ps
     - 13.0 ps
   * - Cells synthesized, placed
     - 57,480, 64,924
     - 58,410, 64,831
     - 70,010, 77,240
     - 70,115, 78,343
     - 70,789, 78,239
     - 72,059, 79,931
   * - Utilization
     - 56.55%
     - 56.79%
     - 56.22%
     - 56.61%
     - 56.50%
     - 56.85%
   * - Power, workload
     - 62.6 mW
     - 62.8 mW
     - 64.0 mW
     - 64.5 mW
     - 70.5 mW
     - 70.9 mW
   * - IR drop
     - 1.76%
     - 1.73%
     - 1.74%
     - 1.73%
     - 1.91%
     - 1.91%
   * - Mutants caught
     - 26, 19 of 20
     - 26, 19 of 20
     - 27, 19 of 20
     - 27, 19 of 20
     - 27, 19 of 20
     - 27, 19 of 20
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0%
     - 13.7%
     - 8.5%

Mutants are the general draw's count of 30, then the control draw's.
Coverage is 99.6% of lines and 98.8% of branches at each level. The mutant
check of jce at 9de6d2e left a survivor in the escape decoder's new
look-back, which ignored string starts when stuck; no case held two strings
with no byte between them. The strings run now sends abutting pairs at every
lane (657e4e0), and the survivor fails it.

Setup at jce2 and jce2_fast and hold at jce and jce2_fast are lower than in
the releases before, and each still meets its bar. Which paths set them was
not traced in this run.

Run 28
~~~~~~

Run 28 is the release run: one clean checkout of c01fa37 with an empty build
folder, ``make signoff LEVEL=jce2 THREADS=5``, ``make signoff LEVEL=jce
THREADS=5`` and, five minutes later, ``make signoff LEVEL=jce2_fast
THREADS=5``, three side by side, so that jce2's views were built before the
grade's comparison read them. The commits after 657e4e0 change the
testbench (abutting strings after a high surrogate), the netlist guard, the
pending list and documents, so run 28 builds run 27's layouts::

    SIGNOFF PASS jce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jce2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check passed at each level against run 27's figures. By sha256,
the routed DEFs and final netlists equal run 27's: jce 421828c7 and
2afea136, jce2 2d7ffbbf and 13f895c3, jce2_fast 1ebb76ae and de5a8680. The
synthesized netlists of jce and jce2 are the ones that CI's guard holds.
Every own check passed again. The release bars (``make release``) were not
run for release 1.6.

What was not done
-----------------

- jce2_rev stays open on frozen (section above); the rest of its sign-off is
  given in ``runs/README.rst``.
- ``make release`` (the sign-off command's release bars) was not run for
  release 1.6, and jce2_rev was not part of run 28.
- The mutant survivor in the escape decoder's look-back (survivor 23 at jce,
  24 at jce2 and jce2_fast) was answered with abutting strings, which catch
  the checks one and two lanes back stuck open, but the drawn instance
  still survives, and which lane and check it is was not traced.
- The unit testbenches under ``tests/unit/`` were not brought up to date.
  They predate revision 2 or this release (ports and presentation format
  changed) and fail to build or pass; no CI or sign-off step runs them.
- The string rate check covers the streams of the issue and three even
  ones. Beats that hold parts of three strings cost a cycle each, which the
  interface states.
