Lightship-JCE integration notes
===============================

Lightship-JCE (level ``jce``, cell ``jce_top``) is the JSON string-unescape and
type-cast engine that sits behind each of the chip's eight tokenizers. It is a
flat ASAP7 block with nine SRAM macros inside, closed at 943 ps at the SS
corner (0.63 V, 100 C). Record bytes and descriptors come in on the west edge,
decoded strings and values leave on the east edge, and the host reaches the
registers through a four-phase port on the north edge. The ports and protocols
are in the interface page. This page covers what the chip needs to place,
power, time and test the block.

Unless a section says otherwise, the figures on this page describe release 1.0
of jce. They come from run 7, the release run of commit 479be07 (``make
signoff`` in a clean checkout with an empty build folder), or from the hand-off
views that the same run built from its final layout
(``build/flow-eco/final.def``). Derivative jce2 gives the figures of release
1.1, Release 1.2 (revision 2) gives every figure of both levels that moved
in release 1.2, and Release 1.3 (spare cells) those that moved in release 1.3.
Release 1.4 of jce2 (metal-only change) covers the ``REVISION`` register that
release 1.4 adds at jce2 by new masks of M1 to M4 and V1 to V3 only. Release
1.7 of jce2_rev gives what changes when that register is made again on
jce2's release 1.6.
Each table names its source.

Views
-----

``make handoff`` builds the views from the final layout into
``build/handoff/``, one make target for each. The logs and checks go to
``build/handoff/views/``, and any target fails when an input is missing or its
tool stops with an error. The files are listed in the release note
(``release.rst``).

Each timing model is written in a session that has only its own corner's
libraries loaded. With several corners loaded, a model can pick up the slow
corner's clock-to-output, which hides hold misses at the top. The models are
written from ``jce_func.sdc`` without its ``set_driving_cell`` lines, because
the model would otherwise count the input driver into every arc. The chip
applies its own drivers. The SPEF files come from OpenROAD's extractor with the
platform's rules, as sign-off extracts them. The kit has one set of extraction
rules, so the three SPEF files carry the same values.

The project's SDC files place the port budgets through a helper of the sign-off
command. The hand-off copies of ``jce_func.sdc`` and ``jce_shift.sdc`` are read
on the final layout at SS and written out again with every budget as a plain
number, so a chip flow needs no helper. Each budget is tied to the clock pin of
one reference register, whose clock arrival is the nearest to the mean arrival
at the port registers (see Clocks).

The make target also checks each model against flat timing of the block at
its corner (see Port timing), checks every abstract pin against the layout, and
traces every scan chain of the description through the final layout.

Outline
-------

.. list-table:: Outline of run 7
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 172.314 by 224.100 um (38,616 um2), origin at the lower left corner
   * - Core
     - 167.994 by 219.780 um, inset 2.16 um on every side
   * - Cells
     - 64,520 placed cells, 9,471 um2 of standard cells, 56.68% utilization
   * - Routing layers
     - M2 to M7 for signals, M8 and M9 for power only

The SRAMs stand in four columns from the south edge of the core. Their pins
are on one long edge (M4), and each is turned to face its logic. FN is the
macro mirrored about its vertical axis. A 256x128 macro is 16.72 by 84 um and a
256x64 macro is 16.72 by 42 um.

.. list-table:: SRAM macros of run 7 (lower left corner in um)
   :header-rows: 1

   * - Instance
     - Macro
     - x
     - y
     - Orientation
   * - ``u_window.u_w0.u_ram``
     - ``fakeram_256x128``
     - 18.152
     - 2.160
     - FN
   * - ``u_window.u_w1.u_ram``
     - ``fakeram_256x128``
     - 18.152
     - 86.352
     - FN
   * - ``u_pow5_table.u_p0.u_ram``
     - ``fakeram_256x128``
     - 52.856
     - 2.160
     - FN
   * - ``u_pow5_table.u_p1.u_ram``
     - ``fakeram_256x128``
     - 52.856
     - 86.352
     - FN
   * - ``u_result.u_side_store.u_ram``
     - ``fakeram_256x64``
     - 102.680
     - 2.160
     - FN
   * - ``u_result.u_value_store.u_ram``
     - ``fakeram_256x64``
     - 102.680
     - 44.352
     - FN
   * - ``u_pow5_table.u_p2.u_ram``
     - ``fakeram_256x128``
     - 102.672
     - 86.544
     - N
   * - ``u_compact.u_o0.u_ram``
     - ``fakeram_256x128``
     - 137.424
     - 2.160
     - N
   * - ``u_compact.u_o1.u_ram``
     - ``fakeram_256x128``
     - 137.424
     - 86.352
     - N

The chip sees none of this inside the abstract, which is its keep-out. It
obstructs the whole outline on every layer from M1 to M9, apart from the
openings of the reserved M6 and M7 tracks (see Reserved tracks). The chip can
therefore place nothing over the block, route across it only on those tracks,
and reach its supply only through the M9 straps, which are the ``VDD`` and
``VSS`` pins.

Pins
----

Signal pins sit on three edges, on M4 along the west and east edges and on M5
along the north edge. The south edge has none. ``flow/pins.tcl`` places every
signal pin itself and fixes it before the flow's pin placer runs. The
floorplan check (``scripts/check_floorplan.tcl``, part of ``make ci`` and
``make signoff``) holds each group to its edge, layer, order, span and pitch,
and passed every group in run 7. The pins are part of the block's contract and
will not move in a later ECO or derivative.

Each interface is one contiguous group on its edge. Bus bits run in ascending
order, bit 0 at the south end of the west and east edges and at the west end of
the north edge, with the handshake and control pins together at one end. West
and east pins stand on every sixth M4 track (0.288 um) and north pins on every
eighth M5 track (0.384 um), centred on their tracks. The specification's
Floorplan section gives the reasons for each group's place. Exact positions are
in ``jce_top.lef``.

The table is generated by ``flow/handoff/pin_table.py --rst`` from the release
run's final DEF. Spans count pin centres in um along the edge, from the south
on the west and east edges and from the west on the north edge. First and last
name the pins at the two ends of the span, and an ascending order means that
every bus in the group runs from bit 0 upwards.

.. list-table:: Signal pins of run 7
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Pins
     - First
     - Last
     - Order
     - Span (um)
   * - ``west_data``
     - west
     - M4
     - 136
     - ``west_data[0]``
     - ``west_data_ready``
     - ascending
     - 131.340 to 170.220
   * - ``west_desc``
     - west
     - M4
     - 51
     - ``west_desc_valid``
     - ``west_desc[47]``
     - ascending
     - 171.660 to 186.060
   * - ``scan_in``
     - north
     - M5
     - 16
     - ``scan_in[0]``
     - ``scan_in[15]``
     - ascending
     - 69.900 to 75.660
   * - ``scan_out``
     - north
     - M5
     - 16
     - ``scan_out[0]``
     - ``scan_out[15]``
     - ascending
     - 76.044 to 81.804
   * - ``scan_en``, ``scan_mode``
     - north
     - M5
     - 2
     - ``scan_en``
     - ``scan_mode``
     - -
     - 82.188 to 82.572
   * - ``core_clk``
     - north
     - M5
     - 1
     - ``core_clk``
     - ``core_clk``
     - -
     - 86.028
   * - resets
     - north
     - M5
     - 2
     - ``core_rst_n``
     - ``reg_rst_n``
     - -
     - 86.412 to 103.308
   * - ``reg_clk``
     - north
     - M5
     - 1
     - ``reg_clk``
     - ``reg_clk``
     - -
     - 102.924
   * - register port
     - north
     - M5
     - 75
     - ``reg_req``
     - ``reg_rdata[31]``
     - ascending
     - 103.692 to 132.108
   * - ``east_val``
     - east
     - M4
     - 82
     - ``east_val_data[0]``
     - ``east_val_ready``
     - ascending
     - 62.796 to 86.124
   * - ``east_str``
     - east
     - M4
     - 130
     - ``east_str_data[0]``
     - ``east_str_ready``
     - ascending
     - 87.564 to 124.716

The script lists the two resets as one group, but they stand apart.
``core_rst_n`` takes the slot after ``core_clk`` (86.412 um), and ``reg_rst_n``
the slot after ``reg_clk`` (103.308 um) at the head of the register port, which
goes on with ``reg_req``, ``reg_write`` and ``reg_ack``, then ``reg_addr``,
``reg_wdata`` and ``reg_rdata``. The record, value and string groups end with
their handshakes at the north end, and the descriptor group starts with its
handshakes at the south end. For example ``west_data_ready`` is at 170.220 um and
``west_desc_valid`` at 171.660 um, on either side of the gap between the two
west groups.

The table can be printed from any layout::

    python3 flow/handoff/pin_table.py --rst --title "Signal pins of run N" build/flow-eco/final.def

Without ``--rst`` it prints a plain table with the groups that share a span,
and ``--by-port`` gives one row for each port name.

Reserved tracks
---------------

Every fifth track of M6 and M7, counted from the die origin, is left free for
the chip's cross-engine buses. Both layers have a 0.064 um track pitch, so the
reserved tracks repeat every 0.320 um, starting at 0.016 um from the origin.
Inside the block, routing blockages cover them and the power grid avoids them.
Between two reserved tracks only minimum-width (0.032 um) wires fit.

.. list-table:: Reserved tracks of run 7
   :header-rows: 1

   * - Layer
     - Direction
     - Centres (um from the die origin)
     - Tracks
   * - M6
     - horizontal
     - y = 0.016 + 0.320 k
     - 701 (k = 0 to 700)
   * - M7
     - vertical
     - x = 0.016 + 0.320 k
     - 539 (k = 0 to 538)

In the abstract, the M6 and M7 obstructions leave an opening of 0.048 um on
either side of each reserved centre. That is one 0.032 um wire plus the
layer's 0.032 um spacing on both sides, so a chip wire of minimum width on a
reserved track is legal against the block. The M6 and M7 obstructions carry
``DESIGNRULEWIDTH 0.032``, because the strips between the openings are wide and
a router would otherwise hold the chip's wires at the wide-wire spacing, which
closes the openings. The LEF repeats the rule in a comment above the macro,
and ``jce_top_reserved_tracks.txt`` lists every track by its index on the
layer's grid, for example::

    # layer direction track centre open_from open_to
    M6 horizontal 5 0.336 0.288 0.384

