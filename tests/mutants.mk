# Surviving mutants, with proofs for those that no input tells apart and bench
# runs on copies of the RTL for the others

MUTANT_PROOFS ?= build/mutant_proofs
SBY ?= sby
.PHONY: mutant-proofs mutant-proofs-bad

# b4_match_tail[2] inverted changes no output of itp_bank
mutant-proofs:
	@mkdir -p $(MUTANT_PROOFS)
	$(SBY) -f -d $(MUTANT_PROOFS)/match_tail_bit2 tests/cases/mutants/match_tail.sby bit2 \
	  > $(MUTANT_PROOFS)/match_tail_bit2.log 2>&1 || { tail -5 $(MUTANT_PROOFS)/match_tail_bit2.log; exit 1; }
	@grep -q "DONE (PASS" $(MUTANT_PROOFS)/match_tail_bit2.log
	@echo "mutant-proofs: b4_match_tail[2] is equivalent"

# The same proof with bit 0 inverted must end in a counterexample
mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOFS)
	$(SBY) -f -d $(MUTANT_PROOFS)/match_tail_bit0 tests/cases/mutants/match_tail.sby bit0 \
	  > $(MUTANT_PROOFS)/match_tail_bit0.log 2>&1 || { tail -5 $(MUTANT_PROOFS)/match_tail_bit0.log; exit 1; }
	@grep -q "DONE (FAIL" $(MUTANT_PROOFS)/match_tail_bit0.log
	@grep "failed assertion" $(MUTANT_PROOFS)/match_tail_bit0.log | head -1
	@echo "mutant-proofs-bad: b4_match_tail[0] inverted was told apart"

# Bench runs on copies of the RTL that carry one of the bank's survivors, each with
# the run that holds its scenario
MUTANT_BENCH ?= build/mutant_bench
MUTANT_BENCH_CASES := drop_pointer_bit3:repair way2_slot4:queue
.PHONY: mutant-bench-bad

# Each copy must fail its run on a bench check, not on a build error or a crash
mutant-bench-bad:
	@failed=0; for case in $(MUTANT_BENCH_CASES); do \
	  name=$${case%%:*}; run=$${case##*:}; dir=$(MUTANT_BENCH)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(BENCH_RTL) $$dir/rtl/; \
	  sed -i -f tests/cases/mutants/$$name.sed $$dir/rtl/*.sv; \
	  changed=$$(for file in $(BENCH_RTL); do cmp -s $$file $$dir/$$file || echo $$file; done); \
	  if [ -z "$$changed" ]; then echo "mutant-bench-bad: $$name changed no file"; exit 1; fi; \
	  $(BENCH_VERILATOR) $(BENCH_VFLAGS) -Mdir $$dir/obj $(addprefix $$dir/,$(BENCH_RTL)) $(BENCH_TB) \
	    > $$dir/build.log 2>&1 || { tail -30 $$dir/build.log; exit 1; }; \
	  $$dir/obj/Vmusette_itp_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$dir/$$run.log 2>&1; \
	  if grep -q 'BENCH FAIL' $$dir/$$run.log; then \
	    echo "mutant-bench-bad: $$name, run $$run: $$(grep -m1 'BENCH FAIL' $$dir/$$run.log)"; \
	  else echo "mutant-bench-bad: $$name passed run $$run"; failed=1; fi; \
	done; \
	test $$failed -eq 0
