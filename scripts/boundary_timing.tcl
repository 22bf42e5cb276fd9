proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "boundary timing: $name is not set"
}

proc existing {path} {
    if {![file readable $path]} { error "boundary timing: no file $path" }
    return $path
}

proc lines {path} {
    set channel [open [existing $path]]
    set text [split [string trim [read $channel]] "\n"]
    close $channel
    return $text
}

# slack in ps, or "-" where no path passes
proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return - }
    return [format %.2f $value]
}

# Worst path through any of the pins. Vertex slacks are no substitute: inside the lane they missed the clock
# gates' enable checks by up to 43 ps.
proc worst {pins side} {
    if {![llength $pins]} { return INF }
    set found {}
    foreach end [sta::find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        lappend found [sta::time_sta_ui [$end slack]]
    }
    if {![llength $found]} { return INF }
    return [tcl::mathfunc::min {*}$found]
}

# leaf pins of a net inside the lane, through any module below
proc inner_loads {net} {
    set found {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin direction] ne "input"} continue
        if {[$pin is_leaf]} {
            lappend found $pin
        } else {
            set below [get_nets -quiet [get_full_name $pin]]
            if {[llength $below] != 1} { error "boundary timing: no net inside [get_full_name $pin]" }
            lappend found {*}[inner_loads $below]
        }
    }
    $pins finish
    return $found
}

