# Formal proofs of the surviving mutants

# The proof jobs name this folder for the mutated copies, whatever BUILD is.
FORMAL_BUILD := build/formal
FORMAL_MUTANTS := lane90 lane91 top0 top0_reset alu_bad slicer99 issue_bad lane_bad
FORMAL_MUTANT_SOURCES := rtl/lane/ralu_alu_lane.sv rtl/lane/ralu_lane.sv rtl/slicer/ralu_slicer_issue.sv
FORMAL_COPIES := $(foreach mutant,$(FORMAL_MUTANTS),$(FORMAL_BUILD)/mutants/$(mutant).sv)

.PHONY: proofs proofs-bad

# Write the mutated copies from the committed RTL
$(FORMAL_BUILD)/mutants/%.sv: formal/make_mutant.py $(FORMAL_MUTANT_SOURCES)
	@$(PYTHON) formal/make_mutant.py $* $@

# Prove every survivor, and fail on a failed or undecided proof
proofs: $(FORMAL_COPIES)
	@$(PYTHON) formal/run_proofs.py proofs

# Run each proof on a bad input, and fail unless every one gives a counterexample
proofs-bad: $(FORMAL_COPIES)
	@$(PYTHON) formal/run_proofs.py bad
