# Scan chain stitching by location

# Order the scan flip-flops in vertical strips of equal count, up one half of a strip and down the other,
# so that each chain starts and ends at the south edge where its pins are.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
    lappend chains [lmap flop [concat $up $down] { lindex $flop 2 }]
}

# Remove the tie cell and buffer that drive a scan output in the RTL
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }]
        odb::dbInst_destroy $driver
        foreach input_net $inputs {
            set loads [lmap pin [$input_net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            if {[llength $loads] || [$input_net getBTermCount]} continue
            foreach pin [$input_net getITerms] { odb::dbInst_destroy [$pin getInst] }
            odb::dbNet_destroy $input_net
        }
    }
}

# Connect each chain from scan_in[i] to scan_out[i]
set chain_file [open $results/scan_chains.txt w]
set index 0
foreach chain $chains {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $previous
    }
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_port getNet]
    free_output $out_net
    $out_port disconnect
    odb::dbNet_destroy $out_net
    $out_port connect $previous
    puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] length [llength $chain]"
    foreach inst $chain {
        puts $chain_file "  [$inst getName]"
    }
    puts "chain $index: [llength $chain] flip-flops"
    incr index
}
close $chain_file
