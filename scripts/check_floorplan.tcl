# usage: CHECK_LEVEL=lane|top CHECK_DEF=FILE [CHECK_STAGE=placed|final] openroad -no_init -exit scripts/check_floorplan.tcl
# The level's flow settings come from its config.mk in the environment.

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setting $name is missing"
        exit 1
    }
    return $::env($name)
}

set level [setting CHECK_LEVEL]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$level ni {lane top}} {
    puts "FAIL unknown level $level"
    exit 1
}

# targets of the specification
set utilization_target 52.0
set channel_limit 12.0
set outline_ratio 1.3
set keepout_size 25.0
set keepout_layers {M1 M2 M3 M4 M5}
set top_layer [dict get {lane M6 top M7} $level]
set supply_layer [dict get {lane M6 top M9} $level]
set pin_channel_least 10.0
set chain_counts [dict get {lane {clk_core 4} top {clk_core 4 pclk 1}} $level]

# layout
set platform [setting PLATFORM_DIR]
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    foreach macro [setting ADDITIONAL_LEFS] {
        if {[string first / $macro] >= 0} {
            read_lef $macro
        } else {
            read_lef $platform/lef/$macro.lef
        }
    }
    read_def [setting CHECK_DEF]
} message]} {
    puts "FAIL layout not read: $message"
    exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "die $die_width x $die_height um, core [um [$core dx]] x [um [$core dy]] um"

# routing layers of the flow and of the layout
set layer_order {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layer_order [$layer getName] }
}
proc layer_rank {name} { lsearch -exact $::layer_order $name }
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
    fail "routing: the flow routes signals up to [setting MAX_ROUTING_LAYER], the limit is $top_layer"
} else {
    pass "routing: signals up to $top_layer"
}
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [layer_rank [$layer getName]] > [layer_rank $top_layer]} { incr high; break }
    }
}
if {$high} { fail "routing: $high signal nets have wires above $top_layer" }

# cell area and utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$unplaced} { fail "placement: $unplaced instances are not placed" }
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= $macro_area} {
    fail "utilization: no core area is left beside the macros"
} else {
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set line [format "utilization: %.1f%% (cells %.0f um2 over core %.0f um2 less macros %.0f um2), target %.0f%%" \
        $utilization $cell_area $core_area $macro_area $utilization_target]
    # the utilization target binds the partitions; the top's is set by its outline and reported only
    if {$level ne "lane"} {
        pass [regsub {, target .*} $line {}]
    } elseif {$stage eq "final"} {
        if {abs($utilization - $utilization_target) > 1.0} { fail $line } else { pass $line }
    } else {
        # before the clock tree and hold repair there must be room to grow to the target, and not too much
        if {$utilization > $utilization_target + 0.5 || $utilization < $utilization_target - 10.0} { fail "$line at stage $stage" } else { pass "$line at stage $stage" }
    }
}

# macros: the edge that holds a macro's pins faces neither the die edge nor another macro closer than
# the channel its pins need; two pin edges may face each other across a channel twice that wide
proc pin_side {inst} {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set sides {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$inst findITerm [$mterm getName]]
        set pin_box [$pin getBBox]
        set distances [list \
            west [expr {[$pin_box xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin_box xMax]}] \
            south [expr {[$pin_box yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin_box yMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict incr sides $nearest
    }
    if {[dict size $sides] != 1} { return "" }
    lindex [dict keys $sides] 0
}

# the span of a macro's signal pins along its pin edge
proc pin_span {inst side} {
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        if {$side in {west east}} {
            set from [$pin_box yMin]
            set to [$pin_box yMax]
        } else {
            set from [$pin_box xMin]
            set to [$pin_box xMax]
        }
        if {$low eq "" || $from < $low} { set low $from }
        if {$high eq "" || $to > $high} { set high $to }
    }
    list $low $high
}

# the clearance is measured in front of the pins, so a macro and its halo may stand nearer where the edge
# holds no pins
proc facing_gap {inst side others} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    lassign [pin_span $inst $side] low high
    switch $side {
        west { set gap [expr {[$box xMin] - [$core xMin]}] }
        east { set gap [expr {[$core xMax] - [$box xMax]}] }
        south { set gap [expr {[$box yMin] - [$core yMin]}] }
        north { set gap [expr {[$core yMax] - [$box yMax]}] }
    }
    set facing ""
    foreach other $others {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {$side in {west east}} {
            if {[$o yMax] + $::halo <= $low || [$o yMin] - $::halo >= $high} continue
            set distance [expr {$side eq "west" ? [$box xMin] - [$o xMax] : [$o xMin] - [$box xMax]}]
        } else {
            if {[$o xMax] + $::halo <= $low || [$o xMin] - $::halo >= $high} continue
            set distance [expr {$side eq "south" ? [$box yMin] - [$o yMax] : [$o yMin] - [$box yMax]}]
        }
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set facing $other
        }
    }
    list [um $gap] $facing
}

