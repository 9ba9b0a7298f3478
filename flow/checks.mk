# Flat timing, cell shares, clock transitions and the B count on the final databases of both
# levels, and the top's figures for chip integration
.PHONY: flat-timing flat-timing-bad cell-share cell-share-bad
.PHONY: b-exposure-final b-exposure-final-bank b-exposure-final-top integration-top
.PHONY: clock-slew clock-slew-bank clock-slew-top clock-slew-bad

CHECKS := $(BUILD)/checks

# Final views of both levels
# The SPEF paths name their corner as {corner}.
FINAL_BANK_DB ?= $(BANK)/final.odb
FINAL_BANK_NETLIST ?= $(BANK)/final.v
FINAL_BANK_SPEF ?= $(BANK)/final_{corner}.spef
FINAL_BANK_LIB_SLOW ?= $(TOP_BANK_LIB_SLOW)
FINAL_BANK_LIB_FAST ?= $(TOP_BANK_LIB_FAST)
FINAL_TOP_DB ?= $(TOP)/final.odb
FINAL_TOP_NETLIST ?= $(TOP)/final.v
FINAL_TOP_SPEF ?= $(TOP)/final_{corner}.spef
FINAL_TOP_SDC ?= constraints/musette_itp.sdc
FINAL_BANK_SDC ?= $(BANK_SDC)

# Flat timing: func and shift at both corners, two sessions of two threads
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_TIMING = $(FLOW_ENV) $(PYTHON) flow/checks/flat_timing.py --bank-netlist $(FINAL_BANK_NETLIST) \
  --top-netlist $(FINAL_TOP_NETLIST) --bank-spef '$(FINAL_BANK_SPEF)' --top-spef '$(FINAL_TOP_SPEF)' \
  --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

flat-timing:
	$(FLAT_TIMING) --sdc $(FINAL_TOP_SDC) --out $(CHECKS)/flat_timing

# Must fail on margins 400 ps short and one bank's tree slowed
flat-timing-bad:
	@mkdir -p $(CHECKS)
	! $(FLAT_TIMING) --sdc tests/cases/checks/flat_timing_tight.sdc --out $(CHECKS)/flat_timing_bad \
	  --modes func --corners slow > $(CHECKS)/flat_timing_bad.log 2>&1
	grep -q "^FAIL flat.setup.func.slow" $(CHECKS)/flat_timing_bad/summary.txt
	grep -q "^FAIL flat.hold.func.slow" $(CHECKS)/flat_timing_bad/summary.txt
	grep -q "^FAIL flat.skew.func.slow.clk" $(CHECKS)/flat_timing_bad/summary.txt
	@echo "flat-timing-bad: the short margins and the slow bank tree were found"

# Figures for chip integration: crossings between the clocks, input paths
# and port registers, in the functional mode at both corners. They are only
# reported, and the target fails when one can't be measured.
INTEGRATION_DIR ?= $(TOP)/reports

integration-top:
	@mkdir -p $(INTEGRATION_DIR)
	@for corner in slow fast; do \
	  report=$(INTEGRATION_DIR)/integration_$$corner.txt; \
	  rm -f $$report; \
	  $(FLOW_ENV) FLOW_CORNERS=$$corner BLOCK_LIBS_SLOW=$(FINAL_BANK_LIB_SLOW) BLOCK_LIBS_FAST=$(FINAL_BANK_LIB_FAST) \
	    SIGNOFF_MODE=func IN_DB=$(FINAL_TOP_DB) SPEF=$(subst {corner},$$corner,$(FINAL_TOP_SPEF)) \
	    SDC_FILES="$(FINAL_TOP_SDC)" REPORT=$$report $(run_openroad) flow/top/integration.tcl \
	    > $(INTEGRATION_DIR)/integration_$$corner.log 2>&1 \
	    || { grep -E "ERROR|Error" $(INTEGRATION_DIR)/integration_$$corner.log | head; rm -f $$report; exit 1; }; \
	done
	@cat $(INTEGRATION_DIR)/integration_slow.txt $(INTEGRATION_DIR)/integration_fast.txt

# SLVT and hold-buffer shares
CELL_SHARE = $(OPENROAD) -python -exit flow/checks/cell_share.py

cell-share:
	@mkdir -p $(CHECKS)
	$(CELL_SHARE) --bank $(FINAL_BANK_DB) --top $(FINAL_TOP_DB) --summary $(CHECKS)/cell_share.txt

# Must fail on a bank with half its cells in SLVT and extra hold buffers
cell-share-bad:
	@mkdir -p $(CHECKS)/cell_share_bad
	$(OPENROAD) -python -exit tests/cases/checks/cell_share_bad.py --in-db $(FINAL_BANK_DB) \
	  --out-db $(CHECKS)/cell_share_bad/itp_bank.odb > $(CHECKS)/cell_share_bad/make.log 2>&1 \
	  || { tail -5 $(CHECKS)/cell_share_bad/make.log; exit 1; }
	! $(CELL_SHARE) --bank $(CHECKS)/cell_share_bad/itp_bank.odb --top $(FINAL_TOP_DB) \
	  --summary $(CHECKS)/cell_share_bad/summary.txt > $(CHECKS)/cell_share_bad/check.log 2>&1
	grep -q "^FAIL cell_share.itp_bank.slvt" $(CHECKS)/cell_share_bad/summary.txt
	grep -q "^FAIL cell_share.itp_bank.hold_buffers" $(CHECKS)/cell_share_bad/summary.txt
	@echo "cell-share-bad: the SLVT swap and the extra hold buffers were found"

