# Scan chain order by clock leaf

# Read the chains that the placement stage stitched
set chain_lists {}
set chain_file [open $results/scan_chains.txt r]
while {[gets $chain_file line] >= 0} {
    if {[string match "chain *" $line]} {
        lappend chain_lists {}
    } else {
        set last [expr {[llength $chain_lists] - 1}]
        lset chain_lists $last [concat [lindex $chain_lists $last] [list [$block findInst [string trim $line]]]]
    }
}
close $chain_file

# Keep the first and last flip-flop of each chain, and visit the others one clock net at a time, in the order
# in which the stitched chain first reaches each net. A shift path between two leaves of the tree needs hold
# buffers wherever the later leaf is clocked late, and about half of the hold buffers served such links.
set reordered {}
set leaf_links_before 0
set leaf_links_after 0
foreach chain $chain_lists {
    set inner [lrange $chain 1 end-1]
    set leaves {}
    set members [dict create]
    foreach inst $inner {
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $members $leaf]} { lappend leaves $leaf }
        dict lappend members $leaf $inst
    }
    set order [list [lindex $chain 0]]
    foreach leaf $leaves { lappend order {*}[dict get $members $leaf] }
    lappend order [lindex $chain end]
    foreach old [lrange $chain 1 end] previous [lrange $chain 0 end-1] new [lrange $order 1 end] previous_new [lrange $order 0 end-1] {
        if {[[$old findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr leaf_links_before }
        if {[[$new findITerm CLK] getNet] ne [[$previous_new findITerm CLK] getNet]} { incr leaf_links_after }
    }
    lappend reordered $order
}
puts "scan links between clock nets: $leaf_links_before before, $leaf_links_after after ordering by leaf"

# Connect each scan input to the output of the flip-flop before it
set freed {}
foreach order $reordered {
    foreach inst [lrange $order 1 end] previous [lrange $order 0 end-1] {
        set scan_input [$inst findITerm SI]
        set old_net [$scan_input getNet]
        set shift_net [[$previous findITerm QN] getNet]
        if {$old_net eq $shift_net} continue
        $scan_input disconnect
        $scan_input connect $shift_net
        lappend freed $old_net
    }
}

# Remove buffers and inverters left with no load, and their nets
set removed 0
while {[llength $freed]} {
    set next {}
    foreach net [lsort -unique $freed] {
        if {[$net getBTermCount]} continue
        set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $loads]} continue
        foreach pin [$net getITerms] {
            set driver [$pin getInst]
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
            set inputs [lmap input [$driver getITerms] { expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? [$input getNet] : [continue]} }]
            odb::dbInst_destroy $driver
            incr removed
            lappend next {*}$inputs
        }
        odb::dbNet_destroy $net
    }
    set freed $next
}
puts "removed $removed buffers and inverters left without a load"

# Write the chains in their new order, beside the placement stage's list
set chain_file [open $results/scan_chains_cts.txt w]
set index 0
foreach order $reordered {
    puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] length [llength $order]"
    foreach inst $order {
        puts $chain_file "  [$inst getName]"
    }
    incr index
}
close $chain_file
