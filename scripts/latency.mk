# CLOCK INSERTION FOR THE CHIP TOP
LATENCY_DIR := build/own_checks/latency
LATENCY_DB = $(if $(DB),$(DB),$(LPM_ECO_RESULTS)/6_final.odb)
LATENCY_PARASITICS ?= build/signoff/lpm_rtb/parasitics
LATENCY_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LATENCY_THREADS := 2
LATENCY_OPENROAD = openroad -threads $(LATENCY_THREADS) -no_init -no_splash -exit
LATENCY_SRAM_LIBS = $(foreach sram,$(LPM_SRAMS),$(LPM_KIT)/$(sram)_TT_1p8V_25C.lib)
latency_libs = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(LATENCY_SRAM_LIBS)

# Sign-off extracts only its slow and fast corners, so the typical corner
# reads a nominal-RC extraction of the same database, made here with the
# hand-off views' extraction script. It is made again whenever the database is
# newer. The database has no prerequisite rule here, so that this target never
# starts the flow.
LATENCY_TT_SPEF = $(LATENCY_DIR)/tt_025C_1v80.spef
LATENCY_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

.PHONY: clock-latency

# One session for each corner. A session that fails, or leaves no table,
# fails the target after every corner has run.
clock-latency:
	@mkdir -p $(LATENCY_DIR)
	@rm -f $(LATENCY_DIR)/clock_latency.rst
	@test -f $(LATENCY_DB) || { echo "FAIL clock-latency: database $(LATENCY_DB) is missing"; exit 1; }
	@if [ ! $(LATENCY_TT_SPEF) -nt $(LATENCY_DB) ]; then \
	  rm -f $(LATENCY_TT_SPEF); \
	  VIEWS_DB=$(LATENCY_DB) VIEWS_RC=nom VIEWS_SPEF=$(LATENCY_TT_SPEF) VIEWS_RCX_RULES=$(LATENCY_RCX_RULES) \
	    $(LATENCY_OPENROAD) views/extract.tcl > $(LATENCY_DIR)/extract.tt_025C_1v80.log 2>&1 \
	    || { rm -f $(LATENCY_TT_SPEF); tail -n 20 $(LATENCY_DIR)/extract.tt_025C_1v80.log; echo "FAIL clock-latency"; exit 1; }; \
	fi
	@status=0; \
	for corner in $(LATENCY_CORNERS); do \
	  rm -f $(LATENCY_DIR)/$$corner.rst; \
	  case $$corner in tt_*) spef=$(LATENCY_TT_SPEF) ;; *) spef=$(LATENCY_PARASITICS)/$$corner.spef ;; esac; \
	  LATENCY_CORNER=$$corner LATENCY_DB=$(LATENCY_DB) LATENCY_SPEF=$$spef LATENCY_SDC=constraints/lpm_rtb_func.sdc \
	  LATENCY_LIBS="$(call latency_libs,$$corner)" LATENCY_TABLE=$(LATENCY_DIR)/$$corner.rst \
	    $(LATENCY_OPENROAD) scripts/clock_latency.tcl > $(LATENCY_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -qx "PASS clock_latency $$corner" $(LATENCY_DIR)/$$corner.log && test -s $(LATENCY_DIR)/$$corner.rst || status=1; \
	  grep -h '^FAIL\|^\[ERROR\|^Error' $(LATENCY_DIR)/$$corner.log | head -n 5; \
	done; \
	if [ $$status != 0 ]; then echo "FAIL clock-latency"; exit 1; fi; \
	{ echo "Clock insertion delay"; echo "====================="; echo; \
	  echo "Func mode. Sinks are the register clock pins of each clock, and the SRAM clock pins in rows of their own."; \
	  echo "The mean is taken over the midpoints of each sink's early and late arrival, the latest is the latest"; \
	  echo "late arrival with the 5% derate, both from the clock's edge at its port, which the SDC drives with a buf_4."; echo; \
	  for corner in $(LATENCY_CORNERS); do cat $(LATENCY_DIR)/$$corner.rst; done; } > $(LATENCY_DIR)/clock_latency.rst; \
	cat $(LATENCY_DIR)/clock_latency.rst; \
	echo "PASS clock-latency"
