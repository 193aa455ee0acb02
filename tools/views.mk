# ==============================================================================
# views.mk : hand-off timing views against flat block timing, with laypnr
# ==============================================================================

VIEW_CHECK_DIR     ?= build/views
VIEW_CHECK_CORNERS  = slow fast

VIEW_CHECK_ENV = $(PNR_ENV) SDC_FILE=constraints/rrp_func.sdc
VIEW_CHECK_PNR = $(SLOTS) $(PNR_THREADS) $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# ------------------------------------------------------------------------------
# Checks of each stepping
# ------------------------------------------------------------------------------

# Each corner takes two sessions, because linking the top replaces the block:
# the flat block first, which leaves its figures and resolved SDC, then the
# view at a top of its own. The stamp is written only when every figure holds.
# $(call view_check_rule,CHECK,STEPPING,LAYOUT_FOLDER,PERIOD,CORNER)
define view_check_rule
$(VIEW_CHECK_DIR)/$(1)/flat_$(5).tcl: $(3)/final.odb $(call stamp,flow/check_views.tcl) $(PNR_LATE)
	@mkdir -p $(VIEW_CHECK_DIR)/$(1)/logs
	$(VIEW_CHECK_ENV) RESULTS_DIR=$(3) REPORTS_DIR=$(VIEW_CHECK_DIR)/$(1)/reports CHECK_SIDE=flat CORNER=$(5) \
	    CHECK_PERIOD=$(4) CHECK_DIR=$(VIEW_CHECK_DIR)/$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(2) $(VIEW_CHECK_PNR) \
	    -log $(VIEW_CHECK_DIR)/$(1)/logs/flat_$(5).log flow/check_views.tcl

$(VIEW_CHECK_DIR)/$(1)/check_$(5).ok: $(VIEW_CHECK_DIR)/$(1)/flat_$(5).tcl $(HANDOFF_DIR)/$(2)/rrp_$(5).lib
	rm -f $$@
	$(VIEW_CHECK_ENV) RESULTS_DIR=$(VIEW_CHECK_DIR)/$(1) REPORTS_DIR=$(VIEW_CHECK_DIR)/$(1)/reports CHECK_SIDE=view \
	    CORNER=$(5) CHECK_PERIOD=$(4) CHECK_DIR=$(VIEW_CHECK_DIR)/$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(2) $(VIEW_CHECK_PNR) \
	    -log $(VIEW_CHECK_DIR)/$(1)/logs/view_$(5).log flow/check_views.tcl
	touch $$@
endef

# Check, stepping, layout folder and period. Stepping B's views are checked
# at both of its clocks.
VIEW_CHECKS = a:a:$(PNR_DIR):13.2 b:b:$(ECO_DIR):12.7 b_12p0:b:$(ECO_DIR):12.0 d:d:$(D_DIR):12.7 \
              e:e:$(E_DIR):$(E_PERIOD) f:f:$(F_DIR):$(E_PERIOD) g:g:$(G_DIR):$(E_PERIOD)
view_field  = $(word $(1),$(subst :, ,$(2)))
$(foreach check,$(VIEW_CHECKS),$(foreach corner,$(VIEW_CHECK_CORNERS),$(eval $(call view_check_rule,$(call \
    view_field,1,$(check)),$(call view_field,2,$(check)),$(call view_field,3,$(check)),$(call \
    view_field,4,$(check)),$(corner)))))

view_checks = $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/$(1)/check_$(corner).ok)

.PHONY: views-check views-check-a views-check-b views-check-d views-check-e views-check-f views-check-g views-check-case views-fix-case
views-check-a: $(call view_checks,a)
views-check-b: $(call view_checks,b) $(call view_checks,b_12p0)
views-check-d: $(call view_checks,d)
views-check-e: $(call view_checks,e)
views-check-f: $(call view_checks,f)
views-check-g: $(call view_checks,g)
views-check:   views-check-a views-check-b views-check-d views-check-e views-check-f views-check-g

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

# Stepping A's slow view against the flat figures of its own check, once as it
# stands and once with the late clock-to-output arc of req_valid made 20 %
# slower. The case passes only if the copy, and not the view, fails on exactly
# that pin and figure.
VIEW_CASE_DIR   = $(VIEW_CHECK_DIR)/case
VIEW_CASE_SCALE = 1.2

