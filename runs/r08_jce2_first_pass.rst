Run 8: jce2, first full pass
============================

jce2 is the release 1.0 RTL with two casters, laid out in its own outline. We
synthesized it, froze the outline, judged the first placement and global
route, and then rebuilt it from a clean checkout of commit 6fee769 with an
empty build folder: ``make signoff LEVEL=jce2 THREADS=8``, which took 63
minutes and exited with the sign-off command's failure alone. The level jce
still rebuilds byte for byte.

.. image:: r08_jce2_first_pass.png
   :width: 300
   :alt: Routed layout of jce2 after the clock trunk ECO

Synthesis and outline
---------------------

Synthesis at commit 9b7ac23 gave 70,043 cells (sign-off counts 70,034), of
which 11,991 are registers, against the plan's estimate of about 71,000. Its
estimate met 943 ps with 13 ps to spare. The second caster adds 9,856 cells,
and the table and the merge grow with it:

.. list-table::
   :header-rows: 1

   * - Unit
     - jce
     - jce2
   * - casters
     - 13,925
     - 23,781
   * - fetch
     - 10,177
     - 10,388
   * - compactor
     - 9,573
     - 9,360
   * - escape decoder
     - 5,899
     - 5,812
   * - result store
     - 4,466
     - 4,514
   * - timestamp parser
     - 4,200
     - 4,191
   * - registers and register port
     - 3,073
     - 3,092
   * - window
     - 2,722
     - 3,183
   * - power-of-five table
     - 1,016
     - 1,457
   * - top and wrappers
     - 2,450
     - 4,265
   * - total
     - 57,501
     - 70,043

The floorplan script derived the outline by jce's rule before any placement,
and ``flow/jce2.mk`` froze it::

    Floorplan: cells 9678 um2 x 1.15 growth + taps 220 um2 (7529) + macros 11236 um2
    Floorplan: core 175.662 x 229.770 um (40362 um2), die 179.982 x 234.090 um (1.301)

Against jce the core is 7.668 um wider and 9.990 um taller. The macro columns
stand at jce's heights from the south edge, so the north band takes the extra
height and the caster channel the extra width.

Placement and global route
--------------------------

The first placement met timing at SS with scan flops, clock gates, OCV and
uncertainty in. The worst paths are the casters' digit and accumulator paths
and the table's read data into the second caster's multiplier, as in jce:

::

    worst slack max 29.77
    tns max 0.00
       29.8 ps  g_caster[0].u_caster.acc_carry[38]$_DFFE_PP_/CLK -> g_caster[0].u_caster.s11_hi[63]$_DFFE_PP_/D  through g_caster
       37.0 ps  u_pow5_table.rdata[132]$_DFFE_PP_/CLK -> g_caster[1].u_caster.acc_sum[69]$_DFFE_PP_/D  through u_pow5_table > g_caster

``scripts/region_density.tcl`` measured the two regions of the plan on the
placed layout, padding included (one site on each side of scan flops and of
cells with five or more signal pins):

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Cells (um2)
     - Density
     - With padding
   * - caster channel, jce release placement
     - 30.10 x 169.88
     - 2,004
     - 39.2%
     - 43.2%
   * - caster channel, jce2 first placement
     - 37.78 x 169.88
     - 3,128
     - 48.7%
     - 53.8%
   * - north band, jce2 first placement
     - 175.66 x 59.89
     - 4,458
     - 42.4%
     - 47.0%
   * - caster channel, jce2 in this run
     - 37.78 x 169.88
     - 3,086
     - 48.1%
     - 53.1%
   * - north band, jce2 in this run
     - 175.66 x 59.89
     - 4,446
     - 42.3%
     - 46.9%

The channel stays under the placement density of 60%, so the timestamp
parser was not fenced into the north band. The placer had put 287 of its 323
um2 of cells there already. Global route had 43 tracks over capacity and
+16.9 ps of setup at SS.

Clock trunks below M6
---------------------

The first routed layout missed rule 1 of the product rules on two trunk nets,
and the clock trunk ECO could not lift them in three keep-out rounds::

    clock_layers: 0.404 um of trunk wire below M6 in 2 of 173 trunk nets (706 clock nets), must be 0: FAIL
    Clock trunk ECO: core_clk still has wire below M6: {M2 89712 234000 89874 234018} {M3 89712 234000 89730 234021} {M4 89568 234000 89733 234024} {M5 89568 233988 89592 234024}

