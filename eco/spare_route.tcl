source flow/common/corners.tcl
read_def $::env(SPARE_PLACED)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]

# Every wire but the tie nets' is held as special wiring, since the router otherwise moves neighbours and
# clock trunks to make room.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    if {[regexp {^spare_[0-9]+_(high|low)$} [$net getName]]} {
        error "spare route: tie net [$net getName] is routed already"
    }
    set special [odb::dbSWire_create $net FIXED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "spare route: $held nets held, $shapes shapes"

global_route -verbose
detailed_route -output_drc $::env(SPARE_DRC) -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "spare route: $violations routing violations left"
}
write_def $::env(SPARE_ROUTED)