views-check-case: $(VIEW_CHECK_DIR)/a/flat_slow.tcl $(HANDOFF_DIR)/a/rrp_slow.lib $(call stamp,scripts/make_view_case.tcl)
	rm -rf $(VIEW_CASE_DIR)
	@mkdir -p $(VIEW_CASE_DIR)/view/logs $(VIEW_CASE_DIR)/copy/logs
	tclsh scripts/make_view_case.tcl $(HANDOFF_DIR)/a/rrp_slow.lib $(VIEW_CASE_DIR)/rrp_slow.lib req_valid clk $(VIEW_CASE_SCALE)
	for run in view:$(HANDOFF_DIR)/a/rrp_slow.lib copy:$(VIEW_CASE_DIR)/rrp_slow.lib; do \
	    folder=$(VIEW_CASE_DIR)/$${run%%:*}; \
	    cp $(VIEW_CHECK_DIR)/a/flat_slow.tcl $(VIEW_CHECK_DIR)/a/flat_slow.sdc $$folder/; \
	    $(VIEW_CHECK_ENV) RESULTS_DIR=$$folder REPORTS_DIR=$$folder/reports CHECK_SIDE=view CORNER=slow \
	        CHECK_PERIOD=13.2 CHECK_DIR=$$folder VIEW_LIB=$${run#*:} $(VIEW_CHECK_PNR) \
	        -log $$folder/logs/view_slow.log flow/check_views.tcl > /dev/null 2>&1; \
	    echo "$$?" > $$folder/status; \
	done
	grep -E "^  req_valid " $(VIEW_CASE_DIR)/copy/check_slow.rpt
	test "$$(cat $(VIEW_CASE_DIR)/copy/status)" -ne 0
	test "$$(grep -cE '^  req_valid out_setup clk->clk: view' $(VIEW_CASE_DIR)/copy/check_slow.rpt)" -eq 1
	test "$$(grep -cE '^  req_valid ' $(VIEW_CASE_DIR)/copy/check_slow.rpt)" -eq 1
	test "$$(grep -cE '^  req_valid ' $(VIEW_CASE_DIR)/view/check_slow.rpt)" -eq 0
	@echo "views check case: the slowed copy fails on req_valid out_setup alone"

# Stepping A's slow view is rewritten from its own reset bounds three times:
# as it stands, which must give the same file, without the bx_rst_n pin, and
# with a letter in the first row of the s_axi_aresetn table. Derivative E's
# slow view, whose arcs have a table for each edge, is rewritten from its
# bounds and tables twice: as they stand, which must give the same file, and
# without the falling edge of s_axi_aresetn. The case passes only if each
# faulty copy fails with its own message and leaves no view.
FIX_CASE_DIR = $(VIEW_CHECK_DIR)/fix_case
FIX_RESETS   = $(HANDOFF_DIR)/a/rrp_slow_resets.txt
FIX_E_VIEW   = $(HANDOFF_DIR)/e/rrp_slow.lib
FIX_E_RESETS = $(HANDOFF_DIR)/e/rrp_slow_resets.txt
FIX_E_TABLES = $(HANDOFF_DIR)/e/rrp_slow_reset_tables.txt

views-fix-case: $(HANDOFF_DIR)/a/rrp_slow.lib $(FIX_E_VIEW) $(call stamp,scripts/fix_reset_arcs.py)
	rm -rf $(FIX_CASE_DIR)
	@mkdir -p $(FIX_CASE_DIR)
	python3 scripts/fix_reset_arcs.py $< $(FIX_RESETS) $(FIX_CASE_DIR)/same.lib
	cmp $< $(FIX_CASE_DIR)/same.lib
	sed '/^    pin("bx_rst_n") {$$/,/^    }$$/d' $< > $(FIX_CASE_DIR)/without_pin.lib
	sed '/^    pin("s_axi_aresetn") {$$/,/^    }$$/s/values("/values("x/' $< > $(FIX_CASE_DIR)/bad_row.lib
	for copy in without_pin bad_row; do \
	    python3 scripts/fix_reset_arcs.py $(FIX_CASE_DIR)/$$copy.lib $(FIX_RESETS) $(FIX_CASE_DIR)/$${copy}_fixed.lib \
	        2> $(FIX_CASE_DIR)/$$copy.err; \
	    echo "$$?" > $(FIX_CASE_DIR)/$$copy.status; \
	    cat $(FIX_CASE_DIR)/$$copy.err; \
	done
	test "$$(cat $(FIX_CASE_DIR)/without_pin.status)" -eq 1
	test "$$(cat $(FIX_CASE_DIR)/bad_row.status)" -eq 1
	grep -qx "fix_reset_arcs: $(FIX_CASE_DIR)/without_pin.lib: reset pin bx_rst_n is found 0 times, not once" \
	    $(FIX_CASE_DIR)/without_pin.err
	grep -qE '^fix_reset_arcs: $(FIX_CASE_DIR)/bad_row.lib:[0-9]+: not a list of numbers: "x[-0-9.,]+"$$' \
	    $(FIX_CASE_DIR)/bad_row.err
	test ! -e $(FIX_CASE_DIR)/without_pin_fixed.lib -a ! -e $(FIX_CASE_DIR)/bad_row_fixed.lib
	python3 scripts/fix_reset_arcs.py $(FIX_E_VIEW) $(FIX_E_RESETS) $(FIX_CASE_DIR)/same_e.lib $(FIX_E_TABLES)
	cmp $(FIX_E_VIEW) $(FIX_CASE_DIR)/same_e.lib
	grep -v '^s_axi_aresetn  *fall ' $(FIX_E_TABLES) > $(FIX_CASE_DIR)/without_fall.txt
	python3 scripts/fix_reset_arcs.py $(FIX_E_VIEW) $(FIX_E_RESETS) $(FIX_CASE_DIR)/without_fall_fixed.lib \
	    $(FIX_CASE_DIR)/without_fall.txt 2> $(FIX_CASE_DIR)/without_fall.err; \
	echo "$$?" > $(FIX_CASE_DIR)/without_fall.status
	cat $(FIX_CASE_DIR)/without_fall.err
	test "$$(cat $(FIX_CASE_DIR)/without_fall.status)" -eq 1
	grep -qx "fix_reset_arcs: $(FIX_CASE_DIR)/without_fall.txt: pin s_axi_aresetn fall has no table from zero transition" \
	    $(FIX_CASE_DIR)/without_fall.err
	test ! -e $(FIX_CASE_DIR)/without_fall_fixed.lib
	@echo "views fix case: both views rewrite to themselves, and the three faulty copies fail with their own message"
