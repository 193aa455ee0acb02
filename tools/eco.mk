# ==============================================================================
# eco.mk : timing ECO rounds of steppings B and C with laypnr
# ==============================================================================

ECO_DIR      ?= build/eco
ECO_C_DIR    ?= build/eco_c
ECO_ROUNDS   ?= 0
ECO_C_ROUNDS ?= 0 1 2
ECO_LAST      = $(lastword $(ECO_ROUNDS))
ECO_C_LAST    = $(lastword $(ECO_C_ROUNDS))
ECO_BASE      = $(ECO_DIR)/base_cells.txt

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# $(call eco_round,FOLDER,ROUND,START,PERIOD,EDIT_DIR,TOUCHED,MORE_ENV)
# A round reads START.odb with the parasitics that the clock reports of START
# extracted, and sources EDIT_DIR/round_ROUND.tcl if it exists. A round
# without edits writes its record only, and its views are copies of the
# start's. TOUCHED is the list of instances that the rounds before touched.
define eco_round
$(1)/round_$(2).odb: $(strip $(3)).odb $(dir $(strip $(3)))reports/clocks_$(notdir $(strip $(3)))_slow_func.ok \
                     $(dir $(strip $(3)))reports/clocks_$(notdir $(strip $(3)))_fast_func.ok \
                     $(call stamp,eco/eco.tcl $(wildcard $(5)/round_$(2).tcl)) $(PNR_LATE) \
                     $(if $(wildcard $(5)/round_$(2).tcl),$(call stamp,$(wildcard tools/hooks/eco/*.tcl)))
	@mkdir -p $(1)/logs $(1)/reports
	ECO_ROUND=$(2) ECO_START=$(strip $(3)).odb ECO_SPEF=$(strip $(3)) ECO_PERIOD=$(strip $(4)) ECO_EDITS=$(wildcard $(5)/round_$(2).tcl) \
	    ECO_TOUCHED=$(strip $(6)) ECO_BASE=$(ECO_BASE) $(strip $(7)) \
	    $(PNR_ENV) SDC_FILE=constraints/rrp_func.sdc RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports \
	    $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(1)/logs/round_$(2).log eco/eco.tcl
	$(if $(wildcard $(5)/round_$(2).tcl),,for view in odb def v; do cp $(strip $(3)).$$$$view $(1)/round_$(2).$$$$view; done)
	cat $(1)/reports/round_$(2).rpt
endef

# $(call eco_timing,FOLDER,ROUND,START,PERIOD)
# Setup and hold of the start and of the round, from one session for each
# corner and mode, each on its own extraction.
define eco_timing
$(1)/reports/round_$(2)_timing.rpt: $(foreach corner,slow fast,$(foreach mode,func shift, \
                                        $(dir $(strip $(3)))reports/clocks_$(notdir $(strip $(3)))_$(corner)_$(mode).ok \
                                        $(1)/reports/clocks_round_$(2)_$(corner)_$(mode).ok)) scripts/eco_timing.py
	python3 scripts/eco_timing.py --period $(strip $(4)) --before $(dir $(strip $(3)))reports/clocks_$(notdir $(strip $(3))) \
	    --after $(1)/reports/clocks_round_$(2) --output $$@
endef

# Stepping B: round 0 reads stepping A's routed database and writes the base
# list of the 4 % bound. Stepping B has no edits.
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(ECO_DIR),$(round), \
    $(if $(filter 0,$(round)),$(PNR_DIR)/final,$(ECO_DIR)/round_$(word $(round),$(ECO_ROUNDS))),12.7,eco/b, \
    $(if $(filter 0,$(round)),,$(ECO_DIR)/round_$(word $(round),$(ECO_ROUNDS))_touched.txt), \
    $(if $(filter 0,$(round)),ECO_WRITE_BASE=1))))

# Stepping C: round 0 reads stepping B's routed database, and each later
# round the one before.
$(foreach round,$(ECO_C_ROUNDS),$(eval $(call eco_round,$(ECO_C_DIR),$(round), \
    $(if $(filter 0,$(round)),$(ECO_DIR)/final,$(ECO_C_DIR)/round_$(word $(round),$(ECO_C_ROUNDS))),12.0,eco/c, \
    $(if $(filter 0,$(round)),$(ECO_DIR)/round_$(ECO_LAST)_touched.txt,$(ECO_C_DIR)/round_$(word $(round),$(ECO_C_ROUNDS))_touched.txt))))
$(foreach round,$(ECO_C_ROUNDS),$(foreach corner,slow fast,$(foreach mode,$(CLOCK_MODES), \
    $(eval $(call clock_report,$(ECO_C_DIR),round_$(round),$(corner),$(mode))))))
$(foreach round,$(filter-out 0,$(ECO_C_ROUNDS)),$(eval $(call eco_timing,$(ECO_C_DIR),$(round), \
    $(ECO_C_DIR)/round_$(word $(round),$(ECO_C_ROUNDS)),12.0)))
$(foreach round,$(filter-out 0,$(ECO_C_ROUNDS)),$(eval $(call gds_rule,$(ECO_C_DIR),round_$(round))))

# ------------------------------------------------------------------------------
# Final databases
# ------------------------------------------------------------------------------

# The last round of each stepping is its database.
$(ECO_DIR)/final.odb: $(ECO_DIR)/round_$(ECO_LAST).odb
	for view in odb def v; do cp $(ECO_DIR)/round_$(ECO_LAST).$$view $(ECO_DIR)/final.$$view; done

$(ECO_C_DIR)/final.odb: $(ECO_C_DIR)/round_$(ECO_C_LAST).odb
	for view in odb def v; do cp $(ECO_C_DIR)/round_$(ECO_C_LAST).$$view $(ECO_C_DIR)/final.$$view; done

$(foreach folder,$(ECO_DIR) $(ECO_C_DIR),$(eval $(call gds_rule,$(folder))))
$(foreach folder,$(ECO_DIR) $(ECO_C_DIR),$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES), \
    $(eval $(call clock_report,$(folder),final,$(corner),$(mode))))))
$(eval $(call handoff_rule,b,$(ECO_DIR),12.7))
$(eval $(call handoff_rule,c,$(ECO_C_DIR),12.0))

$(ECO_DIR)/rrp_routed.png $(ECO_C_DIR)/rrp_routed.png: %/rrp_routed.png: %/final.odb $(call stamp,flow/routed_image.tcl)
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) RESULTS_DIR=$* $(OPENROAD) -exit -no_splash flow/routed_image.tcl

# Changed instances of stepping C over its routed layout, with the cells that
# stepping A did not have in a second colour.
$(ECO_C_DIR)/rrp_eco_changes.png: $(ECO_C_DIR)/final.odb $(filter %.lef,$(PNR_VIEWS)) $(call stamp,flow/eco_map.py)
	$(KLAYOUT) -zz -r flow/eco_map.py -rd def_file=$(ECO_C_DIR)/final.def \
	    -rd lef_files="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef" \
	    -rd macro_lefs="$(filter %.lef,$(PNR_VIEWS))" \
	    -rd touched=$(ECO_C_DIR)/round_$(ECO_C_LAST)_touched.txt -rd start_cells=$(ECO_BASE) -rd png=$@

ECO_C_RECORDS = $(foreach round,$(filter-out 0,$(ECO_C_ROUNDS)), \
                    $(ECO_C_DIR)/reports/round_$(round)_timing.rpt $(ECO_C_DIR)/round_$(round).gds)

.PHONY: eco eco-route eco-c eco-c-route eco-cap-case
eco:         $(ECO_DIR)/final.gds $(ECO_DIR)/rrp_routed.png
eco-route:   $(ECO_DIR)/final.odb $(call CLOCK_REPORTS,final,$(ECO_DIR))
eco-c:       $(ECO_C_DIR)/final.gds $(ECO_C_DIR)/rrp_routed.png $(ECO_C_DIR)/rrp_eco_changes.png $(ECO_C_RECORDS)
eco-c-route: $(ECO_C_DIR)/final.odb $(call CLOCK_REPORTS,final,$(ECO_C_DIR))

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------

# A round without edits on stepping C's round 0, whose list of touched
# instances holds one name more than the cap. The case passes only if the
# round stops on the cap.
ECO_CASE_DIR = build/eco_case

eco-cap-case: $(ECO_C_DIR)/round_0.odb $(call stamp,eco/eco.tcl)
	@mkdir -p $(ECO_CASE_DIR)/logs $(ECO_CASE_DIR)/reports
	seq -f "case_cell_%.0f" 1 $$(( $$(wc -l < $(ECO_BASE)) * 4 / 100 + 1 )) > $(ECO_CASE_DIR)/touched.txt
	ECO_ROUND=9 ECO_START=$(ECO_C_DIR)/round_0.odb ECO_SPEF=$(ECO_C_DIR)/round_0 ECO_PERIOD=12.0 ECO_EDITS= \
	    ECO_TOUCHED=$(ECO_CASE_DIR)/touched.txt ECO_BASE=$(ECO_BASE) \
	    $(PNR_ENV) SDC_FILE=constraints/rrp_func.sdc RESULTS_DIR=$(ECO_CASE_DIR) REPORTS_DIR=$(ECO_CASE_DIR)/reports \
	    $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(ECO_CASE_DIR)/logs/round_9.log eco/eco.tcl; \
	    status=$$?; test $$status -ne 0 && grep -q "over the cap of 1542" $(ECO_CASE_DIR)/logs/round_9.log
	@echo "the round stops on a touched list over the cap"
