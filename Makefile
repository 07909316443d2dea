# ============================================================================
# Makefile
# Physical flow of snn_core and snn_array
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
OPENROAD   ?= openroad
NUM_CORES  ?= 8

BUILD := build/flow

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, never on dates
# alone. Each stage has a .hash stamp over its input files and settings,
# rewritten only when that hash changes or the stage result is missing, and
# a .done stamp made from it.
# $(1) hash stamp, $(2) input files, $(3) settings text, $(4) stage result
define refresh_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum >$(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
	@test -f $(4) || touch $(1)
endef

# ----------------------------------------------------------------------------
# Core sources
# ----------------------------------------------------------------------------
CORE_DESIGN  := designs/snn_core.json
CORE_RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CORE_DESIGN)"))["files"]))')
CORE_INCLUDE := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CORE_DESIGN)")).get("inc") or []))')
CORE_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join("-D" + d for d in json.load(open("$(CORE_DESIGN)")).get("defines") or []))')
ifeq ($(strip $(CORE_RTL)),)
  $(error no core RTL: $(CORE_DESIGN) is missing or lists no files)
endif

# ----------------------------------------------------------------------------
# Core flow
# ----------------------------------------------------------------------------
CORE_WORK    := $(BUILD)/core
CORE_RESULTS := $(CORE_WORK)/results/asap7/snn_core/base
CORE_LOGS    := $(CORE_WORK)/logs/asap7/snn_core/base
CORE_STAMPS  := $(CORE_WORK)/stamps
CORE_CONFIG  := flow/snn_core/config.mk

# Flops without a scan twin stay out of synthesis and repair. The platform
# overwrites DONT_USE_CELLS in a design config, so it is set here.
CORE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

# $(1) design configuration
core_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(1) \
    WORK_HOME=$(CURDIR)/$(CORE_WORK) \
    SNN_ROOT=$(CURDIR) \
    VERILOG_FILES="$(addprefix $(CURDIR)/,$(CORE_RTL))" \
    VERILOG_INCLUDE_DIRS="$(addprefix $(CURDIR)/,$(CORE_INCLUDE))" \
    VERILOG_DEFINES="$(CORE_DEFINES)" \
    DONT_USE_CELLS="$(CORE_DONT_USE)" \
    NUM_CORES=$(NUM_CORES)

# The clock tree and later stages read layout.mk, which includes config.mk,
# so that their settings leave the earlier stages' hashes alone.
CORE_LAYOUT      := flow/snn_core/layout.mk
CORE_ORFS         = $(call core_orfs,$(CORE_CONFIG))
CORE_ORFS_LAYOUT  = $(call core_orfs,$(CORE_LAYOUT))

# Synthesis maps to LVT and RVT only. With SLVT as well, ABC took SLVT for
# 31% of the cells, over the 28% allowed, so SLVT is left to timing repair.
CORE_SYNTH_VT := LVT RVT

