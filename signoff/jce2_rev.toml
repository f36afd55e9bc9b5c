# jce2_rev: the REVISION register, made by a metal-only change on jce2's
# routed release database. Every limit of jce2 holds.
include = "signoff/jce2.limits.toml"
name = "jce2_rev"
design = "designs/jce2_rev.json"
patience = 3

[files]
synth = "build/jce2_rev/synth/jce_top.v"
def = "build/jce2_rev/flow-rev/final.def"
gds = "build/jce2_rev/flow-rev/final.gds"

# Base layers, placement, pins and the clock tree of jce2 stay; only M1 to M4
# and V1 to V3 may change, so the chip's upper masks are reused. The start is
# jce2's final DEF, written from its routed database in the same session. Sign-off's OpenROAD reads no database of the router's
# newer schema (revision 0.139 against 0.129).
[frozen]
start = "build/jce2/flow-eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only change on jce2's release layout, whose base and upper masks are reused"

# No cell added, removed, moved or resized, and no net rerouted beyond the
# 22 that the change touches (8 address bits, performed, the old and new D
# net of xrdata[0], 10 nets between spares and 2 tie nets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/jce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jce_shift.sdc"]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xreq"]
to = ["u_regs.u_req_sync.stage1"]
reason = "access request from reg_clk, taken by a two-flop synchronizer in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xwrite", "u_reg_port.xaddr", "u_reg_port.xwdata"]
reason = "held from the request's rise until the acknowledge returns, and copied on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xack"]
to = ["u_reg_port.u_ack_sync.stage1"]
reason = "acknowledge from core_clk, taken by a two-flop synchronizer in reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xrdata"]
reason = "held until the request falls, and copied on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1"]
modes = ["func"]
reason = "asserted asynchronously by the chip, released through a two-flop synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stage1"]
modes = ["func"]
reason = "asserted asynchronously by the chip, released through a two-flop synchronizer in reg_clk"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Planted fault: the RTL patch reversed on the copy, so 0x0c reads 0 as on
# jce2 (the revision run's reads of REVISION)
[[fault]]
patch = "tests/faults/revision_reverted.patch"
fails = "bench:run/test=revision"

# Planted fault: the REVISION decode also takes 0x0f, two address bits from
# 0x0c (the revision run's read of every word address)
[[fault]]
patch = "tests/faults/revision_decode_two_bits.patch"
fails = "bench:run/test=revision"

[power]
mode = "func"
# Bump feed points on M9 for the IR analysis, one for each M9 strap under a
# 16 um pad, as flow/bumps.tcl writes them for jce2's grid (build/jce2/flow/bumps.toml)
sources.VDD = [["M9", 30.660, 25.000], ["M9", 25.660, 25.000], ["M9", 20.660, 25.000], ["M9", 30.660, 75.000], ["M9", 25.660, 75.000], ["M9", 20.660, 75.000], ["M9", 30.660, 125.000], ["M9", 25.660, 125.000], ["M9", 20.660, 125.000], ["M9", 30.660, 175.000], ["M9", 25.660, 175.000], ["M9", 20.660, 175.000], ["M9", 30.660, 225.000], ["M9", 25.660, 225.000], ["M9", 20.660, 225.000], ["M9", 80.660, 25.000], ["M9", 75.660, 25.000], ["M9", 70.660, 25.000], ["M9", 80.660, 75.000], ["M9", 75.660, 75.000], ["M9", 70.660, 75.000], ["M9", 80.660, 125.000], ["M9", 75.660, 125.000], ["M9", 70.660, 125.000], ["M9", 80.660, 175.000], ["M9", 75.660, 175.000], ["M9", 70.660, 175.000], ["M9", 80.660, 225.000], ["M9", 75.660, 225.000], ["M9", 70.660, 225.000], ["M9", 130.660, 25.000], ["M9", 125.660, 25.000], ["M9", 120.660, 25.000], ["M9", 130.660, 75.000], ["M9", 125.660, 75.000], ["M9", 120.660, 75.000], ["M9", 130.660, 125.000], ["M9", 125.660, 125.000], ["M9", 120.660, 125.000], ["M9", 130.660, 175.000], ["M9", 125.660, 175.000], ["M9", 120.660, 175.000], ["M9", 130.660, 225.000], ["M9", 125.660, 225.000], ["M9", 120.660, 225.000], ["M9", 175.660, 25.000], ["M9", 170.660, 25.000], ["M9", 175.660, 75.000], ["M9", 170.660, 75.000], ["M9", 175.660, 125.000], ["M9", 170.660, 125.000], ["M9", 175.660, 175.000], ["M9", 170.660, 175.000], ["M9", 175.660, 225.000], ["M9", 170.660, 225.000]]
sources.VSS = [["M9", 53.160, 50.000], ["M9", 48.160, 50.000], ["M9", 43.160, 50.000], ["M9", 53.160, 100.000], ["M9", 48.160, 100.000], ["M9", 43.160, 100.000], ["M9", 53.160, 150.000], ["M9", 48.160, 150.000], ["M9", 43.160, 150.000], ["M9", 53.160, 200.000], ["M9", 48.160, 200.000], ["M9", 43.160, 200.000], ["M9", 103.160, 50.000], ["M9", 98.160, 50.000], ["M9", 93.160, 50.000], ["M9", 103.160, 100.000], ["M9", 98.160, 100.000], ["M9", 93.160, 100.000], ["M9", 103.160, 150.000], ["M9", 98.160, 150.000], ["M9", 93.160, 150.000], ["M9", 103.160, 200.000], ["M9", 98.160, 200.000], ["M9", 93.160, 200.000], ["M9", 153.160, 50.000], ["M9", 148.160, 50.000], ["M9", 143.160, 50.000], ["M9", 153.160, 100.000], ["M9", 148.160, 100.000], ["M9", 143.160, 100.000], ["M9", 153.160, 150.000], ["M9", 148.160, 150.000], ["M9", 143.160, 150.000], ["M9", 153.160, 200.000], ["M9", 148.160, 200.000], ["M9", 143.160, 200.000]]

