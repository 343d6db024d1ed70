# Window reset proof of sign-off mutant 20

PYTHON ?= python3
WINDOW_RESET_BUILD := build/formal/window_reset

.PHONY: proof-window-reset proof-window-reset-bad

# The patched copies are written again on every run, so that a stale copy in the build folder never stands in
# for the committed RTL.

# prove both parts, and fail on a failed or undecided proof
proof-window-reset:
	@$(PYTHON) formal/window_reset/make_copies.py parse_mutant $(WINDOW_RESET_BUILD)/ralu_slicer_parse_mutant.sv
	@$(PYTHON) formal/window_reset/run_proofs.py proof

# run the bad inputs, and fail unless each gives its counterexample
proof-window-reset-bad:
	@$(PYTHON) formal/window_reset/make_copies.py parse_mutant $(WINDOW_RESET_BUILD)/ralu_slicer_parse_mutant.sv
	@$(PYTHON) formal/window_reset/make_copies.py sync_one_stage $(WINDOW_RESET_BUILD)/ralu_reset_sync_one_stage.sv
	@$(PYTHON) formal/window_reset/run_proofs.py bad
