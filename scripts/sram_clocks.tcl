# ==============================================================================
# sram_clocks.tcl : SRAM clock pin probes for the reset simulation
# ==============================================================================

# Usage: tclsh scripts/sram_clocks.tcl NETLIST OUT_DIR
#
# Writes OUT_DIR/sram_clocks.svh, which gives the netlist reset bench the
# clk0 and clk1 pins of every SRAM macro that the netlist holds, found by
# their masters.

if {[llength $argv] != 2} {
    puts stderr "usage: sram_clocks.tcl NETLIST OUT_DIR"
    exit 2
}
lassign $argv netlist_file out_dir

proc fail {message} {
    puts "RESET FAIL $message"
    exit 1
}

if {![file readable $netlist_file]} {
    fail "cannot read $netlist_file"
}
set channel [open $netlist_file r]
set text [read $channel]
close $channel

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro_pattern {\n\s*(sky130_sram_[A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);}
set pins {}
foreach {match master name connections} [regexp -all -inline $macro_pattern $text] {
    foreach pin {clk0 clk1} {
        if {![regexp "\\.$pin\\(\\s*\[^)\\s\]" $connections]} {
            fail "$name/$pin ($master) is not connected"
        }
        lappend pins [list $name $pin]
    }
}
unset text
if {[llength $pins] == 0} {
    fail "no SRAM macro in $netlist_file"
}

# ------------------------------------------------------------------------------
# Bench include
# ------------------------------------------------------------------------------

file mkdir $out_dir
set channel [open $out_dir/sram_clocks.svh w]
puts $channel "// sram_clocks.svh : written by sram_clocks.tcl from $netlist_file"
puts $channel ""
puts $channel "localparam int SRAM_CLOCK_PINS = [llength $pins];"
puts $channel ""
puts $channel "wire \[SRAM_CLOCK_PINS-1:0\] sram_clock;"
set labels {}
foreach entry $pins {
    lassign $entry name pin
    lappend labels "    \"[string trimleft $name \\]/$pin\""
}
puts $channel "string sram_clock_name \[SRAM_CLOCK_PINS\] = '\{\n[join $labels ",\n"]\n\};"
puts $channel ""
set index 0
foreach entry $pins {
    lassign $entry name pin
    set path [expr {[string match {\\*} $name] ? "$name " : $name}]
    puts $channel "assign sram_clock\[$index\] = bench.dut.$path.$pin;"
    incr index
}
close $channel

puts "sram clocks: [llength $pins] pins of [expr {[llength $pins] / 2}] macros in $netlist_file"
