# The flow checks on a layout with spare clusters. A spare flop with its clock, data and scan inputs tied has
# no clock, so check_setup lists its pins. Those pins are let off, and any other finding stops the stage as
# in flow/common/flow_checks.tcl.
set tie_levels {CLK low D low SI low SE low SETN high RESETN high}
proc tie_level {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set master [[$driver getInst] getMaster]
        if {[regexp {^TIELO} [$master getName]]} { return low }
        if {[regexp {^TIEHI} [$master getName]]} { return high }
    }
    return ""
}

# tied spare flops, one scan flop a cluster
set spare_clusters {}
set spare_tied {}
set spare_scan 0
set spare_faults 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    dict set spare_clusters $cluster 1
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    set tied 0
    set loose {}
    dict for {pin level} $tie_levels {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        if {[tie_level $iterm] eq $level} { incr tied } else { lappend loose "$pin not $level" }
    }
    if {[llength $loose]} {
        puts "flow checks: spare flop [$inst getName] is [expr {$tied ? "half tied" : "not tied"}] ([join $loose {, }])"
        incr spare_faults
        continue
    }
    dict set spare_tied [$inst getName] 1
    if {[regexp {^SDFH} $master]} { incr spare_scan }
}
set line "flow checks: $spare_scan spare scan flops off the chains, tied ([dict size $spare_clusters] clusters)"
set others [expr {[dict size $spare_tied] - $spare_scan}]
if {$others} { append line ", other spare flops tied: $others" }
puts $line
if {$spare_faults || $spare_scan != [dict size $spare_clusters]} {
    error "spare flops: $spare_faults tied in part or not at all, $spare_scan scan flops tied for\
        [dict size $spare_clusters] clusters"
}

# flow_checks.tcl is sourced in a namespace of its own, where check_setup keeps the full findings in
# check_setup_full.txt and writes the rest to the report that the flow checks read
namespace eval spare_checks {
    proc check_setup {args} {
        if {[lindex $args end-1] ne ">"} { error "spare flow checks: check_setup $args writes no report" }
        set report [lindex $args end]
        set full [file rootname $report]_full.txt
        ::check_setup {*}[lrange $args 0 end-2] > $full
        set channel [open $full]
        set lines [split [string trimright [read $channel] \n] \n]
        close $channel

        # a finding is a warning line and the pins indented below it
        set findings {}
        foreach line $lines {
            if {[string match "  *" $line] && [llength $findings]} {
                lset findings end 1 [concat [lindex $findings end 1] [list $line]]
            } else {
                lappend findings [list $line {}]
            }
        }
        set kept {}
        set let_off 0
        foreach finding $findings {
            lassign $finding header pins
            set pattern {^Warning: There (?:is|are) (\d+) (unclocked register/latch pin|unconstrained endpoint)s?\.$}
            if {![regexp $pattern $header -> count kind] || $count != [llength $pins]} {
                lappend kept $header {*}$pins
                continue
            }
            set left {}
            foreach line $pins {
                if {[regexp {^  (.+)/([^/]+)$} $line -> name pin] && [dict exists $::spare_tied $name]
                    && [dict exists $::tie_levels $pin]} {
                    incr let_off
                } else {
                    lappend left $line
                }
            }
            if {[llength $left] == 1} {
                lappend kept "Warning: There is 1 $kind." {*}$left
            } elseif {[llength $left]} {
                lappend kept "Warning: There are [llength $left] ${kind}s." {*}$left
            }
        }
        set channel [open $report w]
        if {[llength $kept]} { puts $channel [join $kept \n] }
        close $channel
        puts "flow checks: $let_off check_setup findings let off on [dict size $::spare_tied] tied spare flops"
    }
    source flow/common/flow_checks.tcl
}
