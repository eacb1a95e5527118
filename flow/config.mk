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

# Run-time copies of the SRAM views: the LEF gains antenna gate areas and the
# Liberty loses the 40 ps pin slew limit, which the flow meets with its own drivers.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(LPM_KIT)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(LPM_KIT)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/gds/$(sram).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 12000
export SYNTH_HIERARCHICAL = 0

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
export PLACE_DENSITY = 0.55
export PRE_RESIZE_TCL = flow/scan_stitch.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = flow/placement.tcl
export HOLD_SLACK_MARGIN = 0.05

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# SUPPLIES
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
