Runs
====

Each row is one run of the flow that decided something. Setup (WNS, TNS) is
in ps at the SS corner and hold at the FF corner, from the run's own reports.
Overflow counts the tracks over capacity at the end of global routing, which
the detailed router then cleared, and DRC the sign-off violations beyond the
kit's stock markers. Cells are the synthesized count. Cell area counts
standard cells and taps without the macros (11,236 um2): from synthesis in run
1, from the placement report in run 2 and from sign-off's cell_area_um2 in the
whole runs. A dash means the run did not reach that stage. Runs 1 to 7 are of
the level jce, runs 8 to 11 of the derivative jce2 (two casters), and runs 12
to 16 of both levels after revision 2, one row a level. Runs 17 and 18 are
of release 1.4 of jce2 (level jce2_rev), and run 18 also built jce and jce2
again. Runs 19 to 22 are of the grade jce2_fast (release 1.5, 855 ps), and
runs 21 and 22 also built jce, jce2 and jce2_rev again, with run 18's routed
DEFs byte for byte and its figures. Runs 23 to 28 are of release 1.6, the
repairs of the string path and the register crossing, at every level. Runs 24
to 26 were judged by the flow's final report and the utilization check alone. Runs 33
to 36 are of release 1.8, the string rate on beats of many strings, and run
33's WNS is that of placement. Runs 37 to 40 are of release 1.8 with the
strings that add no bytes mended, and runs 37 to 39 were judged by the
flow's final report and the utilization check alone, with the cells' area
from that check.
Run 19 is timed at placement, once without SLVT and once
with it. Run 14 is timed by the flow's own final report, since it ran only part
of the sign-off. At jce2_rev the overflow is that of the change's own global
route, which held every other wire, and the cells are those synthesized from
the patched RTL; the layout keeps 1.3's cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Die area (um2)
   * - ``r01_first_synthesis.rst``
     - e35b19e
     - synthesis
     - -95 (estimate)
     - -
     - -
     - -
     - -
     - 58,296
     - 7,867
     - -
   * - ``r02_placement.rst``
     - bd385c9
     - detailed placement
     - +28.4
     - 0
     - -
     - -
     - -
     - 57,501
     - 9,302
     - 38,616
   * - ``r03_first_signoff.rst``
     - 6fd50bc
     - whole sign-off
     - +34.1
     - 0
     - +12.5
     - 157
     - 0
     - 57,492
     - 9,463
     - 38,616
   * - ``r04_eco_signoff.rst``
     - 3ba0c31
     - whole sign-off after the clock trunk ECO
     - +34.1
     - 0
     - +12.5
     - 157
     - 0
     - 57,492
     - 9,463
     - 38,616
   * - ``r05_mutants.rst``
     - ebadc20
     - mutant check with patience 3
     - -
     - -
     - -
     - -
     - -
     - 57,492
     - -
     - -
   * - ``r06_fixed_pins.rst``
     - ebadc20
     - whole sign-off with the fixed pin plan
     - +35.2
     - 0
     - +11.8
     - 55
     - 0
     - 57,492
     - 9,471
     - 38,616
   * - ``r07_release.rst``
     - 479be07
     - release run, whole sign-off and release bars
     - +35.2
     - 0
     - +11.8
     - 55
     - 0
     - 57,492
     - 9,471
     - 38,616
   * - ``r08_jce2_first_pass.rst``
     - 6fee769
     - jce2: whole sign-off, first full pass
     - +33.4
     - 0
     - +9.4
     - 43
     - 0
     - 70,034
     - 11,200
     - 42,132
   * - ``r09_jce2_mutants.rst``
     - 9b7ac23
     - jce2: mutant check, survivors worked
     - -
     - -
     - -
     - -
     - -
     - 70,034
     - -
     - -
   * - ``r10_jce2_whole_run.rst``
     - 5e4b739
     - jce2: whole sign-off with its pending row and record
     - +33.4
     - 0
     - +9.4
     - 43
     - 0
     - 70,034
     - 11,200
     - 42,132
   * - ``r11_release_jce2.rst``
     - e71040a
     - jce2: release run of 1.1, with the release bars and jce rebuilt
     - +33.4
     - 0
     - +9.4
     - 43
     - 0
     - 70,034
     - 11,200
     - 42,132
   * - ``r12_revision2.rst``
     - 882acf8
     - jce: whole sign-off of revision 2
     - +27.3
     - 0
     - +12.4
     - 163
     - 0
     - 57,480
     - 9,293
     - 38,616
   * - ``r12_revision2.rst``
     - 882acf8
     - jce2: whole sign-off of revision 2
     - +19.9
     - 0
     - +8.4
     - 148
     - 0
     - 70,010
     - 11,173
     - 42,132
   * - ``r13_release_1_2.rst``
     - 42a9e8d
     - jce: release run of 1.2, SIGNOFF PASS with the release bars
     - +27.3
     - 0
     - +12.4
     - 163
     - 0
     - 57,480
     - 9,293
     - 38,616
   * - ``r13_release_1_2.rst``
     - 42a9e8d
     - jce2: release run of 1.2, SIGNOFF PASS with the release bars
     - +19.9
     - 0
     - +8.4
     - 148
     - 0
     - 70,010
     - 11,173
     - 42,132
   * - ``r14_release_1_3.rst``
     - ad35786, flow changes not committed
     - jce: spare cells, first stage, routed
     - +20.4
     - 0
     - +11.9
     - 140
     - 0
     - 57,480
     - -
     - 38,616
   * - ``r14_release_1_3.rst``
     - ad35786, flow changes not committed
     - jce2: spare cells, first stage, routed, part of the sign-off
     - +17.9
     - 0
     - +10.4
     - 166
     - 0
     - 70,010
     - -
     - 42,132
   * - ``r14_release_1_3.rst``
     - 6afedc4
     - jce: spare cells and the stitch moved, whole sign-off with --record, SIGNOFF PASS
     - +21.5
     - 0
     - +11.1
     - 192
     - 0
     - 57,480
     - 9,422
     - 38,616
   * - ``r14_release_1_3.rst``
     - 6afedc4
     - jce2: spare cells and the stitch moved, whole sign-off with --record, SIGNOFF PASS
     - +28.1
     - 0
     - +11.9
     - 16
     - 0
     - 70,010
     - 11,229
     - 42,132
   * - ``r14_release_1_3.rst``
     - f0c7c54
     - jce: release run of 1.3, SIGNOFF PASS with the release bars
     - +21.5
     - 0
     - +11.1
     - 192
     - 0
     - 57,480
     - 9,422
     - 38,616
   * - ``r14_release_1_3.rst``
     - f0c7c54
     - jce2: release run of 1.3, SIGNOFF PASS with the release bars
     - +28.1
     - 0
     - +11.9
     - 16
     - 0
     - 70,010
     - 11,229
     - 42,132
   * - ``r17_release_1_4.rst``
     - working tree, committed as c56f408 to 33789b0
     - jce2_rev: metal-only change on 1.3, whole sign-off with --record, SIGNOFF PASS
     - +29.0
     - 0
     - +11.9
     - 0
     - 0
     - 70,091
     - 11,229
     - 42,132
   * - ``r17_release_1_4.rst``
     - 489059a
     - jce: release 1.3 rebuilt in the release run of 1.4, SIGNOFF PASS
     - +21.5
     - 0
     - +11.1
     - 192
     - 0
     - 57,480
     - 9,422
     - 38,616
   * - ``r17_release_1_4.rst``
     - 489059a
     - jce2: release 1.3 rebuilt in the release run of 1.4, SIGNOFF PASS
     - +28.1
     - 0
     - +11.9
     - 16
     - 0
     - 70,010
     - 11,229
     - 42,132
   * - ``r17_release_1_4.rst``
     - 489059a
     - jce2_rev: release run of 1.4, SIGNOFF PASS with the release bars
     - +29.0
     - 0
     - +11.9
     - 0
     - 0
     - 70,091
     - 11,229
     - 42,132
   * - ``r19_jce2_fast_profile.rst``
     - 06becc3
     - jce2_fast: timing profile at placement, RVT and LVT, then with SLVT
     - -3.7, then +19.3
     - -5.7, then 0
     - -
     - -
     - -
     - 70,798
     - -
     - 42,132
   * - ``r20_release_1_5.rst``
     - df89d10
     - jce2_fast: trial with the record, SIGNOFF PASS
     - +35.0
     - 0
     - +5.8
     - 51
     - 0
     - 70,789
     - 11,338
     - 42,132
   * - ``r20_release_1_5.rst``
     - 956f750
     - jce2_fast: first release run of 1.5, SIGNOFF PASS; the release bars
       gave no verdict before the machine was replaced
     - +35.0
     - 0
     - +5.8
     - 51
     - 0
     - 70,789
     - 11,338
     - 42,132
   * - ``r20_release_1_5.rst``
     - a0a5623
     - jce2_fast: release run of 1.5, SIGNOFF PASS with the release bars
     - +35.0
     - 0
     - +5.8
     - 51
     - 0
     - 70,789
     - 11,338
     - 42,132
   * - ``r23_release_1_6.rst``
     - 51111ae
     - jce2_rev: trial of the padding and crossing repairs, whole sign-off, SIGNOFF FAIL on frozen (an address net's M5 jog removed) and record
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - 42,132
   * - ``r23_release_1_6.rst``
     - c656aef
     - jce and jce2_fast: routed, utilization 57.47% and 57.24%, over the own check's 57%
     - +19.4 (jce)
     - 0
     - +12.5 (jce)
     - -
     - -
     - -
     - 9,764 (jce)
     - 38,616
   * - ``r23_release_1_6.rst``
     - 1add250
     - jce: routed after the clock trunk ECO's keep-out repair, utilization 56.68%; sign-off of jce and jce2 failed only the steady rate of one stream and record
     - +17.7
     - 0
     - +7.5
     - -
     - 0
     - -
     - 9,473
     - 38,616
   * - ``r23_release_1_6.rst``
     - 9de6d2e
     - jce and jce2_fast: routed, utilization 57.03% and 57.31%, over 57%
     - +18.7 (jce)
     - 0
     - +0.7 (jce)
     - -
     - -
     - -
     - 9,602 (jce)
     - 38,616
   * - ``r23_release_1_6.rst``
     - 657e4e0
     - jce: whole sign-off with --record, SIGNOFF PASS
     - +29.2
     - 0
     - +5.1
     - 125
     - 0
     - 58,410
     - 9,512
     - 38,616
   * - ``r23_release_1_6.rst``
     - 657e4e0
     - jce2: whole sign-off with --record, SIGNOFF PASS
     - +20.6
     - 0
     - +12.5
     - 184
     - 0
     - 70,115
     - 11,385
     - 42,132
   * - ``r23_release_1_6.rst``
     - 657e4e0
     - jce2_fast: whole sign-off with --record, SIGNOFF PASS
     - +12.2
     - 0
     - +2.4
     - 362
     - 0
     - 72,059
     - 11,480
     - 42,132
   * - ``r23_release_1_6.rst``
     - dc7f6fa
     - jce2_rev: metal-only change on jce2 1.6, whole sign-off with --record, SIGNOFF FAIL on frozen (V4, M5), pending
     - +20.6
     - 0
     - +12.5
     - -
     - 0
     - 70,259
     - 11,385
     - 42,132
   * - ``r23_release_1_6.rst``
     - c01fa37
     - jce: release run of 1.6, SIGNOFF PASS, run 27's DEF byte for byte
     - +29.2
     - 0
     - +5.1
     - 125
     - 0
     - 58,410
     - 9,512
     - 38,616
   * - ``r23_release_1_6.rst``
     - c01fa37
     - jce2: release run of 1.6, SIGNOFF PASS, run 27's DEF byte for byte
     - +20.6
     - 0
     - +12.5
     - 184
     - 0
     - 70,115
     - 11,385
     - 42,132
   * - ``r23_release_1_6.rst``
     - c01fa37
     - jce2_fast: release run of 1.6, SIGNOFF PASS, run 27's DEF byte for byte
     - +12.2
     - 0
     - +2.4
     - 362
     - 0
     - 72,059
     - 11,480
     - 42,132
   * - ``r33_release_1_8.rst``
     - eafe73f
     - run 33, jce: placement, stopped at the clock tree
     - -285.5
     - -
     - -
     - -
     - -
     - 64,557
     - -
     - 38,616
   * - ``r33_release_1_8.rst``
     - 6d68cf8
     - run 34, jce: sign-off, FAIL (hold into P0, record), utilization 60.42%
     - +24.7
     - 0
     - -1.9
     - -
     - 0
     - 64,548
     - 10,853
     - 38,616
   * - ``r33_release_1_8.rst``
     - b27cffd
     - run 36, jce: clean checkout, SIGNOFF PASS, utilization 60.76% (FAIL)
     - +10.9
     - 0
     - +13.1
     - 263
     - 0
     - 64,923
     - 10,977
     - 38,616
   * - ``r33_release_1_8.rst``
     - b27cffd
     - run 36, jce2: clean checkout, SIGNOFF PASS, utilization 59.98% (FAIL)
     - +15.9
     - 0
     - +9.7
     - 47
     - 0
     - 77,317
     - 12,745
     - 42,132
   * - ``r33_release_1_8.rst``
     - b27cffd
     - run 36, jce2_fast: clean checkout, SIGNOFF PASS, utilization 60.19% (FAIL)
     - +9.8
     - 0
     - +8.7
     - 45
     - 0
     - 78,210
     - 12,831
     - 42,132
   * - ``r37_release_1_8_voids.rst``
     - 540a000
     - run 37, jce: routed, smaller string path, utilization 60.75% (FAIL)
     - +10.4
     - 0
     - +10.4
     - 198
     - 0
     - 66,717
     - 10,974
     - 38,616
   * - ``r37_release_1_8_voids.rst``
     - 00f51a1
     - run 38, jce: routed, the same RTL at high effort, utilization 60.47% (FAIL)
     - +12.6
     - 0
     - +13.0
     - 227
     - 0
     - 64,745
     - 10,869
     - 38,616
   * - ``r37_release_1_8_voids.rst``
     - 88d12f9
     - run 39, jce: routed, four records and six-beat skid, utilization 61.06% (FAIL)
     - +16.5
     - 0
     - +7.3
     - 165
     - 0
     - 65,595
     - 11,087
     - 38,616
   * - ``r37_release_1_8_voids.rst``
     - 1161ba3
     - run 40, jce: clean checkout, SIGNOFF PASS, utilization 61.14% (FAIL)
     - +20.4
     - 0
     - +6.9
     - 153
     - 0
     - 66,000
     - 11,118
     - 38,616
   * - ``r37_release_1_8_voids.rst``
     - 1161ba3
     - run 40, jce2: clean checkout, SIGNOFF PASS, utilization 60.85% (FAIL)
     - +17.7
     - 0
     - +13.3
     - 64
     - 0
     - 80,113
     - 13,094
     - 42,132
   * - ``r37_release_1_8_voids.rst``
     - 1161ba3
     - run 40, jce2_fast: clean checkout, SIGNOFF PASS, utilization 60.34% (FAIL)
     - +26.6
     - 0
     - +12.2
     - 56
     - 0
     - 77,742
     - 12,892
     - 42,132
