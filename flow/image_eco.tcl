# Layout picture of the region of a functional ECO, with the added cells highlighted
# DEF: the layout; CELLS: the patch's cell list ("name master x y" in um); IMAGE: the picture to write

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(DEF)

# The region is the cells' bounding box with a margin of 8 um; wires are hidden so that the cells show
set block [ord::get_db_block]
set names {}
set file [open $::env(CELLS)]
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    # The names keep the escapes of the database, so the first word is taken as it stands
    if {![regexp {^(\S+)\s+\S+\s+[-0-9.]+\s+[-0-9.]+\s*$} $line -> name]} {
        error "image_eco.tcl: cannot read '$line'"
    }
    lappend names $name
}
close $file
if {[llength $names] == 0} {
    error "image_eco.tcl: no cells in $::env(CELLS)"
}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "image_eco.tcl: no instance $name"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / 1000.0)}]
    set y0 [expr {min($y0, [$box yMin] / 1000.0)}]
    set x1 [expr {max($x1, [$box xMax] / 1000.0)}]
    set y1 [expr {max($y1, [$box yMax] / 1000.0)}]
    gui::highlight_inst $name 0
}
set margin 8.0
puts [format "image_eco: %d cells highlighted in %.2f %.2f %.2f %.2f um" [llength $names] $x0 $y0 $x1 $y1]
save_image -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(IMAGE)
exit
