# ==============================================================================
# check_reset_reach.tcl : no reset assertion reaches a register left running
# ==============================================================================

# For every register, clock gate and SRAM input, finds the reset pins whose
# assertion can change its data or enable input at once, without a clock
# edge: a reset pin reached through logic, or a register on the way whose
# asynchronous reset or set that pin asserts. Each such pin must also assert
# the register's own asynchronous reset or set, so that the register is held
# in reset when its input changes. An SRAM is never held in reset. The one
# register allowed to take such a change is the first stage of a
# synchronizer: its data input comes from one register alone, through
# buffers or inverters at most, and its output feeds the data input of one
# register and nothing else but scan inputs.
#
# The check reads PLACED_DEF (a layout) or, if NETLIST_V is set, a netlist.
# Scan inputs (SCD, SCE) are not traced: they act only in shift, with the
# resets held by the tester. An unknown register master fails the check.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
if {[info exists ::env(NETLIST_V)] && $::env(NETLIST_V) ne ""} {
    set source_name $::env(NETLIST_V)
    if {![file exists $source_name]} {
        puts "reset reach check: FAIL, no netlist $source_name"
        exit 1
    }
    foreach master $SRAM_MASTERS {
        read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$master.lef
    }
    read_verilog $source_name
    link_design $DESIGN_NAME
} else {
    set source_name [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$RESULTS_DIR/7_detail_place.def"}]
    if {![file exists $source_name]} {
        puts "reset reach check: FAIL, no layout $source_name"
        exit 1
    }
    foreach lef $SRAM_LEFS {
        read_lef $lef
    }
    read_def $source_name
}
set block [ord::get_db_block]

set reset_ports {rst_n s_axi_aresetn bx_rst_n}

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

# Flip-flops (plain, enable, scan), latches and clock gates of the kit.
proc cell_class {master_name} {
    if {[string match sky130_sram_* $master_name]} {
        return sram
    }
    if {[regexp {^sky130_fd_sc_hd__s?dlclkp} $master_name]} {
        return gate
    }
    if {[regexp {^sky130_fd_sc_hd__(s?e?df|dl[xr])} $master_name]} {
        return register
    }
    return logic
}

set async_pins {RESET_B SET_B}
set data_pins(register) {D DE}
set data_pins(gate) {GATE}
set scan_pins {SCD SCE}
set clock_pins {CLK CLK_N GATE_N clk0 clk1}

proc connected_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    return $net
}

# ------------------------------------------------------------------------------
# Functional mode: scan_mode and scan_en at 0
# ------------------------------------------------------------------------------

# The output functions of the kit's cells, read from its Liberty file, give
# the nets that functional mode holds constant and the inputs that can still
# change a cell's output.
array set cell_function {}
set lib_file [open $SLOW_LIB]
set cell_name ""
set pin_name ""
while {[gets $lib_file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell_name]} {
        set pin_name ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin_name]} {
    } elseif {$cell_name ne "" && $pin_name ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> text]} {
        set cell_function($cell_name/$pin_name) $text
    }
}
close $lib_file

set mode_ports {scan_mode scan_en}
array set constant {}
array set sensitive {}

# The value of a Liberty function for one assignment of its inputs.
proc evaluate {text values_name} {
    upvar $values_name values
    set expression ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^()+]|\s+} $text] {
        if {[regexp {^[A-Za-z_]} $token]} {
            if {![info exists values($token)]} {
                error "function $text names an unknown input $token"
            }
            append expression $values($token)
        } elseif {$token eq "+"} {
            append expression "|"
        } elseif {[string is space $token]} {
            continue
        } else {
            append expression $token
        }
    }
    return [expr $expression]
}

# The output function of a logic cell's output iterm, or "" if the kit gives none.
proc output_function {inst output} {
    set key "[[$inst getMaster] getName]/[[$output getMTerm] getName]"
    if {[info exists ::cell_function($key)]} {
        return $::cell_function($key)
    }
    return ""
}

# 0 or 1 for a net that functional mode holds constant, X otherwise.
proc net_constant {net} {
    set key [$net getName]
    if {[info exists ::constant($key)]} {
        return $::constant($key)
    }
    set ::constant($key) X
    set value X
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $::mode_ports} {
            set value 0
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[cell_class [[$inst getMaster] getName]] ne "logic"} {
            continue
        }
        set text [output_function $inst $driver]
        if {$text eq ""} {
            continue
        }
        set free {}
        array unset values
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} {
                continue
            }
            set input_name [[$input getMTerm] getName]
            set input_net [$input getNet]
            set input_value [expr {($input_net eq "NULL" || $input_net eq "") ? "X" : [net_constant $input_net]}]
            if {$input_value eq "X"} {
                lappend free $input_name
                set values($input_name) 0
            } else {
                set values($input_name) $input_value
            }
        }
        set seen {}
        for {set code 0} {$code < (1 << [llength $free])} {incr code} {
            for {set bit 0} {$bit < [llength $free]} {incr bit} {
                set values([lindex $free $bit]) [expr {($code >> $bit) & 1}]
            }
            lappend seen [evaluate $text values]
        }
        set seen [lsort -unique $seen]
        if {[llength $seen] == 1} {
            set value $seen
        }
    }
    set ::constant($key) $value
    return $value
}

