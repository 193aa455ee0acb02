# ==============================================================================
# pnr.mk : floorplan to GDS with laypnr and KLayout
# ==============================================================================

PNR          ?= laypnr
PNR_THREADS  ?= 8
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
PNR_DIR      ?= build/pnr
PNR_NETLIST  ?= build/syn/rrp.synth.v
PNR_SDC      ?= constraints/rrp_flow.sdc

# $(call pnr_env,FOLDER,NETLIST,MORE_ENV): every layout reads the SRAM view
# copies in stepping A's folder.
pnr_env = NETLIST=$(2) SDC_FILE=$(PNR_SDC) RESULTS_DIR=$(1) \
          REPORTS_DIR=$(1)/reports VIEWS_DIR=$(PNR_DIR)/views HOOK_DIR=tools/hooks $(3)
pnr_run = $(call pnr_env,$(1),$(2),$(3)) $(SLOTS) $(PNR_THREADS) $(PNR) -exit -no_splash -threads $(PNR_THREADS)
PNR_ENV = $(call pnr_env,$(PNR_DIR),$(PNR_NETLIST))
PNR_COMMON = $(call stamp,flow/settings.tcl flow/load.tcl flow/scan.tcl flow/capture.tcl \
             $(PNR_SDC) $(wildcard constraints/*.sdc))

# ------------------------------------------------------------------------------
# Run-time views
# ------------------------------------------------------------------------------

# The SRAM LEF copies give each input pin an antenna gate area, which the
# kit's views lack, and the Liberty copies drop the 0.04 ns slew limit on the
# address and mask pins, which stops repair at the slow corner.
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PNR_VIEWS    = $(foreach master,$(SRAM_MASTERS),$(PNR_DIR)/views/$(master).lef \
                   $(PNR_DIR)/views/$(master)_TT_1p8V_25C.lib)

$(PNR_DIR)/views/%.lef: $(SRAM_VIEWS)/lef/%.lef
	@mkdir -p $(@D)
	sed -E 's/^([[:space:]]*)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(PNR_DIR)/views/%_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -E '/max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;/d' $< > $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

PNR_LATE = $(call stamp,flow/corners.tcl $(wildcard tools/hooks/*.tcl)) $(PNR_COMMON)

# The cells come from the kit's GDS, not the platform's copy, and every path
# is absolute, because KLayout reads relative LEF paths from the DEF's folder.
# KLayout only warns of a via or macro that it cannot resolve, and drops it,
# so any warning fails the stage.
GDS_TECH  = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_LEFS  = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
            $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
            $(abspath $(filter %.lef,$(PNR_VIEWS)))
GDS_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
            $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/gds/$(master).gds)

# $(call gds_rule,FOLDER[,STAGE]): the GDS of FOLDER/STAGE.def, final by default
define gds_rule
$(1)/$(or $(2),final).gds: $(1)/$(or $(2),final).odb $(call stamp,flow/11_gds.py)
	@mkdir -p $(1)/logs
	$(KLAYOUT) -zz -r flow/11_gds.py -rd def_file=$(1)/$(or $(2),final).def -rd gds_file=$(1)/$(or $(2),final)_part.gds \
	    -rd tech_file=$(GDS_TECH) -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd top=rrp \
	    > $(1)/logs/11_gds_$(or $(2),final).log 2>&1 || { tail -5 $(1)/logs/11_gds_$(or $(2),final).log; exit 1; }
	@if grep -q "^Warning" $(1)/logs/11_gds_$(or $(2),final).log; then \
	    grep -m 5 "^Warning" $(1)/logs/11_gds_$(or $(2),final).log; exit 1; fi
	mv $(1)/$(or $(2),final)_part.gds $$@
	tail -1 $(1)/logs/11_gds_$(or $(2),final).log
endef
$(eval $(call gds_rule,$(PNR_DIR)))

# $(call antenna_reading,FOLDER,NETLIST,MORE_ENV,STAGE,MUST_PASS): OpenROAD's
# antenna check of STAGE.def, with the nets that it lists in
# STAGE_antenna_nets.txt. With MUST_PASS 1 a net that breaks a rule fails it.
antenna_reading = STAGE=$(4) ANTENNA_READING_MUST_PASS=$(5) $(call pnr_env,$(1),$(2),$(3)) \
    $(SLOTS) 4 $(OPENROAD) -no_splash -no_init -threads 4 -exit flow/antenna_reading.tcl > $(1)/logs/$(4)_antenna_reading.log 2>&1 \
    && grep "^antenna reading" $(1)/logs/$(4)_antenna_reading.log \
    || { grep -E "^(antenna reading|Error)" $(1)/logs/$(4)_antenna_reading.log; false; }

# The reading must fail on stepping A's routed layout read with SRAM views
# whose input pins have a gate area a hundred times smaller, and name nets.
ANTENNA_CASE_DIR = build/antenna_case
.PHONY: antenna-reading-case
antenna-reading-case: $(PNR_DIR)/final.odb $(filter %.lef,$(PNR_VIEWS))
	rm -rf $(ANTENNA_CASE_DIR)
	mkdir -p $(ANTENNA_CASE_DIR)/views $(ANTENNA_CASE_DIR)/logs
	cp $(PNR_DIR)/final.def $(ANTENNA_CASE_DIR)/final.def
	for lef in $(filter %.lef,$(PNR_VIEWS)); do \
	    sed -E 's/ANTENNAGATEAREA 0\.06 ;/ANTENNAGATEAREA 0.0006 ;/' $$lef > $(ANTENNA_CASE_DIR)/views/$$(basename $$lef); \
	    ! cmp -s $$lef $(ANTENNA_CASE_DIR)/views/$$(basename $$lef) || { echo "$$lef: no gate area changed"; exit 1; }; \
	done
	if $(call antenna_reading,$(ANTENNA_CASE_DIR),$(PNR_NETLIST),VIEWS_DIR=$(ANTENNA_CASE_DIR)/views,final,1); then \
	    echo "the antenna reading passed the case"; exit 1; fi
	grep -q "^Error: antenna reading of final: [1-9][0-9]* nets break a rule" $(ANTENNA_CASE_DIR)/logs/final_antenna_reading.log
	test -s $(ANTENNA_CASE_DIR)/final_antenna_nets.txt
	@echo "the antenna reading fails on the case and names $$(wc -l < $(ANTENNA_CASE_DIR)/final_antenna_nets.txt) nets"

# $(call pnr_stages,FOLDER,NETLIST,MORE_ENV,SETTINGS): floorplan to routed
# database of one layout. Each stage restarts from the database that the
# stage before saved. The hook files hold the options that only laypnr takes.
define pnr_stages
$(1)/logs:
	mkdir -p $$@

$(1)/1_floorplan.odb: $(call stamp,$(2)) $(PNR_VIEWS) $(call stamp,flow/1_floorplan.tcl flow/straps.tcl $(4)) $(PNR_COMMON) | $(1)/logs
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/1_floorplan.log flow/1_floorplan.tcl

$(1)/2_power_grid.odb: $(1)/1_floorplan.odb $(call stamp,flow/2_power_grid.tcl flow/straps.tcl $(4)) $(PNR_COMMON) | $(1)/logs
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/2_power_grid.log flow/2_power_grid.tcl

$(1)/3_scan_replace.odb: $(1)/2_power_grid.odb $(call stamp,flow/3_scan_replace.tcl $(4)) $(PNR_COMMON) | $(1)/logs
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/3_scan_replace.log flow/3_scan_replace.tcl

$(1)/4_global_place.odb: $(1)/3_scan_replace.odb $(call stamp,flow/4_global_place.tcl flow/gates.tcl $(4)) $(PNR_COMMON) | $(1)/logs
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/4_global_place.log flow/4_global_place.tcl

$(1)/5_scan_stitch.odb: $(1)/4_global_place.odb $(call stamp,flow/5_scan_stitch.tcl $(4)) $(PNR_COMMON) | $(1)/logs
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/5_scan_stitch.log flow/5_scan_stitch.tcl

$(1)/6_place.odb: $(1)/5_scan_stitch.odb $(call stamp,flow/6_place.tcl $(4)) $(PNR_COMMON) | $(1)/logs
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/6_place.log flow/6_place.tcl

$(1)/7_detail_place.odb: $(1)/6_place.odb $(call stamp,flow/7_detail_place.tcl $(4)) $(PNR_COMMON) | $(1)/logs
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/7_detail_place.log flow/7_detail_place.tcl

$(1)/rrp_placed.png: $(1)/7_detail_place.odb $(call stamp,flow/save_image.tcl)
	QT_QPA_PLATFORM=offscreen $(call pnr_env,$(1),$(2),$(3)) $(OPENROAD) -exit -no_splash flow/save_image.tcl

$(1)/8_clock_tree.odb: $(1)/7_detail_place.odb $(call stamp,flow/8_clock_tree.tcl $(4)) $(PNR_LATE) | $(1)/logs
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/8_clock_tree.log flow/8_clock_tree.tcl

$(1)/9_global_route.odb: $(1)/8_clock_tree.odb $(call stamp,flow/9_global_route.tcl $(4)) $(PNR_LATE) | $(1)/logs
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/9_global_route.log flow/9_global_route.tcl

$(1)/10_detail_route.odb: $(1)/9_global_route.odb $(call stamp,flow/10_detail_route.tcl $(4)) $(PNR_LATE) | $(1)/logs
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/10_detail_route.log flow/10_detail_route.tcl

# OpenROAD reads the routed stage's antennas, the router routes the nets that
# it lists again, and OpenROAD's reading of the final stage must find none.
# A final stage that fails it is removed.
$(1)/final.odb: $(1)/10_detail_route.odb $(call stamp,flow/antenna_reading.tcl flow/10_antenna_reroute.tcl $(4)) $(PNR_LATE) | $(1)/logs
	$(call antenna_reading,$(1),$(2),$(3),10_detail_route,0)
	$(call pnr_run,$(1),$(2),$(3)) -log $(1)/logs/10_antenna_reroute.log flow/10_antenna_reroute.tcl
	$(call antenna_reading,$(1),$(2),$(3),final,1) || { rm -f $(1)/final.odb $(1)/final.def $(1)/final.v; exit 1; }

$(1)/rrp_routed.png: $(1)/final.odb $(call stamp,flow/routed_image.tcl)
	QT_QPA_PLATFORM=offscreen $(call pnr_env,$(1),$(2),$(3)) $(OPENROAD) -exit -no_splash flow/routed_image.tcl
endef
$(eval $(call pnr_stages,$(PNR_DIR),$(PNR_NETLIST)))

# Clock report of a stage at one corner and mode, in a session of its own. The
# stamp is written only when the skew limits hold. Both modes of a corner
# extract into the same SPEF, so the shift session waits for the functional
# one.
CLOCK_CORNERS = slow fast typical
CLOCK_MODES   = func shift
CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES), \
                    $(or $(2),$(PNR_DIR))/reports/clocks_$(1)_$(corner)_$(mode).ok))

# $(call clock_report,FOLDER,STAGE,CORNER,MODE[,MORE_ENV])
define clock_report
$(1)/reports/clocks_$(2)_$(3)_$(4).ok: $(1)/$(2).odb $(call stamp,flow/report_clocks.tcl) $(PNR_LATE) \
    $(if $(filter shift,$(4)),| $(1)/reports/clocks_$(2)_$(3)_func.ok)
	@mkdir -p $(1)/logs $(1)/reports
	rm -f $$@
	STAGE=$(2) CORNER=$(3) MODE=$(4) $(PNR_ENV) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports $(5) \
	    $(SLOTS) $(PNR_THREADS) $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(1)/logs/clocks_$(2)_$(3)_$(4).log flow/report_clocks.tcl
	touch $$@
endef
$(foreach stage,8_clock_tree final,$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES), \
    $(eval $(call clock_report,$(PNR_DIR),$(stage),$(corner),$(mode))))))

.PHONY: pnr-cts pnr-route pnr-gds
pnr-cts:   $(PNR_DIR)/8_clock_tree.odb $(call CLOCK_REPORTS,8_clock_tree)
pnr-route: $(PNR_DIR)/final.odb $(call CLOCK_REPORTS,final)
pnr-gds:   $(PNR_DIR)/final.gds $(PNR_DIR)/rrp_routed.png

.PHONY: pnr-floorplan pnr-global-place pnr-place pnr-image pnr-check pnr-cases
pnr-floorplan:    $(PNR_DIR)/3_scan_replace.odb
pnr-global-place: $(PNR_DIR)/4_global_place.odb
pnr-place:        $(PNR_DIR)/7_detail_place.odb
pnr-image:        $(PNR_DIR)/rrp_placed.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

pnr-check: $(PNR_DIR)/7_detail_place.odb
	$(PNR_ENV) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Each case must fail at the item that it breaks: the gates of the global
# placement stage on a faulty database or SDC, and the floorplan check on
# wrong settings and wrong layouts.
pnr-cases: $(PNR_DIR)/7_detail_place.odb
	$(PNR_ENV) PNR="$(PNR)" PNR_THREADS=$(PNR_THREADS) $(SLOTS) $(PNR_THREADS) bash tools/pnr_gate_cases.sh
	$(PNR_ENV) OPENROAD="$(OPENROAD)" bash tests/run_floorplan_cases.sh

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, from the
# functional constraints at the stepping's period and the parasitics that its
# clock report extracted. The slow session also writes the abstract and the
# SDC of each mode. The session leaves the model and the bounds of its reset
# pins, and the view takes its name only once the reset arcs are rewritten.
HANDOFF_DIR ?= build/handoff

# The session writes the reset arcs' tables by edge only where the settings
# ask for them, and the rewrite then takes them.
# $(call handoff_rule,STEPPING,FOLDER,PERIOD[,MORE_ENV,SETTINGS])
define handoff_rule
$(HANDOFF_DIR)/$(1)/rrp_%.lib: $(2)/reports/clocks_final_%_func.ok $(call stamp,flow/12_handoff.tcl \
    scripts/fix_reset_arcs.py $(5)) $(PNR_LATE)
	@mkdir -p $(2)/logs
	rm -f $$@
	$(PNR_ENV) $(4) RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports SDC_FILE=constraints/rrp_func.sdc \
	    CORNER=$$* HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_PERIOD=$(3) \
	    $(SLOTS) $(PNR_THREADS) $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2)/logs/12_handoff_$$*.log flow/12_handoff.tcl
	python3 scripts/fix_reset_arcs.py $(HANDOFF_DIR)/$(1)/rrp_$$*_model.lib $(HANDOFF_DIR)/$(1)/rrp_$$*_resets.txt $$@ \
	    $$$$(find $(HANDOFF_DIR)/$(1) -maxdepth 1 -name rrp_$$*_reset_tables.txt)
	rm $(HANDOFF_DIR)/$(1)/rrp_$$*_model.lib

$(HANDOFF_DIR)/$(1)/rrp.lef: $(HANDOFF_DIR)/$(1)/rrp_slow.lib

$(call handoff_sdc_rule,$(1),$(2),$(3))
endef

# $(call handoff_sdc_rule,SUBFOLDER,FOLDER,PERIOD)
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/rrp_%.sdc: $(2)/final.odb $(call stamp,flow/12_handoff.tcl) $(PNR_LATE)
	@mkdir -p $(2)/logs
	$(PNR_ENV) RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports SDC_FILE=constraints/rrp_$$*.sdc \
	    CORNER=slow VIEW=sdc HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_PERIOD=$(3) \
	    $(SLOTS) $(PNR_THREADS) $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2)/logs/12_handoff_$$*_$(subst /,_,$(1))_sdc.log flow/12_handoff.tcl
endef
$(eval $(call handoff_rule,a,$(PNR_DIR),13.2))
