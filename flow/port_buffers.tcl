# Port buffers kept through repair
#
# buffer_ports puts a buffer behind every input and ahead of every output, but the placement stage's setup
# repair may take one of them out again: in release 2.0's layout it removed the buffer of remote0_data_ready,
# so that an AND2 and an OR2 read the port net directly, and sign-off's electrical check requires a buffer
# or inverter at every port that switches. After each repair, a port that meets logic directly gets a buffer
# of its own beside its pin, held out of later repair, so that no later stage removes it. Where every port
# still has its buffer, the procedures only read the database and the layout is unchanged.

set port_buffer_cell BUFx4f_ASAP7_75t_SL

# A master that passes a port's value on unchanged or inverted (release 1.0's layout, which passes the check,
# has inverters alone behind some pass_in ports)
proc port_buffer_master {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# Signal ports that meet logic directly: an input with a load other than a buffer or inverter, an output
# driven by another cell. Ports in skip are left out (the clock before its tree, an input under case analysis
# before its own buffer).
proc bare_ports {{skip {}}} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$name in $skip || $net eq "NULL" || [$net isSpecial] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set io [$bterm getIoType]
        foreach iterm [$net getITerms] {
            if {[port_buffer_master [[$iterm getInst] getMaster]]} {
                continue
            }
            if {($io eq "INPUT" && [$iterm isInputSignal]) || ($io eq "OUTPUT" && [$iterm isOutputSignal])} {
                lappend bare $name
                break
            }
        }
    }
    return $bare
}

# Give each bare port a buffer beside its pin: an input's buffer drives the loads that are not buffers, an
# output's buffer sits between its driver and the port. The new buffers are held out of later repair.
proc buffer_bare_ports {stage {skip {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach name [bare_ports $skip] {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set tag [regsub -all {[^A-Za-z0-9_]} $name _]
        if {[$bterm getIoType] eq "INPUT"} {
            set loads {}
            foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"] {
                if {![regexp {^(BUF|HB|INV|CKINV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                    lappend loads $pin
                }
            }
            set buffer [insert_buffer -buffer_cell $::port_buffer_cell -load_pins $loads -location $location \
                -buffer_name port_buffer_$tag -net_name port_buffer_$tag]
        } else {
            set buffer [insert_buffer -buffer_cell $::port_buffer_cell -load_pins [get_ports $name] \
                -location $location -buffer_name port_buffer_$tag -net_name port_buffer_$tag]
        }
        set_dont_touch $buffer
        puts "port buffers ($stage): $name met logic directly; added [get_full_name $buffer]"
        incr added
    }
    puts "port buffers ($stage): $added added"
    return $added
}

# After routing no cell may be added: a bare port stops the stage
proc require_port_buffers {stage} {
    set bare [bare_ports]
    if {[llength $bare]} {
        error "$stage: [llength $bare] ports meet logic with no buffer: [join $bare { }]"
    }
    puts "port buffers ($stage): every signal port has its buffer"
}
