# CLOCK TREE ESTIMATE AGAINST EXTRACTION
# make -j2 clock-offset [OFFSET_BUILD=...] [OFFSET_ECO_SPEF=...]
OFFSET_DIR ?= build/own_checks/clock_offset
OFFSET_BUILD ?= $(LPM_BUILD)
OFFSET_PLACE_DB ?= $(OFFSET_BUILD)/results/3_place.odb
OFFSET_GRT_DB ?= $(OFFSET_BUILD)/results/5_1_grt.odb
OFFSET_GUIDES ?= $(OFFSET_BUILD)/results/route.guide
OFFSET_ROUTE_DB ?= $(OFFSET_BUILD)/results/6_final.odb
OFFSET_ROUTE_SPEF ?= $(OFFSET_BUILD)/results/6_final_max.spef
OFFSET_ECO_DB ?= $(OFFSET_BUILD)/eco/results/6_final.odb
OFFSET_ECO_SPEF ?= build/signoff/lpm_rtb/parasitics/ss_100C_1v60.spef
OFFSET_KIT ?= $(OFFSET_BUILD)/kit
OFFSET_SRAM_LIBS = $(foreach sram,$(LPM_SRAMS),$(OFFSET_KIT)/$(sram)_TT_1p8V_25C.lib)
OFFSET_OPENROAD = openroad -threads 2 -no_init -no_splash -exit scripts/clock_offset.tcl

# $(1) reading, then the reading's own settings. The latest sinks of the
# trial and ECO readings are traced in every later reading.
define offset_reading
	@rm -rf $(OFFSET_DIR)/$(1)
	@mkdir -p $(OFFSET_DIR)/$(1)
	OFFSET_READING=$(1) OFFSET_OUT=$(OFFSET_DIR)/$(1) OFFSET_SDC=$(LPM_FLOW_SDC) OFFSET_SRAM_LIBS="$(OFFSET_SRAM_LIBS)" \
	OFFSET_FOLLOW="$$(cat $(OFFSET_DIR)/follow.txt 2>/dev/null)" $(2) \
	  $(OFFSET_OPENROAD) > $(OFFSET_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(OFFSET_DIR)/$(1).log; echo "FAIL clock-offset $(1)"; exit 1; }
	@grep "FLW-1005\|FLW-1021\|FLW-1023" $(OFFSET_DIR)/$(1).log
endef

.PHONY: clock-offset offset-trial offset-eco offset-route offset-grt offset-inputs

offset-inputs: $(OFFSET_SRAM_LIBS)
	@mkdir -p $(OFFSET_DIR)
	@rm -f $(OFFSET_DIR)/follow.txt $(OFFSET_DIR)/offset_table.txt
	@for file in $(OFFSET_PLACE_DB) $(OFFSET_GRT_DB) $(OFFSET_GUIDES) $(OFFSET_ROUTE_DB) $(OFFSET_ROUTE_SPEF) \
	  $(OFFSET_ECO_DB) $(OFFSET_ECO_SPEF); do \
	  test -f $$file || { echo "FAIL clock-offset: $$file is missing"; exit 1; }; \
	done

offset-trial: offset-inputs
	$(call offset_reading,trial,OFFSET_DB=$(OFFSET_PLACE_DB) OFFSET_SPEF= OFFSET_TREE=released)

offset-eco: offset-inputs
	$(call offset_reading,eco,OFFSET_DB=$(OFFSET_ECO_DB) OFFSET_SPEF=$(OFFSET_ECO_SPEF))

# The later readings wait for both latest sinks
$(OFFSET_DIR)/follow.txt: offset-trial offset-eco
	@awk -F'\t' '$$1 == "latest" { print $$3 }' $(OFFSET_DIR)/eco/summary.tsv $(OFFSET_DIR)/trial/summary.tsv \
	  | sort -u | tr '\n' ' ' > $@
	@test -s $@ || { echo "FAIL clock-offset: no latest sink read"; exit 1; }

offset-route: $(OFFSET_DIR)/follow.txt
	$(call offset_reading,route,OFFSET_DB=$(OFFSET_ROUTE_DB) OFFSET_SPEF=$(OFFSET_ROUTE_SPEF))

# The estimate of the flow's tree is read a second time with the route's input
# slews on the drivers of its latest path.
offset-grt: offset-route
	$(call offset_reading,grt,OFFSET_DB=$(OFFSET_GRT_DB) OFFSET_SPEF= OFFSET_SLEWS_FROM=$(OFFSET_DIR)/route/stages.tsv)

clock-offset: offset-grt
	OFFSET_TABLE=$(OFFSET_DIR)/offset_table.txt OFFSET_GUIDES=$(OFFSET_GUIDES) \
	OFFSET_READINGS="trial $(OFFSET_DIR)/trial grt $(OFFSET_DIR)/grt route $(OFFSET_DIR)/route eco $(OFFSET_DIR)/eco" \
	  $(OFFSET_OPENROAD) > $(OFFSET_DIR)/compare.log 2>&1 \
	  || { tail -n 20 $(OFFSET_DIR)/compare.log; echo "FAIL clock-offset"; exit 1; }
	@cat $(OFFSET_DIR)/offset_table.txt
