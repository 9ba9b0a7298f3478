# Musette-ITP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth-bank synth-top floorplan-bank place-bank place-bank-ci abstract-bank b-exposure-bank clean FORCE
.PHONY: cts-bank route-bank gds-bank views-bank views-top

NUM_THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_DIR := flow

BUILD := build
BANK := $(BUILD)/itp_bank
TOP := $(BUILD)/musette_itp

# Sources
RTL_PACKAGES := rtl/itp_pkg.sv $(filter-out rtl/itp_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
PLATFORM_SCRIPT := flow/platform.tcl
BANK_SDC := constraints/itp_bank.sdc
TOP_SDC := constraints/musette_itp.sdc

# Synthesis settings
CLOCK_PERIOD_PS := 1176
SYNTH_VT := RVT LVT

# Bank physical settings
FLOW_VT := RVT LVT
UTILIZATION := 0.52
HISTORY_SRAM := u_history_sram.*
WAY_SRAMS := g_way*u_way_sram.*
PLACE_DENSITY := 0.62
SCAN_CHAINS := 6
SLEW_MARGIN := 20
SETUP_MARGIN := 0
B_EXPOSURE_LIMIT_PCT := 2.0

# Bank abstract for the top
BANK_ABSTRACT_LEF := $(BANK)/abstract/itp_bank.lef
BANK_ABSTRACT_LIB_SLOW := $(BANK)/abstract/itp_bank_slow.lib
BANK_ABSTRACT_LIB_FAST := $(BANK)/abstract/itp_bank_fast.lib

all: views-bank views-top

# Content hashes
# A stage reruns when the hash of its inputs, scripts and settings changes,
# not when a date does: each .inputs file is rewritten only if its content
# differs. Arguments: the .inputs file, built inputs, sources, settings.
define inputs_rule
$(1): $(2) FORCE | $(filter $(BUILD)/%,$(3))
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(3) | cut -d ' ' -f 1; echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Each OpenROAD session of a stage appends its target, peak resident memory
# (kB, the largest of the session and each session that it started and
# waited for), wall time (s) and exit status to $(MEMORY_LOG).
MEMORY_LOG := $(BUILD)/memory.txt
run_openroad = /usr/bin/time -a -o $(MEMORY_LOG) -f '$@ peak_kb=%M wall_s=%e exit=%x' \
  $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit
FLOW_ENV = FLOW_VT="$(FLOW_VT)"

# Synthesis
SYNTH_SOURCES := $(RTL_FILES) flow/synth.tcl flow/itp_clock_gate_map.v
SYNTH_SETTINGS := SYNTH_VT=$(SYNTH_VT) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)

$(eval $(call inputs_rule,$(BANK)/synth.inputs,,$(SYNTH_SOURCES),$(SYNTH_SETTINGS)))
$(BANK)/synth.v: $(BANK)/synth.inputs
	LEVEL=itp_bank OUT_DIR=$(BANK) RTL_FILES="$(RTL_FILES)" SYNTH_VT="$(SYNTH_VT)" \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) $(YOSYS) -c flow/synth.tcl > $(BANK)/synth.log 2>&1 \
	  || { tail -20 $(BANK)/synth.log; exit 1; }
	@cat $(BANK)/cell_count.txt

$(eval $(call inputs_rule,$(TOP)/synth.inputs,,$(SYNTH_SOURCES),$(SYNTH_SETTINGS)))
$(TOP)/synth.v: $(TOP)/synth.inputs
	LEVEL=musette_itp OUT_DIR=$(TOP) RTL_FILES="$(RTL_FILES)" SYNTH_VT="$(SYNTH_VT)" \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) $(YOSYS) -c flow/synth.tcl > $(TOP)/synth.log 2>&1 \
	  || { tail -20 $(TOP)/synth.log; exit 1; }
	@cat $(TOP)/cell_count.txt

synth-bank: $(BANK)/synth.v
synth-top: $(TOP)/synth.v

