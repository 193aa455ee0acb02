# ==============================================================================
# negative.tcl : eqcheck job that must find a stepping's change
# ==============================================================================
#
# tclsh tools/eqcheck/negative.tcl [-register NAME -bits FIRST:LAST] NETLIST WORK SOURCES..
# tclsh tools/eqcheck/negative.tcl -sram-clocks [-except MACRO.PIN].. NETLIST WORK SOURCES..
# Compares a netlist of rrp with RTL of another stepping (stepping B's
# netlist with stepping D's RTL, stepping D's with the released RTL, and the
# like for steppings F and G). Exits 0 only when eqcheck has decided every
# compare point and the points that differ are one or more bits of the
# changed register: by default the narrowing unit's result register, all in
# its empty, phi and row fields, or else bits FIRST to LAST of register
# NAME. With -sram-clocks the points that differ must be exactly the clk0
# and clk1 pins of every SRAM macro, less those given with -except. A
# proof, an undecided point, a point elsewhere, a tool that does not start
# or a job that is refused exits 1.

package require json

set usage "usage: negative.tcl \[-register NAME -bits FIRST:LAST | -sram-clocks \[-except MACRO.PIN\]..\] NETLIST WORK SOURCES.."

# Stepping D's change: empty (46), phi (45:41) and rows (39:0) of the result
# register; narrowed (40) must not differ
set register u_narrow.result_data
set fields "the empty, phi and row fields of"
set allowed_bits {}
for {set bit 0} {$bit <= 46} {incr bit} {
    if {$bit != 40} {
        lappend allowed_bits $bit
    }
}
set sram_clocks 0
set excepted {}

if {[lindex $argv 0] eq "-register"} {
    if {[lindex $argv 2] ne "-bits" || ![regexp {^(\d+):(\d+)$} [lindex $argv 3] -> first last] || $first > $last} {
        puts stderr $usage
        exit 2
    }
    set register [lindex $argv 1]
    set fields "bits $first to $last of"
    set allowed_bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend allowed_bits $bit
    }
    set argv [lrange $argv 4 end]
} elseif {[lindex $argv 0] eq "-sram-clocks"} {
    set sram_clocks 1
    set argv [lrange $argv 1 end]
    while {[lindex $argv 0] eq "-except"} {
        if {![regexp {^\S+\.clk[01]$} [lindex $argv 1]]} {
            puts stderr $usage
            exit 2
        }
        lappend excepted [lindex $argv 1]
        set argv [lrange $argv 2 end]
    }
}
if {[llength $argv] < 3} {
    puts stderr $usage
    exit 2
}
lassign $argv netlist work
set sources [lrange $argv 2 end]

proc fail {message} {
    puts stderr "negative.tcl: FAIL $message"
    exit 1
}
source [file join [file dirname [file normalize [info script]]] job.tcl]

# eqcheck refuses paths through a symbolic link, and build/ is one
file mkdir $work
set work [exec realpath $work]
set job_dir [job_folder $work]

# ------------------------------------------------------------------------------
# Reference and netlist copy
# ------------------------------------------------------------------------------

# As for the proofs of each stepping: SRAMs are black boxes compared at
# their pins, and scan_out leaves both sides.
write_reference $job_dir $sources
copy_netlist $netlist $job_dir

# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------

# A spare flop (spare_*, D tied low, RESET_B tied high) has no register of
# the RTL to pair with, and paired registers refuse it. Its Q reaches only
# the scan input of the next chain flop, through buffers or inverters, and
# scan_en is held low, so the copy drives that net from the tie-low net
# instead. The proofs of each netlist keep the spares and show them unseen.
set channel [open $job_dir/rrp.net.v]
set text [read $channel]
close $channel