The openings meet the chip's reserved tracks only when the block is placed
unrotated (R0) with its origin at a multiple of 0.320 um in x and y from the
chip's origin. This assumes that the chip's M6 and M7 tracks start at 0.016 um,
as the platform makes them, and that the chip reserves every fifth track from
track 0. A mirrored copy of this outline has its openings off that grid.

``make handoff-trial`` places the abstract in a small chip-level layout, at
(9.6, 0) in a die of the block's height for M6 and at (0, 9.6) in a die of its
width for M7, and routes one net between buffers on either side. The net can
only cross the block through an opening. The trial fails on any router
violation, and when the longest piece of the net on the layer is not on a
reserved centre.

.. list-table:: Routing trial on the abstract of run 7
   :header-rows: 1

   * - Layer
     - Wire on the layer
     - Crossing at
     - Reserved track
     - Violations
   * - M6
     - 177.7 um across the 172.3 um block
     - y = 111.696 um
     - k = 349
     - 0
   * - M7
     - 228.5 um across the 224.1 um block
     - x = 86.096 um
     - k = 269
     - 0

On an abstract without its M6 and M7 obstructions both nets cross off the
reserved grid, and the trial fails. The abstract step also fails if any wire,
via, strap or pin of the block reaches into an opening.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Uncertainty (setup, hold)
     - Loads
   * - ``core_clk``
     - 943 ps
     - 5 ns
     - 28 ps, 8 ps
     - every register but the register port's handshake, and all nine SRAMs
   * - ``reg_clk``
     - 4 ns
     - 5 ns
     - 120 ps, 8 ps
     - the register port's handshake flops near the north edge

The two clocks are asynchronous. The register port's request and acknowledge
cross through two-flop synchronizers, and the address, data and read data that
they qualify are held while they cross. The constraints bound every path
between the clocks to one core cycle (``set_max_delay 943 -ignore_clock_latency``)
and drop hold between them. The chip can therefore derive the two clocks from
any sources, with no phase relation.

The ``core_clk`` trunk starts at its pin in the middle of the north edge and
runs on M6 and M7. Each model carries the block's clock tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin. These
are nominal delays, from the pin to the earliest and the latest sink of any
kind, the SRAM clock pins included. The other columns give the arrival at the
port registers, which launch and capture every port path, from flat timing
with the block's on-chip derates (0.95 early, 1.05 late). The spread is the
late end less the early end. All are for an ideal edge at the clock pin, and
the model's tables give the latency for a real input slew.

.. list-table:: Clock latency in ps, hand-off views of run 7
   :header-rows: 1

   * - Clock
     - Corner
     - Model, min to max tree path
     - Port registers, early to late
     - Spread
     - Port registers, mean
   * - ``core_clk``
     - SS
     - 178.0 to 234.8
     - 173.7 to 236.1
     - 62.4
     - 201.6
   * - ``core_clk``
     - TT
     - 130.8 to 184.9
     - 132.1 to 186.5
     - 54.4
     - 155.3
   * - ``core_clk``
     - FF
     - 104.2 to 156.8
     - 109.9 to 159.4
     - 49.5
     - 129.7
   * - ``reg_clk``
     - SS
     - 44.0 to 49.2
     - 41.8 to 51.7
     - 9.9
     - 46.8
   * - ``reg_clk``
     - TT
     - 33.6 to 37.6
     - 31.9 to 39.4
     - 7.5
     - 35.8
   * - ``reg_clk``
     - FF
     - 28.0 to 31.3
     - 26.6 to 32.8
     - 6.2
     - 29.8

The mean is taken over 351 port registers on ``core_clk`` and 75 on
``reg_clk``. The derates alone move the early and the late ends apart by 10% of
the latency, about 20 ps of the 62.4 ps spread for ``core_clk`` at SS. Sign-off
measured a port skew of 23.0 ps and a clock skew of 41.1 ps in run 7.

The port budgets below count from the mean arrival at the port registers. So
the chip must balance the registers that face the block's ports to its own
arrival at the block's clock pin plus that mean, for example 201.6 ps later
than the pin for ``core_clk`` at SS. A chip tree balanced to the pin itself
would clock the block's port registers about 200 ps after the chip's own,
which the block's outputs lose in setup and its inputs in hold. The hand-off
SDC files tie the budgets to the clock pin of the register whose arrival is the
nearest to that mean, so a flat chip analysis with ``jce_top.v`` and the SPEF
needs no helper.

.. list-table:: Reference registers of the hand-off SDC, run 7
   :header-rows: 1

   * - Clock
     - ``jce_func.sdc``
     - ``jce_shift.sdc``
   * - ``core_clk``
     - ``u_fetch.text_column[1][1]$_DFFE_PP_``
     - ``u_fetch.pending[1][61]$_DFFE_PP_``
   * - ``reg_clk``
     - ``u_reg_port.wdata_q[17]$_DFF_P_``
     - ``u_reg_port.wdata_q[17]$_DFF_P_``

The SRAMs' clock pins are hung on the register tree slightly ahead of the flops
that drive them, because their typical-only timing model asks 50 ps of hold at
every corner. ``make sram-timing`` reports the late clock arrival at each SRAM
and the worst slack of the paths into and out of the SRAMs, one corner at a
time, from the hand-off SPEF. The SRAMs' timing comes from their typical view,
so every figure of the report is an estimate.

The report times the block with the project's constraints, which put a
``BUFx4_ASAP7_75t_R`` driver on the clock pin. That driver adds about 46 ps to
every arrival at SS, so the SRAM arrivals must not be compared with the
ideal-edge figures above. At the reference register
``u_fetch.text_column[1][1]$_DFFE_PP_``, for example, the late arrival at SS
on the views of run 7 is 263.0 ps with the driver and 217.2 ps without it.

.. list-table:: SRAM clock arrival and slack in ps, run 7 (estimates)
   :header-rows: 1

   * - Corner
     - Clock arrival, earliest to latest SRAM
     - Worst setup
     - Worst hold
   * - SS
     - 238.9 (``u_window.u_w0``) to 275.8 (``u_result.u_side_store``)
     - 105.6
     - 80.5
   * - TT
     - 171.1 (``u_compact.u_o1``) to 207.6 (``u_result.u_side_store``)
     - 272.7
     - 37.5
   * - FF
     - 132.5 (``u_compact.u_o1``) to 169.9 (``u_result.u_side_store``)
     - 361.8
     - 13.7

Resets
------

Both resets are active low and may be asserted asynchronously. Each passes
through a two-flop synchronizer in its own clock domain and then acts through
the flops' D inputs, because ASAP7's scan flops have no asynchronous reset.
So both clocks must run while their resets are asserted.

The chip must keep this order:

1. At power-up, assert ``core_rst_n`` and ``reg_rst_n`` together.
2. Hold ``reg_rst_n`` for at least four ``reg_clk`` cycles, and keep
   ``core_rst_n`` asserted until then. Otherwise the core can leave reset while
   the register port's request flop still holds its power-up value, and perform
   an access that no host made.
3. Hold ``core_rst_n`` for at least four ``core_clk`` cycles, then release it.

A reset takes effect two or three cycles after its pin falls, and the logic
leaves reset two or three cycles after the pin rises. Later, either reset may
be asserted alone. The interface page lists what each one clears. In test mode
(``scan_mode`` = 1) the synchronizers are bypassed, as described under Test.

Port timing
-----------

The port delays count from the mean clock arrival at the block's port
registers, not from the clock pin. The constraints assume that every port is
driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The port registers on
all three edges sit on branches balanced against each other. They are ungated,
except ``east_str_valid`` and the output entries that drive ``east_str_data``,
which run on the string path's gated clock behind ``u_string_gate``. Its enable
includes the compactor's busy flag, so the gate is open while a beat is
offered.
Times are in ps from the launching or capturing edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Inputs arrive (max, min)
     - Outputs required before the edge (max, min)
   * - ``west_*``
     - ``core_clk``
     - 380, 0
     - 470, 0
   * - ``east_*``
     - ``core_clk``
     - 425, 0
     - 425, 0
   * - ``reg_*``
     - ``reg_clk``
     - 2000, 0
     - 2000, 0
   * - ``scan_in``, ``scan_out`` in shift (0 to 14, 15)
     - ``core_clk``, ``reg_clk``
     - 2000, 0
     - 2000, 0
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``core_clk``, ``reg_clk``
     - 0, bounded to 943
     - 0, bounded to 943
   * - ``core_rst_n``, ``reg_rst_n``
     - own clock
     - bounded to 943 (functional) or 3000 (shift), no hold check
     -

``scan_en`` and ``scan_mode`` are held at 0 in functional mode and at 1 in
shift, by case analysis in the constraints. The timing models cover the
functional mode. Shift timing at the chip must use the netlist, the SPEF and
``jce_shift.sdc``.

The models' setup and hold values already hold the block's derates, while
their delay arcs (clock to output and the clock tree paths) are nominal. The
chip's derates must therefore apply to the model cell as to any other cell.
With the block's own 0.95 and 1.05 on the model, its clock-to-output matches
flat timing. Without them the late clock-to-output comes out about 5% short
and the early one about 5% long, which is optimistic both ways.

``make handoff`` checks each model against the block. For each corner, one
session times the netlist with that corner's SPEF and the view constraints,
and another times a small wrapper around the model with the same clocks, loads
and derates. Both time each port against its own clock's edge at the clock
pin, with zero port delays and no uncertainty, so that slack reads as setup,
hold and clock-to-output. Paths between the two clocks are crossings and are
left out. The check fails when a group has no figure on either side, when a
line of the flat figures cannot be read, or when any port differs by more
than 10 ps. A model from the wrong corner misses by far more than that. On the
hand-off views of run 7, the FF model checked at SS failed in all 12 groups, by
up to 230.3 ps (``west_desc_ready``, late clock-to-output).

