Run 32: abutting strings at every lane
======================================

The mutant check's survivor in the escape decoder (number 23 at jce, 24 at
the other levels) held ``same_string`` at 1, so that one look-back of the
error checks reached across a string start. The strings run already sent
abutting pairs, but its first strings were short, so the second string was
mostly presented on its own, and the shift placed some pairs at only four
lanes. The look-back never met a string start there.

Since 1b23704 the strings run holds sixteen more records, one for each lane
at which the second string of a pair starts. The first string ends in a
lone backslash, inside a ``\u`` escape with zero to three digits, right
after a high surrogate or one byte after one, and is long enough that the
second string is accepted in time to share the presentation of its last
beat. Each second string is sent short, to end in that beat, and long, to
run into the next. Its expected results come from the specification.

The bench built against the drawn mutant's netlist fails the strings run
with the mutant on (two fields at lane 4 flagged) and passes with it off. A
scratch copy of the decoder in which each look-back could be told to ignore
each string start, 294 cases, was run once per case. The new records catch
every hex-digit link, every check one and two lanes after a high surrogate
and every escape chain, and 11 of the 81 six-lane surrogate-pair cases. The
other 70 ignore a start that lies after the escape's backslash, which no
input reaches.

Run 32 is ``make ci`` on a clean checkout of 1b23704, with an empty HOME
(8 min 30 s)::

    jce:       90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    jce:       95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    jce2:      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    jce2_rev:  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    jce2_fast: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)

.. list-table:: Bench checks before (run 30 at jce2_rev, run 31 at the others) and after (run 32)
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Mutants caught at jce (general, control)
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Mutants caught at jce2, jce2_rev and jce2_fast
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Lines and branches covered (jce)
     - 1577 and 655
     - 1580 of 1584 and 656 of 663

The survivors left are the caster's clock gate held open (11), bit 31 of the
compactor's string start offset (16), lane 8's compare for ``\t`` with one
bit stuck (29, jce only) and a fetch buffer wait on a timestamp take (94,
control draw). Number 29 changes only the escape byte of ``\p`` in lane 8,
an escape that makes its string malformed, so the compactor rolls every byte
of it back and no port shows it. Number 94 acts only when a timestamp waits
for its text buffer in the cycle that the parser frees it. No bench run, and
no stress stream of about 25,000 fields outside the repository, met even the
wait, because the parser takes one timestamp every two cycles and never falls
three text fields behind. Neither of these was proved by the project's own
equivalence proofs in this run.

The layouts do not change, since the RTL does not. The sign-off runs of
releases 1.6 and 1.7 (runs 28, 30 and 31) ran the testbench before this
change.
