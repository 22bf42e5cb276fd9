source [file join [file dirname [info script]] session.tcl]

set corner [setting ANALYSIS_CORNER]
set clock_name [setting SKEW_CLOCK clk_core]

read_corner_libraries
read_verilog [existing [setting ANALYSIS_NETLIST]]
link_design [setting ANALYSIS_DESIGN txd_top]
read_constraints_and_parasitics [setting ANALYSIS_SDC] [list "" [setting ANALYSIS_SPEF]]
if {abs([worst_slack -max]) > 1e6} { error "analysis: no constrained path" }

proc ps {value} { format %.1f $value }

proc rise_arrivals {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e9} { return {} }
    list $late $early
}

proc sink_kind {master} {
    if {[string match ICG* $master]} { return gate }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return buffer }
    if {$master eq "txd_lane"} { return lane_pin }
    if {[string match fakeram* $master]} { return macro }
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} { return register }
    return other
}

# clock network from the port, one cell at a time
set tree [open_output [setting SKEW_TREE_OUT]]
set sinks [open_output [setting SKEW_SINKS_OUT]]
puts $tree [join {cell master kind parent depth fanout in_late_ps out_late_ps out_early_ps out_slew_ps} \t]
puts $sinks [join {pin cell master kind parent depth late_ps early_ps slew_ps} \t]

set queue [list [list [get_nets $clock_name] port 0]]
set sink_arrivals {}
set counts {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parent depth
    set loads [get_pins -of_objects $net -filter "direction == input"]
    foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set pin_name [get_property $pin lib_pin_name]
        set kind [sink_kind $master]
        dict incr counts $kind
        if {$kind in {gate buffer other}} {
            # a gate's enable and test inputs are no clock loads
            if {$kind eq "gate" && $pin_name ne "CLK"} continue
            set input [rise_arrivals $pin]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set arrivals [rise_arrivals $output]
                if {![llength $arrivals]} continue
                set next [get_nets -of_objects $output]
                set fanout [llength [get_pins -of_objects $next -filter "direction == input"]]
                puts $tree [join [list $cell_name $master $kind $parent [expr {$depth + 1}] $fanout \
                    [ps [lindex $input 0]] [ps [lindex $arrivals 0]] [ps [lindex $arrivals 1]] \
                    [ps [get_property $output slew_max_rise]]] \t]
                lappend queue [list $next $cell_name [expr {$depth + 1}]]
            }
            continue
        }
        set arrivals [rise_arrivals $pin]
        if {![llength $arrivals]} {
            puts "clock groups: no arrival at [get_full_name $pin]"
            continue
        }
        dict set sink_arrivals $cell_name $arrivals
        puts $sinks [join [list [get_full_name $pin] $cell_name $master $kind $parent $depth \
            [ps [lindex $arrivals 0]] [ps [lindex $arrivals 1]] [ps [get_property $pin slew_max_rise]]] \t]
    }
}
close $tree
close $sinks
puts "clock groups: $corner clock network [lmap {kind count} $counts { string cat $kind " " $count }]"

# Each path's clock term is its launch arrival less its capture arrival after pessimism removal. The
# timer does not hand out the removed pessimism, so it is taken back out of the required time with the
# check's margin and the uncertainty.
set period [get_property [get_clocks $clock_name] period]
set reference_cell ""
foreach key [array names ::clock_arrival::chosen "$clock_name,*"] {
    set reference_cell [get_full_name [get_cells -of_objects $::clock_arrival::chosen($key)]]
}
puts "clock groups: port delays of $clock_name refer to $reference_cell"
# the constraints' uncertainties
set setup_uncertainty [setting SKEW_SETUP_UNCERTAINTY 35]
set hold_uncertainty [setting SKEW_HOLD_UNCERTAINTY 8]

proc path_row {path_end side period uncertainty} {
    set points [get_property $path_end points]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    set margin [expr {[$path_end margin] * 1e12}]
    if {$side eq "max"} {
        set crpr [expr {$required - $period - $capture + $uncertainty + $margin}]
    } else {
        set crpr [expr {$capture + $uncertainty + $margin - $required}]
    }
    set hold_cells {}
    set hold_delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![$pin is_top_level_port]} {
            set cell_name [get_full_name [get_cells -of_objects $pin]]
            if {[string match hold* $cell_name] && [get_property $pin direction] eq "output" && $previous ne ""} {
                lappend hold_cells $cell_name
                set hold_delay [expr {$hold_delay + $arrival - $previous}]
            }
        }
        set previous $arrival
    }
    # A port launches at the arrival of its delay's reference register. Launch arrivals come from the walk
    # above, since asking the timer for a pin's arrival while it holds path ends crashed the session.
    if {[$start is_top_level_port]} {
        set launch_cell $::reference_cell
    } else {
        set launch_cell [get_full_name [get_cells -of_objects $start]]
    }
    set launch -
    if {[dict exists $::sink_arrivals $launch_cell]} {
        set launch [ps [lindex [dict get $::sink_arrivals $launch_cell] [expr {$side eq "max" ? 0 : 1}]]]
    }
    list [get_full_name $start] [get_full_name $end] [ps [get_property $path_end slack]] $launch [ps $capture] \
        [ps $crpr] [llength $hold_cells] [ps $hold_delay] [join $hold_cells ,]
}

set header {startpoint endpoint slack_ps launch_ps capture_ps crpr_ps hold_cells hold_delay_ps hold_names}
foreach side {max min} output {SKEW_SETUP_OUT SKEW_HOLD_OUT} uncertainty [list $setup_uncertainty $hold_uncertainty] \
    count [list [setting SKEW_SETUP_COUNT 2000] [setting SKEW_HOLD_COUNT 40000]] {
    set channel [open_output [setting $output]]
    puts $channel [join $header \t]
    set rows 0
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
        -slack_max 1e30 -sort_by_slack] {
        if {![$path_end is_check] || [$path_end is_path_delay] || [$path_end target_clk] eq "NULL"} continue
        if {[get_name [$path_end target_clk]] ne $clock_name} continue
        if {[get_name [get_property $path_end startpoint_clock]] ne $clock_name} continue
        puts $channel [join [path_row $path_end $side $period $uncertainty] \t]
        incr rows
    }
    close $channel
    puts "clock groups: $corner $side $rows $clock_name paths"
}
puts "clock groups: $corner done"
