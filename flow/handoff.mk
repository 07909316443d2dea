# ============================================================================
# handoff.mk
# Hand-off views of snn_core and snn_array
# ============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_LOGS    ?= build/handoff_logs
HANDOFF_THREADS ?= 2
HANDOFF_CONFIGS ?= $(wildcard signoff/*.toml)

# The core's LEF and Liberty views are those that sign-off reads, which need
# not be the abstract that the top was laid out on (TOP_ABSTRACT).
HANDOFF_ABSTRACT ?= $(or $(TOP_SIGNOFF_ABSTRACT),$(TOP_ROOT)/build/flow/core_abstract)

# The stages run first, each in a make of its own, because the top's
# abstract source is chosen when make reads top.mk. A stage whose stamps are
# up to date does nothing. HANDOFF_STAGES= takes the results as they are.
HANDOFF_STAGES ?= core-gds handoff-abstract top-gds

# RCX_RULES of the platform, as in the final stage
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# A core hand-off ahead of the top takes HANDOFF_LEVELS=snn_core and
# HANDOFF_STAGES="core-gds handoff-abstract".
HANDOFF_LEVELS ?= snn_core snn_array

HANDOFF_CHECK ?= build/handoff_check

.PHONY: handoff handoff-abstract check-handoff test-check-handoff

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
# The flow's lists with the SRAMs' typical views and the clock gates mended
# (gate_liberty.mk), so that the reference pins are chosen on the arcs that
# sign-off times.
HANDOFF_LISTS        := $(foreach corner,SS TT FF,$(GATE_LIBERTY)/$(corner).list)
HANDOFF_LIBERTY_ARGS := $(foreach corner,SS TT FF,--liberty $(shell echo $(corner) | tr A-Z a-z)=$(GATE_LIBERTY)/$(corner).list)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
handoff: $(HANDOFF_LISTS)
	@for stage in $(HANDOFF_STAGES); do \
	    echo "handoff: $$stage"; \
	    $(MAKE) --no-print-directory $$stage; \
	done
	@test "$(abspath $(CORE_RESULTS))" = "$(abspath $(TOP_SIGNOFF_CORE))" || \
	    { echo "handoff: the top merges the core from $(TOP_SIGNOFF_CORE), not $(CORE_RESULTS)"; exit 1; }
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) --logs $(HANDOFF_LOGS) \
	    --core-results $(CORE_RESULTS) --core-stamps $(CORE_STAMPS) --abstract $(HANDOFF_ABSTRACT) \
	    --top-results $(TOP_RESULTS) --top-stamps $(TOP_STAMPS) --rcx-rules $(HANDOFF_RCX_RULES) \
	    $(HANDOFF_LIBERTY_ARGS) --levels $(HANDOFF_LEVELS) \
	    --openroad "$(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit"

handoff-abstract:
	@$(MAKE) --no-print-directory top-abstract TOP_ABSTRACT=$(HANDOFF_ABSTRACT)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
HANDOFF_CHECK_COMMAND = $(PYTHON) scripts/handoff_check.py --manifest $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_LIBERTY_ARGS) \
    --sta "sta -no_splash -threads $(HANDOFF_THREADS) -exit" \
    --openroad "$(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit"

check-handoff: $(HANDOFF_LISTS)
	$(HANDOFF_CHECK_COMMAND) --work $(HANDOFF_CHECK) $(HANDOFF_CONFIGS)

# Two edits of the core's SS mission-mode SDC must fail: one without its
# reference pin, which loads and times from the ideal clock, and one that
# still sources the helper, which does not load. The file as handed off
# must pass the same comparison.
HANDOFF_BAD  := build/tests/handoff
HANDOFF_CASE := snn_core/snn_core_func_ss.sdc

# $(1) case, $(2) finding (extended regex), $(3) SDC in place of the case
define handoff_expect
if $(HANDOFF_CHECK_COMMAND) --work $(HANDOFF_BAD)/$(1) --sdc $(HANDOFF_CASE)$(if $(3),=$(3)) \
    $(HANDOFF_CONFIGS) >$(HANDOFF_BAD)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
grep -qE '$(2)' $(HANDOFF_BAD)/$(1).log || { cat $(HANDOFF_BAD)/$(1).log; echo "$@: $(1) gave no '$(2)'"; exit 1; }; \
grep -E '$(2)' $(HANDOFF_BAD)/$(1).log | head -1
endef

test-check-handoff: $(HANDOFF_LISTS)
	@test -f $(HANDOFF_DIR)/$(HANDOFF_CASE) || { echo "$@: no $(HANDOFF_DIR)/$(HANDOFF_CASE) (make handoff)"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF_DIR)/$(HANDOFF_CASE) >$(HANDOFF_BAD)/no_reference_pin.sdc
	sed -E 's|^set_propagated_clock \[all_clocks\]$$|source /opt/signoff/sdc.tcl\n&|' $(HANDOFF_DIR)/$(HANDOFF_CASE) \
	    >$(HANDOFF_BAD)/sources_helper.sdc
	@for case in no_reference_pin sources_helper; do \
	    ! cmp -s $(HANDOFF_DIR)/$(HANDOFF_CASE) $(HANDOFF_BAD)/$$case.sdc || { echo "$@: the $$case edit changed nothing"; exit 1; }; \
	done
	@$(call handoff_expect,as_handed_off,^PASS sdc $(HANDOFF_CASE) slacks,)
	@$(call handoff_expect,no_reference_pin,^FAIL sdc $(HANDOFF_CASE) slacks,$(HANDOFF_BAD)/no_reference_pin.sdc); \
	test $$status -ne 0 || { echo "$@: no_reference_pin passed"; exit 1; }
	@$(call handoff_expect,sources_helper,^FAIL sdc $(HANDOFF_CASE) load: .*not part of the hand-off,$(HANDOFF_BAD)/sources_helper.sdc); \
	test $$status -ne 0 || { echo "$@: sources_helper passed"; exit 1; }
	@echo "$@: both bad cases failed as expected, and the file as handed off passed"
