# Hand-off views

source flow/route_common.tcl

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff/sdc $handoff/model_sdc
read_db $results/final.odb
set block [ord::get_db_block]

# Copy the constraints, and a set for the timing models without the port drivers. A design whose constraint
# files lie in a subfolder of constraints/ (the speed grade's fast/) keeps that subfolder, with the shared port
# budgets of constraints/ beside it, so that each file still finds the files it sources.
set sdc_files [glob $constraints_dir/*.sdc]
if {$constraints_dir ne "constraints"} {
    lappend sdc_files constraints/interfaces.sdc
}
foreach sdc $sdc_files {
    set relative [string range $sdc [string length constraints/] end]
    file mkdir [file dirname $handoff/sdc/$relative] [file dirname $handoff/model_sdc/$relative]
    file copy -force $sdc $handoff/sdc/$relative
    set in [open $sdc]
    set text [read $in]
    close $in
    set out [open $handoff/model_sdc/$relative w]
    foreach line [split $text "\n"] {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $out $line
        }
    }
    close $out
}
puts "copied [llength $sdc_files] constraint files"
set sdc_folder [string range $constraints_dir [string length constraints] end]

# Extract the parasitics once and give each corner a copy, since ASAP7 has one rule set
set ::clock_tree_built 1
read_sdc $handoff/sdc$sdc_folder/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
    write_spef $handoff/${top}_$corner.spef
}
puts "wrote the parasitics for [join $corners {, }]"

# Write the netlist
write_verilog -remove_cells {FILLER* TAPCELL*} $handoff/$top.v

# Write the abstract with its pins in the order of the module's ports
proc port_order {netlist} {
    set in [open $netlist]
    set text [read $in]
    close $in
    if {![regexp "module $::top\\s*\\((\[^;\]*)\\);" $text -> ports]} {
        error "no port list for $::top in $netlist"
    }
    set order {}
    foreach port [split $ports ","] {
        dict set order [string trim $port] [dict size $order]
    }
    return $order
}

# Signal pins by port and bit, the supplies after them
proc pin_key {order pin} {
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin -> base bit]} {
        error "cannot read pin name $pin"
    }
    if {[dict exists $order $base]} {
        return [list [dict get $order $base] [expr {$bit eq "" ? 0 : $bit}]]
    }
    set term [[ord::get_db_block] findBTerm $pin]
    if {$term ne "NULL" && [$term getSigType] in {POWER GROUND}} {
        return [list [dict size $order] [lsearch {VDD VSS} $pin]]
    }
    error "pin $pin is not a port of the netlist"
}

set lef_file $handoff/$top.lef
write_abstract_lef $lef_file.unsorted
set order [port_order $handoff/$top.v]
set in [open $lef_file.unsorted]
set lines [split [read $in] "\n"]
close $in
set head {}
set tail {}
set pins {}
set pin ""
foreach line $lines {
    if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set body [list $line]
    } elseif {$pin ne ""} {
        lappend body $line
        if {[string trim $line] eq "END $pin"} {
            lappend pins [list [pin_key $order $pin] $body]
            set pin ""
        }
    } elseif {![llength $pins]} {
        lappend head $line
    } else {
        lappend tail $line
    }
}
set sorted [lsort -command {apply {{a b} {
    lassign [lindex $a 0] port_a bit_a
    lassign [lindex $b 0] port_b bit_b
    expr {$port_a != $port_b ? $port_a - $port_b : $bit_a - $bit_b}
}}} $pins]
set out [open $lef_file w]
puts -nonewline $out [join [concat $head [concat {*}[lmap entry $sorted { lindex $entry 1 }]] $tail] "\n"]
close $out
file delete $lef_file.unsorted
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "the abstract has [llength $pins] pins for [llength [$block getBTerms]] ports"
}
mark_generated $lef_file "# "
puts "wrote $lef_file with [llength $pins] pins in port order"

source flow/route_maps.tcl
write_scan_chains $handoff/scan_chains.txt $::env(SCAN_CHAINS)
mark_generated $handoff/scan_chains.txt "# "
write_mbist_map $handoff/mbist_map.txt
mark_generated $handoff/mbist_map.txt "# "
