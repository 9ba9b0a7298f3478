# Own checks of revision B, on the B databases and netlists of both levels
.PHONY: own-checks-b b-settings b-settings-bad scan-shift-b flat-timing-b cell-share-b check-floorplan-b
.PHONY: eco-count-b eco-count-bad frozen-wires-b frozen-wires-bad integration-top-b
.PHONY: clock-slew-b

# Revision B's builds and constraints
# Each B SDC is read after its level's A SDC, as in the B configurations.
B_BANK ?= $(BUILD)/itp_bank_b
B_TOP ?= $(BUILD)/musette_itp_b
B_BANK_SDC ?= constraints/itp_bank_b.sdc
B_TOP_SDC ?= constraints/musette_itp_b.sdc
B_BANK_CONFIG ?= signoff/itp_bank_b.toml
B_TOP_CONFIG ?= signoff/musette_itp_b.toml
B_BANK_SDCS = $(BANK_SDC) $(B_BANK_SDC)
B_TOP_SDCS = $(TOP_SDC) $(B_TOP_SDC)
B_THREADS ?= 2
CHECKS_B := $(BUILD)/checks_b

OWN_CHECKS_B := b-settings scan-shift-b flat-timing-b cell-share-b eco-count-b frozen-wires-b check-floorplan-b \
  integration-top-b clock-slew-b

# Every check runs, one after the other within the thread count, and the
# target fails when any did
own-checks-b:
	@failed=""; \
	for check in $(OWN_CHECKS_B); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks-b: failed:$$failed"; exit 1; fi; \
	echo "own-checks-b: all passed"

# Settings: hold uncertainty, signal and clock transition, and the rest as in A
B_SETTINGS = $(FLOW_ENV) $(PYTHON) flow/checks/b_settings.py --threads $(B_THREADS)

b-settings:
	@failed=0; \
	$(B_SETTINGS) --level itp_bank --netlist $(B_BANK)/final.v --a-sdc $(BANK_SDC) --b-sdc $(B_BANK_SDCS) \
	  $(if $(B_BANK_CONFIG),--config $(B_BANK_CONFIG)) --out $(CHECKS_B)/b_settings/itp_bank || failed=1; \
	BLOCK_LIBS_SLOW=$(B_BANK)/views/itp_bank_slow.lib \
	$(B_SETTINGS) --level musette_itp --netlist $(B_TOP)/final.v --a-sdc $(TOP_SDC) --b-sdc $(B_TOP_SDCS) \
	  $(if $(B_TOP_CONFIG),--config $(B_TOP_CONFIG)) --out $(CHECKS_B)/b_settings/musette_itp || failed=1; \
	test $$failed -eq 0

# Must fail on the bank's B constraints set back to 5 ps and 160 ps
B_SETTINGS_BAD := $(CHECKS_B)/b_settings_bad
b-settings-bad:
	@mkdir -p $(B_SETTINGS_BAD)
	! $(B_SETTINGS) --level itp_bank --netlist $(B_BANK)/final.v --a-sdc $(BANK_SDC) \
	  --b-sdc $(B_BANK_SDCS) tests/cases/checks/b_settings_a_values.sdc --out $(B_SETTINGS_BAD) \
	  > $(B_SETTINGS_BAD)/check.log 2>&1
	for mode in func shift; do \
	  grep -q "^FAIL b_settings.itp_bank.$$mode.hold_uncertainty.clk 5 ps" $(B_SETTINGS_BAD)/summary.txt && \
	  grep -q "^FAIL b_settings.itp_bank.$$mode.max_transition.signal 160 ps" $(B_SETTINGS_BAD)/summary.txt || exit 1; \
	done
	@echo "b-settings-bad: the hold uncertainty of 5 ps and the transition of 160 ps were found"

# Scan shift through every chain, on A's chain reports, since the ECO keeps
# the chains
scan-shift-b:
	$(MAKE) --no-print-directory scan-shift SCAN_BANK_NETLIST=$(B_BANK)/final.v SCAN_TOP_NETLIST=$(B_TOP)/final.v \
	  SCAN_DIR=$(CHECKS_B)/scan_shift SCAN_THREADS=$(B_THREADS)

# Flat timing and skew with the B bank in the B top, on both levels' B
# constraints in one file
$(CHECKS_B)/musette_itp_b_flat.sdc: $(B_TOP_SDCS)
	@mkdir -p $(@D)
	cat $^ > $@

flat-timing-b: $(CHECKS_B)/musette_itp_b_flat.sdc
	$(MAKE) --no-print-directory flat-timing CHECKS=$(CHECKS_B) FLAT_JOBS=1 FLAT_THREADS=$(B_THREADS) \
	  FINAL_BANK_NETLIST=$(B_BANK)/final.v FINAL_TOP_NETLIST=$(B_TOP)/final.v \
	  FINAL_BANK_SPEF='$(B_BANK)/final_{corner}.spef' FINAL_TOP_SPEF='$(B_TOP)/final_{corner}.spef' \
	  FINAL_TOP_SDC=$(CHECKS_B)/musette_itp_b_flat.sdc

# Integration figures of the B top with the B bank's views
INTEGRATION_DIR_B ?= $(B_TOP)/reports

integration-top-b:
	$(MAKE) --no-print-directory integration-top INTEGRATION_DIR=$(INTEGRATION_DIR_B) FINAL_TOP_DB=$(B_TOP)/final.odb \
	  FINAL_TOP_SPEF='$(B_TOP)/final_{corner}.spef' FINAL_TOP_SDC="$(B_TOP_SDCS)" \
	  FINAL_BANK_LIB_SLOW=$(B_BANK)/views/itp_bank_slow.lib FINAL_BANK_LIB_FAST=$(B_BANK)/views/itp_bank_fast.lib

