# ==============================================================================
# eco.mk : stepping B timing ECO rounds with laypnr
# ==============================================================================

ECO_DIR    ?= build/eco
ECO_ROUNDS ?= 0
ECO_LAST    = $(lastword $(ECO_ROUNDS))

ECO_RUN = $(PNR_ENV) SDC_FILE=constraints/rrp_func.sdc RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports \
          $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Round 0 reads stepping A's routed database and the parasitics of its clock
# reports, and changes nothing.
$(ECO_DIR)/round_0.odb: $(PNR_DIR)/final.odb $(PNR_DIR)/reports/clocks_final_slow_func.ok \
                        $(PNR_DIR)/reports/clocks_final_fast_func.ok $(call stamp,eco/eco.tcl) $(PNR_LATE)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	ECO_ROUND=0 ECO_START=$(PNR_DIR)/final.odb ECO_SPEF=$(PNR_DIR)/final \
	    $(ECO_RUN) -log $(ECO_DIR)/logs/round_0.log eco/eco.tcl
	cat $(ECO_DIR)/reports/round_0.rpt

# The last round is stepping B's database.
$(ECO_DIR)/final.odb: $(ECO_DIR)/round_$(ECO_LAST).odb
	for view in odb def v; do cp $(ECO_DIR)/round_$(ECO_LAST).$$view $(ECO_DIR)/final.$$view; done

$(eval $(call gds_rule,$(ECO_DIR)))
$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES), \
    $(eval $(call clock_report,$(ECO_DIR),final,$(corner),$(mode)))))
$(eval $(call handoff_rule,b,$(ECO_DIR),12.7))

$(ECO_DIR)/rrp_routed.png: $(ECO_DIR)/final.odb $(call stamp,flow/routed_image.tcl)
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) RESULTS_DIR=$(ECO_DIR) $(OPENROAD) -exit -no_splash flow/routed_image.tcl

.PHONY: eco eco-route
eco:       $(ECO_DIR)/final.gds $(ECO_DIR)/rrp_routed.png
eco-route: $(ECO_DIR)/final.odb $(call CLOCK_REPORTS,final,$(ECO_DIR))
