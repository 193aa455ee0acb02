# ==============================================================================
# power_duty.mk : SRAM port duty and power by group
# ==============================================================================

POWER_DUTY_DIR  := build/power_duty
SUSTAINED_EDGES := 866 2306
sustained_ns     = $(shell python3 -c "import tomllib; power = tomllib.load(open('signoff/rrp_$(1)_sustained.toml', 'rb'))['power']; print(power['from_ns'], power['to_ns'])")
DUTY_BENCH_PERIOD_NS := 12.7
DUTY_THREADS    ?= 4

# ------------------------------------------------------------------------------
# Workload waveforms
# ------------------------------------------------------------------------------

# The workload run of a stepping's RTL copy, built with the wrapper that
# writes a waveform of the bench clock and the SRAM wrappers. The released
# bench script only writes the file list, from a root of links as bench-f.
# $(1) stepping, $(2) design description, $(3) its patched sources
define duty_waveform
$(POWER_DUTY_DIR)/$(1)/workload.vcd: $(3) $(ECO_F_DIR)/cases/objects.txt \
        $(call stamp,$(2) tb/run_verilator.sh scripts/sram_duty_tb.sv scripts/sram_duty.vlt)
	$$(call bench_root,$(POWER_DUTY_DIR)/$(1)/bench_root)
	cp $(2) $(POWER_DUTY_DIR)/$(1)/bench_root/design.json
	BENCH_BUILD=$(CURDIR)/$(POWER_DUTY_DIR)/$(1)/bench $(POWER_DUTY_DIR)/$(1)/bench_root/tb/run_verilator.sh --files
	cd $(POWER_DUTY_DIR)/$(1)/bench_root && verilator --binary --timing --trace -j $(DUTY_THREADS) \
	    --top-module sram_duty_tb -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --Mdir ../bench/trace -o sram_duty_tb -f ../bench/files.f \
	    $(CURDIR)/scripts/sram_duty.vlt $(CURDIR)/scripts/sram_duty_tb.sv > ../bench/trace.log 2>&1 \
	    || { tail -20 ../bench/trace.log; exit 1; }
	cd $(POWER_DUTY_DIR)/$(1)/bench_root && timeout 120 ../bench/trace/sram_duty_tb +test=workload \
	    +period_ns=$(DUTY_BENCH_PERIOD_NS) +wave=../workload.vcd.new > ../workload.log 2>&1 \
	    || { tail -20 ../workload.log; exit 1; }
	test "$$$$(grep -v '^- ' $(POWER_DUTY_DIR)/$(1)/workload.log | grep -v '^$$$$' | tail -1)" = "BENCH PASS"
	mv $(POWER_DUTY_DIR)/$(1)/workload.vcd.new $$@
endef

$(eval $(call duty_waveform,f,designs/rrp_f.json,$(ECO_F_SRC)/patched.ok))
$(eval $(call duty_waveform,g,designs/rrp_g.json,$(STEP_G_SRC)/patched.ok))

# ------------------------------------------------------------------------------
# Power runs
# ------------------------------------------------------------------------------

# Power alone, over the whole workload run with the released configuration
# and over the sustained crossings with its windowed copy.
# $(1) output folder, $(2) configuration, $(3) layout, $(4) included files
define power_run
$(SIGNOFF_DIR)/$(1)/report.json: $(3) $(ECO_F_DIR)/cases/objects.txt $(call stamp,$(2) $(4))
	@mkdir -p $(SIGNOFF_DIR)
	set -o pipefail; $$(SIGNOFF) run $(2) --only power --out $(SIGNOFF_DIR)/$(1) 2>&1 | tee $(SIGNOFF_DIR)/$(1).log
	grep -q "^PASS  power" $(SIGNOFF_DIR)/$(1).log
endef

POWER_F_INCLUDES := signoff/rrp_f.limits.toml signoff/rrp_common.toml designs/rrp_f.json
POWER_G_INCLUDES := signoff/rrp_g.limits.toml signoff/rrp_common.toml designs/rrp_g.json

$(eval $(call power_run,power_f_whole,signoff/rrp_f.toml,$(ECO_F_DIR)/final.gds,$(POWER_F_INCLUDES)))
$(eval $(call power_run,power_f_sustained,signoff/rrp_f_sustained.toml,$(ECO_F_DIR)/final.gds,signoff/rrp_f.toml $(POWER_F_INCLUDES)))
$(eval $(call power_run,power_g_whole,signoff/rrp_g.toml,$(FINAL_G).gds,$(POWER_G_INCLUDES)))
$(eval $(call power_run,power_g_sustained,signoff/rrp_g_sustained.toml,$(FINAL_G).gds,signoff/rrp_g.toml $(POWER_G_INCLUDES)))

POWER_F_RUNS = --run "F whole" $(SIGNOFF_DIR)/power_f_whole signoff/rrp_f.toml \
               --run "F sustained" $(SIGNOFF_DIR)/power_f_sustained signoff/rrp_f_sustained.toml
