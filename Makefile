# Quillota-PAU build

SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk
-include scripts/checks.mk

OPENROAD ?= openroad
PNR_BUILD := build/pnr
PNR_LOGS := $(PNR_BUILD)/logs
FUNC_SDC := flow/pau_func.sdc
SHIFT_SDC := flow/pau_shift.sdc
# Files that the functional constraints read in turn (none for the block), which take part in the stamps
FUNC_SDC_READS ?=
# Settings that another configuration built by these stages reads after flow/config.tcl (none for the block)
PNR_SETTINGS ?=
export PNR_BUILD SYNTH_NETLIST FUNC_SDC SHIFT_SDC THREADS PNR_SETTINGS

# Project checks that make signoff runs after the sign-off command
SIGNOFF_CHECKS := check-floorplan $(if $(wildcard scripts/checks.mk),checks checks-cases)

.PHONY: FORCE floorplan pdn scan place cts route eco final gds views power-sources picture signoff ci \
	report report-cts report-route report-final check-floorplan check-floorplan-case ci-flow model bench clean-pnr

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
	grep -E '^(floorplan|scan|place|cts|route|final|report):' $(PNR_LOGS)/$(1).log; \
	if [ $$status -ne 0 ]; then tail -n 30 $(PNR_LOGS)/$(1).log; echo "pnr: $(1) failed, see $(PNR_LOGS)/$(1).log"; exit 1; fi
endef

# Stages
$(PNR_BUILD)/floorplan.stamp: $(SYNTH_NETLIST) flow/config.tcl $(PNR_SETTINGS) flow/floorplan.tcl FORCE
	$(content_stamp)
$(PNR_BUILD)/floorplan.odb: $(PNR_BUILD)/floorplan.stamp
	$(call run_stage,floorplan)

$(PNR_BUILD)/pdn.stamp: $(PNR_BUILD)/floorplan.stamp flow/config.tcl $(PNR_SETTINGS) flow/pdn.tcl FORCE
	$(content_stamp)
$(PNR_BUILD)/pdn.odb: $(PNR_BUILD)/pdn.stamp $(PNR_BUILD)/floorplan.odb
	$(call run_stage,pdn)

$(PNR_BUILD)/scan.stamp: $(PNR_BUILD)/pdn.stamp flow/config.tcl $(PNR_SETTINGS) flow/scan_swap.tcl FORCE
	$(content_stamp)
$(PNR_BUILD)/scan.odb: $(PNR_BUILD)/scan.stamp $(PNR_BUILD)/pdn.odb
	$(call run_stage,scan_swap)

$(PNR_BUILD)/place.stamp: $(PNR_BUILD)/scan.stamp flow/config.tcl $(PNR_SETTINGS) flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(FUNC_SDC_READS) FORCE
	$(content_stamp)
$(PNR_BUILD)/place.odb $(PNR_BUILD)/placed.def $(PNR_BUILD)/scan_chains.txt &: $(PNR_BUILD)/place.stamp $(PNR_BUILD)/scan.odb
	$(call run_stage,place)

# Repair options given by the tool settings take part in the stamps of the stages that repair hold
$(PNR_BUILD)/hold.settings: FORCE
	@mkdir -p $(@D)
	@echo "hold repair options '$(HOLD_REPAIR_OPTIONS)'" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Tree options given by the tool settings take part in the stamp of the clock tree stage
$(PNR_BUILD)/cts.settings: FORCE
	@mkdir -p $(@D)
	@echo "clock tree options '$(CTS_OPTIONS)'" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_BUILD)/cts.stamp: $(PNR_BUILD)/place.stamp $(PNR_BUILD)/hold.settings $(PNR_BUILD)/cts.settings flow/config.tcl $(PNR_SETTINGS) flow/cts.tcl flow/scan_clock.tcl $(FUNC_SDC) $(FUNC_SDC_READS) $(SHIFT_SDC) FORCE
	$(content_stamp)
$(PNR_BUILD)/cts.odb: $(PNR_BUILD)/cts.stamp $(PNR_BUILD)/place.odb
	$(call run_stage,cts)

