# Scan chain and memory test maps traced in the final database

proc passes_signal {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Find the scan inputs and scan_out ports that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach port [$net getBTerms] {
                if {[string match {scan_out*} [$port getName]]} {
                    lappend found [list port [$port getName]]
                }
            }
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} continue
                set inst [$pin getInst]
                if {[[$pin getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[passes_signal $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Read the chain list of the stitch step: {index {flop ...}}
proc read_chain_list {file_name} {
    set chains {}
    set in [open $file_name]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^chain (\d+) } $line -> index]} {
            dict set chains $index {}
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend chains $index $name
        }
    }
    close $in
    return $chains
}

# Trace each chain from scan_in[i] to scan_out[i] and hold it to the stitch step's list
proc write_scan_chains {file_name listed_file} {
    set block [ord::get_db_block]
    set listed [read_chain_list $listed_file]
    set out [open $file_name w]
    set faults 0
    foreach port [lsort -dictionary [lmap term [$block getBTerms] { expr {[string match {scan_in*} [$term getName]] ? [$term getName] : [continue]} }]] {
        regexp {\[(\d+)\]} $port -> index
        set flops {}
        set end ""
        set net [[$block findBTerm $port] getNet]
        while {$end eq ""} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                puts "chain $index: [llength $loads] scan loads after [llength $flops] flip-flops"
                incr faults
                break
            }
            lassign [lindex $loads 0] kind item
            if {$kind eq "port"} {
                set end $item
            } else {
                lappend flops [$item getName]
                set net [[$item findITerm QN] getNet]
            }
        }
        if {$end ne "scan_out\[$index\]"} {
            puts "chain $index ends at '$end'"
            incr faults
        }
        if {![dict exists $listed $index] || [dict get $listed $index] ne $flops} {
            puts "chain $index differs from the list of the stitch step"
            incr faults
        }
        puts $out "chain $index $port $end length [llength $flops]"
        foreach flop $flops {
            puts $out "  $flop"
        }
        puts "chain $index: [llength $flops] flip-flops from $port to $end"
    }
    close $out
    if {$faults} {
        error "$faults faults in the scan chains"
    }
    puts "wrote $file_name"
}

# Map each mbist_fail bit to its controller, and the controller's fail register to the SRAM whose read data it
# compares
proc write_mbist_map {file_name} {
    set block [ord::get_db_block]
    set wrappers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set wrappers [string range [$inst getName] 0 end-[string length ".u_macro"]] [$inst getName]
        }
    }
    set rows {}
    foreach port [get_ports mbist_fail*] {
        set name [get_full_name $port]
        regexp {\[(\d+)\]} $name -> bit
        set register ""
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[$pin instance] ne "NULL" && [regexp {^(u_mbist_\w+)\.fail\[\d+\]} [get_full_name [$pin instance]] -> controller]} {
                set register [$pin instance]
            }
        }
        if {$register eq ""} {
            error "$name is driven by no controller's fail register"
        }

        # Count the registers of each wrapper behind the fail register's data input
        foreach pin [get_pins -of_objects $register] {
            if {[string match */D [get_full_name $pin]]} {
                set data $pin
            }
        }
        set hits {}
        foreach pin [get_fanin -to $data -startpoints_only] {
            if {[$pin instance] eq "NULL"} continue
            set start [get_full_name [$pin instance]]
            foreach wrapper [dict keys $wrappers] {
                if {[string first "$wrapper." $start] == 0} {
                    dict incr hits $wrapper
                }
            }
        }
        if {[dict size $hits] != 1} {
            error "$name compares [dict size $hits] SRAMs: [dict keys $hits]"
        }
        set wrapper [lindex [dict keys $hits] 0]
        set macro [dict get $wrappers $wrapper]
        lappend rows [list $bit $controller $macro [[[$block findInst $macro] getMaster] getName]]
    }
    set out [open $file_name w]
    puts $out "# mbist_fail bit, controller, SRAM, SRAM cell"
    foreach row [lsort -integer -index 0 $rows] {
        puts $out [join $row " "]
    }
    close $out
    set macros [lsort -unique [lmap row $rows { lindex $row 2 }]]
    if {[llength $rows] != [dict size $wrappers] || [llength $macros] != [dict size $wrappers]} {
        error "[llength $rows] fail bits for [llength $macros] of [dict size $wrappers] SRAMs"
    }
    puts "wrote $file_name: [llength $rows] SRAMs"
}
