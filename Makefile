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
include scripts/Makefile.inc
include views/Makefile.inc
include scripts/latency.mk
include scripts/pictures.mk
include scripts/tree_trial.mk
include scripts/clock_offset.mk

# CONTINUOUS INTEGRATION
# Sign-off's source checks, the flow through placement (scan is stitched before the resizer, so the
# chains exist only from 3_place on), the early constraint check on the
# placed database and the floorplan and scan check. The flow through
# placement runs beside the source checks, which need no layout, so that CI
# takes the longer of the two and not their sum. The source checks are
# niced because they end long before placement and should not take a core
# from synthesis. The early check, the floorplan check and its bad case then
# run side by side.
ci:
	signoff lock
	@$(MAKE) --no-print-directory check-spef-opens
	@mkdir -p build
	@$(MAKE) --no-print-directory place > build/ci_place.log 2>&1 & place=$$!; \
	nice -n 10 signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci; checks=$$?; \
	wait $$place; placed=$$?; \
	tail -n 5 build/ci_place.log; \
	if [ $$placed != 0 ]; then tail -n 40 build/ci_place.log; echo "make place failed"; fi; \
	test $$checks = 0 && test $$placed = 0
	@$(MAKE) --no-print-directory check-floorplan > build/ci_floorplan.log 2>&1 & floorplan=$$!; \
	$(MAKE) --no-print-directory check-floorplan-bad > build/ci_floorplan_bad.log 2>&1 & bad=$$!; \
	signoff run $(CONFIG) --early $(LPM_RESULTS)/3_place.odb --out build/signoff/early; early=$$?; \
	wait $$floorplan; floorplanned=$$?; \
	wait $$bad; refused=$$?; \
	echo "make check-floorplan"; cat build/ci_floorplan.log; \
	echo "make check-floorplan-bad"; cat build/ci_floorplan_bad.log; \
	test $$early = 0 || echo "signoff run --early failed"; \
	test $$floorplanned = 0 || echo "make check-floorplan failed"; \
	test $$refused = 0 || echo "make check-floorplan-bad failed"; \
	test $$early = 0 && test $$floorplanned = 0 && test $$refused = 0

# SIGN-OFF
# make signoff runs the flow and its ECO stage, the sign-off command in both
# modes on the ECO stage's layout, the project's own checks on it, and the
# hand-off views with their checks. The own checks that read no sign-off
# result run beside the sign-off command, each with its log in the run's
# folder; the clock-tree, idle-power and timed stop/restart checks read
# sign-off's extraction and start as soon as it is written.
# Every step runs, and the target fails at the end if any of them failed, or
# if the verdict is not SIGNOFF PASS. The block is flat, so there is no
# hierarchy to time flat.
OWN_CHECKS_BESIDE = check-floorplan scan-shift stop-restart stop-restart-netlist xstate-netlist \
	lock-loss-saturation lock-loss-saturation-bad bench-probes bench-probes-bad power-activity views check-views
OWN_CHECKS_AFTER = clock-tree-check idle-power stop-restart-sdf
OWN_CHECKS = $(OWN_CHECKS_BESIDE) $(OWN_CHECKS_AFTER)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv with this run's figures
SIGNOFF_FLAGS ?=
SIGNOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_NAME = lpm_rtb

# The checks after sign-off start once its extraction of every corner is
# written, while its DRC and the rest still run. A partial SPEF would leave
# nets unannotated, which those checks fail on.
signoff: eco
	@mkdir -p build/signoff; failed=""; log=build/signoff/$(SIGNOFF_NAME).log; \
	parasitics=build/signoff/$(SIGNOFF_NAME)/parasitics; own=build/signoff/$(SIGNOFF_NAME)_own; \
	rm -rf $$own; mkdir -p $$own; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_NAME) > $$log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS_BESIDE); do \
		$(MAKE) --no-print-directory $$check > $$own/$$check.log 2>&1 \
		&& echo "$$check: pass" || { echo "$$check: FAIL ($$own/$$check.log)"; failed="$$failed $$check"; }; \
	done; \
	while kill -0 $$run 2>/dev/null && ! ( for corner in $(SIGNOFF_CORNERS); do \
		grep -qx 'SCRIPT FINISHED' $$parasitics/$$corner.log 2>/dev/null || exit 1; \
		test -s $$parasitics/$$corner.spef && test ! -e $$parasitics/$$corner.raw || exit 1; \
	done ); do sleep 30; done; \
	for check in $(OWN_CHECKS_AFTER); do \
		$(MAKE) --no-print-directory -j2 $$check > $$own/$$check.log 2>&1 \
		&& echo "$$check: pass" || { echo "$$check: FAIL ($$own/$$check.log)"; failed="$$failed $$check"; }; \
	done; \
	wait $$run; cat $$log; \
	tail -n 1 $$log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make $@ failed:$$failed"; exit 1; fi; \
	echo "make $@: every step passed"

# PROTOCOL MODELS (outside CI)
.PHONY: rumur
rumur:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

model: rumur

# PICTURES
# runs/lpm_rtb_layout.png, lpm_rtb_clock.png, lpm_rtb_clock_core.png and
# lpm_rtb_routing.png are made by this target from the ECO stage's final
# database (scripts/pictures.mk).
.PHONY: picture
picture: pictures
	cp $(PICTURE_OUT)/layout.png runs/lpm_rtb_layout.png
	cp $(PICTURE_OUT)/clock.png runs/lpm_rtb_clock.png
	cp $(PICTURE_OUT)/clock_core.png runs/lpm_rtb_clock_core.png
	cp $(PICTURE_OUT)/routing.png runs/lpm_rtb_routing.png
