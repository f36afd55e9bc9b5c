Run 11: release run of 1.1 (jce2)
=================================

The release run rebuilt jce2 from a clean checkout of commit e71040a with an
empty build folder, ``make signoff LEVEL=jce2 THREADS=8``, then ran the
release bars with ``make release LEVEL=jce2 THREADS=8``. A second clean
checkout of the same commit rebuilt jce beside it at 8 threads: synthesis with
the netlist guard, the layout to the ECO, and the views. ``make signoff`` took
80 minutes and exited 0, with the jce rebuild and, for its last 23 minutes, the
release bars running beside it.

Against run 10 the run adds the corrected timing models, the SRAM path report
of the float path's three reads and the release bars. jce2's synthesized
netlist and routed DEF are byte for byte those of runs 8 and 10, and every
figure of sign-off equals run 10's apart from the simulation time. jce's
synthesized netlist, placed DEF, routed DEF before and after the ECO, final
netlist and scan chains are byte for byte release 1.0's (run 7)::

    synth-guard: build/synth/jce_top.v equals release 1.0

.. image:: r11_release_jce2.png
   :width: 300
   :alt: Routed layout of jce2 after the clock trunk ECO

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 594 s
    PASS  ir           2 of 2 items passed, 1974 s
    PASS  gatesim      22 of 22 items passed, 2264 s
    PASS  drc          3 of 3 items passed, 2620 s
    OPEN  mutants      1 of 2 items passed, 2742 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN jce2 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The goals now take the die area from the locked limits, and it passed at
42,132 um2 (at most 42,132). The mutant check caught 25 of 30 in the general draw and 18 of
20 in the control draw, with run 9's survivors, and stays open on the row
``jce2:mutants``. Setup +33.4 ps at SS (shift +567.3 ps), hold +9.4 ps at FF,
port skew 13.0 ps, IR drop 1.76% and 64.0 mW (*estimates*), 602,762 um of
wire.

Release bars
------------

``make release LEVEL=jce2 THREADS=8`` ran the release bars on the same build
into a folder of their own. It took 46 minutes and exited with the command's
failure. Under the release bars nothing may stand on the pending list, so the
one open item failed::

    FAIL  mutants      1 of 2 items passed, 2748 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL jce2 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed under the release bars as in the whole run. The
release goes on from this layout, and jce2 is not signed off. What stays
open, and why, is in ``signoff/pending`` and ``r09_jce2_mutants.rst``.

Own checks
----------

::

    slvt: 0.0% of 77214 cells are SLVT (0), limit 32%: PASS
    utilization: 56.15% (cells 11200.5 + taps 228.5 + macros 11235.8 um2 over core 40361.9 um2), target 56% +- 1 point: PASS
    clock_layers: 0.000 um of trunk wire below M6 in 0 of 112 trunk nets (577 clock nets), must be 0: PASS
    reserved_tracks: 0 of 126117 M6/M7 shapes on reserved tracks (wires 0, vias 0, supply 0, pins 0), must be 0: PASS
    reset_x: 3 start states on rtl, 0 samples with an unknown control output: PASS
    reset_x: 2 start states on build/jce2/synth/jce_top.v, 0 samples with an unknown control output: PASS
    scan_shift: 16 chains, 920 cycles, 0 wrong bits: PASS
    check_floorplan: all passed

Timing models
-------------

Run 10's models gave the setup of eight ``west_desc`` bits up to 8.6 ps short
of flat timing at SS. At ``west_desc[8]`` the model's value (201.39 ps for a
falling input) equals the worst flat path that does not pass a full adder's
``CON`` to ``SN`` arc, 8.6 ps below the worst path, which does (209.99 ps,
through ``u_fetch._12581_`` into ``u_fetch.in_window_q``). The same held at
the other seven bits and at the falling ``west_data_last``, each within 0.4 ps.
So the model builder does not follow that arc, and the cause lies in the view
scripts' tool, not in the layout. ``flow/handoff/timing_model.tcl`` now
measures each functional input's flat setup and hold for each edge in the
model's session, and ``correct_model.py`` raises every check table that is
lower at zero slew. It failed, as it should, on a margin line with a missing
field and on a port that the model lacks.

