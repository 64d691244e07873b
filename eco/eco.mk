# Release 1.2 ECO: patched sources, resynthesis and the layout edit

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-sources eco-bench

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
