# Top-level physical flow through placement, and the floorplan check
.PHONY: floorplan-top place-top place-top-ci check-floorplan check-floorplan-bad b-exposure-top

# Top physical settings
TOP_PLACE_DENSITY := 0.60
TOP_SLEW_MARGIN := 20
TOP_SETUP_MARGIN := 0

# Top scan: three chains on clk and one on axi_clk, on the ports after the
# banks' eight times six
TOP_SCAN_PORT := 48
TOP_CLK_CHAINS := 3
TOP_AXI_CHAINS := 1
TOP_AXI_SCAN_PORT := $(shell echo $$(($(TOP_SCAN_PORT) + $(TOP_CLK_CHAINS))))
TOP_ASYNC_PORTS := rst_n axi_rst_n

# SDC_ON_PARASITICS=1 reads the constraints again once a stage's parasitics are
# in (flow/platform.tcl).
SDC_ON_PARASITICS ?=
TOP_ENV = $(FLOW_ENV)$(if $(SDC_ON_PARASITICS), SDC_ON_PARASITICS=1) BLOCK_LEFS=$(BANK_ABSTRACT_LEF) \
  BLOCK_LIBS_SLOW=$(BANK_ABSTRACT_LIB_SLOW)
TOP_VIEWS := $(BANK_ABSTRACT_LEF) $(BANK_ABSTRACT_LIB_SLOW)

# Top stages, one database each
# Arguments: stage name, input database or netlist, script, settings, and
# the environment given to the script.
define top_stage
$(eval $(call inputs_rule,$(TOP)/$(1).inputs,$(2),$(3) $(PLATFORM_SCRIPT) $(TOP_SDC),$(FLOW_VT)$(if $(SDC_ON_PARASITICS), SDC_ON_PARASITICS) $(4)))
$(TOP)/$(1).odb: $(TOP)/$(1).inputs | $(TOP)/reports
	$(TOP_ENV) $(5) OUT_DB=$$@ $$(run_openroad) $(3) > $(TOP)/$(1).log 2>&1 \
	  || { grep -E "ERROR|Error" $(TOP)/$(1).log | head -20; exit 1; }
endef

$(BANK_ABSTRACT_LIB_SLOW): $(BANK_ABSTRACT_LEF)

$(eval $(call top_stage,floorplan,$(TOP)/synth.v $(TOP_VIEWS),flow/top/floorplan.tcl,,\
  TOP_NETLIST=$(TOP)/synth.v))
$(eval $(call top_stage,scan,$(TOP)/floorplan.odb,flow/scan_swap.tcl,,IN_DB=$(TOP)/floorplan.odb))
$(eval $(call top_stage,pdn,$(TOP)/scan.odb,flow/top/pdn.tcl,,IN_DB=$(TOP)/scan.odb REPORT_DIR=$(TOP)/reports))
$(eval $(call top_stage,global_place,$(TOP)/pdn.odb,flow/top/global_place.tcl,PLACE_DENSITY=$(TOP_PLACE_DENSITY),\
  IN_DB=$(TOP)/pdn.odb SDC_FILE=$(TOP_SDC) PLACE_DENSITY=$(TOP_PLACE_DENSITY)))
$(eval $(call top_stage,stitched_clk,$(TOP)/global_place.odb,flow/scan_stitch.tcl,\
  SCAN_CHAINS=$(TOP_CLK_CHAINS) SCAN_FIRST_PORT=$(TOP_SCAN_PORT) SCAN_ASYNC_PORTS=$(TOP_ASYNC_PORTS),\
  IN_DB=$(TOP)/global_place.odb SCAN_CLOCK=clk SCAN_CHAINS=$(TOP_CLK_CHAINS) SCAN_FIRST_PORT=$(TOP_SCAN_PORT) \
  SCAN_ASYNC_PORTS="$(TOP_ASYNC_PORTS)" CHAIN_REPORT=$(TOP)/reports/scan_chains_clk.txt))
$(eval $(call top_stage,stitched,$(TOP)/stitched_clk.odb,flow/scan_stitch.tcl,\
  SCAN_CHAINS=$(TOP_AXI_CHAINS) SCAN_FIRST_PORT=$(TOP_AXI_SCAN_PORT) SCAN_ASYNC_PORTS=$(TOP_ASYNC_PORTS),\
  IN_DB=$(TOP)/stitched_clk.odb SCAN_CLOCK=axi_clk SCAN_CHAINS=$(TOP_AXI_CHAINS) SCAN_FIRST_PORT=$(TOP_AXI_SCAN_PORT) \
  SCAN_ASYNC_PORTS="$(TOP_ASYNC_PORTS)" CHAIN_REPORT=$(TOP)/reports/scan_chains_axi_clk.txt))
