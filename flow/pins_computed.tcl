# Pin regions of the compact derivative, computed from the die's edge lengths and each interface's pin count.
# Sourced by pins.tcl, whose pin_group procedure it uses.
#
# The east edge holds 1,950 pins on M4 alone, each region sized at two M4 tracks (96 nm) a pin, with the
# length left between the corner keep-outs shared out as the two gaps between the three interfaces. The
# north, south and west regions are ranges of their edge with room for the pin placer to choose.

set corner_keep_out 2.0
set east_pitch [expr {2 * 0.048}]
proc pin_count {patterns} {
    llength [ordered_pins $patterns]
}

# North, west to east: the host interface over the middle of the edge
pin_group top [expr {0.2 * $die_width}] [expr {0.8 * $die_width}] host_*

# South, west to east: local in the western half, the clock in the middle, then reset and test pins,
# in a region of two M7 tracks a pin, twice over
set test_pins {rst_n scan_* mbist_*}
pin_group bottom [expr {$core_left + 10}] [expr {$die_width / 2 - 4}] local_*
set test_length [expr {2 * [pin_count $test_pins] * 2 * 0.064}]
pin_group bottom [expr {$die_width / 2 + 4}] [expr {$die_width / 2 + 4 + $test_length}] $test_pins

# East, south to north: remote1, the pass-through outputs, remote0, each sized from its pin count
set east_length [expr {$die_height - 2 * $corner_keep_out}]
set remote1_length [expr {[pin_count remote1_*] * $east_pitch}]
set pass_out_length [expr {[pin_count pass_out*] * $east_pitch}]
set remote0_length [expr {[pin_count remote0_*] * $east_pitch}]
set east_gap [expr {($east_length - $remote1_length - $pass_out_length - $remote0_length) / 2}]
if {$east_gap < 0} {
    error [format "the east edge needs %.3f um more for its pins" [expr {-2 * $east_gap}]]
}
set remote1_end [expr {$corner_keep_out + $remote1_length}]
set pass_out_begin [expr {$remote1_end + $east_gap}]
set pass_out_end [expr {$pass_out_begin + $pass_out_length}]
set remote0_begin [expr {$pass_out_end + $east_gap}]
puts [format "east edge: %.3f um between the keep-outs, %.3f um of pin slots, two gaps of %.3f um" \
    $east_length [expr {$remote1_length + $pass_out_length + $remote0_length}] $east_gap]
pin_group right $corner_keep_out $remote1_end remote1_*
pin_group right $pass_out_begin $pass_out_end pass_out*
pin_group right $remote0_begin [expr {$die_height - $corner_keep_out}] remote0_*

# West, south to north: the pass-through inputs, centred on the channel where the pass-through enters,
# over twice the length that two M4 tracks a pin take
set pass_in_length [expr {2 * [pin_count pass_in*] * $east_pitch}]
pin_group left [expr {$pass_in_centre - $pass_in_length / 2}] [expr {$pass_in_centre + $pass_in_length / 2}] pass_in*
