# ============================================================================
# top.mk
# snn_array flow targets, core abstract to placement
# ============================================================================

# Every stage has a hash of its inputs' content, and a hash file is only
# rewritten when that content changes. A stage reruns when its hash file is
# newer than its stamp, so touching a file reruns nothing.

TOP_SAVED_GOAL   := $(.DEFAULT_GOAL)
TOP_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_HOME    := $(or $(FLOW_HOME),/opt/orfs/flow)
TOP_NUM_CORES    := 4
TOP_ROUTE_CORES  := 8

TOP_BUILD        ?= $(TOP_ROOT)/build/flow/snn_array
TOP_ABSTRACT     ?= $(TOP_ROOT)/build/flow/core_abstract
TOP_STAMPS       := $(TOP_BUILD)/stamps
TOP_RESULTS      := $(TOP_BUILD)/results/asap7/snn_array/base
TOP_REPORTS      := $(TOP_BUILD)/reports/asap7/snn_array/base
TOP_SCRIPTS      := $(TOP_ROOT)/flow/scripts
TOP_CONFIG       := $(TOP_ROOT)/flow/snn_array/config.mk
TOP_PLAN_CELLS   := 18000

# The core's list: flops without a scan twin stay out of synthesis and repair
TOP_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The core views come from the most advanced database of the core flow, or
# from a stand-in of the core's outline and pins until it is placed.
TOP_CORE_WORK    ?= $(firstword $(wildcard $(TOP_ROOT)/build/flow/snn_core $(TOP_ROOT)/build/flow/core) \
                        $(TOP_ROOT)/build/flow/snn_core)
TOP_CORE_RESULTS := $(TOP_CORE_WORK)/results/asap7/snn_core/base

TOP_ABSTRACT_SOURCE ?= $(or $(notdir $(basename $(firstword $(wildcard \
    $(TOP_CORE_RESULTS)/6_final.odb $(TOP_CORE_RESULTS)/3_place.odb)))),placeholder)

# The top's RTL, or a stand-in with its ports until the RTL lands. The
# core's RTL stays out, because its Liberty view makes it a black box and
# its SRAM wrappers name macros that the top does not load.
TOP_RTL := $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
ifeq ($(TOP_RTL),)
TOP_VERILOG := $(TOP_BUILD)/stub/snn_array_stub.sv
else
TOP_VERILOG := $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) $(TOP_RTL)
endif

TOP_SDC := $(TOP_ROOT)/flow/snn_array/snn_array_flow.sdc $(TOP_ROOT)/constraints/snn_array_func.sdc \
    /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# Command-line variables of the project make are kept from the ORFS make.
TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_FLOW_HOME) MAKEOVERRIDES= \
    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) SNN_ROOT=$(TOP_ROOT) \
    TOP_VERILOG_FILES='$(TOP_VERILOG)' TOP_ABSTRACT_DIR=$(TOP_ABSTRACT) \
    NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_CORE_ORFS = $(MAKE) --no-print-directory -s -C $(TOP_FLOW_HOME) MAKEOVERRIDES= \
    DESIGN_CONFIG=$(TOP_ROOT)/flow/snn_core/config.mk WORK_HOME=$(TOP_ABSTRACT) \
    SNN_ROOT=$(TOP_ROOT)

TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_NUM_CORES) -exit

# $(call TOP_HASH,FILES,WORDS,COMMAND) writes the hash of the files, the
# words and the command's output to the target, and leaves the target
# untouched when the hash is unchanged. A missing file stops the stage.
define TOP_HASH
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))' && cat $(1) $(if $(3),&& $(3)); } > $@.in
	@sha256sum < $@.in > $@.new && rm $@.in
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: $(@F) changed"; fi
endef

# $(call TOP_CONFIG_WITHOUT,SECTIONS) prints config.mk without the named
# sections, so a stage does not rerun for settings of the stages after it.
# A section title is a comment line between two ruled lines.
TOP_CONFIG_WITHOUT = awk -v skip='|$(1)|' \
    '/^\# -----/ { if (title != "") section = title; title = ""; opened = 1; next } \
    { title = (opened && /^\# /) ? substr($$0, 3) : ""; opened = 0 } \
    index(skip, "|" section "|") == 0' $(TOP_CONFIG)

.PHONY: top-abstract top-synth top-floorplan top-place top-early top-force

