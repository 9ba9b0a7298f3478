# Scan shift simulation through every chain of both levels

SCAN_BANK_NETLIST ?= build/itp_bank/final.v
SCAN_TOP_NETLIST ?= build/musette_itp/final.v
SCAN_BANK_CHAINS ?= build/itp_bank/reports/scan_chains.txt
SCAN_TOP_CHAINS ?= build/musette_itp/reports/scan_chains_clk.txt build/musette_itp/reports/scan_chains_axi_clk.txt
SCAN_DIR := build/scan_shift
SCAN_THREADS ?= 4
SCAN_SHIFT = $(PYTHON) tests/scan_shift.py --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-bank scan-shift-top scan-shift-bad

scan-shift-bank:
	$(SCAN_SHIFT) --level itp_bank --bank-netlist $(SCAN_BANK_NETLIST) --bank-chains $(SCAN_BANK_CHAINS) \
	  --out $(SCAN_DIR)/itp_bank

scan-shift-top:
	$(SCAN_SHIFT) --level musette_itp --bank-netlist $(SCAN_BANK_NETLIST) --bank-chains $(SCAN_BANK_CHAINS) \
	  --top-netlist $(SCAN_TOP_NETLIST) --top-chains $(SCAN_TOP_CHAINS) --out $(SCAN_DIR)/musette_itp

# Both levels one after the other, so that the threads stay at SCAN_THREADS
# and a failing bank still lets the top run
scan-shift:
	@failed=0; \
	$(MAKE) --no-print-directory scan-shift-bank || failed=1; \
	$(MAKE) --no-print-directory scan-shift-top || failed=1; \
	test $$failed -eq 0

# Bad inputs, each of which must fail with its own line
# One bank run carries three faults: chain 2 cut at its middle flop, chain 1
# reported one flop short, and a capture window of 8 cycles. Chains 0, 3, 4
# and 5 must still pass in it.
SCAN_BAD := $(SCAN_DIR)/bad

scan-shift-bad:
	@rm -rf $(SCAN_BAD); mkdir -p $(SCAN_BAD)
	$(PYTHON) tests/cases/scan/broken_chain.py $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS) 2 $(SCAN_BAD)/broken.v
	$(PYTHON) tests/cases/scan/wrong_length.py $(SCAN_BANK_CHAINS) 1 $(SCAN_BAD)/short_chain.txt
	! $(SCAN_SHIFT) --level itp_bank --bank-netlist $(SCAN_BAD)/broken.v --bank-chains $(SCAN_BAD)/short_chain.txt \
	  --capture-cycles 8 --out $(SCAN_BAD)/faults > $(SCAN_BAD)/faults.log 2>&1
	grep -q "SCAN-SHIFT FAIL chain 2 " $(SCAN_BAD)/faults.log
	grep -q "SCAN-SHIFT FAIL chain 1 " $(SCAN_BAD)/faults.log
	grep -q "repeats scan_in\[1\] after $$(awk '/^chain 1 /{print $$4}' $(SCAN_BANK_CHAINS)) stages" $(SCAN_BAD)/faults.log
	grep -q "SCAN-SHIFT FAIL scan_en changed to 1 after 8 clk cycles" $(SCAN_BAD)/faults.log
	test $$(grep -c "SCAN-SHIFT FAIL chain" $(SCAN_BAD)/faults.log) -eq 2

	$(PYTHON) tests/cases/scan/broken_chain.py --float $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS) 2 $(SCAN_BAD)/open.v
	! $(SCAN_SHIFT) --level itp_bank --bank-netlist $(SCAN_BAD)/open.v --bank-chains $(SCAN_BANK_CHAINS) \
	  --out $(SCAN_BAD)/open > $(SCAN_BAD)/open.log 2>&1
	grep -q "SCAN-SHIFT FAIL itp_bank: 1 X sources, first pin SI of" $(SCAN_BAD)/open.log

	! $(SCAN_SHIFT) --level itp_bank --bank-netlist $(SCAN_BANK_NETLIST) --bank-chains $(SCAN_BAD)/missing.txt \
	  --out $(SCAN_BAD)/missing > $(SCAN_BAD)/missing.log 2>&1
	grep -q "SCAN-SHIFT FAIL no chain report" $(SCAN_BAD)/missing.log

	! $(SCAN_SHIFT) --level itp_bank --bank-netlist $(SCAN_BANK_NETLIST) --bank-chains $(SCAN_BANK_CHAINS) \
	  --timeout 2 --out $(SCAN_BAD)/timeout > $(SCAN_BAD)/timeout.log 2>&1
	grep -q "SCAN-SHIFT FAIL the Verilator build ran past 2 s" $(SCAN_BAD)/timeout.log
	@grep -h "SCAN-SHIFT FAIL" $(SCAN_BAD)/*.log
	@echo "scan-shift-bad: the broken chain, the short report, the short capture window, the open scan input, the missing report and the time-out were found"