set opposite {west east east west south north north south}
set halo [expr {int([setting MACRO_HALO] * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set macro_faults 0
foreach inst $macros {
    set name [$inst getName]
    set side [pin_side $inst]
    if {$side eq ""} {
        if {$level eq "top" && [[$inst getMaster] getName] eq "txd_lane"} continue
        fail "macros: $name has pins on several edges"
        incr macro_faults
        continue
    }
    lassign [facing_gap $inst $side $macros] gap facing
    if {$facing eq ""} {
        if {$gap < $pin_channel_least} {
            fail "macros: $name ([$inst getOrient]) has its pins $gap um from the core's $side edge"
            incr macro_faults
        }
    } else {
        set back [pin_side $facing]
        if {$back ne "" && $back eq [dict get $opposite $side] && $gap < 2 * $pin_channel_least} {
            fail "macros: the pins of $name face the pins of [$facing getName] across $gap um"
            incr macro_faults
        } elseif {$gap < $pin_channel_least} {
            fail "macros: $name ([$inst getOrient]) faces [$facing getName] across $gap um"
            incr macro_faults
        }
    }
}
if {!$macro_faults} { pass "macros: [llength $macros] macros, no pin edge faces the die edge, a narrow channel or other pins" }

# pins: signal pins on their edges, supply pins on their layer
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $distances] 0
}
proc pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    lsort -unique $layers
}

if {$level eq "lane"} {
    set expected [dict get {bottom south top north left west right east} [setting PIN_SIDE]]
    if {$expected ne "south"} { fail "pins: the flow puts the lane's pins on the $expected edge, the spine is south" }
    set spine_low 0
    set spine_high 0
} else {
    # the spine is the band between the two rows of lanes
    set rows {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "txd_lane"} { lappend rows [$inst getBBox] }
    }
    if {[llength $rows] != 4} { fail "top: [llength $rows] lanes instead of 4" }
    set centre [expr {([$die yMin] + [$die yMax]) / 2}]
    set spine_low [$die yMin]
    set spine_high [$die yMax]
    set channel_low [$die xMin]
    set channel_high [$die xMax]
    foreach box $rows {
        if {[$box yMax] <= $centre} { set spine_low [expr {max($spine_low, [$box yMax])}] }
        if {[$box yMin] >= $centre} { set spine_high [expr {min($spine_high, [$box yMin])}] }
    }
    # the south row's channel: between the east edge of the west lane and the west edge of the east lane
    set south_row [lsort -integer -index 0 [lmap box $rows { if {[$box yMax] > $centre} continue; list [$box xMin] [$box xMax] }]]
    if {[llength $south_row] == 2} {
        set channel_low [lindex $south_row 0 1]
        set channel_high [lindex $south_row 1 0]
    }
    set near [expr {int(20 * [$block getDbUnitsPerMicron])}]
}
proc expected_edge {name} {
    if {$::level eq "lane"} { return south }
    if {[regexp {^(req_|miss_|fill_|clk_core$|rst_n$)} $name]} { return west }
    if {[regexp {^tex_} $name]} { return east }
    return south
}
set pin_faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers [pin_layers $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lsearch -exact $layers $supply_layer] < 0} {
            fail "pins: supply $name is not on $supply_layer ($layers)"
            incr pin_faults
        }
        continue
    }
    if {![llength $layers]} {
        fail "pins: $name is not placed"
        incr pin_faults
        continue
    }
    foreach layer $layers {
        if {[layer_rank $layer] > [layer_rank $top_layer]} {
            fail "pins: $name is on $layer, above $top_layer"
            incr pin_faults
        }
    }
    set edge [pin_edge $bterm]
    set want [expected_edge $name]
    if {$edge ne $want} {
        fail "pins: $name is on the $edge edge, not the $want edge"
        incr pin_faults
        continue
    }
    if {$level eq "top" && $edge in {west east}} {
        set box [$bterm getBBox]
        if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
            fail "pins: $name lies outside the spine"
            incr pin_faults
        }
    }
    if {$level eq "top" && $edge eq "south"} {
        set box [$bterm getBBox]
        if {[$box xMin] < $channel_low - $near || [$box xMax] > $channel_high + $near} {
            fail "pins: $name lies farther than [um $near] um from the channel between lanes 2 and 3"
            incr pin_faults
        }
    }
}
if {!$pin_faults} { pass "pins: every signal pin on its edge, supplies on $supply_layer" }

