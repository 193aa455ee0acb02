# ==============================================================================
# prove.tcl : eqcheck job for a netlist of rrp against the RTL
# ==============================================================================
#
# tclsh tools/eqcheck/prove.tcl NETLIST STAGES WORK SOURCES..
# Run from the repository root. STAGES is the stages folder of the synthesis
# run and must lie directly in WORK. Exits 0 only on a proof. With
# SPARE_PREFIX set, the netlist's spare flops must also be read by scan
# alone, and the proof must leave no point on one side.

if {[llength $argv] < 4} {
    puts stderr "usage: prove.tcl NETLIST STAGES WORK SOURCES.."
    exit 2
}
lassign $argv netlist stages work
set sources [lrange $argv 3 end]

proc fail {message} {
    puts stderr "prove.tcl: $message"
    exit 4
}
source [file join [file dirname [file normalize [info script]]] job.tcl]
source [file join [file dirname [file normalize [info script]]] spares.tcl]

# Spare flops
set spare_prefix [expr {[info exists env(SPARE_PREFIX)] ? $env(SPARE_PREFIX) : ""}]
if {$spare_prefix ne ""} {
    set spare_flops [check_spare_flops $netlist $spare_prefix]
    puts "prove.tcl: $spare_flops spare flops of $netlist, each read by scan inputs alone"
}

# eqcheck refuses paths through a symbolic link, and build/ is one
set work   [exec realpath $work]
set stages [exec realpath $stages]
if {[file dirname $stages] ne $work} {
    puts stderr "prove.tcl: $stages must lie directly in $work"
    exit 2
}
set job_dir [job_folder $work]

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

write_reference $job_dir $sources

# An x or a free case item of the RTL may take any value in the netlist.
set golden_x free
set findings_file [open $job_dir/rrp.ref.findings]
foreach line [split [read $findings_file] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings_file

copy_netlist $netlist $job_dir

# clk_axi is no input: eqcheck follows it from clk through the AXI clock gate
write_job $job_dir "
    mode: replace
    golden_x: $golden_x
    coarse_cells: true
    clock: \['clk', 'bx_clk'\]
    control_rule: off
    constants: {scan_en: 0}
    hints: \['[file tail $stages]'\]
    threads: 4
    budget_wall_s: 3600
"

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

cd $work
set status [run $eqcheck --config eq/job.yaml]
if {$status != 0} {
    puts stderr "prove.tcl: no proof for $netlist (eqcheck exit $status)"
    exit $status
}

# Points on one side
if {$spare_prefix ne ""} {
    package require json
    if {[catch {open eq/report.json} report_file]} {
        fail "no report of the proof of $netlist"
    }
    set report [json::json2dict [read $report_file]]
    close $report_file
    lassign [dict get $report designs] golden candidate
    foreach design [list $golden $candidate] {
        set registers [dict get $design free_variables sequential_outputs]
        set one_sided [expr {[dict get $design free_variables one_sided] + [dict get $design compare_points one_sided]}]
        puts "prove.tcl: [dict get $design role] registers $registers, points on one side $one_sided"
        if {$one_sided != 0} {
            fail "$one_sided points of the [dict get $design role] stand on one side"
        }
    }
    set compared [dict get $report comparison compare_points_compared]
    if {$compared != [dict get $golden compare_points collected]} {
        fail "$compared points compared against [dict get $golden compare_points collected] of the golden"
    }
}
puts "prove.tcl: $netlist is equivalent to the RTL"
exit 0
