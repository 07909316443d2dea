# ============================================================================
# own_checks.mk
# Checks of the targets that sign-off does not measure
# ============================================================================

OWN_CHECKS      := build/own_checks
OWN_BAD         := $(OWN_CHECKS)/tests
OWN_SCRIPTS     := scripts/own_checks
OWN_TOP_RESULTS := build/flow/snn_array/results/asap7/snn_array/base
OWN_OPENROAD     = $(OPENROAD) -no_init -no_splash -threads 4 -exit

# The routed databases and the full sign-off runs of both levels. Until the
# top is routed, CHECK_TOP_ODB can name its placed database, and the checks
# that need the routed top then fail on what it lacks.
CHECK_CORE_ODB     ?= $(CORE_RESULTS)/6_final.odb
CHECK_CORE_SPEF    ?= $(basename $(CHECK_CORE_ODB)).spef
CHECK_CORE_LOG     ?= $(CORE_LOGS)/6_report.log
CHECK_TOP_ODB      ?= $(OWN_TOP_RESULTS)/6_final.odb
CHECK_TOP_SPEF     ?= $(basename $(CHECK_TOP_ODB)).spef
CHECK_CORE_SIGNOFF ?= build/signoff/snn_core
CHECK_TOP_SIGNOFF  ?= build/signoff/snn_array

# The utilization is held to its freeze target unless this is 0.
UTILIZATION_FREEZE ?= 1

OWN_TARGETS := check-utilization check-vt-mix check-clock-tree check-pins-macros \
    check-spine-latency check-port-registers check-ir-sum

.PHONY: check-own test-check-own $(OWN_TARGETS) $(addprefix test-,$(OWN_TARGETS))

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# The lines of a check that reach the terminal from an OpenROAD run
OWN_LINES := ^(PASS|FAIL|cell_figures:|clock_tree:|pins_macros:|bad_database:)

# $(1) log, $(2) OpenROAD command. The tool's output goes to the log, and
# the check's own lines to the terminal, with the error when it stops.
define own_run
@mkdir -p $(dir $(1))
@if $(2) >$(1) 2>&1; then status=0; else status=$$?; fi; \
grep -E '$(OWN_LINES)' $(1) || true; \
if [ $$status -ne 0 ]; then \
    reason=$$(grep -E '^(Error|\[ERROR|[a-z_]+: FAIL)' $(1) | tail -n 1 || true); \
    echo "$@: FAIL in $(notdir $(basename $(1)))$${reason:+, $$reason} (log $(1))"; \
    exit 1; \
fi
endef

# $(1) ORFS command of the level, $(2) output. Each level's own flow names
# its slow and fast libraries.
define own_libraries
@mkdir -p $(dir $(2))
@$(1) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR \
    | sed -E 's/^([A-Z0-9_]+): ?(.*)$$/set config(\1) {\2}/' >$(2)
@test $$(grep -c '^set config' $(2)) -eq 3 || { echo "$@: FAIL the libraries in $(2) could not be read"; exit 1; }
endef

# $(1) OpenROAD command, $(2) log. The same for a bad case, whose check's
# own lines then reach the log of expect_failure.
own_quiet = ( if $(1) >$(2) 2>&1; then status=0; else status=$$?; fi; grep -E '$(OWN_LINES)' $(2) || true; exit $$status )

# $(1) database, $(2) figures
own_cells = CHECK_ODB=$(1) CHECK_FIGURES=$(2) $(OWN_OPENROAD) $(OWN_SCRIPTS)/cell_figures.tcl

# $(1) level, $(2) database, $(3) parasitics, $(4) constraints, $(5) folder
# of the libraries and the core figures
own_clock = CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_SPEF=$(3) CHECK_SDC=$(4) \
    CHECK_LIBS=$(5)/$(1)_libraries.tcl CHECK_RC=flow/scripts/$(1)_rc.tcl \
    CHECK_FIGURES=$(5)/clock_core.txt CHECK_CORE_FIGURES=$(5)/clock_core.txt \
    $(OWN_OPENROAD) $(OWN_SCRIPTS)/clock_tree.tcl

