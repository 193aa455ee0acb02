# ==============================================================================
# derivative.mk : derivative E from stepping D's netlist with laypnr
# ==============================================================================

# Derivative E is a new layout of stepping D's synthesized netlist in the
# compact outline. Its settings file changes the floorplan settings, and every
# stage times it at 12.7 ns.
E_DIR      ?= build/pnr_e
E_NETLIST  := $(ECO_D_SYN_DIR)/rrp.synth.v
E_SETTINGS := flow/settings_e.tcl
E_PERIOD   := 12.7
E_ENV      := FLOW_SETTINGS=$(E_SETTINGS) RRP_CLK_PERIOD=$(E_PERIOD)
FINAL_E    := $(E_DIR)/final
PLACED_E   := $(E_DIR)/7_detail_place

$(eval $(call pnr_stages,$(E_DIR),$(E_NETLIST),$(E_ENV),$(E_SETTINGS)))

# The stitching stage places the derivative's spare clusters first.
$(E_DIR)/5_scan_stitch.odb: $(call stamp,flow/spares.tcl)
$(eval $(call gds_rule,$(E_DIR)))
$(foreach stage,8_clock_tree final,$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES), \
    $(eval $(call clock_report,$(E_DIR),$(stage),$(corner),$(mode),$(E_ENV))))))
$(eval $(call handoff_rule,e,$(E_DIR),$(E_PERIOD),$(E_ENV),$(E_SETTINGS)))

.PHONY: pnr-e-floorplan pnr-e-global-place pnr-e-place pnr-e-image pnr-e-cts pnr-e-route pnr-e-gds
pnr-e-floorplan:    $(E_DIR)/3_scan_replace.odb
pnr-e-global-place: $(E_DIR)/4_global_place.odb
pnr-e-place:        $(PLACED_E).odb
pnr-e-image:        $(E_DIR)/rrp_placed.png
pnr-e-cts:          $(E_DIR)/8_clock_tree.odb $(call CLOCK_REPORTS,8_clock_tree,$(E_DIR))
pnr-e-route:        $(FINAL_E).odb $(call CLOCK_REPORTS,final,$(E_DIR))
pnr-e-gds:          $(FINAL_E).gds $(E_DIR)/rrp_routed.png

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Derivative E's placed and routed netlists against stepping D's patched RTL
.PHONY: equiv-e
equiv-e: $(ECO_D_SYN_DIR)/rrp.synth.v $(FINAL_E).odb
	@failed=0; \
	for netlist in $(PLACED_E).v $(FINAL_E).v; do \
	    SPARE_PREFIX=spare_ GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/prove.tcl $$netlist \
	        $(ECO_D_SYN_DIR)/stages $(ECO_D_SYN_DIR) $(ECO_D_RTL) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The spare check of the proof on the routed netlist and on three wrong copies
.PHONY: equiv-e-spare-cases
equiv-e-spare-cases: $(FINAL_E).odb
	$(TCLSH) tools/eqcheck/spare_cases.tcl $(FINAL_E).v spare_ $(E_DIR)/spare_cases

# ------------------------------------------------------------------------------
# Congestion map
# ------------------------------------------------------------------------------

# OpenROAD draws the heat map only with its GUI running, off screen here. The
# picture fails the rule if it is not written.
$(E_DIR)/rrp_congestion.png: $(E_DIR)/8_clock_tree.odb $(call stamp,flow/congestion_map.tcl)
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(call pnr_env,$(E_DIR),$(E_NETLIST),$(E_ENV)) \
	    $(SLOTS) $(PNR_THREADS) $(OPENROAD) -gui -no_splash -threads $(PNR_THREADS) flow/congestion_map.tcl > $(E_DIR)/logs/congestion_map.log 2>&1
	grep -A9 "Final congestion report" $(E_DIR)/logs/congestion_map.log
	test -s $@

.PHONY: pnr-e-congestion
pnr-e-congestion: $(E_DIR)/rrp_congestion.png
