# Clock balance on the global routes (trial step, off unless CLOCK_BALANCE_CELL is set).
# The tree builder balances the registers on its own wire estimate, which at the top puts every register
# group within about 20 ps; on the global routes' layers, and after extraction, the registers in the middle
# of the spine come out up to 60 ps before the latest. This step times the clock on the global routes, finds
# the highest tree nodes (clock buffers and clock gates) whose registers all arrive early, and puts delay
# cells in front of them, at most CLOCK_BALANCE_MAX_CELLS a node, so that none of their registers passes
# the latest arrival. It runs inside an incremental global route, before the stage's repairs.
# Arrivals: late rising arrival at the registers' clock pins of CLOCK_BALANCE_CLOCK, at the first corner.

# standard-cell registers only: blocks' and macros' clock pins are held as other sinks
set ::balance_count 0
proc balance_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        if {[string match *_ASAP7_* $master]} { lappend pins $pin }
    }
    return $pins
}

proc balance_clock_input {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[get_property $pin is_clock]} { return $pin }
    }
    # a clock buffer's input is not a clock pin in Liberty
    return [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
}

# driver instance of a pin's net, if it is a clock buffer or a clock gate (not a port)
proc balance_parent {inst} {
    set input [balance_clock_input $inst]
    if {$input eq ""} { return "" }
    set net [get_nets -of_objects $input]
    if {$net eq ""} { return "" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return [get_cells -of_objects $driver]
    }
    return ""
}

# whether a sink, or the buffers after it, reach a clock pin other than a register's or a macro's
proc balance_reaches_block {inst depth} {
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[string match fakeram* $master]} { return 0 }
    if {![string match *_ASAP7_* $master]} { return 1 }
    if {$depth > 4} { return 1 }
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[balance_reaches_block [get_cells -of_objects $load] [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

proc balance_walk {arrival inst} {
    set node [balance_parent $inst]
    while {$node ne ""} {
        set name [get_full_name $node]
        if {[info exists ::balance_min($name)]} {
            if {$arrival ne ""} {
                set ::balance_min($name) [expr {min($::balance_min($name), $arrival)}]
                set ::balance_max($name) [expr {max($::balance_max($name), $arrival)}]
            }
        } else {
            set ::balance_min($name) [expr {$arrival eq "" ? 1e9 : $arrival}]
            set ::balance_max($name) [expr {$arrival eq "" ? -1e9 : $arrival}]
            set parent [balance_parent $node]
            set ::balance_up($name) [expr {$parent eq "" ? "" : [get_full_name $parent]}]
        }
        if {$arrival eq ""} { set ::balance_blocked($name) 1 }
        set node [expr {$::balance_up($name) eq "" ? "" : [get_cells $::balance_up($name)]}]
    }
}

proc balance_depth {name} {
    set depth 0
    while {$::balance_up($name) ne ""} { incr depth; set name $::balance_up($name) }
    return $depth
}

proc balance_by_depth {a b} {
    set da [balance_depth $a]
    set db [balance_depth $b]
    if {$da != $db} { return [expr {$da - $db}] }
    return [string compare $a $b]
}

proc clock_balance {} {
    set clock $::env(CLOCK_BALANCE_CLOCK)
    set cell $::env(CLOCK_BALANCE_CELL)
    set step $::env(CLOCK_BALANCE_STEP_PS)
    set max_cells $::env(CLOCK_BALANCE_MAX_CELLS)
    set tolerance $::env(CLOCK_BALANCE_TOLERANCE_PS)
    array unset ::balance_min
    array unset ::balance_max
    array unset ::balance_up
    array unset ::balance_blocked

    # registers' arrivals up their tree paths
    set latest -1e9
    set earliest 1e9
    set registers {}
    foreach pin [balance_register_pins $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        set inst [get_cells -of_objects $pin]
        dict set registers [get_full_name $inst] 1
        balance_walk $arrival $inst
    }
    # other sinks of the tree (blocks' clock pins, macros) keep their arrival: no delay above them
    set others 0
    foreach name [array names ::balance_min] {
        foreach output [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set inst [get_cells -of_objects $load]
                set load_name [get_full_name $inst]
                if {[dict exists $registers $load_name] || [info exists ::balance_min($load_name)]} continue
                # a macro moves with the registers around it, which the tree balanced it with
                # (CLOCK_BALANCE_HOLD_MACROS holds them as well, as in the first trial)
                if {![info exists ::env(CLOCK_BALANCE_HOLD_MACROS)] && ![balance_reaches_block $inst 0]} continue
                balance_walk "" $inst
                incr others
                if {[info exists ::env(CLOCK_BALANCE_VERBOSE)]} { puts "clock balance: held [get_full_name $load]" }
            }
        }
    }
    puts "clock balance: $clock registers arrive [format %.1f $earliest] to [format %.1f $latest] ps on the global routes; $others other clock sinks held (hardened blocks and buffers toward them)"

    # from the root down: a node takes delay when its latest register can take a whole step and its earliest
    # lies more than the tolerance before the latest overall; its descendants then count that delay
    array set added {}
    set inserted 0
    foreach name [lsort -command balance_by_depth [array names ::balance_min]] {
        if {[info exists ::balance_blocked($name)]} continue
        set shift 0
        set up $::balance_up($name)
        while {$up ne ""} {
            if {[info exists added($up)]} { set shift [expr {$shift + $added($up)}] }
            set up $::balance_up($up)
        }
        set low [expr {$::balance_min($name) + $shift}]
        set high [expr {$::balance_max($name) + $shift}]
        if {$low >= $latest - $tolerance} continue
        set cells [expr {min($max_cells, int(floor(($latest - $high) / $step)))}]
        if {$cells < 1} continue
        set load [balance_clock_input [get_cells $name]]
        set base [string map {/ _ . _ [ _ ] _} $name]
        for {set i 0} {$i < $cells} {incr i} {
            set tag [incr ::balance_count]
            insert_buffer -buffer_cell $cell -load_pins $load -buffer_name ${base}_balance$tag -net_name ${base}_balance$tag
        }
        set added($name) [expr {$cells * $step}]
        incr inserted $cells
    }
    puts "clock balance: $inserted delay cells in front of [array size added] tree nodes"
}
