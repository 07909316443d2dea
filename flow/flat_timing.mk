# ============================================================================
# flat_timing.mk
# Flat OpenSTA timing of the array across the core boundary
# ============================================================================

FLAT_OUT      := build/flat_timing
FLAT_CORE_DIR ?= build/signoff/snn_core
FLAT_TOP_DIR  ?= build/signoff/snn_array
FLAT_THREADS  ?= 4
FLAT_MODES    := func shift
FLAT_CORNERS  := SS FF

# The development run takes the placed top until the routed one exists.
FLAT_DEV_ODB  ?= build/flow/snn_array/results/asap7/snn_array/base/3_place.odb
FLAT_DEV      := $(FLAT_OUT)/development

.PHONY: flat-timing flat-timing-dev test-flat-timing

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Each corner's list comes from gate_liberty.mk, with the clock gates
# mended as sign-off has them.
FLAT_LISTS := $(FLAT_CORNERS:%=$(GATE_LIBERTY)/%.list)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One sta session for each mode and corner, one after the other, so that
# the run stays within its threads and memory.
# $(1) run folder, $(2) top netlist, $(3) top parasitics folder (empty for
# the development run)
define flat_sessions
for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
    session=$(1)/$${mode}_$${corner}; \
    rm -rf $$session && mkdir -p $$session; \
    echo "flat-timing: $$mode $$corner"; \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$(cat $(GATE_LIBERTY)/$$corner.list)" \
    FLAT_SDC=constraints/snn_array_$$mode.sdc \
    FLAT_CORE_NETLIST=$(FLAT_CORE_DIR)/layout/final.v FLAT_CORE_SPEF=$(FLAT_CORE_DIR)/parasitics/$$corner.spef \
    FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(if $(3),$(3)/$$corner.spef) FLAT_DEVELOPMENT=$(if $(3),0,1) \
    FLAT_OUT=$$session \
    sta -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl >$$session/session.log 2>&1 \
        || { tail -5 $$session/session.log; echo "flat-timing: $$mode $$corner failed"; exit 1; }; \
    grep -q "^flat_timing: done $$mode $$corner" $$session/session.log \
        || { echo "flat-timing: $$mode $$corner did not finish"; exit 1; }; \
done; done; \
tclsh scripts/flat_timing_summary.tcl $(1) $(if $(3),final,development) $(FLAT_MODES) -- $(FLAT_CORNERS)
endef

# ----------------------------------------------------------------------------
# Routed run
# ----------------------------------------------------------------------------
# Each level's sign-off leaves its netlist and parasitics, and nothing
# stands in for them here.
FLAT_INPUTS := $(FLAT_CORE_DIR)/layout/final.v $(FLAT_TOP_DIR)/layout/final.v \
    $(foreach corner,$(FLAT_CORNERS),$(FLAT_CORE_DIR)/parasitics/$(corner).spef $(FLAT_TOP_DIR)/parasitics/$(corner).spef)

flat-timing: $(FLAT_LISTS)
	@for file in $(FLAT_INPUTS); do \
	    test -f $$file || { echo "flat-timing: missing $$file"; exit 1; }; \
	done
	@$(call flat_sessions,$(FLAT_OUT)/final,$(FLAT_TOP_DIR)/layout/final.v,$(FLAT_TOP_DIR)/parasitics)
	@cat $(FLAT_OUT)/final/summary.txt

# ----------------------------------------------------------------------------
# Development run
# ----------------------------------------------------------------------------
# The placed top as a netlist, without parasitics or a clock tree
$(FLAT_DEV)/snn_array.v: $(FLAT_DEV_ODB) scripts/flat_timing_netlist.tcl
	@mkdir -p $(@D)
	FLAT_ODB=$(FLAT_DEV_ODB) FLAT_NETLIST=$@ \
	    openroad -no_splash -no_init -threads $(FLAT_THREADS) -exit scripts/flat_timing_netlist.tcl \
	    >$(@D)/netlist.log 2>&1 || { cat $(@D)/netlist.log; exit 1; }

flat-timing-dev: $(FLAT_LISTS) $(FLAT_DEV)/snn_array.v
	@for file in $(filter-out $(FLAT_TOP_DIR)/%,$(FLAT_INPUTS)); do \
	    test -f $$file || { echo "flat-timing: missing $$file"; exit 1; }; \
	done
	@$(call flat_sessions,$(FLAT_DEV),$(FLAT_DEV)/snn_array.v,)
	@cat $(FLAT_DEV)/summary.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Four cases must fail, each with its own finding: the routed run without
