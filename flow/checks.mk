# ============================================================================
# checks.mk
# Four-state reset and scan shift simulations
# ============================================================================

CHECKS := build/checks

.PHONY: check-reset-x test-check-reset-x check-scan-core test-check-scan-core

# A bad case must make its check fail, and with the named finding, so that
# a compile error or a missing file cannot stand in for the detection.
# $(1) log, $(2) finding (extended regex, no commas), $(3) command
define expect_failure
if $(3) >$(1) 2>&1; then cat $(1); echo "$@: the bad case passed"; exit 1; fi; \
cat $(1); \
grep -qE '$(2)' $(1) || { echo "$@: the bad case failed without '$(2)'"; exit 1; }; \
echo "$@: $(notdir $(basename $(1))) failed as expected"
endef

# $(1) original, $(2) bad copy
define changed
if cmp -s $(1) $(2); then echo "$@: the edit left $(2) unchanged"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
RESET_BAD := $(CHECKS)/reset_xcheck_bad

check-reset-x:
	scripts/reset_xcheck.sh --out $(CHECKS)/reset_xcheck

# Each level gets a copy of one RTL unit in which a control register has
# lost its reset: the output FIFO count of spike_packer in the core, and
# bvalid of axi_lite_slave at the top.
test-check-reset-x:
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	sed "s/count_q     <= '0;/count_q     <= count_q;/" rtl/core/spike_packer.sv >$(RESET_BAD)/spike_packer.sv
	@$(call changed,rtl/core/spike_packer.sv,$(RESET_BAD)/spike_packer.sv)
	sed "/s_axi_bvalid  <= 1'b0;/d" rtl/top/axi_lite_slave.sv >$(RESET_BAD)/axi_lite_slave.sv
	@$(call changed,rtl/top/axi_lite_slave.sv,$(RESET_BAD)/axi_lite_slave.sv)
	@$(call expect_failure,$(RESET_BAD)/core_count_reset.log,core .*spk_valid is x, \
	    scripts/reset_xcheck.sh --out $(RESET_BAD)/run \
	    --replace rtl/core/spike_packer.sv=$(RESET_BAD)/spike_packer.sv core)
	@$(call expect_failure,$(RESET_BAD)/array_bvalid_reset.log,array .*s_axi_bvalid is x, \
	    scripts/reset_xcheck.sh --out $(RESET_BAD)/run \
	    --replace rtl/top/axi_lite_slave.sv=$(RESET_BAD)/axi_lite_slave.sv array)

# ----------------------------------------------------------------------------
# Scan shift simulation of the core
# ----------------------------------------------------------------------------
# The placed database serves until the final one exists.
SCAN_ODB ?= $(CORE_RESULTS)/3_place.odb
SCAN_BAD := $(CHECKS)/scan_shift_bad

check-scan-core:
	scripts/scan_shift.sh --odb $(SCAN_ODB) --out $(CHECKS)/scan_shift

# Three bad netlists: the SI nets of two scan flops swapped, which the trace
# must refuse, and the SE pin of one scan flop or of one clock gate tied low,
# which the shift must show.
test-check-scan-core:
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	scripts/scan_shift.sh --odb $(SCAN_ODB) --out $(SCAN_BAD)/netlist --netlist-only
	awk -f tests/cases/scan_shift/si_swap.awk $(SCAN_BAD)/netlist/netlist.v $(SCAN_BAD)/netlist/netlist.v \
	    >$(SCAN_BAD)/si_swap.v
	awk -v cell='^SDFH' -v pin=SE -f tests/cases/scan_shift/tie_low.awk $(SCAN_BAD)/netlist/netlist.v \
	    >$(SCAN_BAD)/flop_se_low.v
	awk -v cell='^ICG' -v pin=SE -f tests/cases/scan_shift/tie_low.awk $(SCAN_BAD)/netlist/netlist.v \
	    >$(SCAN_BAD)/gate_se_low.v
	@for name in si_swap flop_se_low gate_se_low; do \
	    $(call changed,$(SCAN_BAD)/netlist/netlist.v,$(SCAN_BAD)/$$name.v); \
	done
	@$(call expect_failure,$(SCAN_BAD)/si_swap.log,FAIL chain [01] (starts at|runs in a loop)|on no chain, \
	    scripts/scan_shift.sh --netlist $(SCAN_BAD)/si_swap.v --out $(SCAN_BAD)/si_swap)
	@$(call expect_failure,$(SCAN_BAD)/gate_se_low.log,SCAN FAIL gate , \
	    scripts/scan_shift.sh --netlist $(SCAN_BAD)/gate_se_low.v --out $(SCAN_BAD)/gate_se_low)
	@$(call expect_failure,$(SCAN_BAD)/flop_se_low.log,SCAN FAIL chain [01]: before edge, \
	    scripts/scan_shift.sh --netlist $(SCAN_BAD)/flop_se_low.v --out $(SCAN_BAD)/flop_se_low)
