# one corner a session: the spare cells of a final layout, and the leaf clock nets with their sinks' arrivals
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "spare list: $name is not set" }
    return $::env($name)
}

proc existing {path} {
    if {![file readable $path]} { error "spare list: no file $path" }
    return $path
}

set corner [setting LIB_CORNER]
set work [setting SPARE_WORK]
file mkdir $work

# the corner's libraries, with sign-off's copies of those whose clock gate arcs it edits
set copies {}
if {[info exists ::env(SPARE_LIBERTY_COPIES)] && $::env(SPARE_LIBERTY_COPIES) ne ""} {
    foreach copy [split [exec find [existing $::env(SPARE_LIBERTY_COPIES)] -type f -name *.lib*] \n] {
        dict set copies [file tail $copy] $copy
    }
}
set channel [open [existing $::env(KIT_DIR)/lists/$corner.list]]
set libraries [split [string trim [read $channel]] \n]
close $channel
set copied 0
foreach library $libraries {
    set name [file tail $library]
    if {[dict exists $copies $name]} {
        set library [dict get $copies $name]
        incr copied
    }
    read_liberty [existing $library]
}
foreach macro [setting ADDITIONAL_LIBS] {
    if {[string first / $macro] >= 0} {
        read_liberty [existing [string map [list _ss.lib _$corner.lib] $macro]]
    } else {
        read_liberty [existing $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib]
    }
}

# layout, sign-off parasitics and the functional constraints on the built tree
read_db [existing [setting SPARE_DATABASE]]
set spef [existing [setting SPARE_SPEF]]
if {[lindex [exec grep -m1 {^\*DIVIDER} $spef] 1] ne "/"} { error "spare list: $spef divides names other than by /" }
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [lrange [split $annotation \n] 1 end] {
    if {[string trim $line] ne ""} { dict set unannotated [string trim $line] 1 }
}
set ::clock_tree_built 1
read_sdc [existing [setting SPARE_SDC]]
set_propagated_clock [all_clocks]

set channel [open $work/run_$corner.tsv w]
puts $channel "item\tvalue"
foreach {item value} [list database $::env(SPARE_DATABASE) parasitics $spef constraints $::env(SPARE_SDC) \
        libraries "[llength $libraries] of the kit, $copied of them sign-off's copies"] {
    puts $channel "$item\t$value"
}
close $channel

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::micron}] }
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spare cells, placement origin and centre
set channel [open $work/spares_$corner.tsv w]
puts $channel [join {instance master x_um y_um orient centre_x_um centre_y_um} \t]
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![$inst isPlaced]} { error "spare list: [$inst getName] is not placed" }
    lassign [$inst getLocation] x y
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] \
        {*}[centre $inst]] \t]
    incr spares
}
close $channel

# Leaf nets are found from the register clock pins up. A net that also clocks a macro is left out, because a
# spare flop on it would move the macro's clock.
set sinks [open $work/sinks_$corner.tsv w]
puts $sinks [join {net instance x_um y_um early_ps late_ps} \t]
set nets {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match spare_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [get_property $pin net]
    if {$net eq "" || $net eq "NULL"} continue
    set arrivals {}
    foreach side {min max} {
        set arrival [get_property $pin arrival_${side}_rise]
        if {$arrival eq "" || abs($arrival) > 1e9} { error "spare list: no clock arrival at [get_full_name $pin]" }
        lappend arrivals [format %.1f $arrival]
    }
    set name [get_full_name $net]
    puts $sinks [join [list $name [$inst getName] {*}[centre $inst] {*}$arrivals] \t]
    if {![dict exists $nets $name]} {
        dict set nets $name clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
    }
}
close $sinks

set channel [open $work/nets_$corner.tsv w]
puts $channel [join {net clocks driver driver_master kind} \t]
foreach name [lsort [dict keys $nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "spare list: net $name is not in the database" }
    set driver ""
    set macro 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {[$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set macro 1 }
    }
    if {$driver eq ""} {
        set kind port
        set driver_name [join [lmap bterm [$net getBTerms] { $bterm getName }] ,]
        set driver_master -
    } else {
        set driver_name [[$driver getInst] getName]
        set driver_master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $driver_master]} {
            set kind gate
        } elseif {[regexp {^(BUF|CKBUF)} $driver_master]} {
            set kind buffer
        } else {
            set kind other
        }
    }
    if {$macro} { set kind macro }
    if {$driver ne "" && [dict exists $unannotated [[$driver getInst] getName]/[[$driver getMTerm] getName]]} {
        error "spare list: clock net $name has no parasitics in $spef"
    }
    puts $channel [join [list $name [join [dict get $nets $name clocks] ,] $driver_name $driver_master $kind] \t]
}
close $channel

puts "spare list $corner: $spares spare cells, [dict size $nets] clock nets to registers,\
    $copied libraries from sign-off's copies"
