# ==============================================================================
# make_reset_cases.tcl : RTL with a reset removed, for the reset run
# ==============================================================================

# Usage: tclsh tests/make_reset_cases.tcl CASES_DIR RTL_FILE ...
#
# Each case is a folder with a changed copy of one RTL file, a file list
# (files.f) that takes the other files from rtl/, and a pattern (expect)
# that a fault line of the reset run must match.

if {[llength $argv] < 2} {
    puts stderr "usage: make_reset_cases.tcl CASES_DIR RTL_FILE ..."
    exit 2
}
set cases_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

# Writes case NAME, in which the text OLD of FILE, found exactly once, is
# replaced by NEW.
proc write_case {name file old new expect} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set first [string first $old $text]
    set count 0
    for {set index $first} {$index >= 0} {set index [string first $old $text [expr {$index + 1}]]} {
        incr count
    }
    if {$count != 1} {
        error "case $name: the text to change stands $count times in $file"
    }
    set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]

    set folder [file join $::cases_dir $name]
    file mkdir $folder
    set copy [file join $folder [file tail $file]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel

    set channel [open [file join $folder files.f] w]
    foreach rtl $::rtl_files {
        puts $channel [expr {$rtl eq $file ? $copy : $rtl}]
    }
    close $channel

    set channel [open [file join $folder expect] w]
    puts $channel $expect
    close $channel
    puts "case $name written"
}

# bvalid: the write response valid keeps no reset value, so it stays unknown
# until the first write response
write_case bvalid rtl/rrp_regs.v \
    "        if (!axi_reset_n) begin\n            write_response_valid <= 1'b0;\n" \
    "        if (!axi_reset_n) begin\n" \
    {unknown s_axi_bvalid}
