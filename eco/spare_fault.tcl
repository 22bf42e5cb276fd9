# a copy of a layout with one spare pin moved onto the net of a working flop's clock pin

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $::env(ADDITIONAL_LEFS) {
    if {[string first / $macro] >= 0} { read_lef $macro } else { read_lef $platform/lef/$macro.lef }
}
read_def $::env(SPARE_START)
set block [ord::get_db_block]

lassign [split $::env(SPARE_FAULT) /] name pin
set iterm [[$block findInst $name] findITerm $pin]
if {[info exists ::env(SPARE_FAULT_FROM)]} {
    lassign [split $::env(SPARE_FAULT_FROM) /] from from_pin
    set source [[$block findInst $from] findITerm $from_pin]
} else {
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set source [$inst findITerm CLK]
            break
        }
    }
}
set net [$source getNet]
puts "fault: $name/$pin from [[$iterm getNet] getName] to [$net getName] ([[$source getInst] getName]/[[$source getMTerm] getName])"
$iterm disconnect
$iterm connect $net

write_db $::env(SPARE_OUT).odb
write_def $::env(SPARE_OUT).def
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $::env(SPARE_OUT).v
