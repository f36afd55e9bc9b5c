# jce2_fast: jce2 with release 1.4's function at 855 ps, in jce2's outline
include = "signoff/jce2_fast.limits.toml"
name = "jce2_fast"
design = "designs/jce2_fast.json"
patience = 3

[files]
synth = "build/jce2_fast/synth/jce_top.v"
def = "build/jce2_fast/flow-eco/final.def"
gds = "build/jce2_fast/flow-eco/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The constraints take the core period from JCE_CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/jce_func.sdc"]
vars = { JCE_CORE_PERIOD = "855" }

[[mode]]
name = "shift"
sdc = ["constraints/jce_shift.sdc"]
vars = { JCE_CORE_PERIOD = "855" }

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

# Planted faults: each breaks a condition that an RTL assertion guards, and must fail the bench
# Two casters strobe one bank and deliver together (pow5 bank and result merge assertions);
# the bank assertion stops the mixed run first, other runs may stop on the caster assertion
[[fault]]
patch = "tests/faults/second_number_same_cycle.patch"
fails = "bench:run/test=mixed"

# A caster strobe during a table write (pow5 table write assertion); only the registers run
# sets table_load on a busy engine, and the numbers run also fails on its own desc-ready check
[[fault]]
patch = "tests/faults/load_with_number_in_flight.patch"
fails = "bench:run/test=registers"

# A caster input within three cycles of the previous one (caster assertion)
[[fault]]
patch = "tests/faults/spacing_one_short.patch"
fails = "bench"

# An idle caster holds its result valid into the other caster's next result (result merge
# assertion alone); the numbers and workload runs stop there, other runs with numbers on the
# bench's tag check
[[fault]]
patch = "tests/faults/busy_one_stage_short.patch"
fails = "bench:run/test=numbers"

# REVISION left out under its define, so 0x0c reads 0 (the revision run's
# reads of REVISION)
[[fault]]
patch = "tests/faults/revision_define_dropped.patch"
fails = "bench:run/test=revision"

# The REVISION decode also matches 0x0f, two bits away (the revision run's
# sweep of every word address)
[[fault]]
patch = "tests/faults/revision_define_decode_two_bits.patch"
fails = "bench:run/test=revision"

[power]
mode = "func"
# Bump feed points on M9 for the IR analysis, one for each M9 strap under a
# 16 um pad, as flow/bumps.tcl writes them for jce2's grid, which the grade keeps
# (build/jce2_fast/flow/bumps.toml)
sources.VDD = [["M9", 30.660, 25.000], ["M9", 25.660, 25.000], ["M9", 20.660, 25.000], ["M9", 30.660, 75.000], ["M9", 25.660, 75.000], ["M9", 20.660, 75.000], ["M9", 30.660, 125.000], ["M9", 25.660, 125.000], ["M9", 20.660, 125.000], ["M9", 30.660, 175.000], ["M9", 25.660, 175.000], ["M9", 20.660, 175.000], ["M9", 30.660, 225.000], ["M9", 25.660, 225.000], ["M9", 20.660, 225.000], ["M9", 80.660, 25.000], ["M9", 75.660, 25.000], ["M9", 70.660, 25.000], ["M9", 80.660, 75.000], ["M9", 75.660, 75.000], ["M9", 70.660, 75.000], ["M9", 80.660, 125.000], ["M9", 75.660, 125.000], ["M9", 70.660, 125.000], ["M9", 80.660, 175.000], ["M9", 75.660, 175.000], ["M9", 70.660, 175.000], ["M9", 80.660, 225.000], ["M9", 75.660, 225.000], ["M9", 70.660, 225.000], ["M9", 130.660, 25.000], ["M9", 125.660, 25.000], ["M9", 120.660, 25.000], ["M9", 130.660, 75.000], ["M9", 125.660, 75.000], ["M9", 120.660, 75.000], ["M9", 130.660, 125.000], ["M9", 125.660, 125.000], ["M9", 120.660, 125.000], ["M9", 130.660, 175.000], ["M9", 125.660, 175.000], ["M9", 120.660, 175.000], ["M9", 130.660, 225.000], ["M9", 125.660, 225.000], ["M9", 120.660, 225.000], ["M9", 175.660, 25.000], ["M9", 170.660, 25.000], ["M9", 175.660, 75.000], ["M9", 170.660, 75.000], ["M9", 175.660, 125.000], ["M9", 170.660, 125.000], ["M9", 175.660, 175.000], ["M9", 170.660, 175.000], ["M9", 175.660, 225.000], ["M9", 170.660, 225.000]]
sources.VSS = [["M9", 53.160, 50.000], ["M9", 48.160, 50.000], ["M9", 43.160, 50.000], ["M9", 53.160, 100.000], ["M9", 48.160, 100.000], ["M9", 43.160, 100.000], ["M9", 53.160, 150.000], ["M9", 48.160, 150.000], ["M9", 43.160, 150.000], ["M9", 53.160, 200.000], ["M9", 48.160, 200.000], ["M9", 43.160, 200.000], ["M9", 103.160, 50.000], ["M9", 98.160, 50.000], ["M9", 93.160, 50.000], ["M9", 103.160, 100.000], ["M9", 98.160, 100.000], ["M9", 93.160, 100.000], ["M9", 103.160, 150.000], ["M9", 98.160, 150.000], ["M9", 93.160, 150.000], ["M9", 103.160, 200.000], ["M9", 98.160, 200.000], ["M9", 93.160, 200.000], ["M9", 153.160, 50.000], ["M9", 148.160, 50.000], ["M9", 143.160, 50.000], ["M9", 153.160, 100.000], ["M9", 148.160, 100.000], ["M9", 143.160, 100.000], ["M9", 153.160, 150.000], ["M9", 148.160, 150.000], ["M9", 143.160, 150.000], ["M9", 153.160, 200.000], ["M9", 148.160, 200.000], ["M9", 143.160, 200.000]]

