# Lightship-JCE layout settings, by stage

# Design and kit
export DESIGN_NAME = jce_top
export DESIGN_NICKNAME = jce
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
MACRO_DIR = $(PLATFORM_DIR)/lef
export ADDITIONAL_LEFS = $(MACRO_DIR)/fakeram_256x128.lef $(MACRO_DIR)/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The synthesized netlist stands in for the flow's own synthesis
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# The platform sets its own list after this file is read, so ours is an override.
# Besides the platform's bars, flops without a scan twin, latches and the larger
# clock gates stay out of every repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
  DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Floorplan: die and core come from the netlist's area in floorplan.tcl
export CORE_ASPECT_RATIO = 1.3
export CORE_TARGET_UTILIZATION = 0.56
export CORE_GROWTH = 1.15

# Frozen at RTL freeze: the core derived from the synthesized cells of
# commit bd385c9 (8,010 um2), which routed at 56.7% utilization
export FROZEN_CORE = 167.994 219.780
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/rules.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_vias.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/rules.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rules.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/report_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/rules.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# Spare cells: clusters created after the main global placement, legalized with
# the rest and then fixed. The second NOR2 serves the address compare of the
# first planned ECO, which takes four.
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R XOR2x2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CLUSTERS = 72
export SPARE_PITCH = 21.5
export SPARE_REACH = 15
export SPARE_SPREAD = 4
export SPARE_PIN_CLEARANCE = 4
export SPARE_PIN_HALO = 5
export SPARE_ECO_UNIT = u_regs.*

# Timing from the clock tree on, at the corners that flow.mk names
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Clock tree. Trunk wires stay minimum width to fit between the reserved tracks.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -apply_ndr none -no_inverters -max_skew 30 -max_slew 60 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# The flow's own drop analysis stops on M8 and M9, which have no resistance in
# the platform. Sign-off analyses the drop from the bumps instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_final.tcl

export SKIP_REPORT_METRICS = 1
