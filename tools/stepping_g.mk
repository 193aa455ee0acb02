# ==============================================================================
# stepping_g.mk : stepping G synthesis, layout and proofs
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Stepping G's patched copy is synthesized as it stands. Its netlist is the
# reference of stepping G's proofs and sign-off, and the start of its layout.
STEP_G_SYN_DIR ?= $(STEP_G_DIR)/syn

$(STEP_G_SYN_DIR)/rrp.synth.v: $(STEP_G_SRC)/patched.ok $(call stamp,constraints/rrp_func.sdc tools/synth.tcl)
	mkdir -p $(STEP_G_SYN_DIR)
	rm -rf $(STEP_G_SYN_DIR)/stages
	RRP_CLK_PERIOD=$(SYN_PERIOD) $(SLOTS) $(SYN_THREADS) $(GATESYN) tools/synth.tcl $(STEP_G_SYN_DIR) $(SYN_THREADS) $(STEP_G_RTL) \
	    > $(STEP_G_SYN_DIR)/synth.log 2>&1 || { tail -20 $(STEP_G_SYN_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(STEP_G_SYN_DIR)/synth.log
	cat $(STEP_G_SYN_DIR)/counts.rpt

.PHONY: step-g-syn
step-g-syn: $(STEP_G_SYN_DIR)/rrp.synth.v

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Derivative E's floorplan, grid, pins and spare grid, with each SRAM port
# gate placed beside its macro clock pin before global placement.
G_DIR      ?= build/pnr_g
G_NETLIST  := $(STEP_G_SYN_DIR)/rrp.synth.v
G_SETTINGS := flow/settings_g.tcl
G_ENV      := FLOW_SETTINGS=$(G_SETTINGS) RRP_CLK_PERIOD=$(E_PERIOD)
FINAL_G    := $(G_DIR)/final
PLACED_G   := $(G_DIR)/7_detail_place

$(eval $(call pnr_stages,$(G_DIR),$(G_NETLIST),$(G_ENV),$(G_SETTINGS) $(E_SETTINGS)))

$(G_DIR)/4_global_place.odb: $(call stamp,flow/sram_gates.tcl)
$(G_DIR)/5_scan_stitch.odb: $(call stamp,flow/spares.tcl)
$(eval $(call gds_rule,$(G_DIR)))
$(foreach stage,8_clock_tree final,$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES), \
    $(eval $(call clock_report,$(G_DIR),$(stage),$(corner),$(mode),$(G_ENV))))))
$(eval $(call handoff_rule,g,$(G_DIR),$(E_PERIOD),$(G_ENV),$(G_SETTINGS) $(E_SETTINGS)))

.PHONY: pnr-g-floorplan pnr-g-global-place pnr-g-place pnr-g-image pnr-g-cts pnr-g-route pnr-g-gds
pnr-g-floorplan:    $(G_DIR)/3_scan_replace.odb
pnr-g-global-place: $(G_DIR)/4_global_place.odb
pnr-g-place:        $(PLACED_G).odb
pnr-g-image:        $(G_DIR)/rrp_placed.png
pnr-g-cts:          $(G_DIR)/8_clock_tree.odb $(call CLOCK_REPORTS,8_clock_tree,$(G_DIR))
pnr-g-route:        $(FINAL_G).odb $(call CLOCK_REPORTS,final,$(G_DIR))
pnr-g-gds:          $(FINAL_G).gds $(G_DIR)/rrp_routed.png

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Stepping G's placed and routed netlists against its patched RTL
.PHONY: equiv-g
equiv-g: $(STEP_G_SYN_DIR)/rrp.synth.v $(FINAL_G).odb
	@failed=0; \
	for netlist in $(PLACED_G).v $(FINAL_G).v; do \
	    SPARE_PREFIX=spare_ GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/prove.tcl $$netlist \
	        $(STEP_G_SYN_DIR)/stages $(STEP_G_SYN_DIR) $(STEP_G_RTL) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The proof must not pass a netlist in which one port gate is a plain AND of