# a routed top, a top netlist in which one core is an unknown module, a top
# SPEF that annotates one net only, and one that names a net the netlist
# lacks.
FLAT_BAD := $(FLAT_OUT)/tests

# $(1) log, $(2) finding (extended regex), $(3) command
define flat_expect_failure
if $(3) >$(1) 2>&1; then cat $(1); echo "$@: the bad case passed"; exit 1; fi; \
grep -qE '$(2)' $(1) || { cat $(1); echo "$@: the bad case failed without '$(2)'"; exit 1; }; \
grep -E '$(2)' $(1) | head -1; \
echo "$@: $(notdir $(basename $(1))) failed as expected"
endef

# $(1) top netlist, $(2) top SPEF
flat_bad_session = FLAT_MODE=func FLAT_CORNER=SS FLAT_LIBS="$$(cat $(GATE_LIBERTY)/SS.list)" \
    FLAT_SDC=constraints/snn_array_func.sdc FLAT_CORE_NETLIST=$(FLAT_CORE_DIR)/layout/final.v \
    FLAT_CORE_SPEF=$(FLAT_CORE_DIR)/parasitics/SS.spef FLAT_TOP_NETLIST=$(1) FLAT_TOP_SPEF=$(2) \
    FLAT_DEVELOPMENT=0 FLAT_OUT=$(FLAT_BAD)/session \
    sta -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl

test-flat-timing: $(GATE_LIBERTY)/SS.list $(FLAT_DEV)/snn_array.v
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/no_top
	sed 's/^ snn_core u_core_5 / snn_core_stub u_core_5 /' $(FLAT_DEV)/snn_array.v >$(FLAT_BAD)/unlinked.v
	@! cmp -s $(FLAT_DEV)/snn_array.v $(FLAT_BAD)/unlinked.v || { echo "$@: the edit left the netlist unchanged"; exit 1; }
	printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "snn_array"' '*DATE "0"' '*VENDOR "0"' '*PROGRAM "0"' \
	    '*VERSION "0"' '*DESIGN_FLOW "NAME_SCOPE LOCAL"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' \
	    '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 HENRY' \
	    '*D_NET aresetn 0' '*CONN' '*P aresetn I' '*END' >$(FLAT_BAD)/sparse.spef
	sed 's/^\*D_NET aresetn/*D_NET u_spine\/no_such_net/' $(FLAT_BAD)/sparse.spef >$(FLAT_BAD)/stale.spef
	@$(call flat_expect_failure,$(FLAT_BAD)/no_top.log,flat-timing: missing $(FLAT_BAD)/no_top/layout/final.v, \
	    $(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(FLAT_BAD)/no_top)
	@$(call flat_expect_failure,$(FLAT_BAD)/unlinked.log,FAIL 1 unlinked instances: u_core_5 \(snn_core_stub\), \
	    $(call flat_bad_session,$(FLAT_BAD)/unlinked.v,$(FLAT_BAD)/sparse.spef))
	@$(call flat_expect_failure,$(FLAT_BAD)/sparse_spef.log,FAIL [0-9]+ loaded drivers without parasitics, \
	    $(call flat_bad_session,$(FLAT_DEV)/snn_array.v,$(FLAT_BAD)/sparse.spef))
	@$(call flat_expect_failure,$(FLAT_BAD)/stale_spef.log,FAIL reading SPEF: .*no_such_net not found, \
	    $(call flat_bad_session,$(FLAT_DEV)/snn_array.v,$(FLAT_BAD)/stale.spef))

# ----------------------------------------------------------------------------
# Record by site
# ----------------------------------------------------------------------------
# Writes the per-site tables of the final run into FLAT_RECORD_OUT for a run
# record, with FLAT_RECORD_RUN as the title of the record that made them.
FLAT_RECORD_RUN ?= Run: release build of the top and its sign-off
FLAT_RECORD_OUT ?= $(FLAT_OUT)/final/record.rst

.PHONY: flat-timing-record
flat-timing-record:
	$(PYTHON) scripts/flat_timing_record.py $(FLAT_OUT)/final $(FLAT_CORE_DIR)/report.json \
	    --run "$(FLAT_RECORD_RUN)" > $(FLAT_RECORD_OUT)
