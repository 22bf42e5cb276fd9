# Release 1.3.1 edit, made in place on the top in the open database: the synthesized netlist or the routed
# layout. The request, texel and miss ports are held low while core_rst is high: each port gets an AND of its
# unit's flop and the inverted output of the core's reset register, and the units keep the flop's own net.
# Registers keep their names through the flow; no cell is removed.

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_added {}
set eco_redriven {}

proc eco_inst {name} {
    set inst [$::eco_block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "port reset edit: no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "port reset edit: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

# a new gate; inputs in the cell's pin order, the output on the given net or on a new one
proc eco_gate {master name inputs {output ""}} {
    set cell [$::eco_db findMaster ${master}_ASAP7_75t_R]
    if {$cell eq "NULL"} {
        error "port reset edit: no cell $master"
    }
    if {[$::eco_block findInst $name] ne "NULL"} {
        error "port reset edit: $name exists already"
    }
    set inst [odb::dbInst_create $::eco_block $cell $name]
    if {$output eq ""} {
        set output [odb::dbNet_create $::eco_block ${name}_out]
    }
    set pins [lmap mterm [$cell getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $output
            continue
        }
        $mterm getName
    }]
    if {[llength $pins] != [llength $inputs]} {
        error "port reset edit: $master takes [llength $pins] inputs, given [llength $inputs]"
    }
    foreach pin $pins net $inputs {
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_added $inst
    return $output
}

# The reset register stands in the middle of the spine, req_ready and miss_valid leave at the west edge about
# 170 um from it and tex_valid at the east edge about 225 um from it. Each side gets a buffer of its own, the
# east side a repeater halfway, and each AND sits at its port. eco_near names the cells and ports whose mean
# place a new cell takes.
set eco_near {}
set register {u_config.core_reset$_DFF_P_}
set running [eco_pin_net [eco_inst $register] QN]
set running_west [eco_gate BUFx6f eco_port_reset_west [list $running]]
dict set eco_near eco_port_reset_west [list $register]
set running_east [eco_gate BUFx6f eco_port_reset_east [list $running]]
dict set eco_near eco_port_reset_east [list $register]
set running_repeated [eco_gate BUFx6f eco_port_reset_repeater [list $running_east]]
dict set eco_near eco_port_reset_repeater [list eco_port_reset_east tex_valid]

# Sign-off wants a buffer at every port. Where a buffer drives the port alone, as on the routed top, the AND
# goes in front of it. Otherwise the port's net keeps only the port, its driver and the units' loads move to a
# net of their own, and an AND2x4 drives the port. On the routed top an AND2x4 at the port cost req_ready's
# path 48 ps, and an AND with a new port buffer 74 ps, against 50 ps in front of the old buffer.
foreach {port running} [list req_ready $running_west miss_valid $running_west tex_valid $running_repeated] {
    set net [$eco_block findNet $port]
    if {$net eq "NULL" || [$eco_block findBTerm $port] eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "port reset edit: no driven port net $port"
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
        set iterm [$driver findITerm A]
        set data [$iterm getNet]
        set cleared [eco_gate AND2x2 eco_port_reset_$port [list $data $running]]
        $iterm disconnect
        $iterm connect $cleared
        dict set eco_near eco_port_reset_$port [list [$driver getName]]
        lappend eco_redriven $data
    } else {
        set unit [odb::dbNet_create $eco_block eco_${port}_unit]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $unit
        }
        eco_gate AND2x4 eco_port_reset_$port [list $unit $running] $net
        dict set eco_near eco_port_reset_$port [list $port]
        lappend eco_redriven $net
    }
}
puts "port reset edit: [$running getName] from $register, [llength $eco_added] cells added"