# Bank stages, one database each
# Arguments: stage name, input database or netlist, script, settings, and
# the environment given to the script.
define bank_stage
$(eval $(call inputs_rule,$(BANK)/$(1).inputs,$(2),$(3) $(PLATFORM_SCRIPT) $(BANK_SDC),$(FLOW_VT) $(4)))
$(BANK)/$(1).odb: $(BANK)/$(1).inputs
	$(FLOW_ENV) $(5) OUT_DB=$$@ $$(run_openroad) $(3) > $(BANK)/$(1).log 2>&1 \
	  || { grep -E "ERROR|Error" $(BANK)/$(1).log | head -20; exit 1; }
endef

# The bank's core is frozen at release 1.1's, which the outline and the top's
# die follow. Sized from the synthesized area at UTILIZATION, it shrank to
# 133.704 um wide with the netlists of 0cb476a and took the die with it (R32).
BANK_CORE ?= 134.028 67.230
FLOORPLAN_SETTINGS := UTILIZATION=$(UTILIZATION) HISTORY_SRAM=$(HISTORY_SRAM) WAY_SRAMS=$(WAY_SRAMS)$(if $(BANK_CORE), BANK_CORE=$(BANK_CORE))
$(eval $(call bank_stage,floorplan,$(BANK)/synth.v,flow/floorplan.tcl,$(FLOORPLAN_SETTINGS),\
  SYNTH_NETLIST=$(BANK)/synth.v UTILIZATION=$(UTILIZATION) HISTORY_SRAM="$(HISTORY_SRAM)" WAY_SRAMS="$(WAY_SRAMS)" \
  BANK_CORE="$(BANK_CORE)"))
$(eval $(call bank_stage,scan,$(BANK)/floorplan.odb,flow/scan_swap.tcl,,IN_DB=$(BANK)/floorplan.odb))
$(eval $(call bank_stage,pdn,$(BANK)/scan.odb,flow/pdn.tcl,,IN_DB=$(BANK)/scan.odb))
$(eval $(call bank_stage,global_place,$(BANK)/pdn.odb,flow/place.tcl,PLACE_DENSITY=$(PLACE_DENSITY),\
  IN_DB=$(BANK)/pdn.odb SDC_FILE=$(BANK_SDC) PLACE_DENSITY=$(PLACE_DENSITY)))
$(eval $(call bank_stage,stitched,$(BANK)/global_place.odb,flow/scan_stitch.tcl,SCAN_CHAINS=$(SCAN_CHAINS),\
  IN_DB=$(BANK)/global_place.odb SCAN_CHAINS=$(SCAN_CHAINS) CHAIN_REPORT=$(BANK)/reports/scan_chains.txt))
$(eval $(call bank_stage,resized,$(BANK)/stitched.odb,flow/resize.tcl,SLEW_MARGIN=$(SLEW_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN),\
  IN_DB=$(BANK)/stitched.odb SDC_FILE=$(BANK_SDC) SLEW_MARGIN=$(SLEW_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN)))
$(eval $(call bank_stage,placed,$(BANK)/resized.odb,flow/detail_place.tcl,,\
  IN_DB=$(BANK)/resized.odb SDC_FILE=$(BANK_SDC) REPORT_DIR=$(BANK)/reports))

$(BANK)/stitched.odb: | $(BANK)/reports
$(BANK)/reports $(BANK)/abstract:
	mkdir -p $@

floorplan-bank: $(BANK)/pdn.odb
place-bank: $(BANK)/placed.odb $(BANK)/reports/placed.png
	@cat $(BANK)/reports/placed_wns.txt $(BANK)/reports/placed_tns.txt $(BANK)/reports/placed_area.txt