set pin_pattern {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)}
set instances [dict create]
set loads [dict create]
set tie_low [dict create]
set tie_high [dict create]
foreach {match cell name body} [regexp -all -inline {\n\s*sky130_fd_sc_hd__(\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
    set pins [dict create]
    foreach {pin_match pin net} [regexp -all -inline $pin_pattern $body] {
        dict set pins $pin $net
        if {$pin in {X Y Q Q_N HI LO GCLK}} {
            continue
        }
        dict lappend loads $net [list $name $pin]
    }
    dict set instances $name [list $cell $pins]
    if {$cell eq "conb_1"} {
        if {[dict exists $pins LO]} {
            dict set tie_low [dict get $pins LO] 1
        }
        if {[dict exists $pins HI]} {
            dict set tie_high [dict get $pins HI] 1
        }
    }
}

set spare_count 0
dict for {name instance} $instances {
    lassign $instance cell pins
    if {![string match spare_* $name] || ![dict exists $pins CLK]} {
        continue
    }
    if {![regexp {^\w+$} $name] || $cell ne "sdfrtp_1"} {
        fail "spare flop $name is a $cell, not an sdfrtp_1"
    }
    set d_net [dict get $pins D]
    if {![dict exists $tie_low $d_net] || ![dict exists $tie_high [dict get $pins RESET_B]]} {
        fail "spare flop $name does not have D tied low and RESET_B tied high"
    }

    # Q, then buffers or inverters of one load each, to one scan input
    set net [dict get $pins Q]
    while 1 {
        set net_loads [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}]
        if {[llength $net_loads] != 1} {
            fail "spare flop $name: net $net has [llength $net_loads] loads, not one"
        }
        lassign [lindex $net_loads 0] load_name load_pin
        set load_pins [lindex [dict get $instances $load_name] 1]
        if {$load_pin eq "SCD"} {
            break
        }
        set through [lsort [dict keys $load_pins]]
        if {$load_pin ne "A" || $through ni {{A X} {A Y}}} {
            fail "spare flop $name reaches $load_name pin $load_pin, not a scan input"
        }
        set net [dict get $load_pins [lindex $through 1]]
    }

    set q_net [dict get $pins Q]
    if {![regsub "\n\\s*sky130_fd_sc_hd__sdfrtp_1\\s+$name\\s*\\(\[^;\]*\\);" $text \
            "\n sky130_fd_sc_hd__buf_1 $name (.A($d_net), .X($q_net));" text]} {
        fail "spare flop $name not replaced"
    }
    incr spare_count
}
set channel [open $job_dir/rrp.net.v w]
puts -nonewline $channel $text
close $channel
puts "negative.tcl: $spare_count spare flops held low in the netlist copy"

# ------------------------------------------------------------------------------
# SRAM port clock gates
# ------------------------------------------------------------------------------

# Stepping G's port gates hold latches that stepping F's RTL lacks, and
# paired registers refuse them. With -sram-clocks each gate that alone
# drives a macro clock pin is read as its logic with the latch open,
# GCLK = CLK & (GATE | SCE), in the netlist copy and in the reference alike,
# so that its enable shows at the clock pin. The proofs of each netlist
# keep the latch.
proc mentioned {net text} {
    set pattern {(^|[^\w$\\])}
    append pattern [regsub -all {[][{}()*+?.^$|\\]} $net {\\&}]
    append pattern [expr {[string index $net 0] eq "\\" ? {\s} : {([^\w$]|$)}}]
    return [regexp $pattern $text]
}

proc open_port_gates {file_name} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel

    # Instances, and the pins on each net
    set pin_pattern {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)}
    set instances {}
    set gates [dict create]
    set buffers [dict create]
    set uses [dict create]
    foreach {match cell name body} [regexp -all -inline {\n\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
        set pins [dict create]
        foreach {pin_match pin net} [regexp -all -inline $pin_pattern $body] {
            dict set pins $pin $net
            dict incr uses $net
        }
        lappend instances [list $cell [string trimleft $name "\\"] $pins]
        if {[string match sky130_fd_sc_hd__sdlclkp_* $cell] && [dict exists $pins GCLK]} {
            dict set gates [dict get $pins GCLK] [list $match $name $pins]
        } elseif {[lsort [dict keys $pins]] eq {A X}} {
            dict set buffers [dict get $pins X] [dict get $pins A]
        }
    }

    # A reference names each gate output again (gated_clk = port0_clk)
    set aliases [dict create]
    set assigned [dict create]
    set other_assigns ""
    foreach statement [regexp -all -inline {\n\s*assign\s[^;]*;} $text] {
        if {[regexp {^\s*assign\s+(\\\S+|[\w$]+)\s*=\s*(\\\S+|[\w$]+)\s*;$} $statement -> left right]} {
            dict lappend aliases $right $left
            dict set assigned $left 1
        } else {
            append other_assigns $statement
        }
    }

    set clock_pins {}
    set changes {}
    foreach instance $instances {
        lassign $instance cell macro pins
        if {$cell ni $::sram_names} {
            continue
        }
        foreach pin {clk0 clk1} {
            lappend clock_pins $macro.$pin
            if {![dict exists $pins $pin]} {
                continue
            }

            # Back from the pin through the clock tree's buffers to a gate
            set net [dict get $pins $pin]
            set chain [list $net]
            while {[dict exists $buffers $net] && [llength $chain] <= 16} {
                set net [dict get $buffers $net]
                lappend chain $net
            }
            if {![dict exists $gates $net]} {
                continue
            }
            lassign [dict get $gates $net] match name gate_pins
            set gate [string trimleft $name "\\"]
            set expected [regsub {u_macro$} $macro "u_port[string index $pin end]_gate.u_cell"]
            if {$gate ne $expected} {
                fail "$macro.$pin is driven by $gate, not by $expected"
            }
            if {[lsort [dict keys $gate_pins]] ne {CLK GATE GCLK SCE}} {
                fail "port gate $gate has pins [lsort [dict keys $gate_pins]]"
            }

            # The gate output reaches the pin alone, or names that nothing reads
            set reached 0
            foreach step $chain {
                if {[dict get $uses $step] != 2 || [dict exists $assigned $step] || [mentioned $step $other_assigns]} {
                    set reached 1
                }
                foreach alias [expr {[dict exists $aliases $step] ? [dict get $aliases $step] : {}}] {
                    if {[dict exists $uses $alias] || [dict exists $aliases $alias] || [mentioned $alias $other_assigns]} {
                        set reached 1
                    }
                }
            }
            if {$reached} {
                fail "port gate $gate drives more than $macro.$pin"
            }
            lappend changes $match [format "\n  sky130_fd_sc_hd__o21a_1 %s (.A1(%s ), .A2(%s ), .B1(%s ), .X(%s ));" \
                $name [dict get $gate_pins GATE] [dict get $gate_pins SCE] [dict get $gate_pins CLK] $net]
        }
    }

    set channel [open $file_name w]
    puts -nonewline $channel [string map $changes $text]
    close $channel
    return [list $clock_pins [expr {[llength $changes] / 2}]]
}

