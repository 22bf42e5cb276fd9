source flow/common/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# the start's cells by name, and its fill with cell, place and orientation
set start_cells {}
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set start_cells [$inst getName] [$inst getPlacementStatus]
    }
}
remove_fillers

# the edit, each new cell put at the mean place of the cells and ports that the edit names for it; start cells
# are locked while the new ones are legalized
global_route -start_incremental
source eco/port_reset.tcl
foreach inst $eco_added {
    set x 0
    set y 0
    set near [dict get $eco_near [$inst getName]]
    foreach name $near {
        set bterm [$block findBTerm $name]
        set box [expr {$bterm ne "NULL" ? [$bterm getBBox] : [[eco_inst $name] getBBox]}]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $start_cells {
    [$block findInst $name] setPlacementStatus $status
}
global_connect

# wires of every net that gained or lost a pin
set touched {}
foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $eco_redriven {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $eco_added] cells placed, [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
if {[check_antennas -report_file $reports/eco_antenna_final.txt] > 0} {
    error "eco: antenna violations on the rerouted nets"
}

# The start's fill goes back wherever no new cell stands, and the gaps left around new cells get fill of
# their own.
set boxes {}
foreach inst $eco_added {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed {}
dict for {name entry} $fill {
    lassign $entry master x y orient
    set cell [[ord::get_db] findMaster $master]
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
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

set channel [open $reports/eco_cells.txt w]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $eco_added] {
    set box [$inst getBBox]
    puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $channel
puts "eco: [llength $eco_added] new cells, [llength $removed] of [dict size $fill] start fill cells removed"

# the database goes out before the extraction for the reports
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v

# Timing on the layout's own extraction. The paths through the new cells are reported in the functional
# mode only: a second mode read into the session keeps the first one's exceptions, so sign-off judges shift.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco_extracted.spef
read_spef $::env(RESULTS_DIR)/eco_extracted.spef
read_sdc $::env(SDC_FILE)
set new_pins [lmap inst $eco_added { get_pins [$inst getName]/Y }]
report_checks -path_delay min_max -through $new_pins -group_path_count 8 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/eco_paths.txt
set stage 6_final
source flow/common/report_stage.tcl
source flow/common/flow_checks.tcl
foreach sdc $::env(HOLD_SDC_FILES) {
    read_sdc $sdc
    report_checks -path_delay min -group_path_count 10 -format end > $reports/6_final_hold_[file rootname [file tail $sdc]].txt
}
