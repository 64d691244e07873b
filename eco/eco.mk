# Release 1.2 ECO: patched sources, resynthesis and the layout edit

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PNR := $(ECO_BUILD)/pnr
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter-out rtl/models/%,$(RTL_FILES)))
ECO_CONFIG := signoff/pau_eco1.toml
ECO_VIEWS := $(ECO_BUILD)/views

.PHONY: eco-sources eco-bench eco-synth eco-edit eco-layout eco-final eco-views eco-views-commit eco-checks \
	eco-picture eco-timing eco-equiv

# Copy the 1.1 sources and apply the patches
$(ECO_SRC)/sources.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*) tests/cases/bench_runs.txt eco/eco.mk
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch_file"; \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch -r - < $$patch_file || { rm -rf $(ECO_SRC); exit 1; }; \
	done
	@touch $@

eco-sources: $(ECO_SRC)/sources.stamp

# Run the patched bench on the patched RTL
eco-bench: $(ECO_SRC)/sources.stamp
	BENCH_BUILD=$(abspath $(ECO_BUILD)/tb/obj) $(ECO_SRC)/tb/run_bench.sh

# Synthesize the patched RTL as the 1.1 RTL was synthesized
# The stamp stands for the netlist, whose own path is the target of the synthesis rule in the call below.
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/pau.v
$(ECO_BUILD)/synth.stamp: $(ECO_SRC)/sources.stamp tools/synth.tcl tools/tools.mk $(SYNTH_SDC)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)"
	@touch $@
eco-synth: $(ECO_BUILD)/synth.stamp

# Derive the cell and net edit from the 1.1 layout netlist and the patched netlist
$(ECO_BUILD)/edit.txt: $(PNR_BUILD)/final.v $(ECO_BUILD)/synth.stamp eco/derive_edit.py
	@python3 eco/derive_edit.py --base $(PNR_BUILD)/final.v --patched $(ECO_SYNTH_NETLIST) \
	  --liberty $(SYNTH_LIBERTY) --output $@.new --legs $(ECO_BUILD)/edit_legs.txt > $(ECO_BUILD)/derive.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/derive.log; if [ $$status -ne 0 ]; then rm -f $@.new; exit 1; fi
	@mv $@.new $@
eco-edit: $(ECO_BUILD)/edit.txt

# Edit, place and route the 1.1 layout, then repair, fill and write it
$(ECO_PNR)/edit.odb: $(ECO_BUILD)/edit.txt $(PNR_BUILD)/final.odb $(PNR_BUILD)/scan_chains.txt eco/layout.tcl eco/cells.tcl flow/config.tcl
	@mkdir -p $(ECO_PNR)/logs
	@echo "eco: editing $(PNR_BUILD)/final.odb"
	@ECO_BASE=$(PNR_BUILD) ECO_DIR=$(ECO_PNR) ECO_EDIT=$(ECO_BUILD)/edit.txt $(PNR) eco/layout.tcl > $(ECO_PNR)/logs/layout.log 2>&1; \
	  status=$$?; grep -E '^eco:' $(ECO_PNR)/logs/layout.log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(ECO_PNR)/logs/layout.log; rm -f $@; exit 1; fi
eco-layout: $(ECO_PNR)/edit.odb

$(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.v &: $(ECO_PNR)/edit.odb eco/finish.tcl eco/cells.tcl flow/config.tcl \
		$(FUNC_SDC) $(SHIFT_SDC)
	@ECO_DIR=$(ECO_PNR) $(PNR) eco/finish.tcl > $(ECO_PNR)/logs/finish.log 2>&1; \
	  status=$$?; grep -E '^eco:' $(ECO_PNR)/logs/finish.log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(ECO_PNR)/logs/finish.log; rm -f $(ECO_PNR)/final.odb; exit 1; fi
eco-final: $(ECO_PNR)/final.odb

# GDS, views and picture of the edited layout, by the base rules on the ECO's folder
ECO_MAKE = $(MAKE) --no-print-directory PNR_BUILD=$(ECO_PNR) VIEWS=$(ECO_VIEWS) \
	-o $(ECO_PNR)/final.odb -o $(ECO_PNR)/final.def -o $(ECO_PNR)/final.v

eco-views: $(ECO_PNR)/final.odb
	@$(ECO_MAKE) gds views

eco-views-commit: $(ECO_PNR)/final.odb
	@$(ECO_MAKE) gds views
	@mkdir -p views/eco1
	@for view in $(VIEW_COMMITTED); do \
	  cp $(ECO_VIEWS)/$$view views/eco1/$$view && echo "eco: copied $$view into views/eco1/" || exit 1; \
	done

# Timing through the fold legs, before and after the edit
eco-timing: $(ECO_PNR)/final.odb
	@for stage in base eco; do \
	  if [ $$stage = base ]; then layout=$(PNR_BUILD)/final.odb; else layout=$(ECO_PNR)/final.odb; fi; \
	  ECO_TIMING_LAYOUT=$$layout ECO_TIMING_REPORT=$(ECO_BUILD)/reports/timing_$$stage.txt \
	    $(PNR) eco/timing.tcl > $(ECO_PNR)/logs/timing_$$stage.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/timing_$$stage.log; exit 1; }; \
	  grep -E '^eco-timing:' $(ECO_PNR)/logs/timing_$$stage.log; \
	done

# Picture of the edited region
eco-picture: $(ECO_PNR)/final.def eco/picture.py
	@$(KLAYOUT_PYTHON) eco/picture.py --def $(ECO_PNR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --changes $(ECO_PNR)/reports/eco_changes.txt --output doc/images/pau_eco1_region.png

# Project checks on the edited layout: scan shift through the new chains, the four-state reset of the patched
# RTL and of the edited netlist, clock targets and cell shares, each with its bad case
ECO_CHECK_SETTINGS = CHECKS_BUILD=$(ECO_BUILD)/checks SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt \
	RESET_NETLIST=$(ECO_PNR)/final.v RESET_DESIGN=eco/design.json RESET_BENCH=$(ECO_SRC)/tb/pau_reset_x_tb.sv \
	CLOCK_LAYOUT=$(ECO_PNR)/final.odb CELLS_LAYOUT=$(ECO_PNR)/final.def CELLS_START_NETLIST=$(ECO_SYNTH_NETLIST)

eco-checks: $(ECO_PNR)/final.odb $(ECO_BUILD)/synth.stamp
	@$(MAKE) --no-print-directory checks checks-cases $(ECO_CHECK_SETTINGS)

# Prove the resynthesized patched netlist equal to the patched RTL
eco-equiv: $(ECO_BUILD)/synth.stamp
	@$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)"
