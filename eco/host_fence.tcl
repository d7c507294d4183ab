# Host fence patch on the routed database of release 1.0

source flow/route_common.tcl
source flow/settings.tcl

set start_db $::env(ECO_START)
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set ports 3
set prefix eco_host_fence

# Every instance of the release, kept in place below
set released [$block getInsts]

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $found
}

proc pin_net {inst_name pin} {
    set net [[[inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    return $net
}

# Instance that drives a net, and whether an instance reads a net
proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc reads {inst net} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] && [$term getNet] eq $net} {
            return 1
        }
    }
    return 0
}

# Whether a net reaches an instance's inputs through at most depth gates
proc reads_within {inst net depth} {
    if {[reads $inst $net]} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set gate [driver [$term getNet]]
        if {$gate ne "NULL" && [reads_within $gate $net [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Release 1.0 names its registers after the RTL, with the bit indexes escaped
proc register {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set added {}
set touched {}

proc new_net {name} {
    set net [odb::dbNet_create $::block "${::prefix}_$name"]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

# Add a cell and connect it: pins is a list of pin and net pairs, the output last
proc add_cell {name master pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
        error "cannot create instance $name"
    }
    foreach {pin net} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "$master has no pin $pin"
        }
        $term connect $net
        touch $net
    }
    lappend ::added $inst
    return $inst
}

# Add a gate with its own output net, named apart from the gate, since Verilog keeps one name space for both
proc add_gate {name master pins} {
    set net [new_net ${name}_out]
    add_cell "${::prefix}_$name" $master [concat $pins [list Y $net]]
    return $net
}

# Move one input pin to another net
proc move_pin {inst_name pin net} {
    set term [[inst $inst_name] findITerm $pin]
    touch [$term getNet]
    $term disconnect
    $term connect $net
    touch $net
}

# Check the start database against the release
set def_digest [lindex [exec md5sum $::env(ECO_START_DEF)] 0]
if {$def_digest ne $::env(ECO_START_DIGEST)} {
    error "the start layout is not release 1.0: DEF digest $def_digest"
}
puts "start: release 1.0, DEF digest $def_digest, [llength $released] instances"

# Start incremental routing on the router's settings of the routing stage, so that it follows the edits
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# Find the write valid, index and data of the register access
set valid_n [pin_net [register "u_pipeline.reg_write_valid\$_DFF_P_"] QN]
for {set bit 0} {$bit < 7} {incr bit} {
    set index_n($bit) [pin_net [register "u_pipeline.head_volume\[$bit\]\$_DFF_P_"] QN]
    set index_next($bit) [pin_net [register "u_pipeline.head_volume\[$bit\]\$_DFF_P_"] D]
}
for {set port 0} {$port < $ports} {incr port} {
    set data_n($port) [pin_net [register "u_pipeline.head_payload\[$port\]\$_DFF_P_"] QN]
}

# Find each port's fence request, fence pulse input and status clear
for {set port 0} {$port < $ports} {incr port} {
    set timeout_n [pin_net [register "u_ack_collector.timeout_request\[$port\]\$_DFF_P_"] QN]
    set error_n [pin_net [register "u_ack_collector.error_fence_req\[$port\]\$_DFF_P_"] QN]
    set fence_next($port) [pin_net [register "u_port_control.fence\[$port\]\$_DFF_P_"] D]
    set gates {}
    foreach term [[driver $fence_next($port)] getITerms] {
        if {[$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set gate [driver [$term getNet]]
        if {$gate ne "NULL" && [string match AND3* [[$gate getMaster] getName]]
            && [reads_within $gate $timeout_n 5] && [reads $gate $error_n]} {
            lappend gates $gate
        }
    }
    if {[llength $gates] != 1} {
        error "port $port: expected one AND3 of the timeout and error requests before the fence, found [llength $gates]"
    }
    set no_request($port) [[[lindex $gates 0] findITerm Y] getNet]

    set status_write_n [pin_net [register "u_port_control.write_fence_status\[$port\]\$_DFF_P_"] QN]
    set gates [lmap term [$status_write_n getITerms] {
        expr {[string match AND2* [[[$term getInst] getMaster] getName]] ? [$term getInst] : [continue]}
    }]
    if {[llength $gates] != 1} {
        error "port $port: expected one AND2 of the status write, found [llength $gates]"
    }
    set keep_status($port) [[[lindex $gates 0] findITerm Y] getNet]
    puts "port $port: request [$no_request($port) getName], fence [$fence_next($port) getName],\
        status kept [$keep_status($port) getName]"
}

# Decode a write of PORT_FENCE (index 0x08)
set low_zero [add_gate index_low_zero AND5x1_ASAP7_75t_R [list A $index_n(0) B $index_n(1) C $index_n(2) \
    D $index_n(4) E $index_n(5)]]
set valid_bit3 [add_gate valid_bit3 NOR2x1_ASAP7_75t_R [list A $valid_n B $index_n(3)]]
set host_write_n [add_gate host_write_n NAND3x1_ASAP7_75t_R [list A $low_zero B $index_n(6) C $valid_bit3]]

# Add the host request to each port's fence request, and the fourth cause bit
for {set port 0} {$port < $ports} {incr port} {
    set cause0 [register "u_port_control.fence_cause\[$port\]\[0\]\$_DFFE_PP_"]
    set cause3 [register "u_port_control.fence_cause\[$port\]\[3\]\$_DFFE_PP_"]

    # Widen the request
    set request_n [add_gate no_request_$port OA21x2_ASAP7_75t_R [list A1 $host_write_n A2 $data_n($port) \
        B $no_request($port)]]
    set request_gate [$block findInst "${prefix}_no_request_$port"]
    foreach term [$no_request($port) getITerms] {
        if {[$term isOutputSignal] || [$term getInst] eq $request_gate} continue
        move_pin [[$term getInst] getName] [[$term getMTerm] getName] $request_n
    }

    # Record the host cause, and hold it otherwise
    set cause_n [new_net cause3_n_$port]
    set host [add_gate host_$port NOR2x1_ASAP7_75t_R [list A $host_write_n B $data_n($port)]]
    set hold [add_gate hold_$port NOR2x1_ASAP7_75t_R [list A $fence_next($port) B $cause_n]]
    set pick [add_gate pick_$port AO21x1_ASAP7_75t_R [list A1 $fence_next($port) A2 $host B $hold]]
    set next [add_gate next_$port AND2x2_ASAP7_75t_R [list A $pick B $keep_status($port)]]

    # Clock the new register like cause bit 0, and put it after that bit in its scan chain
    set chain_in [pin_net $cause0 QN]
    set chain_load {}
    foreach term [$chain_in getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} {
            lappend chain_load [$term getInst]
        }
    }
    if {[llength $chain_load] != 1} {
        error "port $port: cause bit 0 feeds [llength $chain_load] scan inputs"
    }
    add_cell $cause3 SDFHx1_ASAP7_75t_R [list CLK [pin_net $cause0 CLK] SE [pin_net $cause0 SE] SI $chain_in \
        D $next QN $cause_n]
    move_pin [[lindex $chain_load 0] getName] SI $cause_n
    set cause_qn($port) $cause_n
    set chain_after($port) [list [[inst $cause0] getName] [[inst $cause3] getName]]
    puts "port $port: [[inst $cause3] getName] on [[pin_net $cause0 CLK] getName], scan after cause bit 0"
}

# Read bit 19 of FENCE_STATUS_0 to FENCE_STATUS_2 (indexes 0x05 to 0x07)
set index0 [add_gate index0 INVx1_ASAP7_75t_R [list A $index_n(0)]]
set index1 [add_gate index1 INVx1_ASAP7_75t_R [list A $index_n(1)]]
set index2 [add_gate index2 INVx1_ASAP7_75t_R [list A $index_n(2)]]
set read0 [add_gate read_cause_0 NOR3x1_ASAP7_75t_R [list A $index_n(0) B $index1 C $cause_qn(0)]]
set read1 [add_gate read_cause_1 NOR3x1_ASAP7_75t_R [list A $index0 B $index_n(1) C $cause_qn(1)]]
set read2 [add_gate read_cause_2 NOR3x1_ASAP7_75t_R [list A $index_n(0) B $index_n(1) C $cause_qn(2)]]
set read_any [add_gate read_cause OR3x1_ASAP7_75t_R [list A $read0 B $read1 C $read2]]
set high_zero [add_gate index_high_zero AND4x1_ASAP7_75t_R [list A $index_n(3) B $index_n(4) C $index_n(5) \
    D $index_n(6)]]
set read_data [register "u_port_control.reg_read_data\[19\]\$_DFF_P_"]
set read_old [pin_net $read_data D]
set read_new [add_gate read_data_19 AO31x2_ASAP7_75t_R [list A1 $high_zero A2 $index2 A3 $read_any B $read_old]]
move_pin $read_data D $read_new

# Accept register index 0x08: the index check passes also for 0x08 (bits 2:0 and 6:4 clear)
set register_ok [register "u_pipeline.head_register_ok\$_DFF_P_"]
set ok_old [pin_net $register_ok D]
set next_low [add_gate next_index_low_zero NOR3x1_ASAP7_75t_R [list A $index_next(0) B $index_next(1) \
    C $index_next(2)]]
set next_high [add_gate next_index_high_zero NOR3x1_ASAP7_75t_R [list A $index_next(4) B $index_next(5) \
    C $index_next(6)]]
set ok_new [add_gate register_ok AO21x1_ASAP7_75t_R [list A1 $next_low A2 $next_high B $ok_old]]
move_pin $register_ok D $ok_new
puts "patch: [llength $added] cells added, [llength $touched] nets touched"

# Place each new cell at the mean of its placed neighbours. A cell joined only to new cells waits for them.
set placed_ids {}
foreach inst $released {
    dict set placed_ids [$inst getId] 1
}
for {set round 0} {$round < 4} {incr round} {
    set found {}
    foreach inst $added {
        if {[dict exists $placed_ids [$inst getId]]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![dict exists $placed_ids [$neighbour getId]]} continue
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            lappend found $inst
        }
    }
    foreach inst $found {
        dict set placed_ids [$inst getId] 1
    }
}
foreach inst $added {
    if {![dict exists $placed_ids [$inst getId]]} {
        error "[$inst getName] has no placed neighbour"
    }
}

# Legalize the new cells alone: the released cells stay where they are
remove_fillers
set released [lmap inst [$block getInsts] { expr {[lsearch -exact $added $inst] < 0 ? $inst : [continue]} }]
set status {}
foreach inst $released {
    dict set status [$inst getId] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
foreach inst $released {
    $inst setPlacementStatus [dict get $status [$inst getId]]
}
set moved 0
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
check_placement

# Write the chain list with the new registers
set in [open $::env(ECO_START_CHAINS)]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set out [open $results/scan_chains_cts.txt w]
set chain_lines {}
foreach line $lines {
    if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+)$} $line -> index from to length]} {
        set header [llength $chain_lines]
        lappend chain_lines $line
        continue
    }
    lappend chain_lines $line
    for {set port 0} {$port < $ports} {incr port} {
        lassign $chain_after($port) after name
        if {[string trim $line] eq $after} {
            lappend chain_lines "  $name"
            regexp {length (\d+)$} [lindex $chain_lines $header] -> length
            lset chain_lines $header [regsub {length \d+$} [lindex $chain_lines $header] "length [expr {$length + 1}]"]
        }
    }
}
puts $out [join $chain_lines "\n"]
close $out

# Route the touched nets again
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/5_patch_congestion.rpt
detailed_route -output_drc $reports/5_patch_drc.rpt -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top -verbose 1
set violations [detailed_route_num_drvs]
puts "patch: detailed routing left $violations violations on [llength $touched] nets"

# Save the patched database and its records for the ECO stage
set file [open $reports/5_patch_cells.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}]]
}
close $file
set file [open $reports/5_patch_nets.txt w]
foreach net $touched {
    puts $file [$net getName]
}
close $file
save_stage 5_patched
if {$violations > 0} {
    error "the patch left $violations routing violations"
}
