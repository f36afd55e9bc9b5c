Run 19: timing profile of jce2 at 855 ps
========================================

Before any RTL work for the grade ``jce2_fast``, we placed revision 2's jce2
netlist with ``REVISION`` in (the defines ``JCE_N_CASTERS=2`` and
``JCE_REVISION``) in jce2's floorplan at 855
ps, with the port budgets of the grade: west inputs 345 ps, west outputs 426
ps, east 385 ps. Synthesis at 855 ps gave 70,798 cells (70,019 at 943 ps) and
met its own estimate with 0 ps to spare. The placement ran twice from commit
06becc3, each with the flow's setup repair at placement and after
legalization:

- with RVT and LVT only (``make place LEVEL=jce2_fast FAST_VT="RVT LVT"``);
- with SLVT open to the repair (``FAST_VT="RVT LVT SLVT"``, the grade's
  setting).

``make timing-profile`` (``scripts/timing_profile.tcl``) then timed each
placed database at SS, with scan flops, clock gates, derates and the 28 ps
setup uncertainty in, ideal clocks, and wires estimated from the placement.
Every endpoint with less than 100 ps of slack is put in the first class whose
rule matches its path: paths from or to a port, then from or to an SRAM, then
by the unit of the endpoint register. A class with ``> +100`` has no endpoint
under 100 ps.

Results
-------

.. list-table:: Setup at placement, SS, 855 ps (ps)
   :header-rows: 1

   * - Class
     - RVT and LVT: failing, under +10, worst
     - with SLVT: failing, under +10, worst
     - Worst path with SLVT (or without, where it fails)
   * - west inputs
     - 1, 1, -2.0
     - 0, 0, +24.4
     - ``west_desc[17]`` to ``u_fetch.in_window_q`` (without SLVT ``west_desc[36]`` to ``u_fetch.unit_ok_q``)
   * - east inputs
     - 0, 0, +36.6
     - 0, 0, +51.1
     - ``east_val_ready`` to ``u_result.occupancy[6]``
   * - west outputs
     - 0, 0, +65.1
     - 0, 0, +61.3
     - ``u_fetch.column_error_q`` to ``west_desc_ready``
   * - east outputs
     - 0, 0, +88.9
     - 0, 0, > +100
     -
   * - SRAM reads
     - 0, 0, +55.5
     - 0, 0, > +100
     - (without SLVT the read of W0 into ``u_fetch.text_buffer``)
   * - SRAM writes
     - 0, 0, +85.3
     - 0, 0, > +100
     -
   * - escape loop
     - 0, 0, +22.6
     - 0, 0, +54.1
     - ``u_escape.beat2`` to ``u_escape.open_bad``
   * - compactor
     - 0, 0, +35.1
     - 0, 0, +73.3
     - ``u_compact.room`` to ``u_compact.readable``
   * - caster array and rounding
     - 1, 11, -3.7
     - 0, 0, +19.3
     - ``s2_digits`` to ``s3_octet_low`` in caster 0 (without SLVT ``s6_multiplier`` to ``acc_sum`` in caster 1)
   * - timestamp parser
     - 0, 2, +3.8
     - 0, 0, +26.7
     - ``u_fetch.time_head[0]`` to ``u_timestamp.fraction1``
   * - register file
     - 0, 0, +46.1
     - 0, 0, +64.5
     - ``u_window.tail_count`` to ``u_regs.xrdata[0]``
   * - fetch
     - 0, 0, +36.5
     - 0, 0, +62.1
     - ``u_fetch.held_offset`` to ``u_fetch.f1_job``
   * - window
     - 0, 0, +70.6
     - 0, 0, +29.7
     - ``u_window.head_ptr`` to ``u_window.ready_q``
   * - result store
     - 0, 0, +25.3
     - 0, 0, +37.4
     - ``u_result.out_valid`` to ``u_result.store_count[8]``

All told, RVT and LVT left two failing endpoints (WNS -3.7 ps, TNS -5.7 ps),
and SLVT none (WNS +19.3 ps) with 4,967 SLVT cells of 75,683 at placement.

Causes and choices
------------------

No class is worse than 43 ps (5% of the period) without SLVT, so none is an
RTL candidate by the 5% rule, and with SLVT and sizing every class is at
+19.3 ps or better, above the +10 ps that a class must reach at placement.
No class therefore goes to the RTL. For each class:

- West inputs (the descriptor check). The cone that is jce2's worst path, the
  carry-select sum of ``west_desc`` offset and length and its compare with the
  record count into ``in_window_q``, and the column lookup into ``unit_ok_q``,
  miss by 2 ps with RVT and LVT. Repair closes them with SLVT on the adder
  and compare cells. Fix: VT and sizing. The loop stays two cycles, and its
  flops keep their places near the descriptor pins.
- Caster array and rounding. The 64-bit multiply-accumulate (``s6`` into
  ``acc_sum`` and ``acc_carry``) and the digit stage carry the most endpoints
  under +10 ps without SLVT (11). Fix: VT and sizing. These are internal
  pipeline stages with no port or SRAM in them.
- Timestamp parser. The days-to-seconds product (``days3`` into
  ``seconds4``) is at +3.8 ps without SLVT. Fix: VT and sizing.
- SRAM reads. Sign-off's timer sees +55.5 ps on the read of W0 at placement,
  with ideal clocks. The project's SRAM path report, after the tree, is the
  figure that must reach 80 ps (``doc/design_review.rst``, row 50). Fix: VT
  and sizing on the logic behind the macro, judged on the routed layout.
- Every other class has 20 ps or more without SLVT, so its paths keep jce2's
  cells and places.

The placement's repair also gave SLVT to 12 scan flops, though the flow's
dont-use list bars SLVT registers: the repair's threshold swap does not
consult that list. ``flow/register_vt.tcl`` now takes any SLVT register or
clock cell back to LVT after each repair and marks it dont_touch.

Not checked in this run: hold, the clock tree and the routed wires. Those
come with the first layout of the grade.