::

    Model correction ss: 17 of 916 input checks raised to flat timing, largest +9.0 ps (west_data_last setup fall)
    Model correction tt: 19 of 916 input checks raised to flat timing, largest +7.5 ps (west_data_last setup fall)
    Model correction ff: 13 of 916 input checks raised to flat timing, largest +5.7 ps (west_desc[8] setup fall)
    Model check ss: largest difference 0.6 ps (west_outputs clock_to_output_max at west_data_ready), tolerance 10 ps
    Model check tt: largest difference 0.5 ps (east_outputs clock_to_output_max at east_val_valid), tolerance 10 ps
    Model check ff: largest difference 0.5 ps (east_outputs clock_to_output_max at east_val_valid), tolerance 10 ps

.. list-table:: Largest difference of the model from flat timing at one port, ps
   :header-rows: 1

   * - Level and views
     - SS
     - TT
     - FF
   * - jce2, run 10 (as written)
     - -8.6
     - -6.7
     - -5.7
   * - jce2, run 11 (corrected)
     - +0.6
     - +0.5
     - +0.5
   * - jce, run 7 (as written)
     - -2.2
     - -0.8
     - -0.5
   * - jce, run 11 (corrected, release 1.0's layout)
     - +0.9
     - +0.5
     - +0.4

The corrected arcs are set from flat timing of the same layout and SPEF, so
at zero slew the model check no longer tests them independently. It still
reads the netlist in a session of its own, and checks every other arc, the
clock tree paths and the slew tables as before.

Hand-off and SRAM paths
-----------------------

The route trial crossed jce2's abstract on a reserved track of each layer::

    Trial: crossing net has 185.5 um on M6 across a 180.0 um block, longest piece at 116.816 um (reserved track k = 365), 0 violations
    Trial: crossing net has 238.5 um on M7 across a 234.1 um block, longest piece at 90.256 um (reserved track k = 282), 0 violations

The SRAM path report, from the hand-off SPEF with sign-off's derates, rests on
the SRAMs' typical-only view, so its figures are estimates. At SS::

    float path window read (W0, W1): setup 101.4 ps at u_fetch.text_buffer[2][112]$_DFFE_PP_/D, hold 202.8 ps at u_fetch.last_beat[2]$_DFFE_PP_/D
    float path table read (P0, P1, P2): setup 446.9 ps at u_pow5_table.rdata[12]$_DFFE_PP_/D, hold 166.6 ps at u_pow5_table.rdata[50]$_DFFE_PP_/D
    float path result store read (R0, R1): setup 284.1 ps at u_result.out[34]$_DFFE_PP_/D, hold 169.0 ps at u_result.queue[0][18]$_DFFE_PP_/D
    sram timing ss: worst setup 101.4 ps, worst hold 90.2 ps
    sram timing tt: worst setup 252.6 ps, worst hold 46.9 ps
    sram timing ff: worst setup 329.3 ps, worst hold 19.3 ps

The worst setup is the read of W0 and the worst hold, at FF, the path into R0.
jce's rebuild gave its run 7 figures again (SS setup +105.6 ps, FF hold
+13.7 ps), with the float path's reads at +105.6, +461.2 and +241.2 ps of setup
at SS.

Not run
-------

The release bars of jce were not run again, since its layout is release 1.0's
byte for byte. Neither was jce's sign-off. jce's views were rebuilt, with the
model checks, the route trial and the SRAM report above.

CI
--

``.ci/run`` passed on a clean checkout of 91b7739 with an empty HOME in 566 s,
with both levels' bench checks, jce's netlist guard and jce2's flow through
the early sign-off side by side.