# Leaf pins that carry the paths through a lane pin: its own net's loads inside the lane for an input, and
# the loads outside for an output. Two inputs that the top ties to one net keep apart this way.
proc carriers {lane pin} {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
        set inner [get_nets -quiet $name]
        if {[llength $inner] != 1} { error "boundary timing: no net inside $name" }
        return [inner_loads $inner]
    }
    set outer [get_nets -quiet -of_objects $pin]
    if {[llength $outer] != 1} { error "boundary timing: no net outside $name" }
    set found {}
    set connected [$outer connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[string match $lane/* [get_full_name $other]]} continue
        if {[$other is_top_level_port]} {
            if {[get_property $other direction] eq "output"} { lappend found $other }
        } elseif {[$other is_leaf] && [get_property $other direction] eq "input"} {
            lappend found $other
        }
    }
    $connected finish
    return $found
}

# the port references in a table's header: {clock {pin early late}}
proc references {path} {
    set found {}
    foreach line [lines $path] {
        if {[regexp {^# reference (\S+) (\S+) (\S+) (\S+)$} $line -> clock pin early late]} {
            dict set found $clock [list $pin $early $late]
        }
    }
    return $found
}

# at_mean_arrival as the constraints call it; in the flat run the reference is the hier run's pin
proc port_reference {view handed clock} {
    set words [measured_reference $clock]
    set name [dict get $words -clock]
    if {$view eq "flat"} {
        if {![dict exists $handed $name]} { error "boundary timing: the hier table names no reference for $name" }
        set pin [lindex [dict get $handed $name] 0]
        dict unset words -reference_pin
        if {$pin ne "-"} {
            set found [get_pins -quiet $pin]
            if {[llength $found] != 1} { error "boundary timing: no reference pin $pin" }
            dict set words -reference_pin $found
        }
    }
    dict set ::port_references $name [expr {[dict exists $words -reference_pin] ? [get_full_name [dict get $words -reference_pin]] : "-"}]
    return $words
}

# The constraints source the sign-off's at_mean_arrival afresh, so it is wrapped again after every source.
proc wrap_reference {view handed args} {
    if {[info procs ::at_mean_arrival] eq ""} return
    if {[info commands ::measured_reference] ne ""} { rename ::measured_reference "" }
    rename ::at_mean_arrival ::measured_reference
    interp alias {} ::at_mean_arrival {} port_reference $view $handed
}

# one view, mode and corner: the worst setup and hold slack through every lane pin
proc collect {} {
    set view [setting BOUNDARY_VIEW]
    if {$view ni {hier flat}} { error "boundary timing: BOUNDARY_VIEW is $view, not hier or flat" }
    sta::set_thread_count [setting BOUNDARY_THREADS 1]

    foreach library [lines [setting BOUNDARY_LIB_LIST]] {
        read_liberty [existing $library]
    }
    foreach library [setting BOUNDARY_MACRO_LIBS] {
        read_liberty [existing $library]
    }

    set lanes [setting BOUNDARY_LANES "u_lane0 u_lane1 u_lane2 u_lane3"]
    if {$view eq "hier"} {
        read_liberty [existing [setting BOUNDARY_LANE_LIB]]
    } else {
        read_verilog [existing [setting BOUNDARY_LANE_NETLIST]]
    }
    read_verilog [existing [setting BOUNDARY_TOP_NETLIST]]
    if {![link_design txd_top]} { error "boundary timing: txd_top does not link" }
    foreach lane $lanes {
        if {[llength [get_cells -quiet $lane]] != 1} { error "boundary timing: no instance $lane" }
    }

    # Port delays count from the register nearest the tree's mean clock arrival. The hier run finds it among the
    # top's registers only and the flat run among the lanes' as well, which moves the port budgets. The flat
    # run takes the hier run's pin instead, a register of the top on the same clock tree in both runs.
    set ::port_references {}
    set handed [expr {$view eq "flat" ? [references [existing [setting BOUNDARY_REFERENCE]]] : {}}]
    set hook [list wrap_reference $view $handed]

    # parasitics again after the constraints' loads, with the clocks propagated on the built tree
    set top_spef [existing [setting BOUNDARY_TOP_SPEF]]
    set lane_spef [expr {$view eq "flat" ? [existing [setting BOUNDARY_LANE_SPEF]] : ""}]
    foreach pass {constraints loads} {
        read_spef $top_spef
        if {$lane_spef ne ""} {
            foreach lane $lanes {
                read_spef -path $lane $lane_spef
            }
        }
        if {$pass eq "constraints"} {
            set ::clock_tree_built 1
            trace add execution source leave $hook
            read_sdc [existing [setting BOUNDARY_SDC]]
            trace remove execution source leave $hook
            set_propagated_clock [all_clocks]
        }
    }
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {abs($setup) > 1e6 || abs($hold) > 1e6} { error "boundary timing: no constrained path" }

    set table [setting BOUNDARY_TABLE]
    file mkdir [file dirname $table]
    set channel [open $table.part w]
    puts $channel "# view $view mode [setting BOUNDARY_MODE] corner [setting BOUNDARY_CORNER] setup [slack_text $setup] hold [slack_text $hold]"
    dict for {clock pin} $::port_references {
        set arrival [expr {$pin eq "-" ? "- -" : [lmap side {min max} { slack_text [get_property [get_pins $pin] arrival_${side}_rise] }]}]
        puts $channel "# reference $clock $pin [join $arrival]"
        puts "boundary timing reference $clock: $pin, rise at [join $arrival :] ps"
    }
    set count 0
    foreach lane $lanes {
        foreach pin [get_pins $lane/*] {
            set direction [get_property $pin direction]
            set name [get_full_name $pin]
            set through [expr {$view eq "hier" ? [list $pin] : [carriers $lane $pin]}]
            if {[llength [lmap other [concat $pin $through] { if {![sta::is_clock $other]} continue; set other }]]} {
                puts $channel [join [list $name $direction clock - -] \t]
                continue
            }
            puts $channel [join [list $name $direction data [slack_text [worst $through max]] [slack_text [worst $through min]]] \t]
            incr count
        }
    }
    puts $channel "# end $count"
    close $channel
    file rename -force $table.part $table
    puts "boundary timing $view [setting BOUNDARY_MODE] [setting BOUNDARY_CORNER]: $count pins, setup [slack_text $setup] ps, hold [slack_text $hold] ps"
}

# a finished table: {pin {direction kind setup hold}}
proc read_table {path} {
    set rows {}
    set ended 0
    foreach line [lines $path] {
        if {[regexp {^# end (\d+)$} $line -> count]} { set ended 1; continue }
        if {[string match "#*" $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 5} { error "boundary timing: $path: unparsed line '$line'" }
        lassign $fields pin direction kind setup hold
        foreach value [list $setup $hold] {
            if {$value ne "-" && ![string is double -strict $value]} { error "boundary timing: $path: unparsed slack in '$line'" }
        }
        dict set rows $pin [list $direction $kind $setup $hold]
    }
    if {!$ended} { error "boundary timing: $path has no end line" }
    return $rows
}

# hier against flat for every table pair; a difference over the limit, or a pin timed in one view only, fails
proc compare {} {
    set limit [setting BOUNDARY_LIMIT 5]
    set folder [setting BOUNDARY_DIR]
    set report [setting BOUNDARY_REPORT]
    set edges {-50 -20 -5 -1 1 5 20 50}
    set differences {}
    set unmatched {}
    set summary {}
    set anchors {}
    foreach mode [setting BOUNDARY_MODES] {
        foreach corner [setting BOUNDARY_CORNERS] {
            set hier [read_table $folder/hier_${mode}_$corner.tsv]
            set flat [read_table $folder/flat_${mode}_$corner.tsv]
            if {[lsort [dict keys $hier]] ne [lsort [dict keys $flat]]} {
                error "boundary timing: $mode $corner: the two views list different lane pins"
            }
            set hier_reference [references $folder/hier_${mode}_$corner.tsv]
            set flat_reference [references $folder/flat_${mode}_$corner.tsv]
            if {[lsort [dict keys $hier_reference]] ne [lsort [dict keys $flat_reference]]} {
                error "boundary timing: $mode $corner: the two views name references for different clocks"
            }
            dict for {clock row} $hier_reference {
                set other [dict get $flat_reference $clock]
                if {[lindex $row 0] ne [lindex $other 0]} {
                    error "boundary timing: $mode $corner: the port delays on $clock count from [lindex $row 0] in the hier view and from [lindex $other 0] in the flat one"
                }
                lappend anchors [list $mode $corner $clock [lindex $row 0] [join [lrange $row 1 2] :] [join [lrange $other 1 2] :]]
            }
            foreach check {setup hold} field {2 3} {
                set counts [lrepeat [expr {[llength $edges] + 1}] 0]
                set timed 0
                dict for {pin row} $hier {
                    if {[lindex $row 1] eq "clock"} continue
                    set ours [lindex $row $field]
                    set theirs [lindex [dict get $flat $pin] $field]
                    if {$ours eq "-" && $theirs eq "-"} continue
                    if {$ours eq "-" || $theirs eq "-"} {
                        lappend unmatched [list $mode $corner $check $pin $ours $theirs]
                        continue
                    }
                    set difference [expr {$ours - $theirs}]
                    lappend differences [list [expr {abs($difference)}] $mode $corner $check $pin $ours $theirs $difference]
                    set bin 0
                    while {$bin < [llength $edges] && $difference >= [lindex $edges $bin]} { incr bin }
                    lset counts $bin [expr {[lindex $counts $bin] + 1}]
                    incr timed
                }
                lappend summary [list $mode $corner $check $timed $counts]
            }
        }
    }

    set channel [open $report w]
    set heading [format "%-6s %-6s %-6s %6s" mode corner check pins]
    set labels [list "<[lindex $edges 0]"]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] { lappend labels "$low..$high" }
    lappend labels ">=[lindex $edges end]"
    foreach label $labels { append heading [format " %8s" $label] }
    puts $channel "hier - flat slack through each lane pin (ps), pins per range"
    puts $channel $heading
    foreach row $summary {
        lassign $row mode corner check timed counts
        set line [format "%-6s %-6s %-6s %6d" $mode $corner $check $timed]
        foreach count $counts { append line [format " %8d" $count] }
        puts $channel $line
    }
    puts $channel ""
    puts $channel "port delay references, rise arrival early:late (ps)"
    puts $channel [format "%-6s %-6s %-8s %-64s %15s %15s" mode corner clock pin hier flat]
    foreach row $anchors {
        puts $channel [format "%-6s %-6s %-8s %-64s %15s %15s" {*}$row]
    }
    puts $channel ""
    puts $channel "largest differences"
    puts $channel [format "%-6s %-6s %-6s %-32s %10s %10s %10s" mode corner check pin hier flat difference]
    foreach row [lrange [lsort -real -decreasing -index 0 $differences] 0 9] {
        lassign $row size mode corner check pin ours theirs difference
        puts $channel [format "%-6s %-6s %-6s %-32s %10.2f %10.2f %10.2f" $mode $corner $check $pin $ours $theirs $difference]
    }
    if {[llength $unmatched]} {
        puts $channel ""
        puts $channel "timed in one view only"
        foreach row [lrange $unmatched 0 19] {
            puts $channel [format "%-6s %-6s %-6s %-32s %10s %10s" {*}$row]
        }
    }
    set over 0
    foreach row $differences { if {[lindex $row 0] > $limit} { incr over } }
    puts $channel ""
    if {$over || [llength $unmatched]} {
        set verdict "BOUNDARY TIMING FAIL: $over differences over $limit ps, [llength $unmatched] pins timed in one view only"
        set status 1
    } else {
        set verdict "BOUNDARY TIMING PASS: [llength $differences] slacks within $limit ps"
        set status 0
    }
    puts $channel $verdict
    close $channel
    set channel [open $report]
    puts [read $channel]
    close $channel
    return $status
}

if {[catch {
    if {[setting BOUNDARY_COMPARE 0]} { set status [compare] } else { collect; set status 0 }
} message]} {
    puts "Error: $message"
    exit 1
}
exit $status
