# ==============================================================================
# clock_sinks.tcl : clk arrivals at every sink from a SPEF
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set netlist [setting_from_env NETLIST ""]
set spef    [setting_from_env SPEF ""]
set prefix  [setting_from_env TABLE_PREFIX ""]
if {$netlist eq "" || $spef eq "" || $prefix eq ""} {
    error "NETLIST, SPEF and TABLE_PREFIX must be given"
}
file mkdir [file dirname $prefix]

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_liberty $SLOW_LIB
foreach lib $SRAM_LIBS {
    read_liberty $lib
}
read_verilog $netlist
link_design $DESIGN_NAME

set ::env(RRP_CLK_PERIOD) [setting_from_env RRP_CLK_PERIOD 12.7]
set clock_tree_built 1
read_sdc [lindex [dict get $REPORT_MODES func] 0]
set_propagated_clock [all_clocks]

# The sign-off clock figures count the tree without the SDC's 5 % derates,
# so the derates are removed to compare arrivals with them.
unset_timing_derate

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {[catch {read_spef $spef} message]} {
    error "SPEF $spef does not load: $message"
}

# Unused SRAM outputs, spare outputs and open port bits are listed as
# unannotated drivers too, so only a driver with a load counts.
set annotation_file ${prefix}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set report [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "no annotation count in the report of $spef"
}
set loaded_unannotated {}
set listed 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr listed
    # A port's net carries the port's name in the written netlist.
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
    } else {
        lappend loaded_unannotated "$name (not found)"
        continue
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend loaded_unannotated $name
    }
}
if {$listed != $unannotated} {
    error "the annotation report lists $listed drivers, and counts $unannotated"
}
puts "clock_sinks: $unannotated unannotated drivers, [llength $loaded_unannotated] of them with loads"
if {[llength $loaded_unannotated] > 0} {
    error "nets with loads lack parasitics in $spef:\n[join [lrange $loaded_unannotated 0 19] \n]"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Register clock pins and SRAM clock pins that clk itself reaches, so the
# registers behind the AXI clock gate (clk_axi) are left out, as in the
# sign-off figures.
set clock [get_clocks clk]
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {"clk" ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        continue
    }
    lappend sinks $pin
}
if {[llength $sinks] == 0} {
    error "clk reaches no register"
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Each pin of the tree once, with the pin before it: the driver of its net
# for an input, the input that the clock reaches for a cell output, and the
# clk port at the root.
set tree [dict create]

proc pin_clocked {pin} {
    return [expr {"clk" in [lmap reaching [get_property $pin clocks] {get_name $reaching}]}]
}

proc add_tree_pin {pin role net parent} {
    set name [get_full_name $pin]
    dict set ::tree $name [list $role $net $parent \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

proc trace_back {pin role} {
    while {![dict exists $::tree [get_full_name $pin]]} {
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            set port [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {[llength $port] != 1} {
                error "[get_full_name $pin] has no driver on $net_name"
            }
            add_tree_pin $pin $role $net_name [get_full_name $port]
            return
        }
        if {[llength $driver] != 1} {
            error "$net_name has [llength $driver] drivers"
        }
        add_tree_pin $pin $role $net_name [get_full_name $driver]
        if {[dict exists $::tree [get_full_name $driver]]} {
            return
        }
        set input ""
        foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[pin_clocked $candidate]} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            error "no clocked input on the cell of [get_full_name $driver]"
        }
        add_tree_pin $driver driver $net_name [get_full_name $input]
        set pin $input
        set role load
    }
}

set macro_names {}
foreach master $SRAM_MASTERS {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        lappend macro_names [get_full_name $cell]
    }
}
set sram_count 0

set sink_file [open ${prefix}_sinks.tsv w]
puts $sink_file [join {sink kind arrival_ns slew_ns net} \t]
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "[get_full_name $pin] has no rising arrival from clk"
    }
    set kind register
    if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
        set kind sram
        incr sram_count
    }
    trace_back $pin sink
    puts $sink_file [join [list [get_full_name $pin] $kind [format %.6f $arrival] \
        [format %.6f [get_property $pin slew_max_rise]] [get_full_name [get_nets -of_objects $pin]]] \t]
}
close $sink_file
if {[llength $macro_names] == 0 || $sram_count != 2 * [llength $macro_names]} {
    error "clk reaches $sram_count SRAM clock pins of [llength $macro_names] macros, where each has clk0 and clk1"
}

set tree_file [open ${prefix}_tree.tsv w]
puts $tree_file [join {pin role net parent arrival_ns slew_ns} \t]
dict for {name entry} $tree {
    lassign $entry role net parent arrival slew
    puts $tree_file [join [list $name $role $net $parent [format %.6f $arrival] [format %.6f $slew]] \t]
}
close $tree_file

puts "clock_sinks: [llength $sinks] sinks of clk ($sram_count SRAM clock pins), [dict size $tree] tree pins"
puts "clock_sinks: ${prefix}_sinks.tsv, ${prefix}_tree.tsv"
