# ==============================================================================
# stepping_d.mk : stepping D as a new layout with laypnr
# ==============================================================================

# Stepping D is a new layout of its patched RTL in stepping A's floorplan,
# and every stage times it at 12.7 ns.
D_NETLIST := $(ECO_D_SYN_DIR)/rrp.synth.v
D_PERIOD  := 12.7
D_ENV     := RRP_CLK_PERIOD=$(D_PERIOD)
PLACED_D  := $(D_DIR)/7_detail_place

$(eval $(call pnr_stages,$(D_DIR),$(D_NETLIST),$(D_ENV)))
$(eval $(call gds_rule,$(D_DIR)))
$(foreach stage,8_clock_tree final,$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES), \
    $(eval $(call clock_report,$(D_DIR),$(stage),$(corner),$(mode),$(D_ENV))))))
$(eval $(call handoff_rule,d,$(D_DIR),$(D_PERIOD),$(D_ENV)))

.PHONY: pnr-d-place pnr-d-route pnr-d-gds
pnr-d-place: $(PLACED_D).odb
pnr-d-route: $(FINAL_D).odb $(call CLOCK_REPORTS,final,$(D_DIR))
pnr-d-gds:   $(FINAL_D).gds $(D_DIR)/rrp_routed.png

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Stepping D's placed and routed netlists against its patched RTL
.PHONY: equiv-d
equiv-d: $(ECO_D_SYN_DIR)/rrp.synth.v $(FINAL_D).odb
	@failed=0; \
	for netlist in $(PLACED_D).v $(FINAL_D).v; do \
	    GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/prove.tcl $$netlist \
	        $(ECO_D_SYN_DIR)/stages $(ECO_D_SYN_DIR) $(ECO_D_RTL) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