# its enable and clock (no latch, no SCE). eqcheck then finds the reference's
# latch without a partner and ends without a proof, which prove.tcl fails.
# Nor may it pass the gate enabled by the other port's enable: eqcheck names
# the gate's latch input as the one point that differs, and ends either
# NOT-EQUIVALENT or INCONCLUSIVE (no-reset) from run to run.
GATE_CASE_DIR  = $(STEP_G_DIR)/gate_case
GATE_CASE_CELL = sky130_fd_sc_hd__sdlclkp_4 \u_aligner.u_sram_high.u_port0_gate.u_cell  (

.PHONY: equiv-g-gate-case
equiv-g-gate-case: $(STEP_G_SYN_DIR)/rrp.synth.v $(FINAL_G).odb
	@mkdir -p $(GATE_CASE_DIR)
	test $$(grep -cF '$(GATE_CASE_CELL)' $(FINAL_G).v) -eq 1
	sed '/$(subst \,\\,$(GATE_CASE_CELL))/,/);/{s/sdlclkp_4/and2_4/;s/\.GATE(/.A(/;s/\.GCLK(/.X(/;/\.SCE(/d;s/\.CLK(/.B(/}' \
	    $(FINAL_G).v > $(GATE_CASE_DIR)/and.v
	test $$(grep -c "sky130_fd_sc_hd__and2_4 .u_aligner.u_sram_high.u_port0_gate.u_cell " $(GATE_CASE_DIR)/and.v) -eq 1
	test $$(grep -c "sdlclkp" $(GATE_CASE_DIR)/and.v) -eq $$(( $$(grep -c "sdlclkp" $(FINAL_G).v) - 1 ))
	SPARE_PREFIX=spare_ GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/prove.tcl $(GATE_CASE_DIR)/and.v \
	    $(STEP_G_SYN_DIR)/stages $(STEP_G_SYN_DIR) $(STEP_G_RTL) > $(GATE_CASE_DIR)/and.log 2>&1; \
	    test $$? -ne 0 && grep "prove.tcl: no proof for" $(GATE_CASE_DIR)/and.log \
	    && grep -o "registers without partner (clock gates): golden u_aligner.u_sram_high.u_port0_gate.u_cell$$" \
	        $(GATE_CASE_DIR)/and.log
	other=$$(perl -ne 'print $$1 if /sdlclkp_4 \\u_aligner\.u_sram_high\.u_port1_gate\.u_cell\s+\(\.GATE\((.*?)\),/' $(FINAL_G).v); \
	    test -n "$$other" && echo "port 0 gate of the high aligner SRAM moved onto port 1's enable $$other" \
	    && OTHER="$$other" perl -pe 's/(\\u_aligner\.u_sram_high\.u_port0_gate\.u_cell\s+\(\.GATE\().*?\),/$$1$$ENV{OTHER}),/' \
	        $(FINAL_G).v > $(GATE_CASE_DIR)/enable.v \
	    && test $$(grep -cF "$(GATE_CASE_CELL).GATE($$other)," $(GATE_CASE_DIR)/enable.v) -eq 1
	SPARE_PREFIX=spare_ GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/prove.tcl $(GATE_CASE_DIR)/enable.v \
	    $(STEP_G_SYN_DIR)/stages $(STEP_G_SYN_DIR) $(STEP_G_RTL) > $(GATE_CASE_DIR)/enable.log 2>&1; \
	    test $$? -ne 0 && grep "prove.tcl: no proof for" $(GATE_CASE_DIR)/enable.log \
	    && grep -o "points that differ, with registers paired by name or behaviour (1): u_aligner.u_sram_high.u_port0_gate.u_cell:input$$" \
	        $(GATE_CASE_DIR)/enable.log
	@echo "the proof of stepping G fails on a port gate replaced by an AND and on a gate on the wrong enable"
