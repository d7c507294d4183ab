# Slack of this flow's final timing at a list of endpoints, for the correlation with sign-off
#
# ENDPOINTS names a file of lines "setup|hold CORNER ENDPOINT"; the slack at each is written to OUTPUT as
# "setup|hold CORNER ENDPOINT SLACK_PS", in the flow's time unit (ps), timed as the flow's final report times them.
# PARASITICS and SDC_FIRST select the variants of the comparison (see below).

source flow/route_common.tcl

read_db $results/[expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "final.odb"}]
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# The parasitics: the flow's own extraction, or a SPEF given as PARASITICS (such as sign-off's)
if {[info exists ::env(PARASITICS)]} {
    set spef $::env(PARASITICS)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $::env(OUTPUT)] correlate.spef]
    write_spef $spef
}

# The constraints after the parasitics, as the flow reads them; SDC_FIRST = 1 reads them before, as the
# flow did up to this comparison, so that the port budgets' reference pins were chosen without wires.
if {[info exists ::env(SDC_FIRST)] && $::env(SDC_FIRST) eq "1"} {
    read_constraints $mode
}
foreach corner $corners {
    read_spef -corner $corner $spef
}
if {![info exists ::env(SDC_FIRST)] || $::env(SDC_FIRST) ne "1"} {
    read_constraints $mode
}
if {![info exists ::env(PARASITICS)]} {
    file delete $spef
}

proc endpoint_object {name} {
    if {[string first / $name] >= 0} {
        return [get_pins $name]
    }
    return [get_ports $name]
}

set in [open $::env(ENDPOINTS)]
set out [open $::env(OUTPUT) w]
set count 0
foreach line [split [read $in] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line check corner name
    set side [dict get {setup max hold min} $check]
    set object [endpoint_object $name]
    if {![llength $object]} {
        error "endpoint $name is not in the design"
    }
    with_output_to_variable text {
        report_checks -path_delay $side -scenes [string tolower $corner] -to $object -format end
    }
    set slack ""
    foreach row [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s*\((MET|VIOLATED)\)\s*$} $row -> value]} {
            set slack $value
            break
        }
    }
    if {$slack eq ""} {
        error "no $check path to $name at $corner"
    }
    puts $out [list $check $corner $name $slack]
    incr count
}
close $in
close $out
puts "wrote the slack of $count endpoints to $::env(OUTPUT)"
