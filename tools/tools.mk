# ==============================================================================
# tools.mk : synthesis and equivalence with gatesyn and eqcheck
# ==============================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TCLSH   ?= tclsh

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
	RRP_CLK_PERIOD=$(SYN_PERIOD) $(GATESYN) tools/synth.tcl $(SYN_DIR) $(SYN_THREADS) $(RTL_FILES) \
	    > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(SYN_DIR)/synth.log
	cat $(SYN_DIR)/counts.rpt

# Stepping D's patched RTL copy is synthesized as it stands. Its netlist is
# the reference of stepping D's equivalence proofs and sign-off.
ECO_D_SYN_DIR ?= $(ECO_D_DIR)/syn

$(ECO_D_SYN_DIR)/rrp.synth.v: $(ECO_D_SRC)/patched.ok $(call stamp,constraints/rrp_func.sdc tools/synth.tcl)
	mkdir -p $(ECO_D_SYN_DIR)
	rm -rf $(ECO_D_SYN_DIR)/stages
	RRP_CLK_PERIOD=$(SYN_PERIOD) $(GATESYN) tools/synth.tcl $(ECO_D_SYN_DIR) $(SYN_THREADS) $(ECO_D_RTL) \
	    > $(ECO_D_SYN_DIR)/synth.log 2>&1 || { tail -20 $(ECO_D_SYN_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(ECO_D_SYN_DIR)/synth.log
	cat $(ECO_D_SYN_DIR)/counts.rpt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

equiv: $(SYN_DIR)/rrp.synth.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
	    $(TCLSH) tools/eqcheck/prove.tcl $(EQ_NETLIST) $(SYN_DIR)/stages $(SYN_DIR) $(RTL_FILES)

# ------------------------------------------------------------------------------
# Installed tools
# ------------------------------------------------------------------------------

# Every command that a make target of the project runs.
PROJECT_TOOLS = signoff verilator yosys openroad klayout $(GATESYN) $(PNR) $(EQCHECK) $(POPPY)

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
