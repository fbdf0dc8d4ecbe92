# Port buffers kept through the setup repairs
#
# Placement puts a buffer between each port and the logic, and every setup repair may remove
# buffers that it finds needless, port buffers among them. Run slice-34 kept near_rd_data[16]
# wired straight to its flip-flop, which the sign-off's port buffer check failed; in run slice-31
# a hold buffer that the clock tree stage happened to add on that pin had covered it, and at
# placement sixteen near_rd_data pins were bare. Each stage calls buffer_bare_ports after its
# setup repair, ahead of its legalization and routing.

# Whether a port's net reaches a cell other than a buffer, inverter or tie cell on the port's side:
# the loads of an input, the driver of an output
proc port_faces_logic {net direction} {
    foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
        if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
        if {![regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Put the port buffer cell between each signal port, clock ports aside, and the logic it faces
proc buffer_bare_ports {} {
    global port_buffer_cell
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set direction [$bterm getIoType]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $direction ni {INPUT OUTPUT}} continue
        if {[$bterm getName] in $clock_ports} continue
        if {![port_faces_logic $net $direction]} continue
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name port_buffer -net_name port_buffer
        lappend buffered [$bterm getName]
    }
    puts "Port buffers: [llength $buffered] ports buffered again after the setup repair [join $buffered { }]"
    return [llength $buffered]
}
