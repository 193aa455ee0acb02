# =============================================================================
# sim.mk : testbench runs in the Poppy simulator
# =============================================================================

POPPY       ?= poppy
SIM_THREADS ?= 4

# -----------------------------------------------------------------------------
# Testbench cases in four states
# -----------------------------------------------------------------------------

BENCH_BUILD   ?= build/bench
BENCH_PERIODS ?= 13.2 12.7 12.0
BENCH_TIMEOUT ?= 120
BENCH_RUNS    ?= $(shell python3 -c "import json, re; plusargs = json.load(open('design.json'))['bench']['plusargs']; assert all(re.fullmatch(r'\+test=\w+', arg) for arg in plusargs), plusargs; print(' '.join(arg[6:] for arg in plusargs))")

# The bench runs here in four states, so an unknown output fails a compare
# that Verilator would pass. Poppy exits 0 on BENCH FAIL too, so a run passes
# only on exit 0, one verdict that is BENCH PASS, and no error line.
.PHONY: bench-four-state
bench-four-state:
	BENCH_BUILD=$(BENCH_BUILD) tb/run_verilator.sh --files
	@mkdir -p $(BENCH_BUILD)/four_state
	@runs="$(BENCH_RUNS)"; \
	test -n "$$runs" || { echo "no bench runs read from design.json"; exit 1; }; \
	total=0; failed=0; \
	for period in $(BENCH_PERIODS); do \
	    for run in $$runs; do \
	        name=$$(basename $$run); \
	        log=$(BENCH_BUILD)/four_state/$${name}_$$period.log; \
	        start=$$(date +%s.%N); \
	        $(SLOTS) $(SIM_THREADS) timeout --kill-after=10 $(BENCH_TIMEOUT) \
	            $(POPPY) sim -f $(BENCH_BUILD)/files.f --top rrp_tb \
	            --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1 \
	            +test=$$run +period_ns=$$period > $$log 2>&1; \
	        status=$$?; \
	        seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	        verdicts=$$(grep -cE '^BENCH (PASS|FAIL)$$' $$log); \
	        verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	        errors=$$(grep -cE '^(ERROR|FATAL|MISMATCH)|: error: ' $$log); \
	        total=$$((total + 1)); \
	        if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	            verdict="time-out after $(BENCH_TIMEOUT) s"; \
	        elif [ $$verdicts -ne 1 ]; then \
	            verdict="$$verdicts verdicts"; \
	        fi; \
	        if [ $$status -eq 0 ] && [ $$verdicts -eq 1 ] && [ "$$verdict" = "BENCH PASS" ] \
	            && [ $$errors -eq 0 ]; then \
	            printf '%-12s %5s ns  PASS  %6.2f s  %s\n' $$name $$period $$seconds \
	                "$$(grep -E '^(checked|FIGURE) ' $$log | tr '\n' ' ')"; \
	        else \
	            failed=$$((failed + 1)); \
	            printf '%-12s %5s ns  FAIL  %6.2f s  %s, exit %d, log %s\n' $$name $$period \
	                $$seconds "$$verdict" $$status $$log; \
	            grep -E '^(ERROR|FATAL|MISMATCH)|: error: ' $$log | head -5; \
	        fi; \
	    done; \
	done; \
	echo "$$failed of $$total four-state runs failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Four-state runs of the netlist and RTL
# -----------------------------------------------------------------------------

