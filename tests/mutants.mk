# Surviving mutants, with proofs for those that no input tells apart and bench
# runs on copies of the RTL for the others

MUTANT_PROOFS ?= build/mutant_proofs
SBY ?= sby
.PHONY: mutant-proofs mutant-proofs-bad

# b4_match_tail[2] inverted changes no output of itp_bank, and walk_row[3]
# inverted on the history address changes nothing that the bank reads
mutant-proofs:
	@mkdir -p $(MUTANT_PROOFS)
	$(SBY) -f -d $(MUTANT_PROOFS)/match_tail_bit2 tests/cases/mutants/match_tail.sby bit2 \
	  > $(MUTANT_PROOFS)/match_tail_bit2.log 2>&1 || { tail -5 $(MUTANT_PROOFS)/match_tail_bit2.log; exit 1; }
	@grep -q "DONE (PASS" $(MUTANT_PROOFS)/match_tail_bit2.log
	@echo "mutant-proofs: b4_match_tail[2] is equivalent"
	@$(MAKE) --no-print-directory walk-row-proof WALK_ROW_CASE=inverted WALK_ROW_DONE=PASS
	@echo "mutant-proofs: walk_row[3] inverted on the history address is equivalent"

# The same proofs with bit 0 of the tail inverted, and with bit 3 of the walk
# row stuck at 0, must end in counterexamples
mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOFS)
	$(SBY) -f -d $(MUTANT_PROOFS)/match_tail_bit0 tests/cases/mutants/match_tail.sby bit0 \
	  > $(MUTANT_PROOFS)/match_tail_bit0.log 2>&1 || { tail -5 $(MUTANT_PROOFS)/match_tail_bit0.log; exit 1; }
	@grep -q "DONE (FAIL" $(MUTANT_PROOFS)/match_tail_bit0.log
	@grep "failed assertion" $(MUTANT_PROOFS)/match_tail_bit0.log | head -1
	@echo "mutant-proofs-bad: b4_match_tail[0] inverted was told apart"
	@$(MAKE) --no-print-directory walk-row-proof WALK_ROW_CASE=stuck WALK_ROW_DONE=FAIL
	@grep "failed assertion" $(MUTANT_PROOFS)/walk_row_stuck.log | head -1
	@echo "mutant-proofs-bad: walk_row[3] stuck at 0 on the history address was told apart"

# walk_row[3] on the history address, changed as WALK_ROW_CASE says in a copy of the arbiter
.PHONY: walk-row-proof
walk-row-proof:
	@mkdir -p $(MUTANT_PROOFS)
	sed -f tests/cases/mutants/walk_row_$(WALK_ROW_CASE).sed rtl/itp_bank_arbiter.sv > $(MUTANT_PROOFS)/walk_row_$(WALK_ROW_CASE).sv
	@! cmp -s rtl/itp_bank_arbiter.sv $(MUTANT_PROOFS)/walk_row_$(WALK_ROW_CASE).sv
	@test $$(diff rtl/itp_bank_arbiter.sv $(MUTANT_PROOFS)/walk_row_$(WALK_ROW_CASE).sv | grep -c '^>') -eq 2
	MUTANT_PROOFS=$(MUTANT_PROOFS) $(SBY) -f -d $(MUTANT_PROOFS)/walk_row_$(WALK_ROW_CASE) \
	  tests/cases/mutants/walk_row.sby $(WALK_ROW_CASE) > $(MUTANT_PROOFS)/walk_row_$(WALK_ROW_CASE).log 2>&1 \
	  || { tail -5 $(MUTANT_PROOFS)/walk_row_$(WALK_ROW_CASE).log; exit 1; }
	@grep -q "DONE ($(WALK_ROW_DONE)" $(MUTANT_PROOFS)/walk_row_$(WALK_ROW_CASE).log

# Bench runs on copies of the RTL that carry one of the bank's survivors or a
# fault of the bank clocks, each with the run that holds its scenario and, for
# the clock faults, a word that the first failure must name. A run may add
# plusargs after a '+'.
MUTANT_BENCH ?= build/mutant_bench
MUTANT_BENCH_CASES := drop_pointer_bit3:repair way2_slot4:queue \
  bank_clock_neighbour:same_branch:bank scan_enable_dropped:same_branch+scan_tail:scan_en
.PHONY: mutant-bench-bad

# Each copy must fail its run on a bench check, not on a build error or a crash
mutant-bench-bad:
	@failed=0; for case in $(MUTANT_BENCH_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; word=$${rest#$$run}; word=$${word#:}; \
	  dir=$(MUTANT_BENCH)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(BENCH_RTL) $$dir/rtl/; \
	  sed -i -f tests/cases/mutants/$$name.sed $$dir/rtl/*.sv; \
	  changed=$$(for file in $(BENCH_RTL); do cmp -s $$file $$dir/$$file || echo $$file; done); \
	  if [ -z "$$changed" ]; then echo "mutant-bench-bad: $$name changed no file"; exit 1; fi; \
	  $(BENCH_VERILATOR) $(BENCH_VFLAGS) -Mdir $$dir/obj $(addprefix $$dir/,$(BENCH_RTL)) $(BENCH_TB) \
	    > $$dir/build.log 2>&1 || { tail -30 $$dir/build.log; exit 1; }; \
	  $$dir/obj/Vmusette_itp_tb +test=$$(echo $$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$dir/$$run.log 2>&1; \
	  first=$$(grep -m1 'BENCH FAIL' $$dir/$$run.log); \
	  if [ -z "$$first" ]; then echo "mutant-bench-bad: $$name passed run $$run"; failed=1; \
	  elif [ -n "$$word" ] && ! echo "$$first" | grep -qw -- "$$word"; then \
	    echo "mutant-bench-bad: $$name, run $$run failed elsewhere than on $$word: $$first"; failed=1; \
	  else echo "mutant-bench-bad: $$name, run $$run: $$first"; fi; \
	done; \
	test $$failed -eq 0