The check runs at two points. At the first, every input switches with zero
slew. The corrected input checks are set at that point (see Derivative jce2,
Timing model and abstract), so there they only meet the flat timing they were
taken from. At the second point, both sides give every functional input (west,
east and register port) one input transition, the largest slew that the
functional driving cell (``BUFx4_ASAP7_75t_R``) gives at a west or east input
of the flat block at that corner. The clock ports stay ideal, and the outputs
keep their 5 fF load. The slew is measured in a session of its own, because a
driving cell cannot be taken off a port again and would hide the transition.
It is written with the range it was taken from to
``views/input_transition_ss.txt`` (and ``_tt``, ``_ff``), and the second
point's table to ``views/model_check_ss_slew.txt``. The tolerance is the same,
and ``make handoff`` fails when either point fails. The driver's slew is
smallest at FF, where it moves the input checks by less than the tolerance. A
model that ignored the input slew altogether would therefore still pass there,
and only the SS and TT points would catch it.

The table gives the worst port of each group at each corner, flat timing
first and the model second. Setup, hold and the late clock-to-output are the
largest over the group, and the early clock-to-output the smallest.

.. list-table:: Models against flat timing in ps (flat / model), hand-off views of run 7
   :header-rows: 1

   * - Group
     - Figure
     - SS
     - TT
     - FF
   * - west inputs (185)
     - setup
     - 244.5 / 245.3
     - 166.6 / 166.6
     - 124.9 / 124.9
   * - west inputs
     - hold
     - 138.4 / 138.4
     - 107.8 / 107.8
     - 98.5 / 98.5
   * - west outputs (2)
     - clock to output, late
     - 567.8 / 568.3
     - 417.4 / 417.5
     - 337.0 / 337.4
   * - west outputs
     - clock to output, early
     - 338.3 / 338.3
     - 253.7 / 253.6
     - 204.3 / 204.2
   * - east inputs (2)
     - setup
     - 157.2 / 157.2
     - 97.0 / 97.0
     - 66.6 / 66.6
   * - east inputs
     - hold
     - 118.8 / 118.8
     - 97.2 / 97.2
     - 87.6 / 87.6
   * - east outputs (210)
     - clock to output, late
     - 505.2 / 505.6
     - 367.7 / 368.1
     - 294.0 / 294.3
   * - east outputs
     - clock to output, early
     - 317.3 / 317.3
     - 228.9 / 228.9
     - 179.5 / 179.5
   * - register inputs (42)
     - setup
     - 55.7 / 55.7
     - 32.6 / 32.6
     - 21.5 / 21.5
   * - register inputs
     - hold
     - 6.0 / 6.0
     - 11.6 / 11.6
     - 12.9 / 12.9
   * - register outputs (33)
     - clock to output, late
     - 243.3 / 243.6
     - 164.0 / 164.2
     - 119.8 / 120.0
   * - register outputs
     - clock to output, early
     - 180.1 / 180.1
     - 124.8 / 124.8
     - 93.4 / 93.4
   * - largest difference at one port
     - model less flat
     - -2.2 (setup, ``west_desc[8]``)
     - -0.8 (setup, ``west_desc[10]``)
     - -0.5 (setup, ``west_desc[11]``)

In release 1.0's models every port differs by less than 1 ps, apart from nine
descriptor bits at SS (``west_desc[7]`` to ``[10]`` and ``[23]`` to ``[27]``),
whose setup the model gives 0.9 to 2.2 ps short. Their worst paths pass a full
adder's ``CON`` to ``SN`` arc, which the model builder does not follow (see
Derivative jce2, Timing model and abstract). From release 1.1 the view script
raises such checks to flat timing. jce's views rebuilt with it from the same
layout in run 11 differ from flat timing by at most 0.9 ps at SS, 0.5 ps at TT
and 0.4 ps at FF, all on the pessimistic side. A chip that keeps release 1.0's
models should keep 2.2 ps of setup margin on ``west_desc`` at SS.

On the hand-off views of run 7, no timed path from or to a port passes an SRAM
pin, at SS, TT or FF. The port arcs above therefore do not rest on the SRAMs'
typical-only view, and are not estimates.

The models leave out the constraints' exceptions that name a ``-to`` or
``-through`` point (the bound on the scan outputs and the exceptions between
the two clocks), which can make them tighter than the block there. Where the
chip's hold margin at a port is only a few picoseconds, check it flat with
``jce_top.v`` and the SPEF.

Power
-----

The block is fed from bumps on M9. Its grid has M1 and M2 rails, M5 straps
joined to the SRAMs' M4 supply pins, single-track M6 and M7 straps between the
reserved tracks, and a mesh of 1.2 um straps on M8 (horizontal) and M9
(vertical). VDD and VSS straps alternate, with each rail's straps 5 um apart.
The 34 VDD and 35 VSS straps on M9 are the supply pins of the abstract.

The IR drop analysis assumed bumps on a 50 um grid for each rail, with VSS
offset from VDD by half a pitch in both directions and a 16 um pad. Each bump
feeds the three M9 straps of its rail under its pad, which gives 36 feed
points for each rail (``[power]`` sources in ``signoff/jce.toml``, written by
``flow/bumps.tcl``). The chip's bumps must stand on this pattern, or the drop
figures below no longer hold.

.. list-table:: Bump centres assumed by run 7 (um)
   :header-rows: 1

   * - Rail
     - x
     - y
     - Bumps
   * - VDD
     - 25, 75, 125
     - 25, 75, 125, 175
     - 12
   * - VSS
     - 50, 100, 150
     - 50, 100, 150, 200
     - 12

The chip's static drop limit of 3% covers the whole path from the bumps to the
cells, and the drop in the chip's grid and package down to the block's bumps
adds to the block's own. So the chip's grid above the block may drop only 3%
less the block's own drop on each rail, which leaves it less on VSS than on
VDD.

Sign-off computes power and drop at the typical corner, from the activity of
the workload test. The leakage at SS comes from the model check of the SS
views. The SRAMs' power rests only on their typical Liberty view and the
specification's macro figures, so every power and drop figure is an estimate.

.. list-table:: Power and drop, run 7 (estimates)
   :header-rows: 1

   * - Figure
     - Corner
     - Value
   * - Power of the workload test
     - TT
     - 62.6 mW, of which 47.5 mW in the SRAMs
   * - Static IR drop at the bumps above
     - TT
     - VDD 0.98% (6.9 mV), VSS 1.72% (12.0 mV)
   * - Drop left to the chip's grid, within 3%
     - TT
     - VDD 2.02% (14.1 mV), VSS 1.28% (9.0 mV)
   * - Leakage
     - TT
     - 1.19 mW
   * - Leakage
     - SS
     - 1.41 mW, of which 1.16 mW in the SRAMs

No cell of the layout is SLVT (0 of 64,520 placed cells in run 7, against a
limit of 32%).

Test
----

Every flop is scanned, into 16 chains. Chains 0 to 14 are on ``core_clk`` and
take vertical strips of the core, and chain 15 holds the ``reg_clk`` flops.
The flops are ASAP7 ``SDFH`` cells with only a QN output, so every stage
inverts, and a bit shifted in reaches ``scan_out`` inverted when the chain
length is odd. No chain ends on a synchronizer's first stage.

.. list-table:: Scan chains of run 7
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Inverting
   * - 0, 2, 5, 7, 10, 12
     - ``core_clk``
     - 703
     - yes
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - ``core_clk``
     - 704
     - no
   * - 15
     - ``reg_clk``
     - 122
     - no

That is 10,676 flops. The longest chain takes 704 shift cycles, so at 200 MHz
(5 ns) a pattern with load and unload overlapped takes 705 cycles, or
3.525 us.

Shift runs with ``scan_en`` and ``scan_mode`` at 1, ``core_clk`` and
``reg_clk`` in phase at 5 ns, ``scan_in`` changed and ``scan_out`` sampled on
the falling edge, with both resets held at 1. These are the settings of the
scan shift simulation, which shifted every chain of the final netlist of run 7
for 832 cycles with no wrong bit. In test mode ``scan_mode`` bypasses the reset
synchronizers, so ``core_rst_n`` and ``reg_rst_n`` reach their domain's reset
logic straight from the pins. A reset pin that is low at a capture edge
(``scan_en`` at 0) resets its domain at that edge, with no two-cycle delay.
The constraints bound the reset pins to 3 ns in shift mode, which leaves the
tester 2 ns of each 5 ns cycle. Every clock gate's test enable is ``scan_en``,
so gated registers shift too.

