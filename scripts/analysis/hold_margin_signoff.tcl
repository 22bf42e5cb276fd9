source [file join [file dirname [info script]] session.tcl]

set mode [setting ANALYSIS_MODE]
set corner [setting ANALYSIS_CORNER]
set run [setting HOLD_SIGNOFF_TIMING]/$mode/[string toupper $corner]

# Sign-off's own library list for this corner, its Liberty copies included, is taken from the script that
# it ran there. Only the list's assignment is evaluated, in a safe interpreter.
set channel [open [existing $run/sta.tcl]]
set script [read $channel]
close $channel
if {![regexp -line {^set ::so::libs (\[list .*\])$} $script -> assignment]} { error "analysis: no library list in $run/sta.tcl" }
set reader [interp create -safe]
set libraries [$reader eval [list subst $assignment]]
interp delete $reader
if {![llength $libraries]} { error "analysis: empty library list in $run/sta.tcl" }

if {[info commands suppress_msg] ne ""} { suppress_msg 1212 } else { suppress_message STA 1212 }
foreach library $libraries { read_liberty [existing $library] }
read_verilog [existing [setting ANALYSIS_NETLIST]]
link_design [setting ANALYSIS_DESIGN]

# sign-off's constraints as its timer held them, written in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [existing $run/effective.sdc]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set spef [existing [setting ANALYSIS_SPEF]]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# worst hold slack of every endpoint; an endpoint in several path groups keeps its worst
set worst {}
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
        dict set worst $pin [list $slack [$end check_role] [get_full_name [get_property $end startpoint]]]
    }
}
if {![dict size $worst]} { error "analysis: no hold endpoint in $mode at $corner" }

set out [open_output [setting HOLD_OUT]]
puts $out [join {mode corner endpoint slack_ps check startpoint} \t]
dict for {pin record} $worst {
    lassign $record slack check start
    puts $out [join [list $mode $corner $pin [format %.3f $slack] $check $start] \t]
}
close $out
puts "hold margin: sign-off $mode [string toupper $corner], [dict size $worst] endpoints, worst [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
