# ==============================================================================
# antenna_reading.tcl : OpenROAD's antenna reading of a routed stage
# ==============================================================================

# Run by openroad on a stage's DEF. The router's own antenna check credits the
# driver's diffusion to a gate on an SRAM pin wherever the two are joined below
# the layer in question; OpenROAD's check does not credit it on some nets, and
# then counts a long wire on the pin's layer against the bare gate area. The
# stage after detailed routing therefore takes OpenROAD's reading as well, and
# the nets that it lists are routed again.
#
# STAGE names the stage (default final). The report goes to
# REPORTS_DIR/STAGE_antenna_reading.rpt and the nets, one name a line, to
# RESULTS_DIR/STAGE_antenna_nets.txt. With ANTENNA_READING_MUST_PASS=1 the
# script exits 1 when any net breaks a rule. A report whose net entries do
# not match the count that the check returns also fails.

source [file join [file dirname [info script]] settings.tcl]

set stage     [setting_from_env STAGE final]
set must_pass [setting_from_env ANTENNA_READING_MUST_PASS 0]
set report    $REPORTS_DIR/${stage}_antenna_reading.rpt
set net_file  $RESULTS_DIR/${stage}_antenna_nets.txt
file mkdir $REPORTS_DIR $RESULTS_DIR
file delete -force $report $net_file

if {[catch {
    read_lef $TECH_LEF
    read_lef $SC_LEF
    foreach lef $SRAM_LEFS {
        read_lef $lef
    }
    read_def $RESULTS_DIR/$stage.def

    # With no wires the check would judge nothing that the router made.
    set wired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {$wired == 0} {
        error "$stage.def holds no routed net"
    }

    set count [check_antennas -report_file $report]
    if {![string is integer -strict $count]} {
        error "the antenna check returned '$count', not a count of nets"
    }
    set nets {}
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {^Net:\s+(\S+)\s*$} $line -> name]} {
                lappend nets [string map {\\ {}} $name]
            }
        }
        close $channel
    } elseif {$count > 0} {
        error "the antenna check counts $count nets and wrote no report"
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] != $count} {
        error "the antenna check counts $count nets and its report names [llength $nets]"
    }
    set channel [open $net_file w]
    foreach name $nets {
        puts $channel $name
    }
    close $channel
} message]} {
    puts "Error: antenna reading of $stage: $message"
    exit 1
}

set shown [join [lrange $nets 0 9] {, }]
if {$count > 10} {
    append shown " and [expr {$count - 10}] more"
}
puts "antenna reading of $stage: $count nets break a rule[expr {$count ? ": $shown" : ""}]"
if {$must_pass && $count > 0} {
    puts "Error: antenna reading of $stage: $count nets break a rule"
    exit 1
}