top-force:

# ----------------------------------------------------------------------------
# Core abstract
# ----------------------------------------------------------------------------
TOP_CORE_VARIABLES := TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES \
    TC_NLDM_LIB_FILES DIE_AREA CORE_AREA PLACE_SITE MAKE_TRACKS PLATFORM_DIR SNN_M6_STRAP_WIDTH \
    SNN_M6_STRAP_SPACING SNN_M6_STRAP_PITCH SNN_M6_STRAP_OFFSET

# The core's settings as its own flow sees them, read through ORFS
$(TOP_ABSTRACT)/core_config.tcl: top-force
	@mkdir -p $(@D)
	@$(TOP_CORE_ORFS) $(addprefix print-,$(TOP_CORE_VARIABLES)) \
	    | sed -E 's/^([A-Z0-9_]+): ?(.*)$$/set core_config(\1) {\2}/' > $@.new
	@test $$(grep -c '^set core_config' $@.new) -eq $(words $(TOP_CORE_VARIABLES)) \
	    || { echo "top: the core configuration could not be read"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_ABSTRACT_INPUTS := $(TOP_ABSTRACT)/core_config.tcl $(TOP_SCRIPTS)/top_abstract.tcl \
    $(TOP_ROOT)/flow/snn_array/core_views.sdc $(TOP_ROOT)/flow/snn_core/snn_core_flow.sdc \
    $(TOP_ROOT)/constraints/snn_core_func.sdc /opt/signoff/sdc.tcl \
    $(if $(filter placeholder,$(TOP_ABSTRACT_SOURCE)), \
        $(TOP_SCRIPTS)/top_placeholder.tcl $(TOP_SCRIPTS)/core_pins.tcl, \
        $(TOP_CORE_RESULTS)/$(TOP_ABSTRACT_SOURCE).odb)

$(TOP_ABSTRACT)/abstract.hash: $(TOP_ABSTRACT)/core_config.tcl top-force
	$(call TOP_HASH,$(TOP_ABSTRACT_INPUTS),$(TOP_ABSTRACT_SOURCE))

# One session a corner, so each view has its own corner's clock-to-output.
# The top's flow uses the slow and fast views, sign-off the typical one too.
$(TOP_ABSTRACT)/abstract.done: $(TOP_ABSTRACT)/abstract.hash
	@echo "top: core abstract from $(TOP_ABSTRACT_SOURCE)"
	@mkdir -p $(TOP_ABSTRACT)/logs
	@rm -f $(TOP_ABSTRACT)/snn_core*
	@for corner in slow typical fast; do \
	    SNN_ROOT=$(TOP_ROOT) TOP_CORE_CONFIG=$(TOP_ABSTRACT)/core_config.tcl \
	    TOP_CORNER=$$corner TOP_ABSTRACT_SOURCE=$(TOP_ABSTRACT_SOURCE) \
	    TOP_ABSTRACT_DIR=$(TOP_ABSTRACT) TOP_CORE_RESULTS=$(TOP_CORE_RESULTS) \
	    $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_abstract.tcl > $(TOP_ABSTRACT)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_ABSTRACT)/logs/$$corner.log; exit 1; }; \
	done
	@echo "$(TOP_ABSTRACT_SOURCE)" > $(TOP_ABSTRACT)/source.txt
	@touch $@

top-abstract: $(TOP_ABSTRACT)/abstract.done

TOP_VIEWS := $(TOP_ABSTRACT)/snn_core.lef $(TOP_ABSTRACT)/snn_core_slow.lib \
    $(TOP_ABSTRACT)/snn_core_fast.lib $(TOP_ABSTRACT)/snn_core_slow.latency \
    $(TOP_ABSTRACT)/snn_core_fast.latency

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TOP_BUILD)/stub/snn_array_stub.sv: $(TOP_SCRIPTS)/top_stub.tcl top-force
	@tclsh $(TOP_SCRIPTS)/top_stub.tcl $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis sees only the ports of the cores' view, so only they count.
$(TOP_STAMPS)/synth.hash: $(TOP_ABSTRACT)/abstract.done $(TOP_VERILOG) top-force
	$(call TOP_HASH,$(TOP_VERILOG) $(TOP_SDC),$(TOP_DONT_USE),\
	    grep -E '^ *(cell|pin|bus|direction)\b' $(TOP_ABSTRACT)/snn_core_slow.lib \
	    && $(call TOP_CONFIG_WITHOUT,Floorplan|Placement))

