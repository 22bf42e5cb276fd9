source [file join [file dirname [info script]] session.tcl]

# the routed layout timed as the router times it after routing: every corner in one session
source flow/common/corners.tcl
read_db [existing [setting HOLD_LAYOUT]]
set ::clock_tree_built 1
set main_sdc [existing [setting SDC_FILE]]
read_sdc $main_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set out [open_output [setting HOLD_OUT]]
puts $out [join {mode corner endpoint slack_ps check startpoint} \t]

# worst hold slack of every endpoint at each corner; an endpoint in several path groups keeps its worst
proc write_endpoints {out mode} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual] && ![$clock is_propagated]} { error "analysis: clock [get_name $clock] is ideal in $mode" }
    }
    foreach corner $::corners {
        set worst {}
        foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
            set pin [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e12}]
            if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
                dict set worst $pin [list $slack [$end check_role] [get_full_name [get_property $end startpoint]]]
            }
        }
        if {![dict size $worst]} { error "analysis: no hold endpoint in $mode at $corner" }
        dict for {pin record} $worst {
            lassign $record slack check start
            puts $out [join [list $mode $corner $pin [format %.3f $slack] $check $start] \t]
        }
        puts "hold margin: flow $mode [string toupper $corner], [dict size $worst] endpoints, worst [format %.3f [sta::worst_slack -min -corner $corner]] ps"
    }
}

# The modes that add hold paths are read over the main one, as the flow's stages read them.
proc mode_of {sdc} { lindex [split [file rootname [file tail $sdc]] _] end }
write_endpoints $out [mode_of $main_sdc]
foreach sdc [setting HOLD_SDC_FILES] {
    read_sdc [existing $sdc]
    write_endpoints $out [mode_of $sdc]
}
close $out
puts "hold margin: flow tables of [setting HOLD_LAYOUT] done"
