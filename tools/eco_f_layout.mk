# ==============================================================================
# eco_f_layout.mk : stepping F's metal-only ECO on derivative E with laypnr
# ==============================================================================

# Stepping F is a script on derivative E's routed database. The patch is
# mapped onto spare cells (scripts/eco_f_plan.py), wired in one session
# (eco/f/edit.tcl), the nets that only lose a pin are cut at that pin, the
# changed nets are routed round the held wiring in a scratch session
# (eco/f/route.tcl), and their wiring is spliced into the patched DEF.
ECO_F_START     := $(FINAL_E)
ECO_F_SYN_DIR   ?= $(ECO_F_DIR)/syn
ECO_F_REFERENCE ?= $(ECO_F_SYN_DIR)/rrp.synth.v
ECO_F_LIB       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_F_LEF       := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
ECO_F_ENV        = $(call pnr_env,$(ECO_F_DIR),$(E_NETLIST),$(E_ENV)) REPORTS_DIR=$(ECO_F_DIR)/reports \
                   SDC_FILE=constraints/rrp_func.sdc
ECO_F_RUN        = $(SLOTS) $(PNR_THREADS) $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# The function that the flops must load comes from stepping F's synthesized
# copy, so the ECO waits for its synthesis.
ECO_F_FUNCTION   = --reference $(ECO_F_REFERENCE)
eco_f_plan       = python3 scripts/eco_f_plan.py --netlist $(1).v --def $(1).def --liberty $(ECO_F_LIB) \
                       --lef $(ECO_F_LEF) $(ECO_F_FUNCTION) --plan $(2)/plan.tcl --record $(2)/reports/plan.rpt

ECO_F_SCRIPTS    = $(call stamp,scripts/eco_f_plan.py scripts/netlist.py scripts/layout_db.py)

# ------------------------------------------------------------------------------
# Trial at placement
# ------------------------------------------------------------------------------

# The patch mapped onto derivative E's placed spares, with slew and slack
# at the slow corner from placement parasitics.
ECO_F_TRIAL := $(ECO_F_DIR)/trial

$(ECO_F_TRIAL)/reports/trial_timing.rpt: $(PLACED_E).odb $(ECO_F_REFERENCE) $(ECO_F_SCRIPTS) $(call stamp,eco/f/edit.tcl) $(PNR_COMMON)
	@mkdir -p $(ECO_F_TRIAL)/reports
	$(call eco_f_plan,$(PLACED_E),$(ECO_F_TRIAL))
	$(ECO_F_ENV) RESULTS_DIR=$(ECO_F_TRIAL) REPORTS_DIR=$(ECO_F_TRIAL)/reports ECO_START=$(PLACED_E).odb \
	    ECO_PLAN=$(ECO_F_TRIAL)/plan.tcl ECO_NAME=trial ECO_PLACED=1 \
	    $(ECO_F_RUN) -log $(ECO_F_TRIAL)/trial.log eco/f/edit.tcl
	grep -E "^(function_source|patch_gates|buffers|clusters_used|nets_joined|tie_nets|nets_over_reach)" \
	    $(ECO_F_TRIAL)/reports/plan.rpt
	grep -E "^worst_" $@

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

$(ECO_F_DIR)/patched.odb: $(ECO_F_START).odb $(ECO_F_REFERENCE) $(ECO_F_SCRIPTS) $(call stamp,eco/f/edit.tcl) $(PNR_COMMON)
	@mkdir -p $(ECO_F_DIR)/reports
	$(call eco_f_plan,$(ECO_F_START),$(ECO_F_DIR))
	cut -d " " -f 1 $(ECO_F_DIR)/plan_rerouted.txt $(ECO_F_DIR)/plan_cut.txt $(ECO_F_DIR)/plan_joined.txt \
	    > $(ECO_F_DIR)/plan_changed.txt
	$(ECO_F_ENV) ECO_START=$(ECO_F_START).odb ECO_PLAN=$(ECO_F_DIR)/plan.tcl ECO_NAME=patched \
	    $(ECO_F_RUN) -log $(ECO_F_DIR)/edit.log eco/f/edit.tcl

$(ECO_F_DIR)/scratch_routed.def: $(ECO_F_DIR)/patched.odb $(call stamp,scripts/eco_def.py eco/f/route.tcl)
	python3 scripts/eco_def.py cut --start $(ECO_F_START).def --patched $(ECO_F_DIR)/patched.def \
	    --nets $(ECO_F_DIR)/plan_cut.txt --joined $(ECO_F_DIR)/plan_joined.txt \
	    --join-points $(ECO_F_DIR)/join_points.txt --lef $(ECO_F_LEF) --output $(ECO_F_DIR)/cut.def \
	    --record $(ECO_F_DIR)/reports/cut.rpt
	python3 scripts/eco_def.py scratch --cut $(ECO_F_DIR)/cut.def --nets $(ECO_F_DIR)/plan_rerouted.txt \
	    --start $(ECO_F_START).def --join-points $(ECO_F_DIR)/join_points.txt \
	    --lef $(ECO_F_LEF) --output $(ECO_F_DIR)/scratch.def
	$(ECO_F_ENV) ECO_SCRATCH=$(ECO_F_DIR)/scratch.def ECO_ROUTED=$(ECO_F_DIR)/scratch_routed.def.part \
	    ECO_NETS=$(ECO_F_DIR)/plan_changed.txt ECO_JOINED=$(ECO_F_DIR)/plan_joined.txt \
	    $(ECO_F_RUN) -log $(ECO_F_DIR)/route.log eco/f/route.tcl
	mv $@.part $@

$(ECO_F_DIR)/final.odb: $(ECO_F_DIR)/scratch_routed.def $(call stamp,eco/f/final.tcl)
	python3 scripts/eco_def.py splice --cut $(ECO_F_DIR)/cut.def --routed $(ECO_F_DIR)/scratch_routed.def \
	    --nets $(ECO_F_DIR)/plan_rerouted.txt --join-points $(ECO_F_DIR)/join_points.txt \
	    --output $(ECO_F_DIR)/final.def
	$(ECO_F_ENV) ECO_FINAL_DEF=$(ECO_F_DIR)/final.def $(ECO_F_RUN) -log $(ECO_F_DIR)/final.log eco/f/final.tcl

$(eval $(call gds_rule,$(ECO_F_DIR)))

.PHONY: eco-f eco-f-trial
eco-f:       $(ECO_F_DIR)/final.gds
	grep -E "^(function_source|patch_gates|buffers|clusters_used|nets_joined|tie_nets|nets_over_reach)" \
	    $(ECO_F_DIR)/reports/plan.rpt
	cat $(ECO_F_DIR)/reports/route.rpt
eco-f-trial: $(ECO_F_TRIAL)/reports/trial_timing.rpt

# Slew and slack of the routed patch at the slow corner, on parasitics
# extracted from the spliced layout
$(ECO_F_DIR)/reports/timing.rpt: $(ECO_F_DIR)/final.odb $(call stamp,eco/f/timing.tcl) $(PNR_LATE)
	$(ECO_F_ENV) RRP_CLK_PERIOD=$(E_PERIOD) ECO_PLAN=$(ECO_F_DIR)/plan.tcl \
	    $(ECO_F_RUN) -log $(ECO_F_DIR)/timing.log eco/f/timing.tcl
	grep -E "^worst_|^period" $@

.PHONY: eco-f-timing
eco-f-timing: $(ECO_F_DIR)/reports/timing.rpt
