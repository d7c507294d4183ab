# Scan flip-flop swap

# Replace every flip-flop by its scan twin under the same name. The kit's scan flip-flops have QN only,
# like the flip-flops that synthesis is limited to, so D, CLK and QN carry over unchanged.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "swapped $swapped flip-flops for scan flip-flops"

# Check that nothing else stores state, and that every clock gate takes scan_en
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "[$inst getName] ($master_name) has no scan twin"
    }
    if {[string match ICG* $master_name]} {
        set test_enable [$inst findITerm SE]
        if {[$test_enable getNet] ne $scan_enable} {
            $test_enable disconnect
            $test_enable connect $scan_enable
            puts "tied [$inst getName]/SE to scan_en"
        }
    }
}