# ORFS keeps the clock period file by date, so it is made afresh.
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	rm -f $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

# Cells by unit against the plan
$(TOP_STAMPS)/synth_report.hash: $(TOP_STAMPS)/synth.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/synth.hash $(TOP_SCRIPTS)/top_cells.tcl,$(TOP_PLAN_CELLS))

$(TOP_STAMPS)/synth_report.done: $(TOP_STAMPS)/synth_report.hash
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_cells.tcl RUN_LOG_NAME_STEM=1_synth_cells \
	    TOP_STAGE=1_synth TOP_PLAN_CELLS=$(TOP_PLAN_CELLS)
	@touch $@

top-synth: $(TOP_STAMPS)/synth_report.done

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
TOP_FLOORPLAN_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,top_geometry.tcl top_die.tcl \
    top_pins.tcl top_macros.tcl top_taps.tcl top_pdn.tcl top_rc.tcl scan_swap.tcl)

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth_report.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/synth.hash $(TOP_VIEWS) $(TOP_FLOORPLAN_SCRIPTS),,\
	    $(call TOP_CONFIG_WITHOUT,Placement))

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-floorplan
	@touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/floorplan.hash $(TOP_CONFIG) $(TOP_SCRIPTS)/place_repair.tcl $(TOP_SCRIPTS)/top_place_repair.tcl \
	    $(TOP_SCRIPTS)/top_port_banks.tcl $(TOP_SCRIPTS)/top_global_place_post.tcl \
	    $(TOP_SCRIPTS)/top_scan_stitch.tcl,)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place
	@touch $@

# Cells by unit, slow-corner timing, spine use, congestion and pictures of
# the placed top
TOP_REPORT_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,top_geometry.tcl top_cells.tcl top_report.tcl \
    top_image.tcl)

$(TOP_STAMPS)/place_report.hash: $(TOP_STAMPS)/place.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/place.hash $(TOP_REPORT_SCRIPTS),$(TOP_PLAN_CELLS))

$(TOP_STAMPS)/place_report.done: $(TOP_STAMPS)/place_report.hash
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_cells.tcl RUN_LOG_NAME_STEM=3_place_cells \
	    TOP_STAGE=3_place TOP_PLAN_CELLS=$(TOP_PLAN_CELLS)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_report.tcl RUN_LOG_NAME_STEM=3_top_report
	rm -f $(TOP_REPORTS)/3_place*.png
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_image.tcl \
	    RUN_LOG_NAME_STEM=3_top_image
	@touch $@

top-place: $(TOP_STAMPS)/place_report.done

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------
# These stages read layout.mk, which includes config.mk, so that their
# settings leave the earlier stages' hashes alone. A later assignment on
# make's command line wins, so DESIGN_CONFIG is replaced here.
# From the views ECO on, the top is timed on the core views that sign-off
# reads, and its GDS merges the core's layout that sign-off reads. They are
# the views and the layout it was laid out on, unless the core has changed
# since (an ECO or the rebudget). The top then keeps TOP_CORE_WORK and
# TOP_ABSTRACT at a copy of the core it was laid out on, so that its earlier
# stages stand.
TOP_SIGNOFF_ABSTRACT ?= $(TOP_ROOT)/build/flow/core_abstract
TOP_SIGNOFF_CORE     ?= $(TOP_ROOT)/build/flow/core/results/asap7/snn_core/base

TOP_LAYOUT       := $(TOP_ROOT)/flow/snn_array/layout.mk
TOP_CORE_GDS     := $(TOP_SIGNOFF_CORE)/6_final.gds
TOP_ORFS_LAYOUT   = $(TOP_ORFS) DESIGN_CONFIG=$(TOP_LAYOUT) TOP_CORE_GDS=$(TOP_CORE_GDS)
TOP_SIGNOFF_VIEWS    := $(TOP_SIGNOFF_ABSTRACT)/snn_core.lef $(TOP_SIGNOFF_ABSTRACT)/snn_core_slow.lib \
    $(TOP_SIGNOFF_ABSTRACT)/snn_core_fast.lib
