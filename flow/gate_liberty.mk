# ============================================================================
# gate_liberty.mk
# Kit Liberty with the clock gate arc mended
# ============================================================================

GATE_LIBERTY := build/liberty

# The flow's own lists at each corner, with the SRAMs' typical views
GATE_ORFS = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) MAKEOVERRIDES= \
    DESIGN_CONFIG=$(CURDIR)/flow/snn_core/config.mk

# The kit's clock gates give their falling output arc a condition that
# disables the default arc, so a gate held open (scan enable high) passes
# no rising edge. Sign-off times a copy without that condition, and so do
# flat timing and the CI sessions.
GATE_WHEN = when : "(ENA) + (!ENA \* SE)"
GATE_ARC  = /combinational_fall;/{n;s/^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$$//}

GATE_LIST_SS := WC_NLDM_LIB_FILES
GATE_LIST_TT := TC_NLDM_LIB_FILES
GATE_LIST_FF := BC_NLDM_LIB_FILES

$(GATE_LIBERTY)/%.list: FORCE
	@mkdir -p $(GATE_LIBERTY)/$*
	@libs="$$($(GATE_ORFS) print-$(GATE_LIST_$*) print-ADDITIONAL_LIBS | sed -E 's/^[A-Z_]+: ?//')"; \
	test $$(echo $$libs | wc -w) -gt 2 || { echo "gate-liberty: no $* libraries from ORFS"; exit 1; }; \
	mended=0; \
	for lib in $$libs; do \
	    copy=$(GATE_LIBERTY)/$*/$$(basename $$lib); \
	    if [[ $$lib == *.lib ]] && grep -q '$(GATE_WHEN)' $$lib; then \
	        sed -E '$(GATE_ARC)' $$lib >$$copy.new; \
	        ! grep -A1 'combinational_fall;' $$copy.new | grep -q '$(GATE_WHEN)' \
	            || { echo "gate-liberty: $$lib not mended" >&2; exit 1; }; \
	        mv $$copy.new $$copy; \
	        mended=$$((mended + 1)); \
	        echo $(CURDIR)/$$copy; \
	    else \
	        echo $$lib; \
	    fi; \
	done >$@.new; \
	test $$mended -gt 0 || { echo "gate-liberty: no $* library holds the clock gate"; exit 1; }; \
	mv $@.new $@
