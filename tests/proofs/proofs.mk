# PROOFS OF SURVIVING MUTANTS
# Mutant 11 of release 1.7's draw (crc_a cleared in every idle cycle of the
# scheduler's decoding sequence) is proved to change no output on each
# part's patched copy: a shadow of the mutant's crc_a equals crc_a wherever
# the decode's report reads it (testbench README of the patched copy,
# Mutants of the repaired RTL). The selftest gives the proof a shadow that
# keeps its value at a handover, which must end in a counterexample.
# Release 1.8's draw does not hold the mutant, so CI no longer runs the
# proof; it still passes on release 1.8's copies.
PROOFS := $(B)/proofs

.PHONY: mutant_proofs mutant_proofs_selftest

define crc_a_proof
	rm -rf $(PROOFS)/$(1)
	python3 tests/proofs/crc_a_idle.py --source $(2)/source/rtl --out $(PROOFS)/$(1) $(3)
	cd $(PROOFS)/$(1) && { sby -f crc_a_idle.sby > sby.log 2>&1; echo $$? > sby.rc; }
endef

mutant_proofs: psrx_$(REL)_design psrx_1g_$(REL)_design
	$(call crc_a_proof,crc_a_$(REL),$(R9),)
	$(call crc_a_proof,crc_a_1g_$(REL),$(R1),)
	status=0; for part in crc_a_$(REL) crc_a_1g_$(REL); do \
	  if [ "$$(cat $(PROOFS)/$$part/sby.rc)" = 0 ] && grep -q "DONE (PASS, rc=0)" $(PROOFS)/$$part/sby.log; then \
	    echo "PROOF PASS $$part: mutant 11 changes no output"; \
	  else echo "PROOF FAIL $$part: see $(PROOFS)/$$part/sby.log"; status=1; fi; \
	done; exit $$status

mutant_proofs_selftest: psrx_$(REL)_design
	$(call crc_a_proof,crc_a_fault,$(R9),--fault)
	test "$$(cat $(PROOFS)/crc_a_fault/sby.rc)" = 2
	grep -q "DONE (FAIL, rc=2)" $(PROOFS)/crc_a_fault/sby.log
	grep -q "counterexample trace \[basecase\]" $(PROOFS)/crc_a_fault/sby.log
	@echo "the proof of mutant 11 fails on a shadow that keeps its value at a handover, as it must"
