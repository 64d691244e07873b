# Checks beside the sign-off command

CHECKS_BUILD := build/checks

# Layout views under check, by default the routed ones
SCAN_NETLIST ?= build/pnr/final.v
SCAN_CHAINS ?= build/pnr/scan_chains.txt
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_DESIGN ?= design.json
RESET_BENCH ?= tb/pau_reset_x_tb.sv
CLOCK_LAYOUT ?= build/pnr/route.odb
CLOCK_PARASITICS ?= extract
CELLS_LAYOUT ?= build/pnr/final.def
CELLS_START_NETLIST ?= $(SYNTH_NETLIST)
# Own synthesized netlist of a layout whose outline another synthesis fixed, reported beside the start
CELLS_OWN_NETLIST ?=
CELLS_CASE ?= tests/cases/cells_bad

.PHONY: checks checks-cases check-scan check-scan-case check-reset check-reset-case \
	check-clocks check-clocks-case check-cells check-cells-case

checks: check-scan check-reset check-clocks check-cells

checks-cases: check-scan-case check-reset-case check-clocks-case check-cells-case

# Scan shift through every chain of the layout netlist
check-scan:
	@SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(CHECKS_BUILD)/scan SIM="$(SIM)" tools/scan_sim.sh

# Show that the scan check fails on a netlist with one scan input cut
check-scan-case:
	@mkdir -p $(CHECKS_BUILD)/scan_case
	@echo "check: a netlist with one scan input cut must fail"
	@python3 scripts/scan_chain_cut.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --output $(CHECKS_BUILD)/scan_case/cut.v || exit 1
	@SCAN_NETLIST=$(CHECKS_BUILD)/scan_case/cut.v SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(CHECKS_BUILD)/scan_case \
	  SIM="$(SIM)" tools/scan_sim.sh > $(CHECKS_BUILD)/scan_case/check.log 2>&1; \
	  status=$$?; grep -E 'BROKEN|FAIL' $(CHECKS_BUILD)/scan_case/check.log | head -n 8; \
	  if [ $$status -eq 0 ]; then echo "check: the cut chain passed"; exit 1; fi; \
	  if ! grep -q 'BROKEN' $(CHECKS_BUILD)/scan_case/check.log || ! grep -q '^SCAN SHIFT FAIL' $(CHECKS_BUILD)/scan_case/check.log; then \
	    echo "check: the cut chain failed for another reason, see $(CHECKS_BUILD)/scan_case/check.log"; exit 1; fi; \
	  echo "check: the cut chain failed as it must"

# Four-state reset of the RTL and the synthesized netlist
check-reset:
	@RESET_NETLIST=$(RESET_NETLIST) RESET_DESIGN=$(RESET_DESIGN) RESET_BENCH=$(RESET_BENCH) RESET_OUT=$(CHECKS_BUILD)/reset SIM="$(SIM)" tools/reset_sim.sh

# Show that the reset check fails on a netlist whose core reset synchronizer ignores its reset, also after the
# resets held for exactly their minimum length
check-reset-case:
	@mkdir -p $(CHECKS_BUILD)/reset_case
	@echo "check: a netlist with the core reset synchronizer tied off must fail"
	@python3 scripts/netlist_tie_pin.py --netlist $(RESET_NETLIST) --output $(CHECKS_BUILD)/reset_case/pau_tied.v \
	  --tie u_reset_sync_core.u_first_stage/RESETN --tie u_reset_sync_core.u_second_stage/SETN || exit 1
	@RESET_NETLIST=$(CHECKS_BUILD)/reset_case/pau_tied.v RESET_DESIGN=$(RESET_DESIGN) RESET_BENCH=$(RESET_BENCH) RESET_OUT=$(CHECKS_BUILD)/reset_case RESET_TARGETS=netlist \
	  SIM="$(SIM)" tools/reset_sim.sh > $(CHECKS_BUILD)/reset_case/check.log 2>&1; \
	  status=$$?; grep -E '^(reset-x: [0-9.]+ ns FAIL|RESET X)' $(CHECKS_BUILD)/reset_case/check.log | head -n 6; \
	  if [ $$status -eq 0 ]; then echo "check: the tied-off synchronizer passed"; exit 1; fi; \
	  if ! grep -q '^RESET X FAIL: [0-9]* unknown' $(CHECKS_BUILD)/reset_case/check.log; then \
	    echo "check: the tied-off synchronizer failed for another reason, see $(CHECKS_BUILD)/reset_case/check.log"; exit 1; fi; \
	  minimum=$$(grep -c '^reset-x: [0-9.]* ns FAIL [0-9]* unknown control outputs after .* for 17.8 ns' $(CHECKS_BUILD)/reset_case/check.log); \
	  echo "check: $$minimum of the resets held for the 17.8 ns minimum failed"; \
	  if [ $$minimum -eq 0 ]; then echo "check: no reset held for the 17.8 ns minimum failed"; exit 1; fi; \
	  echo "check: the tied-off synchronizer failed as it must"

