# ==============================================================================
# make_view_case.tcl : timing view copy with one arc slowed
# ==============================================================================

# tclsh make_view_case.tcl VIEW COPY PIN RELATED_PIN SCALE
if {[llength $argv] != 5} {
    puts stderr "usage: tclsh make_view_case.tcl VIEW COPY PIN RELATED_PIN SCALE"
    exit 2
}
lassign $argv view copy pin_name related scale

set input [open $view]
set lines [split [read $input] \n]
close $input

# ------------------------------------------------------------------------------
# Late clock-to-output arc of the pin
# ------------------------------------------------------------------------------

# The late arc is the rising_edge group without an sdf_cond, since the view
# keeps its early times in groups that carry one. The group's own lines are
# found first, so that the early arc and the transition tables stay as they
# are.
set pin_start [lsearch -exact [lmap line $lines {string trim $line}] "pin(\"$pin_name\") \{"]
if {$pin_start < 0} {
    puts stderr "no pin $pin_name in $view"
    exit 1
}
set arcs {}
set depth 0
for {set index $pin_start} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {$line eq "timing() \{"} {
        set arc_start $index
        set arc_depth $depth
        set related_pin ""
        set kind ""
        set conditional 0
    }
    regexp {^related_pin : "(\S+)";} $line -> related_pin
    regexp {^timing_type : (\S+);} $line -> kind
    if {[string match "sdf_cond *" $line]} {
        set conditional 1
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[info exists arc_start] && $depth == $arc_depth && $index > $arc_start} {
        if {$related_pin eq $related && $kind eq "rising_edge" && !$conditional} {
            lappend arcs [list $arc_start $index]
        }
        unset arc_start
    }
    if {$depth == 0} {
        break
    }
}
if {[llength $arcs] != 1} {
    puts stderr "pin $pin_name has [llength $arcs] late rising_edge arcs from $related, not one"
    exit 1
}

# ------------------------------------------------------------------------------
# Scaled delays
# ------------------------------------------------------------------------------

lassign [lindex $arcs 0] first last
set table ""
set scaled 0
for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        continue
    }
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*(?:values\()?)"([^"]+)"(.*)$} $line -> head numbers tail]} {
        set values [lmap value [split $numbers ,] {format %.5f [expr {$value * $scale}]}]
        lset lines $index "$head\"[join $values ,]\"$tail"
        incr scaled
    }
    if {[string match "*\}*" $line]} {
        set table ""
    }
}
if {$scaled == 0} {
    puts stderr "the late arc of $pin_name holds no delay table"
    exit 1
}

file mkdir [file dirname $copy]
set output [open $copy w]
puts -nonewline $output [join $lines \n]
close $output
puts "$copy: $scaled rows of the late $related to $pin_name delays scaled by $scale"