cell-share-b:
	$(MAKE) --no-print-directory cell-share CHECKS=$(CHECKS_B) FINAL_BANK_DB=$(B_BANK)/final.odb FINAL_TOP_DB=$(B_TOP)/final.odb

# Clock pin transitions of both B levels, the B top with the B bank's views
clock-slew-b:
	$(MAKE) --no-print-directory clock-slew CHECKS=$(CHECKS_B) CLOCK_SLEW_THREADS=$(B_THREADS) CLOCK_SLEW_REVISION=b \
	  FINAL_BANK_DB=$(B_BANK)/final.odb FINAL_TOP_DB=$(B_TOP)/final.odb \
	  FINAL_BANK_SPEF='$(B_BANK)/final_{corner}.spef' FINAL_TOP_SPEF='$(B_TOP)/final_{corner}.spef' \
	  FINAL_BANK_SDC="$(B_BANK_SDCS)" FINAL_TOP_SDC="$(B_TOP_SDCS)" \
	  FINAL_BANK_LIB_SLOW=$(B_BANK)/views/itp_bank_slow.lib FINAL_BANK_LIB_FAST=$(B_BANK)/views/itp_bank_fast.lib

check-floorplan-b:
	$(MAKE) --no-print-directory check-floorplan CHECK_BANK_DB=$(B_BANK)/final.odb CHECK_TOP_DB=$(B_TOP)/final.odb

# Both levels, the bank first, each against its A build
# The argument is a command on $$name, $$start and $$final; the second level
# runs even when the first fails.
define each_level
@mkdir -p $(CHECKS_B)
@failed=0; \
for level in itp_bank:$(BANK):$(B_BANK) musette_itp:$(TOP):$(B_TOP); do \
  IFS=: read name start final <<< "$$level"; \
  $(1) || failed=1; \
done; \
test $$failed -eq 0
endef

# Added, resized and moved instances of each level against its A database
ECO_COUNT = $(OPENROAD) -python -exit flow/checks/eco_count.py

eco-count-b:
	$(call each_level,$(ECO_COUNT) --level $$name --a $$start/final.odb --b $$final/final.odb \
	  --summary $(CHECKS_B)/eco_count_$$name.txt --list $(CHECKS_B)/eco_count_$${name}_instances.txt \
	  2>&1 | grep -E "^(PASS|FAIL|INFO)|Error|Traceback")

# Must count a bank with 12 cells moved, 6 resized and 4 added exactly, and
# fail it at a limit of 0.01%
ECO_COUNT_BAD := $(CHECKS_B)/eco_count_bad
eco-count-bad:
	@mkdir -p $(ECO_COUNT_BAD)
	$(OPENROAD) -python -exit tests/cases/checks/eco_count_bad.py --in-db $(BANK)/final.odb \
	  --out-db $(ECO_COUNT_BAD)/itp_bank.odb --expected $(ECO_COUNT_BAD)/expected.txt > $(ECO_COUNT_BAD)/make.log 2>&1 \
	  || { tail -5 $(ECO_COUNT_BAD)/make.log; exit 1; }
	$(ECO_COUNT) --level itp_bank --a $(BANK)/final.odb --b $(ECO_COUNT_BAD)/itp_bank.odb \
	  --summary $(ECO_COUNT_BAD)/counted.txt > $(ECO_COUNT_BAD)/counted.log 2>&1
	while read kind count; do \
	  grep -qE "^(PASS|INFO) eco_count.itp_bank.$$kind $$count( |$$)" $(ECO_COUNT_BAD)/counted.txt || exit 1; \
	done < $(ECO_COUNT_BAD)/expected.txt
	! $(ECO_COUNT) --level itp_bank --a $(BANK)/final.odb --b $(ECO_COUNT_BAD)/itp_bank.odb --limit-pct 0.01 \
	  --summary $(ECO_COUNT_BAD)/limit.txt > $(ECO_COUNT_BAD)/limit.log 2>&1
	grep -q "^FAIL eco_count.itp_bank.touched 22 instances" $(ECO_COUNT_BAD)/limit.txt
	@echo "eco-count-bad: the moved, resized and added cells were counted, and the count failed at 0.01%"

# Power grid and clock net wiring as in A
FROZEN_WIRES = $(PYTHON) flow/checks/frozen_wires.py

frozen-wires-b:
	$(call each_level,$(FROZEN_WIRES) --level $$name --a $$start/final.def --b $$final/final.def \
	  --summary $(CHECKS_B)/frozen_wires_$$name.txt)

# Must fail on a bank DEF with one grid via stack and one clock wire moved
FROZEN_WIRES_BAD := $(CHECKS_B)/frozen_wires_bad
frozen-wires-bad:
	@mkdir -p $(FROZEN_WIRES_BAD)
	sed -f tests/cases/checks/frozen_wires_bad.sed $(BANK)/final.def > $(FROZEN_WIRES_BAD)/itp_bank.def
	! $(FROZEN_WIRES) --level itp_bank --a $(BANK)/final.def --b $(FROZEN_WIRES_BAD)/itp_bank.def \
	  --summary $(FROZEN_WIRES_BAD)/summary.txt > $(FROZEN_WIRES_BAD)/check.log 2>&1
	grep -q "^FAIL frozen_wires.itp_bank.grid .* 1 changed; first VDD" $(FROZEN_WIRES_BAD)/summary.txt
	grep -q "^FAIL frozen_wires.itp_bank.clock_nets .* 1 changed; first clk," $(FROZEN_WIRES_BAD)/summary.txt
	@echo "frozen-wires-bad: the moved grid via stack and the moved clock wire were found"
