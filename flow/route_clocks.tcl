# Clock tree helpers

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

proc pin_location {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Find the buffers of the ungated tree from clk that drive register clock pins
proc leaf_buffers {} {
    set block [ord::get_db_block]
    set leaves {}
    set nets [list [$block findNet clk]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            set drives_registers 0
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} continue
                set inst [$pin getInst]
                if {[is_buffer $inst]} {
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                } elseif {[is_register $inst]} {
                    set drives_registers 1
                }
            }
            if {$drives_registers && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
                lappend leaves [$driver getInst]
            }
        }
        set nets $next
    }
    return $leaves
}

# Find the worst slack of the paths to or from some pins at one corner
proc worst_slack {corner side direction pins} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner $direction $pins -group_path_count 1 -format end
    }
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s*\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            return $slack
        }
    }
    return 1e6
}

# Hang an SRAM on a buffer of its own beside the tree buffer whose input it shares, so that the tree net
# gains no long wire
proc hang_macro {pin net twin buffer_cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set name [[$pin getInst] getName]
    lassign [$twin getLocation] x y
    $pin connect $net
    set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $buffer_cell \
        -buffer_name clock_sram -net_name clock_sram -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    estimate_parasitics -placement
    return $buffer
}

# Hang each SRAM on the input of the nearest leaf buffer or of one of the buffers above it: the lowest that
# gives hold_target at FF while setup at SS keeps setup_floor. Every SRAM input needs 50 ps of hold, so the
# SRAM wants its clock a little ahead of the registers that feed it.
proc hang_macros_on_tree {macro_pins buffer_cell hold_target setup_floor} {
    set leaves [leaf_buffers]
    puts "[llength $leaves] leaf buffers in the tree from clk"
    foreach pin $macro_pins {
        lassign [pin_location $pin] pin_x pin_y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }

        # List the tree buffers from the leaf up
        set candidates {}
        set buffer $best
        while {[llength $candidates] < 4} {
            set net [[$buffer findITerm A] getNet]
            lappend candidates [list $net $buffer]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
            set buffer [$driver getInst]
        }

        # Try each, from the leaf up
        set name [[$pin getInst] getName]
        set inputs [get_pins -filter "direction == input" $name/*]
        set chosen [lindex $candidates 0]
        set chosen_hold -1e9
        foreach candidate $candidates {
            lassign $candidate net twin
            begin_trial
            hang_macro $pin $net $twin $buffer_cell
            set hold [worst_slack ff min -to $inputs]
            set setup [expr {min([worst_slack ss max -to $inputs], [worst_slack ss max -from [get_cells $name]])}]
            end_trial -undo
            puts [format "  %s beside %s: hold at FF %.1f ps, setup at SS %.1f ps" $name [$twin getName] $hold $setup]
            if {$setup < $setup_floor} break
            if {$hold > $chosen_hold} {
                set chosen $candidate
                set chosen_hold $hold
            }
            if {$hold >= $hold_target} break
        }
        lassign $chosen net twin
        set_dont_touch [hang_macro $pin $net $twin $buffer_cell]
        puts "$name: clocked beside [$twin getName] on [$net getName]"
    }
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# List the SRAMs that a cell serves alone, or none where an endpoint of its output is no SRAM pin
proc macros_served {inst} {
    set block [ord::get_db_block]
    set output [output_net $inst]
    if {$output eq "NULL"} {
        return {}
    }
    set macros {}
    foreach pin [get_fanout -from [get_nets [$output getName]] -endpoints_only] {
        set cell [$block findInst [get_full_name [$pin instance]]]
        if {$cell eq "NULL" || ![[$cell getMaster] isBlock]} {
            return {}
        }
        dict set macros [$cell getName] 1
    }
    dict keys $macros
}

# Count the new cells that serve SRAM inputs alone: the hold buffers that the SRAMs cost
proc count_macro_hold_buffers {before file_name} {
    set block [ord::get_db_block]
    set added 0
    set sram_buffers 0
    set by_macro {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr added
        set macros [macros_served $inst]
        foreach macro $macros {
            dict incr by_macro $macro
        }
        if {[llength $macros]} {
            incr sram_buffers
        }
    }
    set out [open $file_name w]
    dict for {macro count} $by_macro {
        puts $out "$macro $count"
    }
    puts $out "total $sram_buffers"
    close $out
    puts "timing repair added $added cells, $sram_buffers of them in front of SRAM inputs alone (by SRAM in $file_name)"
}

# Find the registers that take an input or drive an output, clock and scan enable aside
proc port_registers {} {
    set names {}
    set inputs [get_ports -filter "direction == input" *]
    set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(clk|scan_en)$}]
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
        dict set names [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[$pin instance] ne "NULL"} {
            dict set names [get_full_name [$pin instance]] 1
        }
    }
    return $names
}

# Write the clock arrival at every register, SRAM and clock gate, per corner, midway between early and late
proc write_clock_arrivals {file_name} {
    set block [ord::get_db_block]
    set ports [port_registers]
    set clock_pins [all_registers -edge_triggered -clock_pins]
    set out [open $file_name w]
    puts $out "# clock arrival at each sink, ps"
    foreach corner $::corners {
        puts "writing clock arrivals at [dict get $::corner_label $corner]"
        puts $out "corner [dict get $::corner_label $corner]"
        foreach pin $clock_pins {
            set name [get_full_name [$pin instance]]
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                set kind macro
            } elseif {[string match ICG* $master]} {
                set kind gate
            } elseif {[dict exists $ports $name]} {
                set kind port
            } else {
                set kind core
            }
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no rising clock arrival at [get_full_name $pin] in $corner"
            }
            puts $out [format "%s %s %.3f" $kind [get_full_name $pin] [expr {($early + $late) / 2}]]
        }
    }
    close $out
    puts "wrote $file_name"
}
