# Port buffers at their pins. Timing-driven placement draws a port's buffer toward the logic, up to 30 um
# inside the edge; the wire between buffer and pin then counts twice in the block's timing view (once in
# the arcs, once as the output pin's capacitance), and the level above times the pin a few ps away from
# flat timing. Each buffer that the port buffering made is put on the core's edge in front of its pin; the
# detailed placement after this legalises it there, and the flow checks hold it within PORT_BUFFER_REACH.
proc port_buffer_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] > 1} { error "port [$bterm getName] has [llength $found] port buffers" }
    return [lindex $found 0]
}

proc port_pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set inst [port_buffer_of $bterm]
        if {$inst eq ""} continue
        lassign [port_pin_centre $bterm] px py
        set master [$inst getMaster]
        set w [$master getWidth]
        set h [$master getHeight]
        set x [expr {min(max($px - $w / 2, [$core xMin]), [$core xMax] - $w)}]
        set y [expr {min(max($py - $h / 2, [$core yMin]), [$core yMax] - $h)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "port buffers: $moved put in front of their pins"
}

# largest distance (um, centre of the buffer to centre of the pin, x plus y) over the port buffers
proc port_buffer_reach {} {
    set block [ord::get_db_block]
    set worst 0
    set name none
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set inst [port_buffer_of $bterm]
        if {$inst eq ""} continue
        incr count
        lassign [port_pin_centre $bterm] px py
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set d [ord::dbu_to_microns [expr {abs($cx - $px) + abs($cy - $py)}]]
        if {$d > $worst} { set worst $d; set name [$bterm getName] }
    }
    return [list $count $worst $name]
}