# Clock tree and routing settings
# Repair runs at both corners from the tree on. The hold margin is derived in
# flow/cts.tcl, and hold buffers stay under 8% of the cell area.
REPAIR_CORNERS := slow fast
HOLD_MARGIN := 15
HOLD_BUFFER_PERCENT := 10
ROUTE_ADJUSTMENT := 0.25
PORT_SKEW_LIMIT := 50
REPAIR_ENV = FLOW_CORNERS="$(REPAIR_CORNERS)" SDC_FILE=$(BANK_SDC) REPORT_DIR=$(BANK)/reports \
  SLEW_MARGIN=$(SLEW_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
  HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT)
REPAIR_SETTINGS := $(REPAIR_CORNERS) SLEW_MARGIN=$(SLEW_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) \
  HOLD_MARGIN=$(HOLD_MARGIN) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT)

$(eval $(call bank_stage,cts,$(BANK)/placed.odb,flow/cts.tcl,$(REPAIR_SETTINGS),\
  IN_DB=$(BANK)/placed.odb $(REPAIR_ENV)))
$(eval $(call bank_stage,global_route,$(BANK)/cts.odb,flow/global_route.tcl,$(REPAIR_SETTINGS) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT),\
  IN_DB=$(BANK)/cts.odb OUT_GUIDE=$(BANK)/route.guide ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) $(REPAIR_ENV)))
$(eval $(call bank_stage,routed,$(BANK)/global_route.odb,flow/detail_route.tcl,,\
  IN_DB=$(BANK)/global_route.odb SDC_FILE=$(BANK_SDC) REPORT_DIR=$(BANK)/reports))
$(eval $(call bank_stage,eco,$(BANK)/routed.odb,flow/eco.tcl,$(REPAIR_SETTINGS),\
  IN_DB=$(BANK)/routed.odb $(REPAIR_ENV)))
$(eval $(call bank_stage,final,$(BANK)/eco.odb,flow/final.tcl,,\
  IN_DB=$(BANK)/eco.odb FLOW_CORNERS="$(REPAIR_CORNERS)" SDC_FILE=$(BANK_SDC) REPORT_DIR=$(BANK)/reports OUT_DIR=$(BANK)))
$(BANK)/cts.odb: | $(BANK)/reports
# The final stage writes the parasitics beside its database; revision B's
# repair reads them (an order-only input of its stage hash)
$(BANK)/final_slow.spef $(BANK)/final_fast.spef $(BANK)/final_typical.spef: $(BANK)/final.odb ;

# Clock arrivals at each corner, port registers against the mean
# Arguments: database, parasitics or empty for the placement estimate, report
# name.
define clock_reports
$(BANK)/reports/$(3)_clock_slow.txt: $(1) flow/clock_report.tcl
	for corner in slow fast typical; do \
	  $(FLOW_ENV) FLOW_CORNERS=$$$$corner IN_DB=$(1) SDC_FILE=$(BANK_SDC) PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) \
	    $(if $(2),SPEF=$(2)_$$$$corner.spef) REPORT=$(BANK)/reports/$(3)_clock_$$$$corner.txt \
	    $$(run_openroad) flow/clock_report.tcl > $(BANK)/$(3)_clock_$$$$corner.log 2>&1 \
	    || { tail -3 $(BANK)/$(3)_clock_$$$$corner.log; exit 1; }; \
	done
endef
$(eval $(call clock_reports,$(BANK)/cts.odb,,cts))
$(eval $(call clock_reports,$(BANK)/final.odb,$(BANK)/final,final))

cts-bank: $(BANK)/cts.odb $(BANK)/reports/cts_clock_slow.txt
	@cat $(BANK)/reports/cts_timing.txt $(BANK)/reports/cts_clock_*.txt
route-bank: $(BANK)/routed.odb
	@cat $(BANK)/reports/global_route_timing.txt

# GDS, streamed by KLayout with the platform's layer map
# The technology file's LEF paths count from the DEF's folder, so it is
# written beside the DEF. The SRAM has no layout in the kit and stays an
# empty cell.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
STREAM_GDS := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
$(BANK)/final.gds: $(BANK)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BANK)/final.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BANK)
	GDS_ALLOW_EMPTY=fakeram7_128x64 klayout -zz -rd design_name=itp_bank -rd in_def=$(BANK)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BANK)/final.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BANK)/gds.log 2>&1 \
	  || { tail -20 $(BANK)/gds.log; rm -f $@; exit 1; }
	@grep -E "ERROR|WARN" $(BANK)/gds.log | head -5 || true
