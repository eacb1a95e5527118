# lpm_rtb: RTL, testbench, protocol models, flow and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG = signoff/lpm_rtb.toml

.PHONY: all ci lock bench-signoff early signoff

all: place

include flow/Makefile.inc
include tb/Makefile.inc
include model/protocol/Makefile.inc
include tests/Makefile.inc

# CONTINUOUS INTEGRATION
# Sign-off's source checks, the flow through global placement, the early
# constraint check on the placed database and the floorplan and scan check.
.PHONY: global-place check-floorplan-gp

global-place: $(LPM_RESULTS)/3_3_place_gp.odb

$(LPM_RESULTS)/3_3_place_gp.odb: $(LPM_RESULTS)/2_floorplan.odb $(LPM_PLACE_DEPS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

check-floorplan-gp: $(LPM_RESULTS)/3_3_place_gp.odb
	CHECK_DB=$(LPM_RESULTS)/3_3_place_gp.odb CHECK_SYNTH_DB=$(LPM_RESULTS)/1_synth.odb \
	CHECK_CONFIG=flow/config.mk CHECK_KIT=$(LPM_KIT) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

ci:
	signoff lock
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) global-place
	signoff run $(CONFIG) --early $(LPM_RESULTS)/3_3_place_gp.odb --out build/signoff/early
	$(MAKE) check-floorplan-gp
	$(MAKE) check-floorplan-bad

# PROTOCOL MODELS (outside CI)
.PHONY: rumur
rumur:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

model: rumur

# LAYOUT PICTURE
# runs/lpm_rtb_place.png is made by this target from the placed database.
.PHONY: picture
picture: $(LPM_RESULTS)/3_3_place_gp.odb
	echo 'read_db $(LPM_RESULTS)/3_3_place_gp.odb; write_def $(LPM_BUILD)/picture.def' > $(LPM_BUILD)/picture.tcl
	openroad -no_init -no_splash -exit $(LPM_BUILD)/picture.tcl
	PIC_DEF=$(LPM_BUILD)/picture.def PIC_OUT=$(abspath $(LPM_BUILD))/picture.png PIC_KIT=$(LPM_KIT) \
	  $(PYTHON_EXE) scripts/layout_picture.py
	cp $(LPM_BUILD)/picture.png runs/lpm_rtb_place.png
