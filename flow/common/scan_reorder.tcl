# Chains are put in order again once the tree is built. A link between flops on two leaf nets sees the skew
# between them and loses the common-path credit for the rest of their clock paths, and at the fast corner
# such a link needed a hold buffer, where one inside a leaf net met hold unaided. Each chain keeps its flops,
# its first and its last flop, and takes its leaf nets one after another, in the order of their flops'
# mean place in the chain, and each leaf net's flops in their order in the chain.
set block [ord::get_db_block]

# the scan input that a net reaches, through the buffers and inverter pairs that repair put on it
proc next_scan_input {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
            if {$inverted} { error "scan: [$inst getName] takes an inverted scan input" }
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
            lappend found {*}[next_scan_input [[$inst findITerm Y] getNet] $flip]
        }
    }
    return $found
}

# whether a net reaches a port, through buffers and inverters
proc reaches_port {net bterm} {
    if {[lsearch -exact [$net getBTerms] $bterm] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [reaches_port $output $bterm]} { return 1 }
    }
    return 0
}

# a repair cell's net left without loads goes, with the cell; a flop's output net stays for the next link
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
    odb::dbNet_destroy $net
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    remove_unloaded $input
}

set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
set links_before 0
set links_after 0
foreach entry $::env(SCAN_PORTS) {
    lassign [split $entry :] clock indexes
    foreach index [split $indexes ,] {
        set port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        if {$port eq "NULL" || $out_port eq "NULL"} { error "scan: no port scan_in or scan_out $index" }

        # the chain as stitched
        set chain {}
        set inputs [next_scan_input [$port getNet]]
        while {[llength $inputs]} {
            if {[llength $inputs] != 1} { error "scan: chain $index forks after [llength $chain] flops" }
            set inst [[lindex $inputs 0] getInst]
            if {[lsearch -exact $chain $inst] >= 0} { error "scan: chain $index loops at [$inst getName]" }
            lappend chain $inst
            set inputs [next_scan_input [[$inst findITerm QN] getNet]]
        }
        if {[llength $chain] < 3} { error "scan: chain $index has [llength $chain] flops" }
        set last [lindex $chain end]
        if {![reaches_port [[$last findITerm QN] getNet] $out_port]} { error "scan: chain $index does not end at scan_out" }

        # leaf nets by the mean place of their flops
        set places {}
        set position 0
        foreach inst [lrange $chain 1 end-1] {
            dict lappend places [[$inst findITerm CLK] getNet] [incr position]
        }
        set leaves [lsort -real -index 1 [lmap {net members} $places {
            list $net [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}]
        }]]
        set members {}
        foreach inst [lrange $chain 1 end-1] { dict lappend members [[$inst findITerm CLK] getNet] $inst }
        set order [list [lindex $chain 0]]
        foreach leaf $leaves { lappend order {*}[dict get $members [lindex $leaf 0]] }
        lappend order $last

        set previous ""
        foreach inst $chain {
            if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr links_before }
            set previous $inst
        }

        # links again, each scan input straight from the flop before it
        set previous [lindex $order 0]
        foreach inst [lrange $order 1 end] {
            if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr links_after }
            set scan_input [$inst findITerm SI]
            set old [$scan_input getNet]
            set new [[$previous findITerm QN] getNet]
            if {$old ne $new} {
                $scan_input disconnect
                $scan_input connect $new
                remove_unloaded $old
            }
            set previous $inst
        }

        puts $channel "chain $index clock $clock length [llength $order] first [[lindex $order 0] getName] last [$last getName]"
        foreach inst $order { puts $channel "  [$inst getName]" }
        puts "scan: chain $index on $clock, [llength $order] flops on [expr {[llength $leaves] + 2}] leaf nets or fewer"
    }
}
close $channel
puts "scan: links between leaf nets, $links_before as stitched, $links_after in the new order"
