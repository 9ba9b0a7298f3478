# Top-level testbench: model vectors, Verilator build and runs

BENCH_DIR := build/bench
BENCH_PYTHON ?= python3
BENCH_RUNS := $(shell $(BENCH_PYTHON) -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS := 1.176
BENCH_JOBS := 4
BENCH_DEPTHS := 8 24
BENCH_VERILATOR ?= verilator

BENCH_RTL := $(shell $(BENCH_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB := tb/fakeram7_128x64.sv tb/musette_itp_tb.sv
BENCH_VFLAGS := --binary --timing -j $(BENCH_JOBS) --top-module musette_itp_tb -Wno-fatal -Wno-lint -Wno-style

.PHONY: vectors vectors-check bench bench-scan-clock workload-depths

# Vectors from the reference model, committed
vectors:
	$(BENCH_PYTHON) tests/gen_vectors.py --out tests/cases/vectors

# The committed vectors against a fresh generation, first lines aside
vectors-check:
	rm -rf $(BENCH_DIR)/vectors; mkdir -p $(BENCH_DIR)/vectors
	$(BENCH_PYTHON) tests/gen_vectors.py --out $(BENCH_DIR)/vectors > $(BENCH_DIR)/vectors.log
	@stale=0; for file in $(BENCH_DIR)/vectors/*.hex; do \
	  name=$$(basename $$file); \
	  tail -n +2 $$file > $(BENCH_DIR)/vectors/new.txt; \
	  tail -n +2 tests/cases/vectors/$$name > $(BENCH_DIR)/vectors/old.txt 2>/dev/null; \
	  if ! cmp -s $(BENCH_DIR)/vectors/new.txt $(BENCH_DIR)/vectors/old.txt; then \
	    echo "vectors-check: tests/cases/vectors/$$name is stale, run make vectors"; stale=1; fi; \
	done; \
	for file in tests/cases/vectors/*.hex; do \
	  test -e $(BENCH_DIR)/vectors/$$(basename $$file) || { echo "vectors-check: $$file has no run"; stale=1; }; \
	done; \
	test $$stale -eq 0

$(BENCH_DIR)/obj/Vmusette_itp_tb: design.json $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) $(BENCH_VFLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Every run, each judged by its last line; a failing run does not stop the others
bench: $(BENCH_DIR)/obj/Vmusette_itp_tb bench-scan-clock
	@rm -f $(BENCH_DIR)/summary.txt; failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vmusette_itp_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-12s %s %6.2f s  %s\n' $$run $$verdict $$seconds \
	    "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/$$run.log)" | tee -a $(BENCH_DIR)/summary.txt; \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^/             /' | tee -a $(BENCH_DIR)/summary.txt; \
	done; \
	printf 'all runs %.2f s, %d failed\n' $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }") $$failed \
	  | tee -a $(BENCH_DIR)/summary.txt; \
	test $$failed -eq 0

# Workload at the smallest and largest SHB depth. Each depth gets a copy of the RTL
# with the bank's default changed, and vectors from the model at that depth.
workload-depths:
	@mkdir -p $(BENCH_DIR); rm -f $(BENCH_DIR)/depths.txt; \
	for depth in $(BENCH_DEPTHS); do \
	  dir=$(BENCH_DIR)/depth$$depth; rm -rf $$dir; mkdir -p $$dir/rtl $$dir/tests/cases/vectors; \
	  cp $(BENCH_RTL) $$dir/rtl/; \
	  sed -E -i "s/(parameter[^;]*SHB_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+\b/\1$$depth/" $$dir/rtl/itp_bank.sv; \
	  count=$$(grep -cE "parameter[^;]*SHB_DEPTH[[:space:]]*=[[:space:]]*$$depth\b" $$dir/rtl/itp_bank.sv); \
	  if [ "$$count" != 1 ]; then echo "workload-depths: no SHB_DEPTH default in rtl/itp_bank.sv"; exit 1; fi; \
	  $(BENCH_PYTHON) tests/gen_vectors.py --runs workload --shb-depth $$depth \
	    --out $$dir/tests/cases/vectors > $$dir/vectors.log || exit 1; \
	  $(BENCH_VERILATOR) $(BENCH_VFLAGS) -Mdir $$dir/obj $(addprefix $$dir/,$(BENCH_RTL)) $(BENCH_TB) \
	    > $$dir/build.log 2>&1 || { tail -30 $$dir/build.log; exit 1; }; \
	  (cd $$dir && ./obj/Vmusette_itp_tb +test=workload +period_ns=$(BENCH_PERIOD_NS)) > $$dir/workload.log 2>&1; \
	  last=$$(grep -v '^- ' $$dir/workload.log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ]; then grep -m3 'BENCH FAIL' $$dir/workload.log; \
	    echo "SHB_DEPTH $$depth: workload FAIL" | tee -a $(BENCH_DIR)/depths.txt; continue; fi; \
	  echo "SHB_DEPTH $$depth: $$(grep -E '^FIGURE (lookup|train)_rate_pct' $$dir/workload.log | cut -d' ' -f2- | paste -sd' ')" \
	    | tee -a $(BENCH_DIR)/depths.txt; \
	done; \
	! grep -q FAIL $(BENCH_DIR)/depths.txt

# Bank clocks with scan_en raised after a run, on the RTL only. Sign-off's
# runs leave this tail out, since it shifts the chains of a netlist.
BENCH_SCAN_RUN := same_branch

bench-scan-clock: $(BENCH_DIR)/obj/Vmusette_itp_tb
	@$(BENCH_DIR)/obj/Vmusette_itp_tb +test=$(BENCH_SCAN_RUN) +scan_tail +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/scan_clock.log 2>&1; \
	last=$$(grep -v '^- ' $(BENCH_DIR)/scan_clock.log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/scan_clock.log; then \
	  echo "bench-scan-clock: PASS, run $(BENCH_SCAN_RUN) with scan_en raised at its end"; \
	else echo "bench-scan-clock: FAIL, $$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/scan_clock.log)"; exit 1; fi

# Random start on the RTL: every register, memory and unset variable takes a
# random value at time 0, and the design's checks are live from time 0. The
# unreset reset chain then feeds arbitrary values to the banks for three edges
# before the bench's reset reaches them. Arguments: build folder, RTL folder.
BENCH_RANDOM_RUN := same_branch
BENCH_RANDOM_SEEDS := $(shell seq 1 40)
define random_start
	@rm -rf $(1)/obj; mkdir -p $(1)
	$(BENCH_VERILATOR) $(BENCH_VFLAGS) --x-assign unique --x-initial unique -Mdir $(1)/obj \
	  $(addprefix $(2)/,$(notdir $(BENCH_RTL))) $(BENCH_TB) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	@failed=0; for seed in $(BENCH_RANDOM_SEEDS); do \
	  log=$(1)/seed$$seed.log; \
	  $(1)/obj/Vmusette_itp_tb +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +test=$(BENCH_RANDOM_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|Assertion failed|%Error' $$log; then \
	    failed=$$((failed + 1)); \
	    echo "seed $$seed FAIL, $$(grep -m1 -E 'BENCH FAIL|Assertion failed|%Error' $$log)"; fi; \
	done; \
	echo "$$failed of $(words $(BENCH_RANDOM_SEEDS)) random starts failed, run $(BENCH_RANDOM_RUN)" | tee $(1)/summary.txt; \
	test $$failed -eq 0
endef

.PHONY: bench-random-start bench-random-start-bad
bench-random-start:
	$(call random_start,$(BENCH_DIR)/random_start,rtl)

# The same runs with every module's checks armed at the first low of rst_n
# must fail
BENCH_RANDOM_BAD := $(BENCH_DIR)/random_start_bad
bench-random-start-bad:
	@rm -rf $(BENCH_RANDOM_BAD); mkdir -p $(BENCH_RANDOM_BAD)/rtl
	cp $(BENCH_RTL) $(BENCH_RANDOM_BAD)/rtl/
	sed -i -f tests/cases/random_start_first_low.sed $(BENCH_RANDOM_BAD)/rtl/*.sv
	test $$(grep -l "reset_low_edges == 2'd0" $(BENCH_RANDOM_BAD)/rtl/*.sv | wc -l) -eq 6
	! $(MAKE) --no-print-directory bench-random-start-run DIR=$(BENCH_RANDOM_BAD)/run RTL=$(BENCH_RANDOM_BAD)/rtl
	grep -qE '^[1-9][0-9]* of [0-9]+ random starts failed' $(BENCH_RANDOM_BAD)/run/summary.txt
	@echo "bench-random-start-bad: checks armed at the first low fire under random starts"

.PHONY: bench-random-start-run
bench-random-start-run:
	$(call random_start,$(DIR),$(RTL))
