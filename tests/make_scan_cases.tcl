# ==============================================================================
# make_scan_cases.tcl : broken scan chains for the shift simulation
# ==============================================================================

# Usage: tclsh tests/make_scan_cases.tcl NETLIST CHAIN_RECORD CASES_DIR
#
# Each case is a copy of the netlist with one fault on the scan path, and a
# pattern (NAME.expect) that the summary line of the simulation must match.
# The chain record is left as it is, so the simulation must find every case
# against it.

if {[llength $argv] != 3} {
    puts stderr "usage: make_scan_cases.tcl NETLIST CHAIN_RECORD CASES_DIR"
    exit 2
}
lassign $argv netlist_file record_file cases_dir

set channel [open $netlist_file r]
set netlist [read $channel]
close $channel

set channel [open $record_file r]
set chains [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
        dict lappend chains $chain [string map {\\ {}} $name]
    }
}
close $channel

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

# Start and end index of the net text in the SCD connection of one flop.
proc scd_range {text name} {
    set header [string first " \\$name  (" $text]
    if {$header < 0} {
        error "flop $name not found"
    }
    set close [string first ";" $text $header]
    if {![regexp -indices -start $header {\.SCD\(\s*([^)]*?)\s*\)} $text -> net]
        || [lindex $net 0] > $close} {
        error "flop $name has no SCD connection"
    }
    return $net
}

proc scd_net {text name} {
    lassign [scd_range $text $name] first last
    return [string range $text $first $last]
}

# Connects the SCD pin of each flop in the list to the net given after it.
proc reconnect {text pairs} {
    set edits {}
    foreach {name net} $pairs {
        # an escaped name ends at a space
        if {[string index $net 0] eq "\\"} {
            append net " "
        }
        lappend edits [list {*}[scd_range $text $name] $net]
    }
    foreach edit [lsort -integer -decreasing -index 0 $edits] {
        lassign $edit first last net
        set text [string replace $text $first $last $net]
    }
    return $text
}

# Connects pin PIN of the instance whose header matches PATTERN to NET.
proc tie_pin {text pattern pin net} {
    if {![regexp -indices $pattern $text header]} {
        error "no instance matches $pattern"
    }
    set start [lindex $header 0]
    set close [string first ";" $text $start]
    if {![regexp -indices -start $start "\\.$pin\\(\\s*(\[^)\]*?)\\s*\\)" $text -> range]
        || [lindex $range 0] > $close} {
        error "instance at $pattern has no pin $pin"
    }
    return [string replace $text {*}$range $net]
}

proc write_case {name text expect} {
    set channel [open [file join $::cases_dir $name.v] w]
    puts -nonewline $channel $text
    close $channel
    set channel [open [file join $::cases_dir $name.expect] w]
    puts $channel $expect
    close $channel
    puts "case $name written"
}

# expected summary lines
set both_fail      {^mismatches: [1-9][0-9]* at scan_out, [1-9][0-9]* in flop states$}
set flops_fail     {^mismatches: 0 at scan_out, [1-9][0-9]* in flop states$}
set pins_fail      {^mismatches: [1-9][0-9]* at scan_out, 0 in flop states$}
set flops_fail_any {^mismatches: [0-9]+ at scan_out, [1-9][0-9]* in flop states$}

file mkdir $cases_dir

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# cut: the link into the middle flop of chain 3 is tied low
set members [dict get $chains 3]
set victim [lindex $members [expr {[llength $members] / 2}]]
write_case cut [reconnect $netlist [list $victim 1'b0]] $both_fail

# swap: two neighbours in the middle of chain 5 change places, which keeps
# the chain length, so only the flop states can show it
set members [dict get $chains 5]
set index [expr {[llength $members] / 2}]
lassign [lrange $members $index [expr {$index + 2}]] first second next
set into_first [scd_net $netlist $first]
set into_second [scd_net $netlist $second]
set into_next [scd_net $netlist $next]
write_case swap [reconnect $netlist [list $second $into_first $first $into_next $next $into_second]] \
    $flops_fail

# cross: flops at one position in chains 1 and 2 trade their inputs, so the
# two chains exchange their heads
set position 400
set in_one [lindex [dict get $chains 1] $position]
set in_two [lindex [dict get $chains 2] $position]
write_case cross [reconnect $netlist [list $in_one [scd_net $netlist $in_two] \
    $in_two [scd_net $netlist $in_one]]] $both_fail

# tap: scan_out[4] is taken from the last link of its chain instead of the
# last flop, so the chain looks one flop short at its pin alone
set members [dict get $chains 4]
set into_last [scd_net $netlist [lindex $members end]]
set assignment {assign scan_out[4] = }
set first [string first $assignment $netlist]
if {$first < 0} {
    error "scan_out\[4\] has no assignment"
}
set last [string first ";" $netlist $first]
write_case tap [string replace $netlist $first $last "$assignment$into_last ;"] $pins_fail

# clock_mux: the bx_clk flops stay on bx_clk in scan mode
set clock_mux {sky130_fd_sc_hd__mux2_[0-9]+ \\u_bx_clock_mux\.u_cell +\(}
write_case clock_mux [tie_pin $netlist $clock_mux S 1'b0] $flops_fail_any

# reset_bypass: the register interface reset comes from its synchronizer in
# scan mode, which shifting through the synchronizer flops asserts. The mux
# select is tied to whichever value picks the clocked stage.
# The repair may put buffers between the clocked stage and the mux.
set reset_nets [list {\u_axi_reset_sync.clocked_stage2 }]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    set net [string map {\\ \\\\ . \\. [ \\[ ] \\]} [lindex $reset_nets $index]]
    foreach {all out} [regexp -all -inline "sky130_fd_sc_hd__(?:clk)?buf_\[0-9\]+ \\S+ +\\(\\.A\\($net\\),\\s*\\.X\\((\[^)\]+)\\)" $netlist] {
        lappend reset_nets $out
    }
}
set bypass {}
foreach net $reset_nets {
    set quoted [string map {\\ \\\\ . \\. [ \\[ ] \\]} $net]
    foreach {pin select} {A0 1'b0 A1 1'b1} {
        set pattern [expr {$pin eq "A0"
            ? "sky130_fd_sc_hd__mux2_\[0-9\]+ \\S+ +\\(\\.A0\\($quoted\\)"
            : "sky130_fd_sc_hd__mux2_\[0-9\]+ \\S+ +\\(\\.A0\\(\[^)\]*\\),\\s*\\.A1\\($quoted\\)"}]
        if {$bypass eq "" && [regexp $pattern $netlist]} {
            set bypass [list $pattern $select]
        }
    }
}
if {$bypass eq ""} {
    error "no scan bypass mux of the register interface reset found"
}
write_case reset_bypass [tie_pin $netlist {*}[lrange $bypass 0 0] S [lindex $bypass 1]] $flops_fail_any
