#!/bin/bash
# ==============================================================================
# run_floorplan_cases_g.sh : stepping G floorplan check on moved objects
# ==============================================================================

# Run from the repository root with stepping G's check settings in the
# environment (FLOW_SETTINGS, FLOORPLAN_TARGETS, LIMITS_FILE, RESULTS_DIR,
# DROPIN_DEF) and the layout to copy in LAYOUT_DEF. A moved gate must fail
# at its reach, a gate no longer fixed at its placement and a pin moved
# along its edge at the drop-in pins, each nowhere else. A moved spare
# cluster must fail at the drop-in spare grid, and may fail only at other
# spare items besides.

openroad=${OPENROAD:-openroad}
cases_dir=${CASES_DIR:?}
passed=0
failed=0

mkdir -p "$cases_dir"
rm -f "$cases_dir"/*.def "$cases_dir"/moved.txt
CASES_DIR=$cases_dir "$openroad" -exit -no_splash tests/make_floorplan_cases_g.tcl \
    > "$cases_dir/make_cases.log" 2>&1 || { tail -5 "$cases_dir/make_cases.log"; echo "cases not made"; exit 1; }
grep -E " (moved|released) " "$cases_dir/make_cases.log"

run_case() {
    local label=$1 expected=$2 others=$3
    local object log=$cases_dir/check_$label.log
    object=$(awk -v label="$label" '$1 == label {print $2}' "$cases_dir/moved.txt")
    ROUTED=1 PLACED_DEF=$cases_dir/$label.def "$openroad" -exit -no_splash scripts/check_floorplan.tcl > "$log" 2>&1
    local status=$?
    grep -E "^FAIL|^floorplan check:" "$log"
    local wrong
    wrong=$(grep "^FAIL" "$log" | grep -v "^FAIL $expected " | grep -cvE "^FAIL ($others) ")
    if [ $status -ne 0 ] && [ -n "$object" ] && grep "^FAIL $expected " "$log" | grep -qF "$object" \
        && [ "$wrong" -eq 0 ]; then
        echo "case $label: fails at $expected on $object, as it must"
        passed=$((passed + 1))
    else
        echo "case $label: not the expected failure at $expected on ${object:-nothing}, exit $status (see $log)"
        failed=$((failed + 1))
    fi
}

run_case gate_moved sram_gate_reach "sram_gate_reach"
run_case gate_released sram_gate_fixed "sram_gate_fixed"
run_case spare_moved dropin_spares "spare_[a-z]+"
run_case pin_moved dropin_pins "dropin_pins"

echo "floorplan cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
