# Revision B, by ECO from the routed A databases of both levels
.PHONY: b b-bank b-top

BANK_B ?= $(BUILD)/itp_bank_b
TOP_B ?= $(BUILD)/musette_itp_b
BANK_B_SDC := constraints/itp_bank_b.sdc
TOP_B_SDC := constraints/musette_itp_b.sdc
BANK_B_VIEWS := $(BANK_B)/views

# ECO settings
# Slew is repaired 10% below the 120 ps limit, since the router moves wires
# beside the touched nets too, and hold with 1 ps to spare.
# At most 3% of a level's instances may be added, resized or moved.
B_SLEW_MARGIN := 10
B_SETUP_MARGIN := 0
B_HOLD_MARGIN := 1
B_LIMIT_PCT := 3
# Routes that clear markers against held clock wires. The bank of run R32
# left 21, 1, 8 and 1 such markers after the eco stage and its first three
# routes.
B_CLEAR_ROUNDS := 8
B_REPAIR_SETTINGS := SLEW_MARGIN=$(B_SLEW_MARGIN) SETUP_MARGIN=$(B_SETUP_MARGIN) \
  HOLD_MARGIN=$(B_HOLD_MARGIN) LIMIT_PCT=$(B_LIMIT_PCT)

b: b-bank b-top

# The flow reads A's constraints and then B's, as one file
$(BANK_B)/flow.sdc: $(BANK_SDC) $(BANK_B_SDC)
	mkdir -p $(@D)
	cat $^ > $@
$(TOP_B)/flow.sdc: $(TOP_SDC) $(TOP_B_SDC)
	mkdir -p $(@D)
	cat $^ > $@

# ECO stages, one database each
# Arguments: level folder, stage name, input database and other built inputs,
# script, settings, the environment given to the script, and sources read
# beside the script.
# The router can stop with DRT-1231 on a pin of a net that the ECO left
# alone (u_shb's entry[74] scan enable in the bank's route, run R32), since
# that net's wire from A ends on an access point that the held clock wiring
# now bars. The stage then runs again with the pin listed in
# the stage's .access_pins file, and that net is routed anew.
B_ACCESS_ROUNDS := 4
define b_stage
$(eval $(call inputs_rule,$(1)/$(2).inputs,$(3) $(1)/flow.sdc,$(4) $(PLATFORM_SCRIPT) $(7),$(FLOW_VT) $(5)))
$(1)/$(2).odb: $(1)/$(2).inputs
	@rm -f $(1)/$(2).access_pins
	@for round in $$(shell seq $(B_ACCESS_ROUNDS)); do \
	  $(FLOW_ENV) $(6) SDC_FILE=$(1)/flow.sdc REPORT_DIR=$(1)/reports OUT_DB=$$@ \
	    ROUTE_CLEAR_PINS=$(1)/$(2).access_pins $$(run_openroad) $(4) > $(1)/$(2).log 2>&1 && exit 0; \
	  pins=$$$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$$$/\1/p' $(1)/$(2).log); \
	  if [ -z "$$$$pins" ]; then grep -E "ERROR|Error" $(1)/$(2).log | head -20; exit 1; fi; \
	  echo "$$$$pins" >> $(1)/$(2).access_pins; \
	  echo "$$@: DRT-1231 on $$$$pins, round $$$$round, routed again with that net's wire taken out"; \
	done; \
	echo "$$@: DRT-1231 in each of $(B_ACCESS_ROUNDS) rounds"; exit 1
endef

# Repair on A's extracted parasitics, then detailed route, antennas and fill
# as in A's routing stage, A's ECO stage on the routed B database, and the
# final database with its netlist, DEF and parasitics. The router keeps the
# other wires, apart from a few beside the touched nets. Those moved wires
# took three bank nets up to 1.2 ps over 120 ps, so A's ECO stage extracts
# the routed B database and mends what misses there, again only on the nets
# over a limit. Every stage holds the clock tree: repair resizes none of its
# cells and sinks, and the router keeps its wires, which it would otherwise
# move as well (27 bank and 7 top clock nets in R16). The held wires then
# meet new signal wires closer than the corner-spacing and end-of-line rules
# allow, so a last stage finds those markers in a session of its own and
# routes their signal nets again, up to B_CLEAR_ROUNDS times.
# Arguments: level folder, A's folder, other built inputs, environment.
define b_level
$(eval $(call b_stage,$(1),repaired,$(2)/final.odb $(3),eco/hold_clock_tree.tcl,$(REPAIR_CORNERS) $(B_REPAIR_SETTINGS),\
  IN_DB=$(2)/final.odb IN_SPEF=$(2)/final $(4) $(B_REPAIR_SETTINGS) HELD_STAGE_SCRIPT=eco/repair.tcl,\
  eco/repair.tcl $(2)/final_slow.spef $(2)/final_fast.spef))
$(eval $(call b_stage,$(1),routed,$(1)/repaired.odb,eco/hold_clock_tree.tcl,,\
  IN_DB=$(1)/repaired.odb HELD_STAGE_SCRIPT=flow/detail_route.tcl $(4),flow/detail_route.tcl))
$(eval $(call b_stage,$(1),eco,$(1)/routed.odb $(3),eco/hold_clock_tree.tcl,SLEW_MARGIN=$(B_SLEW_MARGIN),\
  IN_DB=$(1)/routed.odb SLEW_MARGIN=$(B_SLEW_MARGIN) HELD_STAGE_SCRIPT=flow/eco.tcl $(4),flow/eco.tcl))