# top outline, channels and the monitor keep-out
if {$level eq "top"} {
    set ratio [expr {$die_width / $die_height}]
    set line [format "outline: %.1f x %.1f um, ratio %.3f:1" $die_width $die_height $ratio]
    if {abs($ratio - $outline_ratio) > 0.01} { fail $line } else { pass $line }

    set lanes [lmap inst $macros { if {[[$inst getMaster] getName] ne "txd_lane"} continue; set inst }]
    set widest 0.0
    foreach a $lanes {
        foreach b $lanes {
            if {$a eq $b} continue
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$p yMax] <= [$q yMin] || [$p yMin] >= [$q yMax]} continue
            if {[$q xMin] >= [$p xMax]} { set widest [expr {max($widest, [um [expr {[$q xMin] - [$p xMax]}]])}] }
        }
    }
    set line [format "channels: widest channel between lanes %.2f um, limit %.0f um" $widest $channel_limit]
    if {$widest > $channel_limit || $widest <= 0} { fail $line } else { pass $line }

    set want_x [expr {[$die xMin] + [$die dx] / 3.0}]
    set want_y [expr {($spine_low + $spine_high) / 2.0}]
    set found ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[um [$box getDX]] >= $keepout_size - 0.01 && [um [$box getDY]] >= $keepout_size - 0.01} { set found $box }
    }
    if {$found eq ""} {
        fail "keep-out: no placement blockage of $keepout_size x $keepout_size um"
    } else {
        set x [expr {([$found xMin] + [$found xMax]) / 2.0}]
        set y [expr {([$found yMin] + [$found yMax]) / 2.0}]
        set line [format "keep-out: centre at %.1f, %.1f um, wanted %.1f, %.1f um" [um $x] [um $y] [um $want_x] [um $want_y]]
        if {abs([um $x] - [um $want_x]) > 1.0 || abs([um $y] - [um $want_y]) > 1.0} { fail $line } else { pass $line }
        set inside 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] > [$found xMin] && [$box xMin] < [$found xMax] && [$box yMax] > [$found yMin] && [$box yMin] < [$found yMax]} { incr inside }
        }
        if {$inside} { fail "keep-out: $inside instances overlap it" } else { pass "keep-out: no cell inside" }
        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] <= [$found xMin] && [$box xMax] >= [$found xMax] && [$box yMin] <= [$found yMin] && [$box yMax] >= [$found yMax]} {
                lappend covered [[$box getTechLayer] getName]
            }
        }
        set missing [lmap layer $keepout_layers { if {$layer in $covered} continue; set layer }]
        if {[llength $missing]} { fail "keep-out: no routing obstruction on $missing" } else { pass "keep-out: $keepout_layers blocked" }
    }
}

