# Release 1.3 edit, made in place on the lane in the open database: the synthesized netlist or the routed
# layout. Registers keep their names through the flow, so the edit finds them by name and adds gates in
# front of their D pins; no cell is removed. Every flop of the lane has only an inverted output (QN).

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_added {}
set eco_redriven {}

proc eco_inst {name} {
    set inst [$::eco_block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "null descriptor edit: no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "null descriptor edit: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

# a register's inverted output
proc eco_inverted {name} {
    set inst [eco_inst $name]
    if {[[$inst getMaster] findMTerm QN] eq "NULL"} {
        error "null descriptor edit: $name ([[$inst getMaster] getName]) has no QN output"
    }
    return [eco_pin_net $inst QN]
}

# a new gate and its output net; inputs in the cell's pin order
proc eco_gate {master name inputs} {
    set cell [$::eco_db findMaster ${master}_ASAP7_75t_R]
    if {$cell eq "NULL"} {
        error "null descriptor edit: no cell $master"
    }
    if {[$::eco_block findInst $name] ne "NULL"} {
        error "null descriptor edit: $name exists already"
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
        error "null descriptor edit: $master takes [llength $pins] inputs, given [llength $inputs]"
    }
    foreach pin $pins net $inputs {
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_added $inst
    return $output
}

# the register's D pin moved onto a new net
proc eco_redrive {name net} {
    set iterm [[eco_inst $name] findITerm D]
    lappend ::eco_redriven [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

set eco_pipes 0
while {[$eco_block findInst [string map {[ \\[ ] \\]} "g_pipe\[$eco_pipes\].u_pipe.u_tag_stage5.q\[7\]\$_DFF_P_"]] ne "NULL"} {
    set pipe "g_pipe\[$eco_pipes\].u_pipe"
    set tag "eco_null_pipe$eco_pipes"

    # stage 4: footprint all zero, from the weight grid's registered footprint (bits 105 to 113)
    set footprint_n [lmap bit {105 106 107 108 109 110 111 112 113} {
        eco_inverted "$pipe.u_weight_grid.u_stage4.q\[$bit\]\$_DFF_P_"
    }]
    set zero_low [eco_gate AND5x1 ${tag}_zero_low [lrange $footprint_n 0 4]]
    set zero_high [eco_gate AND4x1 ${tag}_zero_high [lrange $footprint_n 5 8]]
    set zero [eco_gate AND2x2 ${tag}_zero [list $zero_low $zero_high]]

    # stage-5 tag: an error texel's sRGB bit takes the zero test
    set srgb_register "$pipe.u_tag_stage5.q\[7\]\$_DFF_P_"
    set error [eco_pin_net [eco_inst "$pipe.u_tag_stage5.q\[8\]\$_DFF_P_"] D]
    set srgb [eco_pin_net [eco_inst $srgb_register] D]
    set error_n [eco_gate INVx1 ${tag}_error_n [list $error]]
    set select [eco_gate AO22x1 ${tag}_srgb [list $error $zero $error_n $srgb]]
    eco_redrive $srgb_register $select

    # stage 10: R, B and A of an error texel with the sRGB bit set are cleared; the NAND of error_9 and
    # srgb_9 is the OR of their inverted outputs
    set keep [eco_gate OR2x2 ${tag}_keep [list [eco_inverted "$pipe.u_tag_stage9.q\[8\]\$_DFF_P_"] \
        [eco_inverted "$pipe.u_tag_stage9.q\[7\]\$_DFF_P_"]]]
    foreach bit {0 1 2 3 4 5 6 7 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
        set register "$pipe.u_color_interpolate.u_stage10.q\[$bit\]\$_DFF_P_"
        set data [eco_pin_net [eco_inst $register] D]
        eco_redrive $register [eco_gate AND2x2 ${tag}_data$bit [list $data $keep]]
    }
    incr eco_pipes
}
if {$eco_pipes == 0} {
    error "null descriptor edit: no texel pipe found"
}
puts "null descriptor edit: $eco_pipes pipes, [llength $eco_added] cells added"
