# Layout set-up shared by the stages

set top ilminster_rfe
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Folder of the design's constraint files, one for each mode: the settings name it, and make passes it on
# (release 1.0, 1.1 and 2.0 read constraints/, the speed grade constraints/fast/)
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne "" ? $::env(CONSTRAINTS_DIR) : "constraints"}]

set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeram7_128x64}

# Read the slow-corner timing views, macros last
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_*.lib]] {
        read_liberty $lib
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# Cells kept out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Write a stage's database and its DEF
proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    puts "saved $::results/$name.odb and $name.def"
}