# scan chains: traced from each scan input through buffers and SI pins to a scan output
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}
proc follow {net} {
    # the one SI pin or scan output behind the buffers, delay cells and inverters of this net, or {} if there is
    # none or several
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
    }
    if {[llength $found] != 1} { return {} }
    lindex $found 0
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^ICG} $master]} { set net [[$cell findITerm CLK] getNet] } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} { set net [[$cell findITerm A] getNet] } else { return "" }
    }
    return ""
}

set on_chain {}
set lengths {}
set chain_faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} continue
    if {$level eq "top" && $index < 16} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} { fail "chains: $name drives nothing"; incr chain_faults; continue }
    set length 0
    set clocks {}
    set last ""
    while 1 {
        set step [follow $net]
        if {![llength $step]} { fail "chains: chain $index breaks or forks after $length flops"; incr chain_faults; break }
        lassign $step kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} { fail "chains: chain $index ends at [$object getName]"; incr chain_faults }
            break
        }
        if {[dict exists $on_chain $object]} { fail "chains: chain $index loops"; incr chain_faults; break }
        dict set on_chain $object $index
        incr length
        set last $object
        lappend clocks [clock_of $object]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { fail "chains: chain $index stops at [$object getName]"; incr chain_faults; break }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} { fail "chains: chain $index mixes clocks ($clocks)"; incr chain_faults; continue }
    dict lappend lengths [lindex $clocks 0] $length
    if {$last ne "" && [regexp {\mstage1(?![0-9])} [$last getName]]} { fail "chains: chain $index ends on [$last getName]"; incr chain_faults }
    puts "chain $index on [lindex $clocks 0]: $length flops"
}
dict for {clock count} $chain_counts {
    if {![dict exists $lengths $clock]} { fail "chains: none on $clock"; incr chain_faults; continue }
    set found [dict get $lengths $clock]
    if {[llength $found] != $count} { fail "chains: [llength $found] on $clock, wanted $count"; incr chain_faults }
    set longest [tcl::mathfunc::max {*}$found]
    set shortest [tcl::mathfunc::min {*}$found]
    if {$longest == 0 || ($longest - $shortest) > 0.1 * $longest} {
        fail "chains: lengths on $clock from $shortest to $longest, over 10% apart"
        incr chain_faults
    }
}

# Spare clusters' flops may stay off the chains while every clock, data and scan input is tied to its level.
# One spare scan flop a cluster is expected; a spare flop tied only in part is a fault.
proc tie_level {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set master [[$driver getInst] getMaster]
        if {[regexp {^TIELO} [$master getName]]} { return low }
        if {[regexp {^TIEHI} [$master getName]]} { return high }
    }
    return ""
}
set tie_levels {CLK low D low SI low SE low SETN high RESETN high}
set clusters {}
set spare_tied {}
set spare_scan 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    dict set clusters $cluster 1
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    set tied 0
    set loose {}
    dict for {pin level} $tie_levels {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        if {[tie_level $iterm] eq $level} { incr tied } else { lappend loose "$pin not $level" }
    }
    if {[llength $loose]} {
        fail "chains: spare flop [$inst getName] is [expr {$tied ? "half tied" : "not tied"}] ([join $loose {, }])"
        incr chain_faults
        continue
    }
    dict set spare_tied $inst 1
    if {[regexp {^SDFH} $master]} { incr spare_scan }
}
set line "chains: $spare_scan spare scan flops off the chains, tied ([dict size $clusters] clusters)"
set others [expr {[dict size $spare_tied] - $spare_scan}]
if {$others} { append line ", other spare flops tied: $others" }
if {$spare_scan != [dict size $clusters]} { fail $line; incr chain_faults } else { pass $line }

set off_chain 0
foreach inst [$block getInsts] {
    if {[dict exists $spare_tied $inst]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && ![dict exists $on_chain $inst]} { incr off_chain }
    if {[regexp {^DFFHQN} $master] && ![regexp {\mstage[12](?![0-9])} [$inst getName]]} { incr off_chain }
}
if {$off_chain} { fail "chains: $off_chain flops outside synchronizers are on no chain"; incr chain_faults }
if {!$chain_faults} { pass "chains: [dict size $on_chain] flops on [llength [concat {*}[dict values $lengths]]] chains, balanced within 10%" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks pass"
exit 0