TOP_ORFS_SIGNOFF      = $(TOP_ORFS_LAYOUT) TOP_ABSTRACT_DIR=$(TOP_SIGNOFF_ABSTRACT)

TOP_CTS_SCRIPTS   := $(addprefix $(TOP_SCRIPTS)/,top_clock_trunk.tcl top_post_cts.tcl top_clock_balance.tcl \
    top_clock_report.tcl timing_summary.tcl core_rc.tcl top_chain_order.tcl top_port_skew.tcl eco_skew.tcl)
TOP_GRT_SCRIPTS   := $(addprefix $(TOP_SCRIPTS)/,top_post_global_route.tcl timing_summary.tcl eco_swaps.tcl \
    eco_skew.tcl top_port_skew.tcl top_port_window.tcl top_clock_report.tcl) /opt/signoff/sdc.tcl
TOP_FINAL_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,top_final_timing.tcl timing_summary.tcl top_rc.tcl)

.PHONY: top-cts top-grt top-route top-views-eco top-reroute top-route-eco top-timing-eco top-port-clock top-final top-gds top-final-image

$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/place.hash $(TOP_LAYOUT) $(TOP_CTS_SCRIPTS) $(TOP_SDC) \
	    $(TOP_ROOT)/flow/snn_array/snn_array_layout.sdc,)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS_LAYOUT) do-cts
	@touch $@

top-cts: $(TOP_STAMPS)/cts.done

# Global routing is a stage of its own, so that overflow and slack are
# judged before detailed routing starts.
$(TOP_STAMPS)/grt.hash: $(TOP_STAMPS)/cts.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/cts.hash $(TOP_GRT_SCRIPTS),)

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS_LAYOUT) do-5_1_grt
	@touch $@

top-grt: $(TOP_STAMPS)/grt.done

$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/grt.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/grt.hash,)

# The router's own result is kept as 5_2_route_raw.odb, so that the ECO
# below always starts from it.
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash
	$(TOP_ORFS_LAYOUT) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_raw.odb
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_REPORTS)/5_route_drc_raw.rpt
	@touch $@

top-route: $(TOP_STAMPS)/route.done

# Views ECO: the routed top is timed on the sign-off views with extracted
# parasitics, the aclk root is balanced again, and setup and hold are
# repaired with the clock network held. The result is not routed here: its
# reroute of the changed nets left 5,009 router violations on the freeze
# outline, and the fresh route below routes every net. The core's LEF must
# not have changed,
# since its outline and pins are fixed. Buffer removal is left out, because
# its slew estimate crashed on the routed top (signal 11 in
# Resizer::stitchTrees).
TOP_VIEWS_ECO_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,top_views_eco.tcl timing_summary.tcl top_clock_report.tcl eco_swaps.tcl \
    flat_names.tcl)
TOP_ECO_SETUP_MARGIN  ?= 5

# The views the views ECO repairs on: the sign-off views, unless the core
# has changed since the top was routed on them. The timing ECO below then
# brings the routed top onto the new sign-off views.
TOP_VIEWS_ECO_ABSTRACT ?= $(TOP_SIGNOFF_ABSTRACT)
TOP_VIEWS_ECO_VIEWS    := $(TOP_VIEWS_ECO_ABSTRACT)/snn_core.lef $(TOP_VIEWS_ECO_ABSTRACT)/snn_core_slow.lib \
    $(TOP_VIEWS_ECO_ABSTRACT)/snn_core_fast.lib

# Extraction needs no timing views, so it is a stage of its own.
$(TOP_STAMPS)/views_extract.hash: $(TOP_STAMPS)/route.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/route.hash $(TOP_SCRIPTS)/top_views_eco_extract.tcl $(TOP_SCRIPTS)/flat_names.tcl,)

$(TOP_STAMPS)/views_extract.done: $(TOP_STAMPS)/views_extract.hash
	$(TOP_ORFS_SIGNOFF) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_views_eco_extract.tcl \
	    RUN_LOG_NAME_STEM=5_2_views_extract
	@touch $@

$(TOP_STAMPS)/views_eco.hash: $(TOP_STAMPS)/views_extract.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/views_extract.hash $(TOP_VIEWS_ECO_SCRIPTS) $(TOP_VIEWS_ECO_VIEWS),$(TOP_ECO_SETUP_MARGIN))

