# ==============================================================================
# make_reset_reach_cases.tcl : layouts that let a reset reach a register
# ==============================================================================

# Writes a copy of the placed layout that the reset reach check must fail.
# With CASE pin, a sequencer register is cleared by rst_n straight from the
# pin. With CASE domain, the second stage of the core's copy of the bx reset
# is cleared by the bx domain's reset, so that its output changes between
# two clk edges.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $SRAM_LEFS {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# The register's connected asynchronous reset or set pin
proc find_reset_pin {block pattern} {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        foreach pin_name {RESET_B SET_B} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
    }
    puts "no register $pattern with a connected reset"
    exit 1
}

switch $::env(CASE) {
    pin {
        set reset [find_reset_pin $block {u_sequencer.crossing_cycle*}]
        set net [[$block findBTerm rst_n] getNet]
    }
    domain {
        set reset [find_reset_pin $block {u_accept_queue.u_bx_running_sync.stage2*}]
        set net [[find_reset_pin $block {u_accept_queue.accept_capture*}] getNet]
    }
    default {
        puts "unknown case $::env(CASE)"
        exit 1
    }
}

$reset disconnect
$reset connect $net
puts "[[$reset getMTerm] getName] of [[$reset getInst] getName] now on [$net getName]"
write_def $::env(CASE_DEF)
