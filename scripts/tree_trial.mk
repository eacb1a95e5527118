# CLOCK TREE TRIALS
# make tree-trial TRIAL_STRUCTURE=released|four-way|branch-point
# [TRIAL_ESTIMATE=placement|global_route] [TRIAL_SAVE_DB=file]
TRIAL_DIR := build/own_checks/tree_trial
TRIAL_STRUCTURE ?= released
TRIAL_DB ?= $(LPM_RESULTS)/3_place.odb
TRIAL_ESTIMATE ?= placement
TRIAL_SAVE_DB ?=

.PHONY: tree-trial
tree-trial: $(LPM_KIT_VIEWS)
	@mkdir -p $(TRIAL_DIR)
	@test -f $(TRIAL_DB) || { echo "FAIL tree-trial: database $(TRIAL_DB) is missing"; exit 1; }
	TRIAL_STRUCTURE=$(TRIAL_STRUCTURE) TRIAL_DB=$(TRIAL_DB) LPM_SDC=$(LPM_FLOW_SDC) TRIAL_ESTIMATE=$(TRIAL_ESTIMATE) TRIAL_SAVE_DB=$(TRIAL_SAVE_DB) \
	TRIAL_SRAM_LIBS="$(foreach sram,$(LPM_SRAMS),$(LPM_KIT)/$(sram)_TT_1p8V_25C.lib)" \
	  openroad -threads 2 -no_init -no_splash -exit scripts/tree_trial.tcl > $(TRIAL_DIR)/$(TRIAL_STRUCTURE).$(TRIAL_ESTIMATE).log 2>&1 \
	  || { tail -n 20 $(TRIAL_DIR)/$(TRIAL_STRUCTURE).$(TRIAL_ESTIMATE).log; echo "FAIL tree-trial $(TRIAL_STRUCTURE)"; exit 1; }
	@grep "^TRIAL " $(TRIAL_DIR)/$(TRIAL_STRUCTURE).$(TRIAL_ESTIMATE).log
