# Release 1.6: the reset fixes as an ECO on the routed 1.5 layouts (pau_eco3 on pau_eco2, pau_1ghz_eco3 on
# pau_1ghz_eco2). One patched source serves both: the 1.5 sources with the reset patches applied after the
# rebind's. The rules of each configuration are those of eco/rebind.mk.

RESET_SRC := build/eco3/src
RESET_PATCHES := eco/reset_rtl.patch $(wildcard eco/reset_tb.patch)
RESET_RTL_FILES = $(patsubst rtl/%,$(RESET_SRC)/rtl/%,$(filter-out rtl/models/%,$(RTL_FILES)))

.PHONY: reset-sources reset-bench

# Copy the 1.5 sources and apply the reset patches
$(RESET_SRC)/sources.stamp: $(REBIND_SRC)/sources.stamp $(RESET_PATCHES) eco/reset.mk
	@rm -rf $(RESET_SRC)
	@mkdir -p $(RESET_SRC)
	@cp -r $(REBIND_SRC)/rtl $(REBIND_SRC)/tb $(REBIND_SRC)/tests $(RESET_SRC)/
	@for patch_file in $(RESET_PATCHES); do \
	  echo "reset: applying $$patch_file"; \
	  patch -s -p1 -d $(RESET_SRC) --no-backup-if-mismatch -r - < $$patch_file || { rm -rf $(RESET_SRC); exit 1; }; \
	done
	@touch $@

reset-sources: $(RESET_SRC)/sources.stamp

# Run the patched bench on the patched RTL
reset-bench: $(RESET_SRC)/sources.stamp
	BENCH_BUILD=$(abspath build/eco3/tb/obj) $(RESET_SRC)/tb/run_bench.sh

# Settings of each configuration, as in eco/rebind.mk, with the sources, the derivation and the reported
# endpoints of the reset fixes
RESET_CONFIGS := eco3 grade_eco3
RESET_ENDPOINTS := u_reset_sync_core01.u_first_stage/D u_reset_sync_core23.u_first_stage/D \
	u_regs.request_toggle*/D u_regs.send_pending*/D u_flush_lnk01.open_state*/D u_flush_lnk23.open_state*/D \
	u_snoop.flush_hold*/D
# The pair resets' core-side copies, now register outputs timed to every load
RESET_STARTS := u_reset_sync_core01.u_second_stage/CLK u_reset_sync_core23.u_second_stage/CLK

eco3_BUILD := build/eco3
eco3_PARENT := build/eco2/pnr
eco3_SIGNOFF := signoff/pau_eco3.toml
eco3_DESIGN := eco/reset_design.json
eco3_VIEWS := views/eco3
eco3_PICTURE := doc/images/pau_eco3_region.png
eco3_GRADE :=
eco3_CELLS := CELLS_START_NETLIST=build/eco3/synth/pau.v

grade_eco3_BUILD := build/grade_eco3
grade_eco3_PARENT := build/grade_eco2/pnr
grade_eco3_SIGNOFF := signoff/pau_1ghz_eco3.toml
grade_eco3_DESIGN := eco/reset_1ghz_design.json
grade_eco3_VIEWS := views/1ghz_eco3
grade_eco3_PICTURE := doc/images/pau_1ghz_eco3_region.png
grade_eco3_GRADE := $(grade_eco2_GRADE)
grade_eco3_CELLS := CELLS_START_NETLIST=build/synth/pau.v CELLS_OWN_NETLIST=build/grade_eco3/synth/pau.v \
	CELLS_CASE=tests/cases/cells_start_bad

$(foreach config,$(RESET_CONFIGS),$(eval $(config)_SRC := $(RESET_SRC)) \
	$(eval $(config)_RTL_FILES = $$(RESET_RTL_FILES)) $(eval $(config)_DERIVE := eco/derive_reset.py) \
	$(eval $(config)_ENDPOINTS := $(RESET_ENDPOINTS)) $(eval $(config)_STARTS := $(RESET_STARTS)) \
	$(eval $(call rebind_rules,$(config))))