$(PNR_BUILD)/route.stamp: $(PNR_BUILD)/cts.stamp $(PNR_BUILD)/hold.settings flow/config.tcl $(PNR_SETTINGS) flow/route.tcl $(ROUTE_REPAIR_TCL) $(FUNC_SDC) $(FUNC_SDC_READS) $(SHIFT_SDC) FORCE
	$(content_stamp)
$(PNR_BUILD)/route.odb: $(PNR_BUILD)/route.stamp $(PNR_BUILD)/cts.odb
	$(call run_stage,route)

# Margins and options given on the command line or in the environment take part in the ECO stamp
$(PNR_BUILD)/eco.settings: FORCE
	@mkdir -p $(@D)
	@echo "setup margin '$(ECO_SETUP_MARGIN)' hold margin '$(ECO_HOLD_MARGIN)'" \
	  "setup options '$(ECO_SETUP_OPTIONS)' hold options '$(ECO_HOLD_OPTIONS)'" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_BUILD)/eco.stamp: $(PNR_BUILD)/route.stamp $(PNR_BUILD)/eco.settings flow/config.tcl $(PNR_SETTINGS) flow/eco.tcl \
		$(FUNC_SDC) $(FUNC_SDC_READS) $(SHIFT_SDC) FORCE
	$(content_stamp)
$(PNR_BUILD)/eco.odb: $(PNR_BUILD)/eco.stamp $(PNR_BUILD)/route.odb
	$(call run_stage,eco)
	@grep -E '^eco:' $(PNR_LOGS)/eco.log

$(PNR_BUILD)/final.stamp: $(PNR_BUILD)/eco.stamp flow/config.tcl $(PNR_SETTINGS) flow/final.tcl FORCE
	$(content_stamp)
$(PNR_BUILD)/final.odb $(PNR_BUILD)/final.def $(PNR_BUILD)/final.v &: $(PNR_BUILD)/final.stamp $(PNR_BUILD)/eco.odb
	$(call run_stage,final)

floorplan: $(PNR_BUILD)/floorplan.odb
pdn: $(PNR_BUILD)/pdn.odb
scan: $(PNR_BUILD)/scan.odb
place: $(PNR_BUILD)/place.odb
cts: $(PNR_BUILD)/cts.odb
route: $(PNR_BUILD)/route.odb
eco: $(PNR_BUILD)/eco.odb
final: $(PNR_BUILD)/final.odb

# GDS of the final layout
# The kit's cells are kept as instances with their own layout; the register files have none and stay empty cells.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_FLAVOURS := R L SL
CELL_LEFS = $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS = $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(PNR_BUILD)/final.gds: $(PNR_BUILD)/final.def scripts/merge_gds.py
	@mkdir -p $(PNR_LOGS)
	@echo "gds: streaming $< to $@"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --top pau --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeregfile_.*' --output $@.new > $(PNR_LOGS)/gds.log 2>&1; \
	  status=$$?; grep -E '^gds:' $(PNR_LOGS)/gds.log; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(PNR_LOGS)/gds.log; rm -f $@.new; exit 1; fi
	@mv $@.new $@
gds: $(PNR_BUILD)/final.gds

# Supply feed points along the M9 straps, for the drop analysis of sign-off
signoff/pau.sources.toml: $(PNR_BUILD)/final.def scripts/power_sources.py
	@python3 scripts/power_sources.py --def $< --layer M9 --pitch 40 --output $@
power-sources: signoff/pau.sources.toml

# Layout picture for the README
PICTURE_FILE ?= doc/images/pau_layout.png
picture: $(PNR_BUILD)/final.def
	@mkdir -p doc/images $(PNR_LOGS)
	@PICTURE_DEF=$< PICTURE_FILE=$(PICTURE_FILE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(PNR_LOGS)/picture.log 2>&1; \
	  status=$$?; grep -E '^picture:' $(PNR_LOGS)/picture.log; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(PNR_LOGS)/picture.log; exit 1; fi

# Hand-off views
# Each timing model is written in a session with only its corner's libraries loaded, because a second corner
# would lend the model its clock-to-output delays. The functional session of a corner writes the SPEF that shift reads.
VIEWS ?= build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),pau_$(mode)_$(corner).lib))
VIEW_COMMITTED := pau.lef $(VIEW_MODELS)
# The note takes the place of the writer's leading comments in the committed views. Those name the writer
# and its build, so a view would change with the tools' version and not only with the layout.
VIEW_NOTE := Generated by make views from the final layout and copied into views/ by make views-commit. Do not edit.