$(eval $(call b_stage,$(1),cleared,$(1)/eco.odb,eco/clear_clock_markers.tcl,CLEAR_ROUNDS=$(B_CLEAR_ROUNDS),\
  IN_DB=$(1)/eco.odb CLEAR_ROUNDS=$(B_CLEAR_ROUNDS) $(4),eco/hold_clock_tree.tcl))
$(eval $(call b_stage,$(1),final,$(1)/cleared.odb $(3),flow/final.tcl,,IN_DB=$(1)/cleared.odb OUT_DIR=$(1) $(4)))
endef

BANK_B_ENV := FLOW_CORNERS="$(REPAIR_CORNERS)"
TOP_B_ENV := FLOW_CORNERS="$(REPAIR_CORNERS)" TOP_ROUTING_LAYER=M7 \
  BLOCK_LIBS_SLOW=$(BANK_B_VIEWS)/itp_bank_slow.lib BLOCK_LIBS_FAST=$(BANK_B_VIEWS)/itp_bank_fast.lib
$(eval $(call b_level,$(BANK_B),$(BANK),,$(BANK_B_ENV)))
$(eval $(call b_level,$(TOP_B),$(TOP),$(BANK_B_VIEWS)/itp_bank.lef,$(TOP_B_ENV)))

# GDS, streamed as A's
# Arguments: level folder, design name, other LEF and GDS.
define b_gds
$(1)/final.gds: $(1)/final.odb $(4)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/final.lyt --lef-files $(STREAM_LEFS) $(3) --reference-dir $(1)
	GDS_ALLOW_EMPTY=fakeram7_128x64 klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
	  -rd in_files="$(STREAM_GDS) $(4)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(1)/final.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 \
	  || { tail -20 $(1)/gds.log; rm -f $$@; exit 1; }
	@grep -E "ERROR|WARN" $(1)/gds.log | head -5 || true
endef
$(eval $(call b_gds,$(BANK_B),itp_bank))
$(eval $(call b_gds,$(TOP_B),musette_itp,$(BANK_B_VIEWS)/itp_bank.lef,$(BANK_B)/final.gds))

# Views: LEF abstract and Liberty at each corner, each corner in a session of
# its own, on extracted parasitics, with the netlist, parasitics, GDS and SDC
# Arguments: level folder, design name, SDC files, other built inputs, and
# the environment of the corner in $corner.
define b_views
$(eval $(call inputs_rule,$(1)/views.inputs,$(1)/final.odb $(1)/final.gds $(1)/flow.sdc $(4),flow/abstract.tcl $(PLATFORM_SCRIPT),$(FLOW_VT) $(VIEW_CORNERS)))
$(1)/views/$(2).lef: $(1)/views.inputs
	rm -rf $(1)/views; mkdir -p $(1)/views
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) env $(5) FLOW_CORNERS=$$$$corner IN_DB=$(1)/final.odb SPEF=$(1)/final_$$$$corner.spef \
	    CLOCK_TREE_BUILT=1 SDC_FILE=$(1)/flow.sdc OUT_DIR=$(1)/views \
	    $$(run_openroad) flow/abstract.tcl > $(1)/views_$$$$corner.log 2>&1 \
	    || { grep -E "ERROR|Error" $(1)/views_$$$$corner.log | head; exit 1; }; \
	done
	cp $(1)/final.v $(1)/final_slow.spef $(1)/final_fast.spef $(1)/final_typical.spef $(1)/final.gds $(3) $(1)/views/
$(1)/views/$(2)_slow.lib $(1)/views/$(2)_fast.lib $(1)/views/$(2)_typical.lib: $(1)/views/$(2).lef
endef
$(eval $(call b_views,$(BANK_B),itp_bank,$(BANK_SDC) $(BANK_B_SDC)))
$(eval $(call b_views,$(TOP_B),musette_itp,$(TOP_SDC) $(TOP_B_SDC),$(BANK_B_VIEWS)/itp_bank.lef,\
  BLOCK_LEFS=$(BANK_B_VIEWS)/itp_bank.lef BLOCK_LIBS_$$$${corner^^}=$(BANK_B_VIEWS)/itp_bank_$$$$corner.lib))

b-bank: $(BANK_B_VIEWS)/itp_bank.lef
	@cat $(BANK_B)/reports/eco_timing.txt $(BANK_B)/reports/eco_instances.txt $(BANK_B)/reports/final_timing.txt
b-top: $(TOP_B)/views/musette_itp.lef
	@cat $(TOP_B)/reports/eco_timing.txt $(TOP_B)/reports/eco_instances.txt $(TOP_B)/reports/final_timing.txt

# The cleared stage's clock-wire comparison on a bad input: one clock wire's
# segment and another's via moved in copies of the file that the stage
# writes, compared with a routed database (outside CI, since it needs one)
CLOCK_GUARD_DB ?= $(BANK_B)/cleared.odb
.PHONY: clock-guard-bad
clock-guard-bad: $(CLOCK_GUARD_DB)
	@mkdir -p $(BUILD)/checks_b/clock_guard_bad
	$(FLOW_ENV) IN_DB=$(CLOCK_GUARD_DB) OUT_DIR=$(BUILD)/checks_b/clock_guard_bad $(run_openroad) eco/clock_guard_bad.tcl \
	  > $(BUILD)/checks_b/clock_guard_bad.log 2>&1 || { tail -5 $(BUILD)/checks_b/clock_guard_bad.log; exit 1; }
	@grep "^clock_guard_bad:" $(BUILD)/checks_b/clock_guard_bad.log