gds-bank: $(BANK)/final.gds $(BANK)/reports/final_clock_slow.txt
	@cat $(BANK)/reports/final_timing.txt $(BANK)/reports/final_clock_*.txt

# Views of the routed bank for the top: LEF abstract and Liberty at each
# corner, each corner in a session of its own, on extracted parasitics
BANK_VIEWS := $(BANK)/views
VIEW_CORNERS := slow fast typical
$(eval $(call inputs_rule,$(BANK)/views.inputs,$(BANK)/final.odb $(BANK)/final.gds,flow/abstract.tcl $(PLATFORM_SCRIPT) $(BANK_SDC),$(FLOW_VT) $(VIEW_CORNERS)))
$(BANK_VIEWS)/itp_bank.lef: $(BANK)/views.inputs
	mkdir -p $(BANK_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) FLOW_CORNERS=$$corner IN_DB=$(BANK)/final.odb SPEF=$(BANK)/final_$$corner.spef CLOCK_TREE_BUILT=1 \
	    SDC_FILE=$(BANK_SDC) OUT_DIR=$(BANK_VIEWS) \
	    $(run_openroad) flow/abstract.tcl > $(BANK)/views_$$corner.log 2>&1 \
	    || { grep -E "ERROR|Error" $(BANK)/views_$$corner.log | head; exit 1; }; \
	done
	cp $(BANK)/final.v $(BANK)/final_slow.spef $(BANK)/final_fast.spef $(BANK)/final_typical.spef $(BANK)/final.gds $(BANK_SDC) $(BANK_VIEWS)/
$(BANK_VIEWS)/itp_bank_slow.lib $(BANK_VIEWS)/itp_bank_fast.lib $(BANK_VIEWS)/itp_bank_typical.lib: $(BANK_VIEWS)/itp_bank.lef
views-bank: $(BANK_VIEWS)/itp_bank.lef

# Layout picture
$(BANK)/reports/placed.png: $(BANK)/placed.odb flow/layout_image.py flow/layout_dump.tcl
	IN_DB=$< OUT_FILE=$(BANK)/placed.rects $(run_openroad) flow/layout_dump.tcl > $(BANK)/layout_dump.log 2>&1
	$(PYTHON) flow/layout_image.py $(BANK)/placed.rects $@

# CI: through global placement and stitching, then the checks in the flow and
# func modes. The shift mode is left to sign-off, since OpenSTA passes no
# clock edge through a clock gate whose SE is held at 1.
place-bank-ci: $(BANK)/stitched.odb
	for mode in flow func; do \
	  $(FLOW_ENV) IN_DB=$< CHECK_MODE=$$mode SDC_FILE=$(BANK_SDC) REPORT_DIR=$(BANK)/reports \
	    $(run_openroad) flow/ci_checks.tcl > $(BANK)/ci_$$mode.log 2>&1 \
	    || { grep -E "FAIL|Error" $(BANK)/ci_$$mode.log | head -40; exit 1; }; \
	  tail -1 $(BANK)/ci_$$mode.log; \
	done

# Abstract for the top: LEF, then Liberty at each corner in its own session
ABSTRACT_CORNERS := slow fast typical
$(eval $(call inputs_rule,$(BANK)/abstract.inputs,$(BANK)/placed.odb,flow/abstract.tcl $(PLATFORM_SCRIPT) $(BANK_SDC),$(FLOW_VT) $(ABSTRACT_CORNERS)))
$(BANK_ABSTRACT_LEF): $(BANK)/abstract.inputs | $(BANK)/abstract
	for corner in $(ABSTRACT_CORNERS); do \
	  $(FLOW_ENV) FLOW_CORNERS=$$corner IN_DB=$(BANK)/placed.odb SDC_FILE=$(BANK_SDC) OUT_DIR=$(BANK)/abstract \
	    $(run_openroad) flow/abstract.tcl > $(BANK)/abstract_$$corner.log 2>&1 \
	    || { grep -E "ERROR|Error" $(BANK)/abstract_$$corner.log | head; exit 1; }; \
	done