PNR_DIR       ?= build/pnr
RTL_FILES     ?= $(wildcard rtl/*.v)
SIM_DIR       ?= build/scan
SIM_TIMEOUT   ?= 900
SCAN_NETLIST  ?= $(PNR_DIR)/7_detail_place.v
SCAN_CHAINS   ?= $(PNR_DIR)/scan_chains.txt
RESET_NETLIST ?= $(SCAN_NETLIST)

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_SOURCE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SRAM_MODELS = $(SIM_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
              $(SIM_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# The kit's SRAM models print every access unless VERBOSE is 0.
$(SIM_DIR)/models/%.v: $(SRAM_SOURCE)/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# The kit's cell models run without their specify blocks. UNIT_DELAY gives
# each flop and latch of the kit a 1 ns clock-to-output delay and leaves the
# gates at zero, so that a flop behind a clock gate or clock buffer samples
# before its neighbour changes, whatever order the simulator takes at an edge.
# The RTL run takes the same models for its clock gate and clock mux.
FOUR_STATE_SIM = $(SLOTS) $(SIM_THREADS) timeout $(SIM_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps \
                 --threads $(SIM_THREADS) --seed 1 -nospecify \
                 -DFUNCTIONAL -DUNIT_DELAY=\#1 \
                 -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
                 $(SRAM_MODELS)

# $(call four_state_run,TOP,SOURCES,LOG,WORD): passes only on exit 0 with
# "WORD PASS" as the last verdict of the log
define four_state_run
@mkdir -p $(dir $(3))
@start=$$(date +%s); \
$(FOUR_STATE_SIM) --top $(1) $(2) > $(3) 2>&1; status=$$?; \
verdict=$$(grep -E '^$(4) (PASS|FAIL)$$' $(3) | tail -1); \
grep -E '^(scan chains|checked|mismatches|[0-9]+ (edges|request|SRAM))|^ERROR' $(3) | head -20; \
echo "$(1): $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s, log $(3)"; \
test $$status -eq 0 && test "$$verdict" = "$(4) PASS"
endef

.PHONY: scan-shift scan-cases reset-sim reset-sim-netlist reset-cases reset-clock-case

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

scan-shift: $(SRAM_MODELS)
	tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/netlist
	$(call four_state_run,rrp_scan_tb,-I $(SIM_DIR)/netlist $(SCAN_NETLIST) tb/rrp_scan_tb.sv,$(SIM_DIR)/scan_shift.log,SCAN)

# Every broken netlist must fail, with the mismatches that its expect file
# names.
scan-cases: $(SRAM_MODELS)
	rm -rf $(SIM_DIR)/cases
	tclsh tests/make_scan_cases.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/cases
	@failed=0; \
	for netlist in $(SIM_DIR)/cases/*.v; do \
	    name=$$(basename $$netlist .v); \
	    log=$(SIM_DIR)/cases/$$name.log; \
	    rm -f $$log; \
	    tclsh scripts/scan_shift.tcl $$netlist $(SCAN_CHAINS) $(SIM_DIR)/cases/$$name > /dev/null && \
	    $(FOUR_STATE_SIM) --top rrp_scan_tb -I $(SIM_DIR)/cases/$$name $$netlist tb/rrp_scan_tb.sv \
	        > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^SCAN FAIL$$' $$log \
	        && grep -qE -f $(SIM_DIR)/cases/$$name.expect $$log; then \
	        echo "case $$name fails, as it must: $$(grep '^mismatches: ' $$log)"; \
	    else \
	        echo "case $$name: not the expected failure, exit $$status (see $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Control outputs after reset, from X
# -----------------------------------------------------------------------------

reset-sim: $(SRAM_MODELS)
	$(call four_state_run,rrp_reset_tb,$(RTL_FILES) tb/rrp_reset_tb.sv,$(SIM_DIR)/reset_rtl.log,RESET)

# A netlist run also holds the clk0 and clk1 pins of every SRAM macro known,
# through a bench around the reset bench that probes each pin.
RESET_NETLIST_BENCH = tb/rrp_reset_tb.sv tb/netlist/rrp_reset_netlist_tb.sv

reset-sim-netlist: $(SRAM_MODELS)
	tclsh scripts/sram_clocks.tcl $(RESET_NETLIST) $(SIM_DIR)/reset_probes
	$(call four_state_run,rrp_reset_netlist_tb,-I $(SIM_DIR)/reset_probes $(RESET_NETLIST) $(RESET_NETLIST_BENCH),$(SIM_DIR)/reset_netlist.log,RESET)

# The netlist with the first SRAM port gate enabled by a register that no
# reset reaches must fail at the macro clock pin behind that gate.
RESET_CLOCK_CASE = $(SIM_DIR)/reset_clock_case

reset-clock-case: $(SRAM_MODELS)
	rm -rf $(RESET_CLOCK_CASE)
	tclsh tests/make_reset_clock_case.tcl $(RESET_NETLIST) $(RESET_CLOCK_CASE)
	tclsh scripts/sram_clocks.tcl $(RESET_CLOCK_CASE)/netlist.v $(RESET_CLOCK_CASE)
	@start=$$(date +%s); \
	$(FOUR_STATE_SIM) --top rrp_reset_netlist_tb -I $(RESET_CLOCK_CASE) $(RESET_CLOCK_CASE)/netlist.v $(RESET_NETLIST_BENCH) \
	    > $(RESET_CLOCK_CASE)/reset.log 2>&1; \
	status=$$?; \
	grep -E '^[0-9]+ (edges|request|SRAM)|^ERROR|^RESET ' $(RESET_CLOCK_CASE)/reset.log | head -20; \
	echo "exit $$status, $$(( $$(date +%s) - start )) s, log $(RESET_CLOCK_CASE)/reset.log"; \
	pin=$$(cat $(RESET_CLOCK_CASE)/expect); \
	if [ $$status -ne 0 ] && grep -q '^RESET FAIL$$' $(RESET_CLOCK_CASE)/reset.log \
	    && grep 'unknown SRAM clock pins' $(RESET_CLOCK_CASE)/reset.log | grep -qF " $$pin"; then \
	    echo "case reset_clock fails, as it must, at $$pin"; \
	else \
	    echo "case reset_clock: not the expected failure at $$pin"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Short core reset after a lost accept
# -----------------------------------------------------------------------------

# The bench moves a pulse of rst_n shorter than one clk period through the
# phases of bx_clk, at each bench period.
.PHONY: core-pulse core-pulse-case
core-pulse: $(addprefix core-pulse-,$(BENCH_PERIODS))

core-pulse-%: $(SRAM_MODELS)
	$(call four_state_run,rrp_core_pulse_tb,$(RTL_FILES) tb/rrp_core_pulse_tb.sv +period_ns=$*,$(SIM_DIR)/core_pulse_$*.log,CORE PULSE)

# The accept queue with its echo cleared by the core reset again, as before
# the mend, must fail on the counter read after a pulse.
CORE_PULSE_CASE = $(SIM_DIR)/core_pulse_case

core-pulse-case: $(SRAM_MODELS)
	rm -rf $(CORE_PULSE_CASE)
	mkdir -p $(CORE_PULSE_CASE)
	test "$$(grep -c "reset_n  (1'b1)" rtl/rrp_accept_queue.v)" = 1
	sed "s/reset_n  (1'b1)/reset_n  (reset_n)/" rtl/rrp_accept_queue.v > $(CORE_PULSE_CASE)/rrp_accept_queue.v
	@log=$(CORE_PULSE_CASE)/core_pulse.log; \
	$(FOUR_STATE_SIM) --top rrp_core_pulse_tb $(filter-out rtl/rrp_accept_queue.v,$(RTL_FILES)) \
	    $(CORE_PULSE_CASE)/rrp_accept_queue.v tb/rrp_core_pulse_tb.sv +period_ns=13.2 > $$log 2>&1; \
	status=$$?; \
	grep -E '^checked ' $$log; \
	if [ $$status -le 1 ] && grep -q '^CORE PULSE FAIL$$' $$log \
	    && grep -qE '^MISMATCH trial [0-9]+ .*: ERR_OVERFLOW after pulse expected 00000000, seen 00000001$$' $$log; then \
	    echo "case core_pulse fails, as it must: $$(grep -m1 'ERR_OVERFLOW after pulse' $$log)"; \
	else \
	    echo "case core_pulse: not the expected failure, exit $$status (see $$log)"; exit 1; \
	fi

reset-cases: $(SRAM_MODELS)
	rm -rf $(SIM_DIR)/reset_cases
	tclsh tests/make_reset_cases.tcl $(SIM_DIR)/reset_cases $(RTL_FILES)
	@failed=0; \
	for folder in $(SIM_DIR)/reset_cases/*/; do \
	    name=$$(basename $$folder); \
	    log=$(SIM_DIR)/reset_cases/$$name.log; \
	    $(FOUR_STATE_SIM) --top rrp_reset_tb -f $$folder/files.f tb/rrp_reset_tb.sv > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^RESET FAIL$$' $$log \
	        && grep -qE -f $$folder/expect $$log; then \
	        echo "case $$name fails, as it must: $$(grep -m1 -E -f $$folder/expect $$log)"; \
	    else \
	        echo "case $$name: not the expected failure, exit $$status (see $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0