if {$sram_clocks} {
    lassign [open_port_gates $job_dir/rrp.net.v] clock_pins netlist_gates
    lassign [open_port_gates $job_dir/rrp.ref.v] reference_pins reference_gates
    puts "negative.tcl: port gates read as logic, $netlist_gates in the netlist copy and $reference_gates in the reference"
    foreach pin $excepted {
        if {$pin ni $clock_pins} {
            fail "no SRAM clock pin $pin in $netlist"
        }
    }
}

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Registers are paired by name and each compare point (a register's next
# state or an output) is decided on its own. A difference may not be traced
# from reset here (a pair without z reaches the result register only after
# a crossing has been histogrammed), so eqcheck can end such a job as
# INCONCLUSIVE with the points that differ, which are what this check reads.
write_job $job_dir "
    registers: paired
    search: points
    golden_x: free
    coarse_cells: true
    clock: \['clk', 'bx_clk'\]
    control_rule: off
    constants: {scan_en: 0}
    threads: 4
    budget_wall_s: 1800
    max_reported_differences: 100
"

cd $work
set status [run $eqcheck --config eq/job.yaml]
puts "negative.tcl: eqcheck exit $status"

# ------------------------------------------------------------------------------
# Points
# ------------------------------------------------------------------------------

if {![file exists $job_dir/report.json]} {
    fail "eqcheck wrote no report (exit $status)"
}
set channel [open $job_dir/report.json]
set report [json::json2dict [read $channel]]
close $channel
set verdict [dict get $report verdict]
if {$status == 0 || $verdict eq "EQUIVALENT"} {
    fail "$netlist is equivalent to the RTL, so the change is missing"
}

# Points come from a decided sweep (exit 2, one points-left reason with
# nothing undecided) or from a found difference (exit 1).
set points {}
if {$status == 2} {
    set reasons [dict get $report reasons]
    if {[llength $reasons] != 1 || [dict get [lindex $reasons 0] code] ne "points-left"} {
        fail "eqcheck ended without a sweep of the points: [dict get $report why]"
    }
    set reason [lindex $reasons 0]
    if {![regexp {(\d+) compare points seem to differ and (\d+) are not decided} [dict get $reason detail] -> differ open]} {
        fail "unread sweep result: [dict get $reason detail]"
    }
    if {$open != 0} {
        fail "$open compare points are not decided"
    }
    foreach object [dict get $reason objects] {
        if {![regexp {^differs (\S+)$} $object -> point]} {
            fail "unread point: $object"
        }
        lappend points $point
    }
    if {[llength $points] != $differ || [dict get $reason objects_count] != $differ} {
        fail "$differ points differ, [llength $points] listed"
    }
} elseif {$status == 1} {
    set comparison [dict get $report comparison]
    if {[dict get $comparison differences_truncated]} {
        fail "the list of differences is cut off"
    }
    foreach difference [dict get $comparison differences] {
        if {[llength $difference] == 1} {
            lappend points $difference
        } elseif {[dict exists $difference point]} {
            lappend points [dict get $difference point]
        } else {
            fail "unread difference: $difference"
        }
    }
} else {
    fail "eqcheck exit $status: [dict get $report why]"
}
if {[llength $points] == 0} {
    fail "no point differs"
}

# With -sram-clocks a point names a macro clock pin, and every clock pin but
# those excepted must differ.
if {$sram_clocks} {
    set allowed {}
    foreach pin $clock_pins {
        if {$pin ni $excepted} {
            lappend allowed $pin
        }
    }
    set outside 0
    foreach point $points {
        if {$point in $allowed} {
            puts "point      $point"
        } else {
            puts "outside    $point"
            incr outside
        }
    }
    if {$outside > 0} {
        fail "$outside of [llength $points] points lie outside the [llength $allowed] SRAM clock pins allowed"
    }
    set missing {}
    foreach pin $allowed {
        if {$pin ni $points} {
            lappend missing $pin
        }
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] of [llength $allowed] SRAM clock pins do not differ: $missing"
    }
    puts "negative.tcl: PASS [llength $points] points differ, the clk0 and clk1 pins of [expr {[llength $clock_pins] / 2}] SRAM macros"
    exit 0
}

