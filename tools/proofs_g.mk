# ==============================================================================
# proofs_g.mk : stepping G negative proofs with eqcheck
# ==============================================================================

# ------------------------------------------------------------------------------
# Negative proof
# ------------------------------------------------------------------------------

# Stepping G's routed netlist against stepping F's RTL, or its synthesized
# netlist while the layout is not there. The proof passes only when the
# points that differ are exactly the clk0 and clk1 pins of the 7 SRAM macros.
NEGATIVE_G_NETLIST ?= $(if $(wildcard $(FINAL_G).v),$(FINAL_G).v,$(G_NETLIST))
NEGATIVE_G_RUN      = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(SLOTS) $(EQ_THREADS) $(TCLSH) tools/eqcheck/negative.tcl -sram-clocks

.PHONY: negative-proof-g negative-proof-cases-g
negative-proof-g: $(NEGATIVE_G_NETLIST) $(ECO_F_SRC)/patched.ok
	set -o pipefail; $(NEGATIVE_G_RUN) $(NEGATIVE_G_NETLIST) $(STEP_G_DIR)/negative_g $(ECO_F_RTL) \
	    2>&1 | tee $(STEP_G_DIR)/negative_g.log | grep "^negative.tcl"

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

# The check must fail on the synthesized netlist against stepping G's own
# RTL (a proof), on that netlist with the inverter that drives the table
# macro's csb0 made a buffer (a point outside the clock pins), and on the netlist of the proof
# above with one clock pin taken out of the allowed set.
NEGATIVE_G_CASES = $(STEP_G_DIR)/negative_cases
NARROW_PIN       = g_lane[3].u_fill.u_sram.u_macro.clk1

negative-proof-cases-g: $(G_NETLIST) $(NEGATIVE_G_NETLIST) $(ECO_F_SRC)/patched.ok $(STEP_G_SRC)/patched.ok
	@mkdir -p $(NEGATIVE_G_CASES)
	$(NEGATIVE_G_RUN) $(G_NETLIST) $(NEGATIVE_G_CASES)/equal $(STEP_G_RTL) > $(NEGATIVE_G_CASES)/equal.log 2>&1; \
	    test $$? -ne 0 && grep "so the change is missing" $(NEGATIVE_G_CASES)/equal.log
	net=$$(perl -0ne 'print $$1 if /u_objects\.u_table\.u_macro\s+\(.*?\.csb0\(\s*(\S+?)\s*\)/s' $(G_NETLIST)); \
	    cell=$$(perl -0ne 'print $$1 if /sky130_fd_sc_hd__inv_1 (\S+)\s+\([^;]*\.Y\(\Q'"$$net"'\E\s*\)/' $(G_NETLIST)); \
	    test -n "$$cell" && echo "csb0 of the table on $$net from inv_1 $$cell" \
	    && sed "/sky130_fd_sc_hd__inv_1 $$cell (/,/);/{s/inv_1/buf_1/;s/\.Y(/.X(/}" $(G_NETLIST) > $(NEGATIVE_G_CASES)/csb.v \
	    && test $$(grep -cF "sky130_fd_sc_hd__buf_1 $$cell (" $(NEGATIVE_G_CASES)/csb.v) -eq 1
	$(NEGATIVE_G_RUN) $(NEGATIVE_G_CASES)/csb.v $(NEGATIVE_G_CASES)/csb $(ECO_F_RTL) > $(NEGATIVE_G_CASES)/csb.log 2>&1; \
	    test $$? -ne 0 && grep "lie outside the 14 SRAM clock pins allowed" $(NEGATIVE_G_CASES)/csb.log \
	    && grep "^outside    u_objects.u_table.u_macro.csb0$$" $(NEGATIVE_G_CASES)/csb.log
	$(NEGATIVE_G_RUN) -except '$(NARROW_PIN)' $(NEGATIVE_G_NETLIST) $(NEGATIVE_G_CASES)/narrow $(ECO_F_RTL) \
	    > $(NEGATIVE_G_CASES)/narrow.log 2>&1; \
	    test $$? -ne 0 && grep "lie outside the 13 SRAM clock pins allowed" $(NEGATIVE_G_CASES)/narrow.log \
	    && grep -F "outside    $(NARROW_PIN)" $(NEGATIVE_G_CASES)/narrow.log
	@echo "the negative proof fails on a proof, on a point outside the SRAM clock pins and on 13 pins allowed"
