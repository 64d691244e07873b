# Release 1.7: the CONTROL handshake fix as an ECO on the routed 1.6 layouts (pau_eco4 on pau_eco3,
# pau_1ghz_eco4 on pau_1ghz_eco3). One patched source serves both: the 1.6 sources with the control patch
# applied after the reset patches. The rules of each configuration are those of eco/rebind.mk.

CONTROL_SRC := build/eco4/src
CONTROL_PATCHES := eco/control_rtl.patch
# The patch moves the sampling reset synchronizer into a file of its own
CONTROL_RTL_FILES = $(patsubst rtl/%,$(CONTROL_SRC)/rtl/%,$(filter-out rtl/models/%,$(RTL_FILES))) \
	$(CONTROL_SRC)/rtl/pau_reset_sync_pair.sv

.PHONY: control-sources control-bench control-list control-list-cases

# Copy the 1.6 sources and apply the control patch
$(CONTROL_SRC)/sources.stamp: $(RESET_SRC)/sources.stamp $(CONTROL_PATCHES) eco/control.mk
	@rm -rf $(CONTROL_SRC)
	@mkdir -p $(CONTROL_SRC)
	@cp -r $(RESET_SRC)/rtl $(RESET_SRC)/tb $(RESET_SRC)/tests $(CONTROL_SRC)/
	@for patch_file in $(CONTROL_PATCHES); do \
	  echo "control: applying $$patch_file"; \
	  patch -s -p1 -d $(CONTROL_SRC) --no-backup-if-mismatch -r - < $$patch_file || { rm -rf $(CONTROL_SRC); exit 1; }; \
	done
	@touch $@

control-sources: $(CONTROL_SRC)/sources.stamp

# Run the bench on the patched RTL
control-bench: $(CONTROL_SRC)/sources.stamp
	BENCH_BUILD=$(abspath build/eco4/tb/obj) $(CONTROL_SRC)/tb/run_bench.sh

# Settings of each configuration, as in eco/rebind.mk, with the sources, the derivation and the reported
# endpoints of the control fix
CONTROL_CONFIGS := eco4 grade_eco4
CONTROL_ENDPOINTS := u_reset_sync_apb_regs.u_first_stage/D u_regs.request_toggle*/D u_regs.send_pending*/D \
	u_regs.apb_ready_q*/D u_regs.control_hash*/D u_regs.apb_settle_count*/D
# The register side's sampled copy of the register reset, now a register output timed to every load
CONTROL_STARTS := u_reset_sync_apb_regs.u_second_stage/CLK

eco4_BUILD := build/eco4
eco4_PARENT := build/eco3/pnr
eco4_SIGNOFF := signoff/pau_eco4.toml
eco4_DESIGN := eco/control_design.json
eco4_VIEWS := views/eco4
eco4_PICTURE := doc/images/pau_eco4_region.png
eco4_GRADE :=
eco4_CELLS := CELLS_START_NETLIST=build/eco4/synth/pau.v

grade_eco4_BUILD := build/grade_eco4
grade_eco4_PARENT := build/grade_eco3/pnr
grade_eco4_SIGNOFF := signoff/pau_1ghz_eco4.toml
grade_eco4_DESIGN := eco/control_1ghz_design.json
grade_eco4_VIEWS := views/1ghz_eco4
grade_eco4_PICTURE := doc/images/pau_1ghz_eco4_region.png
grade_eco4_GRADE := $(grade_eco3_GRADE)
grade_eco4_CELLS := CELLS_START_NETLIST=build/synth/pau.v CELLS_OWN_NETLIST=build/grade_eco4/synth/pau.v \
	CELLS_CASE=tests/cases/cells_start_bad

$(foreach config,$(CONTROL_CONFIGS),$(eval $(config)_SRC := $(CONTROL_SRC)) \
	$(eval $(config)_RTL_FILES = $$(CONTROL_RTL_FILES)) $(eval $(config)_DERIVE := eco/derive_control.py) \
	$(eval $(config)_ENDPOINTS := $(CONTROL_ENDPOINTS)) $(eval $(config)_STARTS := $(CONTROL_STARTS)) \
	$(eval $(call rebind_rules,$(config))))