$(VIEWS)/views.stamp: $(PNR_BUILD)/final.odb $(PNR_BUILD)/final.v $(PNR_BUILD)/final.gds flow/views.tcl flow/config.tcl $(PNR_SETTINGS) \
		$(FUNC_SDC) $(FUNC_SDC_READS) $(SHIFT_SDC)
	@mkdir -p $(VIEWS) $(PNR_LOGS)
	@rm -f $@
	@for mode in $(VIEW_MODES); do \
	  echo "views: constraints of $$mode"; \
	  VIEW_MODE=$$mode VIEW_SDC=1 VIEWS_DIR=$(VIEWS) $(PNR) flow/views.tcl > $(PNR_LOGS)/views_$${mode}_sdc.log 2>&1 || \
	    { tail -n 20 $(PNR_LOGS)/views_$${mode}_sdc.log; exit 1; }; \
	done
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  echo "views: $$mode at $$corner"; \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) $(PNR) flow/views.tcl > $(PNR_LOGS)/views_$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep -E '^views:' $(PNR_LOGS)/views_$${mode}_$$corner.log; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(PNR_LOGS)/views_$${mode}_$$corner.log; exit 1; fi; \
	done; done
	@for view in $(VIEW_COMMITTED); do \
	  case $$view in *.lef) note='# $(VIEW_NOTE)';; *) note='/* $(VIEW_NOTE) */';; esac; \
	  awk -v note="$$note" 'NR == 1 { print note } !body && /^(#|\/\*)/ { next } { body = 1; print }' \
	    $(VIEWS)/$$view > $(VIEWS)/$$view.new && mv $(VIEWS)/$$view.new $(VIEWS)/$$view || exit 1; \
	done
	@cp $(PNR_BUILD)/final.gds $(VIEWS)/pau.gds
	@cp $(PNR_BUILD)/final.v $(VIEWS)/pau.v
	@ls $(VIEWS)
	@touch $@
views: $(VIEWS)/views.stamp

# Copy the LEF and Liberty views into views/ for commit
.PHONY: views-commit
views-commit: $(VIEWS)/views.stamp
	@mkdir -p views
	@for view in $(VIEW_COMMITTED); do \
	  cp $(VIEWS)/$$view views/$$view && echo "views: copied $$view into views/" || exit 1; \
	done

# Timing of a saved stage per mode
$(PNR_BUILD)/report_%.stamp: $(PNR_BUILD)/%.stamp flow/config.tcl $(PNR_SETTINGS) flow/report.tcl $(FUNC_SDC) $(FUNC_SDC_READS) $(SHIFT_SDC) FORCE
	$(content_stamp)
$(PNR_BUILD)/reports/%_func.summary: $(PNR_BUILD)/report_%.stamp $(PNR_BUILD)/%.odb
	@mkdir -p $(PNR_LOGS)
	@corners=SS; if [ "$*" = final ]; then corners="SS TT FF"; fi; \
	for corner in $$corners; do for mode in func shift; do \
	  echo "pnr: report $* $$mode $$corner"; \
	  REPORT_STAGE=$* REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    $(PNR) flow/report.tcl > $(PNR_LOGS)/report_$*_$${mode}_$$corner.log 2>&1; status=$$?; \
	  grep -E '^report:' $(PNR_LOGS)/report_$*_$${mode}_$$corner.log; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(PNR_LOGS)/report_$*_$${mode}_$$corner.log; exit 1; fi; \
	done; done
.PRECIOUS: $(PNR_BUILD)/report_%.stamp
report: $(PNR_BUILD)/reports/place_func.summary
report-cts: $(PNR_BUILD)/reports/cts_func.summary
report-route: $(PNR_BUILD)/reports/route_func.summary
report-final: $(PNR_BUILD)/reports/final_func.summary