``scan_chains.txt`` starts with comment lines that name its generator and the
shift settings, then has a ``chain`` line for each chain (number, clock,
length, scan input, scan output, and whether the chain inverts overall), each
followed by one line per flop with its position from ``scan_in``, its instance
and its cell::

    chain 0 core_clk 703 scan_in[0] scan_out[0] yes
      0 u_window.skid_data\[3\]\[110\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R
      1 u_window.skid_data\[1\]\[110\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R

The hand-off copy is traced through the final layout, so its cells are those
after timing repair, and an inverter left between two stages would count in
the inversion.

Derivative jce2
---------------

The level ``jce2`` builds the same RTL with two casters (``N_CASTERS`` = 2),
which gives the specification's full number rate of one number every two
cycles. It is release 1.1. Its ports, protocols, clocks, resets and
reserved-track rule are those of jce, so the sections above apply to it unless
this section says otherwise. It is built with ``make signoff LEVEL=jce2`` into
``build/jce2/``, in a larger outline of its own.

The jce2 figures below come from run 8 (commit 6fee769), jce2's first full
pass, and from run 11 (commit e71040a), the release run of 1.1, as each
table names. Runs 10 and 11 rebuilt jce2 from clean checkouts into run 8's
synthesized netlist and routed DEF, byte for byte, with the same sign-off
figures, so every figure of run 8's layout holds for the release. jce2 is not
signed off. Like jce in run 7, run 11 ended open on the mutant check alone (25
of 30 caught, 26 needed).

Outline and macros
~~~~~~~~~~~~~~~~~~

The outline was derived from jce2's own synthesis by jce's rule, and was frozen
in ``flow/jce2.mk`` before the first placement. The synthesized cells take
9,678 um2. With 15% for scan, clock tree and repair, 220 um2 of taps and
11,236 um2 of macros at 56% utilization, the core needs
(9,678 x 1.15 + 220 + 11,236) / 0.56 = 40,332 um2. The outline is 1.3 times as
tall as it is wide, and rounding up to the site width and row height gives a
core of 175.662 by 229.770 um (40,362 um2). The die adds the same 2.16 um
margin on every side. It holds 732 reserved M6 tracks and 563 reserved M7
tracks, against 701 and 539 in jce.

.. list-table:: Outline of jce (run 7) and jce2 (run 8)
   :header-rows: 1

   * - Figure
     - jce
     - jce2
   * - Die
     - 172.314 by 224.100 um (38,616 um2)
     - 179.982 by 234.090 um (42,132 um2)
   * - Cells
     - 57,492 synthesized, 64,520 placed
     - 70,034 synthesized, 77,214 placed
   * - Utilization (cells, taps and macros over the core)
     - 56.68%
     - 56.15%

The macros keep jce's columns, order, orientation and heights from the south
edge, so each one has the y given in the SRAM table of run 7. The window
and table columns also keep their x. The result column moves 7.680 um east
(``u_pow5_table.u_p2`` to x = 110.352 um, ``u_result.u_side_store`` and
``u_result.u_value_store`` to 110.360 um) and the string store column 7.632 um
(``u_compact.u_o0`` and ``u_o1`` to 145.056 um). The extra width goes to the
caster channel between the table column and the result column, where the second
caster is placed beside the first. Between the macro halos it is 37.78 um wide
against 30.10 um in jce (both measured in run 8). The extra height goes to the
band above the macros, which holds the string path and is 59.89 um high in
run 8 against 49.9 um in run 7's layout.

Pin changes
~~~~~~~~~~~

Every west and east pin keeps its edge, its layer (M4) and its centre, measured
from the south edge of the die, within 1 nm of release 1.0. So the west and
east spans in the pin table above hold for jce2, and only the east edge itself
moves, 7.668 um further east. ``flow/pins_released.txt`` lists the released
centres, generated by ``flow/handoff/pin_table.py --centres`` from run 7's
routed DEF. The floorplan check of jce2 (``make ci`` and ``make signoff`` with
``LEVEL=jce2``) compares each west and east pin with it, and passed all 187
west and 212 east pins in run 8.

The north groups keep their order, their layer (M5) and the 0.384 um pitch,
but the edge is 9.990 um higher and two groups shift east. The scan group stays
over the table column, which did not move. ``core_clk`` and ``core_rst_n``
follow the middle of the edge, ten slots east, and the register port follows
the result column, twenty slots east. The table comes from
``flow/handoff/pin_table.py`` on both final DEFs, with centres counted from
the west edge.

.. list-table:: North pins of jce (run 7) and jce2 (run 8), centres in um
   :header-rows: 1

   * - Group
     - Pins
     - jce
     - jce2
     - Shift
   * - ``scan_in`` to ``scan_mode``
     - 34
     - 69.900 to 82.572
     - 69.900 to 82.572
     - 0
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 86.028 to 86.412
     - 89.868 to 90.252
     - 3.840
   * - ``reg_clk`` to ``reg_rdata[31]``
     - 77
     - 102.924 to 132.108
     - 110.604 to 139.788
     - 7.680

jce2's ``core_clk`` pin is 0.144 um long instead of 0.084 um, still 0.024 um
wide (``CLOCK_PIN_LENGTH`` in ``flow/jce2.mk``). Every other pin keeps jce's
size. With jce2's die top at 234.090 um, the free M6 track nearest the north
edge lies only 6 nm inside a 0.084 um pin, and the M6 track below it is
reserved. In run 8's first routed layout the router reached the pin from an M6
track 0.15 um further down and joined the two with 0.21 um of M5. That left
clock trunk wire below M6, which the product rules forbid, and the clock trunk
ECO could not remove it. With the longer pin, runs 8, 10 and 11 measured no trunk
wire below M6. jce keeps its 0.084 um pin, which sits over a free M6 track.

Bumps and power grid
~~~~~~~~~~~~~~~~~~~~

The grid is jce's (see Power). Over the larger outline it has 36 VDD and 36
VSS straps on M9, which are the abstract's supply pins. The IR analysis keeps
jce's bump pattern, counted from the block's origin: a 50 um grid for each
rail, VDD from (25, 25) um and VSS from (50, 50) um, a 16 um pad, and one feed
point for each M9 strap of the rail under the pad. The larger die takes a fifth
row and a fourth column of VDD bumps, while VSS keeps its twelve.

.. list-table:: Bumps assumed by run 8 (centres in um)
   :header-rows: 1

   * - Rail
     - x
     - y
     - Bumps, jce2 (jce)
     - Feed points, jce2 (jce)
   * - VDD
     - 25, 75, 125, 175
     - 25, 75, 125, 175, 225
     - 20 (12)
     - 55 (36)
   * - VSS
     - 50, 100, 150
     - 50, 100, 150, 200
     - 12 (12)
     - 36 (36)

The VDD bumps at x = 175 um feed two straps each, because their pad reaches
3 um past the east edge of the die and the third strap would lie beyond it.
The feed points are the ``[power]`` sources in ``signoff/jce2.toml``, written
by ``flow/bumps.tcl``. The chip's bumps over a jce2 copy must stand on this
pattern, which needs eight more VDD bumps than a jce copy, or the drop figures
below no longer hold.

Sign-off computes jce2's power and drop as it does jce's, so they are
estimates for the same reasons (see Power). The leakage at SS comes from the
model check of run 11's SS views. The worst drop on both rails is at the
result column's SRAMs, as in jce.

.. list-table:: Power and drop of jce (run 7) and jce2 (run 11), estimates
   :header-rows: 1

   * - Figure
     - Corner
     - jce
     - jce2
   * - Power of the workload test
     - TT
     - 62.6 mW, 47.5 mW in the SRAMs
     - 64.0 mW, 47.7 mW in the SRAMs
   * - Static IR drop at the bumps above
     - TT
     - VDD 0.98% (6.9 mV), VSS 1.72% (12.0 mV)
     - VDD 0.85% (5.9 mV), VSS 1.76% (12.3 mV)
   * - Drop left to the chip's grid, within 3%
     - TT
     - VDD 2.02% (14.1 mV), VSS 1.28% (9.0 mV)
     - VDD 2.15% (15.1 mV), VSS 1.24% (8.7 mV)
   * - Leakage
     - TT, SS
     - 1.19 mW, 1.41 mW (1.16 mW in the SRAMs)
     - 1.20 mW, 1.46 mW (1.16 mW in the SRAMs)

Rates and latency
~~~~~~~~~~~~~~~~~

Each caster takes a number every four cycles, so two casters take one every
two cycles, which is also the most the descriptor port accepts. In the workload
test, run 8's bench measured 500 numbers per 1,000 cycles on jce2 against 250
on jce in run 7, with the same timestamp rate (500) and string rate (16,000
record bytes) at both levels. The float latency is 21 cycles, or 22 when the
number waits a cycle for the window read port (see the specification's float
budget). At both levels each bench run that reports a float latency gave 21
or 22 cycles (22 in jce2's workload test, 21 in jce's), against the limit
of 24.

Caster count
~~~~~~~~~~~~

Software reads the caster count from the ``ID`` register at word address 0x00
(read only, reset 0x0000_01NN), whose fields the interface page gives as
"[15:8] version 1, [7:0] casters (N_CASTERS)". ``ID`` reads 0x0000_0102 on jce2
and 0x0000_0101 on jce. The version field is 1 on both, so software must tell
the two apart by ``ID.casters``, and can expect 250 numbers per 1,000 cycles
for each caster.

Scan chains
~~~~~~~~~~~

Scan keeps jce's 16 chains and shift settings (see Test), with 11,991 flops.
Chains 0 to 14 hold 791 flops and invert, apart from chains 3, 7, 11 and 14,
which hold 792 and do not, and chain 15 holds 122. A pattern takes 793 cycles
at 5 ns (3.965 us). Runs 8, 10 and 11 shifted every chain for 920 cycles with no
wrong bit.

Timing model and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff LEVEL=jce2`` builds jce2's views into ``build/jce2/handoff/``
with the same scripts and the same file names as jce's (see Views). The cell
is still ``jce_top`` with the same ports, so the chip swaps the LEF, the three
Liberty files, the netlist, the SPEF and the two SDC files together. The
abstract has jce2's outline, 36 VDD and 36 VSS straps on M9, and the M6 and M7
obstructions opened at 732 and 563 reserved tracks, listed in
``jce_top_reserved_tracks.txt``. The rule for placing the block on the
reserved grid is unchanged (see Reserved tracks). Run 11's route trial
crossed the abstract on a reserved track of each layer with no violation::

    Trial: crossing net has 185.5 um on M6 across a 180.0 um block, longest piece at 116.816 um (reserved track k = 365), 0 violations
    Trial: crossing net has 238.5 um on M7 across a 234.1 um block, longest piece at 90.256 um (reserved track k = 282), 0 violations

The models have the same arcs as jce's, with jce2's values. The one change
a chip flow must follow is the clock target. The port registers' mean
arrival, which the chip balances its own registers to (see Clocks), is later
than jce's at every corner:

.. list-table:: Mean clock arrival at the port registers in ps, run 7 (jce) and run 11 (jce2)
   :header-rows: 1

   * - Clock
     - SS, jce / jce2
     - TT, jce / jce2
     - FF, jce / jce2
   * - ``core_clk``
     - 201.6 / 205.7
     - 155.3 / 157.2
     - 129.7 / 130.3
   * - ``reg_clk``
     - 46.8 / 51.9
     - 35.8 / 40.3
     - 29.8 / 33.9

The model builder's search from an input does not pass the arc from a full
adder's ``CON`` output to its ``SN`` output, which flat timing follows. In
jce2 the worst paths of ``west_desc[7]`` to ``[10]``, ``west_desc[23]`` to
``[26]`` and the falling edge of ``west_data_last`` run through that arc, so
the models of run 10 gave their setup up to
8.6 ps short at SS (6.7 ps at TT, 5.7 ps at FF). The view script now measures
every functional input's flat setup and hold for each edge in the model's own
session, and ``flow/handoff/correct_model.py`` raises each check table whose
value at zero slew is lower, by the difference, over the whole table. At SS it
raised 17 of 916 input checks, by up to 9.0 ps. Each raised arc is listed in
``views/model_correction_ss.txt`` (and ``_tt``, ``_ff``). With the correction
every port of jce2 is within 0.6 ps of flat timing:

.. list-table:: Model checks of jce2, largest difference at one port in ps
   :header-rows: 1

   * - Views
     - SS
     - TT
     - FF
   * - run 10, as written
     - -8.6 (setup, ``west_desc[8]``)
     - -6.7 (setup, ``west_desc[8]``)
     - -5.7 (setup, ``west_desc[10]``)
   * - run 11, corrected
     - +0.6 (late clock to output, ``west_data_ready``)
     - +0.5 (late clock to output, ``east_val_valid``)
     - +0.5 (late clock to output, ``east_val_valid``)

A positive difference is the pessimistic side. The exceptions that the models
leave out are those of jce (see Port timing).

Release 1.2 (revision 2)
------------------------

Revision 2 removed three pieces of contention logic that never acted at
either caster count: the table arbiter's path for a request it does not grant
(with its round-robin pointer), the caster's bypass for a table word granted a
cycle late, and the merge's held slots. Ports, protocols, registers, clocks,
resets, outline, pins, bumps and power grid are unchanged, and ``ID.version``
stays 1, so software cannot tell 1.2 from the earlier releases. Release 1.2 of
jce is pin-compatible with release 1.0, and release 1.2 of jce2 with release
1.1. The PINS sections of the routed DEFs are identical, the nine macros stand
at the same places, and the floorplan check passed at both levels.

The 1.2 figures come from run 12, which built both levels from commit 882acf8
(and from run 13, its release rebuild), and from the hand-off views, own
checks and sign-off report of that run. The 1.0 and 1.1 figures are those of
run 7 and run 11 given above. Where those sections give no figure, and for the
port-by-port comparison, the hand-off views of the two released layouts were
rebuilt with ``make handoff`` at commit 1a92571. They repeat run 11's model
checks of both layouts (largest difference at one port 0.9 ps for jce and
0.6 ps for jce2, at SS).

Abstract and layout
~~~~~~~~~~~~~~~~~~~

At both levels ``jce_top.lef`` and ``jce_top_reserved_tracks.txt`` of run 12
are identical to those rebuilt from the released layouts, and the route trial
crossed each abstract on the same reserved tracks as before (jce M6 k = 349
and M7 k = 269, jce2 M6 k = 365 and M7 k = 282, 0 violations). The
placement, the clock tree and the routing inside the block were built again.

.. list-table:: Layout and test figures, releases 1.0 and 1.1 (runs 7 and 11) against 1.2 (run 12)
   :header-rows: 1

   * - Figure
     - jce, 1.0 / 1.2
     - jce2, 1.1 / 1.2
   * - Placed cells
     - 64,520 / 64,089
     - 77,214 / 77,689
   * - SLVT cells
     - 0 / 0
     - 0 / 0
   * - Utilization
     - 56.68% / 56.20%
     - 56.15% / 56.09%
   * - M6 and M7 shapes checked, none on a reserved track
     - 119,992 / 120,149
     - 126,117 / 144,837
   * - Clock trunk nets (of all clock nets), none below M6
     - 128 of 509 / 104 of 504
     - 112 of 577 / 109 of 420
   * - Scan flops
     - 10,676 / 10,578
     - 11,991 / 11,873
   * - Longest chain, cycles a pattern
     - 704, 705 / 698, 699
     - 792, 793 / 784, 785
   * - Pattern time at 5 ns
     - 3.525 / 3.495 us
     - 3.965 / 3.925 us

Scan keeps its 16 chains, shift settings and pins. In jce's 1.2 chains 0 to
13 hold 697 flops and invert, chain 14 holds 698 and does not, and chain 15
holds 122. In jce2's, chains 0, 1, 3, 5, 6, 8, 10, 11 and 13 hold 783 flops and
invert, chains 2, 4, 7, 9, 12 and 14 hold 784 and do not, and chain 15 holds
122. Run 12 shifted every chain of both levels (826 cycles at jce, 912 at
jce2) with no wrong bit. Tests generated for 1.0 or 1.1 must be generated
again from the 1.2 ``scan_chains.txt``.

Port timing
~~~~~~~~~~~

The constraints and their port budgets (see Port timing) are unchanged, and
both levels close them in run 12. The block's own margins moved as follows.

.. list-table:: Sign-off timing in ps, runs 7 and 11 against run 12
   :header-rows: 1

   * - Figure
     - jce, 1.0 / 1.2
     - jce2, 1.1 / 1.2
   * - Setup slack at SS
     - +35.2 / +27.3
     - +33.4 / +19.9
   * - Hold slack at FF
     - +11.8 / +12.4
     - +9.4 / +8.4
   * - Port skew
     - 23.0 / 26.7
     - 13.0 / 19.6

The timing at each port moved much further, because the port registers were
placed and clocked again. Single ports of jce moved by up to 93.0 ps at SS
(the setup of ``west_data[69]`` fell from 48.0 to -44.9 ps and its hold rose
from 56.3 to 140.2 ps), 53.0 ps at TT (the same setup) and 35.2 ps at FF (the
setup of ``west_desc[5]``). Single ports of jce2 moved by up to 133.3 ps at SS,
87.0 ps at TT and 61.3 ps at FF, each time the late clock-to-output of
``reg_rdata[0]``, which fell from 366.4 to 233.1 ps at SS. In the worse
direction the largest moves at one port are 83.9 ps more hold at jce
(``west_data[69]``, SS) and an early clock-to-output 114.7 ps shorter at jce2
(``reg_rdata[0]``, SS).

1.2 is therefore not timing-compatible at the ports. A chip that was closed
against the 1.0 or 1.1 models, or flat with their netlist and SPEF, must be
timed again with the 1.2 views. A chip whose side was designed only to the
budgets keeps them, provided it moves its clock target to the new mean arrival
(see Clocks below).

The tables give the worst port of each group in the models, as in the model
check (largest setup, hold and late clock-to-output, smallest early
clock-to-output). Every 1.2 model is within 1.0 ps of flat timing at jce and
0.8 ps at jce2.

.. list-table:: jce models in ps, release 1.0 (views rebuilt at 1a92571) / release 1.2 (run 12)
   :header-rows: 1

   * - Group
     - Figure
     - SS
     - TT
     - FF
   * - west inputs
     - setup
     - 245.3 / 246.2
     - 166.6 / 167.3
     - 124.9 / 126.2
   * - west inputs
     - hold
     - 138.4 / 169.3
     - 107.8 / 125.0
     - 98.5 / 100.1
   * - west outputs
     - clock to output, late
     - 568.3 / 594.8
     - 417.5 / 424.6
     - 337.4 / 329.3
   * - west outputs
     - clock to output, early
     - 338.3 / 377.3
     - 253.6 / 267.9
     - 204.2 / 204.3
   * - east inputs
     - setup
     - 157.2 / 187.2
     - 97.0 / 119.4
     - 66.6 / 83.5
   * - east inputs
     - hold
     - 118.8 / 137.4
     - 97.2 / 108.7
     - 87.6 / 98.6
   * - east outputs
     - clock to output, late
     - 505.6 / 546.0
     - 368.1 / 392.3
     - 294.3 / 306.9
   * - east outputs
     - clock to output, early
     - 317.3 / 326.7
     - 228.9 / 235.0
     - 179.5 / 183.1
   * - register inputs
     - setup
     - 55.7 / 56.1
     - 32.6 / 33.4
     - 21.5 / 22.2
   * - register inputs
     - hold
     - 6.0 / 9.9
     - 11.6 / 14.9
     - 12.9 / 15.9
   * - register outputs
     - clock to output, late
     - 243.6 / 257.0
     - 164.2 / 173.7
     - 120.0 / 126.8
   * - register outputs
     - clock to output, early
     - 180.1 / 177.3
     - 124.8 / 123.4
     - 93.4 / 92.6
   * - largest change at one port
     - 1.2 less 1.0
     - -93.0 (setup, ``west_data[69]``)
     - -53.0 (setup, ``west_data[69]``)
     - +35.2 (setup, ``west_desc[5]``)

.. list-table:: jce2 models in ps, release 1.1 (views rebuilt at 1a92571) / release 1.2 (run 12)
   :header-rows: 1

   * - Group
     - Figure
     - SS
     - TT
     - FF
   * - west inputs
     - setup
     - 241.8 / 259.5
     - 160.1 / 161.3
     - 118.8 / 116.6
   * - west inputs
     - hold
     - 131.3 / 185.0
     - 106.4 / 133.4
     - 94.2 / 106.4
   * - west outputs
     - clock to output, late
     - 545.5 / 562.0
     - 397.8 / 406.0
     - 313.9 / 318.6
   * - west outputs
     - clock to output, early
     - 349.9 / 378.9
     - 250.6 / 275.4
     - 193.5 / 216.2
   * - east inputs
     - setup
     - 207.4 / 173.0
     - 137.4 / 104.6
     - 99.5 / 69.1
   * - east inputs
     - hold
     - 122.5 / 132.4
     - 99.5 / 103.1
     - 88.6 / 91.6
   * - east outputs
     - clock to output, late
     - 564.8 / 564.9
     - 415.8 / 416.6
     - 333.4 / 333.0
   * - east outputs
     - clock to output, early
     - 326.9 / 324.2
     - 237.5 / 234.2
     - 186.4 / 183.5
   * - register inputs
     - setup
     - 62.8 / 48.8
     - 37.8 / 28.9
     - 24.4 / 19.2
   * - register inputs
     - hold
     - 28.8 / 7.4
     - 26.3 / 12.3
     - 23.6 / 13.0
   * - register outputs
     - clock to output, late
     - 366.4 / 237.6
     - 244.4 / 160.4
     - 177.0 / 117.6
   * - register outputs
     - clock to output, early
     - 216.8 / 177.4
     - 151.9 / 123.1
     - 114.9 / 92.2
   * - largest change at one port
     - 1.2 less 1.1
     - -133.3 (late clock to output, ``reg_rdata[0]``)
     - -87.0 (late clock to output, ``reg_rdata[0]``)
     - -61.3 (late clock to output, ``reg_rdata[0]``)

Clocks
~~~~~~

The chip balances the registers that face the block to the mean arrival at
the block's port registers (see Clocks). That target moved at both levels, by
up to 12.3 ps (jce, ``core_clk`` at SS). A chip that keeps the 1.0 or 1.1
target loses the difference in setup or hold at the ports.

.. list-table:: Clock arrival at the port registers in ps, old release / 1.2 (run 12)
   :header-rows: 1

   * - Clock
     - Corner
     - jce mean, 1.0 / 1.2
     - jce spread, 1.0 / 1.2
     - jce2 mean, 1.1 / 1.2
     - jce2 spread, 1.1 / 1.2
   * - ``core_clk``
     - SS
     - 201.6 / 213.9
     - 62.4 / 69.9
     - 205.7 / 211.1
     - 49.0 / 63.2
   * - ``core_clk``
     - TT
     - 155.3 / 162.2
     - 54.4 / 59.0
     - 157.2 / 161.9
     - 37.8 / 49.0
   * - ``core_clk``
     - FF
     - 129.7 / 133.3
     - 49.5 / 52.1
     - 130.3 / 134.8
     - 35.2 / 42.2
   * - ``reg_clk``
     - SS
     - 46.8 / 49.6
     - 9.9 / 10.4
     - 51.9 / 46.6
     - 10.9 / 9.7
   * - ``reg_clk``
     - TT
     - 35.8 / 38.2
     - 7.5 / 8.1
     - 40.3 / 35.6
     - 8.5 / 7.4
   * - ``reg_clk``
     - FF
     - 29.8 / 32.0
     - 6.2 / 7.0
     - 33.9 / 29.6
     - 7.2 / 6.1

The jce2 spreads of 1.1 come from the rebuilt views. The ``core_clk`` mean is
taken over 349 to 351 port registers, depending on the level and the corner. Sign-off measured a clock skew of
48.4 ps at jce (41.1 ps in run 7) and 39.1 ps at jce2.

The hand-off SDC files tie the budgets to new reference registers:

.. list-table:: Reference registers of the hand-off SDC, old release / 1.2 (run 12)
   :header-rows: 1

   * - Level
     - Clock
     - File
     - 1.0 or 1.1
     - 1.2
   * - jce
     - ``core_clk``
     - ``jce_func.sdc``
     - ``u_fetch.text_column[1][1]$_DFFE_PP_``
     - ``g_caster[0].u_caster.low_upper[27]$_DFFE_PP_``
   * - jce
     - ``core_clk``
     - ``jce_shift.sdc``
     - ``u_fetch.pending[1][61]$_DFFE_PP_``
     - ``u_fetch.queue[0][71]$_DFFE_PP_``
   * - jce
     - ``reg_clk``
     - both
     - ``u_reg_port.wdata_q[17]$_DFF_P_``
     - ``u_reg_port.xwdata[7]$_DFFE_PP_``
   * - jce2
     - ``core_clk``
     - ``jce_func.sdc``
     - ``g_caster[1].u_caster.s2_digits[50]$_DFFE_PP_``
     - ``u_fetch.text_buffer[0][129]$_DFFE_PP_``
   * - jce2
     - ``core_clk``
     - ``jce_shift.sdc``
     - ``u_result.str_slot[77]$_DFFE_PP_``
     - ``u_regs.type_map[104]$_DFFE_PP_``
   * - jce2
     - ``reg_clk``
     - both
     - ``u_reg_port.xwdata[31]$_DFFE_PP_``
     - ``u_reg_port.u_ack_sync.stage2$_DFF_P_``

SRAM paths and power
~~~~~~~~~~~~~~~~~~~~

These figures rest on the SRAMs' typical-only view and are estimates. The
SRAM report is made as described under Clocks, with the input driver on the
clock pin.

.. list-table:: SRAM clock arrival and slack in ps, old release / 1.2 (run 12), estimates
   :header-rows: 1

   * - Level
     - Corner
     - Clock arrival, earliest to latest SRAM
     - Worst setup
     - Worst hold
   * - jce
     - SS
     - 238.9 to 275.8 / 234.4 (``u_compact.u_o1``) to 265.5 (``u_window.u_w1``)
     - 105.6 / 99.5
     - 80.5 / 89.1
   * - jce
     - TT
     - 171.1 to 207.6 / 165.3 (``u_compact.u_o1``) to 200.2 (``u_window.u_w1``)
     - 272.7 / 240.4
     - 37.5 / 41.0
   * - jce
     - FF
     - 132.5 to 169.9 / 127.8 (``u_compact.u_o1``) to 163.4 (``u_window.u_w1``)
     - 361.8 / 321.6
     - 13.7 / 14.2
   * - jce2
     - SS
     - 241.3 to 267.9 / 244.4 (``u_result.u_value_store``) to 290.1 (``u_window.u_w0``)
     - 101.4 / 89.6
     - 90.2 / 80.7
   * - jce2
     - TT
     - 168.9 to 197.0 / 172.4 (``u_compact.u_o1``) to 216.3 (``u_window.u_w0``)
     - 252.6 / 244.3
     - 46.9 / 39.1
   * - jce2
     - FF
     - 130.0 to 158.1 / 133.3 (``u_compact.u_o1``) to 175.6 (``u_window.u_w0``)
     - 329.3 / 327.5
     - 19.3 / 14.9

The old jce values are run 7's (see Clocks for the SRAMs at each end), and the
old jce2 values are run 11's, with the arrivals from the report on the
rebuilt views. In 1.2 the latest SRAM clock is a window SRAM at both levels,
and the worst setup is still the window read at SS. The SRAM paths of 1.2 keep
at least 89.6 ps of setup (jce2, SS) and 14.2 ps of hold (jce, FF).

.. list-table:: Power and drop at TT, releases 1.0 and 1.1 (runs 7 and 11) / 1.2 (run 12), estimates
   :header-rows: 1

   * - Figure
     - jce, 1.0 / 1.2
     - jce2, 1.1 / 1.2
   * - Power of the workload test
     - 62.6 / 62.2 mW
     - 64.0 / 63.8 mW
   * - In the SRAMs
     - 47.5 / 47.5 mW
     - 47.7 / 47.7 mW
   * - Static IR drop, VDD
     - 0.98% / 0.97% (6.9 / 6.8 mV)
     - 0.85% / 0.86% (5.9 / 6.0 mV)
   * - Static IR drop, VSS
     - 1.72% / 1.72% (12.0 / 12.0 mV)
     - 1.76% / 1.78% (12.3 / 12.4 mV)
   * - Drop left to the chip's grid, VDD
     - 2.02% / 2.03% (14.1 / 14.2 mV)
     - 2.15% / 2.14% (15.1 / 15.0 mV)
   * - Drop left to the chip's grid, VSS
     - 1.28% / 1.28% (9.0 / 9.0 mV)
     - 1.24% / 1.22% (8.7 / 8.6 mV)
   * - Leakage at SS (from the model check)
     - 1.41 / 1.38 mW
     - 1.46 / 1.46 mW

The worst drop on both rails is still at the result column's SRAMs. Leakage
at TT is 1.19 mW at jce and 1.20 mW at jce2 in both releases.

Release 1.3 (spare cells)
-------------------------

Release 1.3 adds spare cells at both levels, so that a functional fix after
tape-out needs new metal masks only. The RTL, the synthesized netlists, the
ports, protocols, registers, clocks, resets, outline, pins, macros, bumps and
power grid are those of release 1.2, and ``ID.version`` stays 1. Release 1.3
is pin-compatible with 1.2 at both levels: the PINS sections of the routed
DEFs and the macro places are identical, the abstract (``jce_top.lef``) and
the list of reserved tracks are identical byte for byte, and the route trial
crossed each abstract on the same reserved tracks with no violation. The
placement, the scan chains, the clock tree and the routing inside the block
were built again, so 1.3 is not timing-compatible at the ports (see Port
timing below).

The 1.3 figures come from run 16, the release run, which built both levels
from commit f0c7c54 and gave the layouts of run 15 byte for byte. The 1.2
figures are those of run 13.

Spare cells
~~~~~~~~~~~

jce carries 72 clusters and jce2 75, each of ten cells: a NAND2x1, two
NOR2x1, an INVx1, a BUFx2, an AO22x1, an OA22x2, an XOR2x2 and an SDFHx1 scan
flop, all RVT, and a TIELOx1 that holds every spare input low. That is 720
cells and 88.2 um2 at jce and 750 cells and 91.9 um2 at jce2. The clusters
stand on a grid of about 21 um over the standard-cell rows: one column in
each port channel and in the fetch and result channels, two in the caster
channel, eight rows down the channels and three rows across the north band.
Every standard cell lies within 15 um of a cluster's centre (13.4 um at most
at jce and 14.1 um at jce2, in run 16).

An ECO team finds them in ``jce_top_spares.txt`` of the hand-off views: a
``cluster`` line for each grid point and a ``cell`` line for each spare with
its master, cluster, fixed origin in nanometres and orientation. The names are ``spare_<cluster>_<kind>_<n>``
(``spare_012_nor2_1``, say), the tie cell is ``spare_<cluster>_tie`` and its
net ``spare_<cluster>_low``. Every spare input is on its cluster's tie net and
every output is open. A fix takes an input off the tie net and onto the
logic, and takes its output to the loads. Each spare flop is clocked by a
leaf net of the core_clk tree, with D, SI and SE tied low. It is not on a
scan chain, so a flop used in a fix stays out of the chains unless the ECO
stitches it in. All spares are placed FIXED and marked dont_touch.

The first change the spares are sized for is a ``REVISION`` register at word
address 0x0C at jce2, reading 1 after the fix (0 before). Its address compare
and the OR into read-data bit 0 take four NOR2 and one NAND2, INV, OA22, AO22
and XOR2 each. Run 16's place log counts the clusters whose grid point lies
within 15 um of the middle 80% of the register block's cells: 6 at jce2, with
12 NOR2 and 6 of each other kind, and 9 at jce. That holds the change twice
over at jce2.

Scan chains
~~~~~~~~~~~

The chains are now stitched on the main global placement, so each holds other
flops in another order, but the counts are those of 1.2: at jce chains 0 to
13 hold 697 flops and invert, chain 14 holds 698 and does not, and chain 15
holds 122. Tests generated for 1.2 must be generated again from the 1.3
``scan_chains.txt``. Run 16 shifted every chain with no wrong bit.
jce2's chains hold 783 or 784 flops and chain 15 holds 122, as in 1.2.

Port timing
~~~~~~~~~~~

The constraints and their port budgets are unchanged, and both levels close
them in run 16. The block's own margins moved as follows.

.. list-table:: Sign-off timing in ps, run 13 (1.2) against run 16 (1.3)
   :header-rows: 1

   * - Figure
     - jce, 1.2 / 1.3
     - jce2, 1.2 / 1.3
   * - Setup slack at SS
     - +27.3 / +21.5
     - +19.9 / +28.1
   * - Hold slack at FF
     - +12.4 / +11.1
     - +8.4 / +11.9
   * - Port skew
     - 26.7 / 37.4
     - 19.6 / 22.8
   * - Mean core_clk arrival at the port registers, SS / TT / FF
     - 213.9 / 202.2, 162.2 / 156.0, 133.3 / 130.6
     - 211.1 / 213.4, 161.9 / 163.2, 134.8 / 135.3
   * - Mean reg_clk arrival at the port registers, SS / TT / FF
     - 49.6 / 48.0, 38.2 / 36.5, 32.0 / 30.1
     - 46.6 / 48.2, 35.6 / 36.9, 29.6 / 30.5

The timing at single ports moved further, because the port registers were
placed and clocked again. We compared the models of run 13 and run 16 port
by port (the listings ``views/model_check_<corner>_model.txt`` of both
runs):

- jce: up to 84.8 ps at SS (the setup of ``west_data[81]`` rose from -24.6 to
  60.2 ps), 51.6 ps at TT (the late clock-to-output of ``east_val_data[62]``,
  310.3 to 361.9 ps) and 41.2 ps at FF (the setup of ``west_data_valid``, 44.1
  to 85.4 ps). Each of these is also the largest move in the worse direction.
- jce2: up to 100.2 ps at SS (the setup of ``west_data[61]`` fell from 60.7 to
  -39.5 ps), 59.9 ps at TT (the same setup) and 37.0 ps at FF (the setup of
  ``west_data[18]``). The largest moves in the worse direction are the hold
  of ``west_data[61]``, 85.8 ps more at SS, 48.8 ps at TT and 30.0 ps at FF.

1.3 is therefore not timing-compatible with 1.2 at the ports. A chip that was
closed against the 1.2 models, or flat with their netlist and SPEF, must be
timed again with the 1.3 views. A chip whose side was designed only to the
budgets keeps them, if it moves its clock target to the new mean arrival.

.. list-table:: Worst port of each group in the models, ps, run 13 / run 16, SS
   :header-rows: 1

   * - Group
     - Figure
     - jce
     - jce2
   * - west inputs
     - setup
     - 246.2 / 253.9
     - 259.5 / 251.3
   * - west inputs
     - hold
     - 169.3 / 141.6
     - 185.0 / 155.8
   * - west outputs
     - clock to output, late
     - 594.8 / 570.6
     - 562.0 / 554.3
   * - west outputs
     - clock to output, early
     - 377.3 / 317.1
     - 378.9 / 366.9
   * - east inputs
     - setup
     - 187.2 / 222.7
     - 173.1 / 165.6
   * - east inputs
     - hold
     - 137.4 / 116.4
     - 132.4 / 134.0
   * - east outputs
     - clock to output, late
     - 546.0 / 562.6
     - 564.9 / 566.2
   * - east outputs
     - clock to output, early
     - 326.7 / 314.9
     - 324.2 / 332.3
   * - register inputs
     - setup
     - 56.1 / 46.9
     - 48.8 / 46.3
   * - register inputs
     - hold
     - 9.9 / 2.1
     - 7.4 / 1.3
   * - register outputs
     - clock to output, late
     - 257.0 / 269.2
     - 237.6 / 233.3
   * - register outputs
     - clock to output, early
     - 177.3 / 174.3
     - 177.4 / 175.9

Every 1.3 model is within 0.9 ps of flat timing at zero input slew at jce
(0.8 ps at jce2), and within 2.7 ps (1.7 ps) at the driving cell's
transition.

SRAM paths and power
~~~~~~~~~~~~~~~~~~~~

The SRAM path report of run 16 gives +84.5 ps (jce) and +89.8 ps (jce2) of
setup at SS on the read of W0, against +99.5 and +89.6 ps in run 13, and
+11.1 ps (jce) and +15.3 ps (jce2) of hold at FF into P0, against +14.2 and
+14.9 ps (*estimates*, from the SRAMs' typical view). Power at the sign-off
corner is 62.6 mW at jce and 64.0 mW at jce2 (*estimate*), 0.4 and 0.2 mW
more than 1.2, most of it in the clock of the spare flops. IR drop is 1.76%
and 1.74% (*estimate*).

Release 1.4 of jce2 (metal-only change)
---------------------------------------

Release 1.4 changes jce2 after release 1.3 the way a taped-out part would be
changed: by new masks for the lower metal only. It adds the read-only register
``REVISION`` at word address 0x0C, which reads 0x0000_0001. On release 1.3 and
every earlier part that address is unlisted and reads 0, so software that
reads 0 there knows it has 1.3 or older. ``ID`` still reads version 1, and
nothing else seen at the ports or registers changes (see the interface page).
jce stays at release 1.3.

The figures below come from run 18, the release run, which built release 1.3
of jce2 again from the same commit and the change on its routed database.
Release 1.3's figures are those of run 16. Run 18's jce2 layout is
byte for byte that of a rebuild of release 1.3's commit on the same machine,
and gave run 16's sign-off figures.

Masks
~~~~~

The change is wired from ten spare cells of two clusters next to the register
block (``spare_072`` and ``spare_073``) and routed on M2 to M4 with pin access
on M1. The masks of M1, V1, M2, V2, M3, V3 and M4 change. V4 and every layer
above it are those of release 1.3: M5, the M6 and M7 clock trunks and the
reserved tracks, and the M8 and M9 grid with the bump connections. Sign-off's
frozen check compared the 1.4 layout with 1.3's and found 0 changes in the
ports, pins, pin order, outline, placement, base layers, clock tree and each
layer from V4 to M9, with no cell added, removed, moved or resized and 22 nets
routed again.

Pins, abstract and timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is pin-compatible and timing-compatible with release 1.3 of jce2.
``make release-compare LEVEL=jce2_rev`` holds the 1.4 views to 1.3's
(run 18)::

    release compare: jce_top.lef equal (5518 lines)
    release compare: jce_top_reserved_tracks.txt equal (1297 lines)
    release compare: scan_chains.txt equal (11895 lines)
    release compare: jce_top_spares.txt is the old list with 10 used spares marked
    release compare: ss model, 1060 tables, largest difference 0.00 ps, within 10 ps
    release compare: tt model, 1060 tables, largest difference 0.00 ps, within 10 ps
    release compare: ff model, 1060 tables, largest difference 0.00 ps, within 10 ps
    release compare: PASS

A chip that was closed with the 1.3 abstract, timing models and scan chains
keeps them for 1.4. The netlist, SPEF and GDS of 1.4 replace 1.3's in flat
timing and in the chip's GDS merge.

The new logic is all in core_clk, between the registers of the register block.
The compare runs from ``acc_addr`` to ``xrdata[0]`` with 513.6 ps of setup
slack at SS, and the paths that already ended at ``xrdata[0]`` (the counter
and register reads) gained the merge gate and its wire: their worst setup
slack at SS fell from 184.9 to 103.8 ps. Hold into ``xrdata[0]`` at FF rose
from 43.3 to 66.8 ps. The block's worst setup and hold paths are those of
release 1.3.

Spares left for later changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``jce_top_spares.txt`` of release 1.4 is 1.3's list with a ``used`` line for
each spare that the change took, giving every signal pin and its net. The ten
used cells are ``spare_073_nor2_0``, ``spare_073_nor2_1``,
``spare_073_nand2_0``, ``spare_073_inv_0``, ``spare_073_oa22_0``,
``spare_073_ao22_0``, ``spare_072_nor2_0``, ``spare_072_nand2_0``,
``spare_072_oa22_0`` and ``spare_072_ao22_0``. A later change must not take
them. The other 665 of jce2's 675 spare gates and flops are free: every
cluster but 072 and 073 is whole, and those two keep their BUF, XOR2 and scan
flop (and 072 its second NOR2 and its INV). The tie cells of 072 and 073 still
hold every input that the change did not take.

Release 1.5 (grade jce2_fast)
-----------------------------

Release 1.5 is the grade ``jce2_fast``: jce2 with release 1.4's function
(``REVISION`` reads 1) at a core clock of 855 ps, for a chip whose faster
DRAM gives each engine about 18.7 GB/s of record bytes. It drops into jce2's
place. Its ports, pins, outline, macros, bumps, power grid, reserved tracks,
scan ports and register map are jce2's, and it behaves at the ports exactly
as jce2 does, cycle for cycle, so the interface page holds unchanged. It is
built with ``make signoff LEVEL=jce2_fast`` into ``build/jce2_fast/``.

The figures below come from run 20, the trial whose figures sign-off
recorded, and runs 21 and 22, the release runs from clean checkouts, whose
sign-off's record check found run 20's figures again. jce2's figures are those of run 18 (release 1.3
of jce2, the base of 1.4).

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - jce2
     - jce2_fast
   * - core_clk period, functional mode
     - 943 ps
     - 855 ps
   * - West input and output budgets
     - 380 ps, 470 ps
     - 345 ps, 426 ps
   * - East budgets, both ways
     - 425 ps
     - 385 ps
   * - reg_clk, shift mode, register port and scan budgets
     - 4.0 ns, 5.0 ns, 2.0 ns
     - unchanged
   * - Clock uncertainty
     - 28 ps setup, 8 ps hold
     - unchanged

The budgets keep the neighbours' share of the period, and count from the mean
clock arrival at the port registers as before. The hand-off SDC files of the
grade carry the period and budgets as plain numbers.

Swapping the blocks
~~~~~~~~~~~~~~~~~~~

``make grade-compare`` holds the grade's views to jce2's. The abstract is
jce2's on every line but two obstructions on the SLVT implant layers
(``SLVTN`` and ``SLVTP``, over the whole block, as the RVT and LVT ones
already are), which no router uses. The reserved tracks are the same, and the
timing models have the same arcs at every corner, with the grade's values.
From run 20::

    release compare: jce_top.lef implant obstructions set aside, LVTN LVTP RVTN RVTP against LVTN LVTP RVTN RVTP SLVTN SLVTP
    release compare: jce_top.lef equal (5510 lines)
    release compare: jce_top_reserved_tracks.txt equal (1297 lines)
    release compare: ss model, the same 1060 tables of the same arcs

A chip closed with jce2 keeps its floorplan, pins, power connections and
reserved-track routing for the grade, and must time it again with the
grade's models, SPEF and SDC at its own faster clock. The scan chains were
stitched again on the grade's placement: 16 chains as at jce2, with their
own order (``scan_chains.txt``).

Timing at the ports and inside
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Sign-off timing, jce2 (run 18) and jce2_fast (run 20)
   :header-rows: 1

   * - Figure
     - jce2 at 943 ps
     - jce2_fast at 855 ps
   * - Setup slack at SS, functional mode
     - +28.1 ps, ``west_desc[16]`` to ``u_fetch.in_window_q``
     - +35.0 ps, ``west_desc[1]`` to ``u_fetch.in_window_q``
   * - Setup slack at SS, shift mode
     - +582.2 ps
     - +472.3 ps
   * - Hold slack at FF
     - +11.9 ps, inside the casters
     - +5.8 ps, ``scan_in[13]`` to a counter flop of ``u_regs``
   * - Port registers' spread from their mean clock arrival (port skew)
     - 22.8 ps
     - 32.0 ps (limit 42.75 ps)
   * - Worst SRAM path at SS (*estimate*)
     - +89.8 ps, read of W0
     - +85.8 ps, read of W0 (goal 80 ps)

The grade's worst hold path is a scan input. Hold at a block's port can come
out a few ps worse in flat timing at the top than in the block alone, so the
chip should time ``scan_in`` at the grade's FF corner with its own scan
drivers rather than rely on the 5.8 ps.

Power, leakage and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Sign-off's power (workload, TT corner) and static IR drop
   :header-rows: 1

   * - Figure
     - jce2 (run 18)
     - jce2_fast (run 20)
   * - Total power (*estimate*)
     - 64.0 mW
     - 70.5 mW
   * - of which the SRAMs (*estimate*)
     - 47.7 mW
     - 52.5 mW
   * - Leakage
     - 1.20 mW, 36 uW of it in cells
     - 1.31 mW, 153 uW of it in cells (124 uW in SLVT)
   * - Static IR drop, worst rail (*estimate*)
     - 1.74%
     - 1.91%

Dynamic power grows with the clock, about 10%, and the SRAM power for the
IR analysis is scaled to 3.31 and 2.21 mW per macro. The grid is jce2's and
keeps the drop under the 3% limit. 13.7% of the grade's cells are SLVT, put
there by timing repair on failing paths only, and none of them is a
register or clock cell. Their leakage is small beside the SRAMs', so the
block's leakage rises by about a tenth.

Release 1.6 (repairs)
---------------------

Release 1.6 repairs three faults at every level, in the RTL that all levels
share: the string stream's padding after empty and malformed strings, the
string rate on records that mix short and long strings, and the register
acknowledge against a core reset. The interface page states the rules as the
design now follows them (String stream, Latency and throughput, and the rows
on a core reset). Ports, pins, outlines, macros, bumps, grid, reserved
tracks, scan ports and the register map are those of the releases before,
but every level is placed and routed again, so a chip must time release 1.6
with its own views, as for release 1.3. The figures are those of run 27
(``runs/r23_release_1_6.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - jce
     - jce2
     - jce2_fast
   * - Setup at SS (func), hold at FF
     - +29.2 ps, +5.1 ps
     - +20.6 ps, +12.5 ps
     - +12.2 ps at 855 ps, +2.4 ps
   * - Port registers from the mean clock arrival
     - 17.9 ps
     - 12.7 ps
     - 13.0 ps
   * - Utilization in the frozen outline
     - 56.79%
     - 56.61%
     - 56.85%
   * - Power at the workload (*estimate*)
     - 62.8 mW
     - 64.5 mW
     - 70.9 mW

The string rate of 16 record bytes a cycle held in release 1.6 wherever
every 12 consecutive string fields hold at least 384 record bytes, as long as
no beat held parts of three strings. Release 1.8 lifts that limit (see
Release 1.8). ``reg_ack`` never rises from an acknowledge
that a core reset cut short. An access that the core has performed when its
reset acts is acknowledged once with the data read before the reset, and the
reset clears what such a write wrote, so software that resets the core while
a register write is in flight should write that register again afterwards.
jce2_rev with these repairs is release 1.7 (see Release 1.7 of jce2_rev).

Release 1.7 of jce2_rev
-----------------------

Release 1.7 makes the ``REVISION`` change of release 1.4 again, on the
routed database of release 1.6 of jce2, so that jce2_rev holds the repairs
of 1.6. The function is 1.4's: 0x0C reads 0x0000_0001 and ``ID`` keeps
version 1. The figures come from run 29 (``runs/r29_release_1_7.rst``).

The masks of M1 to M4 and V1 to V3 differ from jce2 1.6. Sign-off's frozen
check found 0 changes in the ports, pins, pin order, outline, placement,
base layers, clock tree and every layer from V4 to M9, with no cell added,
removed, moved or resized and 22 nets routed again. The QN net of
``acc_addr[3]`` keeps its 1.6 wire, which jogs through V4 and M5, and gains a
branch on M2 and M3 to its new spare input.

The abstract, reserved tracks and scan chains equal jce2 1.6's, and the
timing models differ from them by at most 0.01 ps (``make release-compare
LEVEL=jce2_rev``), so a chip closed with jce2 1.6's views keeps them and
takes 1.7's netlist, SPEF and GDS for flat timing and the GDS merge. The
block's worst setup (+20.6 ps at SS) and hold (+12.5 ps at FF) are jce2's.
Into ``xrdata[0]`` the setup slack at SS is 90.0 ps, against 146.6 ps on
jce2 1.6, and the hold slack at FF is 47.5 ps.

On jce2 1.6 the compare takes cluster 063 and the merge cluster 072, and
the used cells are ``spare_063_nor2_0``, ``spare_063_nor2_1``,
``spare_063_nand2_0``, ``spare_063_inv_0``, ``spare_063_oa22_0``,
``spare_063_ao22_0``, ``spare_072_nor2_0``, ``spare_072_nand2_0``,
``spare_072_oa22_0`` and ``spare_072_ao22_0``. ``jce_top_spares.txt`` of
release 1.7 marks them, and a later change must not take them.

Release 1.8 (string rate)
-------------------------

Release 1.8 holds the string rate of 16 record bytes a cycle wherever every 12
consecutive string fields hold at least 384 record bytes, however many
strings a beat holds and whether or not they add bytes. A beat of short
strings such as ``["a","b","c","d"]`` is read and presented once, an empty
string costs no cycle of its own wherever it stands, and the strings after an
empty or malformed one in the same beat are placed past its pad in the same
cycle (``spec.rst``, Fetch and Compactor). Ports, pins, outlines, macros,
bumps, grid, reserved tracks, scan ports and the register map are those of
the releases before, and the string results, their offsets and the padding
of the string stream follow the same rules, but every level is placed and
routed again, so a chip must time release 1.8 with its own views, as for
release 1.6. The figures are those of run 40
(``runs/r37_release_1_8_voids.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - jce
     - jce2
     - jce2_fast
   * - Setup at SS (func), hold at FF
     - +20.4 ps, +6.9 ps
     - +17.7 ps, +13.3 ps
     - +26.6 ps at 855 ps, +12.2 ps
   * - Utilization in the frozen outline
     - 61.14%
     - 60.85%
     - 60.34%
   * - Power at the workload (*estimate*)
     - 65.0 mW
     - 66.9 mW
     - 73.5 mW
   * - Static IR drop, worst rail (*estimate*)
     - 1.77%
     - 1.76%
     - 1.94%

Release 1.8 is not signed off, because the own utilization check holds the
frozen outlines to 56% within one point, and the string path raised the cell
area by about 17% over release 1.6. Three layouts of different design (run
36, and runs 37 and 38 with a smaller string path) missed it, the best by
3.5 points, so the release goes on from the routed layouts of run 40 with the
target listed as missed (``README.rst``, Status). Sign-off itself passes at
every level listed above, and jce2_fast's abstract, reserved tracks and model
tables equal jce2's, so the two still swap. jce2_fast's setup into the
window's W1 at SS is 68.0 ps, short of the grade's goal of 80 ps for paths
into and out of the SRAMs, whose view is typical only.

Known limits
------------

- jce's number rate is one number every four cycles (250 a thousand cycles in
  run 7's bench), because it is built with one caster (``N_CASTERS`` = 1).
  jce2 gives the specification's one every two cycles (see Derivative jce2).
- Three pieces of contention logic are never used at either caster count:
  the table arbiter's refusal of a request, the caster's bypass for a table
  word granted a cycle late, and the merge's held slots. They stay in releases
  1.0 and 1.1 and are removed in release 1.2 (see Release 1.2), which has 98
  fewer flops at jce and 118 fewer at jce2.
- The SRAMs have a typical-only Liberty view that serves all three corners.
  Their timing (derated by 10%), power and leakage are estimates, and so are
  the block's power and IR drop.
- Releases 1.0 and 1.1 were not signed off, because their mutant check
  caught 25 of 30 mutants where 26 are needed. Releases 1.2 and 1.3, whose
  draw no longer holds the removed contention logic, catch 26 of 30 at jce
  and 27 of 30 at jce2 and are signed off. The survivors and the reason for
  each are in ``runs/r12_revision2.rst``.
- The spare cells were sized for the ``REVISION`` change, which release 1.4
  of jce2 made with ten of them (see Release 1.4 of jce2). jce has made no ECO
  with its spares, and the distance rule counts cell centres, not the wire
  that an ECO adds.
- Release 1.0's SS model is up to 2.2 ps optimistic on the setup of a few
  ``west_desc`` inputs. Release 1.1's views of both levels raise those checks
  to flat timing. The models leave out the scan output bound and the crossing
  exceptions.
- The hand-off SDC files are written out with the port budgets as plain
  numbers against the reference registers above. They hold only for this
  layout.