$(eval $(call top_stage,placed,$(TOP)/stitched.odb,flow/top/place.tcl,\
  SLEW_MARGIN=$(TOP_SLEW_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN),\
  IN_DB=$(TOP)/stitched.odb SDC_FILE=$(TOP_SDC) SLEW_MARGIN=$(TOP_SLEW_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
  REPORT_DIR=$(TOP)/reports))

$(TOP)/reports:
	mkdir -p $@

floorplan-top: $(TOP)/pdn.odb
place-top: $(TOP)/placed.odb $(TOP)/reports/placed.png
	@cat $(TOP)/reports/placed_wns.txt $(TOP)/reports/placed_tns.txt $(TOP)/reports/placed_area.txt

# Layout picture
# The GUI renders without a display on Qt's offscreen platform.
$(TOP)/reports/placed.png: $(TOP)/placed.odb flow/top/image.tcl
	IN_DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/top/image.tcl \
	  > $(TOP)/image.log 2>&1 || { tail -5 $(TOP)/image.log; exit 1; }
	@test -s $@

# CI: through global placement and stitching
place-top-ci: $(TOP)/stitched.odb

# Floorplan and scan targets of both levels
CHECK_BANK_DB ?= $(BANK)/placed.odb
CHECK_TOP_DB ?= $(TOP)/stitched.odb
comma := ,
empty :=
space := $(empty) $(empty)
CHECK_FLOORPLAN = $(OPENROAD) -python -exit flow/check_floorplan.py \
  --bank-utilization $(UTILIZATION) --bank-chains $(SCAN_CHAINS) \
  --top-chains clk:$(TOP_CLK_CHAINS),axi_clk:$(TOP_AXI_CHAINS) \
  --top-async-ports $(subst $(space),$(comma),$(TOP_ASYNC_PORTS))

check-floorplan: $(CHECK_BANK_DB) $(CHECK_TOP_DB)
	$(CHECK_FLOORPLAN) --bank $(CHECK_BANK_DB) --top $(CHECK_TOP_DB) 2>&1 | grep -E "^(PASS|FAIL|OPEN|check_floorplan)|Error|Traceback"

# The check must fail on a top floorplan with rows across the keep-out
check-floorplan-bad: $(CHECK_BANK_DB) $(CHECK_TOP_DB)
	IN_DB=$(CHECK_TOP_DB) OUT_DB=$(TOP)/keepout_rows.odb $(run_openroad) tests/cases/floorplan/keepout_rows.tcl \
	  > $(TOP)/keepout_rows.log 2>&1 || { tail -5 $(TOP)/keepout_rows.log; exit 1; }
	! $(CHECK_FLOORPLAN) --bank $(CHECK_BANK_DB) --top $(TOP)/keepout_rows.odb > $(TOP)/check_floorplan_bad.log 2>&1
	grep -q "^FAIL top.keepout_rows" $(TOP)/check_floorplan_bad.log
	@echo "check-floorplan-bad: rows in the keep-out were found"

# Instances that the B rules would touch at the top
b-exposure-top: $(TOP)/placed.odb $(BANK_ABSTRACT_LIB_FAST)
	$(FLOW_ENV) FLOW_CORNERS="slow fast" BLOCK_LEFS=$(BANK_ABSTRACT_LEF) BLOCK_LIBS_SLOW=$(BANK_ABSTRACT_LIB_SLOW) \
	  BLOCK_LIBS_FAST=$(BANK_ABSTRACT_LIB_FAST) IN_DB=$< SDC_FILE=$(TOP_SDC) LIMIT_PCT=$(B_EXPOSURE_LIMIT_PCT) \
	  REPORT=$(TOP)/reports/b_exposure.txt $(run_openroad) flow/b_exposure.tcl > $(TOP)/b_exposure.log 2>&1 \
	  || { tail -5 $(TOP)/b_exposure.log; exit 1; }
	@cat $(TOP)/reports/b_exposure.txt

# Bank views for the clock tree and routing
# From the tree on, the top is timed on the routed bank's views, which carry
# the bank's own clock insertion.
TOP_BANK_LIB_SLOW ?= $(BANK_VIEWS)/itp_bank_slow.lib
TOP_BANK_LIB_FAST ?= $(BANK_VIEWS)/itp_bank_fast.lib
TOP_BANK_VIEWS := $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST)

