source [file join [file dirname [info script]] session.tcl]

read_corner_libraries
read_db [existing [setting ESTIMATE_LAYOUT]]
source [existing [setting PLATFORM_DIR]/setRC.tcl]

# Instances named here lose their clock input in this session only, to price the load they add to the tree.
# The database on disk is never written.
set detached 0
foreach pattern [setting ESTIMATE_DETACH none] {
    if {$pattern eq "none"} break
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        [$inst findITerm A] disconnect
        incr detached
    }
}
if {[setting ESTIMATE_DETACH none] ne "none" && !$detached} { error "analysis: no instance matches [setting ESTIMATE_DETACH]" }

# clock wires priced as the tree builder priced them
set_wire_rc -clock -layer [setting ESTIMATE_CLOCK_LAYER M5]
set ::clock_tree_built 1
read_sdc [existing [setting ANALYSIS_SDC]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set out [open_output [setting ESTIMATE_OUT]]
puts $out [join {cell late_ps} \t]
set count 0
foreach cell [get_cells {clkbuf* *u_icg}] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && abs($late) < 1e6} {
            puts $out "[get_full_name $cell]\t[format %.1f $late]"
        }
    }
}
foreach pin [all_registers -clock [setting SKEW_CLOCK clk_core] -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    puts $out "[get_full_name [get_cells -of_objects $pin]]\t[format %.1f $late]"
    incr count
}
close $out
puts "clock estimate: $count sinks of [setting ESTIMATE_LAYOUT], $detached instances detached, done"