# A point names a register of the reference, a word cell whose Q net is the
# RTL's register, and a bit of it.
set q_nets [dict create]
set channel [open $job_dir/rrp.ref.v]
set cell ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\)\s+(\S+)\s+\($} $line -> name]} {
        set cell $name
    } elseif {$cell ne "" && [regexp {^\s*\.Q\(\\?(\S+)\s*\),?$} $line -> q_net]} {
        dict set q_nets $cell $q_net
        set cell ""
    }
}
close $channel

set outside 0
set bits {}
foreach point $points {
    if {![regexp {^(\S+)\[(\d+)\]:data$} $point -> cell bit]} {
        puts "outside    $point"
        incr outside
        continue
    }
    if {![dict exists $q_nets $cell]} {
        fail "no register $cell in the reference"
    }
    set q_net [dict get $q_nets $cell]
    if {$q_net ne $register || $bit ni $allowed_bits} {
        puts "outside    $point ($q_net\[$bit\])"
        incr outside
        continue
    }
    puts "point      $point ($q_net\[$bit\])"
    lappend bits $bit
}
if {$outside > 0} {
    fail "$outside of [llength $points] points lie outside $fields $register"
}
puts "negative.tcl: PASS [llength $points] points differ, all in $register: bits [lsort -integer $bits]"
exit 0