# Clock skew, insertion delay and clock-path slew at every mode and corner
check-clocks:
	@CHECK_LAYOUT=$(CLOCK_LAYOUT) CHECK_PARASITICS=$(CLOCK_PARASITICS) CHECK_TOOL="$(PNR)" \
	  CHECK_OUT=$(CHECKS_BUILD)/clocks scripts/check_clocks.sh

# Show that the clock check fails on a small layout with an unbalanced branch
check-clocks-case:
	@mkdir -p $(CHECKS_BUILD)/clocks_case
	@echo "check: tests/cases/clocks_bad must fail"
	@CHECK_LAYOUT=tests/cases/clocks_bad/layout.def CHECK_SDC=tests/cases/clocks_bad/constraints.sdc \
	  CHECK_MODES=case CHECK_CORNERS=SS CHECK_PARASITICS=placement CHECK_TOOL="$(PNR)" \
	  CHECK_OUT=$(CHECKS_BUILD)/clocks_case scripts/check_clocks.sh > $(CHECKS_BUILD)/clocks_case/check.log 2>&1; \
	  status=$$?; grep -E 'FAIL' $(CHECKS_BUILD)/clocks_case/check.log | grep -v '^case'; \
	  if [ $$status -eq 0 ]; then echo "check: the bad clock tree passed"; exit 1; fi; \
	  if ! grep -q '^clocks: case at SS: [0-9]* misses' $(CHECKS_BUILD)/clocks_case/case_SS.log; then \
	    echo "check: the bad clock tree failed for another reason, see $(CHECKS_BUILD)/clocks_case"; exit 1; fi; \
	  echo "check: the bad clock tree failed as it must"

# SLVT share, hold buffer share and utilization
check-cells:
	@mkdir -p $(CHECKS_BUILD)/cells
	@CHECK_LAYOUT=$(CELLS_LAYOUT) CHECK_START_NETLIST=$(CELLS_START_NETLIST) CHECK_OWN_NETLIST=$(CELLS_OWN_NETLIST) \
	  $(PNR) scripts/check_cells.tcl > $(CHECKS_BUILD)/cells/check.log 2>&1; \
	  status=$$?; grep -E '^cells:' $(CHECKS_BUILD)/cells/check.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^cells: .*FAIL' $(CHECKS_BUILD)/cells/check.log; then \
	    tail -n 5 $(CHECKS_BUILD)/cells/check.log; fi; \
	  exit $$status

# Show that the cell check fails on a small layout, on exactly the items that its case lists
# A case with an own.v also has the own synthesis reported, which must not be judged.
check-cells-case:
	@mkdir -p $(CHECKS_BUILD)/cells_case
	@echo "check: $(CELLS_CASE) must fail"
	@own=$(CELLS_CASE)/own.v; [ -r $$own ] || own=; \
	  CHECK_LAYOUT=$(CELLS_CASE)/layout.def CHECK_START_NETLIST=$(CELLS_CASE)/start.v CHECK_OWN_NETLIST=$$own \
	  $(PNR) scripts/check_cells.tcl > $(CHECKS_BUILD)/cells_case/check.log 2>&1; \
	  status=$$?; grep -E '^cells: (.*FAIL|own synthesis)' $(CHECKS_BUILD)/cells_case/check.log; \
	  if [ $$status -eq 0 ]; then echo "check: the bad layout passed"; exit 1; fi; \
	  if ! grep -q '^cells: [0-9]* checks failed' $(CHECKS_BUILD)/cells_case/check.log; then \
	    echo "check: the bad layout failed for another reason, see $(CHECKS_BUILD)/cells_case/check.log"; exit 1; fi; \
	  expected=$$(grep -v '^#' $(CELLS_CASE)/expected_failures.txt | sort | tr '\n' ' '); \
	  failed=$$(sed -n 's/^cells: \([a-z_]*\) FAIL .*/\1/p' $(CHECKS_BUILD)/cells_case/check.log | sort -u | tr '\n' ' '); \
	  if [ "$$failed" != "$$expected" ]; then echo "check: the bad layout failed on '$$failed', not on '$$expected'"; exit 1; fi; \
	  if [ -n "$$own" ] && ! grep -q '^cells: own synthesis' $(CHECKS_BUILD)/cells_case/check.log; then \
	    echo "check: the own synthesis of the bad layout was not reported"; exit 1; fi; \
	  echo "check: the bad layout failed as it must, on $${failed% }"