# Floorplan and scan check, and the layout picture
# Starting utilization is judged on the floorplan record of the synthesis that fixed the outline, by default the layout's own
CHECK_START_FIGURES ?=
check-floorplan: $(PNR_BUILD)/placed.def $(PNR_BUILD)/scan_chains.txt
	@mkdir -p $(PNR_LOGS)
	@CHECK_DEF=$(PNR_BUILD)/placed.def CHECK_CHAINS=$(PNR_BUILD)/scan_chains.txt \
	  CHECK_FIGURES=$(PNR_BUILD)/floorplan.txt CHECK_START_FIGURES=$(CHECK_START_FIGURES) CHECK_IMAGE=$(PNR_BUILD)/placed.png \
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
	  missing=0; for rule in $$(grep -v '^#' tests/cases/floorplan_bad/expected_failures.txt); do \
	    if ! grep -q "^check: $$rule FAIL" $(PNR_LOGS)/check_floorplan_case.log; then \
	      echo "check: rule $$rule did not fail on the bad floorplan"; missing=$$((missing + 1)); fi; \
	  done; \
	  if [ $$missing -ne 0 ]; then exit 1; fi; \
	  echo "check: the bad floorplan failed as it must, on each of its $$(grep -vc '^#' tests/cases/floorplan_bad/expected_failures.txt) broken rules"

# Synthesis through global placement, as CI runs it
CI_FLOW_FLOORPLAN ?= 1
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
	if [ "$(CI_FLOW_FLOORPLAN)" = 1 ]; then \
	  $(MAKE) --no-print-directory check-floorplan || status=1; \
	  $(MAKE) --no-print-directory check-floorplan-case || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAIL"; else echo "ci-flow: pass"; fi; \
	exit $$status

# Continuous integration
# Each step runs even when one before it failed, and the last line counts them.
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/pau.toml
CI_STEPS := function eco-function flow equivalence early floorplan floorplan-case grade-function grade-early \
	eco2-function grade_eco2-function eco3-function grade_eco3-function eco4-function grade_eco4-function

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  case $$step in \
	    function) $(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function ;; \
	    eco-function) $(MAKE) --no-print-directory eco-sources && \
	      $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/ci_eco_function ;; \
	    flow) $(MAKE) --no-print-directory ci-flow CI_FLOW_FLOORPLAN=0 ;; \
	    equivalence) $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_BUILD)/placed.v EQUIV_SCAN=1 ;; \
	    early) $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_BUILD)/placed.def --out build/signoff/ci_early ;; \
	    floorplan) $(MAKE) --no-print-directory check-floorplan ;; \
	    floorplan-case) $(MAKE) --no-print-directory check-floorplan-case ;; \
	    grade-function) $(MAKE) --no-print-directory grade-function ;; \
	    grade-early) $(MAKE) --no-print-directory grade-early ;; \
	    eco2-function|grade_eco2-function|eco3-function|grade_eco3-function|eco4-function|grade_eco4-function) \
	      $(MAKE) --no-print-directory $$step ;; \
	  esac; \
	  if [ $$? -eq 0 ]; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: $$step FAILED"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off from a clean checkout: synthesis and layout of release 1.1, the release 1.2 ECO on it, the 1.0 GHz
# grade, the release 1.5 ECOs on both and the release 1.6 ECOs on those, which the release 1.7 ECOs edit; then
# the views, the sign-off command and the project's checks of release 1.7 on both grades; last, every released
# final layout against the record.
# With SIGNOFF_PARENTS=1 the recipe signs off the seven earlier configurations too, as their own commits do.
SIGNOFF_OUT := build/signoff/full
ECO_SIGNOFF_OUT := build/signoff/eco1
ECO_SIGNOFF_CHECKS := eco-checks
GRADE_SIGNOFF_OUT := build/signoff/grade
GRADE_SIGNOFF_CHECKS := grade-floorplan-check grade-checks check-release-defs-case
SIGNOFF_PARENTS ?= 0
# Flags for every sign-off run of the recipe, such as --release for a release (a release run cannot record figures)
SIGNOFF_FLAGS ?=
# Flags of the release 1.5 configurations alone
REBIND_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
# Flags of the release 1.6 configurations alone
RESET_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
# Flags of the release 1.7 configurations alone, so that a run can release them while it signs off the others
CONTROL_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# Sign off one configuration and run its project checks, or only build it when its parents are not signed off
# $(1): label, $(2): layout targets, $(3): signoff file, $(4): flags, $(5): output folder, $(6): checks, $(7): sign off
define signoff_config
	echo "signoff: $(1)"; \
	if $(MAKE) --no-print-directory $(2); then \
	  if [ "$(7)" = 1 ]; then \
	    echo "signoff: $(SIGNOFF) run $(3) $(4) --out $(5)"; \
	    $(SIGNOFF) run $(3) $(4) --out $(5) || status=1; \
	    for check in $(6); do \
	      echo "signoff: make $$check"; \
	      $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check FAILED"; }; \
	    done; \
	  fi; \
	else status=1; echo "signoff: the layout of $(1) FAILED"; fi
