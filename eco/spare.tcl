read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]

# the start's fill, for the finish to put back where no spare cell stands
set channel [open $::env(RESULTS_DIR)/start_fill.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $channel "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    }
}
close $channel
remove_fillers

# the clusters as planned on the start's free sites
set clusters 0
set spares {}
set channel [open $::env(SPARE_PLAN)]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        cluster {
            incr clusters
        }
        place {
            lassign $line - name master x y orient
            set cell [$db findMaster $master]
            if {$cell eq "NULL"} {
                error "spare: no cell $master"
            }
            set inst [odb::dbInst_create $block $cell $name]
            $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
        }
    }
}
close $channel

# Inputs of the AND family and the flops' set and reset go high, every other input low, so that each tie
# cell carries about half of its cluster's inputs.
set tie_nets 0
foreach inst $spares {
    if {![regexp {^spare_([0-9]+)_(tiehi|tielo)_1$} [$inst getName] - number kind]} continue
    set net [odb::dbNet_create $block "spare_${number}_[expr {$kind eq "tiehi" ? "high" : "low"}]"]
    $net setSigType SIGNAL
    [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
    incr tie_nets
}
foreach inst $spares {
    regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] - number function
    if {$function in {tiehi tielo}} {
        $inst setDoNotTouch 1
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [$iterm getMTerm]
        if {[$pin getSigType] ni {SIGNAL CLOCK} || [$pin getIoType] ne "INPUT"} continue
        set high [expr {$function in {nand2 aoi22 ao22 and2} || [$pin getName] in {SETN RESETN}}]
        $iterm connect [$block findNet "spare_${number}_[expr {$high ? "high" : "low"}]"]
    }
    if {$function ni {sdfh dffasr}} {
        $inst setDoNotTouch 1
    }
}
global_connect
check_placement -verbose
puts "spare: $clusters clusters, [llength $spares] cells placed, $tie_nets tie nets to route"

# The tie nets are routed in a session of their own, in which every other wire is held.
write_def $::env(RESULTS_DIR)/spare_placed.def
