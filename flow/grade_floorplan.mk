# Floorplan of the 900 MHz grade against release 1.1
.PHONY: check-floorplan-grade check-floorplan-grade-bad

CHECK_GRADE_BANK_DB ?= $(GRADE_BANK)/final.odb
CHECK_GRADE_TOP_DB ?= $(GRADE_TOP)/final.odb
CHECK_REFERENCE_BANK_DB ?= $(BANK)/final.odb
CHECK_REFERENCE_TOP_DB ?= $(TOP)/final.odb
CHECK_GRADE_DBS := $(CHECK_GRADE_BANK_DB) $(CHECK_GRADE_TOP_DB) $(CHECK_REFERENCE_BANK_DB) $(CHECK_REFERENCE_TOP_DB)

# The grade keeps release 1.1's core, so the release's utilization setting
# still applies.
CHECK_GRADE_FLOORPLAN = $(CHECK_FLOORPLAN) \
  --reference-bank $(CHECK_REFERENCE_BANK_DB) --reference-top $(CHECK_REFERENCE_TOP_DB)

check-floorplan-grade: $(CHECK_GRADE_DBS)
	@mkdir -p $(GRADE_CHECKS)
	$(CHECK_GRADE_FLOORPLAN) --bank $(CHECK_GRADE_BANK_DB) --top $(CHECK_GRADE_TOP_DB) 2>&1 \
	  | tee $(GRADE_CHECKS)/check_floorplan.log | grep -E "^(PASS|FAIL|OPEN|check_floorplan)|Error|Traceback"

# The check must fail on a copy of release 1.1's bank with one signal pin
# moved by a track and one SRAM by a site. The copy is taken from the
# reference, so that these two moves are its only differences.
GRADE_MOVED_DB := $(GRADE_CHECKS)/moved_pin_sram.odb
check-floorplan-grade-bad: $(CHECK_REFERENCE_BANK_DB) $(CHECK_GRADE_TOP_DB) $(CHECK_REFERENCE_TOP_DB)
	@mkdir -p $(GRADE_CHECKS)
	IN_DB=$(CHECK_REFERENCE_BANK_DB) OUT_DB=$(GRADE_MOVED_DB) $(run_openroad) tests/cases/floorplan/moved_pin_sram.tcl \
	  > $(GRADE_CHECKS)/moved_pin_sram.log 2>&1 || { tail -5 $(GRADE_CHECKS)/moved_pin_sram.log; exit 1; }
	! $(CHECK_GRADE_FLOORPLAN) --bank $(GRADE_MOVED_DB) --top $(CHECK_GRADE_TOP_DB) \
	  > $(GRADE_CHECKS)/check_floorplan_bad.log 2>&1
	grep "^FAIL bank.same_pins: .*id_newest\[0\]" $(GRADE_CHECKS)/check_floorplan_bad.log
	grep "^FAIL bank.same_macros: .*u_history_sram.u_macro" $(GRADE_CHECKS)/check_floorplan_bad.log
	@echo "check-floorplan-grade-bad: the moved pin and SRAM were found"