# Instances that the B rules would touch, on extracted parasitics
b-exposure-final-bank:
	@mkdir -p $(CHECKS)
	$(FLOW_ENV) FLOW_CORNERS="slow fast" IN_DB=$(FINAL_BANK_DB) CLOCK_TREE_BUILT=1 \
	  SPEF_SLOW=$(subst {corner},slow,$(FINAL_BANK_SPEF)) SPEF_FAST=$(subst {corner},fast,$(FINAL_BANK_SPEF)) \
	  SDC_FILE=$(BANK_SDC) LIMIT_PCT=$(B_EXPOSURE_LIMIT_PCT) REPORT=$(CHECKS)/b_exposure_itp_bank.txt \
	  $(run_openroad) flow/b_exposure.tcl > $(CHECKS)/b_exposure_itp_bank.log 2>&1 \
	  || { tail -5 $(CHECKS)/b_exposure_itp_bank.log; exit 1; }
	@cat $(CHECKS)/b_exposure_itp_bank.txt

b-exposure-final-top:
	@mkdir -p $(CHECKS)
	$(FLOW_ENV) FLOW_CORNERS="slow fast" BLOCK_LIBS_SLOW=$(FINAL_BANK_LIB_SLOW) BLOCK_LIBS_FAST=$(FINAL_BANK_LIB_FAST) \
	  IN_DB=$(FINAL_TOP_DB) CLOCK_TREE_BUILT=1 \
	  SPEF_SLOW=$(subst {corner},slow,$(FINAL_TOP_SPEF)) SPEF_FAST=$(subst {corner},fast,$(FINAL_TOP_SPEF)) \
	  SDC_FILE=$(FINAL_TOP_SDC) LIMIT_PCT=$(B_EXPOSURE_LIMIT_PCT) REPORT=$(CHECKS)/b_exposure_musette_itp.txt \
	  $(run_openroad) flow/b_exposure.tcl > $(CHECKS)/b_exposure_musette_itp.log 2>&1 \
	  || { tail -5 $(CHECKS)/b_exposure_musette_itp.log; exit 1; }
	@cat $(CHECKS)/b_exposure_musette_itp.txt

# One level after the other, to stay within the thread count
b-exposure-final:
	$(MAKE) --no-print-directory b-exposure-final-bank
	$(MAKE) --no-print-directory b-exposure-final-top

# Transition at every pin of the clock nets, judged at SS against 80 ps
# OpenROAD's timer holds the tree's pins to the design limit only, although
# the SDCs set 80 ps on the clock paths, and sign-off's clock check covers
# register clock pins only.
CLOCK_SLEW_THREADS ?= 2
CLOCK_SLEW_REVISION ?= a
CLOCK_SLEW = $(FLOW_ENV) $(PYTHON) flow/checks/clock_slew.py --openroad $(OPENROAD) --threads $(CLOCK_SLEW_THREADS) \
  --revision $(CLOCK_SLEW_REVISION)

clock-slew-bank:
	$(CLOCK_SLEW) --level itp_bank --db $(FINAL_BANK_DB) --spef '$(FINAL_BANK_SPEF)' --sdc $(FINAL_BANK_SDC) \
	  --out $(CHECKS)/clock_slew/itp_bank

clock-slew-top:
	BLOCK_LIBS_SLOW=$(FINAL_BANK_LIB_SLOW) BLOCK_LIBS_FAST=$(FINAL_BANK_LIB_FAST) \
	$(CLOCK_SLEW) --level musette_itp --db $(FINAL_TOP_DB) --spef '$(FINAL_TOP_SPEF)' --sdc $(FINAL_TOP_SDC) \
	  --out $(CHECKS)/clock_slew/musette_itp

# Both levels, the top even when the bank fails
clock-slew:
	@failed=0; \
	$(MAKE) --no-print-directory clock-slew-bank || failed=1; \
	$(MAKE) --no-print-directory clock-slew-top || failed=1; \
	test $$failed -eq 0

# Must fail on a bank whose buffer on the longest tree net is cut down to a
# BUFx2, and name that net and its pins
CLOCK_SLEW_BAD := $(CHECKS)/clock_slew_bad
clock-slew-bad:
	@mkdir -p $(CLOCK_SLEW_BAD)
	$(OPENROAD) -python -exit tests/cases/checks/clock_slew_bad.py --in-db $(FINAL_BANK_DB) \
	  --out-db $(CLOCK_SLEW_BAD)/itp_bank.odb --net $(CLOCK_SLEW_BAD)/net.txt > $(CLOCK_SLEW_BAD)/make.log 2>&1 \
	  || { tail -5 $(CLOCK_SLEW_BAD)/make.log; exit 1; }
	! $(CLOCK_SLEW) --level itp_bank --db $(CLOCK_SLEW_BAD)/itp_bank.odb --spef '$(FINAL_BANK_SPEF)' \
	  --sdc $(FINAL_BANK_SDC) --corners slow --out $(CLOCK_SLEW_BAD) > $(CLOCK_SLEW_BAD)/check.log 2>&1
	net=$$(cat $(CLOCK_SLEW_BAD)/net.txt); \
	grep "^FAIL clock_slew.itp_bank_$(CLOCK_SLEW_REVISION).slow " $(CLOCK_SLEW_BAD)/summary.txt | grep -F " on $$net, " && \
	grep -F "INFO clock_slew.itp_bank_$(CLOCK_SLEW_REVISION).slow.net $$net " $(CLOCK_SLEW_BAD)/summary.txt
	@echo "clock-slew-bad: the slowed clock net was found"
