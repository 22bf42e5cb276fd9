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
unset_dont_use $::env(HOLD_CELLS)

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

# Start cells are locked while new ones are legalized, so that only new cells move.
proc legalize_new {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $start_cells {
        [$block findInst $name] setPlacementStatus $status
    }
}

# extracted wires for timing, through a parasitics file
proc extract_wires {} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/eco_extracted.spef
    read_spef $::env(RESULTS_DIR)/eco_extracted.spef
}

# cells that the start did not have, fill aside
proc new_cells {} {
    global block start_cells
    lmap inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set inst
    }
}

# the edit, each new cell put at the mean place of the cells it connects, then legalized
global_route -start_incremental
source eco/null_descriptor.tcl
foreach inst $eco_added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || ![$owner isPlaced]} continue
            set box [$owner getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: [$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}
legalize_new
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
puts "eco: [llength $eco_added] cells placed, [dict size $touched] nets to route again"
global_route -end_incremental -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# The stage-10 keep net reaches 24 gates and rerouted nets can break the antenna rule again; the kit has no
# diode, so the repair jumps to a higher layer.
for {set round 1} {[check_antennas -report_file $reports/eco_antenna_$round.txt] > 0} {incr round} {
    if {$round > 3} {
        error "eco: antenna violations left after three repairs"
    }
    global_route -start_incremental
    repair_antennas -jumper_only -iterations 5
    legalize_new
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}

# Hold at both corners in both modes, on extracted wires, with the margin that the hold-margin analysis asked
# for on release 1.2.1; the buffers are routed and the antennas checked again.
# Start cells keep their size, and paths from and to the lane's ports are left as released: they carry the
# top's budgets, which the unchanged top was closed against through the lane's views. A first run resized
# the scan_in[0] port buffer to a delay cell, which made the view's setup time at that pin 79 ps later
# and failed the top's scan_in[4] budget by 10.8 ps. Hold on those paths is still judged by sign-off.
extract_wires
read_sdc $::env(SDC_FILE)
set_dont_touch [get_cells *]
global_route -start_incremental
foreach sdc [list $::env(SDC_FILE) {*}$::env(HOLD_SDC_FILES)] {
    read_sdc $sdc
    set_false_path -hold -from [all_inputs -no_clocks]
    set_false_path -hold -to [all_outputs]
    if {[info exists ::env(ECO_HOLD_REPAIR_TCL)] && $::env(ECO_HOLD_REPAIR_TCL) ne ""} {
        source $::env(ECO_HOLD_REPAIR_TCL)
    } else {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$setup_margin
    }
}
read_sdc $::env(SDC_FILE)
unset_dont_touch [get_cells *]
legalize_new
global_route -end_incremental -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
if {[check_antennas -report_file $reports/eco_antenna_final.txt] > 0} {
    error "eco: antenna violations after the hold buffers were routed"
}

# The start's fill goes back wherever no new cell stands, and the gaps left around new cells get fill of
# their own.
set boxes {}
foreach inst [new_cells] {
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
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [new_cells]] {
    set box [$inst getBBox]
    puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $channel
set channel [open $reports/eco_fill_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "eco: [llength [new_cells]] new cells, [llength $removed] of [dict size $fill] start fill cells removed"

# the database goes out before the extraction for the reports
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v

extract_wires
read_sdc $::env(SDC_FILE)
set stage 6_final
source flow/common/report_stage.tcl
source flow/common/flow_checks.tcl
foreach sdc $::env(HOLD_SDC_FILES) {
    read_sdc $sdc
    report_checks -path_delay min -group_path_count 10 -format end > $reports/6_final_hold_[file rootname [file tail $sdc]].txt
}
