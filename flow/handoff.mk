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

.PHONY: handoff handoff-abstract check-handoff

handoff:
	@for stage in $(HANDOFF_STAGES); do \
	    echo "handoff: $$stage"; \
	    $(MAKE) --no-print-directory $$stage; \
	done
	@test "$(abspath $(CORE_RESULTS))" = "$(abspath $(TOP_SIGNOFF_CORE))" || \
	    { echo "handoff: the top merges the core from $(TOP_SIGNOFF_CORE), not $(CORE_RESULTS)"; exit 1; }
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) --logs $(HANDOFF_LOGS) \
	    --core-results $(CORE_RESULTS) --core-stamps $(CORE_STAMPS) --abstract $(HANDOFF_ABSTRACT) \
	    --top-results $(TOP_RESULTS) --top-stamps $(TOP_STAMPS) --rcx-rules $(HANDOFF_RCX_RULES) \
	    --openroad "$(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit"

handoff-abstract:
	@$(MAKE) --no-print-directory top-abstract TOP_ABSTRACT=$(HANDOFF_ABSTRACT)

check-handoff:
	$(PYTHON) scripts/handoff_check.py --manifest $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_CONFIGS)