# $(1) database, $(2) case, $(3) copy
own_bad_database = BAD_SOURCE=$(1) BAD_CASE=$(2) BAD_ODB=$(3) $(OWN_OPENROAD) $(OWN_SCRIPTS)/bad_database.tcl

# ----------------------------------------------------------------------------
# Utilization of the routed core
# ----------------------------------------------------------------------------
check-utilization:
	$(call own_run,$(OWN_CHECKS)/cells_core.log,$(call own_cells,$(CHECK_CORE_ODB),$(OWN_CHECKS)/cells_core.txt))
	@$(PYTHON) $(OWN_SCRIPTS)/utilization.py --figures $(OWN_CHECKS)/cells_core.txt \
	    --log $(CHECK_CORE_LOG) --freeze $(UTILIZATION_FREEZE)

# The core with 75% of its area in cells must fail the 65% ceiling, and
# disagree with the figure that its final stage printed.
test-check-utilization:
	$(call own_run,$(OWN_BAD)/crowded.log,$(call own_bad_database,$(CHECK_CORE_ODB),crowded,$(OWN_BAD)/crowded.odb))
	$(call own_run,$(OWN_BAD)/cells_crowded.log,$(call own_cells,$(OWN_BAD)/crowded.odb,$(OWN_BAD)/cells_crowded.txt))
	@$(call expect_failure,$(OWN_BAD)/utilization_crowded.log,^FAIL utilization: 7[0-9]\., \
	    $(PYTHON) $(OWN_SCRIPTS)/utilization.py --figures $(OWN_BAD)/cells_crowded.txt \
	    --log $(CHECK_CORE_LOG) --freeze 0)
	@grep -q '^FAIL hooks:' $(OWN_BAD)/utilization_crowded.log || { echo "$@: no 'hooks' failure"; exit 1; }

# ----------------------------------------------------------------------------
# Threshold voltage mix of both levels
# ----------------------------------------------------------------------------
check-vt-mix:
	$(call own_run,$(OWN_CHECKS)/cells_core.log,$(call own_cells,$(CHECK_CORE_ODB),$(OWN_CHECKS)/cells_core.txt))
	$(call own_run,$(OWN_CHECKS)/cells_top.log,$(call own_cells,$(CHECK_TOP_ODB),$(OWN_CHECKS)/cells_top.txt))
	@$(PYTHON) $(OWN_SCRIPTS)/vt_mix.py --core $(OWN_CHECKS)/cells_core.txt --top $(OWN_CHECKS)/cells_top.txt

# A core with 40% of its cells swapped to SLVT must fail at the core level.
# The placed top stands for the top, whose share this case leaves alone.
test-check-vt-mix:
	$(call own_run,$(OWN_BAD)/slvt.log,$(call own_bad_database,$(CHECK_CORE_ODB),slvt,$(OWN_BAD)/slvt.odb))
	$(call own_run,$(OWN_BAD)/cells_slvt.log,$(call own_cells,$(OWN_BAD)/slvt.odb,$(OWN_BAD)/cells_slvt.txt))
	$(call own_run,$(OWN_BAD)/cells_top.log,$(call own_cells,$(OWN_TOP_RESULTS)/3_place.odb,$(OWN_BAD)/cells_top.txt))
	@$(call expect_failure,$(OWN_BAD)/vt_mix_slvt.log,^FAIL slvt core: , \
	    $(PYTHON) $(OWN_SCRIPTS)/vt_mix.py --core $(OWN_BAD)/cells_slvt.txt --top $(OWN_BAD)/cells_top.txt)

# ----------------------------------------------------------------------------
# Clock insertion and skew of both levels
# ----------------------------------------------------------------------------
# The core runs first, because the top places the core's figure behind each
# core's clock pin.
OWN_CORE_CLOCK = $(call own_clock,core,$(CHECK_CORE_ODB),$(CHECK_CORE_SPEF),constraints/snn_core_func.sdc,$(1))
OWN_TOP_CLOCK  = $(call own_clock,top,$(CHECK_TOP_ODB),$(CHECK_TOP_SPEF),$(2),$(1))

