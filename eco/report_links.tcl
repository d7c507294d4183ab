# Timing of the host fence registers' links

source flow/route_common.tcl

read_db $results/final.odb
set ::clock_tree_built 1
set ports 3

# Time shift mode on extracted wires, where the scan links are live
read_extracted_timing $results/eco_links.spef shift
file delete $results/eco_links.spef

# Collect the new registers and the scan inputs that they feed
set ends {}
for {set port 0} {$port < $ports} {incr port} {
    set cause [get_cells "u_port_control.fence_cause\\\[$port\\\]\\\[3\\\]\$_DFFE_PP_"]
    if {[llength $cause] != 1} {
        error "no cause bit 3 register for port $port"
    }
    lappend ends [get_pins -of_objects $cause -filter "name == SI"]
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cause -filter "name == QN"]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin name] eq "SI"} {
            lappend ends $pin
        }
    }
}

# Report the worst hold and setup path into each scan input, at each corner
set out [open $reports/eco_links.txt w]
set worst ""
foreach pin $ends {
    foreach corner $corners {
        foreach side {min max} {
            set path [find_timing_paths -to $pin -path_delay $side -scenes $corner]
            if {![llength $path]} {
                error "no $side path to [get_full_name $pin] at $corner"
            }
            set slack [expr {[get_property $path slack] * 1.0}]
            set line [format "%s %s %s: slack %.1f ps" [get_full_name $pin] [dict get $corner_label $corner] \
                [expr {$side eq "min" ? "hold" : "setup"}] $slack]
            puts $line
            puts $out $line
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
}
close $out
puts "scan links of the new registers: [llength $ends] scan inputs, worst slack $worst ps"
if {$worst < 0} {
    error "a scan link of the new registers misses its timing"
}