CORE_SETTINGS = $(FLOW_HOME) $(NUM_CORES) $(CORE_DONT_USE) $(CORE_DEFINES) $(CORE_SYNTH_VT) \
    $(shell $(OPENROAD) -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

CORE_SDC := flow/snn_core/snn_core_flow.sdc constraints/snn_core_func.sdc

SYNTH_INPUTS     := $(CORE_RTL) $(CORE_CONFIG)
FLOORPLAN_INPUTS := $(CORE_CONFIG) $(CORE_SDC) \
    $(addprefix flow/scripts/,core_pins.tcl core_macros.tcl scan_swap.tcl core_pdn.tcl)
PLACE_INPUTS     := $(CORE_CONFIG) $(CORE_SDC) $(addprefix flow/scripts/,scan_stitch.tcl place_repair.tcl)
CTS_INPUTS       := $(CORE_CONFIG) $(CORE_LAYOUT) $(CORE_SDC) /opt/signoff/sdc.tcl $(addprefix flow/scripts/, \
    sram_clock_detach.tcl post_cts.tcl clock_balance.tcl scan_reorder.tcl membrane_loop.tcl \
    timing_summary.tcl core_rc.tcl)
GRT_INPUTS       := $(CORE_LAYOUT) $(addprefix flow/scripts/, \
    post_global_route.tcl membrane_loop.tcl timing_summary.tcl core_rc.tcl)
ROUTE_INPUTS     := $(CORE_LAYOUT)
ECO_INPUTS       := $(CORE_LAYOUT) $(addprefix flow/scripts/,eco_extract.tcl eco_timing.tcl \
    eco_electrical.tcl eco_port_hold.tcl eco_swaps.tcl eco_nets.tcl route_retry.tcl timing_summary.tcl \
    core_rc.tcl)
FINAL_INPUTS     := $(CORE_LAYOUT) $(addprefix flow/scripts/,final_timing.tcl timing_summary.tcl core_rc.tcl)
GDS_INPUTS       := $(CORE_LAYOUT)

.PHONY: core-synth core-floorplan core-place core-cts core-grt core-route core-eco core-final core-gds core-clean

core-synth: $(CORE_STAMPS)/synth.done
core-floorplan: $(CORE_STAMPS)/floorplan.done
core-place: $(CORE_STAMPS)/place.done
core-cts: $(CORE_STAMPS)/cts.done
core-grt: $(CORE_STAMPS)/grt.done
core-route: $(CORE_STAMPS)/route.done
core-eco: $(CORE_STAMPS)/eco.done
core-final: $(CORE_STAMPS)/final.done
core-gds: $(CORE_STAMPS)/gds.done

$(CORE_STAMPS)/synth.hash: FORCE
	$(call refresh_hash,$@,$(SYNTH_INPUTS),$(CORE_SETTINGS),$(CORE_RESULTS)/1_synth.odb)

$(CORE_STAMPS)/synth.done: $(CORE_STAMPS)/synth.hash
	rm -f $(CORE_RESULTS)/clock_period.txt
	$(CORE_ORFS) ASAP7_USE_VT="$(CORE_SYNTH_VT)" do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(CORE_STAMPS)/floorplan.hash: $(CORE_STAMPS)/synth.done FORCE
	$(call refresh_hash,$@,$(FLOORPLAN_INPUTS) $(CORE_RESULTS)/1_2_yosys.v,$(CORE_SETTINGS),$(CORE_RESULTS)/2_floorplan.odb)

$(CORE_STAMPS)/floorplan.done: $(CORE_STAMPS)/floorplan.hash
	$(CORE_ORFS) do-floorplan
	touch $@

$(CORE_STAMPS)/place.hash: $(CORE_STAMPS)/floorplan.done FORCE
	$(call refresh_hash,$@,$(PLACE_INPUTS) $(CORE_STAMPS)/floorplan.hash,$(CORE_SETTINGS),$(CORE_RESULTS)/3_place.odb)

$(CORE_STAMPS)/place.done: $(CORE_STAMPS)/place.hash
	$(CORE_ORFS) do-place
	touch $@

$(CORE_STAMPS)/cts.hash: $(CORE_STAMPS)/place.done FORCE
	$(call refresh_hash,$@,$(CTS_INPUTS) $(CORE_STAMPS)/place.hash,$(CORE_SETTINGS),$(CORE_RESULTS)/4_cts.odb)

$(CORE_STAMPS)/cts.done: $(CORE_STAMPS)/cts.hash
	$(CORE_ORFS_LAYOUT) do-cts
	touch $@

# Global routing is a stage of its own, so that overflow and slack are
# judged before detailed routing starts.
$(CORE_STAMPS)/grt.hash: $(CORE_STAMPS)/cts.done FORCE
	$(call refresh_hash,$@,$(GRT_INPUTS) $(CORE_STAMPS)/cts.hash,$(CORE_SETTINGS),$(CORE_RESULTS)/5_1_grt.odb)

$(CORE_STAMPS)/grt.done: $(CORE_STAMPS)/grt.hash
	$(CORE_ORFS_LAYOUT) do-5_1_grt
	touch $@

$(CORE_STAMPS)/route.hash: $(CORE_STAMPS)/grt.done FORCE
	$(call refresh_hash,$@,$(ROUTE_INPUTS) $(CORE_STAMPS)/grt.hash,$(CORE_SETTINGS),$(CORE_RESULTS)/5_route.odb)

$(CORE_STAMPS)/route.done: $(CORE_STAMPS)/route.hash
	$(CORE_ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(CORE_RESULTS)/5_route.odb $(CORE_RESULTS)/5_route_raw.odb
	touch $@

# Setup and slew ECO on the routed database. It reads the route stage's
# result, kept as 5_route_raw.odb, and writes 5_route.odb for the final
# report. Data nets are buffered to a margin (percent) below the 320 ps
# limit, and register clock pins are held to sign-off's 60 ps at SS, which
# covers its TT check.
CORE_ECO_SETUP_MARGIN ?= 5
CORE_ECO_SLEW_MARGIN  ?= 10
CORE_ECO_CLOCK_SLEW   ?= 60
CORE_ECO_HOLD_MARGIN  ?= 5

$(CORE_STAMPS)/eco.hash: $(CORE_STAMPS)/route.done FORCE
	$(call refresh_hash,$@,$(ECO_INPUTS) $(CORE_STAMPS)/route.hash,$(CORE_SETTINGS) $(CORE_ECO_SETUP_MARGIN) \
	    $(CORE_ECO_SLEW_MARGIN) $(CORE_ECO_CLOCK_SLEW) $(CORE_ECO_HOLD_MARGIN),$(CORE_RESULTS)/5_route.odb)

$(CORE_STAMPS)/eco.done: $(CORE_STAMPS)/eco.hash
	$(CORE_ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(CORE_ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_timing_eco \
	    ECO_TAG=core_timing_eco ECO_SETUP_MARGIN=$(CORE_ECO_SETUP_MARGIN)
	$(CORE_ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_electrical.tcl \
	    RUN_LOG_NAME_STEM=5_4_electrical_eco ECO_TAG=core_electrical_eco SNN_ECO_SLEW_MARGIN=$(CORE_ECO_SLEW_MARGIN) \
	    SNN_CLOCK_SLEW_LIMIT=$(CORE_ECO_CLOCK_SLEW) SNN_ECO_HOLD_MARGIN=$(CORE_ECO_HOLD_MARGIN) \
	    ECO_SETUP_MARGIN=$(CORE_ECO_SETUP_MARGIN)
	touch $@

$(CORE_STAMPS)/final.hash: $(CORE_STAMPS)/eco.done FORCE
	$(call refresh_hash,$@,$(FINAL_INPUTS) $(CORE_STAMPS)/eco.hash,$(CORE_SETTINGS),$(CORE_RESULTS)/6_final.odb)

$(CORE_STAMPS)/final.done: $(CORE_STAMPS)/final.hash
	$(CORE_ORFS_LAYOUT) do-finish
	touch $@

$(CORE_STAMPS)/gds.hash: $(CORE_STAMPS)/final.done FORCE
	$(call refresh_hash,$@,$(GDS_INPUTS) $(CORE_STAMPS)/final.hash,$(CORE_SETTINGS),$(CORE_RESULTS)/6_final.gds)

$(CORE_STAMPS)/gds.done: $(CORE_STAMPS)/gds.hash
	$(CORE_ORFS_LAYOUT) do-gds
	touch $@

# Routed picture for the run records
.PHONY: core-final-image
core-final-image: core-final
	QT_QPA_PLATFORM=offscreen $(CORE_ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/core_image.tcl \
	    RUN_LOG_NAME_STEM=core_image_final IMAGE_STAGE=6_final IMAGE_ROUTED=1
	convert $(CORE_REPORTS)/6_final.png -resize 800x -colors 64 runs/snn_core_route.png

core-clean:
	rm -rf $(CORE_WORK)

# ----------------------------------------------------------------------------
# Core reports and checks
# ----------------------------------------------------------------------------
# Both run in the ORFS environment, so that they read the same libraries
# and corners as the flow.
CORE_RUN = $(CORE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts

.PHONY: core-report core-synth-report ci-flow test-ci-flow check-floorplan test-check-floorplan

# Cell counts by unit, threshold voltage mix, outline and slack
core-report: core-place
	$(CORE_RUN)/core_report.tcl RUN_LOG_NAME_STEM=core_report STAGE_ODB=3_place.odb

core-synth-report: core-synth
	$(CORE_RUN)/core_report.tcl RUN_LOG_NAME_STEM=core_synth_report STAGE_ODB=1_synth.odb

# Flow sanity through placement, each SDC in a session of its own. A
# session passes only when its log holds the pass line and neither
# check_setup nor a name that matches nothing left a warning, because
# OpenSTA only prints those. Every session times the clock gates as
# sign-off does, on the mended Liberty of gate_liberty.mk.
include flow/gate_liberty.mk

CI_WORK    := $(BUILD)/tests/ci_flow
CI_LISTS   := $(GATE_LIBERTY)/SS.list $(GATE_LIBERTY)/FF.list
CI_LIBERTY  = SLOW_LIB_FILES="$$(cat $(GATE_LIBERTY)/SS.list)" FAST_LIB_FILES="$$(cat $(GATE_LIBERTY)/FF.list)"

# $(1) SDC, $(2) log name, $(3) library settings
define ci_session
rm -f $(CORE_LOGS)/$(2).log; \
$(CORE_RUN)/ci_checks.tcl RUN_LOG_NAME_STEM=$(2) CHECK_SDC=$(CURDIR)/$(1) $(3) NUM_CORES=1 >/dev/null 2>&1 || true; \
grep -E '^ci_checks:' $(CORE_LOGS)/$(2).log || true; \
grep -q 'read_liberty -corner slow $(CURDIR)/$(GATE_LIBERTY)/SS/' $(CORE_LOGS)/$(2).log && \
    grep -q 'read_liberty -corner fast $(CURDIR)/$(GATE_LIBERTY)/FF/' $(CORE_LOGS)/$(2).log \
    || { echo "ci-flow: $(2) did not read the mended clock gates"; false; } && \
! grep -E "^Warning: There (is|are) |\[(WARNING|ERROR) STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(CORE_LOGS)/$(2).log && \
    grep -q '^ci_checks: pass' $(CORE_LOGS)/$(2).log
endef

# $(1) SDC files. The sessions run side by side on one thread each, and
# their lines are printed in order. The shell variable failed is left
# with the SDC files whose session failed.
define ci_sessions
mkdir -p $(CI_WORK); \
pids=(); \
for sdc in $(1); do \
    log=ci_$$(basename $$sdc .sdc); \
    ( $(call ci_session,$$sdc,$$log,$(CI_LIBERTY)) ) >$(CI_WORK)/$$log.out 2>&1 & pids+=($$!); \
done; \
failed=""; \
index=0; \
for sdc in $(1); do \
    status=0; \
    wait $${pids[$$index]} || status=$$?; \
    index=$$((index + 1)); \
    echo "$@: $$sdc"; \
    cat $(CI_WORK)/ci_$$(basename $$sdc .sdc).out; \
    [ $$status -eq 0 ] || failed="$$failed $$sdc"; \
done
endef

ci-flow: core-place $(CI_LISTS)
	@$(call ci_sessions,$(CORE_SDC) constraints/snn_core_shift.sdc); \
	if [ -n "$$failed" ]; then echo "ci-flow: failed with$$failed"; exit 1; fi
	$(CHECK_FLOORPLAN)
	@echo "ci-flow: pass"

# Constraints with a misspelled port and unconstrained outputs must fail,
# and so must shift constraints that stop the clock at the clock gates,
# which leaves the registers behind them without a clock. The shift
# constraints read on the kit's own clock gates must fail too, and so must
# the mended copy of a kit whose gate condition reads otherwise.
CI_BAD_NAMES := tests/cases/floorplan/bad_names.sdc
CI_BAD_SHIFT := $(CI_WORK)/shift_gates_stopped.sdc

test-ci-flow: core-place $(CI_LISTS)
	@mkdir -p $(CI_WORK)
	@{ cat constraints/snn_core_shift.sdc; echo 'set_disable_timing -from CLK -to GCLK [get_lib_cells */ICGx*]'; } \
	    >$(CI_BAD_SHIFT)
	@( $(call ci_session,constraints/snn_core_shift.sdc,ci_kit_gates,) ) >$(CI_WORK)/ci_kit_gates.out 2>&1 & kit=$$!; \
	$(call ci_sessions,$(CI_BAD_NAMES) $(CI_BAD_SHIFT)); \
	if wait $$kit; then failed_kit=""; else failed_kit=" kit gates"; fi; \
	echo "$@: constraints/snn_core_shift.sdc on the kit's clock gates"; \
	cat $(CI_WORK)/ci_kit_gates.out; \
	if [ "$$failed$$failed_kit" != " $(CI_BAD_NAMES) $(CI_BAD_SHIFT) kit gates" ]; then \
	    echo "test-ci-flow: a bad case passed (failed:$$failed$$failed_kit)"; exit 1; fi
	@grep -q '^ci-flow: ci_kit_gates did not read the mended clock gates' $(CI_WORK)/ci_kit_gates.out \
	    || { echo "test-ci-flow: the kit's clock gates were not refused"; exit 1; }
	@if $(MAKE) --no-print-directory $(CI_WORK)/other_gate/SS.list GATE_LIBERTY=$(CI_WORK)/other_gate \
	    GATE_WHEN='when : "(SE)"' >$(CI_WORK)/other_gate.log 2>&1; then \
	    echo "test-ci-flow: a kit without the gate condition was mended"; exit 1; fi
	@grep -q '^gate-liberty: no SS library holds the clock gate' $(CI_WORK)/other_gate.log \
	    || { cat $(CI_WORK)/other_gate.log; echo "test-ci-flow: the other gate condition failed otherwise"; exit 1; }
	@grep -q "'cfg_akc' not found" $(CORE_LOGS)/ci_bad_names.log \
	    || { echo "test-ci-flow: the bad names failed without the misspelled port"; exit 1; }
	@grep -qE '^Warning: There (is|are) [0-9]+ unconstrained endpoints?' $(CORE_LOGS)/ci_shift_gates_stopped.log \
	    || { echo "test-ci-flow: the bad shift constraints failed without unconstrained endpoints"; exit 1; }
	@echo "test-ci-flow: the bad constraints failed as expected"

CHECK_FLOORPLAN = CHECK_ODB=$(CORE_RESULTS)/3_place.odb CHECK_CONFIG=$(CORE_CONFIG) CHECK_LEVEL=core \
    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: core-place
	$(CHECK_FLOORPLAN)

# The bad floorplan must fail, and name each of its faults.
test-check-floorplan:
	@mkdir -p $(BUILD)/tests
	@if CHECK_DEF=tests/cases/floorplan/bad.def CHECK_CONFIG=tests/cases/floorplan/config.mk CHECK_LEVEL=core \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl >$(BUILD)/tests/check_floorplan_bad.log 2>&1; then \
	    cat $(BUILD)/tests/check_floorplan_bad.log; echo "test-check-floorplan: the bad case passed"; exit 1; fi
	@cat $(BUILD)/tests/check_floorplan_bad.log
	@for fault in utilization pins macros layers scan; do \
	    grep -q "^FAIL $$fault" $(BUILD)/tests/check_floorplan_bad.log || \
	        { echo "test-check-floorplan: no '$$fault' failure reported"; exit 1; }; \
	done
	@echo "test-check-floorplan: the bad case failed as expected"

# ----------------------------------------------------------------------------
# Top flow
# ----------------------------------------------------------------------------
include flow/snn_array/top.mk

# ----------------------------------------------------------------------------
# Top floorplan checks
# ----------------------------------------------------------------------------
# The top is checked on its floorplan, the last stage that CI builds. The
# settings are those that the top's later stages read, through ORFS, and
# pins_macros.tcl holds the cores' sites, the ports, the channels and the
# keep-out's blockages.
CHECK_TOP_WORK     := $(TOP_BUILD)/checks
CHECK_TOP_SETTINGS := MAX_ROUTING_LAYER PLACE_DENSITY MACRO_ROWS_HALO_X

# $(1) database, $(2) settings
check_floorplan_top = CHECK_ODB=$(1) CHECK_CONFIG=$(2) CHECK_LEVEL=top \
    $(OPENROAD) -no_splash -threads 4 -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan-top test-check-floorplan-top

$(CHECK_TOP_WORK)/settings.mk: top-floorplan
	@mkdir -p $(@D)
	@$(TOP_ORFS_LAYOUT) $(addprefix print-,$(CHECK_TOP_SETTINGS)) \
	    | sed -E 's/^([A-Z0-9_]+): ?(.*)$$/export \1 = \2/' >$@.new
	@test $$(grep -c '^export ' $@.new) -eq $(words $(CHECK_TOP_SETTINGS)) \
	    || { echo "check-floorplan-top: the top's settings could not be read"; exit 1; }
	@mv $@.new $@

check-floorplan-top: top-floorplan $(CHECK_TOP_WORK)/settings.mk
	$(call check_floorplan_top,$(TOP_RESULTS)/2_floorplan.odb,$(CHECK_TOP_WORK)/settings.mk)
	$(call own_run,$(CHECK_TOP_WORK)/pins_macros.log,CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb \
	    $(OWN_OPENROAD) $(OWN_SCRIPTS)/pins_macros.tcl)
	@echo "check-floorplan-top: pass"

# A bad copy of the top's floorplan and of its settings must fail each rule
# of check_floorplan.tcl, and bad_database.tcl's copy each rule of
# pins_macros.tcl.
CHECK_TOP_FAULTS := 'utilization: .*PLACE_DENSITY 0\.15' 'supply_pins: .*VSS \(' \
    'layers: MAX_ROUTING_LAYER M8 .*pin aclk' 'scan_flops: .*bad_plain_flop' \
    'rows: .*bad_keepout_row \(in the keep-out\)' 'keepout: .*VDD on M5' 'supplies: .*u_core_2/VDD'

test-check-floorplan-top: top-floorplan $(CHECK_TOP_WORK)/settings.mk
	sed -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' \
	    -e 's/^export PLACE_DENSITY = .*/export PLACE_DENSITY = 0.15/' \
	    $(CHECK_TOP_WORK)/settings.mk >$(CHECK_TOP_WORK)/bad_settings.mk
	@$(call changed,$(CHECK_TOP_WORK)/settings.mk,$(CHECK_TOP_WORK)/bad_settings.mk)
	$(call own_run,$(CHECK_TOP_WORK)/bad_top.log,BAD_SOURCE=$(TOP_RESULTS)/2_floorplan.odb \
	    BAD_ODB=$(CHECK_TOP_WORK)/bad_top.odb BAD_CASE=rules $(OWN_OPENROAD) tests/cases/floorplan/bad_top.tcl)
	@$(call expect_failure,$(CHECK_TOP_WORK)/check_floorplan_bad.log,check_floorplan: rules failed, \
	    $(call check_floorplan_top,$(CHECK_TOP_WORK)/bad_top.odb,$(CHECK_TOP_WORK)/bad_settings.mk))
	@for fault in $(CHECK_TOP_FAULTS); do \
	    grep -qE "^FAIL $$fault" $(CHECK_TOP_WORK)/check_floorplan_bad.log \
	        || { echo "$@: no failure '$$fault'"; exit 1; }; \
	done
	$(call own_run,$(CHECK_TOP_WORK)/bad_floorplan.log,$(call own_bad_database,$(TOP_RESULTS)/2_floorplan.odb,floorplan,$(CHECK_TOP_WORK)/bad_floorplan.odb))
	@$(call expect_failure,$(CHECK_TOP_WORK)/pins_macros_bad.log,^FAIL orientation: , \
	    $(call own_quiet,CHECK_ODB=$(CHECK_TOP_WORK)/bad_floorplan.odb $(OWN_OPENROAD) $(OWN_SCRIPTS)/pins_macros.tcl,$(CHECK_TOP_WORK)/pins_macros_bad.tool.log))
	@for fault in status channels ports keepout; do \
	    grep -q "^FAIL $$fault:" $(CHECK_TOP_WORK)/pins_macros_bad.log || { echo "$@: no '$$fault' failure"; exit 1; }; \
	done
	@echo "test-check-floorplan-top: the bad cases failed as expected"

# ----------------------------------------------------------------------------
# Four-state reset and scan shift simulations
# ----------------------------------------------------------------------------
include flow/checks.mk
include flow/flat_timing.mk
include flow/own_checks.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
# scripts/run_tests.sh runs these, the function checks beside the flow, and
# prints the count of passed and failed tests.
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT  := build/signoff

.PHONY: test test-model test-vectors test-function-core test-function-top test-early-core test-early-top

test:
	scripts/run_tests.sh

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# The committed vectors equal a fresh run of their generators.
test-vectors:
	$(PYTHON) tests/cases/gen_top_cases.py --check
	rm -rf build/tests/core_vectors
	$(PYTHON) tests/cases/gen_core_cases.py --out build/tests/core_vectors
	diff -r build/tests/core_vectors tests/cases/core

test-function-core:
	$(SIGNOFF) run signoff/snn_core.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci_function_snn_core -j $(SIGNOFF_JOBS)

test-function-top:
	$(SIGNOFF) run signoff/snn_array.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci_function_snn_array -j $(SIGNOFF_JOBS)

test-early-core: core-place
	$(SIGNOFF) run signoff/snn_core.toml --early $(CORE_RESULTS)/3_place.odb \
	    --out $(SIGNOFF_OUT)/ci_early_snn_core -j $(SIGNOFF_JOBS)

test-early-top: top-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. The top's abstract is chosen when make reads its
# file, so each level runs in a make of its own once the core exists.
# Every step runs, and the target fails at the end if any step failed.
SIGNOFF_STEPS := check-reset-x check-scan-core check-scan-array flat-timing check-own report-scan-en \
    handoff check-handoff test-check-handoff

.PHONY: signoff signoff-core signoff-top

signoff:
	@failed=""; \
	for step in core-gds signoff-core top-gds signoff-top $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-core: core-gds
	$(SIGNOFF) run signoff/snn_core.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/snn_core

signoff-top: top-gds
	$(SIGNOFF) run signoff/snn_array.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/snn_array

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
CORE_REPORTS := $(CORE_WORK)/reports/asap7/snn_core/base

.PHONY: core-image
core-image: core-place
	QT_QPA_PLATFORM=offscreen $(CORE_RUN)/core_image.tcl RUN_LOG_NAME_STEM=core_image IMAGE_STAGE=3_place
	convert $(CORE_REPORTS)/3_place.png -resize 800x -colors 64 runs/snn_core_place.png