$(TOP_STAMPS)/views_eco.done: $(TOP_STAMPS)/views_eco.hash
	@cmp -s $(TOP_ABSTRACT)/snn_core.lef $(TOP_VIEWS_ECO_ABSTRACT)/snn_core.lef \
	    || { echo "top: the core's LEF differs from the one the top was laid out on"; exit 1; }
	$(TOP_ORFS_LAYOUT) TOP_ABSTRACT_DIR=$(TOP_VIEWS_ECO_ABSTRACT) NUM_CORES=$(TOP_ROUTE_CORES) run \
	    RUN_SCRIPT=$(TOP_SCRIPTS)/top_views_eco.tcl \
	    RUN_LOG_NAME_STEM=5_2_views_eco TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) SKIP_BUFFER_REMOVAL=1
	@touch $@

top-views-eco: $(TOP_STAMPS)/views_eco.done

# Fresh route: every signal wire of the views ECO's result is destroyed and
# the repaired top is routed as the first route was.
TOP_REROUTE_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,top_reroute.tcl route_retry.tcl eco_swaps.tcl)

$(TOP_STAMPS)/reroute.hash: $(TOP_STAMPS)/views_eco.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/views_eco.hash $(TOP_REROUTE_SCRIPTS),)

$(TOP_STAMPS)/reroute.done: $(TOP_STAMPS)/reroute.hash
	$(TOP_ORFS_SIGNOFF) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_reroute.tcl \
	    RUN_LOG_NAME_STEM=5_2_reroute
	@touch $@

top-reroute: $(TOP_STAMPS)/reroute.done

# Routing ECO: the wires of the nets in the router's last violations are
# destroyed and routed again, in rounds, on the routed database.
TOP_ECO_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,top_route_eco.tcl route_retry.tcl)
TOP_ECO_ROUNDS  ?= 3

$(TOP_STAMPS)/route_eco.hash: $(TOP_STAMPS)/reroute.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/reroute.hash $(TOP_ECO_SCRIPTS),$(TOP_ECO_ROUNDS))

$(TOP_STAMPS)/route_eco.done: $(TOP_STAMPS)/route_eco.hash
	$(TOP_ORFS_SIGNOFF) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_route_eco.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_eco ECO_IN_ODB=$(TOP_RESULTS)/5_2_route_fresh.odb \
	    ECO_IN_DRC=$(TOP_REPORTS)/5_route_drc_fresh.rpt ECO_ROUNDS=$(TOP_ECO_ROUNDS)
	$(TOP_ORFS_SIGNOFF) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_raw.odb
	@touch $@

top-route-eco: $(TOP_STAMPS)/route_eco.done

# Timing and electrical ECO on the routed and filled top, as on the core:
# parasitics extracted in a session of their own, SLVT swaps, which keep
# every wire, on the paths under TOP_ECO_SWAP_MARGIN (ps) at SS, then
# register clock pins over TOP_ECO_CLOCK_SLEW (ps) moved to their nearest
# leaf buffer, data nets buffered to TOP_ECO_SLEW_MARGIN (percent) below the
# slew limit, the registers that still miss setup given delay cells ahead
# of their clock pins where TOP_ECO_USEFUL_SKEW is 1 (the paths that they
# launch keeping the margin), and hold repaired to TOP_ECO_HOLD_MARGIN (ps),
# all on the sign-off views of the core. The result is routed afresh where
# TOP_ECO_FULL_REROUTE is 1 (a route of the changed nets alone stopped on
# pins without an access point in every attempt), and the routing ECO's
# rounds then take out what that route left. It reads 5_route_raw.odb and
# writes 5_route.odb.
TOP_TIMING_ECO_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,eco_extract.tcl eco_timing.tcl eco_swaps.tcl \
    eco_electrical.tcl eco_port_hold.tcl eco_skew.tcl eco_nets.tcl route_retry.tcl top_route_eco.tcl \
    timing_summary.tcl)
TOP_ECO_SWAP_MARGIN    ?= 5
TOP_ECO_SLEW_MARGIN    ?= 10
TOP_ECO_CLOCK_SLEW     ?= 60
TOP_ECO_HOLD_MARGIN    ?= 5
TOP_ECO_USEFUL_SKEW    ?= 1
TOP_ECO_FULL_REROUTE   ?= 1
TOP_ECO_SETTINGS        = $(TOP_ECO_SWAP_MARGIN) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_HOLD_MARGIN) \
    $(TOP_ECO_ROUNDS) $(TOP_ECO_USEFUL_SKEW) $(TOP_ECO_FULL_REROUTE)

