# Equivalence proofs of surviving mutants, included by the Makefile

# Each proof runs as task proof, which must pass, and as task bad, a change
# that does reach the outputs, which must end in a counterexample (sby
# status FAIL, code 2). A timeout, an error or an unknown status fails.
MUTANTS_DIR ?= build/mutants
MUTANT_PROOFS := m16_factor_store m97_heap

.PHONY: prove-mutants $(addprefix prove-,$(MUTANT_PROOFS))
prove-mutants: $(addprefix prove-,$(MUTANT_PROOFS))

$(addprefix prove-,$(MUTANT_PROOFS)): prove-%:
	@mkdir -p $(MUTANTS_DIR)
	cd tests/mutants && sby -f -d $(abspath $(MUTANTS_DIR))/$*_proof $*.sby proof \
	  > $(abspath $(MUTANTS_DIR))/$*_proof.log 2>&1 \
	  || { tail -5 $(MUTANTS_DIR)/$*_proof.log; echo "FAIL $*: proof did not pass"; exit 1; }
	cd tests/mutants && sby -f -d $(abspath $(MUTANTS_DIR))/$*_bad $*.sby bad \
	  > $(abspath $(MUTANTS_DIR))/$*_bad.log 2>&1; status=$$?; \
	  if [ $$status -ne 2 ]; then tail -5 $(MUTANTS_DIR)/$*_bad.log; \
	    echo "FAIL $*: the bad input ended with code $$status, not a counterexample"; exit 1; fi
	@echo "PASS $*: proved, and the bad input fails"
