export DESIGN_NAME = lpm_rtb
export DESIGN_NICKNAME = lpm_rtb
export PLATFORM = sky130hd

LPM_BUILD ?= build/lpm_rtb
LPM_DESIGN_JSON ?= design.json
LPM_KIT = $(LPM_BUILD)/kit
SRAM_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# One run at a time on 8 threads
export NUM_CORES = 8

# SOURCES AND CONSTRAINTS
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LPM_DESIGN_JSON)"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
LPM_FLOW_SDC ?= constraints/lpm_rtb_flow.sdc
export SDC_FILE = $(LPM_FLOW_SDC)

# SRAM VIEWS
# Run-time copies, made by flow/Makefile.inc
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(LPM_KIT)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(LPM_KIT)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/gds/$(sram).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
# ABC_AREA, no full-adder map and no ABC pass inside synth gave 40,451 cells for
# 30,671, 2% less area and clk_core at -0.09 ns after placement for -0.40 ns.
export ABC_CLOCK_PERIOD_IN_PS = 12000
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 10

# The wire-load repair that floorplan runs by default spends minutes on nets
# that placement buffers anyway, so it only strips the synthesis buffers.
export REMOVE_ABC_BUFFERS = 1

export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/sram_drivers.tcl

# PLACEMENT
# Timing-driven global placement took 27 minutes against 2 without it, for
# 0.1 ns of clk_core slack after repair, so the placer runs on wire length and
# congestion and setup repair follows it.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export PRE_RESIZE_TCL = flow/scan_stitch.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = flow/placement.tcl

# REPAIR
export HOLD_SLACK_MARGIN = 0.05

# CLOCK TREE
# The trunk hook places the root gates and the clk_core trunk and lists the
# nets that the tree builder may buffer. The SDC is read again after the tree,
# so timing repair runs in the hook that follows it.
export PRE_CTS_TCL = flow/clock_trunk.tcl
export POST_CTS_TCL = flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LPM_SDC = $(LPM_FLOW_SDC)

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/antenna_repair.tcl

# REPORTS
# After the tree the SDC gives port budgets a -reference_pin behind the root
# gates, where the flow's own path reports do not end.
export SKIP_REPORT_METRICS = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# SUPPLIES
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