$(TOP_STAMPS)/timing_eco.hash: $(TOP_STAMPS)/route_eco.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/route_eco.hash $(TOP_TIMING_ECO_SCRIPTS) $(TOP_SIGNOFF_VIEWS),$(TOP_ECO_SETTINGS))

$(TOP_STAMPS)/timing_eco.done: $(TOP_STAMPS)/timing_eco.hash
	@cmp -s $(TOP_ABSTRACT)/snn_core.lef $(TOP_SIGNOFF_ABSTRACT)/snn_core.lef \
	    || { echo "top: the core's LEF differs from the one the top was laid out on"; exit 1; }
	$(TOP_ORFS_SIGNOFF) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_ORFS_SIGNOFF) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_timing_eco \
	    ECO_TAG=top_timing_eco ECO_SETUP_MARGIN=$(TOP_ECO_SWAP_MARGIN)
	$(TOP_ORFS_SIGNOFF) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco_electrical.tcl \
	    RUN_LOG_NAME_STEM=5_4_electrical_eco ECO_TAG=top_electrical_eco ECO_SETUP_MARGIN=$(TOP_ECO_SWAP_MARGIN) \
	    SNN_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) SNN_CLOCK_SLEW_LIMIT=$(TOP_ECO_CLOCK_SLEW) \
	    SNN_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_USEFUL_SKEW=$(TOP_ECO_USEFUL_SKEW) \
	    ECO_FULL_REROUTE=$(TOP_ECO_FULL_REROUTE)
	$(TOP_ORFS_SIGNOFF) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_route_eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_route_eco ECO_IN_ODB=$(TOP_RESULTS)/5_route.odb \
	    ECO_IN_DRC=$(TOP_REPORTS)/5_route_drc_eco.rpt ECO_OUT_ODB=$(TOP_RESULTS)/5_route.odb \
	    ECO_ROUNDS=$(TOP_ECO_ROUNDS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_timing_eco.odb
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_REPORTS)/5_route_drc_timing_eco.rpt
	@touch $@

top-timing-eco: $(TOP_STAMPS)/timing_eco.done

# Port register clocks on the timing ECO's result (kept as
# 5_route_timing_eco.odb by that stage), with parasitics extracted from it.
# Late port registers lift a clock input up their tree and early ones get
# delay cells, towards SNN_PORT_CLOCK_WINDOW (ps) of the mean register
# arrival at SS and FF, with at most TOP_PORT_CLOCK_NET_LIFTS inputs lifted
# onto one net, and branch nets of the tree over
# TOP_PORT_CLOCK_BRANCH_LENGTH (um) that run mostly below the clock layers
# are routed again (top_port_clock.tcl). After a routing ECO and a fresh
# extraction, hold cells on paths under TOP_RECOVERY_SETUP_TARGET (ps) of
# setup slack are removed where their hold paths keep
# TOP_RECOVERY_HOLD_MARGIN (ps) without them, and setup, slew and hold are
# repaired as in the timing ECO (top_port_repair.tcl). The result is judged
# on a fresh extraction, with the port registers counted against the mean
# register arrival as sign-off counts them, and kept only where
# top_closing_choose.tcl finds it better than its input.
TOP_CLOSING_JUDGE = $(TOP_ORFS_SIGNOFF) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_closing_judge.tcl \
    SNN_CLOCK_SLEW_LIMIT=$(TOP_ECO_CLOCK_SLEW) SNN_PORT_SKEW_TOLERANCE=$(TOP_PORT_SKEW_TOLERANCE)

TOP_PORT_CLOCK_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,top_port_clock.tcl top_port_repair.tcl \
    top_port_window.tcl top_closing_extract.tcl top_closing_judge.tcl \
    top_closing_choose.tcl top_port_skew.tcl eco_swaps.tcl eco_skew.tcl eco_port_hold.tcl eco_nets.tcl \
    eco_place.tcl eco_hold_cells.tcl route_retry.tcl eco_route.tcl top_route_eco.tcl timing_summary.tcl)