# Clock tree and routing stages, repaired at both corners
TOP_HOLD_MARGIN := 10
TOP_SKEW_THRESHOLD := 20
TOP_CORNER_ENV = FLOW_CORNERS="slow fast" BLOCK_LIBS_SLOW=$(TOP_BANK_LIB_SLOW) BLOCK_LIBS_FAST=$(TOP_BANK_LIB_FAST)

TOP_BANK_COLUMN_BUFFERS ?=
TOP_CTS_SETTINGS = SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) SKEW_THRESHOLD=$(TOP_SKEW_THRESHOLD)$(if \
  $(TOP_BANK_COLUMN_BUFFERS), BANK_COLUMN_BUFFERS=1)
$(eval $(call top_stage,cts,$(TOP)/placed.odb $(TOP_BANK_VIEWS) flow/top/flow_sdc.tcl,flow/top/cts.tcl,$(TOP_CTS_SETTINGS),\
  IN_DB=$(TOP)/placed.odb SDC_FILE=$(TOP_SDC) $(TOP_CORNER_ENV) $(TOP_CTS_SETTINGS)))

# Global route on M2 to M7 with the platform's layer adjustment, and repair
# with no wire over 80 um. Its estimate takes each layer's resistance
# (kohm/um) from the kit's extraction rules and keeps the platform's
# capacitance (fF/um).
TOP_LAYER_ADJUSTMENT := 0.25
TOP_MAX_WIRE_LENGTH := 80
TOP_LAYER_RC := M2 0.0297125 0.184542 M3 0.031287 0.153955 M4 0.0180365 0.189434 \
  M5 0.0189934 0.171593 M6 0.0118795 0.176146 M7 0.0125095 0.147030
$(eval $(call top_stage,grt,$(TOP)/cts.odb $(TOP_BANK_VIEWS) flow/top/flow_sdc.tcl,flow/top/grt.tcl,\
  LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) SLEW_MARGIN=$(TOP_SLEW_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  MAX_WIRE_LENGTH=$(TOP_MAX_WIRE_LENGTH) LAYER_RC=$(TOP_LAYER_RC),\
  IN_DB=$(TOP)/cts.odb SDC_FILE=$(TOP_SDC) $(TOP_CORNER_ENV) REPORT_DIR=$(TOP)/reports \
  LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) SLEW_MARGIN=$(TOP_SLEW_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) MAX_WIRE_LENGTH=$(TOP_MAX_WIRE_LENGTH) LAYER_RC="$(TOP_LAYER_RC)"))

# Global-route estimate against extraction, path by path, on the final
# database: the same estimate as the grt stage's
$(TOP)/reports/correlate.txt: $(TOP)/final.odb flow/top/correlate.tcl flow/top/flow_sdc.tcl $(TOP_BANK_VIEWS)
	$(TOP_ENV) FLOW_CORNERS=slow BLOCK_LIBS_SLOW=$(TOP_BANK_LIB_SLOW) IN_DB=$< SDC_FILE=$(TOP_SDC) \
	  SPEF=$(TOP)/final_slow.spef LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) LAYER_RC="$(TOP_LAYER_RC)" \
	  PATH_COUNT=100 REPORT=$@ $(run_openroad) flow/top/correlate.tcl > $(TOP)/correlate.log 2>&1 \
	  || { grep -E "ERROR|Error" $(TOP)/correlate.log | head; exit 1; }
correlate-top: $(TOP)/reports/correlate.txt
	@grep -E "^(worst|paths)" $<

# Detailed route only from a global route with no overflow and timing within
# the gate, at either corner. The estimate still reads the clock trunk and
# short nets high: on R13's final database the worst path, fe_req_valid to
# fe_req_ready, reads -0.8 ps estimated and +27.9 ps extracted (run R14),
# and the estimate lies 20.6 ps from extraction on average. The gate is
# -20 ps, as the grade's: R32's A top read -13.8 ps from bc_rp_id[1] into
# u_bank1 at global route.
TOP_ROUTE_GATE_PS ?= -20
$(TOP)/reports/grt_gate.txt: $(TOP)/grt.odb
	@overflow=$$(grep -cE "violation type" $(TOP)/reports/grt_congestion_repaired.rpt 2>/dev/null || true); \
	slacks=$$(grep -E "^worst slack (max|min)" $(TOP)/grt.log | tail -2 | awk '{print $$4}'); \
	worst=$$(echo "$$slacks" | sort -g | head -1); \
	echo "overflow $${overflow:-0}, worst slack $$worst ps" > $@; \
	if [ "$${overflow:-0}" != 0 ] || [ -z "$$worst" ] || awk "BEGIN {exit !($$worst < $(TOP_ROUTE_GATE_PS))}"; then \
	  echo "FAIL grt gate: $$(cat $@)"; rm $@; exit 1; fi
	@cat $@