endef

signoff:
	@$(MAKE) --no-print-directory synth
	@status=0; \
	$(call signoff_config,release 1.1,final $(if $(filter 1,$(SIGNOFF_PARENTS)),gds views power-sources picture report-final),$(SIGNOFF_CONFIG),$(SIGNOFF_FLAGS),$(SIGNOFF_OUT),$(SIGNOFF_CHECKS),$(SIGNOFF_PARENTS)); \
	$(call signoff_config,release 1.2 ECO on the 1.1 layout,eco-final $(if $(filter 1,$(SIGNOFF_PARENTS)),eco-views eco-timing eco-picture),$(ECO_CONFIG),$(SIGNOFF_FLAGS),$(ECO_SIGNOFF_OUT),$(ECO_SIGNOFF_CHECKS),$(SIGNOFF_PARENTS)); \
	$(call signoff_config,release 1.3 the 1.0 GHz grade,grade-final $(if $(filter 1,$(SIGNOFF_PARENTS)),grade-gds grade-views grade-picture grade-report-final),$(GRADE_CONFIG),$(SIGNOFF_FLAGS),$(GRADE_SIGNOFF_OUT),$(GRADE_SIGNOFF_CHECKS),$(SIGNOFF_PARENTS)); \
	$(foreach config,$(REBIND_CONFIGS),$(call signoff_config,release 1.5 $(config),$(config)-final $(if $(filter 1,$(SIGNOFF_PARENTS)),$(config)-views $(config)-timing $(config)-picture),$($(config)_SIGNOFF),$(REBIND_SIGNOFF_FLAGS),build/signoff/$(config),$(config)-checks,$(SIGNOFF_PARENTS));) \
	$(foreach config,$(RESET_CONFIGS),$(call signoff_config,release 1.6 $(config),$(config)-final $(if $(filter 1,$(SIGNOFF_PARENTS)),$(config)-views $(config)-timing $(config)-picture),$($(config)_SIGNOFF),$(RESET_SIGNOFF_FLAGS),build/signoff/$(config),$(config)-checks,$(SIGNOFF_PARENTS));) \
	$(foreach config,$(CONTROL_CONFIGS),$(call signoff_config,release 1.7 $(config),$(config)-final $(config)-views $(config)-timing $(config)-picture,$($(config)_SIGNOFF),$(CONTROL_SIGNOFF_FLAGS),build/signoff/$(config),$(config)-checks,1);) \
	echo "signoff: make check-release-defs (after every layout is built)"; \
	$(MAKE) --no-print-directory check-release-defs || { status=1; echo "signoff: check-release-defs FAILED"; }; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; else echo "signoff: pass"; fi; \
	exit $$status

model:
	$(MAKE) -C model

bench:
	tb/run_bench.sh

clean-pnr:
	rm -rf $(PNR_BUILD)/*.odb $(PNR_BUILD)/*.stamp $(PNR_BUILD)/*.def $(PNR_BUILD)/reports $(PNR_LOGS)

# Release 1.2 ECO
include eco/eco.mk

# Release 1.3: the 1.0 GHz grade
include grade/grade.mk
include grade/checks.mk

# Release 1.5: the rebind fix as an ECO on the 1.2 layout and on the grade
include eco/rebind.mk

# Release 1.6: the reset fixes as an ECO on the routed 1.5 layouts
include eco/reset.mk

# Release 1.7: the CONTROL handshake fix as an ECO on the routed 1.6 layouts
include eco/control.mk