abstract-bank: $(BANK_ABSTRACT_LEF)

# Instances that the B rules would touch
b-exposure-bank: $(BANK)/placed.odb
	$(FLOW_ENV) FLOW_CORNERS="slow fast" IN_DB=$< SDC_FILE=$(BANK_SDC) LIMIT_PCT=$(B_EXPOSURE_LIMIT_PCT) \
	  REPORT=$(BANK)/reports/b_exposure.txt $(run_openroad) flow/b_exposure.tcl > $(BANK)/b_exposure.log 2>&1 \
	  || { tail -5 $(BANK)/b_exposure.log; exit 1; }
	@cat $(BANK)/reports/b_exposure.txt

clean:
	rm -rf $(BANK) $(TOP)

FORCE:

# Fragments of other parts of the project
-include $(wildcard flow/*.mk tests/bench.mk protocol/model.mk)
-include eco/b.mk
include tests/scan.mk
-include tests/mutants.mk

# Four-state simulation after reset (Icarus)
FOUR_STATE := $(BUILD)/four_state
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
.PHONY: four-state four-state-bad

four-state:
	@mkdir -p $(FOUR_STATE)
	iverilog -g2012 -o $(FOUR_STATE)/sim -s four_state_tb tb/fakeram7_128x64.sv $(DESIGN_FILES) \
	  tests/four_state_tb.sv > $(FOUR_STATE)/compile.log 2>&1 || { tail -5 $(FOUR_STATE)/compile.log; exit 1; }
	timeout 300 vvp -n $(FOUR_STATE)/sim > $(FOUR_STATE)/sim.log 2>&1
	@grep -E "^FOUR-STATE" $(FOUR_STATE)/sim.log
	@grep -q "^FOUR-STATE PASS" $(FOUR_STATE)/sim.log

# The same run on a copy of the RTL whose bank walk loses a reset must fail
four-state-bad:
	@rm -rf $(FOUR_STATE)/bad; mkdir -p $(FOUR_STATE)/bad/rtl
	cp rtl/*.sv $(FOUR_STATE)/bad/rtl/
	sed -i -f tests/cases/four_state_lost_reset.sed $(FOUR_STATE)/bad/rtl/itp_bank_arbiter.sv
	! cmp -s rtl/itp_bank_arbiter.sv $(FOUR_STATE)/bad/rtl/itp_bank_arbiter.sv
	iverilog -g2012 -o $(FOUR_STATE)/bad/sim -s four_state_tb tb/fakeram7_128x64.sv \
	  $(addprefix $(FOUR_STATE)/bad/,$(DESIGN_FILES)) tests/four_state_tb.sv > $(FOUR_STATE)/bad/compile.log 2>&1
	timeout 300 vvp -n $(FOUR_STATE)/bad/sim > $(FOUR_STATE)/bad/sim.log 2>&1
	grep -q "^FOUR-STATE FAIL" $(FOUR_STATE)/bad/sim.log
	@echo "four-state-bad: the lost reset was found"

# Sign-off of both levels and both revisions
# Each sign-off run and each group of own checks leaves its verdict in a file
# of its own, so that one that fails stops none of the others, and the
# target fails at the end when any did. A top's run reads its bank's run
# (the levels check), so it waits for it. Revision B starts from A's final
# databases, so with -j2 B's bank can run beside A's top. A release run that
# moves the recorded figures writes them with SIGNOFF_FLAGS=--record.
OWN_CHECKS := scan-shift flat-timing cell-share b-exposure-final check-floorplan-final four-state integration-top \
  clock-slew
VERDICTS := $(BUILD)/verdicts
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_VERDICTS := itp_bank musette_itp itp_bank_b musette_itp_b itp_bank_900 musette_itp_900 own-checks \
  own-checks-b own-checks-900 handoff
.PHONY: signoff own-checks check-floorplan-final

# Arguments: verdict, prerequisites, command.
define verdict
$(VERDICTS)/$(1): $(2) FORCE | $(filter $(BUILD)/%,$(3))
	@mkdir -p $$(@D)
	@if $(3) > $(VERDICTS)/$(1).log 2>&1; then echo PASS > $$@; else echo FAIL > $$@; fi
	@echo "$(1): $$$$(cat $$@), $$$$(tail -1 $(VERDICTS)/$(1).log)"
endef
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
$(eval $(call verdict,itp_bank,$(BANK_VIEWS)/itp_bank.lef,$(call signoff_run,itp_bank)))
$(eval $(call verdict,musette_itp,$(TOP_HANDOFF)/musette_itp.lef $(VERDICTS)/itp_bank,$(call signoff_run,musette_itp)))
$(eval $(call verdict,itp_bank_b,$(BANK_B_VIEWS)/itp_bank.lef,$(call signoff_run,itp_bank_b)))
$(eval $(call verdict,musette_itp_b,$(TOP_B)/views/musette_itp.lef $(VERDICTS)/itp_bank_b,$(call signoff_run,musette_itp_b)))
$(eval $(call verdict,itp_bank_900,$(GRADE_BANK)/built,$(call signoff_run,itp_bank_900)))
$(eval $(call verdict,musette_itp_900,$(GRADE_TOP)/built $(VERDICTS)/itp_bank_900,$(call signoff_run,musette_itp_900)))
$(eval $(call verdict,own-checks,$(TOP_HANDOFF)/musette_itp.lef,$(MAKE) --no-print-directory -k own-checks))
$(eval $(call verdict,own-checks-b,$(TOP_B)/views/musette_itp.lef,$(MAKE) --no-print-directory own-checks-b))
$(eval $(call verdict,own-checks-900,$(GRADE_TOP)/built $(TOP_HANDOFF)/musette_itp.lef,$(MAKE) --no-print-directory own-checks-900))
$(eval $(call verdict,handoff,$(addprefix $(VERDICTS)/,itp_bank musette_itp itp_bank_b musette_itp_b itp_bank_900 musette_itp_900),\
  $(MAKE) --no-print-directory handoff))

signoff: $(addprefix $(VERDICTS)/,$(SIGNOFF_VERDICTS))
	@$(MAKE) --no-print-directory verdicts

# The release build: one make of both revisions, both levels and every
# verdict, with the release bars. Peak memory of single OpenROAD sessions as
# measured in run R24 (build/memory.txt): A top route 17.2 GB, B bank routes
# and ECO 10.0 to 10.7 GB, B top routes and ECO 8.1 to 9.1 GB, top sign-off
# about 11 GB. With two jobs the worst pair (A top route beside the B bank's
# ECO, or beside the bank's sign-off) stays under 30 GB of the machine's 47 GB.
# The A top chain is serial and always holds one of the two slots; the other
# takes the bank's sign-off, the B bank and the other verdicts in turn. Eight
# router threads are the count that every recorded database was made with.
# Six sign-off jobs, as run R25 ran the release make (2 h 14 min on this
# machine, peak 25.0 GB); its top B DRC took 22 minutes.
RELEASE_SETTINGS := -j2 NUM_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
.PHONY: release
release:
	$(MAKE) --no-print-directory $(RELEASE_SETTINGS) signoff

# The verdicts on file, without running anything again
.PHONY: verdicts
verdicts:
	@failed=$$(for verdict in $(SIGNOFF_VERDICTS); do grep -qsx PASS $(VERDICTS)/$$verdict || echo $$verdict; done); \
	if [ -n "$$failed" ]; then echo "signoff: failed or not run:" $$failed; exit 1; fi; \
	echo "signoff: every run and check passed"

own-checks: $(OWN_CHECKS)

check-floorplan-final: $(BANK)/final.odb $(TOP)/final.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_BANK_DB=$(BANK)/final.odb CHECK_TOP_DB=$(TOP)/final.odb

# Continuous integration
# Each step writes one line to build/ci/STEP.result. The steps run side by
# side, and the summary fails when any step failed or wrote nothing.
comma := ,
CI := $(BUILD)/ci
CI_STEPS := model vectors four-state four-state-bad mutant-proofs mutant-proofs-bad mutant-bench-bad bench-scan-clock \
  bench-random-start bench-random-start-bad function-top function-bank flow early-bank early-top floorplan floorplan-bad
.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI) $(BUILD)/signoff/ci-*; mkdir -p $(CI)
	-@$(MAKE) --no-print-directory -k -j4 ci-steps
	@cat $(CI)/*.result 2>/dev/null; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qs "^PASS" $(CI)/$$step.result; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); grep -qs . $(CI)/$$step.result || echo "FAIL $$step: no result"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps: $(addprefix ci-,$(CI_STEPS))

ci_result = if $(2) > $(CI)/$(1).log 2>&1; then echo "PASS $(1)"; else echo "FAIL $(1): see $(CI)/$(1).log"; fi > $(CI)/$(1).result

ci-model:
	@$(call ci_result,model,python3 -m pytest -q model)

ci-vectors:
	@$(call ci_result,vectors,$(MAKE) --no-print-directory vectors-check)

ci-four-state:
	@$(call ci_result,four-state,$(MAKE) --no-print-directory four-state)

ci-four-state-bad:
	@$(call ci_result,four-state-bad,$(MAKE) --no-print-directory four-state-bad)

ci-mutant-proofs:
	@$(call ci_result,mutant-proofs,$(MAKE) --no-print-directory mutant-proofs)

ci-mutant-proofs-bad:
	@$(call ci_result,mutant-proofs-bad,$(MAKE) --no-print-directory mutant-proofs-bad)

ci-mutant-bench-bad:
	@$(call ci_result,mutant-bench-bad,$(MAKE) --no-print-directory mutant-bench-bad)

ci-bench-scan-clock:
	@$(call ci_result,bench-scan-clock,$(MAKE) --no-print-directory bench-scan-clock)

ci-bench-random-start:
	@$(call ci_result,bench-random-start,$(MAKE) --no-print-directory bench-random-start)

ci-bench-random-start-bad:
	@$(call ci_result,bench-random-start-bad,$(MAKE) --no-print-directory bench-random-start-bad)

ci-function-top:
	@$(call ci_result,function-top,$(SIGNOFF) run signoff/musette_itp.toml -D bank_views=$(BANK)/abstract --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(BUILD)/signoff/ci-function-top)

ci-function-bank:
	@$(call ci_result,function-bank,$(SIGNOFF) run signoff/itp_bank.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(BUILD)/signoff/ci-function-bank)

ci-flow:
	@$(call ci_result,flow,$(MAKE) --no-print-directory place-bank-ci abstract-bank place-top-ci)

ci-early-bank: ci-flow
	@$(call ci_result,early-bank,$(SIGNOFF) run signoff/itp_bank.toml --early $(BANK)/stitched.odb --out $(BUILD)/signoff/ci-early-bank)

ci-early-top: ci-flow
	@$(call ci_result,early-top,$(SIGNOFF) run signoff/musette_itp.toml -D bank_views=$(BANK)/abstract --early $(TOP)/stitched.odb --out $(BUILD)/signoff/ci-early-top)

ci-floorplan: ci-flow
	@$(call ci_result,floorplan,$(MAKE) --no-print-directory check-floorplan)

ci-floorplan-bad: ci-floorplan
	@$(call ci_result,floorplan-bad,$(MAKE) --no-print-directory check-floorplan-bad)