# Detailed route, ECO on the extracted database, and the final database with
# its netlist, DEF and parasitics, on the same scripts as the bank's
TOP_BACK_ENV = $(TOP_CORNER_ENV) SDC_FILE=$(TOP_SDC) REPORT_DIR=$(TOP)/reports TOP_ROUTING_LAYER=M7
$(eval $(call top_stage,routed,$(TOP)/grt.odb $(TOP)/reports/grt_gate.txt $(TOP_BANK_VIEWS),flow/detail_route.tcl,,\
  IN_DB=$(TOP)/grt.odb $(TOP_BACK_ENV)))
# Registers whose clock pin the ECO gives a buffer of its own, and its cell
# The fetch ready register's input path from tr_id and the training and
# repair terms missed setup by 7.6 ps at sign-off in R32's first top, as in
# the grade (R27), where its clock through one BUFx2 gave +16.8 ps (R29).
TOP_LATE_CLOCK_REGISTERS ?= fe_req_ready?_SDFF_PN0_
TOP_LATE_CLOCK_CELL ?= BUFx2_ASAP7_75t_R
# Clock buffers that the ECO gives a larger cell, as pattern:cell, several
# separated by commas. Each side's branch buffer of the bank trunk (a
# BUFx12f) drives four BUFx24 inputs over about 200 um of wire, and the far
# bank feeds read 93.7 ps at SS in release 1.1 (R26) and 88.1 ps in the
# grade (R29) against the 80 ps clock limit. Both branch buffers become a
# BUFx24, the same on each side so that the banks' clocks stay balanced.
TOP_CLOCK_RESIZE ?= clk_banks_branch_west*:BUFx24_ASAP7_75t_R,clk_banks_branch_east*:BUFx24_ASAP7_75t_R
# Lowest layer of the clock nets that the ECO routes again. From M4 (R30's
# first try) the east branch's net crossed the spine in 52 segments and 59
# vias (17 and 25 before) and its far feeds read 86.8 ps, so they start on
# M5, where the long runs take M6.
TOP_ECO_CLOCK_MIN_LAYER ?= M5
# Hold margin of the ECO's repair in ps. With the branches routed again the
# register trunk beside them lost some coupling, the mean clock arrival that
# the port budgets count from came 1.3 ps earlier at FF, and sign-off's shift
# mode missed hold by 0.2 ps from tr_target[10] (R30's second try, where the
# ECO had read +0.2 ps).
TOP_ECO_HOLD_MARGIN ?= 3
TOP_ECO_CLOCK = $(if $(TOP_LATE_CLOCK_REGISTERS),LATE_CLOCK_REGISTERS=$(TOP_LATE_CLOCK_REGISTERS) LATE_CLOCK_CELL=$(TOP_LATE_CLOCK_CELL))$(if $(TOP_CLOCK_RESIZE), CLOCK_RESIZE=$(TOP_CLOCK_RESIZE))$(if $(TOP_ECO_CLOCK_MIN_LAYER), CLOCK_MIN_LAYER=$(TOP_ECO_CLOCK_MIN_LAYER))$(if $(TOP_ECO_HOLD_MARGIN), ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN))
$(eval $(call top_stage,eco,$(TOP)/routed.odb $(TOP_BANK_VIEWS),flow/eco.tcl,SLEW_MARGIN=$(TOP_SLEW_MARGIN) $(TOP_ECO_CLOCK),\
  IN_DB=$(TOP)/routed.odb $(TOP_BACK_ENV) SLEW_MARGIN=$(TOP_SLEW_MARGIN) $(TOP_ECO_CLOCK)))
$(eval $(call top_stage,final,$(TOP)/eco.odb $(TOP_BANK_VIEWS),flow/final.tcl,,\
  IN_DB=$(TOP)/eco.odb $(TOP_BACK_ENV) OUT_DIR=$(TOP)))