The router reached ``core_clk``'s pin from an M6 track 0.15 um below the pin
and joined them with 0.21 um of M5. jce2's die top lies at 234.090 um, so the
free M6 track nearest the edge starts only 6 nm inside the 84 nm pin, and the
next one down is reserved. jce's pin sat over a free track. jce2's pin is now
0.144 um long (``CLOCK_PIN_LENGTH`` in ``flow/jce2.mk``), and jce keeps its
pin. The second net joined a clock buffer to a clock gate one row above it
with a short M3 wire. It did not come back in the new placement, so no fix was
written for it. With the longer pin the ECO moved one sink clear of the M5
straps and left no trunk wire below M6.

.. list-table::
   :header-rows: 1

   * - Stage at SS (FF for hold)
     - First layout (9b7ac23)
     - This run (6fee769)
   * - Placement WNS, TNS
     - +29.8 ps, 0
     - +28.2 ps, 0
   * - Global route WNS, overflow
     - +16.8 ps, 38
     - +16.9 ps, 43
   * - Routed WNS, hold
     - +20.3 ps, +9.1 ps
     - +26.6 ps, +9.1 ps
   * - Router violations
     - 0
     - 0
   * - Trunk wire below M6 after the ECO
     - 0.404 um in 2 nets, ECO stopped
     - 0 um

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 646 s
    PASS  ir           2 of 2 items passed, 1451 s
    PASS  gatesim      22 of 22 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 2020 s
    FAIL  mutants      1 of 2 items passed, 2180 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL jce2 (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

    pass setup/func/SS 0.03335 ns (at least 0), g_caster[0].u_caster.s2_digits[26]$_DFFE_PP_/QN to g_caster[0].u_caster.s3_octet_low[26]$_DFFE_PP_/D
    pass hold/func/FF 0.009354 ns (at least 0), reg_wdata[18] to u_reg_port.wdata_q[18]$_DFF_P_/D
    pass port_skew/shift/SS/core_clk 0.013042 ns (at most 0.25), u_regs.g_counter[34].value[1]$_DFF_P_/CLK at 0.2593, mean 0.2462; 0 of 1130 port registers over
    pass drop/VSS 1.7579 % (at most 3), 12.3 mV at u_result.u_side_store.u_ram (118.72, 22.944)
    pass die_area_um2 42132 (at most 42132)
    pass number_rate_per_caster 250 (at least 250)
    pass bench_numbers_per_kcycle 500 (at least 500)

Two checks failed. The mutant check caught 25 of 30 in the general draw (26
needed), and its row was not yet on the pending list of this commit; run 9
works the survivors and lists them. The record check had no row for jce2, so
its figures were then recorded with ``--record``. Every other check passed,
with 0 DRC violations beyond the kit's stock markers, 64.0 mW on the workload
and 1.76% of IR drop (both *estimates*, from the SRAMs' typical-only view and
the specification's SRAM power).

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

The floorplan check compared all 187 west and 212 east pins with the release
centres, within 1 nm, and failed once on a copy of the release placement with
``west_data[5]`` one slot north.

jce rebuilt
-----------

In clean checkouts of commits 9b7ac23 and 5e4b739, each with an empty build
folder, ``make synth``, ``make final`` and ``make eco`` at 8 threads gave files
equal byte for byte to those of the release run (run 7, 479be07): the synthesized netlist (sha256 e7bbe729...),
the placed DEF, the routed DEF before and after the ECO, the final netlist and
the scan chain list. The GDS differs only in the dates that its library and
cell headers carry, and KLayout's ``strmcmp`` found the two layouts equal
both times.

Hand-off views and SRAM paths
-----------------------------

``make signoff`` also built the hand-off views of jce2 and the SRAM path
report. They are not judged in this issue, and the release bars were not run::

    Model check ss: largest difference -8.6 ps (west_inputs setup at west_desc[8]), tolerance 10 ps
    Model check tt: largest difference -6.7 ps (west_inputs setup at west_desc[8]), tolerance 10 ps
    Model check ff: largest difference -5.7 ps (west_inputs setup at west_desc[10]), tolerance 10 ps
    Trial: crossing net has 185.5 um on M6 across a 180.0 um block, longest piece at 116.816 um (reserved track k = 365), 0 violations
    Trial: crossing net has 238.5 um on M7 across a 234.1 um block, longest piece at 90.256 um (reserved track k = 282), 0 violations
    sram timing ss: worst setup 101.4 ps, worst hold 90.2 ps
    sram timing ff: worst setup 329.3 ps, worst hold 19.3 ps

The SS model differs from flat timing by 8.6 ps, within the 10 ps tolerance
but four times jce's 2.2 ps, which the release of jce2 should look at. The
SRAM figures are *estimates*.
