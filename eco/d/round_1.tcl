# ==============================================================================
# round_1.tcl : stepping D logic change in the range narrowing unit
# ==============================================================================

# An object without a z measurement (fetch_z_lo above fetch_z_hi) takes the
# whole vertex window. The patch computes no_z = (fetch_z_lo > fetch_z_hi)
# from the fetch registers and clears with it the two cut selects of
# stepping B's netlist, so that the overlap becomes the window.
#
# Synthesis shared parts of the two cut comparators with the overlap logic,
# so four pins outside the comparators read fetch_z_lo, fetch_z_hi or a
# comparator net on them where no cut select masks it. Each gets the value
# that it would see for z_lo = 0 and z_hi = 1023, which cut nothing. The
# nets and pins were found by scripts/find_eco_pins.py --needed on stepping
# B's netlist, and the round's netlist is proved equivalent to the patched
# RTL.

set prefix eco_d_

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "round 1: no net $name in the start database"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "round 1: no instance $name in the start database"
    }
    return $inst
}

# Nets take an n_ after the prefix, since a Verilog netlist may not give a
# net and an instance one name.
proc new_net {name} {
    return [odb::dbNet_create $::block ${::prefix}n_$name]
}

# A new cell, its pins given as pin and net pairs
proc new_cell {name master pins} {
    set lib_master [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    if {$lib_master eq "NULL"} {
        error "round 1: no master sky130_fd_sc_hd__$master"
    }
    set inst [odb::dbInst_create $::block $lib_master $::prefix$name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "round 1: $master has no pin $pin"
        }
        $iterm connect $net
    }
    return $inst
}

