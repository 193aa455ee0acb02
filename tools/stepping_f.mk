# ==============================================================================
# stepping_f.mk : stepping F as a new layout with laypnr
# ==============================================================================

# Stepping F is a new layout of its patched RTL with derivative E's settings:
# its outline, floorplan, grid, pins and spare grid, at 12.7 ns in every
# stage. Its clock reports and views take E's settings as well, so the reset
# arcs are timed on both edges as for E.
ECO_F_SYN_DIR ?= $(ECO_F_DIR)/syn
F_NETLIST     := $(ECO_F_SYN_DIR)/rrp.synth.v
PLACED_F      := $(F_DIR)/7_detail_place

$(eval $(call pnr_stages,$(F_DIR),$(F_NETLIST),$(E_ENV),$(E_SETTINGS)))

$(F_DIR)/5_scan_stitch.odb: $(call stamp,flow/spares.tcl)
$(eval $(call gds_rule,$(F_DIR)))
$(foreach stage,8_clock_tree final,$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES), \
    $(eval $(call clock_report,$(F_DIR),$(stage),$(corner),$(mode),$(E_ENV))))))
$(eval $(call handoff_rule,f,$(F_DIR),$(E_PERIOD),$(E_ENV),$(E_SETTINGS)))

.PHONY: pnr-f-place pnr-f-route pnr-f-gds
pnr-f-place: $(PLACED_F).odb
pnr-f-route: $(FINAL_F).odb $(call CLOCK_REPORTS,final,$(F_DIR))
pnr-f-gds:   $(FINAL_F).gds $(F_DIR)/rrp_routed.png