TOP_PORT_SKEW_TOLERANCE      ?= 30
TOP_RECOVERY_SETUP_TARGET    ?= 0
TOP_RECOVERY_HOLD_MARGIN     ?= 15
TOP_PORT_CLOCK_NET_LIFTS     ?= 2
TOP_PORT_CLOCK_BRANCH_LENGTH ?= 20
TOP_PORT_CLOCK_SETTINGS       = $(TOP_PORT_CLOCK_NET_LIFTS) $(TOP_PORT_CLOCK_BRANCH_LENGTH) $(TOP_ECO_SWAP_MARGIN) \
    $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_CLOCK_SLEW) $(TOP_PORT_SKEW_TOLERANCE) $(TOP_ECO_ROUNDS) \
    $(TOP_RECOVERY_SETUP_TARGET) $(TOP_RECOVERY_HOLD_MARGIN)

TOP_PORT_ROUTE_ECO   = $(TOP_ORFS_SIGNOFF) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_route_eco.tcl \
    ECO_IN_ODB=$(TOP_RESULTS)/5_route.odb ECO_OUT_ODB=$(TOP_RESULTS)/5_route.odb ECO_ROUNDS=$(TOP_ECO_ROUNDS)

$(TOP_STAMPS)/port_clock.hash: $(TOP_STAMPS)/timing_eco.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/timing_eco.hash $(TOP_PORT_CLOCK_SCRIPTS) $(TOP_SIGNOFF_VIEWS),$(TOP_PORT_CLOCK_SETTINGS))

$(TOP_STAMPS)/port_clock.done: $(TOP_STAMPS)/port_clock.hash
	@test -f $(TOP_RESULTS)/5_route_timing_eco.odb -a -f $(TOP_REPORTS)/5_route_drc_timing_eco.rpt \
	    || { echo "top: no result of the timing ECO; run it again"; exit 1; }
	$(TOP_ORFS_SIGNOFF) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_closing_extract.tcl RUN_LOG_NAME_STEM=5_7_port_clock_extract \
	    EXTRACT_ODB=5_route_timing_eco.odb EXTRACT_SPEF=5_route_port_clock.spef
	$(TOP_CLOSING_JUDGE) RUN_LOG_NAME_STEM=5_7_port_clock_judge_in JUDGE_ODB=5_route_timing_eco.odb \
	    JUDGE_SPEF=$(TOP_RESULTS)/5_route_port_clock.spef JUDGE_DRC=$(TOP_REPORTS)/5_route_drc_timing_eco.rpt \
	    JUDGE_OUT=$(TOP_REPORTS)/port_clock_figures_in.txt
	$(TOP_ORFS_SIGNOFF) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_port_clock.tcl \
	    RUN_LOG_NAME_STEM=5_7_port_clock ECO_TAG=top_port_clock PORT_CLOCK_ODB=5_route_timing_eco.odb \
	    PORT_CLOCK_SPEF=5_route_port_clock.spef PORT_CLOCK_DRC=5_route_drc_port_clock.rpt \
	    PORT_CLOCK_NET_LIFTS=$(TOP_PORT_CLOCK_NET_LIFTS) PORT_CLOCK_BRANCH_LENGTH=$(TOP_PORT_CLOCK_BRANCH_LENGTH) \
	    SNN_PORT_SKEW_TOLERANCE=$(TOP_PORT_SKEW_TOLERANCE) SNN_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)
	$(TOP_PORT_ROUTE_ECO) RUN_LOG_NAME_STEM=5_7_port_clock_route_eco ECO_IN_DRC=$(TOP_REPORTS)/5_route_drc_port_clock.rpt
	$(TOP_ORFS_SIGNOFF) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_closing_extract.tcl RUN_LOG_NAME_STEM=5_7_port_repair_extract \
	    EXTRACT_ODB=5_route.odb EXTRACT_SPEF=5_route_port_repair.spef
	$(TOP_ORFS_SIGNOFF) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_port_repair.tcl \
	    RUN_LOG_NAME_STEM=5_7_port_repair ECO_TAG=top_port_repair PORT_REPAIR_ODB=5_route.odb \
	    PORT_REPAIR_SPEF=5_route_port_repair.spef PORT_REPAIR_DRC=5_route_drc_port_repair.rpt \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SWAP_MARGIN) SNN_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	    SNN_CLOCK_SLEW_LIMIT=$(TOP_ECO_CLOCK_SLEW) SNN_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    SNN_PORT_SKEW_TOLERANCE=$(TOP_PORT_SKEW_TOLERANCE) RECOVERY_SETUP_TARGET=$(TOP_RECOVERY_SETUP_TARGET) \
	    RECOVERY_HOLD_MARGIN=$(TOP_RECOVERY_HOLD_MARGIN)
	$(TOP_PORT_ROUTE_ECO) RUN_LOG_NAME_STEM=5_7_port_repair_route_eco ECO_IN_DRC=$(TOP_REPORTS)/5_route_drc_port_repair.rpt
	$(TOP_ORFS_SIGNOFF) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_closing_extract.tcl RUN_LOG_NAME_STEM=5_7_port_clock_extract_out \
	    EXTRACT_ODB=5_route.odb EXTRACT_SPEF=5_route_port_clock_out.spef
	$(TOP_CLOSING_JUDGE) RUN_LOG_NAME_STEM=5_7_port_clock_judge_out JUDGE_ODB=5_route.odb \
	    JUDGE_SPEF=$(TOP_RESULTS)/5_route_port_clock_out.spef JUDGE_DRC=$(TOP_REPORTS)/5_route_drc.rpt \
	    JUDGE_OUT=$(TOP_REPORTS)/port_clock_figures_out.txt
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_port_clock.odb
	@status=0; \
	tclsh $(TOP_SCRIPTS)/top_closing_choose.tcl $(TOP_REPORTS)/port_clock_figures_in.txt \
	    $(TOP_REPORTS)/port_clock_figures_out.txt | tee $(TOP_REPORTS)/port_clock_choice.txt || status=$$?; \
	if [ $$status -eq 3 ]; then \
	    cp $(TOP_RESULTS)/5_route_timing_eco.odb $(TOP_RESULTS)/5_route.odb; \
	    cp $(TOP_REPORTS)/5_route_drc_timing_eco.rpt $(TOP_REPORTS)/5_route_drc.rpt; \
	elif [ $$status -ne 0 ]; then exit 1; fi
	@touch $@

