# ==============================================================================
# spare_cases.tcl : wrong spare flops that the proof must refuse
# ==============================================================================
#
# tclsh tools/eqcheck/spare_cases.tcl NETLIST PREFIX FOLDER
# Writes three copies of NETLIST into FOLDER, each with one spare flop made
# observable or untied, and runs the spare check of prove.tcl on the netlist
# and on each copy. Exits 0 only when the netlist passes and every copy
# fails for the reason written beside it.

if {[llength $argv] != 3} {
    puts stderr "usage: spare_cases.tcl NETLIST PREFIX FOLDER"
    exit 2
}
lassign $argv netlist prefix folder

proc fail {message} {
    error $message
}
source [file join [file dirname [file normalize [info script]]] spares.tcl]

set netlist_file [open $netlist]
set text [read $netlist_file]
close $netlist_file

# Spare flop and victims
set flop_pattern "sky130_fd_sc_hd__sdfrtp_1 (${prefix}c\\d+_sdfrtp_1_0) \\(\\.D\\((${prefix}c\\d+)_lo\\),\\s*\\.Q\\((\[^()\\s\]+)\\)"
if {![regexp $flop_pattern $text -> flop stem q_net]} {
    puts stderr "spare_cases.tcl: no spare flop in $netlist"
    exit 1
}
if {![regexp -indices {sky130_fd_sc_hd__sdfxtp_1 \S+\s+\(\.D\(([^()]*?)\s*\)} $text -> register_d]} {
    puts stderr "spare_cases.tcl: no sdfxtp_1 register in $netlist"
    exit 1
}
if {![regexp -indices {\.X\((req_valid)\)} $text -> port_driver]} {
    puts stderr "spare_cases.tcl: no driver of req_valid in $netlist"
    exit 1
}

# Copies
file mkdir $folder
set cases [dict create]
dict set cases register_input [list [string replace $text {*}$register_d $q_net] "reaches"]
set moved [string replace $text {*}$port_driver req_valid_moved]
regsub {\n(\s*)output req_valid;} $moved "\n\\1output req_valid;\n\\1wire req_valid_moved;" moved
regsub {endmodule\s*$} $moved " assign req_valid = $q_net ;\nendmodule\n" moved
dict set cases output_port [list $moved "drives req_valid"]
dict set cases untied_input [list [string map [list "$flop (.D(${stem}_lo)" "$flop (.D(${stem}_hi)"] $text] "not on its lo tie net"]

# Checks
set failed 0
if {[catch {check_spare_flops $netlist $prefix} result]} {
    puts "case good: FAIL $result"
    incr failed
} else {
    puts "case good: passes with $result spare flops, as it must"
}
dict for {name entry} $cases {
    lassign $entry copy reason
    set path [file join $folder spare_$name.v]
    set copy_file [open $path w]
    puts -nonewline $copy_file $copy
    close $copy_file
    if {![catch {check_spare_flops $path $prefix} result]} {
        puts "case $name: passes, but must fail"
        incr failed
    } elseif {[string first $reason $result] < 0} {
        puts "case $name: fails for another reason: $result"
        incr failed
    } else {
        puts "case $name: refused, $result"
    }
}
puts "spare cases: [expr {[dict size $cases] + 1 - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
