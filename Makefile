# ==============================================================================
# Makefile : builds, tests and signs off rrp
# ==============================================================================

SHELL := /bin/bash

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage depends on the stamps of its source files. A stamp is rewritten only
# when its file's content changes, so a fresh checkout or a touched file does
# not redo a stage.
STAMP_DIR := build/stamps
stamp = $(foreach file,$(1),$(STAMP_DIR)/$(file).md5)

# The scratch file carries the shell's process number, so that two make
# calls in one tree do not race on it.
$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

FORCE:

# Stepping B's ECO database, and stepping D's sources: the released ones
# with the patches of eco/d applied
ECO_DIR       ?= build/eco
ECO_D_DIR     := build/eco_d
ECO_D_SRC     := $(ECO_D_DIR)/src
ECO_D_PATCHES := $(sort $(wildcard eco/d/*.patch))
ECO_D_RTL     := $(addprefix $(ECO_D_SRC)/,$(RTL_FILES))

# The layouts of steppings D and F
D_DIR         := build/pnr_d
FINAL_D       := $(D_DIR)/final
F_DIR         := build/pnr_f
FINAL_F       := $(F_DIR)/final

# Stepping F's sources: stepping D's copy with the patches of eco/f on top
ECO_F_DIR     := build/eco_f
ECO_F_SRC     := $(ECO_F_DIR)/src
ECO_F_PATCHES := $(sort $(wildcard eco/f/*.patch))
ECO_F_RTL     := $(addprefix $(ECO_F_SRC)/,$(RTL_FILES))

# Stepping G's sources: stepping F's copy with the patches of patches/g on top
STEP_G_DIR     := build/step_g
STEP_G_SRC     := $(STEP_G_DIR)/src
STEP_G_PATCHES := $(sort $(wildcard patches/g/*.patch))
STEP_G_RTL     := $(addprefix $(STEP_G_SRC)/,$(RTL_FILES))

# Under make -j N each command of more than one thread takes one of make's N
# job slots for every thread, so the threads that run at once never pass N.
# N must not pass the machine's cores (nproc). Without -j each command runs
# alone.
SLOTS := python3 $(CURDIR)/scripts/job_slots.py

# make signoff reads this file before stepping G is routed, and its negative
# proof must take the routed netlist all the same.
ifneq ($(filter signoff-steps,$(MAKECMDGOALS)),)
NEGATIVE_G_NETLIST = $(FINAL_G).v
endif

include tools/tools.mk
include tools/pnr.mk
include tools/derivative.mk
include tools/stepping_d.mk
include tools/stepping_f.mk
include tools/eco.mk
include tools/eco_f.mk
include tools/stepping_g.mk
include tools/proofs_g.mk
include tools/sim.mk
include tools/views.mk

SIGNOFF      ?= signoff
SIGNOFF_DIR  ?= build/signoff
PLACED       := $(PNR_DIR)/7_detail_place


.PHONY: all bench cases-check function early equiv-placed sram-inputs sram-inputs-case reset-reach reset-reach-synth reset-reach-case ci signoff signoff-run signoff-scripts handoff clean

all: handoff

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

bench:
	BENCH_THREADS=$(BENCH_THREADS) $(SLOTS) $(BENCH_THREADS) tb/run_verilator.sh

cases-check:
	python3 model/gen_cases.py --check
	python3 model/test_model.py

function:
	$(SIGNOFF) run signoff/rrp.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

equiv-placed: $(PLACED).odb
	$(MAKE) equiv EQ_NETLIST=$(PLACED).v

early: $(PLACED).odb
	$(SIGNOFF) run signoff/rrp.toml --early $(PLACED).def --out $(SIGNOFF_DIR)/early

sram-inputs: $(PLACED).odb
	PLACED_DEF=$(PLACED).def $(OPENROAD) -exit -no_splash scripts/check_sram_inputs.tcl

# The check must fail on a layout whose table strobe comes from a register
# with an asynchronous reset, and name that register.
sram-inputs-case: $(PLACED).odb
	@mkdir -p $(PNR_DIR)/cases
	PLACED_DEF=$(PLACED).def CASE_DEF=$(PNR_DIR)/cases/sram_input.def \
	    $(OPENROAD) -exit -no_splash tests/make_sram_input_case.tcl
	PLACED_DEF=$(PNR_DIR)/cases/sram_input.def \
	    $(OPENROAD) -exit -no_splash scripts/check_sram_inputs.tcl > $(PNR_DIR)/cases/sram_input.log 2>&1; \
	    status=$$?; cat $(PNR_DIR)/cases/sram_input.log | grep -E "^(PASS|FAIL|    )|check:"; \
	    test $$status -ne 0 && grep -q "^FAIL u_objects.u_table.u_macro" $(PNR_DIR)/cases/sram_input.log \
	    && grep -q "6 passed, 1 failed" $(PNR_DIR)/cases/sram_input.log

# No reset may reach the data or enable input of a register that keeps
# running, or an SRAM input, between two edges of its clock.
RESET_REACH = $(OPENROAD) -exit -no_splash scripts/check_reset_reach.tcl

reset-reach: $(PLACED).odb
	PLACED_DEF=$(PLACED).def $(RESET_REACH)

reset-reach-synth: $(SYN_DIR)/rrp.synth.v
	NETLIST_V=$(SYN_DIR)/rrp.synth.v $(RESET_REACH)

# The check must fail on a layout in which a register is cleared by rst_n
# from the pin, and on one in which the core's copy of the bx reset is
# cleared from the bx domain, and name the register in each.
reset-reach-case: $(PLACED).odb
	@mkdir -p $(PNR_DIR)/cases
	@for case in pin domain; do \
	    CASE=$$case PLACED_DEF=$(PLACED).def CASE_DEF=$(PNR_DIR)/cases/reach_$$case.def \
	        $(OPENROAD) -exit -no_splash tests/make_reset_reach_cases.tcl > $(PNR_DIR)/cases/reach_$$case.make.log 2>&1 \
	        || { cat $(PNR_DIR)/cases/reach_$$case.make.log; exit 1; }; \
	    PLACED_DEF=$(PNR_DIR)/cases/reach_$$case.def $(RESET_REACH) > $(PNR_DIR)/cases/reach_$$case.log 2>&1; \
	    status=$$?; grep -E "^FAIL|check:" $(PNR_DIR)/cases/reach_$$case.log | head -5; \
	    test $$status -ne 0 || { echo "reset reach case $$case passed the check"; exit 1; }; \
	done
	grep -q "when rst_n falls, from register u_sequencer.crossing_cycle" $(PNR_DIR)/cases/reach_pin.log
	grep -q "when bx_rst_n falls, from register u_accept_queue.u_bx_running_sync.stage2" $(PNR_DIR)/cases/reach_domain.log
	@echo "the reset reach check fails on both cases"

# ------------------------------------------------------------------------------
# Stepping D sources
# ------------------------------------------------------------------------------

# Stepping D's RTL, model, case generator and testbench are the released files
# with the patches of eco/d applied, in a copy under build/eco_d. A patch that
# does not apply exactly stops the build. The copy's generator writes every
# case again from the patched model, and the patched testbench reads them from
# build/eco_d/cases, so tests/cases keeps the released cases.
$(ECO_D_SRC)/patched.ok: $(call stamp,$(ECO_D_PATCHES) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv tb/cells/*.v))
	rm -rf $(ECO_D_SRC)
	mkdir -p $(ECO_D_SRC)
	cp -r rtl model tb $(ECO_D_SRC)/
	test -n "$(ECO_D_PATCHES)"
	for patch in $(ECO_D_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_D_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

$(ECO_D_DIR)/cases/objects.txt: $(ECO_D_SRC)/patched.ok
	rm -rf $(ECO_D_DIR)/cases
	mkdir -p $(ECO_D_DIR)/cases
	python3 $(ECO_D_SRC)/model/gen_cases.py --out $(ECO_D_DIR)/cases
	python3 $(ECO_D_SRC)/model/test_model.py
	set -o pipefail; python3 scripts/count_changed_words.py tests/cases $(ECO_D_DIR)/cases | tee $(ECO_D_DIR)/changed_words.txt

.PHONY: eco-d-source eco-d-cases
eco-d-source: $(ECO_D_SRC)/patched.ok
eco-d-cases: $(ECO_D_DIR)/cases/objects.txt

# ------------------------------------------------------------------------------
# Stepping F sources
# ------------------------------------------------------------------------------

# Stepping F's copy takes the patches of eco/d, then those of eco/f, under
# build/eco_f. Its generator writes every case again, and must tell stepping
# D's threshold rule from stepping F's (the model fault threshold_met). The
# words that differ from stepping D's cases are counted.
$(ECO_F_SRC)/patched.ok: $(call stamp,$(ECO_D_PATCHES) $(ECO_F_PATCHES) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv tb/cells/*.v))
	rm -rf $(ECO_F_SRC)
	mkdir -p $(ECO_F_SRC)
	cp -r rtl model tb $(ECO_F_SRC)/
	test -n "$(ECO_D_PATCHES)" && test -n "$(ECO_F_PATCHES)"
	for patch in $(ECO_D_PATCHES) $(ECO_F_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_F_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

$(ECO_F_DIR)/cases/objects.txt: $(ECO_F_SRC)/patched.ok $(ECO_D_DIR)/cases/objects.txt
	rm -rf $(ECO_F_DIR)/cases
	mkdir -p $(ECO_F_DIR)/cases
	python3 $(ECO_F_SRC)/model/gen_cases.py --out $(ECO_F_DIR)/cases --faults
	python3 $(ECO_F_SRC)/model/test_model.py
	set -o pipefail; python3 scripts/count_changed_words.py $(ECO_D_DIR)/cases $(ECO_F_DIR)/cases | tee $(ECO_F_DIR)/changed_words.txt

# Stepping F's bench on its RTL copy. The released bench script reads
# design.json and tests/cases from its own root, so it runs from a root of
# links with the design description and stepping F's cases.
define bench_root
rm -rf $(1)
mkdir -p $(1)/tests
ln -s $(CURDIR)/build $(1)/build
ln -s $(CURDIR)/tb $(1)/tb
ln -s $(CURDIR)/$(ECO_F_DIR)/cases $(1)/tests/cases
endef
BENCH_THREADS := 4
ECO_F_BENCH    = BENCH_PERIOD_NS=12.7 BENCH_THREADS=$(BENCH_THREADS) $(SLOTS) $(BENCH_THREADS) $(ECO_F_DIR)/bench_root/tb/run_verilator.sh

.PHONY: eco-f-source eco-f-cases bench-f bench-f-case
eco-f-source: $(ECO_F_SRC)/patched.ok
eco-f-cases: $(ECO_F_DIR)/cases/objects.txt

bench-f: $(ECO_F_DIR)/cases/objects.txt
	$(call bench_root,$(ECO_F_DIR)/bench_root)
	cp designs/rrp_f.json $(ECO_F_DIR)/bench_root/design.json
	BENCH_BUILD=$(ECO_F_DIR)/bench $(ECO_F_BENCH)

# The hazards run must fail on stepping D's RTL, where a window equal to
# the threshold wins, and on stepping F's RTL without the saturation, where
# a threshold of 8191 searches from 0.
BENCH_F_CASES = $(ECO_F_DIR)/bench_cases

bench-f-case: $(ECO_F_DIR)/cases/objects.txt
	rm -rf $(BENCH_F_CASES)
	mkdir -p $(BENCH_F_CASES)
	sed "s/(threshold == 13'h1FFF) ? 13'h1FFF : threshold + 13'd1;/threshold + 13'd1;/" \
	    $(ECO_F_SRC)/rtl/rrp_peak.v > $(BENCH_F_CASES)/rrp_peak.v
	! cmp -s $(ECO_F_SRC)/rtl/rrp_peak.v $(BENCH_F_CASES)/rrp_peak.v
	python3 -c "import json; f = json.load(open('designs/rrp_f.json')); \
	    peak = '$(ECO_F_SRC)/rtl/rrp_peak.v'; \
	    json.dump(dict(f, files=json.load(open('designs/rrp_d.json'))['files']), open('$(BENCH_F_CASES)/rtl_d.json', 'w')); \
	    files = [name.replace(peak, '$(BENCH_F_CASES)/rrp_peak.v') for name in f['files']]; \
	    json.dump(dict(f, files=files), open('$(BENCH_F_CASES)/no_saturation.json', 'w'))"
	$(call bench_root,$(ECO_F_DIR)/bench_root)
	@failed=0; \
	for case in rtl_d no_saturation; do \
	    log=$(BENCH_F_CASES)/$$case.log; \
	    cp $(BENCH_F_CASES)/$$case.json $(ECO_F_DIR)/bench_root/design.json; \
	    BENCH_BUILD=$(BENCH_F_CASES)/$$case $(ECO_F_BENCH) hazards > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^hazards .*FAIL" $$log && grep -q "^MISMATCH" $$log; then \
	        echo "case $$case fails, as it must: $$(grep -c '^MISMATCH' $$log) mismatches, first $$(grep -m1 '^MISMATCH' $$log)"; \
	    else \
	        echo "case $$case: not the expected failure, exit $$status (see $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Stepping G sources
# ------------------------------------------------------------------------------

# Stepping G's copy takes the patches of eco/d and eco/f, then those of
# patches/g, which gate each SRAM port's clock. The function is stepping F's,
# so stepping F's testbench, model and cases run on it unchanged.
$(STEP_G_SRC)/patched.ok: $(call stamp,$(ECO_D_PATCHES) $(ECO_F_PATCHES) $(STEP_G_PATCHES) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv tb/cells/*.v))
	rm -rf $(STEP_G_SRC)
	mkdir -p $(STEP_G_SRC)
	cp -r rtl model tb $(STEP_G_SRC)/
	test -n "$(ECO_D_PATCHES)" && test -n "$(ECO_F_PATCHES)" && test -n "$(STEP_G_PATCHES)"
	for patch in $(ECO_D_PATCHES) $(ECO_F_PATCHES) $(STEP_G_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(STEP_G_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

.PHONY: step-g-source bench-g lock-g
step-g-source: $(STEP_G_SRC)/patched.ok

bench-g: $(STEP_G_SRC)/patched.ok $(ECO_F_DIR)/cases/objects.txt
	$(call bench_root,$(STEP_G_DIR)/bench_root)
	cp designs/rrp_g.json $(STEP_G_DIR)/bench_root/design.json
	BENCH_BUILD=$(STEP_G_DIR)/bench BENCH_PERIOD_NS=12.7 BENCH_THREADS=$(BENCH_THREADS) \
	    $(SLOTS) $(BENCH_THREADS) $(STEP_G_DIR)/bench_root/tb/run_verilator.sh

# Stepping G's locked limits, design description and testbench
lock-g: $(STEP_G_SRC)/patched.ok $(ECO_F_DIR)/cases/objects.txt
	$(SIGNOFF) run signoff/rrp_g.toml --only lock,design,bench --out $(SIGNOFF_DIR)/lock_g

# ------------------------------------------------------------------------------
# SRAM port duty and power by group
# ------------------------------------------------------------------------------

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
	cd $(POWER_DUTY_DIR)/$(1)/bench_root && $(SLOTS) $(DUTY_THREADS) verilator --binary --timing --trace -j $(DUTY_THREADS) \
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

# The power over the whole workload run is that of the sign-off runs of
# steppings F and G, which the analyses read from their folders. Each such
# report needs a sign-off run before it, which make signoff makes first.
SIGNOFF_REPORTS = $(foreach config,rrp_e rrp_f rrp_g,$(SIGNOFF_DIR)/$(config)/report.json)

$(SIGNOFF_REPORTS):
	@test -f $@ || { echo "no sign-off report $@: run make signoff-run-$(subst rrp_,,$(notdir $(@D))) first"; exit 1; }

# Power alone over the sustained crossings, with the windowed copy of each
# released configuration.
# $(1) output folder, $(2) configuration, $(3) layout, $(4) included files
define power_run
$(SIGNOFF_DIR)/$(1)/report.json: $(3) $(ECO_F_DIR)/cases/objects.txt $(call stamp,$(2) $(4))
	@mkdir -p $(SIGNOFF_DIR)
	set -o pipefail; $$(SIGNOFF_RUN) $(2) --only power --out $(SIGNOFF_DIR)/$(1) 2>&1 | tee $(SIGNOFF_DIR)/$(1).log
	grep -q "^PASS  power" $(SIGNOFF_DIR)/$(1).log
endef

POWER_F_INCLUDES := signoff/rrp_f.limits.toml signoff/rrp_common.toml designs/rrp_f.json
POWER_G_INCLUDES := signoff/rrp_g.limits.toml signoff/rrp_common.toml designs/rrp_g.json

$(eval $(call power_run,power_f_sustained,signoff/rrp_f_sustained.toml,$(FINAL_F).gds,signoff/rrp_f.toml $(POWER_F_INCLUDES)))
$(eval $(call power_run,power_g_sustained,signoff/rrp_g_sustained.toml,$(FINAL_G).gds,signoff/rrp_g.toml $(POWER_G_INCLUDES)))

POWER_F_RUNS = --run "F whole" $(SIGNOFF_DIR)/rrp_f signoff/rrp_f.toml \
               --run "F sustained" $(SIGNOFF_DIR)/power_f_sustained signoff/rrp_f_sustained.toml
POWER_G_RUNS = --run "G whole" $(SIGNOFF_DIR)/rrp_g signoff/rrp_g.toml \
               --run "G sustained" $(SIGNOFF_DIR)/power_g_sustained signoff/rrp_g_sustained.toml

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# Both windows of the duty count must be the power window of the sustained
# configurations.
.PHONY: power-duty-f power-duty-g power-duty-case
power-duty-f: $(POWER_DUTY_DIR)/f/workload.vcd $(SIGNOFF_DIR)/rrp_f/report.json \
              $(SIGNOFF_DIR)/power_f_sustained/report.json
	python3 scripts/sram_duty.py $(POWER_DUTY_DIR)/f/workload.vcd --window $(SUSTAINED_EDGES) \
	    --window-ns $(call sustained_ns,f) --out $(POWER_DUTY_DIR)/f/duty.txt > /dev/null
	python3 scripts/power_groups.py $(POWER_F_RUNS) --window-ns $(call sustained_ns,f) \
	    --out $(POWER_DUTY_DIR)/f/power.txt > /dev/null
	{ echo "Stepping F, workload power by group"; echo; cat $(POWER_DUTY_DIR)/f/power.txt; echo; \
	  echo "Stepping F, SRAM port duty"; echo; cat $(POWER_DUTY_DIR)/f/duty.txt; } > $(POWER_DUTY_DIR)/f/table.txt
	cat $(POWER_DUTY_DIR)/f/table.txt

power-duty-g: $(POWER_DUTY_DIR)/g/workload.vcd $(SIGNOFF_DIR)/rrp_g/report.json \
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

power-duty-case: $(POWER_DUTY_DIR)/f/workload.vcd $(SIGNOFF_DIR)/rrp_f/report.json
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
	expect whole_as_sustained "$(SIGNOFF_DIR)/rrp_f/report.json: workload_ns is" \
	    python3 scripts/power_groups.py --run "F sustained" $(SIGNOFF_DIR)/rrp_f signoff/rrp_f.toml \
	    --window-ns $(call sustained_ns,f); \
	test $$failed -eq 0

# The duty tables of the RTL waveform against the routed netlists' workload
# activity, which the power checks simulate: each port's clock pin must rise
# on the table's clocked edges, and its csb must be low for the table's
# enabled share within 0.1 %. The cases give a table with lane 2's port 1
# one edge off, stepping F's table against stepping G's activity, and an
# activity without the table's csb1.
DUTY_ACTIVITY_CASES = $(POWER_DUTY_DIR)/activity_cases

.PHONY: duty-activity duty-activity-case
duty-activity: power-duty-g
	python3 scripts/duty_activity.py $(POWER_DUTY_DIR)/f/duty.txt $(SIGNOFF_DIR)/rrp_f \
	    --out $(POWER_DUTY_DIR)/f/activity.txt > /dev/null
	python3 scripts/duty_activity.py $(POWER_DUTY_DIR)/g/duty.txt $(SIGNOFF_DIR)/rrp_g \
	    --out $(POWER_DUTY_DIR)/g/activity.txt > /dev/null
	tail -n 1 $(POWER_DUTY_DIR)/f/activity.txt $(POWER_DUTY_DIR)/g/activity.txt

duty-activity-case: power-duty-g
	@mkdir -p $(DUTY_ACTIVITY_CASES)/missing/activity
	sed '/^g_lane\[2\].* p1 /s/1155/1154/g' $(POWER_DUTY_DIR)/g/duty.txt > $(DUTY_ACTIVITY_CASES)/off_by_one.txt
	test $$(diff $(POWER_DUTY_DIR)/g/duty.txt $(DUTY_ACTIVITY_CASES)/off_by_one.txt | grep -c '^>') -eq 1
	cp $(SIGNOFF_DIR)/rrp_g/report.json $(DUTY_ACTIVITY_CASES)/missing/
	grep -v 'u_objects.u_table.u_macro.csb1)' $(SIGNOFF_DIR)/rrp_g/activity/activity.tcl \
	    > $(DUTY_ACTIVITY_CASES)/missing/activity/activity.tcl
	@failed=0; \
	expect() { \
	    name=$$1; message=$$2; shift 2; \
	    "$$@" > $(DUTY_ACTIVITY_CASES)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "FAIL, $$message" $(DUTY_ACTIVITY_CASES)/$$name.log; then \
	        echo "case $$name fails, as it must: $$(grep -m1 "FAIL, " $(DUTY_ACTIVITY_CASES)/$$name.log)"; \
	    else \
	        echo "case $$name: not the expected failure, exit $$status (see $(DUTY_ACTIVITY_CASES)/$$name.log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	}; \
	expect off_by_one "g_lane\[2\].u_fill.u_sram.u_macro p1: clocked on 1155 edges in the netlist, 1154 in the RTL run" \
	    python3 scripts/duty_activity.py $(DUTY_ACTIVITY_CASES)/off_by_one.txt $(SIGNOFF_DIR)/rrp_g \
	    --out $(DUTY_ACTIVITY_CASES)/off_by_one.out; \
	expect swapped "g_lane\[0\].u_fill.u_sram.u_macro p0: clocked on 1536 edges in the netlist, 2777 in the RTL run" \
	    python3 scripts/duty_activity.py $(POWER_DUTY_DIR)/f/duty.txt $(SIGNOFF_DIR)/rrp_g \
	    --out $(DUTY_ACTIVITY_CASES)/swapped.out; \
	expect missing_pin "no activity for u_objects.u_table.u_macro.csb1 in" \
	    python3 scripts/duty_activity.py $(POWER_DUTY_DIR)/g/duty.txt $(DUTY_ACTIVITY_CASES)/missing \
	    --out $(DUTY_ACTIVITY_CASES)/missing.out; \
	test $$failed -eq 0

# Stepping F's and stepping G's clock group by cell class and tree level, from
# the routed netlists and the power checks' instance tables. The sum over the
# traced clock cells must match each check's clock group figure. The cases
# give stepping G's netlist with stepping F's table (a tree buffer of another
# size), and G's table with its clock group figure raised by 0.01 mW.
CLOCK_POWER_DIR   = $(POWER_DUTY_DIR)/clock
CLOCK_POWER_CASES = $(CLOCK_POWER_DIR)/cases
CLOCK_POWER_F     = --design F $(FINAL_F).v $(SIGNOFF_DIR)/rrp_f
CLOCK_POWER_G     = --design G $(FINAL_G).v $(SIGNOFF_DIR)/rrp_g

.PHONY: clock-power-g clock-power-case
clock-power-g: $(SIGNOFF_DIR)/rrp_f/report.json $(SIGNOFF_DIR)/rrp_g/report.json
	@mkdir -p $(CLOCK_POWER_DIR)
	python3 scripts/clock_power.py $(CLOCK_POWER_F) $(CLOCK_POWER_G) --out $(CLOCK_POWER_DIR)/table.txt

clock-power-case: $(SIGNOFF_DIR)/rrp_f/report.json $(SIGNOFF_DIR)/rrp_g/report.json
	@mkdir -p $(CLOCK_POWER_CASES)/raised
	ln -sfn $(abspath $(SIGNOFF_DIR)/rrp_g/power) $(CLOCK_POWER_CASES)/raised/power
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    r["checks"]["power"]["figures"]["clock_power_mw"]["value"] += 0.01; \
	    json.dump(r, open(sys.argv[2], "w"))' \
	    $(SIGNOFF_DIR)/rrp_g/report.json $(CLOCK_POWER_CASES)/raised/report.json
	@failed=0; \
	expect() { \
	    name=$$1; message=$$2; shift 2; \
	    "$$@" > $(CLOCK_POWER_CASES)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "FAIL, $$message" $(CLOCK_POWER_CASES)/$$name.log; then \
	        echo "case $$name fails, as it must: $$(grep FAIL $(CLOCK_POWER_CASES)/$$name.log)"; \
	    else \
	        echo "case $$name: not the expected failure, exit $$status (see $(CLOCK_POWER_CASES)/$$name.log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	}; \
	expect swapped "G: clkbuf_[0-9_]*_clk is sky130_fd_sc_hd__clkbuf_[0-9]* in the netlist, sky130_fd_sc_hd__clkbuf_[0-9]* in the power table" \
	    python3 scripts/clock_power.py --design G $(FINAL_G).v $(SIGNOFF_DIR)/rrp_f \
	    --out $(CLOCK_POWER_CASES)/swapped.txt; \
	expect raised "G: the traced clock cells give [0-9.]* mW, the power check's clock group [0-9.]* mW" \
	    python3 scripts/clock_power.py --design G $(FINAL_G).v $(CLOCK_POWER_CASES)/raised \
	    --out $(CLOCK_POWER_CASES)/raised.txt; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: check-tools cases-check bench bench-four-state function lock-b lock-c lock-d synth reset-reach-synth equiv pnr-place pnr-check equiv-placed sram-inputs reset-reach early scan-shift reset-sim reset-sim-netlist core-pulse core-pulse-case pnr-cases sram-inputs-case reset-reach-case scan-cases reset-cases lock-e pnr-e-place pnr-e-check floorplan-e-cases early-e lock-f lock-g

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

FINAL   := $(PNR_DIR)/final
FINAL_B := $(ECO_DIR)/final

# make signoff builds every stepping to GDS, runs the sign-off command on
# stepping A, on stepping B's ECO database at 12.7 ns and at 12.0 ns, on
# stepping D's database, on derivative E, on stepping F and on stepping G,
# then the project's own checks and cases on the routed layouts, the
# analyses of steppings F and G, the hand-off views and the comparison of
# the released steppings with release 1.6. Each of these is a make target
# with its own prerequisites, so make -j runs what is independent side by
# side, and make -k goes on past a failed step. Each step that passes
# leaves a mark in build/steps, and the target fails unless every step left
# one and every configuration gave SIGNOFF PASS. The command exits 0 for OPEN
# too, so each configuration's verdict is read from its log.
SIGNOFF_CONFIGS = rrp rrp_b rrp_c rrp_d rrp_e rrp_f rrp_g
SIGNOFF_BUILDS  = pnr-gds pnr-route eco eco-route pnr-d-gds pnr-d-route eco-d-cases pnr-e-gds pnr-e-route \
                  pnr-f-gds pnr-f-route eco-f-cases eco-f-syn step-g-syn pnr-g-gds pnr-g-route handoff
SIGNOFF_RUNS    = signoff-run signoff-run-b signoff-run-c signoff-run-d signoff-run-e signoff-run-f signoff-run-g
SIGNOFF_CHECKS  = equiv-final scan-shift-final reset-sim core-pulse core-pulse-case reset-sim-netlist-final sram-inputs-final reset-reach-final floorplan-final \
                  equiv-eco eco-cap-case scan-shift-final-b reset-sim-netlist-final-b sram-inputs-final-b reset-reach-final-b floorplan-final-b \
                  equiv-d negative-proofs negative-proof-cases \
                  scan-shift-final-d reset-sim-netlist-final-d sram-inputs-final-d reset-reach-final-d floorplan-final-d \
                  equiv-e equiv-e-spare-cases scan-shift-final-e reset-sim-netlist-final-e sram-inputs-final-e reset-reach-final-e floorplan-final-e \
                  floorplan-e-cases \
                  equiv-f negative-proofs-f negative-proof-cases-f bench-f-case \
                  scan-shift-final-f reset-sim-netlist-final-f sram-inputs-final-f reset-reach-final-f floorplan-final-f \
                  bench-g equiv-g equiv-g-gate-case negative-proof-g negative-proof-cases-g \
                  scan-shift-final-g reset-sim-netlist-final-g reset-sim-g-case sram-inputs-final-g reset-reach-final-g floorplan-final-g floorplan-g-case \
                  power-duty-g power-duty-case duty-activity duty-activity-case clock-power-g clock-power-case \
                  slots-case abstracts-case antenna-reading-case
SIGNOFF_STEPS   = $(SIGNOFF_BUILDS) $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS)
STEP_DIR       := build/steps

.PHONY: signoff signoff-steps $(SIGNOFF_STEPS)
signoff:
	@rm -rf $(STEP_DIR)
	@mkdir -p $(STEP_DIR)
	@start=$$(date +%s); \
	JOB_SLOTS_LOG=$(CURDIR)/$(STEP_DIR)/jobs.log $(MAKE) --no-print-directory -k signoff-steps; \
	failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    test -f $(STEP_DIR)/$$step.passed || { failed=$$((failed + 1)); echo "FAILED $$step"; }; \
	done; \
	echo "signoff steps failed: $$failed of $(words $(SIGNOFF_STEPS))"; \
	for config in $(SIGNOFF_CONFIGS); do \
	    verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_DIR)/$$config.log 2>/dev/null | tail -1); \
	    echo "verdict $$config: $${verdict:-none (no verdict line in $(SIGNOFF_DIR)/$$config.log)}"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "signoff wall time: $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

signoff-steps: $(addprefix $(STEP_DIR)/,$(addsuffix .passed,$(SIGNOFF_STEPS)))

$(STEP_DIR)/%.passed: %
	@mkdir -p $(@D)
	@echo "$$(date '+%Y-%m-%d %H:%M:%S') passed $*" | tee $@

# Each sign-off run takes 5 cores and one of two places. Three runs side by
# side at -j 5 (run 34) held 46.4 GB of the machine's 47 GB at their peak,
# 13.5 to 16.8 GB each, so two at once leave room for a layout run beside
# them. The core count moved no figure of the runs but their run times.
SIGNOFF_CORES   := 5
SIGNOFF_AT_ONCE := 2
SIGNOFF_RUN      = $(SLOTS) --one-of build/slots/signoff $(SIGNOFF_AT_ONCE) $(SIGNOFF_CORES) $(SIGNOFF) run -j $(SIGNOFF_CORES)

# Checks that run the simulator or the proofs through a make of their own
# need every input made first, so that two such makes never make one file.
negative-proofs-f: $(FINAL_E).odb $(FINAL_F).odb $(ECO_F_SRC)/patched.ok $(ECO_D_SRC)/patched.ok

# The netlists that the layout stages write beside their databases
$(FINAL_D).v: $(FINAL_D).odb
$(FINAL_E).v: $(FINAL_E).odb
$(FINAL_F).v: $(FINAL_F).odb
$(FINAL_G).v: $(FINAL_G).odb
equiv-final equiv-eco: $(SYN_DIR)/rrp.synth.v

SIM_FOLDERS = build/scan build/scan_b build/scan_d build/scan_e build/scan_f build/scan_g
sram_models = $(foreach master,$(SRAM_MASTERS),$(1)/models/$(master).v)

define sim_folder_models
$(1)/models/%.v: $(SRAM_SOURCE)/%.v
	@mkdir -p $$(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $$< > $$@
endef
$(foreach folder,$(filter-out $(SIM_DIR),$(SIM_FOLDERS)),$(eval $(call sim_folder_models,$(folder))))

scan-shift-final reset-sim core-pulse core-pulse-case reset-sim-netlist-final: $(call sram_models,build/scan)
scan-shift-final-b reset-sim-netlist-final-b: $(call sram_models,build/scan_b)
scan-shift-final-d reset-sim-netlist-final-d: $(call sram_models,build/scan_d)
scan-shift-final-e reset-sim-netlist-final-e: $(call sram_models,build/scan_e)
scan-shift-final-f reset-sim-netlist-final-f: $(call sram_models,build/scan_f)
scan-shift-final-g reset-sim-netlist-final-g reset-sim-g-case: $(call sram_models,build/scan_g)

.PHONY: signoff-run-b signoff-run-c signoff-run-d signoff-run-e signoff-run-f signoff-run-g eco-worklist eco-worklist-c lock-b lock-c lock-d
# SIGNOFF_FLAGS takes --record after a change of the figures, or --release.
SIGNOFF_FLAGS ?=

signoff-run: $(FINAL).gds
	@mkdir -p $(SIGNOFF_DIR)
	set -o pipefail; $(SIGNOFF_RUN) signoff/rrp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rrp 2>&1 | tee $(SIGNOFF_DIR)/rrp.log

signoff-run-b: $(FINAL_B).gds
	@mkdir -p $(SIGNOFF_DIR)
	set -o pipefail; $(SIGNOFF_RUN) signoff/rrp_b.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rrp_b 2>&1 | tee $(SIGNOFF_DIR)/rrp_b.log

signoff-run-c: $(FINAL_B).gds
	@mkdir -p $(SIGNOFF_DIR)
	set -o pipefail; $(SIGNOFF_RUN) signoff/rrp_c.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rrp_c 2>&1 | tee $(SIGNOFF_DIR)/rrp_c.log

signoff-run-d: $(FINAL_D).gds $(ECO_D_DIR)/cases/objects.txt $(ECO_D_SYN_DIR)/rrp.synth.v
	@mkdir -p $(SIGNOFF_DIR)
	set -o pipefail; $(SIGNOFF_RUN) signoff/rrp_d.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rrp_d 2>&1 | tee $(SIGNOFF_DIR)/rrp_d.log

signoff-run-e: $(FINAL_E).gds $(ECO_D_DIR)/cases/objects.txt $(ECO_D_SYN_DIR)/rrp.synth.v
	@mkdir -p $(SIGNOFF_DIR)
	set -o pipefail; $(SIGNOFF_RUN) signoff/rrp_e.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rrp_e 2>&1 | tee $(SIGNOFF_DIR)/rrp_e.log

signoff-run-f: $(FINAL_F).gds $(ECO_F_DIR)/cases/objects.txt $(ECO_F_SYN_DIR)/rrp.synth.v
	@mkdir -p $(SIGNOFF_DIR)
	set -o pipefail; $(SIGNOFF_RUN) signoff/rrp_f.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rrp_f 2>&1 | tee $(SIGNOFF_DIR)/rrp_f.log

signoff-run-g: $(FINAL_G).gds $(ECO_F_DIR)/cases/objects.txt $(STEP_G_SYN_DIR)/rrp.synth.v
	@mkdir -p $(SIGNOFF_DIR)
	set -o pipefail; $(SIGNOFF_RUN) signoff/rrp_g.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rrp_g 2>&1 | tee $(SIGNOFF_DIR)/rrp_g.log

# Stepping B's configurations on stepping A's unchanged layout, which give
# the failing items that the ECO rounds work on. Frozen refuses a layout
# equal to its start, so it fails here.
eco-worklist: $(FINAL).gds
	$(SIGNOFF) run signoff/rrp_b.toml -D layout=$(FINAL) --out $(SIGNOFF_DIR)/rrp_b_round0

eco-worklist-c: $(FINAL).gds
	$(SIGNOFF) run signoff/rrp_c.toml -D layout=$(FINAL) --out $(SIGNOFF_DIR)/rrp_c_round0

lock-b:
	$(SIGNOFF) run signoff/rrp_b.toml --only lock,design --out $(SIGNOFF_DIR)/lock_b

lock-c:
	$(SIGNOFF) run signoff/rrp_c.toml --only lock,design --out $(SIGNOFF_DIR)/lock_c

# Stepping D's patched sources, design description and testbench
lock-d: $(ECO_D_DIR)/cases/objects.txt
	$(SIGNOFF) run signoff/rrp_d.toml --only lock,design,bench --out $(SIGNOFF_DIR)/lock_d

# Stepping F's, in the same way
.PHONY: lock-f
lock-f: $(ECO_F_DIR)/cases/objects.txt
	$(SIGNOFF) run signoff/rrp_f.toml --only lock,design,bench --out $(SIGNOFF_DIR)/lock_f

# ------------------------------------------------------------------------------
# Checks of the routed layouts
# ------------------------------------------------------------------------------

.PHONY: equiv-final scan-shift-final reset-sim-netlist-final sram-inputs-final reset-reach-final floorplan-final
equiv-final: $(FINAL).odb
	$(MAKE) equiv EQ_NETLIST=$(FINAL).v

scan-shift-final: $(FINAL).odb
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL).v

reset-sim-netlist-final: $(FINAL).odb
	$(MAKE) reset-sim-netlist RESET_NETLIST=$(FINAL).v

sram-inputs-final: $(FINAL).odb
	PLACED_DEF=$(FINAL).def $(OPENROAD) -exit -no_splash scripts/check_sram_inputs.tcl

reset-reach-final: $(FINAL).odb
	PLACED_DEF=$(FINAL).def $(RESET_REACH)

floorplan-final: $(FINAL).odb
	$(PNR_ENV) ROUTED=1 PLACED_DEF=$(FINAL).def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Stepping B keeps stepping A's scan chains. Each ECO round's netlist is
# proved against the RTL.
.PHONY: equiv-eco scan-shift-final-b reset-sim-netlist-final-b sram-inputs-final-b reset-reach-final-b floorplan-final-b
equiv-eco: $(FINAL_B).odb
	@failed=0; \
	for round in $(ECO_ROUNDS); do \
	    $(MAKE) --no-print-directory equiv EQ_NETLIST=$(ECO_DIR)/round_$$round.v || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

scan-shift-final-b: $(FINAL_B).odb
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_B).v SIM_DIR=build/scan_b

reset-sim-netlist-final-b: $(FINAL_B).odb
	$(MAKE) reset-sim-netlist RESET_NETLIST=$(FINAL_B).v SIM_DIR=build/scan_b

sram-inputs-final-b: $(FINAL_B).odb
	PLACED_DEF=$(FINAL_B).def $(OPENROAD) -exit -no_splash scripts/check_sram_inputs.tcl

reset-reach-final-b: $(FINAL_B).odb
	PLACED_DEF=$(FINAL_B).def $(RESET_REACH)

floorplan-final-b: $(FINAL_B).odb
	$(PNR_ENV) ROUTED=1 PLACED_DEF=$(FINAL_B).def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Stepping D is a new layout with scan chains of its own, proved against
# its patched RTL (equiv-d).
.PHONY: scan-shift-final-d reset-sim-netlist-final-d sram-inputs-final-d reset-reach-final-d floorplan-final-d
scan-shift-final-d: $(FINAL_D).odb
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_D).v SCAN_CHAINS=$(D_DIR)/scan_chains.txt SIM_DIR=build/scan_d

reset-sim-netlist-final-d: $(FINAL_D).odb
	$(MAKE) reset-sim-netlist RESET_NETLIST=$(FINAL_D).v SIM_DIR=build/scan_d

sram-inputs-final-d: $(FINAL_D).odb
	PLACED_DEF=$(FINAL_D).def $(OPENROAD) -exit -no_splash scripts/check_sram_inputs.tcl

reset-reach-final-d: $(FINAL_D).odb
	PLACED_DEF=$(FINAL_D).def $(RESET_REACH)

floorplan-final-d: $(FINAL_D).odb
	$(PNR_ENV) ROUTED=1 PLACED_DEF=$(FINAL_D).def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Derivative E is a new layout, so it has scan chains of its own. Its
# floorplan check reads the derivative's settings and targets.
.PHONY: lock-e early-e pnr-e-check floorplan-e-cases scan-shift-final-e reset-sim-netlist-final-e sram-inputs-final-e reset-reach-final-e floorplan-final-e
E_CHECK_ENV = FLOW_SETTINGS=$(E_SETTINGS) FLOORPLAN_TARGETS=scripts/floorplan_targets_e.tcl \
              LIMITS_FILE=signoff/rrp_e.limits.toml RESULTS_DIR=$(E_DIR)

lock-e: $(ECO_D_DIR)/cases/objects.txt
	$(SIGNOFF) run signoff/rrp_e.toml --only lock,design --out $(SIGNOFF_DIR)/lock_e

early-e: $(PLACED_E).odb $(ECO_D_DIR)/cases/objects.txt
	$(SIGNOFF) run signoff/rrp_e.toml --early $(PLACED_E).def --out $(SIGNOFF_DIR)/early_e

pnr-e-check: $(PLACED_E).odb
	$(E_CHECK_ENV) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# The derivative's check must fail on stepping A's placed layout, on its own
# layout with one macro moved and on each spare cluster fault.
floorplan-e-cases: $(PLACED_E).odb $(PLACED).odb
	$(E_CHECK_ENV) OPENROAD="$(OPENROAD)" PLACED_A=$(PLACED).def SCAN_A=$(PNR_DIR)/3_scan_replace.def \
	    bash tests/run_floorplan_cases_e.sh

scan-shift-final-e: $(FINAL_E).odb
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_E).v SCAN_CHAINS=$(E_DIR)/scan_chains.txt SIM_DIR=build/scan_e

reset-sim-netlist-final-e: $(FINAL_E).odb
	$(MAKE) reset-sim-netlist RESET_NETLIST=$(FINAL_E).v SIM_DIR=build/scan_e

sram-inputs-final-e: $(FINAL_E).odb
	PLACED_DEF=$(FINAL_E).def $(OPENROAD) -exit -no_splash scripts/check_sram_inputs.tcl

reset-reach-final-e: $(FINAL_E).odb
	PLACED_DEF=$(FINAL_E).def $(RESET_REACH)

floorplan-final-e: $(FINAL_E).odb
	$(E_CHECK_ENV) ROUTED=1 PLACED_DEF=$(FINAL_E).def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# The worst static IR-drop nodes of stepping B and derivative E, each with its
# distance to the nearer die edge, where the met5 straps are fed.
.PHONY: ir-worst-nodes
ir-worst-nodes:
	python3 scripts/ir_worst_nodes.py --ir-dir $(SIGNOFF_DIR)/rrp_b/ir --die-width 2610.50
	python3 scripts/ir_worst_nodes.py --ir-dir $(SIGNOFF_DIR)/rrp_e/ir --die-width 2291.72

# Stepping F is a new layout with derivative E's settings, so its checks read
# E's targets, with chains of its own and no spare in use.
.PHONY: scan-shift-final-f reset-sim-netlist-final-f sram-inputs-final-f reset-reach-final-f floorplan-final-f

scan-shift-final-f: $(FINAL_F).odb
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_F).v SCAN_CHAINS=$(F_DIR)/scan_chains.txt SIM_DIR=build/scan_f

reset-sim-netlist-final-f: $(FINAL_F).odb
	$(MAKE) reset-sim-netlist RESET_NETLIST=$(FINAL_F).v SIM_DIR=build/scan_f

sram-inputs-final-f: $(FINAL_F).odb
	PLACED_DEF=$(FINAL_F).def $(OPENROAD) -exit -no_splash scripts/check_sram_inputs.tcl

reset-reach-final-f: $(FINAL_F).odb
	PLACED_DEF=$(FINAL_F).def $(RESET_REACH)

floorplan-final-f: $(FINAL_F).odb
	$(E_CHECK_ENV) ROUTED=1 PLACED_DEF=$(FINAL_F).def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Each layout's slow-corner SPEF and skew come from the clocks check of its
# sign-off run.
STA           ?= sta
SKEW_DIR      := build/skew_trace_f
SKEW_SPEF     := parasitics/ss_100C_1v60.spef
SKEW_E        := $(SIGNOFF_DIR)/rrp_e
SKEW_F        := $(SIGNOFF_DIR)/rrp_f
SKEW_SCRIPTS  := $(call stamp,scripts/clock_sinks.tcl constraints/rrp_func.sdc flow/settings.tcl)

# Arrival tables of one layout: netlist, SPEF, table name
clock_sink_run = NETLIST=$(1).v SPEF=$(2) TABLE_PREFIX=$(SKEW_DIR)/$(3) \
	$(SLOTS) 4 $(STA) -no_init -no_splash -threads 4 -exit scripts/clock_sinks.tcl > $(SKEW_DIR)/$(3).log 2>&1
clock_sink_tables = $(call clock_sink_run,$(1),$(2),$(3)) || { tail -5 $(SKEW_DIR)/$(3).log; exit 1; }; \
	grep "^clock_sinks:" $(SKEW_DIR)/$(3).log

$(SKEW_DIR)/e_sinks.tsv: $(SKEW_E)/report.json $(SKEW_SCRIPTS)
	@mkdir -p $(SKEW_DIR)
	$(call clock_sink_tables,$(FINAL_E),$(SKEW_E)/$(SKEW_SPEF),e)

$(SKEW_DIR)/f_sinks.tsv: $(SKEW_F)/report.json $(SKEW_SCRIPTS)
	@mkdir -p $(SKEW_DIR)
	$(call clock_sink_tables,$(FINAL_F),$(SKEW_F)/$(SKEW_SPEF),f)

# A sink counts as moved above 1 ps, the last digit of the sign-off's skew
# figure, since a smaller move cannot change that figure on its own.
SKEW_TRACE = python3 scripts/skew_trace.py --before-spef $(SKEW_E)/$(SKEW_SPEF) --after-spef $(SKEW_F)/$(SKEW_SPEF) \
	--before-def $(FINAL_E).def --after-def $(FINAL_F).def \
	--before-report $(SKEW_E)/report.json --after-report $(SKEW_F)/report.json \
	--changed $(ECO_F_DIR)/plan_changed.txt --threshold-ps 1.0 --cap-ff 0.1 --tracks 3

.PHONY: skew-trace-f skew-trace-f-case
skew-trace-f: $(SKEW_DIR)/e_sinks.tsv $(SKEW_DIR)/f_sinks.tsv
	$(SKEW_TRACE) --before $(SKEW_DIR)/e --after $(SKEW_DIR)/f --out $(SKEW_DIR)/trace

# The tables must not be made from a SPEF that lacks the level-1 clock net
# clknet_1_1_0_clk or stops halfway, and the comparison must stop on a sink
# table without the latest register.
SKEW_CASES := $(SKEW_DIR)/cases
skew-trace-f-case: $(SKEW_DIR)/e_sinks.tsv $(SKEW_DIR)/f_sinks.tsv
	@mkdir -p $(SKEW_CASES)
	index=$$(awk '$$2 == "clknet_1_1_0_clk" {print $$1; exit}' $(SKEW_F)/$(SKEW_SPEF)); test -n "$$index" \
	    && awk -v net="$$index" '$$1 == "*D_NET" && $$2 == net {skip = 1} !skip {print} skip && $$1 == "*END" {skip = 0}' \
	    $(SKEW_F)/$(SKEW_SPEF) > $(SKEW_CASES)/unannotated.spef
	head -c 30000000 $(SKEW_F)/$(SKEW_SPEF) > $(SKEW_CASES)/truncated.spef
	$(call clock_sink_run,$(FINAL_F),$(SKEW_CASES)/unannotated.spef,cases/unannotated); \
	    status=$$?; grep -E "^clock_sinks:|^Error|^clkbuf" $(SKEW_CASES)/unannotated.log; \
	    test $$status -ne 0 && grep -q "^clkbuf_1_1_0_clk/X" $(SKEW_CASES)/unannotated.log
	$(call clock_sink_run,$(FINAL_F),$(SKEW_CASES)/truncated.spef,cases/truncated); \
	    status=$$?; grep "^Error" $(SKEW_CASES)/truncated.log; \
	    test $$status -ne 0 && grep -q "does not load" $(SKEW_CASES)/truncated.log
	latest=$$(awk -F'\t' 'NR > 1 && $$2 == "register" && $$3 > max {max = $$3; pin = $$1} END {print pin}' $(SKEW_DIR)/f_sinks.tsv); \
	    grep -vF "$$latest" $(SKEW_DIR)/f_sinks.tsv > $(SKEW_CASES)/missing_sinks.tsv; \
	    cp $(SKEW_DIR)/f_tree.tsv $(SKEW_CASES)/missing_tree.tsv; \
	    $(SKEW_TRACE) --before $(SKEW_DIR)/e --after $(SKEW_CASES)/missing --out $(SKEW_CASES)/missing_trace \
	    > $(SKEW_CASES)/missing.log 2>&1; status=$$?; cat $(SKEW_CASES)/missing.log; \
	    test $$status -ne 0 && grep -qF "1 only before ($$latest)" $(SKEW_CASES)/missing.log
	@echo "the skew trace stops on a SPEF without a clock net, on a cut SPEF and on a missing sink"

# ------------------------------------------------------------------------------
# Job slots
# ------------------------------------------------------------------------------

# Under make -j 6, six commands of three threads must never hold more than
# six threads at once, and without the slots they must. Three commands with
# two places must run two at a time, and a command of more threads than
# the machine has cores must fail.
SLOTS_CASES := build/slots_case
slots_peak   = sort -k3 $(1) | awk '{ held += ($$1 == "start" ? $$2 : -$$2); if (held > peak) peak = held } END { print peak + 0 }'

.PHONY: slots-case
slots-case:
	rm -rf $(SLOTS_CASES)
	mkdir -p $(SLOTS_CASES)/free
	env -u MAKEFLAGS -u MFLAGS make --no-print-directory -s -j6 -f tests/cases/slots.mk wide placed \
	    SLOTS="$(SLOTS)" OUT=$(SLOTS_CASES)
	env -u MAKEFLAGS -u MFLAGS make --no-print-directory -s -j6 -f tests/cases/slots.mk wide \
	    SLOTS=tests/cases/no_slots.sh OUT=$(SLOTS_CASES)/free
	@wide=$$($(call slots_peak,$(SLOTS_CASES)/wide.log)); placed=$$($(call slots_peak,$(SLOTS_CASES)/placed.log)); \
	    free=$$($(call slots_peak,$(SLOTS_CASES)/free/wide.log)); \
	    echo "threads at once: $$wide with slots, $$free without; commands with two places at once: $$placed"; \
	    test $$(grep -c '^end' $(SLOTS_CASES)/wide.log) -eq 6 && test $$(grep -c '^end' $(SLOTS_CASES)/placed.log) -eq 3 \
	    && test $$wide -le 6 && test $$free -gt 6 && test $$placed -eq 2
	$(SLOTS) 999 true > $(SLOTS_CASES)/wide.err 2>&1; status=$$?; cat $(SLOTS_CASES)/wide.err; \
	    test $$status -ne 0 && grep -q "999 threads asked for on" $(SLOTS_CASES)/wide.err
	@echo "the job slots hold six threads of -j 6 to six and two places to two, and refuse more threads than cores"

# ------------------------------------------------------------------------------
# Released steppings against release 1.6
# ------------------------------------------------------------------------------

# Release 1.6 is built from its own commit in a folder of its own, and the
# layouts, extraction and hand-off views of steppings A, B, D, F and G and
# of derivative E must equal this commit's. The GDS may differ only in their
# record dates. The release's own make runs one step at a time outside this
# make's job slots, on as many slots as its widest step has threads, and
# with a place of its own, so that it goes before the checks.
RELEASE_BASE     ?= 05cbdfd
RELEASE_BASE_DIR := build/base_$(RELEASE_BASE)

.PHONY: release-base release-compare release-compare-case
release-base: $(RELEASE_BASE_DIR)/built.ok

$(RELEASE_BASE_DIR)/built.ok:
	rm -rf $(RELEASE_BASE_DIR)
	mkdir -p $(RELEASE_BASE_DIR)
	git archive $(RELEASE_BASE) | tar -x -C $(RELEASE_BASE_DIR)
	$(SLOTS) --one-of build/slots/base 1 $(PNR_THREADS) env -u MAKEFLAGS -u MFLAGS make -C $(RELEASE_BASE_DIR) --no-print-directory handoff \
	    > $(RELEASE_BASE_DIR).log 2>&1 || { tail -20 $(RELEASE_BASE_DIR).log; exit 1; }
	touch $@

release-compare: handoff $(RELEASE_BASE_DIR)/built.ok
	python3 scripts/compare_release.py --base $(RELEASE_BASE_DIR)/build --current build

# The comparison must fail on a current folder in which one DEF differs by a
# byte and one view is missing.
release-compare-case: handoff $(RELEASE_BASE_DIR)/built.ok
	rm -rf build/release_case
	mkdir -p build/release_case
	cp -rs $(CURDIR)/build/pnr $(CURDIR)/build/eco $(CURDIR)/build/eco_d $(CURDIR)/build/pnr_e $(CURDIR)/build/eco_f \
	    $(CURDIR)/build/pnr_g $(CURDIR)/build/handoff build/release_case/
	rm build/release_case/eco/final.def build/release_case/handoff/d/rrp_fast.lib
	sed '1s/^/ /' build/eco/final.def > build/release_case/eco/final.def
	python3 scripts/compare_release.py --base $(RELEASE_BASE_DIR)/build --current build/release_case \
	    > build/release_case/compare.log 2>&1; status=$$?; grep -E "DIFFERS|MISSING|release comparison" build/release_case/compare.log; \
	    test $$status -ne 0 && grep -q "^DIFFERS.*eco/final.def" build/release_case/compare.log \
	    && grep -q "^MISSING handoff/d/rrp_fast.lib" build/release_case/compare.log \
	    && grep -q "72 of 74 files equal" build/release_case/compare.log
	@echo "the release comparison fails on a changed DEF and a missing view"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The integration notes' tables of clock insertion, reset bound shares and
# view checks, from the reports of a build in which make handoff and make -k
# views-check have run. INTEGRATION_RUN names that run in the file.
INTEGRATION_RUN ?= 41
.PHONY: integration-tables
integration-tables:
	python3 scripts/integration_tables.py --run $(INTEGRATION_RUN) --out doc/integration_tables.rst

# Each stepping and derivative E get a folder of their own. Stepping B's
# also holds the SDC of each mode at 12.0 ns (in 12p0/) and the ECO scripts
# that made it from stepping A's database. The timing views do not depend on
# the period. Stepping F's abstract must equal derivative E's but for the
# order of its pins, since a metal-only change keeps the outline, pins and
# blockages. Stepping G's must equal it pin by pin and in order but for the
# antenna figures, which follow its own wiring.
HANDOFF_CORNERS := slow fast typical
handoff_views = $(HANDOFF_DIR)/$(1)/rrp.lef $(HANDOFF_DIR)/$(1)/rrp_func.sdc $(HANDOFF_DIR)/$(1)/rrp_shift.sdc \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rrp_$(corner).lib)

handoff: $(FINAL).gds $(FINAL_B).gds $(FINAL_D).gds $(FINAL_E).gds $(FINAL_F).gds $(FINAL_G).gds \
         $(foreach stepping,a b d e f g,$(call handoff_views,$(stepping))) \
         $(HANDOFF_DIR)/b/12p0/rrp_func.sdc $(HANDOFF_DIR)/b/12p0/rrp_shift.sdc
	@for pair in a:$(FINAL) b:$(FINAL_B) d:$(FINAL_D) e:$(FINAL_E) f:$(FINAL_F) g:$(FINAL_G); do \
	    folder=$(HANDOFF_DIR)/$${pair%%:*}; layout=$${pair#*:}; \
	    cp $$layout.odb $$folder/rrp.odb; \
	    cp $$layout.gds $$folder/rrp.gds; \
	    cp $$layout.v $$folder/rrp.v; \
	    for corner in $(HANDOFF_CORNERS); do cp $${layout}_$$corner.spef $$folder/rrp_$$corner.spef; done; \
	done
	rm -rf $(HANDOFF_DIR)/b/eco $(HANDOFF_DIR)/d/eco
	mkdir -p $(HANDOFF_DIR)/b/eco $(HANDOFF_DIR)/d/eco
	cp eco/eco.tcl eco/b/*.tcl $(HANDOFF_DIR)/b/eco/
	cp eco/d/*.patch $(HANDOFF_DIR)/d/eco/
	python3 scripts/compare_abstracts.py --drop-in $(HANDOFF_DIR)/e/rrp.lef $(HANDOFF_DIR)/f/rrp.lef
	python3 scripts/compare_abstracts.py --drop-in $(HANDOFF_DIR)/e/rrp.lef $(HANDOFF_DIR)/g/rrp.lef
	ls -l $(HANDOFF_DIR)/a $(HANDOFF_DIR)/b $(HANDOFF_DIR)/b/12p0 $(HANDOFF_DIR)/b/eco $(HANDOFF_DIR)/d $(HANDOFF_DIR)/d/eco \
	    $(HANDOFF_DIR)/e $(HANDOFF_DIR)/f $(HANDOFF_DIR)/g

# The abstract comparison must pass on derivative E's LEF against itself and
# fail on a copy with one pin shape moved by 0.1 um. Its drop-in form must
# fail on stepping G's LEF with a pin moved and with two pins swapped, and
# the plain form on stepping G's LEF as it stands, whose antenna figures
# differ.
.PHONY: abstracts-case
abstracts-case: $(HANDOFF_DIR)/e/rrp.lef $(HANDOFF_DIR)/g/rrp.lef
	@mkdir -p build/abstracts_case
	python3 scripts/compare_abstracts.py $(HANDOFF_DIR)/e/rrp.lef $(HANDOFF_DIR)/e/rrp.lef
	awk '/^  PIN / && !done {pin = 1} pin && /^ *RECT / && !done {$$NF = ""; $$(NF - 1) = $$(NF - 1) + 0.1 " ;"; done = 1} {print}' \
	    $(HANDOFF_DIR)/e/rrp.lef > build/abstracts_case/moved.lef
	python3 scripts/compare_abstracts.py $(HANDOFF_DIR)/e/rrp.lef build/abstracts_case/moved.lef \
	    > build/abstracts_case/check.log 2>&1; status=$$?; cat build/abstracts_case/check.log; \
	    test $$status -ne 0 && grep -q "^DIFFERS PIN .* differs" build/abstracts_case/check.log \
	    && grep -q "^abstracts: 1 differences" build/abstracts_case/check.log
	awk '/^  PIN / && !done {pin = 1} pin && /^ *RECT / && !done {$$NF = ""; $$(NF - 1) = $$(NF - 1) + 0.1 " ;"; done = 1} {print}' \
	    $(HANDOFF_DIR)/g/rrp.lef > build/abstracts_case/moved_g.lef
	python3 scripts/compare_abstracts.py --drop-in $(HANDOFF_DIR)/e/rrp.lef build/abstracts_case/moved_g.lef \
	    > build/abstracts_case/moved_g.log 2>&1; status=$$?; cat build/abstracts_case/moved_g.log; \
	    test $$status -ne 0 && grep -q "^DIFFERS PIN .* differs" build/abstracts_case/moved_g.log \
	    && grep -q "^abstracts: 1 differences" build/abstracts_case/moved_g.log
	python3 -c "import sys; text = open(sys.argv[1]).read(); first = text.index('  PIN '); second = text.index('  PIN ', first + 1); \
	    third = text.index('  PIN ', second + 1); sys.stdout.write(text[:first] + text[second:third] + text[first:second] + text[third:])" \
	    $(HANDOFF_DIR)/g/rrp.lef > build/abstracts_case/swapped_g.lef
	python3 scripts/compare_abstracts.py --drop-in $(HANDOFF_DIR)/e/rrp.lef build/abstracts_case/swapped_g.lef \
	    > build/abstracts_case/swapped_g.log 2>&1; status=$$?; cat build/abstracts_case/swapped_g.log; \
	    test $$status -ne 0 && grep -q "^DIFFERS the pins come in another order" build/abstracts_case/swapped_g.log
	python3 scripts/compare_abstracts.py $(HANDOFF_DIR)/e/rrp.lef $(HANDOFF_DIR)/g/rrp.lef \
	    > build/abstracts_case/plain_g.log 2>&1; status=$$?; tail -1 build/abstracts_case/plain_g.log; \
	    test $$status -ne 0
	@echo "the abstract comparison fails on a moved pin shape, and its drop-in form on a moved and a swapped pin"

clean:
	rm -rf build/base_* build/release_case build/syn build/pnr build/pnr_e build/eco build/eco_d build/eco_f build/step_g build/pnr_g build/power_duty build/bench build/signoff build/scan build/scan_b build/scan_c build/scan_d build/scan_e build/scan_g build/handoff build/stamps

# ------------------------------------------------------------------------------
# Order of make signoff
# ------------------------------------------------------------------------------

# In make signoff the layouts and views are built first, beside stepping
# A's sign-off run alone, so that no layout step waits for the cores that
# other runs hold. The other sign-off runs, the checks and release 1.6 wait
# for them. Checks that share a proof folder run one after another, and the
# analyses wait for the sign-off runs that they read.
ifneq ($(filter signoff-steps,$(MAKECMDGOALS)),)
$(filter-out signoff-run,$(SIGNOFF_RUNS)) $(SIGNOFF_CHECKS): | $(SIGNOFF_BUILDS)
$(RELEASE_BASE_DIR)/built.ok $(POWER_DUTY_DIR)/f/workload.vcd $(POWER_DUTY_DIR)/g/workload.vcd \
    $(SIGNOFF_DIR)/power_f_sustained/report.json $(SIGNOFF_DIR)/power_g_sustained/report.json \
    : | $(SIGNOFF_BUILDS)
equiv-eco: | equiv-final
equiv-e: | equiv-d
equiv-g-gate-case: | equiv-g
$(SIGNOFF_DIR)/rrp_e/report.json: signoff-run-e
$(SIGNOFF_DIR)/rrp_f/report.json: signoff-run-f
$(SIGNOFF_DIR)/rrp_g/report.json: signoff-run-g
endif
