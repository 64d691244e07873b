# Quillota-PAU build

SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk

OPENROAD ?= openroad
PNR_BUILD := build/pnr
PNR_LOGS := $(PNR_BUILD)/logs
FUNC_SDC := flow/pau_func.sdc
SHIFT_SDC := flow/pau_shift.sdc
export PNR_BUILD SYNTH_NETLIST FUNC_SDC SHIFT_SDC

.PHONY: FORCE floorplan pdn scan place cts route report report-cts report-route check-floorplan check-floorplan-case ci-flow model bench clean-pnr

# Content stamps
# A stage's stamp holds a hash of its inputs and the stamp of the stage before it.
# The file is rewritten only when the hash changes, so dates alone never rerun a stage.
define content_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Run one stage script, show its progress lines and keep its log
define run_stage
	@mkdir -p $(PNR_LOGS)
	@echo "pnr: $(1)"
	@$(PNR) flow/$(1).tcl > $(PNR_LOGS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(floorplan|scan|place|cts|route|report):' $(PNR_LOGS)/$(1).log; \
	if [ $$status -ne 0 ]; then tail -n 30 $(PNR_LOGS)/$(1).log; echo "pnr: $(1) failed, see $(PNR_LOGS)/$(1).log"; exit 1; fi
endef

# Stages
$(PNR_BUILD)/floorplan.stamp: $(SYNTH_NETLIST) flow/config.tcl flow/floorplan.tcl FORCE
	$(content_stamp)
$(PNR_BUILD)/floorplan.odb: $(PNR_BUILD)/floorplan.stamp
	$(call run_stage,floorplan)

$(PNR_BUILD)/pdn.stamp: $(PNR_BUILD)/floorplan.stamp flow/config.tcl flow/pdn.tcl FORCE
	$(content_stamp)
$(PNR_BUILD)/pdn.odb: $(PNR_BUILD)/pdn.stamp $(PNR_BUILD)/floorplan.odb
	$(call run_stage,pdn)

$(PNR_BUILD)/scan.stamp: $(PNR_BUILD)/pdn.stamp flow/config.tcl flow/scan_swap.tcl FORCE
	$(content_stamp)
$(PNR_BUILD)/scan.odb: $(PNR_BUILD)/scan.stamp $(PNR_BUILD)/pdn.odb
	$(call run_stage,scan_swap)

$(PNR_BUILD)/place.stamp: $(PNR_BUILD)/scan.stamp flow/config.tcl flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) FORCE
	$(content_stamp)
$(PNR_BUILD)/place.odb $(PNR_BUILD)/placed.def $(PNR_BUILD)/scan_chains.txt &: $(PNR_BUILD)/place.stamp $(PNR_BUILD)/scan.odb
	$(call run_stage,place)

$(PNR_BUILD)/cts.stamp: $(PNR_BUILD)/place.stamp flow/config.tcl flow/cts.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)
$(PNR_BUILD)/cts.odb: $(PNR_BUILD)/cts.stamp $(PNR_BUILD)/place.odb
	$(call run_stage,cts)

$(PNR_BUILD)/route.stamp: $(PNR_BUILD)/cts.stamp flow/config.tcl flow/route.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)
$(PNR_BUILD)/route.odb $(PNR_BUILD)/final.def &: $(PNR_BUILD)/route.stamp $(PNR_BUILD)/cts.odb
	$(call run_stage,route)

floorplan: $(PNR_BUILD)/floorplan.odb
pdn: $(PNR_BUILD)/pdn.odb
scan: $(PNR_BUILD)/scan.odb
place: $(PNR_BUILD)/place.odb
cts: $(PNR_BUILD)/cts.odb
route: $(PNR_BUILD)/route.odb

# Timing of a saved stage per mode
$(PNR_BUILD)/report_%.stamp: $(PNR_BUILD)/%.stamp flow/config.tcl flow/report.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)
$(PNR_BUILD)/reports/%_func.summary: $(PNR_BUILD)/report_%.stamp $(PNR_BUILD)/%.odb
	@mkdir -p $(PNR_LOGS)
	@for mode in func shift; do \
	  echo "pnr: report $* $$mode"; \
	  REPORT_STAGE=$* REPORT_MODE=$$mode \
	    $(PNR) flow/report.tcl > $(PNR_LOGS)/report_$*_$$mode.log 2>&1; status=$$?; \
	  grep -E '^report:' $(PNR_LOGS)/report_$*_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(PNR_LOGS)/report_$*_$$mode.log; exit 1; fi; \
	done
.PRECIOUS: $(PNR_BUILD)/report_%.stamp
report: $(PNR_BUILD)/reports/place_func.summary
report-cts: $(PNR_BUILD)/reports/cts_func.summary
report-route: $(PNR_BUILD)/reports/route_func.summary

# Floorplan and scan check, and the layout picture
check-floorplan: $(PNR_BUILD)/placed.def $(PNR_BUILD)/scan_chains.txt
	@mkdir -p $(PNR_LOGS)
	@CHECK_DEF=$(PNR_BUILD)/placed.def CHECK_CHAINS=$(PNR_BUILD)/scan_chains.txt \
	  CHECK_FIGURES=$(PNR_BUILD)/floorplan.txt CHECK_IMAGE=$(PNR_BUILD)/placed.png \
	  CHECK_CONGESTION_IMAGE=$(PNR_BUILD)/placed_congestion.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_LOGS)/check_floorplan.log | grep -E '^check'; \
	  exit $${PIPESTATUS[0]}

# Show that the check fails on a floorplan that breaks the rules
check-floorplan-case:
	@mkdir -p $(PNR_LOGS)
	@echo "check: tests/cases/floorplan_bad must fail"
	@CHECK_DEF=tests/cases/floorplan_bad/placed.def CHECK_CHAINS=tests/cases/floorplan_bad/scan_chains.txt \
	  CHECK_FIGURES=tests/cases/floorplan_bad/floorplan.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(PNR_LOGS)/check_floorplan_case.log 2>&1; \
	  status=$$?; grep -E '^check' $(PNR_LOGS)/check_floorplan_case.log; \
	  if [ $$status -eq 0 ]; then echo "check: the bad floorplan passed"; exit 1; fi; \
	  echo "check: the bad floorplan failed as it must"

# Synthesis through global placement, as CI runs it
ci-flow:
	@$(MAKE) --no-print-directory synth
	@$(MAKE) --no-print-directory report
	@status=0; for mode in func shift; do \
	  checks=$(PNR_BUILD)/reports/place_$$mode.checks; \
	  if [ ! -s $$checks ]; then echo "ci-flow: no $$checks"; status=1; continue; fi; \
	  while read -r item count; do \
	    if [ "$$count" != 0 ]; then echo "ci-flow: $$mode has $$count $$item"; status=1; fi; \
	  done < $$checks; \
	done; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan-case || status=1; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAIL"; else echo "ci-flow: pass"; fi; \
	exit $$status

model:
	$(MAKE) -C model

bench:
	tb/run_bench.sh

clean-pnr:
	rm -rf $(PNR_BUILD)/*.odb $(PNR_BUILD)/*.stamp $(PNR_BUILD)/*.def $(PNR_BUILD)/reports $(PNR_LOGS)