# Parasitics written beside the final database (read by revision B's repair)
$(TOP)/final_slow.spef $(TOP)/final_fast.spef $(TOP)/final_typical.spef: $(TOP)/final.odb ;

# GDS with the bank's own GDS merged in
$(TOP)/final.gds: $(TOP)/final.odb $(BANK)/final.gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP)/final.lyt --lef-files $(STREAM_LEFS) $(BANK_ABSTRACT_LEF) --reference-dir $(TOP)
	GDS_ALLOW_EMPTY=fakeram7_128x64 klayout -zz -rd design_name=musette_itp -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(STREAM_GDS) $(BANK)/final.gds" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP)/final.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/gds.log 2>&1 \
	  || { tail -20 $(TOP)/gds.log; rm -f $@; exit 1; }
	@grep -E "ERROR|WARN" $(TOP)/gds.log | head -5 || true

# Stage reports, one session a corner
# Arguments: stage name and the parasitics of the stage.
define top_report
$(TOP)/reports/$(1)_report.txt: $(TOP)/$(1).odb flow/top/report.tcl flow/top/flow_sdc.tcl $(TOP_BANK_VIEWS)
	for corner in slow fast; do \
	  $(TOP_ENV) FLOW_CORNERS=$$$$corner BLOCK_LIBS_SLOW=$(TOP_BANK_LIB_SLOW) BLOCK_LIBS_FAST=$(TOP_BANK_LIB_FAST) \
	    IN_DB=$(TOP)/$(1).odb SDC_FILE=$(TOP_SDC) STAGE=$(1) PARASITICS=$(2) REPORT_DIR=$(TOP)/reports \
	    LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) LAYER_RC="$(TOP_LAYER_RC)" \
	    $$(run_openroad) flow/top/report.tcl > $(TOP)/$(1)_report_$$$$corner.log 2>&1 \
	    || { grep -E "ERROR|Error" $(TOP)/$(1)_report_$$$$corner.log | head; exit 1; }; \
	done
	cat $(TOP)/reports/$(1)_slow.txt $(TOP)/reports/$(1)_fast.txt > $$@
endef
$(eval $(call top_report,cts,placement))
$(eval $(call top_report,grt,global_routing))
$(eval $(call top_report,final,$(TOP)/final_slow.spef))

.PHONY: cts-top grt-top route-top gds-top correlate-top
cts-top: $(TOP)/reports/cts_report.txt
	@cat $<
grt-top: $(TOP)/reports/grt_report.txt $(TOP)/reports/grt_gate.txt
	@cat $^
route-top: $(TOP)/routed.odb
	@grep -E "Number of violations" $(TOP)/routed.log | tail -3
gds-top: $(TOP)/final.gds $(TOP)/reports/final_report.txt
	@cat $(TOP)/reports/final_report.txt

# Hand-off views of the top: LEF abstract and Liberty at each corner, each
# corner in a session of its own, with the netlist, parasitics, GDS and SDC
TOP_HANDOFF := $(TOP)/views
$(eval $(call inputs_rule,$(TOP)/views.inputs,$(TOP)/final.odb $(TOP)/final.gds $(BANK_VIEWS)/itp_bank.lef,flow/abstract.tcl $(PLATFORM_SCRIPT) $(TOP_SDC),$(FLOW_VT) $(VIEW_CORNERS)))
$(TOP_HANDOFF)/musette_itp.lef: $(TOP)/views.inputs
	rm -rf $(TOP_HANDOFF); mkdir -p $(TOP_HANDOFF)
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) env BLOCK_LEFS=$(BANK_VIEWS)/itp_bank.lef BLOCK_LIBS_$${corner^^}=$(BANK_VIEWS)/itp_bank_$$corner.lib \
	    FLOW_CORNERS=$$corner IN_DB=$(TOP)/final.odb SPEF=$(TOP)/final_$$corner.spef CLOCK_TREE_BUILT=1 \
	    SDC_FILE=$(TOP_SDC) OUT_DIR=$(TOP_HANDOFF) \
	    $(run_openroad) flow/abstract.tcl > $(TOP)/views_$$corner.log 2>&1 \
	    || { grep -E "ERROR|Error" $(TOP)/views_$$corner.log | head; exit 1; }; \
	done
	cp $(TOP)/final.v $(TOP)/final_slow.spef $(TOP)/final_fast.spef $(TOP)/final_typical.spef $(TOP)/final.gds $(TOP_SDC) $(TOP_HANDOFF)/
views-top: $(TOP_HANDOFF)/musette_itp.lef