check-clock-tree:
	$(call own_libraries,$(CORE_ORFS_LAYOUT),$(OWN_CHECKS)/core_libraries.tcl)
	$(call own_libraries,$(TOP_ORFS),$(OWN_CHECKS)/top_libraries.tcl)
	$(call own_run,$(OWN_CHECKS)/clock_core.log,$(call OWN_CORE_CLOCK,$(OWN_CHECKS)))
	$(call own_run,$(OWN_CHECKS)/clock_top.log,$(call OWN_TOP_CLOCK,$(OWN_CHECKS),constraints/snn_array_func.sdc))
	@echo "$@: PASS $$(sed -n 's/^clock_tree: PASS //p' $(OWN_CHECKS)/clock_core.log $(OWN_CHECKS)/clock_top.log | paste -sd ';')"

# The placed core has no tree, and a top whose aclk arrives 100 ps late
# misses the crossing rule.
test-check-clock-tree:
	$(call own_libraries,$(CORE_ORFS_LAYOUT),$(OWN_BAD)/core_libraries.tcl)
	$(call own_libraries,$(TOP_ORFS),$(OWN_BAD)/top_libraries.tcl)
	@$(call expect_failure,$(OWN_BAD)/clock_placed_core.log,^FAIL tree: no clock tree for clk, \
	    $(call own_quiet,$(call own_clock,core,$(CORE_RESULTS)/3_place.odb,,constraints/snn_core_func.sdc,$(OWN_BAD)),$(OWN_BAD)/clock_placed_core.tool.log))
	$(call own_run,$(OWN_BAD)/clock_core.log,$(call OWN_CORE_CLOCK,$(OWN_BAD)))
	{ cat constraints/snn_array_func.sdc; echo 'set_clock_latency -source 100 [get_clocks aclk]'; } \
	    >$(OWN_BAD)/aclk_late.sdc
	@$(call expect_failure,$(OWN_BAD)/clock_aclk_late.log,^FAIL crossing: , \
	    $(call own_quiet,$(call OWN_TOP_CLOCK,$(OWN_BAD),$(OWN_BAD)/aclk_late.sdc),$(OWN_BAD)/clock_aclk_late.tool.log))

# ----------------------------------------------------------------------------
# Scan enable tree of both levels
# ----------------------------------------------------------------------------
# Figures for the integration notes. Sign-off judges the slack.
own_scan_en = CHECK_ODB=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(3) CHECK_LIBS=$(4) \
    $(OWN_OPENROAD) $(OWN_SCRIPTS)/scan_en_tree.tcl

.PHONY: report-scan-en
report-scan-en:
	$(call own_libraries,$(CORE_ORFS_LAYOUT),$(OWN_CHECKS)/core_libraries.tcl)
	$(call own_libraries,$(TOP_ORFS),$(OWN_CHECKS)/top_libraries.tcl)
	@$(call own_scan_en,$(CHECK_CORE_ODB),$(CHECK_CORE_SPEF),constraints/snn_core_shift.sdc,$(OWN_CHECKS)/core_libraries.tcl) \
	    >$(OWN_CHECKS)/scan_en_core.log 2>&1 || { tail -5 $(OWN_CHECKS)/scan_en_core.log; exit 1; }
	@sed -n 's/^scan_en_tree: /core: /p' $(OWN_CHECKS)/scan_en_core.log
	@$(call own_scan_en,$(CHECK_TOP_ODB),$(CHECK_TOP_SPEF),constraints/snn_array_shift.sdc,$(OWN_CHECKS)/top_libraries.tcl) \
	    >$(OWN_CHECKS)/scan_en_top.log 2>&1 || { tail -5 $(OWN_CHECKS)/scan_en_top.log; exit 1; }
	@sed -n 's/^scan_en_tree: /top: /p' $(OWN_CHECKS)/scan_en_top.log

# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------
check-pins-macros:
	$(call own_run,$(OWN_CHECKS)/pins_macros.log,CHECK_ODB=$(CHECK_TOP_ODB) \
	    $(OWN_OPENROAD) $(OWN_SCRIPTS)/pins_macros.tcl)
	@echo "$@: PASS $$(sed -n 's/^pins_macros: PASS //p' $(OWN_CHECKS)/pins_macros.log)"