POWER_G_RUNS = --run "G whole" $(SIGNOFF_DIR)/power_g_whole signoff/rrp_g.toml \
               --run "G sustained" $(SIGNOFF_DIR)/power_g_sustained signoff/rrp_g_sustained.toml

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# Both windows of the duty count must be the power window of the sustained
# configurations.
.PHONY: power-duty-f power-duty-g power-duty-case
power-duty-f: $(POWER_DUTY_DIR)/f/workload.vcd $(SIGNOFF_DIR)/power_f_whole/report.json \
              $(SIGNOFF_DIR)/power_f_sustained/report.json
	python3 scripts/sram_duty.py $(POWER_DUTY_DIR)/f/workload.vcd --window $(SUSTAINED_EDGES) \
	    --window-ns $(call sustained_ns,f) --out $(POWER_DUTY_DIR)/f/duty.txt > /dev/null
	python3 scripts/power_groups.py $(POWER_F_RUNS) --window-ns $(call sustained_ns,f) \
	    --out $(POWER_DUTY_DIR)/f/power.txt > /dev/null
	{ echo "Stepping F, workload power by group"; echo; cat $(POWER_DUTY_DIR)/f/power.txt; echo; \
	  echo "Stepping F, SRAM port duty"; echo; cat $(POWER_DUTY_DIR)/f/duty.txt; } > $(POWER_DUTY_DIR)/f/table.txt
	cat $(POWER_DUTY_DIR)/f/table.txt

power-duty-g: $(POWER_DUTY_DIR)/g/workload.vcd $(SIGNOFF_DIR)/power_g_whole/report.json \
              $(SIGNOFF_DIR)/power_g_sustained/report.json power-duty-f
	python3 scripts/sram_duty.py $(POWER_DUTY_DIR)/g/workload.vcd --window $(SUSTAINED_EDGES) \
	    --window-ns $(call sustained_ns,g) --out $(POWER_DUTY_DIR)/g/duty.txt > /dev/null
	test "$(call sustained_ns,f)" = "$(call sustained_ns,g)"
	python3 scripts/power_groups.py $(POWER_F_RUNS) $(POWER_G_RUNS) --window-ns $(call sustained_ns,g) \
	    --saving "Saving whole" "F whole" "G whole" --saving "Saving sustained" "F sustained" "G sustained" \
	    --out $(POWER_DUTY_DIR)/g/power.txt > /dev/null
	{ echo "Stepping G against stepping F, workload power by group"; echo; cat $(POWER_DUTY_DIR)/g/power.txt; echo; \
	  echo "Stepping G, SRAM port duty"; echo; cat $(POWER_DUTY_DIR)/g/duty.txt; } > $(POWER_DUTY_DIR)/g/table.txt
	cat $(POWER_DUTY_DIR)/g/table.txt

# The duty count must fail on a waveform that lacks the table's port 1 chip
# select, on a window past the end of the run and on a power window off the
# edges, and the power table on a whole-run report given as the sustained one.
POWER_DUTY_CASES := $(POWER_DUTY_DIR)/cases

power-duty-case: $(POWER_DUTY_DIR)/f/workload.vcd $(SIGNOFF_DIR)/power_f_whole/report.json
	@mkdir -p $(POWER_DUTY_CASES)
	sed '/scope module u_table /,/upscope/ s/ csb1 \$$end/ csb1_cut $$end/' \
	    $(POWER_DUTY_DIR)/f/workload.vcd > $(POWER_DUTY_CASES)/no_csb1.vcd
	! cmp -s $(POWER_DUTY_DIR)/f/workload.vcd $(POWER_DUTY_CASES)/no_csb1.vcd
	@failed=0; \
	expect() { \
	    name=$$1; message=$$2; shift 2; \
	    "$$@" > $(POWER_DUTY_CASES)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "FAIL, $$message" $(POWER_DUTY_CASES)/$$name.log; then \
	        echo "case $$name fails, as it must: $$(grep FAIL $(POWER_DUTY_CASES)/$$name.log)"; \
	    else \
	        echo "case $$name: not the expected failure, exit $$status (see $(POWER_DUTY_CASES)/$$name.log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	}; \
	expect missing_signal "signal sram_duty_tb.u_bench.dut.u_objects.u_table.u_macro.csb1 is not in" \
	    python3 scripts/sram_duty.py $(POWER_DUTY_CASES)/no_csb1.vcd --window $(SUSTAINED_EDGES); \
	expect late_window "edge window 866 to 2900 lies outside the run" \
	    python3 scripts/sram_duty.py $(POWER_DUTY_DIR)/f/workload.vcd --window 866 2900; \
	expect power_window "power window 11000.0 to 29298.9 ns is not edges 866 to 2306" \
	    python3 scripts/sram_duty.py $(POWER_DUTY_DIR)/f/workload.vcd --window $(SUSTAINED_EDGES) \
	    --window-ns 11000.0 29298.9; \
	expect whole_as_sustained "$(SIGNOFF_DIR)/power_f_whole/report.json: workload_ns is" \
	    python3 scripts/power_groups.py --run "F sustained" $(SIGNOFF_DIR)/power_f_whole signoff/rrp_f.toml \
	    --window-ns $(call sustained_ns,f); \
	test $$failed -eq 0