# The input iterms of a logic cell that can change an output in functional
# mode. A cell whose kit function is unknown passes on every input.
proc live_inputs {inst} {
    set key [$inst getName]
    if {[info exists ::sensitive($key)]} {
        return $::sensitive($key)
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
            lappend inputs $iterm
        }
    }
    set live {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
            continue
        }
        set text [output_function $inst $output]
        if {$text eq ""} {
            set live $inputs
            break
        }
        set free {}
        array unset values
        foreach input $inputs {
            set input_name [[$input getMTerm] getName]
            set input_value [net_constant [$input getNet]]
            if {$input_value eq "X"} {
                lappend free $input
                set values($input_name) 0
            } else {
                set values($input_name) $input_value
            }
        }
        foreach candidate $free {
            set candidate_name [[$candidate getMTerm] getName]
            set others [lsearch -all -inline -not -exact $free $candidate]
            for {set code 0} {$code < (1 << [llength $others])} {incr code} {
                for {set bit 0} {$bit < [llength $others]} {incr bit} {
                    set values([[[lindex $others $bit] getMTerm] getName]) [expr {($code >> $bit) & 1}]
                }
                set values($candidate_name) 0
                set low [evaluate $text values]
                set values($candidate_name) 1
                set high [evaluate $text values]
                set values($candidate_name) 0
                if {$low != $high} {
                    lappend live $candidate
                    break
                }
            }
        }
    }
    set ::sensitive($key) [lsort -unique $live]
    return $::sensitive($key)
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The clock ports behind a clock pin, through buffers, clock gates and muxes
# in functional mode.
array set clock_roots {}

proc net_clock_roots {net} {
    set key [$net getName]
    if {[info exists ::clock_roots($key)]} {
        return $::clock_roots($key)
    }
    set ::clock_roots($key) {}
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend roots [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set class [cell_class [[$inst getMaster] getName]]
        if {$class eq "gate"} {
            set clock_net [connected_net $inst CLK]
            if {$clock_net ne ""} {
                lappend roots {*}[net_clock_roots $clock_net]
            }
        } elseif {$class eq "logic"} {
            foreach input [live_inputs $inst] {
                lappend roots {*}[net_clock_roots [$input getNet]]
            }
        } else {
            lappend roots "register [$inst getName]"
        }
    }
    set ::clock_roots($key) [lsort -unique $roots]
    return $::clock_roots($key)
}

proc register_domain {inst} {
    foreach pin_name {CLK CLK_N GATE} {
        set net [connected_net $inst $pin_name]
        if {$net ne "" && $pin_name ne "GATE"} {
            return [net_clock_roots $net]
        }
    }
    return {}
}

# The domains of the registers that drive a net through logic.
array set driver_domains {}

proc net_driver_domains {net} {
    set key [$net getName]
    if {[info exists ::driver_domains($key)]} {
        return $::driver_domains($key)
    }
    set ::driver_domains($key) {}
    set domains {}
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set class [cell_class [[$inst getMaster] getName]]
        if {$class eq "register"} {
            lappend domains [register_domain $inst]
        } elseif {$class eq "logic"} {
            foreach input [live_inputs $inst] {
                lappend domains {*}[net_driver_domains [$input getNet]]
            }
        }
    }
    set ::driver_domains($key) [lsort -unique $domains]
    return $::driver_domains($key)
}

# The reset pins behind a net, through logic and through registers' data and
# asynchronous inputs: the resets that a reset network carries.
array set origins {}

proc net_origins {net} {
    set key [$net getName]
    if {[info exists ::origins($key)]} {
        return $::origins($key)
    }
    set ::origins($key) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $::reset_ports} {
            lappend found [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set class [cell_class [[$inst getMaster] getName]]
        if {$class eq "register"} {
            foreach pin_name [concat $::async_pins D] {
                set input_net [connected_net $inst $pin_name]
                if {$input_net ne ""} {
                    lappend found {*}[net_origins $input_net]
                }
            }
        } elseif {$class eq "logic"} {
            foreach input [live_inputs $inst] {
                lappend found {*}[net_origins [$input getNet]]
            }
        }
    }
    set ::origins($key) [lsort -unique $found]
    return $::origins($key)
}

# ------------------------------------------------------------------------------
# Reset pins that change a net at once
# ------------------------------------------------------------------------------

# What asserting a register's asynchronous pins does at once: the reset pins
# that reach the pin at once, and, where the pin is driven from another clock
# domain than the register's, every reset pin that the reset network carries.
proc async_events {inst} {
    set events {}
    set domain [register_domain $inst]
    foreach pin_name $::async_pins {
        set async_net [connected_net $inst $pin_name]
        if {$async_net eq ""} {
            continue
        }
        lappend events {*}[net_reach $async_net]
        foreach source_domain [net_driver_domains $async_net] {
            if {$source_domain ne $domain} {
                lappend events {*}[net_origins $async_net]
            }
        }
    }
    return [lsort -unique $events]
}