top-port-clock: $(TOP_STAMPS)/port_clock.done

$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/port_clock.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/port_clock.hash $(TOP_FINAL_SCRIPTS),)

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash
	$(TOP_ORFS_SIGNOFF) do-finish
	@touch $@

top-final: $(TOP_STAMPS)/final.done

# The cores' own GDS is merged in, so a new core layout makes a new GDS.
$(TOP_STAMPS)/gds.hash: $(TOP_STAMPS)/final.done top-force
	$(call TOP_HASH,$(TOP_STAMPS)/final.hash $(TOP_CORE_GDS),)

$(TOP_STAMPS)/gds.done: $(TOP_STAMPS)/gds.hash
	$(TOP_ORFS_SIGNOFF) do-gds
	@touch $@

top-gds: $(TOP_STAMPS)/gds.done

# Routed picture for the run records
top-final-image: $(TOP_STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS_SIGNOFF) run RUN_SCRIPT=$(TOP_SCRIPTS)/core_image.tcl \
	    RUN_LOG_NAME_STEM=top_image_final IMAGE_STAGE=6_final IMAGE_ROUTED=1
	convert $(TOP_REPORTS)/6_final.png -resize 800x -colors 64 \
	    $(TOP_ROOT)/runs/snn_array_route.png

# Bump feed points of sign-off's drop analysis, from the floorplan's grid.
# The result is committed as signoff/snn_array.bumps.toml.
.PHONY: top-bumps
top-bumps: $(TOP_STAMPS)/floorplan.done
	TOP_BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_BUMPS_OUT=$(TOP_ROOT)/signoff/snn_array.bumps.toml \
	    $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_bumps.tcl

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
# Constraints of the synthesized netlist, on every landing. The sign-off
# configuration names this netlist and the core views in its files.
top-early: $(TOP_STAMPS)/synth.done
	@test -f $(TOP_ROOT)/signoff/snn_array.toml \
	    || { echo "top: signoff/snn_array.toml does not exist yet"; exit 1; }
	cd $(TOP_ROOT) && signoff run signoff/snn_array.toml -j $(TOP_NUM_CORES) \
	    --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_snn_array

.DEFAULT_GOAL := $(TOP_SAVED_GOAL)
