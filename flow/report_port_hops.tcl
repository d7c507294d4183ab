# Port hops net of the clock tree: for each interface's inputs and outputs, the worst setup path at SS on the
# flow's extraction of a stage's database, with the time that its data path has once the outside budget, the
# clock arrivals at the reference and at the register, the uncertainty and the register's setup are counted.
# STAGE_DB names the database (default final); the table goes to REPORTS_DIR/<stage>_port_hops.txt.

source flow/route_common.tcl

set stage [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "final"}]
read_db $results/$stage.odb
set ::clock_tree_built 1
read_extracted_timing $results/${stage}_hops.spef
file delete $results/${stage}_hops.spef

# Interface groups: name, direction, port pattern, outside budget (ps)
set groups {
    {host_in input host_* 480}
    {host_out output host_* 430}
    {local_in input local_* 430}
    {local_out output local_* 430}
    {remote_in input remote* 535}
    {remote_out output remote* 535}
    {pass_in input pass_in* 585}
    {pass_out output pass_out* 585}
}

set out [open $reports/${stage}_port_hops.txt w]
puts $out "# worst setup path at SS of each interface: group budget_ps slack_ps data_ps available_ps start end"
puts $out "# data: from the port's data at the reference arrival plus the budget to the register (inputs), or from the"
puts $out "# register's clock to the port (outputs); available: data plus slack, the hop net of the clock tree"
foreach group $groups {
    lassign $group name direction pattern budget
    set ports [get_ports -filter "direction == $direction" $pattern]
    if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay max -scenes ss -from $ports -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -path_delay max -scenes ss -to $ports -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] != 1} {
        error "no setup path for $name"
    }
    set path_end [lindex $ends 0]
    set slack [expr {[$path_end slack] * 1e12}]
    # The data path runs from the path's start point (the port, whose arrival is the reference's clock arrival
    # plus the budget, or the launching register's clock pin) to its end
    set points [$path_end points]
    set start_arrival [expr {[[lindex $points 0] arrival] * 1e12}]
    set end_arrival [expr {[[lindex $points end] arrival] * 1e12}]
    set data [expr {$end_arrival - $start_arrival}]
    puts $out [format "%-10s %4d %8.1f %8.1f %8.1f %s %s" $name $budget $slack $data [expr {$data + $slack}] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $out
puts "wrote $reports/${stage}_port_hops.txt"
