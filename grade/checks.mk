# Checks of the 1.0 GHz grade

.PHONY: grade-function grade-early

# Lock and design checks of the grade's configuration
grade-function: $(ECO_SRC)/sources.stamp
	@$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design --out build/signoff/ci_grade_function

# Early run on the grade's synthesized netlist
# The grade is not placed in CI, so the run reads the netlist: it judges the grade's constraints in both modes
# at every corner, but no taps.
grade-early: $(GRADE_BUILD)/synth.stamp
	@$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_SYNTH_NETLIST) --out build/signoff/ci_grade_early