# The derivation runs the reset fixes' script with the settings of this fix
$(foreach config,$(CONTROL_CONFIGS),$($(config)_BUILD)/edit.txt): eco/derive_reset.py

# Repair hold only at the ends that miss it, aimed 10 ps past (the router's option in tools/tools.mk), and
# hold the parent's cells through the repair
# The 1.6 layouts keep many ends between 0 and 10 ps in shift at FF, which the sign-off passed; the finish
# stage's margin of 10 ps would pad all of them, far from the edit.
# The settings are private to the 1.7 final files: a parent layout that a 1.7 target builds keeps the
# finish settings of its own release.
CONTROL_FINALS := $(foreach config,$(CONTROL_CONFIGS),$(addprefix $($(config)_BUILD)/pnr/final.,odb def v))
$(CONTROL_FINALS): private export ECO_FINISH_HOLD_MARGIN := 0
$(CONTROL_FINALS): private export ECO_FINISH_HOLD_OPTIONS := $(CONTROL_FINISH_HOLD_OPTIONS)
$(CONTROL_FINALS): private export ECO_FINISH_KEEP_CELLS := 1

# List the pclk registers that outlive a reset and read registers that it clears, on the synthesized netlists
# of 1.6, which must hold every line of tests/cases/reset_hold/listed_1.6.txt (the CONTROL handshake), and of
# 1.7, which must list none
CONTROL_LIST_DIR := build/control_list
CONTROL_LIST_BEFORE := eco3 grade_eco3
CONTROL_LIST_AFTER := $(CONTROL_CONFIGS)
CONTROL_LIST_EXPECTED := tests/cases/reset_hold/listed_1.6.txt
control-list: $(foreach config,$(CONTROL_CONFIGS),$($(config)_BUILD)/synth.stamp) \
		$(foreach config,$(CONTROL_LIST_BEFORE),$($(config)_BUILD)/synth.stamp)
	@mkdir -p $(CONTROL_LIST_DIR)
	@status=0; for config in $(CONTROL_LIST_BEFORE) $(CONTROL_LIST_AFTER); do \
	  case " $(CONTROL_LIST_AFTER) " in *" $$config "*) flag=--fail-on-list ;; *) flag= ;; esac; \
	  echo "control-list: build/$$config/synth/pau.v $$flag"; \
	  python3 eco/reset_hold_list.py build/$$config/synth/pau.v --liberty $(SYNTH_LIBERTY) $$flag \
	    > $(CONTROL_LIST_DIR)/$$config.txt 2> $(CONTROL_LIST_DIR)/$$config.log; result=$$?; \
	  grep '^outliving registers' $(CONTROL_LIST_DIR)/$$config.txt; \
	  if [ $$result -ne 0 ]; then echo "control-list: $$config exits $$result"; tail -n 3 $(CONTROL_LIST_DIR)/$$config.log; status=1; fi; \
	  if [ -z "$$flag" ]; then \
	    while IFS= read -r line; do \
	      grep -Fxq -- "$$line" $(CONTROL_LIST_DIR)/$$config.txt || { echo "control-list: $$config lacks '$$line'"; status=1; }; \
	    done < $(CONTROL_LIST_EXPECTED); \
	  fi; \
	done; \
	exit $$status

# Show that the list finds a register that outlives an asynchronously asserted reset, and none behind a
# sampling synchronizer
control-list-cases:
	@mkdir -p $(CONTROL_LIST_DIR)
	@status=0; for case in outlives:1 sampled:0; do \
	  name=$${case%%:*}; expected=$${case##*:}; \
	  python3 eco/reset_hold_list.py tests/cases/reset_hold/$$name.v --liberty $(SYNTH_LIBERTY) --fail-on-list \
	    > $(CONTROL_LIST_DIR)/case_$$name.txt 2> $(CONTROL_LIST_DIR)/case_$$name.log; result=$$?; \
	  if [ $$result -eq $$expected ]; then echo "control-list-cases: $$name exits $$result as it must"; \
	  else echo "control-list-cases: $$name exits $$result, not $$expected"; status=1; fi; \
	done; \
	exit $$status
