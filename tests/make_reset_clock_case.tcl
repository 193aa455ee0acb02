# ==============================================================================
# make_reset_clock_case.tcl : SRAM port gate enabled by a register never reset
# ==============================================================================

# Usage: tclsh tests/make_reset_clock_case.tcl NETLIST CASE_DIR
#
# Writes CASE_DIR/netlist.v, a copy of the netlist in which the clock gate
# behind the first macro's clk0, through any clock buffers, takes its enable
# from a new register that holds its own output and has no reset. The pin
# that must show unknown goes to CASE_DIR/expect.

if {[llength $argv] != 2} {
    puts stderr "usage: make_reset_clock_case.tcl NETLIST CASE_DIR"
    exit 2
}
lassign $argv netlist_file case_dir

set channel [open $netlist_file r]
set text [read $channel]
close $channel

# ------------------------------------------------------------------------------
# Cells and the nets that they drive
# ------------------------------------------------------------------------------

set cell_pattern {\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);}
set driver [dict create]
set first_macro ""
foreach {match master name connections} [regexp -all -inline $cell_pattern $text] {
    if {$first_macro eq "" && [string match sky130_sram_* $master]} {
        set first_macro [list $name $connections]
    }
    foreach output {X GCLK} {
        if {[regexp "\\.$output\\(\\s*(\[^)\]*?)\\s*\\)" $connections -> net]} {
            dict set driver $net [list $master $name $connections]
        }
    }
}
if {$first_macro eq ""} {
    puts "no SRAM macro in $netlist_file"
    exit 1
}

# ------------------------------------------------------------------------------
# Gate behind the first macro's clk0
# ------------------------------------------------------------------------------

lassign $first_macro macro connections
regexp {\.clk0\(\s*([^)]*?)\s*\)} $connections -> net
set gate ""
for {set depth 0} {$gate eq "" && $depth < 16} {incr depth} {
    if {![dict exists $driver $net]} {
        break
    }
    lassign [dict get $driver $net] master name connections
    if {[string match *dlclkp* $master]} {
        set gate $name
    } elseif {[regexp {__(clk)?buf_[0-9]+$} $master]} {
        regexp {\.A\(\s*([^)]*?)\s*\)} $connections -> net
    } else {
        break
    }
}
if {$gate eq ""} {
    puts "no clock gate behind $macro/clk0"
    exit 1
}

# ------------------------------------------------------------------------------
# New enable
# ------------------------------------------------------------------------------

set header [string first " $gate  (" $text]
set close [string first ";" $text $header]
if {$header < 0 || ![regexp -indices -start $header {\.GATE\(\s*([^)]*?)\s*\)} $text -> range]
    || [lindex $range 0] > $close} {
    puts "$gate has no GATE connection"
    exit 1
}
set text [string replace $text {*}$range reset_case_enable]

set declarations [string first "\n wire " $text]
if {$declarations < 0} {
    puts "no wire declarations in $netlist_file"
    exit 1
}
set hold "\n wire reset_case_enable;\n sky130_fd_sc_hd__dfxtp_1 reset_case_hold (.CLK(clk),\n    .D(reset_case_enable),\n    .Q(reset_case_enable));"
set text [string replace $text $declarations $declarations "$hold\n"]

file mkdir $case_dir
set channel [open $case_dir/netlist.v w]
puts -nonewline $channel $text
close $channel
set channel [open $case_dir/expect w]
puts $channel "[string trimleft $macro \\]/clk0"
close $channel
puts "case: $gate enabled by reset_case_hold, so [string trimleft $macro \\]/clk0 must show unknown"