# One core unmirrored, one freed, a row lowered into a wide channel, an
# event port on the north end and the keep-out open on M3 must each fail.
# The faults are made in the placed top, which holds the whole floorplan.
test-check-pins-macros:
	$(call own_run,$(OWN_BAD)/floorplan.log,$(call own_bad_database,$(OWN_TOP_RESULTS)/3_place.odb,floorplan,$(OWN_BAD)/floorplan.odb))
	@$(call expect_failure,$(OWN_BAD)/pins_macros_bad.log,^FAIL orientation: , \
	    $(call own_quiet,CHECK_ODB=$(OWN_BAD)/floorplan.odb $(OWN_OPENROAD) $(OWN_SCRIPTS)/pins_macros.tcl,$(OWN_BAD)/pins_macros_bad.tool.log))
	@for fault in status channels ports keepout; do \
	    grep -q "^FAIL $$fault:" $(OWN_BAD)/pins_macros_bad.log || { echo "$@: no '$$fault' failure"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Spine latency
# ----------------------------------------------------------------------------
check-spine-latency:
	@$(PYTHON) $(OWN_SCRIPTS)/spine_latency.py --out $(OWN_CHECKS)/spine_latency --jobs 4

# The valid bits of row 4 registered once more make cores 6 and 7 a cycle
# late, which the probe must see even where the RTL assertion fires first.
# A register between the port and the ingress, moving whenever
# evt_in_ready is high, keeps the handshake intact but makes every packet
# a cycle late from evt_in. S0 to the cores stays at five cycles, so only
# the port rule can see it.
test-check-spine-latency:
	@mkdir -p $(OWN_BAD)
	sed 's/^        assign core_evt_valid\[2 \* r +: 2\] = valid;/        if (r == 3) begin : g_late always @(posedge clk) core_evt_valid[2 * r +: 2] <= valid; end else begin : g_now always @* core_evt_valid[2 * r +: 2] = valid; end/' \
	    rtl/top/spine_broadcast.sv >$(OWN_BAD)/spine_broadcast.sv
	@$(call changed,rtl/top/spine_broadcast.sv,$(OWN_BAD)/spine_broadcast.sv)
	@$(call expect_failure,$(OWN_BAD)/spine_late_row.log,^FAIL spine latency: .*u_core_6 6, \
	    $(PYTHON) $(OWN_SCRIPTS)/spine_latency.py --out $(OWN_BAD)/spine_latency --jobs 4 \
	    --replace rtl/top/spine_broadcast.sv=$(OWN_BAD)/spine_broadcast.sv)
	sed -e 's/^        \.evt_in_valid     (evt_in_valid),/        .evt_in_valid     (late_valid),/' \
	    -e 's/^        \.evt_in_data      (evt_in_data),/        .evt_in_data      (late_data),/' \
	    -e 's/^    event_ingress u_ingress (/    logic late_valid; logic [303:0] late_data;\n    always_ff @(posedge clk) if (evt_in_ready | reset_south) late_valid <= evt_in_valid \& ~reset_south;\n    always_ff @(posedge clk) if (evt_in_ready) late_data <= evt_in_data;\n&/' \
	    rtl/top/snn_array.sv >$(OWN_BAD)/snn_array_late.sv
	@$(call changed,rtl/top/snn_array.sv,$(OWN_BAD)/snn_array_late.sv)
	@test $$(grep -c 'late_valid\|late_data' $(OWN_BAD)/snn_array_late.sv) -eq 5 \
	    || { echo "$@: the port does not pass the late register in $(OWN_BAD)/snn_array_late.sv"; exit 1; }
	@$(call expect_failure,$(OWN_BAD)/spine_late_port.log,^FAIL port latency: .*u_core_0 6, \
	    $(PYTHON) $(OWN_SCRIPTS)/spine_latency.py --out $(OWN_BAD)/spine_latency --jobs 4 \
	    --replace rtl/top/snn_array.sv=$(OWN_BAD)/snn_array_late.sv)
	@grep -q '^PASS spine latency: ' $(OWN_BAD)/spine_late_port.log \
	    || { echo "$@: the late port register also moved the count from S0"; exit 1; }

# ----------------------------------------------------------------------------
# Port registers of the top
# ----------------------------------------------------------------------------
check-port-registers:
	@$(PYTHON) scripts/port_registers.py --out $(OWN_CHECKS)/port_registers

# The port valid in the enable of the skid entry's gate, spk_out_ready through
# a gate ahead of its flop and a gate after the awready flop must each fail.
test-check-port-registers:
	@mkdir -p $(OWN_BAD)
	sed 's/\.enable  (skid_catch),/.enable  (skid_catch \& evt_in_valid),/' \
	    rtl/top/event_ingress.sv >$(OWN_BAD)/event_ingress.sv
	sed 's/ready_seen <= spk_out_ready;/ready_seen <= spk_out_ready \& spk_out_valid;/' \
	    rtl/top/spike_merge.sv >$(OWN_BAD)/spike_merge.sv
	sed 's/assign s_axi_awready = write_ready;/assign s_axi_awready = write_ready \& ~core_in_reset;/' \
	    rtl/top/axi_lite_slave.sv >$(OWN_BAD)/axi_lite_slave.sv
	@for unit in event_ingress spike_merge axi_lite_slave; do \
	    $(call changed,rtl/top/$$unit.sv,$(OWN_BAD)/$$unit.sv); \
	done
	@$(call expect_failure,$(OWN_BAD)/port_registers_bad.log,^FAIL gate enables: .*u_ingress\.u_skid_gate, \
	    $(PYTHON) scripts/port_registers.py --out $(OWN_BAD)/port_registers \
	    --replace rtl/top/event_ingress.sv=$(OWN_BAD)/event_ingress.sv \
	    --replace rtl/top/spike_merge.sv=$(OWN_BAD)/spike_merge.sv \
	    --replace rtl/top/axi_lite_slave.sv=$(OWN_BAD)/axi_lite_slave.sv)
	@grep -qE '^FAIL inputs: .*spk_out_ready -> ' $(OWN_BAD)/port_registers_bad.log \
	    || { echo "$@: no 'inputs' failure for spk_out_ready"; exit 1; }
	@grep -qE '^FAIL outputs: .*s_axi_awready driven by ' $(OWN_BAD)/port_registers_bad.log \
	    || { echo "$@: no 'outputs' failure for s_axi_awready"; exit 1; }

# ----------------------------------------------------------------------------
# Static IR drop of both levels
# ----------------------------------------------------------------------------
check-ir-sum:
	@$(PYTHON) $(OWN_SCRIPTS)/ir_sum.py --core $(CHECK_CORE_SIGNOFF) --top $(CHECK_TOP_SIGNOFF)

# A top report with 2.3% on each rail must fail the sum, and one without the
# ir check must fail for the missing figure.
test-check-ir-sum:
	$(PYTHON) $(OWN_SCRIPTS)/bad_report.py $(CHECK_CORE_SIGNOFF) $(OWN_BAD)/ir_high --name snn_array --drop 2.3
	$(PYTHON) $(OWN_SCRIPTS)/bad_report.py $(CHECK_CORE_SIGNOFF) $(OWN_BAD)/ir_missing --name snn_array --no-ir
	@$(call expect_failure,$(OWN_BAD)/ir_high.log,^FAIL ir VDD: .*= 2\.6, \
	    $(PYTHON) $(OWN_SCRIPTS)/ir_sum.py --core $(CHECK_CORE_SIGNOFF) --top $(OWN_BAD)/ir_high)
	@$(call expect_failure,$(OWN_BAD)/ir_missing.log,has no ir check, \
	    $(PYTHON) $(OWN_SCRIPTS)/ir_sum.py --core $(CHECK_CORE_SIGNOFF) --top $(OWN_BAD)/ir_missing)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs whatever the others gave, and the summary names those
# that failed.
check-own test-check-own:
	@failed=""; \
	for target in $(if $(filter test-%,$@),$(addprefix test-,$(OWN_TARGETS)),$(OWN_TARGETS)); do \
	    echo "==== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL$$failed"; exit 1; fi; \
	echo "$@: PASS"
