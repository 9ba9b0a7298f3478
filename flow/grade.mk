# 900 MHz grade of both levels
# The grade is release 1.1's flow run by a make of its own, in folders of its
# own, with the settings below on its command line, so that they override
# the release's wherever these files set them. Its period is the one in
# constraints/grade_900.sdc, and its constraints carry revision B's rules.
.PHONY: grade grade-bank grade-top grade-place-bank grade-place-top

GRADE_SDC := constraints/grade_900.sdc
GRADE_PERIOD_PS := $(shell sed -n 's/^set clk_period \([0-9]*\)$$/\1/p' $(GRADE_SDC))
GRADE_BANK := $(BUILD)/itp_bank_900
GRADE_TOP := $(BUILD)/musette_itp_900
GRADE_CHECKS := $(BUILD)/checks_900

# Constraints of each level: the grade's, the level's and B's, in one file
$(GRADE_BANK)/flow.sdc: $(GRADE_SDC) constraints/itp_bank.sdc constraints/itp_bank_b.sdc
	@mkdir -p $(@D)
	cat $^ > $@
$(GRADE_TOP)/flow.sdc: $(GRADE_SDC) constraints/musette_itp.sdc constraints/musette_itp_b.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# Settings
# SLVT joins the two Vt of release 1.1 in repair, while synthesis maps as the
# release does. The first Vt stays RVT, which gives flops, taps, ties and
# clock buffers. The bank keeps release 1.1's core.
GRADE_FLOW_VT := RVT LVT SLVT
GRADE_BANK_CORE := 134.028 67.230

# The top's global-route estimate reads the worst paths about 20 ps slower
# than extraction (on release 1.1's fetch ready path -0.8 ps against
# +27.9 ps), so the grade's top starts detailed routing from -20 ps.
GRADE_TOP_ROUTE_GATE_PS := -20

# A buffer of its own for each column's pair of bank clock buffers brings
# the bank feeds under 80 ps, but in R28 the ECO's router could not route
# the database that it gave (DRT-1231), so the grade keeps release 1.1's
# bank trunk for now (GRADE_BANK_COLUMN_BUFFERS=1 builds the other).
GRADE_BANK_COLUMN_BUFFERS :=

# The fetch ready register takes its input path from the west edge and the
# training and repair terms at the middle of the south edge, and stays 3.4 ps
# short after every repair (R27), while its own paths have +158 ps. Its
# clock gets one BUFx2, about 23 ps at SS.
GRADE_LATE_CLOCK_REGISTERS := fe_req_ready?_SDFF_PN0_

GRADE_VARS = BANK=$(GRADE_BANK) TOP=$(GRADE_TOP) \
  BANK_SDC=$(GRADE_BANK)/flow.sdc TOP_SDC=$(GRADE_TOP)/flow.sdc FINAL_TOP_SDC=$(GRADE_TOP)/flow.sdc \
  CLOCK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_VT="$(GRADE_FLOW_VT)" BANK_CORE="$(GRADE_BANK_CORE)" SDC_ON_PARASITICS=1 \
  TOP_ROUTE_GATE_PS=$(GRADE_TOP_ROUTE_GATE_PS) TOP_LATE_CLOCK_REGISTERS='$(GRADE_LATE_CLOCK_REGISTERS)' \
  TOP_BANK_COLUMN_BUFFERS=$(GRADE_BANK_COLUMN_BUFFERS) CLOCK_SLEW_REVISION=900 \
  CHECKS=$(GRADE_CHECKS) SCAN_DIR=$(GRADE_CHECKS)/scan_shift \
  SCAN_BANK_NETLIST=$(GRADE_BANK)/final.v SCAN_TOP_NETLIST=$(GRADE_TOP)/final.v \
  SCAN_BANK_CHAINS=$(GRADE_BANK)/reports/scan_chains.txt \
  SCAN_TOP_CHAINS="$(GRADE_TOP)/reports/scan_chains_clk.txt $(GRADE_TOP)/reports/scan_chains_axi_clk.txt"
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

# Any target of the flow in the grade's folders, such as
# make grade GOALS=build/itp_bank_900/placed.odb
GOALS ?=
grade:
	$(GRADE_MAKE) $(GOALS)

grade-place-bank:
	$(GRADE_MAKE) place-bank
grade-bank:
	$(GRADE_MAKE) views-bank
grade-place-top:
	$(GRADE_MAKE) place-top
grade-top:
	$(GRADE_MAKE) views-top

# Design descriptions for sign-off: release 1.1's, with the grade's clocks
GRADE_DESIGN = $(PYTHON) flow/grade_design.py
$(GRADE_BANK)/design.json: designs/itp_bank.json flow/grade_design.py $(GRADE_SDC)
	@mkdir -p $(@D)
	$(GRADE_DESIGN) $< $(GRADE_PERIOD_PS) $@
$(GRADE_TOP)/design.json: design.json flow/grade_design.py $(GRADE_SDC)
	@mkdir -p $(@D)
	$(GRADE_DESIGN) $< $(GRADE_PERIOD_PS) $@

# Builds for sign-off, each by one make of the grade, so that the verdicts
# and checks that read them never build them twice at once
GRADE_BANK_BUILT := $(GRADE_BANK)/views/itp_bank.lef $(GRADE_BANK)/final.gds $(GRADE_BANK)/design.json
GRADE_TOP_BUILT := $(GRADE_TOP)/views/musette_itp.lef $(GRADE_TOP)/final.gds $(GRADE_TOP)/design.json
$(GRADE_BANK)/built: FORCE
	$(GRADE_MAKE) $(GRADE_BANK_BUILT)
	@touch $@
$(GRADE_TOP)/built: $(GRADE_BANK)/built FORCE
	$(GRADE_MAKE) $(GRADE_TOP_BUILT)
	@touch $@

# Own checks of the grade, one after the other within the thread count
OWN_CHECKS_900 := scan-shift flat-timing cell-share four-state integration-top clock-slew
.PHONY: own-checks-900
own-checks-900:
	@failed=""; \
	for check in $(OWN_CHECKS_900); do $(GRADE_MAKE) $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory check-floorplan-grade || failed="$$failed check-floorplan-grade"; \
	if [ -n "$$failed" ]; then echo "own-checks-900: failed:$$failed"; exit 1; fi; \
	echo "own-checks-900: all passed"
