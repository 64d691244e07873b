# Checks of the 1.0 GHz grade

.PHONY: grade-function grade-early grade-checks

# Lock, design and bench checks of the grade's configuration, whose bench runs at the grade's core periods
grade-function: $(ECO_SRC)/sources.stamp
	@$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/ci_grade_function

# Early run on the grade's synthesized netlist
# The grade is not placed in CI, so the run reads the netlist: it judges the grade's constraints in both modes
# at every corner, but no taps.
grade-early: $(GRADE_BUILD)/synth.stamp
	@$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_SYNTH_NETLIST) --out build/signoff/ci_grade_early

# Project checks on the grade's layout, each with its bad case
# Starting utilization is judged on the block's synthesis, which fixed the outline at the 1.1 freeze, and the
# grade's own synthesis is reported beside it. The reset bench runs at the grade's core period.
GRADE_CHECK_SETTINGS = CHECKS_BUILD=$(GRADE_BUILD)/checks FUNC_SDC=$(GRADE_SDC) PNR_SETTINGS=$(GRADE_SETTINGS) \
	SCAN_NETLIST=$(GRADE_PNR)/final.v SCAN_CHAINS=$(GRADE_PNR)/scan_chains.txt \
	RESET_NETLIST=$(GRADE_PNR)/final.v RESET_DESIGN=grade/design.json RESET_BENCH=$(ECO_SRC)/tb/pau_reset_x_tb.sv \
	CLOCK_LAYOUT=$(GRADE_PNR)/final.odb CELLS_LAYOUT=$(GRADE_PNR)/final.def \
	CELLS_START_NETLIST=build/synth/pau.v CELLS_OWN_NETLIST=$(GRADE_SYNTH_NETLIST) CELLS_CASE=tests/cases/cells_start_bad

grade-checks: grade-final
	@$(MAKE) --no-print-directory synth
	@$(MAKE) --no-print-directory checks checks-cases $(GRADE_CHECK_SETTINGS)