# A new cell starts at the middle of the placed cells on one side of it: the
# drivers of its inputs or the loads of its output. Legalization moves it to
# the nearest free site.
proc place_near {inst side} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set output [$iterm isOutputSignal]
        if {($side eq "loads") != $output} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                continue
            }
            if {$side eq "drivers" && ![$other isOutputSignal]} {
                continue
            }
            lassign [$neighbour getLocation] nx ny
            set x [expr {$x + $nx}]
            set y [expr {$y + $ny}]
            incr count
        }
    }
    if {$count == 0} {
        error "round 1: [$inst getName] has no placed cell among its $side"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

# Moves one input pin of a stepping B cell from its net to another.
proc move_pin {cell pin from net} {
    set iterm [[find_inst $cell] findITerm $pin]
    set name [string map {\\ {}} [[$iterm getNet] getName]]
    if {$name ne $from} {
        error "round 1: $cell/$pin is on $name, not on $from"
    }
    $iterm disconnect
    $iterm connect $net
}

set added {}

# ------------------------------------------------------------------------------
# Comparator
# ------------------------------------------------------------------------------

# no_z = fetch_z_lo > fetch_z_hi, as a prefix tree of greater and not_less
# terms over groups of bits. The levels alternate between true and inverted
# outputs, so that each is a single inverting gate.
for {set bit 0} {$bit < 10} {incr bit} {
    set lo($bit) [find_net "u_narrow.fetch_z_lo\[$bit\]"]
    set hi($bit) [find_net "u_narrow.fetch_z_hi\[$bit\]"]
    set greater($bit) [new_net cmp_greater_$bit]
    lappend added [new_cell cmp_greater_$bit nor2b_1 [list A $hi($bit) B_N $lo($bit) Y $greater($bit)]]
    if {$bit > 0} {
        set not_less($bit) [new_net cmp_not_less_$bit]
        lappend added [new_cell cmp_not_less_$bit nand2b_1 [list A_N $lo($bit) B $hi($bit) Y $not_less($bit)]]
    }
}

# Groups from true terms, with inverted outputs
proc combine_true {group high low {size 1}} {
    upvar greater greater not_less not_less added added
    set greater($group) [new_net cmp_greater_n_$group]
    lappend added [new_cell cmp_greater_n_$group a21oi_$size \
        [list A1 $not_less($high) A2 $greater($low) B1 $greater($high) Y $greater($group)]]
    if {[info exists not_less($low)]} {
        set not_less($group) [new_net cmp_not_less_n_$group]
        lappend added [new_cell cmp_not_less_n_$group nand2_$size \
            [list A $not_less($high) B $not_less($low) Y $not_less($group)]]
    }
}

# Groups from inverted terms, with true outputs
proc combine_inverted {group high low {master o21ai_1}} {
    upvar greater greater not_less not_less added added
    set greater($group) [new_net cmp_greater_$group]
    lappend added [new_cell cmp_greater_$group $master \
        [list A1 $not_less($high) A2 $greater($low) B1 $greater($high) Y $greater($group)]]
    if {[info exists not_less($low)]} {
        set not_less($group) [new_net cmp_not_less_$group]
        lappend added [new_cell cmp_not_less_$group nor2_1 \
            [list A $not_less($high) B $not_less($low) Y $not_less($group)]]
    }
}

combine_true 9_8 9 8
combine_true 7_6 7 6
combine_true 5_4 5 4
combine_true 3_2 3 2
combine_true 1_0 1 0 2
combine_inverted 9_6 9_8 7_6
combine_inverted 5_2 5_4 3_2
combine_true 9_2 9_6 5_2 2

# The last level is built three times: one copy for each cut select, which
# are the late paths, and a larger one for the other four gates.
foreach {copy master} {low_cut o21ai_1 high_cut o21ai_1 fed o21ai_2} {
    set no_z($copy) [new_net no_z_$copy]
    lappend added [new_cell no_z_$copy $master \
        [list A1 $not_less(9_2) A2 $greater(1_0) B1 $greater(9_2) Y $no_z($copy)]]
}

# ------------------------------------------------------------------------------
# Gating
# ------------------------------------------------------------------------------

# Cut selects: the low cut is the AND of _05224_ and _05225_ in _26263_, and
# the high cut is _05201_, which drives only rebuffer5320.
set low_cut_term [new_net low_cut_term]
lappend added [new_cell low_cut_term nor2b_1 [list A $no_z(low_cut) B_N [find_net _05225_] Y $low_cut_term]]
move_pin _26263_ B _05225_ $low_cut_term

set high_cut [new_net high_cut]
lappend added [new_cell high_cut nor2b_1 [list A $no_z(high_cut) B_N [find_net _05201_] Y $high_cut]]
move_pin rebuffer5320 A _05201_ $high_cut

# z_lo as 0 and z_hi as 1023 for an object without z, on the pins that read
# them unmasked
foreach {bit cell pin} {
    8 _26294_ A1_N
    9 _26219_ A
} {
    set z_lo($bit) [new_net z_lo_$bit]
    lappend added [new_cell z_lo_$bit nor2b_1 [list A $no_z(fed) B_N $lo($bit) Y $z_lo($bit)]]
    move_pin $cell $pin "u_narrow.fetch_z_lo\[$bit\]" $z_lo($bit)
}

set z_hi(9) [new_net z_hi_9]
lappend added [new_cell z_hi_9 or2_1 [list A $hi(9) B $no_z(fed) X $z_hi(9)]]
move_pin _26297_ A "u_narrow.fetch_z_hi\[9\]" $z_hi(9)

# _05223_ is a comparator net that falls to 0 at z_lo = 0
set gated [new_net gated_05223_]
lappend added [new_cell gated_05223_ nor2b_1 [list A $no_z(fed) B_N [find_net _05223_] Y $gated]]
move_pin _26294_ B2 _05223_ $gated

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The comparator, the copies of its last level among them, is placed from
# the fetch registers forward, and every gate beside the cell that it
# drives. Keeping the comparator's inner nets on the register side leaves
# the crowded columns of the narrowing logic to the gated nets.
foreach inst $added {
    set cell_name [$inst getName]
    if {[string match ${prefix}cmp_* $cell_name] || [string match ${prefix}no_z_* $cell_name]} {
        place_near $inst drivers
    } else {
        place_near $inst loads
    }
}

puts "round 1: [llength $added] cells added with prefix $prefix"
