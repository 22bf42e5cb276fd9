source flow/common/corners.tcl
read_def $::env(SPARE_SPLICED)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)

# spare gates and ties are kept from repair; the flops stay free, since a dont_touch flop stops the tree builder
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] - function]} continue
    lappend spares $inst
    if {$function ni {sdfh dffasr}} {
        $inst setDoNotTouch 1
    }
}

if {[check_antennas -report_file $reports/spare_antenna.txt] > 0} {
    error "spare: antenna violations on the tie nets"
}

# The start's fill goes back wherever no spare cell stands, and the gaps left around spare cells get fill
# of their own.
set boxes {}
foreach inst $spares {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed {}
set restored 0
set channel [open $::env(RESULTS_DIR)/start_fill.txt]
while {[gets $channel line] >= 0} {
    lassign $line name master x y orient
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set clear 1
    if {[dict exists $boxes $y]} {
        foreach span [dict get $boxes $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        lappend removed $name
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $channel
filler_placement -prefix SPARE_FILLER_ $::env(FILL_CELLS)

# cells made in this session need the grid's supply connections, which a DEF does not carry as rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

set channel [open $reports/spare_cells.txt w]
foreach inst $spares {
    set box [$inst getBBox]
    puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $channel
set channel [open $reports/spare_fill_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "spare: [llength $spares] spare and tie cells, [llength $removed] of [expr {$restored + [llength $removed]}] start fill cells removed"

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
