# ==============================================================================
# eco.mk : timing ECO rounds of stepping B with laypnr
# ==============================================================================

ECO_DIR         ?= build/eco
ECO_ROUNDS      ?= 0 1 2
ECO_PERIOD       = 12.0
ECO_LAST         = $(lastword $(ECO_ROUNDS))
ECO_BASE         = $(ECO_DIR)/base_cells.txt
ECO_BASE_NAME    = stepping A
ECO_CAP_PERCENT  = 4

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# $(call eco_bound,BASE_NAME,PERCENT)
# The base that a round's record names, and the cap as a share of it
eco_bound = ECO_BASE_NAME='$(strip $(1))' ECO_CAP_PERCENT=$(strip $(2))

# $(call eco_round,FOLDER,ROUND,START,PERIOD,EDIT_DIR,TOUCHED,MORE_ENV)
# A round reads START.odb with the parasitics that the clock reports of START
# extracted, and sources EDIT_DIR/round_ROUND.tcl if it exists. A round
# without edits writes its record only, and its views are copies of the
# start's. TOUCHED is the list of instances that the rounds before touched.
# MORE_ENV carries the stepping's bound.
define eco_round
$(1)/round_$(2).odb: $(strip $(3)).odb $(dir $(strip $(3)))reports/clocks_$(notdir $(strip $(3)))_slow_func.ok \
                     $(dir $(strip $(3)))reports/clocks_$(notdir $(strip $(3)))_fast_func.ok \
                     $(call stamp,eco/eco.tcl $(wildcard $(5)/round_$(2).tcl)) $(PNR_LATE) \
                     $(if $(wildcard $(5)/round_$(2).tcl),$(call stamp,$(wildcard tools/hooks/eco/*.tcl)))
	@mkdir -p $(1)/logs $(1)/reports
	ECO_ROUND=$(2) ECO_START=$(strip $(3)).odb ECO_SPEF=$(strip $(3)) ECO_PERIOD=$(strip $(4)) ECO_EDITS=$(wildcard $(5)/round_$(2).tcl) \
	    ECO_TOUCHED=$(strip $(6)) ECO_BASE=$(ECO_BASE) $(strip $(7)) \
	    $(PNR_ENV) SDC_FILE=constraints/rrp_func.sdc RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports \
	    $(SLOTS) $(PNR_THREADS) $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(1)/logs/round_$(2).log eco/eco.tcl
	$(if $(wildcard $(5)/round_$(2).tcl),,for view in odb def v; do cp $(strip $(3)).$$$$view $(1)/round_$(2).$$$$view; done)
	cat $(1)/reports/round_$(2).rpt
endef

# $(call eco_timing,FOLDER,ROUND,START,PERIOD,OTHER_PERIOD)
# Setup and hold of the start and of the round, from one session for each
# corner and mode, each on its own extraction, and the slow functional setup
# at the other period.
define eco_timing
$(1)/reports/round_$(2)_timing.rpt: $(foreach corner,slow fast,$(foreach mode,func shift, \
                                        $(dir $(strip $(3)))reports/clocks_$(notdir $(strip $(3)))_$(corner)_$(mode).ok \
                                        $(1)/reports/clocks_round_$(2)_$(corner)_$(mode).ok)) scripts/eco_timing.py
	python3 scripts/eco_timing.py --period $(strip $(4)) --other-period $(strip $(5)) \
	    --before $(dir $(strip $(3)))reports/clocks_$(notdir $(strip $(3))) \
	    --after $(1)/reports/clocks_round_$(2) --output $$@
endef

# Round 0 reads stepping A's routed database and writes the base list of the
# 4 % bound. Each later round reads the one before. Every round is timed at
# 12.0 ns, the tighter of stepping B's two clocks.
eco_start = $(if $(filter 0,$(1)),$(PNR_DIR)/final,$(ECO_DIR)/round_$(word $(1),$(ECO_ROUNDS)))

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(ECO_DIR),$(round),$(call eco_start,$(round)),$(ECO_PERIOD),eco/b, \
    $(if $(filter 0,$(round)),,$(ECO_DIR)/round_$(word $(round),$(ECO_ROUNDS))_touched.txt), \
    $(call eco_bound,$(ECO_BASE_NAME),$(ECO_CAP_PERCENT)) $(if $(filter 0,$(round)),ECO_WRITE_BASE=1))))
$(foreach round,$(ECO_ROUNDS),$(foreach corner,slow fast,$(foreach mode,$(CLOCK_MODES), \
    $(eval $(call clock_report,$(ECO_DIR),round_$(round),$(corner),$(mode))))))
$(foreach round,$(filter-out 0,$(ECO_ROUNDS)),$(eval $(call eco_timing,$(ECO_DIR),$(round), \
    $(call eco_start,$(round)),$(ECO_PERIOD),12.7)))
$(foreach round,$(filter-out 0,$(ECO_ROUNDS)),$(eval $(call gds_rule,$(ECO_DIR),round_$(round))))

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# The last round is stepping B's database, signed off at 12.7 ns and at 12.0 ns.
# OpenROAD's antenna reading of it must find no net that breaks a rule.
$(ECO_DIR)/final.odb: $(ECO_DIR)/round_$(ECO_LAST).odb $(call stamp,flow/antenna_reading.tcl)
	@mkdir -p $(ECO_DIR)/logs
	for view in odb def v; do cp $(ECO_DIR)/round_$(ECO_LAST).$$view $(ECO_DIR)/final.$$view; done
	$(call antenna_reading,$(ECO_DIR),$(PNR_NETLIST),,final,1) || { rm -f $(ECO_DIR)/final.odb; exit 1; }

$(eval $(call gds_rule,$(ECO_DIR)))
$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES), \
    $(eval $(call clock_report,$(ECO_DIR),final,$(corner),$(mode)))))
$(eval $(call handoff_rule,b,$(ECO_DIR),12.7))
$(eval $(call handoff_sdc_rule,b/12p0,$(ECO_DIR),12.0))

$(ECO_DIR)/rrp_routed.png: $(ECO_DIR)/final.odb $(call stamp,flow/routed_image.tcl)
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) RESULTS_DIR=$(ECO_DIR) $(OPENROAD) -exit -no_splash flow/routed_image.tcl

# Changed instances over the routed layout, with the cells that stepping A
# did not have in a second colour.
$(ECO_DIR)/rrp_eco_changes.png: $(ECO_DIR)/final.odb $(filter %.lef,$(PNR_VIEWS)) $(call stamp,flow/eco_map.py flow/eco_view.py)
	$(KLAYOUT) -zz -r flow/eco_map.py -rd def_file=$(ECO_DIR)/final.def \
	    -rd lef_files="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef" \
	    -rd macro_lefs="$(filter %.lef,$(PNR_VIEWS))" \
	    -rd touched=$(ECO_DIR)/round_$(ECO_LAST)_touched.txt -rd start_cells=$(ECO_BASE) -rd png=$@

ECO_RECORDS = $(foreach round,$(filter-out 0,$(ECO_ROUNDS)), \
                  $(ECO_DIR)/reports/round_$(round)_timing.rpt $(ECO_DIR)/round_$(round).gds)

.PHONY: eco eco-route
eco:       $(ECO_DIR)/final.gds $(ECO_DIR)/rrp_routed.png $(ECO_DIR)/rrp_eco_changes.png $(ECO_RECORDS)
eco-route: $(ECO_DIR)/final.odb $(call CLOCK_REPORTS,final,$(ECO_DIR))

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------

# $(call eco_cap_case,TARGET,FOLDER,START,BASE,BASE_NAME,PERCENT,PERIOD)
# A round without edits on START, whose list of touched instances holds one
# name more than the cap of PERCENT of BASE. The case passes only if the
# round stops on that cap.
define eco_cap_case
.PHONY: $(1)
$(1): $(3).odb $(dir $(3))reports/clocks_$(notdir $(3))_slow_func.ok \
      $(dir $(3))reports/clocks_$(notdir $(3))_fast_func.ok $(call stamp,eco/eco.tcl)
	@mkdir -p $(2)/logs $(2)/reports
	seq -f "case_cell_%.0f" 1 $$$$(( $$$$(wc -l < $(4)) * $(6) / 100 + 1 )) > $(2)/touched.txt
	ECO_ROUND=9 ECO_START=$(3).odb ECO_SPEF=$(3) ECO_PERIOD=$(7) ECO_EDITS= \
	    ECO_TOUCHED=$(2)/touched.txt ECO_BASE=$(4) $(call eco_bound,$(5),$(6)) \
	    $(PNR_ENV) SDC_FILE=constraints/rrp_func.sdc RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports \
	    $(SLOTS) $(PNR_THREADS) $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2)/logs/round_9.log eco/eco.tcl; \
	    status=$$$$?; test $$$$status -ne 0 \
	    && grep -q "over the cap of $$$$(( $$$$(wc -l < $(4)) * $(6) / 100 ))" $(2)/logs/round_9.log
	@echo "the round stops on a touched list over the cap"
endef

ECO_CASE_DIR = build/eco_case

$(eval $(call eco_cap_case,eco-cap-case,$(ECO_CASE_DIR),$(ECO_DIR)/round_0,$(ECO_BASE), \
    $(ECO_BASE_NAME),$(ECO_CAP_PERCENT),$(ECO_PERIOD)))
