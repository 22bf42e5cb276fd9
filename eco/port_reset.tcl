# Release 1.3.1 edit, made in place on the top in the open database: the synthesized netlist or the routed
# layout. The request, texel and miss ports' handshake flops take the synchronized reset level, which is the
# D input of the core's reset register, as a second clear, so they are cleared one clk_core edge ahead of
# the logic behind their ports. Registers keep their names through the flow; no cell is removed.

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

# a new gate and its output net; inputs in the cell's pin order
proc eco_gate {master name inputs} {
    set cell [$::eco_db findMaster ${master}_ASAP7_75t_R]
    if {$cell eq "NULL"} {
        error "port reset edit: no cell $master"
    }
    if {[$::eco_block findInst $name] ne "NULL"} {
        error "port reset edit: $name exists already"
    }
    set inst [odb::dbInst_create $::eco_block $cell $name]
    set output [odb::dbNet_create $::eco_block ${name}_out]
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

# The level leaves the synchronizer in the middle of the spine, and the intake and miss flops stand about
# 100 um west of it and the collect flop about 200 um east, within the reset's one-period bound. Each side
# gets an inverter of its own, the east side two repeaters a third of the way apart, and each gate sits at its flop. eco_near
# names the cells whose mean place a new cell takes.
set eco_near {}
set level [eco_pin_net [eco_inst {u_config.core_reset$_DFF_P_}] D]
set level_driver [[$level getFirstOutput] getInst]
set running_west [eco_gate INVx3 eco_port_reset_west [list $level]]
dict set eco_near eco_port_reset_west [list [$level_driver getName]]
set running_east [eco_gate INVx3 eco_port_reset_east [list $level]]
dict set eco_near eco_port_reset_east [list [$level_driver getName]]
set running_third [eco_gate BUFx6f eco_port_reset_repeater1 [list $running_east]]
dict set eco_near eco_port_reset_repeater1 [list eco_port_reset_east eco_port_reset_east {u_collect.out_valid$_DFF_P_}]
set running_repeated [eco_gate BUFx6f eco_port_reset_repeater2 [list $running_third]]
dict set eco_near eco_port_reset_repeater2 [list eco_port_reset_east {u_collect.out_valid$_DFF_P_} {u_collect.out_valid$_DFF_P_}]

# Each port flop's next state is cleared while the level is high. The request flop's D net comes from an
# AND4 whose input A carries the intake's late lookup path, with 33 ps left after a gate at D on release
# 1.3's layout; its input D comes from a register, so the gate goes there.
foreach {port register gate_pin running} [list \
    request {u_intake.ready$_DFF_P_} D $running_west \
    miss {u_miss.miss_out_valid$_DFF_P_} {} $running_west \
    texel {u_collect.out_valid$_DFF_P_} {} $running_repeated \
] {
    set owner [eco_inst $register]
    set pin D
    if {$gate_pin ne ""} {
        set owner [[[eco_pin_net $owner D] getFirstOutput] getInst]
        if {![string match AND4x* [[$owner getMaster] getName]]} {
            error "port reset edit: $register is driven by [[$owner getMaster] getName], not an AND4"
        }
        set pin $gate_pin
    }
    set iterm [$owner findITerm $pin]
    set data [eco_pin_net $owner $pin]
    set cleared [eco_gate AND2x2 eco_port_reset_$port [list $data $running]]
    dict set eco_near eco_port_reset_$port [list [$owner getName]]
    lappend eco_redriven $data
    $iterm disconnect
    $iterm connect $cleared
}
puts "port reset edit: level [$level getName] from [$level_driver getName], [llength $eco_added] cells added"