# reach(net): the reset pins whose assertion can change the net without an
# edge of the clock of the register that reads it. A register's output
# changes so only through its asynchronous reset or set; logic passes on what
# reaches its live inputs.
array set reach {}

proc net_reach {net} {
    set key [$net getName]
    if {[info exists ::reach($key)]} {
        return $::reach($key)
    }
    set ::reach($key) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $::reset_ports} {
            lappend found [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set class [cell_class [[$inst getMaster] getName]]
        if {$class eq "register"} {
            lappend found {*}[async_events $inst]
        } elseif {$class eq "logic"} {
            foreach input [live_inputs $inst] {
                lappend found {*}[net_reach [$input getNet]]
            }
        }
    }
    set ::reach($key) [lsort -unique $found]
    return $::reach($key)
}

# A start point of the net's cone that the reset pin changes at once, for
# the report: a register with its asynchronous pin, or the reset pin itself.
proc witness {net port visited_name} {
    upvar $visited_name visited
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return "pin $port through logic"
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[info exists visited($name)]} {
            continue
        }
        set visited($name) 1
        set class [cell_class [[$inst getMaster] getName]]
        if {$class eq "register"} {
            return "register $name"
        }
        if {$class eq "logic"} {
            foreach input [live_inputs $inst] {
                set input_net [$input getNet]
                if {$port in [net_reach $input_net]} {
                    return [witness $input_net $port visited]
                }
            }
        }
    }
    return "an unnamed start point"
}

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------

# Follows a net through buffers and inverters to the cells that it feeds.
proc net_loads {net visited_name} {
    upvar $visited_name visited
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {__(buf|inv|clkbuf|clkinv)_} $master_name]} {
            if {[info exists visited([$inst getName])]} {
                continue
            }
            set visited([$inst getName]) 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne ""} {
                    lappend loads {*}[net_loads [$output getNet] visited]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The one register that drives a net through buffers and inverters, or "".
proc single_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0} {
        return ""
    }
    set inst [[lindex $drivers 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {[cell_class $master_name] eq "register"} {
        return $inst
    }
    if {[regexp {__(buf|inv|clkbuf|clkinv)_} $master_name]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && $input ne "" && [$input getNet] ne "NULL" && [$input getNet] ne ""} {
            return [single_driver [$input getNet]]
        }
    }
    return ""
}

proc first_stage {inst} {
    set d_net [connected_net $inst D]
    if {$d_net eq "" || [single_driver $d_net] eq ""} {
        return 0
    }
    set data_loads 0
    foreach pin_name {Q Q_N} {
        set q_net [connected_net $inst $pin_name]
        if {$q_net eq ""} {
            continue
        }
        array unset visited
        foreach load [net_loads $q_net visited] {
            set load_pin [[$load getMTerm] getName]
            set load_class [cell_class [[[$load getInst] getMaster] getName]]
            if {$load_pin in $::scan_pins} {
                continue
            }
            if {$load_class ne "register" || $load_pin ne "D"} {
                return 0
            }
            incr data_loads
        }
    }
    return [expr {$data_loads == 1}]
}

# ------------------------------------------------------------------------------
# Every register, clock gate and SRAM
# ------------------------------------------------------------------------------

set checked 0
set stages 0
set failed {}
set unknown {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set class [cell_class $master_name]
    if {$class eq "logic"} {
        continue
    }
    incr checked
    set held {}
    set inputs {}
    if {$class eq "sram"} {
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin_name ni $clock_pins} {
                lappend inputs $pin_name
            }
        }
    } else {
        set held [async_events $inst]
        set inputs $data_pins($class)
        set known 0
        foreach pin_name $inputs {
            if {[$inst findITerm $pin_name] ne "NULL" && [$inst findITerm $pin_name] ne ""} {
                set known 1
            }
        }
        if {!$known} {
            lappend unknown "[$inst getName] ($master_name)"
            continue
        }
    }
    set problems {}
    foreach pin_name $inputs {
        set net [connected_net $inst $pin_name]
        if {$net eq ""} {
            continue
        }
        foreach port [net_reach $net] {
            if {$port ni $held} {
                array unset visited
                lappend problems [list $pin_name $port [witness $net $port visited]]
            }
        }
    }
    if {[llength $problems] && $class eq "register" && [first_stage $inst]} {
        incr stages
        set problems {}
    }
    if {[llength $problems]} {
        lappend failed [list [$inst getName] $master_name $problems]
    }
}

if {$checked == 0} {
    puts "reset reach check: FAIL, no register found in $source_name"
    exit 1
}
foreach entry $unknown {
    puts "FAIL $entry: register with no data input known to the check"
}
foreach entry [lsort -index 0 $failed] {
    lassign $entry name master_name problems
    puts "FAIL $name ($master_name)"
    foreach problem [lrange $problems 0 3] {
        lassign $problem pin_name port start
        puts "    $pin_name changes at once when $port falls, from $start"
    }
}
set failures [expr {[llength $failed] + [llength $unknown]}]
puts "reset reach check: $checked registers, clock gates and SRAMs, $stages synchronizer first stages, $failures failed ($source_name)"
exit [expr {$failures > 0}]
