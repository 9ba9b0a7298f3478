# Hand-off of both levels in both revisions and the 900 MHz grade, for chip
# integration
.PHONY: handoff handoff-itp_bank_a handoff-itp_bank_b handoff-musette_itp_a handoff-musette_itp_b
.PHONY: handoff-itp_bank_900 handoff-musette_itp_900

HANDOFF := $(BUILD)/handoff
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 1
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_COLLECT = $(FLOW_ENV) $(PYTHON) flow/handoff/collect.py --jobs $(HANDOFF_JOBS) --threads $(HANDOFF_THREADS)

# One level and revision
# Arguments: level, revision, build folder, SDC files, sign-off run folder,
# and for the top the bank's views of the same revision. B's settings come
# from flow/checks_b.mk and are read when the rule runs.
define handoff_level
handoff-$(1)_$(2):
	@mkdir -p $(HANDOFF)
	$$(HANDOFF_COLLECT) --level $(1) --revision $(2) --build $(3) --sdc $(4) --signoff $(5) \
	  $(if $(6),--block-views $(6)) --out $(HANDOFF)/$(1)_$(2) > $(HANDOFF)/$(1)_$(2).log 2>&1 \
	  || { grep -E "^(FAIL|HANDOFF)" $(HANDOFF)/$(1)_$(2).log; exit 1; }
	@grep -E "^HANDOFF" $(HANDOFF)/$(1)_$(2).log
endef
$(eval $(call handoff_level,itp_bank,a,$(BANK),$(BANK_SDC),$(HANDOFF_SIGNOFF)/itp_bank))
$(eval $(call handoff_level,itp_bank,b,$$(B_BANK),$$(B_BANK_SDCS),$(HANDOFF_SIGNOFF)/itp_bank_b))
$(eval $(call handoff_level,musette_itp,a,$(TOP),$(TOP_SDC),$(HANDOFF_SIGNOFF)/musette_itp,$(BANK_VIEWS)))
$(eval $(call handoff_level,musette_itp,b,$$(B_TOP),$$(B_TOP_SDCS),$(HANDOFF_SIGNOFF)/musette_itp_b,$$(B_BANK)/views))
$(eval $(call handoff_level,itp_bank,900,$(GRADE_BANK),$(GRADE_SDC) $(BANK_SDC) $(B_BANK_SDC),$(HANDOFF_SIGNOFF)/itp_bank_900))
$(eval $(call handoff_level,musette_itp,900,$(GRADE_TOP),$(GRADE_SDC) $(TOP_SDC) $(B_TOP_SDC),$(HANDOFF_SIGNOFF)/musette_itp_900,$(GRADE_BANK)/views))

# Every level and revision, one after the other within the thread count
HANDOFF_LEVELS := itp_bank_a itp_bank_b musette_itp_a musette_itp_b itp_bank_900 musette_itp_900
handoff:
	@mkdir -p $(HANDOFF)
	@failed=""; \
	for level in $(HANDOFF_LEVELS); do $(MAKE) --no-print-directory handoff-$$level || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "handoff: failed:$$failed"; exit 1; fi; \
	echo "handoff: $(HANDOFF_LEVELS) collected in $(HANDOFF)"

# The grade's cells include SLVT
handoff-itp_bank_900 handoff-musette_itp_900: FLOW_VT := $(GRADE_FLOW_VT)
