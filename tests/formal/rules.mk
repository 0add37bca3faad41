PYTHON ?= python3
FORMAL_OUT ?= build/formal
FORMAL_DIR = $(abspath $(FORMAL_OUT))
FORMAL_SBY = cd tests/formal && FORMAL_OUT=$(FORMAL_DIR) timeout 3600 sby -f

.PHONY: mutant-proof

# the survivor must be proved, and each control must end in a counterexample (expect fail), not in an error or a time-out
mutant-proof:
	rm -rf $(FORMAL_DIR)/s2_emit $(FORMAL_DIR)/s8_res_valid
	$(PYTHON) tests/formal/make_mutant.py --register s2_emit --out $(FORMAL_DIR)/s2_emit
	$(PYTHON) tests/formal/make_mutant.py --register s8_res_valid --out $(FORMAL_DIR)/s8_res_valid
	$(FORMAL_SBY) -d $(FORMAL_DIR)/survivor mutant_proof.sby survivor
	$(FORMAL_SBY) -d $(FORMAL_DIR)/reach mutant_proof.sby reach
	$(FORMAL_SBY) -d $(FORMAL_DIR)/short_reset mutant_proof.sby short_reset
	$(FORMAL_SBY) -d $(FORMAL_DIR)/observable mutant_proof.sby observable
	@echo "PASS mutant-proof: s2_emit proved at the tile ports, its divergence covered, both controls failed"
