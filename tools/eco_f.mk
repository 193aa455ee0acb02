# ==============================================================================
# eco_f.mk : stepping F synthesis and proofs with gatesyn and eqcheck
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Stepping F's patched RTL copy is synthesized as it stands. Its netlist is
# the reference of stepping F's proofs and sign-off.
ECO_F_SYN_DIR ?= $(ECO_F_DIR)/syn

$(ECO_F_SYN_DIR)/rrp.synth.v: $(ECO_F_SRC)/patched.ok $(call stamp,constraints/rrp_func.sdc tools/synth.tcl)
	mkdir -p $(ECO_F_SYN_DIR)
	rm -rf $(ECO_F_SYN_DIR)/stages
	RRP_CLK_PERIOD=$(SYN_PERIOD) $(SLOTS) $(SYN_THREADS) $(GATESYN) tools/synth.tcl $(ECO_F_SYN_DIR) $(SYN_THREADS) $(ECO_F_RTL) \
	    > $(ECO_F_SYN_DIR)/synth.log 2>&1 || { tail -20 $(ECO_F_SYN_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(ECO_F_SYN_DIR)/synth.log
	cat $(ECO_F_SYN_DIR)/counts.rpt

.PHONY: eco-f-syn
eco-f-syn: $(ECO_F_SYN_DIR)/rrp.synth.v

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# A stepping F netlist against the patched RTL: the routed netlist
# by default, or another one given as ECO_F_NETLIST.
ECO_F_NETLIST ?= $(FINAL_F).v

.PHONY: equiv-f
equiv-f: $(ECO_F_SYN_DIR)/rrp.synth.v $(ECO_F_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/prove.tcl $(ECO_F_NETLIST) \
	    $(ECO_F_SYN_DIR)/stages $(ECO_F_SYN_DIR) $(ECO_F_RTL)

# Derivative E's routed netlist against stepping F's RTL, and a stepping F
# netlist against stepping D's RTL. Each passes only with points that
# differ, all in the peak finder's search threshold register (13 bits).
NEGATIVE_F_RUN     = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/negative.tcl \
                     -register u_peak.search_threshold -bits 0:12
NEGATIVE_E_NETLIST ?= $(E_DIR)/final.v

.PHONY: negative-proof-e negative-proof-f negative-proofs-f negative-proof-cases-f
negative-proof-e: $(NEGATIVE_E_NETLIST) $(ECO_F_SRC)/patched.ok
	set -o pipefail; $(NEGATIVE_F_RUN) $(NEGATIVE_E_NETLIST) $(ECO_F_DIR)/negative_e $(ECO_F_RTL) \
	    2>&1 | tee $(ECO_F_DIR)/negative_e.log | grep "^negative.tcl"

negative-proof-f: $(ECO_F_NETLIST) $(ECO_D_SRC)/patched.ok
	set -o pipefail; $(NEGATIVE_F_RUN) $(ECO_F_NETLIST) $(ECO_F_DIR)/negative_f $(ECO_D_RTL) \
	    2>&1 | tee $(ECO_F_DIR)/negative_f.log | grep "^negative.tcl"

negative-proofs-f:
	@failed=0; \
	for step in negative-proof-e negative-proof-f; do \
	    $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The check must fail on the synthesized stepping F netlist against its own
# RTL (a proof), on derivative E's netlist against stepping F's RTL with
# the bits of the search threshold register cut to 12 (points outside), and
# on that netlist with the D pin of one spare flop tied high.
SPARE_FAULT = spare_c000_sdfrtp_1_0 (.D(spare_c000_
negative-proof-cases-f: $(ECO_F_SYN_DIR)/rrp.synth.v $(NEGATIVE_E_NETLIST)
	@mkdir -p $(ECO_F_DIR)/negative_cases
	$(NEGATIVE_F_RUN) $(ECO_F_SYN_DIR)/rrp.synth.v $(ECO_F_DIR)/negative_cases/equal $(ECO_F_RTL) \
	    > $(ECO_F_DIR)/negative_cases/equal.log 2>&1; \
	    test $$? -ne 0 && grep "so the change is missing" $(ECO_F_DIR)/negative_cases/equal.log
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/negative.tcl \
	    -register u_peak.search_threshold -bits 0:11 $(NEGATIVE_E_NETLIST) $(ECO_F_DIR)/negative_cases/narrow $(ECO_F_RTL) \
	    > $(ECO_F_DIR)/negative_cases/narrow.log 2>&1; \
	    test $$? -ne 0 && grep "lie outside bits 0 to 11 of u_peak.search_threshold" $(ECO_F_DIR)/negative_cases/narrow.log \
	    && grep "^outside" $(ECO_F_DIR)/negative_cases/narrow.log
	test $$(grep -cF "$(SPARE_FAULT)lo)" $(NEGATIVE_E_NETLIST)) -eq 1
	sed 's/$(SPARE_FAULT)lo)/$(SPARE_FAULT)hi)/' $(NEGATIVE_E_NETLIST) > $(ECO_F_DIR)/negative_cases/spare.v
	$(NEGATIVE_F_RUN) $(ECO_F_DIR)/negative_cases/spare.v $(ECO_F_DIR)/negative_cases/spare $(ECO_F_RTL) \
	    > $(ECO_F_DIR)/negative_cases/spare.log 2>&1; \
	    test $$? -ne 0 && grep "spare_c000_sdfrtp_1_0 does not have D tied low" $(ECO_F_DIR)/negative_cases/spare.log
	@echo "the negative proof fails on a proof, on a point outside the named bits and on a spare flop that is not tied off"
