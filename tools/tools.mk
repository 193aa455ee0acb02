# ==============================================================================
# tools.mk : synthesis and equivalence with gatesyn and eqcheck
# ==============================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TCLSH   ?= tclsh

# The thread count of prove.tcl's and negative.tcl's job files
EQ_THREADS := 4

RTL_FILES   ?= $(wildcard rtl/*.v)
SYN_DIR     ?= build/syn
SYN_THREADS ?= 4

# Synthesis aims at 12.7 ns for both steppings, which gives stepping A its
# 0.5 ns setup margin.
SYN_PERIOD ?= 12.7

# The netlist to prove: the synthesized one by default, or a later one of the
# flow, such as the netlist after scan stitching.
EQ_NETLIST ?= $(SYN_DIR)/rrp.synth.v

.PHONY: synth equiv check-tools

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYN_DIR)/rrp.synth.v

$(SYN_DIR)/rrp.synth.v: $(call stamp,$(RTL_FILES) constraints/rrp_func.sdc tools/synth.tcl)
	mkdir -p $(SYN_DIR)
	rm -rf $(SYN_DIR)/stages
	RRP_CLK_PERIOD=$(SYN_PERIOD) $(SLOTS) $(SYN_THREADS) $(GATESYN) tools/synth.tcl $(SYN_DIR) $(SYN_THREADS) $(RTL_FILES) \
	    > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(SYN_DIR)/synth.log
	cat $(SYN_DIR)/counts.rpt

# Stepping D's patched RTL copy is synthesized as it stands. Its netlist is
# the reference of stepping D's equivalence proofs and sign-off.
ECO_D_SYN_DIR ?= $(ECO_D_DIR)/syn

$(ECO_D_SYN_DIR)/rrp.synth.v: $(ECO_D_SRC)/patched.ok $(call stamp,constraints/rrp_func.sdc tools/synth.tcl)
	mkdir -p $(ECO_D_SYN_DIR)
	rm -rf $(ECO_D_SYN_DIR)/stages
	RRP_CLK_PERIOD=$(SYN_PERIOD) $(SLOTS) $(SYN_THREADS) $(GATESYN) tools/synth.tcl $(ECO_D_SYN_DIR) $(SYN_THREADS) $(ECO_D_RTL) \
	    > $(ECO_D_SYN_DIR)/synth.log 2>&1 || { tail -20 $(ECO_D_SYN_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(ECO_D_SYN_DIR)/synth.log
	cat $(ECO_D_SYN_DIR)/counts.rpt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

equiv: $(SYN_DIR)/rrp.synth.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
	    $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/prove.tcl $(EQ_NETLIST) $(SYN_DIR)/stages $(SYN_DIR) $(RTL_FILES)

.PHONY: negative-proofs negative-proof-cases

# Stepping B's netlist against the patched RTL, and stepping D's against the
# released RTL. Each passes only with points that differ, all in the
# narrowing unit's result register.
NEGATIVE_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/negative.tcl

negative-proofs: $(ECO_DIR)/final.odb $(FINAL_D).odb $(ECO_D_SRC)/patched.ok
	@failed=0; \
	$(NEGATIVE_RUN) $(ECO_DIR)/final.v $(ECO_D_DIR)/negative_b $(ECO_D_RTL) \
	    > $(ECO_D_DIR)/negative_b.log 2>&1 || failed=$$((failed + 1)); \
	grep "^negative.tcl" $(ECO_D_DIR)/negative_b.log; \
	$(NEGATIVE_RUN) $(FINAL_D).v $(ECO_D_DIR)/negative_d $(RTL_FILES) \
	    > $(ECO_D_DIR)/negative_d.log 2>&1 || failed=$$((failed + 1)); \
	grep "^negative.tcl" $(ECO_D_DIR)/negative_d.log; \
	test $$failed -eq 0

# The negative proof must fail on stepping D's netlist against its own RTL
# (a proof), on that netlist with one bit of the peak finder's mask register
# made to hold its value (a point outside the result register), and on a
# netlist that is not there.
NEGATIVE_CASES = $(ECO_D_DIR)/negative_cases
FAULT_FLOP     = \u_peak.mask[61]$$_DFF_P_

negative-proof-cases: $(FINAL_D).odb $(ECO_D_SRC)/patched.ok
	@mkdir -p $(NEGATIVE_CASES)
	$(NEGATIVE_RUN) $(FINAL_D).v $(NEGATIVE_CASES)/equal $(ECO_D_RTL) > $(NEGATIVE_CASES)/equal.log 2>&1; \
	    test $$? -ne 0 && grep "so the change is missing" $(NEGATIVE_CASES)/equal.log
	test $$(grep -cF '$(FAULT_FLOP) ' $(FINAL_D).v) -eq 1
	perl -0pe 's/(\\u_peak\.mask\[61\]\$$_DFF_P_\s+\(\.D\()[^)]*\)/$$1\\u_peak.mask[61] )/' $(FINAL_D).v > $(NEGATIVE_CASES)/fault.v
	! cmp -s $(FINAL_D).v $(NEGATIVE_CASES)/fault.v
	$(NEGATIVE_RUN) $(NEGATIVE_CASES)/fault.v $(NEGATIVE_CASES)/fault $(RTL_FILES) > $(NEGATIVE_CASES)/fault.log 2>&1; \
	    test $$? -ne 0 && grep "lie outside the empty, phi and row fields" $(NEGATIVE_CASES)/fault.log \
	    && grep "^outside" $(NEGATIVE_CASES)/fault.log
	$(NEGATIVE_RUN) $(NEGATIVE_CASES)/none.v $(NEGATIVE_CASES)/none $(RTL_FILES) > $(NEGATIVE_CASES)/none.log 2>&1; \
	    test $$? -ne 0 && grep "cannot read" $(NEGATIVE_CASES)/none.log
	@echo "the negative proof fails on a proof, on a point outside the result register and on a missing netlist"

# ------------------------------------------------------------------------------
# Installed tools
# ------------------------------------------------------------------------------

# Every command that a make target of the project runs.
PROJECT_TOOLS = signoff verilator yosys openroad klayout patch $(GATESYN) $(PNR) $(EQCHECK) $(POPPY)

check-tools:
	@missing=0; \
	for command in $(PROJECT_TOOLS); do \
	    if command -v $$command > /dev/null; then \
	        echo "found $$command"; \
	    else \
	        echo "missing tool: $$command"; missing=$$((missing + 1)); \
	    fi; \
	done; \
	test $$missing -eq 0
