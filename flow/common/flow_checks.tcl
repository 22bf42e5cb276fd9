# the flow stops on an unconstrained endpoint, an illegal macro or an unconnected supply
set reports $::env(REPORTS_DIR)
check_setup -verbose > $reports/check_setup.txt
if {[file size $reports/check_setup.txt] > 0} {
    error "the constraints leave gaps, see $reports/check_setup.txt"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/grid_$net.txt
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
# port buffers within reach of their pins, where the level asks for it
set reach_note ""
if {[info exists ::env(PORT_BUFFER_REACH)]} {
    source flow/common/port_buffers.tcl
    lassign [port_buffer_reach] count worst name
    if {$count == 0} { error "no port buffer found" }
    if {$worst > $::env(PORT_BUFFER_REACH)} {
        error "port buffer of $name stands [format %.2f $worst] um from its pin, more than $::env(PORT_BUFFER_REACH)"
    }
    set reach_note ", $count port buffers within [format %.2f $worst] um of their pins"
}
puts "flow checks: constraints complete, supplies connected, [llength $macros] macros legal$reach_note"
