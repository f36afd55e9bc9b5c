Run 10: jce2, whole run with its pending row and record
========================================================

After run 8 we listed jce2's mutant survivors (run 9), recorded its main
figures and fixed how CI starts the flow. Run 10 rebuilt jce2 from a clean
checkout of commit 5e4b739 with an empty build folder, ``make signoff
LEVEL=jce2 THREADS=8``, to see the verdict with those in place. It took 73
minutes, with a rebuild of jce beside it for part of the time, and exited 0.
The commits after 5e4b739 change only documents and run records.

The synthesized netlist and the routed DEF are byte for byte those of run 8,
so the layout is run 8's (``r08_jce2_first_pass.png``).

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 746 s
    PASS  ir           2 of 2 items passed, 1936 s
    PASS  gatesim      22 of 22 items passed, 1980 s
    PASS  drc          3 of 3 items passed, 2582 s
    OPEN  mutants      1 of 2 items passed, 2666 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN jce2 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check caught 25 of 30 in the general draw and 18 of 20 in the
control draw, the draw of run 9, and stays open on the row ``jce2:mutants``.
The record check compared the figures recorded from run 8's layout and
passed. The figures equal run 8's: setup +33.4 ps at SS, hold +9.4 ps at FF,
port skew 13.0 ps, IR drop 1.76% and 64.0 mW (*estimates*), 602,762 um of
wire, die 42,132 um2.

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

The hand-off model checks, the route trial and the SRAM path report gave run
8's lines.

CI
--

``.ci/run`` passed on a clean checkout of 5e4b739 with an empty HOME in 648
s: the three parts (both levels' bench checks, jce's netlist guard, and jce2's
reset simulation, synthesis, placement, floorplan check, equivalence and early
sign-off) ran side by side. Its first try, under ``make -j 3``, stopped in
jce2's floorplan, because the flow's own makefile inherited the job server;
the parts now start as separate makes.
