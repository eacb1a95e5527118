# ECO 1: LOCK-LOSS INTERRUPT
# Release 1.2's sources stay as they are. The patches of eco/ are applied to
# a copy of them, the copy is synthesized as the flow synthesizes the RTL,
# and eco/eco1.tcl changes a copy of release 1.2's final database. The
# flow's fill, final report and GDS steps then run in the ECO 1 folder.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_DESIGN_JSON = eco/lpm_rtb_eco1.json
ECO1_PATCHES = eco/lpm_rtb_eco1_rtl.patch eco/lpm_rtb_eco1_bench.patch
ECO1_SYNTH_BUILD = $(ECO1)/synth
ECO1_SYNTH = $(ECO1_SYNTH_BUILD)/results/1_2_yosys.v
ECO1_LAYOUT = $(ECO1)/layout
ECO1_RESULTS = $(ECO1_LAYOUT)/results
ECO1_SCRIPTS = eco/eco1.tcl eco/eco1_procs.tcl eco/eco1_netlist.tcl

.PHONY: eco1-src eco1-synth eco1

# PATCHED SOURCES
eco1-src: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(BENCH_SOURCES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The flow's own rules, in a build folder of their own. Sign-off's
# equivalence check reads this netlist.
eco1-synth: $(ECO1_SYNTH_BUILD)/results/1_synth.odb

# The make that it starts has the flow's rules for these files.
ifneq ($(LPM_BUILD),$(ECO1_SYNTH_BUILD))
$(ECO1_SYNTH) $(ECO1_SYNTH_BUILD)/results/1_synth.odb: $(ECO1_SRC)/applied flow/config.mk
	$(MAKE) --no-print-directory LPM_BUILD=$(ECO1_SYNTH_BUILD) LPM_DESIGN_JSON=$(ECO1_DESIGN_JSON) \
	  $(ECO1_SYNTH_BUILD)/results/1_synth.odb
endif

# LAYOUT
# The ECO runs in the flow's fill step. Where the router stops on a pin
# without access point, the step runs again from release 1.2's database,
# for at most six attempts (eco/eco1_procs.tcl, eco1_route_once). The new
# nets must be made after the incremental global route has started in the
# same session: made in an earlier one, they got no route guide and the
# router left them without wires, with no violation in its report.
ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	LPM_BUILD=$(LPM_BUILD) \
	LPM_DESIGN_JSON=$(LPM_DESIGN_JSON) \
	LPM_FLOW_SDC=$(LPM_FLOW_SDC) \
	WORK_HOME=$(ECO1_LAYOUT) \
	RESULTS_DIR=$(ECO1_RESULTS) \
	LOG_DIR=$(ECO1_LAYOUT)/logs \
	REPORTS_DIR=$(ECO1_LAYOUT)/reports \
	OBJECTS_DIR=$(ECO1_LAYOUT)/objects \
	PRE_FILLCELL_TCL=eco/eco1.tcl \
	ECO1_SYNTH=$(ECO1_SYNTH)

eco1: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(LPM_ECO_RESULTS)/6_final.gds $(ECO1_SYNTH) $(ECO1_SCRIPTS)
	rm -rf $(ECO1_LAYOUT)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LAYOUT)/logs $(ECO1_LAYOUT)/reports
	cp -r $(LPM_BUILD)/objects $(ECO1_LAYOUT)/objects
	cp $(LPM_ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_2_route.odb
	cp $(LPM_ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	for attempt in 1 2 3 4 5 6; do \
	  $(ORFS_ECO1) do-5_3_fillcell && break; \
	  grep -q 'FLW-0837' $(ECO1_LAYOUT)/logs/5_3_fillcell.log && test $$attempt -lt 6 || exit 1; \
	  cp $(ECO1_LAYOUT)/logs/5_3_fillcell.log $(ECO1_LAYOUT)/logs/5_3_fillcell_$$attempt.log; \
	  cp $(LPM_ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_2_route.odb; \
	done
	$(ORFS_ECO1) do-5_route do-5_route.sdc
	$(ORFS_ECO1) do-finish
	$(ORFS_ECO1) do-gds

# OWN CHECKS ON THE ECO 1 LAYOUT
# The own checks of release 1.2 run on the ECO's database, netlist and
# sign-off extraction, each in a folder of its own under build/eco1, by the
# variables that their rules read.
ECO1_SIGNOFF = build/signoff/lpm_rtb_eco1
ECO1_OWN = $(ECO1)/own_checks
ECO1_OWN_VARS = OWN_DIR=$(ECO1_OWN) STA_DIR=$(ECO1_OWN)/sta \
	FINAL_NETLIST=$(ECO1_RESULTS)/6_final.v STA_DB=$(ECO1_RESULTS)/6_final.odb \
	STA_PARASITICS=$(ECO1_SIGNOFF)/parasitics \
	SDF_DB=$(ECO1_RESULTS)/6_final.odb SDF_NETLIST=$(ECO1_RESULTS)/6_final.v SDF_SDC=$(ECO1_RESULTS)/6_final.sdc \
	SDF_SPEF_DIR=$(ECO1_SIGNOFF)/parasitics \
	VIEWS_DB=$(ECO1_RESULTS)/6_final.odb VIEWS_DIR=$(ECO1)/views VIEWS_BAD_DIR=$(ECO1)/views_bad \
	IDLE_POWER_VCD_DIR=$(ECO1_OWN)/power

# The floorplan and scan check reads the ECO's final database, whose chains
# and macros are the placed ones, against the patched RTL's synthesis.
.PHONY: eco1-check-floorplan
eco1-check-floorplan:
	CHECK_DB=$(ECO1_RESULTS)/6_final.odb CHECK_SYNTH_DB=$(ECO1_SYNTH_BUILD)/results/1_synth.odb \
	CHECK_CONFIG=flow/config.mk CHECK_KIT=$(LPM_KIT) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# ECO 1 PICTURE
# The new cells and the wires of their nets, around the cells, drawn as the
# layout pictures are. The dump fails on a database without the new cells.
ECO1_PICTURE_DB ?= $(ECO1_RESULTS)/6_final.odb
ECO1_PICTURES = $(ECO1)/pictures

.PHONY: eco1-picture
eco1-picture:
	@test -f $(ECO1_PICTURE_DB) || { echo "eco1-picture: no database $(ECO1_PICTURE_DB)"; exit 1; }
	@mkdir -p $(ECO1_PICTURES)
	PICTURE_DB=$(ECO1_PICTURE_DB) PICTURE_DUMP=$(ECO1_PICTURES)/eco1_cells.txt \
	  $(PICTURE_OPENROAD) eco/eco1_picture.tcl > $(ECO1_PICTURES)/eco1_cells.log 2>&1 \
	  || { rm -f $(ECO1_PICTURES)/eco1_cells.txt; tail -n 20 $(ECO1_PICTURES)/eco1_cells.log; exit 1; }
	$(PICTURE_RENDER) eco $(ECO1_PICTURES)/eco1_cells.txt $(abspath $(ECO1_PICTURES))/eco1_cells.png --source $(ECO1_PICTURE_DB)

# FILL AROUND THE ECO
# Fill of release 1.2 that changed must lie in a run of sites with a new
# cell. The bad case takes one fill cell out far from the ECO.
ECO1_FILL_DIR = $(ECO1_OWN)/fill
ECO1_FILL_RUN = openroad -no_init -no_splash -exit

.PHONY: eco1-fill-check eco1-fill-check-bad
eco1-fill-check:
	FILL_START_DB=$(LPM_ECO_RESULTS)/6_final.odb FILL_FINAL_DB=$(ECO1_RESULTS)/6_final.odb \
	  $(ECO1_FILL_RUN) eco/eco1_fill_check.tcl

eco1-fill-check-bad:
	mkdir -p $(ECO1_FILL_DIR)
	FILL_FINAL_DB=$(ECO1_RESULTS)/6_final.odb FILL_BAD_DB=$(ECO1_FILL_DIR)/bad.odb \
	  $(ECO1_FILL_RUN) eco/eco1_fill_bad.tcl > $(ECO1_FILL_DIR)/bad.log 2>&1 || { tail -n 20 $(ECO1_FILL_DIR)/bad.log; exit 1; }
	! FILL_START_DB=$(LPM_ECO_RESULTS)/6_final.odb FILL_FINAL_DB=$(ECO1_FILL_DIR)/bad.odb \
	  $(ECO1_FILL_RUN) eco/eco1_fill_check.tcl > $(ECO1_FILL_DIR)/check_bad.log 2>&1
	grep -q '^  elsewhere: start sky130_fd_sc_hd__fill_' $(ECO1_FILL_DIR)/check_bad.log
	@echo "eco1-fill-check-bad: the check failed on a fill cell taken out away from the ECO, as it must"

# SATURATED LOCK-LOSS COUNT
# A count held at 0xFFFF must raise nothing. A link reset clears the count
# long before 65,535 losses, so no run of the sign-off bench, which may not
# reach inside the design, gets there. This copy of the ECO bench sets the
# receiver's counter to 0xFFFE by a force (eco/lpm_rtb_eco1_saturation.patch)
# and runs lock_irq with that case added. The bad case lets the event rise
# again at 0xFFFF and must fail.
ECO1_SATURATION = $(ECO1)/saturation
# In the order of the bench's own sources, listed once the copy exists
eco1_sources = $(1)/rtl/lpm_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v /lpm_pkg.sv) $$(ls $(1)/model/sram/*.sv) \
	$(1)/model/lpm_ref_pkg.sv $(1)/tb/lpm_tb_codec_pkg.sv $$(ls $(1)/tb/*.sv | grep -v /lpm_tb_codec_pkg.sv)

# $(1) folder, $(2) RTL patches on top of ECO 1's
define eco1_saturation_run
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(1)/
	for patch in eco/lpm_rtb_eco1_saturation.patch $(2); do patch -s -d $(1) -p1 < $$patch || exit 1; done
	$(BENCH_VERILATOR) --Mdir $(1)/obj -o $(BENCH_TOP) $(BENCH_CELLS) $(call eco1_sources,$(1)) > $(1)/build.log 2>&1 \
	  || { tail -n 40 $(1)/build.log; exit 1; }
	./$(1)/obj/$(BENCH_TOP) +test=lock_irq +period_ns=$(BENCH_PERIOD_NS) > $(1)/lock_irq.log 2>&1 || true
	grep -v '^- ' $(1)/lock_irq.log | tail -n 1
endef

.PHONY: eco1-saturation eco1-saturation-bad
eco1-saturation: $(ECO1_SRC)/applied
	$(call eco1_saturation_run,$(ECO1_SATURATION)/good,)
	$(call bench_judge,$(ECO1_SATURATION)/good/lock_irq.log)

eco1-saturation-bad: $(ECO1_SRC)/applied
	$(call eco1_saturation_run,$(ECO1_SATURATION)/event,tests/cases/eco1_saturation_event.patch)
	! { $(call bench_judge,$(ECO1_SATURATION)/event/lock_irq.log); }
	grep -q 'count saturated, RX_LOCK_LOSSES at 0xffff' $(ECO1_SATURATION)/event/lock_irq.log
	@echo "eco1-saturation-bad: the case failed on an event that rises at 0xFFFF, as it must"
